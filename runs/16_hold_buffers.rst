===============================================
Run 16: hold buffers on the top's port buses
===============================================

.. ----------------------------------------------------------------------
.. 16_hold_buffers.rst  cause and repair of the port buses' hold buffers
.. ----------------------------------------------------------------------

1 Cause
=======

The top of run 15 (669df67, built again unchanged at 189acb2) holds 18,036
hold buffers. The bus plan's method (the trees of ``make
check-bus-layout``) puts 665, 1,396, 1,678 and 1,022 of them on the pin
side of write-back buses 0 to 3 and 762 on the return bus. A buffer's step
follows from the stage databases: 3,440 were added by the hold repair
after the clock tree (10 ps margin), 14,604 by the one on the global
route (30 ps margin) and one by the setup repair on the detailed route.

The pin side's buffers are not needed by the port budgets. The routed
layout was timed at FF with its extracted parasitics, and each buffer's
worst hold path was taken with and without the delay of its hold buffers.
Every pin-side path but six meets the output budget's 0.0 ns minimum
without them. The six, on wb2, fall to -3.5 ps, and the others keep
+0.3 ps or more.
The path to ``wb2_data[7]`` is typical. Its port register is clocked at
257.5 ps (early) on the south band's tree, and the budgets' reference
register ``u_rate_reader.write_second`` at 319.1 ps (late) on the band's.
After 11.7 ps of reconvergence credit and the 10 ps uncertainty, the data
must reach the pin after 317.4 ps. It arrives at 415.1 ps through five
hold buffers that add 83.8 ps, so 13.9 ps would be left without them.

The hold repair on the global route saw a much larger gap between the two
clocks, for two reasons:

- ``route.tcl`` read the constraints before the global route had given
  the clock any parasitics. The reference was therefore chosen on an
  unwired clock, and came out as the clock pin of the halo SRAM
  ``u_halo.g_sram[0]``. Once the routes were estimated, its late arrival
  at FF was 407.1 ps, 21.0 ps after that of the register which a wired
  clock gives (``u_regs_core.frame_dst_base[5]``, 386.1 ps).
- The global route's estimate puts the mean clock arrival at FF at
  359.0 ps, against 296.3 ps on the extracted route. The port registers
  and the reference share only the trunk, so the derates act on the
  longer branches as well.

The reference's late arrival was thus 107.2 ps after the port register's
early one during that repair, against 61.6 ps on the routed layout, and
``wb2_data[7]`` showed 1.0 ps of hold slack against the 30 ps margin. The
clock tree added to this. After the slices were balanced, the south
band's register tree ended 31.5 ps ahead of the band's at SS (the
tolerance is 15 ps), because the delay buffers that a late slice puts on
both trees add more delay to the band's.

The return bus's buffers are needed by the input budget as it stands. On
the layout of run 15, 778 of its 784 buffers (counted by worst path) lie
on paths that fail without them, down to -50.5 ps. On ``ret_data[200]`` to
``u_return.skid_data[1][200]`` the reference's early clock is 277.2 ps,
the capture register's late clock 326.5 ps, and with the uncertainty and
8.6 ps of library hold the data must arrive after 345.1 ps. It arrives at
356.9 ps through one hold buffer of 16.5 ps, and would fail by 4.7 ps
without it. Both clocks are on the band's tree, but the timer gives no
reconvergence credit between an input budget's reference pin and the
capture register, so the two derated branches stand in full. These
buffers would go only with a minimum input delay of about 0.051 ns on
``ret_*`` in place of 0.0 ns, or with the return registers clocked about
50 ps ahead of the reference at FF, which the setup of ``ret_tag`` to
``ret_ready`` (+28.4 ps at run 15) cannot give. The limits were not
changed.

2 Fix
=====

- The global route's stage reads the constraints after
  ``estimate_parasitics -global_routing`` (commit a3de997).
- The two register trees are balanced again after the slices, until
  both hold (commit 7796973). The south band's tree now ends 9.7 ps from
  the band's (601.7 and 611.4 ps at SS).
- The write-back outputs are kept out of the hold repairs after the clock
  tree and on the global route, by holding the nets from their port
  registers to the pins untouched, and the setup repair on the detailed
  route is followed by a hold repair with a 10 ps margin on the extracted
  parasitics (commit 5599f0a).
- ``make final-top`` writes ``reports/final_hold_buffers.rpt``, which gives
  the hold buffers by port group with their area, power and the worst
  hold slack through them with and without their delay (commit 41e63fc).

3 Result
========

