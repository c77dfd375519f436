=========================================
Run 13: tests for the surviving mutants
=========================================

.. ----------------------------------------------------------------------
.. 13_mutants.rst  testbench frames for the mutants that no run caught
.. ----------------------------------------------------------------------

1 Run
=====

The sign-off command's mutants group (``signoff run signoff/vrs_top.toml
--only mutants -j 4``) ran at commit 5fa3c76, where the round started, at
824ce40, at b4540b6 and at c02776e. Its draw at 5fa3c76 differs from that of
run 11 at b1d4060, because the RTL has changed since and the draw is taken
from its text, so the survivors of run 11 were not carried over. The twelve testbench
runs were run by ``signoff run signoff/vrs_top.toml --only bench`` at
824ce40, b4540b6 and c02776e, and in the four-state simulator at b4540b6 and
c02776e. ``make check-edge-latency check-edge-latency-bad check-bus-cycles
check-bus-cycles-bad`` ran at b4540b6 and c02776e, because the bad cases of
the two checks use the ``slots32`` run, which this round lengthens.

Each new check was seen to fail with its mutation written into a scratch
copy of the RTL, in the run that carries the check, with the testbench of
824ce40 for mutants 11, 17 and 23, that of b4540b6 for mutants 25, 26,
101 and 107, and that of c02776e for mutant 5, which was written into all
four stations. The same runs pass on the unchanged RTL. Before the commits
the mutations were also selected by number in the sign-off command's mutated
build, with the same failures.

2 Cause and fix
===============

Four mutants lay in the scoreboard's slot state of one slot each. No old run
launched a tile on slot 28 or 31, or released a held tile from slot 22 or
23, as the survival of these mutants shows, and no run held more than 16
tiles in flight. The ``slots32`` run now ends with a 2x2 bilinear frame 240
tiles wide whose beats are hoarded, so every tile outside the last column is
held, and the slots named reach 0 to 31. Slot 28 judged by the wrong state
stops the frame, the release of slot 23 written to slot 19 reuses a slot
that still waits for beats, a held slot 22 that is never released keeps the
frame from ending, and slot 31's next beat, rewritten by other slots' beats,
gives wrong pixels at the right image edge. A frame 31 tiles wide named
slots 0 to 30 only, so the frame is 240 tiles wide.

A stray beat that names a free slot was judged only by the index, which the
old strays drew at random. The ``errors`` run now ends with a frame in which
the dispatcher sends one beat past the last of each tile of fewer than 32
beats, 8 cycles after the last, while the slot has not been launched again.
Its index is the slot's next index, so only the slot's state makes it a
stray. With every slot read as RECEIVING the beat is taken as a row of the
finished tile, and blocks are written twice.

The fabric side's write data to the core was loaded in every state but the
one that sends the toggle, so it reached the core one ``hclk`` cycle after
the toggle. At 400 MHz the core acts on a request three to four ``clk``
cycles after the toggle, which is later than that cycle, so no run could see
it. The ``registers`` run now ends with four CTRL writes of 2 and 0 with
``hclk`` at 10 ns, and each is read back.

The output stage of the ``hclk`` chain stuck at 0 changed only
``scan_out[159]``, which no run looked at. The ``resets`` run now shifts 600
random bits into every chain with ``scan_en`` and ``test_mode`` high, during
the noise at power-up, and finds for each of the top's 64 chains the depth
at which ``scan_out`` returns ``scan_in``. In the RTL every top chain is 2
flops deep.

Station 1's ``in_ready`` without its skid term still let the skid entry fill
when a stall began in the cycle after a take, but a block that reached the
station later in the stall waited in the slice. The port then sent nothing
for one cycle after the stall, and no run judged a port's timing under
back-pressure. The ``random`` run now ends with a one-tile nearest frame
whose ports are held not ready until 64 cycles after its last beat. Each
port then holds eight blocks, two in its station and six in its slice, and
must send them in consecutive cycles. With the mutation, ``wb1`` sends its
eight blocks over nine cycles.

