Top builds with filled stack columns
====================================

Runs ``top-route-8`` and ``top-route-9`` build the top from the same RTL and
synthesis as ``top-route-7`` and the lane views of ``lane-signoff-5``. They
follow the two open items of ``top-signoff-4``: one M3 spacing fault beside a
VSS via stack, and slew of 325.6 ps on two pins against 320 ps. Both runs
were made with ``make top-eco NUM_CORES=8 TOP_WORK=...``, in a work folder of
their own, so that the database of ``top-route-7`` stayed whole.

Causes
------

Routing fault
   The fault of ``top-route-7`` lies between two M3 pads of one VSS stack
   column at x = 3.03 um. The column's pads are 0.37 um wide and 0.54 um
   apart, one on each VSS rail. ``net2458``, a scan enable branch with 44
   loads in a 3 by 12 um patch, reaches an SE pin under the column with a
   short M3 wire that ends 14 nm from a pad:

   .. code-block:: text

      VSS  VIA23_1_4_114_114  (2.849, 106.906) - (3.219, 106.934)
      violation type: Metal Spacing
              srcs: net:VSS net:net2458
              bbox = (3.0240, 106.9370) - (3.0420, 106.9510) on Layer M3

   All 16 faults after pass 6 of ``top-route-7`` lay inside such columns.
   Fix: no cell stands under a stack column (see below).

Slew
   The two pins are the loads of merger flops' QN outputs (SDFHx1, LVT),
   each net to the next flop's SI and an inverter. The flow repaired slew to
   288 ps (10% margin) with its global-route parasitics, and the routed nets
   came out 13% slower. Fix: 20% slew margin.

Stack column fill
-----------------

``flow/kano_ed/stacks.tcl`` finds each column of M2 to M9 stacks (the V2 via
boxes of the supply nets), widens it by 0.1 um on each side to the site
grid, and fills every free site of the column in every row with locked fill
cells. It runs at the end of ``place.tcl``, after global placement, so that
detailed placement, the tree's legalisation and repair keep their cells
out. In ``top-route-9`` it placed 42,059 fill cells on 234,314 sites
(3,416 um2) in 82 columns, each 0.648 um wide.

Two tries that failed first, both in ``top-route-8``:

- Placement blockages made at the grid stage: the global placer counted
  their area against each fence over the whole die (fixed area 12,259 um2
  against a west fence of 4,982 um2, utilization -28%) and diverged
  (``GPL-0305``).
- The same blockages made after global placement: the legalizer left cells
  on them, and the detail placer's own pass then found 2,015 edge spacing
  violations and stopped with ``bad optional access``.

Runs
----

============ =============================================== ==============================================
run          change                                          result
============ =============================================== ==============================================
top-route-8  stack column fill, slew margin 20%, hold        global routing did not converge in 30 extra
             margin 20 ps                                    rounds: 7,375 hold buffers after the tree
top-route-9  as top-route-8 with hold margin 10 ps, from the see below
             tree stage on the placement of top-route-8
============ =============================================== ==============================================

With a hold margin of 20 ps, hold repair after the tree found 7,759
endpoints short and put in 7,375 buffers (902 in ``top-route-7``), most on
scan paths. Global routing then ran 30 extra rounds, took the non-default
rule off clock nets, and still had overflow in the west region around
x = 0 to 20 um, y = 80 to 90 um, where 472 of the buffers stood. The run was
stopped there. ``top-route-9`` went back to 10 ps and met the hold miss of
``top-signoff-3`` by Vt swaps in the ECO stage instead (see below).

top-route-9
-----------

``top-route-9`` reran the tree stage onward on the placement of
``top-route-8`` with a hold margin of 10 ps. Its detailed routing ran on 14
threads (``TOP_ROUTE_CORES``), beside a lane build on 8 for part of the
time.

============================== ============ ============
figure (flow)                  top-route-7  top-route-9
============================== ============ ============
buffers from repair, placement 1,938        2,321
hold buffers, clock tree       902          836
hold buffers, global route     121          230
global route overflow          0 after 17   0 after 17
                               extra rounds extra rounds
setup after repair, global     -6.8 ps      -11.3 ps
route (SS)                                  (TNS -102.4 ps)
routing faults after pass 3    82           6
routing faults, last pass      1 (pass 8)   **0 (pass 4)**
detailed routing, minutes      66           66.5
setup, final report (SS)       0.0 ps       +4.0 ps
slew faults, final report      2            3 (up to 343.5 ps)
============================== ============ ============

Detailed routing of ``top-route-9``:

============ ============ ==========
pass         violations   minutes
============ ============ ==========
0            9,866        14.1
1            1,113        20.3
2            657          17.3
3            6            10.2
4            0            4.6
============ ============ ==========

Placed at SS with ideal clocks, before repair (``make top-timing
REPORT_STAGE=3_place``), the top misses by 105.0 ps on ``coef_ready`` to the
read pointer copies, as before: the column fill did not change the placed
timing.

The three slew faults lie on two scan hops: the QN of
``u_header_parser.config_data[32]`` (at y = 59.7 um) drives the SI of
``config_data[123]`` at y = 152.0 um and an inverter, 92 um apart. Read with
its parasitics for each corner (``read_spef -corner``, as the ECO stage
reads them), hold at FF misses by 9.7 ps on a
merger scan hop, ``g_buffer[2].port_beat[54]`` QN to
``g_buffer[0].port_beat[61]`` SI, whose capture flop is clocked 81 ps after
the launch (35 ps of it common). The flow's final report reads one
parasitics file for both corners and showed no hold miss. Both are the
ECO stage's work.

ECO of top-route-9
------------------

``make top-eco NUM_CORES=8`` at commit ``8db52b9``, on the routed database
of ``top-route-9``. The stage reads the final parasitics for each corner,
then:

- Hold swaps (``flow/lib/hold_swaps.tcl``): no candidate. The hop that
  misses has no cell between the two flops, and setup through the launching
  flop's QN is under the 20 ps guard. On the database of ``top-route-7`` the
  same procedure chose ``hold3455``, the buffer that the named list of
  ``top-signoff-4`` had swapped, and took the miss there from -0.67 to
  +0.91 ps in the flow's session.
- Slew repair at 5% margin: 2 buffers on the 2 nets.
- Hold repair alone at 5 ps: 12 endpoints, 12 buffers.
- Routing again: the nets of the 14 new cells and of every cell within
  eight rows of them, 1,378 nets. Detailed routing went 3,503, 940, 898,
  16, 0 violations in five passes, 78 minutes on 8 threads (peak 14.5 GB),
  with no ``DRT-1231``.

The flow's final report then gives setup +3.3 ps at SS.

Before this, the stage ran on ``top-route-7``'s database with the two named
hold swaps, two more swaps to LVT on the ``scan_out[8]`` path of flat timing
(``wire2904``, ``wire2906``), two slew buffers and the router's one leftover
net (139 nets routed again, 6 threads). Its first pass took 26 minutes and
left 1,266 violations, and it was stopped in its second pass to free the
threads for ``top-route-9``. Its result is not known.
