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
(120.96 x 114.75 um, 52.7% at start). The lane of this RTL signs off: the
working build of `0392727` (`lane-repair-1`) gives **SIGNOFF PASS kano_lane,
28 passed** with `--record` (`lane-record-14`, run record of the data
reader and column base repair). The top of the same build was placed
(+11.98 ps with ideal clocks) and routed globally (+6.87 ps, no overflow),
but its detailed routing was stopped before the end of the session, so **the
top of the present RTL is not signed off**. The top rows of the table below
are therefore release 1.2's, from `release-7` at `e8b2cb4` (tag `v1.2`, one
`make signoff` in a fresh clone: SIGNOFF PASS kano_lane 29 and kano_ed 30),
and say so. No `make signoff` has run on the present RTL.

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (release 1.2: 23.74) | bench `workload` on RTL, in `lane-record-14` and CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.60 (release 1.2: 23.57) | bench `geometry` on RTL, same runs |
| throughput, full geometry with runs of 120 to 192 groups of 10 to 15 bitplanes | at least 22.65 | 23.60 to 23.61 (release 1.2 RTL: 21.73 to 22.59) | `tests/rate_check.sh` on `order_planes15`, `12` and `10`, CI |
| one code group per lane per cycle | a column of `P` packets in `768 + P` cycles plus the stated waits | every column within its limit in `planes_one_lane`, `planes_packet_starts`, the three `grants` cases, `workload` and `geometry` (the arbiter that served the data reader first missed `grants_eight_groups` at 782 of 781, `grants_four_groups` at 790 of 789, `grants_count_words` at 779 of 776 and `geometry` at 786 of 783) | `tests/column_time.sh` on those cases, CI; the `planes` and `grants` cases also in extra bench runs |
| a slot's geometry change leaves the other slots decoding | no zero column on an unchanged slot | `reconfigure_slots` passes (release 1.2 RTL: 18 zero columns) | extra bench run, CI |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +23.3 ps, straight after detailed routing with no Vt swap (release 1.2: +18.5 ps after 67 Vt swaps, -10.58 ps after routing) | `lane-record-14` on the `lane-repair-1` build of `0392727` |
| lane hold at SS and FF | slack at least 0 | +21.1 ps SS, +7.2 ps FF after three hold pin buffers (release 1.2: +3.4 and +7.4 ps) | same run |
| top setup at SS | slack at least 0 | release 1.2: +8.5 ps (release 1.1: +3.0 ps), from `coef_ready` to a skid stage entry flag, after the last ECO round's setup swaps (+11.06 ps in the flow after routing, -2.1 ps at sign-off after the hold rounds without the swaps; release 1.1: -11.4 ps after routing) | `top-record-12` at `8ad59a0` on the `top-route-12` build (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | release 1.2: +2.8 ps at FF (`coef_ready` to the skid stage's read pointer), +30.6 ps at SS (release 1.1: +5.2 and +26.9 ps) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | release 1.2: worst setup +8.5 ps (func SS), worst hold +2.8 ps (func FF); shift SS setup +666.9 ps, hold +10.3 ps | `scripts/flat_timing.tcl` on the netlists and SPEF of `lane-record-12` and `top-record-12` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-record-12`, `top-record-12` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 32,131) and the top (0 of 24,892) | `scripts/slvt_share` on the netlists of `lane-record-12` and `top-record-12` |
| lane outline | rectangle, 52% at start | 120.96 x 114.75 um (13,880.2 um2, goal 13,640 to 13,920), 52.7% at start, within the check's one point; 52.0% would need about 14,070 um2, over the goal (release 1.2: 120.96 x 113.94 um at 52.0%) | floorplan of `lane-repair-1` (FLW-0910) and `signoff` `placement` in `lane-record-14` |
| top floorplan | two rows of lanes, channels at most 12 um | present RTL: die 425.74 x 265.14 um (112,881 um2), `make top-check-floorplan` passes on the placed top of `top-repair-1`; release 1.2: two rows of three, 7 channels of 11.88 to 12.00 um, die 426.17 x 263.52 um (112,304.3 um2, goal at most 113,700), every region rail end within 3.2 um of a stack of its net (2.67 um the longest), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final top of `top-route-12` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-record-12`, `top-record-12` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | present lane 0.36% (`lane-record-14`); release 1.2: VDD: lane 0.39%, top 1.46%, sum 1.85%; VSS: lane 0.37%, top 1.39%, sum 1.76% (the top's worst on both rails at the lanes' pins) | `lane-record-12`, `top-record-12` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `lane-route-12` and `top-route-12` |
| scan | full scan, chains by clock | 29 chains, 37,339 scan flops shifted through the top with its lanes (lane chains of 1,249 and 1,250) | `scripts/scan_shift_sim` on the netlists of `lane-record-12` and `top-record-12` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists | `scripts/reset_sim` on the RTL of `8ad59a0` and the netlists of `lane-record-12` and `top-record-12` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane mutants 96.7% and 90.0% (`lane-record-14`); release 1.2: lane 99.7% and 98.1%, mutants 96.7% and 100%; top 99.4% and 97.9%, mutants 96.7% and 80% | `lane-record-14`, `lane-record-12` and `top-record-12` |

