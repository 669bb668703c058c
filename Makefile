# Kolwezi-DPD implementation flow: synthesis, floorplan and placement
#
# A stage is redone when the content of its inputs changes. Each stage has a
# stamp file that holds the checksums of its inputs and the tool versions, and
# the stamp is rewritten only when that list changes, so dates alone never
# trigger a run.

DESIGN := kolwezi_dpd
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
YOSYS ?= yosys
# Yosys runs some passes on several threads; synthesis runs on one, so that
# the order in which they hand back their results cannot vary.
YOSYS_THREADS := 1
OPENROAD ?= openroad
TIME := /usr/bin/time -f "%e s elapsed, %M kB peak"

.PHONY: all synth floorplan global-place place check-floorplan test-check-floorplan test-check-floorplan-routed clean FORCE \
	model-test bench early ci signoff own-checks picture formal
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb

# stage inputs
SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/platform.tcl flow/reset_enable_map.v
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/platform.tcl flow/settings.tcl
GLOBAL_PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/platform.tcl \
	flow/settings.tcl constraints/func.sdc constraints/shift.sdc
PLACE_INPUTS := $(BUILD)/3_1_global_place.odb flow/place.tcl flow/report.tcl flow/platform.tcl flow/settings.tcl \
	constraints/func.sdc constraints/shift.sdc

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "FLOW_HOME $(FLOW_HOME)"; $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(BUILD)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(YOSYS) -V; echo YOSYS_MAX_THREADS=$(YOSYS_THREADS))

$(BUILD)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(OPENROAD) -version)

$(BUILD)/global_place.stamp: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(OPENROAD) -version)

$(BUILD)/place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(OPENROAD) -version)

# stages
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) RTL_FILES="$(RTL)" YOSYS_MAX_THREADS=$(YOSYS_THREADS) $(TIME) -o $(LOGS)/1_synth.time \
		$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_units.txt $(BUILD)/reports/synth_vt.txt

# written by the same synthesis run, with the RTL's bus ports
$(BUILD)/1_synth_ports.v: $(BUILD)/1_synth.v
	@test -f $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/2_floorplan.time \
		$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/3_1_global_place.time \
		$(OPENROAD) -no_init -exit flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 || { tail -20 $(LOGS)/3_1_global_place.log; exit 1; }

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/3_place.time \
		$(OPENROAD) -no_init -exit flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	BUILD_DIR=$(BUILD) STAGE=3_place $(TIME) -o $(LOGS)/3_place_report.time \
		$(OPENROAD) -no_init -exit flow/report.tcl > $(LOGS)/3_place_report.log 2>&1 || { tail -20 $(LOGS)/3_place_report.log; exit 1; }
	@cat $(BUILD)/reports/3_place.txt

# floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_place.odb
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/3_place.odb
	tests/cases/check_floorplan_moved_pin.sh $(BUILD)/3_place.odb

# the routed-wire reading of the same check, on the final database
test-check-floorplan-routed: $(BUILD)/views.done
	tests/cases/check_floorplan_raised_wire.sh $(BUILD)/6_final.odb

# cells of the final layout by unit, for the floorplan chapter and the README
picture: $(BUILD)/eco_vt.done
	$(OPENROAD) -python -exit scripts/unit_picture.py $(BUILD)/6_final.odb doc/images/units.png

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include flow/eco_vt.mk
include flow/handoff.mk
include flow/power.mk
include tests/units.mk

# model, sign-off of the sources and bench, and the flow through global placement
#
# CI runs the checks of the sources beside the flow, each branch into its own
# log under build/ci, then prints both logs and the result of every step. A
# step adds its name to build/ci/passed when it passes, so a step that failed
# or never ran counts as failed. Of the 15 cores, the sources take 7
# (signoff's -j) and the flow 8, which global placement uses on the threads of
# flow/settings.tcl and after it the early run on 5 beside three floorplan
# sessions of one thread each.
CI := build/ci
CI_SOURCE_STEPS := model-test units bench
CI_FLOW_STEPS := early ci-floorplan ci-moved-pin ci-start-utilization
CI_PASSED = @mkdir -p $(CI) && echo $@ >> $(CI)/passed
.PHONY: ci-sources ci-flow ci-floorplan ci-moved-pin ci-start-utilization units

model-test:
	python3 -m pytest -q model/tests
	$(CI_PASSED)

units:
	$(MAKE) --no-print-directory test-units
	$(CI_PASSED)

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 7
	$(CI_PASSED)

early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/early -j 5
	$(CI_PASSED)

ci-floorplan: $(BUILD)/3_1_global_place.odb
	DATABASE=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(CI_PASSED)

ci-moved-pin: $(BUILD)/3_1_global_place.odb
	tests/cases/check_floorplan_moved_pin.sh $<
	$(CI_PASSED)

ci-start-utilization: $(BUILD)/3_1_global_place.odb
	tests/cases/check_floorplan_start_utilization.sh $<
	$(CI_PASSED)

ci-sources: $(CI_SOURCE_STEPS)
ci-flow: $(CI_FLOW_STEPS)

ci:
	@rm -rf $(CI) && mkdir -p $(CI) && touch $(CI)/passed
	@$(TIME) -o $(CI)/sources.time $(MAKE) -k -O --no-print-directory ci-sources > $(CI)/sources.log 2>&1 & \
	$(TIME) -o $(CI)/flow.time $(MAKE) -k -O -j 4 --no-print-directory ci-flow > $(CI)/flow.log 2>&1; wait
	@for branch in sources flow; do echo "==== $$branch branch ($(CI)/$$branch.log)"; cat $(CI)/$$branch.log; done
	@echo "==== summary"
	@for branch in sources flow; do echo "$$branch branch:" $$(cat $(CI)/$$branch.time); done
	@sed -n -E 's/^((no tests ran|[0-9]+ [a-z]+).* in [0-9.]+s.*)/pytest: \1/p' $(CI)/sources.log
	@for step in $(CI_SOURCE_STEPS) $(CI_FLOW_STEPS); do \
		if grep -qx $$step $(CI)/passed; then echo "passed  $$step"; else echo "failed  $$step"; fi; \
	done > $(CI)/summary
	@echo "$$(grep -c ^passed $(CI)/summary) passed, $$(grep -c ^failed $(CI)/summary) failed" >> $(CI)/summary
	@cat $(CI)/summary
	@! grep -q ^failed $(CI)/summary

# the whole sign-off on the final layout, then the targets it does not measure
own-checks: $(BUILD)/views.done $(HANDOFF)/manifest.txt
	scripts/own_checks.sh

# Equivalence proofs of the mutants that no test can catch, then the same
# proofs on bad inputs, which must fail. The longest task, mutant 91's basis,
# takes 10 to 12 minutes, and took 20 on an earlier form of its harness.
# Mutant 105 is not equivalent: a simulation shows it beside the block, then
# an unchanged copy that must show no difference.
FORMAL_JOBS ?= 6
formal:
	FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/run.sh $(BUILD)/formal good
	FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/run.sh $(BUILD)/formal bad
	tests/formal/mutant_105/witness.sh $(BUILD)/formal/witness good
	tests/formal/mutant_105/witness.sh $(BUILD)/formal/witness bad

# Both run even when the first fails, so every miss of a run is listed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/views.done $(BUILD)/1_synth_ports.v $(HANDOFF)/manifest.txt
	status=0; signoff run signoff/$(DESIGN).toml -j 12 $(SIGNOFF_FLAGS) || status=1; \
	scripts/own_checks.sh || status=1; exit $$status
