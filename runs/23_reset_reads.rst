==================================================
Run 23: read sweeps of the resets run at 650aef5
==================================================

.. ----------------------------------------------------------------------
.. 23_reset_reads.rst  reset outcome of register reads, testbench only
.. ----------------------------------------------------------------------

1 Cause and change
==================

The ``resets`` run dropped ``rst_n`` in each cycle of a STATUS read but
did not check the read's response. Commit 650aef5 checks it as for the
CTRL write (*Havenstone-VRS interface*, section 3.3): ERROR ending at the
third ``hclk`` edge after the fall, or OKAY by the first with the value
that the register held before the reset. STATUS reads 0 between frames,
so a second sweep reads CTRL with BILINEAR set, where a stale or cleared
value shows. The RTL is unchanged.

2 Result
========

The runs below used the testbench of 650aef5 with the RTL frozen at
764473a, from 22:00 UTC.

=============================================== ==========================
Run                                             Result
=============================================== ==========================
``resets`` in the simulator, seed 10            pass
Sign-off groups lock, design, bench, coverage,  5 of 5 pass; lines 99.9%,
mutants, RTL                                    branches 99.1%, mutants
                                                93.3% and control 95%
Sign-off group gatesim on run 22's synthesized  24 of 24 pass
and routed netlists
=============================================== ==========================

Every bench figure of the sign-off command equals run 22's
(``bench_cycles`` 10,755, ``pixels_per_lane_cycle`` 1.000,
``return_to_write_cycles`` 17), so ``runs/signoff.csv`` stands.

.. code-block:: text

   rst_n 3 hclk cycles into a CTRL read: ERROR with 0x00000002 at hclk edge 3 after the fall, 0x00000002 before
   rst_n 4 hclk cycles into a CTRL read: OKAY with 0x00000002 at hclk edge 1 after the fall, 0x00000002 before

Two copies of the RTL failed the run (*Havenstone-VRS design review*,
section 3.1): one that takes the core-reset indication one ``hclk`` cycle
late (ERROR at the fourth edge, OKAY at the second with 0x0), and one whose
read-data register is cleared at once by the indication (OKAY with 0x0
against 0x2 at step 4).

3 Not checked
=============

No step puts the fall of ``rst_n`` close to an ``hclk`` edge, so the race
of *Havenstone-VRS design review*, section 3.1, is not reached. The edge
latency, bus cycle and latency checks were run on the new testbench in
the simulator (all twelve runs pass); the layout's own checks were not
repeated, since nothing they read changed.
