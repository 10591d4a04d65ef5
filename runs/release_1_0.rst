Release 1.0 runs
================

These runs build and judge release 1.0: ``make signoff`` from a fresh clone
whose ``build/`` links to an empty folder under ``/var/cache``, then
``signoff run --release`` at both levels on that build.

Run release-2, cut off
----------------------

``release-2`` started ``make signoff`` from a fresh clone of ``eb3682c``. Its
lane steps passed (layout 3,841 s, views 68 s, sign-off 1,142 s beside the
top's layout), and the top had reached detailed routing when the machine was
shut down. Nothing of its build was kept, and it decided nothing except the
lane's minutes, which ``release-3`` repeats.

Run release-3
-------------

``release-3`` is ``make signoff`` from a fresh clone of ``08f7e6b``, started
at 11:38 and ended at 16:07 (4 hours 30 minutes), on this machine (15 cores,
48 GB) with the thread counts of the Makefile (8, and 14 in the top's
detailed routing). The lane's sign-off runs on 4 threads beside the top's
layout.

=================== ======= ==================================================
step                minutes result
=================== ======= ==================================================
lane layout         63.4    ``make lane-eco``: RTL to GDS, ECO and route check
lane views          1.4     ``make lane-views``: LEF, netlist, Liberty a corner
                            a session
lane sign-off       18.0    **SIGNOFF PASS kano_lane, 28 passed** on 4
                            threads beside the top's layout
top layout          137.3   ``make top-eco``: synthesis to global route 18,
                            detailed routing 65 on 14 threads (10,483, 1,570,
                            1,101, 11, 0 violations), finish and GDS 5, ECO
                            26, hold round 24
top sign-off        38.1    **SIGNOFF PASS kano_ed, 29 passed**
views               5.0     ``make views``: every view of both levels
views check         3.0     ``make views-check``: 16 of 16 within 1 ps
own checks          20.7    ``make own-checks``: flat timing, scan shift,
                            four-state reset, SLVT share, all pass
floorplan checks    0.7     ``check_floorplan`` on both final databases, pin
                            order included: pass
no 256x64           0.0     ``check_no_256x64.sh`` on four netlists: pass
whole run           269.5   ``steps failed: none``, exit 0
=================== ======= ==================================================

Both sign-off runs mark ``lock`` not applicable: the clone has no locked
limits beside it. ``signoff lock`` passes on the same commit in CI's
``lock`` step. Every other figure of both runs equals ``lane-signoff-6`` and
``top-signoff-7`` (the ``record`` check compares them with
``runs/signoff.csv``: 16 and 17 of 17 items within their bounds), and the
flow's own setup figures at each stage equal those that ``top-route-10``
recorded:

=============================== ======================================
stage                           flow setup slack (hold)
=============================== ======================================
detailed placement              -105.8 ps
global route                    -18.7 ps (+8.4 ps)
after detailed routing          -2.7 ps (-8.3 ps)
after the ECO                   +3.1 ps (-4.1 ps)
after the hold round            +3.1 ps (+2.5 ps)
=============================== ======================================

The ECO found no hold swap, inserted 9 slew buffers, delayed the clock of 7
registers (useful skew) and inserted 25 hold buffers: 48 new or resized
cells, 88 nets routed again, with 310, 5, 1, 1 and 0 violations. The hold
round changed 1 cell and routed 2 nets (10, then 0 violations). The cell
and violation counts of the first round are those that ``top-route-10``
recorded; it routed 47 nets again, before the ECO was changed to route every
net of a changed cell. Here they came in one ``make``, with no setting from
the shell.

Views check
-----------

``make views`` (5 minutes) wrote the views of both levels, and ``make
views-check`` (3 minutes) read each level's views in a fresh OpenSTA session
for each mode at the slow and fast corners: 16 of 16 within 1 ps of the
sign-off runs.

============= ===== ====== ================ ================
level         mode  corner setup (ps)       hold (ps)
============= ===== ====== ================ ================
``kano_lane`` func  slow   28.10            6.97 (6.96)
``kano_lane`` func  fast   120.14           6.59
``kano_lane`` shift slow   9,085.10         6.97 (6.96)
``kano_lane`` shift fast   9,177.14         6.59
``kano_ed``   func  slow   3.20             26.73
``kano_ed``   func  fast   129.56           3.43
``kano_ed``   shift slow   674.48           26.73
``kano_ed``   shift fast   813.56           3.43
============= ===== ====== ================ ================

Figures in brackets are the sign-off run's where they differ in the second
decimal. The clock arrivals that the check prints are those of the
integration notes' clocks table.

The check is seen failing on a bad input here: with the kit's sequential
Liberty as shipped in place of the copy without the clock gates' ``when``
condition (``make views-check-kano_ed-shift-slow
KIT_LIBS_slow='$(KIT_LIBS_ALL_slow)'``), the top's shift setup read
789.14 ps against sign-off's 674.48 ps (+114.66 ps) and the check failed;
the registers behind the clock gates had no arrival (``-inf``). While the
views were written, in an earlier session on the databases of
``top-signoff-7`` and ``lane-signoff-6``, it also failed on an SDC written
at the slow corner only (fast setup 3.86 ps and 1.08 ps off) and on a lane
view session without the Liberty copy (the lane's shift mode at FF 2.58 ps
off); both causes are fixed in the committed views targets.

Picture
-------

``make top-picture`` on the final database of ``release-3`` wrote a file
byte for byte equal to the committed ``doc/images/kano_ed.png``, the
README's picture.

Release verdicts
----------------

Both runs used ``signoff run signoff/NAME.toml --release -j 4 --out`` with
a folder of their own, so that the sign-off folders of ``release-3`` stayed
as they were. The lane's ran beside the top's ECO, the top's beside the
top's sign-off in ``make signoff``.

==================== ======= ==============================================
run                  minutes verdict
==================== ======= ==============================================
``kano_lane``        18.6    **SIGNOFF PASS kano_lane: 28 passed**; not
                             applicable: lock, frozen, antenna, rebuilt,
                             levels, faults
``kano_ed``          69.2    **SIGNOFF PASS kano_ed: 29 passed**; not
                             applicable: lock, frozen, antenna, rebuilt,
                             faults
==================== ======= ==============================================

Their figures equal those of the ``make signoff`` runs. ``--release`` and
``--record`` do not combine, and no figure moved against
``runs/signoff.csv``, so the record was not written again.

A first lane attempt with ``--release --record`` stopped at once with
SIGNOFF ERROR ("CI and releases compare figures with the record") and ran
nothing.

CI
--

A CI dry run (``.ci/run`` on a fresh clone with an empty HOME) passed 16 of
16 steps in 10 minutes at ``08f7e6b``, beside the lane's layout of
``release-3``.
