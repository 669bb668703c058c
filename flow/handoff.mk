# Hand-off of the hard macro to the chip's top level, in build/handoff
#
# Included by the Makefile after flow/backend.mk and flow/eco_vt.mk, whose
# final database and views it collects. The LEF and the SS and FF Liberty are also
# committed under handoff/, where sign-off compares them with the build.

HANDOFF := build/handoff
STA ?= sta

.PHONY: handoff handoff-commit check-views test-check-views pin-table check-handoff-sdc test-check-handoff-sdc trial-top \
	test-trial-top

handoff: $(HANDOFF)/manifest.txt

# built file and its name in the hand-off
HANDOFF_COPIES := \
	$(BUILD)/6_final.gds=$(DESIGN).gds \
	$(BUILD)/$(DESIGN).lef=$(DESIGN).lef \
	$(BUILD)/$(DESIGN)_slow.lib=$(DESIGN)_ss.lib \
	$(BUILD)/$(DESIGN)_typical.lib=$(DESIGN)_tt.lib \
	$(BUILD)/$(DESIGN)_fast.lib=$(DESIGN)_ff.lib \
	$(BUILD)/6_final.v=$(DESIGN).v \
	$(BUILD)/6_final.spef=$(DESIGN).spef

# One SDC for each mode and corner. Their port delays carry the clock arrival
# at a register of the block, which is 200 to 250 ps later at SS than at FF,
# so no single number serves every corner.
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(copy)))) $(HANDOFF_SDCS) $(DESIGN)_pins.rst
HANDOFF_COMMITTED := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib

# Names the run in the pin table's text, as in make pin-table RUN_NAME="run 12".
RUN_NAME ?=

# stage inputs
PIN_TABLE_INPUTS := $(BUILD)/eco_vt.stamp scripts/pin_table.tcl flow/settings.tcl
HANDOFF_SDC_INPUTS := $(BUILD)/eco_vt.stamp scripts/write_handoff_sdc.tcl flow/platform.tcl flow/settings.tcl \
	constraints/func.sdc constraints/shift.sdc
HANDOFF_INPUTS := $(BUILD)/views.stamp $(BUILD)/handoff_sdc.stamp flow/handoff.mk

$(BUILD)/pin_table.stamp: $(PIN_TABLE_INPUTS) FORCE
	$(call stamp,$(PIN_TABLE_INPUTS),$(OPENROAD) -version; echo "RUN_NAME $(RUN_NAME)")

$(BUILD)/handoff_sdc.stamp: $(HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS),$(OPENROAD) -version)

# The manifest gives the commit and the state of the work tree, so a new
# commit or an edit in the checkout collects the hand-off again.
$(BUILD)/handoff.stamp: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS),git rev-parse HEAD; git status --porcelain)

# stages
$(HANDOFF)/$(DESIGN)_pins.rst: $(BUILD)/pin_table.stamp $(BUILD)/eco_vt.done
	@mkdir -p $(LOGS) $(HANDOFF)
	DATABASE=$(BUILD)/6_final.odb OUTPUT=$@ RUN_NAME="$(RUN_NAME)" \
		$(OPENROAD) -no_init -exit scripts/pin_table.tcl > $(LOGS)/handoff_pins.log 2>&1 || { tail -20 $(LOGS)/handoff_pins.log; exit 1; }

