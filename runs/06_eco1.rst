Functional ECO 1 on both release layouts
========================================

ECO 1 (``LAST_PAIR`` written at any time, :doc:`../doc/eco`) was made on the
routed databases of release 1.0 by ``make REV=A ECO=eco1`` and ``make REV=B
ECO=eco1``, and each result was signed off with its own configuration
(``signoff/rxdm_eco1.toml``, ``signoff/rxdm_revb_eco1.toml``). The figures
below are from the runs of the layouts of commit d0aa37a, with the views of
commit d9976e2, before the clean-build release run repeated them
(``07_release_1_1.rst``).

First patch: a false match
--------------------------

The first patch script reused every net of the release layout whose values
under 4,096 random vectors matched a net of the new cone. On revision A it
found the 48 changed inputs, copied 61 cells and swept 8, and the layout
routed clean. Sign-off's equivalence check then failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 119 s
         fail registers: 21 of 6013 registers' next states differ from the
         synthesised netlist: u_regs.held_last_pair[0], u_regs.held_last_pair[1],
         ... and 16 more

The 21 were the ten ``held_last_pair`` flops, ``held_valid`` and the ten
``LAST_PAIR`` flops. A SAT run on the cone of ``held_valid`` found a
counterexample in which five reused nets, all parts of the 16-bit register
address decode, differed from the new ones. Each compares most of the address
bits with 0, so the two functions differ only where several bits are set,
which the vectors never made. Our own equivalence run on the same netlist ended
without an answer after 600 s, where the release netlist passes in about 150
s. The script now proves each candidate pair with Yosys's ``sat`` before it
reuses a net. On revision A it refuses 5 of 656 pairs (and 5 of 673 on
revision B), builds 65 cells in place of 61, and sign-off's ``equiv`` passes.

Repair on sign-off's parasitics
-------------------------------

The repair stage first timed the patched layout on the flow's own
extraction, scaled to sign-off's corners. That extraction holds a few percent
more wire capacitance than sign-off's (:doc:`../doc/integration`,
Parasitics), so the repair now reads the files of a sign-off extraction of
the patched layout (``signoff run ... -D layout=patch --only parasitics``).

.. list-table:: Repair stage of revision A, worst slack (ns) and limit violations
   :header-rows: 1

   * - scene
     - before repair, sign-off's parasitics
     - after repair, the flow's extraction
   * - func slow, setup
     - 0.790
     - 0.853
   * - func fast, hold
     - 0.075
     - 0.082
   * - shift slow, setup
     - 3.343
     - 3.200
   * - shift fast, hold
     - 0.075
     - 0.082
   * - slew, capacitance and fanout violations
     - 5
     - 0

The five violations were fanouts above the limit of 8, on nets to which the
patch had added loads (the release layout had none). Repair buffered 7 nets
with 9 buffers, padded 23 endpoints that met hold too narrowly with 14 hold
buffers, and resized 5 cells. The slacks of this table are the flow's own,
which take recovery and gating checks into the worst slack. Sign-off's
figures follow.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxdm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   figures: cells_added=88 cells_removed=8 cells_resized=5 cells_moved=0 nets_rerouted=242

.. code-block:: text

   SIGNOFF PASS rxdm_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 11 changes
   figures: cells_added=112 cells_removed=11 cells_resized=22 cells_moved=0 nets_rerouted=323

