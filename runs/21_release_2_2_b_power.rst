Revision B of releases 2.2 and 3.1: the clock tree's slew aim and the SRAM clock drivers
=========================================================================================

Release 2.2's revision B missed its power goal (18.06 mW over the workload
run against release 2.1's 17.71 mW, and the three window goals), and release
3.1's revision B failed the project's clock report on ``u_robust_ram0``
(lead 0.401 ns against 0.41 ns) (``19_release_2_2_3_1.rst``). Both are new
layouts of revision B with one flow setting each, in the same outline, pins
and netlist. Revision A of both releases is unchanged.

Release 2.2 B: where the power went
-----------------------------------

Sign-off's per-instance power of the two revisions of 2.2 (typical corner,
workload run), grouped by the project's clock naming:

.. list-table:: Clock buffers of release 2.2 before the change
   :header-rows: 1

   * - group
     - revision A
     - revision B
   * - ungated ``clk_core`` tree
     - 129 buffers (33 ``sg13g2_buf_8``), 1.357 mW
     - 153 buffers (56 ``sg13g2_buf_8``), 1.702 mW
   * - trees behind the clock gates
     - 2,841 buffers, 1.884 mW
     - 2,852 buffers, 1.936 mW
   * - flops, combinational cells, SRAMs
     - 8.26, 3.49, 1.78 mW
     - 8.28, 3.53, 1.78 mW

So 0.35 mW of B's 0.38 mW over A is in the ungated tree, most of it in 23
more ``sg13g2_buf_8``. 24 of B's 56 drive less than 0.05 pF. B's tree has
more levels (8 to 11 against 8 to 10) and arrives earlier (1.85 to 1.99 ns
against 1.94 to 2.08 ns): it is built faster than the skew limit needs, with
stronger cells at its top four levels (22 ``sg13g2_buf_8`` against 10).

Trials of the tree
------------------

Each trial rebuilt B's tree from its spares stage (the stage before the
tree, byte-identical between runs) in a scratch session and priced the
ungated tree at the slow corner on placement estimates. Three were then
laid out in full in scratch clones and priced by sign-off's power check
(``--only power``).

.. list-table:: Trials on revision B of release 2.2
   :header-rows: 1

   * - tree builder option
     - ungated buffers (``buf_8``)
     - ungated tree, slow corner estimate
     - all clock buffers
     - sign-off's power, workload run
   * - none (the layout then signed off)
     - 153 (56)
     - 1.344 mW
     - 2,983
     - 18.06 mW
   * - ``-apply_ndr none``, ``-no_inverters`` or ``-no_tree_balance``
     - 153 (56)
     - 1.344 mW
     - 2,983
     - not laid out (tree unchanged)
   * - ``-max_skew 0.20``
     - 162 (58)
     - 1.276 mW
     -
     - not laid out (skew limit is the part's)
   * - ``-sink_clustering_max_diameter 100``
     - 140 (60)
     - 1.310 mW
     - 2,000
     - 18.22 mW
   * - ``-load_ratio 1.0`` (slew aim 154 ps)
     - 131 (36)
     - 1.157 mW
     - 3,090
     - 17.75 mW
   * - ``-load_ratio 0.8`` (slew aim 123 ps)
     - 131 (45)
     - 1.248 mW
     - 2,943
     - 17.69 mW

Wider leaf clusters took a third of the buffers out but drove the larger
clusters with 770 ``sg13g2_buf_8`` behind the gates, and the gated trees
then took 2.19 mW against 1.94. An aim of 154 ps priced the ungated tree
lowest but built 107 more clock buffers than the default behind the gates,
and the tree arrived 0.41 ns later (2.26 to 2.37 ns). The aim of 123 ps at the registers (the
default is 92.5 ps) takes 22 ungated buffers out, 11 of them
``sg13g2_buf_8``, and lowers both the ungated tree (1.49 against
1.70 mW) and the gated trees (1.74 against 1.94 mW) over the workload run.
Its largest slew at a register is 123.2 ps at the tree.

``flow/rxdm_2lane_power.tcl`` sets ``cts_load_ratio 0.8`` for revision B
(commit 181b859), which ``flow/cts.tcl`` passes to the tree builder as
``-load_ratio``. Revision A and the 133.3 MHz grade (which unsets it in
``flow/rxdm_2lane_fast.tcl``) keep the default aim, and their final DEFs
are unchanged.

Release 3.1 B: an SRAM clock on an undersized driver
----------------------------------------------------

At the tree, the pulls had hung ``u_chest_ram0`` and ``u_robust_ram0`` on
one net, ``clknet_5_9_0_clk_core``, driven by a ``sg13g2_buf_2`` at
(992, 276) um, about 1,000 um of wire from ``u_chest_ram0`` at the west
edge. That buffer took 0.53 ns, and the nets above it arrive no earlier
through another cell, so ``u_robust_ram0``'s lead stayed at 0.21 ns at the
tree and 0.401 ns after routing:

.. code-block:: text

   0.21    1.16 ^ clkbuf_4_12_0_clk_core/X (sg13g2_buf_4)
   0.53    1.69 ^ clkbuf_5_9_0_clk_core/X (sg13g2_buf_2)
   0.03    1.72 ^ u_robust_ram0.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)

