Top sign-off at 9054aa5
=======================

Run ``top-signoff-1`` is the first full ``signoff`` run of ``kano_ed``, on the
GDS of ``top-route-3`` against the lane of ``lane-signoff-4``
(``signoff run signoff/kano_ed.toml -j 14 --record``).

These checks pass: lock, design, bench (16 of 16), coverage, mutants, size,
placement, macros, grid, IR drop (1.31% on VDD and 1.28% on VSS, limit 2.0%),
power, parasitics, corners, clocks, equivalence, RTL, gate simulation,
crossings, exceptions, constrained and SDC. Each of them failed only on its
pending row, which has since been removed. Structure failed on 134 constant
outputs, the data and user bits of the two bus slices that have no lane at six
lanes. They are now listed under ``[[allow]]``, and ``--only structure``
passes.

The misses, all traced to the end of detailed routing or to the skid stage and
dispatcher paths:

.. code-block:: text

   fail rules/Metal_Spacing/M3: 13 ... VSS and net1452 at 413.469 221.964 um ...
   fail rules/Short/M3: 7 ... VDD and beat[89] at 15.993 123.930 um ...
   fail shorts: 2 shorts: VDD to beat[89], VSS to _05461_ to _05475_ to _09273_
   fail slew/func/SS: 42 pins over; worst _26804_/A1 1.407 ns (at most 0.32)
   fail setup/func/SS: -0.028748 ns, u_lane_dispatcher.lane_data[120]$_DFF_P_/QN to g_lane[5].u_lane/in_data[120]
   fail output_setup/func/SS: -0.014899 ns, ...quarter_read_pointer[3]$_SDFFE_PN0P_/QN to coef_data[372]

The routing faults sit where the grid's M2 to M9 via stacks cross M3 at the
inner edges of the two regions, and the router did not clear them in three
passes. The next steps are an ECO that reroutes the nets named in the
violation list with the stacks as obstructions, and a look at the stack
pitch next to the region edges.

The project's own checks on the same netlists:

================================ ======================================================
check                            result
================================ ======================================================
flat timing, func SS             setup -306.5 ps (TNS -5,551.5 ps), hold +13.8 ps
flat timing, func FF             setup +5.0 ps, hold +3.7 ps
flat timing, shift SS            setup +692.3 ps, hold +13.8 ps
flat timing, shift FF            setup +823.8 ps, hold +3.7 ps
four-state reset, final netlists 0 of 6,081 samples unknown, PASS
scan shift, top with its lanes   29 chains, 33,997 scan flops, PASS
SLVT share                       0.0% of 24,245 top cells and 27,416 lane cells, PASS
================================ ======================================================

Flat timing's worst path is the same dispatcher path into lane 5 that
sign-off misses by 28.7 ps with the lane's Liberty view. Flat, it carries the
lane's own wire from the pin to the input register, and the top's net runs
next to the routing faults, so the two figures are not yet comparable.

DRC finished after 27 minutes with 337 markers of M7.W.2 (maximum horizontal
M7 width of 640 nm), first at (26.68, 109.80) um over the west column of
lanes, on 215 of the die's 1075 windows. The top routes no signal wider than
the minimum on M7, so the markers most likely are the M7 pads of the grid's
M6 to M9 via stacks over the lanes; this is not traced yet. The levels check
wants the lane signed off again at the current commit, because the top RTL
changed after ``lane-signoff-4``. The run wrote the top's first figures to
``runs/signoff.csv`` (power 221.4 mW on the workload).

Sign-off of top-route-7 (top-signoff-3)
---------------------------------------

Run ``top-signoff-3`` is the full ``signoff`` run of ``kano_ed`` on the GDS of
``top-route-7`` (commit ``7a8d459``) against the lane of ``lane-signoff-5``
(``signoff run signoff/kano_ed.toml -j 14 --record``, 24 minutes, 22 of them
in DRC). It gave ``SIGNOFF FAIL kano_ed``, with 24 checks passed. DRC
and LVS failed only on their pending rows, which have since been removed.

.. code-block:: text

   fail rules/Metal_Spacing/M3: 1 ... VSS and net2458 at 3.033 106.944 um
   fail hold/func/FF: -0.002859 ns (at least 0), coef_ready to u_skid_stage.read_pointer$_SDFFE_PN0P_/D
   fail slew/func/SS: 2 pins over; worst _19142_/A 0.3256 ns (at most 0.32), _21765_/A 0.3229 ns

============================== ================= =================
figure                         top-signoff-1     top-signoff-3
============================== ================= =================
setup, SS (worst item)         -28.7 ps          +5.8 ps
hold, FF                       +3.7 ps           -2.9 ps
slew over 320 ps, SS           42 pins           2 pins
routing faults                 20                1
LVS shorts                     2                 0
DRC markers judged             337 (M7.W.2)      0
IR drop, VDD and VSS           1.31%, 1.28%      1.58%, 1.42%
power, workload                221.4 mW          221.8 mW
clock skew at port registers   passes            37.6 ps at SS (limit 47.2)
============================== ================= =================

IR drop rose by 0.27 points on VDD with the four-cut lane stacks and stays
under the top's 2.0%. DRC ran on 215 of the die's 1,075 windows, and 118,192
markers lie in the 20 rules that stock blocks break too. Coverage is 99.6% of
lines and 98.9% of branches, and mutants 96.7% (85% of control).

The project's own checks on the same netlists:

================================ ======================================================
check                            result
================================ ======================================================
flat timing, func SS             setup -0.7 ps (lane 2's last chain flop to
                                 ``scan_out[8]``), hold +13.7 ps
