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

The layout figures of this document were measured on the release layout
of commit 53676b9 (run 18), built in an empty build folder by ``make
signoff`` before its sign-off runs. Its die is 507.5 x 253.8 um, and each
slice measures 114.2 x 136.6 um, with 10.2 um channels between slices. The
cycle figures of section 3 come from RTL simulation of revision 2 at
commit 73859eb, whose RTL is that frozen at 764473a. The latency figures
of section 6 come from RTL simulation of release 1.0 at 53676b9, whose RTL
is the RTL frozen at 67a9226. In every table the last column names the
source of a row: "18, 53676b9" is the release layout, "sim, 53676b9" the
twelve runs of the testbench on the RTL of 53676b9, and "sim, 73859eb"
the same runs on the RTL of revision 2.

Every figure is made again on a new layout by one command, ``make
bus-figures``. It runs ``make check-bus-plan``, ``check-bus-crossings``,
``check-bus-cycles``, ``check-latency``, ``check-edge-latency`` and
``check-flat-timing`` on the layout in ``build/``, writes each log to
``build/checks/``, and fails only when one of them ends without a verdict.

2 Buses
=======

The table below gives each bus as the RTL of 53676b9 builds it. Widths
count bits in both directions, the handshakes included. A write-back bus
has two sides, and its one cycle is counted on the slice side, because the
station's port register drives the pins. The register port counts cycles
of ``hclk`` and the other buses cycles of ``clk``.

============= ====== ====================== ======================== =================== ====== ================ ============
Bus           Width  From                   To                       Stations            Cycles Planned layers   Run
============= ====== ====================== ======================== =================== ====== ================ ============
Shader return 290    ``ret_`` pins, north   S1 (``vrs_return``)      port register and   2      M4, M6 with      sim, 53676b9
                     edge                                            skid buffer, S1                M5, M7
                                                                     job register
Jobs, slice k 263    S1 job register        slice k input register   slice input         1      M5, M7 down      sim, 53676b9
(k = 0 to 2)         (``job_``)             (``beat_``, ``desc_``)   register
Halo to       263    halo buffer job        slice 3 input register   slice input         1      M5, M7 down      sim, 53676b9
slice 3              register               (``beat_``, ``desc_``)   register
Write-back k  322    slice k ``wb_``        write-back station k     port register       1      M5, M7 (1, 2);   sim, 53676b9
slice side           register                                                                   M4, M6 (0, 3)
Write-back k  322    write-back station k   ``wbN_`` pins, south     (the port register  --     as above         sim, 53676b9
pin side                                    edge                     drives the pins)
Rate          40     rate reader, east      launch unit, west        result register     2      M4, M6           sim, 53676b9
Register port 86     ``ahb_`` pins, east    register port            address phase and   1      none planned     sim, 53676b9
                     edge                   (``vrs_regs``)           read data registers (hclk)
============= ====== ====================== ======================== =================== ====== ================ ============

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
In revision 2, S1 registers slice 3's job in the same cycle as those of
slices 0 to 2, and the halo buffer's job register takes it in the next
cycle with the right sample read from the halo column (*Havenstone-VRS
specification*, sections 3.2 and 6.3). This hop is counted with the
cycles of section 3 as the halo hop. It does not leave the top band, and
it is no bus of the layout report. In release 1.0 the halo buffer also
queued held rows and replayed them, and only the rows that passed its
queue took this hop.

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
toggle handshake, and an unmapped offset takes the two-cycle error
response.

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

The figures below are those of revision 2. ``make check-bus-cycles`` was
run at commit 73859eb, whose RTL is that frozen at 764473a, with the
simulator on two threads and one run at a time, and every run and every
row passes. ``make check-bus-cycles-bad`` on the same commit fails both
bad copies as it must (return bus at 3 cycles, write-back 1 at 2), and the
unchanged RTL passes its short run. The table gives the cycles over the
twelve runs. "Clear" counts the transfers without back-pressure, and
"Waited" the others.

