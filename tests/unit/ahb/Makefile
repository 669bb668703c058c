# Register access path unit test: make [SEEDS="1 2 3"]
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/ahb
SEEDS   ?= 1 2 3 4
UNIT_JOBS ?= 4

RTL     := $(addprefix $(ROOT)/rtl/,sync_bit.sv reset_sync.sv ahb_slave.sv ahb_bridge_core.sv register_bus.sv control_regs.sv)
BENCH   := unit_stub.sv ahb_tb.sv

.PHONY: run lint clean

run: $(BUILD)/Vahb_tb
	@set -e; for seed in $(SEEDS); do \
	    echo "seed $$seed"; \
	    $(BUILD)/Vahb_tb +verilator+rand+reset+2 +verilator+seed+$$seed | tee $(BUILD)/seed$$seed.log; \
	    grep -q '^PASS' $(BUILD)/seed$$seed.log; \
	done

$(BUILD)/Vahb_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal --x-assign unique --x-initial unique \
	    --top-module ahb_tb --Mdir $(BUILD) -o Vahb_tb $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --top-module ahb_tb $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
