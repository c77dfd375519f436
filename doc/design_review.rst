==================================
Havenstone-VRS design review
==================================

.. ----------------------------------------------------------------------
.. design_review.rst  review findings, fixes and covering runs
.. ----------------------------------------------------------------------

1 Findings
==========

The architecture was reviewed against the requirements in three readings:
ordinary operation, limits and mode changes, and budgets. A second reading
of the same plan added the rows S1 to S6. Each row gives the failing case,
its severity, the fix in the design and the testbench run or flow run that
covers it. Run names are the testbench's ``+test`` values.

The first reading found these faults.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
R1   Slice 3's last column waited for the right   high     Slice 3's rows of a held tile are replayed from  ``right_first``,
     tile through a 6-cycle halo path: 19 cycles           the halo buffer with the right tile's row, in    ``workload``
     to ``wb3_`` at W of 2 or more                         the S1 cycle that accepts that row               (latency figure)
R2   At 4x4, beats accepted back to back queued   high     Credits count jobs owed by each slice; S1 holds  ``workload``
     in the slice and reached 18 to 24 cycles              a beat until every slice has one for each row    (mixed and 4x4
                                                                                                            segments)
R3   Bottom-right pixels of slice 3 needed the    high     Launch order makes the right and lower tiles     ``wide``
     right and below-right tiles after they had            later; the column word holds the right sample,
     left the 32-slot window                               and the lower row carries its own
R4   In narrow images the lower tile could arrive high     A tile is launched only after its upper and      ``narrow``
     before the upper one finished, deadlocking            upper-right neighbours have returned every beat
     or filling from stale rows
R5   Last tile row and column waited for a flush  med-high Clamping at the image edge fills them from       ``edges``,
     that never came                                       their own samples with no wait                   ``tall``
R6   ``LANES`` of 9 or 10 cannot reach one pixel  med-high ``LANES`` is 8; a block of 8 pixels a cycle      ``workload``
     per lane per cycle                                                                                     (pixels figure)
R7   Reset of one domain left the register        high     Either reset clears both halves of the crossing; ``resets``
     crossing unequal or waiting                           core accesses during core reset get ERROR
R8   A write in the first ``hclk`` cycle after    medium   The fabric side uses ``hresetn`` directly        ``resets``
     ``hresetn`` was lost
R9   Slice pins balanced to the top's sinks left  high     Tree balanced flop to flop across both levels,   ``check-clock-skew``,
     the slice's own tree as skew                          slice pins fed early by their own latency        run 15
R10  An even IR split failed the top and wasted   medium   1.0% slice, 2.0% top, bumps as sources           sign-off ``ir``, run 15
     the slice's share
R11  Output banks under the previous-row SRAMs    medium   Banks at the south centre in two facing pairs    slice floorplan,
     did not fit 125 um                                    across a 6 um pin channel                        ``check_floorplan``
R12  Halo traffic at 2x1 needed two accesses a    medium   One write a row for held tiles, one replay read  ``workload``
     beat on single-port SRAMs                             a row, on two SRAMs by row parity                (beats figure)
R13  At 1x4 repeated half-beats starved two       medium   Half-beats of a W = 1 row are joined before      ``rate_1x4``
     slices                                                distribution
==== ============================================ ======== ================================================ ======================

The second reading found these cases.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
S1   In an image under 32 tiles wide, tile        high     Tile (r+1, c) is launched only after (r, c) has  ``narrow``
     (r+2, c) overwrote the previous-row word of           returned every beat, so each column word is
     (r, c) before (r+1, c) used it                        written once and read once
S2   Credits of W x H / 4 ignored the upper       high     One job per coarse row carries all the work it   ``workload``,
     tile's band and clamped rows; the backlog             releases, and credits count jobs                 ``tall``
     grew by two cycles a tile
S3   An image ending inside a tile (1080 rows)    high     Width and height in pixels; clamping to the      ``edges``
     blended samples beyond it and wrote past it           last sample inside the image; strobes off
                                                           outside it
S4   Tiles of different rates had no defined      medium   Neighbour defined at a pixel position at the     ``random``
     neighbour, and slice 1 lacked sample 8 of a           holder's rate; W = 1 half-beats joined
     W = 1 row
S5   One beat released two tiles' work in slice 3 medium   Replays are bounded by H'/H of the left tile     ``wide``, ``narrow``,
     and reached 19 to 23 cycles                           (at most 4 rows), the lanes load the ``wb_``     ``workload``
                                                           register, a beat's first slice 3 row leaves      (section 2.2)
                                                           from the slot look-up, and the twelve-block
                                                           beat waits until slice 3 is free
S6   Slice 3's held samples had no memory         high     Held rows go to the halo buffer, 16 words a      ``right_first``,
                                                           slot in the two 256x128 SRAMs                    ``slots32``
==== ============================================ ======== ================================================ ======================

The testbench found these cases after the second reading. Rows T1 to T6
and T8 to T11 are closed, and so is row S5 (section 2). Row T7 has no fix in the block,
and its bound is given to the dispatcher in *Havenstone-VRS interface*,
section 4.2.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
T1   Slice 3's clamped lower-right sample in the  high     The band on its own goes as its own job after    ``edges``,
     last image rows was the right tile's at the           the right tile's row at the last image row, with ``registers``,
     band's row, wrong where the right tile has a          that row's sample in column 1, and blends at     ``resets``,
     smaller H                                             the real weights                                 ``errors``
T2   The last row of a held W = 1 tile waited for high     The row leaves at once without its column word   ``workload``,
     the right tile, 102 cycles in ``workload``            (``desc_column_skip``), and a column-only job    ``resets``,
                                                           writes it after the upper tile's band            ``errors``
T3   A job without blocks took a tap-select cycle low      A job that only writes the row store passes      ``workload``
     and left a port idle once a diagonal at 4x4           beside a busy job                                (pixels figure)
T4   A held left tile of H = 1 gave slice 3 one   medium   An even and an odd row are read together from    ``edges``,
     job a row, eight jobs for one 4x4 beat                the two halo SRAMs and sent as one job           ``right_first``,
                                                           (``desc_row_pair``)                              ``errors``
T5   S1 waited for the halo buffer's replays, and medium   A second request waits in the halo buffer's      ``edges``, ``errors``
     slices 0 to 2 waited with it                          pending registers; slice 3's ready limit is 4
T6   The left row waiting for the clamped sample  low      The row goes at once without its band on its     ``edges``
     held back the band above it                           own, which follows alone (``desc_own_split``)
