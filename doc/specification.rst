===========================
Galah-EC specification
===========================

.. sectnum::

Design
======

Galah-EC is the echo canceller of a sixteen-line full-duplex cable node. Each
line carries 195 kbaud at two samples per symbol, so it needs 390 ksample/s in
each direction. For every received sample the block subtracts an estimate of
the line's own transmit echo, which a 128-tap adaptive filter computes from
the line's transmit reference, and returns the residual to the decoder. The
filters adapt by the sign-regressor rule. An impulse guard freezes a line's
adaptation on an impulse or a decoder burst flag and rolls the line back to a
checkpoint of its coefficients.

The block is one level, ``galah_ec``, closed flat in IHP SG13G2 at 100 MHz with
ten SRAM macros. The same RTL is synthesized for sky130; only the memory and
clock-gate wrappers differ between the kits. The ports, registers and every
rule needed to verify the block are in the interface document, which this
specification refers to by section.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Lines
     - 16
   * - Taps per line
     - 128 (8 lanes of 16)
   * - Core clock ``clk``
     - 100 MHz
   * - Fabric clock ``ahb_hclk``
     - 50 MHz, asynchronous
   * - Frame
     - 256 cycles (390.625 kHz), one pass per line
   * - Received sample to residual
     - 4 cycles
   * - Burst flag to blocked coefficient writes
     - 2 cycles (bound 3)
   * - Pass-through
     - 74 bits, two register stages

Processing
==========

Frame and passes
----------------

A free-running frame counter divides the frame into sixteen slots of sixteen
cycles. Slot *l* belongs to line *l*. The decision point of line *l* lies 8
cycles before its slot (interface, section 4). There the scheduler latches,
for the whole pass, whether the pass runs and whether it adapts, the update
term, the freeze and rollback state, and the read and write slots of the
coefficient banks. A pass runs only if a reference sample of the line waits
for that decision point. Idle slots absorb the difference between the frame
rate (390.625 kHz) and the line rate (390 kHz nominal).

Sample history
--------------

Each line keeps its last 144 reference samples. The pass of sample number *m*
uses ``x[m]`` down to ``x[m-129]``. Samples from before the first pass after a
reset read as 0, because the sweep clears the history.

Lane schedule
-------------

In a pass every lane handles one tap a cycle. Lane *k* in cycle *j* of the slot
(0 to 15) handles tap ``t = 8*j + k``. With *D* the decision point, the
coefficient of tap group *j* is read at edge ``A = D + 8 + j``.

.. list-table:: Lane pipeline of tap group *j*
   :header-rows: 1
   :widths: 15 15 70

   * - Stage
     - Edge
     - Work
   * - P0
     - A
     - Bank port A takes the read address ``{R, l, j}``
   * - P1
     - A + 1
     - Port A data captured next to the bank's pins
   * - P2
     - A + 2
     - Updated coefficient ``c'`` registered
   * - P3
     - A + 3
     - ``c'`` written through port B to ``{W, l, j}``; product
       ``c' * x[m-t]`` registered
   * - P4
     - A + 4
     - Product added to the lane's partial sum of the pass

The last write of a pass is at edge ``D + 26``. The lane sums leave through
two chains to the sum unit, which stores the line's estimate by edge
``D + 40``.

Each coefficient is read once and written at most once per pass, and the same
word is not read again until the line's next pass, so the two ports of a bank
never meet on one address. A write into the slot that was read, with a step
term of zero, would store the word that is already there, so the bank's write
enable stays low for it. The write still counts as blocked if its line's
burst flag blocks it (section 4.2).

Filter and adaptation
=====================

Arithmetic
----------

Coefficients are 32-bit signed. For the pass of sample *m* with update term
*delta* and tap *t*:

* ``s = sgn(x[m-2-t])``
* ``c' = sat_32(c + delta)`` if the pass adapts and ``s > 0``
* ``c' = sat_32(c - delta)`` if the pass adapts and ``s < 0``
* ``c' = c`` otherwise
* ``acc = sum over t = 0..127 of c'_t * x[m-t]`` (exact)
* ``est(m) = sat_20(acc >>> 16)``

The update term of a pass of line *l* is ``delta = (STEP[l] * e) >>> 8``, where
*e* is the kept residual of number ``m - 2`` (interface, section 6.3). Two
residuals are kept per line, by the parity of their number, because the
residual of ``m - 1`` often arrives before the decision point of pass *m*. This is
the sign-regressor rule with a fixed delay of two samples.

The term is formed from a copy of ``STEP[l]`` taken at *D* and a copy of the
kept residual taken after ``D + 2``, one 4-bit digit of the residual a cycle
over the next four cycles, and reaches the lanes before the first update of
the pass at ``D + 10``. A ``STEP`` write after *D* therefore cannot mix into
the term of the pass at *D*.

Adapting passes
---------------

A pass adapts if, at its decision point, the line is not frozen, the pass is
not a restore pass, and the line's kept residual has number ``m - 2``, is
usable and counts for the decision point. Otherwise the pass only filters.
The delay of two samples and the window contract give every residual at least
15 cycles of margin before the decision point that needs it.

Adaptation hold
---------------

Bit 16 of ``FROZEN``, ``HOLD``, stops the adaptation of every line at once
(interface, section 9.4). The scheduler loads the update term into the lane
broadcast at ``D + 8``, and while ``HOLD`` is 1 it loads zero instead, as for
a line whose ``STEP`` is 0. The pass keeps its kind, so the lanes leave their
write enables low for the zero term, checkpoint passes still copy the live
set, the interval count still advances on adapting passes, and the statistics
count checkpoint passes as before.
``HOLD`` is sampled only at ``D + 8``, so a write of ``HOLD`` takes effect for
a whole pass and never for part of one. A write performed at ``D + 8`` or
later takes effect from the next pass.

``HOLD`` is an ordinary flip-flop of ``ec_regs`` on ``clk`` and the core
reset, loaded by a write of ``FROZEN``. It is in the scan chains (section
7.4), so scan controls and observes it like any other register. It is read
back on bit 16 of ``FROZEN``.

Checkpoints and rollback
========================

Slots
-----

Each line's 64 coefficient words per lane hold four slots of 16: the live set
and up to three checkpoints. Per line the guard keeps the live slot *L* and the
count *V* of valid checkpoints, the slots ``L-1``, ``L-2`` and ``L-3``
(modulo 4), newest first. After the sweep every slot holds zero, ``L = 0`` and
``V = 0``. A write of ``CKPT_INTERVAL`` sets ``V = 0`` on every line and
restarts every line's interval count.

.. list-table:: Pass kinds
   :header-rows: 1
   :widths: 16 22 12 12 38

   * - Kind
     - When
     - Read R
     - Write W
     - After a clean pass
   * - normal
     - not frozen, no rollback pending
     - L
     - L
     - ---
   * - checkpoint
     - the N-th adapting pass since the last checkpoint pass
     - L
     - L+1
     - ``L = L+1``, ``V = min(V+1, 3)``
   * - frozen
     - frozen at the decision point
     - L, or L-1 with a rollback pending
     - none
     - ---
   * - restore
     - not frozen, rollback pending
     - L-1
     - L
     - rollback cleared

A decision point latches the line's state as it stands after every event,
residual and pass end at edges before *D*. *N* is ``CKPT_INTERVAL``. Every adapting pass, the checkpoint pass included,
advances the line's interval count, and a checkpoint pass restarts it. A
restore pass never adapts and is never a checkpoint pass.

Clean passes
------------

A pass is clean if none of its writes was blocked by a burst flag and no event
of its line occurred at an edge from *D* to ``D + 26``. A checkpoint pass that
is not clean leaves *L* unchanged and sets ``V = min(V, 2)``, because it may
have overwritten part of the oldest checkpoint. A restore pass that is not
clean leaves the rollback pending, so the next pass that is not frozen is a
restore pass again.

The end of a pass is applied at one edge after ``D + 26``. A clean
checkpoint pass in flight at a write of ``CKPT_INTERVAL``, one performed at
an edge from *D* to ``D + 27``, sets ``L = L+1`` and leaves
``V = 0``, so every checkpoint counted after the write is taken by a pass
that was decided after it. An event at that edge sees *V*
and *L* as they were before the pass's end, so it marks a rollback only if
``V >= 1`` before the end. A rollback that it marks stays pending after a
restore pass that ends there.

Impulse guard
=============

Events
------

An event of line *l* is an impulse of one of its residuals or a burst event
(interface, section 7). An event freezes the line. If the line was not frozen,
the event also marks a rollback when ``V >= 1``, and starts the freeze length
count. With ``V = 0`` the line freezes on its live slot. A rollback is counted
at every event that finds the line not frozen with ``V >= 1``, even when one is
already pending.

Residual power and impulses
---------------------------

Each line has a 32-bit unsigned residual power *P* and counts of residuals
since reset or reload (*warm*), since its last impulse (*quiet*) and since the
freeze began (*length*). Alignment errors change none of these. For each other
residual *e* of the line, in order:

#. ``sq = e * e``
#. impulse if ``warm >= WARMUP`` and ``sq > THR_FLOOR`` and
   ``sq > min(2^32 - 1, P * THR_RATIO)``
#. an impulse is an event and sets ``quiet = 0``; otherwise
   ``P = P + ((sq - P) >>> 4)`` and *quiet* is incremented
#. *warm* is incremented
#. if the line is frozen, *length* is incremented, then the freeze ends:

   * by ``MAX_FREEZE`` if it is not 0, ``length >= MAX_FREEZE`` and the burst
     flag is low; *P* is then loaded with *sq* and *warm* with 0, and the
     forced end is counted
   * otherwise if the burst flag is low and ``quiet >= HOLDOFF``

*warm* and *quiet* are 8-bit counts and *length* a 16-bit count, and all
three saturate at their largest value. For the residual of a sample accepted
at edge *t*, the burst flag is the one sampled at edge ``t + 3``, at which the
block registers the residual's outputs. That is one edge before the receiver
samples ``res_valid`` high at ``t + 4``. A freeze ends only at a residual of
its line.

Statistics
----------

Every residual increments one histogram bin of its line, and every event,
rollback, clean checkpoint pass, alignment error, overrun and forced end of a
freeze increments a count (interface, section 9.3). Histogram updates queue
for the statistics SRAM, and ``rx_ready`` falls before the queue can
overflow. Event counts wait in small counters per line and kind, which drain
into the SRAM when it is free.

Memories
========

Logical memories
----------------

The block holds three logical memories. Each sits behind a wrapper, and only
the wrappers differ between the kits, so the logic outside them is the same
RTL for IHP and for sky130. The memories and their realizations are listed
below.

.. list-table:: Logical memories
   :header-rows: 1
   :widths: 16 16 12 28 28

   * - Memory
     - Organization
     - Wrapper
     - IHP macro (count)
     - sky130 realization
   * - Coefficient bank, one a lane
     - 1024 x 32, one read port and one write port
     - ``ec_coef_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (8), read on port A, written on
       port B
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8``, read on port 1, written on
       port 0
   * - Reference history
     - 256 x 64, single port
     - ``ec_ref_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (1)
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side
   * - Statistics
     - 512 x 32, single port
     - ``ec_stat_ram``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (1)
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8``

The IHP macros have ``A_DLY`` and ``B_DLY`` tied to 1 and their BIST inputs
tied inactive, as their datasheets require. Their bit masks are tied to all
ones, because no write is masked. These constant pins, about 2,400 in all, are
driven from shared tie cells of up to eight loads each.

Word maps
---------

The words of each memory are arranged as below. Line *l*, tap group *j* and
slot *s* are those of sections 2 and 4.

