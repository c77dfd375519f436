=====================================================
Run 26: ECO 1 on release 2.0's routed top, sign-off
=====================================================

.. ----------------------------------------------------------------------
.. 26_eco1_layout.rst  ECO 1 netlist change, layout stage and sign-off
.. ----------------------------------------------------------------------

1 Netlist change
================

The patched RTL (``eco/rtl.patch`` as of commit 4e89ffa) was synthesized
with release 2.0's script and settings (``make eco-synth``, 11 s, 40,089
cells). ``scripts/eco_netlist.py`` then simulates the routed netlist of
release 2.0 and the new synthesis from the same random values of every
register output, input and macro output, and compares them at each
register input, output and macro pin. 217 of 14,071 points differ, and
no point outside the register port, its crossing and the three reset
synchronizers. The following table gives the changed points by group.

============================================ ====== ===========================
Group                                        Points Change
============================================ ====== ===========================
``u_core_reset``, ``u_crossing_reset``,      3      reset pin taken as data
``u_fabric_core_reset`` first stages
``u_regs.cfg_*``                             130    late copy of ``hresetn``
``u_regs.ahb_hrdata``                        32     performed flag
``u_regs.xreq_wdata``                        5      late copy (bits 4:0 read)
``u_regs.xreq_toggle``, ``xreq_write``,      6      late copy, no ``hresetn``
``xreq_offset``                                     gating
``u_regs.state``, ``ahb_hresp``,             4      ERROR on a not performed
``ahb_hreadyout``                                   acknowledge
``u_regs.u_ack_sync`` clears                 2      late copy
``u_regs_core.req_seen``, ``execute``,       3      crossing reset alone
``xack_toggle``
``u_regs_core.xack_rdata``                   32     crossing reset alone
New registers                                3      ``hresetn_delay[1:0]``,
                                                    ``xack_performed``
============================================ ====== ===========================

A changed gate whose function matches the new one's is rewired where it
feeds nothing else, and new logic is built only for new functions, down
to nets of the routed netlist with the same simulated values. A new load
of an input port takes the net at the end of the port's buffers (its hold
buffers and input buffer), where the logic that it joins is, and never
the port's own net. The change adds 236 logic cells (the three registers
among them), removes 171 (seven of them hold buffers of the old cones)
and rewires 617 pins. Two points are copied whole from the synthesis,
with only registers and inputs taken from the routed netlist (section 4).
The six synchronizer flops keep their cells, with the asynchronous set
and clear tied inactive.

2 Layout stage
==============

``flow/eco1/eco.tcl`` starts from release 2.0's ``final.odb`` as ``make``
rebuilds it (the top's ``final.def`` of run 22, SHA-256 f03450bc...). It
makes the edits, removes 3,414 fill cells in windows of 2 um beside and a
row above and below each new cell, and legalizes the new cells with every
other cell locked (largest move 2.4 um). The three new registers take the
leaf clock nets of ``u_regs_core.xack_toggle`` and ``u_regs.ahb_hresp``,
and keep the escaped names (``u_regs.hresetn_delay\[0\]$_DFF_P_``) of the
routed netlist's registers. The touched nets lose their wires (371 of
them had wires) and are routed again, with no violation left. On the
extracted route three endpoints missed hold at FF, at worst by 6.5 ps, and
the touched nets broke slew limits, since the new cells copy the
synthesized masters, which carry no load repair. With every cell of the
start database and every untouched net held, the routing stage's design
repair (slew margin 20 ps) buffered 67 touched nets with 68 buffers and
resized six new cells, and the hold repair added 10 hold buffers; 1,465
more fill cells were removed beside them. Both repairs run with the start
database's cells locked, and the stage fails if any of them moved. The windows are then filled again, and the stage fails unless setup,
hold and every slew, capacitance and fanout limit pass in its own timing
(+16.9 ps at SS, +12.8 ps at FF, no limit violation). It takes about a
minute (SHA-256 of the DEF 7419c9be...). No cell of the start database
moved or was resized.

.. figure:: pictures/vrs_top_eco1_windows.png
   :width: 600

   The ECO's new cells (green) in their windows beside the register port,
   between the top band and slices 2 and 3; wires and the grid are left
   out. 38 of the 314 new cells (repair buffers among them) lie outside
   this window.

3 Sign-off
==========

