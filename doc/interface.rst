===============================
Havenstone-VRS interface
===============================

.. ----------------------------------------------------------------------
.. interface.rst  ports, registers and transfer rules of vrs_top
.. ----------------------------------------------------------------------

1 Overview
==========

``vrs_top`` has two clocks. ``clk`` (1.0 GHz) runs every port except the
AHB-Lite register port, which runs on ``hclk`` (400 MHz, asynchronous to
``clk``). Every valid/ready port follows the usual rule: a transfer takes
place on a rising edge of ``clk`` where both ``valid`` and ``ready`` are high,
and a source that raises ``valid`` holds it and its payload until the
transfer. The one exception is a core reset, which clears every ``valid``
output on ``clk`` from the fall of ``rst_n`` whether or not its transfer has
taken place (section 3.4). All outputs come straight from registers, or are
constant where this document gives them a fixed value. The ``valid`` and
``ready`` outputs of the ``clk`` ports, ``ahb_hreadyout`` and ``ahb_hresp``
pass one gate after their register, which the reset pin also drives
(section 3.4).

The rules of this document hold for ``clk`` from 500 MHz to 1.0 GHz and hclk
from 100 MHz to 400 MHz, with the ``hclk`` period at least 0.68 ns longer
than the ``clk`` period. At 1.0 GHz every ``hclk`` in its range meets the
last condition, and at 500 MHz ``hclk`` must stay at or below 370 MHz.
Both clocks must run while either reset is low and while a core register
access waits (section 3.3). The reasons are derived in *Havenstone-VRS
specification*, section 9.4. Scan shift runs both clocks at 100 MHz with
``test_mode`` high and both reset pins high (section 2.1).

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the global ports.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
clk            in    1      core clock, 1.0 GHz
rst_n          in    1      core reset, active low, asserted and released at
                            any time
hclk           in    1      fabric clock, 400 MHz
hresetn        in    1      fabric reset, active low, asserted at any time and
                            released on ``hclk``
scan_en        in    1      scan shift enable
test_mode      in    1      test mode; holds synchronized resets released
scan_in        in    160    scan chain inputs (section 2.7)
scan_out       out   160    scan chain outputs
============== ===== ====== ==================================================

``test_mode`` holds the synchronized resets released, but not the fabric
side's direct use of ``hresetn`` or its late copy. Both ``rst_n`` and
``hresetn`` must therefore be held high whenever ``test_mode`` is high.

2.2 Shader return (``ret_``)
----------------------------

The dispatcher returns the coarse samples of each launched tile through
this port.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
ret_valid      in    1      beat valid
ret_ready      out   1      beat accepted when high with ``ret_valid``
ret_tag        in    32     [4:0] slot, [9:5] beat index, [31:10] ignored
ret_data       in    256    eight RGBA8 samples, sample n at bits 32n+31:32n
============== ===== ====== ==================================================

A sample holds R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.

2.3 Launch (``launch_``)
------------------------

The launch unit sends one descriptor per tile to the dispatcher.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
launch_valid   out   1      descriptor valid
launch_ready   in    1      descriptor taken
launch_desc    out   64     descriptor (table below)
============== ===== ====== ==================================================

The descriptor fields are as follows.

======= ============ ====================================================
Bits    Field        Meaning
======= ============ ====================================================
4:0     slot         slot that the tile's beats must carry in ``ret_tag``
12:5    tile_x       tile column, 0 to 239
20:13   tile_y       tile row, 0 to 255
24:21   rate         rate code after substitution (section 4.1)
29:25   last_beat    number of beats of the tile minus one
30      bilinear     fill mode of the frame
63:31   reserved     zero
======= ============ ====================================================

2.4 Rate image (``rimg_``)
--------------------------

