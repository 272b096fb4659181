===================================================
r12: ECO stage and first sign-off of release 1.1
===================================================

Run r12 took the routed database of r11e (RTL and flow of commit 3a75f18)
through the ECO stage of commit 2e3ff6f and then through the sign-off
command and the project's own scripts. It ran in a scratch copy of the
working tree, with r11e's results up to detailed routing copied in, so that
only the ECO stage and the checks ran again. Synthesis to the clock tree had
used 8 threads and routing 10. Its build folder was lost with the machine
afterwards, so the figures below are those taken from its logs at the time.

ECO stage
=========

The ECO stage of r11e's first try stopped because its hold repair added
setup misses. Commit 2e3ff6f lets the first round size the cells of setup
paths (``repair_timing -setup`` without pin swaps, cloning or buffering)
before the hold repair. The stage then ended as below, on its own
extraction.

.. list-table:: ECO stage of r12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11e routed
     - After the ECO stage
   * - Slow setup, worst (ns)
     - -0.24 at global route
     - +0.103
   * - Fast hold, worst (ns)
     - ---
     - +0.083
   * - Setup and hold misses
     - ---
     - 0
   * - Fanout misses
     - 3
     - 3

``scripts/targets.tcl`` passed on the ECO database with 49,545 placed cells
(logic 30,062, flip-flops 8,391, clock gates 296, ties 102, repair buffers
8,820, clock-tree buffers 585, hold cells 1,046, antenna diodes 243), 52.06%
utilization and an aspect ratio of 1.6006 (core 3,031.20 by 1,893.78 um). The
scan shift simulation passed on all eight chains, and the four-state reset
check passed.

Sign-off
========

The sign-off command (``-D variant=eco -j 12``) passed design, size,
structure, equiv, crossings, bench, placement, coverage, antenna, grid,
parasitics, slack (42 of 42), corners, constrained, clocks, exceptions,
gatesim (24 of 24), sdc, power, macros and routing. Two checks did not pass:

.. code-block:: text

    FAIL electrical: fanout  clkbuf_0_guard/state_clk/X 32 (at most 8)
                     fanout  clkbuf_0_ahb_hclk/X 16
                     fanout  clkbuf_0_reference/wdata_clk/X 16
    ERROR ir: power sources lie off the supply pins

The three roots are ``sg13g2_buf_16`` cells that drive ``sg13g2_buf_16``
cells only. With sink clusters of 100 um and 300 um between buffers, the
tree builder put up to 32 first-level buffers on one root, and the Liberty's
default fanout limit of 8 binds the tree as well as the logic. The ECO stage
counted them but does not repair clock nets. The IR check's power sources
(``signoff/galah_ec_power.toml``) were still the strap crossings of the
outline of release 1.0, which lie off the TopMetal1 pins of the narrower
outline.

The per-instance power table of the power check gave about 77.8 mW in all,
grouped by the project as 44.1 mW in the macros, 14.1 mW in the flip-flops,
11.2 mW in the clock tree, 7.9 mW in the logic and 0.5 mW in the clock
gates (release 1.0: 118.9 mW). The DRC and LVS runs had not ended when the
run was left, and the mutants check stays open (``signoff/pending``).

The kit equivalence script matched 8,394 registers, but the miter was not
proved within its limit of 1,800 s.

Fixes taken into the next run
=============================

* The ECO stage splits every clock net driven by a tree buffer with more than
  8 loads into branches of at most 8, by position, each behind a copy of the
  driver placed at its loads' centre. The root is not cloned, because the
  gated roots hang on a clock gate of the smallest drive. Trials with 150 and
  100 um between buffers added about 242 and 450 tree buffers, against 8 for
  the split.
* ``scripts/ir_crossings.tcl`` wrote the crossings of the new outline again,
  1,000 on each net.
* Later ECO rounds also size setup paths if setup misses remain.
