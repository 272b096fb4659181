===========================
Galah-EC port record
===========================

.. sectnum::

Design
======

Galah-EC is built from one RTL tree in two kits. The IHP SG13G2 build is the
product and is closed flat at 100 MHz. The sky130 build is synthesized only,
to show that the port keeps the function. Only four wrapper modules differ
between the kits (``ec_coef_ram``, ``ec_ref_ram``, ``ec_stat_ram`` and
``ec_clock_gate``), and they are selected by the file list of each build
(``rtl/ihp/`` or ``rtl/sky130/``).

Both builds are synthesized by the ORFS Yosys script with the slang front end,
hierarchical synthesis and the ABC area script. Hierarchical synthesis keeps
every module, the wrappers included, so the two netlists have the same module
names and the same wrapper ports. A register is named after its RTL signal in
both netlists. The few registers that keep a generated name (``_1234_``) are
not always the same bits in the two kits, so the kit equivalence matches
registers by RTL signal name and those few by their Q net.

Builds
======

The table below names the configuration and the output of each build.

.. list-table:: Builds
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - IHP SG13G2
     - sky130
   * - Design file
     - ``designs/galah_ec.json``
     - ``designs/galah_ec_sky130.json``
   * - Flow settings
     - ``flow/config.mk``
     - ``flow/sky130/config.mk``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/galah_ec_sky130.sdc``
   * - Sign-off configuration
     - ``signoff/galah_ec.toml``
     - ``signoff/galah_ec_sky130.toml``
   * - Synthesized netlist
     - ``build/flow/results/ihp-sg13g2/galah_ec/base/1_2_yosys.v``
     - ``build/sky130/results/sky130hd/galah_ec/base/1_2_yosys.v``
   * - Stages
     - synthesis to GDS
     - synthesis only

Cell counts
===========

The counts below are taken from the synthesized netlists, before scan
insertion, tie sharing and placement. Flip-flops include those inside the
wrappers, and areas are the typical Liberty areas of the cells
(typ_1p20V_25C for IHP, tt_025C_1v80 for sky130). Logic includes inverters.
Macros are counted in their own section.

The sky130 figures come from the sky130 synthesis (``flow/sky130/config.mk``)
and the IHP figures from the synthesis step of the IHP flow
(``flow/config.mk``), both on the same RTL. Release 1.1 is taken from the
synthesis of run r13, which gives the same counts as that of run r11e, and
release 1.0 from run r10. Release 1.3 is counted by
``scripts/cell_classes.py`` on the two synthesized netlists of run r22, in
which private names are numbered per module before mapping. The IHP netlist
is also the one that the layout of release 1.3 places. The cell counts are
below.

.. list-table:: Cells by class after synthesis
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - IHP 1.0
     - IHP 1.1
     - IHP 1.3
     - sky130 1.0
     - sky130 1.1
     - sky130 1.3
   * - Logic
     - 43,490
     - 30,066
     - 30,273
     - 41,953
     - 35,551
     - 36,131
   * - Flip-flops
     - 8,390
     - 8,394
     - 8,411
     - 8,760
     - 8,764
     - 8,781
   * - Tie cells
     - 27
     - 27
     - 27
     - 25
     - 25
     - 25
   * - Buffers
     - 3,254
     - 2,118
     - 2,146
     - 2,157
     - 1,483
     - 1,473
   * - Clock gates
     - 128
     - 296
     - 296
     - 128
     - 296
     - 296
   * - Total
     - 55,289
     - 40,901
     - 41,153
     - 53,023
     - 46,119
     - 46,706

The areas of the same cells are given in the next table.

.. list-table:: Cell area by class after synthesis (um2)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Class
     - IHP 1.0
     - IHP 1.1
     - sky130 1.0
     - sky130 1.1
   * - Logic
     - 386,762
     - 281,764
     - 247,729
     - 209,081
   * - Flip-flops
     - 411,016
     - 411,212
     - 218,682
     - 216,757
   * - Tie cells
     - 196
     - 196
     - 94
     - 94
   * - Buffers
     - 36,742
     - 20,697
     - 9,991
     - 7,287
   * - Clock gates
     - 3,948
     - 9,130
     - 2,402
     - 5,555
   * - Total
     - 838,663
     - 722,999
     - 478,898
     - 438,773

Earlier versions of this record gave 54,888 IHP and 53,166 sky130 cells for
release 1.0. Those counts were taken from the RTL before its freeze, and a
synthesis of that RTL gives them again exactly. The figures above are those of
the frozen RTL, as run r10 synthesized it.