=================== ====== ========= ======= ======= ========= =============== ============
Bus                 Plan   Clear     Min     Max     Waited    Max, waited     Run
=================== ====== ========= ======= ======= ========= =============== ============
Shader return       2      10,000    2       541     97,383    9,495           sim, 73859eb
Jobs, slice 0       1      106,481   1       1       0         --              sim, 73859eb
Jobs, slice 1       1      106,481   1       1       0         --              sim, 73859eb
Jobs, slice 2       1      106,481   1       1       0         --              sim, 73859eb
Halo to slice 3     1      106,680   1       1       0         --              sim, 73859eb
S1 to halo buffer   1      106,682   1       1       0         --              sim, 73859eb
Write-back 0        1      108,513   1       1       3,095     85              sim, 73859eb
Write-back 1        1      108,432   1       1       2,968     85              sim, 73859eb
Write-back 2        1      108,075   1       1       2,925     84              sim, 73859eb
Write-back 3        1      107,999   1       1       2,815     83              sim, 73859eb
Rate lookup         2      14,277    2       2       0         --              sim, 73859eb
Rate row count      2      810       2       2       0         --              sim, 73859eb
Register port       1      570       1       1       3,730     8               sim, 73859eb
=================== ====== ========= ======= ======= ========= =============== ============

Every job bus and the halo hop take exactly one cycle. Slice 3's job now
leaves S1 with those of slices 0 to 2 and reaches the halo buffer's job
register in the next cycle, so the halo hop counts every slice 3 job,
106,682 against 106,680 taken by slice 3. The 2 rows apart are in the
``resets`` run, which resets the core in mid-frame. No row is held or
replayed, and no transfer on the hop waits.

The return bus takes 2 cycles for 9,997 of its 10,000 clear beats. The
other three, at 123, 491 and 541 cycles in the ``registers``,
``workload`` and ``rate_1x4`` runs, and the waited beats of up to 9,495
cycles, are faults of the probe and not waits in S1. The probe matches a
beat with the first job of its slot and coarse row, but a nearest W = 4,
H = 1 beat leaves S1 as one row-pair job for its odd row
(*Havenstone-VRS specification*, section 5.3), which the probe never
matches. The beat then stays in the probe's queue, every later beat until
the next reset counts as waited, and a later tile on the same slot matches
the stale beat at its own even row. The probe also gives the first half of a W = 1
row to slice 0 alone and the second half to slices 1 and 2, the split of
release 1.0, where revision 2 sends the first half to slices 0 and 1. A
copy of the probe that matches the odd row of a W = 4 beat and uses the
split of revision 2, run once on the same commit and not committed, counts
13,418 clear beats, all at 2 cycles, and at most 49 cycles for the waited
ones, with every other row as above. Because only the fewest cycles are
judged on the return bus, the check passes with either probe. Release 1.0
had 9,605 clear beats, 6 of them at 3 cycles, and 3,644 rows on the halo
hop, of which 60 waited in the halo buffer's queue for up to 46 cycles
(sim, 53676b9).

The rate row count is counted from the edge that takes a burst's last beat
to the edge that loads the count, over the two cache writes of that beat.
Every one of the 570 clear transfers of the register port takes one
``hclk`` cycle. The waited transfers are mostly STATUS polls, which cross
to the core, and take up to 8 cycles.

4 Layout
========

The figures of this section are those of release 1.0 on the layout of run
18 until the layout of revision 2 is measured after its sign-off run.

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
from its ``ahb_`` pins. Each tree's length includes its local branches at
both stations. The same target reads the router's DRC reports of the
detailed route and of the ECO's route, and fails on any violation in them
and on a report that it cannot read. ``make check-bus-layout`` gives the
same layers and crossings without the repeater steps, the register port
and the positions.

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

The router reports no violation on this layout, either after the detailed
route or after the ECO's route of the nets that it changed (``make
check-bus-plan``, 18, 53676b9).

4.2 Layers
----------

The table gives the wire length of each bus per layer in um, from ``make
check-bus-plan``. The total is the sum of the rounded layer lengths.

