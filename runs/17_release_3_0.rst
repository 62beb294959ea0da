Release 3.0: the 133.3 MHz grade of the two-lane part
=====================================================

Release 3.0 is release 2.1 with ``clk_core`` at 7.5 ns, in 2.1's outline and
pins (:doc:`../doc/spec`, Faster grade of the two-lane part). The baseline
(``16_fast_baseline.rst``) showed that only SRAM reads miss at 7.5 ns with
release 2.1's layouts, so the grade was closed by the SRAM lead plan and by
synthesis and repair at the new period, with no RTL stage.

Synthesis and layout
--------------------

Synthesis at 7.5 ns gave 40,383 instances (40,129 at 8.51 ns), with an
estimated worst slack of +0.089 ns. Revision A and revision B (from A's
netlist) ran release 2.1's floorplan, pin, grid, keep-out and spare scripts
with the grade's settings (``flow/rxdm_2lane_fast.tcl``): the platform's
Liberty files, which sign-off reads, and each SRAM's planned lead. The first
layout of each revision met every aim, so no second attempt was needed.
The lead plan was then rounded from the recorded baseline run, which moved
two of A's values and one of B's by 10 ps. Both layouts were built again
with it (working build, 20:50 to 21:05) and came out with the same timing.

.. list-table:: Layout figures, working build of commit fba94bf
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - utilization without spares (bound 50.00%, 56.00%)
     - 49.02%
     - 55.01%
   * - utilization with spares
     - 49.36%
     - 55.40%
   * - spare groups, share of the logic area, farthest flop
     - 48, 1.48%, 196.1 um
     - 49, 1.51%, 197.6 um
   * - buffers that trim an SRAM lead
     - 3 (``u_robust_ram1`` A and B ports, ``u_tmap_ram1``)
     - 0
   * - post-route ECO: cells added, resized, nets rerouted
     - 13, 4, 34
     - 4, 0, 8
   * - router violations after the ECO
     - 0
     - 0

Revision B's utilization is 0.34 points below release 2.1's 55.35%, so the
grade used none of the 21,300 um2 of room that the review computed for B.
Repair at 7.5 ns sized cells up where 2.1's netlist had slack, and the
platform's Liberty, lighter on pin capacitance than the kit's, took fewer
buffers.

Timing
------

Sign-off's slack check (``signoff run ... --only slack,electrical``,
folders ``build/signoff/timing_fast_2`` and ``timing_revb_fast_2``) gave
setup +0.427 ns on A and +0.113 ns on B at the slow corner, and hold
+0.086 ns and +0.092 ns at the fast corner. ``make PART=2lane_fast
fast-classes`` on the same runs gives the slack by class.

.. list-table:: Worst setup slack by class at 7.5 ns, slow corner (ns)
   :header-rows: 1

   * - class
     - baseline A
     - 3.0 A
     - baseline B
     - 3.0 B
   * - SRAM read
     - -0.109
     - +0.427
     - +0.030
     - +0.404
   * - SRAM input
     - +1.110
     - +0.857
     - +1.385
     - +1.341
   * - gate enable
     - +1.512
     - +1.264
     - +0.929
     - +1.421
   * - port-driven gate enable
     - +0.643
     - +0.641
     - +0.510
     - +0.713
   * - lane
     - +0.246
     - +0.444
     - +0.138
     - +0.113
   * - combiner
     - +0.714
     - +0.907
     - +0.601
     - +0.835
   * - packer
     - +0.774
     - +1.520
     - +0.597
     - +1.322
   * - input stage
     - +1.636
     - +1.822
     - +1.547
     - +1.924
   * - ports
     - +0.541
     - +0.543
     - +0.507
     - +0.595
   * - crossings
     - +5.864
     - +6.160
     - +6.113
     - +6.005
   * - other units
     - +0.358
     - +1.067
     - +0.288
     - +0.842

B's worst path is a lane's equalizer product,
``u_input...g_carrier[0].carrier_y[1]`` to ``u_lane0.equalized_i[25]``, with
four endpoints between +0.1 and +0.2 ns. A's is the read of
``u_robust_ram0``. The SRAM input class lost 0.25 ns on A, about the lead
increment, and keeps +0.857 ns.

The three port-driven enables, each combinational from its port:

.. list-table:: Port-to-enable paths at 7.5 ns, slow corner (sign-off's slack, ns)
   :header-rows: 1

   * - enable
     - gate
     - A
     - B
     - gate's place on A
   * - ``sb_ready``
     - ``u_pack.u_output_gate``
     - +0.641
     - +0.713
     - 81 um from the east edge, y 843 um, inside the window (y 288 to 922)
   * - ``fft_valid``
     - ``u_input.u_in_gate``
     - +1.661
     - +1.811
     - 51 um from the west edge, y 631 um, inside the window (y 465 to 746)
   * - ``fc_valid``
     - ``u_frame.u_word_gate``
     - +2.298
     - +2.214
     - x 569 um, inside the window (x 540 to 631), 295 um from the north edge

``u_output_gate`` clocks 150 flops from a gate clock at 1.30 ns, and its
flops see the clock at 2.04 to 2.16 ns, three buffer levels below it, the
fewest that the fanout limit of 8 allows.

SRAM leads
----------

The clock script pulled each SRAM clock pin up the tree to its planned lead
and trimmed three pins of A that overshot by more than 0.25 ns. After
routing, the clock report (``make PART=2lane_fast clock-report``, slow
corner, functional mode) gives these leads; it fails a lead below its plan
less 0.12 ns.

.. list-table:: Planned and measured leads, slow corner (ns)
   :header-rows: 1

   * - macro
     - A planned
     - A measured
     - B planned
     - B measured
   * - ``u_chest_ram0``
     - 0.56
     - 0.836
     - 0.44
     - 0.633
   * - ``u_chest_ram1``
     - 0.50
     - 0.715
     - 0.46
     - 0.707
   * - ``u_robust_ram0``
     - 0.54
     - 0.660
     - 0.53
     - 0.570
   * - ``u_robust_ram1``
     - 0.48
     - 0.713
     - 0.56
     - 0.797
   * - ``u_tmap_ram0``
     - 0.39
     - 0.620
     - 0.38
     - 0.558
   * - ``u_tmap_ram1``
     - 0.44
     - 0.581
     - 0.36
     - 0.429
   * - ``u_tmap_ram2``
     - 0.43
     - 0.411
     - 0.60
     - 0.733
   * - ``u_tmap_ram3``
     - 0.42
     - 0.760
     - 0.61
     - 0.623

Power
-----

The grade's power windows (``make -j 3 PART=2lane_fast power-windows``,
working build, 21:45 to 22:12) run sign-off's power and IR checks over the
same windows of the bench runs as release 2.1's, with ``clk_core`` at
7.5 ns, so each window is 11.9% shorter in time for the same stimulus.
``make PART=2lane_fast REV=A macro-power`` and ``REV=B`` (22:12 to 22:35)
count the SRAMs edge by edge from dumps of the same runs on the final
netlists.

.. list-table:: Power by window, typical corner (mW)
   :header-rows: 1

   * - window, revision
     - 2.1 exact macros (117.5 MHz)
     - 3.0 sign-off
     - 3.0 exact macros (133.3 MHz)
     - energy per pair against 2.1
   * - full rate, A
     - 41.613
     - 38.584
     - 47.162
     - -0.1%
   * - full rate, B
     - 41.396
     - 38.754
     - 47.332
     - +0.8%
   * - map loading, A
     - 3.101
     - 3.275
     - 3.495
     -
   * - map loading, B
     - 2.995
     - 3.229
     - 3.449
     -
   * - idle, A
     - 2.648
     - 2.990
     - 2.990
     -
   * - idle, B
     - 2.547
     - 2.942
     - 2.942
     -

The energy per carrier pair at full rate is the power times the period:
47.162 mW x 7.5 ns against 41.613 mW x 8.51 ns on A. It stays within 1% of
release 2.1's, well inside the aim of 5% (49.6 mW on A), because the grade
changes no logic and repair sized few cells up. Map loading and idle are
clock power of the gated tree, which grows with the frequency (x 1.135):
idle rose from 2.648 to 2.990 mW on A (x 1.129).

Sign-off's IR check on the full-rate window gives 0.102% (A) and 0.116% (B)
of the supply, with every TopMetal1 strap as an ideal supply. With the SRAMs
counted exactly the block draws 22% more at full rate, which scales the drop
to about 0.12% and 0.14%, far inside the 3% limit.

Scan shift at 25 MHz with random data on all nine chains (``make
PART=2lane_fast REV=A scan-power`` and ``REV=B``) takes 27.40 mW on A and
27.48 mW on B (2.1: 27.50 and 27.77 mW), since the shift clock does not
change with the grade.

``make PART=2lane_fast leakage`` and ``PART=2lane_power leakage`` take the
leakage of each final layout at the three corners with sign-off's Liberty
files.

.. list-table:: Leakage (mW)
   :header-rows: 1

   * - corner
     - 3.0, A
     - 3.0, B
     - 2.1, A
     - 2.1, B
   * - slow (1.08 V, 125 C)
     - 0.062
     - 0.062
     - 0.062
     - 0.063
   * - typical (1.20 V, 25 C)
     - 0.013
     - 0.013
     - 0.013
     - 0.014
   * - fast (1.32 V, -40 C)
     - 0.031
     - 0.031
     - 0.031
     - 0.031

