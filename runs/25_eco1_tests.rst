==========================================
Run 25: reset sweeps of ECO 1 at 3ae9836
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
CTRL write of START      hresetn 350   carried out with its data (CTRL 0 and the
over BILINEAR                          configured frame run, below) or not at all
                                       (CTRL 0x2, STATUS 0, no rate row read)
Both resets in a         both    50    configuration access in the first cycle after
STATUS read                            ``hresetn``; ERROR until the indication has
                                       crossed after ``rst_n``, OKAY by the third 
                                       edge; the crossing serves a write and read
======================== ======= ===== ==============================================

The ``rst_n`` falls run from the address phase's cycle to the end of the
access, in 50 ps steps. The frame behind STATUS stops on the closed launch
port once its two rate rows are in, so BUSY stays set beside the two
sticky bits.

Before each write of the ``hresetn`` START sweep the five configuration
registers are written with the values below, which are distinct and
non-zero in every field. The fabric reset clears them, so they are written
again before every fall. The frame is nearest (the START write clears
BILINEAR), with rate code 0xA in every tile.

============== ============== ==========================================
Register       Value          Frame
============== ============== ==========================================
IMG_SIZE       0x0014_0024    36 x 20 pixels, 3 x 2 tiles, 90 blocks
RATE_BASE      0x1357_9B80    rate row 0
RATE_PITCH     0x0000_0A80    rate row 1 at 0x1357_A600
DST_BASE       0x2468_ACE0    block (0, 0)
DST_PITCH      0x0000_0360    864 bytes a block row
============== ============== ==========================================

A START that was carried out (CTRL reads 0 with BUSY or DONE) is run to
its end. The rate slave checks each burst's address and length against
RATE_BASE, RATE_PITCH and the width, and the block checker each block's
address against DST_BASE and DST_PITCH. DONE must not be read before the
last of the 90 blocks, which is what a START that copied cleared
configuration gives: a width or height of 0 makes an empty frame that sets
DONE at once. After the last block STATUS must read DONE alone, TILES_DONE
6, and every rate row and tile must be complete. A START that was not
carried out must leave CTRL at 0x2 and STATUS at 0 and read no rate row.
One START without reset runs the same frame first, as the reference
access.

2 Result on the ECO's RTL
=========================

The results are those of the test patch at 3ae9836 with the RTL patch of
658101f. ``make eco-tests`` ran the twelve bench runs on the ECO's
sources in the simulator, two at a time with two threads each, because a
long sign-off job shared the machine. All pass. The simulator's times
follow the machine's load (the test patch of f9760b9 took 16.6 s with the
same settings while a Verilator build ran beside it), so they are not
compared with the 9.7 s that f9760b9 took at four threads a run.

The bench was built by hand with Verilator in two ways, each run started
from the project's root with ``+period_ns=1.0`` added. The first build
takes the sign-off command's bench options (``--timing``,
``--output-groups 4``, ``--output-split-cfuncs 1000``, C++ at ``-O1``).
The test patch of f9760b9 does not compile with them. The wait on
``$realtime`` in the both-resets sweep is split across two C++ functions,
and the compiler stops on an undeclared trigger variable, so the sign-off
command's bench group would fail on the ECO's sources.

.. code-block:: text

   Vbench___024root__1.cpp:117737:21: error: '__Vtrigprevexpr_he630acaa__0' was not declared in this scope

The sweep now waits out the core reset by a computed delay, and the bench
compiles. The second build is the one of f9760b9's record, ``--binary
--timing``. The following table gives the run times.

============================== =========== =============== =============== ======
Bench on the ECO's RTL         Simulator   Verilator,      Verilator,      Result
                                           sign-off build  ``--binary``
============================== =========== =============== =============== ======
``resets`` (seed 10)           1.6 s       1.5 s           2.0 s           pass
``reset_sweep`` (seed 10)      1.3 s       1.1 s           1.4 s           pass
All twelve runs                11.8 s      7.1 s           12.3 s          pass
All twelve runs at f9760b9     9.7 s       no build        11.5 s          pass
============================== =========== =============== =============== ======

