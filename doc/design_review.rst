Design review
=============

The plan was reviewed before design work by engineers who had only the
requirements and the plan, and a second set of cases was raised later against
the plan and the specification. A third set was raised against the signed-off
layout, the flow and the testbench. Each finding below has the case that failed,
its severity, the change made (or the reason for none) and the test or run
that covers it. Bench runs are named as in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every input registered, the output stage sees ``sb_ready`` a
       cycle late and sends one beat in two cycles, so a 4096-QAM symbol
       takes 4,094 lane cycles.
     - serious
     - ``sb_ready`` drives the output stage's load enable directly, with
       about 3.9 ns left after its 4.3 ns budget.
     - ``workload`` (all-4096-QAM frame, ``symbol_lane_cycles``);
       ``backpressure``; sign-off timing of ``sb_ready``
   * - R2
     - Clock gates keyed to the symbol type close with pairs still in the
       lanes, estimate writes and a drain pending, so ``sb_last`` never
       comes after the last frame before idle.
     - serious
     - Each gate stays open while its own unit holds valid data or has a
       write or drain pending.
     - ``short`` (frame then idle), ``robust_align`` (robust frame of each
       copy count then a normal one), on RTL and on the netlist
   * - R3
     - Copies that start inside a sum word, notches and one-pair symbols
       need two word updates, or two adds to one sum, in one cycle.
     - serious
     - A merge stage packs each cycle's bits into an open word, pre-adds
       bits of one sum and forwards sums in flight.
     - ``robust_align`` (five copies over 2,048 carriers, odd notch,
       2,046 carriers, one pair), ``short`` (one-pair robust frame)
   * - R4
     - About 12 pairs are in flight between the ``fft_ready`` decision and
       the output buffer, so a two-beat skid buffer throttles 4096-QAM to
       one pair in six cycles.
     - serious
     - Free-running datapath into an output buffer deeper than the loop,
       with credits taken at issue.
     - ``workload``, ``stall`` (``sb_ready`` low for 20 cycles
       mid-symbol), packer cell count at the first synthesis
   * - R5
     - With the decoder stalled, robust pairs take no output room, so a
       later symbol overwrites undrained sums, and a short robust frame's
       bits can leave after the next frame's.
     - serious
     - A robust symbol is held while its buffer drains, and ``fc_ready``
       stays low until the previous frame's drains have ended.
     - ``stall`` (``sb_ready`` low across robust symbol boundaries),
       ``robust_align``, ``edges``
   * - R6
     - A core reset just after the core raised its acknowledge, or a host
       reset during a waiting write, gives an acknowledge for the wrong
       access.
     - serious
     - The core reset is synchronized into ``clk_host`` and cancels an
       undelivered acknowledge; after a host reset no request is
       forwarded until the core shows idle.
     - ``reset_core``, ``reset_host`` (each reset at many offsets around
       the handshake edges, then an access in the first cycle after it)
   * - R7
     - After a one-pair preamble the payload's estimate read can meet the
       last smoothed write on a single-port bank.
     - serious
     - A payload pair is held inside the block until the estimator's
       writes have ended. The input queue absorbs the wait.
     - ``short`` (one- and two-pair symbols back to back),
       ``fc_to_payload_cycles`` in ``workload`` and ``edges``
   * - R8
     - Facing tone-map RAMs with 40 um halos leave no site between them, so
       the read registers sit far away and ``A_DOUT`` exceeds 64 fF.
     - serious
     - A 100 um tone-map channel with 20 um halos, and every SRAM output
       register placed near its pin.
     - sign-off's electrical items on both routed revisions, which hold
       every ``A_DOUT`` pin to its 64 fF limit at every corner, and the
       clock report's SRAM read margins (``runs/03_signoff.rst``)
   * - R9
     - ``cells = 62000`` allows 93,000 cells at synthesis under the 1.5
       ratio.
     - not changed
     - The figure is a ceiling against synthesis settings. The planned size
       is held by the per-unit count at the first synthesis and by setting
       ``LANES`` nearest 31,000.
     - first synthesis record in ``runs/``
   * - R10
     - The datapath channel of 370 um usable height held 89% of the cells
       at 98% to 152% local density.
     - serious
     - Halos lie outside the channel, the register file moves to the gap
       column, and the lanes spread east.
     - placement and global routing of both revisions, with no overflow
       against the real track capacity (``runs/03_signoff.rst``)
   * - R11
     - One die-area limit cannot judge both outlines.
     - serious
     - The locked limit is a ceiling at revision A's area; revision B's
       configuration adds its own goal and a ``[frozen]`` table.
     - ``die_area_um2`` of each revision against its goal, utilization
       check at 49% and 55%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a robust frame the next frame's FC word is accepted while the
       drain runs, and its first payload pair waits about 500 cycles.
     - serious
     - ``fc_ready`` stays low until the previous frame's last pair has been
       taken, its drains have ended and the output buffer has room.
     - ``edges`` (robust frame followed by a one-pair preamble frame),
       ``fc_to_payload_cycles``
   * - S2
     - A frame whose top carriers are unused ends with a full beat that
       was sent without ``sb_last``.
     - serious
     - The packer holds its newest full beat until another soft bit
       arrives or the frame ends. A frame without soft bits gives one
       beat with ``sb_count`` 0 and ``sb_last`` 1.
     - ``edges`` (4096-QAM on carriers 0 to 1,023 only, all-unused map,
       slot miss)
   * - S3
     - Nothing marks a symbol's last pair, so a shorter final symbol is
       never flushed.
     - serious
     - ``LAST_PAIR`` register (reset 1023). Accepting pair ``LAST_PAIR``
       ends the symbol and starts the flush or drain.
     - ``edges`` (last symbol of 1,800 carriers, then idle), ``short``
   * - S4
     - A host reset between the core's synchronizer edge and its capture
       lets the core write a mixture of old and new address and data.
     - serious
     - Address, direction and write data are held in ``clk_host``
       registers without reset, loaded only when a request is forwarded.
     - ``reset_host``
   * - S5
     - A core reset clears ``host_ack`` and ``host_rdata`` asynchronously
       while the host samples them.
     - serious
     - The core reset reaches the host side through a synchronizer, and a
       delivered acknowledge holds with its data until ``host_req`` falls.
     - ``reset_core``

