=================================
Havenstone-VRS integration notes
=================================

.. ----------------------------------------------------------------------
.. integration.rst  what chip integration needs from this block
.. ----------------------------------------------------------------------

1 Block
=======

``vrs_top`` is delivered as one hard macro of 507.5 x 253.8 um with four
``vrs_slice`` partitions inside it. It needs ``clk`` at 1.0 GHz, ``hclk``
at 400 MHz with no phase relation to ``clk``, and the two active-low
resets. Its ports, registers and transfer rules are given in
*Havenstone-VRS interface*. The GPU holds eight copies, one per compute
front end, each with its own ports.

Every figure in this document is of the release layout of commit 53676b9,
which is run 18 of the run table, built in an empty build folder with the
flow's four threads, except those of section 7. A figure of a sign-off run
names its run. The slice of this layout repeats that of run 15 byte for
byte in its netlist, DEF, parasitics, LEF and Liberty views. Section 9
gives the command behind each figure. Section 7 gives the launch and
return rules of revision 2, frozen at commit 764473a, with rates from RTL
simulation that name their run and commit. The layout figures are renewed
after the sign-off run of revision 2.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clock pins. Its own trees balance every register of
both levels, so the chip's tree sees one sink per clock. The insertion
delay is given twice in the table below: as the block's timing view gives
it at zero input slew (the least and greatest ``clock_tree_path``, SRAMs
included), and as flat timing of the routed block with extracted
parasitics gives it at the greatest register.

===== ===== ============= ============== ============== ==============
Pin   Layer Place (um)    View, SS (ps)  View, FF (ps)  Flat, SS / FF
===== ===== ============= ============== ============== ==============
clk   M5    south, x 5.0  428.9 to 516.5 254.2 to 298.3 504.8 / 291.8
hclk  M4    east, y 163.8 238.1 to 254.8 144.2 to 154.1 not measured
===== ===== ============= ============== ============== ==============

Flat timing puts the registers of ``clk`` between 452.5 and 504.8 ps at SS
(skew 52.4 ps) and between 262.9 and 291.8 ps at FF (skew 28.9 ps). The
specification's limits are 595 ps of insertion and 100 ps of skew.

2.2 Slice clock pin
-------------------

Each slice has its clock pin on M5 in the middle of its south edge. The
slice's pin-to-register latency is given in the following table, from the
slice's timing views and from the slice's own routed tree, timed alone
with its extracted parasitics and without a driver on the pin.

============================================= ======== ========== ========
Source                                        Least    Greatest   Middle
============================================= ======== ========== ========
SS view, ``clock_tree_path`` at zero slew     164.8 ps 210.8 ps   187.8 ps
SS view at 47.5 ps slew                       178.0 ps 223.8 ps   200.9 ps
SS routed tree, flops, no derate              164.8 ps 199.7 ps   181.1 ps
SS routed tree, SRAMs, no derate              177.6 ps 210.9 ps   197.1 ps
SS routed tree, flops, derated                156.6 ps 209.6 ps   181.5 ps
FF view, ``clock_tree_path`` at zero slew     96.3 ps  119.6 ps   108.0 ps
FF routed tree, flops, no derate              96.3 ps  115.2 ps   104.4 ps
FF routed tree, SRAMs, no derate              103.6 ps 119.5 ps   112.2 ps
============================================= ======== ========== ========

For the routed tree the last column is the mean over its pins. The
view's range is the routed tree's without derates, from the earliest flop
to the latest SRAM clock pin, within 0.1 ps. The derates of the
constraints are applied by the level that reads the view. Note that the
slice's own timing report shows a later latency (184.9 to 253.5 ps at SS).
It counts the derates, and its functional constraints drive the clock pin
through a BUFx4, whose slew makes the tree about 30 ps slower (194.7 to
241.6 ps without derates). The views are written without that driver,
so that none of its delay enters an arc.

The top's clock stage compensates this latency. It reads the slow view's
tables at the slew that the top delivers to each slice pin and feeds the
pin earlier than the middle of the top's own register arrivals by the
middle of the slice's latency at that slew, within 15 ps. At the clock
stage of run 18 the pins of slices 1 and 2 were reached at 341.1 and
337.9 ps with a slew of 47.5 and 47.7 ps, and those of slices 0 and 3 at
370.8 and 366.7 ps with a slew of 23.6 and 23.5 ps. Each pin stood 195 to
201 ps ahead of the middle of its slice's registers. On the routed top the
slices' flops arrive at 469.8 to 503.8 ps at SS, and the top's own
registers at 452.5 to 504.8 ps.

