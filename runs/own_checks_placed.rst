Own checks on the placed databases and the routed lane
======================================================

The checks that ``signoff`` does not make are our own scripts, run by
``make own-checks`` from ``flow/checks.mk`` on the final netlists and the
parasitics that sign-off extracts. Before any sign-off run of a routed level
existed we ran them on these netlists:

- placed lane: written with ``write_verilog`` from ``build/kano_lane/placed.odb``
  (a copy of ``3_place.odb``), with parasitics from
  ``estimate_parasitics -placement -spef_file``
- placed top: the same from ``build/kano_ed/placed.odb``
- routed lane: the flow's ``6_final.v`` of the lane
- early top: the synthesized top of ``build/signoff/kano_ed.early``, from
  before the current skid stage and before scan stitching

These are not sign-off figures. They show that each script reads the design
and what it measures.

=========================== ============================================== =========
script and netlists         figure                                         result
=========================== ============================================== =========
``slvt_share``, placed      lane 0.0% (0 of 23,272), top 0.0% (0 of        pass
                            21,429)
``slvt_share``, routed lane 0.0% (0 of 27,892)                             pass
``scan_shift_sim``, placed  four chains of 1,110 flops, 51 s               pass
lane
``scan_shift_sim``, routed  four chains of 1,110 flops, 43 s               pass
lane
``scan_shift_sim``, placed  24 lane chains of 1,110, four ``core_clk``     pass
top and placed lane         chains of 1,505 and an ``rx_clk`` chain of
                            1,317, all 33,977 scan flops, 474 s
``scan_shift_sim``, placed  the same lengths, 409 s                        pass
top and routed lane
``reset_sim``, RTL          0 of 6,081 output samples unknown              pass
``reset_sim``, early top    ``coef_valid`` unknown from 94.4 ns on         fail
and either lane
``flat_timing.tcl``,        every driver annotated, slack not meaningful   see below
placed
``flat_timing.tcl``, placed 36 SRAM clock drivers partly annotated         fail
top and routed lane
=========================== ============================================== =========

The lane chains are as long at the top's ports as in the lane alone, and the
lengths add up to the scan flops of each netlist, so no flop is left out or
passed twice.

Names in the routed lane
------------------------

Icarus refused the routed lane at first:

.. code-block:: text

   0_6_final.v:110163: error: 'sram_clock_0' has already been declared in this scope.

The SRAM clock branch of ``flow/kano_lane/clock.tcl`` names each buffer and
its output net alike (``sram_clock_root`` and ``sram_clock_0`` to
``sram_clock_4``), and Verilog allows no instance and net of one name in a
module. The simulation copy of a netlist now gives such an instance another
name, and both simulations say how many were renamed. The netlist itself stays
as the flow wrote it, so any other reader of it can meet the same error.

The flow's SPEF has the same fault. sta reads a node of the net
``sram_clock_root`` as a pin of the instance of that name:

.. code-block:: text

   Warning 1652: .../6_final.spef line 476301, pin sram_clock_root:24 not found.

The six SRAM clock nets of every lane are then only partly annotated, and the
flat timing fails on them:

.. code-block:: text

   flat_timing func SS: 0 drivers without parasitics and 36 with some loads left
   out, such as g_lane\[0\].u_lane/sram_clock_0/Y, ... FAIL

The lane's clock script now names these nets apart from their buffers. The
routed lane above was built before that change.

Unknowns in the netlist
-----------------------

The four-state run on the netlists used the early top with the placed lane
and then with the routed lane. Both gave the same result. ``coef_valid``
turned unknown 94.4 ns into the first traffic and stayed so through every
later reset:

.. code-block:: text

   reset_sim netlist 4775 of 6081 samples unknown, 285 beats in, 0 beats out:
   94.400 ns, power-up reset: coef_valid is x;94.400 ns, power-up reset:
   coef_user is 00000X FAIL

We traced the unknown back through lane 0 of the placed lane from a dump of
its nets. Every path ends at registers of the lane sequencer that have no
reset:

- ``u_sequencer.group[7:0]``, ``predict`` and ``zero_column``, written by the
  first header of a column
- ``u_sequencer.skip_held``, written by every code group
- ``u_sequencer.u_significance.following`` (bits 51, 52, 54 and 63)

The RTL run passes, because a conditional on an unknown takes its else branch
there. Two RTL runs with ``skip_held`` started at 0 and at 1 gave the same
coefficient bus in every cycle of the same traffic. Holding the D input of
``skip_held`` low through the first reset did not change the netlist run, so
the other registers above are enough to carry the unknown. The netlist check
can pass only once these registers are reset in the RTL.

Flat timing
-----------

Neither placed database has a clock tree, so the propagated clock latency
reached 50.9 ns and the slack figures (about -48 ns of setup at SS) only show
that the script runs. Both modes at both corners completed, and every driver
with a load had parasitics from the top's SPEF or, through ``read_spef
-path``, from the lane's. The mean ``core_clk`` arrival that the port budgets
count from took 6,033 top registers and left out the 26,670 register and SRAM clock
pins inside the lanes.

Not run yet
-----------

- All scripts on sign-off's netlists and parasitics, since no sign-off run of
  a routed level existed.
- ``reset_sim`` on a top netlist of the current skid stage.
- Flat timing on a top with a clock tree. With the routed lane under the placed
  top, before the partial annotation became a failure, the worst setup slack
  was -5,991 ps (func, SS), which still comes from the top's missing tree.
