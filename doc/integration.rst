Integration notes
=================

Kano-ED is delivered as one hard macro, ``kano_ed``, which contains six
hardened ``kano_lane`` partitions. The chip places it, supplies it on its M9
straps, brings ``core_clk`` and ``rx_clk`` to its pins and times it from the
views below. These notes hand over ``release-8``, the build of the padding
bound: ``make signoff`` from a clean clone of ``51b4037``, resumed at
``afdfde4`` from the top's routed database after its first ECO round
stopped. Every figure here comes from that build, its sign-off runs
``lane-signoff-18`` and ``top-signoff-18``, and its views check, unless a
line names another run.

Outline and layers
------------------

=============== ====================== ================= =========================================
block           die (um)               placed as         layers
=============== ====================== ================= =========================================
``kano_ed``     428.33 x 268.92        R0 (any)          signals M1 to M7, supply M8 and M9,
                                                         pins M4 (west, east), M5 (north), M9
                                                         (supply)
``kano_lane``   120.96 x 116.64        R0 and MX inside  signals M1 to M6, supply M1 to M6,
                                       the top           pins M5 (north, south), M6 (supply)
=============== ====================== ================= =========================================

.. image:: images/kano_ed.png
   :alt: kano_ed routed: six lanes in blue, the west region green, the east region yellow, channel repeaters cyan, channel entries magenta

.. image:: images/kano_lane.png
   :alt: kano_lane routed: the four 128x64 banks on the west edge, the 256x128 count store on the east

The top's core is inset 1.08 um from the die. The lanes stand in two rows of
three, the north row R0 and the south row MX, with 12.00 um between lanes in
a row and 11.88 um in the spine and the outer channels. The west region
(ingress, FIFO, parser, dispatcher) and the east region (merger, skid stage)
sit at the die's west and east edges. The LEF obstructs M1 to M9 over the
whole die, so the chip routes nothing across the block.

Pin order files
---------------

``constraints/kano_ed.pins`` and ``constraints/kano_lane.pins`` give every
signal pin with its edge, layer, offset along the edge, width and depth. The
flow places the pins from these files, and the floorplan check fails any
layout whose pins differ from them (``make top-check-floorplan``,
``make lane-check-floorplan``).

=============== ======= ====== ============================================================
block           edge    layer  pins
=============== ======= ====== ============================================================
``kano_ed``     west    M4     ingress, resets, ``rx_clk``, scan and test ports, status,
                               0.192 um pitch, centred on the edge
``kano_ed``     east    M4     the coefficient bus, one slice a lane on the half of the
                               edge that the lane's row faces, ``coef_valid`` and
                               ``coef_ready`` between the halves, 0.192 um pitch
``kano_ed``     north   M5     ``core_clk`` at x = 214.14 um, above the clock trunk
``kano_lane``   south   M5     input beat, ``core_clk``, credit, reset, scan and test,
                               0.144 um pitch
``kano_lane``   north   M5     output beat, 0.144 um pitch
=============== ======= ====== ============================================================

Supply
------

The block has one supply, VDD at 0.7 V, with VSS. Its pins are the M9
straps, 1.6 um wide in VSS and VDD pairs every 10.8 um, plus narrow pairs at
the west region's inner edge, in two lane channels and at the east region's
inner edge. Each strap runs the core's full height. M8 straps tie the M9
straps together over the lanes only, and via stacks reach the lanes' M6
pins and the standard cell rails.

The static drop figures come from ``lane-signoff-18`` and ``top-signoff-18``,
which take every M9 strap as fed over its whole length, the sign-off
command's model for a block with supply pins. A chip
grid that feeds the straps at fewer points adds its own drop to them.

======= ======================== ======================== ===================
rail    lane                     top                      sum (limit 2.5%)
======= ======================== ======================== ===================
VDD     0.36%                    1.42%                    1.78%
VSS     0.35%                    1.35%                    1.70%
======= ======================== ======================== ===================

