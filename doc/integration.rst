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

The layout figures of this document are those of revision 2, laid out
by run 21 from a fresh clone of commit 73859eb in an empty build folder,
with the RTL frozen at 764473a. Each figure names its run and the report
or check that gave it, and section 9 gives the command behind each. The
slice of this layout repeats that of release 1.0 (run 18) byte for byte in
its netlist, parasitics, LEF and Liberty views. Figures that only the
sign-off command gives (power, static drop, DRC and LVS) are those of
run 22, the release run of revision 2 from a fresh clone of commit
72aef4b, whose layouts are byte for byte those of run 21; both levels
passed it with the sign-off command's release bars. Section 7 gives the launch
and return rules of revision 2, with rates from RTL simulation that name
their run and commit.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clock pins. Its own trees balance every register of
both levels, so the chip's tree sees one sink per clock. The insertion
delay is given twice in the table below: as the block's timing view gives
it at zero input slew (the least and greatest ``clock_tree_path`` of the
rising edge, SRAMs included), and as flat timing of the routed block with
extracted parasitics gives it at the greatest register. The pins are at
their place in the routed DEF. All figures are of run 21, the views from
``make check-views`` and the Liberty files, the flat figures from ``make
check-clock-skew``.

===== ===== ============= ============== ============== ==============
Pin   Layer Place (um)    View, SS (ps)  View, FF (ps)  Flat, SS / FF
===== ===== ============= ============== ============== ==============
clk   M5    south, x 5.0  421.5 to 525.5 247.5 to 302.1 519.7 / 300.9
hclk  M4    east, y 168.4 240.7 to 261.0 149.7 to 158.4 not measured
===== ===== ============= ============== ============== ==============

Flat timing puts the registers of ``clk`` between 445.7 and 519.7 ps at
SS (skew 74.0 ps) and between 258.2 and 300.9 ps at FF (skew 42.7 ps). The
latest register at both corners is ``ret_ready``, which is clocked one
delay buffer late on purpose (*Havenstone-VRS specification*, section
11.3). Without it the registers span 445.7 to 511.2 ps at SS (65.5 ps)
and 258.2 to 290.6 ps at FF (32.4 ps), from the arrival lists of run
21's ``make check-clock-skew``. At
release 1.0 (run 18) the span was 452.5 to 504.8 ps at SS (52.4 ps). The
specification's limits are 595 ps of insertion and 100 ps of skew.

2.2 Slice clock pin
-------------------

