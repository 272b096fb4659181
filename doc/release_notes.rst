===============================
Galah-EC release notes
===============================

.. sectnum::

Release 1.3
===========

Release 1.3 has the design inputs of commit 45c58ed and is not signed off.
Its release run r23 gave ``SIGNOFF OPEN`` on ``galah_ec`` with only the
mutants check open, and every own script passed. It mends the adaptation hold of release 1.2.1. A checkpoint pass in flight at a
write of ``CKPT_INTERVAL`` now advances the live slot but adds no
checkpoint, so after ``HOLD`` and a write of ``CKPT_INTERVAL`` every counted
checkpoint holds the held set, whatever the gap between the two writes. The
block is laid out again from its RTL, because the change reaches the
checkpoint count of all sixteen lines, which the spare cells near the guard
cannot rebuild.

Changes
-------

The changes of release 1.3 and their reasons are listed below.

.. list-table:: Changes since release 1.2.1
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - A checkpoint pass in flight at a ``CKPT_INTERVAL`` write, one for
       which the write is performed from its decision point *D* to
       ``D + 27``, advances *L* and leaves *V* at 0 (interface, section 10)
     - In release 1.2.1 such a pass set *V* = 1, and its checkpoint held the
       set from before its own update. With the fabric clock slightly fast,
       the two writes of the hold sequence can be performed 19 edges apart,
       and a rollback then restored a set other than the held one
   * - The layout is built again by ``make eco``, and ``make signoff`` judges
       it without a ``[frozen]`` table. ``HOLD`` is an ordinary flip-flop in
       the scan chains
     - A metal-only change would need logic at each line's checkpoint count
   * - ``make base``, ``make difference`` and ``make metal`` leave the
       Makefile. Their scripts (``scripts/base_build.sh``,
       ``scripts/synth_difference.py``, ``flow/metal_eco.tcl``) stay in the
       tree and run at commit 99fc936
     - The layout no longer rests on release 1.2's base layers
   * - The testbench's ``errors`` run gains the parts ``hold_ckpt`` and
       ``ckpt_flag``, and the bench's fabric clock can shorten one phase
     - The new outcome needs a test that places both writes on the edges of
       a checkpoint pass, and fails on release 1.2.1's RTL. Checkpoint
       passes made unclean at *V* = 0 and *V* = 1 test the count rule
   * - The reference model applies a pass end after every event of the
       end's edge ``D + 27``, judges an impulse by its event edge, and takes
       a decision after the residual of the edge before. The ``checkpoint``
       run gains the part ``pass_end``, with impulses at ``D - 1``,
       ``D + 26`` and ``D + 27`` and a flag at ``D + 27``
     - The model applied the end one edge early and judged impulses one
       edge late, unlike the RTL and the specification (section 4.2). A
       flag at ``D + 27`` at *V* = 0 and impulses at ``D - 1`` and
       ``D + 26`` showed the difference at the ports. The part fails with
       the old model
   * - The synthesis numbers private names per module before mapping, in
       both kits, and the spare script keeps the densest grid squares that
       the bound of 350 cells leaves room for
     - Identical lanes then map alike, which keeps the placed cells within
       50,000, and the spares stay within their bound when more squares
       reach 300 cells
   * - Documents: the outcomes outside the rate contracts, an event at the
       end of a restore pass, a transfer waiting when ``rst_n`` falls, the
       arrival of statistics increments, a ``CKPT_INTERVAL`` write against
       an event, and the order in which ``ec_regs`` drops ``xack`` and
       ``core_busy``
     - The block already behaved so, and the documents left these open or
       stated them wrongly

``ID`` still reads revision 1 (0x4543_0108), so software cannot tell release
1.3 from release 1.2.1 by that register.

Results
-------

The layout judged for release 1.3 is run r22, ``make eco`` of commit
9f799a2, which places 49,798 cells against at most 50,000 from a synthesis
of 41,153. Sign-off with ``--record`` on that layout (commit 60fda1e) gave
SIGNOFF OPEN on ``galah_ec`` with 28 checks passed and only the mutants
check open.
``equiv`` proved all 8,408 registers equal to the synthesis, ``rtl``
passed, and gate simulation of the final netlist passed every run from
every start. Setup is +0.131 ns, hold +0.054 ns, power 77.7 mW and the
worst static drop 0.036%. The kit equivalence, scan shift, four-state and
targets checks passed, and so did the views (13 of 13). The sky130
level's gate simulation of a final netlist still stops on its 'tool:' row,
and the synthesized sky130 netlist passes all twelve runs from every start.

