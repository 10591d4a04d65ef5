Top clock by region, clock gates and scan ends
==============================================

Runs ``top-cts-4`` to ``top-cts-7`` rebuild the top's clock tree on one placed
trial of the top (the RTL of the day, against the lane's views from its clock
tree stage, ``make lane-early-views``), with 6 threads. Each run starts again
from the same placement. Figures are the flow's, at placement parasitics, from
``make top-clock-report`` and the clock tree log.

The first tree (``top-cts-4``) had one register tree over both regions. Its
branches to the merger's port registers in the south-east corner ran through
three wire repeaters after the last tree level:

.. code-block:: text

   500.58 ^ max_length2719/Y (BUFx16f_ASAP7_75t_L)
   561.62 ^ wire2718/Y (BUFx12f_ASAP7_75t_L)
   658.35 ^ wire2717/Y (BUFx24_ASAP7_75t_L)
   755.27 ^ clkbuf_leaf_31_core_clk_entry_net_regs/Y (BUFx24_ASAP7_75t_L)

The tree builder balances the register tree against the tree behind the clock
gates with delay buffers at its root, then repairs long wires, which added
another 250 ps to the far clusters. This is the lateness of the east region
that run ``top-route-1`` saw.

We gave each region a root buffer at its middle, fed from the clock entry
along the north channel by BUFx12f repeaters 60 um apart, and balanced the two
region means with delay stages (``top-cts-5``). The tree builder grows one
compact tree under each root. The spread of the top's registers fell from
527 to 757 ps to 609 to 676 ps at SS.

Hold repair then stalled at -27 ps on scan inputs of the merger. At FF the
direct registers were clocked 100 ps after the gated ones that feed them,
although both were balanced at SS:

.. code-block:: text

   330.31 ^ ...g_entry[5].word[7]/CLK         (gated, ICGx1_ASAP7_75t_R at 22.7 ps)
   436.40 ^ ...read_select[2]/CLK              (direct, five delay buffers and a 65 ps leaf)

The RVT ICGx1 is 2.5 times slower at SS than at FF, with a 72 ps output slew,
against 1.6 times for the tree's buffers, so the delay buffers that balanced
it at SS were too many at FF. The leaf of 30 registers also carried a 65 ps
wire at FF, which does not scale with the corner. Leaves of at most ten
registers (``top-cts-6``) and the LVT ICGx2 for every clock gate
(``top-cts-7``) closed most of the gap.

============================ ============ ============ ============ ============
figure                       top-cts-4    top-cts-5    top-cts-6    top-cts-7
============================ ============ ============ ============ ============
region branches              no           yes          yes          yes
leaf size, clock gate        20, ICGx1 R  20, ICGx1 R  10, ICGx1 R  10, ICGx2 L
top registers at SS (ps)     527 to 757   609 to 676   610 to 676   544 to 612
setup after repair (ps)      -2.0         +0.1         +0.1         -0.9
hold after repair (ps)       -25.5        -27.3        -22.3        -9.7
hold buffers                 206          154          9            567
============================ ============ ============ ============ ============

Hold is given against the flow's 10 ps margin. In ``top-cts-7`` the
``coef_ready`` paths to the skid stage pass with 1.8 ps over the margin at FF.

The top's chains now run in bands from north to south, east through one half
and back west through the other (``flow/lib/scan.tcl``, ``scan_stitch_rows``).
Every chain ends within 9 um of the west edge, where ``top-route-1`` had the
last flip-flop of chain 25 in the east region 400 um from its ``scan_out``
pin, with -201.6 ps of setup.

Global routing of ``top-cts-7`` (run ``top-route-2``) ended with no overflow,
424,175 um of wire, setup -0.1 ps and hold +1.7 ps over the margin after
repair.

Not checked here: these runs used the lane's clock tree views, not its routed
ones, and a trial SDC with two crossing bounds for a reset handshake that the
RTL has since dropped.

Detailed routing of ``top-route-2`` ended its first pass with 11,029
violations in 19 minutes (8 threads, with other runs beside it), most of them
M2 and M3 shorts, spacing and end-of-line keep-outs, and stood at 7,078 halfway
through the second pass, when it was stopped to build the top again with the
RTL of the day.
