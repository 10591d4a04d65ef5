# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, top-clean-2 (the clean build of e2e3c32) after its last ECO round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

The present RTL grants each precinct-buffer bank to the reader that would run
dry first (specification, Decoding a column), fetches the next packet's early
words so that neither a header that has just left nor whole padding words at
the end of a sub-packet hold a packet back, and keeps the data reader's
repair (one code group per cycle up to 60 data bits beside a 30-bit
codeword) and the fixed column bases `15s`. The figures below
come from the clean build of `e2e3c32`, made step by step as `make signoff`
makes it (8 threads, 14 in the top's detailed routing), and from the runs
they name. The lane (`lane-clean-1`, the same layout as `lane-pad-1` of
`7506f5a`) reads **SIGNOFF PASS kano_lane, 29 passed** in `lane-signoff-17`.
The top (`top-clean-2`), whose ECO rounds read the top's SDC again on their
routed parasitics so that they judge the ports against the mean clock arrival
that sign-off finds on the final layout, reads **SIGNOFF PASS kano_ed, 29
passed** in `top-record-17`, which wrote the top's rows of
`runs/signoff.csv`. The run record of the clean build gives the details.

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (`d00bd77`: 23.74) | bench `workload` on RTL, in `lane-record-16` and CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.61 (`d00bd77`: 23.61) | bench `geometry` on RTL, same runs |
| throughput, full geometry with runs of 120 to 192 groups of 10 to 15 bitplanes | at least 22.65 | 23.60 to 23.61 (release 1.2 RTL: 21.73 to 22.59) | `tests/rate_check.sh` on `order_planes15`, `12` and `10`, CI (`ci-dry-27`) |
| one code group per lane per cycle | a column of `P` packets in `768 + P` cycles plus the stated waits | every column within its limit in all eleven cases: `planes_one_lane`, `planes_packet_starts`, the four `grants` cases, `grants_random`, `padding_words`, `padding_all_words`, `workload` and `geometry` (the RTL of `d00bd77` missed `grants_header_slack` at 781 of 780, `padding_words` by up to 17 cycles and `padding_all_words` by up to 25) | `tests/column_time.sh` on those cases, CI (`ci-dry-27`); the `planes`, `grants` and `padding` cases also in extra bench runs with the grant monitor |
| a slot's geometry change leaves the other slots decoding | no zero column on an unchanged slot | `reconfigure_slots` passes (release 1.2 RTL: 18 zero columns) | extra bench run, CI |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (1,183 long codewords); the release 1.0 decoder fails the same test 1,092 times | `tests/count_decoder_cycles.sh`, CI |
| lane setup at SS, 943 ps | slack at least 0 | +9.7 ps (+11.76 ps in the flow after detailed routing, unchanged by the ECO's two hold pin buffers) | `lane-record-16` on `lane-pad-1`, the build of `7506f5a`, and `lane-signoff-17` on `lane-clean-1` |
| lane hold at SS and FF | slack at least 0 | +7.0 ps worst | same run |
| top setup at SS | slack at least 0 | +16.87 ps (`coef_ready` to the skid stage); +13.57 ps in the flow after detailed routing, +16.96 ps after the last ECO round | `top-record-17` on `top-clean-2` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +6.07 ps worst (`coef_ready` to the read pointer, FF) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +16.9 ps (func SS), worst hold +6.1 ps (func and shift FF); shift SS setup +680.2 ps, hold +13.9 ps | `scripts/flat_timing.tcl` (`make own-checks`) on the netlists and SPEF of `lane-signoff-17` and `top-record-17` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-record-12`, `top-record-12` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 34,909) and the top (0 of 25,074) | `scripts/slvt_share` on the netlists of `lane-signoff-17` and `top-record-17` |
| lane outline | rectangle, 52% at start | frozen at 120.96 x 116.64 um (14,108.8 um2, goal 13,940 to 14,210), which the present netlist fills at 52.9% at start (`d00bd77`: 52.1%); 52% of it would take 14,378 um2, above the goal | floorplan of `lane-pad-1` (FLW-0910, FLW-0912) and `signoff` `placement` in `lane-record-16` |
| top floorplan | two rows of lanes, channels at most 12 um | die 428.33 x 268.92 um (115,186.5 um2, goal at most 115,400), two rows of three, 7 channels of 11.88 to 12.00 um, every region rail end within 3.18 um of a stack of its net (limit 3.2), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final top of `top-clean-2` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | lane M2 to M6 used; top limited to M7 | `lane-record-12`, `top-record-12` and `make top-check-floorplan` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.36%, top 1.42%, sum 1.78%; VSS: lane 0.37%, top 1.35%, sum 1.72% (the top's worst on both rails at the lanes' pins) | `lane-signoff-17`, `top-record-17` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` on the synthesized netlists of `lane-clean-1` and `top-clean-1` and the final ones of `lane-signoff-17` and `top-record-17` |
| scan | full scan, chains by clock | 29 chains, 39,069 scan flops shifted through the top with its lanes (lane chains of 1,322) | `scripts/scan_shift_sim` on the netlists of `lane-signoff-17` and `top-record-17` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists, with the same beats out in each phase | `scripts/reset_sim` on the RTL of `e2e3c32` and the netlists of `lane-signoff-17` and `top-record-17` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.5% and 97.6%, mutants 86.7% (26 of 30) and 100% (`lane-signoff-17`); top 99.3% and 97.6%, mutants 86.7% (26 of 30) and 75% (`top-record-17`) | `lane-signoff-17`, `top-record-17` |

## Status

What the present RTL and build changed since the data reader repair, with
the runs that measured it (run records of the data reader and column base
repair, of the bank grants build and of padding words and early slack):

- Each bank grants the request with the least slack, a running word before
  an early one at equal slack, then the data reader, then the others in
  turn (design review S1 to S8).
- An early word's slack counts the groups before its packet's header, 0
  once that header has left the sequencer and 7 in the cycle after a
  restart, and it is registered, two cycles behind the count.
- The significance, count and sign readers fetch the next packet's early
  words whenever they have no running word to request, and every word in
  flight carries a tag (running, early or dropped). The data reader stops
  and drops running words beyond a bound of 15 nibbles for every group still
  to come, through two order lists in its queue, so whole padding words at
  the end of a sub-packet no longer hold back the next packet (design review
  S4 and W1 to W10). The specification no longer excepts such sub-packets
  from the column time.
- The lane keeps its frozen outline of 424 rows (120.96 x 116.64 um, inside
  the locked die area goal of 13,940 to 14,210 um2). The present netlist
  fills it at 52.9% at start, because the repair added about 104 um2 of
  cells (4,339.0 um2 against 4,235.1).
- The data reader's queue and the fixed column bases `15s` of the previous
  repair stay in, and the skid stage is release 1.2's two-entry FIFO.
- CI runs the column time check on eleven cases and the rate check on
  three, and the extra bench runs the column time monitor and the grant
  monitor (`tests/read_grant_monitor.sv`) in eight runs at the top and seven
  at the lane.
- The spare cells, the reset of `trunc_shift`, the per-phase reset check and
  the ECO's clock rule marks of release 1.3's work stay in.

Open, each listed in the specification or in `signoff/pending`:

- The lane's frozen outline holds the present netlist at 52.9% at start,
  not 52%. An outline at 52% would take 14,378 um2, above the locked die
  area goal of 14,210 um2, and would move the lane's pins for chip
  integration, so the outline stays frozen.
- The build was made step by step as `make signoff` makes it, with its
  views, views check, own checks, floorplan checks and 256x64 check, but
  not by one `make signoff` run. The integration notes still hand over
  `lane-grants-1` and `top-grants-1`: their clock arrivals, static drop and
  `scan_en` settle time, and the README rows that name earlier runs, come
  from the earlier builds they name.
- The header distance reads 7 in the last groups of a component's last band
  when the packet goes on into the next component, so early words there
  rank up to two cycles late and the data reader's bound is off there
  (specification, Decoding a column).
- A legal column over 2 KiB is not decoded (`oversize_column` in
  `signoff/pending`, design review P2).
- A packet that follows a packet of one four-group band can wait up to two
  cycles for the sign reader's hand-over, and the first packet of a column up
  to five for its previous-line counts (specification, Throughput).
- A malformed codeword cut at the end of its sub-packet wraps the count
  reader's fill level, which the undefined column absorbs (design review
  N10).
- Mutants that no port shows stay listed with their reasons in the
  specification (lane: the read arbiter's draining flag, the data reader's
  early word count, the count reader's header-left flag and slack terms of
  the arbitration; top: the dispatcher's line table reset, the FIFO's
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
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, the column time and rate checks, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's, the reset comparison's and the spare check's cases, the skid stage unit testbench, the refill copies check, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (about 19 minutes beside the top's sign-off, `ci-dry-29` at `e2e3c32`: 25 passed, 0 failed, in a fresh clone with an empty HOME). It leaves out `goals`, because the locked die area goal needs a layout |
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
