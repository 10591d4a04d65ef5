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
- The top's last ECO round also takes RVT cells to LVT on paths within
  5 ps of a setup miss while hold through each keeps 5 ps
  (``flow/lib/setup_swaps.tcl``, ``8ad59a0``). Without it the hold pin
  buffer on the skid stage's read pointer left -2.1 ps of setup from
  ``coef_ready``.

Commit and runs
---------------

Release 1.2 is tagged ``v1.2`` on the commit that adds its records, which
changes only documents and records from ``e8b2cb4``, the commit built.
``release-7`` is one ``make signoff`` in a fresh clone of ``e8b2cb4`` from an
empty build folder: both levels sign off (kano_lane 29 passed, kano_ed 30
passed), and the views check, every own check, both floorplan checks and the
256x64 check pass, in 255 minutes. ``signoff run --release`` at
``e8b2cb4`` on that build passes at both levels. Every figure equals those
of the working build of ``8ad59a0``, the lane ``lane-route-12`` and the top
``top-route-12``, whose records are below (run record of release 1.2). The
commits before ``8ad59a0`` since ``v1.1`` change the floorplan scripts, the
pin order of the top, the locked limits, the pending list and documents.

================================= ============================================
run                               result
================================= ============================================
``lane-record-12``                ``signoff run signoff/kano_lane.toml
                                  --record``: SIGNOFF PASS, 28 passed, setup
                                  +18.46 ps, hold +3.42 ps SS and +7.39 ps FF
``top-record-12``                 ``signoff run signoff/kano_ed.toml
                                  --record``: SIGNOFF PASS, 29 passed, setup
                                  +8.50 ps, hold +2.81 ps FF and +30.63 ps SS
``own-checks-12``                 SLVT, scan shift, four-state reset and flat
                                  timing pass; both floorplan checks and the
                                  256x64 check pass
``views-12``                      ``make views`` and ``make views-check``:
                                  16 of 16 within 1 ps
``release-12-lane``,              ``signoff run --release`` at ``8ad59a0``:
``release-12-top``                SIGNOFF PASS, lane 29 and top 30 passed
``release-7``                     ``make signoff`` in a fresh clone of
                                  ``e8b2cb4``: every step passes, lane 29 and
                                  top 30 passed, 255 minutes
``release-7-lane-release``,       ``signoff run --release`` at ``e8b2cb4`` on
``release-7-top-release``         the ``release-7`` build: SIGNOFF PASS, lane
                                  29 and top 30 passed
================================= ============================================

Open
----

- The margins are thin and rest on the ECO stages: lane setup +18.5 ps
  (-10.58 ps after routing), lane hold +3.4 ps at SS, top setup +8.5 ps and
  hold +2.8 ps at FF on ``coef_ready`` into the skid stage. The lane's
  refill select register and design review K1 stay the next steps.
- Every other open item of release 1.1 stands (README).