3 Resets
========

``rst_n`` resets the core and may be asserted at any time. It is
synchronized inside into ``clk`` and ``hclk``, so its release needs no
timing. ``hresetn`` resets the fabric side and must be released on a
rising edge of ``hclk``, as an AHB fabric does. Each reset must stay low
for at least 16 ``clk`` cycles and 6 ``hclk`` cycles. After ``rst_n``
rises, the core accepts its first transfer within 4 ``clk`` cycles. The
rate image's AXI interconnect must be reset with ``rst_n``, because a
burst that the reset cuts off is not drained. ``test_mode`` holds both
synchronized resets released. The rules are given in *Havenstone-VRS
interface*, section 3.4, and the paths that set the minimum length in
*Havenstone-VRS specification*, section 9.

In the constraints ``rst_n`` is bounded by 1,000 ps from the pin with no
hold check, because it feeds only the reset synchronizers.

4 Port timing
=============

4.1 Block ports
---------------

Port budgets are given as delays outside the block, counted from the mean
clock arrival at the block's own port registers. The constraints name the
register nearest that mean as the reference, so the exported SDC holds
only for this layout. The budgets of the functional mode are as follows.

==================== ======= ======== ========= ==========================
Ports                Clock   Input    Output    Side
==================== ======= ======== ========= ==========================
ret_*                clk     550 ps   550 ps    north edge, west third
launch_*             clk     400 ps   400 ps    west edge
rimg_*               clk     450 ps   450 ps    east edge
wb0_* to wb3_*       clk     450 ps   450 ps    south edge, middle third
scan_en, test_mode   clk     550 ps   --        south edge
scan_in, scan_out    both    550 ps   450 ps    south edge, outer thirds
ahb_*                hclk    1,000 ps 1,000 ps  east edge
hresetn              hclk    550 ps   --        east edge
==================== ======= ======== ========= ==========================

In the shift mode the scan ports, ``scan_en`` and ``test_mode`` get
3,000 ps each way, and the other ports 550 ps in and 450 ps out. Every
input is driven as by a BUFx4 and every output loads 5 fF in the exported
constraints. Every output comes from a register.

4.2 Slice ports
---------------

One set of budgets serves every slice placement, in the slice's own
constraints. Every functional port gets 600 ps of delay outside the slice,
in and out, counted from the mean clock arrival at the slice's registers.
Of the 1,000 ps cycle the slice keeps 400 ps behind each pin, or 370 ps
after the 30 ps setup uncertainty, and the top keeps 600 ps for its own
register and the wire. In the shift mode the scan ports and ``test_mode``
get 3,000 ps.

The split follows from the slice side. Every slice port is registered
next to its pin, so an input needs a buffer and a setup time, and an
output a clock-to-output delay and a buffer. The slice's slow view gives
the needs below, at zero slew and load and against the middle of the
view's clock tree path (188.3 ps), which stands for the mean arrival at
the slice's registers.

========== ====== ====== ========== ====================
Group      Side   Pins   Need       Worst pin
========== ====== ====== ========== ====================
job        in     200    227.9 ps   beat_valid
halo       in     32     192.9 ps   halo_right[5]
cfg        in     28     167.5 ps   cfg_pitch[6]
wb_ready   in     1      336.6 ps   wb_ready
wb_out     out    321    247.0 ps   wb_data[190]
stat       out    2      192.7 ps   stat_done
rst_n      in     1      299.1 ps   rst_n
scan       in     24     213.5 ps   scan_in[21]
scan       out    24     199.6 ps   scan_out[16]
========== ====== ====== ========== ====================

Every group fits within 370 ps. ``wb_ready`` needs the most, because it
decides the next contents of the slice's ``wb_`` register, and it leaves
33 ps.

Flat timing of the routed top with each slice's netlist and parasitics
gives the slack of each group in each placement. Setup is taken at SS and
hold at FF, both in the functional mode. The job group holds the ``beat_``
and ``desc_`` ports, and ``wb_out`` the ``wb_`` outputs.