T7   A dispatcher round trip R between launch and medium   None in the block: the launch rule writes every  ``make
     first beat leaves one tile a row receiving,           store once before it is read (*Havenstone-VRS    bench-round-trip``,
     so the rate falls with R. 1x1 bilinear at             specification*, section 2.4). The dispatcher     not a run
     512 x 64 goes from 0.996 to 0.661 beats a             keeps R within N x max(n, 8) - n - 4 for N
     cycle at R = 128                                      tile rows and n beats a tile, 476 cycles at 1x1
                                                           and 116 at 2x2 in a full strip
T8   A nearest frame waited for the launch rule   medium   A nearest frame launches on a free slot alone,   ``workload``
     at the start and end of the strip: 0.992              since it reads no sample of another tile         (beats figure),
     beats a cycle at 1x1 and 2x1, 0.914 at 2x2                                                             ``rate_1x4``
T9   A beat taken before its look-up was counted  medium   It is counted like the beat that follows the     ``rate_1x4``
     like the beat ahead, so the first half of a           one ahead in the same tile                       (1x4 figure)
     W = 1 row was charged its second half's
     work: 0.755 beats a cycle at 1x4 nearest
T10  The launch path from a tile's last beat to   medium   The neighbour compare is reduced straight into   ``workload``,
     the next tile's first took 8 cycles, and              the launch decision, and a last beat through S1  ``narrow``,
     bilinear strips started and ended with                frees its entry in the compare cycle: 6 cycles   ``tall``
     gaps                                                  (*Havenstone-VRS specification*, section 4.2)
T11  A heavy beat waiting at the port was taken   high     A waiting heavy beat is taken only with at most  ``slots32``
     behind four or five cycles of slice 3 work:           three cycles of slice 3 work counted ahead       (hoarded 4x4
     19 cycles in the hoarded 4x4 frame and in             (*Havenstone-VRS specification*, section 3.3)    frame), ``wide``
     ``wide`` at seed 1
==== ============================================ ======== ================================================ ======================

Revision 2 walks the tiles of each row from the right (*Havenstone-VRS
specification*, sections 4 to 6). It removes the held tiles and their
replays, so the fixes of rows R1, S5, S6, T2, T4, T5 and T11 no longer
stand in the design. Their failing cases are covered by the new order and
by the rows below. The revision's plan had an independent reading, and
these are the faults found in it.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
D1   40 x 32 tiles at 4x4 bilinear: tile (39,     high     A bilinear tile also waits while any tile of     ``right_first``
     31) of strip 1 launched while (0, 15) still           tile row y - 16 is receiving, one more match in  (40 x 32 tiles),
     received, and wrote halo row 15 before                the 32-entry search                              ``slots32``
     (0, 15)'s second beat read it
D2   1x1 bilinear with W = 1 halves of two tile   high     Slice 1's W = 1 job leaves with the first half,  ``random`` (split
     rows interleaved: the first half's stash              since P8 has no weight at W = 1; under an upper  halves frame),
     had no halo word left beside the column               tile of W of 2 or more, with column 8 inside the ``edges`` (spaced
     copies                                                image, its upper band waits for the second half, beats at the right
                                                           and P4 to P7 wait in one of 16 row registers. A  and bottom edges)
                                                           nearest frame keeps no half.
D3   A merged W = 4 job in a bilinear frame needs medium   The row-pair job is used for nearest W = 4,      ``rate_1x4``
     two reads of one halo SRAM and two accesses           H = 1 beats only; bilinear W = 4 rows keep one   (4x1 nearest and
     to one row-store SRAM                                 S1 cycle each                                    bilinear figures)
D4   Last tile row, 2x2 tile beside a 2x1 tile:   medium   The split stays: the row without its band on its ``edges`` (shorter
     the clamped band needs two samples of one             own, then the band alone with the second sample  right tiles)
     halo copy in one cycle                                in column 1, each read in its own S1 cycle
D5   4x4 at the start of a strip: the next        medium   A tile counts as returned when the slot look-up  ``workload``
     tile's first beat came a cycle too late,              commits its last beat                            (pixels figure and
     0.998 pixels per lane cycle                                                                            strip-start trace)
==== ============================================ ======== ================================================ ======================

The testbench found these cases on the revision's RTL before it was
committed.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
V1   Split W = 1 halves with every port ready:    high     Slice 1's job leaves with the first half (row    ``random`` (split
     slice 1's blocks waited for the second half           D2)                                              halves frame)
     and reached 19 to 38 cycles
V2   The clamped band's own job and rows of       high     S1 no longer waits for a backlog limit, only for ``make
     4x1 bilinear tiles waited at S1 for the               credits, so jobs wait in the slice's queue;      check-edge-latency``
     backlog limit: edge latency 9 and 10 cycles           credits rise from 8 to 9, which the queue and
                                                           tap select hold
V3   The second row of a W = 4 beat reached slice high     The ready check also limits the beats ahead to   ``make
     3 at 9 cycles behind two queued 4x1 beats             four S1 cycles                                   check-edge-latency``
                                                                                                            (``workload``)
V4   At the start of a 4x4 strip a tile's second  medium   A beat with row 0 counts the upper band in place ``workload``
     beat waited two cycles at the port, because           of row 0's own band, and the 4x4 flag of a slot  (pixels figure)
     its first was counted at four cycles: one             marks beat 0 only with an upper band
     idle cycle a port, 0.999 pixels per lane
     cycle
==== ============================================ ======== ================================================ ======================

2 Open points
=============

2.1 Testbench state
-------------------

The testbench was run by the sign-off command (``--only bench``) at commit
f655282, where this round of work started, at commit 155a671, at commits
9e2c39e and 69dee5c of the latency round, and at commits 864de5a and
b1d4060 of the latency cut. The table below sorts the errors at f655282 by
their cause and gives the count at each later commit. At 155a671 and
after, all errors are latency misses in slice 3, and 9e2c39e has the RTL
of 155a671. ``random``, ``slots32`` and ``rate_1x4`` pass at every commit,
``registers`` and ``right_first`` pass from 155a671 on, and all twelve
runs pass at b1d4060.

=========== ======= ====== ======== ======= ======== ======= ======= ======= ======= =======
Run         Errors  Pixel  Address, Latency Protocol Errors  Errors  Errors  Errors  Errors
            f655282 value  strobe                    155a671 9e2c39e 69dee5c 864de5a b1d4060
=========== ======= ====== ======== ======= ======== ======= ======= ======= ======= =======
workload    36      3      0        33      0        9       9       6       3       0
edges       245     132    0        111     2        4       4       2       1       0
wide        16      0      0        16      0        8       8       5       3       0
right_first 29      8      0        21      0        0       0       0       0       0
narrow      27      5      0        22      0        12      12      5       3       0
tall        29      0      0        29      0        4       4       2       0       0
resets      71      18     0        53      0        6       6       4       2       0
registers   4       4      0        0       0        0       0       0       0       0
errors      169     18     0        151     0        11      11      6       2       0
=========== ======= ====== ======== ======= ======== ======= ======= ======= ======= =======

