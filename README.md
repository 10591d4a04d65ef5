# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape.

![kano_lane routed, run lane-signoff-4 at f713372: the four 128x64 banks on the west edge, the 256x128 count store on the east](doc/images/kano_lane.png)

![kano_ed routed, run top-route-7 at 7a8d459: two rows of three lanes under the M8 straps, the west and east regions at the edges](doc/images/kano_ed.png)

The design is **not signed off**. The lane is routed to GDS and passes
`signoff` (run `lane-signoff-5` at commit `cb83616`, on the layout of
`lane-signoff-4` at `f713372`). The top is built from its RTL to GDS at
commit `7a8d459` (run `top-route-7`), and two of its buffers were swapped to
RVT by the scripted ECO stage at commit `3cb47bc`. Its full `signoff` run
on that database (`top-signoff-4`) misses on two small items: one M3 spacing
fault that detailed routing left beside a VSS via stack, and slew of 325.6 ps
on two pins (limit 320 ps). Flat timing misses setup by 0.7 ps on one
path (see the table). Every open item stands in `signoff/pending` with
its figure, and each figure below names the run that made it
(`runs/runs.csv`). The figures come from commit `3cb47bc` and the runs named.
The RTL was frozen at commit `8872201`, and the changes since then each give
their reason in the specification's section on RTL freeze.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.42 | bench `workload` on RTL, in `lane-signoff-5`, `top-signoff-4` and CI |
| throughput, full geometry, 8 packets | at least 22.65 | 23.02 | bench `geometry` on RTL, same runs |
| lane setup at SS, 943 ps | slack at least 0 | +28.1 ps | `lane-signoff-4` |
| lane hold at SS and FF | slack at least 0 | +7.0 ps SS, +6.6 ps FF | `lane-signoff-4` |
| top setup at SS | slack at least 0 | +5.8 ps (`coef_data[378]`), input and output paths included | `top-signoff-4` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +0.2 ps at FF (`coef_ready` to the skid stage's read pointer, after the ECO's Vt swaps; -2.9 ps before), +25.4 ps at SS | `top-signoff-4` |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | func SS setup **-0.7 ps** (lane 2's `scan_out[8]`); hold +13.7 ps SS and +0.2 ps FF in both modes; func FF setup +129.9 ps; shift setup +683.2 ps SS and +819.2 ps FF | `scripts/flat_timing.tcl` on the netlists of `top-signoff-4` and `lane-signoff-5` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-signoff-5`, `top-signoff-4` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 27,416) and the top (0 of 24,753) | `scripts/slvt_share` on the netlists of `lane-signoff-5` and `top-signoff-3` |
| lane outline | rectangle, 52% at start | 56.2% routed | `lane-signoff-4` |
| top floorplan | two rows of lanes, channels at most 12 um | two rows of three, 7 channels of 11.88 to 12.00 um, lane stacks at nine in ten crossings or more, no rail over 10.8 um from a via stack | `make top-check-floorplan` on the final `top-route-7` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-signoff-4`, `make top-check-floorplan` |
| static IR drop | 2.5% in all: lane 0.5%, top 2.0% | lane 0.39%; top 1.58% on VDD and 1.42% on VSS | `lane-signoff-5`, `top-signoff-3` and `-4` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the lane's synthesized and final netlists or the top's synthesized netlist | `scripts/check_no_256x64.sh` |
| scan | full scan, chains by clock | 29 chains, 33,997 scan flops shifted through the top with its lanes; the top's own five chains pass through whole clock groups | `scripts/scan_shift_sim` on the netlists of `top-signoff-3` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on RTL and on the final netlists | `scripts/reset_sim` on the netlists of `top-signoff-3` and `lane-signoff-5` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 100% and 99.6%, mutants 96.7% and 100%; top 99.6% and 98.9%, mutants 96.7% and 85% | `lane-signoff-5`, `top-signoff-4` |

## Status

Closed:

- `kano_lane` is routed to GDS and signed off: **SIGNOFF PASS kano_lane, 27 passed**
  in run `lane-signoff-5` (`runs/lane_signoff.rst`), with its LEF, netlist
  and Liberty views written one corner a session (`make lane-views`).
- The top reaches GDS with `make top-final`, and `make top-eco` applies the
  ECO (two Vt swaps on the routed database). In `top-signoff-4` it passes
  slack at every corner in both modes, placement, macros, grid, IR, power,
  parasitics, corners, clocks, DRC (on
  215 of the die's 1,075 windows), LVS, equivalence, RTL, gate simulation,
  crossings, bench, coverage, mutants, structure (with the unused bus slices
  listed), levels and the SDC checks (`runs/top_signoff.rst`).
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

Open, each in `signoff/pending`:

- Routing: one M3 spacing fault inside the column of a VSS via stack in the
  west region, left after the router's eighth pass. Aligning the straps to
  the M3 tracks (`top-route-7`) did not remove these faults. They lie between
  the stack's pads, where short M3 wires reach pins under the column.
- Slew of 325.6 and 322.9 ps on two pins driven by merger flops. A fix needs
  a repeater and routing again.
- Flat timing: setup -0.7 ps at SS on lane 2's `scan_out[8]`. At placement
  the top's setup is -105.0 ps on `coef_ready` to the read pointer copies,
  beyond the 5% bar.
- The ECO stage can also reroute the nets that the router leaves
  (`TOP_ECO_REROUTE=1`), but detailed routing stopped with `DRT-1231` both
  times it was tried on `top-route-3`, so it is off. The Vt swaps name
  instances of `top-route-7`, so a rebuild with other names stops the stage.
- A legal column over 2 KiB is not decoded (`oversize_column`, design review
  P2), and design review items V1, S1 and G1 to G7 that say "not built"
  are open.
- `make signoff` has not yet run end to end from a clean checkout. Its steps
  were run one at a time. `top-route-7` ran floorplan to global route on 8
  threads and detailed routing on 14, where `make signoff` uses 8 throughout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, lane flow to global placement, early sign-off of both levels, floorplan and 256x64 checks (11 to 13 minutes on an idle machine, dry runs at `01c4d96` and `f9857d7`; 31 and 20 minutes at `6809a23` and `f4bb391` beside layout and sign-off runs) |
| `make lane-eco lane-views` | lane from RTL to GDS and its LEF, netlist and Liberty views (69 minutes on 6 threads) |
| `make top-final` | top to GDS against the lane's views (about 2 hours on 8 threads: synthesis to global route 20 minutes, detailed routing 104, finish and GDS 8) |
| `make top-eco` | the top's ECO on the routed database: Vt swaps, and with `TOP_ECO_REROUTE=1` the router's leftover nets (about 10 minutes, of which 5 for the GDS) |
| `make top-check-floorplan TOP_CHECK_DB=...` | the top's floorplan, pin, scan, layer and supply checks on a database |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on the lane and the top and the own checks (`make own-checks`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
