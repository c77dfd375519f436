==========================
Havenstone-VRS bus plan
==========================

.. ----------------------------------------------------------------------
.. bus_plan.rst  buses between the top's stations, as built and measured
.. ----------------------------------------------------------------------

1 Design
========

Every wide bus of ``vrs_top`` starts and ends at a register, called a
station, and no bus has a register of its own between two stations. The
four slices stand in a row at y = 20 um and reach y = 156.6 um, so a bus
from the top band to a slice drops onto the slice's north edge, and a
write-back bus leaves the slice's south edge into the 20 um south band. The
slices route up to M6 and the top up to M7. Over a slice the top has M7
alone, which runs north-south, so no east-west wire of the top can cross a
slice and no slice carries a feedthrough. The top's horizontal layers are
M2, M4 and M6, and its vertical layers M3, M5 and M7.

The layout figures of this document were measured on the layout of
revision 2 made by run 21, which built commit 73859eb from a fresh clone
in an empty build folder. Its RTL is that frozen at 764473a. The die is
507.5 x 253.8 um, and each slice measures 114.2 x 136.6 um, with 10.2 um
channels between slices. The cycle figures of section 3 come from RTL
simulation at commit afa6418, which adds the corrected bus probe to the
same RTL, and the latency figures of section 6 from the RTL simulation of
run 21. In every table the last column names the source of a row: "21,
73859eb" is the layout of run 21, "sim, 73859eb" the twelve runs of the
testbench in run 21, and "sim, afa6418" the same runs at afa6418.
Figures of release 1.0, given for comparison, are those of its layout and
simulation at commit 53676b9 (run 18).

Every figure is made again on a new layout by one command, ``make
bus-figures``. It runs ``make check-bus-plan``, ``check-bus-crossings``,
``check-bus-cycles``, ``check-latency``, ``check-edge-latency`` and
``check-flat-timing`` on the layout in ``build/``, writes each log to
``build/checks/``, and fails only when one of them ends without a verdict.

2 Buses
=======

The table below gives each bus as the RTL of revision 2 (764473a) builds
it. Widths
count bits in both directions, the handshakes included. A write-back bus
has two sides, and its one cycle is counted on the slice side, because the
station's port register drives the pins. The register port counts cycles
of ``hclk`` and the other buses cycles of ``clk``.

============= ====== ====================== ======================== =================== ====== ================ ============
Bus           Width  From                   To                       Stations            Cycles Planned layers   Run
============= ====== ====================== ======================== =================== ====== ================ ============
Shader return 290    ``ret_`` pins, north   S1 (``vrs_return``)      port register and   2      M4, M6 with      sim, afa6418
                     edge                                            skid buffer, S1                M5, M7
                                                                     job register
Jobs, slice k 263    S1 job register        slice k input register   slice input         1      M5, M7 down      sim, afa6418
(k = 0 to 2)         (``job_``)             (``beat_``, ``desc_``)   register
Halo to       263    halo buffer job        slice 3 input register   slice input         1      M5, M7 down      sim, afa6418
slice 3              register               (``beat_``, ``desc_``)   register
Write-back k  322    slice k ``wb_``        write-back station k     port register       1      M5, M7 (1, 2);   sim, afa6418
slice side           register                                                                   M4, M6 (0, 3)
Write-back k  322    write-back station k   ``wbN_`` pins, south     (the port register  --     as above         sim, afa6418
pin side                                    edge                     drives the pins)
Rate          40     rate reader, east      launch unit, west        result register     2      M4, M6           sim, afa6418
Register port 86     ``ahb_`` pins, east    register port            address phase and   1      none planned     sim, afa6418
                     edge                   (``vrs_regs``)           read data registers (hclk)
============= ====== ====================== ======================== =================== ====== ================ ============

