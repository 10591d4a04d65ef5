Top builds with lane pin slew and stack alignment
=================================================

Runs ``top-route-4`` to ``top-route-6`` build the top from the same RTL as
``top-route-3`` and the lane views of ``lane-signoff-4``. They follow the
misses of ``top-signoff-1``, whose causes were traced as below.

Causes
------

Slew and the dispatcher path
   The lanes' Liberty views give their pins no slew limit, so neither repair
   nor sign-off judged the nets from the channel entries to the lanes. With
   the design limit set in a session of our own, 75 lane pins were over
   320 ps, the worst at 1.8 ns:

   .. code-block:: text

      g_lane[5].u_lane/in_data[120]         320.00 1813.55 -1493.55 (VIOLATED)
      g_lane[5].u_lane/in_data[25]          320.00 1619.52 -1299.52 (VIOLATED)
      g_lane[2].u_lane/test_mode            320.00 1393.04 -1073.04 (VIOLATED)

   The dispatcher to lane 5 setup miss (-28.7 ps with the view, -306.5 ps
   flat) is the far end of such a net: a 78 fF wire from its entry buffer
   with 585 ps of wire delay. The 42 pins that sign-off did flag were the
   ``test_mode`` net (1.4 ns, held constant by case analysis, so repair left
   it alone) and about 30 repair buffers up to 25% over the limit. The record
   of ``top-route-3`` put them down to the routing faults. That was wrong.

   Fix: ``set_max_transition 320`` on the design in both modes, ``test_mode``
   left free in the flow's SDC, and repair margins of 10% on slew and 20 ps on
   setup.

DRC M7.W.2
   The lanes' M6 to M9 via stacks spanned the whole 1.6 um strap. Their M7
   pads were 1.542 um wide against the deck's 0.64 um, which gives the 337
   markers, 1.542 by 0.26 um each. Six cuts still gave 0.858 um
   (``top-route-4``, stopped at detailed routing). Four cuts give 0.63 um.

Routing faults
   Every fault that detailed routing left sat beside a VSS stack of the
   standard cell grid. The M3 pads of those stacks end 11 nm from the next
   M3 track (spacing 18 nm), and their M5 pads 1 nm from the next M5 track
   (spacing 24 nm). The VDD stacks were off by 1 and 7 nm. In ``top-route-6``
   the straps start 1.954 um into the core, 0.416 um apart, so each stack
   centre lies 10 nm past an M3 track and a multiple of 144 nm from the first
   one. The nearest free M3 and M5 tracks then clear the pads by 3 and 19 nm
   more than the spacing on both sides. M7 cannot be aligned at the same
   time with a 10.8 um strap pitch, and it carries little signal wiring at
   the top.

Runs
----

============ ========================================= ===============================================
run          change                                    result
============ ========================================= ===============================================
top-route-4  slew limit, margins, six-cut lane stacks  stopped in detailed routing: M7 pads 0.858 um
top-route-5  four-cut lane stacks                      3 M3 spacing faults at VSS stacks after pass 8
top-route-6  straps aligned to the M3 and M5 tracks    see below
============ ========================================= ===============================================

In ``top-route-5``, repair at placement put in 1,942 buffers on 618 nets
(1,335 on 448 nets in ``top-route-3``), and hold repair after the tree put
in 1,019 buffers, where ``top-route-3`` had put in 9. The new buffers bring
the lane inputs earlier, and the lanes' inputs need hold. Global routing had
no overflow and setup -1.4 ps after repair, on ``coef_ready`` to a read
pointer copy of slice 5.

Detailed routing of ``top-route-5`` on 8 threads, ending at pass 8 as the
configuration now sets:

============ ============ ==========
pass         violations   minutes
============ ============ ==========
0            10,537       17.1
1            1,875        23.9
2            1,622        17.0
3            162          11.9
4            32           5.3
5, 6         22           0.7, 0.5
7            4            27.5
8            3            0.4
============ ============ ==========

The seventh pass, the first on stubborn tiles, took 26 GB. The three faults
left are M3 spacing against VSS stacks of the east region (x = 413.6 and
424.1 to 424.2 um). The flow's final report gives setup 0.0 ps and no slew
fault.

