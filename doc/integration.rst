==============================
Galah-EC integration notes
==============================

.. sectnum::

Block
=====

``galah_ec`` is one flat block in IHP SG13G2 with ten SRAM macros inside. It
has one core clock, one fabric clock and one supply. Its ports, registers and
port rules are specified in the interface document, and its floorplan and
timing budgets in the specification, sections 8 and 9. The clock latency,
port timing, drop, scan chains and views below are those of release 1.3
from its layout, run r22 (``make eco`` of commit 9f799a2, judged by
sign-off with ``--record`` on commit 60fda1e). The other measured figures are
those of release 1.1 from run r13, a build of commit 541de67 from synthesis
through the ECO stage to GDS with its sign-off, unless a table names
another run. Releases 1.2 and 1.3 have the outline, pins, grid and
floorplan of release 1.1, with spare cells added (section on open items).

Release 1.3 is laid out again from its RTL (run r22) with the outline,
pins, grid, floorplan and constraints of release 1.2. It keeps ``HOLD``, bit
16 of ``FROZEN`` (interface, section 9.4), which release 1.2.1 added, and
``ID`` reads revision 1 (0x4543_0108) as in release 1.2.1. Software that
wrote ``FROZEN`` with bit 16 set, as a register walk does, sets ``HOLD``.
``HOLD`` is an ordinary flip-flop in the scan chains. The one change at the
ports since release 1.2.1 is that a checkpoint pass in flight at a write of
``CKPT_INTERVAL`` adds no checkpoint (interface, section 10).

The block is a rectangle with its origin at the south-west corner of the die.
Its outline, read from the routed database, is given below. Release 1.0 was
3,100.8 by 1,942.9 um (6.025 mm2).

.. list-table:: Outline
   :header-rows: 1
   :widths: 16 26 26 32

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 3,050.40, 1,908.90
     - 3,050.40 x 1,908.90 um, 5.823 mm2
   * - Core
     - 9.60, 7.56
     - 3,040.80, 1,901.34
     - 3,031.20 x 1,893.78 um, 5.740 mm2

Hand-off views
==============

``make views`` builds every view below from the routed database of the ECO
stage (``build/flow/results/ihp-sg13g2/galah_ec/eco/6_final.odb``), which
``make eco`` or ``make signoff`` must have written first, and then compares
the views with that database (``scripts/check_views.py``). The kit's own cell
and SRAM views are not part of the hand-off. The files are listed below, where
CORNER stands for each of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Content
   * - GDS
     - ``galah_ec.gds``
     - The routed layout with filler cells, as streamed by the flow from the
       same database. It holds no metal density fill, which is left to the
       chip.
   * - LEF
     - ``galah_ec.lef``
     - Abstract with the signal pins, the TopMetal1 supply pins and the
       obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``galah_ec_CORNER.lib`` (mode ``func``),
       ``galah_ec_shift_CORNER.lib`` (mode ``shift``)
     - Timing views of each mode at each corner, written from the mode's
       constraints without driving cells, loads or derates on any port
   * - Netlist
     - ``galah_ec.v``, ``galah_ec_physical.v``
     - The final Verilog netlist with scan chains, clock tree and ties, once
       without and once with the physical-only cells and supply connections
   * - SPEF
     - ``galah_ec_CORNER.spef``
     - Extracted parasitics from the rules and corner scales that sign-off
       uses, for flat timing at the chip level
   * - SDC
     - ``galah_ec_func.sdc``, ``galah_ec_shift.sdc``
     - The constraints of each mode, with the port budgets counted from named
       register clock pins

Each Liberty view is written in an OpenROAD session that has loaded its own
corner alone. A view written with several corners loaded would carry the slow
corner's clock-to-output into the fast view and hide hold misses at the chip.
The ``func`` views hold ``scan_en`` and ``test_mode`` low, and the ``shift``
views hold both high. Both modes give the same arcs, and their values differ
by less than 0.3 ps except at ``rst_n``. Its setup in mode ``shift`` counts
the path through the bypass of the reset synchronizers (0.977 ns at
slow_1p08V_125C, against -1.110 ns in mode ``func``).

The check compares each view with the database as listed below. The port
timing is computed in a session of its own for each mode and corner, from the
committed constraints of the mode with no driving cell, load, derate or clock
uncertainty, as the Liberty views are written.

