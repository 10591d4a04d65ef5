Release 1.1 runs
================

Release 1.1 was built twice. ``release-4`` built commit ``9063363``, whose
final netlists missed the four-state reset simulation. ``release-5`` built
the reset of the buffer writer's fill position (``f917f56``), with a setup
ECO on the lane (``b58c1d7``) and a slew round on the top (``2234ad6``), in
parts. ``release-6`` is one uninterrupted ``make signoff`` of ``81c94c4``
from an empty build folder; it reproduced ``release-5``'s figures, and its
section comes last.

These runs build and judge release 1.1. ``release-4`` is ``make signoff``
from a fresh clone of ``9063363``, whose ``build/`` links to an empty folder
under ``/var/cache`` and which has the locked limits and testbench beside it.
It built both levels and was stopped in the top's sign-off. The runs after it
use the same build from a second clone of later commits. The commits after
``9063363`` change the ``packets`` case, the unit testbenches, CI,
``runs/signoff.csv``, the top's hold rounds and documents. Only the hold
rounds change what the layout reads, and the last one was run on the build.

Run release-4
-------------

``release-4`` started at 22:00 on this machine (15 cores, 48 GB) with the
thread counts of the Makefile (8, and 14 in the top's detailed routing).

=================== ======= ==================================================
step                minutes result
=================== ======= ==================================================
lane layout         51.7    ``make lane-eco``: RTL to GDS, ECO and route check,
                            pass
lane views          0.9     pass
lane sign-off       13.9    SIGNOFF FAIL kano_lane, 28 passed, failed
                            ``record``
top layout          93.4    ``make top-eco``: synthesis to global route 13,
                            detailed routing 47 on 14 threads (10,847, 1,375,
                            1,048, 27, then 0 violations), GDS 3, the ECO and
                            the first hold round 30, pass
top sign-off        stopped after about 10 minutes, see below
=================== ======= ==================================================

The lane's sign-off failed only ``record``. ``runs/signoff.csv`` at
``9063363`` still held release 1.0's figures, and the change moves them
beyond the 2% that the check allows::

    fail wire_length_um: 1.7068e+05, recorded as 1.4889e+05 (within 2.98e+03)
    SIGNOFF FAIL kano_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A sign-off run of the top's database with ``--record``, started beside the
top's own sign-off step from a clone of ``f570578``, failed hold by 0.9 ps::

    fail hold/func/FF: -0.000874 ns (at least 0), u_merger.g_buffer[3].u_buffer.port_beat[63]$_DFF_P_/QN to u_merger.g_buffer[5].u_buffer.port_beat[21]$_DFF_P_/SI; 1 of 15684 endpoints miss, by 0.000874 ns in all

Every other check it reached passed. Both sign-off runs were then stopped,
and with them ``release-4``, because the database was about to change.

Last hold round
---------------

OpenROAD read the same -0.87 ps on the first hold round's own parasitics,
while that round had read its input's parasitics and ended with no miss. A
second hold round was added (``top-hold-round``, ``f4dbbd0`` to
``c159e9b``). Its first form repaired with buffers, reported the miss mended
with no cell added, and stopped on a net without wires (FLW-0978). Vt swaps
found no room, because the hop's launching flop also feeds the merger's
output paths. The round now puts a BUFx2 ahead of the capturing pin alone::

    [INFO FLW-0980] Hold pin: u_merger.g_buffer[5].u_buffer.port_beat[21]$_DFF_P_/SI buffered, hold -0.9 ps, setup 759.9 ps.
    [INFO FLW-0951] ECO: 1 new or resized cells, 2 nets to route again.
    [INFO FLW-0979] Every signal net with two or more pins has wires.

It took 15 minutes on 8 threads, and the route check found no violation.

Recording and release
---------------------

============================ =========== ============================================
run                          commit      result
============================ =========== ============================================
``release-4-lane-record``    ``2f585cf`` ``signoff run signoff/kano_lane.toml
                                         --record``: SIGNOFF PASS, 28 passed
``release-4-lane-release``   ``388a2de`` ``--release``: **SIGNOFF PASS
                                         kano_lane, 29 passed**
``release-4-lane-signoff``   ``f570578`` plain run into ``build/signoff``, which
                                         the top's ``levels`` check reads: SIGNOFF
                                         PASS, 29 passed
``release-4-top-record``     ``c159e9b`` ``signoff run signoff/kano_ed.toml
                                         --record`` into ``build/signoff``: SIGNOFF
                                         PASS, 29 passed
``release-4-top-release``    ``70253ef`` ``--release``: **SIGNOFF PASS
                                         kano_ed, 30 passed**
``release-4-views``          ``c159e9b`` ``make views`` (4 minutes), and ``make
                                         views-check`` at ``70253ef``: 16 of 16
                                         within 1 ps
``release-4-own``            ``70253ef`` ``make own-checks``: flat timing, scan
                                         shift, SLVT share pass, four-state
                                         reset misses on the netlists; both
                                         floorplan checks and the 256x64 check
                                         pass
============================ =========== ============================================

=================================== ===================== =====================
figure                              release 1.0           release 1.1
=================================== ===================== =====================
lane setup at SS                    +28.1 ps              +2.2 ps
lane hold at SS and FF              +7.0 and +6.6 ps      +6.6 and +7.2 ps
top setup at SS                     +3.2 ps               +0.4 ps
top hold at FF and SS               +3.4 and +26.7 ps     +5.1 and +29.9 ps
static drop VDD, lane + top         0.37 + 1.58 = 1.95%   0.35 + 1.62 = 1.97%
static drop VSS, lane + top         0.39 + 1.42 = 1.81%   0.37 + 1.46 = 1.83%
lane power                          34.7 mW               35.6 mW
top power                           222.1 mW              227.7 mW
lane synthesized cells              23,997                28,217
throughput, workload and geometry   23.42 and 23.02       23.74 and 23.57
=================================== ===================== =====================

CI ran in fresh clones with an empty HOME: ``ci-dry-10`` at ``2f585cf`` and
``ci-dry-11`` at ``e0e2fbe``, 18 passed and 0 failed each, with the two unit
testbenches as steps of their own.

Not run in one piece: a ``make signoff`` from a clean clone of the tagged
commit, which would do all of the above in one invocation with the recorded
figures and both hold rounds, takes about four hours and did not fit after
the last hold round.

Four-state reset of the netlists
--------------------------------

``scripts/reset_sim rtl`` first failed to compile in Icarus on a whole-array
copy of the early words, which ``a73c622`` writes element by element. The
lane's synthesized netlist is the same apart from source line attributes
(``diff`` without them is empty), so the build stands. The RTL then passes
(0 of 6,081 samples unknown). The netlists miss::

    rx_rst_n alone: 183 unknown samples
    core_rst_n alone: 1448 unknown samples
    both resets: 0 unknown samples
    reset_tb: FAIL, 1645 of 6081 samples unknown, 238 beats in, 755 beats out

A dump of lane 0 in the ``rx_rst_n alone`` phase, traced back from
``out_valid`` at 725 ns, leads through the magnitude unpacker's ``ready`` and
fill level, the read arbiter's bank pointer and the sequencer's
``stage_last``, which takes an unknown at 397.9 ns from
``stage_packets[3]``. That bit was already unknown when the phase began,
while the other three bits of the packet count were known. A dump of the
power-up phase follows it to the buffer writer's ``packet_count[3]``, which
has no reset and stays unknown from power-up. Its next-state gate at a column
header (``write_column``) is an OA21 that computes ``(q | c) & !(q & s)``
with ``c`` 0 and ``s`` 1, which is 0 in two states and unknown in four::

    _06337_ x _49332_ OA21x2_ASAP7_75t_R_model {'A1': 'x', 'A2': '0', 'B': 'x'}
      _00305_ x \u_writer.packet_count[3]$_SDFFE_PP0P_ ...
      _25057_ x _49331_ NAND2x1_ASAP7_75t_R_model {'A': 'x', 'B': '1'}

So the miss is the simulation's pessimism on a register that real logic
clears at every column header. Release 1.0's netlists passed the same
simulation, and why their synthesis did not show it was not examined. A reset of ``packet_count`` would settle it and
needs a new build of both levels, which did not fit in that session. The
miss stood as ``reset_sim_netlist`` in ``signoff/pending`` until
``release-5``, below, which passes it.

Run release-5
-------------

``release-5`` is ``make signoff`` in a fresh clone of ``f917f56``, which
resets the buffer writer's ``word_address`` and ``packet_count``, with
``build/`` linked to an empty folder under ``/var/cache`` and the locked
limits and testbench beside the clone. It ran in three parts, each
restarting from the stage that changed:

1. ``make signoff`` at ``f917f56``, started at 02:50 with the Makefile's
   thread counts. The lane's layout took 46.0 minutes and its views
   0.8. The lane's sign-off failed ``slack`` alone, at -1.95 ps at SS
   (``record`` passed against release-4's figures)::

       setup/func/SS: u_count_decoder.window_bits[3]$_SDFF_PN0_/QN to u_count_decoder.window[15]$_DFF_P_/D

   The flow's final report read the same -1.95 ps. The path leaves the fill
   level through a BUFx6f and a BUFx3 in RVT (71 and 114 ps) into the
   refill select, where release-4's placement had left +2.2 ps. Placement
   had read +15.6 ps with ideal clocks, against -15.7 ps in release-4, so
   the loss came after placement. The run was stopped in the top's detailed routing.
2. ``b58c1d7`` adds a setup repair by sizing alone to the lane's ECO stage.
   On a copy of the build it resized 7 cells (2 to a larger drive, 5 to
   another Vt), routed 24 nets again with 0 violations, and took about 9
   minutes; the flow's final report then read +12.38 ps. ``make signoff`` ran again in the same clone
   at ``b58c1d7`` from 03:54. The lane's routed stages, whose inputs had not
   changed, were kept; the ECO, the views and everything after them ran
   anew, and the top started from an empty folder.
3. The top's sign-off failed ``electrical`` alone (below), and ``2234ad6``
   adds a last ECO round to the top that repairs slew on the hold rounds'
   parasitics. It ran on the build as ``make top-hold-round`` with that
   round's arguments, and the sign-off runs, views and own checks that
   follow ran on its result from a second clone.

=================== ======= ==================================================
step (part 2)       minutes result
=================== ======= ==================================================
lane layout         8.4     ``make lane-eco``: the ECO (7 cells, 24 nets),
                            route check and GDS, pass
lane views          0.8     pass
lane sign-off       11.5    **SIGNOFF PASS kano_lane, 29 passed**, ``record``
                            passing against release-4's figures
top layout          85.9    ``make top-eco``: synthesis to global route 10,
                            detailed routing 42 on 14 threads (1,670, 1,114,
                            28, then 0 violations), GDS 3, ECO 14 (9
                            registers skewed, sizing, hold repair; 36 cells,
                            66 nets), hold rounds 14 and 3, pass
top sign-off        25.0    SIGNOFF FAIL kano_ed, 29 passed, failed
                            ``electrical``
views               3.0     pass
views check         2.0     16 of 16 within 1 ps of the sign-off runs
own checks          20      all pass (figures below)
floorplan, lane     0.3     FAIL: 56.3% against the pending row's 56.2%
floorplan, top      0.3     pass
256x64              0.0     pass
=================== ======= ==================================================

The top's sign-off found two pins over the 320 ps slew limit at SS, on a
net that the first ECO round's hold repair had loaded after its slew
repair::

    fail slew/func/SS: 2 pins over; worst u_merger.g_buffer[3].u_buffer.out_credit$_SDFF_PN0_/D 0.3292 ns (at most 0.32), _25675_/Y 0.3209 ns (at most 0.32)

Its other checks passed: setup +2.2 ps (``coef_ready`` to a skid stage read
pointer copy), hold +5.2 ps at FF and +26.9 ps at SS, drop 1.61% on VDD and
1.46% on VSS, 227.1 mW. The slew round inserted 2 buffers, routed 4 nets
again in 16 minutes, and the flow's final report then read no slew
violation, +3.26 ps of setup and +5.23 ps of hold, as before the round. The
lane's floorplan check failed because the fill position reset moved the
starting utilization from 56.2% to 56.3%; the pending row now gives 56.3%,
and the check passes with it.

The four-state reset simulation of the final netlists passes::

    reset_sim netlist 4 resets, 0 of 6081 samples unknown, 480 beats in, 883 beats out, 83 s PASS

Before the build, the same simulation on synthesized netlists (the
``release-4`` top and the new lane) gave 0 of 6,081 unknown, and 1,645 with
the ``release-4`` lane's synthesized netlist, the figure of its final one.

Recording and release of release-5
----------------------------------

============================ =========== ============================================
run                          commit      result
============================ =========== ============================================
``release-5-lane-record``    ``b58c1d7`` ``signoff run signoff/kano_lane.toml
                                         --record``: SIGNOFF PASS, 28 passed
                                         (16 minutes on 3 threads)
``release-5-lane-release``   ``306dab8`` ``--release``: **SIGNOFF PASS
                                         kano_lane, 29 passed**
``release-5-top-record``     ``2234ad6`` ``signoff run signoff/kano_ed.toml
                                         --record`` after the slew round:
                                         SIGNOFF PASS, 29 passed (19 minutes
                                         on 12 threads); its output stands in
                                         ``build/signoff/kano_ed``
``release-5-top-release``    ``c9ba4c8`` ``--release``: **SIGNOFF PASS
                                         kano_ed, 30 passed**
``release-5-views``          ``2234ad6`` ``make views`` (3 minutes), and ``make
                                         views-check`` at ``c9ba4c8``: 16 of 16
                                         within 1 ps
``release-5-own``            ``c9ba4c8`` ``make own-checks``: flat timing (worst setup +3.0 ps, worst hold +5.2 ps), scan shift through 29 chains and 37,339 flops, the four-state reset (0 of 6,081 unknown on the RTL and the netlists) and the SLVT share (0%) pass;
                                         both floorplan checks (the lane's
                                         with the 56.3% row) and the 256x64
                                         check pass
``ci-dry-13``                ``ef6c3d3`` ``.ci/run`` in a fresh clone with an
                                         empty HOME: 18 passed, 0 failed
``ci-dry-14``                ``ac229e5`` the same: 18 passed, 0 failed
============================ =========== ============================================

=================================== ===================== =====================
figure                              ``release-4``         ``release-5``
=================================== ===================== =====================
lane setup at SS                    +2.2 ps               +12.4 ps (-1.95 ps
                                                          before the ECO)
lane hold at SS and FF              +6.6 and +7.2 ps      +7.0 and +5.5 ps
top setup at SS                     +0.4 ps               +3.0 ps
top hold at FF and SS               +5.1 and +29.9 ps     +5.2 and +26.9 ps
static drop VDD, lane + top         0.35 + 1.62 = 1.97%   0.35 + 1.61 = 1.97%
static drop VSS, lane + top         0.37 + 1.46 = 1.83%   0.37 + 1.46 = 1.83%
lane power                          35.6 mW               35.5 mW
top power                           227.7 mW              227.1 mW
lane synthesized cells              28,217                28,347
four-state reset, netlists          1,645 of 6,081        0 of 6,081
                                    unknown               unknown
=================================== ===================== =====================

The lane's ``--record`` and ``--release`` runs read the same database as the
lane's sign-off in ``make signoff``; the top's ``--record`` run is the first
sign-off of the top after the slew round.

Reset simulation of the RTL
---------------------------

The RTL passes the reset simulation, but puts out far fewer beats than the
netlists in the same run: 338 against 883. Counted by phase, the RTL puts out
1 beat after power-up and none after the rx reset alone, where the netlists
put out 233 and 313; after the core reset both run. A dump of the power-up
phase shows lane 0's magnitude unpacker taking a header token at 89.2 ns
whose ``in_planes`` is unknown. For a header token ``theta`` is 0, so its
planes are ``(0 > ~trunc) ? ~trunc : 0``, which is 0 for any ``trunc``; but
the header's ``trunc`` is unset after power-up, and the RTL's comparison
turns it into an unknown, which then stalls the unpacker's window. The
netlists resolve the same logic to 0. This is pessimism of the RTL
simulation, not a fault of the logic, and the check, which counts unknown
outputs and requires some output, does not see it. It is listed in the
README.

Run release-6
-------------

``release-6`` is one ``make signoff`` in a fresh clone of ``81c94c4``, with
``build/`` linked to an empty folder under ``/var/cache`` and the locked
limits and testbench beside the clone. It started at 07:34 with the
Makefile's thread counts, ran to the end without a restart, and exited 0 at
10:47 (192 minutes). No file was changed during the run.

=================== ======= ==================================================
step                minutes result
=================== ======= ==================================================
lane layout         54.5    RTL to GDS, setup ECO, route check, pass
lane views          0.8     pass
lane sign-off       12.3    **SIGNOFF PASS kano_lane, 29 passed**
top layout          96.7    synthesis to GDS 53, ECO, hold rounds and slew
                            round 44, pass
top sign-off        23.0    **SIGNOFF PASS kano_ed, 30 passed**
views               2.7     pass
views check         1.8     16 of 16 within 1 ps of the sign-off runs
own checks          12.4    all pass
floorplan, lane     0.1     pass
floorplan, top      0.3     pass
256x64              0.0     pass
=================== ======= ==================================================

Every figure equals ``release-5``'s: lane setup +12.38 ps and hold +7.04 ps
SS, +5.51 ps FF; top setup +3.01 ps, hold +5.23 ps FF and +26.93 ps SS;
flat timing worst setup +3.0 ps and hold +5.2 ps; scan shift through 29
chains and 37,339 flops; the four-state reset 0 of 6,081 samples unknown on
the RTL and the netlists; SLVT 0%; lane power 35.5 mW and top power
227.1 mW. Afterwards ``signoff run --release`` at ``81c94c4`` on that
build, from a second clone with the locked files beside it, gave
**SIGNOFF PASS kano_lane, 29 passed** (``release-6-lane-release``) and
**SIGNOFF PASS kano_ed, 30 passed** (``release-6-top-release``).