============== ====== ====== ====== ====== ====== ====== ======= ========== ============
Bus            M2     M3     M4     M5     M6     M7     Total   M4 to M7   Run
============== ====== ====== ====== ====== ====== ====== ======= ========== ============
Shader return  1,126  6,368  1,954  9,805  1,166  2,692  23,111  68%        18, 53676b9
Jobs, slice 0  6,741  2,080  8,855  1,334  5,773  231    25,014  65%        18, 53676b9
Jobs, slice 1  1,592  2,220  1,478  1,744  934    217    8,185   53%        18, 53676b9
Jobs, slice 2  4,822  3,559  7,793  4,618  7,407  1,060  29,259  71%        18, 53676b9
Halo to        11,129 3,238  15,283 4,740  13,043 1,120  48,553  70%        18, 53676b9
slice 3
Write-back 0,  4,025  738    6,523  2,289  3,195  95     16,865  72%        18, 53676b9
slice side
Write-back 1,  415    861    1,561  1,957  288    219    5,301   76%        18, 53676b9
slice side
Write-back 2,  2,247  1,270  5,359  2,663  2,482  207    14,228  75%        18, 53676b9
slice side
Write-back 3,  8,783  1,485  11,629 2,410  6,208  83     30,598  66%        18, 53676b9
slice side
Write-back 0,  5,619  2,420  9,289  2,319  5,951  374    25,972  69%        18, 53676b9
pin side
Write-back 1,  1,984  2,054  3,919  1,664  2,509  210    12,340  67%        18, 53676b9
pin side
Write-back 2,  1,048  1,922  1,643  1,686  841    128    7,268   59%        18, 53676b9
pin side
Write-back 3,  2,360  2,477  4,826  2,023  3,126  342    15,154  68%        18, 53676b9
pin side
Rate           221    225    298    13     29     0      786     43%        18, 53676b9
Register port  388    261    974    60     292    0      1,975   67%        18, 53676b9
============== ====== ====== ====== ====== ====== ====== ======= ========== ============

Only the shader return comes near the plan. It keeps 68% of its wire on
M4 to M7, with M5 its longest layer, but 28% of it runs on M3. The job
buses of slices 0, 2 and 3 run mainly east-west, with 68% to 85% of their
wire on M2, M4 and M6, and slice 1's job bus, the shortest, is split about
evenly between the two directions. On the slice side of the write-back
buses, slice 1's bus has M5 as its longest layer, as planned, while slice
2's has M4. The pin sides of write-back 0, 1 and 3 have M4 as their
longest layer, and that of write-back 2, the shortest, has M3. No
bus keeps off M2 and M3, because the trees count the wiring at their
stations too. The register port, for which no layers are planned, is
short and runs mostly on M4 along the east edge.

4.3 Repeaters
-------------

The table gives the buffers and inverters on each bus by the step that
inserted them, from the same run. The router names a hold buffer ``hold``,
a port buffer ``input`` or ``output`` and a repair buffer by its cause
(``load_slew``, ``rebuffer``, ``max_length``, ``wire``, ``remap``), and
keeps the names of synthesis. The repair steps are told apart by the stage
DEF in which a repeater first stands: placement repair in the placed DEF,
timing repair (the design and setup repair at the clock tree and on the
global route) in the DEF of the detailed route, and the ECO's setup and
hold repairs after it. The inverters of synthesis on the job and rate buses
are mostly the one behind each station register, because the kit's scan
flop has an inverted output only. The write-back stations hold the
complement of the block, so the pin side has few of them. "Most" is the
largest count on one tree.

============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============
Bus            Trees  Synth Placement Port  Timing Hold  ECO Most Longest tree (um, repeaters)   Run
============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============
Shader return  290    6     70        205   186    1,065 0   9    338, 6 (``ret_tag``)           18, 53676b9
Jobs, slice 0  263    257   187       0     367    232   5   12   499, 12 (``job_right``)        18, 53676b9
Jobs, slice 1  263    257   15        0     111    248   59  10   288, 10 (slice 1 reset)        18, 53676b9
Jobs, slice 2  263    257   154       0     453    212   50  10   501, 10 (``job_samples``)      18, 53676b9
Halo to        263    261   393       0     668    265   9   13   442, 12 (halo ``job_samples``) 18, 53676b9
slice 3
Write-back 0,  322    1     33        0     358    1     0   3    98, 2 (``wb_data``)            18, 53676b9
slice side
Write-back 1,  322    1     0         0     72     1     0   2    49, 1 (``wb_data``)            18, 53676b9
slice side
Write-back 2,  322    1     9         0     369    1     0   3    139, 3 (``wb_strb``)           18, 53676b9
slice side
Write-back 3,  322    1     279       0     417    1     0   4    180, 4 (``wb_strb``)           18, 53676b9
slice side
Write-back 0,  294    6     419       317   381    1     31  9    341, 9 (``out_data_n``)        18, 53676b9
pin side
Write-back 1,  294    30    288       317   108    37    93  8    252, 6 (``out_data_n``)        18, 53676b9
pin side
Write-back 2,  294    27    277       317   20     46    134 9    137, 8 (``out_pixels_n``)      18, 53676b9
pin side
Write-back 3,  294    18    423       317   167    26    20  9    273, 7 (``out_data_n``)        18, 53676b9
pin side
Rate           40     39    2         0     5      31    0   6    129, 6 (``sram_busy``)         18, 53676b9
Register port  86     40    0         80    0      155   0   6    53, 4 (``ahb_hwdata``)         18, 53676b9
============== ====== ===== ========= ===== ====== ===== === ==== ============================== ============

