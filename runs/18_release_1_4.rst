Release 1.4: a new layout of the one-lane part
==============================================

Release 1.4 of ``rxdm`` is release 1.3 with the busy fix: ``STATUS`` busy
also counts the packer, and ``RELEASE`` reads 0x00000014. Release 1.3 had
already taken spares for a metal-only change, so we made a new layout from
the patched sources rather than a fourth ECO on release 1.0's databases.
``make PART=1lane`` applies ``eco/last_pair.patch``,
``eco/bench_gaps.patch``, ``eco/release_1_3.patch``, ``eco/busy.patch`` and
``eco/release_1_4.patch`` to a copy in ``build/1lane``, synthesizes it and
lays out both revisions with release 1.0's flow, settings and constraints.
Three things differ:

* Revision A takes release 1.0's die (``flow/rxdm_1lane.tcl``), so the
  floorplan script gives 1.0's outline, macro places and pins again, and
  revision B's width follows from it as before.
* Spare groups of release 1.2's mix (13 gates and a scan flop, 5 ties) are
  planned on the placed design and placed before the clock tree, as in the
  two-lane part.
* The groups are planned within 190 um of every flop, 10 um inside the
  rule (``one_lane/one_lane.mk``), for the reason below.

Spare reach
-----------

The first layouts, at commit b5d2659, planned the groups against the 200 um
rule itself. Revision B's plan had its farthest flop at 196.1 um, but the
clock tree and the repairs after it move flops, and the spare check of the
routed layout failed:

.. code-block:: text

   FAIL flop u_input.g_one_lane.feed_code[3]$_DFF_P_ lies 202.6 um from the nearest group spare_g28, over 200 um

Revision A passed at 195.3 um. Planning against 190 um adds two groups to
each revision and leaves about 10 um for the moves.

.. list-table:: Spare groups, plan and routed layout
   :header-rows: 1

   * - layout
     - groups
     - farthest flop, plan
     - farthest flop, routed
   * - A, reach 200 um (b5d2659)
     - 38
     - 191.7 um
     - 195.3 um
   * - B, reach 200 um (b5d2659)
     - 36
     - 196.1 um
     - 202.6 um
   * - A, reach 190 um (a2a3146)
     - 40
     - 186.8 um
     - 190.0 um
   * - B, reach 190 um (a2a3146)
     - 38
     - 188.8 um
     - 188.4 um

Layouts
-------

