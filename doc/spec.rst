==============================
Havenstone-VRS specification
==============================

.. ----------------------------------------------------------------------
.. spec.rst  function, architecture, floorplan and clocking
.. ----------------------------------------------------------------------

1 Design
========

Havenstone-VRS fills full-resolution images from coarse shader results in a
GPU's compute front end. For every 16x16-pixel tile it reads a 4-bit
shading rate from the rate image, launches one reduced thread group, takes
back the coarse RGBA8 samples of that group and expands them to pixels with
nearest or bilinear fill. Four identical fill slices each fill one quarter
of the tile columns and write 4x2-pixel blocks to the L2 crossbar over their
own 256-bit port. The GPU holds eight units, one per front end.

The block runs at 1.0 GHz on ``clk`` in ASAP7, with the register port on
the 400 MHz fabric clock ``hclk``. Ports, registers and transfer rules are
given in *Havenstone-VRS interface*. This document gives the function, the
architecture that implements it, and the floorplan and clocking.

2 Function
==========

2.1 Rates and samples
---------------------

A rate code gives the coarse pixel size WxH with W and H in {1, 2, 4}. A
tile of rate WxH holds 16/W by 16/H coarse pixels, and its coarse sample
stands at the top-left pixel of each. The dispatcher returns the samples
row by row, eight to a beat, so a tile takes 32/(WH) beats.

2.2 Fill
--------

Nearest fill repeats the sample over the coarse pixel. Bilinear fill blends
the sample with its right, lower and lower-right neighbours with weights
i/W and j/H in quarter steps, where (i, j) is the pixel's offset in its
coarse pixel. A neighbour is looked up at a pixel position: the sample of
the coarse pixel that covers the position, after clamping the position to
the image, at the rate of the tile that holds it. The exact rounding is in
*Havenstone-VRS interface*, section 4.3.

This definition settles three cases. Tiles of different rates meet without
a special rule. At the right and bottom image edges, and in a tile that the
image ends inside, the missing neighbours are the edge samples themselves.
Pixels outside the image are never written, although the dispatcher still
returns every beat of such a tile.

2.3 Slices and blocks
---------------------

Slice k owns pixel columns 4k to 4k+3 of every tile, so one slice column is
exactly one block wide. A slice's own samples of a coarse row are held at
pixel resolution as four samples, one per pixel column, with a fifth for
column 4k+4, the first column to its right. For slices 0 to 2 that column
belongs to the next slice of the same row. For slice 3 it is the first
column of the right tile, which is called the right sample.

2.4 Dependencies between tiles
------------------------------

A block depends on the beats that carry the samples it needs with a
non-zero weight. Bilinear fill makes three kinds of dependency between
tiles:

- The bottom band of a tile with H of 2 or more needs the first coarse row
  of the tile below.
- Every block of slice 3 in a tile with W of 2 or more needs the right
  tile's first column.
- The corner blocks need both, and the first sample of the tile below-right.

The launch order of section 4 walks every tile row from the right. In a
bilinear frame a tile is launched only after its right and upper
neighbours have returned every beat. These two cover every dependency. The
right tile's first column is stored when the tile's first beat arrives. The
upper tile's bottom band is filled by this tile's row 0 with the upper
tile's last row, and its slice 3 corner takes the first sample of the tile
below-right of the upper tile, which is this tile's own right sample at
row 0. The upper-right tile returned before the upper tile was launched.
Every sample that a tile needs from another tile is therefore stored before
its first beat arrives, no tile waits for a later one, and each store is
written before it is read.

A nearest frame reads no sample of another tile and writes no column, so
its tiles wait only for a free slot and their rate row.

3 Architecture
==============

3.1 Units
---------

The top holds the units below.

================== ===================== ======================================
Unit               Module                Function
================== ===================== ======================================
Register port      vrs_regs              AHB-Lite slave, configuration
                                         registers, fabric half of crossing
Core registers     vrs_regs_core         core half of crossing, CTRL, STATUS,
                                         TILES_DONE, frame start and done
Rate reader        vrs_rate_reader       AXI4 reads of the rate image into a
                                         16-row rate cache (2 x 256x32)
Launch unit        vrs_launch            diagonal tile order from the right,
                                         rate lookup, slot allocation,
                                         descriptors
Overlap scoreboard vrs_scoreboard        32 slot entries, neighbour search
                                         in 2 cycles
Return station     vrs_return            ``ret_`` port register, skid buffer,
                                         slot look-up, row assembly, S1
                                         distribution, job credits, ready
                                         check
Halo buffer        vrs_halo              right columns of the strip's tile
                                         rows (2 x 256x128), slice 3's job
                                         register
Write-back station vrs_wb_station        ``wbN_`` port register and skid
                                         entry, one per port
Resets             vrs_reset_sync        synchronized ``rst_n`` and ``hresetn``
================== ===================== ======================================

Each slice holds the units below.

================== ===================== ======================================
Unit               Module                Function
================== ===================== ======================================
Input queue        vrs_slice_input       8-entry job queue, ``beat_`` port
                                         registers
Row store          vrs_row_store         previous-row, column and slot words
                                         in 2 x 256x128
Tap select         vrs_tap_select        bands to blocks, four taps and two
                                         weights for each pixel
Fill lanes         vrs_fill_lane         ``LANES`` lanes of four channels
Output stage       vrs_output_stage      block queue in 4 x 128x64, ``wb_``
                                         register
================== ===================== ======================================

3.2 Jobs
--------

The top hands each slice one job per coarse row of every tile. A job
carries the slice's four own samples and the fifth sample, the tile's rate,
position and limits, and the flags of the table below. The slice finds
everything else in its row store. Jobs to slices 0 to 2 leave S1's job
registers in the cycle after the row is complete. Slice 3's job leaves S1
in the same cycle into the halo buffer's job register, which adds the right
sample read from the halo column (section 6), so slice 3 takes every job
one cycle after slices 0 to 2.

The slice's job port has the fields below. All are registered inside the
slice next to the pin.

================ ======= =======================================================
Port             Width   Meaning
================ ======= =======================================================
beat_valid       1       job valid; the top sends only while it holds a credit
beat_slot        5       slot of the tile
beat_row         4       coarse row q within the tile, 0 to 16/H-1
beat_samples     128     own samples at pixel resolution, column 4k+n at 32n
halo_right       32      sample for column 4k+4
desc_column      8       tile column x
desc_rate        4       rate code of the tile
desc_xlimit      3       own columns inside the image, 0 to 4; 5 when the
                         right sample is inside the image too
desc_ylimit      5       tile rows inside the image, 1 to 16
desc_has_lower   1       a tile below exists and will send ``desc_up_pair``
desc_up_pair     1       fill the upper tile's bottom band with this row
desc_band_only   1       with ``desc_own_split``, fill only the band on its
                         own (slice 3 only); with ``desc_up_pair``, fill
                         only the upper tile's band (slice 1 only,
                         section 5.2)
desc_column_skip 1       leave the column word alone; the top sends it low
desc_own_split   1       leave out the band on its own, or with
                         ``desc_band_only`` fill only that band (slice 3
                         only)
desc_row_pair    1       the job carries the row above in columns 1 and 3
                         (nearest frames, W = 4, H = 1)
desc_up_rate     4       rate code of the upper tile
desc_base        32      address of this slice's block in the tile's block
                         row 0
cfg_bilinear     1       fill mode of the frame (static during a frame)
cfg_pitch        27      DST_PITCH bits 31:5 (static during a frame)
stat_done        1       one pulse per job finished by tap select
stat_idle        1       no job queued or in flight and no block held
wb_valid         1       block valid
wb_ready         1       block taken by the top's station
wb_addr          32      block address
wb_data          256     block pixels
wb_strb          32      byte strobes
================ ======= =======================================================

3.3 Credits and ready check
---------------------------

A job leaves S1 only while each slice that it goes to holds a credit. The
return station counts for each slice the jobs sent and not yet finished
(``stat_done``), and sends while the count is at most 8. Nine jobs then
fit the slice's 8-entry queue and tap select. A credit returns about seven
cycles after its job leaves S1, so the credits also pace rows with few or
no blocks at one job a cycle, and a job waits for its tap select in the
slice's queue rather than in S1.

The return station also keeps for each slice a backlog counter of the
cycles of work that the slice owes. Each job adds its block count. The
counter drains by one in every cycle except the one after a cycle in which
the slice's write port held a block with its ``wbN_ready`` low, because
such a cycle delays every block queued behind the port. The counter
therefore follows the slice's writes, and not only its tap select. The
port's state is registered at the top, so that ``ret_ready`` is still
decided from registers. A job without blocks adds one cycle, because tap
select loads it for a cycle unless it only writes the row store and passes
beside a job that still has a block to send after the current one (section
7.2). Such a write-only job adds nothing only when the job sent to the same
slice just before it has two blocks or more there and the drained counter
is 2 or more. The counter runs at least the pipeline from S1 to tap select
ahead of the slice, so the job then reaches tap select while that job still
has two blocks to send. Where the job passes anyway the counter holds a
cycle that the slice does not owe, and where the job misses its pass the
counter already held at least one such cycle, so the counter never falls
below the work that the slice owes. A split row (section 5.4) counts its
clamped band with the row, and the band's own job adds nothing.

``ret_ready`` is registered. While it is high, a beat is counted as taken
in the cycle whether or not ``ret_valid`` is high, so that neither
``ret_valid`` nor ``ret_tag`` reaches any register but the port register.
``ret_ready`` is high in the next cycle only while both of the following
hold, counted for the beats accepted and not yet through S1 and, while
``ret_ready`` is high, for the beat counted as taken:

- In every slice the drained counter plus the cost of those beats is at
  most 5. This keeps every block within the latency limit of section 10.
  While the slice's write port held a block in the cycle before, the
  limit is 32 instead, so that beats enter until the slice stalls, as for
  a port held not ready in *Havenstone-VRS interface*, section 4.6. Their
  blocks are owed when back-pressure ends (section 10).
- Those beats take at most 4 S1 cycles. The second row of a W = 4 beat
  reaches slice 3 one cycle after the first, and this keeps it within the
  edge latency of section 10.1.

The skid buffer holds at most three beats, so ``ret_ready`` also needs at
most one beat left in it. A beat not yet through S1 is counted at the cost
of the table below, per slice.

=========================================== ==================================
Beat                                        Cost
=========================================== ==================================
W = 1, H = 1 or 2                           1 in slices 0 and 1 for a first
                                            half, in slices 2 and 3 for a
                                            second half
W = 1, H = 4                                2, in the same slices
W = 2, H = 1 or 2                           1
W = 2, H = 4                                2
W = 4, H = 1 or 2                           2; 1 for a nearest row pair
W = 4, H = 4                                4
Bilinear beat with row 0, H of 2 or more    its own band of row 0 replaced by
                                            the upper tile's band, and that
                                            row counted at 1 at least
=========================================== ==================================

The beat counted as taken has not been looked up, because ``ret_tag``
arrives late. It costs 4 cycles in every slice while any slot with beats
still to come holds a 4x4 tile, and otherwise the cost of the next beat of
the tile ahead of it, at most 2. It takes two S1 cycles while any such
slot holds a tile whose beats take two (W = 4, except a nearest row pair),
and one otherwise. A slot's classes are set when it is allocated and
cleared when its last beat is committed.

