=============================================
r15: make signoff of release 1.1.1
=============================================

Run r15 is ``make signoff`` in a clean clone of commit 7c60357, started with
an empty build folder and with a copy of the locked limits beside the clone,
so that the lock check ran. The design inputs (RTL frozen at 3a75f18,
constraints, flow, ECO stage and sign-off configuration) are those of commit
541de67, as in runs r13 and r14. The testbench is that of release 1.1.1, with
five new parts in five of its twelve runs (specification, section 10.6), and
the limits hold the die area goal of the release 1.1 outline. Commit 7c60357
holds ``runs/signoff.csv`` from run r13, so the record check compared with
it. Nothing was written inside the clone during the run.

Verdict
=======

``make signoff`` exited with status 0 after 100 minutes, while continuous
integration of the same commit ran beside it for its first 13. The last
lines of its sign-off runs and of the own scripts were:

.. code-block:: text

    SIGNOFF PARTIAL galah_ec_sky130 (not signed off): 4 passed; open: gatesim; not run: ...
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal
    PASS scan shift: chain lengths 1183 1183 1183 1183 1183 1183 1183 110, each reproduced its pattern
    PASS xprop: 2149 on clk, 1075 on ahb_hclk, 0 unknown, rx_ready high 1027 edges after release
    PASS targets: 5 items
    SIGNOFF OPEN galah_ec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The lock check passed at both levels. The goals check passed with the die
area of 5,822,900 um2 inside the new goal of 5,790,000 to 5,860,000 um2. The
record check passed on all 17 figures. The one open item is the mutants
check on its pending row:

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 760 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors are draws 1, 2, 15, 25 and 26 of the main draw and control
mutant 105, each read in section 10.3 of the specification. Draw 17 is now
caught by run ``impulse`` (its part ``guard_power``), and control mutant 111
by run ``fabric_reset`` (its part ``reset_traffic``). Release 1.1.1 is
therefore not signed off.

Reproduction
============

The synthesized netlist differs from r14's only in the source paths of its
attributes. The floorplan, placed and routed databases, the ECO stage's
``6_final.odb`` and its final netlist are byte for byte those of run r14, and
the GDS differs only in its date records. Every layout figure of r14 is
therefore a figure of r15.

Testbench
=========

All twelve runs passed on the RTL, on the IHP synthesized and final netlists
from three random starts and from all ones (gatesim 24 of 24), and on the
sky130 synthesized netlist from every start (12 of 12). The diff of ``tb/``
against commit 72cbd4b adds 1,087 lines and removes 25. Of the 25, 20 are
lines of the initial block that the diff shows as moved below the new
function ``part_defaults`` (18 return unchanged and 2 are blank), and 5 are
the one-line case entries of the host runs, replaced by blocks that call the
same task first. No check and no stimulus of the twelve runs was removed.

Against r14
===========

.. list-table:: Release 1.1 (r14) and release 1.1.1 (r15)
   :header-rows: 1

   * - Item
     - r14
     - r15
   * - Setup slack, func, slow (ns)
     - +0.101
     - +0.101
   * - Hold slack, fast (ns)
     - +0.084
     - +0.084
   * - Power at the workload (mW)
     - 77.8
     - 77.8
   * - Placed cells
     - 49,562
     - 49,562
   * - Die area goal
     - not in the limits
     - pass, 5.823 mm2
   * - Lock
     - not applicable (no lock beside the clone)
     - pass
   * - Coverage, lines / branches
     - 99.8% / 98.4%
     - 99.8% / 98.8%
   * - Mutants, all / control
     - 24 of 30 / 18 of 20
     - 25 of 30 / 19 of 20
   * - Passed checks
     - 28
     - 29
   * - Make signoff, wall time
     - 96 min
     - 100 min
   * - Verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF OPEN (mutants)

Not run
=======

* The kit's extra DRC rules, which ``[decks]`` leaves out, and the metal
  density check.
* The sky130 level's gate simulation of a final netlist, which stands in
  ``signoff/pending`` with a reason that starts with 'tool:'.
* ``scripts/mutant_equivalence.sh``, which is not part of ``make signoff``
  and fails while its cases of draws 15, 17, 25 and 26 and of control
  mutant 111 stay undecided (the testbench now catches 17 and 111).
* ``make views``. The layout is that of r14, whose views are checked in
  ``runs/r14_views.rst``.
