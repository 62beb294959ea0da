Integration notes
=================

``rxdm`` is delivered as a hard block in two outlines, built from one
netlist. Revision A is 2,112.00 x 1,625.40 um. Revision B gives the decoder an
east strip and is 1,888.32 x 1,625.40 um. Both share every macro, the
keep-out and every north, south and west pin. Their east pins keep their order
and layer and move with the east edge, by 223.68 um. Either revision drops
into the chip's netlist unchanged, since both are the cell ``rxdm`` with the
same ports.

Views
-----

The views of release 1.1, the current hand-off, come from ``make REV=A
ECO=eco1 views`` and ``make REV=B ECO=eco1 views``, which write them into
``build/rxdm_eco1/views`` and ``build/rxdm_revb_eco1/views`` and then run the
view check described below. ``make REV=A views`` and ``make REV=B views``
write release 1.0's into ``build/rxdm/views`` and ``build/rxdm_revb/views``.
Releases 1.2 and 1.3 write theirs with ``ECO=spare`` into
``build/rxdm_spare/views`` and ``build/rxdm_revb_spare/views``, and with
``ECO=metal1`` into ``build/rxdm_metal1/views`` and
``build/rxdm_revb_metal1/views``. All releases have the same ports, pins,
outlines, supply and keep-out, so the figures of this page hold for each
unless a table names a release.

Release 1.2 is the base that tapes out. Its spare cells are part of the
block, inside its abstract, and need nothing from the chip. Release 1.3
changes only metal and via masks of release 1.2, and its views add
``rxdm_changed_masks.txt``, one mask name to a line (Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5 on both revisions), which
``make metal1-masks`` writes from a layer-by-layer comparison of the two
GDS files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout with the kit's cells and SRAMs merged in
   * - ``final.lef``
     - abstract: pins, supply straps as pins, and obstructions over the
       whole outline on Metal1 to TopMetal1 except the keep-out square
   * - ``final.v``
     - routed netlist, without filler cells
   * - ``rxdm_slow.spef``, ``rxdm_typ.spef``, ``rxdm_fast.spef``
     - parasitics of the routed design for the slow, typical and fast
       corners, the files that sign-off times (see below)
   * - ``final.def``
     - routed design
   * - ``rxdm_func.sdc``, ``rxdm_shift.sdc``
     - self-contained constraints for functional and scan shift mode
   * - ``rxdm_a_func_slow.lib`` and the rest (``rxdm_b_...`` for revision B)
     - timing models of the cell ``rxdm``, one per mode and corner

.. list-table:: Timing models
   :header-rows: 1

   * - library
     - corner
     - mode
   * - ``rxdm_a_func_slow``, ``rxdm_a_func_typ``, ``rxdm_a_func_fast``
     - 1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C
     - functional, ``scan_en`` and ``test_mode`` at 0
   * - ``rxdm_a_shift_slow``, ``rxdm_a_shift_fast``
     - 1.08 V 125 C, 1.32 V -40 C
     - scan shift at 25 MHz, ``scan_en`` and ``test_mode`` at 1

Revision B's libraries have the same names with ``rxdm_b``. Each model was
written in a session with only its own corner's libraries loaded, on the
routed design with its corner's SPEF and a propagated clock tree, from the
hand-off SDC of its mode without the driving cells. Outputs drive 20 fF and
inputs have an ideal edge, so the chip's own driver and slew apply. Setup and
hold arcs include the block's 5% on-chip variation. Clock-to-output arcs are
nominal, so the chip must apply its own derate to them, and clock uncertainty
is left to the chip. In the shift models ``scan_in`` has setup and hold arcs,
``scan_out`` has clock-to-output arcs, and ``scan_en`` and ``test_mode`` are
static controls with no arc.

The models leave out the 8.5 ns bounds on the crossings between ``clk_core``
and ``clk_host`` and on the reset inputs, which are exceptions inside the
block. The resets keep only the checks at their synchronizers, so the chip
should bound its reset paths itself. The SRAM models are the kit's, so every
figure that rests on them carries the kit's accuracy.

Parasitics
~~~~~~~~~~