One example of each class at commit f655282 follows.

- Pixel value, ``registers``: pixel (61, 93) of block (15, 46) read
  0x56a378bc against 0x56a17cb9, in tile (3, 5) at 4x4 bilinear. All 188
  were in slice 3's last image rows, and all went with the fix of row T1.
- Latency, ``workload``: block (123, 4) left ``wb3`` 19 cycles after beat 1
  of tile (31, 0), the last-column burst of row S5. The 102-cycle maximum
  of that run was the last row of a held W = 1 tile (row T2).
- Protocol, ``edges``: block (67, 18) was written before beat 7 of tile
  (17, 2), which carries sample S11 of pixel (271, 37). Both such errors
  came from the same lower-right sample as the pixel errors.
- Address and strobe: none.

At f655282 the 436 latency misses fell in the five classes below. They were
sorted by the failing block's tile, its neighbours' rates and its port, the
first class as the slice 3 blocks of W = 1 tiles later than 24 cycles. One
block of the second, third and fourth classes was followed cycle by cycle
in the simulator.

========================================================= ====== ========
Class                                                     Misses Row
========================================================= ====== ========
Last row of a held W = 1 tile waiting for the right tile  118    T2
Last-column burst at 4x4                                  108    S5
Left tile of H = 1 under a taller right tile              85     T4
Slices 0 to 2 waiting in S1 for slice 3's replays         84     T5
Other slice 3 blocks behind queued work                   41     --
========================================================= ====== ========

2.2 Latency misses left
-----------------------

At commit 9e2c39e the testbench had 54 misses of 19 to 23 cycles, all on
``wb3``. A beat reached tap select five cycles after its acceptance and a
block left six cycles after tap select took its job. At 4x4 bilinear a
beat of a tile in the last tile column releases eight slice 3 blocks, the
tile's own rows and the left tile's replayed rows, and the beat that ends
such a tile in the last tile row releases twelve, because both tiles also
fill their bottom band on its own. Twelve blocks on one port leave the
last at 5 + 11 + 6 = 22 cycles at best, and 23 was measured.

Commit 69dee5c puts both blends of a fill lane into one stage. A job's
first block is now in the ``wb_`` register four edges after the slice's
port register takes the job, and every block leaves one cycle sooner.
The misses fall from 54 to 30 in the same seven runs, with no pixel error
and no new class. The four-state simulator gives the same blocks and
latencies as the two-state one in all twelve runs, and in ``edges`` and
``errors`` only the absolute times differ, by a few cycles. The misses at
69dee5c fall in the classes below.

================================================ ====== ======= ======================================
Class                                            Misses Cycles  Runs
================================================ ====== ======= ======================================
Twelve-block beat, last tile row and column      20     19-22   ``workload``, ``wide``, ``narrow``,
                                                                ``resets``, ``errors``, 4 each
Other replayed blocks of a left tile             8      19      ``workload`` 2, ``tall`` 2,
                                                                ``errors`` 2, ``wide`` 1, ``narrow`` 1
Other slice 3 blocks behind queued work          2      19, 21  ``edges``, beats 2 and 4 of tile
                                                                (50, 0)
================================================ ====== ======= ======================================

The latency cut took the three cycles that the twelve-block beat lacked,
in four commits. Commit 001ca1e takes out the slice's pixel register. The
lanes sum their nine terms in one carry chain and feed the ``wb_``
register and the output queue directly, each lane has its own registered
copies of the term selects, and the block address is summed beside the
lanes with a log-depth carry. Every block of every slice leaves one cycle
sooner. Commit 864de5a lets S1 load a slice 3 direct row into the halo job
register, in place of its own job register, while the halo queue is empty,
no row or replay request of the previous cycle is on its way and slice 3
has a credit. Commit e4336f0 forms slice 3's first row of a beat that
enters an empty skid buffer from the slot look-up, a cycle ahead of S1,
when S1's advance in the next cycle is already certain from registers
(*Havenstone-VRS specification*, section 5.2). Its first block is then on
``wb3`` seven cycles after the acceptance. The same commit lets a replay
read that lost to a halo write hold S1's next write back, which takes out
the ``edges`` run's miss: the row pair of tile (49, 0) for beat 2 of tile
(50, 0) waited nine cycles behind the held rows of another tile written
every cycle. Commit b1d4060 holds ``ret_ready`` before the last beat of a
4x4 tile in the last tile row, beside a held left tile, until slice 3's tap
select will be free for that beat's first row (*Havenstone-VRS
specification*, section 3.3). The misses at each commit fall in the classes
below.

================================================ ======= ======= ======= ======= =======
Class                                            69dee5c 001ca1e 864de5a e4336f0 b1d4060
================================================ ======= ======= ======= ======= =======
Twelve-block beat, last tile row and column      20      15      13      12      0
Other replayed blocks of a left tile             8       0       0       0       0
Other slice 3 blocks behind queued work          2       1       1       0       0
================================================ ======= ======= ======= ======= =======

At e4336f0 the twelve-block beats miss at 19 to 21 cycles, because each
finds two or three cycles of slice 3 work left from the earlier beats. One
such beat of the ``narrow`` run (beat 1 of tile (3, 5)) was followed cycle
by cycle in the simulator: its first slice 3 row was in the halo job
register one edge after the ``ret_`` port register, but tap select was
still busy with earlier work, and the last three blocks left at 19, 20 and
21 cycles. The wait of b1d4060 spends those cycles before the beat is
taken instead. In the 4x4 frame of ``workload`` that beat is taken
three cycles later, so the last blocks of ports 0 to 2 also leave three
cycles later and their span grows from 1,083 to 1,086 cycles, which takes
``pixels_per_lane_cycle`` from 0.946 to 0.943 (section 2.3). Meeting 18
cycles on this beat without that cost needs slice 3 idle when the beat
arrives. The tile's first beat alone brings eight blocks to the same port
a few cycles earlier, so this was not found.

Two other steps were simulated and not committed. Lowering slice 3's
ready limit in the return station from 4 to 3, on top of 69dee5c, was
simulated: it gave 29 misses, with new ones in ``edges`` (tile (41, 2), up
to 22 cycles), the twelve-block beat at 21 cycles, and
``pixels_per_lane_cycle`` at 0.938. Raising it to 5 on the RTL of
b1d4060 without the held-back halo write was simulated too: it gave 8
misses in four runs, up to 25 cycles in ``edges``, and
``pixels_per_lane_cycle`` at 0.945.

