========================================================
Run 21: release 2.0, revision 2 built from a fresh clone
========================================================

.. ----------------------------------------------------------------------
.. 21_release2.rst  release 2.0 build, record and release runs
.. ----------------------------------------------------------------------

1 Build
=======

Commit 73859eb (RTL frozen at 764473a) was cloned afresh and built with
an empty ``build/`` by ``make -j3 signoff SIGNOFF_CORES=14``. Synthesis of
both levels, the layouts, the hand-off views and every own check took
17 min 36 s of wall time on 15 cores. The sign-off step of that make
stopped at once, because it had been given the sign-off command's release
bars and ``--record`` together, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``). The figures were therefore recorded in runs of
their own on the same build (section 3), and the release run follows from
a later commit.

The slice's synthesized netlist, routed DEF and final netlist are
byte-identical to release 1.0's (SHA-256 of ``synth.v`` dd042220...,
``final.def`` aa6b714c...), so its layout stands unchanged. The top's
routed DEF is byte-identical to that of run 20 (f03450bc...), since the
flow runs at a fixed thread count.

2 Own checks
============

Every own check and every bad case of ``make signoff`` passed on this
build. Excerpts of their reports follow.

.. code-block:: text

   PASS pin_place:ret: 290 pins from 12.20 um east of the west edge, at most 20.0, over 27.74 um, at most 30.0
   PASS return_registers: 768 port registers, 0 more than 25.0 um from the return pins
   flat SS  worst_setup_slack_ps   0.9   ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   flat FF  worst_hold_slack_ps    8.5   u_slice3/u_tap_select.tap_s11[117] (QN) to tap_s11[85] (SI)
   PASS clock_skew: skew within 100 ps and insertion within 595 ps at SS, FF
   PASS slice_ports: every group of every placement has slack of 0 ps or more
   PASS edge_latency 12 of 12 runs pass; largest 7 (six-block case 5 to 7)
   PASS bus_cycles 12 runs, 13 buses; latency judged on wb at 18, edge at 8
   PASS chains 160 chains shifted a walking and a random pattern of 258 cycles each

The register clock at SS spans 445.7 to 519.7 ps at the top and 482.0 to
511.2 ps in the slices. The latest register is ``ret_ready``'s, behind its
delay buffer (*Havenstone-VRS specification*, section 11.3).

The top's routed cells by unit, from ``scripts/unit_cells.py`` on the
final netlist, are below. Buffers include the hold and repair buffers that
the flow adds in each unit's logic.

=================== ========== ========== ==========
Unit                     Cells  Registers    Buffers
=================== ========== ========== ==========
top                      8,183        128      7,662
u_core_reset                12          2         10
u_crossing_reset             6          2          4
u_fabric_core_reset         15          2         13
u_halo                     945        264        531
u_launch                 6,567      1,369      2,475
u_rate_reader            2,021        235      1,374
u_regs                     934        185        410
u_regs_core                745        191        314
u_return                20,743      4,037      9,534
u_scan_ports             2,446        320      2,126
u_scoreboard             8,256      1,877      3,053
u_station0               2,832        585      1,373
u_station1               2,387        585        920
u_station2               2,621        585      1,153
u_station3               2,963        585      1,497
total                   61,675     10,952     32,450
=================== ========== ========== ==========

The picture ``runs/pictures/vrs_top_rev2_run21_units.png`` shows the
placement by unit, drawn with the commands of ``make picture-units``. The return station (cyan)
stands in the north-west, its skid buffer in the corner under the
``ret_`` pins; the scoreboard (green) and the launch unit (magenta) lie
round the halo SRAMs, and the write-back stations (red) on the south edge.

3 Recorded figures
==================

The sign-off command recorded the figures of both levels in runs of their
own on the build of section 1, each with its own output folder:
``signoff run signoff/vrs_slice.toml --record -j 3 --out
build/signoff/rec_slice`` (every group) and ``signoff run
signoff/vrs_top.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 10 --out
build/signoff/rec_top`` (the groups that give the recorded figures). The
slice's run passed every group (``SIGNOFF PASS vrs_slice: 28 passed``),
and the top's eight groups passed. ``runs/signoff.csv`` is the file that
these runs wrote, committed as generated. The table compares the top's
recorded figures with release 1.0's.

=============================== ============ ============
Figure                          Run 18       Run 21
=============================== ============ ============
Setup slack, func, SS           +5.4 ps      +14.7 ps
Hold slack, func, FF            +14.6 ps     +12.7 ps
Cells, synthesized              44,443       39,862
Cell area, routed               10,195 um2   8,525 um2
Wire length                     727,548 um   681,742 um
Power, SS, workload             285.7 mW     284.4 mW
Timed endpoints                 52,978       49,388
Excepted endpoints              864          840
pixels_per_lane_cycle           0.942        1.000
return_to_write_cycles          18           17
=============================== ============ ============

.. code-block:: text

   pass slack/setup/func/SS: 0.014727 ns (at least 0), ret_data[32] to u_return.skid_data[2][32]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.01268 ns (at least 0), u_return.data_read[1]$_SDFFE_PP0P_/QN to u_return.data_read[0]$_SDFFE_PP0P_/SI
   pass size/cells: 39694 cells (at most 48000), buffers and ties aside; 32000 planned
   pass routing/rules: 0 violations
   pass power/total: 284.4 mW on the run test=workload,seed=1, mode func, corner SS

The top's worst setup path is the same port path as in the flat check
of section 2, where it has +0.9 ps. The two figures differ by 13.8 ps on
this path; both pass. The difference is traced in *Run 22: release 2.0,
sign-off with the release bars, both levels*, section 6: 9.6 ps of it
is the input budget's reference register, which the two timers choose
differently, and the rest the two extractions.

4 Release bars
==============

The sign-off command ran each level with its release bars on the same
build, from 16:47 UTC, while the top's record run was still going:
``signoff run signoff/vrs_slice.toml --release -j 3 --out
build/signoff/vrs_slice_release`` and ``signoff run signoff/vrs_top.toml
--release -j 8 --out build/signoff/vrs_top_release``. The slice passed
every group, its record group against the figures of section 3 included.

.. code-block:: text

   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass clocks/port_skew/func/SS/clk: 0.01094 ns (at most 0.05), u_output_stage.read_pointer[3]$_SDFF_PP0_/CLK at 0.219, mean 0.208; 0 of 639 port registers over
   pass ir/drop/VDD: 0.51714 % (at most 1), 3.26 mV at _24010_ (66.987, 32.13)
   pass mutants/all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

The top's release run on this build was cut off when its machine stopped, before its last groups had run, so it gave no verdict. The release run of both levels was run again from a fresh clone of 72aef4b, whose layouts are byte for byte those of this run (*Run 22: release 2.0, sign-off with the release bars, both levels*).
