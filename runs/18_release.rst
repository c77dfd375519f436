=======================================
Run 18: release 1.0 from a fresh clone
=======================================

.. ----------------------------------------------------------------------
.. 18_release.rst  make signoff of release 1.0 from an empty build folder
.. ----------------------------------------------------------------------

1 What was run
==============

A fresh clone of commit 53676b9, with an empty ``build/``, ran::

   make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

It synthesized and laid out both levels with the flow's four threads,
wrote every hand-off view (``make handoff``), ran the sign-off command on
the slice and then on the top, and then the own checks and their bad
cases. The run took 12,121 s of wall time, from 23:56 to 03:18 UTC. For
its last 43 minutes the top's release run below shared the machine with
it, so the wall time is longer than the run alone would take. The make
command exits with status 2, because two own checks fail (section 3).

The sign-off command also ran each level with its release bars, from
the same build, each with its own output folder, the slice's from 00:33
during the top's plain run and the top's from 02:35:
``signoff run signoff/vrs_slice.toml --release -j 2 --out
build/signoff/vrs_slice_release`` and ``signoff run signoff/vrs_top.toml
--release -j 12 --out build/signoff/vrs_top_release``.

Both layouts repeat those that the figures of *Havenstone-VRS
specification*, section 11.1, *Havenstone-VRS integration notes* and
*Havenstone-VRS bus plan* were measured on: the units picture drawn from
this run (``make picture-units``) equals the committed
``runs/pictures/vrs_top_units.png`` byte for byte, the slice's views give
the integration notes' arcs to the tenth of a picosecond, and the cell
counts, flat slacks and clock figures below are theirs.

2 Sign-off verdicts
===================

.. code-block:: text

   SIGNOFF PASS vrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vrs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL vrs_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults   (--release)

Excerpts of the top's report (``build/signoff/vrs_top/report.json``):

.. code-block:: text

   pass slack/setup/func/SS: 0.005394 ns (at least 0), ret_data[41] to u_return.skid_data[2][41]$_DFFE_PP_/D
   pass slack/hold/func/FF: 0.014551 ns (at least 0), u_station2.out_data_n[208]$_DFFE_PP_/QN to u_station2.out_data_n[164]$_DFFE_PP_/SI
   pass clocks/port_skew/func/SS/clk: 0.03488 ns (at most 0.05), u_station3.out_data_n[87]$_DFFE_PP_/CLK at 0.5101, mean 0.4752; 0 of 2478 port registers over
   pass ir/drop/VDD: 1.5663 % (at most 2), 9.87 mV at u_slice2 (316.353, 88.964)
   pass ir/drop/VSS: 1.7262 % (at most 2), 10.9 mV at u_slice2 (316.353, 88.58)
   pass size/cells: 44195 cells (at most 48000), buffers and ties aside; 32000 planned
   pass routing/rules: 0 violations
   pass coverage/lines: 99.754 % (at least 90), 1624 of 1628 covered
   pass coverage/branches: 99.1 % (at least 90), 661 of 667 covered
   pass mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass mutants/control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   pass levels/vrs_slice: build/signoff/vrs_slice/report.json says PASS
   pass goals/bench_beats_per_cycle: 1 (at least 1)
   fail goals/bench_pixels_per_lane_cycle: 0.942 (at least 1)
   pass goals/bench_return_to_write_cycles: 18 (at most 18)
   pass goals/die_area_um2: 1.288e+05 (at most 1.3e+05)

and of the slice's (``build/signoff/vrs_slice/report.json``):

.. code-block:: text

   pass slack/setup/func/SS: 0.016019 ns (at least 0), wb_ready to u_output_stage.g_quarter[3].u_regfile.u_macro/ren_in
   pass slack/hold/func/FF: 0.007829 ns (at least 0), u_tap_select.tap_s11[117]$_DFF_P_/QN to u_tap_select.tap_s11[85]$_DFF_P_/SI
   pass clocks/port_skew/func/SS/clk: 0.01094 ns (at most 0.05), 0 of 639 port registers over
   pass ir/drop/VDD: 0.51714 % (at most 1), 3.26 mV at _24010_ (66.987, 32.13)
   pass ir/drop/VSS: 0.51857 % (at most 1), 3.27 mV at clkmacro_4 (46.44, 32.4)
   pass goals/die_area_um2: 15603 (at most 16000)

