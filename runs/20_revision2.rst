========================================================
Run 20: revision 2, tiles walked from the right, on RTL
========================================================

.. ----------------------------------------------------------------------
.. 20_revision2.rst  bench figures of revision 2 at its freeze
.. ----------------------------------------------------------------------

1 Cause and change
==================

Release 1.0 walked each tile row from the left, so slice 3's rows of every
bilinear tile with W of 2 or more waited in the halo buffer and were
replayed when the right tile arrived. A right row released up to four held
rows behind the work queued ahead (edge latency 13 against 8), a
last-column tile gave slice 3 twice the work of the other slices
(``pixels_per_lane_cycle`` 0.942), and S1 sent a W = 4 beat's two rows in
two cycles (4x1 nearest 0.501), all at run 18.

Revision 2 walks the diagonals from the right (*Havenstone-VRS
specification*, sections 2.4 to 6). The halo buffer keeps each tile row's
first column in two parity copies, nothing is held or replayed, and a
nearest W = 4 beat leaves S1 as one row-pair job. The second review's
faults and the testbench's findings on this RTL are in *Havenstone-VRS
design review*, section 3, with the RTL changes in *Havenstone-VRS
specification*, section 13.

2 Result
========

The twelve bench runs were run in the simulator at e2af337, with the RTL
frozen at 764473a, and all pass. The figures below are printed by the
``workload`` and ``rate_1x4`` runs.

================================ =============== ========== ==========
Figure                           Goal            Run 18     Run 20
================================ =============== ========== ==========
beats_per_cycle                  1.0 or more     1.000      1.000
pixels_per_lane_cycle            1.0 or more     0.942      1.000
return_to_write_cycles           18 at most      18         17
beats_per_cycle_4x1 (nearest)    1.0             0.501      1.000
beats_per_cycle_1x4_bilinear     --              0.911      0.928
beats_per_cycle_2x2_bilinear     --              --         0.945
beats_per_cycle_4x1_bilinear     --              --         0.493
write_cycles_behind_first_beat   18 at most      --         17
================================ =============== ========== ==========

The edge latency check and the latency check were run on the RTL of
54c4d08 with its testbench, which differs from 764473a in the ready path
and the rate registers: every run passes, the largest edge latency is 7
cycles against 8, and the write ports take 8 to 17 cycles. The sign-off
command's mutants group on the same RTL caught 93.3% of all mutants and
85% of the control mutants, with line coverage 99.7% and branch coverage
98.9%.

A trial layout of the top at a94e1cb with the hold repair of run 19
(before the return pins moved) passed the sign-off command's slack,
electrical and clocks groups, with setup +13.6 ps at SS and hold +11.8 ps
at FF. Synthesis gives 39,874 cells, 10,970 of them registers, against
44,451 and 11,753 at release 1.0.

``make bench-round-trip`` at 595d083 (RTL of 764473a, 512x64 frames in
the simulator) gives the rates below against the dispatcher's round trip
in cycles. The table of *Havenstone-VRS specification*, section 10.4,
still gives release 1.0's figures.

========== ========= ========== ========= ========== ========= ==========
Round trip 1x1 beats 1x1 pixels 2x2 beats 2x2 pixels 4x4 beats 4x4 pixels
========== ========= ========== ========= ========== ========= ==========
0          0.9971    0.2495     0.9743    0.9743     0.2515    1.0000
128        0.6650    0.1663     0.1979    0.1979     0.0514    0.2052
512        0.2011    0.0503     0.0528    0.0528     0.0133    0.0533
2048       0.0531    0.0133     0.0134    0.0134     0.0034    0.0135
========== ========= ========== ========= ========== ========= ==========

3 Layout of the frozen RTL
==========================

The top was laid out at 230a801 (RTL of 764473a, the flow of run 19 with
the return pins at the north-west corner), from the slice layout of
release 1.0, whose synthesized netlist is unchanged. ``make final-top``
took 5 min 5 s. The figures below are the flow's own reports, not the
sign-off command's.

.. code-block:: text

   setup_wns_ps_SS                    16.9
   hold_wns_ps_FF                     12.8
   all (hold buffers)               4589     383.21 um2
   utilization_pct                   58.50
   PASS pin_place:ret: 290 pins from 12.20 um east of the west edge
   PASS return_registers: 768 port registers, 0 more than 25.0 um from the return pins

The router reported no violations after the ECO stage. The layout picture
is ``runs/pictures/vrs_top_rev2_run20.png``.

4 Not checked
=============

- The edge latency check, mutants and coverage were not repeated on the
  RTL of 764473a, and the whole sign-off of revision 2 was not run.
- The sign-off command was not run on the layout of section 3, so its
  clocks group has not judged ``ret_ready``'s clock, which keeps the
  delay buffer of run 19, derived on release 1.0's RTL.
- No frame writes an unaligned RATE_BASE to show that a rate burst that
  crossed a 4 KB boundary before 80f465d no longer does.
- 1x4, 2x2 and 4x1 bilinear stay below one beat a cycle: the launch rule
  at the ends of a strip, and the two S1 cycles of a bilinear W = 4 beat.
- Two mutants of the ready check survive and need a better test.