## Status

The present RTL repairs the data reader's rate and the column bases, and its
lane is signed off (above). What the repair changed, with the runs that
measured it (run record of the data reader and column base repair):

- The data reader lands every word in a queue of four that also takes the
  next sub-packet's early words, shares four credits between words in flight
  and queued words, and is served first by the bank arbiter (specification,
  Decoding a column and Throughput). The design review of the change is
  R1 to R11.
- Slot `s` has the fixed column base `15s`, and a geometry change marks only
  that slot's own columns stale (specification, Configuration decoder and
  Lane dispatcher).
- The skid stage is release 1.2's two-entry FIFO again, because the output
  register version of release 1.3's work missed setup at the top by 43.3 ps
  (`top-signoff-13`, run record of release 1.3).
- CI runs the column time check on seven cases and the rate check on three,
  and the extra bench runs the column time monitor in five more runs and the
  `reconfigure_slots` case.
- The spare cells, the reset of `trunc_shift`, the per-phase reset check and
  the ECO's clock rule marks of release 1.3's work stay in.

Open, each listed in the specification or in `signoff/pending`:

- The top of the present RTL is not signed off. `top-repair-1` was placed
  against the lane's clock tree views at +11.98 ps and routed globally at
  +6.87 ps with no overflow, but its detailed routing, run beside the lane's
  ECO and sign-off, was stopped in its fourth pass at 1,279 violations. It
  has not run its ECO rounds or sign-off, and no `make signoff` has run on
  the present RTL. Release 1.2 (`v1.2`) is the last signed-off top.
- The integration notes still hand over release 1.2's block. Their clock
  arrival table is release 1.1's, and the settle time of `scan_en` before a
  clock edge is not given. `make top-scan-settle` reads it on a final top,
  and none exists for the present RTL yet.
- The lane starts at 52.7%, within the floorplan check's point, because the
  die area goal stops the outline 40 um2 short of 52.0%.
- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- A packet that follows a packet of one four-group band can wait up to two
  cycles for the sign reader's hand-over, and the first packet of a column up
  to five for its previous-line counts (specification, Throughput).
- A malformed codeword cut at the end of its sub-packet wraps the count
  reader's fill level, which the undefined column absorbs (design review
  N10).
- Mutants that no port shows stay listed with their reasons in the
  specification (lane: the read arbiter's draining flag and two terms of the
  data reader's early fetch, one of which no test here shows; top: the
  dispatcher's line table reset, the FIFO's `test_mode` term, the arbiter's
  enables, `restart_4` and the sign reader's early word count, which
  `tests/bit_reader_early.sh` shows).
- Release 1.3's margin targets (placed, routed and signed-off slack) were
  deferred, and its output register skid stage is out again.
- Design review items V1, G6, E2 and E5 are not built.
- The SRAMs have a typical view only, so their slow and fast timing is an
  estimate. The kit's clock gate Liberty leaves registers untimed in shift
  mode in OpenSTA, and the views check reads a run-time copy without the
  gate's `when` condition. The slow and fast SPEF are one extraction.
- The coefficient bus pins follow bit order within each lane's slice, and
  the slices follow the lanes' rows.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, the column time and rate checks, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's, the reset comparison's and the spare check's cases, the skid stage unit testbench, the refill copies check, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (about 17 minutes, `ci-dry-22` at `20a90cf`: 26 passed, 0 failed, in a fresh clone with an empty HOME; later commits change only documents and records). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (255 minutes for release 1.2 in `release-7` on this machine) |
| `make lane-eco lane-views` | the lane from RTL to GDS, its setup ECO and its timing views (64 minutes with the ECO on 8 threads in `release-7`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO, two hold rounds and the last round of slew repair and setup swaps (139 minutes on 8 threads in `release-7`, with the lane's sign-off beside it) |
| `make views` / `make views-check` | the integration views of both levels into `build/views/`, and their check against the sign-off runs |
| `make own-checks` | flat timing, scan shift through every chain, four-state reset, SLVT share and the spare cells on the final netlists, and the four-state reset's beats by phase on the RTL against the netlists |
| `make lane-check-floorplan` / `make top-check-floorplan TOP_CHECK_DB=...` | each level's floorplan, pin order, scan, layer and supply checks on a database |
| `make top-picture` | the picture above, from the top's final database |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |
| `tests/column_time.sh [RTL] [CASE...]` / `tests/rate_check.sh [RTL]` | the column times of the cases with a `column_cycles.hex` file, from one build, and the rates of the `order_planes` cases, on an RTL folder |
| `make top-scan-settle` | how long `scan_en` must settle before a clock edge on the final top |

The SRAM release has no 256x64 shape. `scripts/make_platform.sh` copies the
kit's ASAP7 platform into `build/platform` and only removes that shape's LEF,
Liberty and Verilog, and `scripts/check_no_256x64.sh` fails on any netlist
that instantiates it. `make signoff` runs the check on the synthesized and
final netlists of both levels.

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
