====================================
Run 5: first full testbench run
====================================

.. ----------------------------------------------------------------------
.. 05_first_bench.rst  top-level bench on the complete RTL
.. ----------------------------------------------------------------------

1 Run
=====

The twelve runs of the testbench were run by ``signoff run
signoff/vrs_top.toml --only lock,design,bench`` at commit e01b248 (48 s).
Two passed (``random`` and ``rate_1x4``).

2 Failures
==========

Ten runs fail, and all their misses fall in two classes.

- Latency. Blocks reach the write ports 19 to 20 cycles after their last
  beat at a single rate, against 18, and far later in mixed-rate bilinear
  frames. Beats are taken into the return station's skid buffer and then
  wait for job credits, so the queue ahead of a beat is not bounded by the
  credit counter as the specification intends.
- Pixels. Slice 3's lower-right sample in the last image rows is taken at
  the band's own row, which is the open point of the design review.

The workload printed these figures (``workload``, seed 1).

=========================== ======== =======
Figure                      Value    Goal
=========================== ======== =======
beats_per_cycle             0.845    1.0
beats_per_cycle_bilinear    0.775    --
pixels_per_lane_cycle       0.944    1.0
return_to_write_cycles      186      18
beats_per_cycle_1x4         0.914    --
=========================== ======== =======

3 Next
======

The port's ready is to come from the credit counter itself, counting the
work each slice owes, so that an accepted beat does not wait.
