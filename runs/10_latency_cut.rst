====================================
Run 10: latency cut for slice 3
====================================

.. ----------------------------------------------------------------------
.. 10_latency_cut.rst  bench, synthesis and layout of the latency cut
.. ----------------------------------------------------------------------

1 Run
=====

The twelve testbench runs were run by ``signoff run signoff/vrs_top.toml
--only bench`` at commit c1286f3, where the round started, and at commits
001ca1e, 864de5a, 22dbfa1 and 7347009 (44 s to 108 s with the build, on a
shared machine). Commits 864de5a and 22dbfa1 were also run in the
four-state simulator. Both levels were synthesized, routed to GDS and
timed at commit c1286f3, the slice at 001ca1e and the top at 864de5a
(``make gds-slice views-slice`` and ``make gds-top``), and the slice was
proved equal to its netlist at 864de5a (``make equiv-slice``). ``make
check-edge-latency`` ran at c1286f3, 864de5a and 7347009, and ``make
check-bus-cycles`` at 864de5a, where it passes on all twelve buses. ``make
check-bus-cycles-bad`` ran at 864de5a and 22dbfa1, and ``make
check-edge-latency-bad`` at 864de5a and 7347009.

2 Cause and fix
===============

At c1286f3 all 30 errors were slice 3 blocks on ``wb3`` at 19 to 22
cycles. A slice 3 block left 10 cycles after its beat's acceptance at
best, and the beat that ends a tile in the last tile row and column at
4x4 bilinear releases twelve slice 3 blocks onto one port.

Commit 001ca1e takes out the slice's pixel register. The lanes sum their
nine terms in one carry chain instead of two blends in series and feed the
``wb_`` register and the output queue directly. Each lane has its own
registered copies of the term selects, so that their fan-out stays off the
path, and the block address is summed beside the lanes with a log-depth
carry. Every block of every slice leaves one cycle sooner.

Commit 864de5a lets S1 load a slice 3 direct row into the halo job
register in place of its own job register, while the halo queue is empty,
nothing of the previous cycle is on its way to it and slice 3 has a
credit. Only the valid waits for S1's decision. Replayed rows still pass
both registers, so slice 3 takes its jobs in the same order.

The twelve-block beat still misses. Its last block leaves at
4 + 11 + 4 = 19 cycles with slice 3 idle, and the misses show two or three
cycles of earlier work ahead of it. The third cycle needs the slot look-up,
S1 and the halo queue in one cycle after the ``ret_`` port register, which
was not attempted (*Havenstone-VRS design review*, section 2.2).

The lines below are the last misses of the ``narrow`` run at c1286f3 and
then at 864de5a.

.. code-block:: text

   ERROR block (11, 46) at 0x400fdac0 on wb3 written 21 cycles after its last beat (1 of tile (3, 5)), limit 18
   ERROR block (11, 47) at 0x400fdce0 on wb3 written 22 cycles after its last beat (1 of tile (3, 5)), limit 18

   ERROR block (11, 46) at 0x400fdac0 on wb3 written 20 cycles after its last beat (1 of tile (3, 5)), limit 18
   ERROR block (11, 47) at 0x400fdce0 on wb3 written 21 cycles after its last beat (1 of tile (3, 5)), limit 18

3 Figures
=========

The table compares the commits. The throughput figures are the
``workload`` run's (seed 1), slack is at SS in the ``func`` mode and hold
at FF, from each level's routed layout. The slice was synthesized and
routed at 001ca1e, and commit 864de5a has the same slice RTL, so its
slice figures are those of 001ca1e. The top at 864de5a was routed against
that slice's views.