The lines below are the mutants report at 5fa3c76 and at c02776e.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 643 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

   FAIL  mutants      2 of 3 items passed, 386 s
           fail pending/*: nothing fails under the pending row vrs_top:mutants: remove the row
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

3 Survivors
===========

The table gives every survivor at 5fa3c76 and the run that catches it at
c02776e. Numbers are those of the draw.

====== ======= ================================================ ====================================
Number Draw    Mutation                                         Test at c02776e
====== ======= ================================================ ====================================
5      all     write-back station 1, skid term of ``in_ready``  ``random``: ports held to the last
               stuck at 0                                       beat, wb1 idle for a cycle
11     all     register port, write data loaded in every state  ``registers``: CTRL writes with
               but the one that sends the toggle                ``hclk`` at 10 ns
17     all     scan ports, ``hclk`` chain's output stage stuck  ``resets``: scan shift, chain 159
               at 0                                             returns nothing
18     all     slice 0 ``stat_idle`` stuck at 1                 none
20     all     slice 0 lane clock gate's test enable stuck at   none
               1
23     all     scoreboard, slot state term of                   ``errors``: beat past the last,
               ``read_receiving`` stuck at 1                    blocks written twice
25     all     scoreboard, slot 28 read as RECEIVING when FREE  ``slots32``: held-slot frame stops
26     all     scoreboard, release of slot 23 written to slot   ``slots32``: slot 19 launched while
               19                                               it waits for beats
98     control slice 3 tap register valid without its reset     none
101    control scoreboard, slot 31's next beat written on       ``slots32``: wrong pixels at the
               every other slot's beat                          right image edge
107    control scoreboard, release of slot 22 lost              ``slots32``: the frame never ends
====== ======= ================================================ ====================================

Two mutants of the whole design and one control mutant are left.

- Mutant 18 feeds only the launch unit's end of frame, which waits for
  eight cycles in which every slice and every station is idle. Slice 0
  can be busy while its station is idle only for the few cycles before
  its next block reaches the station, which restarts the count, or while
  it works through jobs without blocks, at most the eight of its queue at
  one a cycle, and these are done before the blocks ahead of them have
  left the station. This is reasoning from the design, not a proof,
  and the command's proof was undecided.
- Mutant 20 makes the lane clock run in every cycle, so the tap
  registers also load in cycles without a block. Their valid flag loads
  on its own clock, and every block's taps load on the same edge as its
  valid, so no output changes. The command's proof was undecided.
- Control mutant 98 drops the reset of slice 3's tap register valid.
  That flag takes the job register's emit in every cycle, and the job
  register is reset, so the flag is low from the second edge of any
  reset. With the minimum reset of 16 ``clk`` cycles in *Havenstone-VRS
  interface*, section 3.4, no output changes.

4 Figures
=========

The table compares the commits. At 5fa3c76 the bench was run only inside the
mutants group, whose twelve runs with no mutant on all pass.

============================== ======== ======== ======== ======== ========
Figure                         5fa3c76  824ce40  b4540b6  c02776e  Bar
============================== ======== ======== ======== ======== ========
Mutants caught, all            22 of 30 27 of 30 27 of 30 28 of 30 26 of 30
Mutants caught, control        17 of 20 18 of 20 19 of 20 19 of 20 14 of 20
Proved equivalent, all         1        1        1        1        --
Proved equivalent, control     1        1        1        1        --
Mutants group, wall time       643 s    428 s    452 s    386 s    --
Bench runs passing             12 of 12 12 of 12 12 of 12 12 of 12 12
Bench wall time with build     --       46 s     44 s     42 s     --
============================== ======== ======== ======== ======== ========

The new frames add about 60 us of simulated time, most of it in the
``slots32`` frame, and the held tile of the ``random`` run adds 287 cycles.
That run now takes 1.6 s in the simulator, and all twelve runs together
about 4.5 s. The bench figures of the ``workload`` run are unchanged, and
the four-state simulator passes all twelve runs with the same notes of the
new frames (34 beats past the last, slots 0 to 31, every top chain 2 flops
deep).

``make check-bus-cycles`` and both bad-case targets pass at b4540b6 and
c02776e. ``make check-edge-latency`` gives the same figures at both and
still fails seven runs, as in *Havenstone-VRS specification*, section 10.3.
The new frame raises the ``slots32`` run from 1,008 to 31,600 samples
without back-pressure, with the largest still 7 cycles. The ``errors`` run
gives 1,627 samples, 92 of them over 8 cycles, against 80 over 8 at b1d4060.
All runs give 1,142 samples over 8 cycles, against 1,130 at dc80408.

The group's last item fails at 824ce40, b4540b6 and c02776e only because the
pending list still holds a row for it, which the command asks to remove.

A probe for this round found a latency miss of the RTL. A hoarded 4x4
bilinear frame of 31 by 16 tiles, with every write port ready, writes block
(119, 113) on ``wb3`` 19 cycles after beat 0 of tile (30, 14), against the
limit of 18 in *Havenstone-VRS interface*, section 4.5. The hoarded order is
one that section 4.2 of that document allows. The frame is not in the
testbench, because the RTL is not changed in this round and every run must
pass for the mutants group, and the miss is left for the next round of the
return station.

.. code-block:: text

   ERROR block (119, 113) at 0x401d93e0 on wb3 written 19 cycles after its last beat (0 of tile (30, 14)), limit 18
   v1: 496x256 bilinear, 496 tiles, 15872 blocks, 992 beats, 5272 clk cycles, latency max 19 (checked), in flight max 16

5 Not checked
=============

The gate-level runs were not run, so the scan shift was never seen on a
netlist with stitched chains, where chains are deeper than 2 flops and may
invert. The slices' chains are not followed by the testbench. The layout,
synthesis and the other sign-off groups were not run, because the RTL did
not change. Mutants 18 and 20 and control mutant 98 rest on the reasoning
above. The quarter-rate ``hclk`` lies outside the clock rates that
*Havenstone-VRS interface*, section 1, gives, and was chosen because at 400
MHz the write data mutation cannot be seen.
