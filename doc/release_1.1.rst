Release 1.1
===========

Release 1.1 changes the lane so that the bitplane-count decoder resolves every
legal codeword, up to 30 bits, in one cycle, and so that each packet's
bitstream readers start early enough for a packet to cost its header beat.
The top's RTL, the SRAMs, the outlines, the pins and the integration views'
form are those of release 1.0. The integration notes describe the block, and
these notes say what changed, from which commit it was built, and what stays
open.

What changed
------------

- The count decoder detects the first zero in 32 bits, so a codeword of 18 to
  30 bits no longer takes a second cycle. A two-word landing queue lets three
  words be in flight, so a run of 30-bit codewords decodes at one a cycle.
- Each bitstream reader takes the next packet's sub-packet as soon as it has
  started the current one and fetches the first words (two for the count and
  data readers, one for the significance and sign readers) into an early
  buffer, which becomes its window at the packet's header.
- A rejected configuration unit is followed by the next unit in the model, as
  in the RTL, and the ``config`` run shows it.
- The ``geometry`` case was regenerated with 80 codewords of 18 to 30 bits in
  every column after the first line. The release 1.0 RTL decodes it at 21.03
  coefficients per cycle, and release 1.1 at 23.57 (bar 22.65).
- Two unit testbenches (count decoder, bitstream reader) hold the readers to
  their cycle counts, and the ``packets`` case was made harder for three
  mutants of the new logic.

Commit and runs
---------------

The tag ``v1.1`` stands on the last commit of these records. The layouts
come from ``make signoff`` in a fresh clone of ``9063363`` (``release-4``),
which built both levels and was stopped in the top's sign-off after a run of
the same database missed hold at FF by 0.9 ps on a merger scan hop. A last
hold round (``c159e9b``) then ran on that build, and the sign-off runs, the
views and the own checks ran on it from a clone of ``70253ef``. The commits
after ``9063363`` change the ``packets`` case, the unit testbenches, CI,
``runs/signoff.csv``, the top's hold rounds and documents. Of these, the
layout reads only the hold rounds.

============================= ================================================
run                           what it is
============================= ================================================
``release-4``                 ``make signoff`` from a fresh clone of
                              ``9063363``: both levels to GDS with the first
                              hold round, stopped in the top's sign-off
``release-4-lane-release``    ``signoff run signoff/kano_lane.toml --release``
                              at ``388a2de``
``release-4-top-record``      ``signoff run signoff/kano_ed.toml --record`` at
                              ``c159e9b``, after the last hold round
``release-4-top-release``     ``signoff run signoff/kano_ed.toml --release``
                              at ``70253ef``
``release-4-views``,          ``make views``, ``make views-check``, the own
``release-4-own``             checks, the floorplan checks and the 256x64
                              check at ``70253ef``
============================= ================================================

The stage minutes and the verdicts are in the run record of release 1.1 in
``runs/``. A ``make signoff`` from a clean clone of ``v1.1``, which would do
all of this in one invocation, has not been run.

What is signed off
------------------

============= ================================ ==========================
level         ``signoff run`` (plain)          ``signoff run --release``
============= ================================ ==========================
``kano_lane`` SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
``kano_ed``   SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
              (``--record``)
============= ================================ ==========================

``lock`` and ``record`` pass in the release runs, which ran with the
locked limits and testbench beside the clone. The views check gives 16 of
16 within 1 ps. The own checks pass except the four-state reset simulation
of the final netlists: flat timing (worst setup +0.4 ps, worst hold
+5.1 ps), scan shift through 29 chains and 37,339 flops, the SLVT share
(0%), the floorplan checks of both levels with their pin orders, and the
256x64 check on the synthesized and final netlists of both levels. The
lane's floorplan check lists its starting utilization as a miss.

=================================== ===================== =====================
figure                              release 1.0           release 1.1
=================================== ===================== =====================
lane setup at SS                    +28.1 ps              +2.2 ps
lane hold at SS and FF              +7.0 and +6.6 ps      +6.6 and +7.2 ps
top setup at SS                     +3.2 ps               +0.4 ps
top hold at FF and SS               +3.4 and +26.7 ps     +5.1 and +29.9 ps
static drop, VDD (lane + top)       1.95%                 1.97% (at most 2.5%)
static drop, VSS (lane + top)       1.81%                 1.83% (at most 2.5%)
throughput, workload                23.42                 23.74 (at least 22.65)
throughput, full geometry           23.02 (old case)      23.57, and 21.03 for
                                                          the release 1.0 RTL
top power                           222.1 mW              227.7 mW
routing and DRC                     0, 0                  0 violations, 0 judged
                                                          DRC markers, LVS passes
=================================== ===================== =====================

The four-state reset simulation of the final netlists sees ``coef_valid``
unknown after an rx reset alone during traffic (1,645 of 6,081 samples),
which release 1.0's netlists did not. The RTL passes it. Bit 3 of lane 0's
``u_writer.packet_count`` has no reset, and its synthesized next state at a
column header, ``(q | c) & !(q & s)``, is 0 in two states but stays unknown
in four, so the silicon is not affected as far as the trace shows. It reaches
``coef_valid`` through the descriptor queue and the sequencer's
``stage_last``. A reset of ``packet_count`` would settle it and needs a new
build. It stands as ``reset_sim_netlist`` in ``signoff/pending``.

What stays listed
-----------------

- The four-state reset simulation of the final netlists misses
  (``reset_sim_netlist``), as described above.
- A legal column over 2 KiB is not decoded (design review P2,
  ``oversize_column``).
- The lane starts at 56.2% utilization in the outline frozen with the RTL,
  against the 52% target (design review N7, ``lane_start_utilization``).
- Margins are thin. The lane's setup fell from +28.1 ps to +2.2 ps on the
  count decoder's refill shift, and the top's from +3.2 ps to +0.4 ps on the
  skid stage's read pointer copies to ``coef_data`` (design review K1, not
  built). A rebuild that moves cells can tip them.
- A packet after a packet of one four-group band can wait up to two cycles,
  and a column's first packet up to five, while the pipeline runs.
- A malformed codeword cut at the end of its sub-packet wraps the count
  reader's fill level, inside a column that is undefined anyway (N10).
- Design review items K1, V1, G6, E2 and E5 are not built.
- The SRAMs have a typical view only, their slow and fast timing is an
  estimate, and the slow and fast SPEF are one extraction.
- The kit's clock gate Liberty leaves registers untimed in shift mode in
  OpenSTA. The views check and the chip's shift timing need the run-time
  copy without the ``when`` condition (``make views-kit``).
- The coefficient bus pins follow bit order within each lane's slice, and
  the slices follow the lanes' rows.
- The ECO's clock nets lose their per-segment rule marks, and its retry after
  DRT-1231 has never run.
- A ``make signoff`` from a clean clone of ``v1.1`` in one invocation has not
  been run.

How to rebuild
--------------

.. code-block:: sh

   git clone REPOSITORY kano-ed && cd kano-ed && git checkout v1.1
   mkdir -p /var/cache/kano-ed/build && ln -s /var/cache/kano-ed/build build
   make signoff                    # both levels, sign-off, views, own checks
   signoff run signoff/kano_lane.toml --release --out build/release-lane
   signoff run signoff/kano_ed.toml --release --out build/release-top

``make signoff`` takes its thread counts from the Makefile (8 threads, 14 in
the top's detailed routing) and needs about 3 hours 50 minutes (the steps of ``release-4`` and the last hold round) on a 15-core machine
with 48 GB.
