==========================================
Run 25: reset sweeps of ECO 1 at f9760b9
==========================================

.. ----------------------------------------------------------------------
.. 25_eco1_tests.rst  ECO 1 reset sweeps, fault copies, bench time
.. ----------------------------------------------------------------------

1 Change
========

The ECO's test patch (``eco/tb.patch``, applied with the RTL patch under
``build/eco/src``) changes the testbench in three ways. The block checker
takes the fourth-edge rule of *Havenstone-VRS interface*, section 3.4: no
``clk`` port output may be high from the fourth edge that samples the fall
of ``rst_n``, where release 2.0 checked from the second. The ``resets``
run's read and write steps accept either outcome of an access that
``rst_n`` meets, OKAY with the value from before the reset or the
two-cycle ERROR, within the access time. The ``resets`` run then runs the
reset sweep, which is also a run of its own (``+test=reset_sweep``), so
the bench keeps its twelve runs. The minimum lengths (``rst_n`` 16
``clk`` cycles, ``hresetn`` 6 ``hclk`` cycles) and the 50 ps step are
parameters at the top of the testbench.

Every swept access starts in one ``clk`` phase, so an access without
reset gives the cycle at which each swept access must end. The parts of
the sweep are listed below.

======================== ======= ===== ==============================================
Part                     Reset   Falls Checked
======================== ======= ===== ==============================================
STATUS read of BUSY,     rst_n   300   OKAY only with 0xD, else the two-cycle ERROR;
RATE_ERR and CODE_ERR                  end at the cycle of the access without reset
                                       (ERROR one later); no ERROR after an OKAY
CTRL write of START      rst_n   350   as above; no ERROR for a START that read a rate
and BILINEAR                           row; a rate row read at every later fall; CTRL
                                       reads 0 after the reset
Idle crossing, STATUS    hresetn 40    20 ``clk`` phases, two access counts; RATE_ERR
write last                             and CODE_ERR, set after the write, survive;
                                       CTRL keeps its value; configuration access in
                                       the first cycle after the rise
CTRL write of START      hresetn 350   carried out with its data (CTRL 0, DONE) or
over BILINEAR                          not at all (CTRL 0x2, STATUS 0)
Both resets in a         both    50    configuration access in the first cycle after
STATUS read                            ``hresetn``; ERROR until the indication has
                                       crossed after ``rst_n``, OKAY by the third 
                                       edge; the crossing serves a write and read
======================== ======= ===== ==============================================

The ``rst_n`` falls run from the address phase's cycle to the end of the
access, in 50 ps steps. The frame behind STATUS stops on the closed launch
port once its two rate rows are in, so BUSY stays set beside the two
sticky bits.

2 Result on the ECO's RTL
=========================

``make eco-tests`` ran the twelve bench runs on the ECO's sources in the
simulator, two at a time: all pass, 9.7 s of simulation. The sign-off
command's bench build was reproduced by hand, since the ECO has no
sign-off configuration yet: Verilator with ``--binary --timing``, each run
from the project's root with ``+period_ns=1.0`` added. The twelve runs
pass there too.

============================== =============== ============== ===========
Bench on the ECO's RTL         Simulator       Verilator      Result
============================== =============== ============== ===========
``resets`` (seed 10)           1.2 s           1.7 s          pass
All twelve runs                9.7 s           11.5 s         pass
============================== =============== ============== ===========

The Verilator total is within the 40 s of the bench. Before the patch,
the ECO's RTL failed ``resets`` and ``registers`` on the second-edge
check and the release 2.0 outcomes. The ``resets`` run now prints
``FIGURE cycles 111146``, above ``slots32``'s 66,656, so the sign-off
figure ``bench_max_cycles`` will change. No FIGURE line was added.

.. code-block:: text

   reset sweep: 300 falls of rst_n in a STATUS read of 0x0000000d (4 wait cycles), ERROR up to 3.80 ns, OKAY from 3.85 ns
   reset sweep: 350 falls of rst_n in a CTRL write of START (5 wait cycles), ERROR up to 6.30 ns, OKAY from 6.35 ns, rate row read from 9.35 ns
   reset sweep: 40 falls of hresetn in an idle crossing, STATUS 0x0000000d set after the last write
   reset sweep: 350 falls of hresetn in a CTRL write (5 wait cycles), 223 carried out
   reset sweep: 50 falls of both resets in a STATUS read

The write sweep's three ``clk`` cycles between the first OKAY and the
first rate row read are expected: a START carried out at the fall's first
or second edge starts the rate reader only after the core reset.