The ECO's top of commit 78a1042 (DEF SHA-256 7419c9be...) was signed
off in the working build in three runs of the sign-off command, which
together run every group but five:

1. ``signoff run signoff/vrs_top_eco1.toml -j 10 --record --only
   lock,design,size,bench,placement,routing,power,ir,parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,frozen,equiv,structure,crossings,goals``
   (75 min): 21 groups pass. It wrote the figures of ``runs/signoff.csv``
   but power, which counted no power for the slices, since the slice's
   whole run was not in that build.
2. ``signoff run signoff/vrs_top_eco1.toml -j 4 --only
   drc,lvs,gatesim,rtl,macros,grid`` beside it (63 min): 6 groups pass.
3. After a whole run of ``vrs_slice`` (SIGNOFF PASS, 29 groups, its
   record group included), ``signoff run signoff/vrs_top_eco1.toml -j 14
   --record --only power,ir`` (17 min): both pass, and each slice counts
   with the 58.55 mW of its own run. This run's power is the recorded one.

The first run's rows had been reverted in the working tree together with
its power row before the third run, and were written back from that run's
``report.json`` (every figure it marks as recorded, with the values it
wrote), so that ``runs/signoff.csv`` holds the first run's figures and the
third run's power. The release run's record group passes against them
(run 27).

Coverage and mutants were not run on this layout: they read the RTL and
the bench alone, which are those of the whole run on the layout of
d0bc117 (section 4), where both passed. Levels and record were left to
the release run. The lines below are the runs' own.

.. code-block:: text

   PASS  frozen       7 of 7 items passed   placement: 0 changes; clock_tree: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   pass slack/setup/func/SS: 0.015426 ns (at least 0), ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.01268 ns (at least 0), u_return.data_read[1]$_SDFFE_PP0P_/QN to u_return.data_read[0]$_SDFFE_PP0P_/SI
   pass clocks/port_skew/func/SS/clk: 0.045306 ns (at most 0.05), u_return.ret_ready$_SDFF_PP0_/CLK at 0.5229, mean 0.4776
   pass clocks/port_skew/func/SS/hclk: 0.01019 ns (at most 0.125)
   pass electrical/slew/func/SS: 0 pins over; worst load_slew15290/A 0.1415 ns (at most 0.32)
   pass power/total: 284.4 mW on the run test=workload,seed=1, mode func, corner SS
   pass ir/drop/VDD: 1.5692 % (at most 2), 9.89 mV at u_slice2 (316.353, 88.964)
   pass ir/drop/VSS: 1.7295 % (at most 2), 10.9 mV at u_slice2 (316.353, 88.58)
   pass goals/cells_added: 314 (at most 336)
   pass goals/cells_removed: 171 (at most 171)
   pass goals/cells_moved: 0 (at most 0)
   pass goals/nets_rerouted: 884 (at most 1200)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The own checks of the ECO's top (``make eco-own-checks
