Releases 2.2 and 3.1: the busy fix in the two-lane part
=======================================================

``STATUS`` bit 9 (busy) was formed from the input stage alone, so it read 0
while beats still waited in the packer, its output buffer or the ``sb_*``
register. Releases 2.2 and 3.1 are releases 2.1 and 3.0 with
``two_lane/busy.patch``: the packer keeps a registered busy (a pair or a
drain issued or in flight, the input register, a non-empty accumulator, a
non-empty output buffer, ``sb_valid``) that is ORed into the register's
busy term. ``RELEASE`` reads 0x00000022 and 0x00000031
(``two_lane/rxdm_2lane_2_2.patch``, ``rxdm_2lane_3_1.patch``). Both are new
layouts of their release's flow, in 2.1's outline and pins.

Synthesis
---------

.. list-table:: Cells at synthesis
   :header-rows: 1

   * - release
     - before the fix
     - with the fix
   * - 2.2 (117.5 MHz)
     - 40,121 (2.1)
     - 40,205
   * - 3.1 (133.3 MHz)
     - 40,375 (3.0)
     - 40,456

Layout runs
-----------

The first layouts (commit d26c91f) routed with no violation, but four
problems showed in the checks that followed.

A net in pieces at sign-off.
   Sign-off's extraction of 2.2 A failed its parasitics check on one spare
   tie net:

   .. code-block:: text

      fail slow_1p08V_125C: 1 of 55929 loaded nets have no or partial parasitics (unrouted or open?): spare_g33_tielo_4_net

   The metal of the net is connected, and the flow's own extraction of its
   database is whole. OpenROAD reading the same DEF and extracting it gives
   the same two pieces: one path of the net, a Metal2 segment, starts at a
   point that only later paths reach, and the reader does not join it. The
   final stage now reads its DEF back, extracts it, writes any net that
   comes out in pieces with its paths in connected order
   (``scripts/def_wire_order.py``, geometry unchanged) and extracts again,
   failing if a net is still in pieces. On 2.2 A it reordered this one net
   and the next extraction was whole. The check fails on the unordered DEF,
   which is its bad input.

An SRAM clock after its read registers (2.2 A).
   The tree placed ``u_tmap_ram3``'s clock pin 0.166 ns ahead of its read
   registers, routing moved it 0.168 ns later, and the clock report failed:

   .. code-block:: text

      FAIL u_tmap_ram3.u_macro/A_CLK arrives 0.002 ns after its capture register u_tmap_ram3.read_data[6]$_DFF_P_

   The shared margin of 0.15 ns assumes up to 0.12 ns of drift. Release 2.2
   pulls the pins for 0.20 ns (``flow/rxdm_2lane_power.tcl``).

SRAM leads short of plan (3.1 B).
   The grade plans a lead for each SRAM. On revision B the pull stopped
   short on three macros (``u_robust_ram0`` 0.207 ns against 0.53 ns,
   ``u_tmap_ram2`` 0.300 ns against 0.60 ns, ``u_tmap_ram3`` 0.377 ns
   against 0.61 ns), sign-off's setup slack was +0.088 ns, below the
   grade's +0.1 ns aim, and the clock report failed on all three. The pull
   moves a pin to the net above its buffer only if that net has fewer than
   eight loads, so it stopped at the first full net. A full net is now
   passed over for the next one up (``flow/cts.tcl``).

Spares out of reach (2.2 A and B).
   .. code-block:: text

      FAIL flop u_input.a_code[1]$_DFF_P_ lies 201.2 um from the nearest group spare_g40, over 200 um
      FAIL flop u_pack.accumulator[13][4]$_DFFE_PP_ lies 202.2 um from the nearest group spare_g37, over 200 um

   The groups were planned against the 200 um rule itself, and the tree and
   repair moved flops past it. Release 2.2 plans them within 190 um, as
   release 1.4 does (``two_lane/two_lane.mk``).

The 3.1 B pull did not reach the plan on every pin. Passing over full nets
took ``u_tmap_ram2`` to 0.709 ns at the tree, but ``u_robust_ram0`` moved up
four nets with almost no gain (0.207 to 0.206 ns at the tree), because the
nets above it arrive no earlier. Routing then gave it 0.401 ns, 9 ps short
of the 0.41 ns that the clock report asks for, and that check still fails
on revision B. Sign-off's setup slack rose from +0.088 ns to +0.105 ns.

Revision B of 2.2 misses its power goal, which holds release 2.1's
whole-run figure of 17.71 mW. The first layout gave 18.44 mW, 0.8 mW of it
in the clock network: its ungated tree had 201 buffers and 14 levels against
revision A's 129 and 10, with every clock gate two to four levels further
from the root. The relayout with the spare change gave 153 buffers, 11
levels and 18.06 mW, still 2.0% over. No setting was changed for it, and
the miss stands in ``signoff/pending``.

Sign-off
--------

