# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, run release-3 at 08f7e6b: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

Both levels are **signed off** in one `make signoff` from a clean checkout:
run `release-3` at commit `08f7e6b` gave **SIGNOFF PASS kano_lane, 28
passed** and **SIGNOFF PASS kano_ed, 29 passed**, and every own check
passed. `signoff run --release` on the same build gave SIGNOFF PASS at both
levels (28 and 29 passed). `lock` is not applicable in a clone without the
locked limits beside it; `signoff lock` passes in CI. Release 1.0 is tagged
`v1.0` on the commit that adds its notes; nothing that the build reads has
changed since `08f7e6b`. Its release notes (Release 1.0, in `doc/`) and run
record (Release 1.0 runs, in `runs/`) give the steps and minutes. Every
figure below comes from `release-3` at `08f7e6b` unless it names another
run; `runs/runs.csv` lists every run.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.42 | bench `workload` on RTL, in both sign-off runs of `release-3` and in CI |
| throughput, full geometry, 8 packets | at least 22.65 | 23.02 | bench `geometry` on RTL, same runs |
| lane setup at SS, 943 ps | slack at least 0 | +28.1 ps | `release-3`, lane sign-off |
| lane hold at SS and FF | slack at least 0 | +7.0 ps SS, +6.6 ps FF | `release-3`, lane sign-off |
| top setup at SS | slack at least 0 | +3.2 ps (skid stage read pointer copy to `coef_data[82]`), +4.3 ps from `coef_ready` to the copies, after the ECO's useful skew (-105.8 ps placed, -18.7 ps at global route, -2.7 ps routed, in the flow) | `release-3`, top sign-off (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +3.4 ps at FF (a merger scan hop), +26.7 ps at SS, after the ECO's hold round (-8.3 ps in the flow's report after routing) | `release-3`, top sign-off |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +3.2 ps (func SS), worst hold +0.1 ps (func FF); shift SS setup +674.5 ps, hold +13.7 ps | `scripts/flat_timing.tcl` on the final netlists and SPEF of `release-3` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels; port skew 26.1 ps | both sign-off runs of `release-3` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 27,416) and the top (0 of 25,104) | `scripts/slvt_share` on the final netlists of `release-3` |
| lane outline | rectangle, 52% at start | 56.2% routed | `release-3`, lane sign-off |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, lane stacks at nine in ten crossings or more, every region rail end within 3.2 um of a stack of its net (3.18 um the longest), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final database of `release-3` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | lane sign-off and `make top-check-floorplan` of `release-3` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.37%, top 1.58%, sum 1.95%; VSS: lane 0.39%, top 1.42%, sum 1.81% (the top's worst on both rails at the lanes' pins) | both sign-off runs of `release-3` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `release-3` |
| scan | full scan, chains by clock | 29 chains, 33,997 scan flops shifted through the top with its lanes; the top's own five chains pass through whole clock groups | `scripts/scan_shift_sim` on the final netlists of `release-3` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on RTL and on the final netlists | `scripts/reset_sim` on RTL and the final netlists of `release-3` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 100% and 99.6%, mutants 96.7% and 100%; top 99.6% and 98.9%, mutants 96.7% and 85% | both sign-off runs of `release-3` |

## Status

Closed:

- Both levels from RTL to GDS, their sign-off, the views and the own checks
  in one `make signoff` from a clean checkout in 4 hours 30 minutes
  (`release-3`), with every setting and thread count from committed files.
- Static drop: rail end straps at the regions' inner edges and in the lane
  channels, and rail end fill at the core's edges, keep each rail end within
  3.2 um of a stack of its net (specification, Top section; design review E1
  to E8). `rail_stacks` in the floorplan check holds that limit.
- The ECO routes again only the nets of changed cells, repairs slew, setup
  and hold on the routed parasitics, delays the clock of the few registers
  that still miss setup where their hold allows, and a second round repairs
  hold on the first round's parasitics. A build stops when the router leaves
  a marker or a signal net without wires (design review G4).
- DRC found no marker on the release run's windows, nor on two more draws of
  the top of `top-signoff-7` (404 distinct windows of 1,075 in all).
- Views for integration (`make views`): GDS, LEF, Liberty at three corners,
  netlist, SPEF, stand-alone SDC and pin order files for both levels; `make
  views-check` reads them in fresh OpenSTA sessions and equals sign-off's
  worst slack within 1 ps (16 of 16). Integration notes in
  `doc/integration.rst`.

Open (only the oversize column stands in `signoff/pending`):

- A legal column over 2 KiB is not decoded (`oversize_column`, design review
  P2).
- The top's margins are thin: setup +3.2 ps at SS and hold +3.4 ps at FF in
  sign-off, flat hold +0.1 ps at FF. Placed timing, a bar of the trial
  netlist and not a target, was -105.8 ps after detailed placement, -18.7 ps
  at global route and -2.7 ps after routing, and the ECO closes it; design
  review K1's output register would move the skid stage's multiplexer off
  the input path and stays the next step.
- Design review items V1, S1, G6, E2 and E5 are not built; the throughput
  margin at six lanes is 23.02 coefficients per cycle against 22.65.
- The SRAMs have a typical view only, so their slow and fast timing is an
  estimate. The kit's clock gate Liberty leaves registers untimed in shift
  mode in OpenSTA; the views check reads a run-time copy without the gate's
  `when` condition. The slow and fast SPEF are one extraction.
- The ECO's clock nets are written without their per-segment rule marks, and
  its retry after DRT-1231 has never run.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's cases, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (10 minutes, CI dry run at `08f7e6b`). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (4 hours 30 minutes on this machine, `release-3`) |
| `make lane-eco lane-views` | the lane from RTL to GDS and its timing views (65 minutes on 8 threads, `release-3`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO and hold round (137 minutes: 18 to global route, 65 in detailed routing on 14 threads, 5 to GDS, ECO 26, hold round 24, `release-3`) |
| `make views` / `make views-check` | the integration views of both levels into `build/views/`, and their check against the sign-off runs |
| `make own-checks` | flat timing, scan shift through every chain, four-state reset and SLVT share on the final netlists |
| `make top-check-floorplan TOP_CHECK_DB=...` | the top's floorplan, pin order, scan, layer and supply checks on a database |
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