ECO of the leftovers
--------------------

The ECO stage (``make top-eco``) takes the nets that the router lists in its
last report and routes them again. On ``top-route-3`` it did not work:

- with the 19 listed nets alone, detailed routing stopped in its first pass
  after 14 minutes with ``DRT-1231`` (``.../word[14]$_DFF_P_/SE does not have
  access point``), on a scan enable pin of a listed net;
- with the nets of every cell within 2.16 um of those nets' pins as well
  (8,097 nets), it ran for 50 minutes and stopped in its third pass with
  ``DRT-1231`` on a data pin.

So the stage stands in the flow but has not cleaned a database. It does
nothing when the router's report is empty.

Partial sign-off of top-route-5
-------------------------------

Run ``top-signoff-2`` (``signoff run signoff/kano_ed.toml -j 6 --out ...``,
stopped in DRC to free the cores for the next build) passed slack and
electrical, both of which had failed in ``top-signoff-1``:

================================ ================= =================
figure                           top-signoff-1     top-signoff-2
================================ ================= =================
setup, func SS                   -28.7 ps          +6.3 ps (coef_data)
hold, func FF                    passes            +3.0 ps (coef_ready)
slew over 320 ps, SS             42 pins           0 (lane pins now judged too)
routing faults                   20                3
IR drop, VDD                     1.31%             **5.27%**
================================ ================= =================

The drop sat at a repair buffer in the top row of the spine:

.. code-block:: text

   fail drop/VDD: 5.2653 % (at most 2), 36.9 mV at wire1956 (236.628, 128.79)

The lane grid keeps the cell grid 0.5 um away from each lane, so the rails
next to a lane's north and south edges (y = 11.61, 117.45, 128.79 and
234.63 um) had via stacks only at the two regions, 140 um apart. No cell had
used those rows before. Repair now put 221 cells there. The rows now stop
0.54 um from the lanes (``MACRO_ROWS_HALO_Y``), and ``make top-check-floorplan``
has an item ``rail_stacks`` that fails when a rail runs more than twice the
strap pitch without a stack: it fails on the floorplan of ``top-route-3``
(140.4 um) and passes on that of ``top-route-7`` (10.8 um).

``top-route-6`` (aligned straps, old rows) was stopped in detailed routing,
because it had the same rail fault.

In the DRC windows that ran, there were no M7.W.2 markers. Markers of
M2.A.1, M1.A.1 and V1.M2.EN.2 appeared inside flops of both regions, which
``top-signoff-1`` did not show in its 215 windows. They were not judged,
because the run was stopped.

top-route-7
-----------

``top-route-7`` (commit ``7a8d459``) has the aligned straps and the new rows.
Synthesis is that of ``top-route-5``. Floorplan to global route ran on 8
threads and detailed routing on 14.

============================== ============ ============
figure (flow)                  top-route-5  top-route-7
============================== ============ ============
buffers from repair, placement 1,942        1,938
hold buffers, clock tree       1,019        902
setup after repair, global     -1.4 ps      -6.8 ps
route (SS)
overflow                       0            0
router violations, pass 6      22           16
router violations, pass 8      3            1
detailed routing, minutes      104 (8 thr.) 66 (14 thr.)
setup, final report (SS)       0.0 ps       0.0 ps
slew faults, final report      0            2 (up to 325.6 ps)
============================== ============ ============

The alignment did not remove the faults beside the stacks. After pass 6,
15 of the 16 lay inside a VSS stack's column (for example x = 13.716 um on a
stack centred at 13.834 um), between two of its M3 pads, 0.54 um apart. They
come from short M3 wires that reach pins under the column, not from the
tracks beside it. The stubborn-tile pass brought them to one:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:net2458
           bbox = (3.0240, 106.9370) - (3.0420, 106.9510) on Layer M3

Keeping cells from pins under the stack columns (a placement blockage under
each column in the regions), or narrower stacks where the drop allows, are
the next steps. Neither is built.

The placed top at SS with ideal clocks, before repair
(``make top-timing REPORT_STAGE=3_place``), misses by 105.0 ps on
``coef_ready`` to the read pointer copies of slice 5, as in ``top-route-3``
(107.5 ps).