The job buses carry 261 bits into the slice (the job fields, the frame
mode and pitch, and the slice's reset) and ``stat_done`` and ``stat_idle``
out of it. ``desc_column_skip`` is tied low at every slice, and
``desc_band_only`` and ``desc_own_split`` at slices 0 to 2.
``desc_row_pair`` is driven at every slice, because a nearest W = 4 beat
leaves S1 as one row-pair job for all four. Each job bus holds one
right-sample field, ``halo_right``. At slices 0 to 2 it carries the next
slice's first sample from S1, and only slice 3's comes from the halo
buffer.

The write-back station keeps the block address without its five low bits,
which are tied low at the pins, and one strobe per pixel, which drives that
pixel's four ``wbN_strb`` pins. Its port register and skid entry hold the
complement of the block, so that the flop's inverted output drives the
pins without an inverter.

Slice 3's rows come from the halo buffer's job register instead of S1's.
In revision 2, S1 registers slice 3's job in the same cycle as those of
slices 0 to 2, and the halo buffer's job register takes it in the next
cycle with the right sample read from the halo column (*Havenstone-VRS
specification*, sections 3.2 and 6.3). This hop is counted with the
cycles of section 3 as the halo hop. It does not leave the top band, and
it is no bus of the layout report. In release 1.0 the halo buffer also
queued held rows and replayed them, and only the rows that passed its
queue took this hop.

The shader return's second cycle, from the skid buffer and the tag's port
register at the north-west corner to S1, is measured apart in the layout
and in flat timing as the return hop (sections 4 and 5).

The rate bus is of fixed latency. The launch unit takes the rate exactly two
cycles after the lookup, one for the cache read and one for the result
register, so the plan's one station is the result register and a register
added on this bus would have to move the launch unit's stage 3 as well. The
lookup enable is combinational from the row count. A row count that changes
at the reader therefore crosses to the launch unit and comes back to the
cache's enable in the same cycle. The flat timing reports this loop as the
``rate_loop`` bus.

The register port answers a configuration register without wait states
(*Havenstone-VRS specification*, section 9). The address phase is
registered at the end of the address phase, and the read data, ``hready``
and ``hresp`` registers drive the pins, so a transfer takes one ``hclk``
cycle. CTRL, STATUS and TILES_DONE cross to the core and wait for the
toggle handshake. An unmapped offset answers OKAY with no wait state,
reads 0 and ignores writes (*Havenstone-VRS interface*, section 3.1).

3 Cycles in simulation
======================

3.1 Method
----------

``make check-bus-cycles`` runs the twelve runs of the testbench in the
simulator with a probe bound into ``vrs_top``, which the sign-off bench does
not list. The probe follows each transfer from the station that sends it to
the station that takes it, at the ports of the units and the slices, and
matches the two ends by slot and row, block address or order. A cycle
count is the number of clock edges from the edge that loads the first
station to the edge that loads the second, so a plain wire between two
registers counts 1. On the register port it is the number of ``hclk``
edges from the edge that takes the address phase to the edge that ends the
data phase.

A transfer is counted without back-pressure when it met no stall. For the
return bus that means no earlier beat was still in S1 and every ``wbN_ready``
was high over the 16 cycles before it. For a write-back bus it means that
the slice's ``wb_ready`` stayed high while the block was shown, and that
``wbN_ready`` was high from 4 cycles before the block was shown until the
station showed it. On the register port a transfer is counted without
back-pressure when it reads or writes a configuration register and the
bench's ``ahb_hready`` equals the port's ``ahb_hreadyout`` throughout.
Core registers, unmapped offsets and transfers in which ``ahb_hready``
differs from ``ahb_hreadyout`` are counted apart. The check fails when a
bus takes more cycles than planned, or when a transfer is out of order or
unmatched. S1 can hold a beat behind the slices' backlog, which the probe
does not see at the ports, so on the return bus only the fewest cycles are
judged and the rest is reported. ``make check-bus-cycles-bad`` runs two
copies of the RTL with a register added, one on slice 1's write-back bus
and one between the ``ret_`` port and S1. It must see the first fail at 2
cycles and the second at 3, each on its own bus, while the unchanged RTL
passes on the same short run.

3.2 Results
-----------

``make check-bus-cycles`` was run at commit afa6418, whose RTL is that
frozen at 764473a and whose probe gives the first half of a W = 1 row to
slices 0 and 1 and the second half to slice 2, and matches a nearest
W = 4 beat with its row-pair job, as revision 2 sends them
(*Havenstone-VRS specification*, sections 5.2 and 5.3). The simulator
ran on two threads, one run at a time, and every run and every row
passes. ``make check-bus-cycles-bad`` on the same commit fails both bad
copies as it must (return bus at 3 cycles, write-back 1 at 2), and the
unchanged RTL passes its short run. The table gives the cycles over the
twelve runs. "Clear" counts the transfers without back-pressure, and
"Waited" the others.

=================== ====== ========= ======= ======= ========= =============== ============
Bus                 Plan   Clear     Min     Max     Waited    Max, waited     Run
=================== ====== ========= ======= ======= ========= =============== ============
Shader return       2      13,418    2       2       94,383    49              sim, afa6418
Jobs, slice 0       1      106,481   1       1       0         --              sim, afa6418
Jobs, slice 1       1      106,481   1       1       0         --              sim, afa6418
Jobs, slice 2       1      106,481   1       1       0         --              sim, afa6418
Halo to slice 3     1      106,680   1       1       0         --              sim, afa6418
S1 to halo buffer   1      106,682   1       1       0         --              sim, afa6418
Write-back 0        1      108,513   1       1       3,095     85              sim, afa6418
Write-back 1        1      108,432   1       1       2,968     85              sim, afa6418
Write-back 2        1      108,075   1       1       2,925     84              sim, afa6418
Write-back 3        1      107,999   1       1       2,815     83              sim, afa6418
Rate lookup         2      14,277    2       2       0         --              sim, afa6418
Rate row count      2      810       2       2       0         --              sim, afa6418
Register port       1      570       1       1       3,730     8               sim, afa6418
=================== ====== ========= ======= ======= ========= =============== ============

Every bus takes exactly its planned cycles without back-pressure. All
13,418 clear beats of the return bus take 2 cycles, and the waited beats,
which found an earlier beat still in S1 or a write port not ready in the
16 cycles before them, take up to 49 cycles.
Every job bus and the halo hop take one cycle. Slice 3's job leaves S1
with those of slices 0 to 2 and reaches the halo buffer's job register in
the next cycle, so the halo hop counts every slice 3 job, 106,682 against
106,680 taken by slice 3. The 2 rows apart are in the ``resets`` run,
which resets the core in mid-frame. No row is held or replayed, and no
transfer on the hop waits. Release 1.0 had 9,605 clear return beats, 6 of
them at 3 cycles, and 3,644 rows on the halo hop, of which 60 waited in
the halo buffer's queue for up to 46 cycles (sim, 53676b9).

Run 21 ran the same check at 73859eb with the probe as it stood before
afa6418. Its return bus row reads 10,000 clear beats and 97,383 waited,
and every other row is equal to the table's.

The rate row count is counted from the edge that takes a burst's last beat
to the edge that loads the count, over the two cache writes of that beat.
Every one of the 570 clear transfers of the register port takes one
``hclk`` cycle. The waited transfers are mostly STATUS polls, which cross
to the core, and take up to 8 cycles.

4 Layout
========

4.1 Method
----------

``make check-bus-plan`` reads the routed DEF of the top and joins each
net to the nets behind the buffers and inverters that it drives, into one
tree from a station's output to the loads of the next. A tree belongs to a
bus when it starts at the bus's pins or registers or ends at the slice's
pins of that bus. The rate bus is found from the registers at its two ends
(the result, row count and busy registers of the reader, the walk, strip
and row count registers of the launch unit), so its 40 trees leave out the
lookup enable, which starts at a logic cell. The register port is found
from its ``ahb_`` pins, and the return hop from the skid buffer and the
tag's port register. Each tree's length includes its local branches at
both stations. The same target reads the router's DRC reports of the
detailed route and of the ECO's route, and fails on any violation in them
and on a report that it cannot read. ``make check-bus-layout`` gives the
same layers and crossings without the repeater steps, the register port,
the return hop and the positions.

The check also follows every wire of the top, on every net, and fails on
any segment that runs more than 0.5 um inside a slice's outline. The
slices' pins lie within 0.1 um of the edge. ``make check-bus-crossings``
runs the same check with no margin, and sorts what it finds into stubs,
which belong to a net that reaches a pin of that slice and end within 1 um
of its edge, and other crossings. ``make check-bus-layout-bad`` runs the
check on a small top with a wire across its block, which must fail on the
crossing, and on the same DEF cut short, which must fail as unreadable.
``make check-bus-plan-bad`` runs it with a DRC report of one violation,
which must fail, and with a report in another format, which must fail as
unreadable.

For this document the commands of ``check-bus-plan`` and
``check-bus-crossings``, as ``make -n`` gives them, were run on run 21's
routed DEFs, slice LEF and DRC reports, with their logs written to a
build folder of their own. Run 21 ran ``make check-bus-layout`` itself,
which passes. The router reports no violation on this layout, either
after the detailed route or after the ECO's route of the nets that it
changed (``check-bus-plan``, 21, 73859eb).

4.2 Layers
----------

The table gives the wire length of each bus per layer in um, from
``check-bus-plan``. The total is the sum of the rounded layer lengths.

============== ====== ====== ====== ====== ====== ====== ======= ========== ============
Bus            M2     M3     M4     M5     M6     M7     Total   M4 to M7   Run
============== ====== ====== ====== ====== ====== ====== ======= ========== ============
Shader return  2,096  2,103  3,796  2,731  2,453  769    13,948  70%        21, 73859eb
Return hop     1,671  2,860  3,285  1,221  1,193  152    10,382  56%        21, 73859eb
Jobs, slice 0  5,993  1,815  7,585  1,380  5,363  178    22,314  65%        21, 73859eb
Jobs, slice 1  2,627  1,581  3,560  989    2,080  82     10,919  61%        21, 73859eb
Jobs, slice 2  6,224  2,554  8,486  1,749  6,462  358    25,833  66%        21, 73859eb
Halo to        10,946 1,987  14,040 2,321  10,166 352    39,812  68%        21, 73859eb
slice 3
Write-back 0,  6,595  1,084  8,675  2,192  4,807  60     23,413  67%        21, 73859eb
slice side
Write-back 1,  697    963    1,927  2,137  562    244    6,530   75%        21, 73859eb
slice side
Write-back 2,  2,171  987    4,317  2,464  1,927  225    12,091  74%        21, 73859eb
slice side
Write-back 3,  8,137  1,388  10,748 2,068  6,219  92     28,652  67%        21, 73859eb
slice side
Write-back 0,  3,806  2,887  6,321  2,424  4,551  525    20,514  67%        21, 73859eb
pin side
Write-back 1,  1,806  1,971  3,021  1,620  2,087  209    10,714  65%        21, 73859eb
pin side
Write-back 2,  1,153  2,127  2,028  1,730  1,184  229    8,451   61%        21, 73859eb
pin side
Write-back 3,  2,901  2,821  5,657  2,044  3,498  340    17,261  67%        21, 73859eb
pin side
Rate           185    202    407    23     49     16     882     56%        21, 73859eb
Register port  421    204    1,089  40     741    4      2,499   75%        21, 73859eb
============== ====== ====== ====== ====== ====== ====== ======= ========== ============

The shader return's pins stand at the north-west corner, from x = 12.2
to 39.9 um, with the skid buffer under them, where release 1.0 placed
the pins from x = 139.2 to 167.0 um (*Havenstone-VRS specification*,
section 11.3). The return bus from the pins to the skid buffer and the
tag's port register therefore fell from 23,111 um of wire at release 1.0
to 13,948 um, and its share on M4 to M7 rose from 68% to 70%. The
distance to S1 is now carried by the return hop, 10,382 um against
4,572 um at release 1.0 (*Run 19: the top's hold buffers by cause,
return pins*, section 4). Only 56% of the hop runs on M4 to M7, and its
longest tree, 659 um from a skid entry, carries 14 repeaters.

The job buses keep their release pattern. Those of slices 0, 2 and 3 run
mainly east-west, with 82% to 88% of their wire on M2, M4 and M6, and
are 11%, 12% and 18% shorter than at release 1.0 (22,314, 25,833 and
39,812 um against 25,014, 29,259 and 48,553 um). Slice 1's job bus grew
from 8,185 to 10,919 um. Which placement change moved these lengths was
not traced. The top is smaller than at release 1.0 (cell area 8,525 um2
against 10,195 um2, the held-row queue, replay engine and their registers
removed), and the placer spreads the rest over the band. On the slice
side of the write-back buses, slice 1's bus has M5 as its longest layer,
as planned, while slices 0, 2 and 3 have M4. Every pin side has M4 as
its longest layer but write-back 2's, the shortest, whose longest is M3.
No bus keeps off M2 and M3, because the trees count the wiring at their
stations too. The register port, for which no layers are planned, is
short and runs mostly on M4 and M6 along the east edge.

4.3 Repeaters
-------------

The table gives the buffers and inverters on each bus by the step that
inserted them, from the same run. The router names a hold buffer ``hold``,
a port buffer ``input`` or ``output`` and a repair buffer by its cause
(``load_slew``, ``rebuffer``, ``max_length``, ``wire``, ``remap``), and
keeps the names of synthesis. The repair steps are told apart by the stage
DEF in which a repeater first stands: placement repair in the placed DEF,
timing repair (the design and setup repair at the clock tree and on the
global route) and the global route's hold repair in the DEF of the
detailed route, and the ECO's setup and hold repairs after it. The
inverters of synthesis on the job and rate buses are mostly the one
behind each station register, because the kit's scan flop has an
inverted output only, and the return hop has one on each of its 779
trees.
The write-back stations hold the complement of the block, so the pin side
has few of them. "Most" is the largest count on one tree.

============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============
Bus            Trees  Synth Placement Port  Timing Hold  ECO Most Longest tree (um, repeaters)   Run
============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============
Shader return  290    1     32        258   27     1,275 0   13   520, 9 (``ret_ready``)         21, 73859eb
Return hop     779    779   11        0     63     9     3   15   659, 14 (``skid_data``)        21, 73859eb
Jobs, slice 0  263    253   109       0     392    41    5   14   471, 11 (``job_samples``)      21, 73859eb
Jobs, slice 1  263    253   49        0     177    5     91  9    371, 9 (``job_base``)          21, 73859eb
Jobs, slice 2  263    253   167       0     415    9     114 12   437, 12 (``job_samples``)      21, 73859eb
Halo to        263    260   326       0     565    66    24  10   347, 10 (halo ``job_samples``) 21, 73859eb
slice 3
Write-back 0,  322    1     151       0     382    0     0   4    128, 4 (``wb_data``)           21, 73859eb
slice side
Write-back 1,  322    1     0         0     110    0     0   2    87, 2 (``wb_data``)            21, 73859eb
slice side
Write-back 2,  322    1     7         0     304    0     0   3    109, 3 (``wb_strb``)           21, 73859eb
slice side
Write-back 3,  322    1     236       0     386    0     0   4    160, 4 (``wb_strb``)           21, 73859eb
slice side
Write-back 0,  294    7     446       317   200    1     2   9    293, 9 (``out_data_n``)        21, 73859eb
pin side
Write-back 1,  294    30    274       317   65     1     58  10   335, 9 (``out_data_n``)        21, 73859eb
pin side
Write-back 2,  294    30    280       317   28     7     42  9    331, 7 (``out_data_n``)        21, 73859eb
pin side
Write-back 3,  294    11    475       317   140    1     2   9    268, 6 (``out_data_n``)        21, 73859eb
pin side
Rate           40     37    2         0     5      0     0   6    127, 6 (``sram_busy``)         21, 73859eb
Register port  86     39    0         80    18     67    0   6    66, 4 (``ahb_hwdata``)         21, 73859eb
============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============

The pin side has 294 trees for its 322 pins, because a pixel's four strobe
pins share one register and the five low address bits share one tie cell.
Its largest groups are placement repair and the 317 port buffers of each
port. Hold buffers are few on every bus but the return bus and the
register port. This follows from the hold repair of run 19, which the
flow of revision 2 keeps (*Havenstone-VRS specification*, section 11.3):
the clock tree's stage repairs setup alone, the global route repairs hold
with an 11 ps margin, the extracted route with 10 ps, and the slices'
input pins are left to the repair on the extracted route. On the job
buses the hold and ECO columns hold 46, 96, 123 and 90 buffers, against
237, 307, 262 and 274 at release 1.0, and 234 of these 355 come from the
ECO. On the pin sides they hold 3, 59, 49 and 3, against 32, 130, 180 and
46. Counted by the worst hold path through each buffer, the finish report
``final_hold_buffers.rpt`` gives 137 hold buffers on the write-back pins
(1, 68, 56 and 12 at ports 0 to 3), against 335 at release 1.0, and 4,589
on the whole top. Release 1.0 had 14,230, counted by ``make
report-hold-buffers`` (*Run 19: the top's hold buffers by cause, return
pins*, section 1).

Hold buffers remain the largest group of the return bus, 1,275 against
1,065 at release 1.0, and of the register port, 67. The input budgets
count from the early clock of the register at the mean arrival, while the
register that takes an input is timed on its late clock, with no
reconvergence credit between the two (*Run 19: the top's hold buffers by
cause, return pins*, section 1). The finish report files 1,541 buffers
under the return group, of which 1,537 lie on paths that fail without
their buffers. Placement repair is a large group on slice 3's job bus and
on both sides of write-back 0 and 3, the longest buses, and the slice
side of the write-back buses carries mostly repeaters of timing repair,
for slew and length. The ECO added 234 repeaters to the job buses, 104 to
the pin sides and 3 to the return hop. Its hold repair and its setup
repair can both name a buffer ``hold``, so they were not told apart.

4.4 Feedthroughs
----------------

No top wire runs more than 0.5 um inside a slice, on any net and any layer
(``check-bus-plan`` and run 21's ``make check-bus-layout``, 21, 73859eb),
so no slice carries a feedthrough and none is planned. With no margin
(``check-bus-crossings``, 21, 73859eb) the check finds 18.0 um of M5
inside each slice, all of it stubs of nets that reach that slice's own
pins and none deeper than 0.032 um, as at release 1.0. No other wire of
the top enters a slice. The check with no margin fails, as its rule
requires, on these stubs alone.

4.5 Positions
-------------

The table gives where each bus's pins and stations stand, in um, from the
ends of its trees (``check-bus-plan``). Top pins are at their DEF
position, slice pins at the middle of their shape in the slice's LEF, and
a station at the origins of its registers. The return station is given
by the ends of the return bus's trees, the skid entries' input logic and
the port registers.

============== ============================ =============================== ================================ ============
Bus            Top pins                     Slice pins                      Stations                         Run
============== ============================ =============================== ================================ ============
Shader return  north edge, x 12.2 to 39.9   --                              return station, x 10.6 to        21, 73859eb
                                                                            292.6, y 168.5 to 252.7
Jobs, slice 0  --                           x 35.9 to 102.5, y 156.6        S1 job register, x 67.2 to       21, 73859eb
                                                                            337.6, y 156.3 to 172.8
Jobs, slice 1  --                           x 160.3 to 226.9, y 156.6       S1 job register, x 106.3 to      21, 73859eb
                                                                            324.2, y 153.1 to 188.5
Jobs, slice 2  --                           x 284.7 to 351.3, y 156.6       S1 job register, x 146.7 to      21, 73859eb
                                                                            341.4, y 158.2 to 176.0
Halo to        --                           x 409.1 to 475.7, y 156.6       halo job register, x 158.3 to    21, 73859eb
slice 3                                                                     441.8, y 155.2 to 175.5
Write-back 0   south edge, x 169.7 to 200.6 x 36.6 to 109.5, y 20.0         station 0, x 115.0 to 165.4,     21, 73859eb
                                                                            y 0.5 to 17.6
Write-back 1   south edge, x 212.0 to 242.8 x 161.1 to 233.9, y 20.0        station 1, x 180.0 to 232.8,     21, 73859eb
                                                                            y 0.5 to 17.0
Write-back 2   south edge, x 254.7 to 295.5 x 285.5 to 358.3, y 20.0        station 2, x 267.5 to 314.4,     21, 73859eb
                                                                            y 0.5 to 18.1
Write-back 3   south edge, x 296.7 to 337.7 x 409.9 to 482.7, y 20.0        station 3, x 329.1 to 384.9,     21, 73859eb
                                                                            y 0.5 to 17.6
Rate           --                           --                              reader x 435.5 to 465.6, launch  21, 73859eb
                                                                            unit x 425.7 to 463.2, y 165.2
                                                                            to 184.4
Register port  east edge, y 156.7 to 251.6  --                              register port, x 480.1 to 499.1, 21, 73859eb
                                                                            y 158.2 to 168.5
============== ============================ =============================== ================================ ============

The job pins of every slice span its north edge, and the write-back pins
its south edge. The write ports lie in the middle third of the die's south
edge, from ``wb0_`` in the west to ``wb3_`` in the east, so the stations
of slices 0 and 3 stand between their slice and their port. Station 0
stands from x = 115.0 um, about 22 um further east than at release 1.0,
and no longer reaches into the channel between slices 0 and 1 (y = 17.6
um at most, against 27.5 um). Station 3 stands from x = 329.1 um, west of
slice 3, so slice 3's write-back bus still runs west along the south band
to it.

The return pins and the skid buffer stand at the north-west corner. The
skid entries stand within 25 um of the pins, as the floorplan check of
run 21 requires, and the logic cells at the ends of the return bus's
trees reach east to x = 289.5 um. The tag's port register and
``ret_ready`` stand beside the slot look-up, from x = 210.2 to 292.6 um.
S1's job registers spread over the centre of the top band, and some stand
in the channels between slices, down to y = 153.1 um. The halo job
register spreads from x = 158.3 to 441.8 um. The rate bus stays within
about 40 by 20 um in the east of the top band, and the register port
within about 27 um of the east edge.

5 Flat slack
============

``make check-flat-timing`` times both levels flat, from the routed netlists
and extracted parasitics of the top and the slice, with the buses of
``scripts/buses.tcl``. Run 21 ran it on its own layout, and the figures
below are read from its reports (``checks/flat_timing/top_SS.rpt`` and
``top_FF.rpt`` of run 21's build). The table gives the worst setup slack
at SS and the worst hold slack at FF of the paths through each bus.
Slacks are in ps.

================== ========== ================================== ========= =============================== ============
Bus                Setup, SS  Path                               Hold, FF  Path                            Run
================== ========== ================================== ========= =============================== ============
Shader return      0.9        ``ret_data`` to skid buffer        26.2      ``ret_data`` to skid buffer     21, 73859eb
Return hop         16.9       ``port_slot`` to ``ret_ready``     14.2      skid entry to skid entry, scan  21, 73859eb
                                                                           input
Jobs, slice 0      174.5      ``job_base`` to port register      63.1      ``job_samples`` to port         21, 73859eb
                                                                           register
Jobs, slice 1      458.3      ``job_valid`` to ``stat_idle``     60.0      ``job_slot`` to port register   21, 73859eb
Jobs, slice 2      302.8      ``job_samples`` to port register   59.6      ``job_base`` to port register   21, 73859eb
Halo to slice 3    140.7      halo ``job_samples`` to port       56.0      halo ``job_column`` to port     21, 73859eb
                              register                                     register
Write-back 0,      173.7      ``wb_valid`` to skid entry         71.6      ``wb_strb`` to skid entry       21, 73859eb
slice side
Write-back 1,      198.8      ``wb_valid`` to port register      45.6      ``wb_strb`` to skid entry       21, 73859eb
slice side
Write-back 2,      190.4      ``wb_valid`` to port register      56.7      ``wb_data`` to skid entry       21, 73859eb
slice side
Write-back 3,      146.9      ``wb_valid`` to port register      86.7      ``wb_data`` to skid entry       21, 73859eb
slice side
Write-back 0,      47.6       ``wb0_ready`` to port register     34.2      port register to ``wb0_data``   21, 73859eb
pin side
Write-back 1,      28.3       ``wb1_ready`` to port register     25.1      port register to ``wb1_data``   21, 73859eb
pin side
Write-back 2,      47.0       ``wb2_ready`` to port register     25.4      port register to ``wb2_data``   21, 73859eb
pin side
Write-back 3,      41.7       ``wb3_ready`` to port register     34.2      port register to ``wb3_data``   21, 73859eb
pin side
Rate               145.9      ``rows_fetched`` to launch unit    43.3      ``result_rate`` to launch unit  21, 73859eb
Rate loop          304.7      ``rows_fetched`` to cache enable   77.2      ``rows_fetched`` to cache       21, 73859eb
                                                                           enable
Register port      683.8      ``ahb_haddr`` to ``ahb_hrdata``    15.3      ``ahb_hwdata`` to               21, 73859eb
                              register                                     ``cfg_rate_base``
================== ========== ================================== ========= =============================== ============

Every bus meets setup at SS and hold at FF, and the flat timing of the
whole design passes at both corners, with worst slacks of +0.9 ps for
setup at SS (on the shader return, ``ret_data[32]`` to the skid buffer)
and +8.5 ps for hold at FF (inside slice 3). The least setup slack of a
bus is the shader return's, from ``ret_data`` to the skid buffer, which
fell from 3.5 ps at release 1.0 to 0.9 ps, and the next is the return
hop's 16.9 ps, the loop from the tag's port register through the slot
look-up to ``ret_ready``. The input paths are timed with the port budget
of *Havenstone-VRS integration notes*, section 4, as their external
delay. The skid entries take the clock at 453.0 to 470.0 ps at SS,
against a mean of 487.4 ps over all registers (run 21's ``make
check-clock-skew``). The cause of the loss on ``ret_data`` against
release 1.0 was not traced.

On the pin sides of the write-back buses the least setup slack rose from
18.1 to 28.3 ps, and every port lost hold slack, to 25.1 to 34.2 ps
against 30.1 to 49.7 ps. The register port's hold slack fell from 33.8 to
15.3 ps. Both carry far fewer hold buffers than at release 1.0, which
fits the hold repair of run 19 with its measured margins (section 4.3).
The rate bus lost 146 ps of setup slack (145.9 against 292.3 ps), and
the cause was not traced. The register port is timed on ``hclk`` with
its own port budget. The flat timing report names only the
two ends of each path, so the split of its delay between logic and wire
was not measured. The flat timing of this layout leaves 277 drivers
without parasitics, against 81 at release 1.0, and which drivers they are
was not listed.

The same run also times setup at FF and hold at SS. Every bus meets setup
at FF by 186.5 ps or more and hold at SS by 39.8 ps or more.

6 Latency
=========

6.1 Plan
--------

The latency of a block counts from the acceptance of the last beat that it
depends on to the edge at which its write port takes it, and an edge
sample's from the later of its two beats to the edge at which slice 3's
input register takes the job (*Havenstone-VRS specification*, section 10).
With no work queued, each path adds the cycles of the buses of section 3,
the slice's three registers after its port register (the job register, the
tap register and the ``wb_`` register, *Havenstone-VRS specification*,
section 7.4) and, for a block, the cycle in which the write port shows it.
In revision 2 every slice 3 job passes the halo buffer's job register.
The table sets these sums beside the totals of the specification's
section 10, from its stage table and, for an edge sample, from its
section 10.1.

================================ ========================================= ======== ============= ============
Path                             Buses and stages                          Bus plan Specification Run
================================ ========================================= ======== ============= ============
Return to write, ports 0 to 2    return 2, jobs 1, slice 3, write-back 1,  8        8             sim, 73859eb
                                 pins 1
Return to write, port 3          return 2, S1 to halo buffer 1, halo to    9        9             sim, 73859eb
                                 slice 3 1, slice 3, write-back 1, pins 1
Edge sample                      return 2, S1 to halo buffer 1, halo to    4        4             sim, 73859eb
                                 slice 3 1
================================ ========================================= ======== ============= ============

6.2 Measured
------------

``make check-latency`` runs the twelve runs of the testbench with the bus
probe and the probe of slice 3's job port, and reports the smallest and
largest latency of each write port and of the edge samples. A block or
an edge sample counts without back-pressure when its last beat (for a
sample, the later of its two beats) was accepted at or after the end of
the back-pressure before it, as *Havenstone-VRS specification*, section
10, defines that end, and every ``wbN_ready`` stayed high until the block
was transferred or slice 3 took the job. The others are counted
apart and not judged. The probe on the write ports counts from the last
beat as the block checker does, and the check fails when its largest
latency in a run differs from the testbench's ``return_to_write_cycles``
figure, or when the edge samples of its trace differ from the monitor's
figures. It judges 18 cycles to a write port and 8 for an edge sample.
``make check-latency-bad`` holds slice 3's jobs five cycles longer in a
copy of the RTL and must see both write port 3 and the edge samples fail
on the ``slots32`` run, which passes on the unchanged RTL.

The table gives the latencies in cycles over the twelve runs, from run
21's ``make check-latency`` at 73859eb. The same check at afa6418, with
the corrected bus probe, gives every figure of the table again.

============= ====== ========= ======== ======== ======= ========= =============== ============
Path          Plan   Clear     Smallest Largest  Limit   Waited    Waited,         Run
                                                                   smallest to
                                                                   largest
============= ====== ========= ======== ======== ======= ========= =============== ============
Write port 0  8      107,955   8        16       18      3,653     8 to 152        sim, 73859eb
Write port 1  8      107,915   8        16       18      3,485     8 to 143        sim, 73859eb
Write port 2  8      107,515   8        16       18      3,485     8 to 136        sim, 73859eb
Write port 3  9      107,489   9        17       18      3,325     9 to 135        sim, 73859eb
Edge sample   4      76,939    4        7        8       1,653     4 to 53         sim, 73859eb
============= ====== ========= ======== ======== ======= ========= =============== ============

The smallest latencies agree with the plan: 8 cycles at ports 0 to 2, 9
at port 3 and 4 for an edge sample. Every write port meets 18 cycles with
one cycle to spare, and every edge sample meets 8 cycles, the largest
being 7, so ``make check-latency`` passes. At release 1.0 port 3 reached
18 cycles and the edge samples 13, and the check failed on them
(sim, 53676b9). Run 21's ``make check-edge-latency`` counts the same
76,939 samples with the same largest latency, and all twelve of its runs
pass. The table below gives the largest latency of each run.

============= ============= ============ ============ ============ ============
Run           Ports 0 to 2  Port 3       Edge         Edge samples Run
============= ============= ============ ============ ============ ============
workload      16            17           7            2,330        sim, 73859eb
random        15            16           7            2,792        sim, 73859eb
edges         15            16           7            3,797        sim, 73859eb
wide          16            17           7            6,252        sim, 73859eb
right_first   15            16           7            6,258        sim, 73859eb
slots32       15            16           6            38,512       sim, 73859eb
narrow        15            16           7            403          sim, 73859eb
tall          16            17           7            12,906       sim, 73859eb
rate_1x4      12            13           7            672          sim, 73859eb
resets        16            17           7            1,390        sim, 73859eb
registers     14            15           waited only  0            sim, 73859eb
errors        15            16           7            1,627        sim, 73859eb
============= ============= ============ ============ ============ ============

The ``random`` run holds its write ports not ready at times, and 1,204
of its edge samples and 2,749 to 3,077 blocks per port were measured under
back-pressure, up to 34 cycles for an edge sample and 152 for a block.
The ``registers`` run measures edge samples only under back-pressure
(449 samples, up to 53 cycles).

7 Not measured
==============

The following items were not measured, or were measured only in part.

- The sign-off command was not run for this document. It judged the same
  layout in run 22 (72aef4b, release bars, both levels passed), whose
  record gives its figures; they are not repeated here. No crosstalk or
  noise analysis of the buses was made.
- ``make bus-figures`` was not run. The layout figures come from the
  commands of ``check-bus-plan`` and ``check-bus-crossings`` run by hand
  on run 21's build, and from run 21's own flat timing, clock skew and
  latency checks (section 4.1).
- The cycle counts and latencies come from RTL simulation. The probes were
  not run on the routed netlists.
- On the return bus only the fewest cycles are judged, because the probe
  cannot tell a wait for the slices' backlog from a slow bus at the ports.
- The causes of four moves against release 1.0 were not traced: the
  lengths of the job buses, the loss of setup slack on ``ret_data`` (3.5
  to 0.9 ps) and on the rate bus (292.3 to 145.9 ps), and the rise of
  drivers without parasitics in flat timing from 81 to 277.
- The shader return keeps +0.9 ps of flat setup slack at SS, the least of
  the design. The sign-off command, with its own parasitics, gives
  +14.7 ps on the same path in run 22. Of the 13.8 ps between the two,
  9.6 ps is the register at the clock's mean arrival from which the
  ``ret_`` budget counts, which the two timers choose differently, and
  the rest the two extractions (*Run 22: release 2.0, sign-off with the
  release bars, both levels*, section 6).
- The rate bus's lookup enable is not in the layout report. Its timing is
  in the ``rate_loop`` row.
- Station positions are the spans of the register and logic cells at the
  ends of each bus's trees. The station's registers behind that logic are
  not listed apart.
- The split of each bus's worst path delay between logic and wire was not
  measured.
- The register port's planned layers are not set, so its layers are
  reported but not compared with a plan.