.. list-table:: Worst slack by mode and corner (ns), release 1.0 and after ECO 1
   :header-rows: 1

   * - mode, corner
     - A, 1.0
     - A, ECO 1
     - B, 1.0
     - B, ECO 1
   * - func, slow, setup
     - +0.957
     - +0.958
     - +0.775
     - +0.706
   * - func, slow, hold
     - +0.310
     - +0.314
     - +0.268
     - +0.296
   * - func, typical, setup
     - +2.487
     - +2.487
     - +2.470
     - +2.470
   * - func, typical, hold
     - +0.178
     - +0.191
     - +0.150
     - +0.191
   * - func, fast, setup
     - +3.017
     - +3.017
     - +3.001
     - +3.001
   * - func, fast, hold
     - +0.091
     - +0.099
     - +0.074
     - +0.101
   * - shift, slow, setup
     - +3.361
     - +3.265
     - +1.989
     - +1.215
   * - shift, slow, hold
     - +0.310
     - +0.314
     - +0.268
     - +0.296
   * - shift, typical, setup
     - +5.353
     - +5.295
     - +4.494
     - +4.019
   * - shift, typical, hold
     - +0.178
     - +0.191
     - +0.150
     - +0.191
   * - shift, fast, setup
     - +6.511
     - +6.468
     - +5.916
     - +5.609
   * - shift, fast, hold
     - +0.091
     - +0.099
     - +0.074
     - +0.101

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, ECO 1
     - B, 1.0
     - B, ECO 1
   * - cell area without filler (um2)
     - 707,801
     - 709,118
     - 713,366
     - 714,888
   * - signal wire length (um)
     - 2,311,387
     - 2,326,185
     - 2,267,670
     - 2,284,485
   * - power in the workload (mW)
     - 29.57
     - 29.66
     - 29.68
     - 29.77
   * - static IR drop (%)
     - 0.086
     - 0.086
     - 0.090
     - 0.090
   * - timed endpoints
     - 28,032
     - 28,104
     - 28,032
     - 28,104
   * - clock slew, typical (ps)
     - 60
     - 142
     - 68
     - 125
   * - port register skew (ns)
     - 0.075
     - 0.075
     - 0.081
     - 0.079

Layout
------

.. image:: layout_a_eco1.png
   :alt: Revision A after ECO 1, changed cells marked

``layout_a_eco1.png`` draws revision A after the ECO (Metal1 only, drawn by
``scripts/eco_png.py`` from ``build/rxdm_eco1/final.def``) with the 93 cells
that the patch and the repair added or resized marked in red. The new flops
and most of the patch's gates sit together between the register file's and
the input stage's logic. Hold and fanout buffers are spread over the nets
that the patch loaded.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - floorplan and keep-out
     - 0 misses, utilization 49.69%
     - 0 misses, utilization 55.98%
   * - scan shift, all nine chains
     - pass, 6,013 scan flops, chain 2 of 750
     - pass, the same
   * - four-state reset check, patched RTL and netlist
     - pass
     - same netlist
   * - robust-buffer read check, patched bench
     - pass, 8,594 reads in ``workload``
     - same RTL
   * - ``LAST_PAIR`` rule check, patched bench
     - pass in every run; in ``collide`` 19 writes while held, 6 in the
       apply cycle, 2 resets while held, 1 write first after a reset
     - same RTL
   * - the rule check on a copy without the drain condition
     - fails at 505,979 ns: ``LAST_PAIR is 31, the rule gives 95``
     - same RTL
   * - clock report, slow and fast
     - pass
     - pass
   * - equivalence of the routed ECO netlist with the patched RTL
     - equivalent
     - equivalent
   * - view check
     - 7 of 7
     - 7 of 7
   * - pin comparison against A
     -
     - north 20, south 107, west 62 identical, east 152 in order,
       moved -223.68 um

Revision B's worst setup path after the ECO is a new one, from
``u_host_bridge.core_address[3]`` to ``u_host_bridge.read_data[10]``, the
address decode and the new ``STATUS`` bit 10, at +0.706 ns against +0.775 ns
for release 1.0's worst. The repair had no setup violation to work on.

Scan-shift slack of revision B
------------------------------

Revision B's worst setup slack in shift mode at the slow corner fell from
+1.989 ns to +1.215 ns with the ECO. The path is not a scan hop. Before and
after the ECO it is the same reset path, from ``rst_core_n`` through the
test-mode reset bypass (``_26311_``) and the core reset tree to ``RESET_B`` of
``u_host_bridge.u_request_sync.out``. It is a recovery check on ``clk_core``
under the 8.5 ns ``set_max_delay`` that the shift constraints put on the
resets, because in test mode they bypass their synchronizers.

The patch hung the resets of the ten new ``held_last_pair`` flops on the last
net of that branch (``net10795``, which grew from 6 to 16 loads) and the reset
of ``held_valid`` on ``net12543`` (8 to 9 loads). The repair then met the
fanout limit of 8 by moving the host bridge's six flops, the request
synchronizer among them, behind a new buffer (``fanout13439``), and it split
``net12543`` with ``fanout13437`` and downsized ``rebuffer12552``. It also
added ``load_slew13434`` and ``load_slew13440`` on ``net13187`` further up the
same tree, a net that the patch did not load. The repair's log
(``build/rxdm_revb_eco1/logs/eco.log``) reports two reset nets that it
treats as open to crosstalk, which is the likely reason. The data arrives
0.803 ns later, and the sharper slew at the pin lowers the recovery time by
0.029 ns, so the slack falls by 0.774 ns.