The rate reader is an AXI4 read master with a 128-bit data bus. It issues
INCR bursts of 16-byte beats (``rimg_arsize`` = 4), at most one burst per
tile row, and never more than one burst outstanding. A burst starts at a
128-byte aligned address and has at most eight beats, so it never crosses a
4 KB boundary.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
rimg_arvalid   out   1      address valid
rimg_arready   in    1      address ready
rimg_araddr    out   32     burst byte address, 128-byte aligned
rimg_arlen     out   8      beats minus one, 0 to 7
rimg_arsize    out   3      4 (16 bytes)
rimg_arburst   out   2      1 (INCR)
rimg_rvalid    in    1      read data valid
rimg_rready    out   1      read data ready
rimg_rdata     in    128    32 rates, rate n at bits 4n+3:4n
rimg_rresp     in    2      response, OKAY (0) expected
rimg_rlast     in    1      last beat of the burst, ignored (the beats are counted)
============== ===== ====== ==================================================

2.5 Write-back (``wb0_`` to ``wb3_``)
-------------------------------------

Each slice has its own write port to the L2 crossbar. The ports are
identical, and ``wbN`` carries the blocks of pixel columns 4N to 4N+3 of
every tile.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
wbN_valid      out   1      block valid
wbN_ready      in    1      block taken
wbN_addr       out   32     byte address of the 32-byte block
wbN_data       out   256    4x2 pixels, pixel (x, y) of the block at bytes
                            4(4y+x) to 4(4y+x)+3
wbN_strb       out   32     byte enables, four per pixel
============== ===== ====== ==================================================

Blocks are 32-byte aligned, so bits 4:0 of ``wbN_addr`` are always zero.
The four byte enables of a pixel are always equal.

2.6 Register port (``ahb_``)
----------------------------

The register port is an AHB-Lite slave on ``hclk``. It takes 32-bit
accesses only.

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
ahb_hsel       in    1      slave select
ahb_haddr      in    12     byte address, bits 1:0 ignored
ahb_htrans     in    2      transfer type; NONSEQ and SEQ start an access
ahb_hwrite     in    1      write when high
ahb_hsize      in    3      2 (word) expected, not decoded
ahb_hwdata     in    32     write data, in the data phase
ahb_hready     in    1      bus ready
ahb_hreadyout  out   1      slave ready
ahb_hrdata     out   32     read data
ahb_hresp      out   1      0 OKAY, 1 ERROR
============== ===== ====== ==================================================

2.7 Scan
--------

Each slice has 24 chains and the top has 64, so ``scan_in`` and
``scan_out`` are 160 bits wide. Bits 24k to 24k+23 belong to ``u_slice``\ k,
bits 96 to 158 are the top's ``clk`` chains and bit 159 is its ``hclk``
chain.

Every chain is registered at both of its pins. A stage flop next to the
``scan_in`` pin feeds the chain's first flop, and a stage flop next to the
``scan_out`` pin takes its last one. The stages run on the chain's own clock
and pass each bit unchanged. The top's own chains are stitched in layout
between their two stages, so in the RTL each of them holds the two stages
alone. The layout keeps the RTL's link at the output stage's data input and
joins the chain's last flop to its scan input, so that in functional mode
the output stage takes the input stage's bit, as in the RTL.

The chains' sizes are given in the table below, stages included.

============ ======= =========== ===========================================
Chains       Bits    Clock       Flops in a chain
============ ======= =========== ===========================================
Slice        0-95    ``clk``     the slice chain's flops and two stages
Top          96-158  ``clk``     the top's ``clk`` flops shared out, and two
                                 stages
Top          159     ``hclk``    the top's ``hclk`` flops and two stages
============ ======= =========== ===========================================

No chain holds more than 250 flops. A bit shifted in at ``scan_in`` reaches
``scan_out`` as many shift cycles later as its chain holds flops.

3 Registers
===========

3.1 Map
-------

Every register is 32 bits wide. Configuration registers sit on the fabric
side and are copied into the core when a frame starts, so they can be
written at any time. Core registers pass through the clock crossing of
section 3.3.

======= =========== ====== ====== ============================================
Offset  Name        Access Side   Contents
======= =========== ====== ====== ============================================
0x00    CTRL        RW     core   [0] START (write 1, reads 0), [1] BILINEAR
0x04    STATUS      RW1C   core   [0] BUSY (RO), [1] DONE, [2] RATE_ERR,
                                  [3] CODE_ERR, [4] STRAY
