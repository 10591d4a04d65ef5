Release 1.0
===========

Release 1.0 hands Kano-ED to chip integration as one hard macro,
``kano_ed``, with six hardened ``kano_lane`` partitions inside. The
integration notes describe the block, its pins, supply, clocks, resets, scan
and views; these notes say what was built, from which commit, and what stays
open.

Commit and runs
---------------

The tag ``v1.0`` stands on the commit that adds these notes. The release
was built from commit ``08f7e6b``; the commits after it change only the README, these notes,
the integration notes and the run records, none of which the build reads
(``git diff --stat 08f7e6b v1.0`` lists only ``README.md``, ``doc/`` and
``runs/``).

============================= ================================================
run                           what it is
============================= ================================================
``release-3``                 ``make signoff`` from a fresh clone of
                              ``08f7e6b`` with an empty build folder: both
                              levels from RTL to GDS, their sign-off, the
                              views and their check, and the own checks
                              (4 hours 30 minutes)
``release-3-lane-release``    ``signoff run signoff/kano_lane.toml --release``
                              on the build of ``release-3``
``release-3-top-release``     ``signoff run signoff/kano_ed.toml --release``
                              on the build of ``release-3``
============================= ================================================

The stage minutes, the views check and the verdicts are in the run record of
release 1.0 in ``runs/``.

What is signed off
------------------

============= ================================ ==========================
level         ``make signoff`` (``release-3``) ``signoff run --release``
============= ================================ ==========================
``kano_lane`` SIGNOFF PASS, 28 passed          SIGNOFF PASS, 28 passed
``kano_ed``   SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
============= ================================ ==========================

``lock`` is not applicable in these runs, because the clone they ran in has
no locked limits beside it; ``signoff lock`` passes on the same commit in
CI. The own checks of ``make signoff`` pass: flat timing (worst setup +3.2 ps, worst hold +0.1 ps), scan shift
through 29 chains and 33,997 flops, the four-state reset check, the SLVT
share (0%), the floorplan checks of both levels with their pin orders, and
the 256x64 check on the synthesized and final netlists of both levels.

=================================== ==========================================
figure                              release 1.0
=================================== ==========================================
lane setup at SS, hold at SS and FF +28.1 ps, +7.0 ps and +6.6 ps
top setup at SS                     +3.2 ps
top hold at FF and SS               +3.4 ps and +26.7 ps
static drop, VDD (lane + top)       0.37% + 1.58% = 1.95% (at most 2.5%)
static drop, VSS (lane + top)       0.39% + 1.42% = 1.81% (at most 2.5%)
throughput                          23.42 coefficients per cycle (workload),
                                    23.02 (full geometry), at least 22.65
top power                           222.1 mW
routing and DRC                     0 violations, 0 judged DRC markers, LVS
                                    passes at both levels
=================================== ==========================================

What stays listed
-----------------

- A legal column over 2 KiB is not decoded (design review P2). It is the one
  row of ``signoff/pending`` and the bench's listed known miss; the release
  bars do not count the project's own rows.
- The margins are thin: top setup +3.2 ps at SS and hold +3.4 ps at FF in sign-off, and flat hold +0.1 ps at FF across the lanes. A rebuild that moves cells can tip them,
  and the next change to the top reads its worst paths again at each stage.
- Design review items not built: K1 (an output register after the skid
  stage's multiplexer; the ECO's useful skew closes the path instead), V1 and
  S1 (the throughput margin at six lanes: 23.02 coefficients per cycle on the
  full geometry against 22.65), G6 (M7 tracks beside the strap pads; the
  routing check of the release run finds nothing), E2 and E5 (grid spans and
  single V5 cuts, inside the top's drop share in the release run).
- The SRAMs have a typical view only; their slow and fast timing uses it
  with a 10% derate and is an estimate.
- The kit's clock gate Liberty leaves registers behind a gate untimed in
  OpenSTA with the test enable high; the views check and the chip's shift
  timing need the run-time copy without the ``when`` condition
  (``make views-kit``).
- The slow and the fast SPEF are the same extraction: the kit has one set of
  extraction rules.
- The coefficient bus pins follow bit order within each lane's 64-bit slice,
  and the slices stand in the order of the lanes' rows, not in one rising
  order of ``coef_data``; the pin order file gives the order that was built.

Views
-----

``make views`` writes, for each level, the GDS, LEF, Liberty at slow,
typical and fast, the final netlist, SPEF, the stand-alone SDC of each mode
and corner, and the pin order file into ``build/views/kano_lane`` and
``build/views/kano_ed``. The integration notes list each file and what it is
for.

How to rebuild
--------------

.. code-block:: sh

   git clone REPOSITORY kano-ed && cd kano-ed && git checkout v1.0
   mkdir -p /var/cache/kano-ed/build && ln -s /var/cache/kano-ed/build build
   make signoff                    # both levels, sign-off, views, own checks
   signoff run signoff/kano_lane.toml --release --out build/release-lane
   signoff run signoff/kano_ed.toml --release --out build/release-top

``make signoff`` takes its thread counts from the Makefile (8 threads, 14 in
the top's detailed routing) and needs about 4 hours 30 minutes on a 15-core machine
with 48 GB.