Figures are from the working build of commit a2a3146. Synthesis took 15 s
and each layout under 2 minutes at eight threads. Timing and IR drop are
sign-off's; utilization, spares and the router's counts are the flow's and
the project's checks'.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - die
     - 2,112.00 x 1,625.40 um (1.0's)
     - 1,888.32 x 1,625.40 um (1.0's)
   * - cells at synthesis (sign-off's count)
     - 30,651
     - same netlist
   * - standard-cell area without filler
     - 727,872 um2
     - 719,038 um2
   * - utilization, core less keep-out, without and with spares
     - 49.99%, 50.27%
     - 55.83%, 56.12%
   * - spare groups, share of the logic area, farthest flop
     - 40, 1.31%, 190.0 um
     - 38, 1.25%, 188.4 um
   * - setup slack, slow corner, functional
     - +0.802 ns
     - +0.834 ns
   * - hold slack, fast corner
     - +0.083 ns
     - +0.076 ns
   * - scan shift setup, slow corner
     - +2.822 ns
     - +3.249 ns
   * - static IR drop, worst rail
     - 0.059%
     - 0.052%
   * - power over the workload run, typical corner
     - 30.51 mW
     - 29.08 mW
   * - post-route ECO: cells added, resized, nets rerouted
     - 31, 3, 70
     - 4, 4, 23
   * - router violations, overflow against the real capacity
     - 0, 0
     - 0, 0

Revision A's utilization without spares is 49.99%, at the edge of the floorplan
check's band of one point about 49% (release 1.0 had 49.69%). The outline is
frozen, so the only room left is in the repair's buffers.

Sign-off
--------

Each revision was signed off once with ``--record`` at commit a2a3146
(16 and 17 minutes at eight jobs):

.. code-block:: text

   SIGNOFF FAIL rxdm_1lane (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL rxdm_revb_1lane (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, record

Every layout, timing, equivalence, crossing and ``frozen`` check passed
(``frozen`` 4 of 4 on each revision, against release 1.0's final DEF of the
same revision). The four failing checks all stop on one bench line, because
the release 1.3 bench still expects ``RELEASE`` 0x00000013:

.. code-block:: text

   fail run/test=errors: BENCH FAIL errors: read of 0002 gave 00000014, expected 00000013 (line 5 of release_1_3.stim)

The runs ``errors``, ``host``, both ``reset_host`` runs and ``collide`` fail
so, and the other eleven pass. The release's bench patch was not written
yet.

The ``record`` check wrote its 15 figures in those runs and was not
compared. A second run of each revision at commit 8e3b8c2, on the same
layouts (18 and 19 minutes), gave every figure again and passed it:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rxdm_1lane (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL rxdm_revb_1lane (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

Sign-off with the release's bench
---------------------------------

``eco/release_1_4_bench.patch`` and its cases (``busy_1_4``, ``host_1_4``,
``release_1_4``) joined the part's sources at commits 96d39ca and cf61ddb.
They change the bench and model alone, so synthesis and both layouts were
not redone. Sign-off with ``--record`` on the same layouts at cf61ddb
(20 minutes each) gave:

.. code-block:: text

   SIGNOFF PASS rxdm_1lane: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_revb_1lane: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The bench passed 16 of 16 runs, coverage reached 99.53% of lines and
98.85% of branches, and the mutants 29 of 30 and 20 of 20. Timing, IR drop
and every layout figure are those of the runs above.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, A and B; bad input on A
     - pass; the missing keep-out blockage is reported
   * - spares, A and B; bad inputs on A
     - pass; a spare input off its tie and a spare in the keep-out are reported
   * - scan shift through every chain, A and B
     - pass
   * - four-state reset, RTL and synthesized netlist
     - pass
   * - clock report, A and B; bad inputs on A
     - pass; a late SRAM clock and an impossible lead plan are reported
   * - pins, B against A, and A against release 1.0's A
     - pass: north, south and west identical, east order kept
   * - equivalence of each routed netlist with the 1.4 RTL
     - exit 0 on A (18 s) and B (36 s)
   * - views and their check, A and B; bad views on A
     - pass
   * - robust-buffer reads
     - pass in all nine runs with the release's bench (before it, ``reset_host`` and ``collide`` failed on the ``RELEASE`` read)
   * - ``LAST_PAIR`` rule; bad input
     - pass in all eleven runs with the release's bench; the bad input is reported (``LAST_PAIR is 31, the rule gives 95``)

Not run
-------

``make signoff-1lane`` was not run as one command from a clean build, and
the kit's extra DRC rules were not run on release 1.4. The ``record`` check
of the last runs wrote the figures and was not compared.

Sign-off with the shared flow changes
-------------------------------------

The two-lane releases 2.2 and 3.1 changed two stages that release 1.4
shares: the final stage now reads its DEF back and reorders nets that
extract in pieces, and the clock-tree pull passes over a full net
(``19_release_2_2_3_1.rst``). In the working build of the project, rebuilt
from an empty folder with the flow of commit f9a2b54, revision A's final DEF
came out byte-identical to the one above, and no net was reordered in
either revision. Revision B's changed, because the pull moved an SRAM clock
pin past a full net. Both revisions were signed off again there with
``--record`` and the bench patch of f3f1873:

.. code-block:: text

   SIGNOFF PASS rxdm_1lane: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_revb_1lane: 30 passed; not applicable: rebuilt, levels, faults, record

Revision A's figures are those above. Revision B now has setup +0.801 ns,
hold +0.079 ns, scan shift +3.209 ns, IR drop 0.052% and 29.07 mW, with
utilization 55.75% without spares and 56.04% with them, and 38 spare groups
with the farthest flop at 188.7 um. ``make -k PART=1lane part-checks``
passed every own check on both revisions, with each bad input failing.

