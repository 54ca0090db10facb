PROOF_DIR ?= build/proof

.PHONY: increment-proof

# wide_increment at its default width of 32, the only width the RTL instantiates,
# equals value + 1 for every value; an undriven output bit is a free variable to the
# solver, so it fails the proof
increment-proof:
	mkdir -p $(PROOF_DIR)
	yosys -p "read_slang rtl/wide_increment.sv checks/wide_increment_reference.sv --top wide_increment --top wide_increment_reference; \
		proc; opt_clean; miter -equiv -flatten -make_assert wide_increment_reference wide_increment miter; \
		hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > $(PROOF_DIR)/increment.log 2>&1 \
		|| (grep -E 'ERROR|FAIL|in_value' $(PROOF_DIR)/increment.log; exit 1)
	grep -x 'SAT proof finished - no model found: SUCCESS!' $(PROOF_DIR)/increment.log