The pin side has 294 trees for its 322 pins, because a pixel's four strobe
pins share one register and the five low address bits share one tie cell.
On the release layout its largest group is placement repair at write-back 0
and 3 and the 317 port buffers at write-back 1 and 2. Hold buffers are few
there, 32, 130, 180 and 46 at write-back 0 to 3, where the layout of run 15
had 665 to 1,677 at each port. Nearly all of those were not needed by the
output budgets. The hold repair before the detailed route timed the port
registers, which hang on the south band's clock tree, against a budget
reference on the band's tree that was chosen before the clock had wires,
and with a clock estimate that put the two trees about 45 ps further apart
at FF than the extracted route does (*Run 16: hold buffers on the top's
port buses*, section 1). Since commit 5599f0a the write-back outputs are
kept out of the earlier hold repairs and repaired on the extracted route
after the ECO's setup repair. Of the pin side's hold buffers, 31, 93, 134
and 20 come from that repair, and 1, 37, 46 and 26 stand in the DEF of the
detailed route already. Which paths these last ones serve was not checked.
Counted by the worst hold path through each buffer, the finish report
``final_hold_buffers.rpt`` gives 335 hold buffers on the write-back pins,
against 3,654 at run 15 and 721 at run 16.

Hold buffers remain the largest group of the return bus, 1,065 against 762
at run 15, and of the register port. On the layout of run 15 the input
budget's minimum of 0.0 ns needed those of the return bus, because the
timer gives no reconvergence credit between the budgets' reference register
and the return registers, and a minimum input delay of about 0.051 ns would
have removed them. This was not measured again on the release layout.
Placement repair is a large group on slice 3's job bus and on write-back
3's slice side, the longest job bus and the longest slice-side bus. The
slice side of the write-back buses carries mostly repeaters of timing
repair, for slew and length. Every repeater that the ECO added to the
buses carries a hold buffer's name, 123 on the job buses (59 of them on
slice 1's) and 278 on the pin sides. The names cannot tell the ECO's hold
repair from its setup repair, which can also name a buffer ``hold``.

4.4 Feedthroughs
----------------

No top wire runs more than 0.5 um inside a slice, on any net and any layer
(``make check-bus-plan``, 18, 53676b9), so no slice carries a feedthrough
and none is planned. With no margin (``make check-bus-crossings``, 18,
53676b9) the check finds 18.0 um of M5 inside each slice, all of it stubs
of nets that reach that slice's own pins and none deeper than 0.032 um.
No other wire of the top enters a slice. The check with no margin fails,
as its rule requires, on these stubs alone.

4.5 Positions
-------------

The table gives where each bus's pins and stations stand, in um, from the
ends of its trees (``make check-bus-plan``). Top pins are at their DEF
position, slice pins at the middle of their shape in the slice's LEF, and
a station at the origins of its registers.

============== ============================ =============================== ================================ ============
Bus            Top pins                     Slice pins                      Stations                         Run
============== ============================ =============================== ================================ ============
Shader return  north edge, x 139.2 to 167.0 --                              return station, x 143.5 to       18, 53676b9
                                                                            302.2, y 167.4 to 252.4
