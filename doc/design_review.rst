============================
Galah-EC design review
============================

.. sectnum::

Findings
========

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Rows
DR-1 to DR-18 come from that review. Rows R2-1 to R2-6 come from the review of
the specification, which now settles each case as stated in the fix. Every
row is listed below with the run or layout check that covers it, marked
planned until it passes. Bench results are from the sign-off bench check on
commit 47cf77b, where all twelve runs pass.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Received samples were paired with estimates by arrival. The sample
       phase drifts by 0.41 cycle a sample through the frame, so after about
       twenty samples a reference sample misses its slot, its received sample
       meets the previous estimate, and the filter trains one tap off.
     - high
     - Pairing by sample number. Received sample *q* pairs with estimate
       ``q + ALIGN``, the two newest estimates are held, and a window of 300
       to 490 cycles is required. The update uses the residual of estimate
       ``m - 2`` with the sign of ``x[m-2-t]``.
     - drift, errors (pass)
   * - DR-2
     - Freshness was judged at slot start, but the update term reached the
       lanes about five cycles later, so the first tap groups of a pass
       adapted with an old term or another line's.
     - medium
     - One decision point, 8 cycles before the slot, latches for the whole
       pass whether it runs and adapts, the update term, the freeze and
       rollback state and the slots.
     - decision (pass)
   * - DR-3
     - With the input register in the west and a register-to-register
       crossing to the east, ``res_valid`` came one cycle after the bound of
       4.
     - medium
     - The estimate store and the subtract sit beside the input register, the
       die is crossed in the scale stage, and the square and impulse decision
       are in the output stage. The bound is met with no cycle to spare.
     - latency (pass); run r03, setup met at +0.191 ns
   * - DR-4
     - A fabric reset during a statistics read that waited behind histogram
       updates let the first request after the reset be acknowledged with the
       old read's data. A write could be lost the same way.
     - high
     - A core busy level, high from taking a request until its acknowledge
       has dropped, is synchronized into ``ahb_hclk``. After its reset the
       slave raises no request until busy reads low.
     - fabric_reset (pass)
   * - DR-5
     - The sweep left three valid checkpoints over four zeroed slots. An event
       before the first checkpoint, or with checkpoints disabled, rolled the
       line back to zeros and passed the full echo to the decoder.
     - high
     - *V* is 0 after the sweep and after every write of ``CKPT_INTERVAL``. A
       rollback needs ``V >= 1``, and otherwise the line freezes on its live
       slot.
     - checkpoint (pass)
   * - DR-6
     - A core reset while the acknowledge was between the two fabric
       synchronizer stages cleared the read-data hold register, and the
       slave returned a half-cleared word with OKAY.
     - medium
     - The hold register has no reset and loads only when a read completes. A
       transfer still waiting when the core enters reset ends with ERROR.
     - core_reset (pass)
   * - DR-7
     - One tie cell for each constant pin (about 2,400 SRAM pins and every
       flip-flop reset pin) and the buffers of synthesis pushed the count near
       42,000, which would have cut lanes for cells that do no work.
     - medium
     - Constant pins share tie cells of up to eight loads, every count is
       reported by class, and the lane count is judged on cells that serve the
       function.
     - cell classes of placed runs r01 and r02 (recorded)
   * - DR-8
     - Datasheet power added to the SRAM Liberty energies (48 pJ a read and
       59 pJ a write, about 11 mW a bank at the workload) nearly doubled the
       macro power and the IR drop.
     - low
     - SRAM power comes from Liberty alone, with the workload's activity.
     - workload (pass); run r03, 118.3 mW of which 65.2 mW in the SRAMs from Liberty
   * - DR-9
     - The 88 AHB-Lite pins did not fit the 60 um north gap at the pin
       placer's default spacing of two Metal2 tracks (62 places), and the
       macro halos closed the gap to cells.
     - low
     - The north pins use Metal2 and Metal4 at one-track spacing, and their
       buffers sit in the channel.
     - floorplan check and run r03 (pins placed, routed with no violation)
   * - DR-10
     - The synchronizer wrappers were kit-specific, although only the memory
       and clock-gate wrappers may differ between the kits.
     - low
     - The synchronizer wrappers are common RTL.
     - none needed, a rule of the source tree
   * - DR-11
     - A pass could be both the restore pass after a freeze and a checkpoint
       pass.
     - low
     - A restore pass is never a checkpoint pass, and the interval count
       resumes after it.
     - checkpoint, burst (pass)
   * - DR-12
     - Impulse residuals are kept out of the power tracker, so a real change
       of the echo path could freeze a line for good.
     - medium
     - Impulse detection starts after a warm-up, and a freeze that reaches
       ``MAX_FREEZE`` ends and reloads the tracker.
     - impulse (pass)
   * - DR-13
     - Metal5 stripes across the channel ran parallel to the Metal1 rails,
       fed nothing and took Metal5 from the buses.
     - low
     - Metal5 carries the grid only over the SRAMs. In the channel the rails
       reach TopMetal1 through via stacks.
     - run r03, grid check passed and 0.036% static drop
   * - DR-14
     - ``rx_ready`` is registered at the west edge but the statistics queue is
       in the east, so samples already in flight could overflow the queue.
     - medium
     - ``rx_ready`` falls while the queue still has room for every sample in
       flight.
     - stats (pass)
   * - DR-15
     - An AHB-Lite request served during the sweep could be performed while
       ERROR was returned.
     - medium
     - Nothing is performed in reset or during the sweep.
     - core_reset, errors (pass)
   * - DR-16
     - The clock-gate cell ``sg13g2_slgcp_1`` is on the platform's do-not-use
       list.
     - low
     - The flow removes it from that list.
     - run r03, 128 clock gates placed and the clocks check passed
   * - DR-17
     - A core reset clears the pass-through stages and can cut packets in
       flight.
     - low
     - None in the design, because the stages belong to the core clock. The
       behaviour is specified for the chip.
     - every run checks ``pt_out`` at reset; core_reset (pass)
   * - DR-18
     - Fewer than 8 lanes give fewer than 128 taps a line.
     - low
     - The lane count is 8.
     - workload (pass)
   * - R2-1
     - Received samples were numbered from the reset, so the alignment number
       that software must set depended on the phase of the reset against the
       lines' traffic.
     - high
     - Received samples of a line are numbered from the first one accepted at
       least 300 cycles after the line's first reference sample. Earlier ones
       are alignment errors.
     - drift, core_reset, errors (pass)
   * - R2-2
     - The first AHB-Lite transfer after a fabric reset fell into the release
       delay of the reset synchronizer. It was lost but answered OKAY.
     - high
     - ``ahb_hresetn`` must be released synchronously to ``ahb_hclk``, and the
       bus-facing registers take it directly. The first address phase is
       captured and held in wait states.
     - fabric_reset (pass)
   * - R2-3
     - A short burst flag after the decision point of a checkpoint pass
       blocked none of its writes. The pass counted as clean and advanced *L*,
       so the rollback restored coefficients written after the event.
     - high
     - Any event of the line from the decision point to the pass's last write
       makes the pass not clean. *L* stays, ``V = min(V, 2)``, and the rollback
       stays pending.
     - checkpoint, burst (pass)
   * - R2-4
     - A freeze that reached ``MAX_FREEZE`` while the burst flag was still
       high ended, and its pending rollback was lost.
     - medium
     - ``MAX_FREEZE`` ends a freeze only while the flag is low, and a rollback
       stays pending until a restore pass finishes clean.
     - impulse, burst (pass)
   * - R2-5
     - A fabric reset during a write cleared the held address and data while
       the core was taking them, which could write another core register.
     - high
     - The address, direction and write data of a request sit in registers
       without reset, loaded only when a new request may start.
     - fabric_reset (pass)
   * - R2-6
     - An event that hit many lines in one cycle queued up to sixteen counts
       at once and overflowed the statistics queue.
     - medium
     - Only histogram updates queue. Event counts wait in pending counters per
       line, which drain when the SRAM is free.
     - impulse, stats (pass)