Closure cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The chip places its process monitor in the keep-out, but the block's
       signal routes on Metal2 to Metal5 and four TopMetal1 straps crossed
       the square, and the abstract obstructed it on every layer. The
       layout of 45d9163 had 97 wire and strap segments inside.
     - serious
     - Routing blockages on Metal1 to TopMetal1 over the square, so the
       router and the grid keep out, and the abstract opened again there.
     - floorplan check and ``make floorplan-check-bad``; global route and
       sign-off of both revisions (``runs/04_keepout_eco.rst``); the view
       check of the abstract
   * - C2
     - The flow went from routing straight to the views, so a late repair
       had no stage to run in and would have been lost at the next build.
     - minor
     - A scripted ECO stage on the routed database: extraction, timing of
       both modes at both corners, repair, incremental route and a change
       list.
     - ``eco`` stage of both revisions (``runs/04_keepout_eco.rst``)
   * - C3
     - The specification gave no clock ratio for the register port. With
       ``clk_host`` near or above ``clk_core``, a host reset of a few
       nanoseconds just before the core finishes an access leaves its
       acknowledge on the way, and a bridge whose engaged level dropped
       during the access would hand that acknowledge to the next request.
     - minor
     - No RTL change, since the engaged level covers the whole access. The
       specification limits ``clk_host`` to 50 MHz and to twice
       ``clk_core``, and :doc:`host_port` gives the reason.
     - ``reset_host`` with short resets across the access, and again with
       ``clk_core`` at 25 MHz (mutant of the engaged level caught)
   * - C4
     - The bench held the frame-control fields after a word was accepted,
       so a tone-map reader that reloads its frame state from the port
       outside the frame start passed every run.
     - minor
     - No RTL change. The bench changes ``fc_link_id``, ``fc_map_index``
       and ``fc_robust`` every cycle between words, as the specification
       allows.
     - every run but ``short`` (mutant of the reader's load condition
       caught)
   * - C5
     - A robust buffer wrapper could corrupt the value that its read
       register holds between reads, and no port would show it.
     - none
     - None needed. The combiner takes a robust buffer's read data only two
       cycles after it enabled a read of that buffer, when the register
       reloads, and the host cannot read the robust buffers.
     - ``make read-check``; listed as a mutant survivor in
       ``tb/README.rst``

ECO 1 cases
-----------