# a session for each mode and corner, on the final database and its parasitics
$(addprefix $(HANDOFF)/,$(HANDOFF_SDCS)): $(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/handoff_sdc.stamp $(BUILD)/eco_vt.done
	@mkdir -p $(LOGS) $(HANDOFF)
	stem=$*; MODE=$${stem%_*} CORNER=$$(echo $${stem#*_} | tr a-z A-Z) OUTPUT=$@ \
		DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef \
		$(OPENROAD) -no_init -exit scripts/write_handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/handoff_sdc_$*.log; exit 1; }

# Earlier hand-offs held copies of constraints/func.sdc and shift.sdc, which
# source sign-off's sdc.tcl. They are removed, so that no top takes them.
$(HANDOFF)/manifest.txt: $(BUILD)/handoff.stamp $(BUILD)/views.done $(HANDOFF)/$(DESIGN)_pins.rst \
		$(addprefix $(HANDOFF)/,$(HANDOFF_SDCS))
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	for copy in $(HANDOFF_COPIES); do cp $${copy%%=*} $(HANDOFF)/$${copy#*=} || exit 1; done
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && { \
		echo "$(DESIGN) hand-off"; \
		echo "commit $$commit"; \
		if [ -z "$$changes" ]; then echo "work tree clean"; \
		else echo "work tree with uncommitted changes:"; echo "$$changes" | sed 's/^/    /'; fi; \
		echo; \
		printf '%-64s  %11s  %s\n' sha256 bytes file; \
		cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
			sum=$$(sha256sum $$file) && size=$$(stat -c %s $$file) || exit 1; \
			printf '%s  %11s  %s\n' "$${sum%% *}" "$$size" "$$file"; \
		done; } > $@.new
	mv $@.new $@
	@cat $@

# checks of the hand-off
check-views: $(HANDOFF)/manifest.txt
	$(OPENROAD) -no_init -exit scripts/check_views.tcl

test-check-views: $(HANDOFF)/manifest.txt
	tests/cases/check_views_swapped.sh $(HANDOFF)/$(DESIGN).lef
	tests/cases/check_views_covered.sh $(HANDOFF)/$(DESIGN).lef

# Each SDC is read in a fresh session with the Liberty of its corner and the
# hand-off netlist alone.
check-handoff-sdc: $(HANDOFF)/manifest.txt
	@mkdir -p $(LOGS)
	@status=0; for sdc in $(HANDOFF_SDCS); do \
		SDC=$(HANDOFF)/$$sdc $(STA) -no_init -exit scripts/check_handoff_sdc.tcl > $(LOGS)/check_$${sdc%.sdc}.log 2>&1 \
			|| status=1; \
		grep -E "^(ok|MISS|FAIL|PASS|ERROR)" $(LOGS)/check_$${sdc%.sdc}.log | sed "s/^/$${sdc%.sdc}: /"; \
	done; exit $$status

test-check-handoff-sdc: $(HANDOFF)/manifest.txt
	tests/cases/check_handoff_sdc_sourced.sh $(HANDOFF)/$(DESIGN).v
	tests/cases/check_handoff_sdc_dropped.sh $(HANDOFF)/$(DESIGN)_func_ss.sdc $(HANDOFF)/$(DESIGN).v

# Trial top: the abstract in a larger die, each signal pin routed to a port.
# TRIAL_LEF names another abstract, as in make trial-top TRIAL_LEF=handoff/kolwezi_dpd.lef.
TRIAL := build/trial_top
TRIAL_LEF ?= $(HANDOFF)/$(DESIGN).lef
TRIAL_LIBERTY ?= $(HANDOFF)/$(DESIGN)_ss.lib
trial-top: $(HANDOFF)/manifest.txt
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	@status=0; LEF=$(TRIAL_LEF) LIBERTY=$(TRIAL_LIBERTY) OUT=$(TRIAL) $(TIME) -o $(TRIAL)/trial.time \
		$(OPENROAD) -no_init -exit tests/trial_top/trial_top.tcl > $(TRIAL)/trial.log 2>&1 || status=$$?; \
	grep -E "^(trial|MISS|FAIL|PASS|ERROR)" $(TRIAL)/trial.log; cat $(TRIAL)/trial.time; exit $$status

# the trial's count on its routed database with one wire removed
test-trial-top:
	tests/cases/trial_top_open.sh $(TRIAL)/trial_top.odb

# The committed views are refreshed only from a build that passes the views check.
handoff-commit: check-views
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/

# the pin table among the documents
pin-table: $(HANDOFF)/$(DESIGN)_pins.rst
	@mkdir -p doc/generated
	cp $< doc/generated/pins.rst
