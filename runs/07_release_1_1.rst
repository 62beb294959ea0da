Release 1.1: clean-build sign-off
=================================

``make signoff`` ran in a fresh clone of commit 159832a with an empty build
folder and an empty home directory, outside the project's working copy, and
ended with exit code 0 after 130 minutes. It rebuilt release 1.0
(``make release-signoff``): synthesis, both layouts through the ECO stage,
their views and view checks, ``signoff`` on each, and the project's own
checks. It then made release 1.1 (``make eco-signoff``): the patched copy
and its synthesis, ECO 1 on both routed databases, the views and view checks
of both ECO layouts, ``signoff`` on each, and the project's own checks on
them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s        (each of the four)
   PASS  frozen       6 of 6 items passed                (each ECO layout)

Every recorded figure was reproduced on all four layouts. The lock check is
not applicable in a clone that stands alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 A
     - 1.0 B
     - 1.1 A
     - 1.1 B
   * - setup slack, slow corner (ns)
     - +0.957
     - +0.775
     - +0.958
     - +0.706
   * - hold slack, fast corner (ns)
     - +0.091
     - +0.074
     - +0.099
     - +0.101
   * - scan shift setup, slow (ns)
     - +3.36
     - +1.99
     - +3.26
     - +1.21
   * - die_area_um2
     - 3,432,845
     - 3,069,275
     - 3,432,845
     - 3,069,275
   * - cell area without filler (um2)
     - 707,801
     - 713,366
     - 709,118
     - 714,888
   * - signal wire length (um)
     - 2,311,387
     - 2,267,670
     - 2,326,185
     - 2,284,485
   * - power in the workload (mW)
     - 29.57
     - 29.68
     - 29.66
     - 29.77
   * - static IR drop (%)
     - 0.086
     - 0.090
     - 0.086
     - 0.090
   * - against release 1.0: cells added, removed, resized, moved
     -
     -
     - 88, 8, 5, 0
     - 112, 11, 22, 0
   * - nets routed again
     -
     -
     - 242
     - 323
   * - coverage, lines (%)
     - 99.1
     - 99.1
     - 99.5
     - 99.5
   * - coverage, branches (%)
     - 98.3
     - 98.3
     - 98.8
     - 98.8

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - floorplan and keep-out
     - 0 misses on A and B
     - 0 misses on A and B
   * - scan shift through all nine chains
     - pass on A and B
     - pass on A and B, 6,013 scan flops, chain 2 of 750
   * - four-state reset check, RTL and synthesized netlist
     - pass
     - pass on the patched RTL and its netlist
   * - robust-buffer read check
     - pass, 8,594 reads in ``workload``
     - pass with the patched bench
   * - ``LAST_PAIR`` rule check
     -
     - pass in every run; ``collide``: 209 writes, 19 while held, 6 in the
       apply cycle, 2 core resets while held, 1 write first after a reset,
       longest wait after a frame 1,034 cycles
   * - clock report, slow and fast
     - pass on A and B
     - pass on A and B, arrivals within 2 ps of release 1.0's
   * - equivalence of the routed netlist with the RTL
     -
     - equivalent on A and B, against the patched RTL
   * - pin comparison of B against A
     - north 20, south 107, west 62 identical, east 152 in order, moved
       -223.68 um
     - the same
   * - bad inputs: floorplan without the Metal3 blockage, views with a
       moved pin, a missing port, a slow SPEF with the typical unit and
       without the fast SPEF, a rewired scan chain, a register without
       reset, a late SRAM clock, a moved west pin, a combiner skipping
       reads, the rule without the drain condition
     - each failed as intended
     - the rule check's copy failed at 505,979 ns, ``LAST_PAIR is 31, the
       rule gives 95``; the other checks' scripts are the same

``reset_core`` of the frozen bench, under the simulator in the read check,
resets at its fallback point rather than at its mark (``tools/README.rst``),
which the patched bench corrects, so that run's read count differs between
the two releases (4,128 against 12).

Views
-----

.. list-table::
   :header-rows: 1

   * - layout
     - view check
     - hand-off SDC against the block
     - model wrappers against the block
   * - 1.0 A
     - 7 of 7
     - within 1.8 ps
     - within 8.4 ps
   * - 1.0 B
     - 7 of 7
     - within 3.2 ps
     - within 8.3 ps
   * - 1.1 A
     - 7 of 7
     - within 5.9 ps
     - within 8.4 ps
   * - 1.1 B
     - 7 of 7
     - within 3.7 ps
     - within 8.3 ps

The routed DEF of every layout was byte for byte the one that wrote
``runs/signoff.csv``.

Not checked
-----------

Metal density, because the block carries no metal fill, and the SRAMs'
insides, which the kit's views give as black boxes. The IR drop is taken
with ideal TopMetal1 straps.

Extra DRC rules
---------------

The sign-off configurations leave out the kit's extra DRC rules, as for
release 1.0. A DRC run with them, from a copy of each ECO configuration
without that setting, on the same layouts (the same DEF, and the same GDS but
for its date stamps):

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules    10,379 s   (release 1.1, revision A)
   PASS  drc   deck: ran 862 KLayout rules    9,430 s    (release 1.1, revision B)
