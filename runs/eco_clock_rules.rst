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

The marks are not visible in any hand-off view:

- The GDS is drawn from the DEF, and every clock rule of both levels (41 in
  the lane, 135 at the top) has the layer's own width on M1 to M9, so a
  marked and an unmarked wire draw the same shape.
- The LEF abstract and the netlist hold no net wires, and the SPEF is
  extracted from the shapes.
- Sign-off's routing check reads the database through the router's reader,
  which takes the net's rule and skips the marks.

Only the database and the DEF carry them, so the fix makes those right.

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

We ran the stage with the flow scripts of commit ``55c94f5`` on copies of
release 1.2's routed databases, 4 threads each, with the settings of ``make lane-eco`` and
``make top-eco`` (runs ``eco-rules-lane`` and ``eco-rules-top``):

.. code-block:: text

   [INFO FLW-0958] ECO: 88 routed clock nets route without their rule.
   [INFO FLW-0993] ECO: 2787 of 2787 rule marks restored, 0 new paths on kept clock nets.
   clock_rules_kept: 2787 of 2787 ruled clock wires keep their rule, 0 lost it, 0 no longer exist
   [INFO FLW-0958] ECO: 286 routed clock nets route without their rule.
   [INFO FLW-0993] ECO: 9145 of 9145 rule marks restored, 0 new paths on kept clock nets.

=============================== ============ ============= =================
clock wires in the DEF          before ECO   release 1.2   ``eco-rules-*``
=============================== ============ ============= =================
lane, ``TAPER``                 1,597        4,384         1,597
lane, with the rule             2,787        0             2,787
top first round, ``TAPER``      4,517        13,662        4,517
top first round, with the rule  9,145        0             9,145
=============================== ============ ============= =================

Apart from the marks the results are release 1.2's. Each pass left the same
violations (lane 1,665, 198, 99, 7, 3, 3, 0; top 164, 4, 8, 3, 3, 0), the
DEFs equal release 1.2's once ``TAPER`` is taken out, the flow's report
gives setup +18.45 ps for the lane and +11.07 ps for the top's first round,
and ``strmxor`` finds no difference between the lane's GDS and release
1.2's.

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

- The top's hold rounds were not run with this ``eco.tcl``, so the top's
  final database is not shown to carry the marks.
- Sign-off was not run on these databases, and the top's GDS was not
  compared.
- A DRT-1231 on a net without wires, as on ``top-route-3``, still stops the
  stage, and nothing in the flow works around it.