The table and the class of the beat taken are estimates, and some beats
release more work than they are counted at. The table below lists the
cases known. The latency limits still hold for them by the margin of
section 10, and the largest latencies that the testbench measures are
given there.

=========================================== ========= ===========================
Beat                                        Counted   Released in every slice
=========================================== ========= ===========================
4x4 beat 1 in the last tile row             4         6 blocks
2x4 beat of the last tile row with its      2         4 blocks
clamped band
4x2 beat 0 under an upper tile of H = 4     3         3 blocks, counted at 2 while
                                                      it is the beat taken
W = 4 beat whose odd row is split           2 S1      3 S1 cycles
(section 5.4)                               cycles
=========================================== ========= ===========================

4 Launch order and scoreboard
=============================

4.1 Tile order
--------------

A frame is cut into strips of 16 tile rows, which is the depth of the rate
cache. In each strip the launch unit walks the diagonals
d = (X - 1 - x) + 2r, where X is the frame's width in tiles and r is the
row within the strip, in rising order, and each diagonal from its top row
down. Within a strip this visits every tile after its right, upper and
upper-right neighbours. Tiles are launched in this order, and a tile waits
at the head until it may go. The last tile of each row is at x = 0, and
its launch counts the row as launched for the rate reader (section 8).

4.2 Launch check
----------------

A candidate tile (x, y) is compared with all 32 slot entries. In a
bilinear frame it is held while any entry in state RECEIVING is at
(x+1, y) or (x, y-1), or in tile row y-16. Every candidate is held while no
slot is free or while its rate row is not in the cache.

The third condition protects the halo column (section 6). Tile rows y and
y-16 share the halo words of tile row y mod 16, and the last tiles of row
y-16 read their right neighbours' columns there until their last rows have
passed S1. A tile of row y writes those words only after every tile of row
y-16 has returned, and S1 takes its rows after theirs.

The neighbour compare is registered once and reduced straight into the
launch decision. A tile counts as returned once the slot look-up has
committed its last beat (section 5.1), and an entry whose last beat is
committed in the compare cycle already counts. The candidate then launches
two edges after that look-up, and at a round trip of zero the next tile's
first beat is accepted four or five cycles after the last beat. The free
slot is found in two pipelined cycles, and a new candidate waits three
cycles for it.

The upper row and row y-16 are compared by the five low bits of the tile
row. When a candidate of strip s is searched, every tile of strip s-1 has
been allocated, and the last tile of each of its rows was launched only
after every tile of the row 16 above had returned, so every tile of strip
s-2 has returned. All entries in RECEIVING then lie within 32 rows.

4.3 Slot states
---------------

Each slot is in one of the states below.

=========== ================================================================
State       Meaning
=========== ================================================================
FREE        available to the launch unit
LAUNCHING   allocated; the descriptor waits for its launch transfer
RECEIVING   launched; the slot look-up has not committed every beat
=========== ================================================================

A slot goes from FREE to LAUNCHING at its tile's allocation, to RECEIVING
at the edge after the launch transfer, and back to FREE when the slot
look-up commits the tile's last beat. The launch check (section 4.2) and
the free slot search treat a LAUNCHING slot as RECEIVING. A beat for a
LAUNCHING slot is dropped as a stray, and so is a beat taken at the edge
of the launch transfer, because the dispatcher offered it before it had
the descriptor. A beat taken before the transfer that is still in the
port register or the skid buffer when the slot turns RECEIVING is marked
there and dropped at its look-up.

S1's head registers keep everything that S1 needs of the entry, so the
slot can be launched again while the last beat is still in S1. The new
tile's beats follow it, because the return stream and S1 keep their order.

The entry holds the tile's position, rate, the upper tile's rate (from a
register per tile column that each launch reads and then overwrites), the
upper band flag and the next expected beat. Tiles of a column are launched
from the top down, so the register holds the upper tile's rate when a tile
reads it.

The upper tile's width is needed only for an upper band, which needs an
upper height of 2 or more. The column register and the entry therefore
keep an upper rate as one of seven codes in 3 bits, and a height of 1
reads back with a width of 1. The frame's settings are kept once rather
than per entry: the width of a last-column tile, the height of a last-row
tile, and bits 2:0 of the tile base, of which bits 1:0 are those of
DST_BASE and bit 2 is DST_BASE's bit 2 flipped by x[0]. Every slot is FREE
when a frame starts, so these copies serve all entries.

5 Return station
================

5.1 Port, look-up and rows
--------------------------

The ``ret_`` port writes straight into a three-beat skid buffer. The beat
that becomes S1's head next reads its slot entry a cycle ahead, and a beat
whose slot is not RECEIVING, or whose index is not the slot's next, is
dropped there and sets STRAY. When the beat loads into the head, the
look-up commits the entry's next beat, so the entry is current for the
beat behind it.

S1 turns the head beat into coarse rows. A W = 1 beat is half a row, a
W = 2 beat is one row, and a W = 4 beat is two rows sent on successive
cycles, or one row-pair job in a nearest frame (section 5.3). Each row is
expanded to sixteen pixel-resolution samples P0 to P15.

5.2 Jobs
--------

For row q of a tile, slice k gets P(4k) to P(4k+3) as its samples, and
P(4k+4) as its fifth sample for k below 3. Slice 3's fifth sample is the
right tile's first sample at pixel row qH, read from the halo buffer. The
station also fills:

- ``desc_xlimit``: 5 when column 4k+4 is inside the image, else the count
  of image columns in 4k to 4k+3 (0 to 4).
- ``desc_ylimit``: image rows in the tile, 16 for all but the last tile row.
- ``desc_has_lower``: the tile is not in the last tile row.
- ``desc_up_pair``: q is 0, the frame is bilinear, and the upper tile
  exists with H of 2 or more.
- ``desc_base``: DST_BASE + 8y DST_PITCH + 128x + 32k.

The first half of a W = 1 row sends slices 0 and 1 their jobs and the
second half slices 2 and 3, because P8, slice 1's fifth sample, has no
weight at W = 1. Slice 1's job then depends on the first half alone and
never waits for a second half that the dispatcher returns later. The
exception is a bilinear row 0 under an upper tile with W and H of 2 or
more where column 8 lies inside the image. The upper tile's band then
gives P8 a weight, and slice 1's job leaves with the second half. The
first half keeps P4 to P7 in a register of its tile row of the strip, 16
registers of 128 bits. A bilinear frame has at most one tile receiving in
each tile row of the strip (section 4.2), so the register cannot be
overwritten before it is read. A nearest frame keeps no half.

Where the image also ends in the first coarse row of that tile, the row
has blocks of its own (section 7.2, items 3 and 4), which never need P8.
Slice 1 then gets two jobs. The first half sends the row without
``desc_up_pair``, and the second half sends the upper tile's band alone,
with ``desc_band_only`` and ``desc_up_pair`` and the held P4 to P7.

5.3 Nearest row pair
--------------------

In a nearest frame a W = 4, H = 1 beat with rows 2i and 2i+1 leaves S1 in
one cycle, as one job for row 2i+1 to every slice with ``desc_row_pair``
set. Columns 0 and 2 carry the odd row and columns 1 and 3 the even row,
since at W = 4 all four columns hold the same sample. The slice fills the
block of both rows from it and reads no previous row. Where the even row
is the last image row (``desc_ylimit`` = 2i+1), the odd row fills nothing,
and the two rows leave as two jobs on successive cycles, as in a bilinear
frame. A bilinear W = 4 beat keeps one S1 cycle for each row, because a
merged job would need two reads of one halo SRAM and two accesses to one
row-store SRAM.

5.4 Clamped band of the last tile row
-------------------------------------

