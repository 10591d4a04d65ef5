Top placement and the reset and read pointer fanout
===================================================

The first placement of the top against the lane's views from its clock tree
stage (run ``top-place-1``, ``make top-place TOP_LANE_VIEWS=build/kano_lane/early_views``)
missed setup at the slow corner by 244 ps with ideal clocks. The report comes
from ``make top-timing REPORT_STAGE=3_place``:

.. code-block:: text

   wns max -243.69
   tns max -53547.88
   u_merger.g_buffer[5].u_buffer.write_select[5]$_SDFFE_PN0P_/D  886.66 1130.35 -243.69 (VIOLATED)
   u_skid_stage.g_slice[5].g_used.g_entry[0].u_entry_gate.u_icg/ENA  837.45 1015.85 -178.40 (VIOLATED)
   coef_data[336] (output)                302.00  471.97 -169.97 (VIOLATED)

Two causes account for every failing path.

- The merger and the skid stage took ``core_reset_n`` from the core reset
  synchronizer in the west region. The net crossed the whole spine through
  four repeaters (about 370 ps) before its buffer tree in the east region
  reached the merger's synchronous resets and the skid entries' clock gate
  enables. Synthesis had also merged the six registered lane reset copies into
  one flip-flop, which drove all six lanes.
- ``coef_data`` came from the two skid entries through one read pointer that
  drove 402 multiplexer selects along the east edge (168 ps of buffering
  before the multiplexer).

The fix is in the RTL. Each lane and the merger take the core reset from a
register of their own, kept apart in synthesis by a keep attribute, and the
merger's register is fenced into the east region. This is the same one-cycle
lag that the lanes had already, so the merger enters and leaves reset on the
same edges as the lanes' pins. Each slice of the bus has its own copy of the
read pointer. The bench passed unchanged (16 of 16, 23.42 and 23.02
coefficients per cycle).

The channels, the lane rows and the region fences came out as designed
(die 428.33 x 246.78 um, west region 22.03 um wide, east 19.44 um). Placement
resizing inserted 1,484 buffers for 507 slew violations, and utilization of
the rows outside the lanes reached 78%. Hold was not judged at this stage.
