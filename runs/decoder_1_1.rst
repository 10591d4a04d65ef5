One-cycle decoder and early words
=================================

Release 1.1 changes the lane in three steps, each judged in the bench and at
the lane's placement before any full run. The placement figures come from
OpenSTA on ``3_place.odb`` at the slow corner with the flow's SDC (scan
enable free, clock gates in, 28 ps of setup uncertainty), ideal clocks,
placement parasitics and a derate of 5% early and late.

Bench
-----

The regenerated ``geometry`` case has 80 codewords of 18 to 30 bits in every
column after the first line, seven or eight of them at packet starts, and
columns of up to 1,504 bytes. The bench figures come from Verilator builds of
the testbench on each RTL. A probe bound into every lane of a scratch copy
of the build counted the cycles in which a unit held the lane. The probe is
not part of the project.

=============================== ========= ========= ===========================
RTL                             geometry  workload  count decoder holds a column
=============================== ========= ========= ===========================
release 1.0                     21.03     23.42     not probed
32-bit detect, early words      23.19     23.72     9.7, refill behind long runs
landing queue of two words      23.51     23.72     0.1
per-reader hand-over            23.57     23.74     0.1
=============================== ========= ========= ===========================

With the queue, the ``geometry`` run's remaining losses per column were, in
lane 0: 3.3 cycles waiting for the first word of previous-line counts at the
column's start, 1.0 waiting for the hand-over after the shortest packets,
0.4 for the significance reader, 2.1 for the data reader's refill, and the
eight header beats. Before the per-reader hand-over the significance reader
alone lost 2.7 cycles a column. The longest single waits in ``geometry`` and
``workload`` were two cycles for the hand-over and five for the counts. In
``packets`` and ``short_packets``, whose data sub-packets run long or whose
``coef_ready`` toggles, the hand-over waited up to eight cycles behind
pipeline holds.

``tests/count_decoder_cycles.sh`` on the release 1.0 decoder, taken from
``87c181d``::

    COUNT DECODER FAIL codewords 8163 long 1183 stalls_with_bits 1092 count_errors 0 ... land_delay 4
    COUNT DECODER FAIL codewords 8163 long 1183 stalls_with_bits 1141 count_errors 0 ... land_delay 3

and on the release 1.1 decoder::

    COUNT DECODER PASS codewords 8163 long 1183 stalls_with_bits 0 count_errors 0 ... land_delay 3

Lane placement timing
---------------------

============================== ========= ========= ====================================
RTL                            cells um2 worst     binding path
============================== ========= ========= ====================================
release 1.0 decoder, early     3,998     +14.8 ps  arbiter word select, fanout 28, refill
words, word merged on landing                      shift, 33-way select into ``window``
same                                     +35.3 ps  ``window_bits`` to ``window``
landing queue, every word                +21.0 ps  ``window_bits[0]`` (an inverter of
through it                     4,054               fanout 65), refill shift, select
same, detect loop alone                  +76.5 ps  ``window`` to ``room[0]``
============================== ========= ========= ====================================

The first row's landing word came from the arbiter's word select through two
buffers (192 ps) before the refill shifter. Since every word now enters the
window from the queue, the refill shift starts from registers, and the worst
path is that shift from the registered fill level. The detect, the
code-length add and the select of the loop itself leave 76.5 ps. The cells
of the first row were synthesized before the per-reader hand-over and the
queue. The final synthesis has 4,037 um2 of cells at the floorplan and a
starting utilization of 56.2% in the frozen outline.

Floorplan check
---------------

``make lane-check-floorplan`` on the floorplan database gives::

    FAIL  utilization    56.2% at the floorplan in a 118.80 x 103.14 um core, setting 52 (target 52, within 1 point), and no lane_start_utilization row of signoff/pending begins with 56.2%

before the pending row was written, the same with a row that gives 56.1%,
and with the row::

    MISS  utilization    56.2% at the floorplan in a 118.80 x 103.14 um core, setting 52 (target 52, within 1 point), listed as lane_start_utilization in signoff/pending

Lane preview
------------

``lane-preview-11`` ran ``make lane-eco lane-views`` in the work tree at
``b6abe47``, whose lane sources equal those of the release, and then the
sign-off groups that time the lane. Global routing had no overflow (M2 40%,
M3 37%), detailed routing went from 15,138 violations to 0 in five passes,
and the routed lane fills 61% of its core (56.2% in release 1.0).

=============================== ================ ================
stage                           release 1.0      release 1.1
=============================== ================ ================
after the tree, before repair   -44.5 ps         -37.5 ps
global route (flow)             +3.9 ps          +0.2 ps
final (flow)                    +28.1 ps         +2.2 ps
sign-off setup, hold            +28.1, +6.6 ps   +2.2, +6.6 ps
=============================== ================ ================

The worst path after routing runs from ``window_bits[0]`` through a BUFx6f
and an OA211x2 that takes 152 ps under its load, four more levels of the
refill shifter, and the 33-way select into ``window[25]``::

    414.11 v u_count_decoder.window_bits[0]$_SDFF_PN0_/QN
    627.93 v _34211_/Y (OA211x2_ASAP7_75t_R)
    817.07 v _34414_/Y (AO21x1_ASAP7_75t_L)
   1213.98 v u_count_decoder.window[25]$_DFF_P_/D          slack 2.22

The lane keeps a positive margin, but 25.9 ps of release 1.0's are gone. The
refill shift depends only on registers, so its select could come from a
register of its own (a copy of the fill level, or a one-hot fill position
kept beside it), which would cut the fan-out of 65 that loads the first
gate. That change was not built for this release, because it would have
meant a second run of both levels.
