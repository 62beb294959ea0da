Release 1.3: metal-only change on the spares
============================================

``make REV=A ECO=metal1 views`` and ``make REV=B ECO=metal1 views`` made the
change of release 1.3 on the spares of release 1.2 (:doc:`../doc/eco`,
Metal-only change) in the working build of commit 1a43a67, and
``signoff run signoff/rxdm_metal1.toml --record`` and
``signoff run signoff/rxdm_revb_metal1.toml --record`` judged both layouts.
Their figures are the rows ``rxdm_metal1`` and ``rxdm_revb_metal1`` of
``signoff.csv``.

The change before layout
------------------------

Synthesis of the whole 1.3 RTL (``build/metal1/synth``) rebuilt the read
multiplexer, and a patch copied from its netlist against release 1.1 needed
78 gates of 20 cell types, with 72 old gates swept. Written as logic on the
old netlist (``eco/metal1_change.sv``) and synthesized onto the spares'
types, the change is 40 gates of NAND2, NOR2, inverters, one ``a22oi`` and
one ``o21ai``. Spliced into release 1.2's netlist, it was proved equal to the
1.3 RTL by the equivalence checker in 43 s before any layout was changed:

.. code-block:: text

   splice: 40 gates of the change, 1 new registers, 3 old pins rewired
   [eqcheck] Verdict: EQUIVALENT (exit 0)

Mapping rounds
--------------

Each round was judged by ``flow/metal_repair.tcl`` on sign-off's extraction
of the patched layout, func mode at the slow corner. The first two rounds
are described with their paths in :doc:`../doc/eco`.

.. code-block:: text

   round 1  A  setup -0.041 ns  fanout 9 on _25847_/X
   round 1  B  setup -0.794 ns
   round 2  A  setup +0.542 ns
   round 2  B  setup -0.006 ns  core_address[8] -> _25846_ (nor4_1, 1.59 ns) -> held_last_pair[5]
   round 3  A  setup +0.791 ns
   round 3  B  setup -0.847 ns  core_address[10] -> _25846_ -> spare_g13_nand2_1 (1.61 ns, 0.11 pF)
                                -> spare_g25 ... -> spare_g20_flop_0/D
   round 4  A  setup +0.780 ns  hold +0.085 ns (fast)
   round 4  B  setup +0.158 ns  hold +0.080 ns (fast)
   sign-off B  FAIL  clocks  slew/func/typ_1p20V_25C: 152.44 ps (at most 150), spare_g20_flop_0/CLK
   round 5  A  setup +0.777 ns  hold +0.085 ns (fast)
   round 5  B  setup +0.136 ns  hold +0.080 ns (fast)

Round 2 kept the change in the fewest groups and shortened its wires; on
revision B its new load on the register file's ``LAST_PAIR`` decode, whose
``nor4_1`` already took 1.59 ns, cost the ECO 1 path to ``held_last_pair``
its margin. Round 3 kept such nets out by their slack in release 1.2, but the
change then ran through weak spare gates that hopped between groups 250 to
400 um apart. Round 4 drives each new net over 100 um through the spare
``buf_4`` beside its gate. Sign-off of that layout of revision B passed
setup at +0.351 ns but failed its clock check: the spare flop took the leaf
of ``u_regs.errors[3]``, the register that synthesis put beside the new one,
whose buffer stood far from the spare, and the clock slew at typical reached
152.44 ps on five flops of that leaf against the limit of 150 ps. Round 5
lets the spare flop take any leaf of the clock tree with room, the one whose
buffer is nearest (``clknet_leaf_134`` on B, 43 um away, ``clknet_leaf_38``
on A).

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - spares used: gates, ``buf_4``, ``buf_1``, flop
     - 44: 34, 8, 1, 1
     - 31: 25, 5, 0, 1
   * - groups that gave spares
     - 8
     - 5
   * - layout nets reused
     - 24
     - 14
   * - nets routed again
     - 96
     - 64
   * - router violations after the route
     - 0
     - 0
   * - cells, fill included, against release 1.2
     - 161,301, all in place
     - 136,776, all in place
   * - the new flop ``u_regs.errors[4]``
     - ``spare_g16_flop_0``
     - ``spare_g20_flop_0``

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed                  (both)
   PASS  slack        39 of 39 items passed                (both)
   PASS  frozen       6 of 6 items passed                  (both: ports, pins, pin order, outline,
                                                            placement, base layers against 1.2)
   PASS  clocks       16 of 16 items passed                (both)
   PASS  goals        7 of 7 items passed (A), 8 of 8 (B)
   SIGNOFF PASS rxdm_metal1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_revb_metal1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 A
     - 1.3 A
     - 1.2 B
     - 1.3 B
   * - setup slack, slow corner (ns)
     - +0.958
     - +0.945
     - +0.697
     - +0.329
   * - hold slack, fast corner (ns)
     - +0.099
     - +0.100
     - +0.101
     - +0.101
   * - scan shift setup, slow (ns)
     - +3.265
     - +3.264
     - +1.215
     - +1.203
   * - clock slew at typical, worst (ps)
     -
     - 142.2
     -
     - 125.4
   * - static IR drop, worst rail
     - 0.079%
     - 0.079%
     - 0.090%
     - 0.090%
   * - power, workload (mW)
     - 29.663
     - 29.675
     - 29.776
     - 29.786
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 103
     -
     - 90
   * - line and branch coverage, 1.3 RTL
     -
     - 99.53%, 98.84%
     -
     - 99.53%, 98.84%
   * - mutants caught, all and control
     -
     - 29 of 30, 20 of 20
     -
     - 29 of 30, 20 of 20

