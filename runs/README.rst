==============
Galah-EC runs
==============

Each row below is one run of the IHP flow on the full design. WNS and TNS
are slow-corner setup in mode ``func``, hold is the worst hold slack at the
fast corner, and area is the standard-cell area without macros. Figures of
placed runs use placement parasitics and ideal clocks; those of routed runs
are sign-off's, with extracted parasitics. DRC is the router's count. A dash
marks a figure that the run did not reach.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 14 9 9 9 9 8 8 10

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 72aa92d
     - placement
     - -0.358
     - -16.5
     - -0.68 (ideal)
     - 0 (trial)
     - ---
     - 57,200
     - 990,649
   * - r02
     - 23500c9
     - placement
     - -0.51
     - -31.1
     - ---
     - ---
     - ---
     - 60,626
     - 991,355
   * - r03
     - 23500c9
     - GDS
     - +0.191
     - 0
     - -0.047
     - 0
     - 0
     - 62,156
     - 1,078,401
   * - r04
     - 23500c9
     - ECO of r03
     - +0.189
     - 0
     - +0.065
     - 0
     - 0
     - 62,652
     - ---
   * - r05
     - de6f3e9
     - GDS, whole sign-off
     - +0.166
     - 0
     - -0.035
     - 0
     - 0
     - 62,608
     - 1,080,785
   * - r06
     - 23500c9
     - second ECO of r03
     - +0.188
     - 0
     - +0.066
     - 0
     - 0
     - 62,677
     - 1,084,973
   * - r07
     - de6f3e9
     - ECO of r05, sign-off
     - +0.178
     - 0
     - +0.052
     - 0
     - 0
     - 63,100
     - 1,087,521
   * - r08
     - de6f3e9
     - ECO of its own layout, sign-off
     - +0.088
     - 0
     - +0.074
     - 0
     - 0
     - 63,302
     - 1,090,500
   * - r09
     - de6f3e9
     - ECO (stopped, then fixed)
     - +0.110
     - 0
     - +0.094
     - 0
     - 0
     - 63,368
     - ---
   * - r10
     - de6f3e9
     - GDS, ECO, whole sign-off
     - +0.110
     - 0
     - +0.094
     - 0
     - 0
     - 63,368
     - 1,091,135
   * - r11a
     - trial
     - placement, clock tree
     - -0.43
     - -18.4
     - ---
     - ---
     - ---
     - 58,943 after the tree
     - ---
   * - r11b
     - trial
     - placement, clock tree
     - -0.83
     - -33.4
     - ---
     - ---
     - ---
     - 49,136 after the tree
     - ---
   * - r11c
     - trial
     - placement
     - -0.36
     - -11.5
     - ---
     - ---
     - ---
     - 44,875
     - ---
   * - r11d
     - trial
     - placement
     - -0.38
     - -15.6
     - ---
     - ---
     - ---
     - 45,086
     - ---
   * - r11e
     - 3a75f18
     - detailed route
     - 0.00 placed, -0.39 after the tree, -0.24 global route
     - -1.44 global route
     - ---
     - 0
     - 0
     - 49,085 routed
     - ---
   * - r12
     - 3a75f18
     - ECO on r11e, sign-off
     - +0.103
     - 0
     - +0.083
     - 0
     - 0
     - 49,545
     - ---
   * - r13
     - 3a75f18
     - GDS, ECO, whole sign-off
     - +0.101
     - 0
     - +0.084
     - 0
     - 0
     - 49,562
     - 1,023,269
   * - r14
     - 3a75f18
     - make signoff, clean clone of 72cbd4b
     - +0.101
     - 0
     - +0.084
     - 0
     - 0
     - 49,562
     - 1,023,269
   * - r15
     - 3a75f18
     - make signoff, clean clone of 7c60357
     - +0.101
     - 0
     - +0.084
     - 0
     - 0
     - 49,562
     - 1,023,269
   * - r16a
     - 3a75f18
     - ECO stage, first spare mix
     - +0.135 (ECO)
     - 0
     - +0.040 (ECO)
     - 0
     - 0
     - 49,547
     - ---
   * - r16
     - 3a75f18
     - ECO stage, sign-off with --record
     - +0.088
     - 0
     - +0.050
     - 0
     - 0
     - 49,520
     - 1,021,366
   * - r17
     - 3a75f18
     - make signoff, clean clone of 54236c7
     - +0.088
     - 0
     - +0.050
     - 0
     - 0
     - 49,520
     - 1,021,366
   * - r18
     - 4b5cad6
     - metal-only change on the rebuilt base of 54236c7, record run
     - +0.087
     - 0
     - +0.050
     - 0
     - 0
     - 49,520
     - 1,021,366
   * - r19
     - 4b5cad6
     - make signoff, clean clone of d23d022
     - +0.087
     - 0
     - +0.050
     - 0
     - 0
     - 49,520
     - 1,021,366
   * - r20
     - 39a4467
     - GDS and ECO, record run on 20c12f5
     - +0.106
     - 0
     - +0.050
     - 0
     - 0
     - 50,449
     - 1,026,790
   * - r22
     - 39a4467
     - GDS and ECO of 9f799a2, record run on 60fda1e
     - +0.131
     - 0
     - +0.054
     - 0
     - 0
     - 49,798
     - 1,019,963
   * - r23
     - 39a4467
     - release run, ``make signoff`` of 45c58ed
     - +0.131
     - 0
     - +0.054
     - 0
     - 0
     - 49,798
     - 1,019,963

