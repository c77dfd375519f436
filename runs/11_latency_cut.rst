====================================
Run 11: latency cut for slice 3
====================================

.. ----------------------------------------------------------------------
.. 11_latency_cut.rst  bench, synthesis and layout of the latency cut
.. ----------------------------------------------------------------------

1 Run
=====

The twelve testbench runs were run by ``signoff run signoff/vrs_top.toml
--only bench`` at commit c1286f3, where the round started, and at commits
001ca1e, 864de5a, 22dbfa1, 7347009, e4336f0, b1d4060, 53dc6ff and dc80408
(44 s to 111 s with the build, on a shared machine). Commits 864de5a,
22dbfa1, e4336f0, b1d4060 and dc80408 were also run in the four-state
simulator. Both levels were synthesized, routed to GDS and timed at commit
c1286f3, the slice at 001ca1e and the top at 864de5a, e4336f0 and b1d4060
(``make gds-slice views-slice`` and ``make gds-top``). The slice was proved equal to its
netlist at 864de5a (``make equiv-slice``) and again at d709923, where its
netlist is the same, byte for byte. ``make check-edge-latency`` ran at
c1286f3, 864de5a, 7347009, b1d4060 and dc80408, and once more with the
testbench of dc80408 on the RTL of c1286f3. ``make check-bus-cycles``
passes on all twelve buses at 864de5a, b1d4060 and dc80408. ``make
check-bus-cycles-bad`` ran at 864de5a, 22dbfa1, b1d4060 and dc80408, and
``make check-edge-latency-bad`` at 864de5a, 7347009, b1d4060 and dc80408.
The mutants of the sign-off command were run at b1d4060 (``--only
mutants``, 479 s), and two of its survivors were checked again by hand
against new testbench frames.

2 Cause and fix
===============

At c1286f3 all 30 errors were slice 3 blocks on ``wb3`` at 19 to 22
cycles. A slice 3 block left 10 cycles after its beat's acceptance at
best, and the beat that ends a tile in the last tile row and column at
4x4 bilinear releases twelve slice 3 blocks onto one port, so its first
block must leave at 7 cycles and slice 3 must be free for it.

Commit 001ca1e takes out the slice's pixel register. The lanes sum their
nine terms in one carry chain instead of two blends in series and feed the
``wb_`` register and the output queue directly. Each lane has its own
registered copies of the term selects, so that their fan-out stays off the
path, and the block address is summed beside the lanes with a log-depth
carry. Every block of every slice leaves one cycle sooner.

Commit 864de5a lets S1 load a slice 3 direct row into the halo job
register in place of its own job register, while the halo queue is empty,
nothing of the previous cycle is on its way to it and slice 3 has a
credit. Commit 22dbfa1 renames the new signals, whose first names the bad
case of ``make check-bus-cycles-bad`` also declares, so that case failed to
compile at 864de5a. Commit e4336f0 forms slice 3's first row of a beat that
enters an empty skid buffer from the slot look-up, a cycle ahead of S1,
when S1's advance in the next cycle is already certain from registers, and
lets a replay read that lost to a halo write hold S1's next write back.
Commit b1d4060 holds ``ret_ready`` before the last beat of a 4x4 tile in
the last tile row, beside a held left tile, until slice 3's tap select
will be free for that beat's first row. The halo buffer counts slice 3's
tap-select work for this, job by job, as tap select counts its blocks.

Commit 7347009 changes the edge latency monitor alone. At 864de5a two jobs
of tile (0, 4) in the ``random`` run matched both that tile and tile
(0, 5), which had been launched on the same slot but had no beat accepted
yet, and the monitor counted this as an error. Such a tile is no longer a
candidate.

The lines below are the last misses of the ``narrow`` run at c1286f3 and at
e4336f0, where the beat still found earlier work in slice 3, and the
frame's summary line at b1d4060, where the run passes.

