Release 1.2 runs
================

Release 1.2 places the release 1.1 RTL in a lane outline derived from it at
52% starting utilization, and the top around the taller lanes
(specification, Floorplan and clocking). The RTL, the constraints and the
ECO stages are those of release 1.1. These runs judge the new floorplan at
placement, build both levels once in the working build (``lane-route-12``
and ``top-route-12``), record their sign-off figures, and then build the
release from a fresh clone (``release-7``).

Outline
-------

The lane's floorplan step of ``lane-place-12`` derived the outline::

    [INFO FLW-0910] Lane outline: cells 4052.1 um2, macros 2849.1 um2, die 0.0 0.0 120.96 113.94, utilization 52.0%.

The top's floorplan, on views of that lane, gave::

    [INFO FLW-0932] Top outline: 6 lanes of 120.96 x 113.94 um, west 1974.5 um2 in 20.74 um, east 1771.1 um2 in 18.58 um, die 426.17 x 263.52 um.

The lane is 13,782.2 um2 against the goal of 13,640 to 13,920 um2, and the
top 112,304.3 um2 against at most 113,700 um2.

The first top floorplan kept the M9 pattern at 1.954 um into the core, as in
release 1.1. The lanes then stood 1.296 um further west against it, and
pdngen dropped the VSS strap of the west region's inner pair and of the pair
between lanes 1 and 2, which came within 1.5 um of a pattern strap
(1.25 and 0.24 um). The pattern and the four narrow pairs now keep their
distances from the lanes' edges, which puts the pattern 0.658 um into the
core. Every pair was then built, and the outer straps reach 0.14 um past the
core's west edge and 0.67 um past its east edge, inside the die.

Placement
---------

Placed timing at SS with the full flow constraints and ideal clocks
(``make lane-timing`` and ``make top-timing`` with ``REPORT_STAGE=3_place``).
The top was placed against the lane's views from its clock tree stage
(``make lane-early-views``) in a build folder of its own.

=============================== ===================== =====================
figure                          release 1.1           release 1.2
=============================== ===================== =====================
lane setup, placed              +15.6 ps              +9.76 ps
                                (``release-5``)       (``lane-place-12``)
lane starting utilization       56.3%                 52.0%
top setup, placed               -105.8 ps             -101.94 ps
                                (``top-place-10``)    (``top-place-12``)
top region rail end, longest    3.18 um               2.67 um
rail end fill                   0.77 um (west)        none
=============================== ===================== =====================

The lane's worst placed paths end at the count decoder's window registers, as
in release 1.1. The top's worst paths run from ``coef_ready`` to the skid
stage's read pointer copies and from those copies to ``coef_data``, as in
release 1.1, where the clock tree and the useful skew ECO recover them. The
paths from each lane's outputs to the merger keep a wide margin, the west
lanes least::

    Lane 0 outputs: u_merger.g_buffer[0].u_buffer.port_valid$_SDFF_PN0_/D  885.95  549.21  336.74 (MET)
    Lane 3 outputs: u_merger.g_buffer[3].u_buffer.port_valid$_SDFF_PN0_/D  885.40  558.29  327.10 (MET)
    Lane 2 outputs: u_merger.g_buffer[2].u_buffer.port_valid$_SDFF_PN0_/D  884.71  311.10  573.61 (MET)

``make top-check-floorplan`` passed on the placed top, and
``make lane-check-floorplan`` on the placed lane (utilization 52.0% in a
118.80 x 111.78 um core).

Lane
----

``lane-route-12`` is ``make lane-eco`` in the working build, with 8 threads.

============================ ================= =================
figure                       ``release-5``     ``lane-route-12``
============================ ================= =================
setup, clock tree            not recorded      +4.60 ps
setup, global route          not recorded      -0.53 ps, no overflow
setup, detailed route        -1.95 ps          -10.58 ps (TNS -41.5 ps)
ECO cells resized            7                 67 (all to another Vt)
setup after the ECO          +12.38 ps         +18.46 ps
layout, minutes              46.0              60.3
============================ ================= =================

The worst routed path is the one that bound release 1.1, from the count
decoder's fill level through a BUFx6f in RVT with a fan-out of 76 and a
178 ps slew at its far loads into the refill select::

    u_count_decoder.window_bits[0]$_SDFF_PN0_/QN  ->  place4901/Y (BUFx6f_ASAP7_75t_R, fanout 76)
    ->  _33370_/C (OA211x2, 53.5 ps of wire)  ...  u_count_decoder.window[35]$_DFF_P_/D   -10.58 (VIOLATED)