The mutants check of that run caught 25 of 30 (at least 26) and 18 of 20
control. Control mutant 110, which the new rule brought into the draw, changes the
count rule of line 2 alone. It survived the record run, whose part
``ckpt_flag`` drove line 9 only, and continuous integration on commit
35b7779 (18 of 20). The part now drives all sixteen lines and catches it,
which gives 25 of 30 and 19 of 20 (specification, section 10.3). The figures against release 1.2.1 are in
the specification, section 13.

The release run r23 is ``make signoff`` of commit 45c58ed with an empty
build folder. It rebuilt r22's final database byte for byte, the record
check passed 17 of 17 against r22's figures, and it ended ``SIGNOFF OPEN``
on ``galah_ec`` with 29 checks passed and only the mutants check open (25 of
30, 19 of 20). Gate simulation of the final netlist passed 24 of 24. The
sky130 level ended ``SIGNOFF PARTIAL`` on its 'tool:' row, and the kit
equivalence, scan shift, four-state and targets scripts passed. The run
began on a clean clone of commit 60fda1e and was fast-forwarded to 45c58ed
during the ECO stage. The commits in between change documents, run records,
the reference model and the testbench, which the layout stages do not read.
Continuous integration passed in a clean clone of 45c58ed in 1,896 s.

Release 1.2.1
=============

Release 1.2.1 adds ``HOLD``, bit 16 of ``FROZEN``, which stops the adaptation
of every line at once, and sets the revision in ``ID`` to 1. The change is
made in the metal layers alone through the spare cells of release 1.2, whose
base layers it keeps exactly, and the changed RTL is proved equal to the
changed layout.

Changes
-------

The changes of release 1.2.1 and their reasons are listed below.

.. list-table:: Changes since release 1.2
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - ``HOLD`` (``FROZEN`` bit 16, read-write, cleared by a core reset):
       while it is 1 the update term of every pass is zero, sampled at
       ``D + 8`` (interface, section 9.4)
     - Software stops and resumes all sixteen lines with one transfer,
       instead of sixteen ``STEP`` writes that it must save and restore
   * - ``ID`` reads 0x4543_0108 (revision 1)
     - The revision of this release
   * - A write to ``FROZEN`` is no longer ignored: bit 16 takes the written
       value
     - ``HOLD`` is read-write. Software that wrote ``FROZEN`` with bit 16
       set (a register walk, say) now holds the adaptation
   * - ``make base`` builds the base layers from commit 54236c7 of release
       1.2 and checks their checksum, ``make difference`` proves which
       registers the RTL change alters, and ``make metal`` makes the change
       through 25 spares (specification, section 12)
     - The base layers must be exactly release 1.2's, and each edit of the
       change must follow from the RTL
   * - ``make signoff`` judges the changed layout against the changed RTL,
       with ``frozen`` against the rebuilt base
     - The release is signed off as a metal-only change
   * - A clone of the repository must hold the history back to commit
       54236c7, or ``make base`` stops
     - The base layers are built from that commit
   * - The testbench's ``errors`` run gains the part ``hold``, and its AHB
       master no longer replaces a transfer held in wait states by the next
       one
     - ``HOLD`` needs its own tests, and the bench had silently dropped 6 of
       the 8 back-to-back transfers of ``errors``

Results
-------

