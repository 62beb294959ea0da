Power of release 2.0 by window, class and unit
==============================================

These are release 2.0's figures before any change for power, taken on its
routed layouts (the working build's final DEFs, byte-identical to the clean
run of 85f0b9e). Sign-off's own figure, 29.57 mW on revision A, is the
average of the whole ``workload`` run, about half of which is map loading
with the FFT idle, so we measured each activity on its own window.

How it was measured
-------------------

The bench of ``two_lane/power_bench.patch`` prints ``FIGURE`` marks around
three windows, and ``make PART=2lane marks-source`` builds release 2.0 with
that bench (``build/2lane_marks``). The marks are the same on 2.0 and 2.1:

.. list-table::
   :header-rows: 1

   * - window
     - run
     - marks
     - span
   * - full rate
     - ``workload``
     - ``full_start_ns`` 103,895 to ``full_end_ns`` 301,046
     - 197.2 us, 23,167 core cycles of back-to-back frames
   * - map loading
     - ``workload``
     - ``maps_start_ns`` 228 to ``maps_end_ns`` 103,828
     - 103.6 us, the 519 register writes ahead of the first frame
   * - idle
     - ``host``
     - ``idle_start_ns`` 80,647 to ``idle_end_ns`` 147,806
     - 67.2 us, 7,892 cycles, maps loaded, no traffic, host quiet

``make -j 3 PART=2lane power-windows`` runs sign-off's power and IR checks
alone on each window's configuration in ``signoff/windows/`` (run at commit
b9f28ec), each with its own output folder. The whole run is sign-off's
own configuration with ``--only power,ir``. ``make power-units`` and ``make
clock-gates`` (``scripts/power_units.py``, ``scripts/clock_gates.py``, at
05e054f) split each run's ``power/instances.tsv`` by unit and read the gates'
open fraction from the run's activity. All figures are at the typical corner
from zero-delay activity.

By window and class
-------------------

.. list-table:: Release 2.0 power (mW) by window and class
   :header-rows: 1

   * - window, revision
     - total
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - IR drop
   * - whole run, A
     - 29.571
     - 4.999
     - 12.074
     - 5.258
     - 7.239
     - 0.013
     - 0.076%
   * - whole run, B
     - 29.808
     - 5.163
     - 12.075
     - 5.329
     - 7.241
     - 0.014
     - 0.074%
   * - full rate, A
     - 47.668
     - 6.614
     - 18.868
     - 10.037
     - 12.149
     - 0.013
     - 0.092%
   * - full rate, B
     - 48.047
     - 6.824
     - 18.885
     - 10.187
     - 12.152
     - 0.014
     - 0.080%
   * - map loading, A
     - 9.820
     - 3.280
     - 5.415
     - 0.481
     - 0.644
     - 0.013
     - 0.060%
   * - map loading, B
     - 9.925
     - 3.395
     - 5.404
     - 0.482
     - 0.644
     - 0.013
     - 0.074%
   * - idle, A
     - 9.089
     - 3.280
     - 5.364
     - 0.005
     - 0.440
     - 0.013
     - 0.060%
   * - idle, B
     - 9.192
     - 3.395
     - 5.352
     - 0.005
     - 0.440
     - 0.014
     - 0.073%

Idle power is 19% of full-rate power on both revisions. Clock and
sequential power are nearly the same at idle and during map loading, so
they come from registers that are clocked whatever the block does.

By unit
-------

``scripts/power_units.py`` gives every register, gate and macro to its unit
by name, every other cell to the units of the endpoints in its fan-out cone,
and every clock buffer to the units of its sinks. The units add up to the
run's total within 0.1% on every window and revision (``power by unit:
PASS``); 0.085 mW at full rate on A is left unattributed, in cells that feed
output ports only and ten leaf clock buffers with no load. Each SRAM wrapper
is a unit of its own.

.. list-table:: Release 2.0 revision A by unit (mW), the largest units
   :header-rows: 1

   * - unit
     - full rate
     - of which registers
     - idle
     - of which registers
   * - ``u_lane0`` and ``u_lane1``
     - 14.130
     - 5.740
     - 0.116
     - 0.062
   * - ``u_pack``
     - 6.501
     - 3.960
     - 2.832
     - 1.881
   * - ``u_input``
     - 6.359
     - 4.528
     - 1.018
     - 0.579
   * - estimate banks and wrappers
     - 9.524
     - 0.661
     - 1.091
     - 0.662
   * - robust buffers and wrappers
     - 3.904
     - 0.353
     - 0.800
     - 0.336
   * - tone-map RAMs and wrappers
     - 1.980
     - 0.665
     - 1.248
     - 0.670
   * - ``u_combine``
     - 1.674
     - 1.123
     - 0.022
     - 0
   * - ``u_host_bridge``
     - 0.937
     - 0.561
     - 1.000
     - 0.638
   * - ``u_chest``, ``u_tmap``, ``u_frame``, ``u_regs``
     - 2.499
     - 1.231
     - 0.862
     - 0.493

At idle, 1,110 flops are on free-running clocks. The units that hold them
(the packer, the input stage, the host bridge, the SRAM wrappers' read-data
registers, the tone-map reader, frame control and the settings) make 8.8 of
the 9.1 mW.

Clock gates
-----------

In 2.0, 62 gates clock 5,910 of the 7,020 flops (84.2%). Over the full-rate
window the gates are open 24.2% of the time, weighted by flops, and over the
idle and map-loading windows not at all. At full rate the lanes' gates are
open 66.5% of the time, the
input stage's pipeline gate 97.4%, the combiner's 34.8%, the estimator's
31.0%, the packer's buffer entries 1.7% each and the input entries 9.7%.

Scan shift and glitches
-----------------------

``make PART=2lane REV=A scan-power`` shifts all nine chains at 25 MHz with
random data and takes the power of one more full shift of the longest chain
(866 cycles) at the typical corner: 29.72 mW on A and 30.18 mW on B
(A: sequential 15.07, combinational 5.29, clock 4.67, macro 4.70 mW).

``make PART=2lane REV=A glitch-power`` simulates a window of the ``edges``
run (62,400 to 65,400 ns, 352 pairs in 352 cycles of 4096-QAM) once with
the typical corner's delays, written by OpenSTA from sign-off's typical
extraction, and once with none, and takes both windows' power the same way.

.. list-table:: Glitch estimate, release 2.0 (mW, typical corner)
   :header-rows: 1

   * - unit
     - zero delay, A
     - timed, A
     - share, A
     - share, B
   * - ``u_lane0``
     - 10.01
     - 15.00
     - 33.3%
     - 32.1% (both lanes)
   * - ``u_lane1``
     - 9.85
     - 14.68
     - 32.9%
     -
   * - ``u_pack``
     - 13.01
     - 20.92
     - 37.8%
     -
   * - total
     - 55.62
     - 74.09
     - 24.9%
     - 24.0%

This is an estimate: one short window, one corner, and the simulator drops
pulses shorter than a gate's delay while counting each kept glitch as a
full transition. Clock and flop-output toggles are equal in both runs;
combinational toggles are 1.76 times and flop data-pin toggles 2.4 times
the zero-delay ones. The window's own zero-delay total of 55.6 mW is higher
than sign-off's full-rate figure because it holds only 4096-QAM pairs.

Not run
-------

Scan-shift power and the glitch estimate use the project's own simulation
and OpenROAD's power report, not sign-off. The glitch estimate was not
taken at the slow or fast corner.