Each slice has its clock pin on M5 in the middle of its south edge. The
slice's pin-to-register latency is given in the following table, from the
slice's timing views (run 21, ``make check-views``) and from the slice's
own routed tree, timed alone with its extracted parasitics and without a
driver on the pin (``make slice-latency`` on run 21's slice). Both repeat
release 1.0's figures to the tenth of a picosecond.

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
slice's functional constraints drive the clock pin through a BUFx4, whose
slew makes the tree about 30 ps slower. Timed with that driver, the tree
reads 184.9 to 253.7 ps at SS with the derates and 194.7 to 241.6 ps
without them (``make slice-latency``). The views are written without that
driver, so that none of its delay enters an arc.

The top's clock stage compensates this latency. It reads the slow view's
tables at the slew that the top delivers to each slice pin and feeds the
pin earlier than the middle of the top's own register arrivals by the
middle of the slice's latency at that slew, within 15 ps. The clock
stage's balance report of run 21 (``4_cts_balance.rpt``) gives the
arrival and slew at each slice's clock pin in the following table, by the
tree's estimate at SS.

========== ============== ========== ==================================
Slice      Pin arrival    Pin slew   Ahead of the middle of its
                                     registers
========== ============== ========== ==================================
u_slice0   370.7 ps       23.6 ps    195.3 ps
u_slice1   362.8 ps       47.9 ps    201.0 ps
u_slice2   359.4 ps       47.8 ps    201.0 ps
u_slice3   366.7 ps       23.5 ps    195.2 ps
========== ============== ========== ==================================

On the routed top (``make check-clock-skew``, run 21) the slices' flops
arrive at 482.0 to 511.2 ps at SS, and the top's own registers at 445.7
to 519.7 ps.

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
*Havenstone-VRS specification*, section 9. These are the rules of release
2.0. ECO 1 and the RTL after it change them as section 10 gives.

In the constraints ``rst_n`` is bounded by 1,000 ps from the pin with no
hold check, because it feeds only the reset synchronizers and the gates
that close the ``clk`` ports (section 10.3).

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
ret_*                clk     550 ps   550 ps    north edge, x 12.2 to 39.9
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
constraints. Every output comes from a register, and the ``clk`` ports'
``valid`` and ``ready`` outputs, ``ahb_hreadyout`` and ``ahb_hresp`` pass
one reset gate after it (*Havenstone-VRS specification*, section 9). The
``ret_`` pins stand
at the north-west corner in the shader engine's order, with the skid
buffer that takes ``ret_data`` under them (*Havenstone-VRS
specification*, section 11.3).

Flat timing of run 21 with these budgets (``make check-flat-timing``)
gives the least slack of the following port groups, setup at SS and hold
at FF in the functional mode.

================ ========= ======== ============================================
Ports            Setup     Hold     Worst paths, setup and hold
================ ========= ======== ============================================
ret_* inputs     +0.9 ps   +26.2 ps ``ret_data`` to the skid buffer, both
wb0_* to wb3_*   +28.3 ps  +25.1 ps ``wb1_ready`` to station 1's port register,
                                    that register to ``wb1_data``
ahb_*            +683.8 ps +15.3 ps ``ahb_haddr`` to the ``ahb_hrdata``
                                    register, ``ahb_hwdata`` to a configuration
                                    register
================ ========= ======== ============================================

The ``ret_data`` inputs keep the least setup slack of the whole design.
The other port groups are not reported apart by the flat timing check.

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
output a clock-to-output delay and a buffer. The slice's slow view of
run 21 gives the needs below (``make slice-budget``), at zero slew and
load and against the middle of the view's clock tree path (188.3 ps),
which stands for the mean arrival at the slice's registers. They are
those of release 1.0, whose view is byte for byte the same.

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
gives the slack of each group in each placement (``make
check-slice-ports``, run 21). Setup is taken at SS and hold at FF, both
in the functional mode. The job group holds the ``beat_`` and ``desc_``
ports, and ``wb_out`` the ``wb_`` outputs.

========== ====== ========= ========= ========= ========= =========
Group      Check  u_slice0  u_slice1  u_slice2  u_slice3  Spread
========== ====== ========= ========= ========= ========= =========
job        setup  174.5 ps  458.3 ps  302.8 ps  140.7 ps  317.6 ps
job        hold   63.1 ps   60.0 ps   59.6 ps   56.0 ps   7.1 ps
halo       setup  407.1 ps  592.8 ps  359.5 ps  322.8 ps  270.0 ps
halo       hold   87.8 ps   60.9 ps   89.1 ps   100.1 ps  39.2 ps
wb_out     setup  173.7 ps  198.8 ps  190.4 ps  146.9 ps  51.9 ps
wb_out     hold   71.6 ps   45.6 ps   56.7 ps   86.7 ps   41.1 ps
wb_ready   setup  383.5 ps  456.5 ps  411.3 ps  249.2 ps  207.3 ps
wb_ready   hold   93.9 ps   69.6 ps   89.1 ps   146.2 ps  76.6 ps
stat       setup  436.1 ps  579.1 ps  641.0 ps  441.8 ps  204.9 ps
stat       hold   113.6 ps  87.4 ps   76.6 ps   169.1 ps  92.5 ps
cfg        setup  401.5 ps  601.9 ps  606.9 ps  591.0 ps  205.4 ps
cfg        hold   101.8 ps  61.7 ps   63.0 ps   58.6 ps   43.2 ps
========== ====== ========= ========= ========= ========= =========

The slice side is one layout in every placement, so the placements differ
only in the top's wires. Every group of every placement has at least
140.7 ps of setup slack and 45.6 ps of hold slack, so the same budgets
hold in all four. Slice 3's job ports, fed from the halo buffer's job
register, and its write port have the least setup slack, as at release
1.0 (run 18: 133.3 and 80.7 ps). Against run 18, the ``wb_out`` setup
slack rose by 41 and 66 ps at slices 0 and 3 and fell by 30 and 53 ps at
slices 1 and 2, and slice 3's ``wb_ready`` fell from 321.1 to 249.2 ps.
The write-back stations moved with the placement of revision 2's top
(*Havenstone-VRS bus plan*, section 4.5), and which wire of each path
changed was not traced.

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
power-sources``. The routed grid of run 21 gives the same feed points as
that of release 1.0 (run 18), line for line (``power_sources.toml`` of
both runs). The sign-off command's static drop at the top is 1.57% on
VDD and 1.73% on VSS at 284.4 mW, against 2%, the worst point in
``u_slice2`` on both rails (run 22), and 0.52% on both rails inside the
slice, against 1% (run 22). Release 1.0 gave the same top figures at
285.7 mW (run 18).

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

No chain mixes clocks or holds more than 250 flops. In the top's chain
report of the clock stage of run 21 (``4_cts_scan_chains.rpt``) the
slices' chains hold 197 or 198 flops, the top's ``clk`` chains 167 or
168 and its ``hclk`` chain 185. Each chain has a stage flop at both of its
pins, counted in its length. The scan inputs stand on the south edge from
12 um to 169 um, and the outputs from 338 um to 460 um. Run 21's ``make
check-scan-top`` shifted a walking and a random pattern through all 160
chains of the routed netlists, and every chain passed with the length of
the report.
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
router's version. In run 21 it names commit 73859eb and a clean tree. The
following table gives each view, how it was made, and what was run on it.
DRC, LVS and the sign-off command's groups on this layout are those of
run 22, whose views are byte for byte those of run 21.

============== ================================= ==========================================
View           Made by                           Run on it
============== ================================= ==========================================
GDS            KLayout merge of the routed DEF   DRC (258 rules) and LVS of both levels
               with the cells' layouts, and at   pass in the sign-off of run 22, with no
               the top the slice's GDS           open of 64,258 nets at the top
LEF, slice     abstract of the routed slice,     Used by every stage of run 21's top
               pins, obstructions to M6 and      layout, and read back in OpenROAD (``make
               supply pins                       check-views``, run 21). The top's
                                                 sign-off macros group passed on the same
                                                 file in run 22
LEF, top       abstract of the routed top,       Written and read back in OpenROAD only
               obstructions to M9                (run 21)
Liberty, slice timing model of the routed slice  The SS view balances the top's tree.
               with its parasitics, SS, TT and   Read back in OpenROAD and OpenSTA, each
               FF each in its own session,       corner faster in turn (run 21). The
               without drivers                   top's sign-off timed the top with all
                                                 three in run 22
Liberty, top   as for the slice                  Written and read back in OpenROAD and
                                                 OpenSTA only (run 21)
Netlist        routed netlist of each level      Flat timing, clock skew, slice ports,
                                                 scan shift and reset checks (run 21).
                                                 Sign-off builds its own netlist from the
                                                 DEF
SPEF           the router's extraction of each   Flat timing and the layout's final
               level                             reports (run 21). Sign-off extracts its
                                                 own parasitics
SDC            each mode's constraints, read on  Both modes of both levels read back on
               the routed layout with the SS     the hand-off netlist without a warning
               views and written resolved        (run 21). Sign-off times the source
                                                 constraints, not these copies
============== ================================= ==========================================

The views that the hand-off reads back give these figures for the slice
at each corner, the same in both tools (``make check-views``, run 21). The
output is ``wb_valid`` and the input ``beat_valid``, timed with a
propagated clock at zero slew and load. They equal release 1.0's.

=============================== ========= ========= =========
Arc                             SS        TT        FF
=============================== ========= ========= =========
Clock to output, late           409.6 ps  290.1 ps  220.9 ps
Clock to output, early          382.4 ps  272.8 ps  209.1 ps
Setup time                      39.6 ps   18.8 ps   8.2 ps
Hold time                       96.1 ps   75.6 ps   63.3 ps
=============================== ========= ========= =========

The top's views give the following figures in the same run, for the output
``wb0_valid`` and the input ``ret_valid``. The setup time is negative,
because the clock reaches the input's register through the block's own
tree (473.5 ps at SS in the middle of its view) later than the data.

=============================== ========= ========= =========
Arc                             SS        TT        FF
=============================== ========= ========= =========
Clock to output, late           787.3 ps  541.0 ps  401.5 ps
Clock to output, early          740.4 ps  514.4 ps  384.0 ps
Setup time                      -133.8 ps -120.2 ps -109.6 ps
Hold time                       303.7 ps  241.2 ps  203.9 ps
=============================== ========= ========= =========

The slice's LEF holds 636 signal pins on M5 (289 inputs and 347 outputs),
``VDD`` and ``VSS`` on M6, and obstructions on M1 to M6, and its pins are
those of the Liberty views, pin for pin. The top's LEF holds 2,236 signal
pins, 334 on M4 and 1,902 on M5, ``VDD`` and ``VSS`` on M9, and
obstructions on M1 to M9 (run 21).

Each view was written in a session that read one corner's cell libraries
alone, which each view's log shows. With several corners loaded the fast
view would get the slow delays. The views are written without the input
drivers of the functional constraints, so the clock pin carries no
driver delay.

The SRAM views are the kit's, with typical timing only. Timing through them
is derated by 10%, so figures that rest on them are estimates.

9 Figures and commands
======================

Every layout figure above was made on the layout of run 21 at commit
73859eb, except the figures of the sign-off command, which are run 22's
(72aef4b, the same layout) and say so, and the round-trip rates of section 7, which
name their run and commit. On a new layout or RTL the commands below give
each figure again. Run 21's own ``make`` ran the hand-off, the view,
slice port, clock skew, flat timing and scan checks. ``make slice-budget``
and ``make slice-latency`` are no part of that run, so their commands, as
``make -n`` gives them, were run for this document on run 21's slice
views, netlist and parasitics.

================================== ==========================================
Figures                            Command
================================== ==========================================
Layout and every view              ``make handoff``
Views read back, arcs, pins        ``make check-views``
Slice port needs                   ``make slice-budget``
Slice port slack by placement      ``make check-slice-ports``
Slice latency, routed tree         ``make slice-latency``
Scan chain lengths                 ``build/pnr/vrs_top/reports/4_cts_scan_chains.rpt``
Insertion and skew, flat           ``make check-clock-skew``
Tree balance at the clock stage    ``build/pnr/vrs_top/reports/4_cts_balance.rpt``
Bump feed points                   ``make power-sources``
Port group slack, block ports      ``make check-flat-timing``
Power, drop, DRC, LVS              the sign-off run of each level (run 22)
Round-trip rates, 512 x 64 pixels  ``make bench-round-trip``
Round-trip rates, full strip       ``make bench-round-trip ROUND_TRIPS='0 96
                                   128 448 512' ROUND_TRIP_FRAME='+round_trip_width=1920
                                   +round_trip_height=256'``
================================== ==========================================

``make check-views-bad``, ``make check-slice-ports-bad`` and ``make
check-sdc-read-bad`` show that each of these checks fails on a bad view,
a negative group or an SDC that names a missing pin, and each failed as
it must in run 21.

10 ECO 1
========

ECO 1 changes the reset crossing of the register port (*Havenstone-VRS
specification*, section 14). Its changes are merged into the RTL and the
testbench, and the top is laid out from that RTL, which also closes the
``clk`` ports and idles the register port from the fall of each reset.
The slice, the ports, the register map and the transfer rules are
unchanged. For chip integration the RTL changes the behaviour of both
resets and widens the clocks that the block accepts. This section gives
the rules of *Havenstone-VRS interface*, sections 1, 2.1, 3.3 and 3.4,
which hold for that RTL, and *Havenstone-VRS specification*, section 9,
derives them.

Release 2.1 (commit 1f43863) made ECO 1 on release 2.0's routed top and
has no gates on the port outputs (*Havenstone-VRS design review*, section
4, rows E10 and E15). Its patches, make includes and layout stage stay in
``eco/`` and ``flow/eco1/`` and run at that commit. Every figure of
sections 1 to 9 is release 2.0's, and section 10.6 gives the tops of
releases 2.1 and 2.2 against them.

10.1 Clocks
-----------

The two clocks stay asynchronous to each other. The rules of this section
hold over the ranges in the following table, where Tc and Th are the
``clk`` and ``hclk`` periods.

============== ======================================================
Item           Range or condition
============== ======================================================
``clk``        500 MHz to 1.0 GHz
``hclk``       100 MHz to 400 MHz
Both           Th >= Tc + 0.68 ns, so with ``clk`` at 500 MHz ``hclk``
               must stay at or below 370 MHz, and ``hclk`` at
               400 MHz needs ``clk`` at 550 MHz or above
============== ======================================================

Both clocks must run while either reset is low and while a core register
access waits for its acknowledge. A stopped ``clk`` holds a waiting
access with ``ahb_hreadyout`` low until it runs again.

10.2 Core register accesses during a reset
------------------------------------------

The core half of the register crossing answers every request, also while
``rst_n`` holds the core in reset, and its acknowledge says whether the
access was performed. A core access completes in 5 to 8 ``hclk`` cycles
at 1.0 GHz and 400 MHz, and in 4 to 6 with ``hclk`` at 100 MHz. The
outcome of a core access that a reset meets is given in the following
table (*Havenstone-VRS interface*, sections 3.3 and 3.4).

================================= ===========================================
Case                              Response
================================= ===========================================
Acknowledge, access performed     OKAY; a read returns the whole value that
                                  the register held before the reset
Acknowledge, access not performed two-cycle ERROR, ending one ``hclk`` cycle
                                  later than OKAY would; no effect
Address phase while the core-     two-cycle ERROR at once, no request
reset indication is set
Write whose data phase finds the  two-cycle ERROR one cycle later, no
indication set                    request, no effect
Access waiting when ``hresetn``   ``ahb_hreadyout`` high and ``ahb_hresp``
falls                             low from the fall, access dropped at the
                                  first or second ``hclk`` edge after it; no
                                  response is owed
================================= ===========================================

OKAY is given only on a performed acknowledge. A write that ``rst_n``
meets and that ends with OKAY took effect before the reset, and the core
registers are then reset with the rest of the core, so a START answered
with OKAY can start a frame that the reset abandons. A write that the core
half carries out while ``hresetn`` crosses is carried out once with its
own offset and data, also when it was sent at the first or second ``hclk``
edge after the fall, and a START then copies the configuration as it was
written before the fall.

``hresetn`` drives ``ahb_hreadyout`` high and ``ahb_hresp`` low through one
gate each from its fall, as AHB-Lite expects of a slave in reset, while the
fabric side's registers take it synchronously on ``hclk``.

10.3 Reset edges
----------------

``rst_n`` reaches each clock, and ``hresetn`` reaches ``clk``, through a
two-stage synchronizer that asserts and releases on that clock's rising
edges. The fabric side takes ``hresetn`` directly on ``hclk``, and a late
copy of it asserts two ``hclk`` edges after the fall and releases with the
rise. Edges are counted from edge 1, the first edge at which the
synchronizer samples the change. Edge 1 comes at most d + Tc + w after the
change at the pin, where d is the 1 ns bound of the timing constraints on
the reset's path, Tc the clock's period and w = 105 ps the sampling
window with the clock's setup uncertainty. In release 2.0 the
synchronizers asserted as soon as the reset reached them.

``rst_n`` drives every ``valid`` and ``ready`` output of the ``clk`` ports
low through one gate at its pin, so no port accepts or starts a transfer
from the fall until edge 4 of the rise, as AXI4 asks of ``ARVALID`` in
reset. The outputs are also low at power-on while ``rst_n`` is low. The
constraints bound the path from ``rst_n`` to these pins at 1 ns with the
port's output budget inside the bound. The dispatcher's launch and return
ports, the rate image's AXI interconnect and the L2 crossbar's four write
ports must be reset with ``rst_n`` and drop what they hold for the block
before edge 4 of the rise. A transfer that one of them takes within 1 ns
of the fall is lost with the rest of the frame.

``test_mode`` holds the synchronized resets released, but not the fabric
side's direct use of ``hresetn`` or its late copy, so both ``rst_n`` and
``hresetn`` must be held high whenever ``test_mode`` is high.

10.4 Reset lengths and access after the rise
--------------------------------------------

The minimum reset lengths are given in cycles of both clocks, so that
they hold over the ranges of section 10.1. They are listed in the
following table.

========= =========================== ================ ===================
Reset     Minimum low time            1.0 GHz, 400 MHz Over the ranges
========= =========================== ================ ===================
rst_n     18 ``clk`` and 6 ``hclk``   18 ns            at most 60 ns
          cycles
hresetn   16 ``clk`` and 6 ``hclk``   16 ns            at most 60 ns
          cycles
========= =========================== ================ ===================

Release 2.0 needed 16 ``clk`` cycles for ``rst_n``, because its assertion
took no clock edges. Between two resets ``hresetn`` must stay high for at
least 3 ``hclk`` cycles and 1 ns, and ``rst_n`` needs no minimum high
time. The first accesses after each rise are given in the following
table.

========= ===================================================================
Rise      First access
========= ===================================================================
rst_n     ``ret_ready`` and ``rimg_rready`` can rise after edge 3 of the
          rise, so no ``clk`` port transfer takes place before edge 4,
          counted as for the fall. The register port answers core accesses
          from ``hclk`` edge 3 after the rise, at most d + 3 Th + w after
          the rise at the pin (8.6 ns at 400 MHz, 31.1 ns at 100 MHz). An
          earlier core access gets the two-cycle ERROR.
hresetn   An access in the first ``hclk`` cycle after the rise is served.
          A core access then can take one ``hclk`` cycle more than its
          usual time.
========= ===================================================================

10.5 Hand-off views
-------------------

``make handoff`` builds the views of both levels as section 8 gives, with
the top laid out from the RTL with ECO 1 merged. The slice is not
touched, so its views are those of releases 2.0 and 2.1. ``source.txt``
names the commit and ``manifest.sha256`` lists the files, and the views
and each SDC are read back as in section 8 (run 28).

Release 2.1's hand-off is made at commit 1f43863, where ``make handoff``
writes the views of the ECO's top in ``build/handoff/vrs_top_eco1/``,
beside release 2.0's views of both levels (run 27).

10.6 Figures of the tops after ECO 1
------------------------------------

Release 2.1's top, which ECO 1 laid out, keeps every cell of release
2.0's routed top in place and differs from it only beside the register
port. Release 2.2's top is laid out afresh from the RTL, with release
2.0's floorplan, pins and flow. Their sign-off figures are given in the
following table, from the release runs of 2.1 (run 27) and 2.2 (run
29, whose figures equal run 28's), unless a row names another.

================================ ================= ================= =================
Figure                           Release 2.0       Release 2.1       Release 2.2
================================ ================= ================= =================
Setup slack, SS                  +14.7 ps          +15.4 ps          +14.8 ps
Hold slack, FF                   +12.7 ps          +12.7 ps          +12.4 ps
Flat setup and hold slack        +0.9 and +8.5 ps  +1.5 and +8.5 ps  +11.1 and +8.5 ps
Port skew, clk and hclk, SS      45.3 and 11.9 ps  45.3 and 10.2 ps  33.7 and 9.0 ps
Clock insertion and core skew    519.7 and 74.0 ps 519.7 and 74.0 ps 539.3 and 56.8 ps
Power at SS, workload            284.4 mW          284.4 mW          284.8 mW
IR drop, VDD and VSS             1.57% and 1.73%   1.57% and 1.73%   1.57% and 1.73%
Cells, size check                39,694            39,548            40,989
Hold buffers                     4,589             4,592 (run 26)    5,528
================================ ================= ================= =================

Release 2.2's flat figures are read with the hand-off SDC, and those of
the earlier releases with the source SDC, whose port budgets the flat
session counts from a later reference register (run 28, section 4). The
views of the three tops were not compared arc by arc.

