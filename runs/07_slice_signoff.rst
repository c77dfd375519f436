====================================
Run 7: slice sign-off at the band-only commit
====================================

.. ----------------------------------------------------------------------
.. 07_slice_signoff.rst  full sign-off run of the routed slice
.. ----------------------------------------------------------------------

1 Run
=====

The slice was rebuilt from an empty build folder at commit f9ef8d9, whose
slice RTL is that of commit 7a9b692 (band-only slice 3 job), with ``make
gds-slice views-slice`` at 4 threads. The whole sign-off then ran as
``signoff run signoff/vrs_slice.toml -j 4 --record`` in about 12 minutes,
and wrote its figures to ``runs/signoff.csv``.

.. image:: pictures/vrs_slice_route2.png

2 Result
========

The layout items all pass: size, structure, design, equivalence,
placement, LVS, RTL, grid, crossings, electrical, parasitics, slack,
corners, routing, macros, clocks, SDC, constrained, exceptions and DRC.
Every item that runs the testbench fails or stays open, because the
slice is tested by the top's ``workload`` run, which fails on latency.

::

   OPEN  bench   fail run/test=workload,seed=1: BENCH FAIL: 36 errors, first: block (123, 4)
                 at 0x400d1240 on wb3 written 19 cycles after its last beat (1 of tile (31, 0)), limit 18
   ERROR coverage  error run: run test=workload,seed=1 of vrs_tb does not pass
   FAIL  gatesim   fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones
   SIGNOFF FAIL vrs_slice (not signed off): 21 passed; failed: coverage, mutants, gatesim, power, ir; open: bench

The gate-level runs fail on the same block as the RTL run, so the
netlists behave as the RTL does.

3 Figures
=========

The figures below are sign-off's, from this run's report.

================================ ============= ======================
Figure                           Value         Target
================================ ============= ======================
Cells, synthesized               20,152        about 24,000 planned
Setup slack, SS, func            +26.3 ps      0 or more
Hold slack, FF, func             +5.8 ps       0 or more
Hold slack, SS, func             +23.4 ps      0 or more
Setup slack, SS, shift           +6.73 ns      0 or more
Utilization                      52.9%         54%
Router and DRC violations        0             0
Clock arrival, SS                200 ps        --
Clock skew                       18.5 ps       --
Clock slew                       39.8 ps       60 ps at most
Wire length                      156,911 um    --
================================ ============= ======================

4 Not checked
=============

Coverage, power, IR drop and the mutants were not measured, because each
needs the workload to pass. The DRC deck ran on 36 of the die's 168
windows. Hold at FF keeps 5.8 ps, which is about the 4 to 6 ps that flat
timing is known to lose inside a block, so flat timing must confirm it.
