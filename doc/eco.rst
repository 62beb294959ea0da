Functional ECO 1
================

Release 1.1 of ``rxdm`` is release 1.0 with one late functional change,
made as an ECO on the routed databases of both revisions. The frozen RTL,
testbench, constraints and flow stay exactly as they are, so ``make`` still
builds the databases of release 1.0, and the ECO is a script that starts from
them.

The change request
------------------

Chip firmware cannot see when a preamble is being received, so it cannot keep
the rule of release 1.0 that ``LAST_PAIR`` is written only while no frame is
open and no preamble is in progress. From release 1.1 a write to
``LAST_PAIR`` is accepted and acknowledged at any time, and the value takes
effect only at a symbol boundary outside a frame. A written value that cannot
take effect at once is held, ``STATUS`` bit 10 reads 1 while it is held, a
second write replaces it, and a core reset drops it. A read of ``LAST_PAIR``
returns the value in effect.

The exact rule, with the colliding requests and the longest wait of a held
value, is given once in :doc:`interface` (Symbol length changes). In short, a
cycle is a boundary when no frame is open or starting, the last frame's last
payload pair has left the input queue, and the input stage either takes a
symbol's last pair or takes no pair with the expected index at 0. The rule
differs from the request in three places, each for a reason at the pipeline,
and :doc:`interface` gives them.

The patch
---------

``eco/last_pair.patch`` holds the whole change, and ``make eco-source``
applies it to a copy of the RTL, bench and model under ``build/eco1/src``.
``build/eco1/design.json`` describes that copy for sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/rxdm_input.sv``
     - ``frame_drained`` (one flop, set at reset, cleared by the frame start
       and set when the frame's last payload pair issues), and the output
       ``length_boundary``
   * - ``rtl/rxdm_regs.sv``
     - ``held_valid`` and ``held_last_pair`` (eleven flops); the
       ``LAST_PAIR`` clock gate opens for a write or a held value in a
       boundary cycle; ``STATUS`` bit 10
   * - ``rtl/rxdm.sv``
     - ``length_boundary`` from the input stage to the register file
   * - ``tb/rxdm_tb.sv``, ``model/``
     - the ``LAST_PAIR`` rule in the model, and bench runs of it at the ports
       in mid-traffic (``tb/README.rst`` of the patched copy)

``scripts/last_pair_check.sv`` is bound into the patched RTL while the bench
runs (``make eco-rule-check``). It asserts the rule cycle by cycle and counts
the colliding cases, which the bench cannot see from the ports.

The ECO script
--------------

``make REV=A ECO=eco1`` and ``make REV=B ECO=eco1`` run these steps on each
revision, each stage saving its database:

1. Synthesis of the patched RTL with the release's synthesis script and
   constraints (``build/eco1/synth``, shared by both revisions).
2. ``scripts/eco_patch.py`` finds what changed and writes the edits.

   * Every register, clock-gate and macro input and every output port is
     compared between the release netlist and the patched one by the value
     of its fan-in cone under 4,096 random vectors. Registers, macros and
     ports are the inputs, with the same values in both netlists, and the
     vectors come in groups with different odds of a one, so that wide
     compares see both values. Synthesis restructures logic far from the
     change (a structural compare flagged 4,329 inputs), while the values
     flag only the 48 inputs that the change names.
   * For each changed input the new cone is copied. A net whose values the
     release netlist already has is taken from the layout instead, at the
     buffered copy nearest the new cell, once a SAT proof of the two cones
     (Yosys's ``sat``, on the cells' Liberty functions) has found them
     equal. Values alone are not enough, because wide address decodes can
     agree on every vector and still differ.
   * The gates that drive nothing afterwards are swept.
   * Each new flop becomes a scan flop. It is clocked from the nearest leaf
     of the existing clock tree with room below the fanout limit of 8, takes
     the scan enable from the nearest buffer of its tree, and joins the
     nearest clk_core chain after the flop that it is closest to.
   * An input whose values did not change is left alone, so a change that
     random values miss would stay out of the patch. Sign-off's equivalence
     checks would then fail, and they are what proves the result.

3. ``flow/eco_patch.tcl`` applies the edits to the revision's database after
   its post-route ECO stage, places the new cells at the mean position of
   what they connect to, legalizes them with every other cell locked, and
   routes only the touched nets again (``patch.odb``).
4. The sign-off command extracts the patched layout
   (``signoff run CONFIG -D layout=patch --only parasitics``), and
   ``flow/eco_repair.tcl`` reads its slow and fast files, times both modes at
   both corners on them, repairs slew, capacitance, fanout, setup and hold,
   legalizes the new and resized cells with the rest locked, and routes the
   touched nets again (``eco.odb``). Its report after the repair uses the
   flow's own extraction with the same corner scaling, which holds a few
   percent more wire capacitance (:doc:`integration`, Parasitics).
5. The release's ``final`` stage and views follow unchanged.

Each stage writes its change list beside its database:
``patch_report.txt`` (changed inputs, cells added and swept),
``patch_changes.txt`` and ``repair_changes.txt`` (cells added, removed,
resized and moved, and the nets routed again).

Changed cells and nets
----------------------

Figures are from the runs recorded in ``runs/06_eco1.rst``.

.. list-table::
   :header-rows: 1

   * - step
     - revision A
     - revision B
   * - changed inputs
     - 48
     - 48
   * - nets that matched by value, of them proven equal and reused
     - 656, 651, 51 reused
     - 673, 668, 58 reused
   * - cells added by the patch, of them flops
     - 65, 12
     - 66, 12
   * - cells swept
     - 8
     - 11
   * - cells added by the repair, resized
     - 23, 5
     - 46, 22
   * - nets routed again, patch and repair
     - 145, 51
     - 156, 131
   * - router violations after each route
     - 0, 0
     - 0, 0
   * - sign-off's figures against release 1.0: cells added, removed,
       resized, moved, nets rerouted
     - 88, 8, 5, 0, 242
     - 112, 11, 22, 0, 323

The 48 changed inputs are the ten ``LAST_PAIR`` flops, the enable of their
clock gate, bit 10 of the host bridge's read data register, and the data,
clock and reset inputs of the twelve new flops. The two revisions differ
because their release layouts were repaired differently. A net can be reused
only where the gate that drives it in the release netlist is still in the
layout under its name, and timing repair had rebuilt a few gates around the
change in each layout. So the two patches build slightly different sets of
gates, and revision A sweeps one rebuilt gate where revision B sweeps a
chain of four inverters. Revision B's repair adds more hold buffers, because
it found 76 endpoints close to the hold margin against 23 on revision A. The swept cells are named in each revision's sign-off
configuration under ``[frozen]``, which is the only exception there.

What was not checked
--------------------

* The patch step decides which inputs changed by random values only. The
  equivalence checks of sign-off (``equiv`` with the patched netlist and
  ``rtl`` with the patched RTL) are what prove the ECO netlist.
* The repair reads sign-off's parasitics at the slow and fast corners. The
  typical corner is timed by sign-off alone.
* The new flops lengthen one scan chain of each revision by the twelve flops
  (750 against 738 and 739 on revision A), which the chain targets allow.
