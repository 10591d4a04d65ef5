# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape.

![kano_lane after the clock tree, run lane-place-2: the four 128x64 banks on the west edge, the 256x128 count store on the east](doc/images/kano_lane.png)

The design is **not signed off**. The figures below come from commit
`8447f9f`, and each names the run that made it.

## Targets

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | 22.65 coefficients per cycle | 23.42 | bench `workload`, RTL |
| throughput, full geometry, 8 packets | 22.65 | 23.02 | bench `geometry`, RTL |
| core_clk setup at SS, lane | 943 ps, WNS 0 | 0.0 ps placed, +23.7 ps after the clock tree (flow estimate, no sign-off timing) | `lane-place-2` |
| core_clk setup at SS, top | 943 ps, WNS 0 | not run | |
| hold at SS and FF | 0 | not run with parasitics | |
| rx_axis_* port budgets | 576 ps | in the SDC, checked by `signoff --early` | CI |
| coef_* port budgets | 613 ps | in the SDC, checked by `signoff --early` | CI |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | lane flow settings |
| lane utilization | 52% at start | 51.9% | `make lane-floorplan` |
| top channels | at most 12 um | not built | |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M1 to M6 | lane flow settings |
| static IR drop | 2.5% in all, 0.5% lane and 2.0% top | not run | |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the lane netlist | `make check-no-256x64` |

## Status

Closed so far:

- Specification, interface and integration notes in `doc/`, with the design
  reviews of the plan, the specification and the lane count.
- RTL of both levels at full size, and a reference model with its own
  self-test.
- Self-checking testbench of twelve runs, passing on RTL at both levels.
  Mutants pass their bars at both levels, with six survivors at the top that
  still need better tests.
- Lane flow from RTL through placement and the clock tree, with scan chains
  stitched, and the constraints of both levels pass the early sign-off
  checks.

Open:

- The top level's placement. Its floorplan, grid and placement scripts are
  written but no run of them has been recorded.
- Routing of both levels.
- Every layout, timing, power and deck check of `signoff`, gate-level
  simulation, equivalence and coverage.
- The project's own scripts for flat timing, scan shift simulation and the
  four-state reset simulation.
- Items listed in `signoff/pending` and in the design review.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-test, testbench and mutants at both levels, lane flow to global placement, early sign-off of both levels, floorplan and 256x64 checks (about 13 minutes here) |
| `make lane-place` | lane from RTL to detailed placement, with a picture |
| `make lane-final` | lane to GDS |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the model |

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