``flow/cts.tcl`` now has a step for a pin that is still short of its
planned lead after its pulls: its driver is sized up along the tree's
buffer list while the lead on its read registers grows, and put back where
it does not (commit 04d4fd4). ``flow/rxdm_2lane_fast.tcl`` turns it on for
revision B. At the tree of 3.1 B:

.. code-block:: text

   u_chest_ram0.u_macro/A_CLK: driver clkbuf_5_9_0_clk_core sized from sg13g2_buf_2 to sg13g2_buf_4, lead 0.279 to 0.385 ns
   u_chest_ram0.u_macro/A_CLK: driver clkbuf_5_9_0_clk_core sized from sg13g2_buf_4 to sg13g2_buf_8, lead 0.385 to 0.479 ns
   u_robust_ram1.u_macro/A_CLK: driver clkbuf_6_0_0_clk_core sized from sg13g2_buf_4 to sg13g2_buf_8, lead 0.472 to 0.544 ns

``u_robust_ram0`` then leads by 0.51 ns at the tree. Revision A's routed
leads meet their plans, so the step stays off there; rebuilt in a scratch
clone with the step in the flow, 3.1 A's final DEF was byte-identical to
the signed-off one.

Sign-off
--------

Both layouts were built in the working build from commit 181b859 (3.1 B
from 04d4fd4 first, and rebuilt at 181b859 with a byte-identical final DEF
and a new GDS). The final DEFs are byte-identical to those of the scratch
clones. 3.1 B was signed off with ``--record`` on its first build and again
at 3c04e4f on the rebuilt files, with ``SIGNOFF PASS`` and the same figures
both times; 2.2 B at 3c04e4f.

