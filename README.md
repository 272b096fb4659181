# Galah-EC

Galah-EC is the sixteen-line echo canceller of a full-duplex cable node. Each
line runs at 195 kbaud with two samples per symbol. For every received sample
the block subtracts an estimate of the line's own transmit echo, computed by a
128-tap sign-regressor adaptive filter, and returns the residual to the
decoder. An impulse guard freezes a line on an impulse or a decoder burst flag
and rolls its coefficients back to a checkpoint. The block is implemented
flat in IHP SG13G2 at 100 MHz with ten SRAM macros (eight 1024x32 two-port
coefficient banks, a 256x64 reference history and a 512x32 statistics
memory), and the same RTL is synthesized for sky130.

![Layout of run r22, the second layout of the release 1.3 RTL](runs/galah_ec_layout.png)

![Spare clusters of run r22 over the placed cells and the macros: grid clusters red, unit clusters blue; none is used](runs/galah_ec_spares.png)

**Status.** Release 1.3 is declared on the commit that adds its release
run record, with the design inputs of commit 45c58ed. It is not signed off:
release run r23 (`make signoff` of 45c58ed, `runs/r23_release_run.rst`) gave
SIGNOFF OPEN on `galah_ec` with only the mutants check open (25 of 30 against
at least 26, 19 of 20 control), and every own script passed. Release 1.0
(commit 69525c6, run r10) is the signed-off release: SIGNOFF PASS. The
commits after the release commit change documents and RTL comments only
(the specification's section on the adaptation hold and two comments in
`ec_regs`), and no logic, so r23's figures stand for them.

Release 1.3 mends the adaptation hold of release 1.2.1: a checkpoint pass in
flight at a write of `CKPT_INTERVAL` now advances the live slot but adds no
checkpoint, so after `HOLD` and that write every counted checkpoint holds the
held set, whatever the gap between the two writes (interface, section 10).
The block is laid out again from its RTL, because the change reaches the
checkpoint count of all sixteen lines. Its layout is run r22 (`make eco` in
a clean clone of 9f799a2), which r23 rebuilt byte for byte. It places 49,798
cells and meets every target of the specification. `equiv` proved all 8,408
registers equal to its synthesis, `rtl` passed, and timing met at every
corner in both modes with setup +0.131 ns and hold +0.054 ns. `make views`
passed on it. Continuous integration (`.ci/run` in a clean clone of 45c58ed
with an empty HOME) passed in 1,896 s. The mutants check and the sky130 final
gate simulation ('tool:') stand in `signoff/pending`.

## Targets

The table holds each target of the specification with the figures of
releases 1.0 and 1.2.1 and of the second layout of the release 1.3 RTL.
Release 1.0 figures come from run r10 (`make signoff` of commit 783ada8),
release 1.2.1 figures from its record run r18 and the last column from run
r22 (layout of commit 9f799a2, sign-off with `--record` of commit 60fda1e),
unless another source is named. The figures
of releases 1.1.1 and 1.2 are in `doc/release_notes.rst`.