.. list-table:: Word maps
   :header-rows: 1
   :widths: 22 30 48

   * - Memory
     - Address
     - Word
   * - Coefficient bank of lane *k*
     - ``{s[1:0], l[3:0], j[3:0]}``
     - Coefficient of tap ``8*j + k``, 32-bit signed
   * - Reference history
     - ``{l[3:0], w[3:0]}``, *w* from 0 to 11
     - Twelve 5-bit samples coded as on ``ref_data``, field *i* in bits
       ``5*i+4`` to ``5*i``, with bits 63:60 at 0
   * - Statistics
     - ``{l[3:0], i[4:0]}``
     - Statistics word *i* of line *l* (interface, section 9.3)

The twelve reference words of a line form a circular buffer of 144 samples.
Words 12 to 15 of each line are never used. Each line has a write position *p*
from 0 to 143, which advances by one at every pass of the line, and the pass
writes its new sample into word ``p div 12``, field ``p mod 12``. A pass reads
the 11 or 12 words that hold ``x[m-129]`` to ``x[m]`` and merges its new sample
into its word by a read and a write. The merge uses no bit mask, because the
sky130 macros mask only whole bytes. A pass therefore needs at most 14 of the
16 cycles of its slot. The statistics address is bits 10:2 of the AHB-Lite
address.

Initialization sweep
--------------------

After the release of a core reset a 10-bit sweep count runs through 1,024
cycles. At each count the sweep writes zero to that word of every coefficient
bank through its write port, and to the words at the count's low 8 and 9 bits
in the reference and statistics memories, which are therefore cleared four and
two times. No SRAM content from before the reset is read afterwards.

Read latency
------------

Every wrapper presents its read data at the first edge after the read edge and
holds them until the next read. The IHP macros deliver their data late in the
cycle at the slow corner, as the table below shows, so the data can be used at
that edge and no earlier. The sky130 macros drive their data after the falling
edge, within half a cycle, and their wrappers present them at the same edge.
The common latency lets one RTL and one testbench serve both kits, and lets the
two netlists be compared outside the wrappers. The sky130 bank wrapper selects
between its two macros by the top address bit of the read, registered with it.

.. list-table:: IHP read times at slow_1p08V_125C
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Clock to data (ns)
     - Used by
   * - Coefficient bank
     - 7.48
     - capture register beside the pins
   * - Reference history
     - 5.22
     - capture register only
   * - Statistics
     - 6.45
     - capture register only

Nothing but a register follows a macro output in the cycle of the read. The
bank read leaves the least time of any path in the block (section 9).

Clocks, resets and scan
=======================

Clocks
------

The block has two clocks, which are asynchronous to each other.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Runs
   * - ``clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - all units other than ``ec_ahb``, with the memories and the
       pass-through
   * - ``ahb_hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - ``ec_ahb`` only

Registers that load in few cycles are clock-gated through ``ec_clock_gate``,
which is enabled in the cycles that load them. These are the per-line groups
(held estimates, sample numbers, arming phases, guard state, interval counts,
steps, scales, alignments, pass numbers and history positions), the data
stages of the residual path, the lanes' partial sums and sum chains, the
scheduler's and reference unit's phase-loaded groups, the statistics unit's
pending counters and queue entries, and the control registers. The wrapper is
``sg13g2_slgcp_1`` on IHP and ``sky130_fd_sc_hd__sdlclkp_1`` on sky130. The IHP
platform lists ``sg13g2_slgcp_1`` as do-not-use, so the flow removes it from
that list. ``scan_en`` drives the test enable of every gate, so that the gated
registers shift.

Clock crossing
--------------

Every AHB-Lite access crosses from ``ahb_hclk`` to ``clk`` by a four-phase
handshake. Two levels qualify held data, and two more report the state of the
core domain to the fabric side. Each level crosses through a two-flop
``ec_sync`` in its destination domain.

.. list-table:: Crossing signals
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - Direction
     - Kind
   * - ``xreq``
     - fabric to core
     - Level, high for one access
   * - ``xaddr``, ``xwrite``, ``xwdata``
     - fabric to core
     - Held data qualified by ``xreq``, in registers without reset
   * - ``xack``
     - core to fabric
     - Level, high from the end of the access until ``xreq`` is seen low
   * - ``xrdata``
     - core to fabric
     - Held data qualified by ``xack``, in a register without reset that loads
       only when a read completes
   * - ``core_busy``
     - core to fabric
     - Level, high from taking a request until its ``xack`` drops
   * - ``core_unavail``
     - core to fabric
     - Level, high in core reset and during the sweep (reset value 1)

An access runs in four steps:

#. ``ec_ahb`` loads ``xaddr``, ``xwrite`` and ``xwdata`` and raises ``xreq``.
   It does so only while ``xreq`` is low and the synchronized ``xack`` and
   ``core_busy`` are both low.
#. ``ec_regs`` sees ``xreq`` high, raises ``core_busy`` and performs the
   access. A statistics access may wait behind histogram updates. A read loads
   ``xrdata`` before ``xack`` rises.
#. ``ec_ahb`` sees ``xack`` high, takes ``xrdata`` for a read, completes the
   transfer with OKAY and drops ``xreq``.
#. ``ec_regs`` sees ``xreq`` low, drops ``xack`` and ``core_busy`` at the
   same edge.

The held data change only between accesses, so they are stable for at least
two cycles of the destination clock before they are sampled. While the
synchronized ``core_unavail`` is high, ``ec_ahb`` answers every transfer with
ERROR and raises no request. A transfer that is waiting for ``xack`` when
``core_unavail`` rises is ended with ERROR.

Resets
------

``rst_n`` is asserted asynchronously and released through ``ec_reset_sync``,
two flip-flops on ``clk``. With ``test_mode`` high the synchronizer passes
``rst_n`` straight through. ``ahb_hresetn`` has no synchronizer. The chip
releases it synchronously to ``ahb_hclk``, and the bus-facing registers of
``ec_ahb`` take it directly, so the first address phase after the release is
captured. Its release is timed as an AHB-Lite input. What each reset alone
does at the ports is specified in the interface, section 3. The mechanisms are
as follows.

A core reset clears the core domain and restarts the sweep. ``core_unavail``
is high from the assertion until the sweep ends, so the fabric side answers
ERROR throughout and ends a waiting transfer with ERROR. ``xrdata`` is not
cleared, so a word that the fabric side is taking stays whole.

A fabric reset returns ``ec_ahb`` to idle and drops ``xreq``. The request
registers are not cleared, so an access that the core has taken finishes
exactly as requested. ``ec_ahb`` starts no core access before the fourth
``ahb_hclk`` edge after the release, and then only under the conditions of
step 1. A request that reached the core's synchronizer just before the reset is
taken within three core cycles, and its ``core_busy`` needs two ``ahb_hclk``
edges to cross, so the wait covers it. The wait is needed because the
synchronizers of ``ec_ahb`` reset to 0 and read as idle for the first cycles
after the release. A transfer that arrives meanwhile is held in wait states.

Scan
----

The flow replaces flip-flops with scan flip-flops after synthesis and stitches
eight chains by placement. No chain crosses a clock, so the chains need no
lockup latches. Their clocks and contents are as follows.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk``
     - The core domain, balanced in length
   * - 7
     - ``ahb_hclk``
     - ``ec_ahb``

No chain ends on the first stage of a synchronizer. In mode ``shift``
``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz. In mode
``func`` both are low.

Floorplan and power grid
========================

Planned size
------------

The requirements estimate the block at about 31,000 placed cells. Synthesis of
the frozen RTL with eight lanes gives 55,289 cells, of which about 3,250 are
ABC buffers that the flow removes, and placement, scan, the clock trees and
repair bring the count to 62,608 (run r05). Most of the difference is per-line
state held in flip-flops: each lane keeps the coefficients of its sixteen taps
in SRAM but the update pipeline, the guard's checkpoint and tracking values and
the statistics' counters are registers. Six lanes would cut the taps to 96 and
still leave about 50,000 synthesized cells, so the lane count stays at eight and
the planned size is corrected to the measured one. The table below gives the
synthesized cells by unit, ABC buffers included.

.. list-table:: Synthesized cells by unit (run r05)
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Main content
   * - Lanes (8)
     - 21,196
     - 2,650 each: tap arithmetic, update pipeline, bank access
   * - Guard
     - 14,946
     - checkpoint, tracking and parity state of sixteen lines
   * - Sum unit
     - 5,789
     - echo estimate accumulation, residual and alignment
   * - Scheduler
     - 4,045
     - pass sequencing and bank read and write groups
   * - Statistics
     - 3,564
     - per-line event counters and histogram queue
   * - Reference
     - 2,950
     - reference history access and write buffer
   * - Registers
     - 2,330
     - control and status registers, core side of the bus crossing
   * - Fabric, pass-through, reset and top
     - 479
     - bus slave, 74-bit pass-through, reset synchronizer
   * - Total (10 macros included)
     - 55,299
     -

The corrected plan is 55,300 synthesized and 62,600 placed cells. Placed cells
count every standard cell except fill, decap and tap cells. The placed count may
grow by at most 5% through repair and the ECO stage, so a placed count above
65,700 cells fails the size target. The sign-off command's own size check
limits the synthesized count to 1.5 times its planned-size setting of 62,000
cells.

Outline
-------

The core is a rectangle 1.6 times as wide as it is high, sized for a starting
utilization of 52% by the synthesized cells and the macros together. With
``A_cells`` the synthesized standard-cell area (ABC buffers removed) and
``A_macros`` the macro area:

* ``A_core = (A_cells + A_macros) / 0.52``
* ``H = sqrt(A_core / 1.6)``, rounded to the 3.78 um row height
* ``W = sqrt(1.6 * A_core)``, rounded to the 0.48 um site width

The macro area is derived below from the LEF sizes.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 25 10 25

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 8
     - 2,113,338
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 1
     - 93,181
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 1
     - 79,720
   * - Total ``A_macros``
     -
     - 10
     - 2,286,239

``A_cells`` was estimated at 0.42 mm2 before the first synthesis. The frozen
RTL measures 0.80 mm2 (802,016 um2 in run r05), which gives a core of
3,081.60 by 1,927.80 um (5.94 mm2) and a die of 3,100.8 by 1,942.9 um, with a
starting utilization of 51.98% and an aspect of 1.5985. The flow sets
``CELL_AREA_UM2`` in ``flow/config.mk`` to 800,000 um2. The estimate gave the
core below. The die adds
9.60 um at the west and east edges and 7.56 um at the north and south edges.

.. list-table:: Core at the estimate
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - ``A_core``
     - 5.20 mm2
   * - Core, W x H
     - 2,885.76 x 1,803.06 um
   * - Macro share of the core
     - 44%
   * - Free area outside the macros
     - 2.92 mm2, of which the cells fill 14%

Bank rows
---------

The eight banks stand in two rows of four, flush with the north and south core
edges. Each bank has its pins on one long edge, which faces the central
channel. The north row holds lanes 0 to 3 in orientation R0, with the pins
facing south, and the south row holds lanes 4 to 7 mirrored (MX), with the
pins facing north. In each row the banks form
two pairs with 10 um between the banks of a pair and a gap of 60 um between
the pairs, at the centre of the core. A row is therefore
``4 * 685.49 + 2 * 10 + 60 = 2,821.96`` um long.

The rows fit while ``W`` is at least 2,821.96 um, which holds while
``A_cells`` is at least 0.302 mm2. The table below gives the spare width at
the ends of the rows.

.. list-table:: Spare row width
   :header-rows: 1
   :widths: 25 40 35

   * - ``A_cells`` (mm2)
     - Core W x H (um)
     - Spare width (um)
   * - 0.302
     - 2,822 x 1,764
     - 0
   * - 0.35
     - 2,848 x 1,780
     - 26
   * - 0.42
     - 2,886 x 1,803
     - 64
   * - 0.80 (measured)
     - 3,082 x 1,928
     - 260