The release run r19, ``make signoff`` in a clean clone of commit d23d022
with its history, rebuilt the base layers with the recorded checksum and the
change byte for byte as the record run r18 made it. It gave SIGNOFF OPEN on
``galah_ec`` with only the mutants check open (30 checks passed, the record
check 17 of 17), ``equiv`` and ``rtl`` passed, and ``frozen`` found no change
in the base layers, clock tree, ports, pins, pin order or outline. The sky130
level ended SIGNOFF PARTIAL on its 'tool:' row as before, and the kit
equivalence, scan shift, four-state and targets checks passed. Setup is
+0.087 ns, hold +0.050 ns and power 77.7 mW, with the 49,520 placed cells of
release 1.2. Release 1.2.1 is not signed off while the mutants row stands
(25 of 30 caught, at least 26). Metal density fill and test patterns are left
to the chip, and ``HOLD`` is outside the scan chains.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells in its base layers and a clock
tree that is legal as the clock stage builds it. Its RTL (frozen at
3a75f18), outline, macros, floorplan and constraints are those of release
1.1. The next release changes the function through the spares in the metal
layers alone, and is judged against this release's final database.

Changes
-------

The changes of release 1.2 and their reasons are listed below.

.. list-table:: Changes since release 1.1.1
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - 34 spare clusters, 274 spares and 70 ties, placed and fixed after
       global placement (specification, section 8.5)
     - A metal-only fix needs gates, a delay cell and flip-flops already in
       the base layers, within about 350 cells so that the placed cells stay
       under 50,000
   * - A select and a revision cluster beside ``xrdata``, which can set
       ``ID`` bits 15:8
     - The block's revision is set in metal, and after synthesis those bits
       carry no term of ``ID``
   * - Spare flip-flops on their domain's clock tree and reset, without
       ``dont_touch``, and two of them in ``ec_ahb``
     - A fix then needs no clock or reset wiring, the tree builder must
       reconnect their clock pins, and a fabric-side synchronizer needs two
   * - Tree buffers over eight loads are split in the clock stage, which
       fails if any clock net leaves it over eight
     - The tree is legal as built, and the ECO stage repairs only timing
       and electrical misses (it now fails on a clock net over the limit)
   * - The ECO stage's hold margin is 0.05 ns, down from 0.1 ns
     - Its extraction matches sign-off's, and at 0.1 ns it added 445 hold
       buffers at endpoints that already held
   * - ``make metal-eco`` and ``make metal-eco-check``, a metal-only change
       through the spares as its own flow variant, judged by ``frozen`` with
       ``base_layers`` against the released database
     - The start of the ECO of the next release, tried on ``ID`` bit 8
   * - Liberty views of mode ``shift`` beside ``func`` at every corner, and
       the views check compares both
     - The chip's scan timing needs the shift views
   * - ``ID`` bits 15:8 named the revision, and the testbench checks each
       field of ``ID`` against fixed values
     - The revision will change in metal, and the bench must see it

Results
-------

Release 1.2 is declared on the commit that adds the record of run r17. Run
r17 is ``make signoff`` from a clean checkout of commit 54236c7 with an empty
build folder and the locked limits beside the clone. It ended ``SIGNOFF
OPEN`` on ``galah_ec`` with 29 checks passed, among them the lock, the goals
and the record check on all 17 recorded figures, and only the mutants check
open. Its databases are those of the record run r16 byte for byte.
Continuous integration passed on commit 54236c7 in 925 s. The trial
metal-only change on r16's database passed ``frozen``, ``routing``,
``antenna``, ``slack``, ``drc`` and ``lvs``, and is not part of the release.

.. list-table:: Figures of release 1.1 and release 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (runs r13, r15)
     - Release 1.2 (runs r16, r17)
   * - Placed cells, spares included (at most 50,000)
     - 49,562
     - 49,520
   * - Spares and ties
     - ---
     - 274 and 70 in 34 clusters
   * - Setup slack, ``func``, slow (ns)
     - +0.101
     - +0.088
   * - Hold slack, fast (ns)
     - +0.084
     - +0.050
   * - Power at the workload (mW)
     - 77.8
     - 77.7
   * - Register skew of ``clk`` at slow, macros early (ns)
     - 0.434, 0.594
     - 0.448, 0.583
   * - Static drop, worst rail
     - 0.040% (``VSS``)
     - 0.039% (``VSS``)
   * - Mutants caught, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Sign-off verdict of ``galah_ec``
     - ``SIGNOFF OPEN`` (mutants)
     - ``SIGNOFF OPEN`` (mutants)

Open items
----------

The items below are open in release 1.2. Release 1.2 is not signed off while
the first stays open.

