Data reader and column base repair
==================================

Two faults needed RTL changes after release 1.2 was laid out. The data
reader held its window and the words in flight to one budget of 64 nibbles
with at most three words in flight, so it refilled about 32 to 37 bits a
cycle and every group of more than eight bitplanes waited. The configuration
decoder summed the column counts of the lower slots into each slot's base, so
a geometry change of one slot moved the columns of every slot above it and
the dispatcher sent them as zero columns. Both were repaired together and laid
out once (specification, Decoding a column, Configuration decoder and
Throughput; design review R1 to R11). The same build takes the skid stage back
to release 1.2's two-entry FIFO, since its output register version missed
setup at the top by 43.3 ps in ``top-signoff-13``.

Function
--------

The cases below were run with the locked testbench on the RTL before and
after the change. Column times are in cycles from a column's first header
beat to the next column's, against ``768 + P + 5`` and two more after each
packet of one four-group band.

=============================== =========================== ===========================
case                            release 1.2 RTL             repaired RTL (``0392727``)
=============================== =========================== ===========================
``planes_one_lane``             16 of 25 columns over, by   every column at most 773
                                up to 77 cycles             (limit 774)
``planes_packet_starts``        all 6 columns over, by up   every column at most 780
                                to 35 cycles                (limits 781 to 783)
``order_planes15``              21.73 coefficients a cycle  23.61
``order_planes12``              22.46                       23.60
``order_planes10``              22.59                       23.61
``workload``                    23.74                       23.74
``geometry``                    23.57                       23.60
``reconfigure_slots``           fails (18 zero columns in   passes
                                the model of the old map)
=============================== =========================== ===========================

The release 1.2 figures of the ``planes`` and ``order_planes`` cases were
taken with the cases as generated before the fixed bases. A trial with a
queue of four words but only two early words in a separate buffer still
missed ``planes_packet_starts`` by up to 6 cycles a column, and one without
any early fetch by up to 20, so the early words go through the queue.

Area
----

The first queue, with its entries shifting on every pop and a separate
early buffer, grew the lane's synthesized cells by 180 um2. Entries behind
clock gates with a one-hot read pointer, and early words in the queue
instead of a buffer of their own, brought the growth to 105.6 um2 at the
floorplan::

    [INFO FLW-0910] Lane outline: cells 4203.7 um2, macros 2849.1 um2, die 0.0 0.0 120.96 113.94, utilization 53.1%.
    [INFO FLW-0910] Lane outline: cells 4203.7 um2, macros 2849.1 um2, die 0.0 0.0 120.96 114.75, utilization 52.7%.

53.1% in the 414 rows of release 1.2 misses the 52% target by more than a
point, so the lane took three more rows. 52.0% would need about
14,070 um2 of die, over the die area goal of 13,920 um2.

Layout
------

Lane ``lane-repair-1`` (working build of ``0392727``, 8 threads) and top
``top-repair-1`` (same commit, 5 threads to global routing, 14 in detailed
routing). The top was placed, clocked and routed against the lane views
written after the lane's clock tree (``make lane-early-views``), because the
lane was still routing. The LEF of the final lane equals that one, and the
top's ECO rounds and sign-off read the final lane views, put in the same
folder under the old file dates so that make did not run the top again.

========================== ============================ ============================
stage                      lane                         top
========================== ============================ ============================
floorplan                  52.7% at start, 13,880.2 um2 die 425.74 x 265.14 um
                                                        (112,881 um2), floorplan check
                                                        passes
placement, ideal clocks    -11.33 ps (input FIFO        +11.98 ps
                           pointer to the buffer
                           writer, a repair_design
                           buffer chain)
after the tree             +20.45 ps setup, +10.00 ps
                           hold (flow, after its
                           repair with 20 and 10 ps
                           margins)
global routing             +19.62 ps, no overflow       +6.87 ps (``coef_ready`` to
                                                        the read pointer), hold
                                                        -16.09 ps before the ECO,
                                                        no overflow
detailed routing           +23.26 ps, hold +6.15 ps,
                           0 violations
ECO                        0 Vt swaps, 3 hold pin
                           buffers, +23.26 / +7.24 ps;
                           DRT-1231 on a count store
                           SE pin, rerouted on try 2
========================== ============================ ============================

Release 1.2 for comparison: lane -10.58 ps after routing and +18.5 ps after
67 Vt swaps, top placed at -101.9 ps.

Sign-off
--------

``lane-record-14``: ``signoff run signoff/kano_lane.toml --record`` on
``lane-repair-1`` gives **SIGNOFF PASS kano_lane, 28 passed** (``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable), and writes the lane's rows of ``runs/signoff.csv``.

=========================== ==================== ====================
figure                      ``lane-record-13``   ``lane-record-14``
=========================== ==================== ====================
setup, func SS              +22.5 ps             +23.3 ps
hold, func SS / FF          +9.5 / +7.4 ps       +21.1 / +7.2 ps
die                         13,782.2 um2         13,880.2 um2
cells                       4,658.5 um2          4,840.0 um2
static IR drop              not recorded here    0.36%
power (workload)            35.5 mW              35.8 mW
mutants, all / control      not recorded here    96.7% / 90.0%
=========================== ==================== ====================

On the same build, ``make lane-check-floorplan`` on the final lane passes
(52.7% at the floorplan, spares 46.0 um2 of it, four chains of 1,299 and
1,300 flops), and ``make spares-lane`` passes (320 spares and 16 tie cells
in 16 clusters, placed as inserted). The other own checks need the top's
netlist and were not run.

The top was not finished. Its detailed routing ran beside the lane's ECO,
the lane's sign-off and a CI dry run, and took 28, 36 and 32 minutes for its
first three passes with 14 threads, leaving 11,829, 1,739 and 1,279
violations. At that rate it could not reach its ECO rounds and sign-off in
the session, so it was stopped in its fourth pass. Release 1.2's top routed
in 66 minutes on 14 threads alone (``top-route-7``). The top of the repaired
RTL therefore has placement (+11.98 ps) and global routing (+6.87 ps, no
overflow) figures only, and it is not signed off. Its next run should route
with the machine to itself, starting from ``make top-route`` against the
final lane views.

Pictures
--------

Both pictures are made by ``flow/picture.tcl``: the lane after its ECO
(``lane-repair-1``, the four 128x64 banks on the west edge, the count store
on the east edge and the spare clusters in red) and the top after placement
(``top-repair-1``, lanes blue, west region green, east region yellow,
channel repeaters cyan).

.. image:: ../doc/images/kano_lane_repair.png
   :alt: kano_lane of lane-repair-1 after its ECO

.. image:: ../doc/images/kano_ed_repair_placed.png
   :alt: kano_ed of top-repair-1 after placement

CI
--

``ci-dry-22``: ``.ci/run`` in a fresh clone of ``20a90cf`` with an empty HOME
and the locked files beside it passed 26 steps and failed none in about 17
minutes, the longest being the top's mutants with the two new extra runs
(1,047 s). An earlier dry run of ``5b04c8f``, started while the top was
routing on 14 threads, failed the count decoder and skid stage steps on
their 300 s build time-outs. After that the three testbench builds of the
new checks run one after another on two threads each.
