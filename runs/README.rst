Runs
====

Each row is a run that decided something. Slack is in ns at the slow corner
for setup and the fast corner for hold, taken by sign-off on extracted
parasitics where the stage reached routing, and by the router's own timer
otherwise. Overflow is global-route overflow against the real track
capacity, and DRC is the router's count after detailed routing. Area is the
standard-cell area without filler. The records next to this file give the
paths, the causes and the fixes.

Besides the records, this folder holds generated files: the layout pictures
(``layout_a.png`` by ``scripts/layout_png.py``, ``layout_a_eco1.png`` by
``scripts/eco_png.py``, ``layout_a_metal1.png``, ``layout_2lane_a.png`` and
``layout_2lane_power_a.png`` by ``scripts/spare_png.py`` (``make
part-picture`` writes the last two as ``spares.png`` in the build of
releases 2.0 and 2.1, revision A, and ``layout_1lane_a.png`` in that of
release 1.4, with ``PART=1lane``),
and the congestion pictures of ``04_keepout_eco.rst``), the maps of release 1.3's change onto spares
(``spare_map_a.json`` and ``spare_map_b.json``, written by
``scripts/eco_patch.py`` as ``spare_map.json`` in each revision's build), and
``signoff.csv``, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES = 2
     - working tree of 13a6c8c, register port files not yet committed
     - synthesis
     - -1.10 (ideal clocks)
     -
     -
     -
     -
     - 668,000
     - ``01_first_synthesis.rst``
   * - synthesis, LANES = 1, depth 12
     - 6a26c77 with the register port files
     - synthesis
     - -1.23 (ideal clocks)
     -
     -
     -
     -
     - 617,136 with scan flops
     - ``01_first_synthesis.rst``
   * - layout trial 2
     - 6a26c77 with the register port files
     - routed, timing and layout items
     - -3.73 (shift)
     - -3.73
     - +0.04
     - 0
     - 0
     - 716,170
     - ``02_first_layout.rst``
   * - layout trial 3
     - a9650f5 with the register port files
     - routed, timing items
     - +0.73
     - 0
     - +0.04
     - 0
     - 0
     - 714,710
     - ``02_first_layout.rst``
   * - sign-off, revision A
     - 16987ee
     - sign-off, every check passed
     - +0.847
     - 0
     - +0.056
     - 0
     - 0
     - 712,471
     - ``03_signoff.rst``
   * - sign-off, revision B
     - 16987ee
     - ``SIGNOFF PASS``
     - +0.823
     - 0
     - +0.089
     - 0
     - 0
     - 713,139
     - ``03_signoff.rst``
   * - ``make signoff`` in a clean clone, both revisions
     - 496cebf
     - ``SIGNOFF PASS`` for A and B, own checks passed
     - +0.847, +0.823
     - 0
     - +0.056, +0.089
     - 0
     - 0
     - 712,471, 713,139
     - ``03_signoff.rst``
   * - keep-out blocked on Metal1 to TopMetal1, ECO stage, revision A
     - 22f6fe9
     - sign-off without the function checks, every check run passed
     - +0.957
     - 0
     - +0.091
     - 0
     - 0
     - 707,801
     - ``04_keepout_eco.rst``
   * - keep-out blocked on Metal1 to TopMetal1, ECO stage, revision B
     - 22f6fe9
     - sign-off without the function checks, every check run passed
     - +0.775
     - 0
     - +0.074
     - 0
     - 0
     - 713,366
     - ``04_keepout_eco.rst``
   * - sign-off with ``--record``, both revisions
     - 558dcb2
     - ``SIGNOFF PASS`` for A (29 passed) and B (30 passed)
     - +0.957, +0.775
     - 0
     - +0.091, +0.074
     - 0
     - 0
     - 707,801, 713,366
     - ``04_keepout_eco.rst``, ``signoff.csv``
   * - release 1.0, ``make signoff`` in a clean clone, both revisions
     - 8f38897
     - ``SIGNOFF PASS`` for A and B, views and own checks passed
     - +0.957, +0.775
     - 0
     - +0.091, +0.074
     - 0
     - 0
     - 707,801, 713,366
     - ``05_release.rst``
   * - ECO 1, first patch on revision A, reuse by random values only
     - 2c68de8
     - routed; ``equiv`` failed on 21 registers
     - +0.847 (flow's own)
     - 0
     - +0.082 (flow's own)
     - 0
     - 0
     -
     - ``06_eco1.rst``
   * - ECO 1 with proven reuse and repair on sign-off's parasitics, both
       revisions, with ``--record``
     - d0aa37a
     - ``SIGNOFF PASS`` for A (30 passed) and B (30 passed)
     - +0.958, +0.706
     - 0
     - +0.099, +0.101
     - 0
     - 0
     - 709,118, 714,888
     - ``06_eco1.rst``, ``signoff.csv``
   * - release 1.1, ``make signoff`` in a clean clone, all four layouts
     - 159832a
     - ``SIGNOFF PASS`` for 1.0 A and B and ECO 1 A and B, views and own
       checks passed
     - +0.958, +0.706
     - 0
     - +0.099, +0.101
     - 0
     - 0
     - 709,118, 714,888
     - ``07_release_1_1.rst``
   * - release 1.2, spares in both layouts of 1.1, with ``--record``
     - 5bd8bcb (layouts), working build
     - ``SIGNOFF PASS`` for A and B (30 passed each), own checks passed
     - +0.958, +0.697
     - 0
     - +0.099, +0.101
     - 0
     - 0
     - 717,822, 722,699 with spares
     - ``08_spares.rst``, ``signoff.csv``
   * - release 1.3, spares nearest each cell's own place
     - working tree after 5bd8bcb
     - routed; timing stage stopped
     - -0.041, -0.794 (flow's timing on sign-off's extraction)
     -
     - +0.084, +0.080
     - 0
     - 0
     - unchanged
     - ``09_metal1.rst``
   * - release 1.3, fewest groups, moves and swaps, fanout split; then
       slack-aware reuse
     - 0b64cac, 485bce5
     - routed; B stopped in the timing stage
     - +0.542, -0.006; +0.791, -0.847 (flow's timing)
     -
     - +0.084, +0.080
     - 0
     - 0
     - unchanged
     - ``09_metal1.rst``
   * - release 1.3, spare buffers on long new nets; B failed sign-off's
       clock slew (152 ps at typical on the spare flop's leaf)
     - 61b5175
     - routed; ``SIGNOFF FAIL`` for B on ``clocks`` alone
     - +0.780, +0.351 (B by sign-off)
     - 0
     - +0.085, +0.101
     - 0
     - 0
     - unchanged
     - ``09_metal1.rst``
   * - release 1.3, spare flop on the nearest leaf of the whole tree, with
       ``--record``
     - 1a43a67
     - ``SIGNOFF PASS`` for A and B (30 passed each), own checks passed
     - +0.945 ns, +0.329 ns
     - 0
     - +0.100 ns, +0.101 ns
     - 0
     - 0
     - unchanged
     - ``09_metal1.rst``, ``signoff.csv``
   * - releases 1.0 to 1.3, ``make signoff`` in a clean clone, all eight
       layouts; stopped once at 1.2's floorplan check and continued in its
       build folder after the fix
     - 76aa6fc, then a3aa45d
     - ``SIGNOFF PASS`` for all eight layouts (1.2 twice), views and own
       checks passed, 10,470 s and then 7,561 s
     - +0.945, +0.329
     - 0
     - +0.100, +0.101
     - 0
     - 0
     - unchanged
     - ``10_release_1_3.rst``
   * - releases 1.0 to 1.3, ``make signoff`` in a clean clone without a
       stop, all eight layouts
     - a3aa45d
     - ``SIGNOFF PASS`` for all eight layouts, views and own checks passed,
       14,112 s; every final DEF as in the run before
     - +0.945, +0.329
     - 0
     - +0.100, +0.101
     - 0
     - 0
     - unchanged
     - ``10_release_1_3.rst``
   * - two-lane part, first synthesis and count per unit
     - 9890e94, count by ``make PART=2lane part-units``
     - synthesis
     - +0.094 (estimate), -1.13 (ideal clocks)
     -
     -
     -
     -
     - 41,576 cells by unit
     - ``11_two_lane_first.rst``
   * - two-lane part, first layouts of A and B, inner window 100 um
     - 0abc769
     - routed; sign-off of A passed every layout item
     - +0.77, +0.79 (router)
     - 0
     - +0.09 (router)
     - 164 and 595 gcells at the first global route, 0 after
     - 0
     - 911,536 (A)
     - ``11_two_lane_first.rst``
   * - two-lane part, inner window 140 um
     - c904420
     - routed
     - +0.80, +0.71 (router)
     - 0
     - +0.10 (router)
     - 32 and 313 gcells at the first global route, 0 after
     - 0
     -
     - ``11_two_lane_first.rst``
   * - release 2.0, sign-off of both revisions in the working build
     - f977ca8, recorded in 67a3002
     - ``SIGNOFF PASS`` for ``rxdm_2lane`` and ``rxdm_2lane_revb``
     - +0.733, +0.938
     - 0
     - +0.082, +0.079
     - 0
     - 0
     - 901,969 (A)
     - ``12_release_2_0.rst``
   * - release 2.0, clean clone: both layouts built from an empty build
       folder, then ``make signoff-2lane``
     - f977ca8 for the build, 85f0b9e for sign-off and own checks
     - ``SIGNOFF PASS`` for both revisions, every own check passed;
       2,595 s and 5,106 s; final DEFs as in the working build
     - +0.733, +0.938
     - 0
     - +0.082, +0.079
     - 0
     - 0
     - 901,969 (A)
     - ``12_release_2_0.rst``
   * - releases 1.0 to 1.3, ``make signoff-1lane`` in a clean clone
     - e9d14ee
     - ``SIGNOFF PASS`` for all eight layouts, own checks passed, 17,143 s;
       every final DEF as in release 1.3's clean run
     - +0.945, +0.329
     - 0
     - +0.100, +0.101
     - 0
     - 0
     - unchanged
     - ``12_release_2_0.rst``
   * - release 2.0, power by window (full rate, map loading, idle) and the
       whole run, revisions A and B
     - b9f28ec, on release 2.0's layouts
     - power and IR only: full rate 47.67 and 48.05 mW, idle 9.09 and
       9.19 mW, whole run 29.57 and 29.81 mW
     -
     -
     -
     -
     -
     -
     - ``13_power_2_0.rst``
   * - release 2.1, first layouts of both revisions in 2.0's outline
     - 1d5df1d
     - final, ``[frozen]`` outline and pins as 2.0's
     - +0.901, +1.040
     - 0
     - +0.084, +0.084
     - 0
     - 0
     - 895,058 (A)
     - ``15_release_2_1.rst``
   * - release 2.1, power by window on both revisions, and the SRAMs
       counted edge by edge
     - 1d5df1d, macro count at 04da932
     - full rate 41.61 and 41.40 mW with the SRAMs exact (sign-off 34.05
       and 33.84), idle 2.65 and 2.55 mW
     -
     -
     -
     -
     -
     -
     - ``15_release_2_1.rst``
   * - release 2.1, sign-off of both revisions in the working build
     - 247a224
     - ``SIGNOFF PASS`` for ``rxdm_2lane_power`` and
       ``rxdm_2lane_revb_power``; the first run of A was stopped by the
       machine running out of memory
     - +0.901, +1.040
     - 0
     - +0.084, +0.084
     - 0
     - 0
     - 895,058 (A)
     - ``15_release_2_1.rst``
   * - scan capture of releases 2.0 and 2.1, revisions A and B
     - b5dbbd4
     - final netlists, ``scan capture: PASS`` on all four with 134 to 144
       patterns each and no wrong capture
     -
     -
     -
     -
     -
     -
     - ``14_scan_capture.rst``
   * - release 2.1, clean clone: both layouts from an empty build folder,
       then ``make signoff-2lane-power``
     - 15d9c2a for the build, b271fab for sign-off, own checks and power
     - ``SIGNOFF PASS`` for both revisions, record 23 of 23 each, every own
       check passed; 4,167 s and 10,130 s
     - +0.901, +1.040
     - 0
     - +0.084, +0.084
     - 0
     - 0
     - 895,058 (A)
     - ``15_release_2_1.rst``
   * - release 2.0, clean clone, ``make signoff-2lane``
     - 15d9c2a
     - ``SIGNOFF PASS`` for both revisions, every own check passed,
       6,501 s; final DEFs as a build of 85f0b9e
     - +0.733, +0.938
     - 0
     - +0.082, +0.079
     - 0
     - 0
     - 901,969 (A)
     - ``15_release_2_1.rst``
   * - releases 1.0 to 1.3, ``make signoff-1lane`` in a clean clone
     - 15d9c2a
     - ``SIGNOFF PASS`` for all eight layouts, own checks passed, 18,605 s;
       every final DEF as a build of a3aa45d
     - +0.945, +0.329
     - 0
     - +0.100, +0.101
     - 0
     - 0
     - unchanged
     - ``15_release_2_1.rst``
   * - the kit's extra DRC rules on the layouts of 2.0 and 2.1
     - 15d9c2a, clean builds (2.1 B in the clone of b271fab)
     - ``PASS drc`` with 862 rules on 2.0 A and B and 2.1 A and B
       (14,697 s, 13,305 s, 14,521 s, 10,570 s)
     -
     -
     -
     -
     - 0
     -
     - ``15_release_2_1.rst``
   * - the kit's extra DRC rules on the layouts of 1.2
     - 15d9c2a, clean build
     - ``PASS drc`` with 862 rules on A and B (9,226 s, 8,382 s)
     -
     -
     -
     -
     - 0
     -
     - ``08_spares.rst``
   * - release 3.0 baseline: release 2.1's layouts timed at 7.5 ns
     - fba94bf, working build (2.1's layouts of the clean build of 15d9c2a)
     - sign-off's slack check, by class
     - -0.109, +0.030
     - -0.224 (A)
     - +0.084 (A)
     -
     -
     - 2.1's
     - ``16_fast_baseline.rst``
   * - release 3.0, first layouts with the SRAM lead plan, both revisions
     - fba94bf, working build
     - routed, sign-off's slack and electrical checks passed
     - +0.427, +0.113
     - 0
     - +0.086, +0.092
     - 0
     - 0
     - 893,102 (A), 893,008 (B)
     - ``17_release_3_0.rst``
   * - release 3.0, sign-off with ``--record``, both revisions
     - 2241f79 (layouts of fba94bf), working build
     - ``SIGNOFF PASS`` for A and B (30 passed each), own checks passed
     - +0.427, +0.113
     - 0
     - +0.086, +0.092
     - 0
     - 0
     - 893,102, 893,008
     - ``17_release_3_0.rst``, ``signoff.csv``
   * - release 2.1 after the clock grades, ``make signoff-2lane-power`` in a
       clean clone
     - 491c3a3
     - ``SIGNOFF PASS`` for A and B, own checks passed, 10,455 s; final DEFs
       of 2.0 and 2.1 as the clean build of 15d9c2a
     - +0.901, +1.040
     - 0
     - +0.084, +0.084
     - 0
     - 0
     - unchanged
     - ``17_release_3_0.rst``
   * - ``.ci/run`` in a clean clone with an empty home
     - 719e7fa
     - exit 0 in 1,606 s, with the grade's lock, design, bench, coverage and
       mutant checks
     -
     -
     -
     -
     -
     -
     - ``17_release_3_0.rst``
   * - release 3.0, ``make signoff-2lane-fast`` in a clean clone
     - 2241f79, then eec42bd in the same build folder (no stage input
       changed)
     - ``SIGNOFF PASS`` for A and B, record 23 of 23, own checks, power
       windows and SRAM counts passed, exit 0 after 1,515 s and 7,991 s;
       final DEFs as the working build's
     - +0.427, +0.113
     - 0
     - +0.086, +0.092
     - 0
     - 0
     - 893,102, 893,008
     - ``17_release_3_0.rst``
   * - the kit's extra DRC rules on the layouts of 3.0
     - fba94bf, working build (DEFs as the clean build's)
     - ``PASS drc`` with 862 rules on A and B (13,109 s, 11,955 s)
     -
     -
     -
     -
     - 0
     -
     - ``17_release_3_0.rst``
   * - release 1.4, first layouts with spares planned at a 200 um reach
     - b5d2659, working build
     - routed; spare check failed on B, a flop 202.6 um from its group
     - +0.792, +0.833 (router's timer)
     - 0
     - +0.088, +0.087 (router's timer)
     - 0
     - 0
     -
     - ``18_release_1_4.rst``
   * - release 1.4, sign-off of A and B with ``--record``
     - a2a3146, working build
     - ``SIGNOFF FAIL`` for A and B, 25 passed, bench, coverage, mutants
       and gate-level runs failing on the bench's ``RELEASE`` value
     - +0.802, +0.834
     - 0
     - +0.083, +0.076
     - 0
     - 0
     - 727,872, 719,038
     - ``18_release_1_4.rst``
   * - release 1.4, sign-off of A and B again on the same layouts
     - 8e3b8c2, working build
     - ``SIGNOFF FAIL`` for A and B, 26 passed with record 17 of 17, the
       same four checks failing on the bench's ``RELEASE`` value
     - +0.802, +0.834
     - 0
     - +0.083, +0.076
     - 0
     - 0
     - 727,872, 719,038
     - ``18_release_1_4.rst``
   * - release 1.4 with its bench patch, sign-off of A and B with ``--record``
     - cf61ddb, working build (layouts of a2a3146)
     - ``SIGNOFF PASS`` for A and B, own checks passed
     - +0.802, +0.834
     - 0
     - +0.083, +0.076
     - 0
     - 0
     - 727,872, 719,038
     - ``18_release_1_4.rst``
   * - sign-off's size check on all 32 configurations, bar 46,500 cells
     - 43b24d8, working build
     - ``PASS size`` on all 32 (30,566 to 41,317 cells)
     -
     -
     -
     -
     -
     -
     - ``20_size_check.rst``
   * - releases 2.2 and 3.1, first layouts
     - d26c91f, working build
     - routed; 2.2 A failed sign-off's parasitics check on a net read back
       in pieces, the clock report failed on 2.2 A and 3.1 B, the spare
       check on 2.2 A and B
     - (3.1 B) +0.088
     - 0
     -
     - 0
     - 0
     -
     - ``19_release_2_2_3_1.rst``
   * - releases 2.2 and 3.1, sign-off of A and B with ``--record``
     - f9a2b54 layouts, bench of 5134e57 (A) and f3f1873 (B)
     - ``SIGNOFF PASS`` for 2.2 A, 3.1 A and 3.1 B, ``SIGNOFF OPEN`` for
       2.2 B (power goal); own checks passed but 3.1 B's clock report
     - +1.035, +0.899, +0.386, +0.105
     - 0
     - +0.090, +0.104, +0.071, +0.076
     - 0
     - 0
     - 901,173, 901,403 (2.2), 894,503, 897,849 (3.1)
     - ``19_release_2_2_3_1.rst``
   * - release 1.4, sign-off of A and B with ``--record`` in the rebuilt
       working build
     - f9a2b54 layouts, bench of f3f1873
     - ``SIGNOFF PASS`` for A and B, own checks passed
     - +0.802, +0.801
     - 0
     - +0.083, +0.079
     - 0
     - 0
     - 727,872, 716,683
     - ``18_release_1_4.rst``
   * - ``.ci/run`` in a fresh clone, empty home
     - e282fa4
     - exit 0 after 1,005 s
     -
     -
     -
     -
     -
     -
     -
   * - trials of release 2.2 B's clock tree: options of the tree builder from
       the spares stage, three laid out in scratch clones and priced by
       sign-off's power check
     - 2531274 with each option
     - routed; power over the workload run 18.22 mW (leaf diameter 100 um),
       17.75 mW (``-load_ratio 1.0``), 17.69 mW (``-load_ratio 0.8``)
     -
     -
     -
     - 0
     - 0
     -
     - ``21_release_2_2_b_power.rst``
   * - releases 2.2 B and 3.1 B, new layouts with the slew aim (2.2) and the
       SRAM clock driver sizing (3.1), sign-off with ``--record``
     - 181b859 layouts, 3c04e4f
     - ``SIGNOFF PASS`` for both (2.2 B after its pending rows left), own
       checks of revision B passed, windows meet their goals
     - +1.159, +0.369
     - 0
     - +0.087, +0.076
     - 0
     - 0
     - 899,064, 900,670
     - ``21_release_2_2_b_power.rst``
   * - the kit's extra DRC rules on the layouts of 1.4, 2.2 and 3.1
     - f9a2b54 (A of 2.2 and 3.1, 1.4) and 181b859 (B of 2.2 and 3.1)
       layouts, working build (the signed-off DEF and GDS)
     - ``PASS drc`` with 862 rules on all six (1.4: 7,584 s, 6,772 s; 2.2:
       9,746 s, 8,650 s; 3.1: 9,673 s, 8,835 s)
     -
     -
     -
     -
     - 0
     -
     - ``22_extra_drc.rst``
   * - ``make signoff-2lane`` (release 2.0) in the working build
     - 3c04e4f
     - ``SIGNOFF PASS`` for A and B, own checks passed; B's layout rebuilt
       differently (5,347 s)
     - +0.733, +0.902
     - 0
     - +0.082, +0.099
     - 0
     - 0
     - 901,969, 911,838
     - ``23_release_2_0_again.rst``
   * - ``.ci/run`` in a fresh clone, empty home
     - 3c04e4f
     - exit 0 after 1,133 s
     -
     -
     -
     -
     -
     -
     -