Releases
========

Release 3.1 and release 2.2
---------------------------

Releases 3.1 and 2.2 are releases 3.0 and 2.1 of the two-lane part with one
fix: ``STATUS`` bit 9 (busy) is now also set while a pair or a drained sum
is on its way to the packer, or a value or beat waits in the packer, its
output buffer or the ``sb_*`` registers. Before, it was formed from the input
stage alone and read 0 while a frame's last beats waited at a stalled
decoder, or in the last cycles before the last beat left. ``RELEASE`` reads
0x00000031 and 0x00000022. ``two_lane/busy.patch`` holds the fix, and
``two_lane/rxdm_2lane_3_1.patch``, ``rxdm_2lane_2_2.patch`` and the two
bench patches go on top of each release's patches. Each release is a new
layout of its release's flow in 2.1's outline and pins, with revision B from
A's netlist, and ``[frozen]`` ports, pins, pin order and outline against
2.0's final DEF (2.2) and 2.2's (3.1). The fix adds 84 (2.2) and 81 (3.1)
cells, and no cycle figure of :doc:`interface` changes.

The layouts of both releases needed four changes before they passed
(``runs/19_release_2_2_3_1.rst``): the final DEF is read back and any net
that extracts in pieces is written in connected order; release 2.2 pulls
SRAM clock pins for a 0.20 ns lead; the clock-tree pull passes over a full
net; and release 2.2 plans its spare groups within 190 um. Revision B of
each release then got one clock-tree setting of its own
(``runs/21_release_2_2_b_power.rst``): release 2.2's tree aims at a slew of
123 ps at the registers instead of 92.5 ps, which brought the revision's
power under release 2.1's, and release 3.1 sizes up the driver of an SRAM
clock pin that is still short of its planned lead after the pulls.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 A
     - 3.1 B
     - 2.2 A
     - 2.2 B
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup slack, slow corner
     - +0.386 ns
     - +0.369 ns
     - +1.035 ns
     - +1.159 ns
   * - hold slack, fast corner
     - +0.071 ns
     - +0.076 ns
     - +0.090 ns
     - +0.087 ns
   * - power over the workload run, typical corner (goal)
     - 20.14 mW
     - 20.35 mW
     - 17.68 mW (17.89)
     - 17.69 mW (17.71)
   * - cells at synthesis
     - 40,448
     - same netlist
     - 40,197
     - same netlist

The figures come from the working build's sign-off runs recorded in
``runs/19_release_2_2_3_1.rst`` (revision A) and
``runs/21_release_2_2_b_power.rst`` (revision B), which give the rest.

The hand-off of each revision is its views folder, with the same files and
names as the release before. The project's own checks are those of 2.1 and
3.0.

Open items of the releases:

* Release 2.2's revision B meets its power goals with 0.1% to 1.5% to spare
  (17.69 mW against 17.71 mW over the workload run).
* The power windows of both releases were run, with the SRAMs counted edge
  by edge, and release 2.2's meet their goals (:doc:`integration`).
  Scan-shift power and the glitch estimate were not run again.
* The kit's extra DRC rules passed on all four layouts
  (``runs/22_extra_drc.rst``).
* Open items of releases 2.1 and 3.0 carry over: the SRAM weighting of
  sign-off's power check, the estimate-read mutant, the clock-gate enables
  of more than one logic level, and the ``host_wait`` case at 7.5 ns.

Release 3.0
-----------

Release 3.0 is the 133.3 MHz grade of the two-lane part, for a chip whose
modem core runs at that clock; the 117.5 MHz chip keeps release 2.1. Its
function, ports, outline, pins, supply straps, keep-out and abstract are
2.1's in each revision, ``clk_core`` is 7.5 ns at the slow corner, and
``RELEASE`` reads 0x00000030 (:doc:`spec`, Faster grade of the two-lane
part). Its sources are release 2.1's with ``two_lane/release_3_0_bench.patch``
and ``two_lane/rxdm_2lane_fast.patch``, which ``make PART=2lane_fast``
applies to a copy. Revision A was synthesized at 7.5 ns and laid out in
2.1's outline with each SRAM's planned clock lead, and revision B from A's
netlist in 2.1's narrower outline. No pipeline stage was added, so every
cycle figure of :doc:`interface` is 2.1's.