The edge latency check (``make check-edge-latency``) fails seven of twelve
runs at b1d4060, as at c1286f3. The largest latency falls from 15 to 12
cycles and the samples over 8 cycles from 728 to 625 (*Havenstone-VRS
specification*, section 10.3). At 864de5a the ``random`` run first failed
on a monitor error: two jobs of tile (0, 4) on slot 6 matched both that
tile and tile (0, 5), which was launched on the slot while the jobs waited
in the halo queue for a credit and had no beat accepted yet. Commit
7347009 takes such a tile out of the candidates (*Havenstone-VRS
specification*, section 10.2), and the figures of the other runs stay the
same.

A probe frame, 4x4 bilinear and 31 by 16 tiles with its beats hoarded, an
order that *Havenstone-VRS interface*, section 4.2 allows, wrote block
(119, 113) on ``wb3`` 19 cycles after beat 0 of tile (30, 14) with every
write port ready (run 13 of the run table). From commit cf5c90e the frame
is the last of the ``slots32`` run, which failed on it in both simulators
with the line below. The ``wide`` run at seed 1 (not a sign-off seed) gave
the same class at block (475, 5) after beat 1 of tile (119, 0).

.. code-block:: text

   ERROR block (119, 113) at 0x4008b860 on wb3 written 19 cycles after its last beat (0 of tile (30, 14)), limit 18

Both beats were followed cycle by cycle with a trace of the return station
that is not kept. Each was of a heavy slot, waited at the port, and was
taken when the ready check counted four cycles of slice 3 work ahead, while
S1 then sent replayed rows worth one more. Commit 67a9226 takes a waiting
heavy beat only with at most three cycles counted ahead (row T11). A limit
of four was simulated and still gave both misses. All twelve runs pass at
67a9226, the hoarded frame included.

2.3 Throughput figures
----------------------

The workload run (``workload``, seed 1) prints the figures below. Commit
c8fde04 lets a nearest frame launch on a free slot alone (row T8) and
counts a beat taken before its look-up like the beat that follows the one
ahead (row T9). Commit 67a9226 shortens the launch path (row T10) and holds
a waiting heavy beat (row T11).

=========================== ====== ======= ======= ======= ======= =======
Figure                      Target f655282 69dee5c b1d4060 c8fde04 67a9226
=========================== ====== ======= ======= ======= ======= =======
beats_per_cycle             1.0    0.992   0.992   0.992   1.000   1.000
beats_per_cycle_bilinear    --     0.983   0.984   0.985   0.985   0.987
pixels_per_lane_cycle       1.0    0.944   0.946   0.943   0.943   0.942
return_to_write_cycles      18     102     22      18      18      18
=========================== ====== ======= ======= ======= ======= =======

The nearest frame (1x1 and 2x1) took 3,024 beats in 3,048 cycles up to
b1d4060. The 24 idle cycles were four launch gaps at the start and the end
of the strip, where the launch rule let one tile be in flight. A nearest
frame has no dependency between tiles, so from c8fde04 it keeps up to 32
tiles in flight and takes its 3,024 beats in 3,024 cycles.

At 4x4 bilinear each port writes 1,024 blocks. At 67a9226 ports 0 to 2
take 1,087 cycles from their first block to their last, with 63 idle
cycles, and port 3 takes 1,083 with 59. The trace of the write ports puts
10 idle cycles of ports 0 to 2 at the start of the strip and 30 at its end,
where one or two tiles are in flight and each waits for its left neighbour,
and one idle cycle in every 33, once a diagonal, in between. A 4x4 beat
carries four blocks for each slice, and the ready check paces the port at
one beat in four cycles, which is exactly the lanes' rate. S1 sends to all
four slices together and holds every slice while one of them has more
than four cycles of work, so the slice 3 replays that a diagonal brings
stop S1 for a cycle and the queues of slices 0 to 2 run dry. Four steps
were simulated against these idle cycles:

1. The shorter launch path of 67a9226 (row T10), kept. The gap between
   tiles falls by two cycles, and the figure rose from 0.943 to 0.946.
2. The wait for a heavy beat (row T11), kept because the latency limit
   needs it. It took the figure back to 0.942.
3. Counting a replayed row 0 without blocks at no cycle, on 67a9226. The
   figure stayed at 0.942. On b1d4060 the same step gave 19-cycle blocks in
   ``workload`` and ``wide``.
4. Send and ready limits of 5 and 6, or 6 and 7, for slices 0 to 2 on
   67a9226, with slice 3's kept. The figure rose to 0.945 and 0.947, and
   the step was not kept, because it spends the slices' latency margin for
   under half a percent.

Slice 3's own limits at 5 and 6 were simulated as well (0.943 to 0.945,
with 19 and 20-cycle blocks in ``wide`` and ``edges``). The figure needs
no idle cycle in 1,024 on every port, and it stays open. Reaching it needs
slices that S1 can feed apart, with room for more queued work than the
latency limit lets the ready check allow, and a launch order that puts
more than one tile of a row in flight at the start of a strip.

The ``rate_1x4`` run (seed 9) prints the rates of four frames of 128 x 64
pixels. At these rates a beat carries exactly one cycle of work for every
lane.

=============================== ======= ======= ======= ==================
Figure                          0af4f87 c8fde04 67a9226 Frame
=============================== ======= ======= ======= ==================
beats_per_cycle_1x4             0.755   1.000   1.000   1x4 nearest
beats_per_cycle_1x4_bilinear    0.736   0.886   0.911   1x4 bilinear
beats_per_cycle_4x1             0.479   0.479   0.501   4x1 nearest
beats_per_cycle_2x2             0.914   1.000   1.000   2x2 nearest
=============================== ======= ======= ======= ==================

At 0af4f87 the 1x4 nearest frame took 256 beats in 339 cycles. In 24
cycles ``ret_valid`` was low, in the four launch gaps of the strip, and in
the other 59 a beat waited with ``ret_ready`` low, about once in every
four beats. The ready check counted the beat taken in a cycle at the cost
of the beat ahead of it, which after the second half of a W = 1 row is 2
cycles for slices 1 to 3, although the first half brings them no work.
Rows T8 and T9 remove both causes. The 1x4 bilinear frame keeps the launch
rule, and its 0.911 comes from the gaps at the start and end of its strip
of four tile rows. The 4x1 frame waits in S1, which takes the two rows of a
W = 4 beat in two cycles, so it passes half a beat a cycle at most. One
row-pair job for both rows, as the halo buffer already sends at H = 1,
would lift it, and was not attempted.

Revision 2 (RTL frozen at 764473a) sends a nearest W = 4 beat as one
row-pair job, so 4x1 nearest takes one beat a cycle. The ``rate_1x4`` run
traces the return port over each frame's beat span, and at commit a17d9f0
gives the figures below, the same in both simulators. A stretch is given
as its first cycle in the span and its length.