Each bank row is a placement blockage from the core edge to 20 um past the
pins, which covers the spaces in the pairs, the row ends and the gaps, and its
standard-cell rows are removed. The channel between the bank pin edges is
about 1,032 um high at the estimate, and about 992 um of it takes cells.

Placement
---------

The logic is placed by data flow. The cells fill only a seventh of the free
area, so each unit is kept in its region below to avoid spreading that would
lengthen the cross-die paths.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - Lane bands
     - Each lane's logic in a band along its bank's pin edge, with the
       capture register of the read data beside the pins
   * - West end of the channel
     - Reference SRAM, 100 um in from the west edge and 150 um above the
       channel's centre line with its pins facing south, and ``ec_ref``, ``ec_sched``,
       ``ec_sum`` and the received-sample input register beside the west pins
   * - Channel centre line
     - Broadcast of reference samples and the update term from west to east,
       and the two lane sum chains (north and south row) from east to west,
       ending at ``ec_sum``
   * - Below the north gap
     - ``ec_ahb``, ``ec_regs`` and the AHB-Lite port buffers
   * - Channel, at one and two thirds of the width
     - Pass-through stages 1 and 2
   * - East end of the channel
     - Statistics SRAM, 100 um in from the east edge and 150 um below the
       centre line with its pins facing north, and ``ec_stats``, ``ec_guard``, the
       burst-flag input register and the residual output registers beside the
       east pins

The reference and statistics SRAMs have a placement halo of 15 um. The clock
enters at the south gap.

Spare cells
-----------

The base layers hold spare cells, so that a later functional fix can be made
in the metal layers alone. The spares stand in clusters, which are placed
after global placement and fixed before repair, the clock tree and detailed
placement, so those steps place around them. Every spare is named
``spare_CLUSTER_CELL``. The cluster kinds are listed below.

.. list-table:: Spare cluster kinds
   :header-rows: 1
   :widths: 14 54 32

   * - Kind
     - Cells
     - Ties
   * - base
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1`` (even clusters) or ``sg13g2_o21ai_1`` (odd
       clusters) and ``sg13g2_dfrbp_1``
     - one low tie (8 loads) and one high tie (6 loads)
   * - fabric
     - the base cells and a second ``sg13g2_dfrbp_1``
     - one low tie (8 loads) and one high tie (7 loads)
   * - select
     - five ``sg13g2_nor2_1``, three ``sg13g2_nand2_1`` and
       ``sg13g2_dfrbp_1``
     - two low ties and one high tie (8, 8 and 1 loads)
   * - revision
     - eight ``sg13g2_mux2_1``
     - one high tie on every A0 and two low ties (8 loads each)

Base clusters stand on a grid of 300 um squares aligned to the centre of the
core. A square gets a cluster when global placement puts at least 300 cells in
it, which keeps the grid to the channel and the bands along the banks' pin
edges. The cluster stands in the free row span nearest the square's centre,
outside macros and placement blockages. A further cluster stands at the
centroid of each of ``ec_guard``, ``ec_sched`` and ``ec_stats`` (base) and of
``ec_ahb`` (fabric, whose two flip-flops can form a synchronizer). The select
and revision clusters stand beside the read data register ``xrdata`` of
``ec_regs``. The unit clusters take 64 cells, which leaves room for 28 grid
clusters under the bound of 350, so where more squares qualify the densest
28 are kept. The placement script stops if spares and ties together pass 350
cells.

The select cluster rebuilds the ``ID`` select from the request address. Four
NOR2 pairs, two NAND2 and one NOR2 decode bits 8:4 and 2:0 low, and the last
NAND2 adds bit 9 high, which gives an active-low select. Bit 3 is left out, as
in the read decode, and the word 0x820 that it would add is unmapped in
``ec_ahb`` and never reaches the core. Each revision multiplexer cuts the read
data ahead of one bit of ``xrdata[15:8]`` at its D pin, with the read data on
A1, the select on S and its tied-high A0 passed when ``ID`` is read. The D pin
can be cut because ``xrdata`` loads through a gated clock.
Release 1.3 uses no spare (section 13).

Gate inputs are tied through shared tie cells of at most eight loads, and
outputs are left open. The gates and ties are ``dont_touch``, set after the
supply connection because that skips ``dont_touch`` cells. The spare
flip-flops are not ``dont_touch``, because the tree builder must reconnect
their clock pins. Each spare flip-flop is a sink of its domain's clock tree
(``ahb_hclk`` in ``ec_ahb``, ``clk`` elsewhere) and has its reset pin on its
domain's reset before the reset tree is built (the core reset synchronizer's
output, or ``ahb_hresetn`` after its port buffer). A fix that uses one then
needs neither clock nor reset wiring. A register without reset takes its
RESET_B from the cluster's high tie instead. A register of a gated group keeps
the spare's ungated clock and uses a multiplexer as its load enable, because
moving a clock pin changes the tree. Spare flip-flops have no scan input and
join no chain.

A metal-only fix lifts ``dont_touch`` on each spare that it uses, moves pins
from ties to design nets, reroutes the touched nets incrementally and routes
them. It places, resizes, buffers and fills nothing, so a tapped net must have
fewer than eight loads and a hold miss is mended with a spare delay cell
(about 0.24 to 0.39 ns at the fast corner). No antenna diode can be added.
At the kit's cumulative ratio of 200, about 109 um of Metal2 may reach a
flip-flop's D or a delay cell's input before the driver joins, and about
240 um a NAND2 or NOR2 input, so longer wires are mended by jumpers to a
higher layer. The fix is judged by ``frozen`` against this release's final
database, keeping ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``.

The clusters of run r22 stand as below, at the centre of each cluster's
cells. Cluster ``grid_C_R`` belongs to column *C* and row *R* of the grid,
counted from the south-west square.

.. list-table:: Spare clusters of release 1.3 (run r22)
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Cluster
     - Kind
     - Unit
     - x (um)
     - y (um)
     - Cells
   * - ``grid_2_1``
     - base
     - grid
     - 775.0
     - 504.6
     - 10
   * - ``grid_3_1``
     - base
     - grid
     - 1,075.0
     - 504.6
     - 10
   * - ``grid_4_1``
     - base
     - grid
     - 1,375.0
     - 504.6
     - 10
   * - ``grid_5_1``
     - base
     - grid
     - 1,675.0
     - 504.6
     - 10
   * - ``grid_6_1``
     - base
     - grid
     - 1,975.0
     - 504.6
     - 10
   * - ``grid_7_1``
     - base
     - grid
     - 2,275.0
     - 504.6
     - 10
   * - ``grid_2_2``
     - base
     - grid
     - 775.0
     - 803.2
     - 10
   * - ``grid_3_2``
     - base
     - grid
     - 1,075.0
     - 803.2
     - 10
   * - ``grid_4_2``
     - base
     - grid
     - 1,375.0
     - 803.2
     - 10
   * - ``grid_5_2``
     - base
     - grid
     - 1,675.0
     - 803.2
     - 10
   * - ``grid_6_2``
     - base
     - grid
     - 1,975.0
     - 803.2
     - 10
   * - ``grid_7_2``
     - base
     - grid
     - 2,275.0
     - 803.2
     - 10
   * - ``grid_8_2``
     - base
     - grid
     - 2,479.4
     - 803.2
     - 10
   * - ``grid_1_3``
     - base
     - grid
     - 475.0
     - 1,086.8
     - 10
   * - ``grid_2_3``
     - base
     - grid
     - 938.6
     - 1,105.7
     - 10
   * - ``grid_3_3``
     - base
     - grid
     - 1,075.0
     - 1,105.7
     - 10
   * - ``grid_4_3``
     - base
     - grid
     - 1,375.0
     - 1,105.7
     - 10
   * - ``grid_5_3``
     - base
     - grid
     - 1,675.0
     - 1,105.7
     - 10
   * - ``grid_6_3``
     - base
     - grid
     - 1,975.0
     - 1,105.7
     - 10
   * - ``grid_7_3``
     - base
     - grid
     - 2,275.0
     - 1,105.7
     - 10
   * - ``grid_8_3``
     - base
     - grid
     - 2,575.0
     - 1,105.7
     - 10
   * - ``grid_9_3``
     - base
     - grid
     - 2,875.0
     - 1,105.7
     - 10
   * - ``grid_2_4``
     - base
     - grid
     - 775.0
     - 1,404.3
     - 10
   * - ``grid_3_4``
     - base
     - grid
     - 1,075.0
     - 1,404.3
     - 10
   * - ``grid_4_4``
     - base
     - grid
     - 1,375.0
     - 1,404.3
     - 10
   * - ``grid_5_4``
     - base
     - grid
     - 1,675.0
     - 1,404.3
     - 10
   * - ``grid_6_4``
     - base
     - grid
     - 1,975.0
     - 1,404.3
     - 10
   * - ``grid_7_4``
     - base
     - grid
     - 2,275.0
     - 1,404.3
     - 10
   * - ``regs_select``
     - select
     - ``ec_regs``
     - 1,866.0
     - 1,200.2
     - 12
   * - ``regs_revision``
     - revision
     - ``ec_regs``
     - 1,905.6
     - 1,200.2
     - 11
   * - ``ahb``
     - fabric
     - ``ec_ahb``
     - 1,610.4
     - 1,279.5
     - 11
   * - ``guard``
     - base
     - ``ec_guard``
     - 2,178.0
     - 924.2
     - 10
   * - ``sched``
     - base
     - ``ec_sched``
     - 1,418.2
     - 1,090.5
     - 10
   * - ``stats``
     - base
     - ``ec_stats``
     - 2,040.2
     - 1,139.7
     - 10

Each grid and unit base cluster holds 8 spares and 2 ties, the fabric
cluster 9 and 2, the select cluster 9 and 3 and the revision cluster 8 and 3.
In all, the 34 clusters of run r22 hold 274 spares and 70 ties (344 cells):
35 NAND2, 37 NOR2, 32 inverters, 32 buffers, 32 delay cells, 40
multiplexers, 16 AOI21, 16 OAI21 and 34 flip-flops, with 36 low and 34 high
ties. The grid depends on global placement. In run r22, 29 squares reached
300 cells and the 28 kept are those of release 1.2 (run r16).

Pins
----

The pins are placed by side as below. Pins on the west and east edges lie
between the two bank rows. Pins on the north and south edges lie in the 60 um
gap of their row, 2 um clear of the banks. All pins are placed at one-track
spacing.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 50 12 26

   * - Side
     - Ports
     - Count
     - Layers
   * - West
     - ``pt_in``, ``rx_*``, ``ref_*``
     - 106
     - Metal3
   * - East
     - ``pt_out``, ``res_*``, ``burst_flag``
     - 112
     - Metal3
   * - North
     - ``ahb_*``
     - 88
     - Metal2, Metal4
   * - South
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 20
     - Metal2, Metal4

The north gap offers 116 tracks on each of Metal2 and Metal4 (56 um at
0.48 um), against 88 pins.

Routing layers and power grid
-----------------------------

Signals use Metal1 to Metal5. The router uses Metal2 to Metal5, and Metal1
serves the cells' pins and the rails. The macros block Metal1 to Metal4, so
only Metal5 crosses a bank. The supply grid has the layers below.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - Metal1
     - Rails along the standard-cell rows
   * - Metal5
     - Stripes over every SRAM, crossing its Metal4 ``VDD!``, ``VDDARRAY!``
       and ``VSS!`` pins, and none in the channel, where Metal5 is left to the
       buses
   * - TopMetal1
     - Stripes north to south across the whole block, which reach the
       Metal1 rails by via stacks and the SRAM stripes by vias and are the
       block's supply pins ``VDD`` and ``VSS``
   * - TopMetal2
     - Not used, left to the chip's straps