The ECO's sizing took 67 cells on those paths to another Vt, and the flow's
final report on the rerouted lane read +18.46 ps (TNS 0).

``signoff run signoff/kano_lane.toml --record`` at ``bb0accc`` on that build
(``lane-record-12``) gave **SIGNOFF PASS kano_lane, 28 passed** (``record``
not compared) in 16 minutes, and wrote the lane's rows of
``runs/signoff.csv``. Its slacks:

============ ============================ ============================
check        ``release-5``                ``lane-record-12``
============ ============================ ============================
setup, SS    +12.38 ps                    +18.46 ps
hold, SS     +7.04 ps                     +3.42 ps (SRAM read data to
                                          the read arbiter)
hold, FF     +5.51 ps                     +7.39 ps
static drop  0.35% VDD, 0.37% VSS         0.39% VDD, 0.37% VSS
power        35.5 mW                      35.6 mW
============ ============================ ============================

Top
---

``top-route-12`` is ``make top-eco`` in the working build against the views
of ``lane-route-12``, with 8 threads and 14 in detailed routing. It took
139 minutes, with a lane sign-off run beside it: 26 to global route, 52 in
detailed routing (11,518, 1,773, 1,237, 54, 8, then 0 violations), and 68
for GDS, the ECO and its three rounds.

Worst setup at SS after each stage, with the worst path out of the west
lanes (0 and 3) to the merger and the worst from ``coef_ready``
(``make top-timing``):

================ ================ ================ ====================
stage            worst setup      west lanes to    ``coef_ready`` to
                                  the merger       the skid stage
================ ================ ================ ====================
placement        -101.17 ps       +322.8 ps        -101.17 ps
(ideal clocks)
clock tree       -1.81 ps         +255.8 ps        -1.81 ps
global route     -1.02 ps         +140.0 ps        -1.02 ps
detailed route   +11.06 ps        +139.5 ps        +11.06 ps
ECO              +11.07 ps        not read         +11.07 ps
hold rounds      -0.60 ps         not read         -0.60 ps
last round       +10.00 ps        not read         +10.00 ps
================ ================ ================ ====================

Release 1.1 came out of detailed routing at -11.4 ps (``release-5``) and
needed the useful skew step. Here the ECO found no register to skew and
repaired slew and one hold swap. The first hold round buffered 11
endpoints, and the second buffered 7 endpoint pins, among them the skid
stage's read pointer::

    [INFO FLW-0980] Hold pin: u_skid_stage.read_pointer$_SDFFE_PN0P_/D buffered, hold -8.1 ps, setup 33.5 ps.

That BUFx2 in RVT sits behind an AOI21x1 in RVT whose output slews 52 ps,
and costs 38.5 ps at SS, so setup from ``coef_ready`` fell to -0.60 ps in
the flow. The sign-off run of that database with ``--record``
(``top-record-12a``) failed ``slack`` alone::

    fail setup/func/SS: -0.002099 ns (at least 0), coef_ready to u_skid_stage.read_pointer$_SDFFE_PN0P_/D; 2 of 15693 endpoints miss, by 0.002533 ns in all

Its hold was +2.8 ps, and its figures were not kept. The path's hold at FF
runs through an AO21 into the same AOI21 (+3.8 ps in the flow), while the
setup path runs through an inverter and an OR3x1 in RVT (50 ps at SS), with
8.2 ps of hold through them. The last ECO round now takes RVT cells to LVT
on paths within 5 ps of a setup miss while hold through each keeps 5 ps
(``flow/lib/setup_swaps.tcl``). On the same database it swapped the OR3 and
two hold pin buffers of the skid stage's entry flags (hold through them 11.8
and 11.2 ps), and the flow read +10.00 ps of setup and +3.83 ps of hold.

The last round was then run on ``top-route-12``'s database, and the sign-off
run with ``--record`` on the result (``top-record-12``) gave **SIGNOFF PASS
kano_ed, 29 passed** (``record`` not compared) in 17 minutes on 12 threads,
and wrote the top's rows of ``runs/signoff.csv``:

============================ ============================ ============================
figure                       ``release-5``                ``top-record-12``
============================ ============================ ============================
setup after detailed routing -11.4 ps (flow)              +11.06 ps (flow)
setup after the ECO chain    +3.01 ps                     +8.50 ps (``coef_ready`` to
                                                          the skid stage's entry flag)
hold, FF                     +5.23 ps                     +2.81 ps (``coef_ready`` to
                                                          the read pointer)
hold, SS                     +26.93 ps                    +30.63 ps
static drop, top's share     1.61% VDD, 1.46% VSS         1.46% VDD, 1.39% VSS
power                        227.1 mW                     227.3 mW
die                          105,577.9 um2                112,304.3 um2
============================ ============================ ============================

Own checks and views
--------------------

On the same build, from the netlists and parasitics of the two sign-off
runs above:

================================ ==============================================
check                            result
================================ ==============================================
``make own-checks``              pass: SLVT 0.0% in both levels (0 of 32,131
                                 and 0 of 24,892), scan shift through 29
                                 chains and 37,339 flops, four-state reset 0 of
                                 6,081 samples unknown on the RTL and the
                                 netlists, flat timing worst setup +8.5 ps
                                 (func SS) and hold +2.8 ps (func FF)
``make lane-check-floorplan``    pass on the final lane, 52.0%
``make top-check-floorplan``     pass on the final top, region rail ends 2.67 um
                                 (limit 3.2), channels 6.38 um (limit 8.2)
``scripts/check_no_256x64.sh``   pass on the synthesized and final netlists
================================ ==============================================

``make views`` and ``make views-check`` on this build pass 16 of 16 within
1 ps of the two sign-off runs (the top's func SS setup 8.50 ps and FF hold
2.81 ps in both).

``signoff run --release`` at ``8ad59a0`` on this build, from a second clone
with the locked files beside it and each level with its own ``--out``, gave
**SIGNOFF PASS kano_lane, 29 passed** (``release-12-lane``) and **SIGNOFF PASS
kano_ed, 30 passed** (``release-12-top``), ``record`` passing at both levels.
CI in a fresh clone of ``a11c175`` with an empty HOME (``ci-dry-17``) passed
18 steps and failed none.

Run release-7
-------------

The figures above come from the working build, whose stages ran one by one,
with the top's last round run again after ``flow/lib/setup_swaps.tcl`` was
added. ``release-7`` is one ``make signoff`` in a fresh clone of
``e8b2cb4``, which differs from ``8ad59a0`` only in documents and records,
with ``build/`` linked to an empty folder under ``/var/cache`` and the
locked limits and testbench beside the clone. It started at 21:35 with the
Makefile's thread counts (8 for the layout steps, 4 for the lane's sign-off
beside the top's layout), ran to the end without a restart, and exited 0
after 255 minutes. No file was changed during the run.

=================== ======= ==================================================
step                minutes result
=================== ======= ==================================================
lane layout         63.6    RTL to GDS, setup ECO, route check, pass
lane views          1.0     pass
lane sign-off       14.6    **SIGNOFF PASS kano_lane, 29 passed**
top layout          138.8   synthesis to GDS, ECO, hold rounds and the last
                            round with slew repair and setup swaps, pass
top sign-off        29.9    **SIGNOFF PASS kano_ed, 30 passed**
views               3.4     pass
views check         2.2     16 of 16 within 1 ps of the sign-off runs
own checks          15.8    all pass
floorplan, lane     0.1     pass
floorplan, top      0.3     pass
256x64              0.0     pass
=================== ======= ==================================================

The lane's routed database before the ECO is the same file as
``lane-route-12``'s (equal checksums of ``5_2_route.odb``), and the top's
placement, tree and global route metrics equal ``top-route-12``'s. Every
figure equals the working build's: lane setup +18.46 ps, hold +3.42 ps SS
and +7.39 ps FF; top setup +8.50 ps, hold +2.81 ps FF and +30.63 ps SS;
flat timing worst setup +8.5 ps and hold +2.8 ps; scan shift through 29
chains and 37,339 flops; the four-state reset 0 of 6,081 samples unknown on
the RTL and the netlists; SLVT 0%; lane power 35.55 mW and top power
227.3 mW.

``signoff run --release`` at ``e8b2cb4`` on that build, in the same clone
and each level with its own ``--out``, gave **SIGNOFF PASS kano_lane, 29
passed** (``release-7-lane-release``) and **SIGNOFF PASS kano_ed, 30
passed** (``release-7-top-release``), with ``lock`` and ``record`` passing
at both levels.

CI in a fresh clone of ``3baf18e``, the commit tagged ``v1.2``, with the
locked files beside it and an empty HOME (``ci-dry-18``) passed 18 steps and
failed none.