In the last tile row of a bilinear frame, the row of a tile with W and H
of 2 or more that holds the last image row fills its bottom band on its own
(section 7.2). That band's lower-right sample is the right tile's at the
last image row, from its row floor((``desc_ylimit`` - 1)/H'), where H' is
the right tile's height, while the row takes the right tile's row
floor(qH/H'). The two differ only where the right tile has the smaller H,
and both lie in one halo SRAM. S1 then spends two cycles on the row:

1. All four slices get their jobs, and slice 3's carries
   ``desc_own_split``, which leaves out that band.
2. Slice 3 alone gets the band-only job, with ``desc_band_only`` and
   ``desc_own_split``, the first sample on ``halo_right`` and the second in
   column 1, which the band never reads at W of 2 or more.

Each of the two samples is read from the halo column in its own S1 cycle,
and the halo buffer keeps the first for the second job.

6 Halo buffer
=============

6.1 Column store
----------------

The halo buffer keeps, for each tile row of the strip, the first coarse
column of the tile that passed S1 last in that row: P0 of each of its
coarse rows. There is one copy for even and one for odd tile columns, so
that a tile reads its right neighbour's column while it writes its own for
its left neighbour. The words are as follows.

=============== ======= ======================= ==============================
Word            Count   Place                   Content
=============== ======= ======================= ==============================
Column sample   2 x 256 SRAM x mod 2, address   P0 of row q of the last tile
                        16 (y mod 16) + q       of tile row y mod 16 with
                                                column parity x mod 2, in bits
                                                31:0, zero above
Column height   2 x 16  register beside the     H of that tile, written with
                        copies                  its column
=============== ======= ======================= ==============================

One sample a word makes every write a whole word, which the SRAM needs
because it has no write mask. In a bilinear frame:

- Every row writes its P0 into its own copy in its S1 cycle, the first
  half for W = 1.
- Every slice 3 job of a tile outside the last tile column reads the other
  copy at row floor(qH/H') of tile row y mod 16, in the job's S1 cycle. H'
  comes from the column height.

A row's write and read therefore fall in different SRAMs, and each row
needs one of each. The word reaches the halo buffer's job register in the
next cycle, together with the rest of slice 3's job from S1's job
register. A tile in the last tile column reads nothing and sends slice 3 a
zero right sample. A nearest frame neither writes nor reads the halo SRAMs.

The copy that a tile reads holds its right neighbour's column. The tiles
of a row pass S1 in falling x, a tile is launched only after its right
neighbour has returned, and S1 keeps the beats in order, so the right
neighbour's rows have all been written before the tile's first row reads
them. The tile two columns to the right wrote the same copy earlier and has
been overwritten. The tiles of row y+16 write the same words only after the
last tile of row y has passed S1 (section 4.2).

6.2 Frames and resets
---------------------

A new frame and either reset leave the SRAMs and the column heights as
they are. Every read follows the write of the same word by the right
neighbour in the same frame, so no word of an earlier frame or from before
a reset is ever read. A core reset in mid-frame ends the frame, and the
next frame writes every word before it reads it again. The fabric reset
does not reach the halo buffer.

6.3 Job register
----------------

Slice 3's job register is loaded one cycle after S1's job registers, from
slice 3's job in S1's register and the word read in the S1 cycle. The
right sample is that word's bits 31:0, or zero when nothing was read. For
the band-only job of a split row (section 5.4) the word goes into column
1, and the right sample is the word of the row's first job, which the
register keeps.

7 Slice
=======

7.1 Row store
-------------

The row store keeps three kinds of 128-bit word in two single-port SRAMs,
with p the parity of the tile column:

=============== ====== ================= =====================================
Word            Count  Place             Content
=============== ====== ================= =====================================
previous row    2 x 32 SRAM (q+p) mod 2, row q of the tile in slot s, kept
                       address s         for the band that row q+1 fills
column word     240    SRAM 1-p,         last row of the tile above, kept for
                       address 32 + x/2  the first row of the tile below
=============== ====== ================= =====================================

A job reads and writes at most one word in each SRAM. Rows are stored
compressed at the tile's own W: four samples for W = 1 (the fifth is never
used), samples 0, 2 and 4 for W = 2, and samples 0 and 4 for W = 4.

7.2 Bands
---------

Let rows = 16/H, y0 = qH, and ylim = ``desc_ylimit``. For each job the slice
fills these bands, in this order:

1. ``desc_up_pair``: the upper tile's last band, with the column word as the
   upper row and this row as the lower row, at the upper tile's rate and at
   address ``desc_base`` - 8 x 32 x ``cfg_pitch``, eight block rows up
   (DST_PITCH 0x1000 gives 0x8000).
2. Bilinear with H of 2 or more and q above 0 and y0 < ylim: band q-1, with
   the previous row as the upper row.
3. Band q on its own: nearest with H of 2 or more, or bilinear with H of 2
   or more when y0 < ylim and y0 + H >= ylim with no lower tile. Both rows
   are this row, since the lower neighbour is clamped to the last image
   row, but the lower row's fifth sample is the right tile's at the last
   image row. It is ``halo_right`` but in the band-only job of section 5.4,
   which carries it in column 1, because the right tile can have a smaller
   H and the clamping rule then wants its sample at the last image row
   rather than at y0.
4. H = 1 (either mode): for odd q below ylim, the block of rows q-1 and q;
   for even q with q+1 >= ylim and q < ylim, the block of row q alone.

The previous row is written when q is below rows-1. The column word is
written at q = rows-1 when ``desc_has_lower`` is set and the frame is
bilinear with H of 2 or more.

A job with ``desc_band_only`` and ``desc_up_pair`` fills band 1 alone. It
reads the column word and writes neither the previous row nor the column
word. A job with ``desc_band_only`` alone only writes the column word, and
a job with ``desc_column_skip`` fills its bands and leaves the column word
alone. The slice keeps both, and the top sends neither (section 3.2). A job
with
``desc_own_split`` leaves out the band on its own (item 3), and with
``desc_band_only`` as well it fills that band alone and reads and writes
nothing. A job with ``desc_row_pair`` takes the upper row of its H = 1
block (item 4) from its own columns 1 and 3 and reads no previous row.

A band of H = 2 is one block. A band of H = 4 is two blocks, rows j = 0, 1
and j = 2, 3. A block is skipped when it has no strobe set. Its address is
the band's base plus (block row) x ``cfg_pitch`` x 32.

Tap select takes one job a cycle and sends one block a cycle. A job without
blocks that only writes the row store (row 0 of a tile with no upper band,
an even row at H = 1, a column-only job) passes beside the job in tap
select when that job still has a block to send after the current one. The
SRAM holds its output through the write, so the busy job keeps its upper
row, and the two jobs' ``stat_done`` pulses fall in different cycles.

7.3 Taps and lanes
------------------

For a pixel at local column n (0 to 3) with i = n mod W, tap select takes
S00 and S01 at column n-i of the upper and lower rows, and S10 and S11 at
column n-i+W, or at the last column inside the image (``desc_xlimit`` - 1)
when n-i+W is not below ``desc_xlimit``. The last column is used rather
than n-i because the lower row of an upper tile's band can be at another
W. The
weights are a = 4i/W and b = 4j/H. Each of the eight lanes computes one
pixel per cycle from the tap register. The horizontal and the vertical
blend are multiplied out into nine terms of one sum, and the lane has no
register of its own, because its pixel goes straight to the output stage.
``LANES`` is 8: one block a cycle.

7.4 Output stage
----------------

Blocks enter a 128-entry queue in the four register files, one 64-bit
quarter of the block in each, with the address and strobes in a 16-entry
flop queue beside them. Tap select stalls while 12 or more blocks are
queued. The queue head is read one cycle ahead into the ``wb_`` register.

A block that reaches an empty queue while the ``wb_`` register is free, or
is being taken, goes from the lanes straight into the ``wb_`` register and
leaves its queue entry unused. Any other block is written into the queue
from the lanes in the same cycle. The slice registers
that a job and its first block pass are listed below, with the clock edge
at which each loads, counted from the edge at which the port register
takes the job.

================== ===== ===============================================
Register           Edge  Content
================== ===== ===============================================
Port register      0     job from the return station or the halo buffer
Job register       1     job in tap select, row store word read
Tap register       2     taps, term selects, strobes and offset of the block
``wb_`` register   3     block on the slice's write port
================== ===== ===============================================

8 Rate reader
=============

The cache holds 16 tile rows of 256 rates, row r in line r mod 16. A line
is 32 words of 32 bits, 16 in each SRAM, with even words in one SRAM and odd
words in the other, so a 128-bit beat is written in two cycles. The reader fetches
rows in order, one INCR burst of ceil(width in tiles / 32) beats per row,
and fetches row r only once row r-16 has been fully launched. Launch reads
one word per tile.

Row r starts at RATE_BASE + r x RATE_PITCH. Both registers keep bits 31:7
only, so every row starts on a 128-byte boundary, and its burst of at most
eight 16-byte beats ends in the same 4 KB page, as AXI4 requires. Splitting
a burst at the page boundary would keep 16-byte alignment, but it needs a
second burst for some rows, a beat offset in the cache write and a test of
its own. The alignment asks no more of a driver than a rate image placed on
128 bytes and a pitch rounded up to 128, and the reader keeps one burst per
row.

Each SRAM has one port. The two writes of a beat take the two cycles after
its acceptance and go first, and a look-up waits while they are made
(``lookup_ready`` low). The reader accepts a beat every second cycle, so an
eight-beat burst can hold the launch unit for 16 cycles. The two never meet
on a line that holds different rows for them. Launch looks up row r only
after the last beat of row r has been written, and the reader fetches row
r + 16 into the same line only after the last tile of row r has been
launched, when every look-up of row r has returned.

9 Register port and resets
==========================

The fabric side holds the configuration registers and answers them without
wait states. Core registers cross in a toggle handshake with two-stage
synchronizers both ways. Three reset synchronizers bring the resets into
the clocks that they drive: ``u_core_reset`` takes ``rst_n`` into ``clk``
for the core, ``u_fabric_core_reset`` takes it into ``hclk`` as the
core-reset indication, and ``u_crossing_reset`` takes ``hresetn`` into
``clk`` as the crossing reset of the core half. Each takes its input as
data through both stages, so it asserts on an edge of its clock as it
releases on one, and every register that it resets or that reads it does
so on a timed edge. ``test_mode`` holds all three
released. The fabric side's transfer state takes ``hresetn`` directly,
and the registers that the core half reads take a late copy of it, as
does the acknowledge synchronizer (section 9.1). ``test_mode`` holds
neither of these, so both reset pins must be held high while it is high
(*Havenstone-VRS interface*, section 2.1).

The reset pins also act on the port outputs ahead of these registers.
Every ``valid`` and ``ready`` output of a ``clk`` port (``ret_ready``,
``rimg_rready``, ``launch_valid``, ``rimg_arvalid`` and ``wb0_valid`` to
``wb3_valid``) passes an AND gate with ``rst_n | test_mode`` at its pin, so
the ports close at the fall of ``rst_n`` while their registers take the
synchronized reset at edge 3. The transfer state's ``slave_ready`` and
``slave_error`` registers drive the AHB response pins, as
``ahb_hreadyout = slave_ready | ~hresetn`` and
``ahb_hresp = slave_error & hresetn``, so the register port shows OKAY with
no wait state from the fall of ``hresetn``. No register reads a gated
output.

9.1 Crossing handshake
----------------------

A core access sends a request toggle with a held offset, write flag and,
for a write, data taken in the data phase. The core half detects the
toggle one edge after its synchronizer's second stage shows it and acts at
the next edge. At that edge it writes the register or captures the read
value, toggles the acknowledge and captures the performed flag, which is
the core reset's state at that edge. The core registers take the same
synchronous reset with priority over a write, so under ``rst_n`` alone a
write is carried out exactly when the flag is set, and a read value taken
while the flag is set predates every register's reset. Under ``hresetn``
the crossing reset clears the flag with the handshake, and the fabric side
drops the access without reading it. The handshake registers of the core half
take the crossing reset alone, so a core reset never moves a toggle.

The fabric side ends a waiting access on the acknowledge, with OKAY and the
read data when the flag is set and with the two-cycle ERROR otherwise. It
sends no request while the core-reset indication is set. The request
toggle and the held access are set from the transfer state's registers
alone and never take ``hresetn`` as data, so a toggle and its access are
launched at the same edge. They and the acknowledge synchronizer are reset
by a late copy of ``hresetn``.
Two flops on ``hclk`` delay the fall, and their output is ORed with
``hresetn``, so the copy asserts two edges after the fall and releases
with the rise. The configuration registers, which a START copies into the
core, take the same late copy. The core half also gates its register
writes with the crossing reset, which stops a write at the edge at which
the handshake is reset.

9.2 Resets of the register groups
---------------------------------

The following table lists each register group of the register port and
the crossing, the reset that it takes and how that reset asserts. Edges
are counted as in *Havenstone-VRS interface*, section 3.4.

======================== ========================= ======== ========= ==============================
Group                    Registers                 Clock    Reset     Assertion
======================== ========================= ======== ========= ==============================
Transfer state           ``state``,                ``hclk`` hresetn   synchronous clear at the first
                         ``slave_ready``,                             or second edge after the fall,
                         ``slave_error``                              which is asynchronous (see
                                                                      below)
Response gates           ``ahb_hreadyout``,        none     hresetn   OKAY with no wait state from
                         ``ahb_hresp`` (logic)                        the fall, at no clock edge
Data-phase write         ``config_write``,         ``hclk`` hresetn   as the transfer state
                         ``config_offset``
Read data                ``ahb_hrdata``            ``hclk`` hresetn   as the transfer state
Configuration            ``cfg_width``,            ``hclk`` late copy synchronous clear at edge 3,
                         ``cfg_height``,                              from a register on ``hclk``
                         ``cfg_rate_base``,
                         ``cfg_rate_pitch``,
                         ``cfg_dst_base``,
                         ``cfg_dst_pitch``
Request and held access  ``xreq_toggle``,          ``hclk`` late copy synchronous clear at edge 3,
                         ``xreq_write``,                              from a register on ``hclk``
                         ``xreq_offset``,
                         ``xreq_wdata``
Acknowledge synchronizer ``u_ack_sync``            ``hclk`` late copy asynchronous clear, asserted
                                                                      after edge 2 from a register
                                                                      on ``hclk`` and released by
                                                                      ``hresetn`` on ``hclk``, so
                                                                      timed as clear to output and
                                                                      by recovery and removal
Late copy                ``hresetn_delay``         ``hclk`` none      takes ``hresetn`` as data; the
                                                                      first flop resolves the
                                                                      asynchronous fall for one
                                                                      ``hclk`` cycle
Request synchronizer     ``u_req_sync``            ``clk``  crossing  asynchronous clear from the
                                                                      second stage of
                                                                      ``u_crossing_reset``,
                                                                      asserted after edge 2, timed
                                                                      as clear to output and by
                                                                      recovery and removal
Detect and execute       ``req_seen``,             ``clk``  crossing  synchronous clear at edge 3
                         ``execute``
Acknowledge              ``xack_toggle``,          ``clk``  crossing  synchronous clear at edge 3
                         ``xack_rdata``,
                         ``xack_performed``
Write enable             ``execute_write``         ``clk``  crossing  gated from after edge 2, so no
                         (logic)                                      write at edge 3 or later
Core registers           CTRL, STATUS,             ``clk``  core      synchronous clear at edge 3
                         TILES_DONE, frame copy
Core units               ``clk`` port registers,   ``clk``  core      synchronous clear at edge 3
                         slice reset register
Port gates               ``valid`` and ``ready``   none     rst_n     low from the fall, at no clock
                         outputs of the ``clk``                       edge, and held open by
                         ports (logic)                                ``test_mode``
Slices                   every slice register      ``clk``  slice     synchronous clear at edge 4
                                                            reset
Reset synchronizers      ``u_core_reset``,         both     none      take the reset pin as data
                         ``u_fabric_core_reset``,                     through two stages
                         ``u_crossing_reset``
======================== ========================= ======== ========= ==============================

Every register of the table that takes a reset resets to 0, except
``slave_ready``, which resets to 1, and ``state``, which resets to IDLE.
The fields that the core half reads (``xreq_write``, ``xreq_offset`` and
``xreq_wdata``) and those that it returns (``xack_toggle``,
``xack_rdata`` and ``xack_performed``) are therefore all 0 after the
reset that clears them.

Every assertion inside the crossing is timed, and the two asynchronous
clears that remain, of ``u_ack_sync`` and ``u_req_sync``, are driven from
registers of their own clock. One exception remains. ``hresetn`` itself
reaches the fabric side's own transfer state, response, read data and
data-phase write flag and offset. Its path is timed by its ``hclk`` input
budget, which serves the rise on ``hclk``, but the fall comes at any time,
so these registers can take it on two neighbouring ``hclk`` edges. This is
the AHB fabric's own reset. Its master and interconnect take the same
reset and read no response during it, and by the second edge every one of
these registers holds its reset value. The response pins do not wait for
them, because the response gates hold ``ahb_hreadyout`` high and
``ahb_hresp`` low from the fall.

The request toggle and the held access do not read ``hresetn``. They
follow the transfer state's registers, so a write's toggle, offset and
data are launched together or not at all. A write whose data phase ends
at the first edge after the fall is launched there, and where the transfer
state takes the fall late, one whose data phase ends at the second edge is
launched there too. The late copy resets them at edge 3. The core half
carries out such a write once, with its own offset and data, before
crossing edge 3, or not at all (section 9.4).

In the ECO's RTL patch before commit 4e89ffa the toggle and the held data
each took the raw ``hresetn`` as data. At the edge that ended a write's
data phase one of them could take the fall and the other not, and the core
half could then carry out the write with data other than its own
(*Havenstone-VRS design review*, section 4, row E9). An RTL simulation
samples every flop alike and cannot show that split, so the fix rests on
the reasoning above, and the ``hresetn`` sweep of run 25 serves as a
regression of the outcomes (section 14).

The configuration registers no longer carry the split to the core. They
take the late copy and keep their values until edge 3, after the core
half is blocked, so a START carried out before crossing edge 3 copies
whole values written before the fall (*Havenstone-VRS design review*,
section 4, row E7). A configuration write whose data phase ends at the
first or second edge after the fall can still be taken there, because its
write flag clears with the transfer state. No core access waits during
such a data phase, so no START copies a value written in it, and the late
copy clears it at edge 3.

9.3 Reset edges
---------------

Each synchronizer's first stage takes the change at edge 1, counted as in
*Havenstone-VRS interface*, section 3.4, and its second stage at edge 2.
The edges at which the registers behind it take a fall are given in the
following table. A rise is taken at the same edges, except on the fabric
side, which releases with ``hresetn``.

===== ========================= ======================== ======================== ========================
Edge  ``rst_n`` on ``clk``      ``rst_n`` on ``hclk``    ``hresetn`` on ``clk``   ``hresetn`` on ``hclk``
===== ========================= ======================== ======================== ========================
1     first stage low           first stage low          first stage low          delay's first flop low;
                                                                                  fabric side reset at
                                                                                  edge 1 or 2
2     core reset low after it   indication set after it  crossing reset low after late copy low after it;
                                                         it; request synchronizer acknowledge
                                                         cleared                  synchronizer cleared
3     core registers, units,    transfer state reads the handshake reset; no      toggle, held access and
      ``clk`` port registers    indication               write from here          configuration registers
      and slice reset register                                                    reset
      reset
4     slice registers reset
===== ========================= ======================== ======================== ========================

A core access is performed when the core half acts before edge 3 of
``rst_n`` on ``clk``. For ``hresetn`` a request acted on before edge 3 on
``clk`` is carried out and a later one is not. The port gates close the
``clk`` ports at the fall, before edge 1, and the port registers are low
from edge 3. After the rise the registers keep the ports closed until they
run from edge 3, so no transfer takes place before edge 4 of the rise. The
path from stage 2 through the reset tree to the registers is one ``clk``
cycle, as every other path.
Edge 1 comes at most d + Tc + w after the fall at the pin (section 9.4).
At 1.0 GHz edge 1 is therefore at most the third rising edge of ``clk``
after the fall at the pin, and edge 4 at most the sixth. With a ``clk``
period above d + w (1.105 ns) they are at most the second and the fifth.

9.4 Clock ranges
----------------

The derivation holds when the conditions below are met. Tc and Th are the
``clk`` and ``hclk`` periods. d is the 1 ns bound that the timing
constraints set on the path from ``rst_n`` to its synchronizers and, as the
maximum delay of the ``hclk`` to ``clk`` crossing, on the path from
``hresetn`` to the crossing's synchronizer. The ``hclk`` input budget of
``hresetn`` times its path into ``hclk`` flops and does not bound a path
into a ``clk`` flop. A change that reaches a synchronizer is taken at the
latest by the next edge that it meets with the sampling window and the
clock's setup uncertainty to spare, so edge 1 comes at most d + Tc + w
after the change at the pin. The terms of w and of the allowances below
are given in the following table.

================================== ======= ==================================
Term                               Value   Source
================================== ======= ==================================
Sampling window of a synchronizer  75 ps   kit's plain flop at SS, largest
first stage (setup and hold)               table entries (56 and 19 ps)
Setup uncertainty                  30 ps   timing limits
w, the two above                   105 ps
Hold of a flop that takes the      41 ps   kit's scan flop at SS, largest
held access                                table entry
Hold uncertainty                   10 ps   timing limits
``clk`` skew                       100 ps  limit of the core skew
``hclk`` skew                      100 ps  taken at the core's limit (20.3 ps
                                           in release 2.0's timing view at
                                           SS, run 21)
================================== ======= ==================================

- The held access and the configuration registers must not change before
  the core half is blocked. The late copy changes them at ``hclk`` edge 3,
  at least 2 Th after the fall at the pin, less the ``hclk`` skew. The core
  half acts last at crossing edge 2, at most d + 2 Tc + w after the fall,
  and the flops that take the held values are clocked up to the ``clk``
  skew later and need their hold time and the hold uncertainty. The
  allowance beyond d is therefore 105 + 41 + 10 + 100 + 100 = 356 ps, and
  2 Th must be at least 2 Tc + 1.356 ns, or Th >= Tc + 0.68 ns.
- A toggle launched at the first or second edge after the fall needs no
  condition of its own. Its offset and data are launched with it and
  change only at edge 3, so under the first condition the core half either
  acts on it before crossing edge 3 with its own offset and data or
  carries out nothing. A toggle of the second edge is never acted on. It
  reaches the request synchronizer at least Th after the fall, less the
  ``hclk`` skew, which under the first condition is more than d + w, so
  the third ``clk`` edge after its synchronizer takes it is crossing edge
  3 or later.
- The first request after ``rst_n`` rises should find the core out of
  reset. The indication clears at ``hclk`` edge 3, at least 2 Th after the
  rise, and the request is acted on at least 3 Tc later. The core runs
  from ``clk`` edge 3, at most d + 3 Tc + w after the rise. With both
  skews, 2 Th must be at least d + 0.305 ns = 1.305 ns. A request acted on
  earlier is answered as not performed and ends with the ERROR, so this
  condition sets when the first access is served, not whether an access
  is answered correctly.

The following table gives the conditions at the corners of the ranges in
*Havenstone-VRS interface*, section 1. ``hclk`` at 400 MHz meets the first
condition with ``clk`` at 550 MHz or above.

=============================== ================ ================ ================
Condition                       1.0 GHz, 400 MHz 1.0 GHz, 100 MHz 500 MHz, 370 MHz
=============================== ================ ================ ================
2 Th >= 2 Tc + 1.356 ns         5.0 >= 3.36 ns   20.0 >= 3.36 ns  5.41 >= 5.36 ns
2 Th >= 1.305 ns                5.0 ns           20.0 ns          5.41 ns
=============================== ================ ================ ================

The first condition also bounds the wait of a core access in the first
``hclk`` cycle after ``hresetn`` rises. The request synchronizer takes the
toggle from crossing edge 3 on, at most d + 3 Tc + w after the rise,
against Th + Tc for an access that finds it running. The difference,
d + 2 Tc + w - Th, is below Th, so the access takes one ``hclk`` cycle
more at most.

9.5 Minimum lengths
-------------------

The minimum lengths of *Havenstone-VRS interface*, section 3.4, are set by
the paths in the following table. Each length is given in cycles of both
clocks, so it holds at every clock in the ranges.

========= ============================================== =================
Reset     Path                                           Cycles
========= ============================================== =================
rst_n     release 2.0's reset at the core registers,     16 ``clk``
          from the two synchronizer stages and the
          slice's eleven stages
rst_n     the two edges that the assertion now takes     2 ``clk``
          before the registers are reset
rst_n     indication set and cleared through two         6 ``hclk``, as
          stages each, with the sampling window          in release 2.0
hresetn   still low at ``hclk`` edge 3, where the late   6 ``hclk``, as
          copy resets the toggle, held access and        in release 2.0
          configuration: up to one cycle for the path
          from the pin, one for the sampling window and
          two to edge 3, 4 cycles in all
hresetn   crossing reset asserted through two stages     16 ``clk``, as
          and the handshake reset at edge 3, with the    in release 2.0
          pin's 1 ns
========= ============================================== =================

The core registers are held in reset for as many ``clk`` edges as the
synchronizer samples ``rst_n`` low. In release 2.0 they were reset as soon
as the fall reached the synchronizer and released two edges after the
rise, so for the same pin length they are now held two edges less, and the
minimum rises from 16 to 18 ``clk`` cycles. ``hresetn`` needs fewer cycles
than its minimum on either clock. The crossing reset stays asserted
until after ``hresetn`` rises, which comes after the late copy has reset
the toggle, so the core half never sees the toggle return to zero.

Between two resets ``hresetn`` must stay high for at least 3 ``hclk``
cycles and 1 ns. The two delay flops take the rise at the first and second
``hclk`` edges after it, and the next fall must reach them after that. A
fall that comes earlier finds the second flop low, so the late copy
asserts at once, and the held access and configuration can change while
the core half still acts, against the first condition of section 9.4. The
third cycle and the 1 ns are margin for the sampling window, the skews and
the paths from the pin, and are not derived term by term. ``rst_n`` needs
no minimum high time. Every register that it resets takes it through a
synchronizer, so the registers behind one synchronizer take a short high
pulse at the same edges or not at all.
If the fabric side sees the pulse and the core does not, a request sent
meanwhile is answered as not performed and ends with the ERROR.

10 Latency
==========

The latency of a block counts from the acceptance of the last beat it
depends on. With no work queued ahead, the stages are as follows.

============================================ =======
Stage                                        Cycles
============================================ =======
``ret_`` port register                       1
Slot look-up, S1 and job register            2
Halo job register (slice 3 only)             0 or 1
Slice port register                          1
Queue and row store read                     1
Tap select                                   1
Lanes and ``wb_`` register                   1
``wbN_`` port register                       1
Total, slices 0 to 2                         8
Total, slice 3                               9
============================================ =======

The second row of a W = 4 beat, and the band-only job of a split row
(section 5.4), leave S1 one cycle after the row before them. Further
blocks of the same job leave one a cycle. The ready check of section 3.3
keeps the work counted ahead of a new beat at 5 cycles at most in every
slice. By that budget two cases have no cycle to spare:

- A slice 3 job behind a beat that releases six blocks in every slice can
  reach slice 3 at 8 cycles, the limit of section 10.1.
- The last beat of a 4x4 tile in the last tile row releases six blocks in
  every slice, two for its row 2 and four for its row 3, whose band on its
  own is filled as well. Accepted right behind its tile's first beat, it
  can write its last slice 3 block at 18 cycles, the limit.

Both hold only while the ready check counts the beat taken in the cycle at
four cycles when it can be a 4x4 beat, which it does while any slot with
beats still to come holds a 4x4 tile (section 3.3). The testbench prints
the largest latency of each case (``FIGURE edge_latency_behind_six_blocks``
and ``FIGURE write_cycles_behind_first_beat``). In the runs of commit
a94e1cb in the simulator, with slice 3 probed, they are at most 7 and 17
cycles, and no block of any run is written later than 17 cycles.

The limits hold without back-pressure, as the requirements give them. Back-
pressure ends at the first edge, after the last cycle in which a
``wbN_ready`` was low, at which every block whose beats had all been
accepted by that cycle has been transferred. A slice's backlog counter does
not drain after a cycle in which its write port holds a block (section
3.3), so it still holds the blocks that the hold leaves queued in the
slice, and a beat accepted after that edge finds no more work ahead than
the counters hold. A block is held to 18 cycles, and a right sample to 8,
only when its last beat (for a sample, the later of its two beats) is
accepted at or after that edge and every ``wbN_ready`` stays high until the
block is transferred or the job is taken. The testbench reports the largest
latency of the others but does not judge it.

10.1 Edge latency
-----------------

A right sample reaches slice 3 in the job of the left tile's row that it
completes. Its edge latency counts from the rising edge of ``clk`` at which
the later of two beats is accepted at the ``ret_`` port, the right tile's
beat that carries the sample or the left tile's beat that completes the
row, to the edge at which slice 3's input register takes the job
(``beat_valid`` high with the sample on ``halo_right``). With every write
port ready, the edge latency must be at most 8 cycles. Because a tile is
launched only after its right neighbour has returned, the later beat is
always the left tile's. With no work queued ahead the edge latency is 4
cycles, the first three stages of the table above with the halo job
register, and 5 cycles for the second row of a W = 4 beat and for the
band-only job of a split row. The band-only job of a split odd row of a
W = 4 beat leaves S1 two cycles after the beat's first row and takes 6
cycles.

Row q of a left tile (x, y) of rate WxH takes the first sample P0 of row
q' = floor(qH/H') of the right tile (x+1, y), whose height is H'. Under the
return order of *Havenstone-VRS interface*, section 4.2, the two beats are
the following.