On revision B the change's worst path kept 0.37 ns less setup margin than
release 1.2's worst path, and the flow's own timing of the change read
0.19 ns below sign-off's (+0.136 against +0.329 ns).

Changed masks
-------------

``make REV=A ECO=metal1 metal1-masks`` and its ``REV=B`` run compared the
1.2 and 1.3 GDS of each revision layer by layer (235 s and 0.68 GB on A, 231 s and
0.63 GB on B). Both name the same eight masks; revision A's report begins:

.. code-block:: text

   1/0      Activ.drawing                  0.000           0          0          0  -
   5/0      GatPoly.drawing                0.000           0          0          0  -
   6/0      Cont.drawing                   0.000           0          0          0  -
   8/0      Metal1.drawing                 0.000           0          0          0  -
   10/0     Metal2.drawing               305.330         364          0          0  mask

Revision B gives ``PASS changed masks: Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4, Metal5``. No Metal1 shape changed, since the spares' pins are
reached from Metal2. ``make mask-diff-bad`` failed on both revisions as it
must, on release 1.1 against 1.2: ``FAIL base layers changed: Activ,
GatPoly, NWell, pSD, Cont``.

Own checks
----------

Each passed on both revisions unless marked A, with ``make REV=A|B
ECO=metal1`` and the 1.3 copy's RTL and bench:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``floorplan-check``
     - 0 misses; the unused spare flops off the chains and the scan enable
   * - ``spare-check``
     - used spares in the plan, where the map places them, none on a tie;
       the used flop on chain 2 between its neighbours, clocked from the
       tree (B: ``spare_g20_flop_0`` on ``clknet_leaf_134_clk_core``)
   * - ``spare-check-bad`` (A)
     - fails on the spare input moved onto ``test_mode`` and on the spare
       moved into the keep-out
   * - ``scan-shift``
     - every chain shifts, with the used spare flop in chain 2
   * - ``clock-report``, with the used spare flop named
     - B: ``spare_g20_flop_0`` at 1.877 ns (slow) within the clk_core
       registers' 1.528 to 2.003 ns, 0.813 ns (fast) within 0.678 to
       0.906 ns; A: ``spare_g16_flop_0`` at 1.796 ns (slow) within 1.314 to 1.948 ns, 0.787 ns (fast) within 0.595 to 0.845 ns
   * - ``xcheck`` (A), on the 1.3 RTL and its netlist
     - no unknown control output after reset
   * - ``read-check`` (A), ``eco-rule-check`` (A), 1.3 bench
     - both pass; the rule check counts 6 writes in the apply cycle in
       ``collide``
   * - ``metal1-equiv``
     - the routed netlist equivalent to the 1.3 RTL
   * - ``pins``
     - north, south and west identical, east order kept, edge moved
       -223.68 um
   * - view check
     - 7 of 7 items on each revision
   * - ``mask-diff``, ``mask-diff-bad``
     - as above
