# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape.

![kano_lane routed, run lane-signoff-4 at f713372: the four 128x64 banks on the west edge, the 256x128 count store on the east](doc/images/kano_lane.png)

![kano_ed routed, run top-route-9 at e9b6b3c with its ECO at 8db52b9: two rows of three lanes under the M8 straps, the west and east regions at the edges](doc/images/kano_ed.png)

![kano_ed, west edge, x = 0 to 24 um, y = 100 to 112 um, same database: the empty columns under the M9 straps' via stacks hold only fill](doc/images/kano_ed_stack_columns.png)

The design is **not signed off**. The lane is routed to GDS and passes
`signoff` (run `lane-signoff-5` at commit `cb83616`, on the layout of
`lane-signoff-4` at `f713372`; `make signoff` on a clean checkout at
`c457f53` rebuilt it and passed with the same figures, run `release-1`).
The top is built from its RTL to GDS at commit `e9b6b3c` (run
`top-route-9`), and the scripted ECO stage at commit `8db52b9` repaired slew
and hold on its routed parasitics and routed it again with no fault. Its
full `signoff` run on that database (`top-signoff-5`) misses on one item:
static drop on VSS of 2.48% against 2.0%, at the end of the west region's
rows. Every other check passes, routing and electrical included. Every open
item stands in `signoff/pending` with its figure, and each figure below
names the run that made it (`runs/runs.csv`). The figures come from commit
`8db52b9` and the runs named. The RTL was frozen at commit `8872201`, and
the changes since then each give their reason in the specification's
section on RTL freeze.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.42 | bench `workload` on RTL, in `lane-signoff-5`, `top-signoff-5` and CI |
| throughput, full geometry, 8 packets | at least 22.65 | 23.02 | bench `geometry` on RTL, same runs |
| lane setup at SS, 943 ps | slack at least 0 | +28.1 ps | `lane-signoff-4` |
| lane hold at SS and FF | slack at least 0 | +7.0 ps SS, +6.6 ps FF | `lane-signoff-4` |
| top setup at SS | slack at least 0 | +3.1 ps (`coef_data[348]`), +9.3 ps to registers (`coef_ready` to the skid stage's read pointer), input and output paths included | `top-signoff-5` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +7.1 ps at FF (`coef_ready` to the skid stage), +29.8 ps at SS, after the ECO's hold repair (-9.7 ps at FF before it, in the flow's session) | `top-signoff-5` |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | func SS setup +3.1 ps, hold +13.8 ps; func FF setup +116.9 ps, hold +6.6 ps; shift SS setup +678.8 ps, hold +13.8 ps; shift FF setup +817.5 ps, hold +6.6 ps | `scripts/flat_timing.tcl` on the netlists of `top-signoff-5` and `lane-signoff-5` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-signoff-5`, `top-signoff-5` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 27,416) and the top (0 of 25,201) | `scripts/slvt_share` on the netlists of `lane-signoff-5` and `top-signoff-5` |
| lane outline | rectangle, 52% at start | 56.2% routed | `lane-signoff-4` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, lane stacks at nine in ten crossings or more, no rail over 10.8 um from a via stack (a row end up to 9.3 um) | `make top-check-floorplan` on the final database of `top-route-9` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-signoff-4`, `make top-check-floorplan` |
| static IR drop | 2.5% in all: lane 0.5%, top 2.0% | lane 0.39%; top 1.58% on VDD and **2.48% on VSS** | `lane-signoff-5`, `top-signoff-5` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the lane's synthesized and final netlists or the top's synthesized netlist | `scripts/check_no_256x64.sh` |
| scan | full scan, chains by clock | 29 chains, 33,997 scan flops shifted through the top with its lanes; the top's own five chains pass through whole clock groups | `scripts/scan_shift_sim` on the netlists of `top-signoff-5` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on RTL and on the final netlists | `scripts/reset_sim` on the netlists of `top-signoff-5` and `lane-signoff-5` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 100% and 99.6%, mutants 96.7% and 100%; top 99.6% and 98.9%, mutants 96.7% and 85% | `lane-signoff-5`, `top-signoff-5` |

## Status

Closed:

- `kano_lane` is routed to GDS and signed off: **SIGNOFF PASS kano_lane, 27 passed**
  in run `lane-signoff-5` (`runs/lane_signoff.rst`), with its LEF, netlist
  and Liberty views written one corner a session (`make lane-views`).
- The top reaches GDS with `make top-final`, and `make top-eco` runs the
  scripted ECO on the routed database: hold fixes by Vt swap where setup
  allows, slew repair and hold repair on the routed parasitics, and routing
  again where cells were added (`runs/top_route_8.rst`). In `top-signoff-5`
  it passes slack at every corner in both modes, electrical (no pin over
  320 ps), routing (0 violations, shorts or opens), placement, macros, grid,
  power, parasitics, corners, clocks, DRC (on 215 of the die's 1,075
  windows), LVS, equivalence, RTL, gate simulation, crossings, bench,
  coverage, mutants, structure (with the unused bus slices listed), levels
  and the SDC checks (`runs/top_signoff.rst`).
- No cell stands under a via stack column of the top's grid: after global
  placement, fill cells take each column (`flow/kano_ed/stacks.tcl`).
  Detailed routing of `top-route-9` ended clean at its fifth pass, where
  every earlier build had left faults between a column's M3 pads.
- Both modes hold every pin, the lanes' pins included, to 320 ps of slew. The
  lanes' views carry no limit, so the nets from the channel entries to the far
  lanes had reached 1.8 ns unseen, which was the cause of the -306.5 ps of flat
  setup in `top-signoff-1`.
- The lanes' via stacks are four cuts wide (M7 pads of 0.63 um, M7.W.2), and
  the rows stop 0.54 um from the lanes, so that every rail reaches a via stack
  within one strap pitch (`make top-check-floorplan`, item `rail_stacks`).
- The top's clock has a branch for each region and for the lanes from the
  clock entry at the north pin, LVT clock gates and leaves of ten registers
  (`runs/top_region_clock.rst`). Its port registers meet the skew bar.
- Flat timing passes in every session on the netlists of `top-signoff-5`.

Open (IR, placed setup and the oversize column stand in `signoff/pending`):

- IR drop on VSS: 2.48% against 2.0%, at the east end of the west region's
  rows (y = 147.42 um), where the rows run 7.7 um past their last VSS stack
  and two BUFx24 clock buffers stand at the rail's end. The fix is a stack of
  each net near every row end at a region's edge, which needs a build from
  the floorplan on. The `rail_stacks` item allows up to one strap pitch
  (10.8 um), so it does not catch this.
- At placement the top's setup is -105.0 ps on `coef_ready` to the read
  pointer copies, beyond the 5% bar (`top-route-9`'s placement).
- A legal column over 2 KiB is not decoded (`oversize_column`, design review
  P2), and design review items V1, S1 and G1 to G7 that say "not built"
  are open.
- `make signoff` ran from a clean checkout at `c457f53` through the lane
  (layout 79 minutes, views, SIGNOFF PASS) and was stopped before the top,
  to free the cores for `top-route-9`'s ECO; that commit did not yet hold
  the ECO's slew and hold repair. The top's part was run as `make top-eco`
  in steps: `top-route-9` from floorplan to GDS, then its ECO at `8db52b9`.
- The ECO's detailed routing reroutes far more than the nets it destroys
  (3,503 violations after its first pass, 78 minutes on 8 threads for 14 new
  cells). Why was not traced.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, lane flow to global placement, early sign-off of both levels, floorplan and 256x64 checks (11 to 13 minutes on an idle machine, dry runs at `01c4d96` and `f9857d7`; 31, 20 and 11 minutes at `6809a23`, `f4bb391` and `8db52b9` beside layout, sign-off and ECO runs) |
| `make lane-eco lane-views` | lane from RTL to GDS and its LEF, netlist and Liberty views (69 minutes on 6 threads) |
| `make top-final` | top to GDS against the lane's views (about 1 hour 40 minutes: synthesis to global route 20 minutes on 8 threads, detailed routing 66 on 14 (`TOP_ROUTE_CORES`), finish and GDS 8) |
| `make top-eco` | the top's ECO on the routed database: hold swaps, slew and hold repair on the routed parasitics, routing again where cells were added, the final report and GDS (88 minutes on 8 threads for `top-route-9`, 78 of them in detailed routing); `TOP_ECO_SWAPS` adds named Vt swaps, `TOP_ECO_REROUTE=1` the router's leftover nets |
| `make top-check-floorplan TOP_CHECK_DB=...` | the top's floorplan, pin, scan, layer and supply checks on a database |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on the lane and the top and the own checks (`make own-checks`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
