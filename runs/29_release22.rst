======================================================================
Run 29: release 2.2, sign-off with the release bars from a fresh clone
======================================================================

.. ----------------------------------------------------------------------
.. 29_release22.rst  release run of 2.2, both levels
.. ----------------------------------------------------------------------

1 Build
=======

Commit 845d860 was cloned afresh, with ``build/`` a link to an empty
folder, and built with one command::

   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14 SIGNOFF_TOP_CORES=14

It started at 21:00:58 UTC and ended at 22:52:42 UTC, 1 h 51 min 44 s of
wall time, with exit status 0. Its steps, as the target runs them:

1. Synthesis, both layouts and their hand-off views
   (``build/handoff/source.txt`` names commit 845d860 and a clean tree).
2. ``signoff run signoff/vrs_slice.toml -j 14 --release``: SIGNOFF PASS.
3. ``signoff run signoff/vrs_top.toml -j 14 --release``: SIGNOFF PASS.
4. ``make -k own-checks own-checks-bad``: every check and every bad case
   passed.

The routed DEFs are those of run 28: the slice's ``final.def`` SHA-256
aa6b714c..., as in runs 22 and 27, and the top's 3afd4ec0....

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Main lines
============

.. code-block:: text

   vrs_slice
   pass slack/setup/func/SS: 0.016019 ns (at least 0), wb_ready to u_output_stage.g_quarter[3].u_regfile.u_macro/ren_in
   pass slack/hold/func/FF: 0.007829 ns (at least 0), u_tap_select.tap_s11[117]$_DFF_P_/QN to u_tap_select.tap_s11[85]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.01094 ns (at most 0.05)
   pass ir/drop/VDD: 0.51714 % (at most 1); ir/drop/VSS: 0.51873 % (at most 1)
   pass power/total: 58.55 mW on the run test=workload,seed=1, mode func, corner SS
   pass coverage/lines: 98.312 %; coverage/branches: 97.959 %
   pass mutants/all: 86.667 %, 26 of 30 caught; mutants/control: 90 %, 18 of 20 caught

   vrs_top
   pass slack/setup/func/SS: 0.014822 ns (at least 0), ret_data[143] to u_return.skid_data[1][143]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.012446 ns (at least 0), u_return.job_valid[2]$_DFF_P_/QN to u_halo.job_right[4]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.033719 ns (at most 0.05); hclk: 0.0089579 ns (at most 0.125)
   pass ir/drop/VDD: 1.5694 % (at most 2); ir/drop/VSS: 1.7303 % (at most 2)
   pass power/total: 284.8 mW on the run test=workload,seed=1, mode func, corner SS
   pass coverage/lines: 99.675 %; coverage/branches: 99.096 %
   pass mutants/all: 93.333 %, 28 of 30 caught (1 others proved equivalent); mutants/control: 95 %, 19 of 20 caught
   pass size/cells: 40989 cells (at most 48000)
   pass lvs/opens: 0 of 66137 nets open
   pass levels/vrs_slice: build/signoff/vrs_slice/report.json says PASS
   pass record/power_mw: 284.76, recorded as 284.76 (within 5.7)
   pass record/setup_slack_ns: 0.014822, recorded as 0.014822 (within 0.02)

4 Own checks
============

Every own check passed on both levels, and every bad case failed as it
must. The figures equal run 28's, as the following table gives.

================================ ==================
Own check                        Run 29
================================ ==================
Flat setup slack, SS             +11.1 ps
Flat hold slack, FF              +8.5 ps
Core skew and insertion, SS      56.8 and 539.3 ps
Scan shift                       160 chains
Edge latency, largest            7 (12 of 12 runs)
================================ ==================

The top's mutant survivors are 18, 20 and 98, those that run 13 argues.
The slice's are 2, 9, 12, 18, 91 and 108 over both sets, and 26 of 30
is the bar of 85% exactly.

5 Not run
=========

The bench's port-fault self-check is not part of the target and was not
run here (run 28, section 5). No reset sweep ran on a netlist with
delays.
