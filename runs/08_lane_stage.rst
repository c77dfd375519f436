====================================
Run 8: fill lanes in one stage
====================================

.. ----------------------------------------------------------------------
.. 08_lane_stage.rst  bench, synthesis and placement of the one-stage lanes
.. ----------------------------------------------------------------------

1 Run
=====

The twelve testbench runs were run by ``signoff run signoff/vrs_top.toml
--only bench`` at commit 9e2c39e and at commit 69dee5c (42 s and 46 s with
the build, under 1.1 s of simulation for all twelve runs). Both commits
were also run in the simulator directly, and 69dee5c in the four-state
simulator. The slice was synthesized (``make synth-slice``), placed
(``make place-slice``) and proved equal to its netlist (``make
equiv-slice``) at commit 69dee5c. ``make check-edge-latency`` ran at both
commits.

2 Cause and fix
===============

At 9e2c39e all 54 errors were slice 3 blocks on ``wb3`` at 19 to 23 cycles.
Slice 3's first block of a beat left 11 cycles after the beat's acceptance,
and the beat that ends a tile in the last tile row and column at 4x4
bilinear releases twelve slice 3 blocks onto one port.

The fill lanes now make the horizontal and the vertical blend in one
stage, and the address and strobes drop their middle register, so every
block leaves one cycle sooner. The slice loses 729 registers, the 80
blend bits and three weight bits of each lane's first stage and the middle
address, strobe and valid registers, and its cells fall by 1,123.
The one-stage lane path fills the cycle in the synthesis estimate, and
the worst path of the estimate is the 32-bit address adder between the tap
register and the pixel address register, 8 ps short. Placement meets the
clock with 33.3 ps to spare.

The lines below are the last two misses of the ``wide`` run at 9e2c39e and
then at 69dee5c.

.. code-block:: text

   ERROR block (475, 22) at 0x40229d20 on wb3 written 22 cycles after its last beat (1 of tile (119, 2)), limit 18
   ERROR block (475, 23) at 0x4022d920 on wb3 written 23 cycles after its last beat (1 of tile (119, 2)), limit 18

   ERROR block (475, 22) at 0x40229d20 on wb3 written 21 cycles after its last beat (1 of tile (119, 2)), limit 18
   ERROR block (475, 23) at 0x4022d920 on wb3 written 22 cycles after its last beat (1 of tile (119, 2)), limit 18

3 Figures
=========

The table compares the two commits. The throughput figures are the
``workload`` run's (seed 1).

============================ ======== ======== ==========
Figure                       9e2c39e  69dee5c  Target
============================ ======== ======== ==========
Runs passing                 5 of 12  5 of 12  12
Errors, all runs             54       30       0
Pixel errors                 0        0        0
return_to_write_cycles       23       22       18
beats_per_cycle              0.992    0.992    1.0
beats_per_cycle_bilinear     0.984    0.984    --
pixels_per_lane_cycle        0.946    0.946    1.0
Slice cells, synthesized     20,603   19,480   --
Slice registers, synthesized 5,595    4,866    --
Slice setup slack, placed    +32.9 ps +33.3 ps 0 or more
Slice utilization, placed    51.2%    51.3%    54%
============================ ======== ======== ==========

The slice figures at 9e2c39e are those of run 6, whose slice RTL is the
same. The four-state simulator gave the same failing blocks and latencies
as the two-state one in all twelve runs at 69dee5c, and only the absolute
times differed in ``edges`` and ``errors``. The edge latency check failed
ten of twelve runs at both commits with the same error counts. The
``random`` and ``registers`` runs measured a few samples differently
under back-pressure (9 and 11 samples in ``random``, largest
back-pressured latency 52 and 46 cycles in ``registers``).

4 Not checked
=============

The slice was not routed and its views were not written again, so the top
was not placed against it. The top was not synthesized, because its RTL
did not change. The slice's early sign-off on the placed DEF was not run.
A lowered ready limit for slice 3 was simulated and not committed
(*Havenstone-VRS design review*, section 2.2).