The top was rebuilt at 41e63fc (``make gds-slice views-slice gds-top
views-top``), and its slack was judged by the sign-off command (``signoff
run signoff/vrs_top.toml --only slack``). The last four lines are
items of its ``report.json``. Hold at FF gained 9.0 ps. Setup at SS kept
1.0 ps of its 25.4 ps, on ``ret_tag[1]`` to ``ret_ready`` (+28.4 ps at
run 15). The router left no violations in either detailed route. The
clocks group was run on the same layout (``--only clocks``) and passes.
Its port skew for ``clk`` at SS is 21.6 ps, and the register farthest
from the mean is now the return station's ``port_slot[2]``, 21.6 ps late,
where at run 15 it was the write-back station's ``out_data_n[24]``,
21.7 ps early.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1267 s
   figures: period_ns=1 setup_slack_ns=0.000958 hold_slack_ns=0.015734
   SIGNOFF PARTIAL vrs_top (not signed off): 1 passed; not run: lock, design, ...
   pass setup/func/SS: 0.000958 ns (at least 0), ret_tag[1] to u_return.ret_ready$_SDFF_PP0_/D
   pass hold/func/FF: 0.015734 ns (at least 0), u_station3.out_data_n[40]$_DFFE_PP_/QN to u_station3.out_data_n[96]$_DFFE_PP_/SI
   pass output_hold/func/FF: 0.055718 ns (at least 0), u_rate_reader.rimg_araddr[9]$_SDFFE_PP0P_/QN to rimg_araddr[9]
   pass output_setup/func/SS: 0.077277 ns (at least 0), u_return.ret_ready$_SDFF_PP0_/QN to ret_ready

The table gives the hold buffers of each bus in runs 15 and 16 by the
step that added them, with the bus plan's trees.

============== ========= ========= ========= ========= ========= ========= =========
Bus            Clock 15  Global 15 Total 15  Clock 16  Global 16 ECO 16    Total 16
============== ========= ========= ========= ========= ========= ========= =========
Shader return  535       227       762       504       632       3         1,139
Jobs, slice 0  4         157       161       4         157       15        176
Jobs, slice 1  13        221       234       13        229       220       462
Jobs, slice 2  2         216       218       1         225       74        300
Jobs, slice 3  9         216       225       7         250       31        288
Write-back 0,  5         660       665       0         0         26        26
pin side
Write-back 1,  157       1,239     1,396     1         12        236       249
pin side
Write-back 2,  302       1,375     1,678     2         381       74        457
pin side
Write-back 3,  76        946       1,022     0         18        43        61
pin side
Rate           2         24        26        2         23        0         25
============== ========= ========= ========= ========= ========= ========= =========

The slice side of the write-back buses keeps one buffer or none on each
bus. The next table compares the whole top. Buffers, area and power
are from ``final_hold_buffers.rpt``, which groups each buffer by the ports
at the ends of its worst hold path. Power is the timer's at SS with its
default activity, not the sign-off command's.

=============================== ============ ============
Figure                          Run 15       Run 16
=============================== ============ ============
Hold buffers, top               18,036       15,721
Hold buffers, pin side          3,654        721
Hold buffers, return            784          1,261
Area of hold buffers, top       1,421.4 um2  1,232.1 um2
Area of hold buffers, pin side  321.1 um2    60.8 um2
Dynamic power, hold buffers     9.48 mW      6.84 mW
Leakage, hold buffers           37.0 uW      32.4 uW
Dynamic power, pin side         3.66 mW      0.75 mW
Leakage, pin side               4.81 uW      1.03 uW
Power of the top, SS            93.0 mW      91.7 mW
Setup slack, SS, flow           +11.8 ps     +1.7 ps
Hold slack, FF, flow            +7.0 ps      +16.5 ps
Setup slack, SS, sign-off       +25.4 ps     +1.0 ps
Hold slack, FF, sign-off        +6.7 ps      +15.7 ps
=============================== ============ ============

The setup loss is not in the clocks. In the sign-off command's reports the
reference and ``ret_ready``'s register stand 63.4 ps apart at SS, against
62.9 ps at run 15. The path's logic after the setup repair's
restructuring takes 346.9 ps from the pin, against 318.8 ps at run 15. Two
trials of the repair on the detailed route, one with a 15 ps setup margin
and one with the hold repair ahead of the setup repair, left the flow's
setup slack at +1.7 and +1.6 ps, and were not kept.

4 Not checked
=============

The pin side of write-back 2 keeps 381 buffers from the global route.
They sit between the port register's first buffer and the output buffer,
where the repair should have left them out, and why they were added was
not found. Holding the output buffers' arcs out of the timer instead
left 396 on that bus and failed setup by 16.2 ps in the flow's timing, and
was not kept.

The return bus gained 377 buffers, because the global route's repair now
sees the right reference and meets its margin on the input budget. The
hold repair on the extracted route added 340 buffers to the job buses,
220 of them on slice 1's. In the trials, the paths from the return
station into slice 1 came out about 25 ps worse on the extracted route
than in the global route's estimate.

Three other trials were built and not kept: the reference fix alone
(18,247 buffers, setup -5.3 ps in the flow), the reference and the
balance fixes (17,641, +4.9 ps), and the reference and repair fixes
without the balance (15,568, -21.5 ps). Keeping the return inputs out of
the early repairs as well moved their buffers behind the input logic, to
each register, and gave the return bus 2,584 buffers.

Only the sign-off command's slack and clocks groups were run on this
layout. Of the
own checks, only the bus layout check's script ran (the command of ``make
check-bus-layout``, which passes and gives the hold counts above). Clock
skew, flat timing and bus cycles were not run, so the figures of the bus
plan's other sections stand for run 15 only. The split of each bus's count
by step comes from the same trees, read with the stage databases by a
script that is not part of the repository. The power is not the sign-off
command's, which uses the bench's activity.
