# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape.

![kano_lane routed, run lane-route-1: the four 128x64 banks on the west edge, the 256x128 count store on the east](doc/images/kano_lane.png)

The design is **not signed off**. The lane is routed to GDS and passes
`signoff`. The top is placed and globally routed, but its detailed routing has
not finished and it has had no full `signoff` run. Every open item stands in
`signoff/pending` with its figure. The lane's figures come from its sign-off at commit `026599f`, the
top's from the runs at the commits that `runs/runs.csv` gives, and each figure
names the run that made it. The RTL is frozen at commit `8872201` (see the
specification's section on RTL freeze).

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.42 | bench `workload` on RTL, in `lane-signoff-3` |
| throughput, full geometry, 8 packets | at least 22.65 | 23.02 | bench `geometry` on RTL, in `lane-signoff-3` |
| lane setup at SS, 943 ps | slack at least 0 | +7.9 ps | `lane-signoff-3` (sign-off) |
| lane hold at SS and FF | slack at least 0 | +13.9 ps SS, +5.0 ps FF | `lane-signoff-3` (sign-off) |
| top setup at SS | slack at least 0 | -201.6 ps (last top scan flop to `scan_out[25]`), -22.4 ps on `coef_data` | `top-route-1`, flow estimate at global route |
| top hold at SS and FF | slack at least 0 | -50.9 ps with 10 ps of margin (`coef_ready` to the read pointer copies) | `top-route-1`, flow estimate at global route |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc` passes at the lane and in the top's early run | `lane-signoff-3`, `top-early-1` |
| SLVT share | at most 28% of cells | lane 0.0% (0 of 27,892); top 0.0% at placement | `scripts/slvt_share` on the lane's sign-off netlist; `own_checks_placed` |
| lane outline | rectangle, 52% at start | 51.9% at the floorplan, 56.2% routed | `lane-route-1`, `lane-signoff-3` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um | `make top-check-floorplan` on `top-place-3` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-signoff-3`, `make top-check-floorplan` |
| static IR drop | 2.5% in all: lane 0.5%, top 2.0% | lane 0.38%; top not run | `lane-signoff-3` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the lane's synthesized and final netlists or the top's synthesized netlist | `scripts/check_no_256x64.sh` |
| scan | full scan, chains by clock | lane 4 chains of 1,110 flops, shifted through in simulation; top 24 lane chains, four of about 1,510 and one of 1,317 | `scripts/scan_shift_sim` on the lane's sign-off netlist and the placed top |
| four-state reset | no control output unknown after reset | RTL 0 of 6,081 samples unknown; netlist `coef_valid` unknown | `scripts/reset_sim` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 100% and 99.6%, mutants 96.7% and 100%; top 99.6% and 98.8%, mutants 96.7% and 85% | `lane-signoff-3`; CI dry run of commit `fce1cac` |

## Status

Closed:

- `kano_lane` is routed to GDS and signed off: **SIGNOFF PASS kano_lane, 27 passed**
  in run `lane-signoff-3` (`runs/lane_signoff.rst`), with its LEF, netlist
  and Liberty views written one corner a session (`make lane-views`).
- RTL freeze at commit `8872201`; coverage and mutants run in CI at both
  levels.
- The top is placed against the lane's views with the designed floorplan,
  fences and channel entries, and has a clock entry buffer at the north pin
  and a lane clock branch balanced against the lane's insertion delay
  (`runs/top_first_placement.rst`, `runs/top_clock_entry.rst`).

Open, each in `signoff/pending`:

- The top is not routed. Detailed routing of run `top-route-1` had not
  finished when the session ended, so no full `signoff` run of `kano_ed` has
  been made and flat timing has not run.
- The built top's grid gives the south row's lanes no via stack to their VDD
  pins (`make top-check-floorplan`, item supply), and 11 of the north row's
  VDD stacks are missing. `flow/kano_ed/pdn.tcl` now puts the M8 straps
  between the lanes' pin pairs, which gave every lane its stacks in a test of
  the grid (`runs/top_route.rst`), but no top has been built with it yet.
- Top timing at global route: the last flip-flop of a top chain sits in the
  east region, 400 um from its `scan_out` pin on the west edge, and the
  `coef_ready` to read pointer paths have setup and hold in one narrow window,
  because the east region's clock arrives later than the mean.
- The four-state reset simulation of the netlists sees `coef_valid` unknown,
  because a few lane registers have no reset (specification, RTL freeze).
- Design review items V1 and S1 (slot order and long-codeword margin at six
  lanes) are not fixed in the design.
- `make signoff` has not yet run end to end from a clean checkout. Its steps
  were run one at a time on the databases above.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench, coverage and mutants at both levels, lane flow to global placement, early sign-off of both levels, floorplan and 256x64 checks (13 to 18 minutes here) |
| `make lane-eco lane-views` | lane from RTL to GDS and its LEF, netlist and Liberty views (about two hours on 8 threads) |
| `make top-final` | top to GDS against the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on the lane and the top and the own checks (`make own-checks`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
