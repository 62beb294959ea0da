First synthesis and the lane count
==================================

The first synthesis of the whole block ran at the slow corner with the
functional constraints, ``LANES = 2`` and the register policy that keeps every
RTL register. It counted 42,067 cells, 36% above the estimate of 31,000. The
lanes (10,400 cells each) and the packer (9,100) are well above the plan, and
the other units are near it or below.

.. list-table:: Cells per unit against the plan
   :header-rows: 1

   * - unit
     - plan
     - LANES = 2, depth 16
     - LANES = 1, depth 12
   * - carrier lanes
     - 2 x 8,500
     - 10,407 + 10,379
     - 10,108
   * - packer
     - 5,500
     - 9,094
     - 8,094
   * - robust combiner
     - 2,000
     - 2,891
     - 3,031
   * - channel estimator
     - 2,500
     - 1,565
     - 1,562
   * - input stage
     - 1,500
     - 1,844
     - 2,304
   * - frame control, slot lookup and top-level glue
     - 2,000
     - 1,486
     - 1,433
   * - tone-map reader
     - 1,000
     - 462
     - 462
   * - register file and host bridge
     - 2,000
     - 2,039
     - 2,030
   * - SRAM wrappers and reset synchronizers
     - 500
     - 1,900
     - 1,882
   * - total
     - 34,000
     - 42,067
     - 30,906

The lanes are larger than planned because the exact multipliers of the
equalizer and the noise scaling have no full-adder cell to map to in this
library, and the packer because its 16-beat output buffer alone is 2,400
flops. Neither holds padding. The SRAM wrappers count their output registers.

The plan sets ``LANES`` to the value whose count is nearest 31,000. At
``LANES = 1`` the same RTL counted 32,408 cells with the packer's 16-beat
buffer. One lane carries half the pairs in flight, so the buffer was cut
to the depth that the workload run shows is needed:

.. list-table:: Packer depth at LANES = 1, workload run
   :header-rows: 1

   * - depth
     - symbol_lane_cycles
   * - 8
     - 2,509 (fails)
   * - 10
     - 2,047
   * - 12
     - 2,047
   * - 16
     - 2,047

Depth 12 keeps two entries of margin, and the count is 31,070 cells, so
``LANES = 1``. A pair is accepted every second cycle and throughput halves,
as the requirements allow, while ``symbol_lane_cycles`` (``LANES`` times the
cycles of a symbol) stays at 2,047.

The same synthesis reported -1.24 ns with ideal clocks on the demapper,
where three of its six levels shared one stage. The demapper was split into
stages of at most two levels (lane latency 6). The count after that change is
30,906 cells, in the last column above, and the worst ideal-clock slack is
-1.23 ns, now on two levels. The synthesis estimate with wires gives
+0.17 ns, and placement, not synthesis, decides whether more is needed.