The fast corner's higher supply outweighs its low temperature in the kit's
cell models, so its leakage lies above the typical corner's.

At the fast corner the same tree gives leads of 0.175 to 0.356 ns on A and
0.183 to 0.329 ns on B, each pin still ahead of its read registers, and in
shift mode the leads equal the functional ones, since the tree is the same.
The clock report also lists every clock gate's clock arrival and that of
its flops; the gates' flops see the clock 0.2 to 0.85 ns after their gate.

Sign-off
--------

``signoff run signoff/rxdm_2lane_fast.toml --record`` and the same for
``rxdm_2lane_revb_fast.toml`` (working build, commit 2241f79 with the
layouts of fba94bf, 22:16 to 22:56) gave ``SIGNOFF PASS`` on both
revisions, 30 checks each, with ``[frozen]`` ports, pins, pin order and
outline against release 2.1's final DEF of the same revision. The rows they
wrote are in ``signoff.csv``. A first whole run of revision A, a little
earlier, named the workload run as ``test=workload``, which the grade's
bench calls ``test=workload,period_ns=7.5``, so its power and IR checks
could not run, and a record run of A was stopped by the machine's memory
limit beside five other jobs; both were run again as above.

.. code-block:: text

   SIGNOFF PASS rxdm_2lane_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_2lane_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures at 7.5 ns
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, slow corner, functional
     - +0.427 ns
     - +0.113 ns
   * - hold, fast corner, both modes
     - +0.086 ns
     - +0.092 ns
   * - setup in scan shift at 25 MHz
     - +3.420 ns
     - +2.747 ns
   * - static IR drop, whole workload run
     - 0.101%
     - 0.108%
   * - power over the workload run, sign-off's figure
     - 20.08 mW
     - 20.14 mW
   * - cells at synthesis (sign-off's count), placed cells
     - 40,375, 55,559
     - 40,375, 55,462
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - same RTL
   * - mutants, all modules and control logic
     - 30 of 30, 19 of 20
     - same RTL
   * - DRC, LVS, antennas, router violations
     - clean, 0
     - clean, 0

The surviving control mutant is release 2.1's, an estimate read for a pair
without a used carrier. ``make PART=2lane_fast estimate-check``, which binds a
checker into the RTL and into the synthesized netlist while ten bench runs
play, catches it on either carrier (``tb/README.rst``).

Own checks
----------

``make -k PART=2lane_fast part-checks`` (working build, 22:20 to 22:48)
passed every check on both revisions, and each bad input that the target
runs failed as it must. The bad copies of the four-state, robust-read,
``LAST_PAIR`` and pin checks belong to the one-lane part's own checks and
were not run on the grade.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, keep-out, utilization, chains
     - A 49.02%, B 55.01% without spares; nine chains of 866 flops (eight)
       and 92; the keep-out copy without its Metal3 blockage fails
   * - spares against their plan
     - A 48 groups, farthest flop 196.1 um; B 49 groups, 197.6 um; both bad
       copies fail
   * - scan shift through nine chains, final netlist
     - every pattern out after the chain's length, A and B
   * - scan capture through every clock gate
     - pass on A and B; the copy with a gate's test enable broken fails
   * - four-state reset on the RTL and the netlist
     - no control output unknown after reset
   * - clock report, both corners and both modes
     - pass on A and B; the late-SRAM copy and the impossible plan fail
   * - pins of B against A
     - north 20, south 107 and west 62 pins identical, 152 east pins in
       order, moved -236.640 um
   * - robust-buffer reads, ``LAST_PAIR`` rule, estimate reads
     - pass in every run with checked events (16,664 robust reads in
       ``workload``, 230 ``LAST_PAIR`` writes in ``collide``, 3,838 pairs
       without a used carrier); the estimate check's two bad copies fail
   * - equivalence in two steps
     - synthesized netlist against the RTL, then each routed netlist
       against it: exit 0
   * - views
     - 7 of 7 items on A and on B; the broken views fail

Worst paths by mode and corner
------------------------------

From the record runs' reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), leaving out the reset's recovery and removal checks, which
sign-off reports in a group of their own and which pass with more than
2 ns.

.. list-table:: Revision A (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - func, slow
     - +0.427
     - ``u_robust_ram0`` read to ``read_data[24]``
     - +0.297
     - ``u_pack`` entry 5 to entry 3 of the other bank, bit 67
   * - func, typical
     - +1.449
     - ``sb_ready`` to ``u_pack.occupancy[5]``
     - +0.169
     - ``host_addr[14]`` to ``u_host_bridge.held_address[14]``
   * - func, fast
     - +1.957
     - ``sb_ready`` to ``u_pack.occupancy[5]``
     - +0.086
     - ``host_addr[14]`` to ``u_host_bridge.held_address[14]``
   * - shift, slow
     - +3.420
     - ``rst_core_n`` to ``u_regs.slot_bank[12].entry[4]`` (reset bound)
     - +0.297
     - as in func
   * - shift, typical
     - +4.992
     - as at the slow corner
     - +0.169
     - as in func
   * - shift, fast
     - +5.898
     - as at the slow corner
     - +0.086
     - as in func

.. list-table:: Revision B (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - func, slow
     - +0.113
     - ``u_input...g_carrier[0].carrier_y[1]`` to ``u_lane0.equalized_i[25]``
     - +0.282
     - ``u_tmap.pending1_last_byte[0]`` to ``u_regs.last_pair[4]``
   * - func, typical
     - +1.501
     - ``sb_ready`` to ``u_pack.occupancy[5]``
     - +0.172
     - as at the slow corner
   * - func, fast
     - +2.029
     - ``sb_ready`` to ``u_pack.occupancy[5]``
     - +0.092
     - ``fft_pair[6]`` to ``u_input.in_pair[6]``
   * - shift, slow
     - +2.747
     - ``rst_core_n`` to ``u_tmap.word[5]`` (reset bound)
     - +0.282
     - as in func
   * - shift, typical
     - +4.603
     - as at the slow corner
     - +0.172
     - as in func
   * - shift, fast
     - +5.649
     - as at the slow corner
     - +0.092
     - as in func

Hold in shift mode equals functional hold on both revisions, so the scan
paths between registers that the lead schedule moved hold as well; the lead
moves only the SRAM clock pins, which no scan path ends on.

Clean builds
------------

The clock grades changed the shared mode files, the flow's settings and the
clock script, which are stage inputs of every release. In a fresh clone of
491c3a3 with an empty build folder and an empty home, ``make
signoff-2lane-power`` ran to exit 0 in 10,455 s (2026-12-21, 20:36 to
23:30): ``SIGNOFF PASS`` for ``rxdm_2lane_power`` and
``rxdm_2lane_revb_power`` (30 passed each), every own check passing and each
bad input failing as it must, the final DEFs of release 2.0 (built first
for the frozen pins) and of release 2.1 byte-identical to the clean build of
15d9c2a, and the power windows and the SRAMs counted edge by edge equal to
release 2.1's figures (41.613 and 41.396 mW at full rate). The working
build at fba94bf, whose one-lane stage inputs are 491c3a3's, also rebuilt
release 1.0's revision A layout with a final DEF byte-identical to a build
of a3aa45d made beside it. ``make
signoff-1lane`` was not run again.

``.ci/run`` in a fresh clone of 719e7fa with an empty home ran to exit 0 in
1,606 s beside the grade's clean build, with the grade's lock, design, bench,
coverage and mutant checks added to ``make ci``. Sign-off's SDC check
notes for the grade that design.json's ``flow.sdc`` names
``constraints/rxdm_func.sdc``, the mode file, while the main mode lists the
grade's entry file; the note fails nothing, and design.json stays as it is
because the synthesis stamp hashes it.

The grade's own clean build: a fresh clone of 2241f79 with an empty build
folder and an empty home ran ``make signoff-2lane-fast`` from 22:16 and
stopped after 25 minutes at release 2.1 revision B's view check, which wants
release 2.0's layout as its reference for B's pins. Commit 7d77c99 lets the
grade's target build 2.1's layouts without their views and adds revision A's
record row, and eec42bd makes the bad macro dump independent of the clock
period; neither changes a stage input. The clone was brought to eec42bd and
``make signoff-2lane-fast`` ran again in the same build folder from 22:57.
It gave ``SIGNOFF PASS`` for ``rxdm_2lane_fast`` and
``rxdm_2lane_revb_fast`` (30 passed each, record 23 of 23 against the rows
of the working build), final DEFs byte-identical to the working build's,
GDS files whose contents KLayout's layout compare finds identical, every
own check of ``part-checks`` passing on both revisions with each bad input
failing, and power windows and SRAM counts equal to the working build's to
the last digit (47.162 and 47.332 mW at full rate). The second pass ended
with exit 0 after 7,991 s, the first had taken 1,515 s.

Extra DRC rules
---------------

``make PART=2lane_fast REV=A extra-drc`` and ``REV=B`` ran sign-off's DRC
with the kit's 862 extra rules, on one core each, on the working build's
layouts, whose DEFs and GDS contents equal the clean build's: ``PASS drc``
with no violation on A (13,109 s) and on B (11,955 s).
