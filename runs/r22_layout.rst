=====================================================
r22: second layout of the release 1.3 RTL
=====================================================

Run r22 is ``make eco`` at 8 threads in a clean clone of commit 9f799a2, with
private names numbered per module before synthesis (commit 0f5758c) and the
spare grid held to its bound (commit 9f799a2). Its first start stopped in
global placement on the bound, which commit 9f799a2 mends:

.. code-block:: text

    Error: global_place.tcl, 78 spares: 354 cells with ties, over the bound of 350
    Spares: 29 squares with at least 300 cells, the densest 28 kept
    Spares: 34 clusters, 344 cells with ties (bound 350), table in .../3_spares.rpt

Synthesis gave 41,153 cells. Global routing had no overflow. The ECO stage
changed 19 cells:

.. code-block:: text

    eco:   slow  setup   0.0181  hold   0.0294
    eco:   fast  setup   3.5813  hold   0.0147
    eco: after round 1
    eco:   slow  setup   0.1312  hold   0.0820
    eco:   fast  setup   3.5807  hold   0.0539

``scripts/targets.tcl`` on its final database passes all six items:

.. code-block:: text

    placed cells           49798, +0.2% on the plan of 49700        at most 50000              PASS
    spare cells            274 spares and 70 ties in 34 clusters    1 to 350 with ties         PASS
    PASS targets: 6 items

.. list-table:: r22 against r20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r22
   * - Synthesized cells
     - 41,839
     - 41,153
   * - Placed cells (at most 50,000)
     - 50,449
     - 49,798
   * - Logic, repair buffers, hold cells
     - 30,882, 9,050, 551
     - 30,268, 8,875, 695
   * - ECO stage setup, slow / hold, fast (ns)
     - +0.106 / +0.050
     - +0.131 / +0.054

The session that ran ``make eco`` ended during the stage report, after the
ECO stage had written ``6_final.odb``. The last two commands of the ``eco``
recipe (``do-6_report do-gds`` and the copy of the synthesized netlist) were
then run by hand in a clone of commit 60fda1e, whose flow, constraints and
RTL are those of 9f799a2.

Sign-off
========

The sign-off command ran with ``--record`` at 8 jobs on a clone of commit
60fda1e with the build of r22 (47 minutes, with the release run's flow
beside it) and wrote ``runs/signoff.csv``:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 539 s
    PASS  slack        42 of 42 items passed, 884 s
    PASS  lvs          12 of 12 items passed, 2264 s
    OPEN  mutants      1 of 2 items passed, 2781 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 105 (control): rtl/ec_guard.sv:567: guard.ckpt_write_q is never reset
            note: survivor 110 (control): rtl/ec_guard.sv:588: 'checkpoints[l] == 2'd3' stuck at 1, in the logic of guard.checkpoints
    SIGNOFF OPEN galah_ec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``equiv`` proved all 8,408 registers, 131 outputs and 2,966 macro inputs
equal to the synthesis, and ``rtl`` passed (8,397 of 8,413 registers proved,
the rest with no difference in 64 random runs). Gate simulation of the final
netlist passed every run from every start, DRC ran 590 rules with no marker,
and LVS compared 654,531 instances and 50,397 nets with no fault.

Control mutant 110 survives here as it did in run r20. The mutants check of
continuous integration on commit 35b7779 also left it alive (18 of 20
control, ``runs`` of that check), so the bench part ``ckpt_flag`` does not
catch the mutant that the check makes. Commit c092d75 said the opposite,
which was a misreading of that log. The check's mutated netlist shows the
reason: the mutant sits on line 2's copy of the count logic alone, and
``ckpt_flag`` drove line 9. The part now drives all sixteen lines and reads
each line's ``LINE_STATE``. With it, ``signoff run --only
lock,design,bench,mutants`` with that bench (and the part ``pass_end``) gives 25 of 30
and 19 of 20, with draw 110 caught by run ``errors``:

.. code-block:: text

    BENCH CHECK edge 102674: line 2 reads V = 2 and L = 0 after an unclean checkpoint pass and a later flag, V = 0 and L = 0 required
    110,control,caught,test=errors,"rtl/ec_guard.sv:588: 'checkpoints[l] == 2'd3' stuck at 1, in the logic of guard.checkpoints"

The own scripts on the same database all passed: kit equivalence (8,411
registers), scan shift (chains of 1,185 and 1,186 flip-flops and one of
110), the four-state check and the targets script (six items). ``make
views`` passed 13 of 13, with the Liberty arcs within 0.22 ps of sign-off.
The sky130 level's final gate simulation was tried again and stopped on the
same 'tool:' error as before (the sky130 build has no routed database).

.. list-table:: r22 against r20, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r22
   * - Setup slack, ``func``, slow (ns)
     - +0.106
     - +0.131
   * - Hold slack, fast (ns)
     - +0.050
     - +0.054
   * - Setup slack, ``shift``, slow (ns)
     - +4.91
     - +4.99
   * - Power at the workload (mW)
     - 78.1
     - 77.7
   * - Static drop, VDD and VSS
     - 0.028%, 0.033%
     - 0.036%, 0.035%
   * - Wire length (m)
     - 3.509
     - 3.549
