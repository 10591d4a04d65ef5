Lane sign-off
=============

The routed lane (run ``lane-route-1``) went through three full runs of
``signoff run signoff/kano_lane.toml``, six threads each.

The first read no netlist. The SRAM clock branch of ``flow/kano_lane/clock.tcl``
named each buffer and its output net alike, and Yosys refused the written
netlist:

.. code-block:: text

   final.v:110163: ERROR: Cannot add cell `\sram_clock_0' because a signal with the same name was already created

So rtl, structure, crossings, equiv, power, ir and the final netlist's gate
simulation could not run, the six SRAM clock nets had no parasitics, and hold
at SS read -51.1 ps from the count store's outputs, with the SRAMs' clock
taken as free of wire delay. The clock scripts of both levels now name the
nets apart, and an ECO stage (``make lane-eco``) renamed the six nets of the
routed lane without touching its routing. A hold-repair ECO on the same
database (62 buffers, 406 resized cells, 8,671 nets routed again because of
DRT-1231 stops at a scan enable pin) still had 10,150 router violations after
two passes and was stopped, and the hold repair of the stage is off for the
lane.

The second run read the renamed netlist. Hold passed once the SRAM clock nets
had their parasitics. It failed equivalence and the RTL check on the scan
chains, which the configuration had not listed as inserted, and structure on
``test_mode``, which no cell of the lane reads. Both are now listed with their
reasons in ``signoff/kano_lane.toml``. The third run gave ``SIGNOFF PASS
kano_lane: 27 passed`` in 18 minutes.

=============================== ========== ========== ==========
figure                          run 1      run 2      run 3
=============================== ========== ========== ==========
checks passed                   18         24         27
setup slack, SS                 +7.9 ps    +7.9 ps    +7.9 ps
hold slack, worst corner        -51.1 ps   +5.0 ps    +5.0 ps
static IR drop                  not run    passed     0.38%
power, workload                 not run    34.8 mW    34.8 mW
lines and branches covered      100%, 99.6% 100%, 99.6% 100%, 99.6%
mutants caught, all and control 96.7%, 100% 96.7%, 100% 96.7%, 100%
DRC violations                  0          0          0
=============================== ========== ========== ==========

Run 3 also gives a utilization of 56.2%, a clock latency of 336 ps at SS with
25 ps of skew, and 27,892 placed cells (24,395 from synthesis). The DRC ran
on 36 of the die's 143 windows, and the SRAMs are black boxes taken as their
LEF pins in LVS, as the tool notes. Power and IR drop of the SRAMs are
estimates from their Liberty and the stated macro power. Two mutants survive
in the read arbiter (listed in the specification's Verification section).

Rebuild with the sequencer reset (run 4)
----------------------------------------

The lane was built again from its RTL at commit ``f713372``, which gives the
sequencer's group position flags a reset (``make lane-eco lane-views``,
6 threads, then ``signoff run signoff/kano_lane.toml -j 6 --record``). The
flow took 69 minutes from synthesis to the views, 44 of them in detailed
routing. Sign-off gave ``SIGNOFF PASS kano_lane: 27 passed`` in 14 minutes and
wrote the new figures to ``runs/signoff.csv``.

=============================== ============ ============
figure                          run 3        run 4
=============================== ============ ============
cells from synthesis            24,395       23,997
setup slack, SS                 +7.9 ps      +28.1 ps
hold slack, SS and FF           +13.9, +5.0  +7.0, +6.6 ps
static IR drop                  0.38%        0.39%
power, workload                 34.8 mW      34.7 mW
utilization                     56.2%        56.2%
clock latency and skew, SS      336, 25 ps   316, 37 ps
lines and branches covered      100%, 99.6%  100%, 99.6%
mutants caught, all and control 96.7%, 100%  96.7%, 100%
=============================== ============ ============

The lane's insertion delay for the top's clock balance is 296.6 ps slow,
225.8 ps typical and 178.1 ps fast. The same notes as in run 3 apply to DRC
windows, the SRAM black boxes in LVS and the SRAM power estimates. One mutant
survives in the read arbiter (survivor 19, listed in the specification's
Verification section).

Sign-off at the current RTL (run 5)
-----------------------------------

The top's RTL changed after run 4 (ingress reset and parser skip), and the
lane is tested through the top's testbench, so the top's ``levels`` check
took run 4 as stale. Run 5 signed off the same lane layout again at commit
``cb83616`` (``signoff run signoff/kano_lane.toml -j 6 --record``), with no
change to the lane's RTL or layout. It gave ``SIGNOFF PASS kano_lane: 27
passed`` in 11 minutes, with the same figures as run 4 (power 34.7 mW, setup
+28.1 ps, hold +6.6 ps).