* The mutants check catches 25 of 30 against at least 26, with the same five
  survivors as release 1.1.1. The check's own proofs of draws 1, 2, 25 and 26
  end on their 20 s CPU limit, and that of draw 15 finds the reference SRAM's
  read enable differing at its pin, which the block's outputs do not show.
  Not every proof ended on its time-out, so no trial with a larger
  ``patience`` was run, and the row stays in the pending list.
* The gate simulation of a final sky130 netlist stays in the pending list
  with a reason that starts with 'tool:', as in release 1.1.1.
* The trial metal-only change is not released. The ``equiv`` and
  ``crossings`` checks of a real fix belong to the next release.
* The second part of the recovery plan and its review rows, the placed cell
  count of 1.60 times the estimate, metal fill and test patterns stay as in
  release 1.1.

Release 1.1.1
=============

Release 1.1.1 is release 1.1 with a testbench that has grown. Its RTL,
constraints, flow, ECO stage and sign-off configuration are those of commit
541de67, so its layout is that of release 1.1. The testbench of release 1.1
was locked so that the new RTL was judged by the bench that signed off
release 1.0. That lock is lifted, and the bench now drives the cases that the
survivors of the mutants check pointed to. The outline of release 1.1 joins
the locked limits as a goal on the die area (5.79 to 5.86 mm2).

Changes
-------

The changes of release 1.1.1 and their reasons are listed below.

.. list-table:: Changes since release 1.1
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - A run may have later parts, each started with both resets and ended
       with the run's own end checks
     - The design check of the sign-off command allows twelve runs, so the
       new tests are added to existing runs
   * - Part ``guard_power`` of run ``impulse``: squares one power step on
       either side of the threshold at small powers, on lines 5 and 13
     - No run placed an impulse where the lowest bit of the power decides
       it, which left draw 17 uncaught
   * - Part ``burst_groups`` of run ``burst``: a flag at the write edge of
       each of the sixteen tap groups in checkpoint, adapting and restore
       passes
     - Draw 26, and draw 23 of release 1.0, weaken the blocked-write term of
       a clean pass
   * - Part ``reset_traffic`` of run ``fabric_reset``: core and fabric resets
       at each edge around an acceptance, with estimates waiting and an
       access and a sample in the first cycle after the release
     - Draw 25 and control mutant 111 are registers of the sum unit that
       lose their reset
   * - Part ``step_race`` of run ``checkpoint``: ``STEP`` writes swept across
       the decision point at both fabric-clock parities
     - Review row R3-2
   * - Part ``ref_meet`` of run ``drift``: reference writes at every offset
       of a line's read schedule
     - Draw 15 leaves the reference SRAM's read enable high during writes
   * - The die area goal in the locked limits
     - The outline of release 1.1 is frozen

Results
-------

Release 1.1.1 is declared on the commit that adds the record of run r15.
Run r15 is ``make signoff`` from a clean checkout of commit 7c60357 with an
empty build folder and the locked limits beside the clone. It ended
``SIGNOFF OPEN`` on ``galah_ec`` with 29 checks passed, among them the lock
check and the new die area goal, and only the mutants check open. Its
databases and netlists are those of release 1.1 byte for byte (the GDS apart
from its dates), so the figures of release 1.1 stand. Continuous integration
passed on commit 7c60357 in 776 s.

.. list-table:: Testbench figures of release 1.1 and release 1.1.1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run r14)
     - Release 1.1.1 (run r15)
   * - Mutants caught, all (at least 26 of 30)
     - 24 of 30
     - 25 of 30
   * - Mutants caught, control (at least 14 of 20)
     - 18 of 20
     - 19 of 20
   * - Coverage, lines
     - 99.8%
     - 99.8%
   * - Coverage, branches
     - 98.4%
     - 98.8%
   * - Simulation time of the twelve runs on the RTL
     - 10.9 s
     - 15.0 s
   * - Sign-off verdict of ``galah_ec``
     - ``SIGNOFF OPEN`` (mutants)
     - ``SIGNOFF OPEN`` (mutants)

Open items
----------

The items below are open in release 1.1.1. Release 1.1.1 is not signed off
while the first stays open.

