Top build with rail end straps
==============================

Run ``top-route-10`` builds the top from the same RTL as ``top-route-9``, with
the lane views of ``lane-signoff-5``, after the one miss of ``top-signoff-5``:
static drop on VSS of 2.48% against the top's 2.0% share. It also carries the
new ECO stage. The run was made step by step with ``make NUM_CORES=8
top-grt``, ``top-route`` and ``top-eco`` in the build folder: placement to
global routing at ``d1c17be``, detailed routing and the final report at
``fbaa55b``, the ECO at ``fa60c8a`` and its hold round at ``c14dac1``.

Cause of the drop
-----------------

The peak sat at the east end of the west region's rows (x = 20.57 um,
y = 147.42 um). Those rows end at x = 21.49 um, 7.66 um past their last VSS
stack at 13.83 um, and two BUFx24 clock drivers of the west register tree
(``clkbuf_2_0__f_west_clock_root_net_regs`` and
``clkbuf_leaf_22_west_clock_root_net_regs``, 59 uA together) stood in the
last 1.7 um of that rail. The VSS map of ``top-signoff-5`` along that rail:

========== ========= ==========================================
x (um)     drop (mV) note
========== ========= ==========================================
3.03       0.60      VSS stack
13.77      2.39      VSS stack
17.58      11.42
20.57      17.39     the two clock drivers, peak (2.48%)
21.44      17.34     row end
========== ========= ==========================================

No other rail outside the lanes passed 8.6 mV. The pattern of M9 straps every
10.8 um left such ends at both regions' inner edges (VSS 7.66 um, VDD 5.64 um
in the west, VDD 5.97 um in the east) and in the channels between lanes (up
to 9.3 um), and ``rail_stacks`` allowed a full strap pitch.

Fix
---

The grid and the limit are in the specification's Top section, and design
review E1 to E8 covers the change.

- Narrow VSS and VDD strap pairs at the west region's inner edge and in the
  channels between lanes, and a pair of 0.48 um straps at the east region's
  inner edge. Every inner region edge now lies within 1.9 um of a stack of
  each net.
- The limit is 3.2 um from the last stack to the last cell that can draw
  current (8.2 um between lanes). Where the pattern's outer pairs leave more
  at the core's west and east edges (3.97 um and 3.45 um), fixed fill takes
  the sites beyond it (rail end fill, 4,520 cells, 211 um2).
- ``rail_stacks`` measures to the last cell that is not rail end fill. It
  fails on the final database of ``top-route-9`` (7.66 um, 2,364 rails over)
  and passes on the placed database of ``top-route-10`` (3.18 um in the
  regions, 6.38 um between lanes).

.. image:: ../doc/images/kano_ed_rail_ends.png
   :alt: East region of top-route-10, x = 400 to 428.8 um, y = 140 to 152 um: the empty columns under the via stacks and the rail end pair at the region's inner edge (x = 409.7 and 410.6 um) beside lane 2's M8 straps

.. image:: ../doc/images/kano_ed_stack_columns.png
   :alt: West edge of top-route-9, x = 0 to 24 um, y = 100 to 112 um: the empty columns under the M9 straps' via stacks hold only fill

Before the route, the drop was estimated on the database after the clock
tree, with the per-cell power of ``top-signoff-5`` matched by instance name
(24,119 cells, the clock buffers among them) and the flow's power for the
rest, with sign-off's layer resistances. The same estimate on
``top-route-9``'s database after its tree gave 2.00% on VSS at the same spot
where sign-off read 2.48%.

================ ============== ============== ==============================
database         VDD            VSS            worst spot outside the lanes
================ ============== ============== ==============================
``top-route-9``  1.57% (lanes)  2.00%          VSS 14.0 mV, west clock drivers
``top-route-10`` 1.57% (lanes)  1.42% (lanes)  VSS 8.8 mV, rx_clk root in the
                                               spine, x = 7.1 um
================ ============== ============== ==============================

This estimate is not sign-off's figure, and the script that made it is not
part of the repository.

ECO stage
---------

The ECO of ``top-route-9`` added 14 cells (2 slew buffers and 12 hold
buffers), and its detailed routing then took 78 minutes on 8 threads, with
3,503 violations after the first pass. Traced on that database:

- Fill and placement were not the cause. ``remove_fillers`` leaves the
  locked stack column fill alone (42,059 cells before and after), locking
  around ``detailed_placement`` kept every other cell in place, and
  ``global_route -end_incremental`` left the other wires alone.
