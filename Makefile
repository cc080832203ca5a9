export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export TMPDIR := /tmp

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/memc/base
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/memc/final
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/memc/eco
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/memc/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(FLOW_WORK)

FLOW_SDC = constraints/memc_flow.sdc constraints/memc_func.sdc constraints/memc_common.sdc
FLOW_SETUP = flow/memc/config.mk flow/lib/setup.tcl flow/lib/registers.tcl
FLOORPLAN_SCRIPTS = flow/lib/scan.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl

.PHONY: all synth floorplan place cts route final eco eco-timing views early check-floorplan clock-tree scan-shift idle-power signoff clean-flow bench model-test four-state function ci

all: final views

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FINAL_RESULTS)/6_final.gds

# each stage starts again when its own scripts change
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) $(FLOW_SDC) $(FLOW_SETUP)
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/lib/global_place.tcl flow/lib/pin_rows.tcl flow/lib/chains.tcl flow/lib/ties.tcl flow/lib/supply.tcl
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=3_timing

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/lib/clock_tree.tcl flow/lib/clock.tcl
	$(ORFS) clean_cts
	$(ORFS) cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/lib/constraints.tcl flow/lib/pre_global_route.tcl flow/lib/post_global_route.tcl flow/lib/macro_diodes.tcl flow/lib/fill.tcl flow/lib/antennas.tcl
	$(ORFS) clean_route
	$(ORFS) route

# the repaired database with its names made legal for a netlist, finished as the final variant, which is the hand-off
$(FINAL_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.odb flow/lib/names.tcl
	mkdir -p $(FINAL_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/names.tcl RUN_LOG_NAME_STEM=5_5_names NAMES_OUTPUT=$(PROJECT_ROOT)/$@

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=final do-finish do-gds

# timing repair on the routed database with extracted parasitics, in two rounds, written as the eco variant
# the first round times its new and rebuilt nets without wires, so a second round repairs them on their own extraction
# extraction rewrites the wires of its session, so each database is extracted in sessions of its own, one corner a session
ECO_ROUND = $(ECO_RESULTS)/round1
ECO_BEFORE = $(ECO_RESULTS)/before
ECO_AFTER = $(ECO_RESULTS)/after
ECO_CORNERS = slow fast
ECO_SPEF = VIEW=spef openroad -no_init -no_splash -exit flow/lib/views.tcl
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl
ECO_TIMING = openroad -no_init -no_splash -exit flow/lib/eco_timing.tcl

eco: $(ECO_RESULTS)/6_final.gds eco-timing

$(ECO_BEFORE)/memc_%.spef: $(FLOW_RESULTS)/5_route.odb flow/lib/views.tcl
	mkdir -p $(ECO_BEFORE)
	VIEW_CORNER=$* FINAL_ODB=$< VIEWS_DIR=$(ECO_BEFORE) $(ECO_SPEF)

$(ECO_ROUND)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(foreach corner,$(ECO_CORNERS),$(ECO_BEFORE)/memc_$(corner).spef) flow/lib/eco.tcl flow/lib/macro_diodes.tcl
	mkdir -p $(ECO_ROUND)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_round1 ECO_INPUT=$(PROJECT_ROOT)/$< ECO_SPEF_DIR=$(PROJECT_ROOT)/$(ECO_BEFORE) \
		ECO_OUTPUT=$(PROJECT_ROOT)/$@

$(ECO_ROUND)/memc_%.spef: $(ECO_ROUND)/5_route.odb flow/lib/views.tcl
	VIEW_CORNER=$* FINAL_ODB=$< VIEWS_DIR=$(ECO_ROUND) $(ECO_SPEF)

$(ECO_RESULTS)/5_route.odb: $(ECO_ROUND)/5_route.odb $(foreach corner,$(ECO_CORNERS),$(ECO_ROUND)/memc_$(corner).spef)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_round2 ECO_INPUT=$(PROJECT_ROOT)/$< ECO_SPEF_DIR=$(PROJECT_ROOT)/$(ECO_ROUND) \
		ECO_OUTPUT=$(PROJECT_ROOT)/$@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

$(ECO_AFTER)/memc_%.spef: $(ECO_RESULTS)/6_final.gds flow/lib/views.tcl
	mkdir -p $(ECO_AFTER)
	VIEW_CORNER=$* FINAL_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_AFTER) $(ECO_SPEF)

# slack, slew and capacitance before the repair, after its first round and at its end, one corner a session
eco-timing: $(foreach corner,$(ECO_CORNERS),$(ECO_BEFORE)/memc_$(corner).spef $(ECO_ROUND)/memc_$(corner).spef $(ECO_AFTER)/memc_$(corner).spef)
	for corner in $(ECO_CORNERS); do \
		ECO_LABEL=before ECO_ODB=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(ECO_BEFORE)/memc_$$corner.spef \
			ECO_MODE=func ECO_CORNER=$$corner $(ECO_TIMING) || exit 1; \
		ECO_LABEL=round1 ECO_ODB=$(ECO_ROUND)/5_route.odb ECO_SPEF=$(ECO_ROUND)/memc_$$corner.spef \
			ECO_MODE=func ECO_CORNER=$$corner $(ECO_TIMING) || exit 1; \
		ECO_LABEL=after ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_AFTER)/memc_$$corner.spef \
			ECO_MODE=func ECO_CORNER=$$corner $(ECO_TIMING) || exit 1; \
	done

