Release 3.0 baseline: release 2.1 timed at 7.5 ns
=================================================

Before any change for the 133.3 MHz grade, release 2.1's routed layouts (the
clean build of 15d9c2a, final DEFs as release 2.1 records them) were timed
with the grade's locked limits, ``clk_core`` at 7.5 ns. ``make PART=2lane_fast
fast-baseline`` (committed with this record, run in the working build on
2026-12-21 from 20:38 to 20:50) runs sign-off's slack check on copies of the grade's configurations
that name 2.1's files, then ``scripts/timing_classes.tcl`` on sign-off's slow
extraction for each endpoint's class and each SRAM's lead, and
``scripts/gate_enables.tcl`` for the clock gates' enable paths.
``scripts/timing_classes.py`` counts the endpoints by class with sign-off's
own slack of each endpoint.

Sign-off's verdict: revision A misses on 4 of 14,880 endpoints, by 0.109 ns
at worst (``u_robust_ram1`` read to ``read_data[0]``, 0.224 ns in all), and
revision B passes with +0.030 ns. Hold stays at +0.084 ns (A).

Slack by class
--------------

Worst setup slack at the slow corner in functional mode (ns), sign-off's
timing, and the endpoints that miss.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - A missing
     - A worst
     - B worst
     - worst path on A
   * - SRAM read
     - 320
     - 4
     - -0.109
     - +0.030
     - ``u_robust_ram1.u_macro/A_DOUT[0]`` to ``u_robust_ram1.read_data[0]``
   * - SRAM input
     - 756
     - 0
     - +1.110
     - +1.385
     - ``u_host_bridge.core_address[13]`` to ``u_tmap_ram3.u_macro/A_ADDR[4]``
   * - gate enable
     - 84
     - 0
     - +1.512
     - +0.929
     - ``u_pack.accumulated[1]`` to ``g_bank[1].g_entry[3].u_entry_gate``
   * - port-driven gate enable
     - 3
     - 0
     - +0.643
     - +0.510
     - ``sb_ready`` to ``u_pack.u_output_gate``
   * - lane
     - 2,272
     - 0
     - +0.246
     - +0.138
     - ``u_input...carrier_h[0]`` to ``g_two_lanes.u_lane1.power[30]``
   * - combiner
     - 1,057
     - 0
     - +0.714
     - +0.601
     - ``u_combine.merge_tail_select[0][0]`` to ``u_combine.tail_sum[1][17]``
   * - packer
     - 6,063
     - 0
     - +0.774
     - +0.597
     - ``u_combine.length[1]`` to ``u_pack.drain_ok``
   * - input stage
     - 1,862
     - 0
     - +1.636
     - +1.547
     - ``u_input.read_pointer[0]`` to ``u_input.fft_ready``
   * - ports
     - 355
     - 0
     - +0.541
     - +0.507
     - ``sb_ready`` to ``u_pack.occupancy[5]``
   * - crossings
     - 84
     - 0
     - +5.864
     - +6.113
     - ``u_host_bridge.held_wdata[18]`` to ``core_wdata[18]``
   * - other units
     - 3,260
     - 0
     - +0.358
     - +0.288
     - ``host_target_2[0]`` to ``u_host_bridge.read_data[10]``

On B the worst lane path is ``u_lane0.metric2_i[17]`` to ``metric4_i[16]``
and the worst "other" path is ``u_regs.slot_bank[1].entry[6]`` to
``u_tmap.read_address[8]``.

