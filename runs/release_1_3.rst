Release 1.3 runs
================

Release 1.3 takes its margin from two RTL changes (specification, RTL
freeze, eighth and ninth reasons, and design review M1 to M8): the skid
stage drives the coefficient bus from an output register, and the count
decoder's refill shift takes its select from registered copies of the fill
level. These runs judge them at placement at both levels, each in the
working build of the commit named, with 4 threads. The top was placed
against the lane views of ``lane-route-12`` (release 1.2), since the lane's
ports did not change.

Placement
---------

Placed setup at SS with the full flow constraints and ideal clocks
(``make lane-timing`` and ``make top-timing`` with ``REPORT_STAGE=3_place``):

==================== =========== ========================== ================== ==================
run                  commit      change                     lane window paths  lane cells
==================== =========== ========================== ================== ==================
``lane-place-12``    ``8ad59a0`` release 1.2                +9.76 ps           4,052.1 um2, 52.0%
``lane-place-13a``   ``7be4793`` four copies                +19.80 ps          not recorded
``lane-place-13b``   ``6ba4c1b`` eight copies, a shifter    +10.44 ps          4,321.2 um2, 54.0%
                                 each
``lane-place-13c``   ``6afb3ab`` eight copies, one shifter  +20.27 ps          4,059.2 um2, 52.0%
==================== =========== ========================== ================== ==================

With four copies, each copy bit still fanned out to about 60 loads, through
the copy's own QN and a BUFx6f (133 and 98 ps). A shift operator for each of
eight copies built eight shifters. Written out stage by stage, with each
bit's select taken from its own copy, the eight copies share one shifter and
each bit drives 14 loads through a BUFx2 (86 and 74 ps)::

    u_count_decoder.refill_offset[42]$_DFF_P_/QN -> place4088/Y (BUFx2, fanout 14) -> ... -> window[24]/D  +20.27 (MET)

The lane's worst placed endpoint in ``lane-place-13c`` is ``scan_out[0]``
at +15.65 ps, and the next paths end at the window registers from the
33-way select, whose merged bits fan out to 20 loads.

==================== =========== ================================ ================== ==================
run                  commit      change                           ``coef_ready`` to  skid stage to
                                                                  the skid stage     ``coef_*`` pins
==================== =========== ================================ ================== ==================
``top-place-12``     ``8ad59a0`` release 1.2, read pointer copies -101.94 ps         not recorded
``top-place-13a``    ``7be4793`` output register                  -255.61 ps         -10.57 ps
                                                                                     (``coef_valid``)
``top-place-13b``    ``1f92be2`` flag copies, setup repair        -2.52 ps           not recorded
``top-place-13c``    ``b71d2b7`` setup repair with 20 ps margin   +9.30 ps           +76.48 ps
==================== =========== ================================ ================== ==================

In ``top-place-13a`` every path that does not start at ``coef_ready`` kept
+90 ps or more, and ``coef_ready`` reached the output register through a
tree that ``repair_design`` had left at the design's 320 ps slew limit::

    coef_ready -> BUFx2 (9) -> NOR2x1 (8, 239 ps slew) -> BUFx2 (10, 192 ps) -> BUFx2 (10) -> AO21x1 -> out_data[4]/D  -255.61 (VIOLATED)

Each slice now has its own copy of the output flag, ``coef_valid`` a flag
of its own, and the top's placement repairs setup with ideal clocks after
resizing (``flow/kano_ed/resize.tcl``). Without a margin, detailed
placement left the path 2.5 ps short (``top-place-13b``). With 20 ps, the
repair resized 398 cells (330 to another Vt), inserted 2 buffers and could
not reach the margin, and ``top-place-13c`` placed at +9.30 ps::

    coef_ready -> BUFx6f (8) -> BUFx6f (10) -> NOR2 -> BUFx2 -> BUFx2 -> AO21 -> out_data/D

The worst placed setup of the whole top is that path. Release 1.3 asks for
at least -47 ps overall and at least 0 on the bus interface, with ideal
clocks, and both are met at placement. The die grew from 426.17 to
426.60 um (east region 19.01 um for 1,802.0 um2 of cells), 112,418 um2.