.. list-table:: Comparisons of the views check
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Compared with the database
   * - LEF
     - Pins, directions and shapes against the ports, the side of every
       signal pin against the interface document, and the obstructions
   * - Netlist
     - Ports, and the instance count of every cell
   * - Liberty, each mode and corner
     - Every setup, hold and clock-to-output value by port edge against the
       port timing in the view's mode at its corner, within 2 ps. Output arcs
       are read at the pin capacitance of the view. The library name must
       match the file name, the operating point that of the corner's cell
       library, and the supply pins the supply ports.
   * - SPEF
     - Net count, units, the typical capacitance against the flow's own
       extraction and the capacitance scale of each corner
   * - GDS
     - Every placement by cell, place and orientation, and the outline
   * - SDC, each mode
     - Read on the database without a warning, with its clocks defined

The clock latency arcs, output transitions and pin capacitances of the
Liberty views and the vias of the GDS are not compared. The views built from
the database of run r22, one session a corner, passed all thirteen items,
both modes at every corner. The results are below.

.. list-table:: Views of run r22 (release 1.3)
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Result
   * - LEF
     - 328 pins (east 112, north 88, south 20, west 106)
   * - Netlist
     - 49,808 instances without the physical-only cells, 654,531 with them
   * - Liberty
     - Largest difference from the database 0.22 ps at slow_1p08V_125C,
       0.14 ps at typ_1p20V_25C and 0.10 ps at fast_1p32V_m40C, in both
       modes
   * - SPEF
     - 49,826 nets, wire capacitance 614.5 pF at slow_1p08V_125C, 548.7 pF
       at typ_1p20V_25C and 482.8 pF at fast_1p32V_m40C

Pins
====

The pins are grouped by interface on the die edges as below. The west and
east pins lie between the two bank rows, and the north and south pins in the
60 um gap at the middle of each edge. Positions are pin centres along the
edge, and every pin is 0.20 um along the edge and 0.72 um deep. The north and
south pins sit on adjacent Metal2 tracks, 0.48 um apart. The west and east pins
sit on Metal3 tracks at least one track (0.42 um) apart, with the pass-through
bits spread over the whole range and the other ports of the edge among them
between y 732 and 1,206 um.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 38 10 12 30

   * - Side
     - Ports
     - Count
     - Layer
     - Position (um)
   * - West
     - ``pt_in``, ``rx_*``, ``ref_*``
     - 106
     - Metal3
     - y 450.66 to 1,297.38
   * - East
     - ``pt_out``, ``res_*``, ``burst_flag``
     - 112
     - Metal3
     - y 451.08 to 1,296.96
   * - North
     - ``ahb_*``
     - 88
     - Metal2
     - x 1,511.04 to 1,552.80
   * - South
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 20
     - Metal2
     - x 1,497.12 to 1,506.24

The clock pins are ``clk`` at x 1,501.92 um on the south edge and ``ahb_hclk``
at x 1,545.60 um on the north edge. The flow allows Metal2 and Metal4 for the
north and south pins, and run r13 placed all of them on Metal2.

The block routes signals on Metal1 to Metal5. The chip may route over it only
on TopMetal2.

Supply
======

The supply pins are TopMetal1 stripes that run north to south across the whole
block, 40 for ``VDD`` and 40 for ``VSS``. Each is 5.0 um wide, and the pins of
one net repeat every 75.6 um. The first ``VSS`` pin lies at x 20.7 to 25.7 um
and the first ``VDD`` pin at x 30.7 to 35.7 um. The SRAM array supply
``VDDARRAY!`` is joined to ``VDD`` inside the block, so the chip connects one
supply. TopMetal2 is left free over the block for the chip's straps.

The block assumes that the chip feeds it by horizontal TopMetal2 straps, one
``VDD`` and one ``VSS`` strap in every 75.6 um, with each ``VSS`` strap half a
pitch above a ``VDD`` strap. This is the kit's reference TopMetal2 grid (2.2 um
straps at 75.6 um) laid in the preferred direction of TopMetal2, across the
block's pins. A strap joins the pins of its own net by TopVia2 where it
crosses them and nowhere else. With the first ``VDD`` strap 13.6 um above the
block origin, this gives each pin 25 feed points, 1,000 on each net.
``scripts/ir_crossings.tcl`` lists these points from the routed database in
the form that the sign-off configuration reads (``[power]`` sources on
TopMetal1), with the pitch and the offset from the block origin as settings.

