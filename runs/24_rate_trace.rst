=============================================
Run 24: return port trace of the rate frames
=============================================

.. ----------------------------------------------------------------------
.. 24_rate_trace.rst  bilinear rate causes from the return port trace
.. ----------------------------------------------------------------------

1 Change
========

Commit a17d9f0 makes the block checker keep the return port's state in
every cycle from a frame's first beat, and the ``rate_1x4`` run print it
for each frame as beats, ready-low cycles and idle cycles, with the place
of each stretch in the beat span. No figure and no check is added, and
the RTL is that of 764473a.

2 Result
========

The ``rate_1x4`` run (seed 9) was run in the simulator and in the sign-off
command's bench group (lock, design and bench groups pass), with the same
lines in both. Every bench figure equals run 22's.

.. code-block:: text

   1x4 bilinear: 256 beats in 276 cycles, 8 with ret_ready low (stretches count x length: 4x1 2x2, at 169+1 193+2 196+1 221+1 237+2 240+1), 12 idle (start+length: 8+3 19+3 254+3 265+3)
   4x1 bilinear: 256 beats in 519 cycles, 251 with ret_ready low (stretches count x length: 118x2 5x3), 12 idle (start+length: 15+3 33+3 483+3 501+3)
   2x2 bilinear: 256 beats in 271 cycles, 3 with ret_ready low (stretches count x length: 3x1, at 193+1 218+1 235+1), 12 idle (start+length: 8+3 19+3 249+3 260+3)

The causes are given in *Havenstone-VRS design review*, section 2.3. The
idle stretches lie at the ends of the strip, and 4x1 bilinear loses one
cycle a beat to S1's two cycles for a bilinear W = 4 beat. The tiles in
flight during the idle stretches, and the beats behind the few ready-low
cycles of 1x4 and 2x2 bilinear, were not traced.