0x08    IMG_SIZE    RW     fabric [12:0] width in pixels, [28:16] height
0x0C    RATE_BASE   RW     fabric rate image byte address, bits 6:0 read 0
0x10    RATE_PITCH  RW     fabric bytes between rate rows, bits 6:0 read 0
0x14    DST_BASE    RW     fabric render target byte address, bits 4:0 read 0
0x18    DST_PITCH   RW     fabric bytes between block rows, bits 4:0 read 0
0x1C    TILES_DONE  RO     core   tiles of the current frame that have
                                  returned (section 4.2)
0x20    ID          RO     fabric 0x5652_5301
======= =========== ====== ====== ============================================

Other offsets read 0 and ignore writes, with an OKAY response.

Bits 6:0 of RATE_BASE and RATE_PITCH are not stored, so the rate image and
each of its rows must start on a 128-byte boundary. A row of 240 tiles
takes 120 bytes, so RATE_PITCH is at least 128 for the widest image.

3.2 Register fields
-------------------

Writing 1 to CTRL.START while STATUS.BUSY is 0 copies IMG_SIZE, RATE_BASE,
RATE_PITCH, DST_BASE and DST_PITCH into the core, with the CTRL.BILINEAR
value of the same write, clears DONE and TILES_DONE, and sets BUSY. A START while BUSY is 1 is ignored.
CTRL.BILINEAR reads back the value last written.

The width must be 1 to 3840 and the height 1 to 4096. A frame with a
width or height of 0 sets DONE at once, reads no rate row, launches no
tile and writes nothing.

STATUS.DONE sets, and BUSY clears, within 34 ``clk`` cycles once the last
block of a frame has been written and its last beat has been accepted,
whatever stray beats arrive. The figure is the largest that the
testbench's ``errors`` run reads back through STATUS, so it includes the
read. RATE_ERR sets on any rate-image beat whose RRESP is not OKAY.
CODE_ERR sets at the look-up of each tile whose rate code holds the value
3 in either field, so it can set again after a write of 1 while such tiles
of the row remain. Nibbles past the frame's last tile column, and the codes
of a rate beat with an error response, are not checked. STRAY sets
when a beat names a slot that is not waiting for beats, or a beat index
that is not the slot's next one. Writing 1 to DONE, RATE_ERR, CODE_ERR or
STRAY clears it. A bit that sets in the same cycle as a write clears it
stays set.

3.3 Clock crossing
------------------

An access to a core register holds ``ahb_hreadyout`` low while a toggle
request crosses into ``clk`` and its acknowledge crosses back, each
through two synchronizer stages. The fabric side holds the offset, the
write flag and the write data from the toggle until the acknowledge. The
core half acts on the request at the third ``clk`` edge after its
synchronizer takes the toggle, and its acknowledge carries the read value
and a performed flag, both held with the acknowledge toggle. Counted from
the ``hclk`` edge that ends the address phase to the edge that ends the
data phase, an access completes in 5 to 8 ``hclk`` cycles at 1.0 GHz and
400 MHz, and in 4 to 6 with ``hclk`` at 100 MHz. Configuration registers
answer with no wait state.

The core half answers every request that it receives, also while
``rst_n`` holds the core in reset. The access is performed if the core's
synchronized reset is not asserted at the ``clk`` edge at which the core
half acts. The core registers take that reset at that same edge, so a
performed read returns the whole value that the register held before the
edge, and a performed write takes effect at it. An access that is not
performed has no effect. The fabric side ends every access that sent a
request on its acknowledge, as the following table gives.

============== ==============================================================
Acknowledge    Response
============== ==============================================================
Performed      OKAY; a read returns the value of the acknowledge
Not performed  two-cycle ERROR, ending one ``hclk`` cycle later than OKAY
               would
============== ==============================================================

A response never mixes the two cases, and a write is never carried out
twice or with data other than its own. A core access whose address phase
finds the core-reset indication set (section 3.4) gets the two-cycle ERROR
at once and sends no request. A write that finds it set one cycle later,
when its data is taken, gets the ERROR one cycle later, also without a
request. Because the fabric side waits for the acknowledge, ``clk`` must
run while a core access waits.

3.4 Resets
----------