eco-own-checks-bad``, 7 min 27 s) pass on this layout, every bad case
included: floorplan with the three flops kept off the chains, scan shift
through 160 chains, reset unknowns, flat timing, clock skew, the views,
the bus checks, latency and edge latency (12 of 12 runs, largest 7
cycles), and the netlist comparison (14,074 points over 32,768 patterns,
failing release 2.0's netlist on 217 points).

Release 2.0 (run 22) against the ECO (this run):

================================ ================= ==================
Figure                           Release 2.0       ECO 1
================================ ================= ==================
Setup slack, SS                  +14.7 ps          +15.4 ps
Hold slack, FF                   +12.7 ps          +12.7 ps
Flat setup slack, SS (own)       +0.9 ps           +1.5 ps
Flat hold slack, FF (own)        +8.5 ps           +8.5 ps
Port skew, clk and hclk, SS      45.3 and 11.9 ps  45.3 and 10.2 ps
Core skew and insertion (own)    74.0 and 519.7 ps 74.0 and 519.7 ps
Power, SS                        284.4 mW          284.4 mW
IR drop, VDD and VSS             1.57% and 1.73%   1.57% and 1.73%
Logic cells, size check          39,694            39,548
Placed cells                     61,675            61,818
Hold buffers                     4,589             4,592
Wire length                      681,742 um        685,643 um
SLVT share without fill (own)    2.6%              2.6%
================================ ================= ==================

The change adds 314 cells (236 logic cells, 68 load repair buffers and
10 hold buffers), removes 171, resizes six of its own and no other,
moves none, and reroutes 884 nets. The setup path at SS, the return
port's ``ret_data[32]``, lies in the north-west corner, far from the
change; its 0.7 ps against release 2.0 was not traced. The synthesis of
the patched RTL counts 146 fewer logic cells than release 2.0's in the
size check; that was not traced either. Placed cells and hold buffers are
counted in the DEF without fill, taps and macros.

4 Findings
==========

The first layout of the change reused, by its simulated values, nets for
14 registers that differ from the new logic in conditions that 6,144
random patterns never met. The sign-off command's proof named them.
Patterns in 64 groups, each input with a density of ones of its own in
each group, brought this to two registers, ``u_regs.ahb_hrdata[14]`` and
``[31]``, which the proof still named, and whose gate simulation read the
ID register back as 0x56521301. The script's own comparison passed both
layouts, so it is no proof: its patterns do not reach a read-back decode
of 14 inputs. Those two points are now copied whole from the synthesis
(``ECO_EXACT`` in ``eco/eco.mk``), and the proof and the gate simulation
pass.

The layout of commit d0bc117 (DEF SHA-256 638f5ef1...) passed the proof,
the gate simulation, the frozen table, DRC and LVS in a whole sign-off
run, and failed three groups that no earlier ECO layout had reached:

.. code-block:: text

   ERROR power        the parasitics do not fit the layout (instance u_regs.hresetn_delay\[0\]$_DFF_P_:CLK not found)
   FAIL  parasitics   5 of 64025 loaded nets have no or partial parasitics: clknet_leaf_8_hclk, eco1_net_183, eco1_net_234, eco1_net_236, net27294
   FAIL  electrical   slew/func/SS: 76 pins over; worst u_core_reset.stage1$_DFF_PN0_/D 0.5109 ns (at most 0.32)
                      port_buffers: 33 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ...

Three causes were read from the DEF. The new registers had been created
with plain brackets in their names, where every register of the routed
netlist has escaped ones, so the extraction named their pins apart from
the layout; all five nets without parasitics touch them. The script had
taken an input port's value from the port's own net, which was the first
candidate with that value, so 33 AHB and reset ports fed new logic ahead
of their hold and input buffers, and the three synchronizers' data pins
hung on ``rst_n``'s pin net across the die after the buffers of their old
asynchronous clears were removed as dead. And the new cells, copied from
the synthesis, keep its one-fold drives on nets with many loads: the
slowest pins after the two synchronizers' lie on three nets driven by a
new AND3x1 and two new NOR2x1 cells into existing gates of the
configuration registers, and the stage had no load repair. Commit f7da3bf mends the three: escaped names,
the net after the port's buffers, and the design repair on the touched
nets, with the stage failing on any limit violation. The earlier stage's
30 hold misses on the AHB input paths fell to three, since the new logic
now sits behind the ports' hold buffers.

The next layout (f7da3bf, DEF 2a153beb...) failed the frozen placement
alone among the groups that had run:

.. code-block:: text

   FAIL  frozen       fail placement: 2 changes: _55977_ (was 458.73 166.05 MX, is 458.622 166.05 MX),
                      load_slew15055 (was 458.406 166.05 MX, is 458.298 166.05 MX)

The hold repair had run with the start database's cells placed, not
locked, and shifted two of them by two sites beside a hold buffer.
Commit 78a1042 locks them through both repairs and makes the stage
compare every start cell's place at its end; with the lock taken out
again, the stage failed on the same two cells.

5 Not run or open
=================

- The three new registers stay off the scan chains, so that release
  2.0's chains and pattern lengths stay as they are. The faults of
  ``xack_performed`` are not reached by the scan test.
- The reset sweep was not run on the routed netlist with its delays.
- The script's netlist comparison is random simulation, not a proof
  (section 4); the sign-off command's equivalence check is the proof.
- An earlier version of the stage let the hold repair buffer any net,
  and it put six buffers on paths that the change did not touch (five
  write-back outputs among them), whose hold slack in the stage's own
  extraction was under its 10 ps margin. Holding the untouched nets
  (commit 9ba1f84) took them out; that layout was not signed off.