Review of the recovery plan
===========================

The recovery plan of release 1.1 (specification, section 11) was reviewed in
the same way, by two reviewers who got only the requirements, the
specification with the plan, and the interface document. One worked timing
and control cases, the other state, memories and budgets. Rows R3-1 to R3-12
are their findings, and the fix column says where a case already held in the
RTL and only the documents were short. Bench results are from the sign-off
bench check on the RTL of the plan's first part, where all twelve runs pass.
A row marked open is not yet covered, and one marked not taken belongs to a
step that release 1.1 does not take.

.. list-table:: Review findings of the recovery plan
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - If the test of RC-5 took its zero-term bit from the term that the
       lanes already hold for the next line, the last tap group of a pass
       before a line with a zero term would keep its old coefficients. If it
       applied to the sweep, slot 0 would keep coefficients from before a
       core reset.
     - high
     - None needed in the RTL: the test uses the step-term registers of the
       update that produced the word, and the sweep's writes bypass it. The
       plan now says both.
     - workload, core_reset (pass)
   * - R3-2
     - A four-cycle build of the update term that read ``STEP`` or the kept
       residual live would mix an old and a new value when ``STEP`` is
       written after *D*, or when a sample accepted at *D* replaces the kept
       residual.
     - medium
     - None needed in the RTL: the scheduler copies ``STEP`` at *D* and the
       kept residual after ``D + 2`` and builds the term from the copies.
       Section 3.1 now gives these edges. Since release 1.1.1 the part
       ``step_race`` of run ``checkpoint`` sweeps ``STEP`` writes across *D*
       at both fabric-clock parities (specification, section 10.6).
     - decision, checkpoint with its part step_race (pass)
   * - R3-3
     - The outcome of a ``CKPT_INTERVAL`` clear or an event at the edge at
       which a checkpoint pass ends was not specified, and the gated rewrite
       of the slot state could have given a third outcome.
     - medium
     - Section 4.2 now states the outcome of release 1.0: the write is
       applied first, and an event sees *V* and *L* from before the pass's
       end. The rewritten guard is proved equal to release 1.0's at its
       ports.
     - checkpoint (pass); guard equivalence proof
   * - R3-4
     - The deeper Brent-Kung trees could make the guard's impulse stage and
       other single-cycle paths miss 100 MHz.
     - medium
     - Confirmed by a trial placement: the guard's threshold product ended
       at -0.83 ns and three more groups missed by up to 0.51 ns. The guard
       keeps a plain product, the sum unit keeps its line decoded and gives
       the guard its own copy, and the lane update is a carry-select adder.
     - run r11e, placement met; run r13, setup +0.101 ns at sign-off
   * - R3-5
     - A square formed from a 15-bit magnitude is wrong for a residual of
       -32768.
     - medium
     - None needed in the RTL: the square is formed from the low 15 bits and
       the sign (``e * e = L * L + s * 2^30 - s * L * 2^16``), which is exact
       for every residual. Checked over all 65,536 residuals. The plan's
       wording was corrected.
     - exhaustive check of the squarer; guard equivalence proof
   * - R3-6
     - If ``res_impulse``, the stage valid bits or the event pulses sat
       behind a gate enabled only by their cause, they would stay high after
       one residual or event.
     - medium
     - None needed in the RTL: the valid bits and ``res_impulse`` stay on the
       ungated clock, and the event pulses are clocked one cycle after their
       causes, so they return to zero. Section 11 now records the change of
       ``res_data`` and ``res_line`` between residuals.
     - every run (pass)
   * - R3-7
     - A core reset between ``t + 3`` and ``t + 4`` clears a residual, while
       the interface said that every accepted sample gives exactly one.
     - low
     - Interface section 6.1 now makes the exception for a core reset. This
       held in release 1.0 too.
     - core_reset (pass)
   * - R3-8
     - The projected placed count left less than the 5% growth that section
       8.1 allows for repair, and the clock gates added by the plan were not
       counted in the projection.
     - medium
     - A trial was taken through the clock tree (run r11b, 49,136 cells
       with 295 gates). With the antenna and ECO growth of release 1.0 the
       first part comes to about 49,600, so the two reserve steps are taken
       into the plan as its second part. Run r13 places 49,562 cells with
       the first part alone, so the second part is not taken into release
       1.1.
     - run r13, targets script (pass)
   * - R3-9
     - The interval counts can move into the reference memory after all: a
       stale flag per line, set by a ``CKPT_INTERVAL`` write, makes the next
       read return 0.
     - low
     - Taken as the first step of the plan's second part, which is not
       taken into release 1.1.
     - not taken
   * - R3-10
     - The per-flip-flop power figures do not add up to the sign-off split of
       release 1.0, so the savings built on them are high.
     - medium
     - The plan now gives the sign-off split, calls the figures upper bounds,
       and judges the power target only by the sign-off power check of the
       routed design. RC-5 lowers the port's memory enable with its write
       enable, which the Liberty's power states need.
     - run r13, sign-off power check (77.8 mW)
   * - R3-11
     - "Every gated register keeps its asynchronous reset" would give
       ``xrdata`` a reset and tear a word that the fabric is taking.
     - low
     - Reworded: every gated register keeps its reset of release 1.0, and
       ``xrdata`` and the request copy have none.
     - fabric_reset, core_reset (pass)
   * - R3-12
     - The plan's cell column did not close with its tables, and it cited the
       regions in the wrong section.
     - low
     - Corrected.
     - ---

