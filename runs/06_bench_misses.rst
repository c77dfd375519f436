====================================
Run 6: testbench misses of slice 3
====================================

.. ----------------------------------------------------------------------
.. 06_bench_misses.rst  pixel and latency misses, before and after
.. ----------------------------------------------------------------------

1 Run
=====

The twelve testbench runs were run by ``signoff run signoff/vrs_top.toml
--only bench`` at commit f655282 and again at commit 3077682 (41 s and
45 s). The slice was synthesized (``make synth-slice``) and placed (``make
place-slice``) at commit 3077682.

2 Cause and fix
===============

At f655282 the runs had 188 wrong pixels, two blocks written before a beat
they need and 436 latency misses. The wrong pixels and the early blocks
were slice 3's lower-right sample in the last image rows, which the job
carried at the band's row. The job now carries the right sample at the
last image row too, and the left row waits for the right tile's row that
has it. The worst latency misses, up to 102 cycles, were last rows of held
W = 1 tiles waiting for the right tile. That row now leaves at once and a
column-only job writes its column word after the upper tile's band. A job
without blocks that only writes the row store no longer takes a tap-select
cycle.

The remaining misses are all latency, 19 to 28 cycles. Their classes and
counts are in *Havenstone-VRS design review*, section 2.

3 Figures
=========

The table below compares the two commits. The figures are the
``workload`` run's (seed 1).

============================ ======== ======== ========
Figure                       f655282  3077682  Target
============================ ======== ======== ========
Runs passing                 3 of 12  4 of 12  12
Errors, all runs             626      272      0
Pixel errors                 188      0        0
return_to_write_cycles       102      24       18
beats_per_cycle              0.992    0.992    1.0
beats_per_cycle_bilinear     0.983    0.984    --
pixels_per_lane_cycle        0.944    0.948    1.0
Slice cells, synthesized     20,158   20,995   --
Slice setup slack, placed    --       +47 ps   0 or more
Slice utilization, placed    --       51.3%    54%
============================ ======== ======== ========

A few lines of the ``wide`` run's log at 3077682 show the last-column
burst that remains.

.. code-block:: text

   ERROR block (479, 5) at 0x401ea1a0 on wb3 written 19 cycles after its last beat (1 of tile (119, 0)), limit 18
   BENCH FAIL: 13 errors, first: block (479, 5) at 0x401ea1a0 on wb3 written 19 cycles after its last beat (1 of tile (119, 0)), limit 18

4 Not checked
=============

The slice was not routed and its views were not written again, so the top
was not placed against the new slice pins (``halo_right_last``,
``desc_column_skip``). The equivalence of the slice's netlist with its RTL
passed (``make equiv-slice``), and so did the slice's early sign-off on the
placed DEF. Mutants, coverage and gate-level runs wait for the bench to pass.
