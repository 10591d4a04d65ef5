Own checks on the placed databases
==================================

The checks that ``signoff`` does not make are our own scripts, run by
``make own-checks`` from ``flow/checks.mk`` on the final netlists and the
parasitics that sign-off extracts. Before any final database existed we ran
them on netlists that we wrote with ``write_verilog`` from the placed lane
(``build/kano_lane/placed.odb``, copied from ``3_place.odb``) and the placed
top (``build/kano_ed/placed.odb``), with parasitics from
``estimate_parasitics -placement -spef_file`` in the same session. These are
not sign-off figures. They show that each script reads the design and what it
measures.

==================== ================================================ =========
script               figure                                           result
==================== ================================================ =========
``slvt_share``       lane 0.0% (0 of 23,272), top 0.0% (0 of 21,429)  pass
``scan_shift_sim``   lane: four chains of 1,110 flops, 51 s           pass
``scan_shift_sim``   top: 24 lane chains of 1,110, four ``core_clk``  pass
                     chains of 1,505 and an ``rx_clk`` chain of
                     1,317, all 33,977 scan flops, 474 s
``reset_sim rtl``    0 of 6,081 output samples unknown                pass
``reset_sim``        ``coef_valid`` unknown from 94.4 ns on           fail
netlist
``flat_timing.tcl``  every driver annotated, slack not meaningful     see below
==================== ================================================ =========

The lane chains are as long at the top's ports as in the lane alone, and the
lengths add up to the scan flops of each netlist, so no flop is left out or
passed twice.

Unknowns in the netlist
-----------------------

The four-state run on the netlists used the early top netlist of
``build/signoff/kano_ed.early`` with the placed lane. ``coef_valid`` turned
unknown 94.4 ns into the first traffic and stayed so through every later
reset:

.. code-block:: text

   reset_sim netlist 4775 of 6081 samples unknown, 285 beats in, 0 beats out:
   94.400 ns, power-up reset: coef_valid is x;94.400 ns, power-up reset:
   coef_user is 00000X FAIL

We traced the unknown back through lane 0 from a dump of its nets. Every
path ends at registers of the lane sequencer that have no reset:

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
-path``, from the lane's.

Not run yet
-----------

- All scripts on the final netlists and sign-off's parasitics, since no
  sign-off run of a routed level existed.
- ``reset_sim`` on the top's own placed netlist, and on any netlist of the
  current skid stage.
