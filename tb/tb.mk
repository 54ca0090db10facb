SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 1.1199
SIM_RUNS ?= workload idle one_port core_reset axi_reset port_enable ecc rank_wrap queue_full axi_weight small_packets registers sweep_refresh ecc_shared axi_ready_after_write

SIM_PACKAGES := rtl/pifo_pkg.sv $(wildcard rtl/*_pkg.sv)
SIM_RTL := $(sort $(SIM_PACKAGES)) $(filter-out $(SIM_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_64x256.sv tb/pifo_model.sv tb/pifo_tb.sv

# the kit clock gate comes from the sign-off tool there, from this model here
SIM_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv

SIM_BIN := $(SIM_DIR)/obj/pifo_tb

.PHONY: sim sim-one sim-build

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module pifo_tb -o pifo_tb \
		--Mdir $(SIM_DIR)/obj -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--x-initial unique --x-assign unique -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_BIN)
	@status=0; \
	for run in $(SIM_RUNS); do \
		start=$$(date +%s.%N); \
		$(SIM_BIN) +verilator+seed+1 +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
		printf '%-22s %-40s %6.1f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

sim-one: $(SIM_BIN)
	$(SIM_BIN) +verilator+seed+1 +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_DIR)/$(TEST).log
