=============================================
r14: make signoff of release 1.1
=============================================

Run r14 is ``make signoff`` in a clean clone of commit 72cbd4b, started with
an empty build folder: synthesis of the RTL frozen at 3a75f18, floorplan,
placement, clock tree, routing, the ECO stage and GDS, then the sky130
level, the kit equivalence, the scan shift, the four-state reset check, the
targets script and the whole sign-off run of the IHP level. Commit 72cbd4b
already held ``runs/signoff.csv`` from run r13, whose design inputs are the
same (commit 541de67), so the record check compared with it.

While the sky130 synthesis ran, the layout picture was written inside the
clone from its ECO report image and the file was then restored from git.
No check had started, and ``git status`` was clean before the first check
and after the run.

Verdict
=======

``make signoff`` exited with status 0 after 96 minutes. The last lines of
its sign-off runs and of the own scripts were:

.. code-block:: text

    SIGNOFF PARTIAL galah_ec_sky130 (not signed off): 3 passed; open: gatesim; not applicable: lock; ...
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal
    PASS scan shift: chain lengths 1183 1183 1183 1183 1183 1183 1183 110, each reproduced its pattern
    PASS xprop: 2149 on clk, 1075 on ahb_hclk, 0 unknown, rx_ready high 1027 edges after release
    PASS targets: 5 items
    SIGNOFF OPEN galah_ec (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The one open item is the mutants check on its pending row (24 of 30 caught,
at least 26; 18 of 20 control mutants). Release 1.1 is therefore not signed
off. The record check passed on all 17 figures, each equal to the value of
run r13.

Reproduction
============

The synthesized netlist differs from r13's only in the source paths of its
attributes. The floorplan, placed, clock-tree and routed databases, the ECO
stage's databases, the final netlist and the final ``6_final.odb`` are byte
for byte those of run r13. The GDS differs only in its date records, and
the SPEF only in its date line. Every figure of r13 is therefore a figure of
r14, and the documents that name r13 hold for the release run.

Worst paths
===========

.. code-block:: text

    setup/func/slow_1p08V_125C  +0.10083 ns  guard/rec_applied_line[3]$_DFF_PN0_/Q
                                             to guard/g_count[2].line_count[15]$_DFF_PN0_/D
    hold/func/slow_1p08V_125C   +0.21982 ns  g_lane[2].lane/coef_new[19]$_DFF_PN0_/Q
                                             to g_lane[2].lane/bank/sram/B_DIN[19]
    hold/func/typ_1p20V_25C     +0.14063 ns  g_lane[6].lane/coef_new[10]$_DFF_PN0_/Q
                                             to g_lane[6].lane/bank/sram/B_DIN[10]
    hold/func/fast_1p32V_m40C   +0.083808 ns scheduler/ref_sample[4]$_DFF_PN0_/Q
                                             to scheduler/g_line[15].line_sample[4]$_DFF_PN0_/D

Against r10
===========

.. list-table:: Release 1.0 (r10) and release 1.1 (r14)
   :header-rows: 1

   * - Item
     - r10
     - r14
   * - Synthesized cells
     - 55,289
     - 40,901
   * - Placed cells
     - 63,368
     - 49,562
   * - Standard-cell area, placed (um2)
     - 1,091,135
     - 1,023,269
   * - Die
     - 3,100.8 x 1,942.9 um, 6.025 mm2
     - 3,050.4 x 1,908.9 um, 5.823 mm2
   * - Setup slack, func, slow (ns)
     - +0.110
     - +0.101
   * - Hold slack, slow / typical / fast (ns)
     - +0.219 / +0.147 / +0.094
     - +0.220 / +0.141 / +0.084
   * - Setup slack, shift, slow (ns)
     - +3.36
     - +5.26
   * - Power at the workload (mW)
     - 118.9
     - 77.8
   * - Macros / flip-flops / clock tree / logic (mW)
     - 65.3 / 26.4 / 16.4 / 10.7
     - 44.1 / 14.1 / 13.5 / 6.1
   * - Static drop, VDD / VSS
     - 0.047% / 0.040%
     - 0.034% / 0.040%
   * - Coverage, lines / branches
     - 99.6% / 98.2%
     - 99.8% / 98.4%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 24 of 30 / 18 of 20
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Make signoff, wall time
     - 248 min
     - 96 min
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)

The wall times were taken on different machines.

Hand-off views
==============

``make views`` was run in the clone after the run, on its
``eco/6_final.odb``. Its check is given in ``runs/r14_views.rst``.

Not run
=======

* ``lock``, which is not applicable in a clone that has no locked folder
  beside it. ``signoff lock`` passes in the working tree.
* The kit's extra DRC rules, which ``[decks]`` leaves out.
* The sky130 level's gate simulation of a final netlist, which stands in
  ``signoff/pending`` with a reason that starts with 'tool:'. Its twelve runs
  on the synthesized netlist passed from every start.
* ``scripts/mutant_equivalence.sh``, which is not part of ``make signoff``
  and fails while survivors 15, 25 and 26 and control mutant 111 stay
  undecided.
* Metal density fill, which the block leaves to the chip.
