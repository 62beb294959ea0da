Release 2.1: the two-lane part's power lowered
==============================================

Release 2.1 is release 2.0 with its power lowered at the causes that
``runs/13_power_2_0.rst`` found: registers clocked while their unit holds
nothing, multiplier operands loaded for unused carriers, and SRAM wrappers
whose read registers and enables ran in every cycle. :doc:`../doc/spec`
(Power of the two-lane part) lists each change. The layouts keep 2.0's
outline, pins, grid and keep-out, and revision B is built from A's netlist.

All figures below are from the working build at commit 247a224 and the
runs named with them. The window runs use the bench of
``two_lane/power_bench.patch`` on both releases, so each comparison has the
same stimulus.

Power by window
---------------

Sign-off's power check takes each pin's toggle rate and the share of time
it is high, and weighs a macro's clock energy by the chance of each state
of its enables as if the enables were independent. In release 2.0 the read
enables of the single-port SRAMs are the inverse of the write enable and
the robust buffers' are constant, so that costs 1.05 mW at full rate. In
release 2.1 the enables follow each access and move together, and sign-off
counts about a quarter of the SRAMs' read energy. ``make macro-power``
(``scripts/macro_power.py``, run at commit 04da932 on these layouts and
window runs) dumps every macro pin over the window's bench run and charges
each clock edge the energy of the state that its enables actually hold.
The "exact" column replaces sign-off's macro figure with that one. Its pin
activity equals sign-off's to the last digit on all 100 one-bit macro pins.
Sign-off's power check was run once more, alone, on revision B's full-rate
window in the clean build of b271fab (``signoff run
signoff/windows/rxdm_2lane_revb_power_full.toml --only power``, sign-off
1.6d, 235 s): 33.835 mW, of which 5.164 mW is the macros, the same figures
as before, so it still weighs the enables as independent.

.. list-table:: Power by window, typical corner (mW)
   :header-rows: 1

   * - window, revision
     - 2.0 sign-off
     - 2.0 exact macros
     - 2.1 sign-off
     - 2.1 exact macros
     - change, exact
   * - full rate, A
     - 47.668
     - 48.721
     - 34.052
     - 41.613
     - -14.6%
   * - full rate, B
     - 48.047
     - 49.100
     - 33.835
     - 41.396
     - -15.7%
   * - map loading, A
     - 9.820
     - 9.854
     - 2.904
     - 3.101
     - -68.5%
   * - map loading, B
     - 9.925
     - 9.958
     - 2.797
     - 2.995
     - -69.9%
   * - idle, A
     - 9.089
     - 9.089
     - 2.648
     - 2.648
     - -70.9%
   * - idle, B
     - 9.192
     - 9.192
     - 2.547
     - 2.547
     - -72.3%
   * - whole ``workload`` run, A
     - 29.571
     -
     - 17.885
     -
     -
   * - whole ``workload`` run, B
     - 29.808
     -
     - 17.705
     -
     -

Both aims are met on each revision. Full-rate power is 14.6% (A) and 15.7%
(B) below release 2.0's with the macros counted exactly on both sides, and
28.6% and 29.6% below on sign-off's figures. Idle power is 6.4% (A) and
6.2% (B) of full-rate power, against the aim of at most 20%. The sign-off
figures of 2.1 are the goals of its configurations, since sign-off judges
goals on its own figures. The exact ones are what the chip should budget.

What each change moved
----------------------

Each change lies in its own unit, so the change of that unit's power is its
figure. The table takes sign-off's power of each window split by
``scripts/power_units.py``, revision A, with the SRAM rows counted exactly.