| Target | Specification | Release 1.0 (r10) | Release 1.2.1 (r18) | Release 1.3 RTL, run r22 | Source |
|---|---|---|---|---|---|
| Placed cells | 1.1: at most 50,000 | 63,368 | 49,520 | 49,798 | `scripts/targets.tcl` |
| Spare cells and their ties | 1.2: at most about 350 | --- | 274 spares and 70 ties, 25 spares used | 274 spares and 70 ties in 34 clusters, none used | `scripts/targets.tcl` |
| Power at the workload | 1.1: at most 110 mW | 118.9 mW | 77.7 mW | 77.7 mW | sign-off power |
| Power by group: macros, flip-flops, clock tree, logic | (reported) | 65.3, 26.4, 16.4, 10.7 mW | 44.1, 14.3, 13.3, 6.0 mW | 44.1, 14.4, 13.2, 6.0 mW | sign-off power |
| Cells, synthesized | reported by unit (specification, section 11) | 55,289 | 41,591 (layout of 40,901) | 41,153 | sign-off size |
| Core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 100 MHz | setup +0.110 ns (func) | setup +0.087 ns (func) | setup +0.131 ns (func) | sign-off slack |
| Fabric clock and scan shift | 50 MHz, 25 MHz | met in both modes | met in both modes (shift +5.25 ns) | met in both modes (shift +4.99 ns) | sign-off slack |
| Hold, slow, typical and fast, 50 ps uncertainty | no violation | worst +0.094 ns | worst +0.050 ns | worst +0.054 ns | sign-off slack |
| Port budgets against the mean clock arrival | as specified | met | met | met | sign-off sdc and slack |
| Slew, capacitance and fanout | kit and macro limits | no miss | no miss (worst fanout 7) | no miss (worst fanout 5) | sign-off electrical |
| Received sample to residual | at most 4 cycles | 4 cycles | 4 cycles | 4 cycles | bench `latency` |
| Throughput | one sample per line every 256 cycles | 256 cycles | 256 cycles | 256 cycles | bench `workload` |
| Burst flag to blocked coefficient writes | within 3 cycles | 2 cycles, by assertion | 2 cycles, by assertion | 2 cycles, by assertion | bench |
| Pass-through register stages | exactly two | two on all 74 bits | two on all 74 bits | two on all 74 bits | `scripts/targets.tcl` |
| Outline | 1.6:1, 52% starting utilization | 1.5985, 51.98% | 1.6006, 52.06% | 1.6006, 52.09% | `scripts/targets.tcl` |
| Die area | 1.1: 5.79 to 5.86 mm2 | 6.025 mm2 | 5.823 mm2 | 5.823 mm2 | sign-off goals |
| Static IR drop per rail at the strap crossings | 3% (block's share 1%) | VDD 0.047%, VSS 0.040% | VDD 0.037%, VSS 0.039% | VDD 0.036%, VSS 0.035% | sign-off ir |
| Equal to the RTL | proved | proved | proved (`equiv` 8,392 registers, `rtl`) | proved (`equiv` 8,408 registers, `rtl`) | sign-off equiv, rtl |
| sky130 netlist under the same testbench | pass | 12 of 12 runs from every start | 12 of 12 runs from every start (r19) | 12 of 12 runs from every start (sky130 synthesis of 0f5758c, bench of 826d31a) | sky130 level, gatesim |
| sky130 and IHP netlists equal outside the wrappers | proved | proved, 8,390 registers | proved, 8,395 registers (r19) | proved, 8,411 registers | `scripts/kit_equivalence.sh` |
| Coverage | 90% of lines and branches | 99.6%, 98.2% | 99.8%, 98.9% | 99.8%, 98.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | 25 of 30 (open), 19 of 20 | 25 of 30 (open), 19 of 20 (18 of 20 in r22's record run) | sign-off mutants |
| DRC and LVS with the kit's decks | clean | 0 violations; LVS match | 0 violations; LVS match | 0 violations; LVS match | sign-off drc, lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | `make signoff` |

Run records are in `runs/` (`runs/r10_final_signoff.rst`,
`runs/r17_release_run.rst`, `runs/r19_release_run.rst`,
`runs/r20_record_run.rst` and `runs/r22_layout.rst`, among others), and the
run table is `runs/README.rst`. The figures that the sign-off command
records are in `runs/signoff.csv`, written by the record run of r22.

## Release 1.3

Release 1.3 changes one outcome at the ports. A checkpoint pass in flight at
a write of `CKPT_INTERVAL`, one for which the write is performed from its
decision point *D* to `D + 27`, advances the live slot *L* but adds no
checkpoint, so *V* stays 0 after it (interface, section 10). In release
1.2.1 such a pass set *V* = 1, and the slot that it counted held the set
from before its own update. With the fabric clock slightly fast, the two
writes of the hold sequence (`HOLD`, then `CKPT_INTERVAL`) can be performed
19 core edges apart, and a rollback then restored a set that was not the
held one. The bench part `hold_ckpt` drives that case and fails on release
1.2.1's RTL. `ID` still reads revision 1.

The block is laid out again by `make eco`, because a metal-only change would
need new logic at the checkpoint count of every line. `HOLD` and the new
flags are ordinary flip-flops in the scan chains, and the spares stand again
on the grid that global placement gives, all of them free. The scripts of
the metal-only change of release 1.2.1 (`scripts/base_build.sh`,
`scripts/synth_difference.py`, `flow/metal_eco.tcl`) stay in the tree but
leave the Makefile, so `make` and continuous integration no longer run
them. They run at commit 99fc936, whose `make base`, `make difference` and
`make metal` rebuild release 1.2.1.

The first layout of this RTL, run r20, placed 50,449 cells, over the bound
of 50,000. Its synthesis mapped the eight lanes, identical apart from the
names that the front end numbers across the whole design, to 2,006 to 2,132
cells each. `flow/synth_canonicalize.tcl` now numbers those names per
module before mapping (commit 0f5758c), which makes identical units map
alike. The second layout, run r22, is built with it and places 49,798
cells (41,153 synthesized).

The design inputs of release 1.3 are those of commit 45c58ed, whose
`runs/signoff.csv` comes from r22's record run. The release run r23 began on
a clean clone of 60fda1e with an empty build folder and was fast-forwarded
to 45c58ed while its ECO stage ran. The commits in between change documents,
run records, the reference model (a pass end after every event of its
edge) and the testbench (parts `pass_end` and `ckpt_flag` on all sixteen
lines), none of which the layout stages read, so the sign-off command and
the own scripts judged 45c58ed. Later commits add only this record and
documents.

## Release 1.2.1

Release 1.2.1 (declared on 99fc936) adds `HOLD`, bit 16 of `FROZEN`
(interface, section 9.4). While it is 1 the update term of every pass is
zero, sampled at `D + 8`, so software stops and resumes all sixteen lines
with one transfer. `ID` reads revision 1. Its layout is release 1.2's with a
change in the metal layers alone through 25 spares (specification, section
12), which moved no cell and added no diode and rerouted 464 nets. At
commit 99fc936, `make base` builds release 1.2's layout from commit 54236c7
and checks its SHA-256 against `runs/base_checksum.txt` (a clone with the
repository's history is needed), `make difference` proves which registers
the RTL change alters, and `make metal` makes the change. The release run
r19 rebuilt it byte for byte and gave SIGNOFF OPEN with only the mutants
check open.

## Release 1.2

Release 1.2 adds spare cells to the base layers, so that the next release
can change the function in the metal layers alone (specification, section
8.5). Thirty-four clusters stand on a 300 um grid over the placed logic and
at `ec_guard`, `ec_sched`, `ec_stats` and `ec_ahb`, with a select and a
revision cluster beside the read data register of `ec_regs`, which can set
the revision in bits 15:8 of `ID`. The clock stage now splits the tree
buffers that the tree builder leaves over the fanout limit, and the ECO
stage fails on a clock net over the limit instead of mending it, with a
hold margin of 0.05 ns on its sign-off extraction, which cut its changes
from 474 cells to 39. `make views` writes Liberty for mode `shift` beside
`func` at every corner, and the testbench checks every field of `ID`. The
fresh review of the spares and the tree is rows R5-1 to R5-18 of
`doc/design_review.rst`.

A trial metal-only change on the final database of run r16 set `ID` bit 8
through the spares (`make metal-eco`, `make metal-eco-check`). It is not
released. It moved 28 pins and routed 22 nets with no new cell, and
`signoff run` on it with `--only frozen,routing,antenna,slack,drc,lvs`
passed all six checks, `frozen` finding no change in the base layers, clock
tree, ports, pins and outline (run record r16). Its script, as committed
after the release commit, is the start of the ECO of the next release.

The design inputs of release 1.2 are those of commit 54236c7, which holds
`runs/signoff.csv` from run r16. Later commits add documents, run records,
the pictures and their script, fixes of the metal-only change script that
the trial found, and a corrected reason text in `signoff/pending`, none of
which changes what `make signoff` builds or its verdict. Continuous
integration (`.ci/run`) passed in a clean clone of 54236c7 with an empty HOME
in 925 s, while run r17 ran beside it.

## Release 1.1.1

Release 1.1.1 has the design inputs of release 1.1 (commit 541de67) and a
testbench that has grown. The sign-off design check allows a bench twelve
runs, so five new parts run after five of the existing runs, each written
from the specification (section 10.6): `guard_power` after `impulse`,
`burst_groups` after `burst`, `reset_traffic` after `fabric_reset`,
`step_race` after `checkpoint` (review row R3-2) and `ref_meet` after
`drift`. They catch draw 17 and control mutant 111, and they drove the cases
of draws 15, 25 and 26 without a difference at the ports. The outline of
release 1.1 joins the locked limits as a die area goal. Continuous
integration (`.ci/run`) passed in a clean clone of 7c60357 with an empty HOME
in 776 s, while run r15 ran beside it, and in a clean clone of 3bc76b6, the
commit that adds the release run record, in 814 s.

## Release 1.1

Release 1.1 keeps the function, ports, clocks, latency and macros of release
1.0 and changes how the design holds its state (specification, section 11).
Per-line state sits in clock-gated banks instead of behind hold
multiplexers, adders use Brent-Kung carry trees, arithmetic that a unit uses
rarely is shared, the core reset has its own buffer tree, and a bank write
that cannot change its word leaves the macro's port disabled. The RTL froze
at commit 3a75f18 with the first part of the recovery plan. The second part
(state in spare words of the reference memory) is not taken, since the first
part meets both targets. The ECO stage sizes setup paths and splits
clock-tree roots over the fanout limit. The review of the plan is in
`doc/design_review.rst` (rows R3-1 to R3-12 and R4-1 to R4-8).

The design inputs of release 1.1 are those of commit 541de67. Commit
72cbd4b adds the record of run r13, and later commits add only documents,
run records, the layout picture and its script, and a fix of
`scripts/mutant_equivalence.sh` (ABC now writes its unsolved miter into
each case's folder), none of which `make signoff` reads. Continuous
integration (`.ci/run`) passed in a clean clone of 72cbd4b with an empty
HOME in 787 s, and in a clean clone of 8cf6f4d, the commit that adds the
release run record, in 650 s. The release notes (`doc/release_notes.rst`) list what the
release contains and what it does not.

## Release 1.0

Release 1.0 is declared on the commit that adds this section and
`doc/release_notes.rst`. Its design inputs (RTL, constraints, flow, ECO
stage and sign-off configuration) are those of commit 783ada8, which run r10
built and judged: SIGNOFF PASS. Later commits add only documents, run
records, `runs/signoff.csv` (which r10's record check read), the script
`scripts/port_table.py` and a corrected reason text in `signoff/pending`. Continuous integration (`make ci`)
passed in a clean clone of 47cf77b with an empty HOME, in 29.5 minutes on a
machine that was also running two layout flows (877 s on an idle machine
before the run `limits` was added); the commits since change nothing that it
runs. The release notes list what the release contains and what it does not.

## What is closed and what is open

Closed in the second layout of release 1.3 (run r22): timing in both modes
at three corners, the electrical limits, DRC and LVS, power and IR drop, the
outline, die area and placed-cell targets, the spare cells, a clock tree
legal as built, the layout proved equal to its RTL, the sky130 build and its
equivalence to the IHP netlist, the scan shift and four-state checks, the
hand-off views, the adaptation hold with the new rule for a checkpoint pass
in flight at a `CKPT_INTERVAL` write, its bench part `hold_ckpt` (failing on
release 1.2.1's RTL), and the document corrections of this release (release
notes).

Open:

- The sign-off mutants check: 25 of 30 (at least 26) and 19 of 20 control
  on the RTL of release 1.3 with the present bench (18 of 20 in the record
  run of r22). The five survivors are those of release 1.2.1,
  expected to change no output of the block; `scripts/mutant_equivalence.sh`
  proves draws 1 and 2 equivalent on their units, and draws 15, 25 and 26
  are argued equivalent at the ports (specification, section 10.3). The
  control survivor is draw 105, proved equivalent. Draw 110 (the count rule
  of an unclean checkpoint pass on line 2) is caught by `ckpt_flag` since
  the part drives all sixteen lines. `scripts/mutant_equivalence.sh`
  fails while its undecided cases stand.
- The sky130 level's gate simulation of a final netlist is listed in
  `signoff/pending` with a reason that starts with 'tool:': the sky130 build
  is synthesized only, and the check asks for a routed database. The
  synthesized netlist passes all twelve runs from every start.
- Bench cases not driven: a rollback pending when `CKPT_INTERVAL` is
  written during a hold, a rollback to a checkpoint counted during a hold
  (rows R6-3 and R6-6), and `CKPT_INTERVAL` writes from `D + 1` to `D + 26`
  of a checkpoint pass, which rest on the model. The fabric flip-flops and a
  spare register without reset stay untried (rows R5-12, R5-13).
- Run `errors` started with `+seed=1` (a seed that sign-off does not use)
  fails three scenario checks of the part `hold_ckpt` ("scenario not
  reached: estimates of line 5 from its live set and its checkpoint
  differ"), with the present and the previous model alike. The
  specification says that every seed reaches every scenario, so this is a
  weakness of the part. The default seeds of sign-off and seeds 2 and 3
  pass.
- Rows R3-9 and R4-1 to R4-8 of the design review belong to the second part
  of the recovery plan, which is not taken.
- Placed cells stay 1.61 times the requirements' estimate of about 31,000.
- A build folder kept across a change of `flow/config.mk` keeps its old
  synthesis, because the flow does not track its configuration; the stage's
  results must then be removed by hand. `make signoff` from a clean checkout
  is not affected.
- Left to the chip: metal density fill and test patterns (the chains are
  checked by shift simulation only).

Release 1.0 stays as released, with the open items that its release notes
list.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/ihp/` and `rtl/sky130/` |
| `tb/`, `model/` | self-checking testbench and the bit-exact reference model |
| `constraints/` | SDC for modes `func` and `shift`, and the sky130 synthesis constraints |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, tie, clock, ECO and view hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/`, `tests/` | own checks: scan shift, four-state reset check, targets, kit equivalence, views, mutant proofs |
| `doc/` | specification, interface, design review, integration notes, port record, release notes |
| `runs/` | run table, run records, the layout picture and the spare picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `scripts/layout_picture.sh` uses ImageMagick's `convert` to
reduce the flow's report image to the layout picture, and
`scripts/spare_picture.sh` uses it to draw the spare clusters.

## Use

    make test          # lock, design, bench, mutants and coverage (signoff)
    make converge      # reference model convergence on a synthetic echo path
    make place         # IHP flow to placement; cts, route, finish and eco follow
    make early         # signoff --early on the placed database
    make eco           # IHP flow to the ECO stage's GDS, the judged layout
    make signoff       # every level from a clean checkout to GDS, sign-off and own checks
    make views         # hand-off views from the eco variant, and their check

The test command of continuous integration is `make ci`.
`designs/galah_ec_sky130.json` is generated from `designs/galah_ec.json` by
`scripts/sky130_design.py`.