``rst_n`` resets the core: every unit on ``clk`` and every port on
``clk``. A frame in progress is abandoned, and BUSY and the sticky STATUS
bits clear. The handshake of the register crossing is kept through a core
reset. ``hresetn`` resets the fabric side: the configuration registers, the
AHB state and both halves of the register crossing. The frame in progress
continues, and the core registers keep their values.

``rst_n`` reaches each clock, and ``hresetn`` reaches ``clk``, through a
two-stage synchronizer that asserts and releases on that clock's rising
edges. The fabric side takes ``hresetn`` directly on ``hclk``. A late copy
of it, delayed by two flops on ``hclk``, asserts two edges after the fall
and releases with the rise. Edges are counted from edge 1, the first edge
at which the synchronizer's first stage, or the late copy's first flop,
takes the change. A change that reaches the synchronizer inside the
sampling window of an edge counts from that edge or the next. The timing
constraints bound the path from ``rst_n`` to its synchronizers, and from
``hresetn`` to the synchronizer on ``clk``, at d = 1 ns. With a sampling
window w of 105 ps, which holds the flop's setup and hold and the clock's
setup uncertainty, edge 1 comes at most d + Tc + w after the change at the
pin, where Tc is the period of the clock. In simulation, with no delay from
the pin, edge 1 is the first rising edge after the change. The edges
at which each part of the block takes a reset are given in the following
table.

======== ==================== ============================ ==========================
Reset    Part                 After the fall               After the rise
======== ==================== ============================ ==========================
rst_n    core on ``clk``      ports closed from the fall,  registers run from edge
                              registers reset at edge 3,   3, slices from edge 4
                              slices at edge 4
rst_n    fabric side on       core-reset indication set    indication clear at
         ``hclk``             at edge 3                    edge 3
hresetn  fabric side on       response idle from the fall, runs from the first edge
         ``hclk``             state and read data reset at after the rise
                              edge 1 or 2
hresetn  request toggle, held a last access can be sent at runs from the first edge
         access and           edge 1 or 2, acknowledge     after the rise
         configuration on     synchronizer cleared after
         ``hclk``             edge 2, toggle, held access
                              and configuration registers
                              reset at edge 3
hresetn  core half of the     no request carried out from  runs from edge 3
         crossing on ``clk``  edge 3, handshake reset at
                              edge 3
======== ==================== ============================ ==========================

The ports close at the fall itself, ahead of their registers. ``rst_n``
drives ``ret_ready``, ``rimg_rready``, ``launch_valid``, ``rimg_arvalid``
and every ``wbN_valid`` low through one gate at each pin, and the registers
behind the gates stay in reset until edge 3 of the rise. No port therefore
accepts or starts a transfer from the fall of ``rst_n`` until edge 4 of the
rise, and the outputs are low at power-on while ``rst_n`` is low. The
timing constraints bound the path from ``rst_n`` to these pins at 1 ns,
with the port's output budget inside the bound, so a neighbour's register
sees them low at every ``clk`` edge later than 1 ns after the fall at the
pin. ``test_mode`` holds the gates open, as it holds the synchronized reset
released.

A ``valid`` output falls in reset whether or not its transfer has taken
place, and the block keeps nothing of the abandoned frame. The units on the
other side of the ``clk`` ports must therefore be reset with the core: the
dispatcher's launch and return ports, the AXI interconnect of the rate
image and the L2 crossbar's four write ports. Each must drop what it holds
for the block before edge 4 of the rise, which is the descriptor not yet
taken, the beats of launched tiles, the open burst and the blocks not yet
taken. A transfer that a neighbour takes within 1 ns of the fall is lost
with the rest of the frame.

A dispatcher that kept its tiles would return their beats after the reset,
and the block would take each of them as a beat of the new frame's tile on
that slot, or drop it and set STRAY.

The outcome of a core register access for a fall of ``rst_n`` in any
phase is given below. A request is acted on at a ``clk`` edge counted
from the fall at the core's synchronizer, and the core-reset indication is
read at ``hclk`` edges counted at the fabric side's synchronizer, where it
is set from edge 3 of the fall until edge 3 of the rise.