.. list-table:: Slack histogram, every endpoint (sign-off's slack, ns)
   :header-rows: 1

   * - slack
     - A
     - B
   * - -0.2 to -0.1
     - 2
     - 0
   * - -0.1 to 0
     - 2
     - 0
   * - 0 to +0.1
     - 29
     - 46
   * - +0.1 to +0.2
     - 32
     - 49
   * - +0.2 to +0.3
     - 103
     - 205
   * - +0.3 to +0.5
     - 213
     - 85
   * - +0.5 to +1.0
     - 179
     - 230
   * - +1.0 and above
     - 15,556
     - 15,501

Only the SRAM reads miss, and only on A. Every logic class keeps at least
+0.138 ns on B and +0.246 ns on A with 2.1's netlist, which was synthesized
and repaired for 8.51 ns. So the grade needs more SRAM lead and no RTL stage.

SRAM leads
----------

Each macro's lead is the latest rising arrival at its earliest read register
less that at its clock pin, at the slow corner. The planned lead of the grade
is that lead, plus the read path's deficit at 7.5 ns, plus the 0.1 ns aim and
0.12 ns of drift, rounded up to 10 ps; ``flow/rxdm_2lane_fast.tcl`` holds it.
A macro with a positive read slack gets the 0.22 ns in full, which costs only
its input paths, the class with the most room.

.. list-table:: Leads at the slow corner (ns)
   :header-rows: 1

   * - macro
     - A lead, 2.1
     - A read slack at 7.5 ns
     - A planned
     - B lead, 2.1
     - B read slack at 7.5 ns
     - B planned
   * - ``u_chest_ram0``
     - 0.333
     - +0.272
     - 0.56
     - 0.219
     - +0.035
     - 0.44
   * - ``u_chest_ram1``
     - 0.280
     - +0.333
     - 0.50
     - 0.231
     - +0.061
     - 0.46
   * - ``u_robust_ram0``
     - 0.315
     - +0.005
     - 0.54
     - 0.310
     - +0.073
     - 0.53
   * - ``u_robust_ram1``
     - 0.144
     - -0.109
     - 0.48
     - 0.335
     - +0.056
     - 0.56
   * - ``u_tmap_ram0``
     - 0.163
     - +0.237
     - 0.39
     - 0.157
     - +0.030
     - 0.38
   * - ``u_tmap_ram1``
     - 0.215
     - +0.283
     - 0.44
     - 0.134
     - +0.037
     - 0.36
   * - ``u_tmap_ram2``
     - 0.202
     - +0.138
     - 0.43
     - 0.372
     - +0.185
     - 0.60
   * - ``u_tmap_ram3``
     - 0.199
     - +0.253
     - 0.42
     - 0.385
     - +0.077
     - 0.61

Clock-gate enables
------------------

``scripts/gate_enables.tcl`` counts the logic cells (buffers and inverters
apart) on the worst path into each gate's ``GATE`` pin. Of the 87 gates, 14
take a register output and 9 or 10 one level of logic, while the buffer
entries of the packer take 11 to 14 levels, the settings banks 5 and the
input stage's entries 7. Every enable keeps at least +0.93 ns at 7.5 ns
(``u_pack.g_bank[1].g_entry[7]`` on B), because each gate's clock arrives
about 0.2 ns before its flops and the enables start from registers early in
the cycle. No enable path needs retiming for the grade, so the enables stay
as release 2.1 has them (README, Open items).

.. list-table:: Enable depth on revision A
   :header-rows: 1

   * - logic levels
     - gates
     - worst slack (ns)
   * - 0
     - 14
     - +4.785
   * - 1 (``fft_valid``, ``fc_valid`` and 7 inside)
     - 9
     - +1.777
   * - 2 to 4
     - 11
     - +0.677 (``sb_ready`` to ``u_output_gate``, 3 levels)
   * - 5 to 7
     - 36
     - +2.399
   * - 11 to 14
     - 17
     - +1.512

Liberty of the flow and of sign-off
-----------------------------------

The first class report, taken with the flow's own Liberty files, put B's
worst lane path at +0.826 ns at 8.51 ns, where sign-off gives +1.148 ns on
the same parasitics. Sign-off reads the flow platform's standard-cell
Liberty. The kit's newer files give many input pins a capacitance range
whose upper end the timer takes for late paths, about 5% more load on
every net. The grade's flow therefore reads the platform's files
(``flow/rxdm_2lane_fast.tcl``), and its repair aims at what sign-off
measures. The 117.5 MHz releases keep theirs, so that their layouts
rebuild unchanged.