- The script tore up the wires of every cell within 2.16 um of a changed
  cell: 779 logic cells and 1,378 nets, 119 of them clock nets.
- The 286 clock nets carry the tree's spacing rule. As the router read them
  back it flagged nearly all of them, and since passes 0 to 2 route only nets
  without wires, those flags held until pass 3, which rerouted 284 of the
  286. Runs with 19 and 139 rerouted nets had shown the same floor of about
  1,000 to 1,300 violations after the first pass.

The stage now routes again only the nets of new or resized cells, and lifts
the clock nets' rule for the detailed route, giving it back afterwards.
A DRT-1231 stop is still handled by ``eco_run.sh``. On ``top-route-9``'s
database, with the same 14 cells:

============================ ==================== ============================
figure                       before (8 threads)   after (4 threads)
============================ ==================== ============================
nets torn up                 1,378 + 14 new       14 + 14 new
violations after pass 1      3,503                4 (133 in pass 0)
detailed route, elapsed      78 min               32 min
detailed route, CPU          9 h 05 min           2 h 01 min
kept nets with new wires     1,733                15
final violations             0                    0
============================ ==================== ============================

New wires beside a clock net keep the default spacing rather than the
clock rule, at the ECO's sites alone, and the clock nets are written with
their rule but without the per-segment rule marks (TAPER 14,409 times in
the DEF against 4,873), with the same wire geometry. The ``eco_run.sh``
retry on DRT-1231 has still never run.

The ECO and the lane's ECO now stop ``make`` when the router's last report
lists any marker (``flow/lib/route_clean.sh``, design review G4), and CI
shows that script failing on a report with two markers, an unreadable one
and a missing one.

Build
-----

=========================== ================= =================
figure                      ``top-route-9``   ``top-route-10``
=========================== ================= =================
stack columns               82                88
stack column fill           42,059 cells      52,714 cells
rail end fill               none              4,520 cells
placed setup (SS, ideal)    -105.0 ps         -105.8 ps
global route setup          -11.3 ps          -18.7 ps
global route overflow       0                 0
detailed route passes       9,866, 1,113,     10,483, 1,570,
                            657, 6, 0         1,101, 11, 0
detailed route (14 threads) 66 min            68 min
flow setup after routing    +4.0 ps           -2.7 ps
=========================== ================= =================

Every setup miss after routing lay from ``coef_ready`` to the skid stage's
read pointer copies (three endpoints, -2.7 ps worst, -4.8 ps in all), and
the same copies' paths to ``coef_data`` kept 14.0 ps or more. Their hold at
FF kept 28 ps or more. Between global and detailed routing the input side
gained 16 ps and the output side lost 1 ps, where ``top-route-9`` had gained
20 ps and lost 16 ps, so the two sides together kept 11 ps against 12 ps
for ``top-route-9``.

Setup repair by sizing alone on the routed parasitics changed one cell and
left the miss as it was, and repair with buffering stopped on the routed
database (RSZ-0074). The ECO therefore has a useful skew step
(``flow/lib/useful_skew.tcl``). It put a BUFx2 ahead of the clock pin of
seven copies that were within 3 ps of a miss, whose hold kept 20 ps and whose
launches kept 12 ps, and sized their launched paths again. The buffer
delays the clock by about 14 ps at SS.

The ECO on ``top-route-10``:

=============================== =========================================
step                            result
=============================== =========================================
hold swaps                      none
slew repair (5% margin)         9 buffers
setup sizing                    1 cell, no change in slack
useful skew, sizing again       7 registers, 6 cells sized; -2.7 to +2.6 ps
hold repair (5 ps)              25 buffers on scan hops
routed again                    48 cells, 47 nets
detailed route (8 threads)      310, 5, 1, 1, 0 violations; 16 min
whole stage with report and GDS 26 min
flow setup after the ECO        +3.1 ps
=============================== =========================================

One slip is recorded here. An edit of the skid stage's RTL, tried and
reverted while the first ECO ran, left the file newer than the synthesis,
and the next ``make top-eco`` started the build again from synthesis. It
was stopped during global placement. The rebuilt floorplan and the first
placement steps gave the same database hashes as before (``2_4`` to
``3_2``), and the later results were given newer dates again so that
``make`` took them as current.