================================ ============================== ==============================
Case                             Read                           Write
================================ ============================== ==============================
No access                        nothing is sent, and the       as for a read
                                 handshake is kept
Acted before ``clk`` edge 3      OKAY with the whole value from OKAY; the write takes effect
                                 before the reset               and is reset at edge 3 with
                                                                the core registers, so a START
                                                                starts a frame that the reset
                                                                abandons
Acted at ``clk`` edge 3 or later ERROR after the acknowledge,   ERROR after the acknowledge,
                                 no effect                      no effect
Indication set at address phase  ERROR at once, no request      ERROR at once, no request, no
                                                                effect
Indication set at data phase     (reads send at address phase)  ERROR one cycle later, no
                                                                request, no effect
Address phase after the rise     served as in section 3.3 once  as for a read
                                 the indication is clear
================================ ============================== ==============================

The outcome of a core register access for a fall of ``hresetn`` is given
below. ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the fall, and
the fabric side drops the access at the first or second ``hclk`` edge after
it. The AHB master, which takes the same reset, is owed no response. A
request is acted on at a ``clk`` edge counted from the fall at the
crossing's synchronizer.

================================ ============================== ==============================
Case                             Read                           Write
================================ ============================== ==============================
No access                        nothing reaches the core, and  as for a read; a STATUS bit
                                 both halves return to zero     set since the last write keeps
                                                                its value
No request sent yet              dropped, no request            dropped, no request, no effect
Acted before ``clk`` edge 3      dropped, no effect             carried out once, with its own
                                                                offset and data
Acted at ``clk`` edge 3 or later dropped, no effect             not carried out
Sent at ``hclk`` edge 1 or 2     dropped, no effect             toggle, offset and data sent
                                                                together, then carried out
                                                                once with its own offset and
                                                                data or not at all; a
                                                                configuration write can be
                                                                taken and is cleared at edge 3
First ``hclk`` cycle after rise  served; a core access can take as for a read
                                 one ``hclk`` cycle more than
                                 in section 3.3
================================ ============================== ==============================

The configuration registers keep their values until ``hclk`` edge 3, by
which time the core half no longer carries out a request. A CTRL write
with START that the core half carries out after ``hresetn`` falls
therefore copies the configuration as it was written before the fall, and
the frame runs with it while the fabric side is in reset.

The fabric side takes ``hresetn`` synchronously, but ``hresetn`` also
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low through one gate each,
as AHB-Lite asks of a slave in reset. A waiting access and the first cycle
of an ERROR therefore end at the fall itself. The port budgets of
``hresetn`` and the AHB outputs time this path within ``hclk``.

With both resets low together, a write is carried out only if the core
half acts before edge 3 of each reset, since from edge 3 of ``rst_n`` it
is not performed. Every write carried out is therefore cleared at edge 3
of ``rst_n``, and the crossing is empty when both rise.

``rst_n`` must be held low for at least 18 ``clk`` cycles and 6 ``hclk``
cycles, and ``hresetn`` for at least 16 ``clk`` cycles and 6 ``hclk``
cycles. At 1.0 GHz and 400 MHz this is 18 ns for ``rst_n`` and 16 ns for
``hresetn``, and over the clock ranges of section 1 it is at most 60 ns
(``hclk`` at 100 MHz). Between two resets ``hresetn`` must stay high for
at least 3 ``hclk`` cycles and 1 ns, and ``rst_n`` needs no minimum high
time. After ``rst_n`` rises, ``ret_ready`` and ``rimg_rready`` can rise
after edge 3 of the rise, so no ``clk`` port transfer takes place before
edge 4, counted as for the fall. The register port answers core accesses
normally from ``hclk`` edge 3 after the rise, which is at most
d + 3 Th + w after the rise at the pin (8.6 ns at 400 MHz, 31.1 ns at
100 MHz). An earlier core access gets the two-cycle ERROR. The fabric
side uses ``hresetn`` directly, so an access in the first ``hclk`` cycle
after ``hresetn`` rises is served. The derivations are given in
*Havenstone-VRS specification*, section 9.

