Keep-out on every layer, and the post-route ECO stage
=====================================================

Until commit 45d9163 the process-monitor square was a placement blockage
only. The block's signal routes and its TopMetal1 straps crossed it, and the
abstract, written with occupied layers bloated, covered the whole outline, so
the chip could place nothing there. Commit 0314fe4 adds routing blockages on
Metal1 to TopMetal1 over the same square, and commit 22f6fe9 adds a scripted
ECO stage between routing and the final views. Both revisions were rebuilt
from the unchanged netlist and judged by sign-off at commit 22f6fe9.

Keep-out
--------

The floorplan check, run on the final layout of 45d9163, now fails it:

.. code-block:: text

   MISS  routing blockage on Metal1 over the keep-out
   ...
   MISS  routing blockage on TopMetal1 over the keep-out
   MISS  no wire or strap on Metal1 to TopMetal1 in the keep-out (97 found: TopMetal1)
   7 misses

The 97 shapes were 4 TopMetal1 straps, 48 Metal5, 20 Metal4, 19 Metal3 and 6
Metal2 segments. With the blockages, the grid generator ends the four
TopMetal1 straps 1.64 um south of the square, and the router takes every
net round it. The check passes on both new layouts (0 misses), and fails on
a copy of the final DEF without the Metal3 blockage (``make
floorplan-check-bad``).

The square was judged at global route before detailed routing. The router
reports the gcell edges whose use exceeds the capacity left after the layer
adjustments. None exceeds the real track capacity, so the overflow is 0 in
every run.

.. list-table:: Global route
   :header-rows: 1

   * - revision
     - edges over the adjusted capacity, before
     - after the blockages
     - setup slack at global route (ns), before / after
   * - A
     - 286 (632 tracks)
     - 355 (801 tracks)
     - +0.82 / +0.93
   * - B
     - 818 (2,283 tracks)
     - 762 (2,154 tracks)
     - +0.71 / +0.63

``congestion_a.png`` and ``congestion_b.png`` draw these edges in red over
the placed cells and the TopMetal1 straps. Most lie where they were before,
in the 100 um column between ``u_chest_ram1`` and ``u_robust_ram1``, which
carries the register file and the host wires. The blockages add a small
group at the square's south-east corner, between ``u_tmap_ram1`` and
``u_tmap_ram3``, where the tone-map read data and the frame-control wires
meet. Detailed routing ended with 0 violations on both revisions.

.. image:: congestion_a.png
   :alt: Congested gcell edges of revision A at global route

ECO stage
---------

``flow/eco.tcl`` extracts the routed design, times both modes at the slow
and fast corners, repairs slew, capacitance, fanout, setup and hold, routes
the nets of every new, resized or moved cell again, and writes
``eco_changes.txt`` with the router's violation count in its log. Its
extraction takes the rules' nominal model, while sign-off scales the
capacitance by 1.12 and 0.88 for its slow and fast corners, so hold is
repaired to 0.02 ns.

Nothing failed on either routed design. The repair still added hold buffers
at endpoints that met hold by less than it keeps for coupling, and buffered
one net ahead of a reset pin.

.. list-table:: ECO stage, slack in ns from its own extraction
   :header-rows: 1

   * - revision
     - setup, func slow, before / after
     - hold, func fast, before / after
     - cells added / resized / moved
     - nets rerouted
     - router violations
   * - A
     - +0.935 / +0.935
     - +0.064 / +0.092
     - 11 / 3 / 0
     - 25
     - 0
   * - B
     - +0.733 / +0.733
     - +0.055 / +0.077
     - 41 / 12 / 0
     - 99
     - 0

Sign-off
--------

Sign-off ran every check but the bench, coverage, mutants, gate-level
simulation and the record, because the testbench was changing at the same
time. The clean build recorded in ``runs/README.rst`` runs them all.
The goals failed only on the two bench figures, which such a run does not
measure. Every other check passed on both revisions.

.. list-table:: Sign-off at 22f6fe9, without the function checks
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, func slow (ns)
     - +0.957
     - +0.775
   * - hold slack, fast (ns)
     - +0.091
     - +0.074
   * - die_area_um2 (goal)
     - 3,432,845 (at most 3,432,900)
     - 3,069,275 (at most 3,069,300)
   * - utilization, core less keep-out
     - 49.65%
     - 55.92%
   * - static IR drop
     - 0.086%
     - 0.090%
   * - DRC, LVS
     - clean, clean
     - clean, clean

The IR drop rose from 0.04% and 0.06% because four straps now stop short of
the north edge. It is still taken with every TopMetal1 strap as an ideal
supply.