Jobs, slice 0  --                           x 35.9 to 102.5, y 156.6        S1 job register, x 59.0 to       18, 53676b9
                                                                            307.7, y 142.3 to 169.6
Jobs, slice 1  --                           x 160.3 to 226.9, y 156.6       S1 job register, x 163.1 to      18, 53676b9
                                                                            305.6, y 143.4 to 172.3
Jobs, slice 2  --                           x 284.7 to 351.3, y 156.6       S1 job register, x 165.7 to      18, 53676b9
                                                                            339.6, y 158.2 to 186.6
Halo to        --                           x 409.1 to 475.7, y 156.6       halo job register, x 206.3 to    18, 53676b9
slice 3                                                                     441.9, y 140.9 to 208.2
Write-back 0   south edge, x 169.7 to 200.6 x 36.6 to 109.5, y 20.0         station 0, x 93.2 to 145.9,      18, 53676b9
                                                                            y 0.5 to 27.5
Write-back 1   south edge, x 212.0 to 242.8 x 161.1 to 233.9, y 20.0        station 1, x 171.3 to 234.7,     18, 53676b9
                                                                            y 0.5 to 17.0
Write-back 2   south edge, x 255.2 to 295.5 x 285.5 to 358.3, y 20.0        station 2, x 261.8 to 308.4,     18, 53676b9
                                                                            y 0.5 to 18.1
Write-back 3   south edge, x 296.6 to 337.7 x 409.9 to 482.7, y 20.0        station 3, x 315.8 to 382.8,     18, 53676b9
                                                                            y 0.8 to 15.9
Rate           --                           --                              reader x 441.8 to 465.3, launch  18, 53676b9
                                                                            unit x 438.6 to 461.3, y 166.6
                                                                            to 188.5
Register port  east edge, y 159.1 to 251.6  --                              register port, x 480.9 to 499.9, 18, 53676b9
                                                                            y 158.2 to 177.1
============== ============================ =============================== ================================ ============

The job pins of every slice span its north edge, and the write-back pins
its south edge. The write ports lie in the middle third of the die's south
edge, from ``wb0_`` in the west to ``wb3_`` in the east, so the stations
of slices 0 and 3 stand between their slice and their port. Station 3
stands mostly west of slice 3, from x = 315.8 um, so slice 3's write-back
bus runs west along the south band to it. The return pins lie on the north
edge above the west end of slice 1, and S1 and the halo job register
spread over most of the top band's west half and centre. Some of their
registers stand in the channels between slices, down to y = 140.9 um, and
station 0 reaches y = 27.5 um in the channel between slices 0 and 1. The
rate bus stays within about 30 by 45 um in the east of the top band, and
the register port within about 27 um of the east edge.

5 Flat slack
============

The figures of this section are those of release 1.0 on the layout of run
18 until the layout of revision 2 is measured after its sign-off run.

``make check-flat-timing`` times both levels flat, from the routed netlists
and extracted parasitics of the top and the slice, with the buses of
``scripts/buses.tcl``. The table gives the worst setup slack at SS and the
worst hold slack at FF of the paths through each bus. Slacks are in ps.

================== ========== ================================== ========= =============================== ============
Bus                Setup, SS  Path                               Hold, FF  Path                            Run
================== ========== ================================== ========= =============================== ============
Shader return      3.5        ``ret_data`` to skid buffer        32.6      ``ret_tag`` to port register    18, 53676b9
Jobs, slice 0      148.8      ``job_xlimit`` to port register    60.2      ``slice_pitch`` to              18, 53676b9
                                                                           ``frame_pitch``
Jobs, slice 1      423.0      ``job_base`` to port register      58.2      ``stat_done`` to ``done_pulse`` 18, 53676b9
Jobs, slice 2      164.5      ``job_samples`` to port register   58.4      ``stat_idle`` to ``slice_idle`` 18, 53676b9
Halo to slice 3    133.3      halo ``job_samples`` to port       60.4      ``slice_pitch`` to              18, 53676b9
                              register                                     ``frame_pitch``
