Padding words after short packets
=================================

A packet after a short packet whose data sub-packet ends in padding words
still started one to five cycles late. The data reader's bound counted
every token in the count decoder at 15 nibbles, those of the next packet
included, so it met the held words only about four cycles before the next
header. The drop of surplus running words then waited for a cycle in which
no running word landed and the window took none, which never came while the
padding words landed one a cycle. The four credits stayed with padding
words, and the next packet's first early word landed after its restart.

Fix
---

- The count decoder gives the data reader its groups in stage 2, stage 1
  and the input buffer ahead of the first header (``groups_held``), in place
  of every token it holds.
- The bound takes the stage 3 group's own bitplanes and 15 nibbles for each
  of those groups, plus the header distance.
- Once the queued running words cover the registered shortfall, the queued
  tail, the landing running word and the running words in flight are
  dropped in any cycle. A queued word or a landing word that the window
  takes is kept.

The specification's section on decoding a column states the rule as built,
with the wording points of the design review of this change (P1 to P7).

Column time
-----------

``tests/column_time.sh`` on the RTL of ``e054e16`` and of ``51b4037``, at
six lanes (``ct-padding-1``):

========================== ======= ==================================== ============================
case                       columns ``e054e16``                          ``51b4037``
========================== ======= ==================================== ============================
``padding_short_packets``  40      29 over their limit, by up to 5      all within, least margin 0
                                   cycles (786 against 781)
``padding_geometry``       120     7 over, by up to 2 (784)             all within, least margin 1
``padding_four_groups``    40      all within                           all within
the eleven earlier cases           all within                           all within
========================== ======= ==================================== ============================

The rates stay at 23.74 (``workload``) and 23.61 (``geometry``), and
``tests/rate_check.sh`` passes on the ``order_planes`` cases. The
testbench was not run at eight lanes.

Lane
----

``release-8`` is ``make signoff`` from a clean clone of ``51b4037`` (8
threads, 14 in the top's detailed routing). Its lane step took 69 minutes:

=============================== ==========================================
stage                           result
=============================== ==========================================
floorplan                       cells 4,354.1 um2 (``lane-clean-1``:
                                4,339.0), 53.0% of the frozen outline
clock tree repair               +19.71 ps (``lane-clean-1``: +20.21 ps)
global route                    +8.09 ps (``lane-clean-1``: +9.46 ps), no
                                overflow
detailed route                  14,672, 2,874, 2,451, 88, 3 and 0 violations
flow after routing              +17.07 ps (``lane-clean-1``: +11.76 ps)
ECO                             5 hold pin buffers in the input FIFO's
                                scan path, no swap
=============================== ==========================================

Its lane sign-off (``lane-signoff-18``, ``signoff run
signoff/kano_lane.toml -j 4``) reads **SIGNOFF PASS kano_lane, 28 passed**,
with ``lock`` not applicable in a clone without the locked limits:

================= ======================= =======================
figure            ``lane-signoff-17``     ``lane-signoff-18``
================= ======================= =======================
setup, SS         +9.66 ps                +17.07 ps (count decoder
                                          window)
hold, FF          +7.02 ps                +7.14 ps (input FIFO scan
                                          path)
power, workload   36.22 mW                36.18 mW
IR drop VDD, VSS  0.36%, 0.37%            0.36%, 0.35%
coverage          99.5%, 97.6%            99.5%, 97.7%
mutants           26 of 30, 100% control  26 of 30, 100% control
================= ======================= =======================

Top
---

The top step of ``release-8`` stopped in its first ECO round, after
placement, clock tree and detailed routing had gone as usual (clock tree:
lane flip-flops at 584.6 ps and the top's at 590.8 ps, slow; detailed
routing 11,178, 1,652, 1,235, 35, 1, 1 and 0 violations; +15.06 ps in the
flow after routing)::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0951] ECO: 0 new or resized cells, 0 nets to route again.
    [ERROR FLW-0978] 1 signal nets have no wires: _07313_

``_07313_`` is a scan hop in the merger (``port_beat[51]`` to
``port_beat[4]``) and has its wires in the routed database. The hold repair
buffered it and took the buffer back, which left the net without wires and
no cell changed, so the ECO routed nothing and its own check of unrouted
nets stopped it. ``make signoff`` then failed ``top_layout`` and the steps
after it.

