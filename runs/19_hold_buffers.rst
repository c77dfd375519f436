=====================================================
Run 19: the top's hold buffers by cause, return pins
=====================================================

.. ----------------------------------------------------------------------
.. 19_hold_buffers.rst  hold buffers by class, return at north-west corner
.. ----------------------------------------------------------------------

1 Cause
=======

The release layout of run 18 (53676b9) holds 14,230 hold buffers at the
top. ``make report-hold-buffers`` times that layout at FF with its
extracted parasitics and files each buffer under the worst hold path
through it. The table gives the four classes. "Needed" counts the
buffers whose path fails without the hold buffers on it.

====================== ======= ========== ========== ========== ======
Class                  Buffers Area (um2) Dynamic    Leakage    Needed
                                          (uW)       (nW)
====================== ======= ========== ========== ========== ======
Scan shift             9,631   724.6      4,328.2    9,616.7    190
Register to register   681     55.4       405.8      882.9      29
Ports                  3,635   315.9      1,069.5    6,885.2    2,828
SRAM pins              283     22.8       308.9      393.2      87
All                    14,230  1,118.8    6,112.3    17,778.1   3,134
====================== ======= ========== ========== ========== ======

Power is the timer's at SS with its default activity. Of the register to
register class, 274 buffers lie on paths into the slices and 407 between
the top's own registers. The port class holds 1,093 buffers on the shader
return's inputs, 815 on the rate image's, 875 on the ``scan_in`` pins,
147 on the register port and 335 on the write-back ports.

Scan shift. The top's 11,743 scan hops had a median of 22.0 ps of hold
slack at FF without buffers where both flops hang on one clock leaf, and
16.8 ps where they hang on two. The global route's repair asked for 30 ps
over the uncertainty, so it buffered 10,577 hops. Only the 222 hops
between two leaves that fail without buffers needed them. Of the 2,516
hops that joined two leaves, 2,294 could have stayed on one, because the
chains were cut by location before the tree was built.

Margins. Each estimate was measured against extraction of the same
database. On the netlist of the detailed route, the global route's
estimate of hold slack at FF is within 10.6 ps of the extracted value for
99% of the register, scan and SRAM endpoints within 50 ps of failing, and
the slices' input pins err by up to 28.5 ps. Before the routes, the tree's
estimate puts the registers' early clock at FF 35 to 72 ps later than
extraction (1st to 99th percentile of the registers), so its hold repair
took the input budgets' reference and capture registers as further apart
than they are. On the rate reader's ``beat_data[23]`` the gap read 82 ps
against 58 ps extracted, and the repair put eight buffers on a path that
needs three. The flow's final extraction is within 9.5 ps of the sign-off
command's parasitics at every endpoint within 50 ps of failing, which the
10 ps margin on the extracted route covers.

Clock trees. At FF the band's and the south band's trees take their
registers at a median of 291.6 and 287.8 ps on the release layout, so the
two trees add little to any class. The input ports need their buffers
because a budget counts from the early clock of the register at the mean
arrival, and the register that takes the input is timed on its late
clock, with no reconvergence credit between the two. That gap is 36 to
44 ps at FF on the return, rate image and ``scan_in`` ports.

SRAM pins. Every buffer of this class feeds an SRAM's data or address
pin, whose library gives 50 ps of hold, and 87 of the 283 are needed.

2 Fix
=====

- The top's own chains are stitched after the clock tree, in the same
  strips as before, with each leaf's flops next to one another
  (commit dc0297c). Hops between two leaves fell from 2,516 to 807.
- The margins are derived from the errors above. The global route repairs
  hold with 11 ps, the extracted route with 10 ps, and the tree's stage
  repairs setup alone (commits dc0297c and c96edd1). The slices' input
  pins are left to the repair on the extracted route.
- The shader return's pins stand at the north-west corner and its skid
  buffer under them (commit b42a3ed, section 4).

The input ports and SRAM pins keep their buffers. Their hold requirement
comes from the budgets and the SRAM library, and these were not changed.

3 Trials
========

Each trial was taken from the placement or the tree through final.

====== ============================================ ========= ======= ========
Trial  Change                                       Setup, SS Hold,   Hold
                                                    (flow)    FF      buffers
====== ============================================ ========= ======= ========
A      chains by leaf, margins 5, 11 and 10 ps      +13.2     +12.3   4,027
B      A, return pins and every return port         -234.2    +10.8   5,174
       register at the corner
C      D, input port registers clocked one buffer   --        --      --
       earlier
