ECOs and spare cells
====================

Every release after 1.0 is a script on the routed databases of the one
before it. The frozen RTL, testbench, constraints and flow of release 1.0
stay exactly as they are, so ``make`` still builds its databases, and each
later release starts from them:

.. list-table::
   :header-rows: 1

   * - release
     - change
     - starts from
     - ``make``
   * - 1.1
     - functional ECO 1, ``LAST_PAIR`` written at any time
     - 1.0
     - ``ECO=eco1``
   * - 1.2
     - spare cells, the base layers that tape out
     - 1.1
     - ``ECO=spare``
   * - 1.3
     - ``RELEASE`` register and ``ERR_REPLACED``, in metal on the spares
     - 1.2
     - ``ECO=metal1``

Functional ECO 1 (release 1.1)
------------------------------

Release 1.1 of ``rxdm`` is release 1.0 with one late functional change,
made as an ECO on the routed databases of both revisions.

The change request
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

* The patch step decides which inputs changed by random values only. The
  equivalence checks of sign-off (``equiv`` with the patched netlist and
  ``rtl`` with the patched RTL) are what prove the ECO netlist.
* The repair reads sign-off's parasitics at the slow and fast corners. The
  typical corner is timed by sign-off alone.
* The new flops lengthen one scan chain of each revision by the twelve flops
  (750 against 738 and 739 on revision A), which the chain targets allow.

Spare cells (release 1.2)
-------------------------

Release 1.2 is the base that goes to the mask shop. It is release 1.1 with
groups of spare cells in the free sites of both layouts, so that a late fix
can be made in metal alone. No cell of 1.1 moves, changes size or goes away,
and only the spares' own tie nets are routed. ``make REV=A ECO=spare`` and
``make REV=B ECO=spare`` start from each revision's release 1.1 database.

The plan
~~~~~~~~

``scripts/spare_plan.py`` plans the groups from the routed DEF of release
1.1 and writes the cells and their tie connections as a Tcl file, with the
plan itself as ``spare_plan.json``.

Each group holds fourteen cells and their tie cells.

.. list-table::
   :header-rows: 1

   * - cells
     - why
   * - 2 ``sg13g2_inv_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
     - Inverters were the most common gate of ECO 1's patch (17 of 65), and
       NAND2 and NOR2 build any function where the complex gates run out.
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - AND-OR and OR-AND gates. ``a22oi`` is the netlist's most common gate
       (5,466) and took 10 cells of ECO 1, ``o21ai`` is the third (2,705).
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - a select and a compare, which a changed register or counter needs
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - Repair after ECO 1 added 18 ``buf_1``. The ``buf_4`` drives a long
       wire or splits a net that a change fills past the fanout limit.
   * - ``sg13g2_sdfrbpq_1``
     - the scan twin of ``sg13g2_dfrbpq_1``, which holds 5,998 of the 6,013
       registers
   * - 4 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     - the group's own ties, at most 8 pins each (the library's fanout limit)

Every spare input is tied: the flop's reset is held inactive on the
``tiehi``, and its clock, data, scan data and scan enable are low, as are
all gate inputs. Outputs are left open, and the spare flops are on no scan
chain. A group takes 223.2 um2, on three rows of about 21 um.

The groups stand on a checkerboard lattice of 180 um pitch over the rows,
which reaches every point within 180 um (Manhattan). Each lattice point moves
to the nearest site with three free rows within a quarter pitch, clear of the
row ends that the SRAM halos and the keep-out cut, and is dropped where there
is none. A flop that no group reaches within 200 um then gets a group of its
own at the nearest free site, and a group whose flops all have another group
within 200 um is dropped. The legalizer then puts each cell on the nearest
free site with every other cell locked.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - groups
     - 39
     - 35
   * - spare cells, of them tie cells
     - 741, 195
     - 665, 175
   * - spare area
     - 8,703.7 um2
     - 7,811.0 um2
   * - share of the standard-cell area of release 1.1
     - 1.23% (of 709,118 um2)
     - 1.09% (of 714,888 um2)
   * - farthest flop from a group, routed layout
     - 187.3 um
     - 198.3 um

The last row is from ``make spare-check`` (``scripts/check_spares.py``) on
the routed layouts, which also checks that no spare lies in the keep-out or
an SRAM halo, that every unused spare input is on a tie cell of its own
group, and that no unused spare is on a chain.

