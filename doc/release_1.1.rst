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
- The buffer writer resets its fill position, so that the four-state reset
  simulation of the final netlists passes (``f917f56``).
- The lane's ECO stage repairs setup by sizing on the routed parasitics
  (``b58c1d7``), and the top's ECO chain ends with a round that repairs slew
  alone (``2234ad6``).

Commit and runs
---------------

``release-6`` is one ``make signoff`` of ``81c94c4`` in a fresh clone, from
an empty build folder and with the locked files beside it. It ran to the end
in 192 minutes with every step passing, gave every figure of ``release-5``,
and ``signoff run --release`` on its build at ``81c94c4`` passed at both
levels (run record of release 1.1, run release-6). The commits after
``81c94c4`` change only documents and the runs table.

The tag ``v1.1`` stands on the last commit of these records. It stood on
``5a60ccb`` before, whose build (``release-4``) missed the four-state reset
simulation of its netlists, and was moved once ``release-5`` had been
signed off. The layouts come from ``release-5``: ``make signoff`` in a fresh
clone of ``f917f56``, with the locked limits and testbench beside it. The
lane came out of routing at -1.95 ps of setup, so that run was stopped,
``b58c1d7`` added the lane's setup ECO, and ``make signoff`` ran again in the
same clone from the lane's ECO on; the top was built anew. The top's
sign-off then failed on two slew pins, ``2234ad6`` added the slew round, and
that round ran on the build. The sign-off runs, the views and the own checks
ran on its result from a second clone. The commits after ``2234ad6`` change
``runs/signoff.csv``, ``signoff/pending`` and documents, which the layout
does not read.

============================= ================================================
run                           what it is
============================= ================================================
``release-5``                 ``make signoff`` in a fresh clone of
                              ``f917f56``, then of ``b58c1d7`` from the
                              lane's ECO on: both levels to GDS, the lane
                              signed off, the top's sign-off failing two
                              slew pins
``release-5-slew``            the top's slew round at ``2234ad6`` on that
                              build
``release-5-lane-record``,    ``signoff run signoff/kano_lane.toml --record``
``release-5-lane-release``    at ``b58c1d7`` and ``--release`` at ``306dab8``
``release-5-top-record``,     ``signoff run signoff/kano_ed.toml --record`` at
``release-5-top-release``     ``2234ad6`` and ``--release`` at ``c9ba4c8``
``release-5-views``,          ``make views``, ``make views-check``, the own
``release-5-own``             checks, the floorplan checks and the 256x64
                              check on the final build
============================= ================================================

The stage minutes and the verdicts are in the run record of release 1.1 in
``runs/``.

What is signed off
------------------

============= ================================ ==========================
level         ``signoff run --record``         ``signoff run --release``
============= ================================ ==========================
``kano_lane`` SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed
``kano_ed``   SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
============= ================================ ==========================

``lock`` and ``record`` pass in the release runs, which ran with the locked
limits and testbench beside the clone. The views check gives 16 of 16 within 1 ps. The own checks pass:
flat timing (worst setup +3.0 ps, worst hold +5.2 ps), scan shift through 29
chains and 37,339 flops, the four-state reset simulation of the RTL and the
final netlists (0 of 6,081 samples unknown), the SLVT share (0%), the
floorplan checks of both levels with their pin orders, and the 256x64 check
on the synthesized and final netlists of both levels. The lane's floorplan
check lists its starting utilization as a miss.

=================================== ===================== =====================
figure                              release 1.0           release 1.1
=================================== ===================== =====================
lane setup at SS                    +28.1 ps              +12.4 ps
lane hold at SS and FF              +7.0 and +6.6 ps      +7.0 and +5.5 ps
top setup at SS                     +3.2 ps               +3.0 ps
top hold at FF and SS               +3.4 and +26.7 ps     +5.2 and +26.9 ps
static drop, VDD (lane + top)       1.95%                 0.35 + 1.61 = 1.97% (at most 2.5%)
static drop, VSS (lane + top)       1.81%                 0.37 + 1.46 = 1.83% (at most 2.5%)
throughput, workload                23.42                 23.74 (at least 22.65)
throughput, full geometry           23.02 (old case)      23.57, and 21.03 for
                                                          the release 1.0 RTL
top power                           222.1 mW              227.1 mW
routing and DRC                     0, 0                  0 violations, 0 judged
                                                          DRC markers, LVS passes
=================================== ===================== =====================

The four-state reset simulation of ``release-4``'s netlists saw
``coef_valid`` unknown after an rx reset alone during traffic (1,645 of
6,081 samples): bit 3 of lane 0's ``u_writer.packet_count`` had no reset,
and its synthesized next state at a column header, ``(q | c) & !(q & s)``,
is 0 in two states but stays unknown in four. ``f917f56`` resets the fill
position, and ``release-5``'s netlists pass (0 of 6,081).

What stays listed
-----------------

- A legal column over 2 KiB is not decoded (design review P2,
  ``oversize_column``).
- The lane starts at 56.3% utilization in the outline frozen with the RTL,
  against the 52% target (design review N7, ``lane_start_utilization``).
- Margins are thin. The lane's setup is +12.4 ps against +28.1 ps in
  release 1.0, and rests on the ECO's sizing (routing alone left -1.95 ps);
  the count decoder's refill shift binds. The top's setup is +3.0 ps (release 1.0: +3.2 ps)
  on the skid stage's read pointer copies (design review K1, not built). A
  rebuild that moves cells can tip them; the flow's ECO stages then repair
  them on the routed build.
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
- The RTL's four-state reset simulation stalls lane 0 after power-up on an
  unset truncation that the logic masks; the netlists do not (specification,
  Known misses).

How to rebuild
--------------

.. code-block:: sh

   git clone REPOSITORY kano-ed && cd kano-ed && git checkout v1.1
   mkdir -p /var/cache/kano-ed/build && ln -s /var/cache/kano-ed/build build
   make signoff                    # both levels, sign-off, views, own checks
   signoff run signoff/kano_lane.toml --release --out build/release-lane
   signoff run signoff/kano_ed.toml --release --out build/release-top

``make signoff`` takes its thread counts from the Makefile (8 threads, 14 in
the top's detailed routing) and needed 192 minutes in ``release-6`` on a 15-core machine with 48 GB.
