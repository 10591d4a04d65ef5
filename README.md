# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, top-grants-1 (working build of d00bd77) after its last ECO round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

The present RTL grants each precinct-buffer bank to the reader that would run
dry first (specification, Decoding a column): every request carries its
slack, the cycles its reader can wait, counted from the words it holds or,
for the next packet's early words, from the sequencer's count of groups
before its next header. It keeps the data reader's repair (one code group
per cycle up to 60 data bits beside a 30-bit codeword) and the fixed column
bases `15s`. The lane is placed at 52% of its present netlist (424 rows,
120.96 x 116.64 um, 52.1% at start). The figures below come from the working
build of `d00bd77` (`lane-grants-1` and `top-grants-1`) and its sign-off
runs, recorded at `d8d5e9e` and later commits; the run record of the bank
grants build gives the details. The lane gives **SIGNOFF OPEN kano_lane, 27
passed**, with only its mutants check open on the pending list (25 of 30
caught against 26, `lane-record-15`). The top of this build (`top-grants-1`, routed to 0 violations in seven
passes of detailed routing, then the ECO and its three hold and slew rounds)
gives **SIGNOFF OPEN kano_ed, 28 passed** in `top-record-15`, with only
`levels` open, because that check reads the lane's verdict, which is OPEN on
the lane's pending mutants row. Every other check of the top passes, `drc`
included. The top rows below come from `top-record-15`; rows that still name
release 1.2's runs were not run again on this build and say so.

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (release 1.2: 23.74) | bench `workload` on RTL, in `lane-record-15` and CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.61 (release 1.2: 23.57) | bench `geometry` on RTL, same runs |
| throughput, full geometry with runs of 120 to 192 groups of 10 to 15 bitplanes | at least 22.65 | 23.60 to 23.61 (release 1.2 RTL: 21.73 to 22.59) | `tests/rate_check.sh` on `order_planes15`, `12` and `10`, CI |
| one code group per lane per cycle | a column of `P` packets in `768 + P` cycles plus the stated waits | every column within its limit in `planes_one_lane`, `planes_packet_starts`, the three `grants` cases, `grants_random`, `workload` and `geometry` (the arbiter that served the data reader first missed `grants_eight_groups` at 782 of 781, `grants_four_groups` at 790 of 789, `grants_count_words` at 779 of 776 and `geometry` at 786 of 783); a data sub-packet ending in two or more padding words is the stated exception (design review S4) | `tests/column_time.sh` on those cases, CI; the `planes` and `grants` cases also in extra bench runs with the grant monitor |
| a slot's geometry change leaves the other slots decoding | no zero column on an unchanged slot | `reconfigure_slots` passes (release 1.2 RTL: 18 zero columns) | extra bench run, CI |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +19.9 ps after the ECO resized two cells (-0.14 ps after detailed routing) | `lane-record-15` on the `lane-grants-1` build of `d00bd77` |
| lane hold at SS and FF | slack at least 0 | +13.8 ps SS, +8.2 ps FF, no hold buffer | same run |
| top setup at SS | slack at least 0 | +8.1 ps (release 1.2: +8.5 ps); +11.31 ps in the flow after detailed routing, +9.50 ps after the last ECO round | `top-record-15` on `top-grants-1` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +5.5 ps worst (release 1.2: +2.8 ps at FF) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | release 1.2: worst setup +8.5 ps (func SS), worst hold +2.8 ps (func FF); shift SS setup +666.9 ps, hold +10.3 ps | `scripts/flat_timing.tcl` on the netlists and SPEF of `lane-record-12` and `top-record-12` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-record-12`, `top-record-12` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 32,131) and the top (0 of 24,892) | `scripts/slvt_share` on the netlists of `lane-record-12` and `top-record-12` |
| lane outline | rectangle, 52% at start | 120.96 x 116.64 um (14,108.8 um2, goal 13,940 to 14,210), 52.1% at start (release 1.2: 120.96 x 113.94 um at 52.0%) | floorplan of `lane-grants-1` (FLW-0910), `make lane-check-floorplan` and `signoff` `placement` in `lane-record-15` |
| top floorplan | two rows of lanes, channels at most 12 um | die 428.33 x 268.92 um (115,186.5 um2, goal at most 115,400), two rows of three, 7 channels of 11.88 to 12.00 um, every region rail end within 3.18 um of a stack of its net (limit 3.2), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the placed top of `top-grants-1` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-record-12`, `top-record-12` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.37%, top 1.41%, sum 1.78%; VSS: lane 0.38%, top 1.34%, sum 1.72% (the top's worst on both rails at the lanes' pins) | `lane-record-15`, `top-record-15` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the netlists of `lane-route-12` and `top-route-12` |
| scan | full scan, chains by clock | 29 chains, 37,339 scan flops shifted through the top with its lanes (lane chains of 1,249 and 1,250) | `scripts/scan_shift_sim` on the netlists of `lane-record-12` and `top-record-12` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists | `scripts/reset_sim` on the RTL of `8ad59a0` and the netlists of `lane-record-12` and `top-record-12` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.4% and 97.3%, mutants 83.3% (25 of 30, pending) and 95.0% (`lane-record-15`); top: release 1.2's 99.4% and 97.9%, mutants 96.7% and 80% (`top-record-12`) | `lane-record-15`, `top-record-12` |

