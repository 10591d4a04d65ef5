ECO clock rules and the DRT-1231 retry
======================================

The ECO stage lifts the clock tree's non-default rule from every clock net
that keeps its wires, runs the incremental detailed route and then gives the
rule back to the net. Release 1.2's ECO databases therefore had the rule on
each clock net but on none of its wires. The lane's final DEF marked all
4,384 routing statements of its 88 clock nets ``TAPER``, and the top's first
ECO round all 13,662 of its 286 clock nets.

Cause
-----

A rule mark belongs to a path of a net's wire, not to the net. In the
database it is a rule opcode after the path's layer, and the DEF writer puts
``TAPER`` on each path of a ruled net that has no rule of its own. The
router's reader skips that opcode, and its writer writes back every net,
including nets that it did not route, giving a path the net's rule unless
the router tapered it. With the rule lifted, every kept clock path came back
without one, and giving the rule back to the net does not reach the paths.

Only the database and the DEF can carry the marks:

- The GDS is drawn from the DEF, and every clock rule of both levels (41 in
  the lane, 135 at the top) has the layer's own width on M1 to M9, so a
  marked and an unmarked wire draw the same shape.
- The LEF abstract and the netlist hold no net wires.
- The SPEF holds no rules, but the extraction reads a ruled path otherwise
  than an unruled one, so its values follow the marks (see below).
- Sign-off's routing check reads the database through the router's reader,
  which takes the net's rule and skips the marks.

Fix
---

- ``eco.tcl`` reads the wire of each kept clock net before the route
  (``wire_paths.tcl``) and afterwards writes it again with the old rule on
  every path whose layer, points and vias are unchanged. A path that the
  router added keeps the default rule, because it was routed without the
  clock rule's spacing. A rule whose width is not the layer's stops the
  stage (FLW-0992), since the router kept those wires at the layer's width.
- ``clock_rules_kept.sh`` compares each round's DEF with the DEF that the
  round started from, and stops ``make lane-eco``, ``make top-eco`` and each
  hold round when a clock wire that had its rule is written without it. CI
  runs it on small cases (``tests/clock_rules_cases.sh``), where it passes a
  kept and a rerouted DEF and fails a lost rule, a DEF without nets and a
  missing file. On release 1.2's DEFs it fails both levels (0 of 2,787 and
  0 of 9,145).

A rule whose width is not the layer's stopped the stage after 41 s on a lane
copy whose ``CTS_NDR_38`` had an M2 width of 36 nm:

.. code-block:: text

   [ERROR FLW-0992] ECO: the rule of clknet_0_beat_clock on M2 has another width than the layer.

We ran the stage on copies of release 1.2's routed databases, 4 threads each,
with the settings of ``make lane-eco``, ``make top-eco`` and its three hold
rounds: the lane at commit ``40e45e2`` (run ``eco-rules-lane``), the top
with the flow scripts of ``55c94f5`` (run ``eco-rules-top``), which differ
only in where FLW-0992 is checked.

.. code-block:: text

   [INFO FLW-0958] ECO: 88 routed clock nets route without their rule.
   [INFO FLW-0993] ECO: 2787 of 2787 rule marks restored, 0 new paths on kept clock nets.
   clock_rules_kept: 2787 of 2787 ruled clock wires keep their rule, 0 lost it, 0 no longer exist
   [INFO FLW-0958] ECO: 286 routed clock nets route without their rule.
   [INFO FLW-0993] ECO: 9145 of 9145 rule marks restored, 0 new paths on kept clock nets.

============================ ============ ============= =================
clock wires in the final DEF before ECO   release 1.2   ``eco-rules-*``
============================ ============ ============= =================
lane, ``TAPER``              1,597        4,384         1,597
lane, with the rule          2,787        0             2,787
top, ``TAPER``               4,517        13,662        4,517
top, with the rule           9,145        0             9,145
============================ ============ ============= =================

The top's figures hold after each of its four rounds. Apart from the marks
the layouts are release 1.2's. Each pass left the same violations (lane
1,665, 198, 99, 7, 3, 3, 0; top 164, 4, 8, 3, 3, 0, then 39, 0; 100, 1, 1,
0; 70, 0), every final DEF equals release 1.2's once ``TAPER`` is taken out,
and ``strmxor`` finds no difference between the lane's GDS and release
1.2's (run at ``55c94f5``, whose lane DEF is the same).

The SPEF changes, because the extraction follows the marks. Against the
DEF before the ECO, whose wires carry their marks:

================================== ============== =================
extracted clock nets               release 1.2    ``eco-rules-*``
================================== ============== =================
lane, same capacitance as before   21 of 88       69 of 88
top, same capacitance as before    8 of 286       240 of 286
top, total clock net capacitance   +1.02%         +0.59%
================================== ============== =================

The largest single change at the top is 8.7% on
``u_lane_dispatcher.g_line[20].line_clock``, which release 1.2 extracted
higher. The flow's final report gives setup +18.45 ps for the lane, as in
release 1.2, and +10.01 ps for the top against +10.00 ps.

``ECO_SWAPS`` now refuses a cell marked do-not-touch. On a lane copy with
``_27933_`` marked, a swap of it stopped the stage after 31 s with
``[ERROR FLW-0959] ECO: _27933_ is marked do-not-touch and keeps
NOR2x2_ASAP7_75t_R.``

DRT-1231 retry
--------------

``eco_run.sh`` ran the stage again after a DRT-1231 stop, naming the pin in
``ECO_REROUTE_PINS`` so that its net lost its wires. It assumed that a new
cell could take the access point on which a kept wire lands. We tried to
build that case on lane copies, each with a router report naming one net
elsewhere so that the router runs:

- ``eco-access-1``: a V1 obstruction of 18 by 18 nm where net ``_26287_``
  meets ``_27933_/Y``, a NOR2x2 output whose pin crosses the edge of the
  first pass's route boxes at y = 75.81 um. There was no DRT-1231. The kept
  via made one V1 short, which the router mended in pass 3 by routing the net
  again, and the stage ended with no violation.
- ``eco-access-2``: the obstruction over the whole pin below that edge. There
  was no DRT-1231. Three V1 shorts held for 43 passes, and the run was
  stopped.
- ``pin_access`` on copies with V1 and M2 obstructions over that pin in both
  cells of its class (``_27933_`` and ``_33115_``), and on a copy with an
  INVx1 placed over the left of each: the class kept the same 29 access
  points every time.

The router raises DRT-1231 when none of a pin's access points lies in its
route box. The access points of a class do not depend on what surrounds its
cells, so a kept wire always lands on one of them, and no new cell can take
it. The first stop recorded on ``top-route-3`` was on a scan enable pin of
a net whose wires the ECO had already destroyed, where the retry would have
destroyed nothing and run the same route again. That record does not say
whose net the second stop's data pin was on. The retry and
``eco_run.sh`` are gone, the recipes run ``eco.tcl`` directly, and a
DRT-1231 now stops ``make``.

Not checked
-----------

- Sign-off was not run on these databases, so its figures on the changed
  SPEF are not known. The top's GDS was not compared.
- We did not find out how the extraction uses the marks.
- A DRT-1231 on a net without wires, as on ``top-route-3``, still stops the
  stage, and nothing in the flow works around it.