``afdfde4`` routes again every signal net of two or more pins that a repair
left without wires (``flow/lib/eco.tcl``). We resumed ``release-8`` in the
same folder at ``afdfde4``, from the top's routed database
(``make -o top-final NUM_CORES=8 top-eco``), and ran the steps of
``scripts/signoff.sh`` that follow the top's layout. The first round then
routed the one net (2 and then 0 violations). The lane was not built again
at ``afdfde4``. Its ECO, run again with the new script from the lane's routed
database (``lane-eco-recheck``), counts no net without wires and gives the
same odb and def, byte for byte, and a GDS that differs only in the dates
of its library and structure headers.

The resumed ECO took 61 minutes for its four rounds:

=================== ==================================================== =================
round               what it did                                          setup / hold
                                                                         after, flow
=================== ==================================================== =================
first ECO round     two hold swaps to RVT (a hold buffer and an input    +12.51 / -0.85 ps
                    buffer); the hold repair left the merger scan hop
                    without wires, which was routed again
second (hold)       no cell changed; the same scan hop routed again      +12.52 / -0.85 ps
third (hold pins)   an LVT BUFx2 ahead of an input of the read pointer's +11.86 / +5.08 ps
                    hold path and one ahead of ``port_beat[4]``'s SI pin
last (slew, setup   nothing                                              +11.08 / +5.08 ps
swaps)
=================== ==================================================== =================

::

    [INFO FLW-0980] Hold pin: _25059_/A1 buffered by BUFx2_ASAP7_75t_L for u_skid_stage.read_pointer$_SDFFE_PN0P_/D, hold -0.8 then 6.2 ps, setup through the pin 29.9 then 11.9 ps.
    [INFO FLW-0980] Hold pin: u_merger.g_buffer[3].u_buffer.port_beat[4]$_DFF_P_/SI buffered by BUFx2_ASAP7_75t_L for u_merger.g_buffer[3].u_buffer.port_beat[4]$_DFF_P_/SI, hold 1.7 then 15.0 ps, setup through the pin 745.7 then 726.0 ps.

The top's sign-off (``top-signoff-18``, ``signoff run signoff/kano_ed.toml
-j 8``, 35 minutes, ``drc`` the longest at 33) reads **SIGNOFF PASS
kano_ed, 29 passed**, with ``levels`` passing on ``lane-signoff-18``:

================= ======================= ===========================
figure            ``top-record-17``       ``top-signoff-18``
================= ======================= ===========================
setup, SS         +16.87 ps               +11.46 ps (``coef_ready`` to
                                          the read pointer)
hold, FF          +6.07 ps                +5.08 ps (a merger scan hop)
power, workload   231.42 mW               231.01 mW
IR drop VDD, VSS  1.42%, 1.35%            1.42%, 1.35%
coverage          99.3%, 97.6%            99.3%, 97.6%
mutants           26 of 30, 75% control   26 of 30, 80% control
================= ======================= ===========================

The ``record`` check passes at both levels against the rows of
``lane-signoff-17`` and ``top-record-17`` in ``runs/signoff.csv``, which
were not recorded again. ``make views-check`` passes 16 of 16 comparisons
within 1 ps of the sign-off runs.

Own checks and integration figures
----------------------------------

The steps of ``scripts/signoff.sh`` after the top's sign-off all pass on
``release-8``: ``make views`` and ``make views-check`` (16 of 16), ``make
own-checks`` (flat timing worst setup +11.5 ps and hold +5.1 ps, scan shift
through 29 chains and 39,069 scan flops, four-state reset with 0 of 6,081
samples unknown and the same beats in each phase, SLVT share 0.0%, spares at
both levels), both floorplan checks and the 256x64 check. ``make
top-scan-settle`` reads 2,105.6 ps before a ``core_clk`` edge and 911.2 ps
before an ``rx_clk`` edge. The distances from the spare clusters to the
top's nearest flip-flop in the integration notes come from a Tcl read of the
final top database that is not in the tree (cluster centre to flip-flop
centre, spare flip-flops left out).

Not run or open
---------------

- ``make signoff`` from a clean checkout of ``afdfde4`` or later. The lane of
  ``release-8`` was built at ``51b4037`` and its top ECO at ``afdfde4``.
- The testbench at eight lanes.
- ``runs/signoff.csv`` was not recorded again. The ``record`` check passes
  against the rows of ``lane-signoff-17`` and ``top-record-17``.
- The top's control draw left the magnitude unpacker's ``out_valid``
  loaded with 1 in lane 5 alive. It is listed in the specification and was
  not looked into.
