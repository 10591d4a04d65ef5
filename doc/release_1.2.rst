Release 1.2
===========

Release 1.2 places the release 1.1 RTL in a lane outline derived from it at
52% starting utilization, and the top floorplan around the taller lanes. The
RTL, the constraints, the SRAMs, the ECO stages and the integration views'
form are those of release 1.1. The integration notes describe the block, and
these notes say what changed, from which commit it was built, and what stays
open.

What changed
------------

- The lane's outline is derived from the release 1.1 netlist at 52%: a core
  of 118.80 x 111.78 um (414 rows, 275 steps of 0.432 um) and a die of
  120.96 x 113.94 um, 13,782.2 um2. Release 1.1 kept the 120.96 x 105.30 um
  outline of release 1.0 and started at 56.3%, which was listed as a miss
  (``lane_start_utilization``). The row is gone from ``signoff/pending``.
- The lane keeps its width and grows in height (``CORE_ASPECT_RATIO`` 0.94),
  so the top's spine and every lane pin offset stay as they were.
- The top is 426.17 x 263.52 um (112,304.3 um2, release 1.1: 428.76 x
  246.24 um). The west and east regions are sized from their own cells at
  40%, 20.74 and 18.58 um wide.
- The top's M9 pattern and its narrow rail end pairs keep their distances
  from the lanes' edges, where they stood a fixed distance into the core
  before. No rail end fill is needed, and the longest region rail end is
  2.67 um (limit 3.2 um).
- The top's west and east pins moved 8.64 um north with the die, and
  ``core_clk`` 1.296 um west with the lane rows.
- ``make lane-timing`` reports a lane database's timing at SS, and both
  timing reports now list the worst path out of each lane to the merger and
  from ``coef_ready``.
- The floorplan was reviewed before the first full run (design review,
  release 1.2 floorplan, R1 to R7).
