====================================
Run 12: top area
====================================

.. ----------------------------------------------------------------------
.. 12_top_area.rst  top synthesis brought under the size check, per unit
.. ----------------------------------------------------------------------

1 Run
=====

The top was synthesized (``make synth-top``) at commit c1286f3 and after
every change up to commit 687f60d, whose netlist is that of b5587bc with
other register names. The twelve testbench runs were run by
``signoff run signoff/vrs_top.toml --only bench`` at c1286f3 and after
every change, and each run's log was compared line by line with that of
c1286f3, leaving out only the simulator's own wall time, CPU time and
memory lines. The slice and the top were laid out by ``make gds-slice
views-slice gds-top`` at c1286f3, fa716c5, 3c9ad34, b5587bc and 687f60d,
and ``make check-edge-latency`` ran at c1286f3 and 687f60d. ``make
check-scan-top check-reset-top check-bus-cycles check-edge-latency-bad
check-bus-cycles-bad`` ran at 687f60d and passed. The sign-off command's
size, design, rtl, equiv and structure groups ran at 687f60d, the rtl
group also at b5587bc, the structure group also at c1286f3, and the
crossings group at 687f60d only. The cells and registers per unit below
come from ``scripts/unit_cells.py`` on the netlists of c1286f3 and
687f60d.

2 Cause and fix
===============

At c1286f3 the top synthesized to 49,719 cells, above the 48,000 that the
size check allows. Much of it was in registers that repeat what other
registers hold, or that hold more bits than their use needs. A register
costs about three cells here, because the kit's flop has only an
inverted output and synthesis keeps the polarity of every register, so
an inverter follows each flop and an enable adds a multiplexer.

The scoreboard keeps the width of a last-column tile and the height of a
last-row tile once instead of per entry, keeps one flag for both upper
pair flags, keeps both upper rates in a 3-bit code, and keeps base bits
26:3 per entry with the frame's bits 2:0 once (*Havenstone-VRS
specification*, section 4.3). The launch unit keeps the upper rate of
each of the 240 tile columns in the same 3-bit code, since the upper
width only matters under an upper height of 2 or more. The
launch unit and the rate reader use the frame settings from the core
registers instead of copies, and constant port bits are tied off. Each
write-back station keeps address bits 31:5 and one strobe per pixel, as
a slice writes aligned blocks with four equal strobes a pixel. These
changes remove 1,123 registers.

The write-back stations also hold the complement of the block, so the
1,164 port bits take the flop's output without an inverter. Two enables
were moved off late ports: the stations' skid entry loads while empty,
off ``wbN_ready``, and the rate reader's beat register loads while
``rimg_rready`` is high, off ``rimg_rvalid``. The rate reader adds the
two halves of its row address on successive cycles, which the gap
between two bursts allows, and keeps the carry and the second step in
two new registers. The scoreboard's upper-row search compares five row
bits, because every entry in RECEIVING lies within 32 rows of the
candidate (*Havenstone-VRS specification*, section 4.2).

Synthesis draws the cells anew with any change of the text, and the
count moved by up to 5% between commits that kept the register count.
510ccf8 gave 46,526 cells, and fa716c5, which changed only the skid
entry's enable, gave 44,036, mostly in the halo buffer and the return
station, which it does not touch. The worst estimated endpoints move in
the same way, by up to 620 ps in the register port, which no commit
touched. The layout moves with them. The top routed at 3c9ad34 missed
setup by 3.3 ps on two ``ret_data`` bits into the return station's skid
buffer, behind hold buffers. c1286f3 closed with 0.3 ps of setup slack
and 13.0 ps of hold slack, fa716c5 with 22.6 and 19.0 ps, b5587bc with
7.5 and 17.9 ps, and 687f60d closes as below.

The sign-off rtl group failed at b5587bc, because it reads an array of
fields declared [26:3] as bits 23:0 while synthesis names the flops by
the declared bits, so 96 base registers of the scoreboard had no partner
and 693 registers compared unequal. 687f60d declares those fields from
bit 0, and the group passes. The structure group lists 62 new constant
outputs, the reserved descriptor bits and the low address and burst
length bits that the interface fixes, which are now listed under
``[[allow]]`` with their reasons together with the five that c1286f3
already had.

