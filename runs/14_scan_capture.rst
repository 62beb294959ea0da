Scan capture through the clock gates of releases 2.0 and 2.1
============================================================

Release 2.1 of the two-lane part has 87 clock gates where release 2.0 had
62. The scan shift check holds ``scan_en`` high, which opens every gate, so
it shows nothing of what a gate does in capture. ``make scan-capture``
(``scripts/scan_capture.py`` at commit b5dbbd4, recipe at 5701e5e) checks
the capture cycle of a final netlist, and we ran it on the final netlists of
both revisions of both releases in the working build.

How the check works
-------------------

Each pattern shifts a state into all nine chains at 25 MHz with
``scan_en`` high, then drops ``scan_en`` with ``test_mode`` high and both
resets released, drives the functional inputs and gives one ``clk_core``
edge followed 20 ns later by one ``clk_host`` edge. The captured state
leaves through the chains while the next pattern goes in.

The expected state comes from the synthesized netlist, whose registers
have the same names as the scan flops of the final netlist. The bench loads
it with the same state through a multiplexer on each register's data pin
in its own copy, applies the same inputs and pulses the same two edges.
Every one of the 7,020 chain flops is compared after every pattern.

The SRAMs run their kit models, but their outputs are forced to one random
word per pattern, the same in both netlists, because their read data is
not reached by scan. The read data registers are thereby checked like any
other. What the macros would really drive, and the paths into the macros,
are not.

Random states leave the gates behind address decodes (slot and noise
banks, ``LAST_PAIR``, queue and packer entries) closed in nearly every
pattern. A SAT search on the synthesized netlist therefore finds, for
each gate, a state and inputs that open it and others that close it, each
with at least one of the gate's flops holding a value other than its data,
so that a wrong gate decision must change a capture. Compatible solutions
are merged into shared patterns, and 100 random patterns follow. The
counts below are read from the reference's enable and data pins just
before the gate's own clock edge, so they do not rest on the search. A gate
fails when no pattern of one enable value would show a wrong decision. The
check also fails on a gate whose enable pin in the final netlist differs
from the reference or whose test enable is not low at the edge.

Results
-------

.. list-table:: ``make PART=2lane scan-capture`` and ``PART=2lane_power``, working build
   :header-rows: 1

   * - layout
     - gates
     - patterns (aimed, random)
     - flop captures compared
     - changed by the capture
     - wrong
     - run time
   * - 2.0, revision A
     - 62
     - 134 (34, 100)
     - 940,680
     - 195,371
     - 0
     - 90 s
   * - 2.0, revision B
     - 62
     - 134 (34, 100)
     - 940,680
     - 193,462
     - 0
     - 76 s
   * - 2.1, revision A
     - 87
     - 143 (43, 100)
     - 1,003,860
     - 168,610
     - 0
     - 111 s
   * - 2.1, revision B
     - 87
     - 144 (44, 100)
     - 1,010,880
     - 170,145
     - 0
     - 80 s

Each run ended with ``scan capture: PASS``. Every gate saw its enable high
and low, each time in at least one pattern that would show a wrong
decision. Between 30 and 35 gates per layout had only one such pattern for
one of the values. These are the slot and noise banks, ``LAST_PAIR`` and
most input queue entries, which open only in their aimed pattern, and the
lane and combiner gates, which close only there.
The revisions differ in their chain order, so the same draws land on other
flops and the counts differ slightly.

The 26 gates new in release 2.1 (the input stage gates replace
``u_input.u_pipe_gate``), on revision A. The second figure of each enable
column counts the patterns that would show a wrong decision.

.. list-table:: New gates of release 2.1, revision A, 143 patterns
   :header-rows: 1

   * - gate
     - enable high
     - enable low
     - flops
   * - ``g_two_lanes.u_lane0.u_operand_gate``, ``u_lane1``
     - 37 of 37, 34 of 34
     - 106 of 106, 109 of 109
     - 98 each
   * - ``u_chest_ram0.u_read_gate``, ``u_chest_ram1``
     - 82 of 82, 78 of 78
     - 61 of 61, 65 of 65
     - 64 each
   * - ``u_robust_ram0.u_read_gate``, ``u_robust_ram1``
     - 80 of 80, 70 of 70
     - 63 of 63, 73 of 73
     - 32 each
   * - ``u_tmap_ram0.u_read_gate`` to ``u_tmap_ram3``
     - 69 to 74, all
     - 69 to 74, all
     - 32 each
   * - ``u_frame.u_lookup_gate``, ``u_word_gate``
     - 66 of 69, 29 of 29
     - 73 of 74, 114 of 114
     - 6, 18
   * - ``u_host_bridge.u_capture_gate``, ``u_done_gate`` (``clk_core``)
     - 13 of 13, 50 of 52
     - 130 of 130, 91 of 91
     - 49, 32
   * - ``u_host_bridge.u_request_gate``, ``u_delivery_gate`` (``clk_host``)
     - 4 of 4, 16 of 16
     - 139 of 139, 127 of 127
     - 49, 32
   * - ``u_input.u_in_gate``, ``u_stage_a_gate`` to ``u_stage_d_gate``
     - 35 to 85, all
     - 58 to 108, all
     - 11 to 69
   * - ``u_input.g_load_d.g_carrier[0].u_operand_gate``, ``[1]``
     - 30 of 30, 29 of 29
     - 113 of 113, 114 of 114
     - 56 each
   * - ``u_pack.u_accumulator_gate``, ``u_value_gate``
     - 87 of 87, 79 of 79
     - 56 of 56, 64 of 64
     - 193, 144
   * - ``u_tmap.u_state_gate``
     - 139 of 139
     - 3 of 4
     - 40

Bad input
---------

``make scan-capture-bad`` runs the check on a copy of the final netlist in
which ``tests/cases/bad_capture_test_enable.sed`` puts the test enable of
``u_chest.u_clock_gate`` on ``test_mode``, so the gate stays open in
capture. It failed on that gate alone in both releases (revision A)::

    FAIL clock gate u_chest.u_clock_gate.u_cell: test enable not low at capture in 134 of 134 patterns
    FAIL clock gate u_chest.u_clock_gate.u_cell: 870 captures wrong in 13 patterns on 142 flops (...)

    FAIL clock gate u_chest.u_clock_gate.u_cell: test enable not low at capture in 143 of 143 patterns
    FAIL clock gate u_chest.u_clock_gate.u_cell: 1332 captures wrong in 20 patterns on 142 flops (...)

The wrong captures fall exactly in the 13 and 20 patterns in which the
gate's enable was low. ``make scan-shift`` passes on the same copy of
release 2.1.

What was not checked
--------------------

* Output ports are not compared, only the chain flops.
* The macros' inputs and their real read data, as above.
* Timing. The simulation runs without delays, so the check covers the
  logic of the capture cycle and not its timing.
* Both clocks capturing at the same instant, which the chip's patterns must
  avoid (:doc:`../doc/integration`, Test).
* The one-lane releases. Their routed netlists from release 1.1 on carry
  ECOs that the synthesized netlist lacks, so it is no reference for them.
* Fault coverage. The patterns are not graded against stuck-at faults.
* CI. The check needs a final netlist and runs with ``make signoff``.
