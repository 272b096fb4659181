=============================================
r11: placement trials of the recovery plan
=============================================

Run r11 is a series of five trials of the IHP flow through placement, two of
them also through the clock tree, taken while the first part of the recovery
plan of release 1.1 (specification, section 11) was built. Each trial ran in
a scratch copy of the working tree with 8 threads. Trials r11a to r11d used
working trees between commits 9314497 and 3a75f18 that were never committed;
r11e is the RTL and flow of commit 3a75f18. Slack is the flow's own report
after detailed placement (slow corner, placement parasitics, ideal clocks).

Results
=======

The table below gives each trial against release 1.0. Cells are placed
standard cells without fill, tap and macros.

.. list-table:: Trials
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Trial
     - Design
     - Synthesized cells
     - Placed cells
     - After clock tree
     - WNS placed (ns)
   * - r10
     - release 1.0
     - 55,289
     - ---
     - ---
     - ---
   * - r11a
     - RTL of 1.0, Brent-Kung trees, reset and scan-enable trees
     - 50,328
     - 56,241
     - 58,943
     - -0.43
   * - r11b
     - first integration of the unit changes
     - 40,609
     - 45,962
     - 49,136
     - -0.83
   * - r11c
     - final guard, lane sign test registered, guard copy of the line
     - 40,162
     - 44,875
     - ---
     - -0.36
   * - r11d
     - one-hot line select in the sum unit, outline from 700,000 um2
     - 40,625
     - 45,086
     - ---
     - -0.38
   * - r11e
     - carry-select coefficient update (commit 3a75f18)
     - 40,901
     - 45,419
     - 48,605
     - 0.00 (met)

Causes and fixes
================

The platform maps every carry chain to a Kogge-Stone tree. Yosys's own
Brent-Kung trees took 4,961 cells off the RTL of release 1.0 (r11a), but
with ABC's area mapping the adders on three one-cycle paths turned into
long chains. r11a ended at the sum unit's scale stage (-0.43 ns) and the lane
update (-0.31 ns). In r11b the guard's threshold product, then written in
radix-4 rows, ended at -0.83 ns:

.. code-block:: text

    guard/threshold[]          n=  31 worst= -0.83 viol=31
    sum_unit/res_impulse       n=   1 worst= -0.51 viol=1
    g_lane[].lane/coef_new[]   n=  52 worst= -0.34 viol=36
    sum_unit/sub_difference[]  n=   6 worst= -0.22 viol=4

The guard returned to a plain product with a 31-bit threshold (r11c). The
sum unit's subtract stage started with six weak buffers on the line index,
which drives both the west estimate select and the guard in the east, so the
guard got its own copy of the line register (r11c), and the sum unit keeps
the line decoded in the input register (r11d). The lane update still ran
through about 60 gates from the registered sign test:

.. code-block:: text

    Startpoint: g_lane[7].lane/sign_zero$_DFF_PN1_
    ...
    -0.378 slack (VIOLATED)

It became a carry-select adder of two halves, proved equal to the single
addition by SAT (and seen to fail when the select is inverted), and r11e
meets the placement target with no endpoint under 0.2 ns of slack.

After the clock tree, r11e misses setup by 0.39 ns (TNS -1.59 ns) on the sum
unit's subtract stage, once the clocks are propagated:

.. code-block:: text

    Startpoint: sum_unit/sample_select[7]$_DFF_PN0_
    Endpoint: sum_unit/sub_difference[19]$_DFF_PN0_
                                     -0.39   slack (VIOLATED)

The clock tree and its hold repair added 3,186 cells (2,349 tree buffers,
733 hold cells of which 180 at macro inputs). That stage is left to the
repair after routing and to the ECO stage, which release 1.0 needed for its
last violations too.

Global routing of r11e ends with no overflow (Metal2 32.7%, Metal3 36.9%,
Metal4 10.9%, Metal5 11.7% of the resources), 4,546,828 um of wire and 204
antenna diodes, and setup 0.24 ns short (TNS -1.44 ns) with global-route
parasitics.

Detailed routing of r11e finished with no violation in the router's count
(3,499,815 um of wire, 388,641 vias). The routed database holds 49,085
cells, 230 of them antenna diodes and 766 hold cells, before any ECO stage.
Release 1.0's ECO stage added 732 cells, which would leave this database
about 180 cells under the target of 50,000. The routed database was not
judged by the sign-off command. A quick extraction with the kit's rules at
the slow corner alone, outside the flow, showed hold misses of up to 0.42 ns
at macro data inputs (reference ``A_DIN``, bank ``B_DIN`` of lane 6), the
class that the ECO stage repairs; it is not a sign-off figure.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3499815 um.
    Total number of vias = 388641.

Count
=====

The scan-enable and reset trees are held to 8 loads a buffer, the Liberty's
default fanout limit. A first trial at 24 loads a buffer was rebuffered by
the repair to that limit, so the trees save only the repair's excess on the
reset net (1,315 buffers before, 1,149 after). Of r11b's 2,330 clock-tree
buffers, 1,829 lie below the 295 clock gates, whose groups spread over up to
480 um, so each gated group needs several buffers.

r11e's placed cells by class are logic 30,062, flip-flops 8,391, clock gates
296, tie cells 102, tie buffers 307, scan-enable tree 1,243, reset tree 1,149
and other buffers 3,869.

Not run
=======

Only r11e was routed, and no trial was judged by the sign-off command, so
slack, electrical limits, DRC and LVS with the kit's decks, IR drop and power
were not measured. The ECO stage and the finish stage were not run.