flat timing, func FF             setup +131.9 ps, hold -2.9 ps (``coef_ready``)
flat timing, shift SS and FF     setup +683.2 and +819.2 ps, hold +13.7 and -2.9 ps
four-state reset, final netlists 0 of 6,081 samples unknown, PASS
scan shift, top with its lanes   29 chains, 33,997 scan flops, PASS
SLVT share                       0.0% of 24,753 top cells and 27,416 lane cells, PASS
floorplan (final database)       every item passes, ``rail_stacks`` included
================================ ======================================================

The flat setup miss is the path that sign-off, through the lane's view,
passes by 9.0 ps. The hold miss is the same in both. The slew faults sit on
the outputs of two merger flops (``SDFHx1``, the only scan flop), so a fix
needs a repeater and routing again, and the ECO stage has not yet run clean.

ECO and sign-off (top-signoff-4)
--------------------------------

The hold miss of ``top-signoff-3`` runs from ``coef_ready`` through
``input776`` (BUFx12f) and ``hold3455`` (BUFx6f), both LVT, to the skid
stage's read pointer. In sta on the sign-off netlist and parasitics,
``replace_cell`` of both to RVT moved the path at FF from -2.86 ps to
+0.24 ps, and setup through ``input776`` at SS from +15.5 ps to +9.3 ps. A
Vt swap keeps the footprint and the pins, so the routing stays as it is. The
ECO stage (``flow/lib/eco.tcl``, ``TOP_ECO_SWAPS`` in ``flow/kano_ed/top.mk``)
swapped both on the routed database of ``top-route-7`` at commit ``3cb47bc``
and wrote the final report and the GDS again (10 minutes).

``top-signoff-4`` on that database (``-j 14 --record``, 26 minutes) gave
``SIGNOFF FAIL kano_ed: 26 passed; failed: slack; open: routing,
electrical``. Slack passes in every mode and corner (hold +0.2 ps at FF and
+25.4 ps at SS, setup +5.8 ps at SS) and failed only on its pending row, which
has since been removed. DRC and LVS pass. The routing fault and the two slew
pins are those of ``top-signoff-3``. Flat timing on its netlist passes every
session but func SS, which misses setup by 0.7 ps on lane 2's
``scan_out[8]``.

Sign-off of top-route-9 (top-signoff-5)
---------------------------------------

Run ``top-signoff-5`` is the full ``signoff`` run of ``kano_ed`` on the GDS of
``top-route-9`` after its ECO (commit ``8db52b9``: slew repair, hold repair,
routing again, ``runs/top_route_8.rst``), against the lane of
``lane-signoff-5`` (``-j 14 --record``, 24 minutes). It gave ``SIGNOFF FAIL
kano_ed (not signed off): 26 passed; failed: routing, ir, electrical``.
Routing and electrical failed only on their pending rows, which have since
been removed: the routing check found 0 violations, 0 shorts and 0 opens,
and no pin is over 320 ps of slew. IR fails.

============================== ================= =================
figure                         top-signoff-4     top-signoff-5
============================== ================= =================
setup, func SS                 +5.8 ps           +3.1 ps (``coef_data[348]``);
                                                 +9.3 ps to registers
hold, func FF                  +0.2 ps           +7.1 ps (``coef_ready``)
hold, func SS                  +25.4 ps          +29.8 ps
routing faults                 1                 **0**
slew over 320 ps               2 pins            **0** (worst 297.9 ps)
DRC, 215 of 1,075 windows      pass              pass
LVS                            pass              pass
IR drop, VDD                   1.58%             1.58%
IR drop, VSS                   1.42%             **2.48%** (limit 2.0%)
power (TT, workload)           221.8 mW          221.9 mW
port skew, core_clk, SS        37.6 ps           25.3 ps (limit 47.2)
============================== ================= =================

The VSS drop peaks at the east end of the west region's rows at
y = 147.42 um. The rows end at x = 21.49 um, and the rail's last VSS stack
stands at x = 13.83 um, so 7.7 um of M1 and M2 rail carry the current of two
BUFx24 clock buffers (``clkbuf_2_0__f`` and ``clkbuf_leaf_22`` of the west
register tree), one in each row beside the rail, in its last 1.7 um. In
``top-route-7`` no such cell stood there. ``make top-check-floorplan``'s
``rail_stacks`` item allows a rail end up to one strap pitch (10.8 um) from a
stack, so it passes this floorplan. The fix is in the grid: a stack of each
net within a few microns of every row end at a region's edge, which needs a
build from the floorplan on. It is not built.

The project's own checks on the netlists of ``top-signoff-5`` and
``lane-signoff-5`` (``make own-checks``, 20 minutes):

================================ ======================================================
check                            result
================================ ======================================================
flat timing, func SS             setup +3.1 ps, hold +13.8 ps, PASS
flat timing, func FF             setup +116.9 ps, hold +6.6 ps, PASS
flat timing, shift SS            setup +678.8 ps, hold +13.8 ps, PASS
flat timing, shift FF            setup +817.5 ps, hold +6.6 ps, PASS
scan shift                       29 chains, 33,997 of 33,997 scan flops, PASS
four-state reset, netlists       0 of 6,081 samples unknown, PASS
SLVT share                       0.0% of 25,201 top cells and 27,416 lane cells, PASS
floorplan (final database)       every item passes; longest row end 9.3 um from a stack
================================ ======================================================

Flat timing passes every session, so its pending row is removed. The
``scan_out[8]`` miss of ``top-signoff-4`` (-0.7 ps) is +3.1 ps or more here;
``top-route-9`` routed that path anew.
