Release 2.0 built and signed off again from the current tree
============================================================

``make signoff-2lane`` ran in the working build at commit 3c04e4f (the
stage inputs of later commits up to this record are the same). It rebuilt
both layouts of release 2.0 from its floorplan on, because the shared flow
files had changed since they were built, signed both off and ran the
part's own checks: exit 0 after 5,347 s, beside other runs.

.. code-block:: text

   SIGNOFF PASS rxdm_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdm_2lane_revb: 31 passed; not applicable: rebuilt, levels, faults

Revision A's final DEF is byte-identical to the one that stood in the
working build before the run, and its figures equal those of commit 85f0b9e
(setup +0.733 ns, hold +0.082 ns, 29.57 mW).
Revision B's is not: its SRAM clock pulls now pass over full nets (commit
e20049f, which release 3.1 needed), and the tree and everything after it
changed:

.. list-table:: Release 2.0, revision B
   :header-rows: 1

   * - figure
     - commit 85f0b9e
     - this run
   * - setup slack, slow corner
     - +0.938 ns
     - +0.902 ns
   * - hold slack, fast corner
     - +0.079 ns
     - +0.099 ns
   * - scan shift setup
     - +2.496 ns
     - +3.439 ns
   * - power over the workload run
     - 29.81 mW
     - 29.87 mW
   * - static IR drop, worst rail
     - 0.074%
     - 0.078%
   * - utilization without, with spares
     - 55.51%
     - 55.59%, 55.97%

Sign-off's record check compared the new figures with the recorded ones
and passed. The own checks (floorplan, spares, scan shift and capture,
four-state reset, robust-buffer reads, the ``LAST_PAIR`` rule, clock
report, two-step equivalence, pins of B against A, views and their bad
inputs) passed on both revisions. Release 2.0 as
handed off stays the layouts of commit 85f0b9e; the tree now rebuilds its
revision B with the figures above.
