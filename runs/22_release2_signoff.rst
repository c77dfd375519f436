================================================================
Run 22: release 2.0, sign-off with the release bars, both levels
================================================================

.. ----------------------------------------------------------------------
.. 22_release2_signoff.rst  release run of revision 2 from a fresh clone
.. ----------------------------------------------------------------------

1 Build
=======

Commit 72aef4b (RTL frozen at 764473a, layout flow of 73859eb) was cloned
afresh on a newly started machine and built with an empty ``build/``.
The steps of ``make signoff SIGNOFF_FLAGS=--release`` were run one by one,
so that the two levels' sign-off runs could go side by side:

1. ``make -j3 handoff``: synthesis, both layouts, GDS and hand-off views,
   7 min 7 s of wall time from 19:52 UTC. ``build/handoff/source.txt``
   names commit 72aef4b and a clean tree.
2. ``signoff run signoff/vrs_slice.toml -j 3 --release --out
   build/signoff/vrs_slice`` and ``signoff run signoff/vrs_top.toml -j 10
   --release --out build/signoff/vrs_top``, both from 20:04 UTC.
3. ``make -k -j2 own-checks own-checks-bad``, from 20:09 UTC, while both
   runs went on.

The routed DEF of each level is byte for byte that of run 21 (SHA-256 of
the slice's ``final.def`` aa6b714c..., of the top's f03450bc...), and the
slice's synthesized netlist that of release 1.0 (dd042220...).

2 Slice
=======

The slice passed every group with the release bars, its record group
against ``runs/signoff.csv`` included, in 23 min 20 s.

.. code-block:: text

   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass slack/setup/func/SS: 0.016019 ns (at least 0), wb_ready to u_output_stage.g_quarter[3].u_regfile.u_macro/ren_in
   pass slack/hold/func/FF: 0.007829 ns (at least 0), u_tap_select.tap_s11[117]$_DFF_P_/QN to u_tap_select.tap_s11[85]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.01094 ns (at most 0.05), u_output_stage.read_pointer[3]$_SDFF_PP0_/CLK at 0.219, mean 0.208; 0 of 639 port registers over
   pass ir/drop/VDD: 0.51714 % (at most 1), 3.26 mV at _24010_ (66.987, 32.13)
   pass ir/drop/VSS: 0.51873 % (at most 1), 3.27 mV at clkmacro_4 (46.44, 32.4)
   pass coverage/lines: 98.34 % (at least 90), 237 of 241 covered
   pass coverage/branches: 97.987 % (at least 90), 146 of 149 covered
   pass mutants/all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   pass lvs/opens: 0 of 27999 nets open
   pass record/power_mw: 58.555, recorded as 58.555 (within 1.17)

3 Top
=====

The top passed every group with the release bars, its record group
against ``runs/signoff.csv`` and its levels group on the slice's release
run of section 2 included, in 1 h 26 min 44 s. The run ended at 21:31
UTC.

.. code-block:: text

   SIGNOFF PASS vrs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pass slack/setup/func/SS: 0.014727 ns (at least 0), ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.01268 ns (at least 0), u_return.data_read[1]$_SDFFE_PP0P_/QN to u_return.data_read[0]$_SDFFE_PP0P_/SI
   pass clocks/port_skew/func/SS/clk: 0.045343 ns (at most 0.05), u_return.ret_ready$_SDFF_PP0_/CLK at 0.5229, mean 0.4776; 0 of 2475 port registers over
   pass clocks/port_skew/func/SS/hclk: 0.011885 ns (at most 0.125), u_scan_ports.fabric_in_stage$_DFF_P_/CLK at 0.3032, mean 0.2913; 0 of 187 port registers over
   pass ir/drop/VDD: 1.5692 % (at most 2), 9.89 mV at u_slice2 (316.353, 88.964)
   pass ir/drop/VSS: 1.7295 % (at most 2), 10.9 mV at u_slice2 (316.353, 88.58)
   pass power/total: 284.4 mW on the run test=workload,seed=1, mode func, corner SS
   pass drc/deck: ran 258 rules
   pass lvs/opens: 0 of 64258 nets open
   pass routing/rules: 0 violations
   pass size/cells: 39694 cells (at most 48000), buffers and ties aside; 32000 planned
   pass coverage/lines: 99.917 % (at least 90), 1203 of 1204 covered; not rtl/top/vrs_regs_core.sv:115
   pass coverage/branches: 99.086 % (at least 90), 542 of 547 covered
   pass mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass mutants/control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   pass goals/bench_beats_per_cycle: 1 (at least 1)
   pass goals/bench_pixels_per_lane_cycle: 1 (at least 1)
   pass goals/bench_return_to_write_cycles: 17 (at most 18)
   pass goals/die_area_um2: 1.288e+05 (at most 1.3e+05)
   pass levels/vrs_slice: build/signoff/vrs_slice/report.json says PASS

