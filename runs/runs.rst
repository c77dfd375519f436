===================
Havenstone-VRS runs
===================

.. ----------------------------------------------------------------------
.. runs.rst  table of runs that decided something
.. ----------------------------------------------------------------------

1 Run table
===========

Each row is one run of the flow or the testbench at the commit given.
Slack is at SS in the ``func`` mode, hold at FF; a dash means that the stage
was not reached. Overflow is in global-route tracks over the adjusted
capacity.

=== ================ ======== ============= ========= ========= ========= ========= ====== ======== ============
Run Level            Commit   Stage reached WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC    Cells    Area (um2)
=== ================ ======== ============= ========= ========= ========= ========= ====== ======== ============
1   vrs_slice        ba9de68  synthesis     0 (est.)  --        --        --        --     20,083   7,037
1   vrs_top          e01b248  synthesis     2 (est.)  --        --        --        --     52,796   11,513
2   vrs_slice        f2efa34  placement     +35.7     0         --        0         --     20,083   3,725
3   vrs_slice        f2efa34  GDS, sign-off +29.7     0         +4.9      0         0      24,168   3,971
4   vrs_top          e01b248  placement     -110.2    -315.7    --        0         --     52,796   9,968
5   vrs_top (bench)  e01b248  RTL bench     --        --        --        --        --     --       --
6   vrs_top (bench)  155a671  RTL bench     --        --        --        --        --     --       --
6   vrs_slice        155a671  placement     +32.9     0         --        --        --     20,603   3,793
7   vrs_slice        f9ef8d9  GDS, sign-off +26.3     0         +5.8      0         0      24,486   3,991
8   vrs_top (bench)  69dee5c  RTL bench     --        --        --        --        --     --       --
8   vrs_slice        69dee5c  placement     +33.3     0         --        --        --     19,480   3,540
9   vrs_top          8428c68  GDS, sign-off +25.6     0         +18.5     326       0      80,231   10,575
10  vrs_slice        c1286f3  GDS, sign-off +8.4      0         +8.6      0         0      19,448   3,805
11  vrs_top (bench)  b1d4060  RTL bench     --        --        --        --        --     --       --
11  vrs_slice        b1d4060  GDS           +11.1     0         +8.5      --        0      21,831   --
11  vrs_top          b1d4060  GDS           -12.4     --        +1.8      --        0      49,178   --
12  vrs_top          687f60d  GDS           +30.6     0         +15.6     --        0      43,662   --
13  vrs_top (bench)  c02776e  RTL mutants   --        --        --        --        --     --       --
14  vrs_slice        c28a6c1  GDS, sign-off +16.0     0         +7.8      0         0      21,799   4,059
14  vrs_top          c28a6c1  GDS, sign-off +0.7      0         +11.2     0         0      45,365   --
15  vrs_slice        669df67  GDS, sign-off +16.0     0         +7.8      0         0      21,799   4,059
15  vrs_top          669df67  GDS, sign-off +25.4     0         +6.7      0         0      45,365   --
16  vrs_top          41e63fc  GDS, slack    +1.0      0         +15.7     --        0      45,365   --
17  vrs_top (bench)  67a9226  RTL bench     --        --        --        --        --     --       --
17  vrs_top          67a9226  GDS, slack    +4.4      0         +18.9     --        --     --       --
18  vrs_slice        53676b9  GDS, sign-off +16.0     0         +7.8      0         0      21,799   4,059
18  vrs_top          53676b9  GDS, sign-off +5.4      0         +14.6     0         0      44,195   10,195
19  vrs_top          b42a3ed  GDS, slack    +14.0     0         +12.7     --        0      68,691   9,504
20  vrs_top (bench)  e2af337  RTL bench     --        --        --        --        --     --       --
20  vrs_top          230a801  GDS, flow     +16.9     0         +12.8     --        0      --       8,525
21  vrs_slice        73859eb  GDS, sign-off +16.0     0         +7.8      --        0      21,799   4,059
21  vrs_top          73859eb  GDS, sign-off +14.7     0         +12.7     --        0      39,694   8,525
22  vrs_slice        72aef4b  GDS, release  +16.0     0         +7.8      --        0      21,799   4,059
22  vrs_top          72aef4b  GDS, release  +14.7     0         +12.7     --        0      39,694   8,525
23  vrs_top (bench)  650aef5  RTL bench     --        --        --        --        --     --       --
24  vrs_top (bench)  a17d9f0  RTL bench     --        --        --        --        --     --       --
25  vrs_top (bench)  3ae9836  RTL bench     --        --        --        --        --     --       --
26  vrs_top_eco1     78a1042  GDS, sign-off +15.4     0         +12.7     --        0      39,548   8,536
27  vrs_slice        1f43863  GDS, release  +16.0     0         +7.8      --        0      21,799   4,059
27  vrs_top          1f43863  GDS, release  +14.7     0         +12.7     --        0      39,694   8,525
27  vrs_top_eco1     1f43863  GDS, release  +15.4     0         +12.7     --        0      39,548   8,536
28  vrs_top          febc78d  GDS, sign-off +14.8     0         +12.4     --        0      40,989   8,700
29  vrs_slice        845d860  GDS, release  +16.0     0         +7.8      --        0      21,799   4,059
29  vrs_top          845d860  GDS, release  +14.8     0         +12.4     --        0      40,989   8,700
=== ================ ======== ============= ========= ========= ========= ========= ====== ======== ============