============= ======= ====== ============== ================================
Frame         Rate    Cycles Ready low      Idle
============= ======= ====== ============== ================================
1x4 bilinear  0.928   276    8, in 6        12: 8+3, 19+3, 254+3, 265+3
                             stretches from
                             cycle 169 to
                             241
2x2 bilinear  0.945   271    3, at 193, 218 12: 8+3, 19+3, 249+3, 260+3
                             and 235
4x1 bilinear  0.493   519    251, in 118    12: 15+3, 33+3, 483+3, 501+3
                             stretches of 2
                             and 5 of 3
============= ======= ====== ============== ================================

Each frame is one strip of 8 x 4 tiles. Its idle cycles, in which no beat
is offered, come in stretches of three, two near the start of the strip
and two near its end. These are the ends of the diagonal walk, where the
launch rule of *Havenstone-VRS specification*, section 4, lets the fewest
tiles be in flight; which tiles were in flight in those cycles was not
traced. The 4x1 bilinear frame holds
``ret_ready`` low for about one cycle in every beat, in pairs, because S1
takes the two rows of a bilinear W = 4 beat in two cycles and the ready
check decides two edges ahead (*Havenstone-VRS specification*, section
3.3). The few ready-low cycles of the 1x4 and 2x2 bilinear frames lie in
the middle of the strip and were not traced to their beats.

3 Revision 2, second review
===========================

A second independent reading of revision 2's specification and interface
worked cases through them with a cycle model of their rules.
The faults found are given in the table below. Rows F1 and F7 to F9 lie in
the return path and are fixed in its revision. Row F2 is fixed in the
return station's backlog counter, and the ``random`` run covers it. The
other rows were worked in the RTL, and each case was run in a short
directed simulation that is not kept.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
F1   Write-only jobs took a tap-select cycle that high     Fixed in the return path's revision
     the backlog count never added: edge latency
     9 and block latency 22 in a mixed bilinear
     frame 1024 x 256
F2   After write-port back-pressure ends, the     medium   A slice's backlog does not drain after a cycle   ``random``
     first beats have over 18 cycles of work               in which its write port holds a block            (``wb1_ready`` low 3
     ahead, against the limit stated for every             (*Havenstone-VRS specification*, section 3.3)    to 8 cycles in 47)
     ``wbN_ready`` high
F3   RATE_BASE 0, RATE_PITCH 0x90, 3840 pixels    medium   RATE_BASE and RATE_PITCH keep bits 31:7, so      ``registers``: 3840 x
     wide: rate row 28 read as one burst from              every row starts on 128 bytes and its burst of   64 frame from
     0xFC0 to 0x103F, across a 4 KB boundary               at most eight beats stays in one page            RATE_BASE 0x1000_0F9F
                                                           (*Havenstone-VRS specification*, section 8)      and RATE_PITCH 0x97;
                                                                                                            burst check of every
                                                                                                            run (section 3.1)
F4   Core reset with tiles in flight: a           medium   None in the block. The dispatcher, the rate      ``resets`` (models
     dispatcher that kept its tiles returned               image's AXI interconnect and the L2 crossbar's   reset with the core)
     their beats into the next frame, and                  write ports must be reset with the core
     ``launch_valid`` and ``wbN_valid`` fell               (*Havenstone-VRS interface*, section 3.4)
     without a transfer
F5   A core register access in progress when      medium   None in the RTL: ERROR once the fabric side sees ``resets``: ``rst_n``
     ``rst_n`` falls had no stated outcome                 the reset, OKAY if the acknowledge came first,   in each cycle of a
                                                                                                            CTRL write, STATUS
                                                                                                            read and CTRL read
                                                                                                            (section 3.1)
                                                           core registers reset in both cases
                                                           (*Havenstone-VRS interface*, section 3.3)
F6   Transfers after ``rst_n`` falls, against     low      Fixed in the RTL: the ``clk`` ports close at the ``core_reset_ports``
     "no port starts a transfer" of the interface          fall of ``rst_n`` (row E10)                      in the ``resets`` run,
     and of the testbench check                                                                             and the block checker
                                                                                                            from the fall in every
                                                                                                            run
F7   Narrow bilinear frames at a long round trip  low      Fixed in the return path's revision
     pass one tile at a time, below the rate
     that the round-trip bound claims
F8   Cost table, in-cycle estimate and nominal    low      Fixed in the return path's revision
     latencies disagree once bands are released
F9   Upper-band address written as desc_base - 8  low      Fixed in the return path's revision
     cfg_pitch instead of desc_base - 8 x 32 x
     cfg_pitch
F10  Rate-cache writes against launch look-ups    low      None in the RTL: writes go first and a look-up   descriptor check of
     had no stated outcome                                 waits, up to 16 cycles behind an eight-beat      every run (rates)
                                                           burst (*Havenstone-VRS specification*, section
                                                           8)
==== ============================================ ======== ================================================ ======================

3.1 Open points
---------------

Row F3 is covered by a frame of the ``registers`` run. It writes RATE_BASE
0x1000_0F9F and RATE_PITCH 0x97, expects them to read back as 0x1000_0F80
and 0x80, and fills a 3840 x 64 frame at 4x4 nearest from that base. The
burst of rate row 0 then ends exactly at a 4 KB boundary, and the frame
fails if no burst does. The rate slave of the testbench fails every burst
that crosses a 4 KB boundary, in every run. On a copy of the RTL that
keeps bits 6:4 of both registers, the same run failed with the read-back
values 0x1000_0F90 and 0x90 and with "rate burst at 0x10000f90 of 8 beats
crosses a 4 KB boundary". On the frozen RTL it passes, with one of the
frame's four bursts ending at the boundary.

The ``resets`` run drops ``rst_n`` 0.3 ns after each of ten successive
``hclk`` edges of a CTRL write, well clear of the next edge, at which the
fabric side sees the reset. A write whose acknowledge came first must end
with OKAY by that edge, and one still waiting there must get the two-cycle
ERROR, ending at the third edge. CTRL must read its reset value after the
reset in both cases. With seed 10, steps 0 to 4 end with ERROR at the third
edge, step 5 with OKAY at the first, and steps 6 to 9 complete before the
fall. On a copy of the RTL that takes the core-reset indication one
``hclk`` cycle late, steps 0 to 3 ended with ERROR at the fourth edge and
step 4 with OKAY at the second, and the run failed on each.