# hand-off views, each written in an openroad session of its own
VIEWS = build/views
CORNER_NAMES = slow typ fast
VIEW_FILES = $(VIEWS)/memc.gds $(VIEWS)/memc.lef $(VIEWS)/memc.v $(VIEWS)/memc_func.sdc $(VIEWS)/memc_shift.sdc \
	$(foreach corner,$(CORNER_NAMES),$(VIEWS)/memc_$(corner).spef $(VIEWS)/memc_$(corner).lib)
VIEW = FINAL_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) openroad -no_init -no_splash -exit flow/lib/views.tcl

# the views that are too large for the repository are named by their digests
views: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum memc.gds memc.v $(foreach corner,$(CORNER_NAMES),memc_$(corner).spef)

$(VIEWS)/memc.gds: $(FINAL_RESULTS)/6_final.gds flow/lib/gds_view.py
	mkdir -p $(VIEWS)
	"$${PYTHON_EXE:?must name a Python with the klayout module}" flow/lib/gds_view.py $< $@

$(VIEWS)/memc.v: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.v $@

$(VIEWS)/memc.lef: $(FINAL_RESULTS)/6_final.gds flow/lib/views.tcl
	mkdir -p $(VIEWS)
	VIEW=lef $(VIEW)

$(VIEWS)/memc_%.spef: $(FINAL_RESULTS)/6_final.gds flow/lib/views.tcl
	mkdir -p $(VIEWS)
	VIEW=spef VIEW_CORNER=$* $(VIEW)

$(VIEWS)/memc_%.lib: $(VIEWS)/memc_%.spef constraints/memc_func.sdc constraints/memc_common.sdc flow/lib/views.tcl
	VIEW=lib VIEW_CORNER=$* $(VIEW)

$(VIEWS)/memc_func.sdc $(VIEWS)/memc_shift.sdc: $(VIEWS)/memc_%.sdc: $(VIEWS)/memc_typ.spef constraints/memc_%.sdc constraints/memc_common.sdc flow/lib/views.tcl
	VIEW=sdc VIEW_MODE=$* $(VIEW)

# the views that chip planning and timing read, committed with the commit and digests of their build
COMMITTED_VIEWS = memc.lef $(foreach corner,$(CORNER_NAMES),memc_$(corner).lib) memc_func.sdc memc_shift.sdc
.PHONY: release-views
release-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	scripts/release_views.sh $(VIEWS) >views/README.md

# layout pictures of the documents, drawn from the final DEF
.PHONY: pictures
pictures: doc/pictures/placement.png doc/pictures/routed.png

doc/pictures/%.png: $(FINAL_RESULTS)/6_final.gds scripts/layout_picture.py
	"$${PYTHON_EXE:?must name a Python with the klayout module}" scripts/layout_picture.py $* $(FINAL_RESULTS)/6_final.def $@

# the views against each other: LEF with GDS, ports of the Liberty and netlist, and SDC that stands alone
.PHONY: check-views drc-extra
check-views: $(VIEW_FILES)
	"$${PYTHON_EXE:?must name a Python with the klayout module}" scripts/check_views/check_views.py \
		--lef $(VIEWS)/memc.lef --gds $(VIEWS)/memc.gds --netlist $(VIEWS)/memc.v \
		--lib $(foreach corner,$(CORNER_NAMES),$(VIEWS)/memc_$(corner).lib) \
		--sdc $(VIEWS)/memc_func.sdc $(VIEWS)/memc_shift.sdc