3 Fault copies
==============

``make eco-faults`` runs the sweep (seed 10) on each copy and on two
controls, release 2.0's RTL and the ECO's. A copy passes the target when
it fails with a line that its control does not give. The copies of
release 2.0 delay one group's reset by one edge (``grp_rst_n = rst_n |
rst_n_prev``). The copies of the ECO's RTL put one group on the
unsynchronized reset, the fault of *Havenstone-VRS design review*, ECO 1
findings E1 and E3, written against the ECO.

============================ ======= ================================== ======= ======
Copy                         Base    Group                              Result  Own
                                                                                lines
============================ ======= ================================== ======= ======
(control)                    rel 2.0 none                               fail    517
``core_registers_late``      rel 2.0 RATE_ERR, CODE_ERR, STRAY,         fail    0
                                     BILINEAR one ``clk`` edge late
``handshake_late``           rel 2.0 req_seen, execute, acknowledge     fail    0
``request_copy_late``        rel 2.0 request synchronizer (E2)          fail    0
``core_half_blocked_late``   rel 2.0 core half and write gate (E3)      fail    0
``transfer_state_late``      rel 2.0 state, response, request toggle    fail    396
                                     one ``hclk`` edge late
``transfer_state_split``     rel 2.0 state and toggle late, response    fail    750
                                     on time
(control)                    ECO     none                               pass    0
``eco_rate_err_async``       ECO     RATE_ERR on ``rst_n`` (E1)         fail    20
``eco_held_data_direct``     ECO     held write data on ``hresetn``     fail    22
                                     (E3)
============================ ======= ================================== ======= ======

The target fails on the four release copies with no line of their own,
which stay as listed misses. Their failing lines are exactly the
release's, because release 2.0 hides each of those groups at the ports.
Its fabric side ends a waiting access with ERROR at the first ``hclk``
edge after the fall, so no acknowledge made during the reset reaches the
bus. The core half's reset and its write gate are the synchronizer output,
which asserts at once and blocks the core half before a late group can
act, and the fabric side clears the write flag with the address and data.
The faults of findings E1 and E3 therefore show only in a design that
answers by the acknowledge, and the two ECO copies show that the sweep
catches them there. No copy shows finding E2: in the ECO's RTL the write
gate on the synchronized crossing reset blocks the repeated write, and
no copy of that gate was made.

The release's own 517 lines come from its interface, which the ECO
changes: ERROR at the first ``hclk`` edges after the fall, before the
cycle at which the access without reset ends (198 reads and 248
writes), and ERROR for 71 STARTs that the core had carried out. Its
``hresetn`` parts pass. Sample lines of each run follow.

.. code-block:: text

   release:              rst_n 0.00 ns into a STATUS read: ERROR after 1 wait cycles, 5 expected from the access without reset
   release:              rst_n 11.35 ns into a CTRL write of START: ERROR, but the START was carried out and read a rate row
   transfer_state_late:  rst_n 9.90 ns into a STATUS read: OKAY with 0x00000000, STATUS held 0x0000000d
   transfer_state_split: AHB ERROR at 0x004: second cycle has hreadyout low
   transfer_state_split: AHB ERROR at 0x004 started but the access completed OKAY
   eco_rate_err_async:   rst_n 3.85 ns into a STATUS read: OKAY with 0x00000009, STATUS held 0x0000000d
   eco_held_data_direct: hresetn 6.35 ns into a CTRL write of START: CTRL 0x00000000 and STATUS 0x00000000, neither the write of 0x1 nor none

4 Gate level with delays
========================

The simulator's own help lists annotation from SDF, which times the
paths and checks of the cell models. A check on two buffers of the kit's
cell models applied the cell delays of an SDF file but not its
interconnect entry. The sweep at the measured arrival times of the
resets was not run: the ECO's routed netlist and its SDF do not exist
yet, the interconnect annotation is unconfirmed, and the sign-off
command's gate-level group runs without delays.

5 Not checked
=============

- Whether a write that ``rst_n`` meets was carried out, in the falls at
  which it ends with OKAY before a rate row is read. Its effect is cleared
  by the reset and is not visible at the ports.
- ``clk`` periods other than 1.0 ns and other ``hclk`` phases than seed
  10's. The sweep aligns its accesses on the ``clk`` phase and fails when
  no ``hclk`` edge is in phase within 20 edges.
- The sign-off command's own bench, coverage, mutant and gate-level groups
  on the ECO. The bench was rebuilt by hand as section 2 gives.