The specification shares the customer's 2.5% per rail between the lane
(0.5%) and the top (2.0%). The top's worst drop on both rails lies at the
lanes' supply pins.

Clocks
------

================ ============ ===================================================
port             period       entry
================ ============ ===================================================
``core_clk``     943 ps       middle of the north edge, M5
``rx_clk``       1280 ps      west edge, M4, asynchronous to ``core_clk``
================ ============ ===================================================

``core_clk`` may stop between edges at any time. The block resumes where it
stopped, the FIFO keeps every accepted beat, and ``tready`` falls when the
FIFO is full.

The block's clock trees start at the pins. The arrivals below run from the
clock edge at the driving cell's input (a BUFx2, as in the SDC) to the
register clock pins, late at SS and early at FF, as ``make views-check``
reads them on the views of ``release-8``. A lane's
flip-flops see the arrival at its clock pin plus its own tree, 352.4 ps at SS
and 186.1 ps at FF on average.

============ ======================== ===== ================ ================ ==========
clock        sinks                    count SS (ps)          FF (ps)          spread SS
============ ======================== ===== ================ ================ ==========
core_clk     the top's flip-flops     6,040 515.6 to 598.9   281.6 to 348.3   83.3 ps
core_clk     lane clock pins          6     290.3 to 323.3   168.5 to 196.5   33.0 ps
rx_clk       the top's flip-flops     1,327 203.7 to 232.4   100.3 to 119.1   28.7 ps
============ ======================== ===== ================ ================ ==========

The mean arrival at the top's ``core_clk`` flip-flops is 556.1 ps at SS and
308.4 ps at FF, and the lanes' flip-flops follow on average at 662.6 ps and
371.4 ps. The port budgets count from these means, so the chip's clock to
the block's neighbours should arrive near them.

Resets
------

Both resets assert asynchronously and are released inside on their own
clock through two-stage synchronizers, so they need no timing relation to
the clocks. Each must stay asserted until its clock has given two rising
edges, because the flip-flops behind the synchronizers take the reset on
clock edges. A receive clock that comes up after reset therefore needs
``rx_rst_n`` held low until ``rx_clk`` has given two rising edges, or the
FIFO's write side stays unreset. Either reset may be asserted alone at any
time, and they need no sequencing between them.

================= ==============================================================
reset             effect
================= ==============================================================
``rx_rst_n``      Resets the ingress register, both sides of the FIFO and the
                  parser's packet state. ``tready`` falls at once and rises on
                  the fourth to sixth ``rx_clk`` edge after the release
                  (eighth at the latest). The
                  parser aborts a column that is being received. The core
                  keeps its configuration, lanes and output.
``core_rst_n``    Resets the core domain and the lanes. ``coef_valid`` falls
                  before the next ``core_clk`` edge. The FIFO keeps its
                  contents. Every slot is disabled, so the sender must send
                  the configuration of each enabled slot again.
================= ==============================================================

Ingress order and column size
-----------------------------

The throughput of 24 Gcoeff/s holds when each slot's precinct line arrives as
one run of its columns, with runs of different slots interleaved only between
lines and taken in ascending slot order, and while a column takes at most
1,600 bytes on the wire, headers and padding included. The gateway's
depacketizer must send units in this order. Other orders decode correctly
but can stall the dispatch bus, as the specification's throughput section
shows.

A change of a slot's enable or column count affects that slot alone. Its
predicted columns come out as flagged zeros until its next slice start, so
the depacketizer should send a geometry change together with a slice start
of the slot. The other slots keep decoding.

The bodies of one column may hold at most 256 words of 8 bytes (2 KiB). A longer
column is aborted and sent as zeros, with ``stat_flags`` bit 2
(``column_aborted``) set (see Known limits).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, which the
stand-alone SDC names as a reference pin for each port.

