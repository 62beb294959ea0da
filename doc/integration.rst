Integration notes
=================

``rxdm`` is delivered as a hard block in two outlines. Revision A is
2,112.00 x 1,625.40 um and revision B, which gives the decoder an east strip,
is 1,888.32 x 1,625.40 um. Both come from one netlist and share every macro,
the keep-out and every north, south and west pin. Their east pins keep their
order and layer and move with the east edge, by 223.68 um.

Views
-----

``make REV=A views`` and ``make REV=B views`` write the views of each
revision into ``build/rxdm/views`` and ``build/rxdm_revb/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout with the kit's cells and SRAMs merged in
   * - ``final.lef``
     - abstract with pins and obstructions
   * - ``final_slow.lib``, ``final_typ.lib``, ``final_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session with only its own corner loaded, on the
       functional constraints
   * - ``final.v``
     - routed netlist, without fill
   * - ``final.spef``
     - parasitics at the nominal extraction corner
   * - ``final.def``
     - routed design
   * - ``rxdm_func.sdc``, ``rxdm_shift.sdc``
     - the block's constraints for functional and scan shift mode

The timing models leave out the crossing bounds between the two clocks and the
reset paths, which are exceptions inside the block. The SRAM models are the
kit's, so every figure that rests on them carries the kit's accuracy.

Pins and power
--------------

Signal pins are on Metal3 at the east and west edges and on Metal2 and Metal4
at the north and south edges, 1 um long and 0.3 um wide. The FFT port is on
the west edge, the soft-bit port on the east edge, the frame-control port on
the north edge west of the keep-out, and the register port, clocks, resets and
scan on the south edge between x 819 and 871 um.

The supply pins are the TopMetal1 straps, 4 um wide, one VDD and one VSS strap
in every 120 um, running north to south over the whole block. The chip
connects to them on TopMetal2, which the block does not use. Signals use
Metal1 to Metal5 only.

The process-monitor keep-out is the square of 264 um side at x 703.68 to
967.68 on the north edge. The block places no cell there, while its routing
and grid may pass over it.

Clocks, resets and test
-----------------------

``clk_core`` runs at 117.5 MHz and ``clk_host`` at 50 MHz, asynchronous to
each other. Both resets are active low, may be asserted at any time and are
released inside the block through its own synchronizers. The port budgets in
the constraints count from the mean clock arrival at the block's registers,
so the chip's clock tree should present a clock edge at the block's clock
pins that is aligned with the block's neighbours' launch and capture
registers less the block's insertion delay (about 1.7 ns for ``clk_core`` and
0.5 ns for ``clk_host`` at the slow corner).

In scan shift mode ``test_mode`` and ``scan_en`` are high and both clocks run
at 25 MHz. There are nine chains, eight on ``clk_core`` (``scan_in[7:0]`` to
``scan_out[7:0]``, 738 or 739 flops each) and one on ``clk_host``
(``scan_in[8]`` to ``scan_out[8]``, 92 flops). ``build/rxdm/scan_chains.json``
lists the order of every chain. In test mode the reset synchronizers are
bypassed and the tester drives both resets directly.
