===========================================================
r18: metal-only change of release 1.2.1, record run
===========================================================

Run r18 builds release 1.2.1 in the working tree: the base layers of release
1.2 from their commit, the changed RTL's synthesis, the synthesized
difference, the revision patch alone and then the ``HOLD`` patch, each as
its own flow variant on the base's final database. The sign-off command then
ran with ``--record`` on the patched database and wrote ``runs/signoff.csv``,
which the release run compares with. The mutants trial with a larger
``patience`` ran first, on release 1.2's RTL.

Base layers
===========

``scripts/base_build.sh`` took the tree of commit 54236c7 into
``build/base/src`` and ran its ``make eco`` at 8 threads (70 minutes, from
synthesis to the ECO stage's GDS). The repository held no checksum of run
r17's database, because r17's build folder did not outlast its machine. The
rebuilt base was therefore compared with r16 and r17 by what the repository
records of them, and its checksum was then written into
``runs/base_checksum.txt``.

.. list-table:: Rebuilt base against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r16, r17)
     - Rebuilt base (r18)
   * - Setup slack, ``func``, slow (ns)
     - 0.087864 (``runs/signoff.csv``)
     - 0.087864
   * - Hold slack, fast (ns)
     - 0.049849 (``runs/signoff.csv``)
     - 0.049849
   * - Cell area (um2)
     - 1.02137e+06
     - 1.0214e+06
   * - Spare cluster centres and picture
     - ``runs/spare_clusters.txt`` and ``runs/galah_ec_spares.png`` of r16
     - identical, byte for byte
   * - SHA-256 of ``eco/6_final.odb``
     - not recorded
     - cf73f668400089f34a9a9c7766530efd604b08779bbf90cbb0169a8a6ab92f0f

The slack figures come from ``signoff run`` with ``--only slack,placement``
on the base database (its own output folder). In a shallow clone
(``git clone --depth 1``) the build stops before it starts:

.. code-block:: text

    base_build: FAIL: this clone does not hold commit 54236c7a9517a663aefb78b6b2302e4a05b80fa2
    of release 1.2, whose base layers release 1.2.1 keeps; a release sign-off needs a clone
    with the full history (git clone without --depth, or git fetch --unshallow)

The mismatch branch of the checksum comparison was not run, because it
rebuilds the ECO stage of the base (about 20 minutes) before it compares.

Synthesized difference
======================

``scripts/synth_difference.py`` cuts ``ec_regs`` and ``ec_sched`` of both
synthesized netlists at their flip-flops and clock gates and proves each
next state. Against the revision-only RTL (commit 3830a0f) it found
``xrdata[8]`` alone. Against the RTL of release 1.2.1:

.. code-block:: text

    synth_difference: ec_regs$galah_ec.registers: 607 registers, 2 outputs differ, 1 added, 0 removed
    synth_difference: ec_sched$galah_ec.scheduler: 483 registers, 24 outputs differ, 0 added, 0 removed
    synth_difference: galah_ec holds no synthesized module of its own (wiring only)

The first version named a flip-flop without a name of its own by its
instance (``_3089_``), which made three registers of ``ec_sched`` look added
and three removed. They are now named by their Q net, as sign-off names
them.

Revision patch
==============

The revision patch alone (flow variant ``revision``) moved 28 pins and
routed 22 nets through the select cluster and one revision multiplexer, with
no router or antenna violation. ``signoff run`` with ``--only equiv,frozen``
against the synthesized revision-only RTL passed both checks (``frozen``:
0 cells added, moved or resized, 2 removed, which are the select ties whose
nets were removed, and 431 nets rerouted). Run against release 1.2's
synthesized RTL instead, ``equiv`` failed on exactly the changed register:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 45 s
            fail registers: 1 of 8391 registers' next states differ from the synthesised netlist: registers.xrdata[8]

HOLD patch
==========

Six builds of the ``HOLD`` patch were needed.

1. Address bit 0 had no net with room for a second load, so the stage
   stopped. Such a register is now tapped once through the nearest free
   spare buffer (``grid_5_3_buf``).
2. The gate of the adapt flag moved the guard's load onto the flag's own
   net, and two nets broke the antenna rule after detailed routing. Two
   passes of jumpers after detailed routing changed nothing (the wire length
   stayed at 389,903 um), and the stage stopped. The gate now leaves the
   guard and scan loads where they are, with a second gate on the mixed
   branch, and ``HOLD`` reaches the cluster of ``ec_sched`` on the inverter
   alone.
3. Jumpers placed on the global routes before detailed routing gave 4,600
   router violations that did not fall in three iterations. The run was
   stopped.
4. The antenna report named ``stat_addr[5]`` and ``stat_addr[8]``, rerouted
   for their new loads, at gates of the statistics unit (cumulative ratios
   201.1 and 207.1 against 200). Ripping the two nets up and routing them
   again gave the same ratios. The input of the nearest free spare inverter
   beside each failing pin cleared both on a diagnosis copy, and the stage
   now does that. This build routed clean.