===================== ============ ========================================
ports                 clock        budget outside the block
===================== ============ ========================================
``rx_axis_*`` in      ``rx_clk``   576 ps input delay
``rx_axis_tready``    ``rx_clk``   576 ps output delay
``coef_*`` out        ``core_clk`` 613 ps output delay
``coef_ready``        ``core_clk`` 613 ps input delay
``stat_flags`` out    ``core_clk`` 472 ps output delay
``stat_clear``        ``core_clk`` 472 ps input delay
``scan_in``,          either       189 ps
``scan_out``
``rx_rst_n``,         none         943 ps maximum delay to the reset
``core_rst_n``                     synchronizers
===================== ============ ========================================

Inputs are driven by a BUFx2 and outputs see 5 fF in the block's timing.

Scan
----

=============== ====== =====================================================
port            width  function
=============== ====== =====================================================
``scan_en``     1      shift when high, also the clock gates' test enable
``test_mode``   1      forces every reset synchronizer released
``scan_in``     29     chain inputs
``scan_out``    29     chain outputs
=============== ====== =====================================================

Both are low in function. In shift both are high and both clocks run at
100 MHz (10 ns). Chains never mix clocks, and ``SDFHx1`` has only an
inverting output, so a chain may invert.

``scan_en`` may change only while both clocks are stopped, because sign-off
holds it constant in each mode and the top's flow leaves its setup untimed.
It must then be stable 2,106 ps before the next ``core_clk`` edge at the pin
and 911 ps before the next ``rx_clk`` edge, at SS, as ``make
top-scan-settle`` reads them on the final top of ``release-8``. The
``core_clk`` figure is set by the merger's scan flip-flops at the end of the
``scan_en`` network, which the flow does not repair for setup.

=============== ========== ======= ============================================
chains          clock      count   flip-flops each
=============== ========== ======= ============================================
0 to 23         core_clk   24      1,322, four through each lane ``l``
                                   (chains ``4l`` to ``4l+3``)
24 to 27        core_clk   4       1,569, 1,536, 1,419 and 1,502, the top's own
28              rx_clk     1       1,315, the top's own
=============== ========== ======= ============================================

The chains hold 39,069 flip-flops. Chains are stitched by location, so a
rebuild may change the top's own lengths.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only ECOs. Each cluster
has one ``TIELOx1_ASAP7_75t_R`` whose net holds every spare input low, and
every spare output is open. The spare flip-flops' clocks are tied low as
well, and they are on no scan chain. Spares are named
``spare_CLUSTER_KIND_N`` and fixed in place.

=============== ======== ==================================================== ===========
level           clusters where                                                per cluster
=============== ======== ==================================================== ===========
``kano_lane``   16       centres of a 4 x 4 grid over the core, moved beside  20
                         the SRAMs, every row within 25 um
``kano_ed``     12       a column of six in the west and in the east region,  15
                         every region row within 25 um
``kano_ed``     6        each crossing of a channel between lanes with the    15
                         spine or an outer channel
=============== ======== ==================================================== ===========