The views hand off the parasitics that sign-off times, one file per corner.
``make views`` has the sign-off command extract the final layout
(``signoff run CONFIG --only parasitics``) and copies its three files. They
come from one extraction with the kit's rules and the technology LEF's via
resistances, and differ only in the ``*C_UNIT`` header line, because
sign-off scales the capacitance by corner and leaves the resistance as
extracted.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - ``*C_UNIT``
     - models written with it
   * - ``rxdm_slow.spef``
     - 1.08 V 125 C
     - 1.12 PF
     - ``func_slow``, ``shift_slow``
   * - ``rxdm_typ.spef``
     - 1.20 V 25 C
     - 1 PF
     - ``func_typ``
   * - ``rxdm_fast.spef``
     - 1.32 V -40 C
     - 0.88 PF
     - ``func_fast``, ``shift_fast``

A timing session of the chip should read each file with the libraries of its
own corner.

The flow's own extraction (``final.spef`` in the build folder, which the
clock report reads) is not handed off. It reads the same rules and via
resistances but is computed by another program. On the release 1.0 layouts
it held 2.7% (revision A) and 2.4% (revision B) more wire capacitance than
sign-off's extraction, 7.6% and 7.2% more on the median net, 1.1% and 1.5%
less on the nets above 50 fF, and 0.4% less resistance. With it, the view
check's timing of the routed DEF gave worst setup slacks 64 ps and 102 ps
lower than with sign-off's files, and hold slacks within 3 ps.

Constraints
-----------