.. list-table:: Full-rate and idle power by unit, revision A (mW)
   :header-rows: 1

   * - unit and change
     - full rate, 2.0
     - full rate, 2.1
     - idle, 2.0
     - idle, 2.1
   * - lanes: operands held for unused carriers
     - 14.130
     - 12.292
     - 0.116
     - 0.143
   * - packer: input and accumulator load with data only
     - 6.501
     - 5.216
     - 2.832
     - 0.584
   * - input stage: transfer-loaded inputs, stage gates, operands of used
       codes, no estimate read for two unused carriers
     - 6.359
     - 5.819
     - 1.018
     - 0.615
   * - estimate banks with wrappers, exact
     - 10.577
     - 9.849
     - 1.091
     - 0.060
   * - robust buffers with wrappers, exact
     - 3.904
     - 3.340
     - 0.800
     - 0.074
   * - tone-map RAMs with wrappers, exact
     - 1.980
     - 0.946
     - 1.248
     - 0.163
   * - host bridge: gated bus and read-data registers
     - 0.937
     - 0.185
     - 1.000
     - 0.158
   * - frame control: word loaded on accept
     - 0.506
     - 0.176
     - 0.221
     - 0.090
   * - tone-map reader: clocked with work only
     - 0.646
     - 0.357
     - 0.307
     - 0.037
   * - combiner, estimator, settings, top (unchanged)
     - 3.096
     - 3.336
     - 0.432
     - 0.682
   * - unattributed
     - 0.085
     - 0.098
     - 0.025
     - 0.045

The lanes and the packer moved least at full rate, because their data
changes in almost every cycle of a frame. At idle the SRAM wrappers, the
packer and the host bridge gave most of the 6.4 mW. The combiner,
estimator, settings and top rose by 0.25 mW at idle, all of it in their
share of the clock network. Clock power fell from 6.61 to 5.65 mW at full
rate and from 3.28 to 1.82 mW at idle.

Release 2.1 has 87 clock gates, 25 more than 2.0, and 6,853 of its 7,020
flops (97.6%) sit behind one (84.2% in 2.0). Over the full-rate window
they are open 23.8% of the time, weighted by flops (``make clock-gates`` on
the window run), against 24.2% in 2.0, and over the idle window 0%. 167 flops are left on
the free-running clocks.

Scan shift and glitches
-----------------------

.. list-table:: Scan shift at 25 MHz and the glitch estimate, typical corner
   :header-rows: 1

   * - figure
     - 2.0, A
     - 2.0, B
     - 2.1, A
     - 2.1, B
   * - scan-shift power (``make scan-power``)
     - 29.72 mW
     - 30.18 mW
     - 27.50 mW
     - 27.77 mW
   * - glitch share of the ``edges`` window, total
     - 24.9%
     - 24.0%
     - 26.2%
     - 27.8%
   * - glitch share, the two lanes
     - 33.1%
     - 32.1%
     - 32.9%
     - 31.5%

Scan-shift power fell less than functional power, because in shift every
gate is open. The glitch share is an estimate from one 3 us window with the
typical corner's delays. Operand isolation did not lower the lanes' share
here, because the window holds only 4096-QAM pairs with every carrier used.

Sign-off
--------

``signoff run signoff/rxdm_2lane_power.toml --record`` in the working
build of commit 247a224, and ``signoff/rxdm_2lane_revb_power.toml
--record`` in the clean build below (in the working build, B's run
without ``--record`` passed 30 checks; its record run did not finish),
gave::

    SIGNOFF PASS rxdm_2lane_power: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rxdm_2lane_revb_power: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Each configuration's ``[frozen]`` table holds the ports, pin shapes, pin
order and outline to release 2.0's final DEF of the same revision, and
passed on both. The first run of revision A stopped when the machine ran
out of memory with two sign-off runs and four extra DRC runs side by side,
and was made again alone.

.. list-table:: Sign-off figures, release 2.0 and 2.1
   :header-rows: 1

   * - figure
     - 2.0, A
     - 2.1, A
     - 2.0, B
     - 2.1, B
   * - setup slack, slow corner
     - +0.733 ns
     - +0.901 ns
     - +0.938 ns
     - +1.040 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.084 ns
     - +0.079 ns
     - +0.084 ns
   * - scan shift setup, slow corner
     - +3.109 ns
     - +4.034 ns
     - +2.496 ns
     - +3.074 ns
   * - cells at synthesis, placed cells
     - 41,317, 56,874
     - 40,121, 55,788
     - 41,317, 57,490
     - 40,121, 56,675
   * - utilization by sign-off
     - 48.51%
     - 48.33%
     - 54.54%
     - 54.36%
   * - static IR drop, whole run
     - 0.077%
     - 0.064%
     - 0.074%
     - 0.070%
   * - power, whole ``workload`` run
     - 29.57 mW
     - 17.89 mW
     - 29.81 mW
     - 17.71 mW