The same rules hold for a read, and an OKAY read must return the value
that the register held before the reset. The ``resets`` run drops
``rst_n`` in each of ten successive cycles of a STATUS read, and then of a
CTRL read with BILINEAR set, because STATUS reads 0 between frames and a
stale or cleared value would not show there. With seed 10, steps 0 to 3 of
both sweeps end with ERROR at the third edge and steps 4 to 9 with OKAY and
the value from before the reset. Two copies of the RTL were run through
it. On the copy that takes the core-reset indication one ``hclk`` cycle
late, steps 0 to 2 of both sweeps ended with ERROR at the fourth edge and
step 3 with OKAY at the second, where the CTRL read also returned 0x0. On a
copy whose read-data register is cleared at once by the core-reset
indication, step 4 of the CTRL sweep ended with OKAY and 0x0 against 0x2.
The run failed on each. No step puts the fall close to an ``hclk`` edge,
where the open point below gives another outcome.

The core-reset indication on ``hclk`` asserts asynchronously and feeds the
register port's transfer state directly (*Havenstone-VRS specification*,
section 9). This was found while working row F5 and is open. When
``rst_n`` falls close to an ``hclk`` edge during a core access that waits
for its acknowledge, the state, ``ahb_hresp`` and ``ahb_hreadyout``
registers can take different sides of the edge. The access can then end
with OKAY and stale read data in place of ERROR. A fix needs the fabric
side to take the indication through its own synchronizer, with the core
half keeping its acknowledge toggle through a core reset, so that no false
acknowledge reaches the fabric side while the indication crosses.
ECO 1 makes that fix, which is now in the RTL, and row F11 of section 4
covers it.

3.2 Mutants of the ready check
------------------------------

The mutants group of the sign-off command, run on the frozen RTL before
the two checks of this section were added, left one control survivor in
the return station's ready check (108). Its draw holds no mutant on line 842, where the
draw at 54c4d08 had its survivor 105 (``rows_two`` stuck at 1), because
commit a94e1cb merged ``rows_one`` and ``rows_two`` into ``rows_taken``.
That line was therefore mutated by hand in copies of the RTL, as the table
below gives, and each copy was run through the twelve runs in the
simulator.

============================================== =========== ==========================================
Mutation                                       Outcome     Run that fails it
============================================== =========== ==========================================
``send[3]`` stuck at 1 as the enable of        caught      ``workload``: each write port of the 4x4
``last_blocks[3]`` (survivor 108)                          bilinear frame took 1024 blocks in 1053
                                                           cycles, one a cycle expected
``rows_taken`` high whenever ``any_two_rows``  caught      every run: ``ret_ready`` high with at
is high, as ``rows_two`` stuck at 1 was                    least 5 S1 cycles counted ahead
``rows_taken`` stuck at 1                      caught      every run, as above
``any_two_rows`` stuck at 1 on line 842        equivalent  none, all twelve pass
============================================== =========== ==========================================

The block checker bounds the S1 cycles ahead of the ready check from the
ports alone. Each accepted beat takes its counted S1 cycles from the second
edge after its acceptance, one beat after another, and a slot's two-row
class holds from its launch to the edge after its last beat. The real S1 can
only be later, so when ``ret_ready`` rises with the bound plus the beat
counted as taken above 4 cycles, the station has broken the second
condition of *Havenstone-VRS specification*, section 3.3.

``any_two_rows`` stuck at 1 counts the beat taken at two S1 cycles in every
case. It changes ``ret_ready`` only in a cycle with ``ret_ready`` high,
three S1 cycles counted ahead, no slot of the two-row class and
``fits_taken`` high. Three cycles ahead need a beat of two S1 cycles as the
head or the candidate, beside a beat of one. A two-row candidate names a
slot that is receiving, and that slot's class stays set until the edge at
which the candidate's own commit clears it, so ``any_two_rows`` is high. A
two-row head in its first S1 cycle does not pop, and with a candidate
present the skid buffer and port register then hold two beats
(``count_next`` of 2), so ``fits_taken`` is low and ``ret_ready`` falls in
both designs. The class is set and cleared on the same allocation and
commit as the scoreboard's receiving flag, from the same rate, and the fill
mode changes only at START, when every slot is free. No input sequence can
therefore show this mutant.

With the testbench of commit 8bc4597 on the frozen RTL, the function groups
of the sign-off command (``signoff run`` with ``--only lock,design,bench``,
``--only coverage`` and ``--only mutants``) give the figures below.

========== ====== ============================================================
Group      Result Figures
========== ====== ============================================================
bench      PASS   12 of 12 runs, 20.7 s of simulation in Verilator
coverage   PASS   lines 99.9% (1203 of 1204), branches 99.1% (542 of 547)
mutants    PASS   28 of 30 (93.3%), control 19 of 20 (95%); survivor 108
                  caught by ``workload``
========== ====== ============================================================

The survivors left are 18 and 20 of the whole design and control mutant
98. They are the mutants of the same numbers and text that the record of
run 13 argues, and no run of this testbench catches them.

4 ECO 1: the register port's core-reset crossing
=================================================

ECO 1 fixes the fault of section 3.1 and leaves the slice untouched
(*Havenstone-VRS specification*, sections 9 and 14). Release 2.1 (commit
1f43863) made it on release 2.0's routed top, from patches that stay in
``eco/`` with its layout stage in ``flow/eco1/`` and run at that commit.
Its changes are now merged into the RTL and the testbench, and the top is
laid out from them.

The ECO's plan had an independent reading in two passes, from the
requirements, the plan, and the specification of the register port and
its resets in release 2.0. That reading found sound the access time with
the performed flag, the fabric side's use of a
synchronized indication at every phase of a fall of ``rst_n``, the rise of
``rst_n`` against the first request, the clear reset value of the
synchronizers, both resets together, the minimum lengths against the
added stages and the few new clock sinks and scan flops, and gave rows E1
to E5. Rows E6 to E8 were found when the interface and the
specification were written against the ECO's RTL, by working the cases
through it, and were not simulated.

An independent reading of the revised *Havenstone-VRS interface*, sections
1, 2.1, 3.3 and 3.4, and *Havenstone-VRS specification*, sections 9 and 14,
from the documents and the requirements alone, reported rows E9 to E21.
Rows E10 and E15 are fixed in the RTL by gates that the reset pins drive
at the port outputs. The performed flag of row E21 is on the scan chains
of the top laid out from the RTL (run 28).

Run 25 holds the ECO's testbench sweeps and fault copies. It was first
made at commit f9760b9 and made again at commit 3ae9836 with the RTL patch
of 658101f, after the fix of row E7. The RTL patch of 4e89ffa, the fix of
row E9, passes the twelve bench runs in the simulator, and the sign-off
command's bench and gate simulation groups pass it on the patched RTL and
the ECO's routed netlist in run 26 (the ECO's layout and its first
sign-off runs, commit 78a1042) and run 27 (the release run of 2.1, commit
1f43863).

