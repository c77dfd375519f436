=================================
Havenstone-VRS integration notes
=================================

.. ----------------------------------------------------------------------
.. integration.rst  what chip integration needs from this block
.. ----------------------------------------------------------------------

1 Block
=======

``vrs_top`` is delivered as one hard macro with four ``vrs_slice`` partitions
inside it. It needs ``clk`` at 1.0 GHz, ``hclk`` at 400 MHz with no phase
relation to ``clk``, and the two active-low resets. Its ports, registers and
transfer rules are given in *Havenstone-VRS interface*. The GPU holds eight
copies, one per compute front end, each with its own ports.

2 Clocks and resets
===================

``clk`` enters at the south-west corner of the die and ``hclk`` on the east
edge. The block's own tree balances every register of both levels, so the
chip's tree sees one clock pin per clock. ``rst_n`` may be asserted
asynchronously and is synchronized inside. ``hresetn`` must be released on a
rising edge of ``hclk``, as an AHB fabric does. Each must stay low for at
least 16 ``clk`` cycles and 6 ``hclk`` cycles. The rate image's AXI
interconnect must be reset with ``rst_n``, because a burst that the reset
cuts off is not drained.

3 Port timing
=============

Port budgets are given as delays outside the block, counted from the mean
clock arrival at the block's port registers.

============= ======= ========== ==========================================
Ports         Clock   Budget     Side
============= ======= ========== ==========================================
ret_*         clk     550 ps     north edge, west third, at its east end
launch_*      clk     400 ps     west edge
rimg_*        clk     450 ps     east edge
wb0_ to wb3_  clk     450 ps     south edge, middle third
ahb_*         hclk    1.0 ns     east edge
scan_*        both    3.0 ns     south edge, outer thirds (shift mode)
============= ======= ========== ==========================================

Every port is driven or loaded as by a BUFx4 and 5 fF in the constraints.
Every output comes from a register.

4 Test
======

Scan is controlled by ``scan_en`` and ``test_mode``. In shift mode both
clocks run at 100 MHz. Each chain has its own input and output pin and
never mixes clocks. The chains invert, because the kit's scan flop has only
an inverted output, so a shift pattern reads back complemented when a
chain holds an odd number of flops between its two port stages, which do
not invert. A bit reaches ``scan_out`` as many shift cycles after it
enters as the chain holds flops, the two stages included.

5 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff/``.

============== ===============================================================
View           Contents
============== ===============================================================
GDS            merged layout of the top with the four slices
LEF            abstract of the top; the slice's abstract for reference
Liberty        timing views at SS, TT and FF, each written in its own session
Netlist        routed netlists of the top and the slice
SPEF           extracted parasitics of the top and the slice
SDC            constraints of the ``func`` and ``shift`` modes
============== ===============================================================

The SRAM views are the kit's, with typical timing only. Timing through them
is derated by 10%, so figures that rest on them are estimates.
