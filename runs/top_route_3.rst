Top build at 9054aa5
====================

Run ``top-route-3`` builds the top from its RTL at commit ``9054aa5`` against
the routed lane's views of ``lane-signoff-4`` (``make top-final``, 8 threads).
It is the first build with the region clock branches, LVT clock gates, leaves
of ten registers and scan chains by clock group.

Placement
---------

At placement the worst setup path, with ideal clocks and before repair
(``make top-timing REPORT_STAGE=3_place``), runs from ``coef_ready`` to the
read pointer copies of slice 5, the farthest from the pin:

.. code-block:: text

   u_skid_stage.g_slice[5].g_used.quarter_read_pointer[1]$_SDFFE_PN0P_/D   892.00  999.45 -107.45 (VIOLATED)
   coef_data[19] (output)                                                  302.00  381.50  -79.50 (VIOLATED)

That is worse than the -47.7 ps of ``top-place-3`` and beyond the bar of 5% of
the period. The placement is driven by wire length alone
(``GPL_TIMING_DRIVEN = 0``), so the skid stage's slices land where the merger
pulls them. Repair closes most of it (below).

Clock tree
----------

The scan chains now pass through whole clock groups: 63, 23, 16 and 20 groups
on the four core chains and 9 on the rx chain. Hold repair after the tree put
in 9 buffers, where the build before it, stitched by location alone, needed
6,611 for 5,866 endpoints, 1,997 of them merger words.

.. code-block:: text

   [INFO FLW-0948] Clock: west flip-flops at 570.8 ps and east at 584.7 ps (slow), 0 west and 0 east delay stages.
   [INFO FLW-0943] Clock: lane flip-flops at 569.0 ps and top flip-flops at 579.3 ps (slow), 3 lane and 0 top delay stages.

Chain 3 still ends in the east region (its southern groups are all east),
which the turn-back rule does not prevent. Its ``scan_out`` path met timing at
global route.

Routing
-------

============================== ============ ============
figure (flow)                  clock tree   global route
============================== ============ ============
setup WNS after repair, SS     -15.2 ps     -1.7 ps
hold WNS over 10 ps margin     +3.3 ps      +6.4 ps
hold buffers                   9            0
overflow                       not routed   0
============================== ============ ============

The three setup endpoints left at global route are read pointer copies of
slice 5 behind ``coef_ready``.

Detailed routing converged to 20 violations in seven passes, then stalled:

============ ============ ==========
pass         violations   minutes
============ ============ ==========
0            11,259       21.8
1            2,206        28.9
2            1,992        19.6
3            171          14.9
4            56           5.1
5            24           2.2
6, 7         20           2.2 each
============ ============ ==========

The 20 are M3 spacing faults and shorts between signal wires and the
grid's M2 to M9 via stacks at the inner edges of both regions (x near 14 um
and 413 to 424 um). The eighth pass, the first on stubborn tiles, had reached
30% after six minutes with no change, and the router would have gone on to
its 64th pass. It was stopped, and detailed routing was run again from the
same global route with the last pass set to the sixth
(``DETAILED_ROUTE_END_ITERATION=6``) on 14 threads.

The second detailed routing (14 threads) repeated the first one's counts and
ended after its seventh pass with the same 20 violations, in 65 minutes
(passes of 13.8, 17.8, 15.3, 9.9, 4.7, 1.8 and 1.8 minutes). The GDS merge
then stopped because the top's configuration named no GDS for the lane
(``ERROR LEF Cell 'kano_lane' has no matching GDS/OAS cell``). The
configuration now takes the lane's GDS from its views' folder, and the finish
stage wrote the top's GDS.

The flow's final report at SS gives setup -28.75 ps (TNS -65.2 ps), with the
worst path starting at the rx reset synchronizer, and slew faults of up to
1,407 ps on nets that the remaining shorts tie to the supply. Its static IR
estimate is 3.24%. The sign-off run on this database is ``top-signoff-1``.