.. code-block:: text

   ERROR block (11, 46) at 0x400fdac0 on wb3 written 21 cycles after its last beat (1 of tile (3, 5)), limit 18
   ERROR block (11, 47) at 0x400fdce0 on wb3 written 22 cycles after its last beat (1 of tile (3, 5)), limit 18

   ERROR block (11, 46) at 0x400fdac0 on wb3 written 20 cycles after its last beat (1 of tile (3, 5)), limit 18
   ERROR block (11, 47) at 0x400fdce0 on wb3 written 21 cycles after its last beat (1 of tile (3, 5)), limit 18

   [ 1269.6 ns] 64 wide 4x4 bilinear: 64x96 bilinear, 24 tiles, 768 blocks, 48 beats, 445 clk cycles, latency max 18 (checked), in flight max 2

3 Figures
=========

The table compares the commits. The throughput figures are the
``workload`` run's (seed 1), slack is at SS in the ``func`` mode and hold
at FF, from each level's routed layout. The slice RTL is the same from
001ca1e on, so its figures at the later commits are those of 001ca1e.

============================== ========== ========== ========== ========== ==========
Figure                         c1286f3    864de5a    e4336f0    b1d4060    Target
============================== ========== ========== ========== ========== ==========
Runs passing                   5 of 12    6 of 12    7 of 12    12 of 12   12
Errors, all runs               30         14         12         0          0
Pixel errors                   0          0          0          0          0
return_to_write_cycles         22         21         21         18         18
beats_per_cycle                0.992      0.992      0.992      0.992      1.0
beats_per_cycle_bilinear       0.984      0.985      0.985      0.985      --
pixels_per_lane_cycle          0.946      0.946      0.946      0.943      1.0
Slice cells, synthesized       19,480     21,831     21,831     21,831     --
Slice registers, synthesized   4,866      4,691      4,691      4,691      --
Top cells, synthesized         49,719     48,870     48,918     49,178     --
Top registers, synthesized     12,875     12,875     12,877     12,889     --
Slice setup slack, routed      +5.8 ps    +11.1 ps   +11.1 ps   +11.1 ps   0 or more
Slice hold slack, routed       +10.0 ps   +8.5 ps    +8.5 ps    +8.5 ps    0 or more
Slice utilization, routed      53.2%      52.6%      52.6%      52.6%      54%
Top setup slack, routed        +0.3 ps    +15.8 ps   +11.5 ps   -12.4 ps   0 or more
Top hold slack, routed         +13.0 ps   +0.9 ps    +1.1 ps    +1.8 ps    0 or more
Edge latency, largest          15         15         --         12         8
Edge latency, samples over 8   728        688        --         625        0
============================== ========== ========== ========== ========== ==========

At b1d4060 the top misses setup on 35 endpoints. 34 are data registers of
the rate reader on paths from ``rimg_rvalid`` (-12.4 ps), which carry
eight hold buffers after the hold repair, and one is the return station's
skid buffer from ``ret_data[123]`` (-2.1 ps). The same rate reader paths
were the worst at c1286f3 (+0.3 ps). The top's own layout target of -50 ps
is met, and no router or DRC fault is left at any commit. The sign-off
bench at b1d4060 passes all twelve runs, and the sign-off command then
asks for the pending bench row to be removed.

The frame's last beat in the 4x4 frame waits three cycles for slice 3 at
b1d4060. The last blocks of ports 0 to 2 leave three cycles later, their
span grows from 1,083 to 1,086 cycles, and ``pixels_per_lane_cycle`` falls
from 0.946 to 0.943. Port 3's span stays at 1,080 cycles.

The synthesis estimate of the slice meets the clock by 2 ps from 001ca1e
on, against a miss of 8 ps at c1286f3 on the address adder, and its latest
path runs from a lane's term select to the ``wb_`` data register. By ideal
clocks, before any repair, its worst endpoints are the output queue's read
pointer from ``wb_ready`` (-87.4 ps), which arrives 600 ps into the cycle,
the pitch multiples (-51.3 ps), which follow the pitch a cycle late, and
the lanes' path into the ``wb_`` data register (-23.3 ps). At c1286f3 the
same reading gave -108.1 ps on the read pointer and -36.5 ps on the pixel
register. The top's estimate meets the clock by 1 ps at b1d4060, and by
ideal clocks its worst endpoints are ``ret_ready`` from ``ret_tag``
(-98.2 ps, -108.6 ps at c1286f3), the halo SRAMs' enables from the replay
request (-55.7 ps) and S1's replay job count (-47.3 ps).