Review of the second part
=========================

The second part of the plan (specification, section 11, line word in the
reference memory) was reviewed by a third reviewer with the same documents.
Rows R4-1 to R4-8 are the findings. The second part is not taken into
release 1.1 (specification, section 11.7), so no RTL covers these rows. They
stay open with the plan and must be covered if the second part is taken
later.

.. list-table:: Review findings of the second part
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - As worded, a ``STEP`` write merged at a decision point with no waiting
       sample advanced the pass number and position, which shifts the
       line's pairing and history until a core reset.
     - high
     - Only a pass that runs advances them, and a merge alone writes back
       the captured values (now stated; the prototype did so).
     - open
   * - R4-2
     - The interval counts have no free memory edge for their write-back at
       ``D + 5``, because the adapt decision is not known at ``D + 1``.
     - medium
     - Keep the counts in registers, or move the write-back to ``D + 14``
       and the bus access to ``D + 1``, with the stale flag tested at *D* and
       at ``D + 5``.
     - open
   * - R4-3
     - A read of ``STEP`` of the line in flight waits for the next line's bus
       slot, up to 32 core cycles, not 20.
     - medium
     - Allow a read of the line's own ``STEP`` at ``D - 2`` and state the
       bound of the wait states in the interface.
     - open
   * - R4-4
     - The word-map section says a pass needs at most 14 of the 16 cycles,
       while the second part needs at most 13, and neither gives the
       operation schedule.
     - medium
     - Give the schedule by write position and correct the bound, with an
       assertion that no pass uses slot cycles 3, 6 and 9.
     - open
   * - R4-5
     - The capture registers of the line word and of the bus read are not
       specified, so a bus read at ``D - 2`` could replace the line word the
       pass takes at *D*.
     - medium
     - Three separate loads: history words only after history reads, the
       line word at ``D - 4`` held to ``D + 2``, bus read data at ``D - 1``.
     - open
   * - R4-6
     - If the pass copied ``STEP`` before the merge, writes taken from
       ``D - 18`` to ``D - 1`` would act one frame late.
     - low
     - The pass takes the merged value (now stated).
     - open
   * - R4-7
     - The masked write changes the tied bit masks of the reference macro,
       adds macro input pins that need hold cells, and changes the abstract
       models of the mutant proofs.
     - low
     - Update section 6, count the added cells, and model masks in the
       proofs.
     - open
   * - R4-8
     - New cross-die paths (pass-number parity to the guard, bus read data
       to the registers) are not in section 9.6.
     - low
     - Add them.
     - open

