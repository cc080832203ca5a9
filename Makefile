export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export TMPDIR := /tmp

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/memc/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/memc/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(FLOW_WORK)

FLOW_SDC = constraints/memc_flow.sdc constraints/memc_func.sdc constraints/memc_common.sdc
FLOW_SETUP = flow/memc/config.mk flow/lib/setup.tcl
FLOORPLAN_SCRIPTS = flow/lib/outline.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl

.PHONY: synth floorplan place early check-floorplan clean-flow bench model-test four-state function ci

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# each stage starts again when its own scripts change
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) $(FLOW_SDC) $(FLOW_SETUP)
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/lib/chains.tcl
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_timing

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/memc.toml -j $(NUM_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	$(ORFS) clean_all

# verification
bench:
	tb/run_bench.sh

model-test:
	python3 -m unittest discover model/tests

four-state:
	tests/four_state/run.sh

function:
	signoff run signoff/memc.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the checks of every landing
ci: model-test function four-state place early check-floorplan