## Status

What the present RTL and build changed since the data reader repair, with
the runs that measured it (run records of the data reader and column base
repair and of the bank grants build):

- Each bank grants the request with the least slack, a running word before
  an early one at equal slack, then the data reader, then the others in
  turn. The sequencer counts the groups before its next header for the early
  words' slack (specification, Decoding a column). The design review of the
  change is S1 to S8, and S1, S2, S3 and S7 changed the RTL before layout.
- The lane outline takes 424 rows, 52.1% at start, inside the locked die
  area goal of 13,940 to 14,210 um2, and the top's regions take their cells
  at 37%, because at 40% the narrower west region could not be placed.
- The data reader's queue and the fixed column bases `15s` of the previous
  repair stay in, and the skid stage is release 1.2's two-entry FIFO.
- CI runs the column time check on eight cases and the rate check on three,
  and the extra bench runs the column time monitor and the grant monitor
  (`tests/read_grant_monitor.sv`) in five runs at the top and four at the
  lane.
- The spare cells, the reset of `trunc_shift`, the per-phase reset check and
  the ECO's clock rule marks of release 1.3's work stay in.

Open, each listed in the specification or in `signoff/pending`:

- The lane's mutants check catches 25 of 30 against a bar of 26
  (`kano_lane:mutants` in `signoff/pending`). Four survivors sit in the
  slack logic and change only the order of reads: one is equivalent, one
  needs slacks that the readers never request at, and two moved no header in
  the cases tried. Three attempts did not catch them (run record of the bank
  grants build).
- A data sub-packet that ends in two or more whole padding words holds the
  data reader's credits and can start the next packet late (design review
  S4, not built).
- The header distance reads 7 in the last groups of a component's last band
  when the packet goes on into the next component, so early words there
  rank up to two cycles late (specification, Decoding a column).
- The top's `levels` check stays open while the lane's mutants row is
  pending, so neither level reads SIGNOFF PASS (`top-record-15`).
  `make views-check` passes on this build (16 of 16 within 1 ps) and gives
  the integration notes' clock arrivals. Flat timing, the scan shift simulation and the four-state reset check of
  the README rows that name release 1.2's runs were not run on this build.
- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- A packet that follows a packet of one four-group band can wait up to two
  cycles for the sign reader's hand-over, and the first packet of a column up
  to five for its previous-line counts (specification, Throughput).
- A malformed codeword cut at the end of its sub-packet wraps the count
  reader's fill level, which the undefined column absorbs (design review
  N10).
- Mutants that no port shows stay listed with their reasons in the
  specification (lane: the read arbiter's draining flag, two terms of the
  data reader's early fetch, one of which no test here shows, and the four
  slack survivors above; top: the dispatcher's line table reset, the FIFO's
  `test_mode` term, the arbiter's enables, `restart_4` and the sign reader's
  early word count, which `tests/bit_reader_early.sh` shows).
- Release 1.3's margin targets (placed, routed and signed-off slack) were
  deferred, and its output register skid stage is not built.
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
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, the column time and rate checks, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's, the reset comparison's and the spare check's cases, the skid stage unit testbench, the refill copies check, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (about 24 minutes beside the lane's ECO, `ci-dry-24` at `b1ceeda`: 25 passed, 0 failed, in a fresh clone with an empty HOME; later commits change only documents, records and pictures). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (255 minutes for release 1.2 in `release-7` on this machine) |
| `make lane-eco lane-views` | the lane from RTL to GDS, its setup ECO and its timing views (64 minutes with the ECO on 8 threads in `release-7`; `lane-grants-1` took about 150 beside CI runs and the top's placement) |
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