The ``reset_sweep`` time in the simulator is that of the ECO control in
``make eco-faults``, at four threads. A sign-off build of 6db41e0's test
patch, whose passing runs are the same, gave 11.1 s for the twelve runs on
a busier machine. Every Verilator total is within the 40 s of the bench.
The ``hresetn`` START sweep grew from 39,900 to 63,500 ns of simulated
time, because 223 of its falls now run a frame. Before the test patch,
the ECO's RTL failed ``resets`` and ``registers`` on the second-edge check
and the release 2.0 outcomes.

The ``resets`` run now prints ``FIGURE cycles 134816`` in Verilator
(134,826 in the simulator), from 111,146 at f9760b9. It was already above
``slots32``'s 66,656, so the sign-off figure ``bench_max_cycles`` will
change. No FIGURE line was added. The sweep prints these lines.

.. code-block:: text

   reset sweep: 300 falls of rst_n in a STATUS read of 0x0000000d (4 wait cycles), ERROR up to 3.80 ns, OKAY from 3.85 ns
   reset sweep: 350 falls of rst_n in a CTRL write of START (5 wait cycles), ERROR up to 6.30 ns, OKAY from 6.35 ns, rate row read from 9.35 ns
   reset sweep: 40 falls of hresetn in an idle crossing, STATUS 0x0000000d set after the last write
   reset sweep: 350 falls of hresetn in a CTRL write (5 wait cycles), 223 carried out, each a 36x20 frame at the configured addresses
   reset sweep: 50 falls of both resets in a STATUS read

The write sweep's three ``clk`` cycles between the first OKAY and the
first rate row read are expected: a START carried out at the fall's first
or second edge starts the rate reader only after the core reset.

3 Fault copies
==============

``make eco-faults`` runs the sweep (seed 10) on each copy and on two
controls, release 2.0's RTL and the ECO's. A copy passes the target when
it fails with a line that its control does not give, which the script now
requires of the ECO's copies as well as of the release's. The copies of
release 2.0 delay one group's reset by one edge (``grp_rst_n = rst_n |
rst_n_prev``). The copies of the ECO's RTL put one group on the
unsynchronized reset, the fault of *Havenstone-VRS design review*, ECO 1
findings E1, E3 and E7, written against the ECO. The results below are
those of 3ae9836, with the ECO's RTL patch of 658101f.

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
``eco_config_direct``        ECO     configuration registers on         fail    22
                                     ``hresetn`` (E7)
============================ ======= ================================== ======= ======

``make eco-faults`` ends with ``FAIL eco faults`` as before, on the four
release copies alone, in 16.7 s.

The new copy fails at the 22 falls from 6.35 ns to 7.40 ns. There the core
half carries out the START before its synchronized crossing reset asserts,
after an ``hclk`` edge at which the raw ``hresetn`` has already cleared the
configuration, so the START sees a width of 0 and sets DONE with no frame.
The sweep of f9760b9, which ran an empty frame, passes this copy with no
failing line. Six further copies, each clearing one field (width, height,
RATE_BASE, RATE_PITCH, DST_BASE or DST_PITCH) on the raw ``hresetn``, were
run once by hand and not kept. Each fails the new sweep: width and height
by DONE before the first block, RATE_BASE and RATE_PITCH in the rate
slave's row checks, and DST_BASE and DST_PITCH in the block checker's
address checks.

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
   eco_config_direct:    hresetn 6.35 ns into a CTRL write of START: STATUS 0x00000002 with 0 of 90 blocks of the 36x20 frame written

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
- The both-resets sweep was not given a configured frame. It falls in a
  STATUS read, and a START that both resets meet has its frame ended by
  the core reset, so no frame would show the configuration it copied.
- A field cleared in part, as skew between the bits of one register could
  give in gates. The RTL clears each field on one edge, and only the
  one-field copies of section 3 stand for a split between fields.
- Frame sizes and addresses other than those of section 1.
