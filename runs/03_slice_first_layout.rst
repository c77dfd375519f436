====================================
Run 3: first routed slice
====================================

.. ----------------------------------------------------------------------
.. 03_slice_first_layout.rst  slice from netlist to GDS and sign-off
.. ----------------------------------------------------------------------

1 Run
=====

The slice at commit f2efa34 was taken through the whole flow (``make
gds-slice views-slice``, 4 threads, about 80 s) and then through
``signoff run signoff/vrs_slice.toml``.

.. image:: pictures/vrs_slice_route1.png

2 Cause and fix
===============

The first detailed route stopped with every macro pin lacking an access
point. The macros had been placed at exact coordinates that left their M4
pins between tracks. Macro placement now snaps each macro so that its pin
column sits on the M4 track offset where the macros routed cleanly, and
the router then finished with no violation. The offset is an observed
value, not one derived from the rules.

3 Figures
=========

The figures are sign-off's, on the routed DEF.

================================ ============= ======================
Figure                           Value         Target
================================ ============= ======================
Setup slack, SS, func            +29.7 ps      0 or more
Hold slack, FF, func             +4.9 ps       0 or more
Utilization                      52.9%         54%
Router and DRC violations        0             0
Clock latency, SS                191 ps        --
Clock skew                       16 ps         --
Clock slew at TT                 41.7 ps       60 ps at most
Scan chains                      24 of 230-231 250 flops at most
================================ ============= ======================

Sign-off passed lock, design, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. It failed bench,
coverage, mutants, gatesim, power and ir, because the testbench did not
build against the top at that time, and record, because no figures were
recorded yet. Antenna is not applicable on ASAP7.

4 Not checked
=============

IR drop and power were not measured, since they need the bench. Hold at
FF keeps only 4.9 ps, and flat timing is known to lose 4 to 6 ps inside a
block, so the hold margin has to grow before the top is closed.
