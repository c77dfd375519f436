======================================================================
Run 27: release 2.1, sign-off with the release bars from a fresh clone
======================================================================

.. ----------------------------------------------------------------------
.. 27_release21.rst  release run of 2.1, all three configurations
.. ----------------------------------------------------------------------

1 Build
=======

Commit 1f43863 was cloned afresh, with ``build/`` a link to an empty
folder, and built with one command::

   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14 SIGNOFF_TOP_CORES=7

It started at 06:31:50 UTC and ended at 08:08:23 UTC, 1 h 36 min 32 s of wall time,
with exit status 0. Its steps, as the target runs them:

1. Synthesis, both layouts of release 2.0 and their hand-off views, the
   patched sources, their synthesis, the ECO's netlist change, layout
   stage, GDS and views, and the ECO's hand-off
   (``build/handoff/source.txt`` and ``build/handoff/vrs_top_eco1/source.txt``
   name commit 1f43863 and a clean tree).
2. ``signoff run signoff/vrs_slice.toml -j 14 --release``: SIGNOFF PASS, its log
   closed at 06:47:41 UTC.
3. ``signoff run signoff/vrs_top.toml -j 7 --release`` and ``signoff run
   signoff/vrs_top_eco1.toml -j 7 --release`` side by side: both SIGNOFF PASS, their logs closed at 08:02:40 (the ECO's) and
   08:04:35 UTC (release 2.0's).
4. ``make -k own-checks own-checks-bad eco-own-checks eco-own-checks-bad``:
   every check and every bad case passed.

The routed DEFs are those of the working build of run 26 and of
run 22: the slice's ``final.def`` SHA-256 aa6b714c..., release 2.0's top
f03450bc..., the ECO's top 7419c9be... (run 26).

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

3 Main lines
============

.. code-block:: text

   vrs_slice
   pass slack/setup/func/SS: 0.016019 ns (at least 0), wb_ready to u_output_stage.g_quarter[3].u_regfile.u_macro/ren_in
   pass slack/hold/func/FF: 0.007829 ns (at least 0), u_tap_select.tap_s11[117]$_DFF_P_/QN to u_tap_select.tap_s11[85]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.01094 ns (at most 0.05)
   pass ir/drop/VDD: 0.51714 % (at most 1); ir/drop/VSS: 0.51873 % (at most 1)
   pass power/total: 58.55 mW on the run test=workload,seed=1, mode func, corner SS
   pass coverage/lines: 98.34 %; coverage/branches: 97.987 %
   pass mutants/all: 86.667 %, 26 of 30 caught; mutants/control: 90 %, 18 of 20 caught

   vrs_top (release 2.0's top)
   pass slack/setup/func/SS: 0.014727 ns (at least 0), ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.01268 ns (at least 0), u_return.data_read[1]$_SDFFE_PP0P_/QN to u_return.data_read[0]$_SDFFE_PP0P_/SI
   pass clocks/port_skew/func/SS/clk: 0.045343 ns (at most 0.05); hclk: 0.011885 ns (at most 0.125)
   pass ir/drop/VDD: 1.5692 % (at most 2); ir/drop/VSS: 1.7295 % (at most 2)
   pass power/total: 284.4 mW on the run test=workload,seed=1, mode func, corner SS
   pass coverage/lines: 99.917 %; coverage/branches: 99.086 %
   pass mutants/all: 93.333 %, 28 of 30 caught (1 others proved equivalent); mutants/control: 95 %, 19 of 20 caught (1 others proved equivalent)
   pass lvs/opens: 0 of 64258 nets open
   pass levels/vrs_slice: build/signoff/vrs_slice/report.json says PASS

   vrs_top_eco1 (release 2.1's top)
   pass slack/setup/func/SS: 0.015426 ns (at least 0), ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.01268 ns (at least 0), u_return.data_read[1]$_SDFFE_PP0P_/QN to u_return.data_read[0]$_SDFFE_PP0P_/SI
   pass clocks/port_skew/func/SS/clk: 0.045306 ns (at most 0.05); hclk: 0.01019 ns (at most 0.125)
   pass ir/drop/VDD: 1.5692 % (at most 2); ir/drop/VSS: 1.7295 % (at most 2)
   pass power/total: 284.4 mW on the run test=workload,seed=1, mode func, corner SS
   pass coverage/lines: 99.667 %; coverage/branches: 99.083 %
   pass mutants/all: 93.333 %, 28 of 30 caught (1 others proved equivalent); mutants/control: 95 %, 19 of 20 caught (1 others proved equivalent)
   pass frozen/placement: 0 changes; frozen/clock_tree: 0 changes
   pass goals/cells_added: 314 (at most 336); cells_removed: 171 (at most 171); cells_moved: 0 (at most 0); nets_rerouted: 884 (at most 1200)
   pass lvs/opens: 0 of 64401 nets open
   pass levels/vrs_slice: build/signoff/vrs_slice/report.json says PASS
   pass record/power_mw: 284.37, recorded as 284.37 (within 5.69)
   pass record/setup_slack_ns: 0.015426, recorded as 0.015426 (within 0.02)

4 Own checks
============

Every own check passed on the slice, release 2.0's top and the ECO's top,
and every bad case failed as it must (exit status 0 of the whole
command). The figures of both tops are in the following table.

================================ ================= ==================
Own check                        Release 2.0 top   ECO's top
================================ ================= ==================
Flat setup slack, SS             +0.9 ps           +1.5 ps
Flat hold slack, FF              +8.5 ps           +8.5 ps
Core skew and insertion, SS      74.0 and 519.7 ps 74.0 and 519.7 ps
SLVT share, without fill         1.9%, 2.6%        1.9%, 2.6%
Scan shift                       160 chains        160 chains
Edge latency, largest            7 (12 of 12 runs) 7 (12 of 12 runs)
Netlist comparison               --                14,074 points agree
================================ ================= ==================

The ECO's floorplan check found its three plain flops on the list of
flops kept off the chains, and failed the layout without the list. The
netlist comparison failed release 2.0's routed netlist on 217 points.
The mutant survivors of both tops are 18, 20 and 98, those that run 13
argues. The figures of every configuration are within 2% of
``runs/signoff.csv`` (the record group passes at each).
