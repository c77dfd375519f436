=============================================
Run 15: the top's grid, bumps and return port
=============================================

.. ----------------------------------------------------------------------
.. 15_top_grid_skew.rst  top sign-off after the grid and skew fixes
.. ----------------------------------------------------------------------

1 Cause
=======

Run 14 left two layout failures at the top. ``ret_ready``'s port register
was clocked 63.2 ps after the port registers' mean against 50 ps, because
two delay buffers on its clock pin bought the setup slack of ``ret_tag`` to
``ret_ready`` (0.7 ps left). The static drop was 6.9% on VDD against 2%,
worst at ``u_slice3``.

The setup path ran through nine cells, all RVT and LVT, since the layout
flow barred SLVT everywhere while the SLVT share stood at 0.1% of the 32%
allowed. The drop analysis draws each slice's current (about 93 mA) at
the middle column of its M6 pins, so the top's straps near that column
set the drop, and each rail's sites stood 70.7 um apart on a 50 um
chessboard, each fed at three points of one M9 strap.

2 Fix
=====

- Setup repair at the top may swap the cells of failing paths to SLVT
  (commit 75f80f9). Hold repair and buffering for slew keep to RVT and
  LVT.
- ``ret_ready``'s clock has no delay buffer. Trial layouts at 0 and 1
  buffers met setup by 17.7 and 26.5 ps and passed the clocks group
  (``signoff run --only slack,clocks``). The layout keeps none.
- M7 straps at 4.32 um, M8 and M9 at 5.76 um, bump sites on a 35.36 um
  chessboard, so that each rail's sites stand 50 um apart, each feeding
  every M9 strap under its 16 um pad along its length (commit 669df67).
  *Havenstone-VRS specification*, section 11.2, gives the trial drops of
  each step, from 6.9% to 1.6%.

3 Result
========

The top was rebuilt at 669df67 (``make gds-top views-top``). Its slice is
the same layout as in run 14, but its GDS carries new timestamps, so the
slice was run again in full on it (``signoff run signoff/vrs_slice.toml -j
12 --record``) and passes every group, with the figures of run 14.

The top's first full run on this layout passed every group but ``levels``
and the goals. It had started before the slice's run, so the levels check
found no run of the slice on this GDS, and the power and drop analyses
counted no power for the slices (51.7 mW in all). Its drop of 0.69% was
therefore not a figure of the design. The top was run again in full after
the slice (``signoff run signoff/vrs_top.toml -j 14 --record``), and that
run is the one recorded. Every group passes there but the goals, which
stand in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS vrs_slice: 27 passed
   SIGNOFF OPEN vrs_top (not signed off): 28 passed; open: goals
   pass drop/VDD: 1.5663 % (at most 2), 9.87 mV at u_slice2 (316.353, 88.964)
   pass drop/VSS: 1.7273 % (at most 2), 10.9 mV at u_slice2 (316.353, 88.58)
   pass port_skew/func/SS/clk: 0.021709 ns (at most 0.05), u_station0.out_data_n[24]$_DFFE_PP_/CLK at 0.5121, mean 0.5338
   pass setup/func/SS: 0.025354 ns (at least 0), u_return.replay_first[0]$_DFF_P_/QN to u_halo.g_sram[1].u_sram.u_macro/addr_in[6]
   pass hold/func/FF: 0.006711 ns (at least 0), ret_data[200] to u_return.skid_data[1][200]$_DFFE_PP_/D
   fail bench_beats_per_cycle: 0.992 (at least 1) [open]
   fail bench_pixels_per_lane_cycle: 0.943 (at least 1) [open]

The table compares the top with run 14.

============================ ============ ============ ============
Figure                       Run 14       Run 15       Target
============================ ============ ============ ============
Setup slack, SS              +0.7 ps      +25.4 ps     0 or more
Hold slack, FF               +11.2 ps     +6.7 ps      0 or more
Port skew, clk               63.2 ps      21.7 ps      50 ps
Static drop, VDD and VSS     6.9%, 6.5%   1.6%, 1.7%   2% each
Power, SS                    285.0 mW     285.2 mW     --
Flat setup slack, SS         -6.1 ps      +11.1 ps     0 or more
Flat hold slack, FF          +8.5 ps      +8.5 ps      0 or more
Core skew, both levels       79.5 ps      53.3 ps      100 ps
Clock insertion, SS          574.5 ps     557.0 ps     595 ps
SLVT share, top              0.0%         2.0%         32% at most
Router and deck violations   0            0            0
============================ ============ ============ ============

The own checks ran on this layout (``make own-checks``) and all pass. The
SLVT share of 2.0% counts every standard cell, fill included, as the
check always has. Most of the SLVT cells are fill beside the swapped
cells.

.. figure:: pictures/vrs_top_route3.png

   Routed top at 669df67, with the denser M7 straps over the slices.

4 Not checked
=============

The trial drop analyses rebuilt the grid on the run 14 database and were
not sign-off runs; the recorded run's drop is within 0.1 points of the
trial's on VDD. The goals were not worked on and stay open.
