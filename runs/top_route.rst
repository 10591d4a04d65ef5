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
VDD stacks are complete. The cause is not confirmed. In lane 3 a VSS strap
of the lane grid's M8 lies at 110.78 to 112.38 um, 0.56 um from the VDD pin at
109.93 to 110.22 um below it, so the M8 landing of each VDD stack there would
sit within the wide-metal spacing of that strap. Placing the M8 straps from
the lane's own M6 pins, in both orientations, is the next change to try.