``VDDARRAY!`` of every SRAM is joined to ``VDD``, so the block has one supply.
The static IR drop is held to 3% of the supply on each rail, measured from the
chip's pads. The block takes 1% of it, measured from the points where the
chip's TopMetal2 straps cross its TopMetal1 pins, and the chip takes the rest. SRAM power comes from the Liberty views alone. Their
clock-pin energies at typical (48.3 pJ a read and 58.9 pJ a write for a bank)
give 10.7 mW a bank when it reads and writes every cycle, as it does under the
workload.

Timing budgets
==============

Clocks and corners
------------------

Setup is met at slow_1p08V_125C with maximum RC, and hold at slow_1p08V_125C
and at the fast corner with minimum RC (cells fast_1p32V_m40C, SRAMs
fast_1p32V_m55C). Every corner applies derates of 5% early and late on cells
and nets. The clocks carry the uncertainties below.

.. list-table:: Clock constraints
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Clock
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk``
     - ``func``
     - 10
     - 0.3
     - 0.05
   * - ``ahb_hclk``
     - ``func``
     - 20
     - 0.6
     - 0.05
   * - ``clk``
     - ``shift``
     - 40
     - 0.3
     - 0.05
   * - ``ahb_hclk``
     - ``shift``
     - 40
     - 0.6
     - 0.05

Port budgets
------------

Each port budget is the time used outside the block, counted from the mean
clock arrival at the registers. Every input is driven by ``sg13g2_buf_4`` and
every output drives 20 fF. The last column is the period less the budget and
the setup uncertainty, which is what the block has for its side of the path.

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Left in the block (ns)
   * - ``rx_data``, ``rx_line``, ``rx_valid``
     - ``clk``
     - 3.5
     -
     - 6.2
   * - ``rx_ready``
     - ``clk``
     -
     - 3.5
     - 6.2
   * - ``ref_data``, ``ref_line``, ``ref_valid``
     - ``clk``
     - 4.5
     -
     - 5.2
   * - ``burst_flag``
     - ``clk``
     - 5.5
     -
     - 4.2
   * - ``pt_in``
     - ``clk``
     - 5.0
     -
     - 4.7
   * - ``pt_out``
     - ``clk``
     -
     - 5.0
     - 4.7
   * - ``res_data``, ``res_line``, ``res_impulse``, ``res_valid``
     - ``clk``
     -
     - 4.0
     - 5.7
   * - AHB-Lite inputs, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 9.0
     -
     - 10.4
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``ahb_hclk``
     -
     - 9.0
     - 10.4
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - by chain
     - 30% of the period
     - 30% of the period
     - ---

In mode ``shift`` every scan port has 25% of the 40 ns period (10 ns).
``rst_n`` has no clock at the pin, so its paths to the synchronizer and its
bypass are bounded by a maximum delay of one core period with hold unchecked.
``test_mode`` is held by case analysis in each mode.

Bank read
---------

The bank read binds the whole design. With the macro's clock to data of
7.48 ns raised to 7.85 ns by the 5% derate and the 0.39 ns setup of a scan
flip-flop, the wire from the bank's data pins to the capture register gets:

``10 - 0.3 - 7.85 - 0.39 = 1.46 ns``

plus the net gain of the early macro clock, about 0.3 ns. No logic may stand
on this path. The reference read leaves ``10 - 0.3 - 5.48 - 0.39 = 3.83 ns``
and the statistics read ``10 - 0.3 - 6.77 - 0.39 = 2.54 ns``, and each still
goes to a register alone.

Early macro clock
-----------------

The clock pins of the ten SRAMs are driven from the clock tree about 0.5 ns
ahead of the registers at the slow corner, an offset built into the tree by
design. After the 5% derates on the branches that the macros and the
registers do not share, about 0.3 ns remains. The offset gains read time on
every macro output and hold margin at every macro input. It costs setup
margin only on the paths into the macros, whose setup times at the slow
corner are negative for addresses and data and at most 0.85 ns for the
enables.

At the macro inputs the slow corner needs 0.85 ns of hold on addresses and
1.03 ns on data (0.34 and 0.40 ns at the fast corner). The early clock and
about one delay cell a pin meet it, at about 570 macro input pins.

Clock tree
----------

The tree builder clusters the sinks of ``clk`` and ``ahb_hclk`` in groups of
at most eight within 100 um, which is the Liberty fanout limit of the IHP
cells. Where the branches below a tree buffer lie close together it can
leave that buffer with up to 32 loads. The clock stage splits each such
buffer's loads by position into groups of at most eight, each behind a copy
of the buffer, before the macro clock taps are chosen, so the tree is legal
as built. The ECO stage repairs only timing and electrical misses, and fails
if a clock net over the limit reaches it.

The register skew is the spread of late clock arrival over the registers of
``clk``, and the macro offset is the mean clock arrival at the macro clock
pins against the register mean. Both are read with sign-off's parasitics and
derates, one corner a session, by ``scripts/clock_skew.tcl``. The layout
of release 1.3 (run r22) gives the figures below, over 8,330 registers and
18 macro clock pins. The early macro clock exceeds the register skew at
every corner.

.. list-table:: Clock ``clk`` of release 1.3 (run r22, ns)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Corner
     - Register latency
     - Register skew
     - Register mean
     - Macros early
   * - slow_1p08V_125C
     - 1.691 to 2.287
     - 0.418
     - 2.107
     - 0.579
   * - typ_1p20V_25C
     - 1.066 to 1.452
     - 0.274
     - 1.338
     - 0.377
   * - fast_1p32V_m40C
     - 0.723 to 0.989
     - 0.190
     - 0.908
     - 0.262

Cross-die paths
---------------

The core is about 2.9 mm wide, and a buffered wire across it takes about 2 ns
at the slow corner. Each path below crosses most of the die and is given one
whole cycle from register to register, which leaves about 7.7 ns for clock to
output, logic and setup.

* The residual, from the subtract register in the west to the scale and
  saturate register in the east
* The reference samples and the update term, from the west to every lane
* The registered burst flags, from the east edge to every lane's write port
* The two lane sum chains, from the east ends of the rows to ``ec_sum``
* The three hops of the pass-through bus, each about a third of the width
* The guard state and the kept residual, from the east to the scheduler's
  decision point in the west
* The statistics queue level, from the east to ``rx_ready`` in the west
* The register values, from ``ec_regs`` to their users

No path between registers of ``clk`` has more than one cycle, so the block
has no multicycle path.

Clock crossings
---------------

Every path between ``clk`` and ``ahb_hclk`` is bounded by a maximum delay of
one core period (10 ns), with clock latency ignored, and its hold check is cut.
The data on these paths are held and qualified by the handshake of section 7,
and the bound keeps each path short enough that the data settle before their
qualifier can pass two synchronizer stages. Apart from the bound on
``rst_n`` and the case analysis on ``test_mode`` and ``scan_en``, these are the
only timing exceptions.

Placement target
----------------

Before the clock tree is built, placement is timed at the slow corner with
scan flip-flops, clock gates, derates and uncertainty in, and must come within
about 5% of the period (0.5 ns on ``clk``).

Verification
============

The specification and a bit-exact reference model come before the RTL. The
self-checking testbench is written from the specification and the interface
document, and checks every residual, register read and statistics word against
the model. Its runs are listed below. The run ``workload`` drives all sixteen
lines at full rate and prints ``FIGURE line_period_cycles``, which must not
exceed 256, and its activity gives the power. The runs print
``FIGURE rx_latency_cycles``, the largest latency each measured from the
accepting edge to the edge that samples ``res_valid``, and the largest over all
runs must not exceed 4. The results below are from
``signoff run signoff/galah_ec.toml --only lock,design,bench`` on commit
7b1bc37, the testbench of release 1.1.1, which measured a line period of 256
cycles and a latency of 4 cycles. The twelve runs took 15.0 s of simulation
together on the IHP RTL. The longest, ``core_reset`` and ``limits``, take
about 2.5 s each.

The design check of the sign-off command allows a bench twelve runs, so
release 1.1.1 adds its tests as later parts of existing runs. A part starts
with both resets, and the end checks of the run (model mismatches, bench
checks, at least one residual) are made at the end of every part. A run
passes only when every part has passed. Each part can also be run alone with
``+test=NAME``, which the sign-off runs do not use.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Covers
     - Result
   * - ``workload``
     - Sustained traffic on all lines for about 159 passes a line, so every
       tap group and the history wrap are used
     - pass
   * - ``drift``
     - Sample phase drifting through a whole frame; then ``ref_meet``,
       reference samples of lines 0 and 7 at every offset from ``D - 16`` to
       ``D + 39``, so a write meets each read of the line's history
     - pass
   * - ``decision``
     - Reference and received samples just before and after a decision point
     - pass
   * - ``latency``
     - Received samples at every slot offset
     - pass
   * - ``fabric_reset``
     - Fabric reset alone in mid-transfer, access in the first cycle after it;
       then ``reset_traffic``, core and fabric resets at each edge around an
       acceptance on lines 7 and 12 with estimates waiting, a received sample
       and an AHB-Lite access in the first cycle after each release, and a
       reset pulse in test mode
     - pass
   * - ``core_reset``
     - Core reset alone in mid-traffic and at each cycle of a read, access in
       the first cycle after the sweep
     - pass
   * - ``checkpoint``
     - Ring wrapping, events before the first checkpoint and after the interval
       is rewritten, ``CKPT_INTERVAL`` writes swept across a decision point;
       then ``step_race``, ``STEP`` writes swept across a decision point at
       both fabric-clock parities; then ``pass_end``, impulses at ``D - 1``,
       ``D + 26`` and ``D + 27`` and a flag at ``D + 27`` of a checkpoint
       pass, with ``LINE_STATE`` read after each pass
     - pass
   * - ``burst``
     - Burst flags at every cycle of a pass, in checkpoint and restore passes;
       then ``burst_groups``, a flag at the write edge of each of the sixteen
       tap groups in checkpoint, adapting and restore passes, with
       ``LINE_STATE`` read after each trial
     - pass
   * - ``impulse``
     - Impulses with rollback, warm-up, hold-off and the maximum freeze length;
       then ``guard_power``, squares one power step on either side of the
       threshold at small powers on lines 5 and 13
     - pass
   * - ``stats``
     - Histograms and counts, accesses that meet an increment, events on many
       lines at once
     - pass
   * - ``errors``
     - Alignment errors, overruns, rate violations and AHB-Lite errors; then
       ``hold``, the adaptation hold; then ``hold_ckpt``, ``CKPT_INTERVAL``
       writes at the edges of a checkpoint pass and the hold sequence with
       its two writes 19 edges apart; then ``ckpt_flag``, checkpoint passes
       of all sixteen lines made unclean at ``V = 0`` and ``V = 1``
     - pass
   * - ``limits``
     - Every statistics word of every line wrapping, the estimate and a
       coefficient saturated at both ends, the freeze end on both sides of the
       edge of its flag
     - pass

Scenarios and seeds
-------------------

Every scenario that a run requires is built so that every seed reaches it, and
a run that misses one fails with ``scenario not reached``. Impulses occur only
where a run plans them. The other runs set ``THR_FLOOR`` to 0xFFFF_FFFF, which
no squared residual exceeds. The runs ``checkpoint`` and ``impulse`` spike
lines that carry no echo and set the floor to 2^28, twice the largest residual
of the lines whose echo they halve. Waits that were drawn from the seed now
follow the loop count, and a run that needs a number of passes or a size of
coefficients waits for it within a bound. The seed then changes only data.

Each run was repeated for seeds 1 to 10 from the project root with the bench
that the sign-off bench check builds, as
``OUT/bench/obj/bench +test=NAME +seed=S +period_ns=10``, where ``OUT`` is the
check's output folder. On commit 7b1bc37, the testbench of release 1.1.1,
all 120 runs printed ``BENCH PASS`` and no ``scenario not reached``, and the
run ``checkpoint`` printed the same two race lines (sections 10.2 and 10.6)
for every seed. No other seeds were run on this revision.

