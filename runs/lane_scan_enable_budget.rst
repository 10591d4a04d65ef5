Lane placement and the scan enable budget
=========================================

The first placement of the lane with the real RTL (run ``lane-place-1``)
missed setup at the slow corner by 92 ps with ideal clocks:

.. code-block:: text

   detailed place report_wns
   wns max -92.12
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_input_fifo.g_entry[1].u_gate.u_icg
   566.00  566.00 ^ input external delay
   ...
   -92.12   slack (VIOLATED)

Every failing path started at ``scan_en``. The flow's own SDC leaves
``scan_en`` free so that hold repair sees the shift paths, and it gave the
port the lane's input budget of 566 ps. From there a tree of buffers has to
reach about 4,500 scan and clock gate enables within the rest of a 943 ps
cycle. In sign-off ``scan_en`` is held by case analysis in both modes, so
this path is never timed at speed. It is set before shift and capture start.

We gave ``scan_en`` the whole cycle in the flow SDC (input delay 0) and ran
the lane again from its floorplan (run ``lane-place-2``). The worst
functional path was already met in the first run (+23.8 ps on
``out_data[63]``).

========================= ============== ==============
figure                    lane-place-1   lane-place-2
========================= ============== ==============
setup WNS, placed         -92.1 ps       0.0 ps
setup TNS, placed         -60.7 ns       0
setup WNS after the tree  not run        +23.7 ps
hold WNS after the tree   not run        +10.0 ps
global route overflow     not run        0
========================= ============== ==============

After the tree the SRAMs lead the flip-flops by 63.3 ps at the fast corner and
147.5 ps at the slow one, through three delay stages at the root of the
register tree. Hold repair inserted 3,579 buffers, which moved utilization
from 52% after placement to 56% at global route. The figures after the tree
are the flow's, with placement parasitics, and no sign-off timing was run on
them.