Spare cells and clock tree
==========================

The spare cells and the clock tree of release 1.2 were given one fresh reading
of the requirements, the plan of release 1.2 with the findings of its review,
the specification (sections 7.1 to 7.4, 8.4 to 8.6, 9.4, 9.5 and 9.7) and the
``ID`` row and address map of the interface (section 9.2). Cases were worked
through them: ``ID`` bit 8 set gate by gate from the request address to
``xrdata[8]``, a hold miss at a gated bank mended with a spare delay cell, a
spare flip-flop made a register of ``ec_ahb`` and of ``ec_guard`` with its
clock, reset, scan and crossings checked, the spares and ties counted against
about 350 cells and against 50,000 placed cells with r13's 49,562, the effect
of the buffer split on skew and on the early macro clock, the antenna rule on a
long new wire without a diode, and what the frozen check compares under
``base_layers``. Cell delays and antenna figures were read from the kit's slow
and fast Liberty and its LEF, and the refusals of ODB-0369 and ODB-0370 were
reproduced in the installed OpenROAD on a scratch database. No layout was run
for this review. Rows R5-1 to R5-5 restate the findings of the plan's review
with their fix as now specified, rows R5-6 to R5-18 are new, and every row
stays planned until its run or check passes.

.. list-table:: Review findings of the spare cells and the clock tree
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - At r13 the placed cells were 438 below 50,000. About 400 spares in
       clusters of seven, with two tie cells a cluster, came to about 514
       cells and 50,076 in all, and a rebuilt layout does not repeat r13's
       repair, whose ECO stage alone changed 474 cells.
     - high
     - Spares and their ties take at most about 350 cells, on a 300 um base
       grid with extra clusters only at the control units, which leaves about
       90 cells for the repair of the new layout.
     - targets of r16 (pass: 49,520 placed cells, 344 spares and ties) and of
       the release run r17
   * - R5-2
     - Spare flip-flops are sinks of the clock tree. With every spare
       ``dont_touch``, the tree builder's reconnection of a sink's clock pin
       is refused (ODB-0370), and the buffer split of the clock stage
       reconnects loads in the same way.
     - high
     - Spare flip-flops are fixed in place but not ``dont_touch``. Spare
       gates and ties get ``dont_touch`` after the supply connection, which
       skips such cells.
     - clock stage of r16 (pass: 34 spare flip-flops on the trees), sign-off
       clocks and structure of r16 and r17 (pass)
   * - R5-3
     - The registers that a fix adds reset asynchronously, as nearly all
       registers of the RTL do. A spare flip-flop with a tied reset then needs
       the reset net, whose leaves already drive eight loads, and a reset tied
       high fails the resets item of ``equiv``. A spare in ``ec_ahb`` clocked
       by ``clk`` would make an unsynchronized crossing.
     - medium
     - Spare flip-flops join their domain's reset before the reset tree is
       built. The one in ``ec_ahb`` takes ``ahb_hclk`` and ``ahb_hresetn``
       after its port buffer.
     - spare placement of r16 (pass: flip-flops on core_rst_n and, in ec_ahb,
       on ahb_hresetn after its port buffer); r18 record run of release
       1.2.1, whose ``HOLD`` is the select cluster's flip-flop on clk and the
       core reset (pass: equiv, rtl, crossings, gatesim)
   * - R5-4
     - ``ID`` is a constant, so after synthesis read-data bits 15:8 carry no
       ``ID`` term. Setting a revision bit takes an OR into that bit under the
       ``ID`` select, which may have to be rebuilt from the address bits.
     - medium
     - A select cluster and a revision cluster of eight multiplexers stand
       beside ``xrdata`` in ``ec_regs``.
     - trial metal-only change on r16 (pass: frozen 6 of 6 with base_layers,
       routing, antenna, slack, drc and lvs), ID bit 8 set through the select
       and revision clusters
   * - R5-5
     - Release 1.1 needed about 480 hold delay cells away from the macro
       pins, and its worst fast hold path (+0.084 ns) runs from an ungated
       register into a gated per-line bank. A new path from a spare
       flip-flop into such a bank can need a delay cell, which a metal-only
       fix cannot add, and ``repair_antennas`` adds its diodes as new cells.
     - medium
     - Every base cluster holds an ``sg13g2_dlygate4sd3_1``, and a metal-only
       fix meets the antenna rule by layer changes.
     - trial metal-only change on r16 (pass: frozen 6 of 6 with base_layers,
       routing, antenna, slack, drc and lvs); the delay cells stay unused in
       the trial
   * - R5-6
     - The number of base clusters follows from global placement and has no
       upper bound. A base cluster is 8 cells and 2 ties, and the four unit
       clusters, the select cluster (10) and the revision cluster (11) take
       61 cells, so 350 allows 28 grid clusters. A 300 um grid holds about 38
       squares over the channel (85 at 200 um), and some 40,000 cells at
       global placement put about 1,000 in the mean square, against a
       threshold of 300. At 38 grid clusters the spares and ties come to 441,
       and the placed cells to 50,003 with r13's 49,562 before any change in
       repair.
     - high
     - The placement script stops when spares and ties pass 350 cells, and a
       square gets a cluster only with at least 300 cells placed in it. The
       kinds and their cell counts are given in the specification, and the
       targets script counts spares by master.
     - spare placement and targets of r16 (pass: 344 of 350)
   * - R5-7
     - The select cluster cannot build its select. A decode of *n* address
       bits needs gates whose inputs, less one a gate, add up to *n* - 1. The
       four NOR2 and two NAND2 give six and the inverter none. The OAI21
       gives one, because (A1 + A2)·B1 is no AND in any polarity of its pins,
       so it serves only as a two-input gate with one pin tied. At most eight
       bits can be decoded, and the select has nine (bit 9 high, bits 8:4 and
       2:0 low). It also leaves out bit 3, so it is true at the unmapped
       0x820. An RTL decode of the whole address is false there, and
       ``equiv`` then has to prove that 0x820 never reaches the core.
     - high
     - The select cluster is five NOR2, three NAND2 and a flip-flop. Four
       NOR2 pairs, two NAND2 and one NOR2 decode bits 8:4 and 2:0 low, and
       the last NAND2 adds bit 9 high, which gives an active-low select. Bit
       3 stays out as in the RTL's read decode, so the select equals the
       RTL's for every address, and 0x820 is unmapped in ec_ahb and never
       reaches the core.
     - trial metal-only change on r16 (pass: frozen 6 of 6 with base_layers,
       routing, antenna, slack, drc and lvs); r18, revision patch alone
       (pass: equiv against the revision-only RTL, which fails against
       release 1.2's on ``xrdata[8]`` alone) and release 1.2.1 (pass: equiv,
       rtl)
   * - R5-8
     - The net that a revision multiplexer cuts is not given. If ``xrdata``
       loads through a hold multiplexer and the revision multiplexer is put
       on its D pin, bit 8 is forced whenever ``xaddr`` holds 0x200. A read
       of ``STEP[0]`` leaves ``xrdata[8]`` at 0, and a following write to
       ``ID`` (read-only, answered OKAY) keeps ``xaddr`` at 0x200, so
       ``xrdata[8]`` loads 1 although no read completed. The ports show
       nothing, but ``equiv`` compares the register's next state and fails.
     - medium
     - The multiplexer cuts the D pin of xrdata, which loads through a gated
       clock and has no hold multiplexer. The specification names the pin,
       and the revision cluster ties every A0 high, so that a set bit moves
       only A1 and S.
     - r18 record run of release 1.2.1 (pass: equiv and rtl with the
       multiplexers at the D pins of ``xrdata[8]`` and ``xrdata[16]``)
   * - R5-9
     - Every spare gate is ``dont_touch``, and odb refuses to connect or
       disconnect a pin of a ``dont_touch`` instance (ODB-0369, ODB-0370, seen
       in the installed OpenROAD on an ``sg13g2_nand2_1`` with a tied input).
       The first edit of the trial change, which moves a revision
       multiplexer's pin off its tie, therefore stops. A load can leave a
       ``dont_touch`` tie.
     - medium
     - The metal-only change lifts dont_touch on each spare and tie net
       around each edit and restores it, and leaves every other spare as it
       is.
     - trial metal-only change on r16 (pass: 28 pins moved with dont_touch
       lifted around each edit)
   * - R5-10
     - The copies of a split buffer hang on the net of its parent. A buffer
       with 32 loads becomes four copies, so its parent gains three loads and
       passes eight if it had six or more. The macro taps are chosen after
       the split, so a tap on a net that the split left at eight loads makes
       nine. Either net reaches the ECO stage, which then fails. The split
       also moves its branches after the builder balanced them, since a copy
       drives a quarter of the load (an ``sg13g2_buf_4`` at the slow corner,
       for example, takes 0.38 ns into 0.156 pF and 0.68 ns into 0.432 pF).
     - medium
     - The copies hang on the split buffer's own output net, which then
       drives at most four of them, and their loads move to the copies'
       outputs, so no parent gains a load. Macro taps are placed only on nets
       with fewer than eight loads, and the clock stage fails if any clock
       net leaves it over eight. Skew and the macro offset are measured on
       the final tree.
     - clock stage of r16 (pass: three buffers split into 8 copies, no clock
       net over eight), sign-off electrical of r16 (pass: worst fanout 7)
   * - R5-11
     - Neither the skew figure nor the registers against which the macro
       clock is early are defined. r13's latencies run from 0.98 to 1.85 ns
       over all sinks, and the designed offset of about 0.5 ns is most of
       that spread, so a skew figure over all sinks, as
       ``report_clock_skew`` gives it, counts the offset as skew. If the
       register arrivals alone spread by 0.35 ns, a macro clock 0.5 ns ahead
       of the latest register is 0.15 ns ahead of the earliest, and the hold
       at the macro inputs that the earliest registers drive loses 0.35 ns.
     - medium
     - The register skew is the spread of late clock arrival over the
       registers of clk at each corner, and the latency range runs from the
       earliest early arrival to the latest late one. The macro offset is the
       mean macro clock arrival against the register mean. The clock tree
       section and the run record give them at every corner.
     - clock figures of r16 by scripts/clock_skew.tcl (run record r16,
       specification section 9.5)
   * - R5-12
     - The fabric domain has one spare flip-flop, in ``ec_ahb``'s cluster.
       Every crossing level enters its domain through a two-flop ``ec_sync``,
       so a fix that adds a status level from the core to the fabric side
       cannot be made. ``ec_regs``, where register changes land, has no spare
       flip-flop, because the select and revision clusters hold none, and the
       nearest one below the north gap can be ``ec_ahb``'s, on ``ahb_hclk``.
     - medium
     - The cluster of ec_ahb holds a second sg13g2_dfrbp_1 on ahb_hclk, with
       its D on the high tie. The select cluster holds a flip-flop on clk for
       ec_regs. A whole base cluster at ec_regs would pass the bound of 350.
     - spare placement of r16 (pass: two flip-flops in ec_ahb, one in the
       select cluster). Release 1.2.1 uses the select cluster's flip-flop
       (r18: crossings pass) and not the fabric flip-flops, whose use stays
       untested
   * - R5-13
     - The request registers ``xaddr``, ``xwrite`` and ``xwdata`` and the
       read data register ``xrdata`` have no reset. A fix that widens one of
       them with a spare flip-flop on its domain's reset clears the new bit
       in that reset (in ``ec_ahb`` a fabric reset) while the core may still
       be performing the access, which
       must finish exactly as requested, and the resets item of ``equiv``
       fails against an RTL register without reset.
     - low
     - Such a fix ties RESET_B to the cluster's high tie, which has two free
       loads. The section on spare cells says so.
     - specification section 8.5. Release 1.2.1 uses no register without
       reset (``HOLD`` is reset by the core reset), so this stays untested
   * - R5-14
     - A spare flip-flop stays on the ungated tree. Moving its clock pin
       behind a clock gate of ``ec_guard``'s per-line state changes the
       tree's sinks, which ``frozen`` compares under ``clock_tree``, so a
       register of a gated group needs the cluster's multiplexer as a load
       enable. A path from such an ungated spare into a gated bank launches
       early. One ``sg13g2_dlygate4sd3_1`` adds 0.24 to 0.39 ns at the fast
       corner (1 to 39 fF) and costs 0.54 to 0.85 ns at the slow corner,
       while the clock gate itself takes 0.05 to 0.17 ns at the fast corner.
       A larger miss needs the delay cells of two clusters 300 um apart.
     - low
     - The section on spare cells states that a spare flip-flop keeps its
       clock pin and that a register of a gated group uses a multiplexer as
       its load enable, and gives the hold that one spare delay cell adds at
       the fast corner.
     - specification section 8.5; r18 record run of release 1.2.1, whose
       ``HOLD`` keeps the spare's ungated clock with multiplexers as its load
       enable (pass: slack at every corner in both modes, frozen with
       clock_tree). No hold miss arose, so no spare delay cell was used
   * - R5-15
     - ``base_layers`` compares every cell and its place, fill included, but
       the steps that a metal-only change may run are not given. The ECO
       stage of the flow adds and resizes cells, its antenna step adds
       diodes, and a round with ``remove_fillers``, detailed placement and
       fill replaces filler cells. Each fails ``base_layers``. A used spare
       that is renamed after the RTL register it becomes can also read as
       one cell removed and one added.
     - medium
     - The section on spare cells lists the steps of a metal-only change. The
       trial change keeps base_layers, pins and outline, and also clock_tree,
       ports and pin_order.
     - trial metal-only change on r16 (pass: frozen 6 of 6 with base_layers,
       routing, antenna, slack, drc and lvs), keeping clock_tree, ports and
       pin_order as well
   * - R5-16
     - The kit's rule is a cumulative ratio of 200 until a diffusion joins
       the net. A spare flip-flop's D and the delay cell's input have
       0.1092 um2 of gate, so about 22 um2 of metal, or 109 um of Metal2 at
       its 0.20 um width, may reach them before the driver joins. NAND2 and
       NOR2 inputs (0.2418 um2) allow about 240 um and a multiplexer's select
       (0.4069 um2) about 400 um. Clusters stand 300 um apart, so most new
       wires to a spare are long in this sense, and the flow's antenna step
       mends them with ``sg13g2_antennanp`` diodes, which ``base_layers``
       counts as new cells.
     - medium
     - The specification gives the lengths. The metal-only change repairs
       antennas with repair_antennas -jumper_only after detailed routing,
       routes again, and stops on any violation left.
     - trial metal-only change on r16 (pass: no antenna violation, no jumper
       needed, antenna check of sign-off passed)
   * - R5-17
     - A grid centred on the core can have a square or a grid line at the
       centre, and the place of a cluster in its square is not given. With a
       square at the centre, the third row of squares spans 450 to 750 um
       from the centre line. On a core about 1,800 um high the banks begin
       about 517 um out, so that square's centre lies in a bank, while its
       strip of channel holds the capture registers beside the bank pins and
       earns it a cluster.
     - low
     - The grid is aligned to the core centre at a square corner, and each
       cluster stands in the free row span nearest its square's centre,
       outside macros and placement blockages. Squares over the banks hold no
       cells and get no cluster.
     - spare table of r16 (specification section 8.5,
       runs/spare_clusters.txt)
   * - R5-18
     - The select taps ten address bits, and any fix taps existing nets.
       Repair leaves many nets at the Liberty fanout limit of eight, so a
       tapped net at eight goes to nine and fails sign-off's fanout check,
       and a metal-only change cannot add a buffer. The select cluster holds
       none.
     - low
     - The metal-only change lists the loads of every touched net and stops
       if one passes eight. The select taps the request address registers
       directly.
     - trial metal-only change on r16 (pass: tapped address nets at 4 to 7
       loads, sign-off electrical not run on the trial)

