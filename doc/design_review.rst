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
     before the upper one finished, deadlocking or         upper-right neighbours have returned every beat
     filling from stale rows
R5   Last tile row and column waited for a flush  med-high Clamping at the image edge fills them from       ``edges``,
     that never came                                       their own samples with no wait                   ``tall``
R6   ``LANES`` of 9 or 10 cannot reach one pixel  med-high ``LANES`` is 8; a block of 8 pixels a cycle      ``workload``
     per lane per cycle                                                                                     (pixels figure)
R7   Reset of one domain left the register        high     Either reset clears both halves of the crossing; ``resets``
     crossing unequal or waiting                           core accesses during core reset get ERROR
R8   A write in the first ``hclk`` cycle after    medium   The fabric side uses ``hresetn`` directly        ``resets``
     ``hresetn`` was lost
R9   Slice pins balanced to the top's sinks left  high     Tree balanced flop to flop across both levels,   flow run (issue of
     the slice's own tree as skew                          slice pins fed early by their own latency        clock trees, open)
R10  An even IR split failed the top and wasted   medium   1.0% slice, 2.0% top, bumps as sources           sign-off ``ir`` (open)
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
     tile's band and clamped rows; the backlog             releases, and credits count jobs               ``tall``
     grew by two cycles a tile
S3   An image ending inside a tile (1080 rows)    high     Width and height in pixels; clamping to the      ``edges``
     blended samples beyond it and wrote past it           last sample inside the image; strobes off
                                                           outside it
S4   Tiles of different rates had no defined      medium   Neighbour defined at a pixel position at the     ``random``
     neighbour, and slice 1 lacked sample 8 of a           holder's rate; W = 1 half-beats joined
     W = 1 row
S5   One beat released two tiles' work in slice 3 medium   Replays are bounded by H'/H of the left tile     ``workload``
     and reached 19 to 23 cycles                           (at most 4 rows); measured, see section 2
S6   Slice 3's held samples had no memory         high     Held rows go to the halo buffer, 16 words a      ``right_first``,
                                                           slot in the two 256x128 SRAMs                    ``slots32``
==== ============================================ ======== ================================================ ======================

2 Open points
=============

A held tile whose slice 3 blocks needed nothing from the right tile waited
for it. This happened for a W = 1 tile under a bilinear tile of W and H of
2 or more, and for a W of 2 or more tile under a W = 1 tile of H of 2 or
more, whose band rode on the held first row. Slice 3 now takes a band-only
job (``desc_band_only``, section 6 of the specification): a held W = 1 tile
sends its rows at once and its upper tile's band with the right tile's
first row, and the band of a W = 1 upper tile leaves with the lower tile's
first row. The last row of a held W = 1 tile still waits for the right
tile, because it rewrites the column word that the band reads, and this
remains open. In the ``workload`` run (seed 1) the mixed bilinear frame's
latency maximum fell from 130 to 102 cycles, and the 102 is such a last
row. The same change moved a few blocks in the ``tall``, ``edges``,
``resets`` and ``errors`` runs from 18 cycles or less to 19 or 20, some
of them in slices 0 to 2. Their cause has not been traced.

At 4x4 bilinear, the beat that ends a tile in the last tile column releases
twelve slice 3 blocks, its own two rows and the left tile's replayed rows,
so the last leaves at least 22 cycles after it (case S5). Meeting 18 needs a
second path out of slice 3 or a lower tile order, and is open.

In the last tile row of an image that ends inside a tile, a bilinear band
that the image ends in takes its lower-right sample from the right tile at
the band's own row, where the clamping rule wants the right tile's sample
at the last image row. The two differ only when the right tile has a
smaller H. Slice 3 has one right sample a row, so these pixels are wrong;
the ``edges`` and ``random`` runs can show it, and the fix (a second right
sample in the job) is open.

The figure ``beats_per_cycle`` is measured with nearest fill at 1x1 and
2x1. Bilinear fill at the same rates adds the halo replays of slice 3, so
its rate is printed beside it as ``beats_per_cycle_bilinear``.