.. code-block:: text

   SIGNOFF PASS rxdm_2lane_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL rxdm_2lane_revb_power (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The first run of 2.2 B failed only on its pending row, which sign-off asks
to be removed once nothing fails under it:

.. code-block:: text

   fail pending/power_mw: nothing fails under the pending row rxdm_2lane_revb_power:goals:power_mw: remove the row

The four rows of 2.2 B's power goals left ``signoff/pending``, and sign-off
ran again on the same files:

.. code-block:: text

   SIGNOFF PASS rxdm_2lane_revb_power: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures of revision B (slow corner for setup, fast for hold, typical for power), before and after
   :header-rows: 1

   * - figure
     - 2.2 B before
     - 2.2 B now
     - 3.1 B before
     - 3.1 B now
   * - setup slack
     - +0.899 ns
     - +1.159 ns
     - +0.105 ns
     - +0.369 ns
   * - worst setup path
     -
     - ``sb_ready`` to ``u_pack.occupancy[5]``
     -
     - ``u_robust_ram0`` read to ``read_data[31]``
   * - hold slack
     - +0.104 ns
     - +0.087 ns
     - +0.076 ns
     - +0.076 ns
   * - scan shift setup
     - +2.916 ns
     - +3.459 ns
     - +2.312 ns
     - +2.960 ns
   * - power over the workload run (goal)
     - 18.06 mW (17.71)
     - 17.69 mW (17.71)
     - 20.32 mW
     - 20.35 mW
   * - static IR drop, worst rail
     - 0.067%
     - 0.107%
     - 0.045%
     - 0.055%
   * - cell area
     - 901,403 um2
     - 899,064 um2
     - 897,849 um2
     - 900,670 um2
   * - utilization without, with spares
     - 55.25%, 55.65%
     - 55.18%, 55.58%
     - 55.16%, 55.54%
     - 55.24%, 55.63%
   * - spare groups, farthest flop
     - 51, 189.0 um
     - 51, 189.0 um
     - 49, 199.4 um
     - 49, 199.5 um

Coverage is 99.5% and 99.0% (2.2) and 99.7% and 99.3% (3.1) of lines
and branches, and the mutants 30 of 30 and 19 of 20 on both, as before.
The worst IR drop of 2.2 B sits at the root buffer of ``clk_core``
(1.28 mV on VSS), far under the 3% limit.

Release 2.2 B by window
-----------------------

``make -j 2 PART=2lane_power`` on the three window runs of revision B
(``--only bench,placement,power,ir,goals``), and ``make PART=2lane_power
REV=B macro-power`` for the SRAMs counted edge by edge:

.. list-table:: Release 2.2 B by window, typical corner
   :header-rows: 1

   * - window
     - sign-off's figure (goal)
     - SRAMs counted edge by edge
     - release 2.1 B, edge by edge
   * - full rate
     - 33.78 mW (33.84)
     - 41.34 mW
     - 41.40 mW
   * - map loading
     - 2.774 mW (2.80)
     - 2.972 mW
     - 3.00 mW
   * - idle
     - 2.512 mW (2.55)
     - 2.512 mW
     - 2.55 mW

Every window goal passes, by 0.2% (full rate) to 1.5% (idle). The IR drop
over the full-rate window is 0.107% (VSS). Sign-off's power check still
counts the SRAMs at 5.16 mW of 12.72 mW at full rate (the ``tool:`` item
of the README).

Release 3.1 by window
---------------------

``make -k -j 3 PART=2lane_fast power-windows``, ``make -j 2
PART=2lane_fast REV=A macro-power macro-power-bad`` and ``REV=B
macro-power``, on 3.1 A's layout of f9a2b54 and 3.1 B's of this record,
with ``clk_core`` at 133.3 MHz:

.. list-table:: Release 3.1 by window, typical corner (sign-off's figure; SRAMs counted edge by edge; release 3.0's edge-by-edge figure)
   :header-rows: 1

   * - window
     - A
     - B
   * - full rate
     - 38.70 mW; 47.28 mW (47.16)
     - 38.96 mW; 47.53 mW (47.33)
   * - map loading
     - 3.29 mW; 3.51 mW (3.50)
     - 3.44 mW; 3.66 mW (3.45)
   * - idle
     - 3.00 mW; 3.00 mW (2.99)
     - 3.16 mW; 3.16 mW (2.94)

Every window run passed its checks (bench, placement, power, IR, goals;
the 3.1 window configurations carry the cycle and die-area goals, no power
goal). Revision B
draws 7% more than release 3.0's revision B at idle and 6% more while maps
load; no goal holds these figures. The IR drop over the full-rate window
is 0.059% (A) and 0.060% (B). ``macro-power-bad`` failed on each of its
broken inputs as it must. Sign-off's power check counts 3.1's SRAMs at
5.85 mW of 14.43 mW at full rate.

Own checks
----------

``make -k PART=2lane_power part-checks-b`` and ``PART=2lane_fast
part-checks-b`` (revision B's share of the part's checks: floorplan,
spares, scan shift, scan capture, clock report at both corners in both
modes, two-step equivalence) passed. 3.1 B's clock report now gives, at the
slow corner in functional mode:

.. code-block:: text

   u_chest_ram0.u_macro/A_CLK                  1.196    1.762    0.565     0.44  u_chest_ram0.read_data[32]$_DFF_P_
   u_robust_ram0.u_macro/A_CLK                 1.191    1.753    0.562     0.53  u_robust_ram0.read_data[29]$_DFF_P_

The pins of each new revision B against its revision A were compared with
``scripts/compare_pins.py`` (the ``pins`` check of revision A's share):

.. code-block:: text

   west   62 of 62 pins identical
   east   152 pins, order kept, die edge moved -236.640 um
   pin comparison: PASS

on both releases. Revision A of both releases, rebuilt in the working build
at commit 3c04e4f with ``make PART=2lane_power REV=A final`` and
``PART=2lane_fast``, gave final DEFs byte-identical to the signed-off ones,
so their sign-off and own checks of ``19_release_2_2_3_1.rst`` stand.
