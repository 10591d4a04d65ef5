# Kano-ED

Kano-ED is the JPEG XS entropy decoder of a video-over-IP gateway SoC. It
takes four interleaved JPEG XS streams from a 128-bit AXI4-Stream ingress on
the 781.25 MHz Ethernet receive clock, decodes them in six hardened lane
partitions (`kano_lane`) at one code group per lane per cycle, and delivers
16-bit sign-magnitude coefficients on a 512-bit valid/ready bus at 1.06 GHz.
It is built in ASAP7 with 30 SRAM macros, on an SRAM release without the
256x64 shape, and handed to chip integration as one hard macro (`kano_ed`).

![kano_ed routed, release-8 after its last ECO round: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta](doc/images/kano_ed.png)

The present RTL grants each precinct-buffer bank to the reader that would run
dry first (specification, Decoding a column), fetches the next packet's early
words so that neither a header that has just left nor whole padding words at
the end of a sub-packet hold a packet back, bounds the data reader's running
words by the running packet's own groups so that padding words after a short
packet free their credits in time, and keeps the data reader's repair (one
code group per cycle up to 60 data bits beside a 30-bit codeword) and the
fixed column bases `15s`. The figures below come from `release-8`, which is
`make signoff` (8 threads, 14 in the top's detailed routing) from a clean
clone of `51b4037`, resumed at `afdfde4` after the top's first ECO round
stopped on a net left without wires, and from the runs they name. The lane
reads **SIGNOFF PASS kano_lane, 28 passed** in `lane-signoff-18`, and the
top **SIGNOFF PASS kano_ed, 29 passed** in `top-signoff-18`, with `lock`
not applicable in a clone without the locked limits. The `record` check
passes at both levels against `runs/signoff.csv`, whose rows still come from
`lane-signoff-17` and `top-record-17`. The run record of padding words after
short packets gives the details. The figures are those of the sources of
commit `afdfde4`. The lane was laid out at `51b4037`, which differs from
`afdfde4` only in the ECO script, and later commits change documents and
run records only.

| target | required | measured | run |
|---|---|---|---|
| throughput, workload | at least 22.65 coefficients per cycle | 23.74 (`e054e16`: 23.74) | bench `workload` on RTL, in `lane-signoff-18`, `top-signoff-18` and CI |
| throughput, full geometry, 8 packets, 80 codewords of 18 to 30 bits a column | at least 22.65 | 23.61 (`e054e16`: 23.61) | bench `geometry` on RTL, same runs |
| throughput, full geometry with runs of 120 to 192 groups of 10 to 15 bitplanes | at least 22.65 | 23.60 to 23.61 (release 1.2 RTL: 21.73 to 22.59) | `tests/rate_check.sh` on `order_planes15`, `12` and `10`, CI (`ci-dry-30`) |
| one code group per lane per cycle | a column of `P` packets in `768 + P` cycles plus the stated waits | every column within its limit in all fourteen cases: `planes_one_lane`, `planes_packet_starts`, the four `grants` cases, `grants_random`, `padding_words`, `padding_all_words`, `padding_short_packets`, `padding_geometry`, `padding_four_groups`, `workload` and `geometry`. The RTL of `e054e16` missed `padding_short_packets` in 29 of 40 columns by up to 5 cycles (786 of 781) and `padding_geometry` in 7 of 120 by up to 2 | `tests/column_time.sh` on those cases, CI (`ci-dry-30`); the `planes`, `grants` and `padding` cases also in extra bench runs with the grant monitor |
| a slot's geometry change leaves the other slots decoding | no zero column on an unchanged slot | `reconfigure_slots` passes (release 1.2 RTL: 18 zero columns) | extra bench run in `top-signoff-18` and CI |
| codewords of 18 to 30 bits | one cycle each | no codeword waits with 32 bits in the window (2,364 long codewords among 11,944) | `tests/count_decoder_cycles.sh`, CI (`ci-dry-30`) |
| lane setup at SS, 943 ps | slack at least 0 | +17.07 ps (count decoder window), the same in the flow after detailed routing | `lane-signoff-18` on the lane of `release-8` |
| lane hold at SS and FF | slack at least 0 | +7.14 ps worst (input FIFO scan path, FF), after the ECO's five hold pin buffers | same run |
| top setup at SS | slack at least 0 | +11.46 ps (`coef_ready` to the skid stage's read pointer); +15.06 ps in the flow after detailed routing, +11.08 ps after the last ECO round | `top-signoff-18` on the top of `release-8` (lane as Liberty view) |
| top hold at SS and FF | slack at least 0 | +5.08 ps worst (a merger scan hop, FF) | same run |
| flat timing, lane netlists with their SPEF | setup and hold at least 0, SS and FF, both modes | worst setup +11.5 ps (func SS), worst hold +5.1 ps (func and shift FF); shift SS setup +681.5 ps, hold +16.7 ps | `scripts/flat_timing.tcl` (`make own-checks` in `release-8`) on the netlists and SPEF of `lane-signoff-18` and `top-signoff-18` |
| uncertainty, derates, port budgets | 28/38 ps setup, 8 ps hold, 5%, 576 ps and 613 ps | in the SDC; `sdc`, `constrained`, `exceptions` and `clocks` pass at both levels | `lane-signoff-18`, `top-signoff-18` |
| SLVT share | at most 28% of cells | 0.0% in the lane (0 of 35,611) and the top (0 of 24,944) | `scripts/slvt_share` on the netlists of `lane-signoff-18` and `top-signoff-18` (`make own-checks` in `release-8`) |
| lane outline | rectangle, 52% at start | frozen at 120.96 x 116.64 um (14,108.8 um2, goal 13,940 to 14,210), which the present netlist fills at 53.0% at start (`e054e16`: 52.9%); 52% of it would take about 14,400 um2, above the goal | floorplan of `release-8` (FLW-0910, FLW-0912) and `signoff` `placement` in `lane-signoff-18` |
| top floorplan | two rows of lanes, channels at most 12 um | die 428.33 x 268.92 um (115,186.5 um2, goal at most 115,400), two rows of three, 7 channels of 11.88 to 12.00 um, every region rail end within 3.18 um of a stack of its net (limit 3.2), 6.38 um in the lane channels (limit 8.2) | `make top-check-floorplan` on the final top of `release-8` |
| layers | lane M1 to M6, top M1 to M7, M8 and M9 for power | no lane net above M6; no top signal net above M7, top supply up to M9 | `routing` in `lane-signoff-18` and `top-signoff-18`, and `make top-check-floorplan` in `release-8` |
| static IR drop | 2.5% per rail in all: lane 0.5%, top 2.0% | VDD: lane 0.36%, top 1.42%, sum 1.78%; VSS: lane 0.35%, top 1.35%, sum 1.70% (the top's worst on both rails at the lanes' pins) | `lane-signoff-18`, `top-signoff-18` |
| precinct-buffer read | at most 4 cycles | 3 cycles | specification, lane RTL |
| no 256x64 instance | none | none in the synthesized and final netlists of both levels | `scripts/check_no_256x64.sh` in `release-8` on the synthesized netlists of both levels and the final ones of `lane-signoff-18` and `top-signoff-18` |
| scan | full scan, chains by clock | 29 chains, 39,069 scan flops shifted through the top with its lanes (lane chains of 1,322) | `scripts/scan_shift_sim` on the netlists of `lane-signoff-18` and `top-signoff-18` |
| four-state reset | no control output unknown after reset | 0 of 6,081 samples unknown on the RTL and on the final netlists, with the same beats out in each phase | `scripts/reset_sim` on the RTL of `afdfde4` and the netlists of `lane-signoff-18` and `top-signoff-18` |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lane 99.5% and 97.7%, mutants 86.7% (26 of 30) and 100% (`lane-signoff-18`); top 99.3% and 97.6%, mutants 86.7% (26 of 30) and 80% (`top-signoff-18`) | `lane-signoff-18`, `top-signoff-18` |

## Status

What the present RTL and build changed since the data reader repair, with
the runs that measured it (run records of the data reader and column base
repair, of the bank grants build, of padding words and early slack, and of
padding words after short packets):

- Each bank grants the request with the least slack, a running word before
  an early one at equal slack, then the data reader, then the others in
  turn (design review S1 to S8).
- An early word's slack counts the groups before its packet's header, 0
  once that header has left the sequencer and 7 in the cycle after a
  restart, and it is registered, two cycles behind the count.
- The significance, count and sign readers fetch the next packet's early
  words whenever they have no running word to request, and every word in
  flight carries a tag (running, early or dropped).
- The data reader bounds what the running packet can still take by the
  stage 3 group's own bitplanes and 15 nibbles for each group ahead of the
  count decoder's first header and before the pending header. Once its
  queued running words cover the bound, it drops the queued tail, the
  landing running word and the words in flight in any cycle, so padding
  words at the end of a short packet's data sub-packet no longer hold back
  the packet after it (design review S4, W1 to W10 and P1 to P7). The
  RTL of `e054e16` missed the column time in `padding_short_packets` by up
  to 5 cycles and in `padding_geometry` by up to 2.
- Every ECO round routes again any signal net that a repair left without
  wires (`afdfde4`), which stopped the top's first ECO round of
  `release-8` at `51b4037`.
- Every ECO round is a stage of the flow that runs on each build
  (`flow/lib/eco.tcl` with the settings in the Makefile and
  `flow/kano_ed/top.mk`), and `TOP_ECO_SWAPS` is empty, so no ECO script or
  patch of an earlier layout is kept outside the build.
- The lane keeps its frozen outline of 424 rows (120.96 x 116.64 um, inside
  the locked die area goal of 13,940 to 14,210 um2). The present netlist
  fills it at 53.0% at start (cells 4,354.1 um2).
- The data reader's queue and the fixed column bases `15s` of the previous
  repair stay in, and the skid stage is release 1.2's two-entry FIFO.
- CI runs the column time check on fourteen cases and the rate check on
  three, and the extra bench runs the column time monitor and the grant
  monitor (`tests/read_grant_monitor.sv`) in eleven runs at the top and ten
  at the lane.
- The spare cells, the reset of `trunc_shift`, the per-phase reset check and
  the ECO's clock rule marks of release 1.3's work stay in.

Open:

- `make signoff` from a clean checkout of the delivered commit was not run
  to its end. `release-8` at `51b4037` stopped in the top's first ECO round
  on a net that the hold repair left without wires, and was resumed in the
  same folder at `afdfde4` from the top's routed database, with the steps
  of `scripts/signoff.sh` that follow. The lane was not built again at
  `afdfde4`, whose ECO gives the same lane odb and def (run record of
  padding words after short packets).
- The lane's frozen outline holds the present netlist at 53.0% at start,
  not 52%. An outline at 52% would take about 14,400 um2, above the locked
  die area goal of 14,210 um2, and would move the lane's pins for chip
  integration, so the outline stays frozen.
- No monitor checks the data reader's bound against what the running
  packet still needs in every cycle. A bound that read low would show only
  as a wrong beat in a run that needs the dropped word (design review P6).
- The column time cases run at six lanes, as built. They were not run at
  eight lanes.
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
  `test_mode` term, the arbiter's enables, `restart_4`, the significance
  reader's slack and words left, and the sign reader's early word count,
  which `tests/bit_reader_early.sh` shows). The magnitude unpacker's
  `out_valid` loaded with 1 in lane 5, which survived the top's control
  draw in `top-signoff-18`, has not been explained or given a test.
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
| `make ci` | the test command: lock, model self-test, the count decoder and bitstream reader unit testbenches, the column time and rate checks, testbench with its extra runs, coverage and mutants at both levels, the ingress reset testbench, the listed known miss, the route check's, the reset comparison's and the spare check's cases, the skid stage unit testbench, the refill copies check, lane flow to global placement, early sign-off of both levels, floorplan, pin order and 256x64 checks (22 minutes, `ci-dry-31` at `26f875e`: 25 passed, 0 failed, in a fresh clone with an empty HOME). It leaves out `goals`, because the locked die area goal needs a layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the lane and the top, the views and their check, the own checks, the floorplan checks and the 256x64 check (`release-8`: lane 69 minutes, its sign-off 17 beside the top, the top to detailed routing about 65 and its ECO rounds 61, the top's sign-off 35) |
| `make lane-eco lane-views` | the lane from RTL to GDS, its ECO and its timing views (70 minutes on 8 threads in `release-8`) |
| `make top-eco` | the top to GDS against the lane's views, with its ECO, two hold rounds and the last round of slew repair and setup swaps (about 130 minutes on 8 threads in `release-8`, 14 in detailed routing, with the lane's sign-off beside it) |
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