Rows r11a to r11d are trials of uncommitted working trees on the way to
release 1.1. Their cells are placed cells unless marked. Row r16a gives the
ECO stage's own figures, since sign-off did not judge it.

The records below describe the runs that decided something.

* ``r01_first_placement.rst``: cell count by class, outline, the scan-enable
  paths.
* ``r03_first_route.rst``: scan-enable tree, shared tie buffers, early macro
  clock, the first route and the first sign-off of timing and layout.
* ``r04_eco.rst``: the scripted ECO on the routed database.
* ``r05_clean_signoff.rst``: ``make signoff`` from a clean checkout, with the
  whole sign-off run.
* ``r06_eco_second_round.rst``: a second ECO round, and why its repair leaves
  a capacitance miss.
* ``r07_clean_eco.rst``: the ECO stage on the clean-checkout layout, the
  database that ``make signoff`` now judges.
* ``r08_flow_fixes.rst``: the electrical and hold fixes in the flow, class by
  class, and the port-buffer netlist fault.
* ``r09_eco_protected_nets.rst``: the ECO stage stopped on a clock-gate
  enable, and the fix.
* ``r10_final_signoff.rst``: ``make signoff`` of release 1.0 from a clean
  checkout, with the verdict, worst paths and a comparison with r05 and r07.
* ``r10_views.rst``: the hand-off views of r10's database and their check.
* ``r11_recovery_trials.rst``: placement trials of the recovery plan of
  release 1.1, the timing of the Brent-Kung trees and the cell count by class.
* ``r12_eco_signoff.rst``: the ECO stage with setup sizing on r11e, and the
  first sign-off of release 1.1 (clock roots over the fanout limit, IR
  sources of the old outline).
* ``r13_record_run.rst``: the whole flow of release 1.1 at 8 threads with the
  clock-root split, whose figures ``runs/signoff.csv`` records.
* ``r14_release_run.rst``: ``make signoff`` of release 1.1 from a clean
  checkout, with the verdict, worst paths and a comparison with r10.
* ``r14_views.rst``: the hand-off views of r14's database and their check.
* ``r15_release_run.rst``: ``make signoff`` of release 1.1.1, the testbench
  with its new parts, with the lock beside the clone, the verdict and a
  comparison with r14.
* ``r16_record_run.rst``: the layout of release 1.2 with spares and the
  clock split in the clock stage, its record run, the clock skew by corner,
  the mutants logs, the trial metal-only change, the flow's drop estimate
  explained, and the first spare mix (r16a).
* ``r17_release_run.rst``: ``make signoff`` of release 1.2 from a clean
  checkout, with the verdict, a comparison with r13 and r16, and its views.
* ``r18_record_run.rst``: release 1.2.1: the base of release 1.2 rebuilt from
  its commit, the synthesized difference, the revision patch alone, the six
  builds of the ``HOLD`` patch, the planted faults of the change stage, the
  mutants trial with a larger ``patience``, and the record run.
* ``r19_release_run.rst``: ``make signoff`` of release 1.2.1 from a clean
  clone with its history, with the verdict and a comparison with r17.
* ``r20_record_run.rst``: release 1.3 laid out again from its RTL, why a
  metal-only change did not serve, its record run, the control mutant that
  the new rule exposed, and the placed-cell miss.
* ``r22_layout.rst``: the second layout of the release 1.3 RTL, with private
  names numbered per module and the spare grid held to its bound, within
  the placed-cell target, and its record run, views and own scripts.
* ``r23_release_run.rst``: ``make signoff`` of release 1.3, which
  reproduced r22 byte for byte, with the verdict.
* ``kit_equivalence_limit.rst``: the kit equivalence script fails when its
  proof time limit runs out, shown on a planted fault, and the proof of
  release 1.1 by signal correspondence with its planted fault.