A used spare flop
~~~~~~~~~~~~~~~~~

A change that takes a spare flop connects it in metal alone. Its clock comes
from the nearest clock-tree leaf net that has fewer than 8 sinks, its scan
enable from the nearest buffer of the scan-enable tree, and its reset from
the nearest buffered copy of the core reset. It joins the nearest clk_core
chain next to the flop that it is closest to. The next flop's scan input is
moved onto the spare's output, and the spare's scan input takes the net that
it left, so the chain gains one flop and no cell moves.

The layout step
~~~~~~~~~~~~~~~

``flow/spare.tcl`` removes the fill, creates the spares at their group's
site, legalizes them with every other cell locked, sets them
``dont_touch`` so that no later repair takes them, routes the tie nets and
fills again. The legalizer moved one spare flop on each revision about
50 um (47.5 um on A, 50.7 um on B), and the router finished with no
violation on both revisions.
Sign-off's ``[frozen]`` table compares each layout with release 1.1: ports,
pins, pin order, outline and placement kept, and the goals ask for exactly
the planned spare count and nothing removed, resized or moved.

Metal-only change (release 1.3)
-------------------------------

Release 1.3 adds the ``RELEASE`` register at address 0x0002 (reads
0x00000013) and ``STATUS`` bit 4, ``ERR_REPLACED`` (:doc:`interface`). Its
RTL, model and bench change is ``eco/release_1_3.patch``, applied after the
1.1 patch and the bench patch ``eco/bench_gaps.patch``. The layout takes only
spares of release 1.2 and changes only metal and vias. No cell is added,
removed, resized or moved, fill included.

The change as gates
~~~~~~~~~~~~~~~~~~~

Synthesis of the whole 1.3 RTL rebuilds the read multiplexer, and a patch
copied from its netlist, as for ECO 1, needs 78 gates of 20 types, most of
which no spare has. The change is therefore written once more as logic on the
existing netlist, ``eco/metal1_change.sv``. It takes the register port's
flops (address, request, write, done, the RAM handshake and
``held_valid``), the old inputs of the three read-data flops that change
(bits 0, 1 and 4), and the new ``ERR_REPLACED`` flop. Its outputs are those
three inputs and the new flop's input. ``eco/metal1_change.json`` maps each
port to its register or pin. Each step is then a script:

1. Synthesis maps ``eco/metal1_change.sv`` onto the spares' gate types alone
   (``build/metal1/change.v``).
2. ``scripts/eco_splice.py`` splices it into release 1.2's own netlist of
   the revision, with the new flop beside ``u_regs.errors[3]``. The result
   was proved equal to the 1.3 RTL by the equivalence checker before any
   layout was changed, and the routed netlist is proved again at the end.
3. ``scripts/eco_patch.py`` (with ``--spares``) finds the changed inputs as
   for ECO 1. A net that the layout's netlist has with the same driver and
   cone needs no proof, and the change's own nets are taken from the layout
   where a SAT proof finds them equal (6 of 8 candidates on revision A),
   which saves the gates of a decode that the register file already has.
   Only free spares are used: a
   spare is free while every input is on a tie and its output on no net.
   The change is kept in the fewest groups round the centre of what it
   connects to, and then each cell moves to, or swaps with, the spare of its
   type that shortens its wires most, until no move gains. A new net that
   runs more than 100 um from its spare gate is driven through the spare
   ``buf_4`` of the gate's group, where it is free. A load on a net already
   at the fanout limit of 8 is served by a spare ``buf_1``, which takes over
   the nearest old load as well. The nets of release 1.2 with under 1.5 ns
   of setup slack (``flow/metal_slack.tcl``, on sign-off's extraction of
   1.2) are neither reused nor loaded where a copy will do. The mapping is
   written to ``spare_map.json``.
4. ``flow/metal_patch.tcl`` frees the chosen spares from their ties, makes
   the connections, and routes only the touched nets again. It fails if any
   cell, fill included, is not as it was.
5. Sign-off extracts the patched layout, and ``flow/metal_repair.tcl`` times
   both modes at both corners on its files. Repair could only take more
   spare buffers, so a miss stops the flow there with its paths.

The mapping took five rounds, each judged by the timing stage on sign-off's
extraction of the patched layout, and the last but one also by sign-off:

.. list-table::
   :header-rows: 1

   * - mapping
     - setup, revision A
     - setup, revision B
     - what limited it
   * - each spare nearest to its own cell's ideal place
     - -0.041 ns, one net at fanout 9
     - -0.794 ns
     - paths through six spares in four groups up to 400 um apart
   * - fewest groups round the change, moves and swaps, fanout split
     - +0.542 ns
     - -0.006 ns
     - on B, the register file's ``LAST_PAIR`` decode, slowed by the long
       wire that reused it
   * - nets with under 1.5 ns of slack kept out
     - +0.791 ns
     - -0.847 ns
     - on B, a chain of weak spare gates hopping between groups on its way
       to the new flop
   * - spare buffers on the new nets over 100 um
     - +0.780 ns
     - +0.158 ns
     - on B, sign-off's clock slew: the spare flop's leaf reached 152 ps at
       typical against 150
   * - the spare flop on the leaf of the whole tree whose buffer is nearest
     - +0.777 ns
     - +0.136 ns
     -

The setup figures of this table are the flow's own timing of the change,
which read 0.2 ns below sign-off's on revision B. Each group holds two NAND2
and two NOR2, and the change needs about ten of each, so it spreads over five
to eight groups whatever the mapping. That is the main lesson for the next
spare mix.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - changed inputs
     - 6
     - 6
   * - spares used (gates, ``buf_4``, ``buf_1``, flop)
     - 44 (34, 8, 1, 1), from 8 groups
     - 31 (25, 5, 0, 1), from 5 groups
   * - layout nets reused
     - 24
     - 14
   * - nets routed again
     - 96
     - 64
   * - router violations
     - 0
     - 0
   * - setup, slow corner, after the change
     - +0.945
     - +0.329

Changed masks
~~~~~~~~~~~~~

The list of changed masks goes with the hand-off of release 1.3.
``make mask-diff`` (``scripts/mask_diff.py``) compares release 1.2's GDS with
1.3's, layer by layer. Every layer and datatype in either file is XORed over
the flattened top cell, in 200 um tiles on four threads, which takes about
three minutes and under 1 GB. The layer names come from the kit's KLayout
layer properties.

The metal masks are Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4,
TopVia1 and TopVia2, each with its pin, fill and other datatypes. Contacts
(Cont) are made with the devices, so a change there fails the check as one
on Activ or GatPoly does. Texts reach no mask, so a changed label is reported
but names no mask.

.. list-table::
   :header-rows: 1

   * - verdict
     - meaning
     - exit code
   * - ``PASS changed masks: Metal2, Via1, ...``
     - only metal and via masks changed, listed one a line for the hand-off
     - 0
   * - ``PASS no mask changed``
     - the XOR is empty
     - 0
   * - ``FAIL base layers changed: Activ, ...``
     - a device layer changed
     - 1
   * - ``FAIL layers without a name in the layer map: ...``
     - a layer cannot be classified
     - 1
   * - ``FAIL cannot compare: ...``
     - a file is missing or unreadable, or the top cells differ in name,
       units or outline
     - 2

The kit's 512x32 SRAM layout carries layer 235/4, which its layer map does
not name, and the check accepts it only while it is unchanged.
``make mask-diff-bad`` compares releases 1.1 and 1.2, where the spares add
devices, and must fail naming Activ. ``make mask-diff-metal`` adds one Metal3
rectangle to release 1.1's GDS and must report Metal3 alone.

What was not checked for releases 1.2 and 1.3
---------------------------------------------

* The change of release 1.3 is written by hand as logic on the old netlist.
  The equivalence checks prove the spliced and the routed netlists equal to
  the 1.3 RTL, so a wrong change fails there, but nothing derives it from
  the RTL difference.
* The spare mix was chosen from ECO 1 and the netlist, not from a list of
  likely fixes. Release 1.3 took 10 NAND2 and 14 NOR2 on revision A, of the
  2 each that a group has, which spread it over eight groups.
* The timing stage of the metal-only flow times the slow and fast corners.
  The clock slew at the typical corner, which sign-off limits to 150 ps, is
  judged by sign-off alone.
* The kit's extra DRC rules are not part of the routine sign-off runs.
  Separate runs with them passed on both 1.2 layouts
  (``runs/08_spares.rst``) and on both 1.3 layouts
  (``runs/10_release_1_3.rst``).
* The mask check compares texts only by their count on each layer, so a
  label moved inside a cell is not seen. LVS checks the labels.
