# Targets outside the sign-off

TARGETS_DIR := $(BUILD)/targets
TARGETS_CORNERS := slow fast
TARGETS_LEVELS := pur_group pur_top
# Stage and extraction of each level that the check reads
pur_group_TARGETS_STAGE ?= final
pur_group_TARGETS_SPEF ?= final
pur_top_TARGETS_STAGE ?= final
pur_top_TARGETS_SPEF ?= final
TARGETS_TOP_DEF := $(BUILD)/pur_top/$(pur_top_TARGETS_STAGE).def

.PHONY: targets test-targets

# Write the partition's floorplan as DEF
$(TARGETS_DIR)/pur_group_floorplan.def: $(BUILD)/pur_group/2_floorplan.odb scripts/floorplan_def.tcl
	mkdir -p $(@D)
	DEF_DB=$< DEF_OUT=$@ $(PNR_RUN) scripts/floorplan_def.tcl > $(TARGETS_DIR)/pur_group_floorplan.log 2>&1

# $(call target_arrivals,LEVEL,CORNER): clock arrivals at one corner, in a session of its own
define target_arrivals
$(BUILD)/$(1)/parasitics/$($(1)_TARGETS_SPEF)_$(2).spef: $(BUILD)/$(1)/$($(1)_TARGETS_STAGE).odb
$(TARGETS_DIR)/arrivals_$(1)_$(2).txt: $(BUILD)/$(1)/$($(1)_TARGETS_STAGE).odb $(BUILD)/$(1)/parasitics/$($(1)_TARGETS_SPEF)_$(2).spef \
		scripts/clock_arrivals.tcl flow/common/init.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ARRIVAL_STAGE=$($(1)_TARGETS_STAGE) ARRIVAL_CORNER=$(2) \
	ARRIVAL_SPEF=$(BUILD)/$(1)/parasitics/$($(1)_TARGETS_SPEF)_$(2).spef ARRIVAL_OUT=$$@ \
	$(PNR_RUN) scripts/clock_arrivals.tcl > $(TARGETS_DIR)/arrivals_$(1)_$(2).log 2>&1
endef
$(foreach level,$(TARGETS_LEVELS),$(foreach corner,$(TARGETS_CORNERS),$(eval $(call target_arrivals,$(level),$(corner)))))
TARGETS_ARRIVALS := $(foreach level,$(TARGETS_LEVELS),$(foreach corner,$(TARGETS_CORNERS),$(TARGETS_DIR)/arrivals_$(level)_$(corner).txt))

# Simulate the latency testbench on the RTL. The log keeps the exit status,
# which the check reads, so that a failed run stays on record.
TARGETS_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pur_top.json'))['files']))")
TARGETS_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach model,2P_256x32_c2_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_256x64_c2_bm_bist 1P_core_behavioral_bm_bist,\
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_$(model).v)
TARGETS_BENCH := tb/pur_model.sv tb/pur_tb_pkg.sv tb/pur_latency_tb.sv
$(TARGETS_DIR)/latency.log: $(TARGETS_RTL) $(TARGETS_BENCH) tools/targets.mk
	mkdir -p $(@D)
	printf '%s\n' $(TARGETS_RTL) $(TARGETS_MODELS) $(TARGETS_BENCH) > $(TARGETS_DIR)/latency.f
	start=$$(date +%s); status=0; \
	$(call latency_simulation,$(TARGETS_DIR)/latency.f) > $@.run 2>&1 || status=$$?; \
	echo "LATENCY exit $$status, $$(( $$(date +%s) - start )) s" >> $@.run; mv $@.run $@

TARGETS_INPUTS := $(BUILD)/pur_group/1_synth.summary $(TARGETS_DIR)/pur_group_floorplan.def $(BUILD)/pur_group/pur_group.lef \
	$(TARGETS_TOP_DEF) $(TARGETS_ARRIVALS) $(TARGETS_DIR)/latency.log
TARGETS_ARGS := --summary $(BUILD)/pur_group/1_synth.summary --floorplan-def $(TARGETS_DIR)/pur_group_floorplan.def \
	--partition-lef $(BUILD)/pur_group/pur_group.lef --top-def $(TARGETS_TOP_DEF) --arrivals $(TARGETS_ARRIVALS) \
	$(foreach level,$(TARGETS_LEVELS),--ir $(level)=$(BUILD)/signoff/$(level)/report.json) --latency $(TARGETS_DIR)/latency.log

targets: $(TARGETS_INPUTS)
	$(PYTHON) scripts/targets.py $(TARGETS_ARGS) | tee $(TARGETS_DIR)/targets.txt

# Each failure of the check on a faulty input
test-targets: $(TARGETS_INPUTS)
	PYTHON=$(PYTHON) TARGETS_ARGS="$(TARGETS_ARGS)" tests/targets_test.sh