Write-back 0,      132.6      ``wb_valid`` to skid entry         56.8      ``wb_strb`` to skid entry       18, 53676b9
slice side
Write-back 1,      228.9      ``wb_valid`` to port register      35.1      ``wb_strb`` to skid entry       18, 53676b9
slice side
Write-back 2,      243.7      ``wb_valid`` to skid entry         46.3      ``wb_data`` to skid entry       18, 53676b9
slice side
Write-back 3,      80.7       ``wb_valid`` to port register      83.4      ``wb_data`` to skid entry       18, 53676b9
slice side
Write-back 0,      18.1       ``wb0_ready`` to port register     49.7      ``wb0_ready`` to port register  18, 53676b9
pin side
Write-back 1,      23.6       ``wb1_ready`` to port register     32.2      port register to ``wb1_data``   18, 53676b9
pin side
Write-back 2,      74.1       ``wb2_ready`` to port register     30.1      port register to ``wb2_data``   18, 53676b9
pin side
Write-back 3,      19.8       ``wb3_ready`` to port register     36.6      port register to ``wb3_data``   18, 53676b9
pin side
Rate               292.3      ``rows_fetched`` to launch unit    33.1      ``walk_x`` to cache address     18, 53676b9
Rate loop          360.4      ``rows_fetched`` to cache enable   61.9      ``rows_fetched`` to cache       18, 53676b9
                                                                           enable
Register port      791.3      ``ahb_haddr`` to ``ahb_hrdata``    33.8      ``ahb_haddr`` to ``state``      18, 53676b9
                              register
================== ========== ================================== ========= =============================== ============

Every bus meets setup at SS and hold at FF, and the flat timing of the
whole design passes at both corners, with worst slacks of +3.5 ps for
setup at SS (on the shader return) and +8.5 ps for hold at FF (inside
slice 0). The least setup slack of a bus is the shader return's 3.5 ps,
from ``ret_data`` to the skid buffer, and the next are the pin sides of
write-back 0 and 3, 18.1 and 19.8 ps from ``wbN_ready`` to the port
register. These are input paths, timed with the port budget of
*Havenstone-VRS integration notes*, section 4, as their external delay.
The least hold slack is 30.1 ps on write-back 2's pin side, from the port
register to ``wb2_data``. The register port is timed on ``hclk`` with its
own port budget and has the most slack. The flat timing report names only
the two ends of each path, so the split of its delay between logic and
wire was not measured. The flat timing of this layout leaves 81 drivers
without parasitics.

The same run also times setup at FF and hold at SS. Every bus meets setup
at FF by 176.3 ps or more and hold at SS by 47.8 ps or more.

6 Latency
=========

The figures of this section are those of release 1.0, with held rows and
replays, from RTL simulation of 53676b9, and were not measured again on
revision 2.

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
The table sets these sums beside the totals of the specification's
section 10, from its stage table and, for an edge sample, from its
section 10.1.

================================ ========================================= ======== ============= ============
Path                             Buses and stages                          Bus plan Specification Run
================================ ========================================= ======== ============= ============
Return to write, ports 0 to 2    return 2, jobs 1, slice 3, write-back 1,  8        8             sim, 53676b9
                                 pins 1
Return to write, port 3, row     halo job register 1, halo to slice 3 1,   7        7             sim, 53676b9
from the slot look-up            slice 3, write-back 1, pins 1
Return to write, port 3, direct  return 2, halo to slice 3 1, slice 3,     8        8             sim, 53676b9
row through S1                   write-back 1, pins 1
Return to write, port 3,         return 2, S1 to halo buffer 1, halo to    9        9             sim, 53676b9
replayed or queued row           slice 3 1, slice 3, write-back 1, pins 1
Edge sample                      return 2, S1 to halo buffer 1, halo to    4        4             sim, 53676b9
                                 slice 3 1
================================ ========================================= ======== ============= ============

6.2 Measured
------------

``make check-latency`` runs the twelve runs of the testbench with the bus
probe and the probe of slice 3's job port, and reports the smallest and
largest latency of each write port and of the edge samples. A block
counts without back-pressure when every ``wbN_ready`` was high for its
whole frame, the frames that the testbench holds to 18 cycles, and an edge
sample when every ``wbN_ready`` was high from the start of its count, as
the edge latency monitor judges it. The others are counted apart and not
judged. The probe on the write ports counts from the last beat as the
block checker does, and the check fails when its largest latency in a run
differs from the testbench's ``return_to_write_cycles`` figure, or when the
edge samples of its trace differ from the monitor's figures. It judges 18
cycles to a write port and 8 for an edge sample. ``make check-latency-bad``
holds slice 3's jobs five cycles longer in a copy of the RTL and must see
both write port 3 and the edge samples fail on the ``slots32`` run, which
passes on the unchanged RTL.