The specification's limit of 3% of the supply on each rail covers the whole
path from the chip's pads to the cells, and the drops of the two levels add.
The limit is shared as follows.

.. list-table:: Static drop shares on each rail
   :header-rows: 1
   :widths: 12 58 14 16

   * - Level
     - Path
     - Share
     - At 1.2 V
   * - Chip
     - Pads, ring and TopMetal2 straps up to the crossings, TopVia2 included
     - 2.0%
     - 24 mV
   * - Block
     - TopMetal1 pins from the crossings to the cell and SRAM pins
     - 1.0%
     - 12 mV

The chip takes the larger share because its straps carry the block's current
across the full width. At the 77.7 mW of run r22 each of the 25 ``VDD``
straps over the block carries 2.6 mA, drawn evenly along 3,050.4 um. A 2.2 um
strap of that length has 20.1 ohm, so fed from both ends it drops 6.5 mV
(0.54%) over the block alone, before the ring and the pads.

The block's drop was computed by sign-off's IR check at the workload's power
(typ_1p20V_25C, 1.2 V), with the feed points below. Run r22 is the routed
database of release 1.3 after the ECO stage, run r13 that of release 1.1,
and runs r10 and r05 are databases of release 1.0 on its wider outline. The
single-strap case of run r05 puts the ``VDD`` strap on the south edge and
the ``VSS`` strap 1,513.6 um up, to bound any coarser strap plan. It was not
repeated on the outline of release 1.1.

.. list-table:: Static drop of the block by feed
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Feed
     - Run
     - Power
     - ``VDD``
     - ``VSS``
   * - Strap crossings, 1,000 points on each net, as sign-off is configured
     - r22, release 1.3
     - 77.7 mW
     - 0.432 mV (0.036%)
     - 0.425 mV (0.035%)
   * - Strap crossings, 1,000 points on each net, as sign-off is configured
     - r13, release 1.1
     - 77.8 mW
     - 0.409 mV (0.034%)
     - 0.474 mV (0.040%)
   * - Strap crossings of the outline of release 1.0
     - r10, release 1.0
     - 118.9 mW
     - 0.566 mV (0.047%)
     - 0.481 mV (0.040%)
   * - One strap per net, 41 points each
     - r05, release 1.0
     - 118.3 mW
     - 9.40 mV (0.78%)
     - 6.76 mV (0.56%)

Fed at the crossings, the worst point of run r13 on ``VDD`` is a clock-tree
buffer of the register clock (``clkbuf_3_2_0_clk_regs`` at 698.2, 1,244.1 um),
and the worst on ``VSS`` is an SRAM clock repeater (``macro_clock_6_repeater``
at 2,247.8, 1,096.5 um). In release 1.0 the worst points were SRAM clock
repeaters too, and in run r05 feeding the whole pins instead of the crossings
changed the drop by less than 0.01 mV, because it lies in the Metal1 rails and
via stacks next to the load. With one strap per net the worst points moved to
the far bank rows, and the drop still stayed within the block's share.
Release 1.1 draws less current than release 1.0, so a coarser strap plan
should keep the block within 1.0% as well, provided that every pin meets at
least one strap of its own net.

The flow's own estimate in the final report of the ECO stage reads 0.60% on
``VDD`` and 0.41% on ``VSS`` for run r13, more than ten times sign-off's
figure. Run r16 traced the whole difference to two settings. Its power is a
vectorless estimate at slow_1p08V_125C of 102 mW, which puts about nine
transitions a cycle on ``sum_unit`` nets near its worst point, against
77.8 mW spread by the workload, and it takes the platform's layer
resistances, whose Metal1 is ten times the kit's. Given the workload power
by instance and the kit's resistances, the same analysis gives sign-off's
0.409 and 0.474 mV, and feeding the crossings in place of the whole pins
changes it by less than 0.03 mV. In release 1.0 the same estimate
read 1.98% on ``VDD`` and 3.76% on ``VSS`` (run r05). That case was traced to
the estimate's power: it gave the impulse guard 38.7 mW against 3.1 mW under
the workload, and 71 guard cells in one row pair midway between two ``VSS``
pins 3.35 mW against 0.041 mW, which made 45.1 mV there against 0.116 mV in
sign-off's solution. The flow's figure is therefore not used for the supply.

