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
four slices stand in a row at y = 20 um and reach y = 155.3 um, so a bus
from the top band to a slice drops onto the slice's north edge, and a
write-back bus leaves the slice's south edge into the 20 um south band. The
slices route up to M6 and the top up to M7. Over a slice the top has M7
alone, which runs north-south, so no east-west wire of the top can cross a
slice and no slice carries a feedthrough. The top's horizontal layers are
M2, M4 and M6, and its vertical layers M3, M5 and M7.

The figures of this document come from three own checks at commit c27d5b7
of branch ``bus`` and from one run of the sign-off command at 2a1a76b, each
named where it is used. The layout that they read is the top routed by ``make
final-top`` at commit 7299513, whose RTL, constraints and layout scripts
the later commits leave unchanged. It has a die of 505.6 x 252.4 um and no
router violation after the detailed route.

2 Buses
=======

The table below gives each bus as the RTL builds it. Widths count bits in
both directions, the handshakes included. A write-back bus has two sides,
and its one cycle is counted on the slice side, because the station's port
register drives the pins.

============= ====== ====================== ======================== =================== ====== ================
Bus           Width  From                   To                       Stations            Cycles Planned layers
============= ====== ====================== ======================== =================== ====== ================
Shader return 290    ``ret_`` pins, north   S1 (``vrs_return``)      port register and   2      M4, M6 with
                     edge, x 42 to 70 um                             skid buffer, S1                M5, M7
                                                                     job register
Jobs, slice k 260    S1 job register        slice k input register   slice input         1      M5, M7 down
(k = 0 to 2)         (``job_``)             (``beat_``, ``desc_``)   register
Jobs, slice 3 260    halo buffer job        slice 3 input register   slice input         1      M5, M7 down
                     register               (``beat_``, ``desc_``)   register
Write-back k  322    slice k ``wb_``        write-back station k     port register       1      M5, M7 (1, 2);
slice side           register                                                                   M4, M6 (0, 3)
Write-back k  322    write-back station k   ``wbN_`` pins, south     (the port register  --     as above
pin side                                    edge                     drives the pins)
Rate          40     rate reader, east      launch unit, west        result register     2      M4, M6
============= ====== ====================== ======================== =================== ====== ================

