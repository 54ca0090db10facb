IR_MAP_OUT := $(POWER_OUT)/maps
IR_MAP_WORKLOAD := workload
IR_MAP_NETS := VDD VSS
IR_MAP_DEF_pifo_top ?= build/flow/pifo_top/final.def
IR_MAP_DEF_pifo_partition ?= build/flow/pifo_partition/final.def
IR_MAP_LIMIT_pifo_top := $(IR_TOP_LIMIT_PCT)
IR_MAP_LIMIT_pifo_partition := $(IR_PARTITION_LIMIT_PCT)
IR_MAP_BUMPS := pifo_top
IR_MAPS := $(foreach level,$(IR_LEVELS),$(foreach net,$(IR_MAP_NETS),$(IR_MAP_OUT)/$(level)_$(net).png))

# bins of half a micron, four pixels to a bin in the partition
IR_MAP_ZOOM_pifo_top := 1
IR_MAP_ZOOM_pifo_partition := 4

POWER_RECORD := $(POWER_OUT)/record.rst

.PHONY: ir-maps power-record

# the drop run leaves these beside its log and nothing here remakes them, so
# the maps never start make ir and its simulations
$(POWER_OUT)/ir/%.voltage.csv:
	@echo "no $@: make ir writes it"
	@exit 1

# numpy held to one thread beside the other runs
define ir_map_rule
$(IR_MAP_OUT)/$(1)_$(2).png: $(POWER_OUT)/ir/$(1)/$(IR_MAP_WORKLOAD)/$(2).voltage.csv checks/ir_map.py
	@rm -f $$@ $$(basename $$@).txt
	OPENBLAS_NUM_THREADS=1 python3 checks/ir_map.py --level $(1) --net $(2) --voltages $$< \
	  --log $(POWER_OUT)/ir/$(1)/$(IR_MAP_WORKLOAD)/ir.log --def $(IR_MAP_DEF_$(1)) \
	  $(if $(filter $(1),$(IR_MAP_BUMPS)),--sources $(POWER_OUT)/ir/$(1)/$(IR_MAP_WORKLOAD)/$(2).vsrc) \
	  --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) --limit $(IR_MAP_LIMIT_$(1)) --zoom $(IR_MAP_ZOOM_$(1)) --out $$@
endef
$(foreach level,$(IR_LEVELS),$(foreach net,$(IR_MAP_NETS),$(eval $(call ir_map_rule,$(level),$(net)))))

ir-maps: $(IR_MAPS)

# the record names its build only as RUN gives it, to be pasted into a run record
power-record: $(IR_MAPS)
	@test -n "$(RUN)" || { echo "power-record: RUN must name the build (make power-record RUN=...)"; exit 1; }
	@rm -f $(POWER_RECORD)
	python3 checks/power_record.py --run "$(RUN)" --out $(POWER_OUT) --workloads $(POWER_WORKLOADS) \
	  --full-load workload --macro-mw $(POWER_MACRO_MW) --levels $(IR_LEVELS) --maps $(IR_MAP_OUT) --record $(POWER_RECORD)
