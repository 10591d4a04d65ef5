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
built again from the same placement (run ``top-cts-2``). The lanes' branch is
balanced against the routed lane's insertion delay (317.0 ps at SS).

========================================= ============ ============
figure                                    top-cts-1    top-cts-2
========================================= ============ ============
slew at the root, SS                      406.7 ps     see below
lane and top flip-flops, mean, SS          622.6, 635.9 598.2, 603.0
lane delay stages                         3            3
========================================= ============ ============

Run ``top-cts-1`` was stopped in detailed routing once the cause was found.
