================================================
Run 17: launch rule, ready check and heavy beats
================================================

.. ----------------------------------------------------------------------
.. 17_throughput_latency.rst  throughput and latency round on the top
.. ----------------------------------------------------------------------

1 Cause
=======

At run 15 the goals were the only open sign-off item. The nearest frame of
the workload took 3,024 beats in 3,048 cycles (``beats_per_cycle`` 0.992),
because the launch rule let one tile be in flight at the start and end of
the strip, although a nearest frame has no dependency between tiles. At
1x4 nearest the ready check charged the first half of a W = 1 row the
second half's work, and the port idled once in every five cycles (0.755).
The launch path from a tile's last beat to the next tile's first took 8
cycles. A hoarded 4x4 frame, added to ``slots32`` as a testbench frame,
wrote one slice 3 block 19 cycles after its beat, and the ``wide`` run at
seed 1 did the same. Both beats were of heavy slots and waited at the port
while the ready check counted four cycles of slice 3 work ahead.

2 Fix
=====

- A nearest frame launches on a free slot alone, and the testbench's
  launch check takes no predecessor in a nearest frame (commit c8fde04).
- A beat taken before its look-up is counted like the beat that follows
  the one ahead of it in the same tile (c8fde04).
- The scoreboard's neighbour compare is registered once and reduced into
  the launch decision, and an entry whose last beat passes S1 in the
  compare cycle counts as FREE or HELD at once (commit 67a9226).
- A waiting beat of a heavy slot is taken only with at most three cycles
  of slice 3 work counted ahead (67a9226). A limit of four still gave both
  19-cycle blocks.

*Havenstone-VRS design review*, section 2.3, lists the steps that were
simulated against the 4x4 bilinear idle cycles and not kept.

3 Result
========

All twelve testbench runs pass in the simulator at 67a9226, and the sign-off
command's bench and mutants groups pass on it (``signoff run
signoff/vrs_top.toml --only lock,design,bench,mutants``, mutants 93.3% and
control 95%). The figures of the workload and ``rate_1x4`` runs are below.

============================= ========= ========= =========
Figure                        Run 15    c8fde04   67a9226
============================= ========= ========= =========
beats_per_cycle               0.992     1.000     1.000
beats_per_cycle_bilinear      0.985     0.985     0.987
pixels_per_lane_cycle         0.943     0.943     0.942
return_to_write_cycles        18        18        18
beats_per_cycle_1x4           0.755     1.000     1.000
beats_per_cycle_1x4_bilinear  0.736     0.886     0.911
beats_per_cycle_4x1           0.479     0.479     0.501
beats_per_cycle_2x2           0.914     1.000     1.000
============================= ========= ========= =========

The top was placed and routed on 67a9226 (``make gds-top views-top``), and
its slack alone was judged (``signoff run --only slack``).

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1324 s
   setup/func/SS pass 0.004431 ns (at least 0), ret_data[94] to u_return.skid_data[0][94]$_DFFE_PP_/D
   hold/func/FF pass 0.018939 ns (at least 0), ret_tag[9] to u_return.port_index[4]$_DFF_P_/D

The worst setup path is a ``ret_data`` input into the skid buffer, which the
RTL change does not touch. The full sign-off of the release layout is
recorded in its own run.

4 Not met or not checked
========================

- ``pixels_per_lane_cycle`` stays at 0.942 against 1.0. It needs no idle
  cycle in 1,024 on each port, while S1 feeds the four slices together and
  the strip starts and ends with one or two tiles in flight.
- ``beats_per_cycle_4x1`` is 0.501, because S1 takes the two rows of a
  W = 4 beat in two cycles. A row-pair job for both rows was not tried.
- ``make check-edge-latency`` still fails five of twelve runs, with the
  largest latency at 13 cycles in ``edges`` against 8 (*Havenstone-VRS
  specification*, section 10.3). A ready hold on the halo queue's
  occupancy was simulated and left the largest latencies as they were.
- The 19-cycle cases were traced in the simulator only. The probe of the
  ready check that showed the four counted cycles is not kept.
