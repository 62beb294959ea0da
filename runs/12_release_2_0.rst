Release 2.0: sign-off of the two-lane part
==========================================

Release 2.0 is the two-lane part at commit 85f0b9e: the part's
patch with the host bound and the part's cases, the floorplan of
``runs/11_two_lane_first.rst`` with the 140 um inner window, and spare groups
placed before the clock tree.

Closure
-------

The layouts met every limit on the first full pass, so closure was by class
and short:

* Bench. The release 1.3 cases expect ``RELEASE`` to read 0x00000013, and
  ``collide`` stopped at a mark of ``held_traffic.stim`` placed for the
  one-lane rate: the access still open there was a read of ``STATUS``, no
  RAM, acknowledged one cycle after the mark at core cycle 88,104. The part
  has its own cases written by the model (``release_2_0``, ``host_2_0``,
  ``held_traffic_2_0`` with the same accesses and checks and frames half as
  long again), the host bound with case ``host_wait``, and
  ``robust_worst`` in the workload.
* Port buffers. On revision B the repair after the clock tree put the host
  side's core-reset synchronizer onto ``rst_core_n`` beside a new buffer,
  and sign-off's ``port_buffers`` item failed::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

  The spares stage now leaves the nets between the ports and their buffers
  alone (commit c8e59f9), and the item passed on both revisions.
* Equivalence. The direct proof of revision A's routed netlist against the
  part's RTL ran out of its 600 s with no relation between the registers
  found on the lanes' products. The part's check now proves the
  synthesized netlist against the RTL from the resets, then the routed
  netlist against the synthesized one register by register, with the spare
  cells taken out of the copy. Both steps end with exit 0 in under a minute.

Sign-off
--------

``signoff run signoff/rxdm_2lane.toml`` and ``signoff/rxdm_2lane_revb.toml``
with ``--record`` in the working build of commit f977ca8 (the record commit
67a3002 adds only their rows of ``runs/signoff.csv``) gave::

    SIGNOFF PASS rxdm_2lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxdm_2lane_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's ``[frozen]`` check holds its ports and pin order to A's DEF,
and its ``goals`` check the outline of each revision against the goal set at
the part's RTL freeze. The clean build below gave the same DEFs.

.. list-table:: Sign-off figures of release 2.0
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
     - 1,024, 1
   * - line and branch coverage, mutants caught
     - 99.5%, 99.1%, 29 of 30 and 20 of 20
     - same RTL
   * - cells at synthesis, placed cells
     - 41,317, 56,874
     - 41,317, 57,490
   * - utilization by sign-off; by the floorplan check without spares
     - 48.51%; 49.26%
     - 54.54%; 55.51%
   * - die
     - 2,233.44 x 1,719.90 um
     - 1,996.80 x 1,719.90 um
   * - spare groups, share of the logic area, farthest flop
     - 48, 1.46%, 199.8 um
     - 48, 1.46%, 199.0 um
   * - static IR drop
     - 0.077%
     - 0.074%
   * - power, workload
     - 29.57 mW
     - 29.81 mW
   * - router DRC, DRC, LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean

Worst paths
-----------

The worst path of each mode and check, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - revision A
     - revision B
   * - func, slow, setup
     - ``u_tmap_ram3`` read to ``u_tmap_ram3.read_data[16]``, +0.733 ns
     - ``u_robust_ram0`` read to ``u_robust_ram0.read_data[7]``, +0.938 ns
   * - func, fast, hold
     - ``u_host_bridge.core_wdata[3]`` to ``u_chest_ram0``, +0.082 ns
     - ``u_tmap.read_address[0]`` to ``u_tmap_ram2``, +0.079 ns
   * - shift, slow, setup
     - ``rst_core_n`` to ``u_tmap.count[2]``, +3.109 ns
     - ``rst_core_n`` to ``u_frame.fc_ready``, +2.496 ns
   * - shift, fast, hold
     - as func, +0.082 ns
     - as func, +0.079 ns

As in the one-lane part, an SRAM's read to its output register binds setup,
and hold into the SRAMs' inputs binds at the fast corner.

Own checks
----------

``make signoff-2lane`` runs these after sign-off, on the part's RTL, bench
and layouts (``part-signoff`` in ``two_lane/two_lane.mk``). All passed in
the clean build, on both revisions where the table says so.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, keep-out, utilization, pins, chains (A and B)
     - 0 misses; utilization without spares within a point of 49% and 55%
   * - spares against their plan (A and B)
     - passed; the bad inputs (a spare input moved off its tie, a spare
       moved into the keep-out) failed as they must
   * - scan shift through all nine chains (A and B)
     - passed
   * - four-state reset, RTL and synthesized netlist
     - passed
   * - robust-buffer reads, eleven bench runs
     - passed
   * - ``LAST_PAIR`` rule, eleven bench runs
     - passed
   * - clock arrival at the SRAMs, slow and fast corner (A and B)
     - passed
   * - equivalence with the part's RTL (A and B)
     - synthesized netlist against the RTL, then each routed netlist
       against it register by register: exit 0 each
   * - pins of B against A
     - passed: north, south and west identical, east order kept
   * - views, and the view check on broken views
     - 7 of 7 items on each revision; the broken copies failed on the
       expected items

Clean build
-----------

The part was built and signed off in a fresh clone with an empty build
folder and an empty home, with the thread counts of ``tools/tools.mk``:

* At commit f977ca8, ``make PART=2lane REV=A views`` and ``REV=B views``
  built both revisions from the RTL: 2,595 s. Both final DEFs are
  byte-identical to the working build's that sign-off recorded.
* The clone was then brought to 85f0b9e, which adds the sign-off rows of
  ``runs/signoff.csv`` (67a3002) and ``tools/README.rst`` and changes no
  input of any stage, and ``make signoff-2lane`` found every stage up to
  date and ran the views' check, sign-off of both revisions and every own
  check: exit 0 after 5,106 s.

::

    SIGNOFF PASS rxdm_2lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rxdm_2lane_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

The floorplan check found 49.26% without spares on A (49.60% with them) and
55.51% on B (55.89%), and the spare check every flop within 200 um of a
group (farthest 199.8 um on A, 199.0 um on B, after the clock tree and
repair moved the flops that the plan had at up to 198.5 um). The picture
``layout_2lane_a.png`` is the clean build's, byte-identical to the working
build's.

The one-lane line was rebuilt in another fresh clone, of commit e9d14ee, by
``make signoff-1lane``: exit 0 after 17,143 s, ``SIGNOFF PASS`` on all
eight layouts of releases 1.0 to 1.3 with record 17 of 17 on each, and every
own check passing, its runs on broken inputs failing as they must. Every
final DEF of the eight layouts is byte-identical to the clean run of release
1.3 (``10_release_1_3.rst``). The run took longer than that one's 14,112 s
because the part's runs shared the machine. The commits after e9d14ee change no input of a
one-lane stage: they add the part's settings, stage and checks, a count per
unit that synthesis runs only when asked, and a second mode of the
equivalence wrapper. ``make ci`` of 85f0b9e in a clean clone, which runs the
one-lane checks with the part's, passed in 895 s.