========== ====== ========= ========= ========= ========= =========
Group      Check  u_slice0  u_slice1  u_slice2  u_slice3  Spread
========== ====== ========= ========= ========= ========= =========
job        setup  148.8 ps  423.0 ps  164.5 ps  133.3 ps  289.7 ps
job        hold   65.5 ps   64.1 ps   64.0 ps   66.6 ps   2.6 ps
halo       setup  432.4 ps  607.3 ps  298.7 ps  145.4 ps  461.9 ps
halo       hold   99.2 ps   65.1 ps   124.3 ps  153.1 ps  88.0 ps
wb_out     setup  132.6 ps  228.9 ps  243.7 ps  80.7 ps   163.0 ps
wb_out     hold   56.8 ps   35.1 ps   46.3 ps   83.4 ps   48.3 ps
wb_ready   setup  377.5 ps  442.9 ps  419.6 ps  321.1 ps  121.8 ps
wb_ready   hold   99.1 ps   79.0 ps   92.9 ps   126.4 ps  47.4 ps
stat       setup  290.2 ps  591.8 ps  670.3 ps  442.5 ps  380.1 ps
stat       hold   173.2 ps  58.2 ps   58.4 ps   142.1 ps  115.0 ps
cfg        setup  609.9 ps  634.2 ps  614.7 ps  597.9 ps  36.3 ps
cfg        hold   60.2 ps   67.2 ps   59.9 ps   60.4 ps   7.3 ps
========== ====== ========= ========= ========= ========= =========

The slice side is one layout in every placement, so the placements differ
only in the top's wires. Every group of every placement has at least
80.7 ps of setup slack and 35.1 ps of hold slack, so the same budgets hold
in all four. Slice 3's job and halo ports, fed from the halo buffer, and
its write port have the least setup slack.

5 Supplies and bumps
====================

The block has one supply pair, ``VDD`` and ``VSS``. At the top they are
pins on M9, in straps of 1.6 um at a 5.76 um pitch over the whole die
height, VDD and VSS side by side. The slice's supply pins are its M6
straps, which the top's M7 straps meet. The grid is described in
*Havenstone-VRS specification*, section 11.2.

The bumps stand on a square grid of 35.36 um, from 17.68 um in x and y at
the south-west corner, 14 columns by 7 rows. The rails alternate as on a
chessboard, with VDD at the south-west site, so each rail has 49 sites and
its sites stand 50 um apart. Each site is a 16 um pad that feeds every M9
strap of its rail under it along the pad's height. The feed points (1,330
for VDD and 1,370 for VSS) stand in the ``[power]`` table of the top's
sign-off configuration, written from the routed grid by ``make
power-sources``. The routed grid of run 18 gives the same feed points as
that of run 15, line for line. On this layout the sign-off run gives a static drop of
1.57% on VDD and 1.73% on VSS at 285.7 mW (run 18), against 2% at the top.

6 Test
======

Scan is controlled by ``scan_en`` and ``test_mode``. The ``func`` mode
holds both low, and the ``shift`` mode holds both high with both clocks at
100 MHz. The block has 160 chains, each with its own ``scan_in`` and
``scan_out`` pin, as given in the following table.

============ ========== ======= ==============================================
Bits         Clock      Chains  Flops
============ ========== ======= ==============================================
0 to 95      ``clk``    96      24 chains in each slice, bits 24k to 24k+23 in
                                ``u_slice``\ k
96 to 158    ``clk``    63      the top's ``clk`` flops
159          ``hclk``   1       the top's ``hclk`` flops
============ ========== ======= ==============================================

No chain mixes clocks or holds more than 250 flops, and the longest holds
198 in the top's chain report of the clock stage. Each chain has a stage
flop at both of its pins, counted in its length. The scan inputs stand on
the south edge from 12 um to 169 um, and the outputs from 338 um to 460 um.
The chains invert, because the kit's scan flop has only an inverted output,
so a pattern reads back complemented when a chain holds an odd number of
flops between its two stages. A bit reaches ``scan_out`` as many shift
cycles after it enters as its chain holds flops. The chain structure is
given in *Havenstone-VRS interface*, section 2.7.

Only the two modes are constrained. A capture cycle with ``test_mode``
high is timed by neither.

7 Dispatcher return
===================

7.1 Launch order
----------------

The block sends one descriptor per 16x16 tile on the ``launch_`` port, in
the order of *Havenstone-VRS interface*, section 4.2. The order and the
rules of this section are those of revision 2, whose RTL is frozen at
commit 764473a, and replace release 1.0's walk from the left. A frame is
cut into strips of 16 tile rows, taken from the top of the image down.
Within a strip the tiles are launched by diagonal from the right. In a
frame X tiles wide, tile (x, y) lies on diagonal d = (X - 1 - x) +
2(y mod 16), the diagonals are taken in rising order, and each diagonal
from its top row down. Each tile row therefore starts at its east end and
ends at x = 0, and starts two diagonals after the row above it.

