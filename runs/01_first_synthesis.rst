=====================================
Run 1: first synthesis and LANES
=====================================

.. ----------------------------------------------------------------------
.. 01_first_synthesis.rst  cell counts and the lane count
.. ----------------------------------------------------------------------

1 Result
========

Both levels were synthesized at the slow corner with ``LANES`` = 8 (slice at
commit ba9de68, top at e01b248, ``make synth-slice synth-top``). The counts
are from the synthesis log and ``scripts/vt_share.py``.

========== ========= ========= ======= ========= ====== ================
Level      All cells Logic     Flops   Buffers   SLVT   Planned cells
========== ========= ========= ======= ========= ====== ================
vrs_slice  20,083    15,741    5,526   4,249     4.1%   24,000
vrs_top    52,796    41,335    14,557  11,451    0.9%   16,000
========== ========= ========= ======= ========= ====== ================

2 Lane count
============

Eight lanes give one 4x2 block a cycle, which is what a slice's write port
drains, so fewer lanes would miss the pixel rate and more would idle. With 8
lanes the slice comes to 20,083 cells, below the planned 24,000. As the
plan requires, nothing was added: ``LANES`` stays at 8 and the planned slice
size is corrected to about 20,000 cells in the specification.

3 Top
=====

The top is 3.3 times its plan. Its flops sit in the halo buffer's job queue
(16 full jobs, 3,928 flops), the slot scoreboard (2,903), the return
station's skid buffer and job registers (2,622), the job registers toward
the slices (2,572) and the launch unit's column rates (1,651). The locked
cell count of 32,000 allows 48,000 logic cells at synthesis, and the top's
41,335 are within it, but the plan's 16,000 is not met. The queue of full
jobs is the first thing to cut.
