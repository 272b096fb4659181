=====================================================
r20: layout of release 1.3, record run
=====================================================

Run r20 lays out release 1.3 from its RTL with ``make eco`` at 8 threads in
the working tree at commit 39a4467, from synthesis to the ECO stage's GDS. It
took 143 minutes, with a sky130 synthesis, the kit equivalence and two bench
runs beside it. The sign-off command then ran with ``--record`` at 8 jobs on
a copy of commit 20c12f5 (the same RTL, flow and constraints, with the new
bench part) and wrote ``runs/signoff.csv``, which the release run compares
with.

Why a new layout
================

The change of ``ec_guard`` adds a flag a line and changes the next state of
the two checkpoint count bits of every line, 32 registers spread over the
guard's sixteen line banks. The spare cells of release 1.2 stand in one base
cluster at ``ec_guard`` and in grid clusters 300 um apart, each with one
flip-flop, so a metal-only change would need 16 flip-flops and new gates at
32 count registers from clusters that hold far fewer. The block is therefore laid out
again, and the scripts of the metal-only change of release 1.2.1 leave the
build (they run at commit 99fc936).

Layout and ECO stage
====================

Global routing had no overflow (Metal2 32.4%, Metal3 37.0%), with setup
-0.250 ns at the slow corner on global-route parasitics. Detailed routing
ended with no violation after 54 minutes, including two rounds of antenna
repair (191 diodes). The ECO stage started from three setup misses at slow
and changed 21 cells:

.. code-block:: text

    eco:   slow  setup  -0.1488  hold   0.0012
    eco:   fast  setup   3.3774  hold   0.0093
    eco: round 1, 0 port buffers, 0 macro output buffers, 0 delay cells, 21 new or resized cells
    eco:   slow  setup   0.1059  hold   0.0811
    eco:   fast  setup   3.3773  hold   0.0498

The spare script kept 27 squares of the 300 um grid (release 1.2 had 28;
``grid_9_3`` fell under 300 cells) and placed 33 clusters, 334 cells with
their ties. The clock stage split the same kind of over-limit tree buffers
as before, and no clock net exceeds 8 loads.

Sign-off
========

The verdict of the record run (54 minutes):

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 3172 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 105 (control): rtl/ec_guard.sv:567: guard.ckpt_write_q is never reset
            note: survivor 110 (control): rtl/ec_guard.sv:588: 'checkpoints[l] == 2'd3' stuck at 1, in the logic of guard.checkpoints
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN galah_ec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``equiv`` proved all 8,408 registers, 131 outputs and 2,966 macro inputs of
the layout equal to its synthesis, and ``rtl`` passed (8,390 of 8,413
registers proved, the rest with no difference in 64 random runs). Gate
simulation passed 24 of 24, so the new part ``hold_ckpt`` passes on the
final netlist. The draw of the mutants check follows the RTL's lines: its
five survivors are those of release 1.2.1, and the control draw now holds
draw 110, the rule of a checkpoint pass that is not clean, which the bench
did not catch. Commit 826d31a adds the bench part ``ckpt_flag`` for it. The
mutants check of continuous integration on commit 35b7779 still gave 25 of
30 and 18 of 20 with draw 110 alive, as the record run of r22 did later
(``runs/r22_layout.rst``). An earlier version of this record said that the
check caught it, which misread that log.

The own scripts on the same database: the kit equivalence passed (8,411
registers), scan shift passed with chains of 1,185 and 1,186 flip-flops and
one of 110 (``HOLD`` and the new flags are in the chains), the four-state
check passed, and the targets script failed on one item:

.. code-block:: text

    placed cells           50449, +1.5% on the plan of 49700        at most 50000              FAIL
    spare cells            266 spares and 68 ties in 33 clusters    1 to 350 with ties         PASS
    FAIL targets: 1 of 6 items failed

Release 1.3 against release 1.2.1
=================================

The figures below are sign-off's, from records r18 and r20, and the cell
classes come from ``scripts/targets.tcl``.

.. list-table:: r20 against r18
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 (r18)
     - Release 1.3 (r20)
   * - Synthesized cells (sign-off size)
     - 41,591 (layout of 40,901)
     - 41,829
   * - Placed cells (at most 50,000)
     - 49,520
     - 50,449
   * - Logic, repair buffers, hold cells, antenna diodes
     - 30,062, 8,866, 669, 213
     - 30,882, 9,050, 551, 221
   * - Flip-flops
     - 8,391 and the spare used as ``HOLD``
     - 8,408
   * - Setup slack, ``func``, slow (ns)
     - +0.087
     - +0.106
   * - Hold slack, slow / typical / fast (ns)
     - +0.092 / +0.062 / +0.050
     - +0.081 / +0.061 / +0.050
   * - Setup slack, ``shift``, slow (ns)
     - +5.25
     - +4.91
   * - Power at the workload (mW)
     - 77.7
     - 78.1
   * - Macros / flip-flops / clock tree / logic (mW)
     - 44.1 / 14.3 / 13.3 / 6.0
     - 44.1 / 14.4 / 13.7 / 5.9
   * - Static drop, VDD / VSS
     - 0.037% / 0.039%
     - 0.028% / 0.033%
   * - Register skew of ``clk``, port skew (ns)
     - ---
     - 0.416, 0.235
   * - Worst fanout, slew, capacitance
     - 7, no miss
     - 7, no miss
   * - Wire length (m)
     - 3.51
     - 3.51

Placed cells
============

The placed-cell target of the specification (at most 50,000) is missed by
449 cells. The layout of release 1.2 placed 30,062 logic cells from a
synthesis of 40,901. The RTL of release 1.2.1 already synthesized to 41,591,
766 more in the lanes, whose RTL did not change, but its layout kept release
1.2's cells. This RTL synthesizes to 41,829, and the layout places 820 more
logic cells and 184 more repair buffers than release 1.2's, while the hold
cells fall by 118. The flag and the ``HOLD`` logic account for a few dozen
cells. The rest is how the synthesis maps units whose RTL is unchanged. The
item stands in ``signoff/pending`` as the first attempt.

``make views`` ran afterwards on this database, each corner in its own
session, in 14 minutes:

.. code-block:: text

    Liberty func slow_1p08V_125C   PASS     362 setup, 361 hold and 278 clock-to-output values by port edge, worst difference 0.26 ps
    Liberty func fast_1p32V_m40C   PASS     362 setup, 361 hold and 278 clock-to-output values by port edge, worst difference 0.10 ps
    PASS check_views: 13 items