The table gives the latencies in cycles over the twelve runs.

============= ====== ========= ======== ======== ======= ========= =============== ============
Path          Plan   Clear     Smallest Largest  Limit   Waited    Waited,         Run
                                                                   smallest to
                                                                   largest
============= ====== ========= ======== ======== ======= ========= =============== ============
Write port 0  8      71,544    8        15       18      3,653     8 to 138        sim, 53676b9
Write port 1  8      71,503    8        15       18      3,485     8 to 511        sim, 53676b9
Write port 2  8      71,103    8        15       18      3,485     8 to 151        sim, 53676b9
Write port 3  7 to 9 71,031    7        18       18      3,325     7 to 127        sim, 53676b9
Edge sample   4      51,241    4        13       8       1,636     4 to 50         sim, 53676b9
============= ====== ========= ======== ======== ======= ========= =============== ============

The smallest latencies agree with the plan: 8 cycles at ports 0 to 2, 7 at
port 3 for a row from the slot look-up, and 4 for an edge sample. Every
write port meets 18 cycles, and port 3 reaches it exactly. The edge
samples do not meet 8 cycles: the largest is 13, and ``make
check-latency`` fails on it. ``make check-edge-latency`` on the same RTL
counts the same 51,241 samples with the same largest latency, and five of
its twelve runs pass. The table below gives the largest latency of each
run.

============= ============= ============ ============ ============ ============
Run           Ports 0 to 2  Port 3       Edge         Edge samples Run
============= ============= ============ ============ ============ ============
workload      15            18           9            2,330        sim, 53676b9
random        waited only   waited only  6            17           sim, 53676b9
edges         15            18           13           2,976        sim, 53676b9
wide          15            18           11           4,284        sim, 53676b9
right_first   14            17           12           1,266        sim, 53676b9
slots32       15            18           7            33,520       sim, 53676b9
narrow        15            18           8            403          sim, 53676b9
tall          15            17           11           3,510        sim, 53676b9
rate_1x4      12            11           none         0            sim, 53676b9
resets        15            18           9            1,308        sim, 53676b9
registers     11            10           waited only  0            sim, 53676b9
errors        15            18           11           1,627        sim, 53676b9
============= ============= ============ ============ ============ ============

The ``random`` run holds its write ports not ready at times in every
frame, so its write latencies were measured only under back-pressure, up
to 511 cycles at port 1. Its edge samples are mostly under back-pressure
too (1,187 samples, up to 50 cycles). The ``registers`` run measures edge
samples only under back-pressure (449 samples, up to 41 cycles), and the
``rate_1x4`` run has no right sample of weight.

7 Not measured
==============

The following items were not measured, or were measured only in part.

- On release 1.0 the edge latency limit of 8 cycles is not met. The
  largest edge latency without back-pressure is 13 cycles, and seven of
  twelve runs exceed 8 (section 6). The latency check was not run for
  this document on revision 2.
- The sign-off command was not run for this document. The release
  sign-off of run 18 is the sign-off command's run of this layout. No
  crosstalk or noise analysis of the buses was made.
- The cycle counts and latencies come from RTL simulation. The probes were
  not run on the routed netlists.
- On the return bus only the fewest cycles are judged, because the probe
  cannot tell a wait for the slices' backlog from a slow bus at the ports.
- On revision 2 the bus probe does not match a nearest row-pair job with
  its beat, and splits a W = 1 row between the slices as release 1.0 did,
  so the largest return bus cycles of section 3.2 are the probe's faults.
  The probe was not corrected.
- The rate bus's lookup enable is not in the layout report. Its timing is
  in the ``rate_loop`` row.
- Station positions are the spans of the register and logic cells at the
  ends of each bus's trees. The station's registers behind that logic are
  not listed apart.
- The split of each bus's worst path delay between logic and wire was not
  measured.
- The register port's planned layers are not set, so its layers are
  reported but not compared with a plan.
