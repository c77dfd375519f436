====================================
Run 4: first placed top
====================================

.. ----------------------------------------------------------------------
.. 04_top_first_placement.rst  top floorplan and placement
.. ----------------------------------------------------------------------

1 Run
=====

The top at commit e01b248 was placed with the four routed slices as blocks
(``make place-top``, 4 threads, 20 s). The die is 505.5 x 252.5 um, the
slices stand at y = 20 um with 10.1 um channels, and utilization is 59.5%.

.. image:: pictures/vrs_top_place1.png

2 Paths
=======

The worst setup paths at SS after placement are these.

============ ====== ========== ============================================
Unit         Ends   Worst (ps) Start
============ ====== ========== ============================================
u_slice*     13     -110.2     ``scan_in[77]`` into a slice's scan input
u_return     6      -33.9      ``u_return.port_slot`` to the skid buffer
============ ====== ========== ============================================

The scan input paths are timed in the func mode, where the port's 550 ps
budget and the slice's own 600 ps input budget add to more than the
period. They carry no data in that mode, so the top needs a written
exception or its own registered scan inputs. The return station path is
the slot lookup of the head beat, which has 34 ps to find.

3 Not checked
=============

The top's 14,557 flops do not fit 15 chains of 250, so the scan check of
the floorplan fails until the chain count grows.