The job buses carry 258 bits into the slice (the job fields, the frame
mode and pitch, and the slice's reset) and ``stat_done`` and ``stat_idle``
out of it. ``desc_band_only`` is tied low at slices 0 to 2. Each job bus
holds one right-sample field, ``halo_right``. At slices 0 to 2 it carries
the next slice's first sample from S1, and only slice 3's comes from the
halo buffer.

Slice 3's rows take one more station than the other slices' rows. S1 hands
them to the halo buffer's queue in the centre of the top band, which sends
them to slice 3 from its own job register. This hop stays inside the top
band. Its one cycle is the halo job register of *Havenstone-VRS
specification*, section 10, and it is counted with the cycles below but is
not a bus of the layout report.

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
the fewest cycles are judged and the rest is reported. ``make check-bus-cycles-bad`` runs two copies of the RTL
with a register added, one on slice 1's write-back bus and one between the
``ret_`` port and S1. It must see the first fail at 2 cycles and the second
at 3, each on its own bus, while the unchanged RTL passes on the same short
run.

3.2 Results
-----------

The table gives the cycles that ``make check-bus-cycles`` measured over the
twelve runs at commit c27d5b7. "Clear" counts the transfers without
back-pressure, and "Waited" the others. Every row passes.

=================== ====== ========= ======= ======= ========= ===============
Bus                 Plan   Clear     Min     Max     Waited    Max, waited
=================== ====== ========= ======= ======= ========= ===============
Shader return       2      3,607     2       7       40,876    63
Jobs, slice 0       1      40,239    1       1       0         --
Jobs, slice 1       1      40,238    1       1       0         --
Jobs, slice 2       1      40,238    1       1       0         --
Jobs, slice 3       1      40,480    1       1       0         --
S1 to halo buffer   1      22,463    1       28      0         --
Write-back 0        1      33,987    1       1       3,065     57
Write-back 1        1      33,878    1       1       2,965     52
Write-back 2        1      33,497    1       1       2,946     41
Write-back 3        1      33,341    1       1       2,867     52
Rate lookup         2      4,958     2       2       0         --
Rate row count      2      638       2       2       0         --
=================== ====== ========= ======= ======= ========= ===============

The return bus takes 2 cycles for 3,433 of its 3,607 clear beats. The
others wait in S1: 137 beats take 3 cycles, 3 take 4, 33 take 5 and one
takes 7. The RTL of S1 holds two causes, which the probe cannot tell apart.
A second half of a W = 1 row whose first half is no longer in the pair
register reads it back from the halo SRAM, one cycle later, and a row that
would push a slice's backlog past its limit waits until the backlog
drains. On the halo hop 21,142 of 22,463 rows take 1 cycle, and the rest
are held in the halo buffer's queue for up to 28 cycles, where replays go
ahead of them. The rate row count is counted from
the edge that takes a burst's last beat to the edge that loads the count,
over the two cache writes of that beat.

4 Layout
========

4.1 Method
----------

``make check-bus-layout`` reads the routed DEF of the top and joins each
net to the nets behind the buffers and inverters that it drives, into one
tree from a station's output to the loads of the next. A tree belongs to a
bus when it starts at the bus's pins or registers or ends at the slice's
pins of that bus. The rate bus is found from the registers at its two ends
(the result, row count and busy registers of the reader, the walk and row
count registers of the launch unit), so its 40 trees leave out the lookup
enable, which starts at a logic cell. Each tree's length includes its local
branches at both stations.

The check also follows every wire of the top, on every net, and fails on
any segment that runs more than 0.5 um inside a slice's outline. The
slices' pins lie within 0.1 um of the edge. ``make check-bus-layout-bad``
runs it on a small top with a wire across its block, which must fail on the
crossing, and on the same DEF cut short, which must fail as unreadable.

4.2 Layers
----------

The table gives the wire length of each bus per layer in um, from ``make
check-bus-layout`` at commit c27d5b7 on the top of ``make final-top`` at
7299513.

============== ====== ====== ====== ====== ====== ====== ======= ==========
Bus            M2     M3     M4     M5     M6     M7     Total   M4 to M7
============== ====== ====== ====== ====== ====== ====== ======= ==========
Shader return  2,587  2,004  5,399  7,185  8,162  11,404 36,741  88%
Jobs, slice 0  3,555  1,260  4,140  833    2,566  434    12,788  62%
Jobs, slice 1  1,533  2,284  1,447  1,253  789    275    7,581   50%
Jobs, slice 2  4,863  3,168  7,941  3,394  6,013  1,537  26,916  70%
Jobs, slice 3  9,704  3,363  15,989 4,645  13,526 1,329  48,556  73%
Write-back 0,  6,593  1,197  8,031  2,729  3,241  228    22,019  65%
slice side
Write-back 1,  928    1,091  1,675  2,259  224    128    6,305   68%
slice side
Write-back 2,  3,725  1,666  6,044  2,547  1,091  169    15,242  65%
slice side
Write-back 3,  10,119 1,579  12,140 2,414  5,213  262    31,727  63%
slice side
Write-back 0,  7,298  3,116  7,424  1,382  2,236  50     21,506  52%
pin side
Write-back 1,  3,146  2,595  4,010  1,852  1,108  224    12,935  56%
pin side
Write-back 2,  2,159  2,600  2,557  1,976  415    97     9,804   51%
pin side
Write-back 3,  4,468  2,589  6,577  1,571  2,128  209    17,542  60%
pin side
Rate           149    209    323    35     52     0      768     53%
============== ====== ====== ====== ====== ====== ====== ======= ==========

Only the shader return follows the plan, with most of its wire on M5 to
M7. The job buses run mainly east-west on M4, M6 and M2, because their
registers are spread along the top band (S1's from x = 55 to 374 um, with
its centre over slice 1, and the halo buffer's around the centre line),
and only the drop onto the slice's pins is on M5. The write-back buses use
M4 and M2 on both sides of their stations, not the planned M5 and M7 for
slices 1 and 2. No bus keeps off M2 and M3, because the trees count the
wiring at their stations too.

The write-back stations are placed with their centres at x = 132, 205, 287
and 359 um. The blocks of slices 0 and 3 leave their slices around x = 72
and 444 um and reach the ports of ``wb0_`` and ``wb3_`` around x = 184 and
321 um, so they travel about 112 and 123 um sideways, with the station
about halfway. Slices 1 and 2 are 30 and 40 um off their ports. These
positions are the centres of the pins in the slice's abstract and the
top's DEF.

The rate bus does not cross the band. The placement put the launch unit's
walk, row count and stage 3 registers beside the reader's result and row
count registers, at x = 444 to 464 um, so the rate bus has 768 um of wire
in all and its longest tree is 138 um. The long run east to west lies
inside the launch unit instead, from these registers to the ``launch_``
pins on the west edge, and is not a bus of this document.

4.3 Repeaters
-------------

The table gives the buffers and inverters on each bus, by the step that
inserted them, from the same run. The inverters of synthesis are mostly
the one behind each station register, because the kit's scan flop has an
inverted output only. "Most" is the largest count on one tree.

============== ====== ===== ====== ===== ========= ==== =====================================
Bus            Trees  Hold  Repair Port  Synthesis Most Longest tree (um, repeaters)
============== ====== ===== ====== ===== ========= ==== =====================================
Shader return  290    535   462    30    6         7    370, 7 (``ret_ready``)
Jobs, slice 0  260    264   206    3     259       9    456, 9 (``job_base``)
Jobs, slice 1  260    245   109    0     257       9    308, 6 (``job_base``)
Jobs, slice 2  260    231   517    3     257       10   434, 9 (``job_valid``)
Jobs, slice 3  260    223   973    2     258       10   469, 10 (halo ``job_samples``)
Write-back 0,  322    1     500    0     1         5    116, 5 (``in_ready``)
slice side
Write-back 1,  322    1     67     0     1         2    53, 1 (``wb_data``)
slice side
Write-back 2,  322    1     360    0     1         4    108, 2 (``wb_strb``)
slice side
Write-back 3,  322    1     663    0     1         4    166, 3 (``wb_strb``)
slice side
Write-back 0,  322    391   532    328   322       11   311, 10 (``out_data``)
pin side
Write-back 1,  322    738   292    330   321       9    214, 9 (``out_data``)
pin side
Write-back 2,  322    714   182    334   333       8    91, 7 (``out_strb``)
pin side
Write-back 3,  322    403   475    339   338       9    275, 9 (``out_data``)
pin side
Rate           40     27    10     0     37        7    138, 7 (``sram_busy``)
============== ====== ===== ====== ===== ========= ==== =====================================

Hold buffers are the largest group on the return bus and on the pin side
of write-back 1 and 2, and a quarter of the repeaters on the pin side of
write-back 0 and 3. The slice side of the write-back buses has almost
only repeaters of the design repair, for slew and length.

4.4 Feedthroughs
----------------

No top wire runs more than 0.5 um inside a slice, on any net and any layer,
so no slice carries a feedthrough and none is planned. With no margin the
only top wire inside a slice is the M5 stub to each of its pins, 17.2 um in
all for each slice (``scripts/bus_layout.py --margin 0`` on the same DEF,
at c27d5b7).

5 Flat slack
============

``make check-flat-timing`` times both levels flat, from the routed netlists
and extracted parasitics of the top and the slice, with the buses of
``scripts/buses.tcl``. The table gives the worst setup slack at SS and the
worst hold slack at FF of the paths through each bus, at commit c27d5b7 on
the layout of 7299513. Slacks are in ps.

================== ========== ================================== ========= ===============================
Bus                Setup, SS  Path                               Hold, FF  Path
================== ========== ================================== ========= ===============================
Shader return      -122.4     ``ret_valid`` to ``ret_ready``     33.1      ``ret_data`` to skid buffer
Jobs, slice 0      260.9      ``job_valid`` to ``stat_idle``     38.9      ``job_samples`` to port register
Jobs, slice 1      349.6      ``job_valid`` to ``stat_idle``     49.7      ``job_right`` to port register
Jobs, slice 2      268.2      ``stat_done`` to ``done_pulse``    40.5      ``job_xlimit`` to port register
Jobs, slice 3      180.9      halo ``job_right`` to port         44.3      ``slice_pitch`` to
                              register                                     ``frame_pitch``
Write-back 0,      207.1      ``wb_valid`` to station            72.8      ``wb_addr`` to skid entry
slice side
Write-back 1,      284.6      ``wb_valid`` to station            34.4      ``wb_strb`` to skid entry
slice side
Write-back 2,      249.8      ``wb_valid`` to station            55.4      ``wb_data`` to skid entry
slice side
Write-back 3,      198.1      ``wb_valid`` to station            81.9      ``wb_data`` to skid entry
slice side
Write-back 0,      12.5       ``wb0_ready`` to port register     30.3      ``wb0_ready`` to ``in_ready``
pin side
Write-back 1,      14.3       ``wb1_ready`` to skid entry        45.2      ``wb1_ready`` to port register
pin side
Write-back 2,      0.4        ``wb2_ready`` to skid entry        51.2      port register to ``wb2_addr``
pin side
Write-back 3,      13.6       ``wb3_ready`` to port register     51.7      port register to ``wb3_data``
pin side
Rate               269.5      ``rows_fetched`` to ``walk_row``   34.4      ``result_valid`` to
                                                                           ``set_code_err``
Rate loop          338.0      ``rows_fetched`` to cache enable   53.6      ``rows_fetched`` to cache enable
================== ========== ================================== ========= ===============================

Only the shader return fails, by 122.4 ps at SS, on ``ret_valid`` through
S1's ready logic to the ``ret_ready`` register, and the flat timing of the
whole design fails at SS on the same endpoint. The top's own timing report
of the same layout (``final_slack.paths`` of ``make final-top``, -101.3 ps
with the slice's timing view) shows the path as two buffers from the pin
and twelve logic cells in S1, so the logic sets most of its delay.

The pin side of the write-back buses has the least setup slack of the
rest, 0.4 ps on ``wb2_ready``, which is timed with the port budget of
*Havenstone-VRS integration notes*, section 3, as its external delay. The
flat timing at this layout leaves 35 drivers without parasitics.

The sign-off command's slack and electrical groups on the same layout
(``make signoff-top-timing`` at 2a1a76b) time the slices by their Liberty
views rather than flat. They find the same worst path, at -110.3 ps in the
``func`` mode at SS, with 24 of 26,019 endpoints missing by 0.588 ns in all,
a worst hold slack of +20.8 ps, and all 13 electrical items met. The miss
stands in the pending list of the sign-off configuration.

6 Not measured
==============

The following items were not measured, or were measured only in part.

- The return bus's setup slack is not met. The top's own layout branch has
  a change to S1's ``ret_ready`` logic for this path, which is not on this
  branch, and its layout was not used here.
- The cycle counts come from RTL simulation. The bus probe was not run on
  the routed netlists.
- On the return bus and the halo hop only the fewest cycles are judged,
  because the probe cannot tell a wait for the slices' backlog from a slow
  bus at the ports.
- The rate bus's lookup enable is not in the layout report. Its timing is
  in the ``rate_loop`` row.
- Of the sign-off command's groups only slack and electrical were run on
  this layout. No crosstalk or noise analysis was made.
- Slack is given at SS for setup and at FF for hold only.
