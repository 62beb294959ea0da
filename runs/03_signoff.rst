Sign-off of both revisions
==========================

Both revisions were built from an empty build folder at commit 16987ee (the
RTL of c1fd1c1), one netlist of 30,584 cells, and judged by ``signoff`` with
``--record``. Revision B passed outright (``SIGNOFF PASS rxdm_revb: 30
passed``). Revision A passed every check, and its one failure was the pending
row of the figure record that this run wrote, so the pending list is now
empty. The figures went to ``runs/signoff.csv``.

What changed before this run
----------------------------

The first clean build's own clock report found three SRAM clock pins that
arrived after their earliest read register, although sign-off's timing
passed:

.. code-block:: text

   FAIL u_chest_ram0.u_macro/A_CLK arrives 0.058 ns after its capture register u_chest_ram0.read_data[14]$_DFFE_PP_
   FAIL u_robust_ram0.u_macro/A_CLK arrives 0.021 ns after its capture register u_robust_ram0.read_data[30]$_DFFE_PP_
   FAIL u_tmap_ram1.u_macro/A_CLK arrives 0.119 ns after its capture register u_tmap_ram1.read_data[30]$_DFFE_PP_

The clock stage had balanced each SRAM clock pin to within a few picoseconds
of its read registers, and repair and routing then moved the arrivals by up
to 0.12 ns. The stage now moves a pin up the tree until it leads its read
registers by 0.15 ns. After routing every SRAM leads by 0.16 to 0.50 ns at
the slow corner and by 0.06 to 0.21 ns at the fast corner, and the worst
setup slack rose from 0.64 to 0.85 ns, because the SRAM read paths were the
critical ones.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - die (um)
     - 2,112.00 x 1,625.40
     - 1,888.32 x 1,625.40
   * - utilization, core less keep-out
     - 49.9%
     - 55.6%
   * - setup slack, slow corner (ns)
     - +0.847
     - +0.823
   * - hold slack, fast corner (ns)
     - +0.056
     - +0.089
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - clock skew, latency at the slow corner (ns)
     - 0.289, 1.671
     - 0.247, 1.611
   * - power in the workload (mW)
     - 29.4
     - 29.0
   * - static IR drop (% of supply)
     - 0.04
     - 0.06
   * - wire length (um)
     - 2,318,423
     - 2,249,740

Both revisions have the same function figures: testbench line and branch
coverage 99.1% and 98.3%, mutants 28 of 30 and 18 of 20 caught (29 of 30
after the clamp vectors of commit 155e537), and the
workload figures ``symbol_lane_cycles`` 2,047 and ``fc_to_payload_cycles`` 1.
The IR drop is taken with every TopMetal1 strap as an ideal supply, which is
how the chip feeds the block from TopMetal2, so the chip's own grid must keep
its share of the 3% limit.

The project's own checks ran on the same build: the floorplan check (0
misses on both revisions), the scan shift through all nine chains of the
routed netlist, the four-state reset check on the RTL and the netlist, the
clock report at the slow and fast corners, and the pin comparison (north,
south and west pins identical, east order and layers kept, east edge moved by
-223.68 um). Each was also run on its bad input and failed there.

Clean build
-----------

``make signoff`` then ran in a fresh clone of commit 496cebf with an empty
build folder and an empty home directory. It synthesized the netlist again
(30,584 cells, the same as before), laid out both revisions, and ran
``signoff`` on each and the project's own checks. Revision A gave
``SIGNOFF PASS rxdm: 29 passed``, with every figure equal to the recorded
ones (``record: 17 of 17 items passed``) and 29 of 30 and 18 of 20 mutants
caught. The lock check is N/A in a clone that stands alone.

Revision B gave ``SIGNOFF PASS rxdm_revb: 30 passed``, with its frozen pin
order, its die-area goal and its recorded figures all met. The floorplan
check, the scan shift through all nine chains, the four-state reset check,
the clock report at both corners and the pin comparison passed on both
revisions, and each of these failed on its bad input in the same run.

The sign-off configuration leaves out the kit's extra DRC rules, as a release
of this size does. A separate DRC run with them on the same layouts, from a
copy of each configuration without that setting, passed on both revisions:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3336 s    (revision A)
   PASS  drc          3 of 3 items passed, 2949 s    (revision B)

Not checked: metal density, since the block carries no metal fill, and the
SRAMs' insides, which the kit's views give as black boxes.