.. list-table:: Worst shift setup path of revision B, slow corner (ns)
   :header-rows: 1

   * - figure
     - release 1.0
     - after the patch, before repair
     - ECO 1
   * - data arrival at ``RESET_B``
     - 6.199
     - 6.469
     - 7.002
   * - library recovery time
     - 0.312
     - 0.419
     - 0.283
   * - data required time
     - 8.188
     - 8.081
     - 8.217
   * - slack
     - +1.989
     - +1.612
     - +1.215
   * - driver of the flop's reset net, loads
     - ``rebuffer10795``, 6
     - ``rebuffer10795``, 16
     - ``fanout13439``, 6

.. list-table:: Added delay along the path after ECO 1 (ns)
   :header-rows: 1

   * - change, from ``build/rxdm_revb_eco1/repair_changes.txt``
     - added delay
   * - ``fanout13439`` added ahead of the host bridge's six flops
     - 0.395
   * - ``load_slew13434`` and ``load_slew13440`` added on ``net13187``,
       with the changed delays of the buffers on either side
     - 0.235
   * - ``fanout13437`` added on ``net12543``, ``rebuffer12552`` from
       ``sg13g2_buf_2`` to ``sg13g2_buf_1``
     - 0.162
   * - the other 31 cells of the path, unchanged
     - 0.010

The end of the path in sign-off's report of release 1.0
(``build/signoff/rxdm_revb/timing/shift/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: u_host_bridge.u_request_sync.out$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
        6   93.0447    0.3037    0.3755    6.1695 ^ rebuffer10795/X (sg13g2_buf_2)
                       0.3078    0.0297    6.1992 ^ u_host_bridge.u_request_sync.out$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                 8.5000    8.5000   max_delay
                                -0.3117    8.1883   library recovery time
                                           1.9891   slack (MET)

and after ECO 1 (``build/signoff/rxdm_revb_eco1/timing/shift/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

        8   93.4573    0.3049    0.3773    6.5778 ^ rebuffer10795/X (sg13g2_buf_2)
        6   70.8453    0.2338    0.4106    6.9884 ^ fanout13439/X (sg13g2_buf_2)
                       0.2350    0.0139    7.0023 ^ u_host_bridge.u_request_sync.out$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                 8.5000    8.5000   max_delay
                                -0.2827    8.2173   library recovery time
                                           1.2150   slack (MET)

The figures come from sign-off's runs of this record on ``rxdm_revb`` and
``rxdm_revb_eco1`` (``build/signoff/rxdm_revb`` and
``build/signoff/rxdm_revb_eco1``), whose shift slacks the release run of
commit 159832a reproduced. The middle column is from the timing reports of
sign-off's extraction of the patched layout that the repair reads
(``build/rxdm_revb_eco1/patch_parasitics``).

The twelve flops that the ECO placed into chain 2 do not matter here. Every
scan hop of revision B keeps at least +35.489 ns before and after the ECO
(``u_tmap_ram1.read_pending`` to ``u_tmap_ram1.read_data[17]``), and the 15
hops into and out of the new flops have +37.679 to +38.915 ns. Revision A's
worst shift path is also a recovery check from ``rst_core_n``, to
``u_frame.noise[8]`` at +3.361 ns in release 1.0 and to
``u_tmap.read_address[7]`` at +3.265 ns after the ECO.

We made no change, because the path meets its limit by 1.215 ns. A later ECO
on this database that adds reset loads near the host bridge should keep the
host bridge's six flops on a driver of their own, to avoid a further stage on
this path.

Not checked
-----------

Gate-level simulation of the patched bench runs on both netlists is sign-off's
``gatesim``; no other gate-level run was made. The extra DRC rules are reported
with the release run (``07_release_1_1.rst``).

The reason for the two buffers on ``net13187`` in revision B's shift path
rests on the repair's log alone. No repair was run without them.