Directed runs
-------------

The run ``limits`` first writes 2^32 - 1 into words 0 to 22 of every line. With
``STEP`` 0 the estimate stays 0, so each residual equals its sample, and each
line receives one sample in each histogram bin, an early sample that is an
alignment error, an overrun, a burst flag, the impulse of the first sample
above ``THR_FLOOR`` with its rollback, and a freeze ended by ``MAX_FREEZE`` 1.
Checkpoint passes come from ``CKPT_INTERVAL`` 1. The run requires every word to
pass 2^32 and checks each against the model.

Before the words are read, the run tests the freeze end on both sides of the
flag edge of section 5.2, with ``MAX_FREEZE`` still 1. For a sample of line 2
and then one of line 3 accepted at edge *t*, the line's flag rises at
``t + 1`` and freezes the line before its residual. On line 2 the flag is low
first at ``t + 3``, so the residual ends the freeze. On line 3 it is low first
at ``t + 4``, so the line stays frozen. The run requires both outcomes in the
model and reads ``FROZEN`` after each, so a block that took the flag of
``t + 2`` or of ``t + 4`` fails the read.

Line 4 then takes the order of a residual and a burst event. A flag first
sampled at ``t + 4`` freezes it after the residual of *t*, its next residual
ends the freeze by ``MAX_FREEZE`` with the flag low at ``t + 3``, and a second
flag first sampled at that residual's ``t + 4`` freezes it again. The run
requires the forced end and the new freeze in the model and reads ``FROZEN``.

After a core reset, two lines adapt at full step and scale on samples of
magnitude 15 and random signs until the magnitudes of their coefficients sum
to at least 2.5e9. Adaptation is then stopped, ``SCALE`` set to 1, and 128
references of 15 times the signs of the coefficients, negated on the second
line, bring the estimate to 524287 and to -524288. The residual of that
estimate, with a received sample of 32767 or -32768, is then not saturated,
so it shows the saturated estimate. Two other lines send samples of magnitude
1 whose signs keep the rest of the estimate away from the received value,
with a received sample of full scale and the sign that makes tap 0 grow. Tap
0 reaches 0x7FFF_FFFF and 0x8000_0000 after about 258 passes and is held
there for four more.

The run ``checkpoint`` ends by sweeping writes of ``CKPT_INTERVAL`` across a
decision point *D* of an adapting line, with checkpoints disabled before each
write. The ports do not show the edge at which a write is performed, but that
edge lies a fixed number of core edges after the end of the address phase.
A write of 1 gives a checkpoint pass at *D* if it is performed by ``D - 1``,
and a write of 2 gives one at ``D + 256`` if it is performed by ``D + 4``,
because from *D* to ``D + 4`` it restarts the count before the pass advances
it. The last address phase that still gives the checkpoint must therefore
move by 5 edges between the two values. Address phases from ``D - 12`` to
``D + 3`` are tried at both parities, the second after one stretched low phase
of the fabric clock. The run printed the following line and requires the
difference of 5.

``CKPT_INTERVAL race: last address phase at D -7 for N = 1 at D, at D -2 for the count restarted before the pass``

A checkpoint pass that the model cannot predict in this sweep is read from
``LINE_STATE`` outside the model and taken over into it, and every trial
ends with a checked read of ``LINE_STATE``.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in control
logic, and requires at least 26 and 14 caught. On the RTL of release 1.1 the
testbench of release 1.1.1 catches 25 of 30 and 19 of 20. The locked
testbench of release 1.1 caught 24 and 18, and release 1.0 caught 27 and 19
on its own RTL. The check proves one control mutant equivalent itself and
sets one mutant of each draw aside. Its equivalence proof runs on the whole
design for about a minute, which does not decide any of the survivors below.
Each survivor is read below and, where a proof of the unit around it is
possible, proved by ``scripts/mutant_equivalence.sh``. The part named beside
a survivor was written for its case (section 10.6) and drove it without a
difference at the ports.

.. list-table:: Surviving mutants of release 1.1 under the testbench of release 1.1.1
   :header-rows: 1
   :widths: 8 34 22 36

   * - Draw
     - Mutant
     - Scope of the proof
     - Result and reason
   * - 1
     - ``scheduler.late_restore`` is never reset (``ec_sched.sv`` line 553)
     - ``ec_sched`` with its reset synchronizer
     - equivalent, 10 s. It is loaded with ``late_run``, which the reset
       clears, and read only after an end that ``late_run`` qualifies.
   * - 2
     - ``statistics.phase`` is never reset (``ec_stats.sv`` line 234)
     - ``ec_sched`` and ``ec_stats``
     - equivalent, 26 s. The sweep holds the sequencer idle, and its first
       edge after the sweep sets the phase.
   * - 15
     - ``A_REN`` of the reference SRAM stuck at 1 (``ec_ref_ram.sv`` line 21)
     - ``ec_sched`` and ``ec_ref``
     - undecided at 1,800 s, argued equivalent. Part ``ref_meet``. The only
       write outside the sweep is the merge write of a pass, performed at
       ``D + 8``, after which the SRAM output carries the written word
       instead of word 3. ``word_q`` captures it at ``D + 9`` with its valid
       bit low, because the valid bit follows reads alone. At ``D + 10``
       ``waiting`` loads it with a low valid bit, and ``window_old`` takes
       ``word_q`` only at a pass start or on an advance with no word waiting,
       neither of which occurs at that edge. A per-cycle trace of
       ``ref_meet`` with and without the mutant showed differences only in
       the SRAM output, ``word_q`` and ``waiting``, each with its valid bit
       low.
   * - 25
     - ``sum_unit.g_line[7].g_entry[0].g_held.held`` is never reset
       (``ec_sum.sv`` line 151)
     - ``ec_sum``
     - undecided at 1,800 s, argued equivalent in the block. Part
       ``reset_traffic``. The reset clears the number and value of entry 0
       to 0, and a stale flag matters only until the second pass after the
       reset writes entry 0. Until then the only estimate held is that of
       pass 0 in entry 1, numbered 0, and it is 0, because the sweep clears
       the coefficients and pass 0 has no residual to adapt from. A trace of
       a sample paired with estimate 0 in that window showed the mutant
       picking entry 0 where the RTL picks entry 1, both holding 0. Within the
       sum unit alone, with free inputs, a separate ABC run found a
       difference in frame 21.
   * - 26
     - ``write_group[0]`` stuck at 0 in ``bc_wr_first`` (``ec_sched.sv`` line
       513)
     - ``ec_sched``, ``ec_guard`` and one ``ec_lane``
     - undecided at 1,800 s, argued equivalent, as draw 23 of release 1.0.
       Part ``burst_groups``. The mutant drops a blocked write from the
       pass's clean status. A line that is not frozen at *D* had its flag low
       at ``D - 1``, and a blocked write needs the flag high at some edge from
       ``D + 9`` to ``D + 24``. The flag therefore rose inside the pass's
       event window, which already makes the pass not clean. In the 22
       trials of ``burst_groups`` that block group 0 the mutant cleared the
       blocked status, and the event had already marked each pass.
   * - 105 (control)
     - ``guard.ckpt_write_q`` is never reset (``ec_guard.sv`` line 564)
     - ``ec_guard`` with its reset synchronizer
     - equivalent, 229 s. It takes the cleared ``ckpt_write`` inside the
       reset, before anything that it feeds is released.

On the RTL of release 1.3 the draw keeps the five survivors above and
control mutant 105, and adds control mutant 110 (``ec_guard.sv`` line 588,
the test of ``V = 3`` in the branch of a checkpoint pass that is not clean,
stuck at 1). The check mutates the logic of one line, line 2, where an
unclean checkpoint pass at ``V = 0`` or ``V = 1`` then sets ``V = 2``. The
part ``ckpt_flag`` makes checkpoint passes unclean at ``V = 0`` and
``V = 1`` on all sixteen lines at once and reads every line's
``LINE_STATE``, so it catches the mutant (``line 2 reads V = 2 and L = 0
after an unclean checkpoint pass``). With it the check catches 25 of 30 and
19 of 20. The bench of the record run of layout r22 ran the part on line 9
alone and caught 18 of 20.

Control mutant 111 (``sum_unit.in_valid`` never reset) is caught by the
test-mode trial of ``reset_traffic``. With ``test_mode`` low it is not
observable, because the first clock edge inside the reset reloads the
register from the cleared ``rx_ready``.

Each of the five survivors of the main draw is either proved or argued to
change no output of the block, so no further test is expected to catch it.
The check therefore stays failing at 25 of 30 and stands in
``signoff/pending`` with these reasons. Draws 15, 25 and 26 are listed as
equivalent only by argument, since no proof has decided them at the block's
outputs.

The check's own logs of run r15 show how its proofs of the survivors ended.
Each runs under a CPU limit of 20 s, the only time limit of the command, with
a conflict limit of 500 in its first stage. The proofs of draws 1, 2, 25 and
26 stopped on the CPU limit with no verdict. The proof of draw 15 found a
counter-example in its third frame from the all-zero start, because the
check compares the reference SRAM's read enable as a macro input and the
mutant holds it high during writes. The block's outputs do not show that
difference (the argument above), but a larger ``patience`` cannot change
that verdict, so no trial with one was run (run r16).

The script builds, for each mutant, a miter of the RTL and a copy with the
one change, read by Yosys through slang as the mutation tool reads it. A
reset mutant is made as that tool makes it, by tying the register's
asynchronous reset inactive. Both designs start from zeros and every input of
the scope is free, which allows more than the block can do. Every unit of
release 1.1 holds clock gates, so clock and reset are free inputs under
``clk2fflogic``, and ``scan_en`` is held low, so scan mode is not covered. A
reset mutant that needs clock edges inside the reset is proved in a wrapper
that releases the core reset through its synchronizer. ABC proves the outputs
equal, first by ``dprove`` and then by signal correspondence and
property-directed reachability. The SRAMs are abstract models whose stored
words are inputs shared by both designs, and whose pins in use are compared
outputs. The pins are exposed before any unused logic is removed. Release
1.0's script removed it first, so its proofs did not compare the address and
data pins of the statistics and coefficient memories. The control case
``statistics_address_control``, a wrong word address that reaches only the
statistics SRAM's pins, was found equivalent in 12 s with the old order and
differing in 8 s with the new one.

Each equivalence case has a control mutant nearby that must be found to
differ, so that a wrong setup cannot pass. An undecided proof fails the
script. In run ``PROOF_JOBS=6 scripts/mutant_equivalence.sh`` on the RTL of
release 1.1, nine of the fifteen cases gave their required verdict, and the
script failed on the six undecided cases of draws 15, 17, 25, 26 and 111 and
on the control of draw 26. That control leaves the setup of the proof of draw
26 unchecked.

The figures below come from the sign-off checks on the RTL of each release.
Those of release 1.1.1 are from ``signoff run signoff/galah_ec.toml --only
mutants,coverage`` on commit 7b1bc37, whose testbench is that of the release,
and those of release 1.3 from the record run of layout r22.

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.1.1
     - Release 1.3
   * - Lines covered
     - 987 of 991 (99.6%)
     - 1,171 of 1,173 (99.8%)
     - 1,171 of 1,173 (99.8%)
     - 1,185 of 1,187 (99.8%)
   * - Branches covered
     - 380 of 387 (98.2%)
     - 425 of 432 (98.4%)
     - 427 of 432 (98.8%)
     - 434 of 439 (98.9%)
   * - Mutants caught, all
     - 27 of 30
     - 24 of 30
     - 25 of 30
     - 25 of 30
   * - Mutants caught, control
     - 19 of 20
     - 18 of 20
     - 19 of 20
     - 18 of 20