Function
--------

The RTL of release 1.3 keeps the ports and the bus protocol of release 1.2.
``ci-dry-20`` (``.ci/run`` in a fresh clone of ``5e10e10`` with an empty
HOME, 23 passed and 0 failed) ran the locked testbench, coverage and mutants
at both levels and the unit testbenches:

==================================== ================== ==================
figure                               release 1.2        release 1.3 RTL
==================================== ================== ==================
workload, coefficients per cycle     23.74              23.74
geometry, coefficients per cycle     23.57              23.57
``tests/count_decoder_cycles.sh``    8,163 codewords,   11,944 codewords,
                                     no stall           no stall, every
                                                        copy equal to
                                                        ``window_bits``,
                                                        pops at 65 of 65
                                                        fill levels
``tests/skid_stage.sh``              not present        2,623 beats, 1.000
                                                        beats a cycle with
                                                        ``coef_ready``
                                                        high, 0.503 at 50%
lane mutant survivors                read arbiter's     the same
                                     draining flag
top mutant survivors                 12, 92, 105, 107,  the same
                                     109
==================================== ================== ==================

The lane's mutants run on the draft with four copies (``7be4793``) left one
more survivor, the constant 64 of one copy's pop compare inverted (``bits_after
<= 0``). The count decoder's unit testbench fails on that mutant (count
errors and copy errors), and the mutants run on the present RTL draws no
survivor in the copies.

Lane routed without spares
--------------------------

