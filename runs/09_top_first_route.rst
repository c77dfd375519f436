====================================
Run 9: first routed top
====================================

.. ----------------------------------------------------------------------
.. 09_top_first_route.rst  top from netlist to GDS and timing sign-off
.. ----------------------------------------------------------------------

1 Run
=====

The top at commit 8428c68 was taken from synthesis to GDS (``make
gds-slice views-slice``, then ``make gds-top``, 4 threads) with the four
routed slices as macros. Synthesis to GDS took about 15 minutes, most of it
in the clock tree stage, and the detailed route 20 s. Sign-off was run as
``signoff run signoff/vrs_top.toml --only slack,electrical`` into
``build/signoff/top-timing-1``, followed by ``make check-clock-skew`` and
``make check-flat-timing``. A second run with ``--only
clocks,sdc,constrained,exceptions,routing`` went into
``build/signoff/top-timing-2``, and the bench was run by ``--only
design,bench``.

.. image:: pictures/vrs_top_route1.png

2 Cause and fix
===============

The route before these changes, at commit f655282, missed setup by 155 ps
at SS, nearly all on scan paths in the func mode. There the scan ports fall
under the catch-all budget of 550 ps in and 450 ps out, and the slice's own
600 ps budget on its scan pins comes on top, with several hundred um of
wire between the south-edge pins and the far slices. Each of the 160 chains now
has a stage flop at its ``scan_in`` pin and another at its ``scan_out``
pin, placed under the pin and held there through global placement. The
port budget then meets a flop beside the pin, and the link to the slice or
to the top's own chain has a whole cycle. The top's own chains are
stitched between their two stages, and each chain grows by two flops, to
191 to 233.

Once the scan paths met, the return station's ``ret_ready`` register was
left. It takes both ``ret_valid`` and ``ret_tag`` (550 ps budget each)
through the heavy-slot lookup and the station's deepest path, a 6-bit
limit check that met by 3.8 ps. The limit is now checked ahead of the late
inputs for a taken beat and for none, so that ``taken`` and the lookup only
steer the last gate (proven equal to the previous RTL in Yosys). The return
pins were moved to the east end of the north edge's west third, 96 um
nearer the station, and two delay buffers on the register's clock pin
give both of its input paths 57 ps at SS.

One clock tree run went from -90 to -440 ps after repair. The hold repair
of the shift paths leaves the scan enable free, and its own paths, timed
against the 550 ps core budget, missed setup by 1.4 ns. The repair's
recovery of setup then resized most of the design for them. The scan
enable's port is now disabled in timing for that step. The outer slices'
clock branches had a corner buffer that made them late, so both register
trees were delayed by a buffer, and the branches now run straight from the
hub to the buffer below each pin.

3 Figures
=========

The table below compares the route of commit f655282, whose figures were
taken over from that run and not reproduced here, with this run.

=============================== ============== ============== ============
Figure                          f655282        8428c68        Target
=============================== ============== ============== ============
Setup slack, SS, func           -155 ps        +25.6 ps       0 or more
Hold slack, FF                  +6.1 ps        +18.5 ps       0 or more
Router violations               31             0              0
Clock insertion, SS             about 600 ps   509.3 ps       595 ps
                                (estimate)
Core skew, SS and FF            about 60 ps    78.7, 41.8 ps  100 ps
                                (estimate)
Flat setup, SS                  --             +2.0 ps        0 or more
Flat hold, FF                   --             +11.1 ps       0 or more
Global route overflow           --             326 tracks     --
Cells, without taps and fill    --             80,231         --
Cell area                       --             10,575 um2     --
Utilization                     --             59.8%          --
=============================== ============== ============== ============

The overflow is over the adjusted capacity on 314 gcell edges, each of
which had free tracks, and the detailed route ended with no violation.
Sign-off passed 48 of 48 slack items and 13 of 13 electrical items. Its
worst lines were these::

    setup/func/SS   0.025606 ns (at least 0), rimg_rvalid to u_rate_reader.set_rate_err$_SDFF_PP0_/D
    setup/func/TT   0.14116 ns (at least 0), ret_tag[1] to u_return.ret_ready$_SDFF_PP0_/D
    hold/func/FF    0.018519 ns (at least 0), ret_data[222] to u_return.skid_data[0][222]$_DFFE_PP_/D
    hold/shift/SS   0.044333 ns (at least 0), scan_in[131] to u_scan_ports.core_in_stage[131]$_DFF_P_/SI
    setup/shift/SS  6.5846 ns (at least 0), scan_in[159] to u_scan_ports.fabric_in_stage$_DFF_P_/D
    slew/func/SS    0 pins over; worst _052092_/A 0.1275 ns (at most 0.32)
    port_buffers    0 ports meet logic with no buffer or pad between

The clock and flat timing checks across both levels gave these::

    SS   skew 78.7 ps (slice_pitch[0]$_DFF_P_/CLK at 430.6, u_return.ret_ready$_SDFF_PP0_/CLK at 509.3), insertion 509.3 ps
    FF   skew 41.8 ps (u_scoreboard.rows[9][3]$_DFFE_PP_/CLK at 249.2, u_return.ret_ready$_SDFF_PP0_/CLK at 291.0), insertion 291.0 ps
    SS   worst_setup_slack_ps   2.0   ret_valid to u_return.ret_ready$_SDFF_PP0_/D
    FF   worst_hold_slack_ps   11.1   u_slice1/g_lane[5].u_lane.upper_blend[12]$_DFF_P_/QN to u_slice1/g_lane[5].u_lane.lower_blend[18]$_DFF_P_/SI

``make check-scan-top`` traced and shifted all 160 chains on the routed
netlist, 191 to 233 flops each, stages included. ``make
check-flat-timing-bad`` and ``make check-clock-skew-bad`` failed their bad
case on each expected fault, as designed.

The second sign-off run passed sdc (21 of 21 items), constrained (19 of
19), exceptions (3 of 3) and routing (5 of 5). It failed clocks on one item
of 16::

    fail port_skew/func/SS/clk: 0.055652 ns (at most 0.05), u_return.ret_ready$_SDFF_PP0_/CLK at 0.5205, mean 0.4649; 1 of 3923 port registers over

The bench passed design (14 of 14) and failed nine of its twelve runs on
the latency and pixel misses that the pending list already names.

4 Not checked
=============

The two delay buffers on ``ret_ready``'s clock put it 55.7 ps after the
port registers' mean, over the 50 ps that the clocks check allows, so that
check fails and is open. One buffer less would take about 30 ps from the
return tag's path, which keeps 26.2 ps at SS, so the fix needs a faster
path into ``ret_ready`` rather than less skew.

DRC, LVS, equivalence, the RTL match, crossings, power and drop were not
run on this layout. The return station's changes were proven equal to the
RTL before them, and the scan stages were exercised only by the scan shift
check and the bench, which does not check ``scan_out``.

The 31 router violations of the earlier route were not diagnosed. This
layout routed clean in its first detailed route, so their cause is not
known.

``ret_ready`` is now the latest register at both corners, and it sets the
skew figure at SS. Flat timing at SS keeps only 2.0 ps on its input path,
against the 25.6 ps that sign-off reads with the slices' Liberty views.
Flat timing also reports 33 drivers without parasitics (the CON outputs of
full adders, and one buffer in each slice), which were listed and not
examined further.

Hold repair added 15,725 buffers, of which 10,876 drive a scan input
directly and 3,043 another hold buffer, so most of the cell count above
synthesis is on the shift links between neighbouring flops.