The port skew of ``clk`` at SS, 45.3 ps against 50, is the closest margin
of the run. Its latest port register is ``ret_ready``'s, behind the delay
buffer that its ready decision needs (*Havenstone-VRS specification*,
section 11.3). The drop figures equal release 1.0's to the hundredth of a
percent, at the same feed points and 284.4 mW against 285.7.

The flow's picture of the routed top, ``runs/pictures/vrs_top_rev2_run22.png``
(``build/pnr/vrs_top/final.png``, drawn by ``scripts/layout_picture.tcl``),
shows the slices, SRAMs and grid. The placement by unit of the same
layout is ``runs/pictures/vrs_top_rev2_run21_units.png`` (run 21).

4 Own checks
============

Every own check and every bad case passed (exit status 0, 1 min 59 s).

.. code-block:: text

   flat SS  worst_setup_slack_ps   0.9   ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   flat FF  worst_hold_slack_ps    8.5   u_slice3/u_tap_select.tap_s11[117]$_DFF_P_/QN to u_slice3/u_tap_select.tap_s11[85]$_DFF_P_/SI
   SS   skew 74.0 ps (u_launch.fifo_base[3][5]$_DFFE_PP_/CLK at 445.7, u_return.ret_ready$_SDFF_PP0_/CLK at 519.7), insertion 519.7 ps, 29527 pins
   FF   skew 42.7 ps (u_station2.skid_data_n[88]$_DFFE_PP_/CLK at 258.2, u_return.ret_ready$_SDFF_PP0_/CLK at 300.9), insertion 300.9 ps, 29527 pins
   PASS slice_ports: every group of every placement has slack of 0 ps or more
   PASS edge_latency 12 of 12 runs pass
   PASS bus_cycles 12 runs, 13 buses; ... latency judged on wb at 18, edge at 8
   PASS chains 160 chains shifted a walking and a random pattern of 258 cycles each
   NOTE longest chain 198 flops, shortest 167, limit 250
   SLVT share 1.9% of 1796764 cells
   SLVT share 2.6% of 61675 cells without fill, taps and decaps
   PASS pin_place:ret: 290 pins from 12.20 um east of the west edge, at most 20.0, over 27.74 um, at most 30.0
   PASS return_registers: 768 port registers, 0 more than 25.0 um from the return pins

The edge latency check's table, in cycles from the later beat to slice 3
(*Havenstone-VRS specification*, section 10.1), against 8:

.. code-block:: text

   Run                      Bench   Samples  Largest  Six-block  Back-pressure  Errors  Result
   test=workload,seed=1     PASS       2330        7          5              -       0  PASS
   test=random,seed=2       PASS       2792        7          7      34 / 1204       0  PASS
   test=edges,seed=3        PASS       3797        7          6              -       0  PASS
   test=wide,seed=4         PASS       6252        7          5              -       0  PASS
   test=right_first,seed=5  PASS       6258        7          6              -       0  PASS
   test=slots32,seed=6      PASS      38512        6          5              -       0  PASS
   test=narrow,seed=7       PASS        403        7          5              -       0  PASS
   test=tall,seed=8         PASS      12906        7          6              -       0  PASS
   test=rate_1x4,seed=9     PASS        672        7          -              -       0  PASS
   test=resets,seed=10      PASS       1390        7          5              -       0  PASS
   test=registers,seed=11   PASS          0     none          -       53 / 449       0  PASS
   test=errors,seed=12      PASS       1627        7          6              -       0  PASS

