====================================
Run 14: sign-off of both levels at the frozen RTL
====================================

.. ----------------------------------------------------------------------
.. 14_signoff.rst  full sign-off runs of slice and top at c28a6c1
.. ----------------------------------------------------------------------

1 Run
=====

Both levels were built from an empty build folder at commit 03b4bab (``make
gds-slice views-slice gds-top views-top``, under five minutes on four
threads), whose layout is that of c28a6c1, and run through the sign-off
command in full at c28a6c1 (``signoff run signoff/vrs_slice.toml -j 4
--record`` and ``signoff run signoff/vrs_top.toml -j 10 --record``). The
own checks ran on the same layout (``make own-checks check-edge-latency
check-bus-layout check-bus-cycles``). The top's layout has the setup repair
on the detailed route of commit 49b3df1, which took the flow's worst setup
slack from -6.7 ps to +4.1 ps.

2 Result
========

The slice signs off. The top fails three groups, each listed in
``signoff/pending``, and passes the other 26.

.. code-block:: text

   SIGNOFF PASS vrs_slice: 27 passed
   SIGNOFF FAIL vrs_top (not signed off): 26 passed; failed: ir, clocks, goals
   fail port_skew/func/SS/clk: 0.06321 ns (at most 0.05), u_return.ret_ready$_SDFF_PP0_/CLK at 0.5882, mean 0.525
   fail drop/VDD: 6.9208 % (at most 2), 43.6 mV at u_slice3 (440.769, 88.964)
   fail bench_beats_per_cycle: 0.992 (at least 1)
   fail bench_pixels_per_lane_cycle: 0.943 (at least 1)
   slack max setup 0.000728 u_return.ret_ready$_SDFF_PP0_/D ret_tag[1]

The table gives the main figures of both runs.

============================ ============ ============ ============
Figure                       vrs_slice    vrs_top      Target
============================ ============ ============ ============
Setup slack, SS              +16.0 ps     +0.7 ps      0 or more
Hold slack, FF               +7.8 ps      +11.2 ps     0 or more
Logic cells, synthesized     21,799       45,365       72,000 and 48,000
Lines covered                98.3%        99.6%        90%
Branches covered             98.0%        98.9%        90%
Mutants caught               86.7%        93.3%        85%
Power, SS                    58.4 mW      285.0 mW     --
Static IR drop               0.52%        6.92%        1% and 2%
Port skew                    10.9 ps      63.2 ps      50 ps
Router and deck violations   0            0            0
============================ ============ ============ ============

The own checks gave flat setup -6.1 ps at SS on ``ret_tag`` to
``ret_ready`` and flat hold +8.5 ps at FF, core skew 79.5 ps and insertion
574.5 ps at SS, SLVT shares of 0.1% and 0.0%, channels of 10.21 um, and
chains of at most 196 flops. The edge latency check fails seven of twelve
runs, at up to 12 cycles.

.. figure:: pictures/vrs_top_route2.png

   Routed top at c28a6c1: the four slices over the south band, the halo
   and rate SRAMs in the top band.

3 Not checked
=============

Removing one of the two delay buffers on ``ret_ready``'s clock was not
tried at this RTL, because its setup slack of 0.7 ps leaves no room. The
top's power grid was not revised for the drop. The goals are not met by
the RTL and were not worked on in this run.
