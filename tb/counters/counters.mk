COUNTERS_DIR ?= build/counters
COUNTERS_BUILD_JOBS ?= 4
COUNTERS_TRANSFERS ?= 16781312

COUNTERS_BENCH := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_64x256.sv tb/counters/counters_tb.sv
COUNTERS_BIN := $(COUNTERS_DIR)/obj/counters_tb

.PHONY: counters counters-build

counters-build: $(COUNTERS_BIN)

# one simulation thread: the top runs no faster on more
$(COUNTERS_BIN): $(SIM_RTL) $(SIM_CELLS) $(COUNTERS_BENCH) tb/counters/counters.mk
	mkdir -p $(COUNTERS_DIR)
	verilator --binary --timing -j $(COUNTERS_BUILD_JOBS) --top-module counters_tb -o counters_tb \
		--Mdir $(COUNTERS_DIR)/obj -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-O3 --x-assign fast --x-initial fast -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
		$(SIM_CELLS) $(SIM_RTL) $(COUNTERS_BENCH) > $(COUNTERS_DIR)/build.log 2>&1 || (tail -40 $(COUNTERS_DIR)/build.log; exit 1)

# 2^24 + 4096 descriptors and dequeue requests at every port: about 50 million
# core_clk cycles, about 25 minutes on one core
counters: $(COUNTERS_BIN)
	@$(COUNTERS_BIN) +transfers=$(COUNTERS_TRANSFERS) +period_ns=$(SIM_PERIOD_NS) > $(COUNTERS_DIR)/counters.log 2>&1; \
	status=$$?; tail -32 $(COUNTERS_DIR)/counters.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(COUNTERS_DIR)/counters.log)" != "" ] && \
	grep -qx 'BENCH PASS' $(COUNTERS_DIR)/counters.log && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $(COUNTERS_DIR)/counters.log
