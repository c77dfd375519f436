=====================================================================
Run 28: the mended top, laid out from the RTL, and its first sign-off
=====================================================================

.. ----------------------------------------------------------------------
.. 28_release22_layout.rst  top of release 2.2, layout and sign-off
.. ----------------------------------------------------------------------

1 Change
========

Release 2.1 was release 2.0's RTL with ECO 1 as a patch, laid out as a
functional ECO on release 2.0's routed top. For release 2.2, ECO 1's RTL
and bench patches were merged into ``rtl/`` and ``tb/`` (9c937a1), and
six departures of release 2.1 from the interface were mended in the RTL,
each with a bench frame that fails on 9c937a1 and passes after the mend.
The following table lists them, with the failing line on release 2.1.

=========================== ============================================= ==============================================
Mend (commit)               Failing line on release 2.1                   Frame, run
=========================== ============================================= ==============================================
Slice 1's second half only  block (1, 7) on wb1 written 38 cycles after   right and bottom edge frames, ``edges``
where column 8 is inside    its last beat, limit 18
the image (33f3490)
Backlog held while a write  block (5, 12) on wb1 written 19 cycles after  ``wb1_ready`` low 3 to 8 cycles in every 47,
port holds (33f3490)        its last beat, limit 18                       ``random``
Strays no longer hold DONE  DONE still clear 1906 clk cycles after the    strays after the last beat, ``errors``
(d802b89)                   frame's last block and last beat
RECEIVING from the launch   STRAY clear after a beat for slot 0, whose    beat 0 before the launch transfer, ``errors``
transfer (d802b89)          descriptor waits for launch_ready
clk ports closed from the   rimg_arvalid is 1 1 ps after rst_n fell       ``core_reset_ports`` in ``resets``
fall of rst_n (ecaf663)
Register port idle from the ahb_hreadyout 0 and ahb_hresp 0 1 ps after    ``fabric_reset_ports`` in ``resets``
fall of hresetn (ecaf663)   the fall
=========================== ============================================= ==============================================

The new frames stand inside the existing runs, because the sign-off
limits allow twelve. The scoreboard takes the launch unit's own valid
rather than the pin's gated copy (febc78d), so that no register takes
``rst_n`` through a port gate.

The slice is unchanged, and its routed DEF is run 22's (aa6b714c...).
The top was laid out from the RTL at febc78d with the flow of release
2.0 and two changes (6eeae06). The reset synchronizers take their reset
as data since ECO 1 and have a scan twin, so the flow names them and
keeps their six flops off the chains, as the register crossing's
synchronizers are. The placement's endpoint check passes the two first
stages that take the unclocked ``rst_n`` and stops on any other; without
the list it stopped with ``FLOW ERROR: 2 unconstrained endpoints``.

2 Synthesis and layout
======================

Synthesis gave 41,226 cells and 10,963 registers (9c937a1: 39,724 and
10,955), and the size check counts 40,989 against 48,000. The flow's
final report at SS and FF reads as follows.

.. code-block:: text

   setup_wns_ps_SS                    15.7
   hold_wns_ps_FF                     12.8
   utilization_pct                   58.64

The hold buffers by class are given in the following table, from the
flow's final report.

============ ======== ========== ===========
Class        Buffers  Area (um2) Needed
============ ======== ========== ===========
Other ports  2,416    194.82     1,769
Registers    1,091    83.30      82
Return       1,755    141.91     1,747
Write-back   266      20.41      5
All          5,528    440.43
============ ======== ========== ===========

.. image:: pictures/vrs_top_rel22_run28_units.png
   :width: 600

The units stand where release 2.0 put them (``make picture-units``).
The return station holds 22,107 of the top's 63,559 cells with fill
aside, 4,040 of them registers.

3 Sign-off runs
===============

The slice's whole run with the release bars passed in the working build
(SIGNOFF PASS, 29 groups, setup +16.0 ps SS, hold +7.8 ps FF, every
figure within 2% of ``runs/signoff.csv``).

