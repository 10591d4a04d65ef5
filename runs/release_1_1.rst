Release 1.1 runs
================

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
needs a new build of both levels, which did not fit in this session. The
miss stands as ``reset_sim_netlist`` in ``signoff/pending``.
