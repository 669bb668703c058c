# Hand-off of the hard macro to the chip's top level, in build/handoff
#
# Included by the Makefile after flow/patch.mk, whose final database and views
# it collects. The LEF and the SS and FF Liberty are also
# committed under handoff/, where sign-off compares them with the build.

HANDOFF := build/handoff

.PHONY: handoff handoff-commit check-views test-check-views pin-table

handoff: $(HANDOFF)/manifest.txt

# built file and its name in the hand-off
HANDOFF_COPIES := \
	$(PATCH)/6_final.gds=$(DESIGN).gds \
	$(PATCH)/$(DESIGN).lef=$(DESIGN).lef \
	$(PATCH)/$(DESIGN)_slow.lib=$(DESIGN)_ss.lib \
	$(PATCH)/$(DESIGN)_typical.lib=$(DESIGN)_tt.lib \
	$(PATCH)/$(DESIGN)_fast.lib=$(DESIGN)_ff.lib \
	$(PATCH)/6_final.v=$(DESIGN).v \
	$(PATCH)/6_final.spef=$(DESIGN).spef \
	constraints/func.sdc=$(DESIGN)_func.sdc \
	constraints/shift.sdc=$(DESIGN)_shift.sdc
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(copy)))) $(DESIGN)_pins.rst
HANDOFF_COMMITTED := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib

# Names the run in the pin table's text, as in make pin-table RUN_NAME="run 12".
RUN_NAME ?=

# stage inputs
PIN_TABLE_INPUTS := $(PATCH)/patch_hold.stamp scripts/pin_table.tcl flow/settings.tcl
HANDOFF_INPUTS := $(PATCH)/views.stamp constraints/func.sdc constraints/shift.sdc flow/handoff.mk

$(BUILD)/pin_table.stamp: $(PIN_TABLE_INPUTS) FORCE
	$(call stamp,$(PIN_TABLE_INPUTS),$(OPENROAD) -version; echo "RUN_NAME $(RUN_NAME)")

# The manifest gives the commit and the state of the work tree, so a new
# commit or an edit in the checkout collects the hand-off again.
$(BUILD)/handoff.stamp: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS),git rev-parse HEAD; git status --porcelain)

# stages
$(HANDOFF)/$(DESIGN)_pins.rst: $(BUILD)/pin_table.stamp $(PATCH)/patch_hold.done
	@mkdir -p $(LOGS) $(HANDOFF)
	DATABASE=$(PATCH)/6_final.odb OUTPUT=$@ RUN_NAME="$(RUN_NAME)" \
		$(OPENROAD) -no_init -exit scripts/pin_table.tcl > $(LOGS)/handoff_pins.log 2>&1 || { tail -20 $(LOGS)/handoff_pins.log; exit 1; }

$(HANDOFF)/manifest.txt: $(BUILD)/handoff.stamp $(PATCH)/views.done $(HANDOFF)/$(DESIGN)_pins.rst
	@mkdir -p $(HANDOFF)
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

# The committed views are refreshed only from a build that passes the views check.
handoff-commit: check-views
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/

# the pin table among the documents
pin-table: $(HANDOFF)/$(DESIGN)_pins.rst
	@mkdir -p doc/generated
	cp $< doc/generated/pins.rst