The 370 extra sky130 flip-flops are the read-data hold registers of the
sky130 wrappers (section 4), in both releases. Every IHP flip-flop is
``sg13g2_dfrbpq_1``, so registers without a reset have their reset pin tied
high. The sky130 flip-flops of each release are listed below.

.. list-table:: sky130 flip-flops by kind
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Release 1.0
     - Release 1.1
   * - ``dfrtp``
     - 8,054
     - 8,048
   * - ``dfxtp``
     - 396
     - 600
   * - ``edfxtp``
     - 284
     - 81
   * - ``dfstp``
     - 26
     - 35

The sign-off size check of the sky130 level counts 44,611 cells in run r13
with buffers and ties aside, against its ceiling of 66,000 (1.5 times the
planned 44,000), and 46,119 cells in all. Release 1.1 takes 14,388 cells off
the IHP synthesis of release 1.0, most of them logic, and adds 168 clock
gates. The IHP count before scan, ties and repair is 40,901, which is still
above the 31,000 cells estimated for the IHP block.

The placed IHP counts of the judged databases (after the ECO stage), read by
``scripts/targets.tcl``, are below. Run r10 is ``make signoff`` of release 1.0
from a clean checkout, and run r13 is the build of release 1.1 (commit
541de67) from synthesis through the ECO stage. Run r16 is the layout of
release 1.2 with its spares, which the release run r17 rebuilt, and run r22
is the layout of release 1.3. Against run r05, the flow's own hold repair at
the macro inputs and the ECO stage's hold repair together added 428 hold
cells to release 1.0, and the repair buffers grew by 304. The clock tree
buffers of run r13 include the 8 branch buffers with which the ECO stage
splits the three clock-tree roots that had more than 8 loads. In run r16
the clock stage makes the same split, and the ECO stage's lower hold margin
adds 386 fewer hold cells.

.. list-table:: Placed IHP cells by class
   :header-rows: 1
   :widths: 36 12 12 12 12 12

   * - Class
     - r05
     - r10
     - r13
     - r16
     - r22
   * - Logic
     - 43,487
     - 43,487
     - 30,062
     - 30,062
     - 30,268
   * - Flip-flops (scan)
     - 8,387
     - 8,387
     - 8,391
     - 8,391
     - 8,408
   * - Clock gates
     - 128
     - 128
     - 296
     - 296
     - 296
   * - Tie cells
     - 104
     - 104
     - 102
     - 102
     - 102
   * - Repair buffers (scan-enable tree, tie and port buffers included)
     - 8,663
     - 8,967
     - 8,820
     - 8,866
     - 8,875
   * - Clock tree buffers
     - 978
     - 984
     - 593
     - 577
     - 578
   * - Hold cells
     - 609
     - 1,037
     - 1,055
     - 669
     - 695
   * - Antenna diodes
     - 252
     - 274
     - 243
     - 213
     - 232
   * - Placed, spares, macros and fill aside
     - 62,608
     - 63,368
     - 49,562
     - 49,176
     - 49,454
   * - Spares and spare ties
     - ---
     - ---
     - ---
     - 344
     - 344
   * - Total placed, spares included
     - 62,608
     - 63,368
     - 49,562
     - 49,520
     - 49,798

Release 1.1 places 13,806 fewer cells than release 1.0, and its 49,562 cells
are within the limit of 50,000 in the specification, section 11.5. Logic
accounts for 13,425 of the difference and the clock tree for 391, while the
hold cells and the repair buffers stay close to those of release 1.0.
Release 1.2 holds 344 spares and ties and still places 42 fewer cells than
release 1.1, because its ECO stage added 386 fewer hold cells. Release 1.3
(run r22) places 278 cells more than release 1.2 and stays 202 under the
limit. Its logic grows by 206 cells, its flip-flops by 17 (``HOLD`` and the
sixteen flags of ``ec_guard``) and its hold cells by 26, while the repair
buffers grow by 9.

Macro map
=========

Every logical memory has a one-cycle read latency and holds its read data
until the next read in both kits, so the logic outside the wrappers is the
same. The IHP macros hold their output by themselves. The sky130 macros drive
their output from the falling clock edge and drop it soon after the next
rising edge, so each sky130 wrapper adds a hold register and a select.

