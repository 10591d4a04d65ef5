Clean build: port budgets in the top's ECO and the power record
===============================================================

``make signoff`` from a clean checkout of ``bb9b63c`` (the RTL of
``7506f5a``) failed two items that ``signoff/pending`` does not list::

    kano_ed:slack:setup/func/SS: -0.001921 ns (at least 0), coef_ready to u_skid_stage.read_pointer$_SDFFE_PN0P_/D; 1 of 15661 endpoints miss, by 0.001921 ns in all
    kano_ed:record:power_mw: 231.42, recorded as 13.897 (within 0.278)

This record rebuilds both levels as ``make signoff`` does (8 threads, 14 in
the top's detailed routing), finds the cause of each item and gives the
repair.

Lane
----

``lane-clean-1`` is ``make NUM_CORES=8 lane-eco`` and ``lane-views`` at
``bb9b63c``, 81 minutes on an otherwise idle machine. It repeats
``lane-pad-1``: detailed routing in six passes (16,594, 3,219 and on to 1
and 0 violations), +11.76 ps in the flow, and an ECO of two hold pin
buffers. ``lane-signoff-17`` (``signoff run signoff/kano_lane.toml -j 4``)
gives **SIGNOFF PASS kano_lane, 29 passed**, ``record`` included: setup
+9.66 ps, hold +7.02 ps, power 36.22 mW, the figures of ``lane-record-16``.

Top
---

``top-clean-1`` is ``make NUM_CORES=8 top-eco`` at ``bb9b63c`` against the
lane's views:

=============================== ==========================================
stage                           result
=============================== ==========================================
clock tree                      lane flip-flops at 595.1 ps, top flip-flops
                                at 596.0 ps (slow), 4 lane delay stages
global route                    setup +4.88 ps (``coef_ready`` to a read
                                pointer copy), hold +3.12 ps (``coef_ready``
                                to the read pointer), no overflow
detailed route (14 threads)     10,876, 1,666, 1,289, 24, 1, 1 and 0
                                violations, 51 minutes
flow after routing              setup +13.57 ps, hold +0.27 ps
=============================== ==========================================

``signoff run signoff/kano_ed.toml --only timing`` on its last round
(``top-timing-old``) reads the clean build's miss to the picosecond::

    fail setup/func/SS: -0.001921 ns (at least 0), coef_ready to u_skid_stage.read_pointer$_SDFFE_PN0P_/D; 1 of 15661 endpoints miss, by 0.001921 ns in all

Cause of the setup miss
-----------------------

The ECO rounds judged the ports against a stale reference. Port budgets
count from the mean clock arrival at the registers (``at_mean_arrival``).
The database's SDC keeps the reference pin that the clock tree stage chose,
``u_reset_control.u_read_capture.stages[0]``, and sign-off chooses it again
on the final layout, for each corner (at SS a merger entry flip-flop). On
``coef_ready`` the flow therefore read setup up to 7.5 ps better and hold
about 2 ps worse than sign-off. Its rounds did this:

=================== ==================================================== =================
round               what it did                                          setup / hold
                                                                         after, flow
=================== ==================================================== =================
first ECO round     LVT to RVT on ``coef_ready``'s input buffer and a    +13.57 / +3.72 ps
                    hold buffer behind it
second (hold)       nothing                                              +13.56 / +3.72 ps
third (hold pins)   an RVT BUFx2 ahead of the D pins of the read pointer +0.20 / +5.00 ps
                    and of ``entry_valid[1]``
last (slew, setup   one of those buffers and a NOR2 to LVT               +5.63 / +5.00 ps
swaps)
=================== ==================================================== =================

::

    [INFO FLW-0980] Hold pin: u_skid_stage.read_pointer$_SDFFE_PN0P_/D buffered, hold 3.7 ps, setup 33.6 ps.
    [INFO FLW-0980] Hold pin: u_skid_stage.entry_valid[1]$_SDFFE_PN0P_/D buffered, hold 4.9 ps, setup 26.0 ps.

Sign-off read -1.92 ps on the read pointer, and +6.38 ps of hold. The hold
path to the read pointer runs through an AO21 that its setup path does not
take (``_25058_``); the setup path runs through an inverter and an OR3x1.

Repair
------

- Every ECO round of the top reads the top's SDC again on its routed
  parasitics, and the parasitics once more (``ECO_PORT_SDC``,
  ``flow/lib/eco.tcl``, FLW-0998), so that its repairs see the port budgets
  that sign-off sees. On the last database of the trial below, the SDC read
  this way gave -2.36 ps where sign-off read -2.45 ps, and hold +6.38 ps
  where sign-off read +6.381 ps.
- The round of hold pin buffers buffers the input pin of the hold path with
  the most setup slack through it, which may be a gate input that only short
  paths take, and tries an LVT BUFx2 before an RVT one
  (``ECO_HOLD_PIN_ALONG_PATH``, ``flow/lib/hold_pins.tcl``). The lane's ECO
  keeps the endpoint pin and its RVT buffer.

The second change alone was run first (``top-clean-1``, rounds
``eco_hold_2n`` and ``eco_slew_n`` from the same second round). It put an
LVT BUFx2 ahead of the AO21's input for the read pointer and one ahead of
``entry_valid[1]``'s D pin::

    [INFO FLW-0980] Hold pin: _25058_/A2 buffered by BUFx2_ASAP7_75t_L for u_skid_stage.read_pointer$_SDFFE_PN0P_/D, hold 3.7 then 5.9 ps, setup through the pin 42.5 then 23.7 ps.
    [INFO FLW-0980] Hold pin: u_skid_stage.entry_valid[1]$_SDFFE_PN0P_/D buffered by BUFx2_ASAP7_75t_L for u_skid_stage.entry_valid[1]$_SDFFE_PN0P_/D, hold 4.2 then 13.2 ps, setup through the pin 27.8 then 8.7 ps.

The last round read +5.09 ps, just outside its 5 ps margin for setup swaps,
and sign-off (``--only timing``) missed by 2.453 ps on ``entry_valid[1]``:
the stale reference again.

``top-clean-2`` is ``make -o top-final NUM_CORES=8 top-eco`` with both
changes, on the routed database of ``top-clean-1`` (31 minutes for the four
rounds). With the reference of the present tree the first round read hold
+3.54 ps and setup +17.09 ps, swapped one hold buffer to RVT, and the later
rounds found nothing to mend:

=================== ==================================================== =================
round               what it did                                          setup / hold
                                                                         after, flow
=================== ==================================================== =================
first ECO round     LVT to RVT on a hold buffer behind ``coef_ready``'s  +17.09 / +3.84 ps
                    input buffer
second (hold)       nothing                                              +16.96 / +5.60 ps
third (hold pins)   no swap, no pin buffer                               +16.96 / +5.60 ps
last (slew, setup   no swap                                              +16.96 / +5.60 ps
swaps)
=================== ==================================================== =================

``signoff run signoff/kano_ed.toml --only timing`` on it (``top-timing-new``)
passes every timing check, and ``top-record-17`` (``signoff run
signoff/kano_ed.toml --record -j 10``, 31 minutes, ``drc`` and ``mutants``
the longest) gives **SIGNOFF PASS kano_ed, 29 passed**, with ``levels``
passing on ``lane-signoff-17``:

=============================== ===================== ===========================
figure                          ``top-record-16``     ``top-record-17``
=============================== ===================== ===========================
setup, SS                       +8.1 ps               +16.87 ps (``coef_ready``
                                                      to a read pointer copy)
hold, FF                        +5.5 ps               +6.07 ps (``coef_ready`` to
                                                      the read pointer)
power (workload)                13.9 mW               231.42 mW
cells                           5,047.3 um2           5,052.9 um2
=============================== ===================== ===========================

Its other figures: static drop 1.42% on VDD and 1.35% on VSS, at the lanes'
pins; lines 99.3% and branches 97.6%; mutants 86.7% (26 of 30) and 75% in
control (15 of 20).

The rest of ``make signoff``'s steps on the same netlists (``own-checks-17``)
pass: ``make own-checks`` (SLVT share 0.0% at both levels, scan shift
through 29 chains and 39,069 flops, the four-state reset with 0 of 6,081
samples unknown on the RTL and the netlists and the same beats out in each
phase, flat timing with worst setup +16.9 ps at func SS and worst hold +6.1
ps at FF, and the spare cells of both levels), ``make lane-check-floorplan``
and ``make top-check-floorplan`` on the final databases, and the 256x64
check on the synthesized and final netlists. ``make views`` wrote the views
of both levels, and ``make views-check`` passes on them (16 of 16 within 1 ps
of the sign-off runs).

``ci-dry-29`` (``.ci/run`` at ``e2e3c32`` in a fresh clone with an empty
HOME, beside ``top-record-17``) passed 25 steps and failed none.

Not kept
--------

A skid stage whose pointer and flags take ``coef_ready`` through one AND-OR
gate ahead of each D pin (a kit cell in a wrapper, with both polarities of
``coef_ready`` distributed) was placed against the lane's clock tree views
(``make lane-early-views``) and not kept (``top-skid-trial``, against
``top-early-1`` with the RTL of ``bb9b63c``, both through the clock tree on
the same views): after the tree the data path from ``coef_ready`` to the read
pointer took 175.6 ps against 179.2 ps, because the two distribution trees
over the 24 copies cost what the logic saved, and the worst copy read -6.50
ps against +4.43 ps.

The power record
----------------

``top-record-16`` recorded the top's power as 13.897 mW. In that run
``levels`` failed, finding no lane run on the lane's GDS, and the top's power
then counts no lane. The records before it read 221.4 to 229.3 mW, and the
clean build reads 231.42 mW. ``top-record-17`` counts each lane
with the 36.22 mW of ``lane-signoff-17`` and recorded 231.416 mW.