The top's whole run with ``--record`` at febc78d passed 28 groups and
failed ``levels``: the slice's run beside it had been copied from
another build, whose slice GDS differs in its header, and so no run of
the slice had judged this GDS. Without that run the slices count no
power, so the run's 50.5 mW and IR drop (0.69% and 0.57%) leave them out.
The slice's whole run was then made in the same build (SIGNOFF PASS, 29
groups), and the top's ``power``, ``ir`` and ``levels`` groups run again
with ``--record``: all three pass, with 284.8 mW and a drop of 1.57% on
VDD and 1.73% on VSS, at ``u_slice2``. ``runs/signoff.csv`` holds the
figures of the whole run and this power. The main lines of the whole run
are these.

.. code-block:: text

   pass slack/setup/func/SS: 0.014822 ns (at least 0), ret_data[143] to u_return.skid_data[1][143]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.012446 ns (at least 0), u_return.job_valid[2]$_DFF_P_/QN to u_halo.job_right[4]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.033719 ns (at most 0.05), u_return.ret_ready$_DFF_P_/CLK at 0.539, mean 0.5053
   pass clocks/port_skew/func/SS/hclk: 0.0089579 ns (at most 0.125)
   pass coverage/lines: 99.675 %; coverage/branches: 99.096 %
   pass mutants/all: 93.333 %, 28 of 30 caught; mutants/control: 95 %, 19 of 20 caught
   pass size/cells: 40989 cells (at most 48000)
   pass drc/deck: ran 258 rules; lvs/opens: 0 of 66137 nets open
   pass crossings: 7 of 7 items
   SIGNOFF FAIL vrs_top (not signed off): 28 passed; failed: levels

4 Own checks
============

``make handoff own-checks own-checks-bad`` was run on this layout. Two
checks failed at first, and both causes were in the checks' inputs.

- The floorplan check failed with ``6 plain flops outside the
  synchronizers``, the reset synchronizers' flops that the flow now keeps
  off the chains. They are named to it as kept on purpose (1771d14), and
  each name must match a plain flop.
- Flat timing failed at SS with -3.6 ps on ``ret_data[97]`` to the skid
  buffer. The flat session read the source SDC, so its port budgets
  counted from the register nearest the mean over both levels' registers,
  ``u_station3.out_pixels_n[4]`` at 553.1 ps, where the top's own timing
  and the hand-off SDC count from a register at about 534 ps. A repair of
  the return inputs against a budget 15 ps later in the setup repair on
  the detailed route was tried and gave -0.4 ps, since the hold buffers of
  those inputs leave no room; it was not kept. Flat timing and the slice
  port check now read the hand-off SDC (18a51fe), whose budgets name the
  reference register that integration is given. With it the same layout
  reads +13.6 ps on the return inputs.

With both changes every own check passes and every bad case fails as it
must. The figures are in the following table, against release 2.1's ECO
top (run 27).

================================ ================== ==================
Own check                        Release 2.1 (ECO)  This layout
================================ ================== ==================
Flat setup slack, SS             +1.5 ps (source)   +11.1 ps (hand-off)
Flat hold slack, FF              +8.5 ps            +8.5 ps
Core skew and insertion, SS      74.0 and 519.7 ps  56.8 and 539.3 ps
SLVT share, with and without     1.9%, 2.6%         2.8%, 4.1%
fill
Scan shift                       160 chains         160 chains
Edge latency, largest            7 (12 of 12 runs)  7 (12 of 12 runs)
================================ ================== ==================

The flat SS worst path is now inside slice 1 (``lane_select`` to
``wb_data``), and the return inputs read +13.6 ps.

5 Not checked
=============

No reset sweep ran on the routed netlist with its delays, since the
simulator runs netlists without them. The crossing group judges
the synchronizers' structure; the time from a fall of ``rst_n`` to the
gated pins is bounded by the constraints' 1 ns, and was not measured
apart.

The bench's port-fault self-check (``tests/cases/bench_port_faults/run.sh``)
was run by hand on this commit's bench. It caught 20 of its 21 faults
with the expected message. Fault 4 moves the write address of the 500th
block by 128 bytes. The bench failed that run with 312 errors, the first
``block (13, 26) at 0x4007cb20 written twice``, but not with the expected
``is no block of the`` frame, because the moved address now lands on
another block of the frame. The expectation was not changed, and the
fault stays a listed miss.
