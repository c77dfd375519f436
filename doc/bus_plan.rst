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

The figures of this document come from the own checks run at commit
a453ebc (``make own-checks check-bus-layout check-bus-cycles
check-edge-latency check-floorplan``), each named where it is used. The
layout that they read is the top routed by ``make final-top`` at the same
commit. It has a die of 507.5 x 253.8 um (``make check-bus-layout``), wider
and taller than the layout of 7299513 that this plan described before. The
floorplan sizes the die from the slice's abstract, and the slice now
measures 114.2 x 136.6 um, with 10.2 um channels between slices (``make
check-floorplan``). The router's violation count for this layout is not
in the reports of these checks.

2 Buses
=======

The table below gives each bus as the RTL of a453ebc builds it. Widths
count bits in both directions, the handshakes included. A write-back bus
has two sides, and its one cycle is counted on the slice side, because the
station's port register drives the pins. The return pins' span is from
``make check-floorplan``.

============= ====== ====================== ======================== =================== ====== ================
Bus           Width  From                   To                       Stations            Cycles Planned layers
============= ====== ====================== ======================== =================== ====== ================
Shader return 290    ``ret_`` pins, north   S1 (``vrs_return``)      port register and   2      M4, M6 with
                     edge, x 139.2 to                                skid buffer, S1                M5, M7
                     167.0 um                                        job register
Jobs, slice k 263    S1 job register        slice k input register   slice input         1      M5, M7 down
(k = 0 to 2)         (``job_``)             (``beat_``, ``desc_``)   register
Jobs, slice 3 263    halo buffer job        slice 3 input register   slice input         1      M5, M7 down
                     register               (``beat_``, ``desc_``)   register
Write-back k  322    slice k ``wb_``        write-back station k     port register       1      M5, M7 (1, 2);
slice side           register                                                                   M4, M6 (0, 3)
Write-back k  322    write-back station k   ``wbN_`` pins, south     (the port register  --     as above
pin side                                    edge                     drives the pins)
Rate          40     rate reader, east      launch unit, west        result register     2      M4, M6
============= ====== ====================== ======================== =================== ====== ================