A tile is launched when every condition of its frame's mode in the
following table holds. Up to 32 tiles are in flight.

========= ================================================================
Mode      A tile (x, y) is launched when
========= ================================================================
Bilinear  a slot is free and the tile's rate row is in the block's rate
          cache, its right neighbour (x + 1, y) and its upper neighbour
          (x, y - 1) have returned every beat, and no tile of tile row
          y - 16 is still waiting for a beat
Nearest   a slot is free and the tile's rate row is in the block's rate
          cache
========= ================================================================

A tile has returned once its last beat has been accepted and checked
against its slot, a cycle after the acceptance at the earliest. In a
bilinear frame each tile row therefore has one tile receiving at most, and
the first tile of a frame is in flight alone. A dispatcher that waits for
further descriptors before it returns a tile's beats stalls such a frame.

7.2 Return order
----------------

The dispatcher must return every beat of every launched tile, in the
tile's row-major sample order, eight samples to a beat. A tile of rate WxH
has 32/(WH) beats. With W = 1 a coarse row takes two beats, and with W = 4
a beat holds two rows. Beats of different tiles may be interleaved in any
order. A beat that names a slot not waiting for beats, or a beat index
other than the slot's next, is accepted and dropped, and sets STRAY.

7.3 Round trip
--------------

The round trip R counts from the edge of a tile's launch transfer to the
edge from which its first beat is valid. A bilinear tile row passes a tile
every R + n + 4 cycles, where n = 32/(WH) is the tile's beats, and about
N' = min(N, ceil(X/2)) rows receive at once, where N is the strip's tile
rows. The middle of a strip keeps the rate of R = 0 while

``R <= N' x max(n, 8) - n - 4``

and a longer round trip lowers the rate to about N' x n beats per
R + n + 4 cycles. A nearest frame keeps up to 32 tiles receiving, so its
rate holds while R stays below about 32n cycles. The bound of each rate is
given in the following table for a full strip and for an image of four
tile rows, both at least 2N tiles wide (*Havenstone-VRS interface*,
section 4.2).

====== ======= ============== =============
Rate   Beats n Bound, 16 rows Bound, 4 rows
====== ======= ============== =============
1x1    32      476 cycles     92 cycles
2x2    8       116 cycles     20 cycles
4x4    2       122 cycles     26 cycles
====== ======= ============== =============

The chip's dispatcher must keep its round trip within the bound of the
images that it serves, or the bilinear rates fall with R as below. The
following table gives ``beats_per_cycle`` (beats) and
``pixels_per_lane_cycle`` (pixels) of bilinear frames in RTL simulation
with every write port ready, from ``make bench-round-trip``. The 512 x 64
pixel frames were measured in run 20 at commit 595d083, and the full
strip, 1920 x 256 pixels, at commit 73859eb outside a numbered run
("sim" in the table). Both commits hold the RTL frozen at 764473a and the same testbench, and the
bench passes every frame.

========== ========== ========= ========= ========== ====== =======
Frame      Round trip 1x1 beats 2x2 beats 4x4 pixels Source Commit
========== ========== ========= ========= ========== ====== =======
512 x 64   0          0.9971    0.9743    1.0000     run 20 595d083
512 x 64   128        0.6650    0.1979    0.2052     run 20 595d083
512 x 64   512        0.2011    0.0528    0.0533     run 20 595d083
512 x 64   2048       0.0531    0.0134    0.0135     run 20 595d083
1920 x 256 0          0.9998    0.9946    1.0000     sim    73859eb
1920 x 256 96         0.9869    0.8505    0.8648     sim    73859eb
1920 x 256 128        0.9787    0.7371    0.7644     sim    73859eb
1920 x 256 448        0.8185    0.2242    0.2266     sim    73859eb
1920 x 256 512        0.7491    0.1968    0.1987     sim    73859eb
========== ========== ========= ========= ========== ====== =======

At R = 0 the 2x2 frames stay below one beat a cycle, because at each end
of a strip a single tile row receives for two tile steps. The derivation
of the bound and the estimate of each rate are given in *Havenstone-VRS
specification*, section 10.4.

8 Hand-off views
================