# the kit's extra DRC rule sets on the hand-off GDS, apart from sign-off (over two hours flat)
drc-extra: $(VIEWS)/memc.gds
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/memc.toml >build/signoff/memc_drc_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/memc_drc_extra.toml
	signoff run build/signoff/memc_drc_extra.toml -j $(NUM_CORES) --only drc --out build/signoff/drc_extra

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/memc.toml -j $(NUM_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SCANNED_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# insertion delay and the two trees' balance, one corner a session
clock-tree: $(foreach corner,$(CORNER_NAMES),$(VIEWS)/memc_$(corner).spef)
	status=0; \
	for corner in $(CORNER_NAMES); do \
		CLOCK_TREE_CORNER=$$corner CLOCK_TREE_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# scan chains shifted on the final netlist
scan-shift: $(FINAL_RESULTS)/6_final.gds
	scripts/scan_shift/run.sh $(FINAL_RESULTS)/6_final.odb

# standard-cell idle power against full load, with the typical corner's extracted parasitics
idle-power: $(VIEWS)/memc_typ.spef
	scripts/power/run.sh $(FINAL_RESULTS)/6_final.odb $(VIEWS)/memc_typ.spef

# arrival of scan_en at every scan and test enable, against one shift period, at slow
.PHONY: scan-enable
scan-enable: $(VIEWS)/memc_slow.spef
	scripts/scan_enable/run.sh $(FINAL_RESULTS)/6_final.odb $(VIEWS)/memc_slow.spef

# antenna rules on the GDS with a diode or driver counted only from the metal that joins it, and the run's own cases
.PHONY: antenna-strict antenna-strict-cases
antenna-strict: $(VIEWS)/memc.gds
	ANTENNA_THREADS=$(NUM_CORES) scripts/antenna_strict/run.sh

antenna-strict-cases:
	tests/antenna_strict/run.sh

# check_macro_diodes on the final block, and on it with one diode taken off a net of several SRAM inputs
.PHONY: macro-diodes
macro-diodes: $(FINAL_RESULTS)/6_final.gds
	tests/macro_diodes/run.sh $(FINAL_RESULTS)/6_final.odb

# full-load and idle power by part and by unit, from the activity that the idle-power check leaves
.PHONY: power-parts hold-buffers buffer-series register-activity
power-parts: $(VIEWS)/memc_typ.spef
	scripts/power/parts.sh $(FINAL_RESULTS)/6_final.odb $(VIEWS)/memc_typ.spef build/scripts/power/activity build/scripts/power/logs

# hold buffers by cause, at most 500
hold-buffers: $(VIEWS)/memc_slow.spef $(VIEWS)/memc_fast.spef
	scripts/goals/hold_buffers.sh $(FINAL_RESULTS)/6_final.odb $(VIEWS)/memc_slow.spef $(VIEWS)/memc_fast.spef

# no reset or control net through more than six buffers in series
buffer-series: $(FINAL_RESULTS)/6_final.gds
	scripts/goals/buffer_series.sh $(FINAL_RESULTS)/6_final.odb

# clock edges at which each register group holds its value, from the bench on the RTL, after the idle-power check
register-activity: $(VIEWS)/memc_typ.spef $(VIEWS)/memc_slow.spef
	scripts/activity/run.sh build

# the whole sign-off from a clean build, then the project's own checks
# each further project check is a make target named in PROJECT_CHECKS
PROJECT_CHECKS = check-floorplan check-views clock-tree scan-shift scan-enable antenna-strict macro-diodes idle-power power-parts four-state mutant-proofs

signoff: final views
	status=0; \
	signoff run signoff/memc.toml -j $(NUM_CORES) --out build/signoff/memc $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean-flow:
	$(ORFS) clean_all
	rm -rf $(VIEWS)

# verification
bench:
	tb/run_bench.sh

model-test:
	python3 -m unittest discover model/tests

four-state:
	tests/four_state/run.sh

# the cases beside the locked bench: status at a core reset, and a pause in the next picture's input
.PHONY: repairs
repairs:
	tests/repairs/run.sh

# the control mutants that survive the bench, each against its unit by induction
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutant_proofs/run.sh

function:
	signoff run signoff/memc.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the checks of every landing
ci: model-test function repairs four-state mutant-proofs antenna-strict-cases place early check-floorplan