The records below give the cause and the fix of each.

- ``01_first_synthesis.rst``: first synthesis of both levels and the choice of ``LANES``.
- ``03_slice_first_layout.rst``: first routed slice and its sign-off run.
- ``04_top_first_placement.rst``: first placed top.
- ``05_first_bench.rst``: first testbench run on the full RTL.
- ``06_bench_misses.rst``: slice 3's pixel and latency misses, before and after.
- ``07_slice_signoff.rst``: slice rebuilt and signed off in full at the band-only commit.
- ``08_lane_stage.rst``: fill lanes in one stage, slice 3's latency misses from 54 to 30.
- ``09_top_first_route.rst``: first routed top and its timing sign-off.
- ``10_slice_signoff.rst``: slice rebuilt and signed off at the one-stage lanes.
- ``11_latency_cut.rst``: slice 3's latency cut, every bench run passing at 18 cycles at most.
- ``12_top_area.rst``: the top's synthesized cells from 49,719 to 43,662.
- ``13_mutants.rst``: testbench frames for the surviving mutants, 93.3% caught.
- ``14_signoff.rst``: sign-off of both levels at the frozen RTL; the slice passes.
- ``15_top_grid_skew.rst``: the top's grid, bumps and return port clock; the top passes every group but the goals.
- ``16_hold_buffers.rst``: hold buffers of the top's port buses, on the write-back pin side from 4,761 to 793.
- ``17_throughput_latency.rst``: nearest frames launch on a free slot, the shorter launch path and the heavy beat's wait; ``beats_per_cycle`` 1.000 and every block within 18 cycles, the hoarded frame included.
- ``18_release.rst``: release 1.0, ``make signoff`` from a fresh clone of 53676b9; the slice passes with and without the release bars, the top is open on ``pixels_per_lane_cycle`` alone, and the edge latency checks fail.
- ``19_hold_buffers.rst``: the top's hold buffers by class and cause, from 14,230 to 5,443, and the shader return's pins at the north-west corner.
- ``20_revision2.rst``: revision 2 on RTL; every run passes, edge latency 7, ``pixels_per_lane_cycle`` and 4x1 nearest at 1.000.
- ``21_release2.rst``: revision 2 built from a fresh clone of 73859eb, its recorded figures and the slice's release bars.
- ``22_release2_signoff.rst``: release 2.0, the sign-off command with its release bars on both levels from a fresh clone of 72aef4b: SIGNOFF PASS at the slice (29 groups) and the top (30 groups), and every own check passing.
- ``23_reset_reads.rst``: the ``resets`` run's read sweeps with their outcome and read data checked; bench, coverage, mutants and gatesim unchanged.
- ``24_rate_trace.rst``: return port trace of the rate frames, with the causes of the bilinear rates.
- ``25_eco1_tests.rst``: ECO 1's reset sweeps, passing on the ECO's RTL in the simulator and Verilator (7.1 s for the twelve runs in the sign-off build, 12.3 s with ``--binary``), the ``hresetn`` START sweep checking the frame that each START carried out runs from the configured values, and the fault copies, four of which release 2.0 hides at the ports.
- ``26_eco1_layout.rst``: ECO 1's netlist change, layout stage and first sign-off runs on release 2.0's routed top: the three faults that whole sign-off runs found in earlier ECO layouts (unescaped names, new loads on port nets, no load repair; a cell shifted by the hold repair) and their fixes; every group run passes at 78a1042, with the before-and-after table.
- ``27_release21.rst``: release 2.1, ``make signoff SIGNOFF_FLAGS=--release`` as one command from a fresh clone of 1f43863.
- ``28_release22_layout.rst``: the top of release 2.2, laid out from the RTL with ECO 1 merged and six departures of release 2.1 mended, and its first sign-off runs; the floorplan check's list of unscanned synchronizers and the flat checks on the hand-off SDC.
- ``29_release22.rst``: release 2.2, ``make signoff SIGNOFF_FLAGS=--release`` as one command from a fresh clone of 845d860: SIGNOFF PASS at both levels and every own check passing.
