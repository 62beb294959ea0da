Functional ECO 1 on both release layouts
========================================

ECO 1 (``LAST_PAIR`` written at any time, :doc:`../doc/eco`) was made on the
routed databases of release 1.0 by ``make REV=A ECO=eco1`` and ``make REV=B
ECO=eco1``, and each result was signed off with its own configuration
(``signoff/rxdm_eco1.toml``, ``signoff/rxdm_revb_eco1.toml``). The figures
below are from the runs of the layouts of commit d0aa37a, with the views of
commit d9976e2, before the clean-build release run repeated them
(``07_release_1_1.rst``).

First patch: a false match
--------------------------

The first patch script reused every net of the release layout whose values
under 4,096 random vectors matched a net of the new cone. On revision A it
found the 48 changed inputs, copied 61 cells and swept 8, and the layout
routed clean. Sign-off's equivalence check then failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 119 s
         fail registers: 21 of 6013 registers' next states differ from the
         synthesised netlist: u_regs.held_last_pair[0], u_regs.held_last_pair[1],
         ... and 16 more

The 21 were the ten ``held_last_pair`` flops, ``held_valid`` and the ten
``LAST_PAIR`` flops. A SAT run on the cone of ``held_valid`` found a
counterexample in which five reused nets, all parts of the 16-bit register
address decode, differed from the new ones. Each compares most of the address
bits with 0, so the two functions differ only where several bits are set,
which the vectors never made. Our own equivalence run on the same netlist ended
without an answer after 600 s, where the release netlist passes in about 150
s. The script now proves each candidate pair with Yosys's ``sat`` before it
reuses a net. On revision A it refuses 5 of 656 pairs (and 5 of 673 on
revision B), builds 65 cells in place of 61, and sign-off's ``equiv`` passes.

Repair on sign-off's parasitics
-------------------------------

The repair stage first timed the patched layout on the flow's own
extraction, scaled to sign-off's corners. That extraction holds a few percent
more wire capacitance than sign-off's (:doc:`../doc/integration`,
Parasitics), so the repair now reads the files of a sign-off extraction of
the patched layout (``signoff run ... -D layout=patch --only parasitics``).

.. list-table:: Repair stage of revision A, worst slack (ns) and limit violations
   :header-rows: 1

   * - scene
     - before repair, sign-off's parasitics
     - after repair, the flow's extraction
   * - func slow, setup
     - 0.790
     - 0.853
   * - func fast, hold
     - 0.075
     - 0.082
   * - shift slow, setup
     - 3.343
     - 3.200
   * - shift fast, hold
     - 0.075
     - 0.082
   * - slew, capacitance and fanout violations
     - 5
     - 0

The five violations were fanouts above the limit of 8, on nets to which the
patch had added loads (the release layout had none). Repair buffered 7 nets
with 9 buffers, padded 23 endpoints that met hold too narrowly with 14 hold
buffers, and resized 5 cells. The slacks of this table are the flow's own,
which take recovery and gating checks into the worst slack. Sign-off's
figures follow.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxdm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   figures: cells_added=88 cells_removed=8 cells_resized=5 cells_moved=0 nets_rerouted=242

.. code-block:: text

   SIGNOFF PASS rxdm_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 11 changes
   figures: cells_added=112 cells_removed=11 cells_resized=22 cells_moved=0 nets_rerouted=323

.. list-table:: Worst slack by mode and corner (ns), release 1.0 and after ECO 1
   :header-rows: 1

   * - mode, corner
     - A, 1.0
     - A, ECO 1
     - B, 1.0
     - B, ECO 1
   * - func, slow, setup
     - +0.957
     - +0.958
     - +0.775
     - +0.706
   * - func, slow, hold
     - +0.310
     - +0.314
     - +0.268
     - +0.296
   * - func, typical, setup
     - +2.487
     - +2.487
     - +2.470
     - +2.470
   * - func, typical, hold
     - +0.178
     - +0.191
     - +0.150
     - +0.191
   * - func, fast, setup
     - +3.017
     - +3.017
     - +3.001
     - +3.001
   * - func, fast, hold
     - +0.091
     - +0.099
     - +0.074
     - +0.101
   * - shift, slow, setup
     - +3.361
     - +3.265
     - +1.989
     - +1.215
   * - shift, slow, hold
     - +0.310
     - +0.314
     - +0.268
     - +0.296
   * - shift, typical, setup
     - +5.353
     - +5.295
     - +4.494
     - +4.019
   * - shift, typical, hold
     - +0.178
     - +0.191
     - +0.150
     - +0.191
   * - shift, fast, setup
     - +6.511
     - +6.468
     - +5.916
     - +5.609
   * - shift, fast, hold
     - +0.091
     - +0.099
     - +0.074
     - +0.101

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, ECO 1
     - B, 1.0
     - B, ECO 1
   * - cell area without filler (um2)
     - 707,801
     - 709,118
     - 713,366
     - 714,888
   * - signal wire length (um)
     - 2,311,387
     - 2,326,185
     - 2,267,670
     - 2,284,485
   * - power in the workload (mW)
     - 29.57
     - 29.66
     - 29.68
     - 29.77
   * - static IR drop (%)
     - 0.086
     - 0.086
     - 0.090
     - 0.090
   * - timed endpoints
     - 28,032
     - 28,104
     - 28,032
     - 28,104
   * - clock slew, typical (ps)
     - 60
     - 142
     - 68
     - 125
   * - port register skew (ns)
     - 0.075
     - 0.075
     - 0.081
     - 0.079

Layout
------

.. image:: layout_a_eco1.png
   :alt: Revision A after ECO 1, changed cells marked

``layout_a_eco1.png`` draws revision A after the ECO (Metal1 only, drawn by
``scripts/eco_png.py`` from ``build/rxdm_eco1/final.def``) with the 93 cells
that the patch and the repair added or resized marked in red. The new flops
and most of the patch's gates sit together between the register file's and
the input stage's logic. Hold and fanout buffers are spread over the nets
that the patch loaded.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - floorplan and keep-out
     - 0 misses, utilization 49.69%
     - 0 misses, utilization 55.98%
   * - scan shift, all nine chains
     - pass, 6,013 scan flops, chain 2 of 750
     - pass, the same
   * - four-state reset check, patched RTL and netlist
     - pass
     - same netlist
   * - robust-buffer read check, patched bench
     - pass, 8,594 reads in ``workload``
     - same RTL
   * - ``LAST_PAIR`` rule check, patched bench
     - pass in every run; in ``collide`` 19 writes while held, 6 in the
       apply cycle, 2 resets while held, 1 write first after a reset
     - same RTL
   * - the rule check on a copy without the drain condition
     - fails at 505,979 ns: ``LAST_PAIR is 31, the rule gives 95``
     - same RTL
   * - clock report, slow and fast
     - pass
     - pass
   * - equivalence of the routed ECO netlist with the patched RTL
     - equivalent
     - equivalent
   * - view check
     - 7 of 7
     - 7 of 7
   * - pin comparison against A
     -
     - north 20, south 107, west 62 identical, east 152 in order,
       moved -223.68 um

Revision B's worst setup path after the ECO is a new one, from
``u_host_bridge.core_address[3]`` to ``u_host_bridge.read_data[10]``, the
address decode and the new ``STATUS`` bit 10, at +0.706 ns against +0.775 ns
for release 1.0's worst. The repair had no setup violation to work on.

Not checked
-----------

Gate-level simulation of the patched bench runs on both netlists is sign-off's
``gatesim``; no other gate-level run was made. The extra DRC rules are reported
with the release run (``07_release_1_1.rst``).
