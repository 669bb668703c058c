# Hold ECO by threshold flavour, between the ECO and the hand-off views
#
# Included by the Makefile after flow/backend.mk and before flow/handoff.mk.
# It is kept out of flow/backend.mk, which is an input of the final stage:
# a change there would build the final stage and the ECO again.

.PHONY: eco-vt

eco-vt: $(BUILD)/eco_vt.done

ECO_VT_INPUTS := $(BUILD)/eco.stamp flow/eco_vt.tcl flow/eco_vt.mk flow/final.tcl $(BACKEND_COMMON)

$(BUILD)/eco_vt.stamp: $(ECO_VT_INPUTS) FORCE
	$(call stamp,$(ECO_VT_INPUTS),$(OPENROAD) -version; klayout -v)

# The ECO's routed database and parasitics, kept so that this stage can run
# again without the ECO.
$(BUILD)/6_eco.odb: $(BUILD)/eco.done
	cp $(BUILD)/6_final.odb $(BUILD)/6_eco.odb
	cp $(BUILD)/6_final.spef $(BUILD)/6_eco.spef

# The swaps change no name, so the final stage reads the result as its named
# database and writes the final outputs again.
$(BUILD)/eco_vt.done: $(BUILD)/eco_vt.stamp $(BUILD)/6_eco.odb
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/6_eco_vt.time \
		$(OPENROAD) -no_init -exit flow/eco_vt.tcl > $(LOGS)/6_eco_vt.log 2>&1 || { tail -20 $(LOGS)/6_eco_vt.log; exit 1; }
	BUILD_DIR=$(BUILD) $(TIME) -o $(LOGS)/6_final_eco_vt.time \
		$(OPENROAD) -no_init -exit flow/final.tcl > $(LOGS)/6_final_eco_vt.log 2>&1 || { tail -20 $(LOGS)/6_final_eco_vt.log; exit 1; }
	@# The ECO's rule depends on 6_final.gds, which the final stage has just
	@# written again: its time is set back to the ECO's, so that make does not
	@# take the ECO for stale and run it again.
	touch -r $(BUILD)/eco.done $(BUILD)/6_final.gds
	@head -1 $(BUILD)/reports/6_eco_vt.txt
	@cat $(BUILD)/reports/6_final.txt
	@touch $@

# The views, and everything that reads them, take this stage's database.
VIEWS_INPUTS += $(BUILD)/eco_vt.stamp
$(BUILD)/views.stamp: $(BUILD)/eco_vt.stamp
$(BUILD)/views.done: $(BUILD)/eco_vt.done
