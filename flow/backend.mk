# Back-end stages: clock tree, routing, final database and GDS, ECO, hand-off views
#
# Included by the Makefile after its own stages, whose variables and stamp
# macro it uses. OpenROAD runs on the 8 threads that flow/settings.tcl sets.

.PHONY: cts route final eco views

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds
eco: $(BUILD)/eco.done
views: $(BUILD)/views.done

# stage inputs
BACKEND_COMMON := flow/backend_timing.tcl flow/platform.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
CTS_INPUTS := $(BUILD)/3_place.odb flow/cts.tcl flow/duplicate.tcl $(BACKEND_COMMON)
ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/route.tcl $(BACKEND_COMMON)
FILL_INPUTS := $(BUILD)/5_2_detail_route.odb flow/fill.tcl flow/platform.tcl flow/settings.tcl
FINAL_INPUTS := $(BUILD)/5_route.odb flow/names.tcl flow/final.tcl flow/backend.mk $(BACKEND_COMMON)
ECO_INPUTS := $(BUILD)/final.stamp flow/eco.tcl flow/names.tcl flow/final.tcl $(BACKEND_COMMON)
VIEWS_INPUTS := $(BUILD)/eco.stamp flow/views.tcl flow/platform.tcl flow/settings.tcl constraints/func.sdc

$(BUILD)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(OPENROAD) -version)

$(BUILD)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(OPENROAD) -version)

$(BUILD)/fill.stamp: $(FILL_INPUTS) FORCE
	$(call stamp,$(FILL_INPUTS),$(OPENROAD) -version)

$(BUILD)/final.stamp: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(OPENROAD) -version; klayout -v)

$(BUILD)/eco.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(OPENROAD) -version; klayout -v)

$(BUILD)/views.stamp: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS),$(OPENROAD) -version)

# stages
$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/4_cts.time \
		$(OPENROAD) -no_init -exit flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@cat $(BUILD)/reports/4_cts.txt $(BUILD)/reports/4_cts_clocks.txt

# Detailed routing starts only when global routing left no overflow and
# timing is nearly met; otherwise the stage stops with 5_1_global_route.odb.
$(BUILD)/5_2_detail_route.odb: $(BUILD)/route.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/5_route.time \
		$(OPENROAD) -no_init -exit flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }
	@cat $(BUILD)/reports/5_global_route.txt

$(BUILD)/5_route.odb: $(BUILD)/fill.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/5_fill.time \
		$(OPENROAD) -no_init -exit flow/fill.tcl > $(LOGS)/5_fill.log 2>&1 || { tail -20 $(LOGS)/5_fill.log; exit 1; }
	@cat $(BUILD)/reports/5_route.txt

$(BUILD)/6_final.gds: $(BUILD)/final.stamp
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) NAMES_INPUT=5_route.odb NAMES_OUTPUT=6_named.odb \
		$(OPENROAD) -no_init -exit flow/names.tcl > $(LOGS)/6_names.log 2>&1 || { tail -20 $(LOGS)/6_names.log; exit 1; }
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/6_final.time \
		$(OPENROAD) -no_init -exit flow/final.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }
	cp $(BUILD)/6_final.odb $(BUILD)/6_pre_eco.odb
	cp $(BUILD)/6_final.spef $(BUILD)/6_pre_eco.spef
	@cat $(BUILD)/reports/6_final.txt

# The ECO starts from the copies that the final stage keeps (6_pre_eco.odb and
# its SPEF), so that a changed ECO runs on the routed database and not on its
# own earlier output. It writes 6_final.odb, and the final outputs are then
# written again from it.
$(BUILD)/eco.done: $(BUILD)/eco.stamp $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/6_eco.time \
		$(OPENROAD) -no_init -exit flow/eco.tcl > $(LOGS)/6_eco.log 2>&1 || { tail -20 $(LOGS)/6_eco.log; exit 1; }
	BUILD_DIR=$(BUILD) NAMES_INPUT=6_final.odb NAMES_OUTPUT=6_named.odb \
		$(OPENROAD) -no_init -exit flow/names.tcl > $(LOGS)/6_names_eco.log 2>&1 || { tail -20 $(LOGS)/6_names_eco.log; exit 1; }
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/6_final_eco.time \
		$(OPENROAD) -no_init -exit flow/final.tcl > $(LOGS)/6_final_eco.log 2>&1 || { tail -20 $(LOGS)/6_final_eco.log; exit 1; }
	@cat $(BUILD)/reports/6_eco.txt $(BUILD)/reports/6_final.txt
	@touch $@

# One session for each corner, so no view takes another corner's delays.
$(BUILD)/views.done: $(BUILD)/views.stamp $(BUILD)/eco.done
	@mkdir -p $(LOGS)
	for corner in slow typical fast; do \
		BUILD_DIR=$(BUILD) CORNER=$$corner $(TIME) -o $(LOGS)/views_$$corner.time \
			$(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@touch $@
