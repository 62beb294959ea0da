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
   * - spare groups, share of the logic area
     - 48, 1.48%
     - see the spare check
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
     -
   * - ``u_chest_ram1``
     - 0.50
     - 0.715
     - 0.46
     -
   * - ``u_robust_ram0``
     - 0.54
     - 0.660
     - 0.53
     -
   * - ``u_robust_ram1``
     - 0.48
     - 0.713
     - 0.56
     -
   * - ``u_tmap_ram0``
     - 0.39
     - 0.620
     - 0.38
     -
   * - ``u_tmap_ram1``
     - 0.44
     - 0.581
     - 0.36
     -
   * - ``u_tmap_ram2``
     - 0.43
     - 0.411
     - 0.60
     -
   * - ``u_tmap_ram3``
     - 0.42
     - 0.760
     - 0.61
     -
