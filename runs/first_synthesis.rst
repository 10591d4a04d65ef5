First synthesis and the lane count
==================================

Both levels were synthesized in the flow at the slow corner with LVT and RVT
cells, before scan and repair. The lane was run with ``make lane-synth`` on
commit ``f94064c``'s lane RTL, the top with the lanes as black boxes.

============================ ============== =============== ===========
level                        cells          flip-flops      area (um2)
============================ ============== =============== ===========
``kano_lane``                24,400         4,440           5,960
``kano_ed`` own, 6 lanes     18,495         7,322           3,180
============================ ============== =============== ===========

The top was synthesized with ``make top-synth-rtl``, with the lanes as black
boxes. A first count of the top alone at eight lanes, in a plain Yosys script
without the flow's buffering, gave 15,359 cells.

The lane count follows from the total nearest 172,000 cells, taking about
800 top cells more for each lane:

=========== ============ ===============================
lanes       cells        from 172,000
=========== ============ ===============================
6           about 165k   -7k
7           about 190k   +18k
8           about 215k   +43k
=========== ============ ===============================

We set ``NUM_LANES`` to 6.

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
