# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, the top-route-12 build of release 1.2 after its last ECO round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

The present RTL repairs two faults found after release 1.2: the data reader
now keeps one code group per cycle for every legal group (up to 60 data bits
beside a 30-bit codeword), and every slot has the fixed column base `15s`, so
a geometry change of one slot no longer blanks the others. The skid stage is
back to release 1.2's two-entry FIFO, and the lane is three rows taller
(120.96 x 114.75 um, 52.7% at start). The figures of this build come from the
working build of `0392727` (run record of the data reader and column base
repair): the lane `lane-repair-1` signs off with `--record` in
`lane-record-14`. The top `top-repair-1` of the same build was still being
laid out when these figures were written, so the top rows of the table below
are release 1.2's, from `release-7` at `e8b2cb4` (tag `v1.2`), and the
repaired top is not signed off yet.

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (release 1.0: 23.42) | bench `workload` on RTL, in `lane-record-12`, `top-record-12` and CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.57 (release 1.0 RTL: 21.03) | bench `geometry` on RTL, same runs |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +18.5 ps (release 1.1: +12.4 ps), the count decoder's refill select from the fill level, after the ECO took 67 cells to another Vt (-10.58 ps after routing; release 1.1: -1.95 ps) | `lane-record-12` at `bb0accc` on the `lane-route-12` build |
| lane hold at SS and FF | slack at least 0 | +3.4 ps SS (SRAM read data into the read arbiter), +7.4 ps FF (release 1.1: +7.0 and +5.5 ps) | same run |
| top setup at SS | slack at least 0 | +8.5 ps (release 1.1: +3.0 ps), from `coef_ready` to a skid stage entry flag, after the last ECO round's setup swaps (+11.06 ps in the flow after routing, -2.1 ps at sign-off after the hold rounds without the swaps; release 1.1: -11.4 ps after routing) | `top-record-12` at `8ad59a0` on the `top-route-12` build (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +2.8 ps at FF (`coef_ready` to the skid stage's read pointer), +30.6 ps at SS (release 1.1: +5.2 and +26.9 ps) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +8.5 ps (func SS), worst hold +2.8 ps (func FF); shift SS setup +666.9 ps, hold +10.3 ps | `scripts/flat_timing.tcl` on the netlists and SPEF of `lane-record-12` and `top-record-12` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-record-12`, `top-record-12` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 32,131) and the top (0 of 24,892) | `scripts/slvt_share` on the netlists of `lane-record-12` and `top-record-12` |
| lane outline | rectangle, 52% at start | derived from the release 1.1 netlist: 120.96 x 113.94 um (13,782.2 um2, goal 13,640 to 13,920), 52.0% at start (release 1.1: 56.3% in the 1.0 outline) | `make lane-check-floorplan` on the final lane of `lane-route-12` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, die 426.17 x 263.52 um (112,304.3 um2, goal at most 113,700), every region rail end within 3.2 um of a stack of its net (2.67 um the longest), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final top of `top-route-12` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-record-12`, `top-record-12` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.39%, top 1.46%, sum 1.85%; VSS: lane 0.37%, top 1.39%, sum 1.76% (the top's worst on both rails at the lanes' pins) | `lane-record-12`, `top-record-12` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `lane-route-12` and `top-route-12` |
| scan | full scan, chains by clock | 29 chains, 37,339 scan flops shifted through the top with its lanes (lane chains of 1,249 and 1,250) | `scripts/scan_shift_sim` on the netlists of `lane-record-12` and `top-record-12` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists | `scripts/reset_sim` on the RTL of `8ad59a0` and the netlists of `lane-record-12` and `top-record-12` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.7% and 98.1%, mutants 96.7% and 100%; top 99.4% and 97.9%, mutants 96.7% and 80% | `lane-record-12` and `top-record-12` |

## Status

Release 1.3 is a base-layer respin, and its work is on `main` but not yet
built in one `make signoff` or tagged. The table above gives release 1.2's
figures. What has landed for 1.3, with the runs that measured it (run
record of release 1.3):

- The skid stage drives the coefficient bus from an output register, with a
  skid entry behind it (design review K1 and M1 to M8). The top places at
  +9.3 ps from `coef_ready` with ideal clocks (`top-place-13c` at
  `b71d2b7`; release 1.2: -101.9 ps), and the top's placement repairs setup
  before the tree.
- The count decoder's refill shift takes its select from eight registered
  copies of the fill level. Without spares the lane came out of detailed
  routing at +24.5 ps with no ECO swap (release 1.2: -10.58 ps), and signed
  off every check but `record` at +21.1 ps setup and +17.2 / +7.7 ps hold at
  SS / FF (`lane-route-13a`, `lane-signoff-13a`).
- Spare cell clusters sit in the base layers of both levels (specification,
  Spare cells; design review C1 to C9), and `scripts/check_spares` checks
  them on the final netlist and DEF.
- The sequencer resets the truncation that the first header token reads, and
  the reset check compares the beats out by phase between the RTL and the
  netlists (specification, RTL freeze, seventh reason).
- The ECO gives kept clock wires their rule marks back (run record of the ECO
  clock rules). Its retry after DRT-1231 ran for the first time on the lane
  with spares and failed to match the pin's instance, which is fixed.
