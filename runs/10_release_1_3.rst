Releases 1.2 and 1.3: clean-build sign-off
==========================================

``make signoff`` ran in a fresh clone of commit 76aa6fc with an empty build
folder and an empty home directory, outside the project's working copy, at
eight threads for place and route and eight sign-off jobs. It rebuilt
release 1.0 (``make release-signoff``) and release 1.1
(``make eco-signoff``) with every sign-off and own check passing, then made
release 1.2 (``make spare-signoff``): the spare plan, the spares in both
routed 1.1 databases, their views and view checks, and ``SIGNOFF PASS`` on
both. It stopped after 10,470 s at release 1.2's floorplan check:

.. code-block:: text

   CANNOT RUN  missing chain order build/rxdm_spare/scan_chains.json

In a clean build only the spare stage's ``eco`` target copied release 1.1's
chain order into release 1.2's build folder, and ``make views`` did not ask
for it; the working build had it from an earlier run of that target. Commit
a3aa45d makes the views of release 1.2 wait for it (an order-only
prerequisite, so the hand-off views are unchanged). In the same clone and
build folder, pulled to a3aa45d, ``make spare-signoff`` and then
``make metal1-signoff`` ran to the end with exit code 0 in
7,561 s. The fix changed no stage's inputs, so nothing of releases 1.0
to 1.2 was rebuilt: the continuation copied the chain order, copied the
views again, ran both 1.2 sign-offs again and their own checks, and made
release 1.3 from the patched copy onwards.

.. list-table::
   :header-rows: 1

   * - part
     - ended after, from the stamps in the build folder
   * - release 1.0: synthesis, both layouts, views, sign-off, own checks
     - 58 minutes
   * - release 1.1: patched copy, ECO on both layouts, views, sign-off, own checks
     - 120 minutes
   * - release 1.2: spares, views, sign-off of both layouts
     - 174 minutes (stopped at the floorplan check)
   * - continuation at a3aa45d: 1.2 sign-off again and own checks
     - 52 minutes from its start
   * - continuation: release 1.3, sign-off, masks and own checks
     - 126 minutes from its start (74 for release 1.3)

A second fresh clone, of commit a3aa45d, started ``make signoff`` from an
empty build folder at the same time as the continuation, so that one run
goes through all four releases without a stop. It ended with exit code 0
after 14,112 s (3 h 55 min), with ``SIGNOFF PASS`` on all eight layouts,
``record`` 17 of 17 on each, every own check passing and each bad input
failing as it must; all eight final DEFs were byte for byte those of the
first run, and the list of changed masks was the same.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rxdm_revb_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s        (each of the eight)
   PASS  frozen       2 of 2 (1.0 B against A), 6 of 6 (1.1 and 1.3 of each revision),
                      5 of 5 (1.2 of each revision)
   PASS  goals        7 of 7 items passed (1.3 A), 8 of 8 (1.3 B)

The ``record`` check reproduced every figure recorded in ``signoff.csv`` on
all eight layouts, and ``frozen`` passed on every later release against the
one before it. The lock check is not applicable in a clone that stands
alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 A
     - 1.2 B
     - 1.3 A
     - 1.3 B
   * - setup slack, slow corner (ns)
     - +0.958
     - +0.697
     - +0.945
     - +0.329
   * - hold slack, fast corner (ns)
     - +0.099
     - +0.101
     - +0.100
     - +0.101
   * - scan shift setup, slow (ns)
     - +3.265
     - +1.215
     - +3.264
     - +1.203
   * - power in the workload (mW)
     - 29.66
     - 29.78
     - 29.67
     - 29.79
   * - static IR drop (%)
     - 0.079
     - 0.090
     - 0.079
     - 0.090
   * - cells added, removed, resized, moved, against the release before
     - 741, 0, 0, 0
     - 665, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - coverage, lines and branches (%)
     - 99.5, 98.8
     - 99.5, 98.8
     - 99.5, 98.8
     - 99.5, 98.8

These are the figures of the working build (``08_spares.rst``,
``09_metal1.rst``), and each final DEF of releases 1.2 and 1.3 was byte for
byte the working build's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - floorplan and keep-out
     - 0 misses on A and B; utilization 49.96% (A) and 56.24% (B) with spares
     - 0 misses on A and B, as for 1.2
   * - spares against their plan
     - A: 741 cells in 39 groups, 546 unused spares on their own ties, no
       spare flop on a chain, farthest flop 187.3 um; B: 665 in 35 groups,
       farthest flop 198.3 um
     - A: 44 of 546 spares used, each where the map places it, none on a tie,
       ``spare_g16_flop_0`` on chain 2 between its neighbours and clocked
       from ``clknet_leaf_38_clk_core``; B: 31 of 490, ``spare_g20_flop_0``
       on ``clknet_leaf_134_clk_core``
   * - scan shift through all nine chains
     - pass on A and B, 6,013 scan flops
     - pass on A and B, 6,014 scan flops with the used spare flop
   * - clock report, slow and fast
     - pass on A and B
     - pass on A and B; A's ``spare_g16_flop_0`` at 1.796 ns (slow) and
       0.787 ns (fast), inside the clk_core registers' spread
   * - robust-buffer read check and ``LAST_PAIR`` rule check (A)
     - pass with the bench of release 1.2; ``collide``: 230 writes, 19 while
       held, 6 in the apply cycle
     - pass with the 1.3 bench; ``collide``: 230 writes, 18 while held, 6
       in the apply cycle, 2 core resets while held, 0 faults; ``xcheck`` on
       the 1.3 RTL and netlist: 0 unknown values
   * - equivalence of the routed netlist with the RTL
     - equivalent on A and B, spares and scan held off, against 1.1's RTL
     - equivalent on A and B against the 1.3 RTL (exit 0)
   * - pins of B against A
     - north 20, south 107, west 62 identical, east 152 in order, moved
       -223.68 um
     - the same
   * - view check
     - 7 of 7 on A and B
     - 7 of 7 on A and B
   * - bad inputs
     - ``spare-check-bad`` failed on a spare input moved onto ``test_mode``
       and on a spare moved into the keep-out
     - ``mask-diff-bad`` failed on both revisions as it must, 1.1 against
       1.2: ``FAIL base layers changed: Activ, GatPoly, NWell, pSD, Cont``

Changed masks
-------------

``make metal1-masks`` compared each revision's 1.2 and 1.3 GDS layer by
layer and named the same eight masks on both, which went into the views as
``rxdm_changed_masks.txt``:

.. code-block:: text

   Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   10/0     Metal2.drawing               305.330         364          0          0  mask   (A)

Extra DRC rules
---------------

The sign-off configurations leave out the kit's extra DRC rules. A DRC run
with them, from a copy of each 1.3 configuration without that setting, ran
on the working build's 1.3 layouts of commit 76aa6fc, whose final DEFs are
byte for byte this run's:

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules    8,177 s   (release 1.3, revision A)
   PASS  drc   deck: ran 862 KLayout rules    7,440 s   (release 1.3, revision B)

The layer-by-layer comparison of this run's 1.3 GDS with the working
build's (``scripts/mask_diff.py``) gave ``PASS no mask changed`` on both
revisions, texts counted too. The extra rules passed on the layouts of release 1.2, whose
base layers release 1.3 keeps, in a later run on a clean build of 15d9c2a
(``runs/08_spares.rst``, Extra DRC rules).

Not checked
-----------

Metal density, because the block carries no metal fill, and the SRAMs'
insides, which the kit's views give as black boxes. The IR drop is taken
with ideal TopMetal1 straps.
