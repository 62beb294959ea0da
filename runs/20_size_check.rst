Size check against the requirements' estimate
=============================================

The limits files of both parts now give ``cells = 31000``, the requirements'
estimate of about 31,000 cells, where they gave 62,000 (one-lane part) and
84,000 (two-lane part and its 133.3 MHz grade) before. Sign-off's size check
allows 1.5 times that figure, so the bar is 46,500 cells for every release,
where it was 93,000 and 126,000.

``make size-check`` at commit 43b24d8 builds the netlist that each
configuration names and runs ``signoff run CONFIG --only size`` on all 32
configurations that include a limits file (14 layouts and 18 power windows).
Every one passes:

.. list-table::
   :header-rows: 1

   * - configurations
     - netlist
     - cells (sign-off's count)
     - bar
   * - ``rxdm``, ``rxdm_revb``
     - release 1.0
     - 30,576
     - 46,500
   * - ``rxdm_eco1``, ``rxdm_spare`` and their revision B
     - release 1.1 (1.2 adds spares in the layout only)
     - 30,566
     - 46,500
   * - ``rxdm_metal1``, ``rxdm_revb_metal1``
     - release 1.3
     - 30,671
     - 46,500
   * - ``rxdm_2lane``, ``rxdm_2lane_revb`` and six windows
     - release 2.0
     - 41,317
     - 46,500
   * - ``rxdm_2lane_power``, ``rxdm_2lane_revb_power`` and six windows
     - release 2.2
     - 40,197
     - 46,500
   * - ``rxdm_2lane_fast``, ``rxdm_2lane_revb_fast`` and six windows
     - release 3.1
     - 40,448
     - 46,500

The two configurations of release 1.4, ``rxdm_1lane`` and
``rxdm_revb_1lane``, joined after that commit; ``signoff run ... --only
size`` on them at commit f3f1873 passes with 30,651 cells, and ``make
size-check`` now takes all 34. The largest netlist, release 2.0's, is at 89%
of the bar. The full sign-off
runs of releases 1.4, 2.2 and 3.1 (``18_release_1_4.rst``,
``19_release_2_2_3_1.rst``) apply the same bar.
