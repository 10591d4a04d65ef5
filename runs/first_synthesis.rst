First synthesis and the lane count
==================================

Both levels were synthesized in the flow at the slow corner with LVT and RVT
cells, before scan and repair. The lane was run with ``make lane-synth`` on
commit ``f94064c``'s lane RTL, the top with the lanes as black boxes.

============================ ============== =============== ===========
level                        cells          flip-flops      area (um2)
============================ ============== =============== ===========
``kano_lane``                24,400         4,440           5,960
``kano_ed`` own, 8 lanes     15,359         8,589           3,927
============================ ============== =============== ===========

The lane count follows from the total nearest 172,000 cells:

=========== ============ ===============================
lanes       cells        from 172,000
=========== ============ ===============================
6           about 160k   -12k
7           about 185k   +13k
8           about 211k   +39k
=========== ============ ===============================

We set ``NUM_LANES`` to 6. The margin over 7 is small, so a later change of a
few hundred cells a lane can move the choice. The top's own count at six lanes
comes from scaling the eight-lane count by about 950 cells a lane, and was not
synthesized on its own.

With six lanes the testbench measured these on RTL (``signoff run
signoff/kano_ed.toml --only bench,goals``):

=============================================== =========
figure                                          value
=============================================== =========
``bench_coefficients_per_cycle`` (workload)     23.42
``bench_full_geometry_coefficients_per_cycle``  23.02
=============================================== =========

At eight lanes the workload had measured 31.21. The goal is 22.65, so six
lanes keep 3.4% and 1.6% of margin. The review of the lane count lists what
can eat that margin.