Release 2.0 behaved differently in four ways. Its synchronizers asserted a
reset as soon as it reached them, and each register took the assertion at
the first edge after it, untimed. A core access still waiting when the
fabric side saw ``rst_n`` ended with ERROR even if the core had carried it
out, and ``rst_n`` also cleared the core half of the crossing.
``hresetn`` cleared the request toggle, the held access and the
configuration registers at its first ``hclk`` edge. Finally ``rst_n`` had a minimum of 16 ``clk`` cycles, since
its assertion took no edges. A fall of ``rst_n`` close to an ``hclk`` edge
could then end a waiting access with OKAY and stale data
(*Havenstone-VRS design review*, section 3.1).

4 Transfer rules
================

4.1 Rate image
--------------

The rate image holds one 4-bit code per tile, row-major, two per byte with
the even tile in the low nibble. Tile row r starts at byte
RATE_BASE + r x RATE_PITCH. Bits 1:0 of a code give log2 of the coarse
pixel width W and bits 3:2 log2 of its height H. A field of 3 is taken as 0
(a size of 1) and sets CODE_ERR. A beat with an error response gives rate
0 (1x1) for all 32 of its tiles and sets RATE_ERR. The substituted code is
the one sent in the descriptor.

4.2 Launch order and return order
---------------------------------

A frame is cut into strips of 16 tile rows. Within a strip, tiles are
launched by diagonal from the right: in a frame X tiles wide, tile (x, y)
belongs to diagonal d = (X - 1 - x) + 2(y mod 16), diagonals are taken in
rising order and, within one, rows from top to bottom. In a bilinear frame
a tile is launched only when its right and upper neighbours have returned
every beat, when no tile of tile row y - 16 is still waiting for a beat,
and when a slot is free. In a nearest frame a tile is launched when a slot
is free. Up to 32 tiles are in flight. A tile has returned once its last
beat has been accepted and checked against its slot, a cycle after the
acceptance at the earliest.

The dispatcher must return every beat of every launched tile, in the
tile's row-major sample order, eight samples to a beat. A tile of rate WxH
has 16/W by 16/H coarse samples and 32/(WH) beats. With W = 1 a coarse row
takes two beats, and with W = 4 a beat holds two rows. Beats of different
tiles may be interleaved in any order. A beat that names a slot not
waiting for beats, or a beat index other than the slot's next, is accepted
and dropped, and sets STRAY.

The dispatcher's round trip R is the number of cycles from the edge of a
tile's launch transfer to the edge from which its first beat is valid, so
that beat can be accepted R + 1 cycles after the launch at the earliest.
Since a tile of a bilinear frame is launched only after its right neighbour
has returned every beat, each tile row has one tile receiving at most, and
a row passes a tile every R + n + 3 or R + n + 4 cycles, where n = 32/(WH)
is the tile's beats, because at R = 0 the next tile's first beat is
accepted four or five cycles after the last beat (*Havenstone-VRS
specification*, section 4.2). A nearest frame keeps up to 32 tiles receiving, so its rate
holds while R stays below about 32n cycles. A
beat carries WH/4 cycles of work for every lane, so up to WH = 4 the return
port sets the rate and above it the lanes do. Each row starts two
diagonals after the row above, so in a frame X tiles wide about X/2 rows
receive at once, and the rows that receive together number

``N' = min(N, ceil(X/2))``

where N is the strip's tile rows (16, or fewer in the last strip of a
short image). With the longer period, these rows keep the rate of R = 0 in
the middle of the strip while

``R <= N' x max(n, 8) - n - 4``

The following table gives this bound for the rates measured in
*Havenstone-VRS specification*, section 10.4, in a full strip and in an
image of four tile rows (64 pixels high), both at least 2N tiles wide so
that N' = N. A longer round trip lowers the
rate to about N' x n beats per R + n + 4 cycles at most. At the start and the end of
a strip fewer rows receive, so a frame's rate falls below that of R = 0
even within the bound, by more as R grows and by less as the image widens.

====== ========== ================== =================
Rate   Beats n    Bound, 16 rows     Bound, 4 rows
====== ========== ================== =================
1x1    32         476 cycles         92 cycles
2x2    8          116 cycles         20 cycles
4x4    2          122 cycles         26 cycles
====== ========== ================== =================