The late change of ``LAST_PAIR`` (:doc:`eco`) was reviewed for its own
hazards, in the logic and in the layout script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A held value applied in the middle of a symbol gives the input stage
       and the tone-map reader different lengths for one symbol, so pair
       order and codes break.
     - serious
     - A value takes effect only in a boundary cycle, which is the cycle
       that takes a symbol's last pair or a cycle that takes no pair with
       the expected index at 0, outside a frame.
     - ``collide`` (writes mid-preamble and the sweep around a symbol's
       end); ``make eco-rule-check``, which asserts the rule in every cycle
       of every run
   * - E2
     - After a frame closes, its last pairs still wait in the input queue
       for codes that the tone-map reader fetches with ``LAST_PAIR``. A
       value applied at the next preamble boundary gives those pairs the
       new length's codes.
     - serious
     - The frame counts as open for the rule until its last payload pair
       has issued (``frame_drained``).
     - ``collide`` (frame of one-pair symbols); ``make eco-rule-check-bad``,
       where a copy without the drain condition fails the rule check and
       the bench on wrong soft bits
   * - E3
     - A held value that waits for a gap never takes effect when frames
       and preambles follow each other with no gap.
     - serious
     - The cycle that takes a preamble's last pair is a boundary, so no gap
       is needed. With 2,048-carrier symbols back to back a value held over
       a frame takes effect 1,034 cycles after the frame's last pair.
     - ``collide`` (frame followed at once by a preamble; the wait counted
       by the bench and by the rule check)
   * - E4
     - A held value lost, or kept, across a core reset, or a write just
       after the reset held for no reason.
     - serious
     - The core reset clears the held flag and sets ``LAST_PAIR`` to 1023.
       The first cycles after a reset are boundaries.
     - ``collide`` (resets with a value held, a write as the first access
       after a reset); ``reset_core`` (reset mid-frame with a value held);
       rule check counts of both cases
   * - E5
     - A write in the cycle in which a held value is applied, or in the
       cycle after an FC word is accepted, when the tone-map reader loads
       ``LAST_PAIR``.
     - minor
     - The write wins over the held value. The cycle after acceptance is
       not a boundary.
     - ``collide`` (sweeps over a symbol's end and over FC acceptance); rule
       check counts of both cases
   * - E6
     - A new flop left off the scan chains, or clocked from a branch that
       the tree did not balance, so scan and hold fail on it.
     - serious
     - Each new flop is a scan flop put into the nearest chain and clocked
       from the nearest leaf of the existing tree with room below the
       fanout limit.
     - scan shift through all nine chains of both ECO layouts; sign-off's
       clock checks; ``make clock-report``
   * - E7
     - Hold on the new clock connections and scan links: a new flop's scan
       input comes from a neighbour a few microns away.
     - serious
     - The repair stage times hold on sign-off's fast parasitics and pads
       the short paths before the final route.
     - sign-off hold at the fast corner in both modes
   * - E8
     - The patch copies a cone but takes an existing net whose values
       matched by chance, or misses an input whose function changed.
     - serious
     - Every reused net is proven equal to the new one by SAT first. An
       equivalence check of the ECO netlist against the patched RTL ends
       the flow.
     - sign-off's ``equiv`` and ``rtl`` checks on both ECO layouts; the
       first patch of revision A failed ``equiv`` on 21 registers
       (``runs/06_eco1.rst``)

Spare cells and the metal-only change
-------------------------------------

The spares of release 1.2 and the metal-only change of release 1.3
(:doc:`eco`) were reviewed for their own hazards in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare input left open, or tied to a net of the design, floats or
       loads the design, and a later change cannot free it without
       touching other logic.
     - serious
     - Every spare input is on a tie cell of its own group, at most 8 pins
       to a tie. Outputs stay open.
     - ``make spare-check`` on both 1.2 layouts; ``make spare-check-bad``,
       where a spare input moved onto ``test_mode`` fails the check
   * - S2
     - A spare placed in the process-monitor keep-out or in an SRAM's halo.
     - serious
     - Group sites need three free rows, clear of the row ends that the
       halos and the keep-out cut.
     - ``make spare-check`` and ``make floorplan-check``; a spare moved into
       the keep-out fails ``make spare-check-bad``
   * - S3
     - An unused spare flop with a live clock or reset, or on a scan chain,
       toggles, draws power and lengthens a chain.
     - serious
     - Its clock is tied low, its reset high, its data and scan pins low,
       and it is on no chain.
     - ``make spare-check``; scan shift through every chain of the 1.2
       layouts
   * - S4
     - A flop too far from any spare, so a fix near it needs long wires
       and misses timing.
     - minor
     - A checkerboard lattice of 180 um, and a group of its own for any flop
       that no group reaches within 200 um.
     - ``make spare-check`` (farthest flop 187.3 um on A, 198.3 um on B)
   * - S5
     - The spare insertion moves or resizes a cell of release 1.1, or
       reroutes its nets.
     - serious
     - Every cell of 1.1 is locked while the spares are legalized, and only
       the tie nets are routed.
     - sign-off's ``[frozen]`` placement and the goals (cells removed,
       resized and moved at most 0, cells added exactly the plan's count)
   * - S6
     - The metal-only change touches a base layer: a cell or fill added,
       removed or moved, or an antenna diode put in.
     - serious
     - The patch stage has no command that adds or removes a cell and fails
       if any cell or fill differs afterwards. Antennas are left to the
       router's layer changes.
     - sign-off's ``[frozen]`` with ``base_layers``; ``make mask-diff``
       (only metal and via masks) and ``make mask-diff-bad``
   * - S7
     - The change needs more gates of one type than the nearest groups hold,
       spreads over groups hundreds of microns apart and misses setup.
     - serious
     - The change is kept in the fewest groups round its logic and its wires
       shortened by moves and swaps. Nets of release 1.2 with under 1.5 ns
       of slack are not reused, and each new net over 100 um is driven by
       the spare ``buf_4`` beside its gate. The timing stage stops on any
       miss.
     - The first mapping missed setup by 0.041 ns (A) and 0.794 ns (B), and
       two later ones missed on B (``runs/09_metal1.rst``). Sign-off's setup
       on both 1.3 layouts after the fix.
   * - S8
     - A net that the change taps is already at the fanout limit of 8.
     - minor
     - A spare buffer takes the new load and the nearest old one.
     - sign-off's fanout check; one net split on revision A
   * - S9
     - The used spare flop is clocked from an unbalanced branch or left off
       the scan chains.
     - serious
     - It takes a leaf of the existing tree with room and joins the nearest
       clk_core chain in metal.
     - ``make clock-report`` with the flop named; scan shift through every
       chain of the 1.3 layouts; ``make spare-check`` (used flop on its
       chain, clocked from the tree)
   * - S10
     - The change, written by hand on the old netlist, differs from the
       1.3 RTL.
     - serious
     - The spliced netlist and the routed one are both checked against the
       1.3 RTL.
     - equivalence check of the spliced netlist before layout; sign-off's
       ``equiv`` and ``rtl`` and ``make metal1-equiv`` on both 1.3 layouts
   * - S11
     - An FC word offered while the FFT pauses inside a preamble: the
       interface document let it be accepted with the old length, while the
       block holds ``fc_ready`` low until the symbol ends.
     - minor
     - The document now states the block's behaviour and that the FFT must
       finish a preamble symbol before it waits for ``fc_ready``.
     - ``collide`` (six words offered in a pause, none accepted)
   * - S12
     - A file of the build that only one target writes, such as release
       1.2's copy of the chain order, is present in a working build from an
       earlier run but missing from a clean one, so a check of the release
       cannot run there.
     - minor
     - The views of release 1.2 wait for the copy (commit a3aa45d).
     - the clean-build run of ``runs/10_release_1_3.rst``, which stopped on
       the missing copy before the fix and passed after it

Two-lane part
-------------

The two-lane part of release 2.0 (:doc:`spec`, Two-lane part) was reviewed
against the requirements and its plan in the same way, before its patch and
floorplan were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With ``LAST_PAIR`` = 0 and a long frame of one-pair payload symbols
       at one pair per cycle, every pair reads estimate bank 0 and its
       tone-map word in every cycle, and the datapath goes first, so a host
       read of 0x2000 or of the frame's map waits for the frame's end.
     - serious
     - After 8 cycles of waiting the register file raises a pause for one
       cycle, in which the input stage issues no pair and loads
       ``fft_ready`` low. In the cycle after, ``fft_ready`` is low, the RAM
       is idle and the access is granted (:doc:`interface`, Waiting for a
       RAM). Run ``collide``'s failure under the one-lane
       bench was a mark placed for the one-lane rate, not this case.
     - ``host`` with case ``host_wait`` (640 one-pair symbols with reads of
       bank 0 and of the map; every acknowledge within 6 ``clk_host`` and
       14 ``clk_core`` cycles); ``collide`` with ``held_traffic_2_0``; the
       workload still at 1,024 cycles
   * - T2
     - The locked ``cells`` of 84,000 allows 126,000 at synthesis.
     - minor
     - Not changed, as for R9: the ceiling is twice the estimate and holds
       against synthesis settings. The part is held by its own first count
       per unit.
     - ``runs/11_two_lane_first.rst`` (41,576 cells); sign-off's ``size``
       and ``record`` checks
   * - T3
     - The part must ship in revisions A and B like the one-lane part,
       with B from A's frozen netlist and A's north, south and west pins
       and every macro west of B's east edge less 40 um.
     - serious
     - Revision A at 49% and B at 55%, B from A's netlist, the floorplan
       script stopping on a macro or pin east of B's limit.
     - sign-off of both revisions with ``[frozen]`` ports and pin order;
       ``make pins``; the floorplan check of both
   * - T4
     - The two lanes are about 20,800 cells, and under the 785 um-wide
       estimate banks with the input stage and estimator the channel would
       run at 78% to 100%.
     - serious
     - The lanes are not tied to the banks: only the input stage and the
       estimator sit under them, the lanes lie east of them under the
       robust buffers, and the packer at the east end. The inner window
       between the banks and the robust buffers is 140 um on the part.
     - channel density after placement 15% to 57% (A) and 27% to 57% (B);
       global-route overflow of the first pass and the window change
       (``runs/11_two_lane_first.rst``)
   * - T5
     - Lesser points: the count on the part's own source, FC pins between
       ``u_tmap_ram0`` and the keep-out, the throughput figure over the
       worst copy alignment, distinct hand-off cells, cycle figures for two
       lanes, and payload pairs offered while ``fc_ready`` holds their
       frame-control word back.
     - minor
     - Taken: the part's own count; the pin windows of ``rxdm``; case
       ``robust_worst`` in the workload; the cell ``rxdm_2lane``; the
       interface document's figures per part; the specification's text on
       pairs offered while ``fc_ready`` is low. The chip's share of the IR
       limit stays an integration item.
     - ``runs/11_two_lane_first.rst``; ``workload``; the view check
       (cell name); sign-off of both revisions

Power of the two-lane part
--------------------------

The power plan of release 2.1 (:doc:`spec`, Power of the two-lane part) was
reviewed in the same way before its bench, scripts and RTL were written,
with release 2.0's RTL, bench, flow and configurations at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ``workload`` run is about half map loading over the register
       port with the FFT idle, so its average of 29.57 mW is neither
       full-rate nor idle power, and a 10% aim on it could be met by
       savings between frames alone.
     - serious
     - The bench marks a full-rate, a map-loading and an idle window with
       ``FIGURE`` lines, each window has a power-only configuration per
       revision and release, and the aims are taken on the full-rate and
       idle windows. IR drop is also taken at full-rate power.
     - ``runs/13_power_2_0.rst``: 2.0 A over the whole run (29.571 mW
       again) and over each window
   * - P2
     - Only registers, clock gates and macros keep their unit's name in the
       flat netlist, so a sum by instance name leaves out the lanes'
       multipliers and every repair and clock buffer.
     - serious
     - ``scripts/power_units.py`` gives every other cell to the units of
       the endpoints in its fan-out cone and every clock buffer to the
       units of its sinks, lists what is left, and fails unless the units
       add up to the run's total.
     - ``make power-units`` on every window run: sums within 0.1%, 0.18%
       unattributed at full rate on A; ``make power-units-bad``
   * - P3
     - The bench already has the twelve runs that sign-off takes, it may not
       write files, and a changed ``workload`` case would change the
       baseline.
     - serious
     - No run is added and ``workload`` is unchanged. The idle stretch is a
       new case in the ``host`` run, and scan-shift power comes from the
       project's own scan shift simulation of the final netlist.
     - sign-off's design and bench checks with twelve runs on 2.0 with the
       power bench and on 2.1; every window configuration gives a figure
       for both releases
   * - P4
     - Isolation that stops a lane's tag and flag registers for an unused
       carrier loses ``sb_last`` when the frame's top carriers are unused,
       and a robust frame then never drains.
     - serious
     - Only the multiplier operands are held. Tags, flags, counts and soft
       bits load with valid, since the packer ORs lane 0's soft bits and
       relies on an unused carrier's bits being zero.
     - ``edges`` with case ``unused_carriers`` (robust frames of 2, 4 and
       5 copies with the top carrier or the last pair unused, 4096-QAM
       pairs with the first carrier unused), ``robust_worst``, on the RTL
       and on both netlists of 2.1 (sign-off's bench and gate simulation)
   * - P5
     - Sign-off's activity is zero-delay and counts no glitches, so the
       lanes' multipliers are understated and operand isolation is
       undervalued.
     - serious
     - The aims stay on sign-off's zero-delay figures, like for like with
       2.0. One timed simulation of a short full-rate window with the
       typical corner's delays bounds the glitch share, as an estimate.
     - ``make glitch-power``: 24.9% of the window's power on 2.0 A, 33%
       in the lanes (``runs/13_power_2_0.rst``)

Faster grade of the two-lane part
---------------------------------

The plan of release 3.0 (:doc:`spec`, Faster grade of the two-lane part)
was reviewed before its configurations, scripts and bench were written, with
release 2.1's constraints, clock script, floorplan settings, run records,
patched RTL and the SRAM and cell Liberty files at hand. No stage was added
to the RTL in the end, so G2 and G5 hold for a change that was not needed,
and their tests guard any later one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 7.5 ns revision A's worst path, the read of ``u_robust_ram1``
       (+0.901 ns at 8.51 ns), falls to about -0.11 ns with 2.1's tree. That
       slack already holds the clock script's 0.15 ns lead, so a new lead of
       0.3 ns gives only about +0.04 ns, and tapping the macro near the root
       lands it about 1.8 ns early.
     - serious
     - Each macro's lead is 2.1's measured lead plus its read deficit at
       7.5 ns, the 0.1 ns aim and 0.12 ns of drift, from the baseline run.
       The clock script's pull is retargeted to it, and a pin that
       overshoots gets a buffer on its own branch. The macros' input paths
       take the increment and are timed.
     - ``make PART=2lane_fast fast-baseline`` (``runs/16_fast_baseline.rst``:
       A -0.109 ns on four read endpoints, B +0.030 ns); the clock report's
       planned and measured leads at both corners and its bad plan;
       sign-off setup at 7.5 ns on both revisions (``runs/17_release_3_0.rst``)
   * - G2
     - A third stage between issue and the packer's input register uses up
       the 16-entry output buffer's credits at full rate, and a register
       after the input register holds a beat that the credit count does not
       see, so with ``sb_ready`` low one pair too many is issued.
     - serious
     - At most two such stages at ``DEPTH`` 16, and any register after the
       input register enters the credit count. The grade needed none.
     - ``symbol_cycles`` goal of 1,024 at 7.5 ns; case ``qam4096_stall`` in
       the ``stall`` run (1,100-cycle stalls that fill all 16 entries), which
       fails on a copy that issues one pair beyond the credits
       (``tb/README.rst``)
   * - G3
     - ``fft_valid``, ``fc_valid`` and ``sb_ready`` drive clock-gate
       enables and cannot be registered without halving the output rate or
       taking data a cycle late. The gate's lead comes out of the port
       budget, leaving about 1.7 to 2.2 ns of ``sb_ready``'s 2.94 ns.
     - serious
     - The three stay combinational from their ports, each gate at its pin
       window with the shallowest tree the fanout limit allows, and each
       port-to-enable path is timed by sign-off with the gate's clock
       counted.
     - sign-off's timing of the three paths at the slow corner (A: +0.641,
       +1.661, +2.298 ns; B: +0.713, +1.811, +2.214 ns) and the gates'
       places (``runs/17_release_3_0.rst``); idle power of the grade
   * - G4
     - The floorplan check fails above 50.00% (A) and 56.00% (B) without
       spares, which leaves about 21,300 um2 on B for every change, repair
       and clock branch, less than the plan assumed.
     - serious
     - The check's bound is the aim, B's utilization is read at each
       change's first placement, and moving registers is preferred to adding
       stages.
     - the floorplan check on both revisions: 49.02% (A) and 55.01% (B)
       without spares
   * - G5
     - The combiner reads a sum word as it closes and writes it two cycles
       later, so its forward takes the update two closes back. A register
       added to the loop widens the window to three updates, and copy 1's
       read of word 0 in a six-pair robust symbol of two copies returns the
       old sum.
     - serious
     - The forward covers every update whose write has not reached the
       macro by the read's clock edge, one compare and data register for
       each added stage. The grade added none.
     - case ``robust_reuse`` in ``robust_align`` (K = 8 and 12, 2, 4 and 5
       copies) on the RTL and both netlists; it fails on a copy with one more
       write stage and the old forward (``tb/README.rst``)
