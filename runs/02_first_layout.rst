First layouts at one lane
=========================

The netlist of the one-lane synthesis (30,906 cells) was placed, routed and
extracted twice on the planned floorplan, and sign-off's timing and layout
groups were run on each. Both used the RTL of commit 6a26c77 with the register
file and host bridge as they stood then. Every stage from floorplan to GDS
took under three minutes at 8 threads.

Trial 2
-------

The die came out at 2,113.92 x 1,629.18 um, with 49% utilization after
routing, no global-route overflow against the real capacity and no router
violation. Sign-off failed three items:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_7_14__f_clk_core/X 9 (at most 8)
   fail port_buffers: 160 ports meet logic with no buffer or pad between: fc_ready, fft_ready, host_ack, ...
   fail setup/shift/slow_1p08V_125C: -3.7305 ns (at least 0), rst_core_n to u_host_bridge.u_core_reset_sync.first_stage$_DFF_P_/D

The fanout miss came from the clock-tree stage, which moves an SRAM clock pin
one buffer up the tree where it would arrive after its read registers. One
move put a ninth sink on a leaf buffer. The move now stops where the buffer
above already drives eight pins.

The ports had no buffer of their own, so the flow now buffers every input and
output after global placement. ``scan_en`` and ``test_mode`` are under case
analysis, which the port buffering skips, so each gets an explicit buffer.

The shift SDC gave ``rst_core_n`` a 10 ns input delay against ``clk_core``,
while the crossing bound of 8.5 ns also applied from it to the host side's
synchronizer of the core reset. In test mode the resets reach the flops
directly and change only while the clocks are stopped, so both resets now get
the same treatment as in functional mode, a delay bound and no hold check.

The layout also switched to the flow platform's technology LEF, which
sign-off reads. The library's own LEF names the TopMetal1 via rule
differently, and sign-off then could not read the grid's vias.

Trial 3
-------

With these changes every timing item passed in both modes at the slow,
typical and fast corners:

.. list-table::
   :header-rows: 1

   * - item
     - trial 2
     - trial 3
   * - setup slack (ns)
     - -3.73 (shift)
     - +0.73
   * - hold slack (ns)
     - +0.04
     - +0.04
   * - fanout misses
     - 1
     - 0
   * - ports without a buffer
     - 160
     - 0
   * - cell area (um2)
     - 716,170
     - 714,710

LVS of trial 3 passed, with the SRAMs compared at their pins. DRC ran with the
kit's main rules and its extra rules, and none gave a marker. The extra rules
took about 40 minutes on one core each, so later runs leave them out, as a
release of over 10,000 cells does.