=========================== ===================== ==================== ===================
master                      each lane cluster     each top cluster     in all (one lane,
                                                                       top's own)
=========================== ===================== ==================== ===================
``INVx2_ASAP7_75t_R``       3                     2                    48, 36
``BUFx4f_ASAP7_75t_R``      3                     2                    48, 36
``NAND2x1_ASAP7_75t_R``     3                     2                    48, 36
``NOR2x1_ASAP7_75t_R``      3                     2                    48, 36
``AOI21x1_ASAP7_75t_R``     1                     1                    16, 18
``OAI21x1_ASAP7_75t_R``     1                     1                    16, 18
``AOI22x1_ASAP7_75t_R``     1                     1                    16, 18
``OAI22x1_ASAP7_75t_R``     1                     1                    16, 18
``XOR2x2_ASAP7_75t_R``      1                     1                    16, 18
``SDFHx1_ASAP7_75t_L``      3                     2                    48, 36
``TIELOx1_ASAP7_75t_R``     1                     1                    16, 18
=========================== ===================== ==================== ===================

The six lanes hold 2,016 spare cells and the top 288 of its own. The flow
writes each level's list, with every cell's place, to ``spares.txt`` in its
results folder. On the final top of ``release-8`` the crossing clusters'
centres lie 129.7 to 137.1 um from the centre of the top's nearest
flip-flop, spare flip-flops left out, so using one of their flip-flops
needs a long clock wire, while every other cluster has a flip-flop within
26.2 um.

Views
-----

``make views`` writes the views of both levels into ``build/views/kano_ed``
and ``build/views/kano_lane`` from the final database of each level, after
``make signoff`` or the layout targets. ``make views-check`` then reads each
level's views in a fresh OpenSTA session for every mode at the slow and fast
corners, and compares worst setup and hold with the sign-off run (within
1 ps).

================================ ==========================================================
file                             content
================================ ==========================================================
``NAME.gds``                     layout, the top's with the lanes and SRAMs merged
``NAME.lef``                     abstract with pins, obstructions and supply pins
``NAME_slow.lib``,               timing model at SS, TT and FF, each written in a session
``NAME_typical.lib``,            with that corner alone, from an SDC without drivers, loads,
``NAME_fast.lib``                uncertainty or derates
``NAME.v``                       final netlist, with fill and tap cells
``NAME_slow.spef``,              parasitics of the final layout
``NAME_fast.spef``
``NAME.MODE.CORNER.sdc``         stand-alone SDC of each mode (``func``, ``shift``) for the
                                 slow and the fast corner, with port delays and reference
                                 pins resolved
``NAME.pins``                    the pin order file
================================ ==========================================================

The kit has one set of extraction rules, so the slow and the fast SPEF are
the same extraction, and the corners differ only in their Liberty. The
stand-alone SDC differs between corners only in its reference pins, because
the register nearest the mean clock arrival is not the same at both.

``scripts/make_platform.sh`` copies the kit's ASAP7 platform into
``build/platform`` and only removes the withdrawn 256x64 SRAM's LEF, Liberty
and Verilog. ``scripts/check_no_256x64.sh`` fails on any netlist that
instantiates it, and ``make signoff`` runs it on the synthesized and final
netlists of both levels.

Known limits
------------

- A legal column over 2 KiB is not decoded. The parser aborts it at the
  256-word limit, the lane sends zeros, and the slot's next lines of that
  column are stale zeros until its next slice start (design review P2,
  ``oversize_column`` in ``signoff/pending``).
- The full geometry with eight packets a column and 80 codewords of 18 to
  30 bits in every column reaches 23.61 coefficients per cycle against 22.65.
  A packet that follows a packet of one four-group band can wait up to two
  cycles for its readers, and the first packet of a column up to five for
  its previous-line counts.
- The SRAMs have a typical view only. Their timing at the slow and fast
  corners uses that view with a 10% derate and is an estimate.
- The kit's Liberty gives its clock gates' CLK to GCLK arc a ``when``
  condition. With the test enable held high, as in shift, OpenSTA passes no
  clock edge through the gate and leaves the registers behind it untimed.
  ``make views-check`` reads a copy of the sequential Liberty without that
  condition (``make views-kit``), and the chip's own timing of the shift mode
  needs the same.
- Setup and hold margins are thin: top setup +11.46 ps and hold +5.08 ps in
  ``top-signoff-18``, lane setup +17.07 ps and hold +7.14 ps at FF in
  ``lane-signoff-18``. Flat timing across the lanes, on the final netlists
  and SPEF of both levels, reads setup +11.5 ps and hold +5.1 ps
  (``make own-checks`` in ``release-8``).
- The four-state reset simulation of the final netlists passes. The release
  1.2 RTL stalls lane 0 in that run after power-up on an unset truncation
  that the logic masks and the netlists do not show. The sequencer now
  resets it, and the current RTL puts out the netlists' beats in every phase
  (specification, RTL freeze).