Edge of the freeze-end flag
---------------------------

Section 5.2 used to say of the freeze end that "the burst flag is the one
sampled at the residual's output edge". The last scenario of ``limits``
showed that this sentence can be read in two ways. The model had read it as edge ``t + 4``, at
which the receiver samples ``res_valid``. The frozen RTL takes the flag
sampled at ``t + 3``, at which it registers the residual's outputs. The
requirements do not fix that edge. They bound only the latency of the
residual and the time from a flag to blocked coefficient writes. The
specification was changed after RTL freeze to match the RTL. Section 5.2 now
names edge ``t + 3``, the model follows it, and the RTL is unchanged.

Before the change the scenario raised the flag of line 2 at ``t + 1`` for
three edges, so that it was low first at ``t + 4``, and the model expected the
residual to end the freeze. The RTL kept line 2 frozen until its next residual,
which then changed the kind of a later pass. The run printed the following
lines for every seed.

``MISMATCH edge 17357: AHB  read 0x81c size 2 returned 0x00000004, expected one of 0x00000000``

``MISMATCH edge 21085: AHB  read 0x14c size 2 returned 0x00000012, expected 0x00000013 to 0x00000013``

``MISMATCH edge 21191: AHB  read 0x908 size 2 returned 0x0000003c, expected one of 0x00000030``

The scenario now checks both sides of the edge (section 10.2). To show that it
can fail, the model was built once more with the flag of ``t + 4``. The run
``limits`` then failed for seeds 1 and 2, first with the following lines, and
passed again once the model was restored. A model that took the flag of
``t + 2`` failed it on line 2 in the same way.

``BENCH CHECK edge 17602: scenario not reached: line 3 stays frozen at the residual after its flag``

``MISMATCH edge 17623: AHB  read 0x81c size 2 returned 0x00000008, expected one of 0x00000000``

The same edge also orders a residual against the burst events around it. The
guard takes the residual with the burst events sampled up to ``t + 3`` and
before any sampled at ``t + 4``, and the interface document (section 7) now
says so. The model had taken a burst event sampled at ``t + 4`` before the
residual. With the flag of ``t + 3`` but the old order, a trial run that
raised the flag of line 4 first at ``t + 4`` read ``FROZEN`` as 0x00000010
against an expected 0x00000000. The model now takes the residual first, and
the scenario of line 4 in ``limits`` checks this case. With the old order
restored in a copy of the model, the sign-off bench check failed ``limits``
with the following lines and passed every other run.

``BENCH CHECK edge 18125: scenario not reached: line 4 frozen again by a flag after the residual that ended its freeze``

``MISMATCH edge 18147: AHB  read 0x81c size 2 returned 0x00000010, expected one of 0x00000000``

Other checks
------------

An assertion at every lane's write port holds the burst-flag bound.
Convergence of the adaptation is shown with the model alone, because bench
runs stay short. On four lines with a 128-tap echo path of about 67 dB and
``STEP`` 4096, ``make converge`` reaches about 62 dB of echo return loss
enhancement in 6,000 samples a line, against a bound of 25 dB, and fails with
``STEP`` 0. Each finding of the design review names the run that covers
it.

The installed sign-off command judges the IHP level in both modes at every
corner. The project's own scripts cover a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, the sky130 netlist under the same testbench, the equivalence of the
sky130 and IHP netlists outside the wrappers, and the targets that the command
does not measure: utilization, keep-outs, pin sides, macro orientation,
chains, routing layers, the macro clock offset and the cell count by class.

Tests of release 1.1.1
----------------------

Release 1.1.1 adds five parts to the testbench. Each was written from the
section named below and checks what that section states. Each was run once
against a hand edit of the RTL in a scratch copy (the mutant that led to it,
or for ``step_race`` a fault of the kind that review row R3-2 names), and the
edit was then reverted. The table gives the result of each edit.

.. list-table:: Parts added in release 1.1.1
   :header-rows: 1
   :widths: 15 12 18 27 28

   * - Part
     - Run
     - Section
     - Hand edit
     - Result with the edit
   * - ``guard_power``
     - ``impulse``
     - 5.2
     - bit 0 of the selected power inverted for line 13 (draw 17)
     - fails: the residual of edge 5676 on line 13 is not an impulse where
       the model gives one, and line 13's impulse count reads 2 for 3
   * - ``burst_groups``
     - ``burst``
     - 4, 5
     - group 1 decoded as the first write group (draw 26)
     - passes, see the table of surviving mutants
   * - ``reset_traffic``
     - ``fabric_reset``
     - 7.3
     - ``held`` of line 7 entry 0 never reset (draw 25); ``in_valid`` never
       reset (control 111)
     - draw 25 passes, see below; control 111 fails in the test-mode trial
       (``res_valid 1, expected 0`` at edge 36995)
   * - ``step_race``
     - ``checkpoint``
     - 3.1
     - ``STEP`` copied at *D* through one more register; the digit rows read
       the live ``STEP`` instead of the copy
     - both fail: the first on the race line, the second with a residual that
       is neither the old nor the new ``STEP``'s
   * - ``ref_meet``
     - ``drift``
     - 6
     - read enable of the reference SRAM held high (draw 15)
     - passes, see the table of surviving mutants

The part ``guard_power`` silences the echo of lines 5 and 13 and sets
``STEP`` 0, ``THR_RATIO`` 255 and ``THR_FLOOR`` 49, so each residual is its
planned sample. In each trial the power decays to 0, rises with one to three
squares of 25, 36 or 49, and is then tested by the smallest square above
255 times the power or the largest square not above it. At that ratio the
squares up to 127 squared lie less than one ratio apart, so a power one step
off moves the threshold past the test square. The part requires three
impulses above and three non-impulses below on each line, and checks the
model's power after every residual against its own plan.

The part ``step_race`` sweeps ``STEP`` writes on line 6 from ``D - 12`` to
``D + 3`` at both fabric-clock parities, beside a ``CKPT_INTERVAL`` write at
the same offset. The residual of the pass at *D* must equal the prediction
of the old or of the new ``STEP``, never a mix, and the last address phase
that reaches the pass at *D* must be the same for both registers. The run
printed the following line for seeds 1 to 10.

``STEP race: last address phase at D -7 for the new STEP at D, at D -7 for CKPT_INTERVAL 1 at D``

The part ``reset_traffic`` applies the core reset so that it is first sampled
at each edge from ``t - 1`` to ``t + 4`` around the acceptance *t* of a
sample of line 7 or 12, and the fabric reset at the same offsets. Every
trial had estimates of its line waiting in the sum unit, and one on each line
had the sample in the input stage. A sample offered in the first cycle after
a core reset must be refused, and an access in the first fabric cycle after
it must get ERROR. After a fabric reset the first access must be answered
OKAY after at least four wait states and a sample of line 10 must be taken in
the first core cycle. One more trial on each line pulses ``rst_n`` low for
2 ns between two clock edges with ``test_mode`` high, where the synchronizer
is bypassed, and requires that the sample accepted just before the pulse
gives no residual. The release edge with ``test_mode`` high is the one that
the bypassed synchronizer gives, two edges before edge S.

Area and power recovery
=======================

Release 1.0 holds the function at 63,368 placed cells and 118.9 mW at the
workload (run r10). Release 1.1 keeps the function, the ports and their
timing, the clocks, the latency and throughput bounds and the ten SRAM macros
as they are, and changes how the design holds its state and builds its
arithmetic and its global nets. The one change seen at the ports is that
``res_data`` and ``res_line`` hold the last residual while ``res_valid`` is
low (interface, section 6.1), where release 1.0 showed the path's data of
every cycle.

Release 1.0 by unit
-------------------

The table below gives the synthesized cells, flip-flops and standard-cell
area of release 1.0 by unit, from a synthesis of its RTL with the flow of
release 1.0. Cells include the 3,254 ABC buffers and the 128 clock gates. The
area leaves the buffers out, as the outline does.

.. list-table:: Synthesis of release 1.0 by unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
   * - Lanes (8)
     - 21,188
     - 2,008
     - 0
     - 260,912
   * - Guard
     - 14,946
     - 2,577
     - 48
     - 226,465
   * - Sum unit
     - 5,789
     - 1,388
     - 32
     - 106,655
   * - Scheduler
     - 4,045
     - 497
     - 0
     - 55,601
   * - Statistics
     - 3,563
     - 534
     - 0
     - 49,117
   * - Reference
     - 2,949
     - 517
     - 0
     - 44,042
   * - Registers
     - 2,330
     - 607
     - 48
     - 43,768
   * - Fabric, pass-through, reset and top
     - 479
     - 262
     - 0
     - 15,098
   * - Total
     - 55,289
     - 8,390
     - 128
     - 801,659

The placed design of release 1.0 adds 11,333 cells to the synthesized cells
that remain after the ABC buffers are removed. The kit's Liberty sets a
default maximum fanout of 8, so every net with more loads is buffered. The
core reset and the scan enable alone reach about 8,400 flip-flops each and
took 1,310 and 1,219 buffers. Shared write data of per-line banks, line
decodes and gated clocks are buffered the same way. Each flip-flop therefore
brings, besides its own cell and its share of a read multiplexer, about a
third of a buffer.

Plan
----

The recovery works on the three things that the counts point at: the
per-line state that is clocked every cycle and held by a multiplexer, the
arithmetic that is built more than once or wider than it needs to be, and the
two global nets. Every change keeps the function, and every change to a unit
is exact at the unit's ports except where the table says otherwise. The
savings below are measured by synthesis of the whole design with each change
alone, and the power effects are estimated from the per-instance power of the
sign-off power check of release 1.0 (typical corner, run ``workload``): an
ungated flip-flop that holds its value draws about 4.3 uW, a gated one 0.2 uW
or less, and the clock tree about 2.4 uW for each sink that is always clocked.
The same check splits the 118.9 mW into 65.3 mW in the macros, 26.4 mW in the
flip-flops, 16.4 mW in the clock tree and 10.7 mW in the logic, so the
per-flip-flop figures are upper bounds, and the power target is judged only
by the sign-off power check of the routed design.

.. list-table:: Recovery plan
   :header-rows: 1
   :widths: 8 40 16 16 20

   * - Item
     - Change
     - Cells
     - Power (mW)
     - Exact at the unit's ports
   * - RC-1
     - Carry trees of every adder built as Brent-Kung trees instead of the
       platform's Kogge-Stone map (synthesis setting)
     - -4,961
     - about -0.5
     - yes
   * - RC-2
     - Core reset distributed by a buffer tree of up to 8 loads a buffer,
       built after placement with the scan-enable tree
       (``flow/fanout_trees.tcl``), instead of the repair's buffers
     - about -150 placed
     - none
     - yes
   * - RC-3
     - Guard: line reads written as one-hot selects; the ratio product in
       radix-4 digits with a fifth row for bit 7; the square from the low 15
       bits and the sign, which is exact for -32768; the histogram bin from
       the square; interval counts in gated banks per line with one
       shared incrementer; line state, event pulses, snapshots and the
       residual data behind clock gates
     - -4,272
     - about -2
     - yes, but the residual data stages hold between residuals
   * - RC-4
     - Lanes: the coefficient update subtracts by an inverted step and a
       carry-in instead of a negation; product rows carry their sign bit
       inverted with one correction constant; the partial sum and the sum
       chain behind clock gates
     - -1,330
     - -3.3 with RC-6 and RC-7
     - yes
   * - RC-5
     - Lanes: a pass write that cannot change its word (zero step term, slot
       written equal to the slot read three edges earlier) leaves the bank's
       port B enable and write enable low. The test uses the step-term
       registers of the update that produced the word, and sweep writes are
       never suppressed
     - +14 over 8 lanes
     - -5 in steady traffic, -15 over the workload run
     - the macro's write enable only; the stored words are the same
   * - RC-6
     - Scheduler: one shared pass-number incrementer; the update term
       ``STEP * e`` built over four cycles from 4-bit digits instead of a
       17 x 16 multiplier; per-line and per-phase register groups gated
     - -1,848
     - with RC-4
     - yes
   * - RC-7
     - Reference: one shared position update; the tap broadcast as a
       four-stage shifter; history position, pass context, window and write
       data gated
     - -1,010
     - with RC-4
     - yes in every reachable state
   * - RC-8
     - Sum unit: sample numbers in gated banks with one incrementer, arming
       phases gated per line, the estimate total gated by its valid bit, the
       derived valid of the second entry; residual data stages load only with
       a sample, and ``res_data`` and ``res_line`` hold between residuals
     - -233
     - about -2
     - yes, except ``res_data`` and ``res_line`` while ``res_valid`` is low
   * - RC-9
     - Statistics: pending counters gated by kind, queue entries gated
       each, the read capture only after a read, the issue registers gated
     - -298
     - -2.1
     - yes
   * - RC-10
     - Registers: control registers, the request copy and ``xrdata`` gated
     - -450
     - -0.7
     - yes
   * - RC-11
     - Clock tree sink clusters of up to 100 um instead of 60 um, since the
       tree of release 1.0 carries one buffer for every 4.3 sinks where the
       fanout limit asks for one in 8
     - about -500 placed
     - about -1
     - yes

