Release 1.2: spare cells
========================

``make REV=A ECO=spare`` and ``make REV=B ECO=spare`` put the spare groups
into the routed databases of release 1.1 (:doc:`../doc/eco`, Spare cells),
in the working build, with the plan script and flow stage of commit 5bd8bcb,
which later commits leave unchanged. ``signoff run signoff/rxdm_spare.toml --record``
and ``signoff run signoff/rxdm_revb_spare.toml --record`` then judged both
layouts, and their figures are the rows ``rxdm_spare`` and
``rxdm_revb_spare`` of ``signoff.csv``.

The layout step
---------------

Both plans came out as sized, and the stage needed one run per revision.
The legalizer moved one spare flop of each revision to the nearest free
place, 47.5 um on A and 50.7 um on B. The router's first pass on revision A found 196 violations, 163 of
them shorts, most on Metal2 where the new cells' pins sat under existing
wires, and it ended with none.

.. code-block:: text

   spare plan groups 39
   spare plan spare_cells 741
   spare plan spare_area_um2 8703.7
   spare plan spare_share_of_logic_area 0.0123
   Spare cells: 741 placed, 195 tie nets
   [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, spare_g25_flop_0 by 47.5 um
   ECO router DRC count 0

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 338 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rxdm_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS rxdm_revb_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
bench of these runs is the release 1.1 bench with the runs of
``eco/bench_gaps.patch`` (12 runs, 16 items passed).

Against release 1.1
-------------------

Release 1.1's figures are from its sign-off runs in the same working build,
which reproduced the release run of ``07_release_1_1.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 A
     - 1.2 A
     - 1.1 B
     - 1.2 B
   * - setup slack, slow corner (ns)
     - +0.958
     - +0.958
     - +0.706
     - +0.697
   * - hold slack, fast corner (ns)
     - +0.099
     - +0.099
     - +0.101
     - +0.101
   * - scan shift setup, slow (ns)
     - +3.265
     - +3.265
     - +1.215
     - +1.215
   * - static IR drop, worst rail
     - 0.086%
     - 0.079%
     - 0.090%
     - 0.090%
   * - power, workload (mW)
     - 29.661
     - 29.663
     - 29.773
     - 29.776
   * - cell area without filler (um2)
     - 709,118
     - 717,822
     - 714,888
     - 722,699
   * - sign-off's utilization, with spares
     - 48.60%
     - 48.86%
     - 54.62%
     - 54.88%
   * - sign-off's utilization, without spares
     - 48.60%
     - 48.60%
     - 54.62%
     - 54.62%
   * - cells added, removed, resized, moved
     -
     - 741, 0, 0, 0
     -
     - 665, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 320
     -
     - 311
   * - router violations, DRC, LVS, antennas
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

The utilization without spares is the cell area less the plan's spare area
(8,703.7 um2 on A, 7,811.0 um2 on B) over the same core, and equals release
1.1's. Sign-off counts more nets rerouted than the 195 and 175 tie nets,
because the router also moved the wires of neighbouring nets where the new
cells stood under them.

Revision B lost 9 ps of setup on its worst path,
``u_host_bridge.core_address[3]`` to ``read_data[10]``. Which of the
rerouted nets slowed it was not traced. Revision A's IR drop fell from
0.086% to 0.079% with no strap changed, and the cause was not traced either.
Power rose by 3 uW on both revisions.

Extra DRC rules
---------------

The sign-off configurations leave out the kit's extra DRC rules. ``make
REV=A ECO=spare extra-drc`` and ``REV=B`` ran sign-off's DRC with them, on
one core, from a copy of each 1.2 configuration without that setting, on
the 1.2 layouts of a clean clone of commit 15d9c2a, whose final DEFs are
byte for byte those of a build of a3aa45d (``runs/15_release_2_1.rst``,
Clean builds). The two runs shared the machine with a third DRC run:

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules    9,226 s   (release 1.2, revision A)
   PASS  drc   deck: ran 862 KLayout rules    8,382 s   (release 1.2, revision B)

Both found 0 violations of the kit's maximal rule set (``Number of DRC
errors for maximum rule set: 0`` in the deck's log) and no marker in the
wells, front-end and back-end decks.

Not checked
-----------

* No timing path through a spare is checked, since none is used; the spares'
  own arcs are timed only once release 1.3 connects some of them.
