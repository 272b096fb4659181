===========================================
r23: release run of release 1.3
===========================================

Run r23 is ``make signoff`` at 8 threads in a clone of the repository with an
empty build folder and the locked limits beside it. It started at 02:37 on
a clean clone of commit 60fda1e and ended at 06:33 (236 minutes, with continuous integration and two bench checks beside it). At
04:48, while the ECO stage was routing, the clone was fast-forwarded to
commit 45c58ed, the release commit, so that the sign-off command would read
that commit's ``runs/signoff.csv`` (record run of r22), pending list and
testbench. The commits between the two change documents, run records, the
reference model and the testbench, none of which the layout stages read,
and every file that the flow reads is the same in both. The sign-off command
and the own scripts ran on commit 45c58ed, with a clean working tree.

The layout reproduced run r22 exactly. The final database and netlist are
byte for byte r22's, and the GDS differs only in the date stamps of its
library and structure headers (every other record of its 10,311,631 is
equal):

.. code-block:: text

    d1097432fc443f182b474c5921a28fd3ac118d50  r22 .../eco/6_final.odb
    d1097432fc443f182b474c5921a28fd3ac118d50  r23 .../eco/6_final.odb

The verdicts, in the order in which ``make signoff`` runs them:

.. code-block:: text

    SIGNOFF PARTIAL galah_ec_sky130 (not signed off): 4 passed; open: gatesim; ...
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal
    PASS scan shift: chain lengths 1185 1185 1186 1185 1186 1185 1186 110, each reproduced its pattern
    PASS xprop: 2149 on clk, 1075 on ahb_hclk, 0 unknown, rx_ready high 1027 edges after release
    PASS targets: 6 items
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 1117 s
    OPEN  mutants      1 of 2 items passed, 1326 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  rtl          7 of 7 items passed, 1384 s
    PASS  lvs          12 of 12 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1852 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN galah_ec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The lock check passed at both levels, and the record check passed 17 of 17
against the figures of r22's record run, so r22's figures stand: setup
+0.131 ns, hold +0.054 ns at the fast corner, shift setup +4.99 ns, 77.7 mW,
static drop 0.036% (VDD) and 0.035% (VSS), 49,798 placed cells. ``equiv``
proved all 8,408 registers, and ``rtl`` passed with 10 of 28,326 compare
points resting on random cycles. Gate simulation of the final netlist passed
24 of 24, so the parts ``hold_ckpt``, ``ckpt_flag`` and ``pass_end`` pass on
the layout's netlist. Coverage is 99.8% of lines and 98.9% of branches.

The mutants check caught 25 of 30 (at least 26) and 19 of 20 control. Its
survivors are the five of the earlier releases and control draw 105, and
draw 110 is caught by the part ``ckpt_flag``. The IHP level therefore ends
``SIGNOFF OPEN`` on the mutants row of ``signoff/pending``, and release 1.3
is not signed off.

The sky130 level is open only on its 'tool:' row of the final gate
simulation, as in every release, and its synthesized netlist passed all
twelve runs from every start (46,706 cells).

Continuous integration (``.ci/run`` in another clean clone of 45c58ed with
an empty HOME) passed in 1,896 s while this run was in its ECO stage.

Not run on this database: ``make views``, which ran on r22's identical
database (13 of 13, ``runs/r22_layout.rst``).