The final layouts come from commit f9a2b54. Each revision was signed off
once with ``--record`` in the working build; 2.2 A and 3.1 A ran with the
bench patches of 5134e57, whose later form (f3f1873) adds only the
``tb/README.rst`` text and a loop name in the case generator, and
``--only lock,design,bench,coverage`` at f3f1873 passed all four checks on both.

.. code-block:: text

   SIGNOFF PASS rxdm_2lane_power: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN rxdm_2lane_revb_power (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_2lane_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rxdm_2lane_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures (slow corner for setup, fast for hold, typical for power)
   :header-rows: 1

   * - figure
     - 2.2 A
     - 2.2 B
     - 3.1 A
     - 3.1 B
   * - setup slack
     - +1.035 ns
     - +0.899 ns
     - +0.386 ns
     - +0.105 ns
   * - hold slack
     - +0.090 ns
     - +0.104 ns
     - +0.071 ns
     - +0.076 ns
   * - scan shift setup
     - +3.839 ns
     - +2.916 ns
     - +3.018 ns
     - +2.312 ns
   * - power over the workload run (release before)
     - 17.68 mW (17.89)
     - 18.06 mW (17.71)
     - 20.14 mW (20.08)
     - 20.32 mW (20.14)
   * - static IR drop, worst rail
     - 0.038%
     - 0.067%
     - 0.049%
     - 0.045%
   * - utilization without, with spares
     - 49.22%, 49.58%
     - 55.25%, 55.65%
     - 49.05%, 49.39%
     - 55.16%, 55.54%
   * - spare groups, farthest flop
     - 50, 190.5 um
     - 51, 189.0 um
     - 49, 200.0 um
     - 49, 199.4 um

The bench passed 16 of 16 items on every run, coverage is 99.5% and 99.0%
(2.2) and 99.7% and 99.3% (3.1) of lines and branches, and the mutants
30 of 30 and 19 of 20 in both, the survivor being release 2.1's estimate
read (108). No drawn mutant fell in the new busy logic.

Own checks
----------

``make -k PART=2lane_power part-checks`` passed everything on both
revisions, each bad input failing as it must. ``make -k PART=2lane_fast
part-checks`` passed everything on revision A, the estimate-read check and
its two bad inputs included, and everything on revision B but the clock
report:

.. code-block:: text

   FAIL u_robust_ram0.u_macro/A_CLK leads its read registers by 0.401 ns, planned 0.530 ns less 0.120 ns of drift

The equivalence checker proved each routed netlist equal to the
synthesized one and that to the RTL, exit 0 in every step.

The bench before the fix
------------------------

The ``busy`` cases of each bench patch fail on a copy of the release's
sources without ``busy.patch``, on the first read that the fix changes:

.. code-block:: text

   fail run/test=host: BENCH FAIL host: read of 0000 gave 00000000, expected 00000200 (line 23 of busy_2_2.stim) (core cycle 21731)
   fail run/test=host,period_ns=7.5: BENCH FAIL host: read of 0000 gave 00000000, expected 00000200 (line 23 of busy_3_1.stim) (core cycle 22377)
   fail run/test=host: BENCH FAIL host: read of 0000 gave 00000000, expected 00000200 (line 23 of busy_1_4.stim) (core cycle 6657)

With the fix the locked ``held_traffic_2_0`` case fails the ``collide``
run of 2.2 and 3.1 (``read of 0000 gave 00000201, expected 00000001``),
because it reads ``STATUS`` about 1,070 cycles into a 1,100-cycle decoder
stall and expects busy 0. Releases 2.2 and 3.1 play ``held_traffic_2_2``
and ``held_traffic_3_1``, which read after the stall.

Not run
-------

``make -k -j 3 PART=2lane_power power-windows`` and ``make PART=2lane_power
REV=A macro-power`` at commit 2b7170a gave:

.. list-table:: Release 2.2 power by window, typical corner (sign-off's figure; SRAMs counted edge by edge)
   :header-rows: 1

   * - window
     - A
     - B (goal, release 2.1's figure)
   * - full rate
     - 33.91 mW; 41.47 mW (2.1: 41.61 mW)
     - 34.31 mW (33.84 mW), not counted edge by edge
   * - map loading
     - 2.62 mW; 2.82 mW
     - 2.98 mW (2.80 mW)
   * - idle
     - 2.37 mW; 2.37 mW
     - 2.72 mW (2.55 mW)

Revision A meets its window goals, and its full-rate power counted edge by
edge is 14.8% below release 2.0's and 6% of it at idle. Revision B misses
all three window goals, and the rows stand in ``signoff/pending``. The
power windows of 3.1, the SRAM count of 2.2 B, scan-shift power and the
glitch estimate were not run. Runs with the kit's extra DRC rules were started on 2.2 A
and 3.1 A and had no verdict when this record was written; they were not run
on revision B. No clean-clone run of ``make signoff-2lane-power`` or
``signoff-2lane-fast`` was made for these releases.