5 Hold buffers of the top by cause
==================================

The layout's finish report ``build/pnr/vrs_top/reports/final_hold_buffers.rpt``
files each hold buffer under the group of its worst hold path, with the
hold slack of that path ("Hold") and the slack without the buffers
("Bare"); "Needed" counts the buffers on paths that fail without them.
Its totals (4,589 buffers, 1,541 in the return group, 137 on the
write-back pins) are those that the bus plan gives for run 21. The causes of each group are given in
*Havenstone-VRS bus plan*, section 4.3, and *Run 19: the top's hold
buffers by cause, return pins*, section 1: the input budgets count from
the early clock at the mean arrival while the taking register is timed
on its late clock, a gap of 36 to 44 ps at FF on the return, rate image
and ``scan_in`` ports, which fills the "other ports" and "return"
groups. The input budgets were not changed in revision 2.

.. code-block:: text

   Group           Buffers Area (um2) Dynamic (uW) Leakage (nW)  Hold (ps)  Bare (ps)   Needed
   other ports        2167     183.87       226.67      3066.40       15.4      -44.0     1788
   registers           744      56.98       403.79       810.74       19.7      -13.1       50
   return             1541     132.05       239.69      2150.07       21.3      -39.7     1537
   wb0 pins              1       0.07         0.12         0.94       45.9       11.5        0
   wb1 pins             68       5.04        88.00        68.75       31.2      -10.3        3
   wb2 pins             56       4.26        65.12        57.42       31.2      -10.4        3
   wb3 pins             12       0.93         7.86        15.40       32.5        7.9        0
   all                4589     383.21      1031.26      6169.73

6 Flat and sign-off setup on ``ret_data[32]``
=============================================

The flat check gives the path from ``ret_data[32]`` to
``u_return.skid_data[2][32]`` +0.9 ps of setup slack at SS, and the
sign-off command +14.7 ps. The path was reported in full in both: the
sign-off command's ``timing/func/SS/setup.rpt``, and ``report_checks
-format full_clock_expanded`` on the same path, run by hand in a session
of the flat check's own script (``scripts/flat_timing.tcl``) on this
build. The two reports list the same cells, and the difference splits as
follows.

=============================== ============= ============= ==========
Part of the path                Flat check    Sign-off      Difference
=============================== ============= ============= ==========
Reference clock pin arrival     524.8 ps      515.2 ps      9.6 ps
Input pin to D                  312.1 ps      309.3 ps      2.8 ps
Capture clock at the register   1,430.5 ps    1,432.8 ps    2.3 ps
Library setup time              12.8 ps       13.5 ps       -0.7 ps
Slack                           +0.9 ps       +14.7 ps      13.8 ps
=============================== ============= ============= ==========

The sum of the parts differs from 13.8 ps by the rounding of the sign-off
report, which gives four digits in ns. Most of the difference is the
input budget's reference: the SDC counts the ``ret_`` ports' 550 ps from
the register at the clock's mean arrival, and the two timers choose
different registers. The flat check, whose netlist holds the slices'
registers, takes ``u_slice0/u_tap_select.right_last[20]`` at 524.8 ps;
the sign-off command's resolved constraints
(``timing/func/SS/effective.sdc``) name ``u_scoreboard.tile_y[10][6]``
at 515.2 ps for 4,288 of their reference pins. The rest is the same
cells' delays under two extractions, the router's parasitics in the flat
check and the sign-off command's own: the first hold buffer's load, for
one, is 0.655 fF in the first and 0.621 fF in the second. Both figures
pass; the flat check is the stricter.

7 Not run or not checked
========================

- ``make signoff`` itself was not run as one command: its steps were run
  as section 1 gives, with the two sign-off runs side by side rather than
  one after the other, and with the same commands, flags and output
  folders as the target's.
- No crosstalk or noise analysis was run; the sign-off command asks for
  none.
- The bus probes of the bus cycle and edge latency checks ran on RTL, not
  on the routed netlists (*Havenstone-VRS bus plan*, section 7).
- Why the sign-off command chooses ``u_scoreboard.tile_y[10][6]`` as the
  mean-arrival register (section 6) was not looked into: it is the
  command's own choice.
