Release 1.0: clean-build sign-off
=================================

``make signoff`` ran in a fresh clone of commit 8f38897 with an
empty build folder and an empty home directory, and ended with exit code 0
after 44 minutes. It synthesized the netlist again (30,584
cells, as before), laid out both revisions through the ECO stage, built and
checked both sets of views, ran ``signoff`` on each revision and then the
project's own checks. The routed DEF of each revision was byte for byte the
one that wrote ``runs/signoff.csv``, and the GDS differed only in its date
stamps.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Every recorded figure was reproduced (``record: 17 of 17 items passed`` on
each). The lock check is not applicable in a clone that stands alone, and
revision A freezes nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow corner (ns)
     - +0.957
     - +0.775
   * - hold slack, fast corner (ns)
     - +0.091
     - +0.074
   * - scan shift setup, hold (ns)
     - +3.36, +0.091
     - +1.99, +0.074
   * - die (um), ``die_area_um2``
     - 2,112.00 x 1,625.40, 3,432,845
     - 1,888.32 x 1,625.40, 3,069,275
   * - utilization, core less keep-out
     - 49.65%
     - 55.92%
   * - cell area without filler (um2)
     - 707,801
     - 713,366
   * - power in the workload (mW)
     - 29.57
     - 29.68
   * - static IR drop
     - 0.086%
     - 0.090%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - coverage, lines and branches
     - 99.1%, 98.3%
     - same RTL
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - same RTL

Own checks
----------

Every check of the project's own passed on both revisions, and each failed on
its bad input in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - on its bad input
   * - floorplan and keep-out
     - 0 misses on A and B
     - fails without the Metal3 blockage
   * - views
     - 6 of 6 items on A and B; the hand-off SDC's slack within 2.2 ps (A)
       and 5.4 ps (B) of the block's, the model wrappers within 8.4 ps and
       7.9 ps
     - fails on a LEF pin on the wrong layer and an SDC with a missing port
   * - scan shift
     - every chain of both netlists, 8 x 738 or 739 flops on ``clk_core``
       and 92 on ``clk_host``
     - fails on a rewired chain 3
   * - four-state reset check
     - 0 unknown control outputs on the RTL and the netlist in 4,438 cycles
     - fails on a register without reset
   * - robust-buffer read check
     - 55,173 reads in nine runs, each two cycles after its read enable
     - fails on a combiner that skips odd drain reads
   * - clock report
     - every SRAM clock pin ahead of its read registers, at both corners
     - fails on an SRAM clock pin made late
   * - pin comparison
     - north 20, south 107 and west 62 pins identical, east order kept and
       moved by -223.68 um
     - fails on a moved west pin

Extra DRC rules
---------------

The sign-off configuration leaves out the kit's extra DRC rules, as a release
of this size does. A DRC run with them, from a copy of each configuration
without that setting, passed on both release layouts (the same DEF, and the
same GDS but for its date stamps):

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules    7,533 s    (revision A)
   PASS  drc   deck: ran 862 KLayout rules    7,000 s    (revision B)

Not checked
-----------

Metal density, because the block carries no metal fill, and the SRAMs'
insides, which the kit's views give as black boxes. The IR drop is taken
with ideal TopMetal1 straps.
