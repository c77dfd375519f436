====================================
Run 10: slice sign-off, one-stage lanes
====================================

.. ----------------------------------------------------------------------
.. 10_slice_signoff.rst  slice rebuilt and signed off at the one-stage lanes
.. ----------------------------------------------------------------------

1 Run
=====

The slice was rebuilt from an empty build folder at commit c1286f3 (``make
gds-slice views-slice``, 51 s on four threads from synthesis to GDS and the
three timing views) and run through the sign-off command in full
(``signoff run signoff/vrs_slice.toml -j 4 --record``, 13 minutes). The
figures it wrote stand in ``runs/signoff.csv``.

2 Result
========

The verdict is OPEN. Every layout and timing group passes, 21 groups in
all, and the six groups that run the testbench stay open for the reason in
``signoff/pending``: the workload still writes slice 3 blocks after 19
cycles against 18. The one-stage lanes of run 8 leave less setup slack than
run 7, because the lane path now fills the cycle. The worst setup path is
no longer in the lanes but on the output stage's read pointer.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   setup/func/SS   0.008362 ns (at least 0), wb_ready to u_output_stage.read_pointer[3]$_SDFF_PP0_/D
   hold/func/FF    0.008579 ns (at least 0), wb_ready to u_output_stage.g_quarter[0].u_regfile.u_macro/ren_in
   port_skew/func/SS/clk 0.012188 ns (at most 0.05)
   OPEN  bench        0 of 1 items passed
   SIGNOFF OPEN vrs_slice (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

The table compares this run with run 7.

============================ ============ ============ ============
Figure                       Run 7        Run 10       Target
============================ ============ ============ ============
Commit                       f9ef8d9      c1286f3      --
Setup slack, SS, func        +26.3 ps     +8.4 ps      0 or more
Hold slack, FF, func         +5.8 ps      +8.6 ps      0 or more
Logic cells, synthesized     20,152       19,448       48,000 x 1.5
Registers                    --           4,866        --
Utilization (sign-off)       52.9%        53.1%        54%
Router and deck violations   0            0            0
Clock skew                   18.5 ps      18.1 ps      --
============================ ============ ============ ============

.. figure:: pictures/vrs_slice_route3.png

   Routed slice at c1286f3: the two row-store SRAMs in the north corners,
   the four output banks on the south edge.

3 Not checked
=============

Coverage, mutants, gate-level runs, power and IR drop did not run to a
result, because each needs a passing workload. The deck ran on 36 of the
die's 168 windows, as the command draws them.
