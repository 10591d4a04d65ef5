# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape.

![kano_lane routed, run lane-signoff-4 at f713372: the four 128x64 banks on the west edge, the 256x128 count store on the east](doc/images/kano_lane.png)

![kano_ed routed, run top-route-3 at 9054aa5: two rows of three lanes under the M8 straps, the west and east regions at the edges](doc/images/kano_ed.png)

The design is **not signed off**. The lane is routed to GDS and passes
`signoff` (run `lane-signoff-4`, commit `f713372`). The top is built from its
RTL at commit `9054aa5` to GDS (run `top-route-3`) and had its first full
`signoff` run (`top-signoff-1`): it fails on 20 routing faults that detailed
routing left against the grid's via stacks, on slew at the nets beside them,
and on setup of -28.7 ps. Every open item stands in `signoff/pending` with its
figure, and each figure below names the run that made it (`runs/runs.csv`).
The RTL was frozen at commit `8872201`; the changes since then each give
their reason in the specification's section on RTL freeze.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.42 | bench `workload` on RTL, in `lane-signoff-4`, `top-signoff-1` and CI |
| throughput, full geometry, 8 packets | at least 22.65 | 23.02 | bench `geometry` on RTL, same runs |
| lane setup at SS, 943 ps | slack at least 0 | +28.1 ps | `lane-signoff-4` |
| lane hold at SS and FF | slack at least 0 | +7.0 ps SS, +6.6 ps FF | `lane-signoff-4` |
| top setup at SS | slack at least 0 | **-28.7 ps** (dispatcher to lane 5 `in_data[120]`), output setup **-14.9 ps** (`coef_data[372]`) | `top-signoff-1` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | passes | `top-signoff-1` |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | func SS setup **-306.5 ps**; func FF setup +5.0 ps, hold +3.7 ps; func SS hold +13.8 ps; shift setup +692.3 ps SS and +823.8 ps FF | `scripts/flat_timing.tcl` on the netlists of `top-signoff-1` and `lane-signoff-4` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-signoff-4`, `top-signoff-1` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 27,416) and the top (0 of 24,245) | `scripts/slvt_share` on both sign-off netlists |
| lane outline | rectangle, 52% at start | 56.2% routed | `lane-signoff-4` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, every lane with its VDD and VSS via stacks | `make top-check-floorplan` on the placed `top-route-3` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-signoff-4`, `make top-check-floorplan` |
| static IR drop | 2.5% in all: lane 0.5%, top 2.0% | lane 0.39%; top 1.31% on VDD and 1.28% on VSS | `lane-signoff-4`, `top-signoff-1` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the lane's synthesized and final netlists or the top's synthesized netlist | `scripts/check_no_256x64.sh` |
| scan | full scan, chains by clock | 29 chains, 33,997 scan flops shifted through the top with its lanes; the top's own five chains pass through whole clock groups | `scripts/scan_shift_sim` on the netlists of `top-signoff-1` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on RTL and on the final netlists | `scripts/reset_sim` on the netlists of `top-signoff-1` and `lane-signoff-4` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 100% and 99.6%, mutants 96.7% and 100%; top 99.6% and 98.9%, mutants 96.7% and 85% | `lane-signoff-4`, `top-signoff-1` |

## Status

Closed:

- `kano_lane` is routed to GDS and signed off: **SIGNOFF PASS kano_lane, 27 passed**
  in run `lane-signoff-4` (`runs/lane_signoff.rst`), with its LEF, netlist
  and Liberty views written one corner a session (`make lane-views`).
- The top reaches GDS with `make top-final`. In `top-signoff-1` it passes
  placement, macros, grid, IR, power, parasitics, corners, clocks, equivalence,
  RTL, gate simulation, crossings, bench, coverage, mutants, structure (with
  the unused bus slices listed) and the SDC checks (`runs/top_route_3.rst`).
- The top's clock has a branch for each region and for the lanes from the
  clock entry at the north pin, LVT clock gates and leaves of ten registers
  (`runs/top_region_clock.rst`). Its port registers meet the skew bar.
- The top's chains pass through whole clock groups, which took the hold
  buffers of the clock tree stage from 6,611 to 9.
- The ingress FIFO takes only the rx reset, so `tready` changes only on
  `rx_clk` edges, and the parser skips an aborted column by its lengths
  (design review K4 to K21).

Open, each in `signoff/pending`:

- DRC: 337 markers of M7.W.2 (M7 wider than 640 nm), probably the M7 pads of
  the grid's M6 to M9 via stacks over the lanes, not yet traced.
- Routing: 13 M3 spacing faults and 7 M3 shorts against the grid's via stacks
  at the inner edges of both regions. Detailed routing was stopped after its
  seventh pass, where the count had stood at 20 for three passes. The same
  faults give two LVS shorts and the slew faults.
- Top setup -28.7 ps with the lane's Liberty view and -306.5 ps flat on the
  dispatcher's path into lane 5, and -14.9 ps on `coef_data`. At placement
  the top's setup is -107.5 ps on `coef_ready` to the read pointer copies,
  beyond the 5% bar.
- A legal column over 2 KiB is not decoded (`oversize_column`, design review
  P2), and design review items V1 and S1 are not fixed in the design.
- `make signoff` has not yet run end to end from a clean checkout. Its steps
  were run one at a time, and the top's detailed routing in `top-route-3` was
  given a last pass of six (`DETAILED_ROUTE_END_ITERATION=6`) on 14 threads,
  which `make top-final` does not set.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, lane flow to global placement, early sign-off of both levels, floorplan and 256x64 checks (11 to 13 minutes here, dry runs at `01c4d96` and `f9857d7`) |
| `make lane-eco lane-views` | lane from RTL to GDS and its LEF, netlist and Liberty views (69 minutes on 6 threads) |
| `make top-final` | top to GDS against the lane's views (about 2 hours on 8 threads, most of it detailed routing) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on the lane and the top and the own checks (`make own-checks`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