The cells of RC-3 to RC-10 are the change of each unit between a synthesis
with RC-1 alone and the trial synthesis of the whole plan. The table below
gives the trial synthesis by unit beside release 1.0.

.. list-table:: Trial synthesis of the plan by unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells, 1.0
     - Cells, trial
     - Flip-flops, trial
     - Area, trial (um2)
   * - Lanes (8)
     - 21,188
     - 15,922
     - 2,016
     - 226,817
   * - Guard
     - 14,946
     - 10,195
     - 2,582
     - 192,766
   * - Sum unit
     - 5,789
     - 5,325
     - 1,392
     - 103,737
   * - Scheduler
     - 4,045
     - 2,100
     - 483
     - 38,390
   * - Statistics
     - 3,563
     - 3,067
     - 535
     - 47,122
   * - Reference
     - 2,949
     - 1,933
     - 517
     - 36,721
   * - Registers
     - 2,330
     - 1,880
     - 607
     - 40,761
   * - Fabric, pass-through, reset and top
     - 479
     - 479
     - 262
     - 15,098
   * - Total
     - 55,289
     - 40,901
     - 8,394
     - 701,413

The trial is the RTL of commit 3a75f18 (run r11e). It holds 296 clock
gates.

A placement of the trial netlist (run r11e) holds 45,419 cells and meets
the placement target of section 9.8. An earlier trial with 295 clock gates
(run r11b) grew by 3,174 cells through the clock tree and hold repair.
Release 1.0 gained 274 antenna diodes after routing and 428 hold cells and
304 repair buffers in its ECO stage, so the first part comes to about 49,600
placed cells, with less than the 5% growth that section 8.1 allows for
repair. The two steps of the table of macro candidates below are therefore
taken into the plan as its second part, with their own review. On the way,
the guard's threshold product, the sum unit's subtract and the lane update
missed the placement target by up to 0.83 ns, because the Brent-Kung trees
are deeper and ABC's area mapping turned some of them into long chains. The
guard keeps a plain product, the sum unit keeps its line decoded and gives
the guard its own copy, and the lane update is a carry-select adder (run
r11).

Gated registers change what a flip-flop holds only in cycles in which 1.0
held it by a multiplexer, or, for the data stages of the residual path, in
cycles in which no valid bit qualifies it. Every clock gate is an
``ec_clock_gate`` with ``scan_en`` on its test enable, so every register
shifts in mode ``shift``, and every gated register keeps its asynchronous
reset of release 1.0, so a core reset clears it whatever its gate does.
``xrdata`` and the request copy keep having no reset, as section 7.3
requires.

State kept out of the macros
----------------------------

The first part of the plan moves no state into the macros. Each candidate
was held against the free port cycles and the read latency of the memories,
as below.

.. list-table:: Macro candidates
   :header-rows: 1
   :widths: 30 70

   * - State
     - Reason it stays in registers
   * - Residual power, counts, kept residuals, estimate entries, sample
       numbers, ``SCALE`` and ``ALIGN``
     - They are read, or for the kept residuals written, for a received
       sample, which can be accepted at any
       edge, up to one a cycle, and needed one edge later (section 9,
       residual path of 4 cycles). A read at the accepting edge would need
       its address before that edge, and no memory has a port free at an
       arbitrary edge: the banks read and write in every cycle of a pass,
       the reference memory is busy in up to 13 of the 16 cycles of a slot,
       and the statistics memory has no spare word (words 23 to 31 of a line
       belong to software, interface section 9.3).
   * - Interval counts
     - They are read at the decision point and advanced at ``D + 5``, so they
       could sit in word 12 of the reference memory beside the values below.
       A write of ``CKPT_INTERVAL`` would then set a stale flag for each line
       instead of clearing every count at one edge. This is the first step
       of the plan's second part, at an estimated 400 to 500 cells.
   * - Valid checkpoints *V*, live slot *L*, freeze and rollback state
     - Events read *V* at any edge, and all sixteen burst flags can rise at
       one edge, which would need sixteen reads in one cycle.
   * - ``STEP``, pass numbers and history positions
     - They are read and written at fixed offsets from the line's own
       decision point, so words 12 to 15 of the reference memory could hold
       them in the free cycles of a slot. They total 512 bits, and the
       change makes a bus access to ``STEP`` wait for a free memory cycle.
       It is the second step of the plan's second part, below.

Second part of the plan
-----------------------

The second part keeps ``STEP[l]``, the pass number of line *l* and its
history write position in word 12 of line *l* of the reference memory, the
line word. Words 13 to 15 stay unused. A pass of the reference unit uses at
most 13 of the 16 cycles of its slot (11 or 12 reads and one write), and its
operations 7, 10 and 13 are never used, so the memory edges at slot cycles 3,
6 and 9 are free at every alignment. With *D* the decision point of line *l*
at slot cycle 8, the line word is used as below.

.. list-table:: Line word of line *l*
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - ``D - 5``
     - Read of the line word, captured beside the macro at ``D - 4``
   * - ``D - 2``
     - A waiting bus access to ``STEP`` of another line (masked write of bits
       15:0, or read), and the parity of the pass number to the guard
   * - *D*
     - Pass number and ``STEP`` of the pass taken from the captured word,
       with a waiting bus write of ``STEP[l]`` merged into the copy that the
       pass takes
   * - ``D + 1``
     - Write-back of the line word if the pass runs or a bus write was
       merged. Only a pass that runs advances the number and the position.
   * - ``D + 2``
     - History position of the pass taken from the captured word

A bus access to ``STEP`` therefore waits for up to 20 core cycles, and a pass
uses the ``STEP`` that release 1.0 would use for every edge at which the core
takes the write. The sweep writes zero into the line word, which equals the
reset values it replaces. A prototype saves 1,006 synthesized cells, 457
flip-flops and 45 clock gates and adds about 0.4 mW of memory power. The
interval counts can follow with a stale flag per line (table above). The
second part is reviewed before it is taken into the RTL.

Latch arrays would halve the area of the per-line banks, but a latch counts
as one cell like a flip-flop, and latches would leave the scan chains and the
equivalence proofs of section 10, so they are not used.

Targets
-------

The targets of release 1.1 stand beside the figures of release 1.0 below.
Every other target of the specification holds unchanged.

.. list-table:: Targets of release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.0 (run r10)
     - Release 1.1
   * - Placed cells
     - 63,368
     - at most 50,000
   * - Power at the workload, sign-off power check
     - 118.9 mW
     - at most 110 mW
   * - Synthesized cells
     - 55,289
     - reported by unit
   * - Outline
     - 1.6:1, 51.98%, die 6.025 mm2
     - 1.6:1 and 52% from the new synthesized area
   * - Static drop at the strap crossings
     - 0.047% VDD, 0.040% VSS
     - within the block's 1%

Outline of release 1.1
----------------------

The outline is derived again at RTL freeze by the rule of section 8.2 from
the synthesized area of the frozen RTL. The bank rows fit while ``W`` is at
least 2,821.96 um, that is while ``A_cells`` is at least 0.302 mm2, and the
trial synthesis of the plan gives about 0.70 mm2, so the rows, their
channels and the regions of section 8.4 keep their design and only the spare
width at the row ends shrinks.

The RTL of release 1.1 is frozen at commit 3a75f18, the RTL of the trial
synthesis above, so that trial is also the synthesis of the release. Its
area of 702,378 um2 without ABC buffers and the macros' 2,286,239 um2 give a
core of 3,031.20 by 1,893.78 um (5.740 mm2) at 52.06% and 1.6006:1, and a
die of 3,050.40 by 1,908.90 um (5.823 mm2). The die of release 1.0 was
3,100.8 by 1,942.9 um (6.025 mm2).

Results of release 1.1
----------------------

The first part of the plan meets both recovery targets, so the second part
and the interval counts in the reference memory are not taken into release
1.1. Their review rows (R3-9, R4-1 to R4-8) stay with the plan. The figures
of release 1.1 below are those of run r13, the whole flow of commit 541de67
at 8 threads from synthesis through the ECO stage and the sign-off command.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run r10)
     - Release 1.1 (run r13)
   * - Placed cells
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
   * - Setup slack, ``func``, slow (ns)
     - +0.110
     - +0.101
   * - Hold slack, fast (ns)
     - +0.094
     - +0.084
   * - Power at the workload (mW)
     - 118.9
     - 77.8
   * - Static drop at the strap crossings, worst rail
     - 0.047% (``VDD``)
     - 0.040% (``VSS``)

The sign-off power check splits the power of release 1.1 as below, on the
same workload run, mode and corner as release 1.0.

.. list-table:: Power at the workload by group (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.0 (run r10)
     - Release 1.1 (run r13)
   * - Macros
     - 65.3
     - 44.1
   * - Flip-flops
     - 26.4
     - 14.1
   * - Clock tree
     - 16.4
     - 13.5
   * - Logic
     - 10.7
     - 6.1
   * - Total
     - 118.9
     - 77.8

The macros give the largest part of the saving, 21.2 mW, against the 15 mW
that the plan expected from RC-5 over the workload run. The saving was not
measured item by item. The placed cells of release 1.1 are
30,062 logic cells, 8,391 flip-flops, 296 clock gates, 102 tie cells, 8,820
repair buffers, 593 clock-tree buffers, 1,055 hold cells and 243 antenna
diodes. The ECO stage splits the three clock-tree roots that the tree
builder leaves over the fanout limit of 8 (up to 32 loads) into branches
behind 8 further buffers.

Results of release 1.2
----------------------

Release 1.2 keeps the RTL frozen at 3a75f18, the outline, the macros, the
floorplan and the constraints of release 1.1, and rebuilds the layout with
spare cells and the clock tree split in the clock stage. The figures below
are those of run r16, the layout built by the flow of commit 909a0ed at 8
threads with the sign-off command run with ``--record``.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run r13)
     - Release 1.2 (run r16)
   * - Placed cells, spares and ties included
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
   * - Setup slack, ``shift``, slow (ns)
     - +5.26
     - +5.25
   * - Power at the workload (mW)
     - 77.8
     - 77.7
   * - Static drop at the strap crossings, worst rail
     - 0.040% (``VSS``)
     - 0.039% (``VSS``)
   * - Register skew of ``clk``, slow (ns)
     - 0.434
     - 0.448

