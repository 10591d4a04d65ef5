# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, the release-5 build after its last ECO round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

Release 1.1 resolves every bitplane-count codeword, up to 30 bits, in one
cycle and starts each packet's bitstream readers early, so a packet costs
its header beat (specification, Decoding a column). The figures below come
from the `release-5` build of `f917f56`, which resets the buffer writer's
fill position, with the lane's setup ECO of `b58c1d7` and the top's slew
round of `2234ad6` (run record of release 1.1, run release-5). `release-6`,
one uninterrupted `make signoff` of `81c94c4` in a fresh clone from an empty
build folder, exited 0 in 192 minutes with every step passing and gave the
same figures (run release-6). **`signoff run --release` gives SIGNOFF PASS at
both levels: kano_lane 29 passed, kano_ed 30 passed**, with `lock` and
`record` passing, at `306dab8` and `c9ba4c8` on the `release-5` build and at
`81c94c4` on the `release-6` build. The views check passes 16 of 16 within
1 ps, and every own check passes, the four-state reset simulation of the
final netlists included.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (release 1.0: 23.42) | bench `workload` on RTL, in the sign-off runs of `release-5` and in CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.57 (release 1.0 RTL: 21.03) | bench `geometry` on RTL, same runs |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +12.4 ps (release 1.0: +28.1 ps; `release-4`: +2.2 ps), the count decoder's refill shift from the fill level into its 33-way select, after the ECO's sizing of 7 cells (-1.95 ps before it) | `release-5-lane-release` at `306dab8` on the `release-5` build |
| lane hold at SS and FF | slack at least 0 | +7.0 ps SS, +5.5 ps FF | same run |
| top setup at SS | slack at least 0 | +3.0 ps (release 1.0: +3.2 ps; `release-4`: +0.4 ps), from `coef_ready` to a skid stage read pointer copy, after the ECO's useful skew (-11.4 ps in the flow after routing) | `release-5-top-record` at `2234ad6` on the `release-5` build (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +5.2 ps at FF (a merger scan hop), +26.9 ps at SS, after the hold rounds | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +3.0 ps (func SS), worst hold +5.2 ps (func FF); shift SS setup +679.7 ps, hold +13.6 ps | `scripts/flat_timing.tcl` on the final netlists and SPEF of `release-5` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | sign-off runs of `release-5` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 31,794) and the top (0 of 25,120) | `scripts/slvt_share` on the final netlists of `release-5` |
| lane outline | rectangle, 52% at start | derived from the release 1.1 netlist: 120.96 x 113.94 um (13,782.2 um2, goal 13,640 to 13,920), 52.0% at start | `make lane-check-floorplan` on the placed lane of `lane-place-12` (release 1.2 work at `bb0accc`) |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, every region rail end within 3.2 um of a stack of its net (3.18 um the longest), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final database of `release-5` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | sign-off of `release-5` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.35%, top 1.61%, sum 1.97%; VSS: lane 0.37%, top 1.46%, sum 1.83% (the top's worst on both rails at the lanes' pins) | sign-off runs of `release-5` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `release-5` |
| scan | full scan, chains by clock | 29 chains, 37,339 scan flops shifted through the top with its lanes (lane chains of 1,249 and 1,250) | `scripts/scan_shift_sim` on the final netlists of `release-5` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists (`release-4`: 1,645 on the netlists, before the fill position reset) | `scripts/reset_sim` on the RTL of `f917f56` and the final netlists of `release-5` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.7% and 98.1%, mutants 96.7% and 100%; top 99.4% and 97.9%, mutants 96.7% and 80% | `release-5-lane-release` and `release-5-top-record` |

## Status

Closed in release 1.1:

- Every codeword of 18 to 30 bits takes one cycle, and a run of them decodes
  at one a cycle (design review N3). `tests/count_decoder_cycles.sh` fails on
  the release 1.0 decoder and passes on this one.
