TIMING_OUT := build/checks/timing
TIMING_THREADS := 2
TIMING_TIMEOUT := 3600
TIMING_MODES := func shift capture
TIMING_CORNERS := ss ff

# inputs, by default the finished layouts of both levels
TIMING_FLOW ?= $(or $(FLOW_OUT),build/flow)
TIMING_TOP_NETLIST ?= $(TIMING_FLOW)/pifo_top/final.v
TIMING_TOP_SPEF ?= $(TIMING_FLOW)/pifo_top/final.spef
TIMING_TOP_ODB ?= $(TIMING_FLOW)/pifo_top/final.odb
TIMING_PARTITION_NETLIST ?= $(TIMING_FLOW)/pifo_partition/final.v
TIMING_PARTITION_SPEF ?= $(TIMING_FLOW)/pifo_partition/final.spef
TIMING_PARTITION_ODB ?= $(TIMING_FLOW)/pifo_partition/final.odb
TIMING_SDC_DIR ?= flow/constraints
TIMING_LIB_DIR ?= $(TIMING_FLOW)/lib
TIMING_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TIMING_PARTITION_COPIES := 4
TIMING_SLVT_LIMIT_PCT := 28

# one session per mode and corner, because OpenSTA mixes the clock latencies
# of corners loaded together. The macros' typical view serves both corners.
TIMING_MACROS := fakeram7_2048x39 fakeram7_64x256
timing_corner_tag_ss := SS
timing_corner_tag_ff := FF
timing_liberty = $(foreach vt,LVT RVT SLVT,\
  $(TIMING_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(TIMING_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(TIMING_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(TIMING_MACROS),$(TIMING_KIT)/lib/NLDM/$(macro).lib)

timing_sessions = $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(TIMING_OUT)/sessions/$(1)_$(mode)_$(corner).log))
timing_session_mode = $(word 1,$(subst _, ,$(1)))
timing_session_corner = $(word 2,$(subst _, ,$(1)))

# standalone OpenSTA, because its hierarchical link keeps each partition's
# port nets whole when the partition parasitics are read into the copies
TIMING_STA = timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -exit -threads $(TIMING_THREADS)

.PHONY: flat-timing clock-metrics design-metrics TIMING_FORCE
TIMING_FORCE:

$(TIMING_OUT)/sessions/top_%.log: TIMING_FORCE
	@mkdir -p $(@D)
	@echo "pifo_top flat: $(call timing_session_mode,$*) $(call timing_session_corner,$*)"
	@LEVEL="pifo_top flat" MODE=$(call timing_session_mode,$*) CORNER=$(call timing_session_corner,$*) \
	  LIBERTY="$(strip $(call timing_liberty,$(timing_corner_tag_$(call timing_session_corner,$*))))" \
	  NETLISTS="$(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST)" DESIGN=pifo_top \
	  BLOCK=pifo_partition BLOCK_COUNT=$(TIMING_PARTITION_COPIES) SPEF=$(TIMING_TOP_SPEF) BLOCK_SPEF=$(TIMING_PARTITION_SPEF) \
	  SDC=$(TIMING_SDC_DIR)/pifo_top_$(call timing_session_mode,$*).sdc MACROS="$(TIMING_MACROS)" \
	  $(TIMING_STA) checks/flat_timing.tcl > $@ 2>&1; echo "status $$?" >> $@

$(TIMING_OUT)/sessions/partition_%.log: TIMING_FORCE
	@mkdir -p $(@D)
	@echo "pifo_partition: $(call timing_session_mode,$*) $(call timing_session_corner,$*)"
	@LEVEL=pifo_partition MODE=$(call timing_session_mode,$*) CORNER=$(call timing_session_corner,$*) \
	  LIBERTY="$(strip $(call timing_liberty,$(timing_corner_tag_$(call timing_session_corner,$*))))" \
	  NETLISTS="$(TIMING_PARTITION_NETLIST)" DESIGN=pifo_partition \
	  BLOCK= BLOCK_COUNT=0 SPEF=$(TIMING_PARTITION_SPEF) BLOCK_SPEF= \
	  SDC=$(TIMING_SDC_DIR)/pifo_partition_$(call timing_session_mode,$*).sdc MACROS="$(TIMING_MACROS)" \
	  $(TIMING_STA) checks/flat_timing.tcl > $@ 2>&1; echo "status $$?" >> $@

flat-timing: $(call timing_sessions,top)
	@python3 checks/timing_report.py flat-timing $(TIMING_OUT)/flat_timing.rpt $^

clock-metrics: $(call timing_sessions,partition) $(call timing_sessions,top)
	@python3 checks/timing_report.py clock-metrics $(TIMING_OUT)/clock_metrics.rpt $^

design-metrics:
	@mkdir -p $(TIMING_OUT)
	@timeout $(TIMING_TIMEOUT) openroad -python -no_splash -exit -threads 1 checks/design_metrics.py \
	  --top $(TIMING_TOP_ODB) --partition $(TIMING_PARTITION_ODB) --slvt-limit-pct $(TIMING_SLVT_LIMIT_PCT) \
	  > $(TIMING_OUT)/design_metrics.log 2>&1; status=$$?; \
	  grep -v '^\[\|^swig/python' $(TIMING_OUT)/design_metrics.log > $(TIMING_OUT)/design_metrics.rpt; \
	  if [ $$status -eq 0 ] && tail -1 $(TIMING_OUT)/design_metrics.rpt | grep -qx 'CHECK design-metrics PASS'; then \
	    cat $(TIMING_OUT)/design_metrics.rpt; exit 0; \
	  fi; \
	  tail -1 $(TIMING_OUT)/design_metrics.rpt | grep -q '^CHECK design-metrics FAIL' \
	    || echo "CHECK design-metrics FAIL ended with status $$status, see $(TIMING_OUT)/design_metrics.log" >> $(TIMING_OUT)/design_metrics.rpt; \
	  cat $(TIMING_OUT)/design_metrics.rpt; exit 1