The hand-off SDC files are written from the final database. They hold the
clocks, the uncertainty (0.26 ns setup, 0.05 ns hold), the case analysis of
each mode, the 20 fF load, the ``sg13g2_buf_4`` driving cell, the 5% derates,
the port delays and every exception with its reason as a comment. They use
ns and pF and need nothing but the netlist and the kit's Liberty files. The
committed files in ``constraints/`` serve the block's own flow and sign-off
and are not meant for the chip.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``fft_*`` inputs, ``fft_ready``
     - ``clk_core``
     - 3.8 ns
   * - ``fc_*`` inputs, ``fc_ready``
     - ``clk_core``
     - 3.4 ns
   * - ``sb_*`` outputs, ``sb_ready``
     - ``clk_core``
     - 4.3 ns
   * - ``host_*``
     - ``clk_host``
     - 7 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` (chains 0 to 7), ``clk_host`` (chain 8)
     - a quarter of the clock's period, 10 ns in scan shift

Each port delay counts from the clock's arrival at one named register inside
the block (``-reference_pin``), which is the mean arrival at the block's port
registers. The chip's clock tree should therefore present the edge at the
block's clock pin earlier than at the neighbouring registers by the insertion
delay below. Sign-off takes that register's late arrival for ``-max`` delays
and its early one for ``-min`` delays, so about half of the on-chip variation
at that register (0.10 ns at the slow corner, 0.05 ns at the fast corner) is
left for the chip's side of each output budget.

Pins
----

Every signal pin is a rectangle 0.3 um wide and 1 um deep, at the die edge.
``final.lef`` gives the exact coordinates, and the table gives the windows.

.. list-table:: Pin windows
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - pitch
     - window
   * - west
     - ``fft_*``
     - 62
     - Metal3
     - 4.62 um
     - y 417.06 to 698.88
   * - east
     - ``sb_*``
     - 152
     - Metal3
     - 3.36 um
     - y 304.50 to 811.86
   * - north
     - ``fc_*``
     - 20
     - Metal2 and Metal4, alternating
     - 4.80 um
     - x 519.84 to 611.04
   * - south
     - ``host_*``, clocks, resets, ``scan_*``, ``test_mode``
     - 107
     - Metal2 and Metal4, alternating
     - 0.48 um
     - x 819.36 to 870.24

Revision B's east pins are at the same y, on its own east edge. Every digital
input and output has a buffer inside the block beside its pin.

Supply
------

The supply pins are the TopMetal1 straps, 4 um wide, one VDD and one VSS
strap in every 120 um, running north to south over the block. Revision A has
17 VDD and 20 VSS strap pins, revision B 15 and 18. The four straps over the
keep-out end 1.64 um south of it. The chip connects to the straps from
TopMetal2, which the block does not use.

The block's own static IR drop, with every TopMetal1 strap taken as an
ideal supply, is 0.086% (revision A) and 0.090% (revision B) of the 1.08 V
supply in the workload, from sign-off in the release runs of both releases
(``runs/05_release.rst``, ``runs/07_release_1_1.rst``). The chip's grid down to the straps can
take the rest of the 3% limit, about 2.9%.

Keep-out
--------

The square of 264 um side at x 703.68 to 967.68, y 1,361.40 to 1,625.40, on
the north edge, is left for the chip's process monitor in both revisions. The
block has no cell there and no shape on Metal1, Metal2, Metal3, Metal4,
Metal5 or TopMetal1, and the abstract has no obstruction there on these
layers. The block's own shapes keep their spacing to the square's edges, so
the monitor may use the whole square. Its wires can leave through the north
edge on any of these layers, and its supply can come down from the chip's
TopMetal2. The square's west, south and east sides face the block's routing
and must not be crossed.

Clocks
------

``clk_core`` runs at 117.5 MHz and ``clk_host`` at 50 MHz, asynchronous to
each other. ``clk_host`` may run at any frequency up to 50 MHz, provided it
is at most twice ``clk_core`` (:doc:`host_port`). In scan shift both run at
25 MHz.

.. list-table:: Insertion delay from the clock pin to the port registers (ns)
   :header-rows: 1

   * - clock
     - revision A, slow
     - revision A, fast
     - revision B, slow
     - revision B, fast
   * - ``clk_core``
     - 1.763 to 1.831 (1.798)
     - 0.782 to 0.818 (0.803)
     - 1.767 to 1.926 (1.834)
     - 0.767 to 0.882 (0.811)
   * - ``clk_host``
     - 0.541 to 0.549 (0.546)
     - 0.234 to 0.240 (0.238)
     - 0.641 to 0.660 (0.645)
     - 0.279 to 0.283 (0.281)

Each entry gives the range of the latest arrival over the port registers and
their mean in parentheses, from the clock report (``make clock-report``) of
the release run of release 1.0 (``runs/05_release.rst``). In release 1.1
the ECO moved no entry by more than 2 ps (``runs/07_release_1_1.rst``).

Resets
------

Both resets are active low. Each may be asserted at any time, is applied
asynchronously and is released inside the block through a two-flop
synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - first transfer after release
   * - ``rst_core_n``
     - Returns the datapath, the slot table, every setting and ``STATUS`` to
       their reset values and drops every frame and beat in flight. RAM
       contents are kept. A host request waits and is served after the reset,
       and an acknowledge already on ``host_ack`` holds until ``host_req``
       falls.
     - ``fft_ready`` and ``sb_valid`` are low during the reset and at the
       first three ``clk_core`` edges after its release, and ``fc_ready``
       also at the fourth. The first FFT transfer can be taken at the fourth
       edge, the first frame-control transfer at the fifth.
   * - ``rst_host_n``
     - Returns the register port to idle and holds ``host_ack`` low. An
       access that the core had already started is finished. The datapath is
       not disturbed.
     - ``host_req`` may be raised in the first ``clk_host`` cycle after the
       release. It is forwarded once the core shows the old access ended.

:doc:`host_port` gives both resets' effect on the register port cycle by
cycle, including the three ``clk_host`` cycles after a core reset in which an
acknowledge may still belong to the access before it.

Test
----

In scan shift mode ``test_mode`` and ``scan_en`` are high and both clocks
run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so the tester
drives both resets directly, and ``scan_en`` opens every clock gate.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops per chain
   * - 8
     - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk_core``
     - 738 or 739
   * - 1
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``clk_host``
     - 92

``build/rxdm/scan_chains.json`` (and ``build/rxdm_revb/scan_chains.json``)
lists every chain's flops in shift order. The chains are stitched by
location in each revision, so the two orders differ. No chain ends on a
synchronizer's first stage. The SRAMs are not covered by scan, and their BIST
ports are tied off inside their wrappers (BIST enable, clock and inputs at
0), so the chip's memory test must reach them through the register port or
not at all.

For capture, ``scan_en`` falls while ``test_mode`` stays high and both
resets stay released, and each clock gate then passes the capture edge only
when its own enable is high. ``make scan-capture`` checks this on the final
netlist with one ``clk_core`` edge followed 20 ns later by one ``clk_host``
edge, so a ``clk_host`` register that samples a ``clk_core`` one sees the
value captured just before. Because the two clocks are not timed against
each other, the chip's patterns must keep the two edges apart in the same
way or capture on one clock per pattern. The SRAMs' read data is
not reached by scan, so the read data registers in the SRAM wrappers
capture whatever the macros drive whenever a read is pending in the loaded
state. The tester masks those registers in such patterns.

Checks of the views
-------------------

``scripts/check_views.py``, run by ``make views``, holds the views of a
revision to each other and to the layout. ``make views-bad`` shows it failing
on a copy of the views with one LEF pin on the wrong layer, an SDC that names
a missing port and a slow SPEF with the typical unit, and on a copy without
the fast SPEF.

.. list-table::
   :header-rows: 1

   * - item
     - what it requires
     - tolerance
   * - ports
     - the same ports, directions and bus widths in the netlist, DEF, LEF
       and every model
     - exact
   * - pins
     - every LEF pin on the DEF's layer and box; revision B's east pins
       moved by the edge shift and every other pin equal to revision A's
     - exact
   * - supply
     - VDD and VSS as TopMetal1 pins equal to the straps, nothing on
       TopMetal2
     - exact
   * - keep-out
     - no LEF obstruction inside the square on the layers that the DEF
       blocks there
     - exact
   * - spef
     - the slow and fast SPEF are the typical one with only the
       ``*C_UNIT`` line changed, to 1.12 and 0.88 times its unit
     - exact
   * - sdc
     - at the slow, typical and fast corners, each hand-off SDC loads in a
       plain timing session with the netlist, the kit's Liberty files of
       that corner and that corner's SPEF, matches no missing object, and
       gives the block's worst setup and hold slack per mode. The block is
       timed with the same SPEF, and the wire capacitance of ``clk_core``
       that every session reads must follow the corner's scale.
     - 10 ps, because the hand-off SDC names one reference register for all
       corners where the block's own session takes each corner's, and 0.1%
       on the scale
   * - models
     - an arc for every port with a budget, and a wrapper of two registers
       round each model, timed with the port budgets, agrees with the
       block's own port timing at the model's corner
     - 20 ps, the interpolation of the models' tables

In the release run of release 1.1 (``runs/07_release_1_1.rst``) every item
passed on all four layouts. The largest differences between the hand-off
SDC's slack and the block's were 5.9 ps (release 1.1, revision A), 3.7 ps
(release 1.1, revision B), 1.8 ps and 3.2 ps (release 1.0), and between a
wrapper's port slack and the block's 8.4 ps and 8.3 ps on both releases. The
wire capacitance of ``clk_core`` that every session read was 9.466, 8.452
and 7.438 fF (revision A) and 9.150, 8.170 and 7.190 fF (revision B) at the
slow, typical and fast corners, the same on both releases.

Two-lane part
-------------

``rxdm_2lane`` (release 2.0) is a second hard block for the same slot. It has
the ports, pin names, widths, clocks, resets, modes, port budgets, register
map and supply scheme of ``rxdm``, so the chip's netlist changes only in the
cell name. It differs from ``rxdm`` in these points:

* It takes one carrier pair in every cycle of a symbol, so a 2,048-carrier
  symbol clears in 1,024 cycles and the packer can send a 144-bit beat in
  every cycle. The decoder must take ``sb_valid`` at that rate to keep it.
* ``RELEASE`` reads ``0x00000020``.
* ``fft_ready`` can fall for one cycle while a host access waits for a
  tone-map or estimate RAM (:doc:`interface`, Waiting for a RAM). An
  access to a RAM is acknowledged within 6 ``clk_host`` and 14 ``clk_core``
  cycles of the edge that samples ``host_req``.
* The outline, the keep-out position and the pin coordinates are its own.

.. list-table:: Outline and keep-out of the two-lane part
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - die
     - 2,233.44 x 1,719.90 um
     - 1,996.80 x 1,719.90 um
   * - keep-out
     - x 744.48 to 1,023.84 um, 279.36 um deep from the north edge
     - the same
   * - TopMetal1 supply straps (VDD, VSS)
     - 18, 19
     - 16, 17

.. list-table:: Pin windows of the two-lane part, revision A
   :header-rows: 1

   * - edge
     - pins
     - layers
     - pitch
     - window
   * - west
     - 62
     - Metal3
     - 4.62 um
     - y 464.52 to 746.34
   * - east
     - 152
     - Metal3
     - 4.20 um
     - y 288.12 to 922.32
   * - north
     - 20
     - Metal2 and Metal4, alternating
     - 4.80 um
     - x 540.00 to 631.20
   * - south
     - 107
     - Metal2 and Metal4, alternating
     - 0.96 um
     - x 814.08 to 915.84

Revision B keeps every north, south and west pin of A and moves the east pins
by -236.64 um with the edge. ``make PART=2lane REV=A views`` and ``REV=B``
write the views into ``build/rxdm_2lane/views`` and
``build/rxdm_2lane_revb/views``, with the same files as above under the
names ``rxdm_2lane_func.sdc``, ``rxdm_2lane_slow.spef``,
``rxdm_2lane_a_func_slow.lib`` and so on, and run the same view check. The
part's netlist is flat, as ``rxdm``'s is, so the two can stand in one chip
library although some of their RTL modules share a name and differ.

Power of the two-lane part
--------------------------

Releases 2.2 and 3.1, measured by window as below, with the SRAMs counted
edge by edge (``runs/19_release_2_2_3_1.rst``,
``runs/21_release_2_2_b_power.rst``):

.. list-table:: Power of releases 2.2 and 3.1, typical corner
   :header-rows: 1

   * - window
     - 2.2 A
     - 2.2 B
     - 3.1 A (133.3 MHz)
     - 3.1 B (133.3 MHz)
   * - full rate
     - 41.47 mW
     - 41.34 mW
     - 47.28 mW
     - 47.53 mW
   * - map loading
     - 2.82 mW
     - 2.97 mW
     - 3.51 mW
     - 3.66 mW
   * - idle
     - 2.37 mW
     - 2.51 mW
     - 3.01 mW
     - 3.16 mW

Each is within 1% of release 2.1's or 3.0's figure below at full rate.
At idle release 2.2 draws less than 2.1, and release 3.1 up to 7% more than
3.0 (revision B). The static IR drop over the full-rate window is at most
0.107% (2.2 B) and 0.060% (3.1 B) with every TopMetal1 strap as an ideal
supply. Scan-shift power, leakage and the glitch estimate were
not measured again; those of 2.1 and 3.0 below stand for them.

Release 2.1 of ``rxdm_2lane`` replaces release 2.0's views in place, with
the same ports, outline, pins, supply straps, keep-out and abstract, and
``RELEASE`` reading ``0x00000021``. Its power, at the typical corner
(1.20 V, 25 C) with ``clk_core`` at 117.5 MHz and ``clk_host`` at 50 MHz,
is below. Each figure is sign-off's power of the layout over one window of
a bench run, with the SRAM macros counted edge by edge by ``make
macro-power`` (``runs/15_release_2_1.rst``), because sign-off takes each
SRAM's enables as independent and counts the macros of release 2.1 low.

.. list-table:: Power of release 2.1, typical corner
   :header-rows: 1

   * - activity
     - window
     - revision A
     - revision B
   * - full rate: one carrier pair in every cycle of back-to-back frames
     - ``workload`` run, 103.9 to 301.0 us
     - 41.61 mW
     - 41.40 mW
   * - map loading over the register port, FFT idle
     - ``workload`` run, 0.2 to 103.8 us
     - 3.10 mW
     - 3.00 mW
   * - idle: maps loaded, no traffic, host quiet, both clocks running
     - ``host`` run, 80.6 to 147.8 us
     - 2.65 mW
     - 2.55 mW
   * - scan shift at 25 MHz, random data on all nine chains
     - one shift of the longest chain
     - 27.50 mW
     - 27.77 mW
   * - leakage, typical corner (every corner in Grades of the two-lane part)
     - any
     - 0.013 mW
     - 0.014 mW

Release 2.0 took 48.72 mW (A) and 49.10 mW (B) at full rate and 9.09 and
9.19 mW at idle on the same windows. The figures come from zero-delay
activity. A timed simulation of a 3 us full-rate window of 4096-QAM pairs
with the typical corner's delays gave about 26% more power in total (A:
26.2%, B: 27.8%), and about a third more in the lanes; the chip should
allow for that glitch power in its budget. The leakage of both grades at
every corner is given below.

The static IR drop at full-rate power is 0.064% (A) and 0.079% (B) of the
supply from sign-off's power of the full-rate window, with every TopMetal1
strap taken as an ideal supply. With the macros counted exactly the block
draws 22% more at full rate, which scales the drop to about 0.08% and
0.10%. The chip adds the drop of its own grid down to the TopMetal1 straps,
whose share of the 3% limit is the remaining 2.9%.

Grades of the two-lane part
---------------------------

Release 3.1 of ``rxdm_2lane`` is the 133.3 MHz grade, for a chip whose modem
core runs at that clock. The 117.5 MHz chip takes release 2.2. Both grades
are the cell ``rxdm_2lane`` with the same ports, outline, signal pins, supply
straps, keep-out and LEF abstract in each revision, so a chip takes either
without a change to its floorplan or netlist. ``make PART=2lane_fast REV=A
views`` and ``REV=B`` write the grade's views into
``build/rxdm_2lane_fast/views`` and ``build/rxdm_2lane_revb_fast/views``.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - item
     - release 2.2, 117.5 MHz
     - release 3.1, 133.3 MHz
   * - ``clk_core`` period
     - 8.51 ns
     - 7.5 ns
   * - crossing and reset bound (``set_max_delay``)
     - 8.5 ns
     - 7.5 ns
   * - scan port budgets in functional mode
     - 2.13 ns (a quarter of the period)
     - 1.875 ns
   * - other port budgets, ``clk_host``, scan shift
     - as in Constraints above
     - the same nanoseconds
   * - ``RELEASE``
     - ``0x00000022``
     - ``0x00000031``
   * - hand-off SDC and Liberty models
     - of the 8.51 ns layout
     - of the 7.5 ns layout, from the platform's Liberty files
   * - host-wait bound of a RAM access
     - 6 ``clk_host`` + 14 ``clk_core`` cycles, 239.1 ns
     - the same cycles, 225 ns
   * - setup slack at the slow corner, A and B
     - +1.035 ns, +1.159 ns
     - +0.386 ns, +0.369 ns

The grade's Liberty models are those of the 7.5 ns layout, so a chip at
117.5 MHz must not take them for release 2.2's: their clock-to-output arcs
and the SRAM leads behind them differ.

Power of the 133.3 MHz grade, at the typical corner (1.20 V, 25 C) with
``clk_core`` at 133.3 MHz and ``clk_host`` at 50 MHz, is below, taken as for
release 2.1: sign-off's power of the layout over one window of a bench run,
with the SRAM macros counted edge by edge (``runs/17_release_3_0.rst``).
Energy per carrier pair at full rate is within 1% of release 2.1's, so the
full-rate power scales with the clock.

.. list-table:: Power of release 3.0, typical corner
   :header-rows: 1

   * - activity
     - window
     - revision A
     - revision B
   * - full rate: one carrier pair in every cycle of back-to-back frames
     - ``workload`` run, 93.6 to 267.4 us
     - 47.16 mW
     - 47.33 mW
   * - map loading over the register port, FFT idle
     - ``workload`` run, 0.2 to 93.5 us
     - 3.50 mW
     - 3.45 mW
   * - idle: maps loaded, no traffic, host quiet, both clocks running
     - ``host`` run, 75.4 to 134.6 us
     - 2.99 mW
     - 2.94 mW
   * - scan shift at 25 MHz, random data on all nine chains
     - one shift of the longest chain
     - 27.40 mW
     - 27.48 mW

.. list-table:: Leakage of both grades, from the final layouts (mW)
   :header-rows: 1

   * - corner
     - 3.0, A
     - 3.0, B
     - 2.1, A
     - 2.1, B
   * - slow (1.08 V, 125 C)
     - 0.062
     - 0.062
     - 0.062
     - 0.063
   * - typical (1.20 V, 25 C)
     - 0.013
     - 0.013
     - 0.013
     - 0.014
   * - fast (1.32 V, -40 C)
     - 0.031
     - 0.031
     - 0.031
     - 0.031

The static IR drop of the grade at full-rate power is 0.102% (A) and 0.116%
(B) of the supply from sign-off's power of the full-rate window, with every
TopMetal1 strap taken as an ideal supply, or about 0.12% and 0.14% with the
SRAMs counted exactly. The chip's share of the 3% limit is the rest, as for
release 2.1.

What is not done or not checked
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - metal fill and density
     - The block has no metal fill, so the chip's fill must cover it, and
       density is not checked at the block.
   * - the SRAMs' insides
     - DRC and LVS take the kit's SRAMs as black boxes.
   * - the kit's extra DRC rules
     - Routine sign-off runs leave them out at this size, since they run for
       two to four hours on one core. A separate run with them passed on both
       release 1.0 layouts (``runs/05_release.rst``), on both release
       1.1 layouts (``runs/07_release_1_1.rst``), on both release 1.2
       layouts (``runs/08_spares.rst``), on both release 1.3 layouts
       (``runs/10_release_1_3.rst``), on both layouts of releases 2.0
       and 2.1 (``runs/15_release_2_1.rst``), and on both layouts of
       release 3.0 (``runs/17_release_3_0.rst``).
   * - IR drop from the chip's supplies
     - The block's drop is taken with ideal TopMetal1 straps.
   * - ``clk_host`` above 50 MHz
     - The register port is timed at 50 MHz only.
