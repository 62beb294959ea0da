Release 1.0
===========

Release 1.0 of ``rxdm`` is commit 8f38897. It holds
both revisions of the block, built from one frozen netlist, and their
hand-off views. ``make signoff`` in a fresh clone of that commit, with an
empty build folder and an empty home directory, gave ``SIGNOFF PASS`` for
both revisions, and the project's own checks passed
(``runs/05_release.rst``). Every figure below comes from that run.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - outline
     - 2,112.00 x 1,625.40 um
     - 1,888.32 x 1,625.40 um
   * - views, from ``make REV=A views`` and ``make REV=B views``
     - ``build/rxdm/views``
     - ``build/rxdm_revb/views``
   * - timing model libraries
     - ``rxdm_a_func_slow``, ``_typ``, ``_fast``, ``rxdm_a_shift_slow``,
       ``_fast``
     - ``rxdm_b_...``, the same set
   * - sign-off configuration
     - ``signoff/rxdm.toml``
     - ``signoff/rxdm_revb.toml``

Each views folder holds the GDS, the LEF abstract, the routed netlist, the
DEF, the SPEF, the hand-off SDC of each mode and the timing models.
:doc:`integration` describes them and the conditions they were written
under.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - revision A
     - revision B
   * - setup slack at 117.5 MHz, slow corner
     - at least 0
     - +0.957 ns
     - +0.775 ns
   * - hold slack, fast corner
     - at least 0
     - +0.091 ns
     - +0.074 ns
   * - scan shift at 25 MHz, setup and hold
     - at least 0
     - +3.36 ns, +0.091 ns
     - +1.99 ns, +0.074 ns
   * - ``die_area_um2``
     - at most 3,432,900 (A), 3,069,300 (B)
     - 3,432,845
     - 3,069,275
   * - utilization, core less keep-out
     - 49% (A), 55% (B)
     - 49.65%
     - 55.92%
   * - static IR drop
     - at most 3%
     - 0.086%
     - 0.090%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - ``symbol_lane_cycles``, ``fc_to_payload_cycles``
     - at most 2,048 and 6
     - 2,047 and 1
     - 2,047 and 1
   * - cells, synthesized
     - about 31,000
     - 30,576
     - same netlist
   * - coverage, lines and branches
     - 90%
     - 99.1%, 98.3%
     - same RTL
   * - pins against revision A
     - north, south, west identical, east order kept
     -
     - identical, order kept

Checks of the release
---------------------

``signoff`` passed every check on both revisions, with every recorded
figure reproduced: 29 checks on revision A and 30 on revision B, which also
has its frozen pin order. The project's own checks passed: the floorplan and
keep-out check, the view check (6 of 6 items on each revision), the scan
shift through all nine chains of both netlists, the four-state reset check,
the robust-buffer read check, the clock report at both corners and the pin
comparison of the two revisions. Each of them failed on its bad input in the
same run. ``runs/05_release.rst`` gives the details.

Open items
----------

* One mutant survives the testbench, the hold value of one read-data bit of
  a robust buffer wrapper, which no port shows. ``make read-check`` holds
  the rule that makes it harmless.
* The kit's extra DRC rules are not part of the routine sign-off runs. A
  separate run with them passed on both release layouts
  (``runs/05_release.rst``).
* Metal density is not checked, because the block has no metal fill.
* The static IR drop is taken with ideal TopMetal1 straps.
* The timing models' clock-to-output arcs carry no on-chip variation, so the
  chip applies its own derate to them.