Clocks, resets and contracts
============================

The chip must provide the clocks and resets below. Both clocks' port budgets
count from the mean clock arrival at the block's registers, so the chip's tree
must balance to the block's clock latency as the Liberty view gives it
(section on clock latency below). The port budgets are those of the
specification, section 9.2.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Required of the chip
   * - ``clk``
     - 100 MHz in function, 25 MHz in scan shift
   * - ``ahb_hclk``
     - 50 MHz in function, asynchronous to ``clk``, 25 MHz in scan shift
   * - ``rst_n``
     - Asserted asynchronously, released at any time. The block synchronizes
       the release.
   * - ``ahb_hresetn``
     - Asserted asynchronously and released synchronously to ``ahb_hclk``
       within the AHB-Lite input budget, for example from a reset synchronizer
       on ``ahb_hclk``. The block has no synchronizer of its own on this reset.
   * - ``test_mode``, ``scan_en``
     - Low in function

Each reset may be applied alone, and the interface document, section 3, gives
the outcome of each. A core reset clears the pass-through stages, so packets
in flight on the chip's bus at that moment are lost.

The traffic must also keep the contracts below. Outside them the block still
answers every received sample in 4 cycles, but the residual may be an
alignment error or paired with another estimate, the impulse flag and the
line's guard state are not specified, and event counts may be lost.

.. list-table:: Traffic contracts
   :header-rows: 1
   :widths: 30 70

   * - Traffic
     - Contract
   * - Reference samples
     - At least 256 cycles apart on each line
   * - Received samples
     - At least 250 cycles apart on each line, and only after the line's first
       reference sample
   * - Window
     - Received sample *q* accepted 300 to 490 cycles after reference sample
       ``q + ALIGN[l]`` was taken
   * - Burst flags
     - At most one rising edge per 256 cycles on each line
   * - AHB-Lite
     - Word transfers at word addresses only. Others are answered with
       ERROR.

Clock latency
=============

The clock latency of each clock from its port to the registers and macros,
as the Liberty views of run r22 (release 1.3) give it, is listed below for
each corner.
The chip's tree must allow for this latency.