Frames one or two tiles wide have no such middle. With X = 1 each tile
waits for the one above it, so one tile receives at a time and a frame
takes n beats per R + n + 3 cycles at best, 32 beats in 35 cycles (0.91
beats a cycle) at 1x1 and R = 0. With X = 2 two tiles receive at a time
but share the return port, 2n beats per R + 2n + 3 cycles, or about 0.38
beats a cycle at 1x1 and R = 100. In both cases the lanes bound the rate as well, at one beat a
cycle up to WH = 4 and 4/(WH) beats a cycle above it.

4.3 Fill
--------

The coarse sample of a WxH coarse pixel stands at its top-left pixel. For a
pixel at offset (i, j) in its coarse pixel, with a = 4i/W and b = 4j/H,
bilinear fill gives each channel as

``(  (4-a)(4-b) S00 + a(4-b) S10 + (4-a)b S01 + ab S11 + 8 ) >> 4``

where S00 is the pixel's own sample, S10 the sample W pixels to the right,
S01 the sample H pixels below and S11 the sample diagonally beyond. Nearest
fill gives S00.

A neighbour sample at pixel position (x, y) is the sample of the coarse
pixel that covers (min(x, width-1), min(y, height-1)), at the rate of the
tile that holds that position. Positions beyond the image are therefore
clamped to its last column and row, and tiles of different rates meet
without special cases.

4.4 Write-back
--------------

Each pixel inside the image is written exactly once per frame. A block
covers pixels 4bx to 4bx+3 of rows 2by and 2by+1 and is written at
DST_BASE + by x DST_PITCH + 32 bx. Pixels outside the image have their
strobes low, and a block with no pixel inside the image is not written.
Blocks are written on port ``wb``\ (bx mod 4). The order of blocks on a
port is free.

4.5 Latency
-----------

A write-back block needs the beats that carry the samples of its pixels
and of their neighbours with a non-zero weight. Its latency counts from
the rising edge of ``clk`` at which the last of those beats is accepted to
the one at which the block is transferred. Under the return order of
section 4.2 it is at most 18 cycles without back-pressure, that is for a
block whose last beat is accepted once every block owed for the beats
accepted up to the last cycle with a ``wbN_ready`` low has been
transferred, and with every ``wbN_ready`` high from then until the block
is transferred. Under back-pressure the latency is not bounded by this
figure, because the work queued in the slices waits for the ports.

``ret_ready`` can stay low for a few cycles between beats while the work of
earlier beats is still queued for the lanes. It does not depend on
``ret_valid`` or ``ret_tag`` in the same cycle, so it can also fall for a
cycle after a cycle in which no beat was offered.

4.6 Conflicts
-------------

The following cases can meet on one resource, with the outcome the block
gives.

================================= ============================================
Case                              Outcome
================================= ============================================
Two tiles on one slot             Cannot occur: a slot is reused only after
                                  its tile's last beat has been accepted and
                                  checked, and the new tile's beats are
                                  taken in order behind it.
Beat for a slot not in flight     Dropped, STRAY set, other slots unaffected.
Beat index out of order           Dropped, STRAY set; the tile then waits for
                                  the expected beat.
Register write during a frame     Configuration registers take the value for
                                  the next START; the frame keeps its copy.
                                  A CTRL write sets BILINEAR for the next
                                  frame; START is ignored.
STATUS read while the core sets   The read returns the value before or after
a bit                             the update; a bit never reads as cleared
                                  unless written with 1.
RRESP not OKAY                    Rates of that beat taken as 1x1, RATE_ERR
                                  set, the frame completes.
Rate field of 3                   Field taken as 0, CODE_ERR set.
Write port held not ready         The slice stalls, then ``ret_ready`` falls;
                                  no block is lost or doubled.
Rate beat written while launch    The write goes first, and the look-up waits
looks up a rate                   two cycles for each beat, so up to 16
                                  cycles behind an eight-beat burst. No
                                  descriptor carries a rate of another tile
                                  row (*Havenstone-VRS specification*,
                                  section 8).
================================= ============================================
