Top routing
===========

Run ``top-route-1`` continues ``top-cts-3`` through global and detailed
routing, against the routed lane's views (8 threads). Global routing ended
without overflow (459,226 um of wire, M2 at 31% and M7 at 2% of its
resources) after 24 minutes, most of them in timing repair:

.. code-block:: text

   final |  12 |  611 |  51 |  12 |  55 | +0.0% | -201.579 | -272.4 | -798.8 |  61 | scan_out[25]
   final |   0 |  955 |   0 | +0.1% | -50.931 | -741.503 | u_skid_stage.g_slice[0].g_used.quarter_read_pointer[3]$_SDFFE_PN0P_/D

The worst setup path runs from the last flip-flop of top chain 25, a merger
register in the east region, to ``scan_out[25]`` on the west edge, 400 um
away, through the spine crossing buffers. Its launch clock arrives at 967 ps
at SS against a mean of 695 ps at the port registers. The east region's
registers are the latest of the tree, which also costs the coefficient bus
22 ps. The worst hold path is ``coef_ready`` to the read pointer copies.
Three changes follow from this and are not made yet:

- Stitch each top chain so that it ends in the west region, beside the scan
  ports.
- Give the east region a branch of the clock entry of its own, balanced to
  the mean, as the lanes have.
- Take ``coef_ready`` into an output register stage if the window stays
  closed after that.

Detailed routing was slow to converge: 12,813 violations after the first
pass (40 minutes) and 8,236 at half of the second. It had not finished when
the session ended, so the top has no GDS and no sign-off run beyond the early
one.

The early sign-off of the placed top (run ``top-early-1``, ``signoff run
signoff/kano_ed.toml --early build/kano_ed/placed.odb``) passed lock, taps,
sdc, constrained and exceptions. The floorplan check of the same database
(``make top-check-floorplan``) passed pin sides, lane rows and orientation,
the clock pin, halos, seven channels of 11.88 to 12.00 um, the scan chains and
the layer limit, and failed on the grid:

.. code-block:: text

   FAIL  supply  straps on M1 M2 M5 M6 M8 M9, pins on M9 (target M8 M9), no via to M6 for g_lane\[3\].u_lane VDD, g_lane\[4\].u_lane VDD, g_lane\[5\].u_lane VDD

Counting the vias over lane 3 (MX) finds 110 M8 to M9 arrays on VDD and no
M6 to M7 via, against 110 complete stacks on VSS. Over lane 0 (R0) 99 of 110
VDD stacks are complete.

The cause is the lane grid's M8 straps. The lane's M6 supply pins come in
VDD and VSS pairs 0.1 um apart (VSS at 1.449 um and VDD at 1.833 um from the
lane's lower edge, then every 5.4 um), and the M8 straps were placed at a
fixed offset that put them over the pairs. An M8 strap of one net over a pair
blocks the via stacks to the other net's pin. Running ``flow/kano_ed/pdn.tcl``
on the top's tap cell database (``2_3_floorplan_tapcell.odb``) and counting
the M6 to M7 vias over lane 0 (R0) and lane 3 (MX):

================================ ============ ============ ============
grid                             lane 0 VDD   lane 0 VSS   lane 3 VDD
================================ ============ ============ ============
M8 at the fixed offset           99           110          0
no M8 over the lanes             211          220          211
M8 in the gaps between the pairs 209          220          209
================================ ============ ============ ============

``pdn.tcl`` now centres each M8 strap in a gap between two pairs, from the
lane's own pins and its orientation (in a macro grid the offset is the first
strap's centre line from the lane's lower edge). Lane 3 has 220 VSS stacks
with it too. The routed top of ``top-route-1`` still has the old grid, so the
fix takes effect at its next build from the floorplan.
