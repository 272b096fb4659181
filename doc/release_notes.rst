===============================
Galah-EC release notes
===============================

.. sectnum::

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
