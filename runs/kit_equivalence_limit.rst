=========================================
Kit equivalence: the proof time limit
=========================================

``scripts/kit_equivalence.sh`` gives ABC's ``dprove`` at most
``EQUIV_ABC_SECONDS`` (1,800 s unless set) and counts a proof that is not
finished by then as a failure. This run shows that path once, on a planted
fault that the proof cannot decide within a shortened limit. Both inputs are
the synthesized netlists of the clean-checkout run r05. The IHP netlist was
used as it is, and the fault was planted in a scratch copy of the sky130
netlist.

Planted fault
=============

One cell in the sum unit (``ec_sum``) was changed from
``sky130_fd_sc_hd__nand2_1`` to ``sky130_fd_sc_hd__nor2_1``. The cell
(``_4828_``) sits 16 gates deep in the carry chain of the 43-bit lane-sum
adder (``chain_north + chain_south``), and its output reaches
``total_full[17]`` and every bit above it, so 22 of the 27 ``total``
registers. ABC's ``cec`` on the sum unit alone, mapped to generic logic by
Yosys with every register turned into an input and an output, reports
``Networks are NOT EQUIVALENT`` in 0.03 s, so the change is a real difference
in logic and not a redundant gate.

The register ``total`` is loaded on every cycle, but it is seen outside the
sum unit only through the estimate entries, which are written only while
``sum_valid`` is asserted. The bounded search of ``dprove`` found no
difference in 20 frames. The likely cause is the one given for the earlier
``ec_sum`` fault in the port record: the lanes give no valid sum during the
initialization sweep of 1,024 cycles.

Runs
====

Both runs used the script as committed, unchanged, with its work folder
outside the build tree. Below, ``<ihp>`` and ``<sky130>`` stand for the
synthesized netlists (``1_2_yosys.v``) of r05 and ``<scratch>`` for the work
folder::

    EQUIV_WORK=<scratch>/fault/check EQUIV_ABC_SECONDS=300 \
      scripts/kit_equivalence.sh <ihp> <scratch>/sky130_fault.v

    EQUIV_WORK=<scratch>/clean/check \
      scripts/kit_equivalence.sh <ihp> <sky130>

The run with the fault printed the lines below and exited with status 1::

    registers 8390 IHP, 8390 sky130; wrappers 138; clock gates 128
    KIT EQUIVALENCE FAIL: miter not proved within 300 s (<scratch>/fault/check/proof.log)

ABC's own log of that run ends at the bounded search (colour codes
removed)::

    miter                         : i/o =  667/    1  lat =16774  and = 167624  lev = 91
    No output failed in 19 frames.  Time =     2.25 sec
    Reached limit on the number of timeframes (20).

``timeout`` ended ``yosys-abc`` at the limit, and no ABC process was left
running. The unmodified netlists, run afterwards with the default limit,
gave exit status 0 and printed::

    registers 8390 IHP, 8390 sky130; wrappers 138; clock gates 128
    miter                         : i/o =  667/    1  lat =16774  and = 167624  lev = 91
    KIT EQUIVALENCE PASS: registers matched by name and miter proved equal

Its ABC log passes the same bounded search and ends with::

    Networks are equivalent.  Time =   712.40 sec

The table below compares the two runs.

.. list-table:: Kit equivalence with the planted fault and without it
   :header-rows: 1

   * - Item
     - sky130 netlist with the fault
     - sky130 netlist as synthesized
   * - ABC limit
     - 300 s
     - 1,800 s (default)
   * - ABC result
     - cut off by the limit after the 20-frame bounded search
     - equivalent after 712 s
   * - Verdict, exit status
     - ``KIT EQUIVALENCE FAIL``, 1
     - ``KIT EQUIVALENCE PASS``, 0
   * - Wall time of the script
     - 6 min 29 s
     - 13 min 10 s

Outcome
=======

The script fails on a proof that runs out of time and names the limit and the
log in its message, so it was left unchanged. The unmodified proof took 712 s
while other jobs shared the machine (load average 8 to 10), and the default
limit is about 2.5 times that.

Note that the unmodified proof takes longer than 300 s, so the shortened limit
would cut it off as well. The run with the fault therefore shows the time-out
path and its verdict, and it does not show that any limit separates this fault
from a pass. The faulty proof was not run to its end, so whether ``dprove``
would ever find this fault is not known. The earlier fault in ``ec_sum``
recorded in the port record ran for 28 min without a result.

Release 1.1: signal correspondence
==================================

On the synthesized netlists of release 1.1 (run r12) ``dprove`` alone did not
end within the limit, and a trial run of ``&scl; &lcorr; &scorr; &put;
dprove`` ended ``Networks are UNDECIDED`` after 2,043 s with 6,300 latches
left. The registers matched by name are in fact inductive one step at a
time: with every register pair assumed equal, ABC's ``fraig`` proved all
8,391 next-state pairs equal in 13 s. The default ``&scorr`` gives up on
hard SAT calls, and a pair that it gives up on is dropped for good, so about
6,000 pairs behind it never merged. The script now runs
``&get; &scl; &scorr -c -C 100000; &put; dprove``, which uses MiniSat with a
conflict limit of 100,000. The lowest limit tried that reduced the miter
without a give-up was 10,000.

Both runs below used the netlists of run r13 (synthesis of commit 541de67's
RTL and flow, unchanged since 3a75f18) and the script as committed in
541de67, with the default limit of 1,800 s. The fault was planted in a
scratch copy of the sky130 netlist: cell ``_1893_`` of ``ec_regs`` changed
from ``sky130_fd_sc_hd__nor2_1`` to ``sky130_fd_sc_hd__nand2_1``. It feeds
``registers.xrdata[5]`` and through it ``ahb_hrdata[5]``, and a cut of the
sky130 netlists at their registers with ABC's ``cec`` gives ``Networks are
NOT EQUIVALENT`` at that register.

.. list-table:: Kit equivalence of release 1.1 with the planted fault and without it
   :header-rows: 1

   * - Item
     - sky130 netlist with the fault
     - sky130 netlist as synthesized
   * - Miter
     - 16,782 latches
     - 16,782 latches, 140,391 AND nodes
   * - After ``&scl`` and ``&scorr``
     - 3,493 latches, 36,152 AND nodes
     - 0 latches, 0 AND nodes
   * - ABC result
     - ``Networks are NOT EQUIVALENT``, output asserted in frame 1,035, after 923 s
     - ``UNSATISFIABLE`` for the remaining combinational miter
   * - Verdict
     - ``KIT EQUIVALENCE FAIL: miter not proved``
     - ``KIT EQUIVALENCE PASS``
   * - Wall time of the script
     - 1,066 s
     - 129 s

A fault that shows only later than this one could still end at the time
limit rather than on a counter-example, which fails the check as well.
