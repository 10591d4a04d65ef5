# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, the release-4 build after its last hold round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

Release 1.1 resolves every bitplane-count codeword, up to 30 bits, in one
cycle and starts each packet's bitstream readers early, so a packet costs
its header beat (specification, Decoding a column). The figures below come from the `release-4` build: `make signoff` in a
fresh clone of `9063363` built both levels, a last hold round
(`c159e9b`) mended one merger scan hop at -0.9 ps, and sign-off ran on that
build at `388a2de` (lane) and `70253ef` (top). **`signoff run --release`
gives SIGNOFF PASS at both levels: kano_lane 29 passed, kano_ed 30 passed**,
with `lock` and `record` passing. The views check passes 16 of 16 within
1 ps, and the own checks pass except the four-state reset simulation of the
final netlists, which is listed (`reset_sim_netlist`). A `make signoff` from
a clean clone of the tagged commit in one invocation has not been run. The
run record of release 1.1 in `runs/` and the release notes in `doc/` give
the steps.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (release 1.0: 23.42) | bench `workload` on RTL, in the sign-off runs of the `release-4` build and in CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.57 (release 1.0 RTL: 21.03) | bench `geometry` on RTL, same runs |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +2.2 ps (release 1.0: +28.1 ps), the count decoder's refill shift from the fill level into its 33-way select | `release-4-lane-release` at `388a2de` on the `release-4` build |
| lane hold at SS and FF | slack at least 0 | +6.6 ps SS, +7.2 ps FF | same run |
| top setup at SS | slack at least 0 | +0.4 ps (release 1.0: +3.2 ps), from a skid stage read pointer copy to `coef_data[124]`; +6.3 ps from `coef_ready` to the copies, after the ECO's useful skew (-7.6 ps in the flow after routing) | `release-4-top-record` at `c159e9b` on the `release-4` build (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +5.1 ps at FF (a merger scan hop), +29.9 ps at SS, after the hold rounds (the buffer round left one merger scan hop at -0.9 ps, which the last round mended) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +0.4 ps (func SS), worst hold +5.1 ps (func FF); shift SS setup +645.8 ps, hold +13.2 ps | `scripts/flat_timing.tcl` on the final netlists and SPEF of the `release-4` build |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels; port skew 23.5 ps | sign-off runs of the `release-4` build |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 31,650) and the top (0 of 25,112) | `scripts/slvt_share` on the final netlists of `release-4` |
| lane outline | rectangle, 52% at start | the outline of release 1.0 (120.96 x 105.30 um), 56.2% at start and 61% routed: a listed miss (`lane_start_utilization`) | `make lane-check-floorplan` on the final database of `release-4` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, every region rail end within 3.2 um of a stack of its net (3.18 um the longest), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final database of `release-4` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | sign-off of `release-4` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.35%, top 1.62%, sum 1.97%; VSS: lane 0.37%, top 1.46%, sum 1.83% (the top's worst on both rails at the lanes' pins) | sign-off runs of `release-4` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `release-4` |
| scan | full scan, chains by clock | 29 chains, 37,339 scan flops shifted through the top with its lanes (lane chains of 1,249 and 1,250) | `scripts/scan_shift_sim` on the final netlists of `release-4` |
| four-state reset | no control output unknown after reset | **missed**: the RTL passes (0 of 6,081 samples unknown), the final netlists show `coef_valid` unknown after an rx reset alone during traffic (1,645 of 6,081 samples) | `scripts/reset_sim` on the RTL of `a73c622` and the final netlists of `release-4` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.7% and 98.1%, mutants 96.7% and 100%; top 99.4% and 97.9%, mutants 96.7% and 80% | `release-4-lane-release` and `release-4-top-record` |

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

Open, each listed in the specification or in `signoff/pending`:

- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- The lane starts at 56.2% utilization in the outline frozen with the RTL,
  against 52% (`lane_start_utilization` in `signoff/pending`, design review
  N7). Keeping the outline keeps the outline goal and the top's floorplan.
- The lane's setup margin fell from +28.1 ps to +2.2 ps. The count decoder's
  refill shift from the fill level (a fan-out of 65) into the 33-way select
  binds. A register of its own for that select is the next step and was not
  built in this release.
- The top's margins are thin: setup +0.4 ps at SS (release 1.0: +3.2 ps) on
  the skid stage's read pointer copies to `coef_data`, and hold +5.1 ps at
  FF. Design review K1's output register after the skid stage's multiplexer
  would move that path, and stays the next step.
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
- The four-state reset simulation of the final netlists sees `coef_valid`
  unknown after an rx reset alone during traffic (1,645 of 6,081 samples,
  `reset_sim_netlist` in `signoff/pending`). The RTL passes it, and release
  1.0's netlists passed it. Lane 0's `u_writer.packet_count[3]` has no reset,
  and its synthesized next state at a column header, `(q | c) & !(q & s)`, is
  0 in two states but unknown in four. A reset of `packet_count` would settle
  it and needs a new build.
- `make signoff` from a clean clone of the tagged commit, in one
  invocation with the recorded figures and both hold rounds, has not been
  run. Its parts ran on the `release-4` build as listed above.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's cases, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (15 minutes, `ci-dry-11` at `e0e2fbe`). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (about 3 hours 40 minutes by the steps of `release-4` on this machine, `release-4`) |
| `make lane-eco lane-views` | the lane from RTL to GDS and its timing views (52 minutes on 8 threads, `release-4`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO and hold round (93 minutes with the first hold round: 13 to global route, 47 in detailed routing on 14 threads, 3 to GDS, about 30 for the ECO and the hold round; the last hold round took 15 more, `release-4`) |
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