* The mutants check catches 25 of 30 against at least 26. Its five survivors
  are expected to change no output of the block. Draws 1 and 2 are proved
  equivalent on their units by the project's proof script. Draws 15, 25 and
  26 are argued equivalent at the ports, and the parts written for them drove
  each case without a difference, but no proof has decided them
  (specification, section 10.3). The check's own proof decides none of the
  five, so the row stays in the pending list with this reason.
* The gate simulation of a final sky130 netlist stays in the pending list
  with a reason that starts with 'tool:'. It was tried again with signoff
  1.6d on this release and gave the same error.
* The second part of the recovery plan and its review rows, the placed cell
  count of 1.60 times the estimate, metal fill, Liberty views of mode
  ``shift`` and test patterns stay as in release 1.1.

Release 1.1
===========

Release 1.1 is the sixteen-line echo canceller of release 1.0 with the same
function, ports and port budgets, clocks, latency and throughput bounds and
ten SRAM macros, rebuilt for area and power. It places 22% fewer cells and
draws 35% less power at the workload than release 1.0. The figures in this
section are those of run r13, a build of the RTL and flow of commit 541de67
from synthesis through the ECO stage to GDS, followed by the sky130 level, the
project's own scripts and the sign-off command. The release run, run r14, is
``make signoff`` from a clean checkout of commit 72cbd4b with an empty build
folder. It ended ``SIGNOFF OPEN`` on ``galah_ec`` with only the mutants check
open, its record check passed on every recorded figure, and it built the
same databases and netlists as run r13 byte for byte (the GDS and SPEF apart
from their dates), and the same LEF, Liberty, netlist and SDC views. Release 1.1 is declared on the commit that adds the
record of run r14. Its design inputs are those of commit 541de67, and
continuous integration passed on 72cbd4b.

Changes
-------

The changes of release 1.1 and their reasons are listed below.

.. list-table:: Changes since release 1.0
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - First part of the recovery plan, items RC-1 to RC-11 (specification,
       section 11): Brent-Kung carry trees, the core reset on its own buffer
       tree, per-line and rarely loaded registers behind 296 clock gates
       instead of hold multiplexers, shared incrementers, a serial update
       term, bank writes that cannot change their word left disabled at the
       macro, and clock-tree sink clusters of up to 100 um
     - Release 1.0 placed 63,368 cells, 2.04 times the estimate, and drew
       118.9 mW. Release 1.1 must place at most 50,000 cells and draw at
       most 110 mW (specification, section 11.5).
   * - ``res_data`` and ``res_line`` hold the last residual while
       ``res_valid`` is low (interface, section 6.1)
     - The residual data stages load only with a sample (RC-8). This is the
       one change seen at the ports.
   * - Outline of 3,050.4 by 1,908.9 um with 40 supply pins on each net,
       derived by the rule of the specification, section 8.2
     - The synthesized area of the frozen RTL fell to 702,378 um2 without
       the ABC buffers, so the core shrinks at the same 1.6:1 and 52%.
   * - The ECO stage sizes the cells of setup paths in its first round,
       before the hold repair, and again in later rounds while setup misses
       remain
     - The routed database of run r13 read -0.102 ns of setup at the slow
       corner with 9 misses before the ECO stage, and the hold repair alone
       had added setup misses (run r12). The stage ended at +0.101 ns.
   * - The ECO stage splits every clock net of a tree buffer with more than
       8 loads into branches of at most 8 by position, each behind a copy of
       the driver
     - The tree builder left three roots with 32, 16 and 16 loads, over the
       kit's default fanout limit of 8, which failed sign-off's electrical
       check in run r12. The split adds 8 buffers.
   * - The kit equivalence proof matches registers by RTL signal name, or by
       the net on the Q pin for generated names, and reduces the miter by
       signal correspondence on MiniSat before ``dprove``
     - Synthesis gives generated names to different bits in the two kits,
       and ``dprove`` alone did not end within 1,800 s on the netlists of
       release 1.1. In run r13 the proof passed in 129 s, and a planted
       fault failed on a counter-example in frame 1,035.
   * - The IR check is fed at the strap crossings of the new outline, 1,000
       points on each net
     - The crossings of release 1.0 lie off the TopMetal1 pins of the
       narrower outline, and the IR check stopped on them in run r12.