Release 3.0 is commit eec42bd. Both revisions gave ``SIGNOFF PASS`` at
7.5 ns (30 checks each, with ``[frozen]`` ports, pins, pin order and outline
against 2.1's final DEF of the same revision) in the working build, where
every figure below comes from, and again in a fresh clone with an empty
build folder, by ``make signoff-2lane-fast``, with every record item equal
to the working build's and every own check passing
(``runs/17_release_3_0.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at 7.5 ns, slow corner
     - +0.427 ns
     - +0.113 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.092 ns
   * - scan shift setup, slow corner
     - +3.420 ns
     - +2.747 ns
   * - ``symbol_cycles``, ``fc_to_payload_cycles``
     - 1,024, 1
     - same netlist
   * - cells at synthesis, placed cells
     - 40,375, 55,559
     - 40,375, 55,462
   * - utilization without spares, with spares
     - 49.02%, 49.36%
     - 55.01%, 55.40%
   * - power at full rate, typical corner, SRAMs counted exactly
     - 47.16 mW (2.1 at 117.5 MHz: 41.61 mW)
     - 47.33 mW (2.1: 41.40 mW)
   * - energy per carrier pair at full rate against 2.1
     - -0.1%
     - +0.8%
   * - power at idle with both clocks running
     - 2.99 mW
     - 2.94 mW
   * - static IR drop, whole run (full-rate window)
     - 0.101% (0.102%)
     - 0.108% (0.116%)

The hand-off of each revision is its views folder
(``build/rxdm_2lane_fast/views`` and ``build/rxdm_2lane_revb_fast/views``),
with the same files and names as release 2.1's. The SDC and the Liberty
models are those of the 7.5 ns layout, so a chip takes the grade's whole
views folder. The project's own checks are release 2.1's, with the SRAM
leads against their plan in the clock report and the estimate-read check
added.

Open items of the release:

* Sign-off's power check counts the SRAMs low, as in release 2.1; ``make
  macro-power`` stands in for that share.
* Sign-off's mutant check keeps release 2.1's survivor, an estimate read for
  a pair without a used carrier. ``make PART=2lane_fast estimate-check``
  catches it outside sign-off.
* The clock gates keep release 2.1's enables, although the plan asked for
  enables of one logic level at most, since every enable has 0.93 ns or
  more at 7.5 ns (``runs/16_fast_baseline.rst``).
* Revision B's setup margin, +0.113 ns on a lane's equalizer product, is just
  above the +0.1 ns aim.
* The kit's extra DRC rules are not part of the routine sign-off runs. A
  separate run with them passed on both layouts (862 rules, no marker;
  ``runs/17_release_3_0.rst``, Extra DRC rules).

Release 2.1
-----------

Release 2.1 is the two-lane part with its power lowered, a drop-in
replacement for release 2.0 in each revision. Its function, ports, outline,
pins, supply straps, keep-out and abstract are 2.0's, and ``RELEASE`` reads
0x00000021 (:doc:`spec`, Power of the two-lane part). Its sources are
release 2.0's with ``two_lane/power_bench.patch``,
``two_lane/release_2_1_bench.patch`` and ``two_lane/rxdm_2lane_power.patch``,
which ``make PART=2lane_power`` applies to a copy. Revision A was
resynthesized and laid out in 2.0's outline, and revision B from A's netlist
in 2.0's narrower outline.

Release 2.1 is commit b271fab. Both revisions gave ``SIGNOFF PASS`` (30
checks each, with ``[frozen]`` ports, pins, pin order and outline against
2.0's final DEF of the same revision) in the working build of commit
247a224, where every figure below comes from, and again in a fresh clone
with an empty build folder, by ``make signoff-2lane-power``, with every
record item equal to the working build's (``runs/15_release_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow corner
     - +0.901 ns
     - +1.040 ns
   * - hold slack, fast corner
     - +0.084 ns
     - +0.084 ns
   * - scan shift setup, slow corner
     - +4.034 ns
     - +3.074 ns
   * - ``symbol_cycles``, ``fc_to_payload_cycles``
     - 1,024, 1
     - same netlist
   * - cells at synthesis, placed cells
     - 40,121, 55,788
     - 40,121, 56,675
   * - power at full rate, typical corner, SRAMs counted exactly
     - 41.61 mW (2.0: 48.72 mW)
     - 41.40 mW (2.0: 49.10 mW)
   * - power at idle with both clocks running
     - 2.65 mW (2.0: 9.09 mW)
     - 2.55 mW (2.0: 9.19 mW)
   * - power, whole ``workload`` run, sign-off's figure
     - 17.89 mW
     - 17.71 mW
   * - static IR drop, whole run
     - 0.064%
     - 0.070%

The hand-off of each revision is its views folder
(``build/rxdm_2lane_power/views`` and ``build/rxdm_2lane_revb_power/views``),
with the same files and names as release 2.0's, so the chip swaps the views
and nothing else. The project's own checks are release 2.0's, with the scan
capture through every clock gate and the exact SRAM power added.

Open items of the release:

* Sign-off's power check takes each SRAM's enables as independent, and in
  this release the enables move together, so it counts the SRAMs at about
  two fifths of their power at full rate. ``make macro-power`` counts them
  edge by edge and stands in for that share; the goals of the release's
  configurations are on sign-off's own figures.
* One control mutant survives: an extra estimate read for a pair of two
  unused carriers, which shows only in ``host_rdata`` during a write's
  acknowledge, a value that :doc:`interface` leaves undefined.
* The kit's extra DRC rules are not part of the routine sign-off runs. A
  separate run with them passed on both layouts (862 rules, no marker;
  ``runs/15_release_2_1.rst``, Extra DRC rules).

Release 2.0
-----------

Release 2.0 is the two-lane part ``rxdm_2lane``, a second hard block for the
same slot as ``rxdm``. It has release 1.3's function at the full rate of the
specification, one carrier pair in every cycle of a symbol, with
``RELEASE`` reading 0x00000020 and a bound on the host's wait for a RAM
(:doc:`spec`, Two-lane part). Its sources are release 1.3's with the part's
patch, ``two_lane/rxdm_2lane.patch``, which ``make PART=2lane`` applies to a
copy. The part was synthesized, laid out and signed off from its own netlist
in revisions A and B; the one-lane releases are unchanged.

Release 2.0 is commit 85f0b9e. Both revisions gave ``SIGNOFF PASS`` (29
checks on A, 30 on B with ``[frozen]`` ports and pin order against A), first
in the working build and then in a fresh clone that built them from an empty
build folder (``runs/12_release_2_0.rst``). Every figure below comes from the
sign-off runs of that record.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow corner
     - +0.733 ns
     - +0.938 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.079 ns
   * - scan shift setup, slow corner
     - +3.109 ns
     - +2.496 ns
   * - ``symbol_cycles``, ``fc_to_payload_cycles``
     - 1,024, 1
     - same netlist
   * - cells at synthesis, placed cells
     - 41,317, 56,874
     - 41,317, 57,490
   * - die
     - 2,233.44 x 1,719.90 um
     - 1,996.80 x 1,719.90 um
   * - utilization by sign-off; by the floorplan check without spares
     - 48.51%; 49.26%
     - 54.54%; 55.51%
   * - spare groups, share of the logic area, farthest flop
     - 48 groups, 1.46%, 199.8 um
     - 48 groups, 1.46%, 199.0 um
   * - static IR drop
     - 0.077%
     - 0.074%
   * - power, workload
     - 29.57 mW
     - 29.81 mW

The hand-off of each revision is its views folder
(``build/rxdm_2lane/views`` and ``build/rxdm_2lane_revb/views``): GDS, LEF
abstract, routed netlist, DEF, SPEF of the slow, typical and fast corners,
SDC of each mode and the timing models of the cell ``rxdm_2lane``
(:doc:`integration`, Two-lane part).

The project's own checks on both layouts: the floorplan, keep-out and
utilization check; the spares against their plan; the scan shift through
all nine chains; the four-state reset check on the part's RTL and its
netlist; the robust-buffer read check and the ``LAST_PAIR`` rule check with
the part's bench; the clock report at both corners; the equivalence of each
routed netlist with the part's RTL, in two steps (the synthesized netlist
against the RTL, then the routed netlist against the synthesized one
register by register); the pin comparison of B against A; and the view
check. Each check's run on a broken input failed as it should.

Open items of the release:

* One mutant survives, as in the one-lane part: the hold value of one
  read-data bit of a robust buffer wrapper, which no port shows; ``make
  read-check`` holds the rule that makes it harmless.
* A direct proof of the routed netlist against the RTL ran out of its 600 s
  on the lanes, so the equivalence is shown in the two steps above.
* The kit's extra DRC rules are not part of the routine sign-off runs. A
  separate run with them passed on both layouts of a clean build (862
  rules, no marker; ``runs/15_release_2_1.rst``, Extra DRC rules).
* The part's spare groups take 1.46% of the logic area, above the 1% of
  release 1.2's rule, because each holds four NAND2 and four NOR2.
* The part's RTL modules ``rxdm_regs``, ``rxdm_input`` and ``rxdm_tmap``
  differ from the one-lane modules of the same names. The hand-off netlists
  are flat, so this matters only to a simulation that compiles both parts'
  RTL together.

Release 1.4
-----------

Release 1.4 of the one-lane part fixes ``STATUS`` busy, which now also
counts the packer, and ``RELEASE`` reads 0x00000014. It is a new layout,
not an ECO: ``make PART=1lane`` applies ``eco/busy.patch`` and
``eco/release_1_4.patch`` after release 1.3's patches to a copy of the
sources, synthesizes it and lays out both revisions with release 1.0's
flow, in 1.0's outline and pins, with spare groups of release 1.2's mix
placed before the clock tree. Both revisions gave ``SIGNOFF PASS`` and
passed the project's own checks (``runs/18_release_1_4.rst``).
The ECO scripts of releases 1.1 to 1.3 stay in the tree but leave ``make
signoff`` and ``make ci``; they run at commit b271fab.

Release 1.3
-----------

Release 1.3 adds the ``RELEASE`` register at address 0x0002 (reads
0x00000013) and ``STATUS`` bit 4, ``ERR_REPLACED``, set when a
``LAST_PAIR`` write replaces a value that is still held (:doc:`interface`).
It is made in metal alone on the spare cells of release 1.2
(:doc:`eco`, Metal-only change): its base layers are those of release 1.2,
and its hand-off adds the list of changed masks.

Release 1.3 is commit a3aa45d. Both layouts gave ``SIGNOFF PASS`` with
``[frozen]`` against release 1.2 keeping ports, pins, pin order, outline,
placement and base layers, and equivalence against the synthesized 1.3 RTL,
first in the working build (``runs/09_metal1.rst``) and then in a clean
build that made releases 1.0 to 1.3 from an empty folder
(``runs/10_release_1_3.rst``). The project's own checks passed on them in
both. ``make signoff`` of a3aa45d in a fresh clone ran through releases 1.0
to 1.3 in 14,112 s; a first run, of 76aa6fc, had stopped at release 1.2's
floorplan check on a chain-order file that only the spare stage's ``eco``
target copied, which a3aa45d fixed. A run with
the kit's extra DRC rules passed on both layouts (862 rules).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow corner
     - +0.945 ns (1.2: +0.958)
     - +0.329 ns (1.2: +0.697)
   * - hold slack, fast corner
     - +0.100 ns
     - +0.101 ns
   * - scan shift setup, slow corner
     - +3.264 ns
     - +1.203 ns
   * - spares used: gates, ``buf_4``, ``buf_1``, flop
     - 44: 34, 8, 1, 1, from 8 groups
     - 31: 25, 5, 0, 1, from 5 groups
   * - cells added, removed, resized, moved, fill included
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - changed masks
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - static IR drop
     - 0.079%
     - 0.090%
   * - power, workload
     - 29.67 mW
     - 29.79 mW

The hand-off of each revision is its views folder (``build/rxdm_metal1/views``
and ``build/rxdm_revb_metal1/views``): GDS, LEF abstract, routed netlist,
DEF, SPEF of the slow, typical and fast corners, SDC of each mode, the timing
models, and ``rxdm_changed_masks.txt``, the list of changed masks from
``make mask-diff``. Since the base layers are those of release 1.2, the chip
can take 1.3 as a metal revision of a 1.2 tape-out.

Release 1.2
-----------

Release 1.2 is release 1.1 with 39 groups of spare cells on revision A and
35 on revision B, put into the free sites of 1.1's routed layouts, so that a
later fix can be made in metal alone (:doc:`eco`, Spare cells). No cell of
1.1 moved, changed size or went away, and only the spares' tie nets were
routed. Its RTL is release 1.1's, and its testbench adds the runs of
``eco/bench_gaps.patch`` for the cases that 1.1's bench left out.

Both layouts gave ``SIGNOFF PASS`` with ``[frozen]`` against release 1.1
(ports, pins, pin order, outline and placement) and the spare count as a
goal, and the project's own checks passed on them, in the working build
(``runs/08_spares.rst``) and in the clean build of release 1.3
(``runs/10_release_1_3.rst``). Release 1.2 ships as the base layers of 1.3,
so it has no commit of its own. A run with the kit's extra DRC rules
passed on both layouts (862 rules, no marker; ``runs/08_spares.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow corner
     - +0.958 ns (1.1: +0.958)
     - +0.697 ns (1.1: +0.706)
   * - hold slack, fast corner
     - +0.099 ns
     - +0.101 ns
   * - scan shift setup, slow corner
     - +3.26 ns
     - +1.21 ns
   * - static IR drop
     - 0.079% (1.1: 0.086%)
     - 0.090% (1.1: 0.090%)
   * - power, workload
     - 29.66 mW (1.1: 29.66)
     - 29.78 mW (1.1: 29.77)
   * - spares: groups, cells, area
     - 39, 741, 8,703.7 um2 (1.23% of the standard-cell area)
     - 35, 665, 7,811.0 um2 (1.09%)
   * - utilization of the floorplan check, without and with spares
     - 49.69%, 49.96%
     - 55.98%, 56.24%
   * - sign-off's utilization, without and with spares
     - 48.60%, 48.86%
     - 54.62%, 54.88%
   * - farthest flop from a spare group
     - 187.3 um
     - 198.3 um

Release 1.1
-----------

Release 1.1 of ``rxdm`` is commit 159832a. It is release 1.0 (commit
8f38897) with one late functional change, ECO 1, made on the routed
databases of both revisions. A write to ``LAST_PAIR`` is accepted at any
time and takes effect at the next symbol boundary outside a frame, with
``STATUS`` bit 10 set while a written value waits (:doc:`eco`, and the exact
rule in :doc:`interface`). The RTL, testbench, constraints and flow of
release 1.0 are unchanged. The change is the patch ``eco/last_pair.patch``,
which ``make`` applies to a copy.

``make signoff`` in a fresh clone of that commit, with an empty build folder
and an empty home directory, first rebuilt release 1.0 and gave ``SIGNOFF
PASS`` for ``rxdm`` and ``rxdm_revb`` with every recorded figure reproduced.
It then built the ECO on both databases and gave ``SIGNOFF PASS`` for
``rxdm_eco1`` and ``rxdm_revb_eco1``, including their ``[frozen]``
comparison with release 1.0. It also built and checked the hand-off views of
all four layouts and passed the project's own checks on them
(``runs/07_release_1_1.rst``). Every figure below comes from that run.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - outline
     - 2,112.00 x 1,625.40 um, unchanged
     - 1,888.32 x 1,625.40 um, unchanged
   * - views, from ``make REV=A ECO=eco1 views`` and ``make REV=B ECO=eco1 views``
     - ``build/rxdm_eco1/views``
     - ``build/rxdm_revb_eco1/views``
   * - timing model libraries
     - ``rxdm_a_func_slow``, ``_typ``, ``_fast``, ``rxdm_a_shift_slow``,
       ``_fast``
     - ``rxdm_b_...``, the same set
   * - sign-off configuration
     - ``signoff/rxdm_eco1.toml``
     - ``signoff/rxdm_revb_eco1.toml``
   * - RTL, testbench and model
     - the frozen sources with ``eco/last_pair.patch`` applied
     - the same

Each views folder holds the GDS, the LEF abstract, the routed netlist, the
DEF, a SPEF for each of the slow, typical and fast corners, the hand-off SDC
of each mode and the timing models. The ports, pins, outline, supply and
keep-out are those of release 1.0, so either revision of release 1.1 drops
into the chip in place of its release 1.0 view.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - revision A
     - revision B
   * - setup slack at 117.5 MHz, slow corner, 5% OCV, 0.26 ns uncertainty
     - at least 0
     - +0.958 ns
     - +0.706 ns
   * - hold slack, fast corner, 0.05 ns uncertainty
     - at least 0
     - +0.099 ns
     - +0.101 ns
   * - scan shift at 25 MHz, setup and hold
     - at least 0
     - +3.26 ns, +0.099 ns
     - +1.21 ns, +0.101 ns
   * - size of the change against release 1.0
     - at most 130 cells added, none moved (the plan), with ports, pins, pin
       order, outline and placement kept (``[frozen]``)
     - 88 added, 8 removed, 5 resized, 0 moved, 242 nets routed again
     - 112 added, 11 removed, 22 resized, 0 moved, 323 nets routed again
   * - ``die_area_um2``
     - at most 3,432,900 (A), 3,069,300 (B)
     - 3,432,845
     - 3,069,275
   * - aspect ratio
     - about 1.3
     - 1.299
     - same height
   * - utilization, core less keep-out
     - 49% (A), 55% (B)
     - 49.69%
     - 55.98%
   * - static IR drop
     - at most 3%
     - 0.086%
     - 0.090%
   * - signal layers, grid layers
     - Metal1 to Metal5, Metal5 and TopMetal1
     - as specified
     - as specified
   * - keep-out, routing and grid
     - free for the process monitor
     - Metal1 to TopMetal1 free
     - Metal1 to TopMetal1 free
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - ``symbol_lane_cycles``, ``fc_to_payload_cycles``
     - at most 2,048 and 6
     - 2,047 and 1
     - 2,047 and 1
   * - cells, synthesized from the patched RTL
     - about 31,000 (ceiling 62,000)
     - 30,566
     - same netlist
   * - coverage of the patched RTL, lines and branches
     - 90%
     - 99.5%, 98.8%
     - same RTL
   * - mutants of the patched RTL, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - same RTL
   * - pins against revision A
     - north, south, west identical, east order kept
     -
     - identical, order kept

Layout
~~~~~~

The ECO adds 88 cells to revision A and resizes 5, most of them near the
register file and the input stage, left of the middle of the layout
(``runs/layout_a_eco1.png``, drawn by ``scripts/eco_png.py``).

Checks of the release
~~~~~~~~~~~~~~~~~~~~~

``signoff`` passed every check on all four layouts, with every recorded
figure reproduced: 29 checks on ``rxdm``, 30 on ``rxdm_revb``, and 30 on
each ECO layout (the lock check is not applicable in a clone that stands
alone), whose ``[frozen]`` check holds ports, pins, pin order,
outline and placement to release 1.0 with the swept gates as the only
exception. On the ECO layouts the project's own checks passed: the floorplan
and keep-out check, the view check (7 of 7 items on each revision), the scan
shift through all nine chains with the twelve new flops in chain 2, the
four-state reset check on the patched RTL and its netlist, the robust-buffer
read check and the ``LAST_PAIR`` rule check with the patched bench, the
clock report at both corners, the equivalence of each routed ECO netlist
with the patched RTL, and the pin comparison of the two revisions.
``runs/07_release_1_1.rst`` gives the details, and ``runs/06_eco1.rst`` the
runs that led to it.

Open items
~~~~~~~~~~

* One mutant survives the testbench, on the patched RTL as on the release
  RTL (29 of 30 and 20 of 20 caught, against bars of 26 and 14). It is the
  hold value of one read-data bit of a robust buffer wrapper, which no port
  shows. ``make read-check`` holds the rule that makes it harmless.
* The testbench of the change leaves out held values together with decoder
  backpressure or robust frames, a host reset during a ``LAST_PAIR`` write,
  an FFT pause inside a preamble followed by an FC word, and symbols shorter
  than 11 pairs right after a frame with a value held, whose outcome the
  ports cannot fix (:doc:`interface`).
* The ECO's patch step decides which register inputs changed by random
  simulation, so sign-off's equivalence checks are what prove the ECO
  netlists against the patched RTL. They passed.
* The kit's extra DRC rules are not part of the routine sign-off runs.
  A run with them passed on both release 1.1 layouts (862 rules, no
  marker).
* Metal density is not checked, because the block has no metal fill, which
  is left to the chip.
* The static IR drop is taken with every TopMetal1 strap as an ideal supply,
  so the chip's grid must hold its own share of the 3% limit.
* The timing models' clock-to-output arcs carry no on-chip variation, so the
  chip applies its own derate to them (:doc:`integration`).
* The block is flat, so no flat timing across a hierarchy is needed.

Release 1.0
-----------

Release 1.0 of ``rxdm`` is commit 8f38897. It holds
both revisions of the block, built from one frozen netlist, and their
hand-off views. ``make signoff`` in a fresh clone of that commit, with an
empty build folder and an empty home directory, gave ``SIGNOFF PASS`` for
both revisions, and the project's own checks passed
(``runs/05_release.rst``). Every figure below comes from that run.

The block has one carrier lane (``LANES = 1``), chosen at the first
synthesis as the count nearest the estimate of 31,000 cells, so throughput
is half of the two-lane rate, as the requirements allow
(``runs/01_first_synthesis.rst``).

Contents
~~~~~~~~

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
DEF, the SPEF, the hand-off SDC of each mode and the timing models. Since
release 1.1, ``make views`` hands off a SPEF for each corner for these
layouts too.
:doc:`integration` describes them and the conditions they were written
under.

Layout
~~~~~~

.. image:: ../runs/layout_a.png
   :alt: Revision A after routing

``runs/layout_a.png`` shows revision A after routing, drawn by
``scripts/layout_png.py`` from ``build/rxdm/final.def``. The FFT enters at
the west end of the datapath channel in the south half, and the soft bits
leave at its east end. The tone-map RAMs and frame control sit in the north
half beside the process-monitor keep-out, the white square on the north
edge, which holds no cell, wire or strap of the block.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

``signoff`` passed every check on both revisions, with every recorded
figure reproduced: 29 checks on revision A and 30 on revision B, which also
has its frozen pin order. The project's own checks passed: the floorplan and
keep-out check, the view check (6 of 6 items on each revision), the scan
shift through all nine chains of both netlists, the four-state reset check,
the robust-buffer read check, the clock report at both corners and the pin
comparison of the two revisions. Each of them failed on its bad input in the
same run. ``runs/05_release.rst`` gives the details.

Open items
~~~~~~~~~~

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
