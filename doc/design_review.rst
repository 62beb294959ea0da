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
