Top clock tree and the clock entry buffer
=========================================

The first tree of the top (run ``top-cts-1``, from placement ``top-place-3``)
hung directly on the ``core_clk`` port. Global routing ended with setup and
hold misses on the same endpoints, the read pointer copies behind
``coef_ready``:

.. code-block:: text

   setup  -21.9 ps  coef_ready -> u_skid_stage.g_slice[5].g_used.quarter_read_pointer[3]  (SS)
   hold   -27.3 ps  coef_ready -> u_skid_stage.g_slice[0].g_used.quarter_read_pointer[3]  (FF, 10 ps margin)

   Fanout     Cap    Slew   Delay    Time   Description
        3   50.23  406.69  225.74  225.74 ^ core_clk (in)
        1   43.04   19.68   26.32 1186.83 ^ delaybuf_19_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    1.97   21.11  113.77 1300.60 ^ delaybuf_20_core_clk/Y (BUFx24_ASAP7_75t_L)

The port's driver (BUFx2, as the port entries give it) drove 50 fF of root
wire with a slew of 407 ps at SS. The tree builder also left a 43 fF wire
between two delay buffers, 113 ps at SS and 103 ps at FF. Wire and cell delays
scale differently between the corners, so the register tree and the tree
behind the merger's clock gates, balanced at one corner, fell apart at the
other. The port budgets count from the mean arrival at the port registers,
and the read pointer copies were 124 ps ahead of that mean at SS and 97 ps
behind it at FF, which left no delay that met both setup and hold.

We put a BUFx24 beside the pin that takes every load of the port, hung the
lanes' branch on it, and set the tree's buffer distance to 60 um. The tree was
built again from the same placement (run ``top-cts-2``). Setup after repair
came to -3.9 ps, but hold repair stopped after 1,000 buffers with 6,120
endpoints missing by up to 136 ps, nearly all at scan inputs. One of them:

.. code-block:: text

   launch  u_lane_dispatcher.g_line[59].entry[10]   CLK at 300.8 ps (FF), behind a clock gate
   capture u_lane_dispatcher.stale[35]              CLK at 452.3 ps (FF), register tree
     17   14.91   21.84  133.72  451.77 ^ clkbuf_leaf_15_core_clk_entry_net_regs/Y
   -98.88   slack (VIOLATED)

The register tree and the tree behind the clock gates were balanced at SS,
but the register tree's leaf nets in the tall, narrow regions were long wires
(134 ps at FF for 15 fF), and wire delay does not shrink at FF as cell delay
does. We set the cluster diameter to 20 um and the buffer distance to 40 um,
so that every branch is dominated by cells, and built the tree again (run
``top-cts-3``).

========================================= ============ ============ ============
figure (flow, placement parasitics)       top-cts-1    top-cts-2    top-cts-3
========================================= ============ ============ ============
lane and top flip-flops, mean, SS (ps)     622.6, 635.9 598.2, 603.0 615.6, 627.9
lane delay stages                         3            3            4
setup WNS after repair                    -1.1 ps      -3.9 ps      -57.3 ps
hold buffers                              7,837        1,000        10,951
hold WNS after repair (10 ps margin)      -26.6 ps     -99.7 ps     -40.5 ps
========================================= ============ ============ ============

In ``top-cts-3`` the worst setup path is the last flip-flop of a top chain to
``scan_out[25]``, and the worst hold path is ``coef_ready`` to a read pointer
copy, whose window is shared with setup. Runs ``top-cts-1`` and ``top-cts-2``
were stopped at global and detailed routing once their causes were found, and
``top-cts-3`` went on to routing.