Run 25's sweep drops ``hresetn`` in 50 ps steps through every cycle of a
waiting CTRL write. Since 3ae9836 it writes a 36 x 20 frame's configuration
before each write and checks the frame that each START carried out, and a
fault copy with the configuration registers on the raw ``hresetn`` fails
it with 22 lines of its own, so row E7 is covered.

The rows are given in the following table.

==== ============================================ ======== ================================================ ======================
Row  Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ======================
F11  A core read waits for its acknowledge and    high     The indication asserts on an ``hclk`` edge; the  run 25, the reset
     ``rst_n`` falls close to an ``hclk`` edge.            handshake is kept through a core reset, and a    sweep and the fault
     The asynchronously asserted core-reset                performed flag on the acknowledge alone decides  copies; run 27
     indication reaches the state, ``ahb_hresp``,          OKAY or ERROR (*Havenstone-VRS specification*,
     ``ahb_hreadyout`` and read-data enable as             section 9.1)
     data, so they take the edge differently, and
     the read ends with OKAY and stale data or a
     broken ERROR (section 3.1)
E1   A STATUS read of 0x6 waits, and ``rst_n``    high     The reset synchronizers assert on a clock edge,  run 25, the reset
     falls 0.3 ns before a ``clk`` edge. DONE              so every core register takes the reset at one    sweep and the fault
     takes the untimed reset at that edge and              timed edge. The access is performed only if that copies
     RATE_ERR one edge later, while the core half          same reset was not asserted at the edge on which
     acts between them before the core reset               the core half acted, and the acknowledge says so
     shows: the read returns 0x4 with OKAY, and a
     write in the same window is dropped but
     answered OKAY
E2   Idle crossing after an odd number of         high     The crossing reset asserts on a ``clk`` edge and run 25, the reset
     accesses, the last a STATUS write, DONE set           blocks the core half from edge 3. The request    sweep and the fault
     since. ``hresetn`` falls 0.2 ns before a              toggle and held access take a copy of            copies
     ``clk`` edge: the last-seen value takes the           ``hresetn`` that asserts two ``hclk`` edges
     crossing reset there and the synchronized             late, after the core half is blocked
     request does not, so the core half sees a
     request and repeats the held write, clearing
     DONE; after a START it starts a frame again
E3   A CTRL write of 0x3 has reached the core     medium   The late copy of row E2 holds offset and data    run 25, the reset
     half's synchronizer, which acts 0.5 ns after          until the core half is blocked; the clock ranges sweep and the fault
     the next ``hclk`` edge. ``hresetn`` falls             keep two ``hclk`` periods above the crossing     copies
     just before that edge and clears the held             reset's three ``clk`` edges and 1 ns
     offset and data at it, so the core writes 0           (*Havenstone-VRS specification*, section 9.4)
     to CTRL or a mix of old and cleared bits,
     and the START is lost
E4   Every empty site of the routed top holds a   medium   Fill is removed only in small windows beside the run 26, the ECO's
     fill cell. An ECO that places its new cells           new cells' loads and refilled after routing; the sign-off: frozen,
     in free sites without removing any finds              frozen check exempts those fill cells with that  placement, DRC and LVS
     none, or its frozen check fails on the fill           reason, and the ECO's goals count logic cells    groups
     that it removed                                       only
