=============================================
r13: whole flow of release 1.1, record run
=============================================

Run r13 is the whole ``make signoff`` chain of release 1.1 in a scratch copy
of the working tree of commit 541de67, with an empty build folder and 8
threads at every stage: synthesis of the RTL frozen at 3a75f18, floorplan,
placement, clock tree, routing, the ECO stage and GDS, then the sky130 level,
the project's own scripts and the sign-off command with ``--record``. Its
recorded figures are ``runs/signoff.csv`` of commit 72cbd4b, which the
release run compares with. The ECO stage ran twice: the first try stopped
on its own clock split (below), and the second ran the script of 541de67.

Layout
======

Synthesis gave 40,901 cells, the same as r11e. Global routing had no
overflow (Metal2 32.7%, Metal3 36.9% of capacity used), and detailed
routing ended with no violation after 34 minutes. The routed database
before the ECO stage had 9 setup misses at the slow corner (worst
-0.102 ns) and the three clock roots over the fanout limit that r12 found.

.. code-block:: text

    eco: before
    eco:   slow  setup  -0.1024  hold   0.0578
    eco:   fast  setup   3.4911  hold   0.0197
    eco: clknet_0_reference\/wdata_clk split from 16 loads into 2 branches
    eco: clknet_0_guard\/state_clk split from 32 loads into 4 branches
    eco: clknet_0_ahb_hclk split from 16 loads into 2 branches
    eco: round 1, 0 port buffers, 0 macro output buffers, 8 clock branch buffers, 0 delay cells, 474 new or resized cells
    eco: after round 1
    eco:   slow  setup   0.1008  hold   0.2198
    eco:   fast  setup   3.5033  hold   0.0838

The first try of the ECO stage stopped with ODB-0370 when the split moved a
first-level tree buffer to its branch, because the stage protects the tree's
buffers and nets (``setDoNotTouch``) before it repairs, and odb refuses to
reconnect a protected instance. The split now lifts the protection of the
net and of each load while it reconnects them, and protects the new branch
nets and buffers like the rest of the tree. The fix was tried on the routed
database with the stage's protection applied before the stage ran again.

Verdict
=======

The own scripts and the sign-off command ended as below.

.. code-block:: text

    SIGNOFF PARTIAL galah_ec_sky130 (not signed off): 3 passed; open: gatesim; not applicable: lock; ...
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal
    PASS scan shift: chain lengths 1183 1183 1183 1183 1183 1183 1183 110, each reproduced its pattern
    PASS xprop: 2149 on clk, 1075 on ahb_hclk, 0 unknown, rx_ready high 1027 edges after release
    PASS targets: 5 items
    SIGNOFF OPEN galah_ec (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants check is the one open item, on its pending row (24 of 30
caught, 18 of 20 control mutants). Electrical passed with a worst fanout of
6, and ir passed with the crossings of the new outline. Record was not
applicable because the run wrote the record.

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

The setup path is the guard's interval count of the line whose residual was
just applied, which the first ECO round sized to 0.1 ns of margin.

Against r10
===========

.. list-table:: Release 1.0 (r10) and release 1.1 (r13)
   :header-rows: 1

   * - Item
     - r10
     - r13
   * - Synthesized cells
     - 55,289
     - 40,901
   * - Placed cells
     - 63,368
     - 49,562
   * - Standard-cell area, placed (um2)
     - 1,091,135
     - 1,023,269
   * - Die (mm2)
     - 6.025
     - 5.823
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
   * - Static drop, worst rail
     - 0.047% (VDD)
     - 0.040% (VSS)
   * - Clock skew at the port registers, clk, slow (ns)
     - ---
     - 0.189 (at most 0.5)
   * - Wire length (m)
     - 3.63
     - 3.51
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)

Not run
=======

* ``lock``, which is not applicable in a copy without the locked folder
  beside it. ``signoff lock`` passes in the working tree.
* The kit's extra DRC rules, which ``[decks]`` leaves out.
* The sky130 level's gate simulation of a final netlist (pending, 'tool:').
* The kit equivalence ran after the chain, with the script of 541de67, in
  129 s.
* ``scripts/mutant_equivalence.sh``, which is not part of ``make signoff``.