- The lane with its spares signs off in the working build `b13`:
  **SIGNOFF PASS kano_lane, 28 passed** with `--record` (`lane-record-13`
  at `f38b42b`), setup +22.5 ps with no Vt swap (+22.5 ps straight after
  detailed routing), hold +9.5 ps at SS and +7.4 ps at FF, 52.3% starting
  utilization with the spares.
- CI has 23 steps (`ci-dry-21` at `23efaf2`: 23 passed, 0 failed, in a
  fresh clone with an empty HOME).

Done in release 1.2:

- The lane starts at 52.0% utilization in an outline derived from the
  release 1.1 netlist, and the `lane_start_utilization` row has left
  `signoff/pending`. The lane keeps its width, so the top's spine and every
  lane pin offset stay as they were (specification, Floorplan and clocking).
- The top's M9 pattern and rail end pairs keep their places against the
  lanes, so no rail end fill is needed (longest region rail end 2.67 um).
- The floorplan was reviewed before the top's first full run (design review,
  release 1.2 floorplan, R1 to R7), and both levels were judged at
  placement (run record of release 1.2).
- The top's last ECO round swaps RVT cells to LVT on paths near a setup
  miss while hold keeps 5 ps, which mended the -2.1 ps that the hold pin
  buffer on the skid stage's read pointer had left.

Release 1.1 closed the one-cycle count decoder, the early readers, the
regenerated `geometry` case and the four-state reset of the netlists (release
notes of 1.1).

Open, each listed in the specification or in `signoff/pending`:

- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- Release 1.2's margins rest on the ECO stages: lane setup +18.5 ps after
  67 Vt swaps (-10.58 ps after routing), lane hold +3.4 ps at SS, top setup
  +8.5 ps and hold +2.8 ps at FF on `coef_ready` into the skid stage. The
  release 1.3 RTL removes both causes (above), and release 1.3's own
  margins are not yet signed off at the top.
- A packet that follows a packet of one four-group band can wait up to two
  cycles for the sign reader's hand-over, and the first packet of a column up
  to five for its previous-line counts (specification, Decoding a column).
- A malformed codeword cut at the end of its sub-packet wraps the count
  reader's fill level, which the undefined column absorbs (design review
  N10).
- Mutants that no port shows stay listed with their reasons in the
  specification (lane: the read arbiter's draining flag; top: the
  dispatcher's line table reset, the FIFO's `test_mode` term, the arbiter's
  enables, `restart_4` and the sign reader's early word count, which
  `tests/bit_reader_early.sh` shows).
- Design review items V1, G6, E2 and E5 are not built.
- The SRAMs have a typical view only, so their slow and fast timing is an
  estimate. The kit's clock gate Liberty leaves registers untimed in shift
  mode in OpenSTA, and the views check reads a run-time copy without the
  gate's `when` condition. The slow and fast SPEF are one extraction.
- The coefficient bus pins follow bit order within each lane's slice, and
  the slices follow the lanes' rows.
- Release 1.2's ECO databases carry the clock rule on each clock net but on
  none of its wires, so the DEF marks every clock wire TAPER. The ECO now
  gives each kept clock wire its rule back (run record of the ECO clock
  rules). No release build has carried this yet.
- Release 1.3's top misses setup on `coef_ready` into the output register
  once the tree is built. It places at +14.1 ps with ideal clocks, but the
  budget counts from the mean clock arrival, and the capture flop's early
  clock at SS with derates took the path to -57.8 ps at global routing and
  -42.6 ps after detailed routing in `b13-top`. The ECO's useful skew
  delayed 328 output register flops, and the last round ended at -36.7 ps
  of setup and +5.1 ps of hold in the flow. Sign-off on that top
  (`top-signoff-13`) fails `slack` (-43.3 ps at SS, 167 endpoints) and
  `clocks` (82 ps of slew at five clock pins behind the useful skew
  buffers), and every other check but `record` passes, so the top is not
  signed off. K1 raised `coef_ready`'s fan-out from
  24 pointer copies to 403 load selects. The next attempt is release 1.2's
  FIFO with its copies and the setup repair at placement, which K1 was
  never compared with (run record of release 1.3).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's, the reset comparison's and the spare check's cases, the skid stage unit testbench, the refill copies check, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (about 13 minutes, `ci-dry-21` at `23efaf2`: 23 passed, 0 failed). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (255 minutes for release 1.2 in `release-7` on this machine) |
| `make lane-eco lane-views` | the lane from RTL to GDS, its setup ECO and its timing views (64 minutes with the ECO on 8 threads in `release-7`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO, two hold rounds and the last round of slew repair and setup swaps (139 minutes on 8 threads in `release-7`, with the lane's sign-off beside it) |
| `make views` / `make views-check` | the integration views of both levels into `build/views/`, and their check against the sign-off runs |
| `make own-checks` | flat timing, scan shift through every chain, four-state reset, SLVT share and the spare cells on the final netlists, and the four-state reset's beats by phase on the RTL against the netlists |
| `make lane-check-floorplan` / `make top-check-floorplan TOP_CHECK_DB=...` | each level's floorplan, pin order, scan, layer and supply checks on a database |
| `make top-picture` | the picture above, from the top's final database |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

The SRAM release has no 256x64 shape. `scripts/make_platform.sh` copies the
kit's ASAP7 platform into `build/platform` and only removes that shape's LEF,
Liberty and Verilog, and `scripts/check_no_256x64.sh` fails on any netlist
that instantiates it. `make signoff` runs the check on the synthesized and
final netlists of both levels.

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