``lane-route-13a`` is ``make lane-eco`` at ``1dcdbb0`` in the working
build, with 6 threads: the RTL of release 1.3 (refill select copies and
the sequencer's reset of ``trunc_shift``) and setup repaired after the tree
with a 20 ps margin, before the spare cells were added. The sign-off run on
it (``lane-signoff-13a``, at ``fba4421``, whose RTL and lane flow are the
same) passed every check but ``record``, whose wire length of 167,900 um
differs from release 1.2's recorded 171,860 um.

============================ ================= ======================
figure                       ``lane-route-12`` ``lane-route-13a``
============================ ================= ======================
setup, placed                +9.76 ps          -35.58 ps (input FIFO
                                               read pointer)
setup, clock tree            +4.60 ps          +20.17 ps
setup, global route          -0.53 ps          +15.28 ps, no overflow
setup, detailed route        -10.58 ps         +24.52 ps
ECO cells resized            67                0
sign-off setup, SS           +18.46 ps         +21.08 ps
                                               (``scan_out[0]``),
                                               +25.97 ps inside
sign-off hold, SS            +3.42 ps          +17.21 ps
sign-off hold, FF            +7.39 ps          +7.70 ps
power                        35.55 mW          35.57 mW
============================ ================= ======================

The placed figure comes from the input FIFO's read pointer, whose fan-out
of 230 ``repair_design`` had buffered as a chain of four BUFx5 and BUFx3
(``u_input_fifo.read_pointer[1]`` to ``u_descriptors.g_column[1].stored[43]``).
The placement of ``lane-place-13c``, whose netlist differs only by the
sequencer's four reset bits, had kept that net to +15.65 ps and the window
paths at +20.27 ps, so the lane's placed slack moves by some 50 ps from one
global placement to the next wherever ``repair_design`` leaves a chain. The
repair after the tree took the lane to +20.17 ps. Detailed routing went from
13,441 violations to 0 in five passes. The
worst path inside the lane now starts at a copy of the refill select::

    setup/func/SS 0.025973 ns, u_count_decoder.refill_offset[49]$_DFF_P_/QN to u_count_decoder.window[85]$_DFF_P_/D
    hold/func/FF 0.007696 ns, u_input_fifo.g_entry[6].stored[23]$_DFF_P_/QN to u_input_fifo.g_entry[4].stored[23]$_DFF_P_/SI

Without the ECO's Vt swaps, the lane meets release 1.3's margins: at least 0
after detailed routing, +19 ps of setup and +5 ps of hold at sign-off.

Working build with spares
-------------------------

``b13`` is the working build of release 1.3 with the spare cells: a clone
of ``1bb1758``, where ``make lane-eco lane-views`` ran with 8 threads, then
``make top-eco`` with 8 threads (14 in detailed routing) from ``9cc57c9``
against those views. The lane's last ECO and the top's ECO rounds ran
``flow/lib/eco.tcl`` of ``f38b42b``. It is not a ``make signoff`` from a clean checkout: the
lane's ECO stage ran four more times in the same build as its settings and
the retry changed (below).

Lane
~~~~

============================ ================= ================== =================
figure                       ``lane-route-12`` ``lane-route-13a`` ``b13`` lane
                                               (no spares)        (spares)
============================ ================= ================== =================
starting utilization         52.0%             52.0%              52.3% (46.0 um2
                                                                  of spares)
setup, placed                +9.76 ps          -35.58 ps          -20.35 ps
setup, clock tree            +4.60 ps          +20.17 ps          +20.35 ps
setup, global route          -0.53 ps          +15.28 ps          +18.48 ps
setup, detailed route        -10.58 ps         +24.52 ps          +22.51 ps
hold after routing (flow)    not recorded      +7.70 ps           +4.37 ps
ECO                          67 Vt swaps       none               2 hold pin
                                                                  buffers
sign-off setup, SS           +18.46 ps         +21.08 ps          +22.51 ps
sign-off hold, SS            +3.42 ps          +17.21 ps          +9.50 ps
sign-off hold, FF            +7.39 ps          +7.70 ps           +7.43 ps
static drop, VDD / VSS       0.39% / 0.37%     not read           0.39% / 0.37%
power                        35.55 mW          35.57 mW           35.53 mW
============================ ================= ================== =================

The routed lane with spares held +4.37 ps at FF on two scan hops into the
buffer writer, where the hold swaps found no LVT cell. The lane's ECO now
also buffers an endpoint pin whose hold stays within 7 ps, and put a BUFx2
ahead of ``u_writer.buffer_data[120]`` and ``[47]``'s SI pins::

    [INFO FLW-0980] Hold pin: u_writer.buffer_data[120]$_DFF_P_/SI buffered, hold 4.4 ps, setup 764.5 ps.
    [INFO FLW-0980] Hold pin: u_writer.buffer_data[47]$_DFF_P_/SI buffered, hold 6.9 ps, setup 751.5 ps.

The incremental route then stopped with DRT-1231 on a neighbour's scan
enable, which the retry of ``flow/lib/eco_run.sh`` exists for. Its first run
named the pin, and the stage then stopped with FLW-0952, because the
database keeps the brackets of an instance name behind backslashes, which
the pattern had left out. With that fixed, the retry ran as intended::

    eco_run: try 1 stopped with DRT-1231 on u_arbiter.g_bank\[0\].pins_reader\[1\]$_DFF_P_/SE
    eco_run: try 2, extra pins:  u_arbiter.g_bank?0?.pins_reader?1??_DFF_P_/SE
    [INFO FLW-0951] ECO: 2 new or resized cells, 5 nets to route again.
    [INFO FLW-0993] ECO: 2747 of 2747 rule marks restored, 0 new paths on kept clock nets.
    eco_run: try 2 passed
    clock_rules_kept: 2747 of 2747 ruled clock wires keep their rule, 0 lost it, 0 no longer exist

``signoff run signoff/kano_lane.toml --record`` on that lane
(``lane-record-13``, at ``f38b42b``) gave **SIGNOFF PASS kano_lane, 28
passed**, and wrote the lane's rows of ``runs/signoff.csv``. On the same
lane ``make lane-check-floorplan`` passed (52.3%, spares 46.0 um2 of it), and
``scripts/check_spares`` passed on the final netlist and DEF (320 spares and
16 tie cells in 16 clusters, placed as inserted). The lane meets every margin
of release 1.3 at its own level: -20.35 ps placed against at least -47 ps,
+22.51 ps after detailed routing with no ECO swap, and +22.51 ps of setup and
+9.50 / +7.43 ps of hold at sign-off.

Top
~~~

``b13-top`` is ``make top-eco`` against the ``b13`` lane's views. Its
placement repaired setup with ideal clocks after resizing, and detailed
placement kept +14.12 ps. With the tree built, the worst paths are again
``coef_ready`` into the output register:

================= ================= ===================== =====================
stage             ``top-route-12``  ``b13-top``           worst path
================= ================= ===================== =====================
placement         -101.17 ps        +14.12 ps             ``coef_ready`` to
(ideal clocks)                                            ``out_data``
clock tree,       -1.81 ps          -57.82 ps             same
repaired
global route      -1.02 ps          -57.84 ps, no         same
                                    overflow
detailed route    +11.06 ps         -42.63 ps, hold       same; hold into
                                    -5.87 ps              ``slice_valid``
ECO               +11.07 ps         -39.95 ps             same
first hold round  -0.60 ps          -36.78 ps             same
last round        +10.00 ps         -36.72 ps, hold       same; 12 cells
                                    +5.07 ps              swapped for setup
================= ================= ===================== =====================

The tree is balanced: after global routing the top's flip-flops stand at a
mean of 588 ps at SS, the west region at 585 ps, the east at 590 ps, and
each of the skid stage's twelve gated branches between 576 and 600 ps. The
budget counts from the mean arrival, taken midway between the early and the
late latency of a register near the mean (590.7 ps), while setup captures
on the output register's early latency, which the derates put at 499.9 ps::

    613.00 1203.69 v input external delay
           1240.06 v _22206_/Y (BUFx12f_ASAP7_75t_L)
           1296.08 v _24514_/Y (OR2x6_ASAP7_75t_L)
           1350.73 v _24548_/Y (BUFx12f_ASAP7_75t_L)
           1452.80 v u_skid_stage.g_slice[5].g_used.out_data[51]$_DFFE_PP_/D
           1442.87 ^ u_skid_stage.g_slice[5].g_used.out_data[51]$_DFFE_PP_/CLK (capture, early)
                                -57.88   slack (VIOLATED)

So about 90 ps of the path's time goes to the clock, against the 28 ps of
uncertainty that placement assumes. The output register's 403 load selects
need some 250 ps from the pin, where release 1.2's 24 pointer copies needed
less, but release 1.2's paths out of the copies to ``coef_data`` paid the
same clock penalty on their launch. The ECO's useful skew delayed 328 of the
output register's flip-flops by a BUFx2 each, and the top stayed about
37 ps short.

``signoff run signoff/kano_ed.toml`` on that top (``top-signoff-13``, at
``9cc57c9``'s flow with the ECO of ``f38b42b``, against lane views written
again after the lane's last ECO) failed two checks::

    fail setup/func/SS: -0.04331 ns (at least 0), coef_ready to u_skid_stage.g_slice[1].g_used.out_data[17]$_DFFE_PP_/D; 167 of 15649 endpoints miss, by 1.782 ns in all
    fail slew/func/TT: 82.218 ps (at most 60), u_merger.g_buffer[4].u_buffer.read_select[2]$_SDFFE_PN0P_/CLK; 5 of 7361 pins over

The clock slew misses come from the ECO's useful skew buffers, BUFx2 cells
ahead of register clock pins. ``record`` failed on the setup figure too,
and the run ended **SIGNOFF FAIL kano_ed, 27 passed**. Structure,
equivalence, crossings, grid, electrical, bench, coverage, mutants, gatesim,
power (228.4 mW), routing, IR, LVS, RTL, DRC, levels and goals (die
112,418 um2) passed with the spares in place, and hold was +5.07 ps.

.. image:: ../doc/images/kano_ed_b13.png
   :alt: kano_ed of b13-top after its last ECO round, made by flow/picture.tcl with PICTURE_COLOUR=regions: the six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta, spare clusters red

This is the first of the attempts that release 1.3 allows for the top's
margin. Its lessons for the next: placement must be judged with the clock
penalty of the port budgets (about 60 ps beyond the uncertainty on a path
from a port to a register at SS), and release 1.2's two-entry FIFO with the
setup repair at placement has not been compared with the output register.