The SRAM read paths still bind setup. Each SRAM's read-data register now
takes its clock through a gate instead of its data through a load mux, so
the mux is out of the read path, and revision A gained 0.17 ns. The worst
path of each mode and check:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - revision A
     - revision B
   * - func, slow, setup
     - ``u_robust_ram1`` read to ``u_robust_ram1.read_data[0]``, +0.901 ns
     - ``u_tmap_ram0`` read to ``u_tmap_ram0.read_data[0]``, +1.040 ns
   * - func, fast, hold
     - ``u_chest.wr_data[7]`` to ``u_chest_ram0``, +0.084 ns
     - ``host_wdata[27]`` to ``u_host_bridge.held_wdata[27]``, +0.084 ns
   * - shift, slow, setup
     - ``rst_core_n`` to ``u_pack.sb_data[107]``, +4.034 ns
     - ``rst_core_n`` to ``u_pack.sb_data[103]``, +3.074 ns
   * - shift, fast, hold
     - as func, +0.084 ns
     - as func, +0.084 ns

Own checks
----------

``make PART=2lane_power part-checks`` ran every own check of release 2.0
on both layouts, in the working build of commit 247a224, and each passed:

* floorplan, keep-out and utilization: 49.06% without spares on A (49.41%
  with them) and 55.35% on B, against 49% and 55%; the check failed on the
  DEF without the keep-out's Metal3 blockage, as it must;
* spares against their plan: 50 groups on A (12,973 um2, farthest flop
  197.6 um) and 46 on B (11,935 um2, 198.5 um), four NAND2 and four NOR2 in
  each, and both broken inputs failed;
* scan shift through all nine chains and scan capture through all 87
  clock gates on both, and the capture check failed on the gate whose test
  enable was moved to ``test_mode`` (``14_scan_capture.rst``);
* the four-state reset check on the RTL and the synthesized netlist
  (``XCHECK PASS`` on both);
* the robust-buffer read check and the ``LAST_PAIR`` rule check in every
  run of the bench;
* the clock report at the slow and fast corners on both revisions;
* equivalence in two steps: the synthesized netlist against the RTL, then
  each routed netlist against the synthesized one register by register,
  each ``equivalent (exit 0)``;
* the pins of B against A: north 20, south 107 and west 62 pins identical,
  152 east pins in their order with the edge moved -236.64 um;
* the view check, 7 of 7 items on each revision when ``make views`` wrote
  them, and failing on the broken views as it must.

Against release 2.0, sign-off's ``[frozen]`` table above shows every pin of
each revision at 2.0's place.


Bench, coverage and mutants
---------------------------

The twelve runs pass on release 2.1 and, with the power bench, on release
2.0. Sign-off's mutant draw on 2.1 caught 30 of 30 over all modules and
first 18 of 20 in control logic. The two survivors sat at new enables:

* ``u_tmap.active`` with ``map_start`` inverted stops the tone-map reader
  when a host write clears the open frame's slot. Case ``settings_in_frame``
  (in the ``host`` run, after the idle stretch) moves and clears the open
  frame's slot and changes ``NOISE`` while frames run, and checks that each
  frame keeps its map and scaling and the next frame-control word sees the
  change, as :doc:`../doc/interface` specifies. It catches the mutant.
* ``estimate_needed`` with its reserved-code term stuck at 1 adds estimate
  reads for pairs whose carriers are both unused. The extra read leaves its
  word in the bank's read register, which ``host_rdata`` shows in the
  acknowledge cycle of a host write to an estimate word. The interface
  document defines ``host_rdata`` for reads only, so no test that keeps to
  it can catch this mutant, and it stays a survivor.

With the new case the draw catches 30 of 30 and 19 of 20 (2.0 with the
power bench: 29 of 30, the robust-buffer survivor, and 20 of 20). Coverage
is 99.5% of lines and 99.0% of branches.

