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

Not run: the sign-off command, ``make views`` and the own scripts other
than the targets script on this database. The figures above are the ECO
stage's own extraction, not sign-off's. Its record run and a release run
are the next work.