The job buses carry 261 bits into the slice (the job fields, the frame
mode and pitch, and the slice's reset) and ``stat_done`` and ``stat_idle``
out of it. ``desc_band_only``, ``desc_column_skip``, ``desc_own_split``
and ``desc_row_pair`` are tied low at slices 0 to 2. Each job bus holds one
right-sample field, ``halo_right``. At slices 0 to 2 it carries the next
slice's first sample from S1, and only slice 3's comes from the halo
buffer.

The write-back station keeps the block address without its five low bits,
which are tied low at the pins, and one strobe per pixel, which drives that
pixel's four ``wbN_strb`` pins. Its port register and skid entry hold the
complement of the block, so that the flop's inverted output drives the
pins without an inverter.

Slice 3's rows come from the halo buffer's job register instead of S1's.
*Havenstone-VRS specification*, section 10, gives three paths to that
register. The first row of a beat that enters an empty skid buffer can be
formed from the slot look-up, and then skips S1. Another direct row is loaded by
S1 itself while the halo queue is empty and nothing is on its way to it.
Replayed rows, and direct rows that find work in the queue, are registered
by S1 for the halo buffer and pass its queue. This last hop is counted with
the cycles below as the halo hop. None of these hops leaves the top band,
and none is a bus of the layout report.

The rate bus is of fixed latency. The launch unit takes the rate exactly two
cycles after the lookup, one for the cache read and one for the result
register, so the plan's one station is the result register and a register
added on this bus would have to move the launch unit's stage 3 as well. The
lookup enable is combinational from the row count. A row count that changes
at the reader therefore crosses to the launch unit and comes back to the
cache's enable in the same cycle. The flat timing reports this loop as the
``rate_loop`` bus.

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
registers counts 1.

A transfer is counted without back-pressure when it met no stall. For the
return bus that means no earlier beat was still in S1 and every ``wbN_ready``
was high over the 16 cycles before it. For a write-back bus it means that
the slice's ``wb_ready`` stayed high while the block was shown, and that
``wbN_ready`` was high from 4 cycles before the block was shown until the
station showed it. The check fails when a bus takes more cycles than
planned, or when a transfer is out of order or unmatched. S1 and the halo
buffer can hold a transfer behind the slices' backlog, which the probe
does not see at the ports, so on the return bus and on the halo hop only
the fewest cycles are judged and the rest is reported. ``make
check-bus-cycles-bad`` runs two copies of the RTL with a register added,
one on slice 1's write-back bus and one between the ``ret_`` port and S1.
It must see the first fail at 2 cycles and the second at 3, each on its own
bus, while the unchanged RTL passes on the same short run.

3.2 Results
-----------

The table gives the cycles that ``make check-bus-cycles`` measured over the
twelve runs at commit a453ebc. "Clear" counts the transfers without
back-pressure, and "Waited" the others. Every row passes.

=================== ====== ========= ======= ======= ========= ===============
Bus                 Plan   Clear     Min     Max     Waited    Max, waited
=================== ====== ========= ======= ======= ========= ===============
Shader return       2      3,744     2       3       43,349    53
Jobs, slice 0       1      42,852    1       1       0         --
Jobs, slice 1       1      42,851    1       1       0         --
Jobs, slice 2       1      42,851    1       1       0         --
Jobs, slice 3       1      41,770    1       1       0         --
S1 to halo buffer   1      4,011     1       42      0         --
Write-back 0        1      36,560    1       1       3,109     52
Write-back 1        1      36,496    1       1       2,964     64
Write-back 2        1      36,110    1       1       2,950     45
Write-back 3        1      36,001    1       1       2,827     45
Rate lookup         2      5,284     2       2       0         --
Rate row count      2      650       2       2       0         --
=================== ====== ========= ======= ======= ========= ===============

The return bus takes 2 cycles for 3,718 of its 3,744 clear beats, and the
other 26 wait in S1 for one cycle more. The RTL of S1 holds two causes,
which the probe cannot tell apart. A second half of a W = 1 row whose first
half is no longer in the pair register reads it back from the halo SRAM,
one cycle later, and a row that would push a slice's backlog past its
limit waits until the backlog drains.

The halo hop counts only the rows that S1 registers for the halo buffer.
A row that is loaded straight into the halo job register, from the slot
look-up or from S1, does not take this hop, which is why the hop counts
4,011 rows against 41,770 jobs on slice 3's bus. Of the 4,011, 3,130 take
1 cycle and 558 take 2, and the rest are held in the halo buffer's queue
for up to 42 cycles, where replays go ahead of them. The rate row count is
counted from the edge that takes a burst's last beat to the edge that loads
the count, over the two cache writes of that beat.

4 Layout
========

4.1 Method
----------

``make check-bus-layout`` reads the routed DEF of the top and joins each
net to the nets behind the buffers and inverters that it drives, into one
tree from a station's output to the loads of the next. A tree belongs to a
bus when it starts at the bus's pins or registers or ends at the slice's
pins of that bus. The rate bus is found from the registers at its two ends
(the result, row count and busy registers of the reader, the walk, strip
and row count registers of the launch unit), so its 40 trees leave out the
lookup enable, which starts at a logic cell. Each tree's length includes
its local branches at both stations.

The check also follows every wire of the top, on every net, and fails on
any segment that runs more than 0.5 um inside a slice's outline. The
slices' pins lie within 0.1 um of the edge. ``make check-bus-layout-bad``
runs it on a small top with a wire across its block, which must fail on the
crossing, and on the same DEF cut short, which must fail as unreadable.

4.2 Layers
----------

The table gives the wire length of each bus per layer in um, from ``make
check-bus-layout`` at commit a453ebc on the top of ``make final-top`` at the
same commit. The total is the sum of the rounded layer lengths.

============== ====== ====== ====== ====== ====== ====== ======= ==========
Bus            M2     M3     M4     M5     M6     M7     Total   M4 to M7
============== ====== ====== ====== ====== ====== ====== ======= ==========
Shader return  470    2,686  1,364  8,294  2,477  8,496  23,787  87%
Jobs, slice 0  8,207  1,797  8,172  1,353  3,831  231    23,591  58%
Jobs, slice 1  1,889  1,939  1,884  1,747  920    764    9,143   58%
Jobs, slice 2  6,265  3,931  7,969  3,960  5,218  1,188  28,531  64%
Jobs, slice 3  11,218 3,860  15,791 5,008  13,543 2,196  51,616  71%
Write-back 0,  4,734  814    7,273  2,299  3,211  238    18,569  70%
slice side
Write-back 1,  558    989    1,591  2,009  491    210    5,848   74%
slice side
Write-back 2,  1,653  1,255  4,163  2,348  1,712  290    11,421  75%
slice side
Write-back 3,  8,395  1,369  11,106 2,141  6,056  287    29,354  67%
slice side
Write-back 0,  6,073  2,863  9,133  2,380  5,156  432    26,037  66%
pin side
Write-back 1,  3,257  3,004  4,965  2,371  2,646  347    16,590  62%
pin side
Write-back 2,  2,123  2,694  3,015  2,184  1,703  269    11,988  60%
pin side
Write-back 3,  3,308  3,155  5,648  2,511  3,810  667    19,099  66%
pin side
Rate           180    210    330    27     37     13     797     51%
============== ====== ====== ====== ====== ====== ====== ======= ==========

Only the shader return follows the plan, with 71% of its wire on M5 and
M7. The job buses of slices 0, 2 and 3 run mainly east-west, with 68% to
86% of their wire on M2, M4 and M6, and slice 1's job bus, the shortest,
is split about evenly between the two directions. On the slice side of the
write-back buses, slice 1's bus has M5 as its longest layer, as planned,
while slice 2's has M4. The pin side of every write-back bus has M4 as its
longest layer. No bus keeps off M2 and M3, because the trees count the
wiring at their stations too.

The write ports lie in the middle third of the south edge, from x = 169.2
to 338.3 um, with one quarter of it for each port from ``wb0_`` in the
west to ``wb3_`` in the east (``make check-floorplan``). The positions of
the write-back stations and of the slices' ``wb_`` pins were not measured
at this commit. The longest slice-side trees are 272 um at slice 0 and
191 um at slice 3, against 57 and 121 um at slices 1 and 2.

The rate bus does not cross the band. It has 797 um of wire in all, and
its longest tree is 133 um. The positions of its registers were not
measured at this commit. The run from the launch unit's registers to the
``launch_`` pins on the west edge lies inside the launch unit and is not a
bus of this document.

4.3 Repeaters
-------------

The table gives the buffers and inverters on each bus, by the step that
inserted them, from the same run. The inverters of synthesis on the job
and rate buses are mostly the one behind each station register, because
the kit's scan flop has an inverted output only. The write-back stations
hold the complement of the block, so the pin side has few of them. "Most"
is the largest count on one tree.

============== ====== ===== ====== ===== ========= ==== =====================================
Bus            Trees  Hold  Repair Port  Synthesis Most Longest tree (um, repeaters)
============== ====== ===== ====== ===== ========= ==== =====================================
Shader return  290    718   204    209   8         8    299, 6 (``ret_ready``)
Jobs, slice 0  263    159   487    0     257       10   434, 10 (``job_row``)
Jobs, slice 1  263    227   152    0     257       11   329, 9 (``job_column``)
Jobs, slice 2  263    225   605    0     257       9    323, 9 (``job_right``)
Jobs, slice 3  263    230   1,120  0     262       12   428, 12 (halo ``job_samples``)
Write-back 0,  322    0     451    0     1         7    272, 7 (``in_ready``)
slice side
Write-back 1,  322    1     99     0     1         2    57, 2 (``wb_data``)
slice side
Write-back 2,  322    1     290    0     1         3    121, 2 (``wb_strb``)
slice side
Write-back 3,  322    1     647    0     1         4    191, 4 (``wb_strb``)
slice side
Write-back 0,  294    553   930    317   6         12   414, 12 (``out_data_n``)
pin side
Write-back 1,  294    1,413 431    317   30        17   306, 13 (``out_data_n``)
pin side
Write-back 2,  294    1,362 294    317   27        14   279, 11 (``out_data_n``)
pin side
Write-back 3,  294    782   618    317   30        13   156, 5 (``out_data_n``)
pin side
Rate           40     25    17     0     37        7    133, 7 (``sram_busy``)
============== ====== ===== ====== ===== ========= ==== =====================================

The pin side has 294 trees for its 322 pins, because a pixel's four strobe
pins share one register and the five low address bits share one tie cell.
It carries far more hold buffers than on the layout of 7299513, from 553 on
write-back 0 to 1,413 on write-back 1, and they are now its largest group
at write-back 1, 2 and 3. On the layout of run 15 (669df67) the pin side
holds 665 to 1,678 of them per bus, and nearly all are not needed by the
output budgets. The hold repair before the detailed route timed the port
registers, which hang on the south band's clock tree, against a budget
reference on the band's tree that was chosen before the clock had wires,
and with a clock estimate that put the two trees about 45 ps further apart
at FF than the extracted route does (*Run 16: hold buffers on the top's
port buses*, section 1). From commit 41e63fc these outputs are repaired on
the extracted route, and the layout of that commit has 26, 249, 457 and 61
hold buffers on the pin sides of write-back 0 to 3. Hold buffers are also
the largest group on the return bus. The input budget's minimum of 0.0 ns
needs them, because the timer gives no reconvergence credit between the
budgets' reference register and the return registers, and a minimum input
delay of about 0.051 ns would remove them. The slice side of the write-back
buses has almost only repeaters of the design repair, for slew and length.

4.4 Feedthroughs
----------------

No top wire runs more than 0.5 um inside a slice, on any net and any layer
(``make check-bus-layout`` at a453ebc), so no slice carries a feedthrough
and none is planned. The same check with no margin, which gives the length
of the M5 stubs to the slices' pins, was not run at this commit.

5 Flat slack
============

``make check-flat-timing`` times both levels flat, from the routed netlists
and extracted parasitics of the top and the slice, with the buses of
``scripts/buses.tcl``. The table gives the worst setup slack at SS and the
worst hold slack at FF of the paths through each bus, at commit a453ebc on
the layout of the same commit. Slacks are in ps.

================== ========== ================================== ========= ===============================
Bus                Setup, SS  Path                               Hold, FF  Path
================== ========== ================================== ========= ===============================
Shader return      -6.2       ``ret_tag`` to ``ret_ready``       16.3      ``ret_data`` to skid buffer
Jobs, slice 0      196.3      ``job_valid`` to ``stat_idle``     52.7      ``slice_pitch`` to
                                                                           ``frame_pitch``
Jobs, slice 1      270.6      ``stat_done`` to ``done_pulse``    52.9      ``job_up_rate`` to port register
Jobs, slice 2      224.4      ``job_samples`` to port register   38.7      ``slice_pitch`` to
                                                                           ``frame_pitch``
Jobs, slice 3      175.9      halo ``job_samples`` to port       48.0      ``slice_pitch`` to
                              register                                     ``frame_pitch``
Write-back 0,      181.9      ``wb_valid`` to skid entry         59.6      ``wb_addr`` to skid entry
slice side
Write-back 1,      257.7      ``wb_valid`` to skid entry         37.5      ``wb_strb`` to skid entry
slice side
Write-back 2,      145.5      ``wb_valid`` to skid entry         55.5      ``wb_data`` to skid entry
slice side
Write-back 3,      227.9      ``wb_valid`` to skid entry         86.4      ``wb_data`` to skid entry
slice side
Write-back 0,      77.6       port register to ``wb0_data``      25.5      ``wb0_ready`` to skid entry
pin side
Write-back 1,      7.2        port register to ``wb1_strb``      21.6      ``wb1_ready`` to port register
pin side
Write-back 2,      60.2       ``wb2_ready`` to port register     36.1      ``wb2_ready`` to skid entry
pin side
Write-back 3,      83.9       port register to ``wb3_strb``      32.9      ``wb3_ready`` to port register
pin side
Rate               240.8      ``rows_fetched`` to ``strip``      31.6      ``walk_x`` to ``lookup_select``
Rate loop          364.9      ``rows_fetched`` to cache enable   66.0      ``rows_fetched`` to cache enable
================== ========== ================================== ========= ===============================

Only the shader return fails, by 6.2 ps at SS, on ``ret_tag`` to the
``ret_ready`` register, and the flat timing of the whole design fails at
SS on the same path. At FF the whole design passes. The failing path now
starts at ``ret_tag`` rather than ``ret_valid``. The RTL of this commit
checks ``ret_ready``'s limit ahead of ``ret_valid``, which only selects.
The layout delays the clock of the ``ret_ready`` register on
purpose, to give the paths into it more time. The clock skew check of the
same commit shows that clock pin as the latest of the top, at 574.6 ps at
SS against 495.1 ps for the earliest. The flat timing report names only
the two ends of the path, so the split of its delay between logic and wire
was not measured.

The pin side of the write-back buses has the least setup slack of the
rest, 7.2 ps from slice 1's port register to ``wb1_strb``. The output paths
are timed with the port budget of *Havenstone-VRS integration notes*,
section 3, as their external delay, and so is ``wb2_ready``. At wb0, wb1
and wb3 the worst pin-side setup path now leaves the port register for the
pins instead of coming from ``wbN_ready``. The top's own timing report of
the same layout (``final_slack.rpt`` of ``make final-top`` at a453ebc),
which uses the slice's timing view, gives the path to ``wb1_strb[8]`` as
its one failing endpoint, at -6.7 ps. The flat timing at this layout leaves
86 drivers without parasitics.

The same run also times setup at FF and hold at SS. Every bus meets setup
at FF by 171.0 ps or more and hold at SS by 24.7 ps or more.

The sign-off command was not run on the layout of a453ebc for this
document, so no sign-off slack, hold or electrical figure is given for it.
The pending list of the sign-off configuration holds no row for the top's
setup at this commit.

6 Not measured
==============

The following items were not measured, or were measured only in part.

- The return bus's setup slack is not met, by 6.2 ps at SS. The split of
  the path's delay between logic and wire was not measured.
- The sign-off command was not run on this layout, and no crosstalk or
  noise analysis was made.
- The cycle counts come from RTL simulation. The bus probe was not run on
  the routed netlists.
- On the return bus and the halo hop only the fewest cycles are judged,
  because the probe cannot tell a wait for the slices' backlog from a slow
  bus at the ports.
- Slice 3's rows that are loaded straight into the halo job register take
  no hop that the probe counts before slice 3's job bus.
- The rate bus's lookup enable is not in the layout report. Its timing is
  in the ``rate_loop`` row.
- The positions of the write-back stations, of the slices' ``wb_`` pins
  and of the rate bus's registers, and the crossing check with no margin,
  were not measured at this commit.
- The router's violation count for this layout is not in the reports of
  these checks.
