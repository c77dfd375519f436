====================================
Run 6: testbench misses of slice 3
====================================

.. ----------------------------------------------------------------------
.. 06_bench_misses.rst  pixel and latency misses, before and after
.. ----------------------------------------------------------------------

1 Run
=====

The twelve testbench runs were run by ``signoff run signoff/vrs_top.toml
--only bench`` at commit f655282 and again at commit 155a671 (41 s and 50 s
with the build). The slice was synthesized (``make synth-slice``) and
placed (``make place-slice``) at commit 155a671, and the top was
synthesized (``make synth-top``) at both commits.

2 Cause and fix
===============

At f655282 the runs had 188 wrong pixels, two blocks written before a beat
they need and 436 latency misses. The wrong pixels and the early blocks
were slice 3's lower-right sample in the last image rows, which the job
carried at the band's row. That band now goes as a job of its own after
the right tile's row at the last image row, which carries that row's
sample in a column the band never reads. The worst latency misses, up to 102 cycles, were last rows
of held W = 1 tiles waiting for the right tile. That row now leaves at once
and a column-only job writes its column word after the upper tile's band.

Most of the misses of 19 to 28 cycles came from slice 3's replays. A held
left tile of H = 1 gave slice 3 one job a row, and S1 stood for the replay
engine with all four slices. The halo buffer now reads two H = 1 rows at
once and sends them as one job, and it holds a second request while it
replays the first. A job without blocks that only writes the row store no
longer takes a tap-select cycle.

The 54 misses left are all on ``wb3``. Their classes are in
*Havenstone-VRS design review*, section 2.

3 Figures
=========

The table below compares the two commits. The figures are the
``workload`` run's (seed 1).

============================ ======== ======== ==========
Figure                       f655282  155a671  Target
============================ ======== ======== ==========
Runs passing                 3 of 12  5 of 12  12
Errors, all runs             626      54       0
Pixel errors                 188      0        0
return_to_write_cycles       102      23       18
beats_per_cycle              0.992    0.992    1.0
beats_per_cycle_bilinear     0.983    0.984    --
pixels_per_lane_cycle        0.944    0.946    1.0
Slice cells, synthesized     20,158   20,603   --
Slice setup slack, placed    --       +32.9 ps 0 or more
Slice utilization, placed    --       51.2%    54%
Top cells, synthesized       46,998   49,342   --
============================ ======== ======== ==========

A few lines of the ``wide`` run's log at 155a671 show the last-column
burst that remains.

.. code-block:: text

   ERROR block (323, 23) at 0x4015c840 on wb3 written 19 cycles after its last beat (7 of tile (81, 2)), limit 18
   BENCH FAIL: 8 errors, first: block (323, 23) at 0x4015c840 on wb3 written 19 cycles after its last beat (7 of tile (81, 2)), limit 18

Over eight further seeds of every run (96 runs, not part of the sign-off
set) the two-state simulator gave 404 errors, all latency, and 42 runs
passed. The four-state simulator gave the same result as the two-state one
on all twelve sign-off runs at 51b5363 and at 155a671. On 15 further runs
at 51b5363 it agreed on 14, and on the fifteenth (``edges``, seed 53)
every block came one cycle later in one of the two and the count was 11
against 12. At the commit before 51b5363 it found 16 pixel errors in the
``registers`` run that the two-state simulator did not show, from a read
of a flag before its loop had set it in the halo buffer, which 51b5363
mends.

4 Not checked
=============

The slice was not routed and its views were not written again, so the top
was not placed against the new slice pins (``desc_column_skip``,
``desc_own_split``, ``desc_row_pair``). The top was only synthesized. In
the synthesis report's ideal-clock timing its ``u_return`` unit misses by
up to 53.5 ps (120.1 ps at f655282), and the halo buffer's read-ahead path
from S1 to the SRAM enable misses by 8.6 ps, where the halo buffer's worst
path had 55.0 ps to spare at f655282, while the estimate with the layout
meets the clock. The equivalence of the slice's netlist with its RTL
(``make equiv-slice``) passed at 155a671, and so did the slice's early
sign-off on the placed DEF. Mutants, coverage and gate-level runs wait for
the bench to pass.