The sign-off figures of both levels, with ``--record``, are in
``runs/signoff.csv``.

============================ ============ ============ ============
Figure                       Slice        Top          Target
============================ ============ ============ ============
Setup slack, SS              +16.0 ps     +5.4 ps      0 or more
Hold slack, FF               +7.8 ps      +14.6 ps     0 or more
Port skew, clk, SS           10.9 ps      34.9 ps      50 ps
Static drop, VDD and VSS     0.52%, 0.52% 1.57%, 1.73% 1% and 2%
Power, SS                    58.4 mW      285.7 mW     --
Cells, synthesized           21,825       44,443       --
Cells, size check            21,799       44,195       48,000 at top
Cells, routed                25,431       77,366       --
Die area                     15,603 um2   128,801 um2  16,000 and
                                                       130,000 um2
Router and deck violations   0 and 0      0 and 0      0
Line and branch coverage     98.3%, 98.0% 99.8%, 99.1% 90% each
Mutants, all and control     86.7%, 90%   93.3%, 95%   85% and 70%
============================ ============ ============ ============

The bench group gives ``beats_per_cycle`` 1.000, ``pixels_per_lane_cycle``
0.942 and ``return_to_write_cycles`` 18 at both levels (the slice's
configuration runs the top's testbench). The top's further rates are
1.000 at 1x4 nearest, 0.911 at 1x4 bilinear, 0.501 at 4x1 nearest and
1.000 at 2x2 nearest.

3 Own checks
============

Every own check passes but two, and every bad case fails as it must.

.. code-block:: text

   flat timing, SS:  worst_setup_slack_ps 3.5   ret_data[41] to u_return.skid_data[2][41]$_DFFE_PP_/D
   flat timing, FF:  worst_hold_slack_ps  8.5   u_slice0/u_tap_select.tap_s11[117]$_DFF_P_/QN to u_slice0/u_tap_select.tap_s11[85]$_DFF_P_/SI
   SS   skew 52.4 ps ..., insertion 504.8 ps, 30322 pins
   FF   skew 28.9 ps ..., insertion 291.8 ps, 30322 pins
   SLVT share 1.6% of 1757936 cells
   SLVT share 3.8% of 77366 cells without fill, taps and decaps
   PASS slice_ports: every group of every placement has slack of 0 ps or more
   PASS bus_layout
   FAIL latency/edge 13 cycles without back-pressure, limit 8
   FAIL edge_latency 5 of 12 runs pass; largest in cycles without back-pressure, back-pressure as largest / samples

The checks that pass are the floorplan and scan targets of both levels,
scan shift through every chain of both routed netlists (24 chains of the
slice and 160 of the top), reset unknowns on RTL and netlists, flat timing
(setup +3.5 ps at SS, hold +8.5 ps at FF), clock skew and insertion (52.4
ps and 504.8 ps at SS), the SLVT share (1.6% of all cells, 3.8% without
fill), the views read back, the slice port groups in all four placements,
the bus layout and the bus cycles.

``make check-latency`` and ``make check-edge-latency`` fail on the same
edge samples: the largest edge latency without back-pressure is 13 cycles
(``edges``) against 8, and five of twelve runs pass. Every write port
meets 18 cycles. Both stand in ``signoff/pending`` with their cause
(*Havenstone-VRS specification*, section 10.3).

4 Picture
=========

.. figure:: pictures/vrs_top_units.png

   Placement of the release layout by unit, drawn from this run by ``make
   picture-units``.

5 Not checked
=============

- The top's run with the release bars took 10,419 s and fails only on
  the goals, on ``pixels_per_lane_cycle`` 0.942, the item that stands in
  ``signoff/pending``; every other group passes, the record group
  included.
- The top's release run shared the machine with the end of the plain run,
  so neither wall time is that of a run alone.
- The own checks judge the figures above. No crosstalk or noise analysis
  was run, and the bus probes ran on RTL, not on the routed netlists.
