===========================================
r19: release run of release 1.2.1
===========================================

Run r19 is ``make signoff`` in a clean clone of commit d23d022, which holds
``runs/signoff.csv`` from the record run r18, with its full history, an empty
build folder and the locked limits beside the clone. It started at 07:49 and
ended at 09:42 (113 minutes), with continuous integration running beside it
in another clean clone of the same commit.

The base build took release 1.2's tree from commit 54236c7 and rebuilt its
layout at 8 threads, and its final database had the recorded checksum:

.. code-block:: text

    base_build: PASS: build/base/src/build/flow/results/ihp-sg13g2/galah_ec/eco/6_final.odb of
    commit 54236c7a9517a663aefb78b6b2302e4a05b80fa2 has the recorded sha256
    cf73f668400089f34a9a9c7766530efd604b08779bbf90cbb0169a8a6ab92f0f

The metal-only change moved 81 pins through 22 spares, then gave the three
antenna misses of r18 the same three spare inputs, and its final database is
byte for byte r18's. The verdicts:

.. code-block:: text

    SIGNOFF PARTIAL galah_ec_sky130 (not signed off): 4 passed; open: gatesim; ...
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal
    PASS scan shift: chain lengths 1183 1183 1183 1183 1183 1183 1183 110, each reproduced its pattern
    PASS xprop: 2149 on clk, 1075 on ahb_hclk, 0 unknown, rx_ready high 1027 edges after release
    PASS targets: 6 items
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  frozen       6 of 6 items passed, 267 s
    PASS  rtl          7 of 7 items passed, 854 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN galah_ec (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

The lock check passed at both levels. The record check passed 17 of 17
against r18's figures, so every figure of r18 stands: setup +0.087 ns, hold
+0.050 ns, 77.7 mW, 49,520 placed cells. The sky130 level is open only on its
'tool:' row of the final gate simulation, as in every release, and the mutants
check only on its row (25 of 30, 19 of 20 control).

.. list-table:: Release 1.2.1 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2 (r17)
     - Release 1.2.1 (r19)
   * - Verdict
     - SIGNOFF OPEN (mutants), 29 passed
     - SIGNOFF OPEN (mutants), 30 passed
   * - frozen
     - not applicable
     - pass, 0 changes in base layers, clock tree, ports, pins, outline
   * - Setup, hold (ns)
     - +0.088, +0.050
     - +0.087, +0.050
   * - Power (mW)
     - 77.7
     - 77.7
   * - Run time of ``make signoff``
     - 106 min
     - 113 min

Continuous integration (``.ci/run`` with an empty HOME) passed on d23d022 in
739 s. The views of r18's database, which r19 reproduced byte for byte,
passed ``make views`` on 13 of 13 items (run record r18 and the integration
notes). The mismatch branch of the base checksum was not exercised, because
it needs the base's ECO stage rebuilt first.