.. list-table:: Clock tree latency from the clock port (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``
     - 1.054 to 1.913
     - 0.698 to 1.257
     - 0.496 to 0.870
   * - ``ahb_hclk``
     - 0.421 to 0.444
     - 0.280 to 0.301
     - 0.199 to 0.215

The port budgets count from the mean clock arrival at the registers, which
sign-off measures as below. Sign-off measures the arrival with the specified
driving cell at the port and with its derates, which the Liberty views leave
out, so the mean can exceed the Liberty range.

.. list-table:: Mean clock arrival at the registers, run r22 (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``
     - 2.007
     - 1.274
     - 0.865
   * - ``ahb_hclk``
     - 0.662
     - 0.413
     - 0.271

Port timing
===========

The port arcs of the Liberty views of run r22 are listed below for each group
of ports, with output arcs read at the specified load of 20 fF. They count
from the clock port, so they contain the clock latency above. The budget is
the time that the specification, section 9.2, gives the block from the mean
clock arrival at its registers, and sign-off's slack check holds every port
to it at every corner.

.. list-table:: Port arcs from the clock port (ns)
   :header-rows: 1
   :widths: 14 10 10 22 22 22

   * - Ports
     - Kind
     - Budget
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``rx_*``
     - input setup, hold
     - 3.5
     - 0.684, 1.106
     - 0.299, 0.738
     - 0.093, 0.535
   * - ``rx_ready``
     - clock to output
     - 3.5
     - 3.149 to 3.278
     - 1.951 to 2.039
     - 1.310 to 1.351
   * - ``ref_*``
     - input setup, hold
     - 4.5
     - 0.288, 0.972
     - 0.040, 0.643
     - -0.107, 0.473
   * - ``burst_*``
     - input setup, hold
     - 5.5
     - -0.314, 0.898
     - -0.284, 0.631
     - -0.282, 0.480
   * - ``pt_in*``
     - input setup, hold
     - 5.0
     - -0.154, 1.332
     - -0.183, 0.862
     - -0.192, 0.616
   * - ``pt_out*``
     - clock to output
     - 5.0
     - 2.201 to 3.938
     - 1.430 to 2.440
     - 0.991 to 1.606
   * - ``res_*``
     - clock to output
     - 4.0
     - 2.286 to 2.810
     - 1.466 to 1.765
     - 1.011 to 1.176
   * - ``ahb_*``
     - input setup, hold
     - 9.0
     - 2.618, -0.067
     - 1.456, -0.034
     - 0.866, -0.010
   * - ``ahb_*``
     - clock to output
     - 9.0
     - 0.960 to 1.254
     - 0.620 to 0.785
     - 0.427 to 0.520

Scan
====

The block has eight scan chains, stitched by placement, with their ports on
the south edge. The chip connects them as below. The lengths are those of the
final netlist of run r22, whose scan shift simulation passed on every chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 16 44 24

   * - Chain
     - Clock
     - Ports
     - Flip-flops
   * - 0, 1, 3, 5
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,185 each
   * - 2, 4, 6
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,186 each
   * - 7
     - ``ahb_hclk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 110

``scan_en`` is shared by all chains and also opens every clock gate of the
block. ``test_mode`` must be high for scan tests, which makes ``rst_n`` reach
the core registers directly, and both resets must be held high during shift.
Both clocks shift at 25 MHz, and the scan ports have 25% of that period
outside the block.

Pass-through bus
================

The chip's 74-bit packet bus (64 data, 8 check, 2 control) crosses the block
from ``pt_in`` on the west edge to ``pt_out`` on the east edge through exactly
two register stages on ``clk``, placed at one third and two thirds of the
width. ``pt_out`` at edge ``t + 2`` is ``pt_in`` sampled at edge *t*. Each side
has a budget of 5.0 ns outside the block, so the chip's driver of ``pt_in``
and its receiver of ``pt_out`` must each fit their path in 5.0 ns of the core
period.

Open items
==========

The items below are open in release 1.3, whose release run r23 ended
``SIGNOFF OPEN`` with the mutants check as its only open check. The mutants check and the sky130 final gate
simulation stand in the sign-off pending list, the second with a reason that
starts with 'tool:'. The record run of r22 ended ``SIGNOFF OPEN`` on the IHP
level with the mutants check as its only open check, and the project's own
scripts passed, so release 1.3 is not signed off. The sky130 level ends
``SIGNOFF PARTIAL`` on its row, as in release 1.0.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Mutants check
     - Open. With the testbench of release 1.3, on its RTL (run r22), the
       check catches 25 of 30 mutants against at least 26, and 18 of 20
       control mutants against at least 14. Its own proofs of draws 1, 2,
       25 and 26 end on their CPU limit, and that of draw 15 finds the
       reference SRAM's read enable differing at the macro's pin.
   * - Surviving mutants
     - Of the five survivors (specification, section 10.3), draws 1 and 2 are
       proved equivalent on their units by the project's proof script. Draws
       15, 25 and 26 are argued equivalent at the block's ports, and the
       parts written for them drove each case without a difference, but no
       proof has decided them. Of the control survivors, draw 105 is proved
       equivalent. Draw 110 (the test of *V* = 3 in the rule of a
       checkpoint pass that is not clean, stuck at 1, on line 2) is caught
       by the bench part ``ckpt_flag``, which covers all sixteen lines.
   * - sky130 final gate simulation
     - The check asks for a routed database to write a final netlist, and
       the sky130 build is synthesized only. The synthesized sky130 netlist
       passes all twelve runs from every start.
   * - Metal density fill
     - The GDS holds filler cells but no metal fill. The chip must fill the
       block's area with its own rules.
   * - Spare cells
     - 274 spares and 70 ties in 34 clusters (specification, section 8.5),
       all free. A later metal-only fix must keep the base layers of release
       1.3, and is judged by the sign-off ``frozen`` check against its final
       database.
   * - Test patterns
     - No ATPG patterns are delivered. The chains are checked by a shift
       simulation of the final netlist.