.. list-table:: Logical memories and macros
   :header-rows: 1
   :widths: 22 10 34 34

   * - Logical memory
     - Count
     - IHP SG13G2
     - sky130
   * - Coefficient bank, 1024x32, one read and one write port
     - 8
     - one ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, port A reads, port B writes
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8`` selected by address bit 9,
       port 1 reads, port 0 writes, with a 34-bit hold register
   * - Reference history, 256x64, single port
     - 1
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side on port 0,
       port 1 idle, with a 65-bit hold register
   * - Statistics, 512x32, single port
     - 1
     - one ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0, port 1 idle,
       with a 33-bit hold register

The totals follow from the Liberty areas of the macros.

.. list-table:: Macro totals
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - IHP SG13G2
     - sky130
   * - Macros
     - 10
     - 19 (17 of 32x512, 2 of 32x256)
   * - Macro area (um2)
     - 2,286,239
     - 5,218,579
   * - Liberty corners of the macros
     - slow, typical, fast
     - typical only

The IHP macros get ``A_DLY`` and ``B_DLY`` tied to 1 and their BIST inputs
tied inactive. Both kits write whole words, because the sky130 macros mask
only whole bytes.

Clock-gate map
==============

Registers that load in few cycles are clock-gated through ``ec_clock_gate``,
whose test enable is driven by ``scan_en``. The wrapper holds exactly one
latch-based integrated clock gate in each kit, ``sg13g2_slgcp_1`` on IHP and
``sky130_fd_sc_hd__sdlclkp_1`` on sky130. Release 1.1 has 296 clock gates,
against 128 in release 1.0, placed as below.

.. list-table:: Clock gates of release 1.1
   :header-rows: 1
   :widths: 18 66 16

   * - Unit
     - Gated registers
     - Count
   * - ``ec_lane``
     - Partial sum and sum chain, in each of the 8 lanes
     - 16
   * - ``ec_ref``
     - History position of the newest sample per line (16), and 4 other
       groups
     - 20
   * - ``ec_sched``
     - Waiting sample and pass number per line (32), and 8 other groups
     - 40
   * - ``ec_sum``
     - Two estimate entries per line (32), arming target and sample number
       per line (32), and 6 other groups
     - 70
   * - ``ec_guard``
     - Two kept and one tracked state bank per line (48), interval count per
       line (16), and 5 other groups
     - 69
   * - ``ec_regs``
     - Step, scale and alignment per line (48), 6 control groups, and 2 other
       groups
     - 56
   * - ``ec_stats``
     - Histogram queue entries (16), pending event counters with one gate
       for each of the 7 kinds, and 2 other groups
     - 25

Release 1.0 gated only the guard's state banks (48), the step, scale and
alignment registers (48) and the sum unit's estimate entries (32).

``sg13g2_slgcp_1`` is on the IHP platform's do-not-use list, so the IHP flow
removes it from that list. The sky130 platform allows
``sky130_fd_sc_hd__sdlclkp_1`` as it is.

Constraint changes
==================

The sky130 build read its SRAMs in half a cycle, because its macros present
read data from the falling edge. The IHP macros take most of a cycle (7.48 ns
clock to output at the slow corner, 7.85 ns with derate), so the IHP
constraints and floorplan are built around full-cycle reads. The changes are
listed below from the sky130 constraints to the IHP ones.

.. list-table:: Constraints, sky130 to IHP
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - sky130 (``galah_ec_sky130.sdc``)
     - IHP (``func.sdc``, ``shift.sdc``)
   * - SRAM read
     - data from the falling edge, half a cycle, captured by the wrapper's
       hold register or the first register after it
     - full cycle from the macro clock to the capture register, with about
       1.46 ns left for wire, and the macro clock pins placed early
   * - Modes
     - functional only
     - ``func`` and ``shift`` (both clocks at 25 MHz)
   * - Clock periods
     - 10 ns and 20 ns, for synthesis only
     - 10 ns and 20 ns, signed off
   * - On-chip variation
     - none
     - 5% early and late derate on cells and nets
   * - Port delays
     - against the ideal clock
     - against the mean register clock arrival
   * - Driving cell
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
   * - Scan ports
     - all on ``clk``, unstitched
     - chains 0 to 6 on ``clk``, chain 7 on ``ahb_hclk``
   * - Corners
     - typical only (the SRAM Liberty has no other)
     - slow and fast

The port budgets (samples 3.5 ns, reference 4.5 ns, burst flags 5.5 ns,
pass-through 5.0 ns, residuals 4.0 ns, AHB-Lite 9 ns), the uncertainties, the
bound of one core period on the reset input and the crossings, and the hold
cuts between the clocks are the same in both kits.

Equivalence of the kits
=======================

