# Functional ECO on the base layout, in build/kolwezi_dpd/patch
#
# Included by the Makefile after flow/backend.mk and flow/eco_vt.mk, whose
# stages build the base (release 1.1 from the RTL in base/rtl), and before
# flow/handoff.mk, which collects this stage's outputs. The RTL in rtl/ is
# synthesized by the base's own script, the cones of the registers that it
# changes are copied into the base's final database, and the final outputs,
# the views and the scan record are written here.

PATCH := $(BUILD)/patch

.PHONY: patch patch-synth patch-cones patch-views

patch-synth: $(PATCH)/1_synth.v
patch-cones: $(PATCH)/patch.done
patch: $(PATCH)/patch_hold.done
patch-views: $(PATCH)/views.done

# stage inputs
PATCH_SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/platform.tcl flow/reset_enable_map.v
PATCH_CONES_INPUTS := $(BUILD)/1_synth.v $(PATCH)/1_synth.v flow/patch_json.tcl flow/patch_cones.py \
	flow/patch_registers.txt flow/platform.tcl
PATCH_INPUTS := $(BUILD)/eco_vt.stamp $(PATCH)/patch_edits.tcl flow/patch.tcl flow/patch_route.tcl flow/names.tcl \
	flow/final.tcl $(BACKEND_COMMON)
PATCH_HOLD_INPUTS := $(PATCH)/patch.stamp flow/patch_hold.tcl flow/patch_route.tcl flow/names.tcl flow/final.tcl \
	$(BACKEND_COMMON)
PATCH_VIEWS_INPUTS := $(PATCH)/patch_hold.stamp flow/views.tcl flow/platform.tcl flow/settings.tcl constraints/func.sdc

$(PATCH)/synth.stamp: $(PATCH_SYNTH_INPUTS) FORCE
	$(call stamp,$(PATCH_SYNTH_INPUTS),$(YOSYS) -V; echo YOSYS_MAX_THREADS=$(YOSYS_THREADS))

$(PATCH)/cones.stamp: $(PATCH_CONES_INPUTS) FORCE
	$(call stamp,$(PATCH_CONES_INPUTS),$(YOSYS) -V; python3 --version)

$(PATCH)/patch.stamp: $(PATCH_INPUTS) FORCE
	$(call stamp,$(PATCH_INPUTS),$(OPENROAD) -version; klayout -v)

$(PATCH)/patch_hold.stamp: $(PATCH_HOLD_INPUTS) FORCE
	$(call stamp,$(PATCH_HOLD_INPUTS),$(OPENROAD) -version; klayout -v)

$(PATCH)/views.stamp: $(PATCH_VIEWS_INPUTS) FORCE
	$(call stamp,$(PATCH_VIEWS_INPUTS),$(OPENROAD) -version)

# stages
$(PATCH)/1_synth.v: $(PATCH)/synth.stamp
	@mkdir -p $(PATCH)/logs
	BUILD_DIR=$(PATCH) RTL_FILES="$(RTL)" YOSYS_MAX_THREADS=$(YOSYS_THREADS) $(TIME) -o $(PATCH)/logs/1_synth.time \
		$(YOSYS) -c flow/synth.tcl > $(PATCH)/logs/1_synth.log 2>&1 || { tail -20 $(PATCH)/logs/1_synth.log; exit 1; }
	@cat $(PATCH)/reports/synth_vt.txt

$(PATCH)/1_synth_ports.v: $(PATCH)/1_synth.v
	@test -f $@

$(PATCH)/patch_edits.tcl: $(PATCH)/cones.stamp
	NETLIST=$(BUILD)/1_synth.v OUTPUT=$(PATCH)/base.json $(YOSYS) -q -c flow/patch_json.tcl \
		> $(PATCH)/logs/patch_json_base.log 2>&1 || { tail -20 $(PATCH)/logs/patch_json_base.log; exit 1; }
	NETLIST=$(PATCH)/1_synth.v OUTPUT=$(PATCH)/new.json $(YOSYS) -q -c flow/patch_json.tcl \
		> $(PATCH)/logs/patch_json_new.log 2>&1 || { tail -20 $(PATCH)/logs/patch_json_new.log; exit 1; }
	python3 flow/patch_cones.py $(PATCH)/base.json $(PATCH)/new.json flow/patch_registers.txt $@.new
	mv $@.new $@

# The patch starts from the base's final database and writes 6_patched.odb;
# the final stage then writes the outputs from it here, as it does for the
# base, and they are kept as 6_cones.* for the hold stage.
$(PATCH)/patch.done: $(PATCH)/patch.stamp $(BUILD)/eco_vt.done
	@mkdir -p $(PATCH)/logs
	BASE_DIR=$(BUILD) BUILD_DIR=$(PATCH) $(TIME) -o $(PATCH)/logs/patch.time \
		$(OPENROAD) -no_init -exit flow/patch.tcl > $(PATCH)/logs/patch.log 2>&1 || { tail -20 $(PATCH)/logs/patch.log; exit 1; }
	BUILD_DIR=$(PATCH) NAMES_INPUT=6_patched.odb NAMES_OUTPUT=6_named.odb \
		$(OPENROAD) -no_init -exit flow/names.tcl > $(PATCH)/logs/6_names.log 2>&1 || { tail -20 $(PATCH)/logs/6_names.log; exit 1; }
	BUILD_DIR=$(PATCH) $(TIME) -o $(PATCH)/logs/6_final.time \
		$(OPENROAD) -no_init -exit flow/final.tcl > $(PATCH)/logs/6_final.log 2>&1 || { tail -20 $(PATCH)/logs/6_final.log; exit 1; }
	cp $(PATCH)/6_final.odb $(PATCH)/6_cones.odb
	cp $(PATCH)/6_final.spef $(PATCH)/6_cones.spef
	@cat $(PATCH)/reports/patch.txt $(PATCH)/reports/6_final.txt
	@touch $@

# Hold on the extracted patch, then the final outputs again.
$(PATCH)/patch_hold.done: $(PATCH)/patch_hold.stamp $(PATCH)/patch.done
	BUILD_DIR=$(PATCH) $(TIME) -o $(PATCH)/logs/patch_hold.time \
		$(OPENROAD) -no_init -exit flow/patch_hold.tcl > $(PATCH)/logs/patch_hold.log 2>&1 \
		|| { tail -20 $(PATCH)/logs/patch_hold.log; exit 1; }
	BUILD_DIR=$(PATCH) NAMES_INPUT=6_hold.odb NAMES_OUTPUT=6_named.odb \
		$(OPENROAD) -no_init -exit flow/names.tcl > $(PATCH)/logs/6_names_hold.log 2>&1 \
		|| { tail -20 $(PATCH)/logs/6_names_hold.log; exit 1; }
	BUILD_DIR=$(PATCH) $(TIME) -o $(PATCH)/logs/6_final_hold.time \
		$(OPENROAD) -no_init -exit flow/final.tcl > $(PATCH)/logs/6_final_hold.log 2>&1 \
		|| { tail -20 $(PATCH)/logs/6_final_hold.log; exit 1; }
	@cat $(PATCH)/reports/patch_hold_summary.txt $(PATCH)/reports/6_final.txt
	@touch $@

# One session for each corner, as for the base.
$(PATCH)/views.done: $(PATCH)/views.stamp $(PATCH)/patch_hold.done
	for corner in slow typical fast; do \
		BUILD_DIR=$(PATCH) CORNER=$$corner $(TIME) -o $(PATCH)/logs/views_$$corner.time \
			$(OPENROAD) -no_init -exit flow/views.tcl > $(PATCH)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(PATCH)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@