The placed cells of release 1.2 are 30,062 logic cells, 8,391 flip-flops,
296 clock gates, 102 tie cells, 8,866 repair buffers, 577 clock-tree buffers,
669 hold cells, 213 antenna diodes, 274 spares and 70 spare ties. The ECO
stage changed 39 cells, against 474 in release 1.1, because its hold margin
fell from 0.1 to 0.05 ns on an extraction that matches sign-off's. That
leaves 480 cells under the bound of 50,000 for the repair of a later layout.
The register skew is that of section 9.5, read by the same script on the
final databases of both releases.

Metal-only change of release 1.2.1
==================================

Release 1.3 is laid out again from its RTL (section 13), so the change below
is not part of its layout. ``make base``, ``make difference`` and ``make
metal`` run at commit 99fc936.

Release 1.2.1 adds ``HOLD`` (section 3.3) and sets the revision in ``ID`` to 1
by a change in the metal layers alone. Its base layers are exactly those of
release 1.2, and the changed RTL is proved equal to the changed layout.

Base layers
-----------

``make base`` takes the tree of commit 54236c7, the release commit of release
1.2, into the build folder and builds its layout with that commit's own
Makefile, flow and RTL at 8 threads, as run r17 did. The final database of its
ECO stage must have the SHA-256 that ``runs/base_checksum.txt`` records, and
the build stops with a plain message on a mismatch or in a clone that lacks
the commit, so a release sign-off needs a clone with its history. A database
with the recorded checksum is kept, because the commit cannot change. The
changed RTL is synthesized on its own as ``files.synth`` for ``equiv``, and
it feeds the sky130 level and the kit equivalence.

Patch
-----

The change is made by ``make metal`` (``flow/metal_eco.tcl``) on the base's
final database, as flow variant ``metal``. Its edits follow from the
synthesized difference between the two RTL trees, which ``make difference``
(``scripts/synth_difference.py``) writes. That script cuts each changed unit
of both synthesized netlists at its flip-flops and clock gates and proves
every register's next state equal or not. The difference of release 1.2.1 is
``xrdata[8]``, ``xrdata[16]`` and the 24 bits of ``bc_delta`` changed and the
register ``hold`` added, with 391 registers in their support.

The stage finds every net by query: a register by its instance name, and its
value on the register's Q net or on a net below it through buffers. It taps
no net past seven loads, and a register whose nets are full is tapped once
through the nearest free spare buffer. Every register that it rewires must be
changed in the difference, every changed register must be rewired, the added
register must be the one that it builds, and every tap must be in the
support. The pass's adapt flag reaches the gates of ``bc_delta`` through a
buffer tree that also feeds the guard and the scan chain, so the gate drives
only the pins whose subtrees reach ``bc_delta`` alone, and a buffer with both
kinds below it keeps its net while its ``bc_delta`` pins move behind a second
gate. ``HOLD`` crosses about 650 um to the cluster of ``ec_sched`` and ends
there on the inverter alone, whose input gate allows the longest wire under
the antenna rule (about 480 um of Metal2, against 240 um for a NAND2 or NOR2
input). Afterwards every load below the gates must reach ``bc_delta`` alone and
all 24 bits, and no load below the flag may reach it. No diode can be added,
and jumpers placed after detailed routing mended nothing on this layout. A
rerouted net that breaks the antenna rule therefore gets the input of the
nearest free spare inverter, multiplexer select or buffer beside each failing
pin, whose gate area shares the charge of the wire, and is routed again. Any
miss left stops the stage. The address nets ``stat_addr[5]`` and
``stat_addr[8]``, rerouted for their new loads, reached cumulative ratios of
201.1 and 207.1 (limit 200) at gates of the statistics unit in the build whose ``HOLD`` could not be written (run record r18). In
the release build the same two nets and the request write ``stat_write``
broke it at the statistics unit, and two inverters and a buffer brought all
three under the limit. Fill is placed again and must equal the base's, and
the stage stops on any cell added, moved, resized or removed. Each of these
checks was seen to stop the stage on a planted fault (run record r18).

Synthesis recodes the request state machine of ``ec_regs`` one-hot, so the
stage takes the bit of state EXECUTE as the state register that loads the net
``take`` (``state[2]`` of this synthesis). The first build of the patch took
``state[1]``, which is state STATS, and ``HOLD`` could not be written. The
check of each tap against the support of the register it feeds, in the
synthesized tree, was added then and stops the stage on that bit. The
``HOLD`` flip-flop's output net is named ``registers/hold``, after the RTL
register, so that ``equiv`` and ``rtl`` pair the two.

The spare cells that the patch uses are listed below. Address bits are those
of the request copy ``request_addr``, whose flip-flops drive the nets
``stat_addr[8:0]`` and ``registers/request_addr[9]``.

.. list-table:: Spare cells used by release 1.2.1
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Function
     - Pins
   * - ``regs_select_nor_0``, ``nor_1``
     - address bits 8:5 low
     - bits 8 and 7, bits 6 and 5
   * - ``regs_select_nand_0``
     - any of bits 8:5 high
     - outputs of ``nor_0`` and ``nor_1``
   * - ``regs_select_nor_2``
     - control group
     - ``nand_0``, bit 4
   * - ``regs_select_nand_1``
     - control select, active low
     - ``nor_2``, bit 9
   * - ``regs_select_nor_3``
     - bits 1:0 low
     - bit 1, bit 0 through ``grid_5_3_buf``
   * - ``regs_select_nor_4``
     - control select and bit 2 low
     - bit 2, ``nand_1``
   * - ``regs_select_nand_2``
     - ``ID`` select, active low
     - ``nor_4``, ``nor_3``
   * - ``regs_revision_mux_0``
     - revision bit 8 at ``xrdata[8]``
     - S ``nand_2``, A1 read value, A0 high, X to the D pin
   * - ``regs_revision_mux_1``, ``mux_2``
     - bits 2:0 high
     - S bit 1, A1 bit 0; S bit 2, A1 ``mux_1``; A0 low
   * - ``regs_revision_mux_3``
     - ``FROZEN`` select
     - S ``nand_1``, A0 ``mux_2``, A1 low
   * - ``regs_select_flop``
     - ``HOLD``
     - D ``mux_7``, Q to the ``HOLD`` loads, clock and core reset as built
   * - ``regs_revision_mux_5``
     - write data of ``HOLD``
     - S request write, A1 ``request_wdata[16]``, A0 ``HOLD``
   * - ``regs_revision_mux_6``
     - write in state EXECUTE
     - S the state bit of EXECUTE, A1 ``mux_5``, A0 ``HOLD``
   * - ``regs_revision_mux_7``
     - load enable of ``HOLD``
     - S ``mux_3``, A1 ``mux_6``, A0 ``HOLD``
   * - ``regs_revision_mux_4``
     - read-back at ``xrdata[16]``
     - S ``mux_3``, A1 ``HOLD``, A0 read value, X to the D pin
   * - ``grid_5_3_buf``
     - second copy of address bit 0
     - A ``stat_addr[0]``, X to ``nor_3`` and ``mux_1``
   * - ``sched_inv``
     - ``HOLD`` inverted beside ``ec_sched``
     - A ``HOLD``
   * - ``sched_nand``, ``sched_nor``
     - gated adapt flag
     - ``rec_adapt`` (the pass's adapt flag) and ``sched_inv``; NOR2 with B
       low as an inverter; Y to three loads of ``bc_delta``
   * - ``sched_mux``
     - gated branch of the adapt flag
     - S ``sched_inv``, A1 the branch net, A0 low; X to seven loads of
       ``bc_delta``
   * - ``stats_inv``, ``stats_buf``, ``grid_6_3_inv``
     - gate area beside the statistics unit, output open
     - A ``stat_write`` (request write), A ``stat_addr[5]``, A
       ``stat_addr[8]``

In all, 25 spares are used: six NOR2, four NAND2, nine multiplexers, three
inverters, two buffers and one flip-flop. The base layers keep 249 spares for
later changes: 31 NAND2, 31 NOR2, 29 inverters, 30 buffers, 32 delay cells,
31 multiplexers, 16 AOI21, 16 OAI21 and 33 flip-flops. The ties of the select
cluster lose all their loads, and their nets are removed because the router
cannot route a net of one pin. ``HOLD`` is a spare flip-flop, so it has no scan
input and joins no chain, like every spare.

Results of release 1.2.1
------------------------

The figures below are those of the record run r18 on the change of commit
309784e, against release 1.2's record run r16. The change moved no port
path, and the worst paths of both runs are the same.

.. list-table:: Release 1.2.1 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run r16)
     - Release 1.2.1 (run r18)
   * - Placed cells
     - 49,520
     - 49,520
   * - Spares used and left
     - none, 274
     - 25, 249
   * - Nets rerouted by the change
     - ---
     - 464
   * - Setup slack, ``func``, slow (ns)
     - +0.088
     - +0.087
   * - Hold slack, fast (ns)
     - +0.050
     - +0.050
   * - Setup slack, ``shift``, slow (ns)
     - +5.25
     - +5.25
   * - Power at the workload (mW)
     - 77.7
     - 77.7
   * - Static drop, worst rail
     - 0.039% (``VSS``)
     - 0.039% (``VSS``)
   * - Synthesized cells
     - 40,901
     - 41,591

The synthesized cells are those of ``files.synth``, the changed RTL
synthesized on its own. ``ec_regs`` grows by 28 cells and ``ec_sched`` by 11,
while ABC maps units whose RTL did not change differently from release 1.2's
synthesis: 766 more cells in the lanes and 106 fewer in ``ec_guard``, among
others. That netlist serves only ``equiv``, the sky130 level and the kit
equivalence. The layout keeps the cells of release 1.2.

Layout of release 1.3
=====================

Release 1.3 changes the rule of a checkpoint pass in flight at a write of
``CKPT_INTERVAL`` (section 4.2). Each line of ``ec_guard`` gains a flag,
cleared at the line's decision point and set by every write from then on,
and a clean checkpoint pass that ends with the flag set advances *L* and
leaves *V* at 0. The change reaches the two checkpoint count bits of all
sixteen lines, 32 registers in the guard's line banks, and the spares near
``ec_guard`` hold one flip-flop, so the block is laid out again by ``make
eco`` with the outline, floorplan, grid, pins and constraints of release
1.2. ``HOLD`` and the flags are ordinary flip-flops in the scan chains, and
the spare clusters are placed again on the grid that global placement gives
(section 8.5).

The layout places 49,798 cells, within the bound of 50,000, from a
synthesis of 41,153 cells. Before mapping, the synthesis numbers private
names per module instead of across the whole design
(``flow/synth_canonicalize.tcl``), so identical units such as the eight
lanes map to the same cells. Against release 1.2's layout the logic grows
by 206 cells and the flip-flops by 17 (``HOLD`` and the sixteen flags).

The figures below are those of sign-off on the layout of run r22, against
release 1.2.1's record run r18. The cell classes are counted by
``scripts/targets.tcl``.

.. list-table:: Release 1.3 against release 1.2.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 (run r18)
     - Release 1.3 (run r22)
   * - Synthesized cells
     - 41,591 (layout of 40,901)
     - 41,153
   * - Placed cells (at most 50,000)
     - 49,520
     - 49,798
   * - Logic, repair buffers, hold cells
     - 30,062, 8,866, 669
     - 30,268, 8,875, 695
   * - Spares and ties, clusters
     - 274 and 70, 34 (25 spares used)
     - 274 and 70, 34 (none used)
   * - Setup slack, ``func``, slow (ns)
     - +0.087
     - +0.131
   * - Hold slack, fast (ns)
     - +0.050
     - +0.054
   * - Setup slack, ``shift``, slow (ns)
     - +5.25
     - +4.99
   * - Power at the workload (mW)
     - 77.7
     - 77.7
   * - Static drop, worst rail
     - 0.039% (``VSS``)
     - 0.036% (``VDD``)