``scripts/kit_equivalence.sh`` proves the two synthesized netlists equal
outside the wrappers. It first checks that every register outside the
wrappers exists in both netlists under one name and on the same clock net,
that the wrapper modules have the same ports, and that each clock-gate
wrapper holds the one kit cell. A register is known by its RTL signal name,
with the kit's cell suffix removed, and a register with a generated name by
the net on its Q pin. It then maps the cells of each kit to generic logic
from the kit's typical Liberty, turns every wrapper instance into ports, so
that wrapper inputs are compared and wrapper outputs feed both sides alike,
and builds the miter with every register starting at its reset value. ABC
first merges equal register pairs by signal correspondence (``&scorr`` on
MiniSat with a conflict limit of 100,000) and then proves what is left
(``dprove``), within ``EQUIV_ABC_SECONDS`` (1,800 s unless set). The last
line is ``KIT EQUIVALENCE PASS`` or ``KIT EQUIVALENCE FAIL``, and the exit
status is non-zero on a failure.

The runs are listed below. The runs of release 1.0 and of the RTL before its
freeze used ``dprove`` alone, which did not end within the limit on the
netlists of release 1.1.

.. list-table:: Equivalence runs
   :header-rows: 1
   :widths: 40 36 24

   * - Input
     - Result
     - Run time
   * - Release 1.3 (run r22), IHP flow netlist against the sky130 netlist
     - PASS, 8,411 registers matched, miter of 16,816 latches proved
     - 5 min
   * - Release 1.2.1 (run r19), IHP flow netlist of the changed RTL against
       the sky130 netlist
     - PASS, 8,395 registers matched, miter of 16,784 latches proved
     - in the release run
   * - Release 1.1 (run r13), IHP flow netlist against the sky130 netlist
     - PASS, 8,394 registers matched, miter of 16,782 latches reduced to
       none by signal correspondence and proved
     - 129 s
   * - Release 1.1 (run r13), with one ``nor2_1`` in ``ec_regs`` of the
       sky130 netlist changed to ``nand2_1``
     - FAIL, miter of 16,782 latches reduced to 3,493, output asserted in
       frame 1,035
     - 18 min
   * - Release 1.0 (run r05), IHP flow netlist against the sky130 netlist
     - PASS, 8,390 registers matched, miter of 16,774 latches proved
     - 13 min
   * - RTL before the freeze of release 1.0, IHP flow netlist against the
       sky130 netlist
     - PASS, 8,392 registers matched, miter of 16,778 latches proved
     - 10 min
   * - Earlier RTL of release 1.0, with one ``nor2_1`` in ``ec_ahb`` of the
       sky130 netlist changed to ``nand2_1``
     - FAIL, miter output asserted in frame 2
     - 1 min
   * - Earlier RTL of release 1.0, with one ``nand2_1`` in ``ec_sum`` of the
       sky130 netlist changed to ``nor2_1``
     - no difference within 20 frames of bounded search and no result
       when the run was stopped
     - stopped at 28 min
   * - Release 1.0 (run r05), with one ``nand2_1`` in the ``ec_sum`` adder
       of the sky130 netlist changed to ``nor2_1``, limit shortened to 300 s
     - FAIL, miter not proved within 300 s
     - 6.5 min

The fault in ``ec_sum`` shows no difference within the 20 frames of the
bounded search, most likely because the sum unit has no work during the
initialization sweep of 1,024 cycles. With ``dprove`` alone such a fault ends
as a proof that is not finished within the limit, which fails the check but
does not locate the fault. The time-out was seen to fail the script once, on
a fault of that kind with the limit shortened to 300 s (run record "Kit
equivalence: the proof time limit").

The planted fault of release 1.1 feeds ``registers.xrdata[5]`` and through it
``ahb_hrdata[5]``. Signal correspondence leaves 3,493 latches of that miter
unmerged, and ``dprove`` then finds the counter-example after 923 s, so the
check fails on the fault itself and not on the time limit. A fault that shows
only later could still end at the limit, which fails the check as well.

The sky130 synthesized netlist is also simulated with the testbench from
three random start states and from all ones, in the gate simulation of the
sky130 level's sign-off. All twelve runs passed from every start in runs r10
and r13, and on the sky130 synthesis of run r22.

Limits of the proof
-------------------

The miter has one clock, so it assumes that every register is clocked in
every cycle. The clock of each register is held equal by name instead, and
clock gates, being wrappers, are outside the proof. Asynchronous resets are
proved as synchronous ones. The proof starts from the reset state of every
register, with registers that have no reset at zero in both kits. The
wrappers themselves, and so the sky130 read-data hold registers, are covered
only by simulation of the sky130 netlist with the testbench.