5. The record run of build 4 failed ``equiv``, ``rtl`` and the final gate
   simulation: ``HOLD`` could not be written. The patch took ``state[1]`` as
   state EXECUTE, but synthesis had recoded the state machine one-hot with
   EXECUTE in ``state[2]``. The stage now takes the state bit that loads the
   net ``take``, checks each tap against the support of the register that
   it feeds in the synthesized tree (which stops it on ``state[1]``), and
   names the ``HOLD`` net ``registers/hold`` after the RTL register.
6. The final build (commit 309784e) moved 81 pins through 22 spares and
   routed 47 nets, with no router violation. Three nets then broke the
   antenna rule at the statistics unit (``stat_write``, ``stat_addr[5]`` and
   ``stat_addr[8]``), and the inputs of ``stats_inv``, ``stats_buf`` and
   ``grid_6_3_inv`` beside them cleared all three in one more route. Its
   record run follows.

The checks of build 4's record run that do not depend on ``HOLD``'s function
passed: lock, design, size, structure, crossings, bench, placement,
antenna, grid, parasitics, electrical, slack, corners, coverage, frozen,
exceptions, clocks, constrained, sdc, macros, routing, power and ir.

Planted faults
==============

Each check of the stage was run once with a planted fault (variable
``METAL_ECO_FAULT``) on the final script, and each stopped the stage with
its own message.

.. list-table:: Planted faults of the metal-only change stage
   :header-rows: 1
   :widths: 16 40 44

   * - Fault
     - Planted
     - Message
   * - ``register``
     - the adapt flag asked for by its RTL name ``pass_adapt``
     - 0 flip-flops for register scheduler/pass_adapt
   * - ``fanout``
     - a load limit of 1
     - every net of register registers/request_addr[9] would pass 1 loads
   * - ``tie``
     - a high tie taken as the low one
     - spare_regs_revision_tie_net_0 is driven by sg13g2_tiehi, not a low tie
   * - ``gate``
     - one pin of the adapt flag left off the gate
     - the gates reach 16 bits of bc_delta, not 24
   * - ``difference``
     - ``stat_write`` taken out of the support of ``hold``
     - the patch feeds registers/stat_write to registers/hold, whose next
       state does not read it
   * - ``unchanged``
     - ``xrdata[8]`` taken out of the changed registers
     - the patch changes the next state of registers/xrdata[8], which the
       synthesized difference leaves alone
   * - ``state``
     - ``state[1]`` taken as state EXECUTE
     - the patch feeds registers/state[1] to registers/hold, whose next state
       does not read it
   * - ``loads``
     - a load limit of 3 after the edits
     - stat_addr[0] has 7 loads, over the limit of 3
   * - ``moved``
     - a spare moved by 0.48 um
     - cells differ from the released database after the edits
   * - ``fill``
     - a filler moved by 0.48 um
     - fill differs from the released database

The antenna check was seen to stop build 2. The check of the cells after
routing is the same procedure as after the edits, and was not given a fault
of its own.

Mutants trial
=============

``signoff run`` with ``--only mutants``, its own output folder and a scratch
configuration with ``patience = 32`` ran on release 1.2's RTL. Its first
proof command, like every one written before it was stopped, kept the CPU
limit of 20 s:

.. code-block:: text

    cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif; ...'

The trial was stopped at once, and ``patience`` stays 4. On the RTL of
release 1.2.1 the mutants check catches 25 of 30 (the same five survivors)
and 19 of 20 control mutants (survivor 105).

Record run
==========

``signoff run signoff/galah_ec.toml -D variant=metal -j 15 --record`` ran in a
copy of commit 309784e with the lock beside it, on build 6 (24 minutes):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  frozen       6 of 6 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 573 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  lvs          12 of 12 items passed, 1048 s
    SIGNOFF OPEN galah_ec (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

``equiv`` proved 8,392 of 8,392 registers, 131 outputs and 2,966 macro inputs
equal to the changed RTL's synthesis. ``rtl`` proved 8,374 of 8,397
registers, and the rest showed no difference in 64 random runs of 20,000
cycles. ``frozen`` found 0 changes in base layers, clock tree, ports, pins,
pin order and outline, with 0 cells added, moved or resized, 3 removed (the
select cluster's ties, whose nets were removed) and 464 nets rerouted.

.. list-table:: Release 1.2.1 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r16)
     - Release 1.2.1 (r18)
   * - Setup slack, ``func``, slow (ns)
     - +0.0879
     - +0.0869
   * - Hold slack, fast (ns)
     - +0.0498
     - +0.0498
   * - Setup slack, ``shift``, slow (ns)
     - +5.25
     - +5.25
   * - Power at the workload (mW)
     - 77.72
     - 77.72
   * - Static drop, VDD and VSS
     - 0.037%, 0.039%
     - 0.037%, 0.039%
   * - Wire length (um)
     - 3,506,090
     - 3,509,510
   * - Placed cells
     - 49,520
     - 49,520
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 98.9%

The worst setup path is the guard's line count, as in r16, and the worst
hold path a lane's SRAM write data; neither passes through the change. No
hold miss arose on the new paths, so no spare delay cell was used. The
sky130 level, the kit equivalence and the own scripts ran in the release run
r19, not here.

