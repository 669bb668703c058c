# CFR stage unit test on the model's cases (SIM=verilator or icarus)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
SIM ?= verilator
UNIT_JOBS ?= 4
BUILD := $(ROOT)/build/cfr/unit/$(SIM)
CASES := flat_top close_peaks lone_peak bypass traffic relock close_cuts extremes
RTL := $(addprefix $(ROOT)/rtl/,cfr_stage.sv cfr_registers.sv cfr_peak_detector.sv cfr_peak_scaler.sv \
	cfr_rsqrt_table.sv cfr_multiplier.sv cfr_allocator.sv cfr_pulse_generator.sv cfr_delay_line.sv \
	cfr_subtractor.sv)
TB := $(ROOT)/tests/unit/cfr/cfr_stage_tb.sv

ifeq ($(SIM),verilator)
SIMULATOR := $(BUILD)/obj/Vcfr_stage_tb
RUN := $(SIMULATOR)
else ifeq ($(SIM),icarus)
SIMULATOR := $(BUILD)/cfr_stage_tb.vvp
RUN := vvp -n $(SIMULATOR)
else
$(error SIM must be verilator or icarus)
endif

.PHONY: test vectors clean

test: $(SIMULATOR)
	@status=0; \
	for name in $(CASES); do \
		$(RUN) +case=$(ROOT)/tests/cases/cfr/$$name > $(BUILD)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(BUILD)/$$name.log; then \
			grep "^case" $(BUILD)/$$name.log; \
		else \
			echo "$$name: FAIL"; tail -25 $(BUILD)/$$name.log; status=1; \
		fi; \
	done; \
	exit $$status

$(BUILD)/obj/Vcfr_stage_tb: $(TB) $(RTL)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
		--top-module cfr_stage_tb -Mdir $(BUILD)/obj $(TB) $(RTL) > $(BUILD)/build.log 2>&1 \
		|| { tail -30 $(BUILD)/build.log; exit 1; }

$(BUILD)/cfr_stage_tb.vvp: $(TB) $(RTL)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s cfr_stage_tb -o $@ $(TB) $(RTL) > $(BUILD)/build.log 2>&1 \
		|| { tail -30 $(BUILD)/build.log; exit 1; }

vectors:
	python3 $(ROOT)/model/gen_rsqrt.py
	python3 $(ROOT)/model/gen_cfr_vectors.py

clean:
	rm -rf $(ROOT)/build/cfr/unit
