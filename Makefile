# ------------------------------------------------------------------------------
# Makefile
# Build, test, layout and sign-off targets of galah_ec
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
ROOT        := $(CURDIR)
BUILD       := $(ROOT)/build
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8

ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD)/flow FLOW_VARIANT=base \
               NUM_CORES=$(THREADS)
RESULTS      = $(BUILD)/flow/results/ihp-sg13g2/galah_ec/base
SIGNOFF      = signoff run signoff/galah_ec.toml

.PHONY: help ci test bench mutants coverage converge synth floorplan place cts route finish \
        early check-floorplan layout sky130 sky130-design sky130-bench \
        sky130-early kit-equivalence scan-shift xprop targets views eco signoff clean

help:
	@echo "test            lock, design, bench, mutants and coverage (signoff)"
	@echo "converge        reference model convergence on a synthetic echo path"
	@echo "synth .. finish ORFS stages of the IHP level, each from the saved database"
	@echo "eco             scripted ECO on the routed database (the judged layout)"
	@echo "early           signoff --early on the placed database"
	@echo "check-floorplan floorplan, pin and scan targets of the placed design"
	@echo "sky130          sky130 synthesis of the same RTL"
	@echo "sky130-bench    the testbench on the sky130 RTL and netlist (signoff)"
	@echo "kit-equivalence sky130 against IHP netlists outside the wrappers"
	@echo "views           hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "signoff         every level from a clean checkout to GDS, then sign-off"
	@echo "ci              what continuous integration runs"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

test:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF) --only lock,design,bench

coverage:
	$(SIGNOFF) --only coverage

converge:
	mkdir -p $(BUILD)/converge
	verilator --binary --timing -Wno-fatal -Imodel --top-module ec_converge_tb \
	  --Mdir $(BUILD)/converge model/ec_model.sv model/ec_converge_tb.sv -o converge >$(BUILD)/converge/build.log
	$(BUILD)/converge/converge

# ------------------------------------------------------------------------------
# IHP layout stages
# ------------------------------------------------------------------------------

synth:
	scripts/dates.sh restore
	$(ORFS) synth
	scripts/dates.sh save

floorplan: synth
	scripts/dates.sh restore
	$(ORFS) floorplan
	scripts/dates.sh save

place: floorplan
	scripts/dates.sh restore
	$(ORFS) place
	scripts/dates.sh save

cts: place
	scripts/dates.sh restore
	$(ORFS) cts
	scripts/dates.sh save

route: cts
	scripts/dates.sh restore
	$(ORFS) route
	scripts/dates.sh save

finish: route
	scripts/dates.sh restore
	$(ORFS) finish
	scripts/dates.sh save

# Scripted ECO on the routed database, written as its own flow variant
ECO_INPUT      ?= base
ECO_VARIANT    ?= eco
ECO_ROUNDS     ?= 2
ECO_ORFS        = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD)/flow \
                  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(THREADS)
ECO_RESULTS     = $(BUILD)/flow/results/ihp-sg13g2/galah_ec

eco: finish
	ECO_INPUT_VARIANT=$(ECO_INPUT) ECO_OUTPUT_VARIANT=$(ECO_VARIANT) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/$(ECO_INPUT)/1_2_yosys.v $(ECO_RESULTS)/$(ECO_VARIANT)/

layout: eco

early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_floorplan.tcl

# ------------------------------------------------------------------------------
# sky130 build and kit equivalence
# ------------------------------------------------------------------------------

SKY130_NETLIST = $(BUILD)/sky130/results/sky130hd/galah_ec/base/1_2_yosys.v

sky130:
	scripts/dates.sh restore
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/sky130/config.mk WORK_HOME=$(BUILD)/sky130 NUM_CORES=4 synth
	scripts/dates.sh save

sky130-design:
	scripts/sky130_design.py

sky130-bench: sky130
	signoff run signoff/galah_ec_sky130.toml --only lock,design,bench,size,gatesim --out $(BUILD)/signoff/sky130_bench

sky130-early: sky130
	signoff run signoff/galah_ec_sky130.toml --early $(SKY130_NETLIST) --out $(BUILD)/signoff/sky130_early

kit-equivalence: synth sky130
	scripts/kit_equivalence.sh

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

scan-shift: place
	scripts/scan_shift.sh

xprop: synth
	scripts/xprop.sh

targets: place
	scripts/targets.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every check runs even when an earlier one fails; the status is the worst
signoff: eco sky130
	status=0; \
	signoff run signoff/galah_ec_sky130.toml --only lock,design,bench,size,gatesim \
	  --out $(BUILD)/signoff/galah_ec_sky130 || status=1; \
	scripts/kit_equivalence.sh || status=1; \
	scripts/scan_shift.sh $(ECO_RESULTS)/$(ECO_VARIANT)/6_final.v || status=1; \
	scripts/xprop.sh || status=1; \
	TARGETS_ODB=$(ECO_RESULTS)/$(ECO_VARIANT)/6_final.odb scripts/targets.tcl || status=1; \
	$(SIGNOFF) -D variant=$(ECO_VARIANT) -j 12 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Built from the released database as it stands, which must exist
VIEWS_ODB ?= $(ECO_RESULTS)/$(ECO_VARIANT)/6_final.odb
VIEWS_DIR ?= $(BUILD)/views

views:
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  openroad -exit -no_splash -threads 4 -log $(VIEWS_DIR)/views.log flow/views.tcl
	set -o pipefail; scripts/check_views.py --odb $(VIEWS_ODB) --views $(VIEWS_DIR) | tee $(VIEWS_DIR)/check_views.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: test place early check-floorplan sky130-early
	scripts/sky130_design.py --check

clean:
	rm -rf $(BUILD)/flow $(BUILD)/sky130 $(BUILD)/signoff $(BUILD)/converge $(BUILD)/views
