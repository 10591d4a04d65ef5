Reset beats by phase
====================

The release 1.2 RTL passed the four-state reset simulation, yet put out 338
beats where the final netlists put out 883. The check now writes the beats
out of each phase and ``make own-checks`` compares the RTL with the
netlists. We ran the three reset targets of ``flow/checks.mk`` at commit
``127c0e5`` against the final netlists of ``release-7``, once in a copy
outside the repository with the ``rtl/`` of ``v1.2``, and once as
committed:

.. code-block:: text

   reset_sim rtl 4 resets, 0 of 6081 samples unknown, 480 beats in, 338 beats out, beats out by phase 1 0 169 168, 1 s PASS
   reset_sim netlist 4 resets, 0 of 6081 samples unknown, 480 beats in, 883 beats out, beats out by phase 233 313 169 168, 108 s PASS
   reset_sim compare beats out differ, power-up reset 1 on the RTL and 233 on the netlists, rx_rst_n alone 0 on the RTL and 313 on the netlists FAIL

.. code-block:: text

   reset_sim rtl 4 resets, 0 of 6081 samples unknown, 480 beats in, 883 beats out, beats out by phase 233 313 169 168, 2 s PASS
   reset_sim netlist 4 resets, 0 of 6081 samples unknown, 480 beats in, 883 beats out, beats out by phase 233 313 169 168, 107 s PASS
   reset_sim compare beats out by phase 233 313 169 168 on the RTL and the netlists PASS

With the netlist's counts file removed, ``make reset-sim-compare`` failed
with ``cannot read``.

Cause and fix
-------------

Lane 0's sequencer emits its first header token in the cycle in which
``stage_first`` loads ``trunc_shift``, so the token carries the register's
unset low nibble as ``trunc``. In the RTL run the token left the sequencer
at 87.3 ns with ``trunc`` at ``xxxx``, and the magnitude unpacker took it at
90.2 ns with ``in_planes`` at ``xxxx``. From then on its ``ready`` and
``hold`` stayed unknown, and one beat left the design before the core reset
of the third phase. The count decoder's clamp ``(0 > ~trunc) ? ~trunc : 0`` is
0 for any ``trunc``, which is why the netlists run on.

Commit ``e30975e`` gives ``trunc_shift[3:0]`` a synchronous reset in
``rtl/lane/lane_sequencer.sv``. It is the only part of the register that is
read before the first load, and a header's planes do not depend on it, so
the decoded output is unchanged.

The lock, design, bench, coverage and mutants items passed at both levels
on the new RTL (``signoff run`` with ``--only
lock,design,bench,coverage,mutants -j 4`` at ``127c0e5``, 5 passed each).
``tests/count_decoder_cycles.sh`` passed with 8,163 codewords and no
errors, and ``python3 -m model.selftest`` passed. The release 1.2 figures are
those of ``lane-record-12``, ``top-record-12`` and ``release-7``.

================================= ===================== =====================
figure                            release 1.2           new RTL
================================= ===================== =====================
reset run beats out, RTL          338 (1, 0, 169, 168)  883 (233, 313, 169,
                                                        168)
reset run beats out, netlists     883                   not built
lane lines and branches           99.7% and 98.1%       99.7% and 98.1%
lane mutants, all and control     96.7% and 100%        96.7% and 100%
top lines and branches            99.4% and 97.9%       99.4% and 97.9%
top mutants, all and control      96.7% and 80%         96.7% and 80%
bench, coefficients per cycle     23.74, 23.57 on       23.74, 23.57 on
                                  ``geometry``          ``geometry``
================================= ===================== =====================

Not run
-------

- Synthesis and layout of the new RTL. The netlists in the comparison are
  release 1.2's, made from the old RTL, so the added reset is not yet in
  any netlist, and equivalence, timing and the netlist reset
  simulation of the new RTL wait for the next build.
- The rest of ``make own-checks`` and CI.
