# Where the power goes: per-unit power, clock gating and holding registers of a sign-off folder
#
# Included by the Makefile. The tables come from the sign-off folder's own
# layout, TT parasitics and workload activity, and must add up to its power
# figure.

.PHONY: power-table test-power-table

SIGNOFF_DIR ?= build/signoff/$(DESIGN)
POWER_TABLE := $(BUILD)/power_table

power-table:
	@mkdir -p $(POWER_TABLE)
	DATABASE=$(SIGNOFF_DIR)/layout/final.odb MACRO_LIBERTY="$(wildcard $(SIGNOFF_DIR)/power/macro*.lib)" SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef \
		ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl PORTS_SDC=$(SIGNOFF_DIR)/power/ports.sdc \
		OUTPUT=$(POWER_TABLE) $(TIME) -o $(POWER_TABLE)/power_table.time \
		$(OPENROAD) -no_splash -exit scripts/power_table.tcl \
		> $(POWER_TABLE)/power_table.log 2>&1 || { tail -20 $(POWER_TABLE)/power_table.log; exit 1; }
	@cat $(POWER_TABLE)/power_table.time
	python3 scripts/power_table.py $(POWER_TABLE) $(SIGNOFF_DIR) signoff/$(DESIGN).limits.toml \
		$(POWER_TABLE)/power_table.rst $(POWER_TABLE)/power_table.csv

# the reconciliation on a truncated instance table, and the script on a missing database
test-power-table:
	tests/cases/power_table_truncated.sh $(POWER_TABLE) $(SIGNOFF_DIR)

# the stage power sum on bad tables
.PHONY: test-stage-power
test-stage-power:
	tests/cases/stage_power_bad.sh