D      A, pins and skid buffer at the corner        -17.2     +12.8   5,198
E      D, no hold repair at the tree's stage        -19.3     +13.0   5,255
F      E, ``ret_ready`` clocked one delay buffer    +15.1     +13.2   5,443
       late
====== ============================================ ========= ======= ========

In trial B the tag's port register and ``ret_ready`` stood at the corner,
and the loop from the port register through the slot look-up back to
``ret_ready`` missed setup by 232 ps. Trial C moved the registers that
take the inputs from their leaves to the leaves' feed, to clock them one
buffer earlier. The skid buffer's 768 entries all came under one net,
whose slew reached 561 ps, and the trial was stopped at the global route
with setup at -83 ps and hold at -117 ps after the tree. In trial D the
CTS stage's hold repair put nine buffers on ``rimg_rresp[1]`` to the beat
register, which then missed setup by 8.1 ps. In trial E the path from
``ret_tag[1]`` through the slot look-up to ``ret_ready`` missed by 19.3 ps,
while ``ret_ready``'s own output kept 141 ps. Trial F is the committed
flow, and ``make final-top`` at b42a3ed repeated its databases.

4 Shader return
===============

The 290 ``ret_`` pins stand on the north edge from x = 12.2 to 39.9 um, in
the shader engine's order, where release 1.0 placed them from 139.2 to
167.0 um. The skid buffer's 768 entries are held in rows under the pins
through placement, filled in the order of their pins, and all stand
within 25 um of the pins. The tag's port register and
``ret_ready`` are left to the placer, beside the slot look-up (trial B).
The return bus's second cycle is the hop from the skid buffer and the
port register to S1, which keeps the latency table's two cycles.

``make check-floorplan`` now judges the group's start within 20 um of the
west edge, its width against the flow's 30 um region, the order, and the
skid entries within 25 um of the pins. On the release placement it fails:

.. code-block:: text

   FAIL pin_place:ret: 290 pins from 139.21 um east of the west edge, at most 20.0, over 27.74 um, at most 30.0
   PASS pin_order:ret: 290 pins in the shader engine's order, west to east
   FAIL return_registers: 768 port registers, 768 more than 25.0 um from the return pins, such as u_return.skid_data\[0\]\[0\]$_DFFE_PP_ (57.5 um), ...

and on this layout it passes (``PASS pin_place:ret: 290 pins from 12.20 um
east of the west edge``). ``make check-floorplan-bad`` adds a top case of
four pins and one skid entry at their release positions, with two pins
swapped, and must see ``pin_place:ret``, ``pin_order:ret`` and
``return_registers`` fail.

The return bus counts the trees from the ``ret_`` pins to their first
registers and to ``ret_ready`` (``make check-bus-plan``), and the return
hop those from the port register and the skid buffer (a new bus of that
check and of the flat timing). The table compares the two layouts.

========================== ================ ================
Figure                     Run 18           Run 19
========================== ================ ================
Setup slack, SS, flat      +3.5 ps          +172.6 ps
Hold slack, FF, flat       +32.6 ps         +28.8 ps
Return hop setup, SS, flat --               +416.5 ps
Return hop hold, FF, flat  --               +16.6 ps
Repeaters, return bus      1,532            1,573
Of them hold buffers       1,065            1,268
Wire, return bus           23,111 um        13,444 um
Share on M4 to M7          68%              74%
Longest tree, return bus   337.5 um         339.6 um
                           (``ret_tag[0]``) (``ret_tag[2]``)
Repeaters, return hop      1,606            889
Wire, return hop           4,572 um         12,844 um
Longest tree, return hop   254.2 um         617.0 um
========================== ================ ================

5 Result
========

The committed flow (b42a3ed) was run through ``make final-top`` and ``make
gds-top``, and the sign-off command timed the result with ``signoff run
signoff/vrs_top.toml --only slack,electrical --out build/so_timing``. Its
report gives:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=1 setup_slack_ns=0.013993 hold_slack_ns=0.0127
   pass setup/func/SS: 0.013993 ns (at least 0), ret_tag[0] to u_return.ret_ready$_SDFF_PP0_/D
   pass hold/func/FF: 0.0127 ns (at least 0), u_return.skid_select[1][30]$_DFFE_PP_/QN to u_return.skid_select[2][30]$_DFFE_PP_/SI
   pass output_hold/func/FF: 0.051691 ns (at least 0), u_station1.out_data_n[234]$_DFFE_PP_/QN to wb1_data[234]

``make check-flat-timing`` and ``make check-clock-skew`` pass on the same
layout:

.. code-block:: text

   worst_setup_slack_ps                7.0   rimg_rdata[16] to u_rate_reader.beat_data[16]$_DFFE_PP_/D
   worst_hold_slack_ps                 8.5   u_slice0/u_tap_select.tap_s11[117]$_DFF_P_/QN to u_slice0/u_tap_select.tap_s11[85]$_DFF_P_/SI
   SS   skew 64.0 ps (...), insertion 532.0 ps, 30322 pins
   PASS clock_skew: skew within 100 ps and insertion within 595 ps at SS, FF

The hold buffers by class on this layout, from ``make report-hold-buffers``:

====================== ======= ========== ========== ========== ======
Class                  Buffers Area (um2) Dynamic    Leakage    Needed
                                          (uW)       (nW)
====================== ======= ========== ========== ========== ======
Scan shift             290     23.0       139.7      318.8      17
Register to register   544     42.5       264.2      666.8      18
Ports                  4,413   366.1      823.2      6,289.0    3,682
SRAM pins              196     15.0       231.0      249.3      34
All                    5,443   446.6      1,458.1    7,523.9    3,751
====================== ======= ========== ========== ========== ======

The port class rose from 3,635 to 4,413: the shader return's inputs from
1,093 to 1,477, the rate image's from 815 to 1,060 and the ``scan_in``
pins' from 875 to 1,170. "Needed" counts every buffer of a path that
fails without its buffers, so it overstates what a port needs. The rate
image's ``rimg_rdata[23]`` path keeps 83.8 ps of hold slack in trial D
with nine buffers. The next table compares the whole top.

============================== ============== ==============
Figure                         Run 18         Run 19
============================== ============== ==============
Hold buffers                   14,230         5,443
Area of hold buffers           1,118.8 um2    446.6 um2
Dynamic power, hold buffers    6.11 mW        1.46 mW
Leakage, hold buffers          17.8 uW        7.5 uW
Routed cells, fill and taps    77,366         68,691
aside
Cell area                      10,195.1 um2   9,504.1 um2
Power of the top, SS (flow)    92.8 mW        92.9 mW
Repair buffers                 16,269         16,428
Setup slack, SS, flow          +15.2 ps       +15.1 ps
Hold slack, FF, flow           +15.2 ps       +13.2 ps
Setup slack, SS, sign-off      +5.4 ps        +14.0 ps
Hold slack, FF, sign-off       +14.6 ps       +12.7 ps
Setup slack, SS, flat          +3.5 ps        +7.0 ps
Hold slack, FF, flat           +8.5 ps        +8.5 ps
Clock skew and insertion, SS   52.4, 504.8 ps 64.0, 532.0 ps
Router violations              0              0
============================== ============== ==============

The repair buffers of loads and timing (``make report-repair-buffers``)
are 16,269 at run 18 (9,616 for load and slew, 6,411 rebuffers, 147 for
length and 94 remapped) and 16,428 now. The largest classes at run 18
are the trees between logic cells (4,393 buffers on 1,012 trees, the
longest 2,374 um), the scan enable (1,174 on one tree of 11,747 loads),
slice 3's job bus (1,061, longest 442 um), the return station's registers
to other units (891, longest 839 um from ``data_read``), write-back 0's
pin side (800) and slice 3's write-back slice side (696). On this layout
they are 5,012, 1,181, 1,374, 923, 789 and 668.


6 Not checked
=============

- The sign-off command ran only its slack and electrical groups. Its
  clocks group, whose port skew limit the delayed ``ret_ready`` register
  stands under, was not run, nor were its other groups. Flat timing
  reports the clock at ``ret_ready``'s pin at 299.8 ps at FF, the latest
  of all registers.
- Clock skew at SS rose from 52.4 to 64.0 ps and insertion from 504.8 to
  532.0 ps, both within their limits. The cause was not traced.
- The input ports' hold buffers were not reduced. Trial C, which clocked
  their registers earlier, failed as described, and the budgets were not
  changed.
- ``make bus-figures`` was not run, so the bus plan's cycle and latency
  figures stand for run 18. The return bus's latency table is unchanged in
  RTL, and no simulation was run on this layout.
- The hold reports' "Needed" column counts the buffers of failing paths,
  not the fewest buffers that each path needs.
- The slices' input pins, whose global-route estimate errs by up to 44 ps
  on this layout, were left to the repair on the extracted route.
- The scan shift simulation, the views and the hand-off were not run, and
  no layout picture of this run is committed.
  The slice was not rebuilt. The specification's section 11 and the bus
  plan still give the figures of run 18.