================ ============================ ================================
Width of a tile  Left tile, beat with row q   Right tile, beat with P0 of q'
================ ============================ ================================
1                2q+1                         2q'
2                q                            q'
4                floor(q/2)                   floor(q'/2), sample 4 for odd q'
================ ============================ ================================

The jobs that carry a right sample of weight count as follows.

=========================================== ======= ===========================
Job                                         Samples Recognised by
=========================================== ======= ===========================
Row of a tile of W of 2 or more, with or    1       W of 2 or more,
without its clamped band                            ``desc_band_only`` low
Row 0 of a W = 1 tile, for the upper        1       W = 1, ``desc_up_pair``
tile's band                                         high, W of 2 or more in
                                                    ``desc_up_rate``
Clamped band on its own                     1       W of 2 or more,
                                                    ``desc_band_only`` and
                                                    ``desc_own_split`` high
=========================================== ======= ===========================

The clamped band's own job carries two right samples. Its ``halo_right``
repeats the sample of the row's first job, which has already been counted,
so it is compared with the right beat but not counted again. The second
sample, in column 1, is the right tile's P0 at the last image row, from row
floor((``desc_ylimit`` - 1)/H') of the right tile, and it is counted from
the later of that beat and the left row's beat. Every other job takes
``halo_right`` for the last image row as well, so it has no second sample
of its own.

The other jobs carry no right sample of weight and are recognised at slice
3's port as follows.

=========================================== =================================
Job                                         Recognised by
=========================================== =================================
Nearest frame                               ``cfg_bilinear`` low
Last tile column, or an image that ends     ``desc_xlimit`` below 5
before the right tile
Row below the image, whose neighbours are   qH at least ``desc_ylimit``
clamped to the last image row
Row of a W = 1 tile without an upper band   W = 1, and ``desc_up_pair`` low
of W of 2 or more                           or W = 1 in ``desc_up_rate``
=========================================== =================================

A bilinear slice 3 job with ``desc_row_pair``, or with ``desc_band_only``
and without ``desc_own_split``, is of no kind that the top sends, and the
monitor reports it as an error. A sample is held to the limit only as
section 10 gives it for back-pressure. Samples under back-pressure are
counted apart, and their largest latency is reported but not judged.

10.2 Edge latency check
-----------------------

The testbench's edge latency monitor follows the ``launch_`` and ``ret_``
ports and slice 3's job port. A job names its slot, tile column and rate
but not its tile row, so the monitor keeps the tiles launched on each slot
in order. A slot is free again once the slot look-up has committed its
tile's last beat, a few cycles before the last row reaches slice 3, so a
job belongs to the oldest tile of its slot at its column and rate that has
not yet sent its last row (row 16/H - 1, or the clamped band's own job).
When every such tile has sent it, the job belongs to the newest one, which
covers the clamped band's own job after the last row. The newest tile of a
slot is not a candidate before its first beat is accepted, because every
job of a tile comes from one of its beats. A job that matches no tile, or
more than one tile that has not finished, is an error.

For each counted sample the monitor finds the two beats as in section
10.1 and compares the sample with the one that the right beat carried, so
a job paired with the wrong beat is an error and not a figure. Each run
prints ``FIGURE edge_latency_cycles`` with the largest latency without
back-pressure and ``FIGURE edge_latency_samples`` with the count of
samples, or states that nothing was measured, which is an error in the
``workload`` run. With ``+edge_trace`` it prints every sample with its job
type and the number of slice 3 jobs taken while it waited.

The sign-off testbench may not reach inside the design, so the probe on
``u_slice3``'s job port is compiled only by ``make check-edge-latency``,
which runs the twelve runs of the testbench in the simulator and fails when
any run reports a sample over the limit or a monitor error. In the sign-off
runs the monitor states that slice 3 is not probed and measures nothing.
``make check-edge-latency-bad`` holds slice 3's jobs five cycles longer in a
copy of the RTL and must then see the limit fault in the ``slots32`` run,
which passes on the unchanged RTL.

10.3 Measured edge latency
--------------------------

The figures of this section are those of release 1.0 and the commits
before it (run 18 and earlier), with tiles walked from the left, held rows
and replays. They are measured again for the order of section 4.

The table gives the edge latency that ``make check-edge-latency`` measured
at commit d0e2745, whose RTL is that of commit 9e2c39e. Latencies are in
cycles, and samples include both rows of every row pair.

=============== ======== ======== =========== ========= ===================
Run             Samples  Largest  Over 8      Row pair  Back-pressure:
                                              samples   samples, largest
=============== ======== ======== =========== ========= ===================
workload        2330     9        19          182       none
random          9        4        0           0         1195, 48
edges           2928     15       116         1014      none
wide            4284     11       377         0         none
right_first     1266     11       61          126       none
slots32         1008     7        0           0         none
narrow          403      8        0           70        none
tall            1030     11       19          286       none
rate_1x4        0        none     0           0         none
resets          1311     10       45          406       none
registers       0        none     0           0         449, 52
errors          1374     11       91          434       none
=============== ======== ======== =========== ========= ===================

The limit is not met. Eight runs exceed 8 cycles, and the largest is 15 in
the ``edges`` run. The shortest latency is 4 cycles in every run that
measures, and the monitor reports no error of its own in any run. Two
cases were traced through the halo buffer's state, and the rest are
sorted by job type and by the slice 3 jobs taken during the wait, as the
monitor prints them. Three causes are seen:

1. A row pair's replay read needs both halo SRAMs, and a halo word written
   by S1 takes priority over it, so the pair waits while S1 writes a held
   row in every cycle. The 15 cycles of the ``edges`` run are rows 4 and 5
   of tile (49, 0), whose read waited 10 cycles behind such writes while
   slice 3 took one other job.
2. A single-row replay read loses to a write of the same SRAM, and while
   the replay engine and the pending registers are both taken S1 holds the
   next right beat. Row 7 of tile (3, 0) in the ``wide`` run (11 cycles)
   waited in this way. The ``wide`` run's 377 misses are all single rows at
   9 to 11 cycles, taken after three to seven other slice 3 jobs, and only
   this one was traced.
3. A right row releases up to H'/H held rows, which reach slice 3 at about
   one job a cycle, so the last of them wait behind three to nine other
   slice 3 jobs. The misses of ``workload``, ``right_first``, ``tall``,
   ``resets`` and ``errors`` (9 to 11 cycles) are of this kind or row
   pairs, judged from the job counts alone.

Over the twelve runs the largest latency without back-pressure is 11
cycles for single rows, 15 for row pairs, 7 for band-only jobs of held W = 1
tiles, 6 for rows replayed without their clamped band, and 8 for the 111
last image row samples of clamped bands. The ``rate_1x4`` run has no right
sample of weight, and the ``registers`` run has none without
back-pressure.

The check was run again at commit 864de5a, where the slice has lost its
pixel register and slice 3's direct rows can skip the halo job register.
Replays still pass the halo job register, so the shortest latency stays at
4 cycles. The largest latency of each run is the same or one cycle lower
(``narrow`` 7, ``tall`` 10), and the samples over 8 cycles fall from 728
to 688 (``workload`` 16, ``edges`` 116, ``wide`` 376, ``right_first`` 49,
``tall`` 14, ``resets`` 39, ``errors`` 78). The ``random`` run has 25
samples without back-pressure, largest 6.

At 864de5a the ``random`` run first failed on a monitor error of its own.
Two jobs of tile (0, 4) on slot 6 waited in the halo queue for a credit,
and tile (0, 5) was launched on the slot before they reached slice 3, so
both tiles were open candidates. Tile (0, 5) had no beat accepted until 37
cycles after the second job, and the rule that the newest tile of a slot
is no candidate before its first beat (section 10.2) was added to the
monitor at commit 7347009. With it, ``random`` passes and the other eleven
runs give the same figures, at 864de5a and at c1286f3 alike. Five of twelve
runs pass, as at c1286f3.

At commit b1d4060, with the rows from the slot look-up and the replay read
that holds S1's next halo write back, the largest latency over all runs
falls from 15 to 12 cycles and the samples over 8 cycles from 728 to 625.
The row pairs of the ``edges`` run no longer wait behind halo writes
(largest 11 cycles, 105 over 8), while ``right_first`` rises from 11 to 12
cycles (47 over 8). The other runs give ``workload`` 16 over 8 (largest 9),
``wide`` 332 (11), ``tall`` 14 (10), ``resets`` 31 (10) and ``errors`` 80
(11), and ``random``, ``slots32``, ``narrow``, ``rate_1x4`` and
``registers`` pass. Seven of twelve runs still fail.

Commit dc80408 adds a 32 by 10 tile frame at 2x2 bilinear to the ``tall``
run, whose samples rise from 1,030 to 3,510. On that testbench the RTL of
c1286f3 gives 657 samples over 8 cycles in ``tall`` and 1,366 in all runs,
and that of dc80408 gives 519 and 1,130, with the largest at 11 and 12
cycles.

At commit 67a9226, with the shorter launch path and the hoarded 4x4 frame
in ``slots32``, five of twelve runs pass. The samples over 8 cycles are 13
in ``workload`` (largest 9), 79 in ``edges`` (13), 407 in ``wide`` (10),
21 in ``right_first`` (12), 541 in ``tall`` (11), 13 in ``resets`` (9) and
76 in ``errors`` (11), and ``slots32`` gives 33,520 samples with the
largest at 7. In the ``workload`` miss (row 7 of tile (30, 0), 9 cycles)
the halo buffer sent slice 3 a job in every cycle of the wait with 5 of its
8 credits in use, so the sample waited behind the jobs queued ahead of it
in the ordered queue and not for a credit. Slice 3 takes one job a cycle,
and a right row that releases several held rows puts them ahead of the
sample. Holding ``ret_ready`` low while the halo queue held more than one,
two or three jobs was simulated on 67a9226 and not kept: it changed no
run's largest latency by more than a cycle (``edges`` stayed at 13), so
the jobs ahead of a late sample come from the beat that completes it and
the replays it starts, not from work queued before that beat. Meeting 8
cycles needs slice 3 to take more than one job a cycle, or fewer, merged
jobs, which changes the slice, and the limit stays open.

10.4 Dispatcher round trip
--------------------------

A frame's ``beats_per_cycle`` is its beats over the cycles from its first
accepted beat to its last, both counted. Its ``pixels_per_lane_cycle`` is
the lowest, over the four write ports, of the port's pixels over 8 lanes
times the cycles from the port's first block to its last, both counted.

The dispatcher's round trip R counts from a tile's launch transfer to its
first beat (*Havenstone-VRS interface*, section 4.2). Because a tile is
launched only after its right neighbour has returned every beat, each tile
row has at most one tile receiving, and a row passes one tile every
R + n + 3 or R + n + 4 cycles, where n = 32/(WH) is the tile's beats,
because at R = 0 the next tile's first beat is accepted four or five
cycles after the last (section 4.2). Each row starts two tiles after the
row above it, so once R exceeds the bound in the interface a frame of X
tile columns and N tile rows takes at most about
(X + 2(N - 1))(R + n + 4) cycles from its first launch, and R + 4 cycles
less from its first beat, which is where ``beats_per_cycle`` starts.

The testbench's dispatcher model holds each tile's beats back by R, and
``make bench-round-trip`` runs 1x1, 2x2 and 4x4 bilinear frames of the
workload's size, 512 x 64 pixels or 32 by 4 tiles, at each R with every
write port ready. The table gives ``beats_per_cycle`` (beats) and
``pixels_per_lane_cycle`` (pixels) of each frame. They were measured in
run 20, at commit 595d083 with the RTL frozen at 764473a, and the same
command at 73859eb, whose RTL and testbench are those of 595d083, gives
every figure again.

========== ========= ========== ========= ========== ========= ==========
Round trip 1x1 beats 1x1 pixels 2x2 beats 2x2 pixels 4x4 beats 4x4 pixels
========== ========= ========== ========= ========== ========= ==========
0          0.9971    0.2495     0.9743    0.9743     0.2515    1.0000
128        0.6650    0.1663     0.1979    0.1979     0.0514    0.2052
512        0.2011    0.0503     0.0528    0.0528     0.0133    0.0533
2048       0.0531    0.0133     0.0134    0.0134     0.0034    0.0135
========== ========= ========== ========= ========== ========= ==========

With four tile rows the interface's bound is 92 cycles at 1x1, 20 at 2x2
and 26 at 4x4, so at 128 cycles and above every rate is set by the round
trip. The estimate above gives 0.672, 0.197 and 0.052 beats per cycle at
128 cycles and 0.053, 0.0134 and 0.0034 at 2,048, within about 1% of the
table. At R = 0 the 2x2 frame stays below one beat a cycle, because for
two tile steps at each end of a strip a single tile row receives, and a
row passes 8 beats in 12 cycles. The bench passes every frame, so every
block meets the latency limit of 18 cycles. The throughput goals and all
twelve testbench runs are measured at R = 0.

A full strip was measured with the same target and ``ROUND_TRIP_FRAME``
set to 1920 x 256 pixels, 120 by 16 tiles, at commit 73859eb (RTL of
764473a), and the bench passes every frame. The table gives its rates.

========== ========= ========== ========= ========== ========= ==========
Round trip 1x1 beats 1x1 pixels 2x2 beats 2x2 pixels 4x4 beats 4x4 pixels
========== ========= ========== ========= ========== ========= ==========
0          0.9998    0.2500     0.9946    0.9946     0.2501    1.0000
96         0.9869    0.2467     0.8505    0.8505     0.2163    0.8648
128        0.9787    0.2447     0.7371    0.7371     0.1912    0.7644
448        0.8185    0.2046     0.2242    0.2242     0.0567    0.2266
512        0.7491    0.1873     0.1968    0.1968     0.0497    0.1987
========== ========= ========== ========= ========== ========= ==========

Within the bound (476, 116 and 122 cycles for 16 rows) the middle of the
strip has enough rows receiving to keep the port or the lanes busy, and the
rates fall in the 30 tile steps at each end of the strip where fewer than
16 rows receive. An estimate that sums, over the tile steps of the strip,
the larger of the longer period, R + n + 4, and the work of the rows receiving in that step
gives 0.988, 0.855 and 0.870 at 96 cycles and 0.823, 0.224 and 0.227 at
448 cycles (beats at 1x1 and 2x2, pixels at 4x4), within 1% of the table
on both sides of the bound.

11 Floorplan and clocking
=========================

The die is 505.5 x 252.5 um, close to 2:1. The four slices stand in a row at
y = 20 um, west to east, each 113.5 x 135.3 um, with 10.1 um channels. The
top band above them, from y = 155.3 um, holds the top's units, with the
halo SRAMs upright in its centre and the rate cache in the east. A 20 um
south band holds the write-back stations. Slices route to M6 and the top
to M7. Revision 2 keeps this floorplan and moves the shader return's pins
and port registers to the north-west corner (section 11.3).

``clk`` enters at the south-west corner. The top's tree runs along the south
band to the centre line, branches to each slice's clock pin at the middle
of its south edge, and rises through the centre channel to a spine in the
top band. Each slice pin is fed earlier by the slice's own pin-to-flop
latency, so that skew is balanced from flop to flop across both levels.

11.1 Sizes
----------

The outlines follow from the first synthesis (run 1 of the run table) and
the targets. The following table gives the sizes of the release layout of
commit 53676b9 (run 18) with their derivation. Its outlines are those of
run 15, and its slice is the slice of run 15, whose netlist, DEF,
parasitics and views it repeats byte for byte.

=================================== =============== ==========================
Quantity                            Value           Derivation
=================================== =============== ==========================
Slice cells, synthesized            20,083          ``LANES`` = 8; planned
                                                    24,000, corrected (run 1)
Slice macro area                    3,933 um2       2 x 256x128, 4 x 128x64
Slice die                           114.21 x 136.62 54% routed utilization
                                    um              with 15% growth from
                                                    placement to routing;
                                                    15,603 um2 against the
                                                    goal of 16,000 um2
Top band height                     97 um           top units and SRAMs at
                                                    about 60% utilization
Die height                          253.80 um       20 + 136.62 + 97, rounded
                                                    up to a row
Die width                           507.49 um       four slices, three
                                                    10.21 um channels, 10 um
                                                    edge margins
Die area                            128,801 um2     goal 130,000 um2
Top cells, synthesized              44,443          11,753 registers at 3.78
                                                    cells each (run 18);
                                                    planned 45,600 from the
                                                    11,768 registers of run
                                                    15; run 1 gave 52,796
                                                    against a plan of 16,000
=================================== =============== ==========================

The top's planned size is derived from the registers that its RTL needs,
unit by unit, and the cells per register that synthesis gave for each
unit. The following table gives both for run 18, whose synthesized netlist
has 44,443 standard cells and 11,753 registers. Every cell that feeds the
registers, SRAMs or ports of one unit only is counted in that unit, and a
cell that feeds several units is shared equally between them. The slices,
the SRAMs and the top's ports count as top level. The routed column is the
same count on the routed netlist of run 18, fill and taps left out.

===================== ========= ========= ========= ======== ==================================
Unit                  Registers Cells,    Cells per Cells,   Registers
                                synthesis register  routed
===================== ========= ========= ========= ======== ==================================
Overlap scoreboard    2,389     9,029     3.78      12,243   32 slot entries of 74 bits (base
                                                             24, tile position 16, left slot
                                                             and next beat 10, own and left
                                                             rates 8, upper codes 6, state 2,
                                                             flags 8), 2,368; search and edge
                                                             registers, 21
Halo buffer           2,355     10,157    4.31      15,271   queue of 8 held rows of 226 bits
                                                             (128 samples, 32 right samples,
                                                             base 27, position and flags 39)
                                                             with pointers, 1,827; job
                                                             register, 232; replay engine and
                                                             pending replay, 273; other, 23
Return station        2,213     8,204     3.71      14,251   three-beat skid buffer (256 data,
                                                             32 select, 5 index and 5 slot
                                                             bits a beat), 869 as synthesized;
                                                             S1 job registers of slices 0 to
                                                             2, 3 x 228; slice 3's row to the
                                                             halo buffer, 194; row pair, 138;
                                                             replay, 133; slot look-up, 73;
                                                             credits and backlog, 100; port, 22
Launch unit           1,373     5,554     4.05      7,871    upper rate codes of 240 tile
                                                             columns, 720, and of 15 column
                                                             groups, 45; 4-entry prefetch
                                                             queue, 198; tile walk, launch
                                                             check and allocation stages, 410
Write-back station 0  585       1,765     3.02      3,002    port register and skid entry of
                                                             292 bits each (256 data, 27
                                                             address, 8 pixel strobes, valid),
                                                             held complemented; ready, 1
Write-back station 1  585       1,765     3.02      2,821    as station 0
Write-back station 2  585       1,766     3.02      3,088    as station 0
Write-back station 3  585       1,766     3.02      3,462    as station 0
Rate reader           241       967       4.01      2,280    ``rimg_`` beat register, 128; row
                                                             and burst address, 58; fetch and
                                                             look-up control, 55
Register port         191       727       3.81      1,191    configuration registers, 136;
                                                             ``ahb_hrdata``, 32; request,
                                                             crossing and synchronizer, 23
Core registers        197       640       3.25      1,002    frame copy of the configuration,
                                                             136; read data, 32; TILES_DONE,
                                                             16; CTRL, STATUS and crossing, 13
Scan ports            320       384       1.20      2,236    stage flops at the 160
                                                             ``scan_in`` and 160 ``scan_out``
                                                             pins (the top's 64 chains and the
                                                             slices' 96)
Resets                6         9         1.50      30       three two-stage synchronizers
Top level             128       1,709     13.35     8,617    destination pitch of each slice,
                                                             4 x 27; reset, mode, idle and
                                                             done flags of each slice, 20
Total                 11,753    44,443    3.78      77,366
===================== ========= ========= ========= ======== ==================================

A register costs about four cells at the top: its flop, an inverter,
because the kit's flop has only an inverted output and synthesis keeps
every register's polarity, and about two cells of enable multiplexer and
next-state logic. The scan ports hold stage flops alone. The halo buffer
needs the most, 4.3 cells a register, because its 8-entry queue is read
through multiplexers 226 bits wide. The top level's share is the logic
that feeds only the slices and the top's outputs.

The planned size of 45,600 cells is the sum over the units at run 15,
45,586 cells from 11,768 registers. Commit 67a9226 reduced the
scoreboard's neighbour compare into the launch decision, which removed 15
of its registers, and the netlist of run 18 has 1,143 cells fewer than
that of run 15. The halo buffer lost 1,626 cells with its RTL unchanged,
and the return station gained 295. The size check of the sign-off command counts 45,365
cells at run 15, buffers and ties aside, against at most 48,000 (1.5 times
the 32,000 of the sign-off limits). Synthesis draws the cells anew with
any change of the text, and in run 12 the count moved by up to 5% for
changes that left the register count alone, which is about the margin of
2,635 cells left under the check at run 15. At run 18 the size check
counts 44,195 cells, 3,805 under the limit.

The layout of run 18 adds 32,923 cells, nearly all buffers: 14,230 for
hold, 16,027 in the repair of loads and timing, 2,069 at the ports and 356
in the clock tree. The routed top has 77,366 cells besides fill and taps,
and 43,861 of them are buffers and inverters, of which 8,317 count as top
level. Run 15 had 18,036 hold buffers. The write-back outputs are now kept
out of the hold repairs before the detailed route and repaired on the
extracted route instead, which leaves 335 hold buffers on the write-back
pins by the worst path through each (*Run 16: hold buffers on the top's
port buses*, section 2).

Setup repair may use SLVT cells, and at each level SLVT cells must be at
most 32% of the cells. The share is counted over all cells and over the
cells without fill, taps and decaps, since fill can hide SLVT logic, and
both counts must meet the limit. The routed netlists of run 18 give the
following shares.

========= ==================== ==================================
Level     All cells            Without fill, taps and decaps
========= ==================== ==================================
Slice     0.1% of 270,004      0.2% of 25,431
Top       1.6% of 1,757,936    3.8% of 77,366
========= ==================== ==================================

11.2 Power grid
---------------

Each slice has M1 and M2 rails, M5 and M6 straps, M5 straps over its SRAMs
and its supply pins on M6. The top adds M7 straps at a 4.32 um pitch over
the whole die, which drop onto the slices' M6 pins, and a mesh of 1.6 um
straps on M8 and M9 at a 5.76 um pitch, VDD and VSS side by side. The top
is fed at bump sites on a 35.36 um grid, the rails alternating as on a
chessboard, so that the sites of each rail stand 50 um apart (49 sites a
rail). Each site is modelled as the M9 straps of its rail under a 16 um
pad, fed along their length.

The static drop of 3% per rail is shared as 1.0% in the slice and 2.0% at
the top (design review, R10). Each slice draws about 58 mW within
113.5 x 135.3 um, or 3.8 W/mm2, four times the density of the top band.
The sign-off drop analysis draws a hardened slice's current at the middle
of each of its M6 pins, so the top's grid must carry about 93 mA into one
column of each slice, and the straps near that column set the top's drop.
Trial analyses of the routed top of run 14, with the grid rebuilt and the
slices at their run 14 power, gave the drops of the following table on
VDD. The grid of run 14 had M7 straps at 8.64 um and M8 and M9 straps at
17.28 um, and each site fed one M9 strap at three points. Each row changes
what it names in the row above.

================================================ =========
Grid and sources                                 VDD drop
================================================ =========
Run 14 grid, sites on a 50 um grid, three points 6.9%
Sites on a 35.36 um grid, fed along the pad      4.3%
M7 at 4.32 um, M8 and M9 at 8.64 um              2.1%
M8 and M9 2.0 um wide                            1.8%
M8 and M9 1.6 um wide at 5.76 um                 1.6%
================================================ =========

The last row is the grid of the layout. The sign-off run of that layout
(run 15 of the run table) gives 1.57% on VDD and 1.73% on VSS at 285 mW,
worst at ``u_slice2``, and that of the release layout (run 18) gives
1.57% and 1.73% at 285.7 mW, worst at the same place.

11.3 Revision 2
---------------

Revision 2 keeps the outline, the slices, the SRAMs, the power grid and
the clock tree's structure of release 1.0, because the slice and the
floorplan script are unchanged. Its top differs in the shader return's
pins and port registers, in the hold repair, which both come from run 19
on release 1.0's RTL, and in the units that the revision removed. The top
of revision 2 was laid out at commit 230a801 with the RTL frozen at
764473a (run 20), and its layout figures below are the flow's own
reports. The same layout, rebuilt byte for byte from 73859eb (run 21)
and 72aef4b, passed the sign-off command with its release bars in run
22.

The 290 ``ret_`` pins stand on the north edge from x = 12.2 to 39.9 um,
above the west edge of slice 0, in the shader engine's order (valid,
ready, tag, data, bit 0 first, west to east). Release 1.0 placed them from
x = 139.2 to 167.0 um, ending at the west third's east edge, as near the
return station as the pin sides allow (run 18). The flow gives the group
a region of 30 um from x = 10 um, barely wider than the pins, so that the
pin placer cannot slide it east towards S1. The floorplan check holds the group's start within
20 um of the west edge, its order, and every skid entry within 25 um of
the pins, and fails release 1.0's placement on the start and the entries.

The skid buffer, whose 768 entries are the data's port register, is set
in rows under the pins at half fill, in the order of the pins that its
entries take, and held there while the rest of the top is placed. It is
released for the design repair and the detailed placement. Placed freely
in release 1.0, every entry stood more than 25 um from the pins
(``skid_data[0][0]`` at 57.5 um, run 19), and in run 20 none does. The
tag's port register and the ``ret_ready`` register are left to the
placer, beside the slot look-up, because with them at the corner the loop
from the tag's port register through the look-up to ``ret_ready`` missed
setup by 232 ps at SS (run 19, trial B).

The return bus's second cycle is the hop from the skid buffer and the
port register to S1, which keeps the two cycles of the latency table
(section 10), and it now carries the data from the corner to S1. On
release 1.0's RTL with the new pins (run 19) the return bus took
13,444 um of wire against 23,111 um at run 18, the hop 12,844 um against
4,572 um with its longest tree at 617.0 um, and flat timing gave the hop
+416.5 ps of setup slack at SS and +16.6 ps of hold slack at FF. The bus plan was not measured on the
layout of run 20.

``ret_ready``'s register is clocked one delay buffer late, about 38 ps at
SS. The ready decision is made from registers alone but counts the backlog
through an adder chain of about 960 ps at SS. In run 20 it kept +16.9 ps
of setup slack with the buffer, about -21 ps without it, and the path from
the register to the pin kept +58.6 ps. The sign-off command's clocks
group, whose port skew limit this register stands under, passed it in
run 22 at 45.3 ps of port skew at SS against 50 ps, with ``ret_ready``'s
register the latest of 2,475 port registers (0.5229 ns against a mean of
0.4776 ns).

The flow fixes the slices and the SRAMs and places the pins. It holds the
skid buffer and the scan ports' stage flops while the rest is placed, and
keeps strips beside the SRAMs' pins at 30% density for hold buffers until
the global placement ends. No unit has a region of its own, and the
placer puts every other cell by timing at a target density of 0.45. The
halo buffer's held-row queue and replay engine, the return station's
replay registers and the left-slot link of the scoreboard's entries are
gone in revision 2, and the 16 half-row registers of section 5.2 are new.
No area of the band is kept for the removed units, so the placer spreads
the remaining cells over it. Where each unit stands in run 20 was not
drawn.

The hold repair margins are derived from the measured error of each
estimate against extraction of the same database (run 19), as the
following table gives them.

================= ========================================= ==============
Stage             Estimate's error against extraction       Hold repair
================= ========================================= ==============
Clock tree        registers' early clock at FF 35 to 72 ps  none, setup
                  late (1st to 99th percentile)             alone
Global route      hold slack at FF within 10.6 ps for 99%   11 ps margin
                  of the endpoints within 50 ps of failing,
                  and up to 28.5 ps at the slices' input
                  pins
Extracted route   within 9.5 ps of the sign-off command's   10 ps margin
                  parasitics at every endpoint within 50 ps
                  of failing
================= ========================================= ==============

The slices' input pins are left to the repair on the extracted route. The
top's own scan chains are stitched after the clock tree with the flops of
each leaf together, which cut the shift hops between two leaves from
2,516 to 807 (run 19). The following table compares the top before and
after. Synthesis figures of run 20 are of commit a94e1cb, whose RTL lacks
only the rate registers' alignment of 764473a.

=============================== ============== ============== ==============
Figure                          Run 18         Run 19         Run 20
=============================== ============== ============== ==============
RTL                             release 1.0    release 1.0    revision 2
Cells, synthesized              44,443         not recorded   39,874
Registers, synthesized          11,753         not recorded   10,970
``ret_`` pins, from x           139.2 um       12.2 um        12.2 um
Skid entries over 25 um from    768            0              0
the pins
Hold buffers                    14,230         5,443          4,589
Cell area, routed               10,195 um2     9,504 um2      8,525 um2
Setup slack, SS                 +5.4 ps        +14.0 ps       +16.9 ps
                                (sign-off)     (sign-off)     (flow)
Hold slack, FF                  +14.6 ps       +12.7 ps       +12.8 ps
                                (sign-off)     (sign-off)     (flow)
Router violations               0              0              0
=============================== ============== ============== ==============

The hold buffers of runs 18 and 19 are counted by ``make
report-hold-buffers`` and those of run 20 by the flow's final report.

12 Test
=======

Every flop but the synchronizers' is scanned, in chains of at most 250
flops that never mix clocks. Each slice declares 24 chains, and the top 64
(63 on ``clk`` and one on ``hclk``). Each chain has a stage flop at its
``scan_in`` pin and another at its ``scan_out`` pin, on the chain's clock
and counted in its 250. In functional mode the scan ports then meet a flop
beside the pin within their port budget, and the long link between the pin
and the slice or the top's chain has a whole cycle. Clock gates take ``scan_en`` at their
test enable, and ``test_mode`` holds the synchronized resets released and
the ``clk`` port gates open (section 9). It holds neither ``hresetn``'s
direct path nor its late copy, so both reset pins are held high during
scan. Registers use synchronous resets, because the kit's scan flop has none.

12.1 Testbench
--------------

The testbench drives every port of ``vrs_top`` from models of the
dispatcher, the rate image, the register master and the four write ports,
and checks each port against a model of the function. The checks below
hold in every run.

- Every descriptor is that of the next tile in launch order, on a slot
  that waits for no beats. In a bilinear frame it comes only after the
  tile's right and upper neighbours, and every tile of tile row y - 16,
  have returned every beat.
- Every block is written once, on its own port, at its address, with the
  model's pixels and strobes, and never before the beats it depends on.
- No block is written more than 18 cycles after its last beat, with every
  ``wbN_ready`` high for a whole frame or after back-pressure as section 10
  gives.
- A write port holds its block and payload until the block is taken.
- STATUS and TILES_DONE read as the frame's events give, DONE never reads
  1 before the last block, and every rate row is read.
- Every ``valid`` and ``ready`` output of a ``clk`` port is low from 1 ps
  after ``rst_n`` falls, at every ``clk`` edge while it is low and at edges
  1 to 3 after it rises, and ``ret_ready`` rises within 5 cycles after
  ``rst_n`` rises. Edge 1 is the first ``clk`` edge that samples the rise
  at the synchronizer (*Havenstone-VRS interface*, section 3.4), which in
  simulation is the first rising edge after it.
- ``ahb_hreadyout`` is high and ``ahb_hresp`` low from 1 ps after
  ``hresetn`` falls and at every ``hclk`` edge while it is low.

Both reset checks start 1 ps after the fall, because a clock edge at the
very instant of the fall can still sample the outputs before the gates
act.

The runs and what each adds are given in the following table. A run is
named by its ``+test`` value and takes the seed of its place in the list,
1 to 12.

============ ==================================================================
Run          Frames and checks
============ ==================================================================
workload     1x1 and 2x1 in both modes, 4x4, 2x2 and mixed rates at 512 to
             128 pixels wide, with the throughput and latency figures
random       12 random frames up to 200 x 120 pixels, with back-pressure on
             every port and interleaved, bursty and split returns, one
             tile with every port held not ready until after its last beat,
             and eight nearest and bilinear frames of 128 x 32 and
             256 x 64 pixels with ``wb1_ready`` low for 3 to 8 cycles in
             every 47, each of which must have blocks that are held to the
             latency limit after back-pressure ends
edges        images of one pixel, row, column or tile, 15 and 240 tiles
             wide, 4096 rows, zero width and height, a frame whose tile 1
             starts at a 32 MB boundary, and eight bilinear frames two
             tiles high, with a W = 1 tile under a tile of W and H of 2 or
             more and each tile's beats 30 cycles apart, in which the image
             ends in slice 1's columns or in the lower tile's first coarse
             row, or has column 8 inside it
wide         1920 pixels wide at 2x2 and 4x4 bilinear
right_first  returns of the newest tile first
slots32      hoarded returns up to the launch rule's bound of tiles in
             flight, a tall frame one tile wide, slow returns, a hoarded
             2x2 bilinear frame 240 tiles wide in which held tiles name all
             32 slots at once, and a hoarded 4x4 bilinear frame of 31 by 16
             tiles
narrow       images 16 and 64 pixels wide, bursty returns
tall         38 and 33 tile rows, and 32 by 10 tiles at 2x2 bilinear
rate_1x4     1x4 in both modes and mixed with 1x1, and 4x1 and 2x2 nearest,
             with their rate figures
resets       noise on every input from power-up, a scan shift of 600 bits
             through every chain, both resets at their minimum length, each
             reset alone and together in a frame, ``test_mode``, accesses
             during ``rst_n``, resets in every cycle of an access, a fall
             of ``rst_n`` while each ``valid`` and ``ready`` output of the
             ``clk`` ports is high, and falls of ``hresetn`` while a
             STATUS read waits and in the first cycle of its ERROR
registers    read-back, unmapped offsets, IDLE and BUSY cycles, wait states
             of other slaves, write-1-to-clear, writes during a frame, and
             CTRL writes with ``hclk`` at a quarter of its rate
errors       error responses, illegal codes, stray beats, sticky bits
             across START, a beat past the last of a tile, sent 8 cycles
             after it, stray beats after a frame's last beat with DONE read
             within 48 ``clk`` cycles of the frame's last block and last
             beat, and beats taken before and at the edge of their tile's
             launch transfer
============ ==================================================================

The ``resets`` run also holds the reset sweep. Every reset that it
applies is held for its minimum length (*Havenstone-VRS interface*,
section 3.4), 10 ps longer: ``rst_n`` for the longer of 18 ``clk`` cycles
and 6 ``hclk`` cycles, and ``hresetn`` for the longer of 16 ``clk``
cycles and 6 ``hclk`` cycles.

The scan shift follows the top's 64 chains (``scan_out`` bits 96 to 159)
and passes when each returns its ``scan_in`` bits after 2 to 250 shifts,
either as sent or every bit inverted, since the layout's chains can pass
through the inverted outputs of the kit's flops. The slices' 96 chains are
stitched only in the slice's layout, so they are not followed. The
quarter-rate ``hclk`` makes the core act on a register request within one
``hclk`` cycle of the request toggle, so a write must hold its data from
the toggle on, as the toggle handshake of section 9 requires.

Each write-back station holds a port register and a skid entry, and the
slice's output queue holds the blocks behind them. A port that is held not
ready through a small frame must therefore send all its blocks in
consecutive cycles once ``wbN_ready`` rises, which the held tile of the
``random`` run checks on every port.

The sign-off command's mutants of the design are caught in 28 of 30 cases
and its control mutants in 19 of 20 (run 13 of the run table). The survivors
and the reasons why no run catches them are given in that run's record.

13 RTL freeze
=============

The RTL was frozen at commit 5346847, where the latency round and the top's
area round were merged, and the sign-off runs of runs 14 and 15 are of that
RTL. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and names it in its commit. The changes below were
made for such reasons, all in the top, and none in the slice.

========= ================================================== ==================
Commit    Change                                             Reason
========= ================================================== ==================
c8fde04   A nearest frame launches on a free slot alone; a   goals of run 15;
          beat taken before its look-up is counted like the  review rows T8, T9
          beat that follows the one ahead
67a9226   Neighbour compare reduced into the launch          ``slots32`` fails
          decision; a waiting heavy beat taken with at most  on the hoarded
          three cycles of slice 3 work counted ahead         frame; rows T10,
                                                             T11
9a3bfd5   Revision 2: tiles walked from the right, halo      edge latency 13,
          column store, no held tiles or replays             pixels 0.942, 4x1
                                                             nearest 0.501 at
                                                             run 18; rows D1 to
                                                             D5
cacb5c5   First-column flag off the launch decision          synthesis path
54c4d08   Write-only jobs counted at a cycle unless the      ``tall`` and
          backlog shows a pass beside                        ``wide`` at 19
                                                             cycles; row F1
a94e1cb   ``ret_ready`` decided from registers alone         setup -62 ps at SS
                                                             on ``ret_tag`` to
                                                             ``ret_ready``
80f465d   RATE_BASE and RATE_PITCH keep bits 31:7, so a      row F3
          rate burst never crosses a 4 KB boundary
========= ================================================== ==================

Release 1.0 (53676b9) holds the RTL frozen at 67a9226. The RTL of revision
2 is frozen at commit 764473a, which merges the last of the changes above.
The slice's RTL is the same as at 5346847, and its synthesized netlist at
764473a is equal byte for byte to that of release 1.0 (SHA-256 of the
netlist, synthesis from an empty build folder).

After release 2.1 the RTL took the changes below, none of them in the slice.

========= ================================================== ==================
Commit    Change                                             Reason
========= ================================================== ==================
9c937a1   ECO 1's RTL patch merged (section 14)              release 2.1
d802b89   A slot turns RECEIVING at the edge after its       ``errors`` run
          launch transfer, and stray beats do not hold DONE
          off
33f3490   Slice 1's upper band waits for the second half     ``edges`` and
          only with column 8 inside the image, and the       ``random`` runs;
          backlog does not drain after a cycle in which the  row F2
          slice's write port held a block
ecaf663   ``clk`` port outputs gated by ``rst_n``, and the   review rows E10
          AHB response by ``hresetn``                        and E15
========= ================================================== ==================

14 ECO 1
========

ECO 1 changes the register port's reset crossing as section 9 gives, for
the fault of *Havenstone-VRS design review*, section 3.1, and rows E1 to
E3, E7 and E9 of its section 4. Its RTL and test changes are merged into
the RTL and the testbench (``rtl/`` and ``tb/``), and the top is laid out
from that RTL. The same RTL also closes the ``clk`` ports and idles the
register port from the fall of each reset (section 9), turns a slot
RECEIVING only at its launch transfer (section 4.3), ends a frame whatever
stray beats arrive, and holds the return station's latency at the image
edges and after back-pressure (sections 3.3 and 5.2). The slice is not
touched.

Release 2.1 (commit 1f43863) carried ECO 1 as patches that the build
applied to a copy of release 2.0's RTL and testbench, and as a layout stage
on release 2.0's routed top, signed off with release 2.0's limits and a
frozen table of that database. The patches, make includes and layout stage
stay in ``eco/`` and ``flow/eco1/`` and run at that commit. ECO 1 makes
the changes in the following table.

==================== =====================================================
Module               Change
==================== =====================================================
``vrs_reset_sync``   reset input taken as data through both stages, so
                     the reset asserts on a clock edge
``vrs_regs_core``    handshake on the crossing reset alone; performed
                     flag held with the acknowledge
``vrs_regs``         OKAY or ERROR from the performed flag; no request
                     while the indication is set; request toggle, held
                     access, acknowledge synchronizer and configuration
                     registers on a late copy of ``hresetn``; request
                     toggle and held access set from the transfer
                     state's registers alone (commit 4e89ffa)
``vrs_top``          performed flag from the core half to the fabric side
==================== =====================================================

ECO 1 adds three flops, the two that delay ``hresetn`` and the performed
flag. The delay flops take a reset pin as data, as the reset synchronizers
do. In release 2.1 none of the three is on a scan chain, so that release
2.0's chains and pattern lengths are kept, and the scan test does not
reach the faults of the performed flag.

The ECO's testbench sweeps and fault copies are run 25. It was first made
at commit f9760b9 and made again at commit 3ae9836 with the RTL patch of
658101f, in which the configuration registers take the late copy of
``hresetn``. Its ``hresetn`` sweep then checks the frame that each START
carried out. The RTL patch of 4e89ffa, in which the request toggle and held
access follow the transfer state, passes the twelve bench runs in the
simulator, and the sign-off command's bench and gate simulation groups
pass it on the patched RTL and the ECO's routed netlist in runs 26 and
27. Run 26 is the ECO's layout stage and its first sign-off runs at commit
78a1042, and run 27 is the release run of 2.1 from a fresh clone of commit
1f43863. The times and lengths of section 9 are derived, not measured.