Extra DRC rules
---------------

The sign-off configurations leave out the kit's extra DRC rules. ``make
PART=2lane REV=A extra-drc`` (and ``PART=2lane_power``, ``REV=B``) runs
sign-off's DRC with them, on one core, from a copy of each configuration
without that setting, on the clean builds' layouts above:

.. code-block:: text

   PASS  drc   deck: ran 862 KLayout rules   14,697 s   (release 2.0, revision A)
   PASS  drc   deck: ran 862 KLayout rules   13,305 s   (release 2.0, revision B)
   PASS  drc   deck: ran 862 KLayout rules   14,521 s   (release 2.1, revision A)
   PASS  drc   deck: ran 862 KLayout rules   10,570 s   (release 2.1, revision B)

The run on release 2.1's revision B was made later, in the same clone of
b271fab on its signed-off layout (the DEF and GDS that sign-off's record
run read, by their hashes), beside two DRC runs of release 1.2. Every run
found 0 violations of the kit's maximal rule set (``Number of DRC errors
for maximum rule set: 0`` in the deck's log) and no marker in the wells,
front-end and back-end decks. The first three shared the machine with the
clean builds, which slowed them.

Clean builds
------------

Every part was built again in fresh clones with empty build folders and an
empty home, side by side on one machine, with the thread counts of
``tools/tools.mk``:

* Release 2.1, clone of commit 15d9c2a: ``make PART=2lane REV=A final`` and
  ``REV=B`` (release 2.0's layouts, which ``[frozen]`` reads), then ``make
  PART=2lane_power REV=A views`` and ``REV=B``: 4,167 s. Sign-off of
  revision B with ``--record`` wrote its row of ``signoff.csv`` (commit
  b271fab, which changes no stage input). The clone was brought to b271fab
  and ``make signoff-2lane-power`` found every stage up to date and ran
  both sign-offs, every own check, the power windows and the SRAMs counted
  edge by edge: exit 0 after 10,130 s (the record run of B before it: 1,695 s).
* Release 2.0, clone of commit 15d9c2a: ``make signoff-2lane``, exit 0
  after 6,501 s, with ``SIGNOFF PASS`` on both revisions and every own
  check passing. Both final DEFs are byte-identical to those that a third
  clone, of release 2.0's commit 85f0b9e, built with ``make PART=2lane
  REV=A final`` and ``REV=B``.
* Releases 1.0 to 1.3, clone of commit 15d9c2a: ``make signoff-1lane``,
  which the floorplan script's new setting called for: exit 0 after
  18,605 s, with ``SIGNOFF PASS`` on all eight layouts, record 17 of 17 on each, and every own check
  passing, its runs on broken inputs failing as they must. Every final DEF
  is byte-identical to those that a fourth clone, of release 1.3's commit
  a3aa45d, built with ``make REV=A views``, ``REV=B`` and each ``ECO``.
* ``.ci/run`` in a clone of b271fab with an empty home, which runs ``make
  ci``: exit 0 after 1,320 s.

::

    SIGNOFF PASS rxdm_2lane_power: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rxdm_2lane_revb_power: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s   (each revision)

Each record item passed, so the clean build's figures are the working
build's above. The own checks gave the same figures (49.06% and 55.35%
utilization, farthest flop 197.6 and 198.5 um, the pins of B against A as
above), the six window runs the same power in every digit given above, and ``make
macro-power`` the same exact figures (41.613 and 41.396 mW at full rate).
The layout picture of revision A is byte-identical to the working build's.
Sign-off's lock check, which passed in the working build, was not
applicable in the clones.

Not run
-------

The glitch estimate was taken at the typical corner only, and the
scan-shift power with sign-off's way of weighing the macros' enables.
Release 2.0's window runs, power by unit, scan-shift power and glitch
estimate were made in the working build only (``13_power_2_0.rst``), and the
glitch estimate, scan-shift power, clock-gate and unit figures of 2.1 too:
the clean build ran 2.1's window runs and the SRAMs counted edge by edge.