Metal-only change of release 1.2.1
==================================

The adaptation hold of release 1.2.1, made in the metal layers alone, was given
one fresh reading of the requirements, the plan of release 1.2.1 with the five
findings of its review, the new text of the interface (sections 3.1, 3.2, 9.2,
9.4 and 10) and of the specification (sections 3.3 and 8.5), and the RTL
change since release 1.2. Cases were worked through them: ``HOLD`` writes at
the edges around ``D + 8``, a rollback during a hold, an impulse with and
without a rewrite of ``CKPT_INTERVAL``, each reset alone in mid-traffic with
``HOLD`` set and an access in the first cycle after it, reads of ``ID`` and
``FROZEN`` while a statistics read is in flight, the unreachable states that
``equiv`` compares, the fanout, antenna and hold limits of the new wires, and
scan. The round trip of two writes through the crossing was counted edge by
edge from the RTL, and pin limits were read from the kit's slow Liberty. No
layout, proof or simulation was run for this review. Rows R6-1 to R6-5 restate
the findings of the plan's review with their fix, and rows R6-6 to R6-8 are
new. The last column names the run or test that covers each row, and what
stays untested.

.. list-table:: Review findings of the metal-only change
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - The working tree now holds the RTL of release 1.2.1. A base built from
       it maps the ``HOLD`` register and its gates as new cells and places
       every other cell anew, so ``frozen`` fails ``base_layers`` on nearly
       every cell of r17. A base taken from history cannot be built in a
       clone that lacks release 1.2's commit (a shallow clone), and can
       differ from r17 at another thread count or tool build.
     - high
     - The base is built by release 1.2's own Makefile, flow and RTL, checked
       out from commit 54236c7 into the build folder at r17's thread count,
       and its final database is compared with the checksum of r17's that the
       repository records. The build stops with a plain message on a mismatch
       or a missing commit, and the README says that a release sign-off needs
       a clone with its history. The tree's RTL serves only ``files.synth``,
       the sky130 level and kit equivalence. The requirements' form of an ECO
       (frozen RTL and scripts left in the tree, the change as a patch in
       ``eco/``) would need no history, so the README and the release notes
       state the departure.
     - r18: base build (slack and spare clusters equal to r16's; r17's
       checksum was not recorded, so the rebuild's is), shallow clone (stops
       with its message), ``frozen`` with ``base_layers`` (pass); r19:
       ``make signoff`` in a clean clone
   * - R6-2
     - If the revision and the ``HOLD`` read-back sat in the read multiplexer,
       the start state STATS with ``stat_done`` high and ``request_addr`` at
       0x200, which no transfer reaches, would give ``stat_rdata[8]`` as the
       RTL's next ``xrdata[8]`` but 1 from the revision multiplexer at the D
       pin. At 0x207 the RTL would give ``stat_rdata[16]`` and the patch
       ``HOLD``. ``equiv`` and ``rtl`` compare next states from such starts
       and fail.
     - high
     - The RTL forces bit 8 and replaces bit 16 of the read data register's
       next value by the request address alone, after the statistics choice,
       as the multiplexers at the D pins do. Both selects decode
       ``request_addr`` with bit 3 left out, as the read decode does, and
       ``HOLD`` loads on the RTL's write decode (EXECUTE, write and the
       ``FROZEN`` select). The patch takes the same terms from the request
       address registers and the same write decode.
     - r18: ``equiv`` of the revision patch alone against the resynthesized
       revision RTL (pass), ``equiv`` and ``rtl`` of release 1.2.1 (pass)
   * - R6-3
     - ``CKPT_INTERVAL`` is 4 on line 9. Its clean checkpoint pass *k* leaves
       slot ``L-1`` with the set from before pass *k*. ``HOLD`` takes effect
       from pass ``k+2``, and an impulse on line 9 after pass ``k+3`` marks a
       rollback. The restore pass then undoes passes *k* and ``k+1``, both
       adapted before the hold, although software asked for the filter to
       stand still. A rollback brings back the held set only after a held
       checkpoint pass.
     - medium
     - None in the design, because the guard, checkpoints and rollbacks run
       as before. The interface (section 9.4) states that a rollback during a
       hold can restore a checkpoint from before the hold, and gives the
       sequence that keeps the coefficients (row R6-6).
     - bench part ``hold`` (line 2: an impulse under a hold without the
       rewrite restores the checkpoint from before the hold, residuals
       checked against the model); the case after a held checkpoint is not
       driven
   * - R6-4
     - Release 1.2 ignored every write to ``FROZEN``. In release 1.2.1 a
       write with bit 16 set, such as the all-ones word of a register walk,
       holds the adaptation of every line while residuals and statistics go
       on, and only ``FROZEN`` shows it. With ``HOLD`` at 0 the ports match
       release 1.2 apart from the revision.
     - low
     - None in the design. The interface gives bit 16 as read-write, and the
       release notes and integration notes say that a write to ``FROZEN`` is
       no longer ignored. The bench checks the revision as 1 and, in its part
       for ``HOLD``, that a write of ``FROZEN`` with bits 15:0 set and bit 16
       clear changes nothing.
     - r18: bench 12 of 12 runs on the RTL, gatesim 24 of 24 on the
       synthesized and final netlists, with only the revision field of the
       ``ID`` check changed, and the part ``hold``
   * - R6-5
     - The mutants check of release 1.2 stopped the proofs of draws 1, 2, 25
       and 26 on a CPU limit of 20 s with ``patience`` at 4. If that limit is
       fixed in the proof command, a larger ``patience`` decides none of
       them, while a kept key multiplies every tool's time-out in every later
       run, and a failing ``equiv`` can already take over an hour.
     - low
     - One trial with a larger ``patience`` runs on release 1.2's RTL in its
       own output folder. It is stopped and recorded as soon as its proof
       commands show the same CPU limit, and the key is kept, with its reason
       beside it, only if the check decides a survivor. The draws of release
       1.2.1 can also land in the new ``HOLD`` logic, whose mutants the bench
       must catch (row R6-7).
     - r18: the trial's first proof command kept ``prlimit --cpu=20`` at
       ``patience = 32`` and the trial was stopped; mutants check of
       release 1.2.1 (25 of 30, the same survivors, open)
   * - R6-6
     - Section 9.4 says that after ``HOLD`` and a write of ``CKPT_INTERVAL``
       an event freezes the line on its live slot and marks no rollback. The
       pass keeps its kind under a hold, so checkpoint passes go on. With the
       interval written back as 2, two held adapting passes later *V* is 1,
       and an impulse marks a rollback, counted in word 18 and shown in
       ``LINE_STATE`` bit 1, although the restore copies the same set. A
       rollback pending when ``HOLD`` is set still restores an older set. The
       sequence also holds by one edge only. The last pass that sampled
       ``HOLD`` at 0 ends 20 edges after the ``HOLD`` write at the latest, and
       a second write is performed at least 20 edges after the first at
       exactly 50 MHz. A fabric clock slightly fast gives 19, and a
       checkpoint pass that adapted then adds its checkpoint after the clear.
     - medium
     - Section 9.4 is rewritten. Checkpoint passes go on under a hold and
       copy the held set, so a rollback marked during the hold restores the
       held coefficients once a checkpoint has been counted after the write
       of ``CKPT_INTERVAL``. A checkpoint pass in flight at that write may
       have adapted before the hold took effect, and its checkpoint slot
       would hold the set from before its own update. Such a pass therefore
       advances *L* but adds no checkpoint, so every checkpoint counted after
       the write is taken by a held pass and the sequence does not depend on
       the gap between the two writes. A rollback pending when
       ``CKPT_INTERVAL`` is written still restores the older checkpoint, and
       the section says so.
     - bench part ``hold`` (line 3: ``HOLD`` then the ``CKPT_INTERVAL``
       rewrite, *V* reads 0 and no rollback is marked) and part
       ``hold_ckpt`` (line 5: ``HOLD`` performed at ``D + 8`` of a checkpoint
       pass and ``CKPT_INTERVAL`` 19 edges later, then a burst flag; writes
       alone at ``D - 1``, *D*, ``D + 27`` and ``D + 28``). Writes from
       ``D + 1`` to ``D + 26`` rest on the model. A rollback pending when the
       interval is written, and a rollback to a checkpoint counted during the
       hold, are not driven
   * - R6-7
     - The planned bench part for ``HOLD`` drives an impulse under a hold and
       reads revision 1, but takes no reset. A mutant that drops the reset of
       ``HOLD`` then survives, because the bench never sets it before a core
       reset, and the requirement to test each reset alone in mid-traffic,
       with an access in the first cycle after it, is unmet for the new
       register. The outcome of a ``HOLD`` write at ``D + 7`` against
       ``D + 8`` is given to the edge and driven by nothing.
     - medium
     - The part for ``HOLD`` sets it in mid-traffic and then takes a core
       reset alone (bit 16 of ``FROZEN`` reads 0 from edge *S* on and the
       next passes adapt) and a fabric reset alone during a ``HOLD`` write
       (the write completes and ``HOLD`` stays 1). It writes ``FROZEN`` in the
       first cycle after each reset (ERROR before *S*, performed after the
       fabric reset) and sweeps a ``HOLD`` write across ``D + 8`` at both
       fabric-clock parities, as ``step_race`` does for ``STEP``.
     - bench part ``hold`` (each reset alone with ``HOLD`` set, an access in
       the first cycle after each, the sweep across ``D + 8``); r18: coverage
       99.8% of lines and 98.9% of branches, no mutant of the draw in the
       ``HOLD`` logic
   * - R6-8
     - ``HOLD`` is outside every chain, and its load enable follows the
       scanned state and request registers. In capture it is an unknown,
       which reaches the 24 ``bc_delta`` inputs through the term gate
       whenever ``pass_adapt`` is 1. Stuck-at faults on the path from the
       update-term product into ``bc_delta`` can then no longer be detected
       in one capture.
     - low
     - None in the layers, since no spare has a scan input. The integration
       notes list ``HOLD`` as a register outside the chains, unknown after a
       shift until a core reset, and the ``bc_delta`` inputs that it masks,
       so that test generation can load it through its write decode or count
       those faults as untestable.
     - r19: scan shift simulation of the patched netlist; integration notes
       of release 1.2.1