Contents
--------

The release contains the items below. Every build result is rebuilt from the
committed files by ``make``, so none of them is committed.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL
     - ``rtl/``, frozen at 3a75f18, with the kit wrappers of both kits
   * - Specification and interface
     - The specification with the recovery plan (section 11), and the
       interface document
   * - Reference model and testbench
     - ``model/`` and ``tb/``, the testbench of release 1.0 as locked, with
       its twelve runs
   * - Constraints
     - ``constraints/``, modes ``func`` and ``shift``, unchanged
   * - Flow
     - ``flow/``, from synthesis through the scripted ECO stage with its
       setup sizing and clock-root split
   * - Sign-off configuration
     - ``signoff/``, with the locked limits, the strap crossings of the new
       outline and the pending list
   * - Own checks
     - Scan shift, four-state reset check, targets, kit equivalence, view
       check and mutant equivalence proofs in ``scripts/``
   * - Hand-off views
     - ``make views``: GDS, LEF, Liberty at three corners, netlists, SPEF and
       SDC, from the ECO stage's routed database. The views of run r13
       passed their check on all ten items.
   * - Documents
     - Integration notes, port record, design review and run records

Not contained
-------------

The release does not contain the items below.

* Metal density fill. The GDS holds filler cells but no metal fill, which is
  left to the chip.
* Liberty views of mode ``shift``. The views cover mode ``func`` with
  ``scan_en`` and ``test_mode`` low.
* A routed sky130 layout. The sky130 build is synthesized only, as the
  specification requires.
* Test patterns. The scan chains are checked by shift simulation only.
* The second part of the recovery plan (below).

Open items
----------

The items below are open in release 1.1, each with its figure. Runs r13 and
r14 ended ``SIGNOFF OPEN`` on ``galah_ec`` with the mutants check open and
every other check passed (27 and 28, since r14 also ran the record check),
so release 1.1 is not signed off while that check stays open.

* The mutants check catches 24 of 30 mutants against at least 26, and 18 of
  20 control mutants against at least 14. It stands in the sign-off pending
  list with a reason that starts with 'tool:'. The check's own equivalence
  proof gets 20 s of processor time on the whole design and decides none of
  the six survivors, and the locked testbench cannot grow. The project's
  proof script shows survivors 1 and 2 equivalent on their units, which
  would give 26 of 30. Survivors 15, 25 and 26 stay undecided after 1,800 s,
  and survivor 17 is a miss of the testbench (specification, section 10.3).
* The gate simulation of a final sky130 netlist stands in the pending list
  with a reason that starts with 'tool:', because the sky130 build is
  synthesized only and the check asks for a routed database. The synthesized
  sky130 netlist passes all twelve runs from every start, and the sky130
  level ends ``SIGNOFF PARTIAL`` on this row, as in release 1.0.
* The second part of the recovery plan, which keeps ``STEP``, the pass
  numbers and the history positions in a spare word of the reference memory
  (specification, section 11.4), is not taken, because the first part meets
  both targets. Its prototype saved 1,006 synthesized cells, 457 flip-flops
  and 45 clock gates, at about 0.4 mW more memory power.
* The design review leaves row R3-2 open, since no run of the locked
  testbench sweeps a ``STEP`` write across the decision point. Rows R3-9 and
  R4-1 to R4-8 belong to the second part of the plan and stay with it.
* The die area goal of the new outline is not in the locked limits, so
  sign-off does not check the outline. The targets script holds it at
  52.06% starting utilization and an aspect ratio of 1.6006.
* The placed cell count is 49,562, 1.60 times the estimate of about 31,000
  cells in the requirements.
* Metal fill, Liberty views of mode ``shift`` and test patterns are left to
  the chip, as listed above.

Figures
-------

