Trial: useful skew at the top by clock-buffer Vt swaps
======================================================

A trial on the final database of run 028 (top), in an OpenROAD session with both corners and the
extracted SPEF of that run, outside the flow. It is not part of any stage, and no sign-off run
has seen it.

The top's setup miss of run 028 ends at miss-arbiter registers behind the ``l2_req_ready`` input.
Their leaf buffer ``clkbuf_leaf_25_clk_regs`` drives 11 registers, whose clock arrives about
40 ps before the spine's mean. Every data cell on the path is already SLVT, so the ECO's data
swaps stopped at -9.5 ps. Swapping clock buffers from LVT to RVT (the same layout, so no wire
changes) delays the leaf:

.. list-table::
   :header-rows: 1

   * - swap
     - worst setup
     - setup into the leaf
     - setup from the leaf
     - hold into the leaf, SS / FF
     - worst hold, SS / FF
   * - none (run 028)
     - -9.5 ps
     - -9.5 ps
     - +91.6 ps
     - +48.2 / +17.7 ps
     - +19.6 / +5.3 ps
   * - leaf buffer to RVT
     - +0.2 ps
     - +0.2 ps
     - +79.9 ps
     - +36.8 / +13.3 ps
     - +19.6 / +5.3 ps
   * - its parent ``clkbuf_2_1__f_clk_regs`` to RVT
     - +0.4 ps
     - +1.4 ps
     - +78.9 ps
     - +35.4 / +13.6 ps
     - +19.6 / +5.3 ps
   * - both to RVT
     - +0.4 ps (``l2_fill_valid`` to the fill-return clock gate)
     - +12.0 ps
     - +66.2 ps
     - +23.1 / +9.0 ps
     - +19.6 / +5.3 ps

Sign-off read this path 3.2 ps worse than the flow (-12.7 ps against -9.5 ps), so both swaps
would leave it about +9 ps in sign-off. A stage that makes such swaps (the worst setup path's
clock buffers, leaf first, kept only where the design's worst setup rises, its total negative
slack does not fall and hold stays at or above 5 ps) was written but did not run to its end in
this session, and is not in the flow.