============================== ========== ========== ========== ==========
Figure                         c1286f3    001ca1e    864de5a    Target
============================== ========== ========== ========== ==========
Runs passing                   5 of 12    6 of 12    6 of 12    12
Errors, all runs               30         16         14         0
Pixel errors                   0          0          0          0
return_to_write_cycles         22         21         21         18
beats_per_cycle                0.992      0.992      0.992      1.0
beats_per_cycle_bilinear       0.984      0.984      0.985      --
pixels_per_lane_cycle          0.946      0.946      0.946      1.0
Slice cells, synthesized       19,480     21,831     21,831     --
Slice registers, synthesized   4,866      4,691      4,691      --
Top cells, synthesized         49,719     --         48,870     --
Top registers, synthesized     12,875     --         12,875     --
Slice setup slack, routed      +5.8 ps    +11.1 ps   +11.1 ps   0 or more
Slice hold slack, routed       +10.0 ps   +8.5 ps    +8.5 ps    0 or more
Slice utilization, routed      53.2%      52.6%      52.6%      54%
Top setup slack, routed        +0.3 ps    --         +15.8 ps   0 or more
Top hold slack, routed         +13.0 ps   --         +0.9 ps    0 or more
============================== ========== ========== ========== ==========

The synthesis estimate of the slice meets the clock by 2 ps at 864de5a,
against a miss of 8 ps at c1286f3 on the address adder, and its latest
path runs from a lane's term select to the ``wb_`` data register. By ideal
clocks, before any repair, its worst endpoints are the output queue's read
pointer from ``wb_ready`` (-87.4 ps), which arrives 600 ps into the cycle,
the pitch multiples (-51.3 ps), which follow the pitch a cycle late, and
the lanes' path into the ``wb_`` data register (-23.3 ps). At c1286f3 the
same reading gave -108.1 ps on the read pointer and -36.5 ps on the pixel
register. The top's estimate meets the clock by 4 ps. By ideal clocks its
worst endpoints are ``ret_ready`` from ``ret_tag`` (-93.9 ps, -108.6 ps at
c1286f3), the halo SRAMs' enables from the replay request (-35.6 ps) and
the halo job register's base from S1 (-17.3 ps), the new path of the early
row. Both routed layouts have no router or DRC fault.

The four-state simulator gave the same failing blocks and latencies as the
two-state one in all twelve runs at 864de5a and at 22dbfa1. Commit 22dbfa1
renames S1's new outputs, because the bad case of ``make
check-bus-cycles-bad`` declares registers of the same names and failed to
compile at 864de5a. Its netlist is the same as at 864de5a, byte for byte,
and the check fails both bad cases as expected again.

The table below gives ``make check-edge-latency`` at c1286f3 and at
7347009, whose RTL is that of 22dbfa1. At 864de5a the ``random`` run failed
on a monitor error, two jobs of tile (0, 4) that also matched tile (0, 5),
launched on the same slot but without a beat yet. Commit 7347009 takes
such a tile out of the candidates (*Havenstone-VRS specification*, section
10.2), which leaves every figure of c1286f3 unchanged. ``make
check-edge-latency-bad`` still fails its bad case.

=============== ============== ============== ============== ==============
Run             Over 8,        Largest,       Over 8,        Largest,
                c1286f3        c1286f3        7347009        7347009
=============== ============== ============== ============== ==============
workload        19             9              16             9
random          0              6              0              6
edges           116            15             116            15
wide            377            11             376            11
right_first     61             11             49             11
slots32         0              7              0              7
narrow          0              8              0              7
tall            19             11             14             10
rate_1x4        0              none           0              none
resets          45             10             39             10
registers       0              none           0              none
errors          91             11             78             11
=============== ============== ============== ============== ==============

Latencies are in cycles without back-pressure. Seven runs fail at both
commits, and ``random`` has 12 samples at c1286f3 and 25 at 7347009.

4 Not checked
=============

The flat timing across both levels (``make check-flat-timing``), the
sign-off command's layout items and the gate-level runs were not run.
Commit 001ca1e was not run in the four-state simulator, and its top was
not synthesized or routed. The mutants were not run, because the
testbench still fails. Holding ``ret_ready`` until slice 3 is
idle for a twelve-block beat was not built.