3 Figures
=========

The table gives cells and registers per unit at both commits, from
``scripts/unit_cells.py``. Each logic cell is shared between the units
that it feeds, and the totals leave out the four slices and four SRAMs.

===================== ======== ========= ======== =========
Unit                  Cells    Registers Cells    Registers
                      c1286f3  c1286f3   687f60d  687f60d
===================== ======== ========= ======== =========
Scoreboard            11,002   2,903     9,143    2,404
Halo buffer           8,909    2,348     8,852    2,348
Return station        9,536    2,206     8,585    2,206
Launch unit           6,800    1,744     5,551    1,373
Write-back station 0  1,940    643       1,766    585
Write-back station 1  1,940    643       1,766    585
Write-back station 2  1,940    643       1,767    585
Write-back station 3  1,940    643       1,767    585
Rate reader           1,066    260       962      241
Register port         742      191       735      191
Core registers        651      197       644      197
Scan ports            384      320       384      320
Resets                9        6         9        6
Top level             2,852    128       1,722    128
Total                 49,711   12,875    43,654   11,754
===================== ======== ========= ======== =========

The synthesis results (``results.rpt``) at c1286f3 and 687f60d begin as
follows. The layout estimate of synthesis meets the clock with 0 ps to
spare at c1286f3 and 1 ps at 687f60d.

.. code-block:: text

   cells 49719
   registers 12875
   area 10651.455

   cells 43662
   registers 11754
   area 9983.210

The worst estimated endpoint of each unit, by ideal clocks before repair,
is given below in ps.

===================== ======== ========
Unit                  c1286f3  687f60d
===================== ======== ========
Scoreboard            27.8     79.0
Launch unit           8.6      -16.7
Rate reader           56.3     105.2
Write-back station 0  251.9    215.8
Write-back station 1  251.9    235.6
Write-back station 2  251.9    210.6
Write-back station 3  258.2    246.7
Halo buffer           -10.1    -38.2
Return station        -108.6   -70.9
Register port         762.1    141.2
Core registers        159.8    35.7
===================== ======== ========

The routed top at 687f60d closes at both corners, as ``final.log``
gives it.

.. code-block:: text

   setup_wns_ps_SS                    30.6
   setup_failing_SS                      0
   hold_wns_ps_FF                     15.6
   hold_failing_FF                       0

The testbench logs are the same at every commit as at c1286f3. Five of
the twelve runs pass, and the seven others fail only on the 30 slice 3
blocks over 18 cycles. ``make check-edge-latency`` gave the same table
and the same first error of each failing run at c1286f3 and at 687f60d,
with the largest edge latency at 15 cycles in the ``edges`` run.

4 Not checked
=============

Two units that the changes touched came out with a worse estimate than
at c1286f3. The launch unit's worst path is the tile walk, at -16.7 ps
against 8.6, which no change touched. Rewriting its row check and its
next-position logic gave -5.0 and -44.9 ps in two tries, and neither was
kept. A try with the stations' port register holding the block itself
gave 106.9 to 228.1 ps for the stations and was not kept either. The stations' worst path runs from ``wbN_ready`` to the port
register, at 210.6 to 246.7 ps against 251.9 to 258.2, and now ends in
an inverter at each flop's input, because the port register holds the
complement. The routed top meets the clock, but these two estimates were
not brought back.

The structure group still fails at 687f60d on the 29 unread inputs that
it also gave at c1286f3 (``ret_tag`` bits 31:10, ``ahb_haddr`` bits 1:0,
``ahb_hsize`` and ``ahb_htrans`` bit 0 among them), which were left
alone. The crossings group fails at 687f60d on 4,816 crossings that no
``[[crossing]]`` entry lists, as the configuration has none, and it was
not run at c1286f3. The size, design, rtl and equiv groups pass at
687f60d, the last two with ``scan_en`` and ``test_mode`` held at 0. The
gate-level runs and the other sign-off groups were not run. The bus cycles were not compared with those at c1286f3. The slices now see a width of 1 in
``desc_up_rate`` under an upper height of 1, where they read no width,
which the testbench and the edge latency check cover only through the
blocks and the jobs they compare. The slice's RTL and layout did not
change.