Sign-off of the first ECO round
-------------------------------

``top-signoff-6`` (``-j 10 --record``) on the first round's database passed
27 checks, DRC, LVS, routing, electrical, clocks and levels among them, and
failed two:

- ``ir`` only on its stale pending row: VDD 1.58% and VSS 1.42%, both at the
  lanes' pins, against 2.48% on VSS in ``top-signoff-5``. Outside the lanes
  the worst was VSS 6.5 mV (0.93%) at the east region's clock drivers and VDD
  5.4 mV (0.77%) in the west region, in the same database before the ECO
  (``ir-base-10``).
- ``slack``: setup +3.2 ps at SS, but hold -7.9 ps at FF on one merger scan
  hop, ``g_buffer[2]`` ``port_beat[1]`` to ``port_beat[18]``. The capture
  flop's leaf is 75 ps later than the launch's at FF. Before the ECO that hop
  held by 9.6 ps, because ``port_beat[1]`` drove 22.9 fF at a slew of 126 ps.
  One of the round's slew buffers took most of that load, and the ECO's hold
  repair still read the old parasitics of the driver's net, so it saw no miss.

Hold round
----------

``make top-eco-hold`` repeats the ECO on the first round's database and its
own extraction, with hold repair alone at 5 ps. It found the hop at -7.9 ps
and two endpoints in all, changed one cell and ended at +5.2 ps in its own
session.

- Its first run found no net to route again, because the repair had already
  dropped the wires of the nets that it split, and it skipped the router.
  Three nets stayed without wires, and ``route_clean.sh`` passed, since the
  router's report lists faults of wires only. The ECO now routes every net of
  a changed cell, and fails on any signal net without wires
  (``flow/lib/unrouted.tcl``), which named those three nets on that database
  and passes on the first round's.
- The second run (2 nets, 10 then 0 violations, 16 minutes) wrote its
  database, and then stopped on a corrupt line: ``eco.tcl`` had been edited
  while it ran, and OpenROAD reads the script as it goes. The remaining steps
  of the recipe (report, GDS, copies) were run by hand from ``make -n``, and
  ``unrouted.tcl`` and ``route_clean.sh`` passed on the written database.

Sign-off
--------

``top-signoff-7`` (``-j 10 --record``, 31 minutes) on the hold round's
database: **SIGNOFF PASS kano_ed, 29 passed**. The lane's run in the same
session, ``lane-signoff-6`` on the same lane GDS and views, passed 29 checks.

=================================== ================= =================
figure                              ``top-signoff-5`` ``top-signoff-7``
=================================== ================= =================
static drop, VDD                    1.58%             1.58% (lane pins)
static drop, VSS                    2.48%             1.42% (lane pins)
setup, SS                           +3.1 ps           +3.2 ps
hold, FF                            +7.1 ps           +3.4 ps
hold, SS                            +29.8 ps          +26.7 ps
port skew                           25.3 ps           26.1 ps
power                               221.9 mW          222.1 mW
routing violations                  0                 0
DRC markers (215 windows)           0                 0
=================================== ================= =================

The worst setup path runs from a read pointer copy of slice 1 to
``coef_data[82]`` (+3.2 ps), and from ``coef_ready`` to the copies it is
+4.3 ps. The worst hold is a merger scan hop in ``g_buffer[2]`` (+3.4 ps at
FF). Both margins are thin. ``make own-checks`` on the same netlists passed
(21 minutes): flat timing worst setup +3.2 ps and worst hold +0.1 ps (func
FF), scan shift through 29 chains and 33,997 flops, the four-state reset
check with 0 of 6,081 samples unknown, and no SLVT cell.

DRC on other windows
--------------------

The deck runs on 215 of the die's 1,075 windows of 10 um in each sign-off
run. On the final GDS of ``top-signoff-7`` it ran twice more, with
``--seed 2`` and ``--seed 3``, each with its own ``--out`` (47 minutes each on
6 threads, beside other runs). Windows were told apart by the extent and the
shape count of three layers in each window's GDS.

============== ======= ============== ===========================
draw           windows judged markers stock markers (not judged)
============== ======= ============== ===========================
default        215     0              146,205
``--seed 2``   215     0              138,106
``--seed 3``   215     0              141,935
all three      404     0
============== ======= ============== ===========================

Two draws shared 108 to 115 windows, so the three covered 404 distinct
windows, 38% of the die. None found a fault.