``make handoff`` builds the views of both levels into ``build/handoff/``,
with ``manifest.sha256`` listing the sum of every file and
``source.txt`` naming the commit, whether the tree was clean, and the
router's version. The following table gives each view, how it was made,
and what was run on it.

============== ================================= ==========================================
View           Made by                           Run on it
============== ================================= ==========================================
GDS            KLayout merge of the routed DEF   DRC and LVS of both levels pass in the
               with the cells' layouts, and at   sign-off of run 18, on the GDS of the same
               the top the slice's GDS           build
LEF, slice     abstract of the routed slice,     Used by every stage of the top's layout
               pins, obstructions to M6 and      and by the top's sign-off, whose macros
               supply pins                       group passes (run 18). Read back in
                                                 OpenROAD (``make check-views``)
LEF, top       abstract of the routed top,       Written and read back in OpenROAD only
               obstructions to M9
Liberty, slice timing model of the routed slice  The SS view balances the top's tree. The
               with its parasitics, SS, TT and   top's sign-off times the top with all
               FF each in its own session,       three (run 18). Read back in OpenROAD and
               without drivers                   OpenSTA, each corner faster in turn
Liberty, top   as for the slice                  Written and read back in OpenROAD and
                                                 OpenSTA only
Netlist        routed netlist of each level      Flat timing, clock skew, scan shift and
                                                 reset checks. Sign-off builds its own
                                                 netlist from the DEF
SPEF           the router's extraction of each   Flat timing and the layout's final
               level                             reports. Sign-off extracts its own
                                                 parasitics
SDC            each mode's constraints, read on  Read back on the hand-off netlist without
               the routed layout with the SS     a warning. Sign-off timed the source
               views and written resolved        constraints, not these copies
============== ================================= ==========================================

The views that the hand-off reads back give these figures for the slice
at each corner, the same in both tools. The output is ``wb_valid`` and the
input ``beat_valid``, timed with a propagated clock at zero slew and load.

=============================== ========= ========= =========
Arc                             SS        TT        FF
=============================== ========= ========= =========
Clock to output, late           409.6 ps  290.1 ps  220.9 ps
Clock to output, early          382.4 ps  272.8 ps  209.1 ps
Setup time                      39.6 ps   18.8 ps   8.2 ps
Hold time                       96.1 ps   75.6 ps   63.3 ps
=============================== ========= ========= =========

The slice's LEF holds 636 signal pins on M5 (289 inputs and 347 outputs),
``VDD`` and ``VSS`` on M6, and obstructions on M1 to M6, and its pins are
those of the Liberty views, pin for pin. The top's LEF holds 2,236 signal pins
on M4 and M5, ``VDD`` and ``VSS`` on M9, and obstructions on M1 to M9.

Each view was written in a session that read one corner's cell libraries
alone, which each view's log shows. With several corners loaded the fast
view would get the slow delays. The views are written without the input
drivers of the functional constraints, so the clock pin carries no
driver delay.

The SRAM views are the kit's, with typical timing only. Timing through them
is derated by 10%, so figures that rest on them are estimates.

9 Figures and commands
======================

Every figure above was made on the release layout of commit 53676b9 (run
18), except those of a sign-off run, which name their run, and the
round-trip rates of section 7, which name their run and commit. On a new
layout or RTL the commands below give each figure again.

================================== ==========================================
Figures                            Command
================================== ==========================================
Layout and every view              ``make handoff``
Views read back, arcs, pins        ``make check-views``
Slice port needs                   ``make slice-budget``
Slice port slack by placement      ``make check-slice-ports``
Slice latency, routed tree         ``make slice-latency``
Longest scan chain                 ``build/pnr/vrs_top/reports/4_cts_scan_chains.rpt``
Insertion and skew, flat           ``make check-clock-skew``
Tree balance at the clock stage    ``build/pnr/vrs_top/reports/4_cts_balance.rpt``
Bump feed points                   ``make power-sources``
Drop, DRC, LVS                     the sign-off run of each level (run 18)
Round-trip rates, 512 x 64 pixels  ``make bench-round-trip``
Round-trip rates, full strip       ``make bench-round-trip ROUND_TRIPS='0 96
                                   128 448 512' ROUND_TRIP_FRAME='+round_trip_width=1920
                                   +round_trip_height=256'``
================================== ==========================================

``make check-views-bad``, ``make check-slice-ports-bad`` and ``make
check-sdc-read-bad`` show that each of these checks fails on a bad view,
a negative group or an SDC that names a missing pin.