- Each packet's readers start early (early words, per-reader hand-over), so a
  packet costs its header beat while the pipeline runs, with the two
  exceptions below. `tests/bit_reader_early.sh` holds the early word.
- The `geometry` case is the tightest legal load of the specification (80
  codewords of 18 to 30 bits in every column after the first line, columns of
  up to 1,504 bytes). It decodes at 23.57 against 22.65, and at 21.03 on the
  release 1.0 RTL, whose figure stays recorded in the specification.
- A rejected configuration unit is followed by the next unit in the model and
  the RTL alike, and the `config` run shows it (specification, Header parser).
- The change was reviewed before it was built (design review N1 to N10), and
  the lane was judged at placement before any full run (run record of the
  one-cycle decoder).
- The four-state reset simulation of the final netlists passes (0 of 6,081
  samples unknown). `release-4`'s netlists missed it through the buffer
  writer's `packet_count`, which had no reset; `f917f56` resets it.
- The lane's setup margin, which `release-5`'s routing took to -1.95 ps, is
  +12.4 ps after a setup ECO by sizing on the routed lane (`b58c1d7`), and
  the top's two slew pins over the limit after its hold repair are mended
  by a last ECO round (`2234ad6`). Both are scripted stages of the flow.

Open, each listed in the specification or in `signoff/pending`:

- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- Release 1.2 is being built: the lane in the outline derived at 52%, and
  the top around it (run record of release 1.2). The lane's figures there
  (`lane-route-12`, SIGNOFF PASS with `--record`) are setup +18.5 ps and hold
  +3.4 ps at SS. Until the top is signed off in the new floorplan, the other
  figures in the table are release 1.1's.
- The lane's setup margin is +12.4 ps, against +28.1 ps in release 1.0, and
  it rests on the ECO: routing alone left -1.95 ps in `release-5` and
  +2.2 ps in `release-4`. The count decoder's refill shift from the fill
  level (a fan-out of 65) into the 33-way select binds. A register of its
  own for that select is the next step and was not built in this release.
- The top's margins are thin: setup +3.0 ps at SS (release 1.0: +3.2 ps) from `coef_ready` to the skid stage's read pointer copies, and hold +5.2 ps at FF. Design review K1's output
  register after the skid stage's multiplexer would move the setup path, and
  stays the next step.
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
- Design review items K1, V1, G6, E2 and E5 are not built.
- The SRAMs have a typical view only, so their slow and fast timing is an
  estimate. The kit's clock gate Liberty leaves registers untimed in shift
  mode in OpenSTA, and the views check reads a run-time copy without the
  gate's `when` condition. The slow and fast SPEF are one extraction.
- The coefficient bus pins follow bit order within each lane's slice, and
  the slices follow the lanes' rows.
- The ECO's clock nets are written without their per-segment rule marks, and
  its retry after DRT-1231 has never run.
- In four-state RTL simulation after power-up, lane 0's magnitude unpacker
  takes a header token whose bitplane count is unknown, because the RTL
  compares it with an unset truncation, and stalls: the RTL puts out 338
  beats in the reset run where the netlists put out 883. The logic gives 0
  there for any truncation, and the netlists resolve it, but the reset check
  does not count output beats by phase, so it does not see the difference
  (run record of release 1.1, reset simulation of the RTL).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's cases, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (11 minutes, `ci-dry-14` at `ac229e5`). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (192 minutes in `release-6` on this machine) |
| `make lane-eco lane-views` | the lane from RTL to GDS, its setup ECO and its timing views (46 minutes to the routed lane and 8 for the ECO on 8 threads, `release-5`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO, two hold rounds and the slew round (about 102 minutes: 10 to global route, 42 in detailed routing on 14 threads, 3 to GDS, 14 for the ECO, 14 and 3 for the hold rounds, 16 for the slew round, `release-5`) |
| `make views` / `make views-check` | the integration views of both levels into `build/views/`, and their check against the sign-off runs |
| `make own-checks` | flat timing, scan shift through every chain, four-state reset and SLVT share on the final netlists |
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
