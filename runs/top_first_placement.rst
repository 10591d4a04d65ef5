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

The second placement (run ``top-place-2``) missed setup by 75 ps, on the
coefficient bus alone: each slice's pointer copy still drove 67 multiplexers
through three levels of BUFx2. The third (run ``top-place-3``) gives each
quarter slice its own copy.

.. code-block:: text

   wns max -47.73
   tns max -980.77
   u_skid_stage.g_slice[5].g_used.quarter_read_pointer[1]$_SDFFE_PN0P_/D  892.29  940.02  -47.73 (VIOLATED)
   coef_data[353] (output)               302.00  329.49  -27.49 (VIOLATED)

========================= ============ ============ ============
figure (SS, ideal clocks)  top-place-1  top-place-2  top-place-3
========================= ============ ============ ============
setup WNS                 -243.7 ps    -74.6 ps     -47.7 ps
setup TNS                 -53.5 ns     -8.7 ns      -0.98 ns
worst path                merger reset coef_data    coef_ready to pointer copies
========================= ============ ============ ============

The figures are from placement, before any timing repair, against lane views
written from the lane's clock tree stage, so they are estimates. The worst
paths left start at ``coef_ready`` (613 ps input budget) and end at the 24
pointer copies, or start at the copies and end at ``coef_data`` (613 ps output
budget). Both sides of the skid stage are now within 48 ps, and timing repair
after the clock tree is left to take them up.
