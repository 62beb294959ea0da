The kit's extra DRC rules on releases 1.4, 2.2 and 3.1
=======================================================

The sign-off configurations leave out the kit's extra DRC rules.
``make PART=... REV=... extra-drc`` runs sign-off's DRC with them, on one
core, from a copy of each configuration without that setting. Each run
below read the layout that sign-off's record run of the same revision read
(the final DEF and GDS by the hashes in both reports):
revision A of 2.2 and 3.1 and both revisions of 1.4 from commit f9a2b54,
revision B of 2.2 and 3.1 from commit 181b859 (``21_release_2_2_b_power.rst``).
The runs shared the machine with each other and with the sign-off runs of
the new revision B layouts, which slowed them.

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules    9,746 s   (release 2.2, revision A)
   PASS  drc   deck: ran 862 KLayout rules    9,673 s   (release 3.1, revision A)
   PASS  drc   deck: ran 862 KLayout rules    7,584 s   (release 1.4, revision A)
   PASS  drc   deck: ran 862 KLayout rules    6,772 s   (release 1.4, revision B)
   PASS  drc   deck: ran 862 KLayout rules    8,835 s   (release 3.1, revision B)
   PASS  drc   deck: ran 862 KLayout rules    8,650 s   (release 2.2, revision B)

Each run found 0 violations of the kit's maximal rule set
(``Number of DRC errors for maximum rule set: 0`` in the deck's log) and no
marker in the wells, front-end, back-end and extra decks.

Release 3.1 B's run started on the layout's first build and ended after
the layout was rebuilt at 181b859 from an identical DEF. Its report gives
the rebuilt GDS's hash, which is the GDS that sign-off read at 3c04e4f
(``21_release_2_2_b_power.rst``); both runs checked that no shape of the
database is missing from the GDS.