The figures of both releases are given below, from run r10 for release 1.0
and run r13 for release 1.1. Power is that of the sign-off power check on the
workload run (mode ``func``, typ_1p20V_25C), split into the check's own
groups.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (run r10)
     - Release 1.1 (run r13)
   * - Placed cells, macros and fill aside
     - 63,368
     - 49,562
   * - Synthesized cells
     - 55,289
     - 40,901
   * - Standard-cell area, placed (um2)
     - 1,091,135
     - 1,023,269
   * - Die
     - 3,100.8 x 1,942.9 um, 6.025 mm2
     - 3,050.4 x 1,908.9 um, 5.823 mm2
   * - Setup slack, ``func``, slow_1p08V_125C (ns)
     - +0.110
     - +0.101
   * - Hold slack, fast_1p32V_m40C (ns)
     - +0.094
     - +0.084
   * - Power at the workload (mW)
     - 118.9
     - 77.8
   * - Macros (mW)
     - 65.3
     - 44.1
   * - Flip-flops (mW)
     - 26.4
     - 14.1
   * - Clock tree (mW)
     - 16.4
     - 13.5
   * - Logic (mW)
     - 10.7
     - 6.1
   * - Static drop at the strap crossings, ``VDD``
     - 0.566 mV (0.047%)
     - 0.409 mV (0.034%)
   * - Static drop at the strap crossings, ``VSS``
     - 0.481 mV (0.040%)
     - 0.474 mV (0.040%)
   * - Sign-off verdict of ``galah_ec``
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN`` (mutants)

Release 1.0
===========

Release 1.0 is the sixteen-line echo canceller in IHP SG13G2 at 100 MHz, in
one flat block with ten SRAM macros, as built and judged by run r10, the
clean-checkout ``make signoff`` of commit 783ada8. The release commit
(69525c6) and the sign-off verdict are given in the README of that commit,
with the figures of that run.

Contents
--------

The release contains the items below. Every build result is rebuilt from the
committed files by ``make``, so none of them is committed.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL
     - ``rtl/``, frozen at de6f3e9, with the kit wrappers of both kits
   * - Specification and interface
     - ``doc/specification.rst`` and ``doc/interface.rst``
   * - Reference model and testbench
     - ``model/`` and ``tb/``, twelve runs, with the convergence program
   * - Constraints
     - ``constraints/``, modes ``func`` and ``shift``
   * - Flow
     - ``flow/``, from synthesis through the scripted ECO stage
   * - Sign-off configuration
     - ``signoff/``, with the locked limits and the pending list
   * - Own checks
     - Scan shift, four-state reset check, targets, kit equivalence, view
       check and mutant equivalence proofs in ``scripts/``
   * - Hand-off views
     - ``make views``: GDS, LEF, Liberty at three corners, netlists, SPEF and
       SDC, from the ECO stage's routed database
   * - Documents
     - Integration notes, port record, design review and run records

Not contained
-------------

The release does not contain the items below.

* Metal density fill. The GDS holds filler cells but no metal fill, which is
  left to the chip.
* Liberty views of mode ``shift``. The views cover mode ``func`` with
  ``scan_en`` and ``test_mode`` low.
* A routed sky130 layout. The sky130 build is synthesized only, as the
  specification requires.
* Test patterns. The scan chains are checked by shift simulation only.

Open items
----------

The items below are open in release 1.0, each with its figure. None of them
is a sign-off miss.

* Mutant 23 of the sign-off mutants check (the scheduler's write-group
  decode) survives every run, and its equivalence proof stayed undecided
  after 1,500 s. It is neither killed nor cleared.
* The specification was changed after RTL freeze to fix the edge of the
  burst flag that ends a freeze at ``t + 3``, as the frozen RTL has it.
* The placed cell count is 63,368, 2.04 times the estimate of about 31,000
  cells in the requirements, against a corrected plan of 62,600 and a ceiling
  of 65,700.
* Metal fill, Liberty views of mode ``shift`` and test patterns are left to
  the chip, as listed above.

Changes since the last run records
----------------------------------

* The flow repairs the SRAM read-data loads with a 35% capacitance margin,
  buffers the scan and test ports after stitching, and repairs hold at the
  macro inputs after the clock tree with margins of 0.15 ns (slow) and
  0.10 ns (fast).
* The ECO stage extracts its own parasitics for each corner it repairs,
  repairs in two rounds, holds nets into protected clock cells from the
  resizer and upsizes their drivers, and fails if any class of miss grows.
* The testbench has a twelfth run, ``limits``, and builds every scenario so
  that each seed reaches it.