E5   The planned tests could not fail on the      medium   Copies of release 2.0's RTL in which one         run 25, the fault
     faults. An RTL sweep puts every reset on one          register group (core registers, core half's      copies failing on
     edge, and a delayed reader of the indication          handshake, fabric side's transfer state) takes   release 2.0 and the
     shows nothing once it reads a flop; a 50 ps           the reset one edge late must fail the sweeps;    sweeps passing on the
     step at gate level can also miss a window as          gate-level falls are also placed at the measured ECO
     narrow as the reset's skew                            reset arrivals where the simulator takes routed
                                                           delays; section 9.2 of the specification lists
                                                           each group's reset
E6   The ``resets`` run checks that every ``clk`` medium   The testbench checks from the fall, where the    the block checker in
     port output is low from the second edge               ports close (row E10, *Havenstone-VRS            every run
     after ``rst_n`` falls. On the ECO's RTL the           interface*, section 3.4)
     port registers take the reset at edge 3, so
     the check fails although the fourth-edge
     rule holds
E7   A START write waits and ``hresetn`` falls.   medium   Fixed in the ECO's RTL patch (658101f): the      run 25, ``hresetn``
     The configuration registers clear at the              configuration registers take the late copy of    in a waiting START
     first ``hclk`` edge after the fall, and the           ``hresetn`` and clear at ``hclk`` edge 3, after  write (frame
     core half can still act up to crossing edge           the core half is blocked, so a START carried     configuration check),
     2, about 3 ns later. The START then copies a          out while the reset crosses copies whole values  at 3ae9836, where
     width of 0 and ends at once with DONE, or,            written before the fall (*Havenstone-VRS         ``eco_config_direct``
     within about 1 ns of that edge, a mix of              specification*, sections 9.2 and 9.4)            fails it
     cleared and kept fields, and a frame starts
     at wrong addresses
E8   ``clk`` is stopped while ``rst_n`` is low    low      None in the RTL. The interface requires both     none; the testbench
     and a core read waits. Release 2.0 ended the          clocks to run during either reset and while a    keeps both clocks
     read with ERROR once the indication crossed;          core access waits (*Havenstone-VRS interface*,   running
     the ECO's fabric side waits for the                   sections 1 and 3.3)
     acknowledge, so ``ahb_hreadyout`` stays low
     until ``clk`` runs again
E9   A core write's data phase ends at the        medium   Fixed in the RTL patch (4e89ffa): the toggle and reasoning
     ``hclk`` edge at which ``hresetn`` falls. In          held access follow the transfer state's          (*Havenstone-VRS
     the ECO's RTL before 4e89ffa the request              registers alone and the late copy resets them,   specification*,
     toggle and the held data each read the raw            so they are launched together, and a write       sections 9.2 and 9.4),
     ``hresetn``, so one could take the fall at            launched at that edge is carried out with its    since RTL simulation
     that edge and the other not. The core half,           own data or not at all (*Havenstone-VRS          samples every flop
     which can act up to crossing edge 2, then             specification*, section 9.2)                     alike and cannot show
     wrote data other than the write's own at                                                               the split; run 25's
     1.0 GHz                                                                                                ``hresetn`` sweep in
                                                                                                            every cycle of a
                                                                                                            waiting write as a
                                                                                                            regression, passing at
                                                                                                            4e89ffa and in the
                                                                                                            sign-off bench of
                                                                                                            runs 26 and 27
E10  After ``rst_n`` falls the ``clk`` ports'     medium   Fixed in the RTL: ``rst_n`` drives every ``clk`` ``core_reset_ports``
     ``valid`` and ``ready`` outputs stay active           port's ``valid`` and ``ready`` output low        in the ``resets`` run,
     until edge 3, up to the sixth pin edge at             through one gate at its pin, so the ports are    and the block checker
     1.0 GHz, against AXI4's ``ARVALID`` low in            closed from the fall and at power-on, and the    from the fall to edge
     reset and the rule that no port accepts a             registers keep the synchronized reset at edge 3. 3 of the rise in every
     transfer while the logic behind it is in              The constraints bound the path at 1 ns with the  run
     reset. At power-on the ``valid`` outputs are          output budget (*Havenstone-VRS interface*,
     unknown until ``clk`` has run three edges,            section 3.4)
     and a transfer is lost on both sides only if
     every neighbour takes its reset by the
     block's edge 3
E11  ``test_mode`` holds the synchronized resets  medium   Both reset pins must be held high whenever       the ECO's scan shift
     released but neither ``hresetn``'s direct             ``test_mode`` is high, as release 2.0 required   check, which holds
     path nor its late copy, so a low ``hresetn``          of ``hresetn`` (*Havenstone-VRS interface*,      ``rst_n`` and
     in scan shift resets fabric side flops, and           section 2.1). ``xreq_write``, ``xreq_offset``,   ``hresetn`` at 1, and
     the reset values of the new crossing fields           ``xack_performed`` and ``xack_rdata`` reset to 0 the sign-off crossing
     were not given                                        (*Havenstone-VRS specification*, section 9.2)    and structure checks,
                                                                                                            in run 26
E12  At 500 MHz and 384 MHz the first clock       medium   The allowance is tabulated: sampling window      derivation only; the
     condition held by 8 ps, and its 0.2 ns                75 ps, setup uncertainty 30 ps, hold 41 ps, hold bench runs ``clk`` at
     allowance was not derived                             uncertainty 10 ps, ``clk`` and ``hclk`` skew     1.0 GHz alone
                                                           100 ps each, 356 ps in all. The condition is now
                                                           Th >= Tc + 0.68 ns, with ``hclk`` at most
                                                           370 MHz when ``clk`` is at 500 MHz
                                                           (*Havenstone-VRS specification*, section 9.4)
E13  The bound on edge 1 was given as d + 2 Tc in low      One bound in both: edge 1 comes at most          document fix
     the interface and as d + Tc + 0.2 ns in the           d + Tc + w after the change at the pin, with w =
     specification                                         105 ps for the first stage's setup and hold and
                                                           the setup uncertainty
E14  The interface and the specification          low      Both say first or second edge. The outcome table run 25's ``hresetn``
     described the first ``hclk`` edge after a             has the case: a core write's toggle, offset and  sweep for the core
     fall of ``hresetn`` differently, and left             data are sent together and carried out with its  write; the
     out a write whose data phase ends at the              own data or not at all, and a configuration      configuration write at
     first or second edge, which is still taken            write can be taken and is cleared at edge 3      those edges is not
                                                           (*Havenstone-VRS interface*, section 3.4)        simulated
E15  ``ahb_hreadyout`` can stay low, or a first   low      Fixed in the RTL: ``hresetn`` drives             ``fabric_reset_ports``
     ERROR cycle continue, for up to two ``hclk``          ``ahb_hreadyout`` high and ``ahb_hresp`` low     in the ``resets`` run,
     edges after ``hresetn`` falls, where                  through one gate each from its fall, and the     and the testbench's
     AHB-Lite expects ``HREADYOUT`` high in reset          transfer state keeps its synchronous reset       check while
                                                           (*Havenstone-VRS interface*, section 3.4)        ``hresetn`` is low in
                                                                                                            every run
E16  No minimum high time of ``hresetn`` was      low      ``hresetn`` must stay high for at least          reasoning only; no
     given. A fall within two ``hclk`` edges of            3 ``hclk`` cycles and 1 ns between resets.       check of a short high
     the rise finds the late copy's second flop            ``rst_n`` needs none, since the registers behind time
     low, so the copy asserts at once and the              each synchronizer take a short pulse at the same
     held access can change while the core half            edges or not at all (*Havenstone-VRS
     still acts                                            specification*, section 9.5)
E17  "After ``rst_n`` rises, the core accepts its low      No ``clk`` port transfer before edge 4 of the    none for the edge; the
     first transfer within 4 ``clk`` cycles" is            rise, counted as for the fall, and ``ret_ready`` ``resets`` run checks
     wrong counted at the pin, where edge 4 can            and ``rimg_rready`` can rise after edge 3        only that
     be the sixth edge                                                                                      ``ret_ready`` rises
                                                                                                            within 5 cycles of the
                                                                                                            rise in simulation
E18  The interface gave the two-cycle ERROR to    low      "A core access"                                  document fix
     any access whose address phase finds the
     core-reset indication set, while
     configuration accesses are served
E19  The specification said a write is carried    low      Stated for ``rst_n`` alone, with the ``hresetn`` document fix
     out exactly when the performed flag is set,           case beside it (*Havenstone-VRS specification*,
     which fails under ``hresetn``, where the              section 9.1)
     crossing reset clears the flag with the
     handshake
E20  The revised sections contradicted each       low      The synchronizers and the late copy are named    document fix
     other: every reset through a two-stage                apart. The path into ``clk`` is bounded by the
     synchronizer, though the fabric side takes            1 ns maximum delay of the crossing constraints,
     ``hresetn`` directly and the late copy has            and the input budget times only ``hclk`` flops.
     no release stages; ``hresetn``'s path both            Two clears. 4 ``hclk`` cycles derived, release
     untimed and held tighter by its ``hclk``              2.0's 6 kept. A write is carried out only before
     input budget; three asynchronous clears with          edge 3 of ``rst_n``. Run 25 was made again at
     two listed; a derivation of ``hresetn``'s             3ae9836 with the patch of 658101f, and runs 26
     6 ``hclk`` cycles that did not add up; a              and 27 followed
     write before edge 3 of either reset cleared
     at edge 3 of ``rst_n``; run 25 stated as
     made before the configuration fix
E21  Numbers were missing: the reset values of    low      Reset values given (row E11). Laid out from      floorplan check with
     the crossing fields, whether the ECO's new            the RTL, the top scans ``xack_performed``, and   its list of flops kept
     flops are on the scan chains, and the                 the two ``hresetn`` delay flops stay off the     off the chains and
     make-up of the access time of 5 to                    chains with the other reset synchronizers. The   scan shift, run 28
     8 ``hclk`` cycles                                     access time is counted from the edge that ends
                                                           the address phase (*Havenstone-VRS
                                                           interface*, section 3.3) and not broken down
==== ============================================ ======== ================================================ ======================