The four-state simulator gave the same failing blocks and latencies as the
two-state one in all twelve runs at every commit it ran.

The table below gives ``make check-edge-latency`` at c1286f3 and at
b1d4060. ``make check-edge-latency-bad`` still fails its bad case.

=============== ============== ============== ============== ==============
Run             Over 8,        Largest,       Over 8,        Largest,
                c1286f3        c1286f3        b1d4060        b1d4060
=============== ============== ============== ============== ==============
workload        19             9              16             9
random          0              6              0              7
edges           116            15             105            11
wide            377            11             332            11
right_first     61             11             47             12
slots32         0              7              0              7
narrow          0              8              0              7
tall            19             11             14             10
rate_1x4        0              none           0              none
resets          45             10             31             10
registers       0              none           0              none
errors          91             11             80             11
=============== ============== ============== ============== ==============

Latencies are in cycles without back-pressure. Seven runs fail at both
commits. The ``tall`` frame of dc80408 adds 2,480 samples to that run. With
it, ``tall`` has 657 samples over 8 cycles on the RTL of c1286f3 and 519 at
dc80408 (largest 11 at both), and all runs together 1,366 and 1,130.

The mutants run at b1d4060 catches 18 of 30 mutants of the whole design,
60% against the 85% that the sign-off command asks for, with one more
proved equivalent, and 16 of 20 control mutants. The survivors are listed
below. Commits 53dc6ff and dc80408 add a frame for each of the two that
lie in this round's units, and each frame fails with its mutation written
into the RTL or forced in the simulator and passes without it. The
sign-off bench at dc80408 still passes all twelve runs, and the
four-state simulator agrees.

====== ======= ================================================ ====================================
Number Draw    Mutation                                         Test
====== ======= ================================================ ====================================
3      all     slice 0 port register, tile column bit 4 stuck   ``tall``: 32 by 10 tiles, 2x2
               at 1                                             bilinear (dc80408), 30 pixel errors
5      all     write-back station 1, skid term of ``in_ready``  none
               stuck at 0
6      all     launch unit, ``dst_base`` bit 23 stuck at 0      none
11     all     register port, write data condition inverted     none
17     all     scan ports, fabric output stage stuck at 0       none, scan is not in the testbench
18     all     slice 0 ``stat_idle`` stuck at 1                 none
20     all     slice 0 lane clock gate's test enable stuck at   none, the tap registers then also
               1                                                load in cycles without a block
23     all     scoreboard, ``read_receiving`` term stuck at 1   none
24     all     return station, bit 17 of the left base's        ``edges``: tile 1 at a 32 MB
               borrow chain stuck at 0                          boundary (53dc6ff), wrong addresses
25     all     scoreboard, RECEIVING constant bit inverted      none
26     all     scoreboard, state write address bit inverted     none
30     all     write-back station 0, address bit 9 inverted on  none, not traced
               one input of its port register's multiplexer
98     control launch unit, ``go`` inverted for                 none
               ``alloc_last_row``
100    control slice 3 tap register valid without its reset     none
102    control scoreboard, next-beat advance inverted           none
108    control scoreboard, release slot match stuck at 0        none
====== ======= ================================================ ====================================

4 Not checked
=============

The flat timing across both levels (``make check-flat-timing``), the
sign-off command's layout items and the gate-level runs were not run. The
top's setup miss at b1d4060 was not mended, because its paths lie in the
rate reader and at the return port's data, outside the RTL of this round.
The wait before the twelve-block beat was not tried on frames other than
those of the testbench. The mutants run was not repeated after the two new
frames, so their kills rest on the faults written in by hand, and the
other fourteen survivors have no new test. The sign-off command's mutants
item ran on more than four cores.
