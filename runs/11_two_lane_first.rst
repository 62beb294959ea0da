Two-lane part: first synthesis and first layouts
================================================

The two-lane part ``rxdm_2lane`` is release 1.3's RTL with ``LANES = 2`` and
the part's patch (``two_lane/rxdm_2lane.patch``). These runs are on the
patch's first version, commit 9890e94, which only renames the top, sets
``LANES`` and ``RELEASE`` and changes the bench's figure. The host bound of
the final patch adds a few registers to the input stage and the register
file.

Cells per unit
--------------

``make PART=2lane part-units`` synthesizes the part with every module kept
and logic still optimized across their borders; the flat synthesis of the same
source (``make PART=2lane synth``) counted 41,275 cells, macros included, and
the count per unit adds up to 41,576 with 83 buffers at the kept borders.

.. list-table:: Cells per unit against the plan and the early count
   :header-rows: 1

   * - unit
     - plan
     - early count (runs 01, depth 16)
     - part's source, 9890e94
   * - carrier lanes
     - 2 x 8,500
     - 10,407 + 10,379
     - 10,120 + 10,125
   * - packer
     - 5,500
     - 9,094
     - 9,041
   * - robust combiner
     - 2,000
     - 2,891
     - 2,902
   * - channel estimator
     - 2,500
     - 1,565
     - 1,561
   * - input stage
     - 1,500
     - 1,844
     - 1,791
   * - frame control, slot lookup and top-level glue
     - 2,000
     - 1,486
     - 1,523
   * - tone-map reader
     - 1,000
     - 462
     - 460
   * - register file and host bridge
     - 2,000
     - 2,039
     - 2,007
   * - SRAM wrappers, clock gates and synchronizers
     - 500
     - 1,900
     - 1,963
   * - total
     - 34,000
     - 42,067
     - 41,576

The part is 0.6% below the early count of 42,067 and half of the locked
ceiling of 84,000.

First layouts
-------------

The part runs the layout scripts of ``rxdm`` with the settings of
``flow/rxdm_2lane.tcl``. Its spare groups (48 on A, four NAND2 and four NOR2
each) are placed after detailed placement and before the clock tree. The
floorplan script sizes the die from the synthesized cell area. The datapath
channel is 660 um high on the part against 573 um on ``rxdm``.

Synthesis estimated +0.094 ns, and placement met timing with +0.30 ns (A)
and +0.34 ns (B) on the router's timer before the clock tree, so no path of
the part's RTL needed a change. Cell density in 200 um columns of the
datapath channel after placement stayed between 15% and 57% on A and 27%
and 57% on B. Under the estimate banks (x 0 to 800 um) the input stage and
the estimator take 15% to 54%, against the 78% to 100% that the review
feared if both lanes sat there: the placer puts the lanes east of the banks,
under the robust buffers, and the packer at the east end
(``units_2lane_a.png`` and ``units_2lane_b.png``, drawn by
``scripts/unit_map.py`` from each revision's ``place.def``; registers are
coloured by unit, other cells grey, macros dark).

The first global route left overflow in the window between ``u_chest_ram1``
and ``u_robust_ram1`` (x 795 to 895 um, y 900 to 1,100 um). The window
carries the register port's wires to the tone-map RAMs and the tone-map and
frame-control wires between the north rows and the channel. The part is
112 um wider than ``rxdm``, so the window went from 100 to 140 um. A second
spot, at the keep-out's south-east corner beside ``u_tmap_ram3``, is small.

.. list-table:: Global route and detailed route, first pass
   :header-rows: 1

   * - commit
     - revision
     - die (um)
     - congested gcells after the first global route
     - overflow summed over them
     - router DRC
     - setup, router's timer
   * - 0abc769 (window 100 um)
     - A
     - 2,223.84 x 1,712.34
     - 164
     - 391
     - 0
     - +0.77
   * - 0abc769 (window 100 um)
     - B
     - 1,988.16 x 1,712.34
     - 595
     - 1,901
     - 0
     - +0.79
   * - c904420 (window 140 um)
     - A
     - 2,232.96 x 1,719.90
     - 32
     - 140
     - 0
     - +0.80
   * - c904420 (window 140 um)
     - B
     - 1,996.32 x 1,719.90
     - 313
     - 569
     - 0
     - +0.71

Both revisions then routed without a DRC violation and without overflow.

First sign-off of revision A
----------------------------

``signoff run signoff/rxdm_2lane.toml`` on the first layout of A (commit
0abc769) passed every layout item: placement, macros, grid, routing, antenna,
power, ir, drc, lvs, parasitics, slack, corners, clocks, electrical, sdc,
constrained, exceptions, crossings, equiv, rtl and structure. It failed on
the bench: the release 1.3 cases ``host_1_3`` and ``release_1_3`` expect
``RELEASE`` to read ``0x00000013``, and run ``collide`` stopped at line 1,449
of ``held_traffic.stim``::

    fail run/test=host: BENCH FAIL host: read of 0002 gave 00000020, expected 00000013 (line 5 of host_1_3.stim)
    fail run/test=collide: BENCH FAIL collide: a background access was not acknowledged by line 1449 of held_traffic.stim (core cycle 88359)

Both belong to the part's function and bench, which its own cases and the
host bound settle (``12_release_2_0.rst``).
