# Targets outside the sign-off, for the frozen build (build/targets) and for the
# late change's build (build/targets_eco)

TARGETS_CORNERS := slow fast
TARGETS_LEVELS := pur_group pur_top
TARGETS_DIR := $(BUILD)/targets
TARGETS_DIR_eco := $(BUILD)/targets_eco

.PHONY: targets targets-eco test-targets

# Write the partition's floorplan as DEF. The late change keeps the outline,
# pins and SRAM placement (its sign-off's frozen check), so both builds read it.
$(TARGETS_DIR)/pur_group_floorplan.def: $(BUILD)/pur_group/2_floorplan.odb scripts/floorplan_def.tcl
	mkdir -p $(@D)
	DEF_DB=$< DEF_OUT=$@ $(PNR_RUN) scripts/floorplan_def.tcl > $(TARGETS_DIR)/pur_group_floorplan.log 2>&1

# The late change's synthesis, summarized as the frozen synthesis is
$(BUILD)/pur_group_eco/1_synth.summary: $(BUILD)/pur_group_eco/1_synth.v scripts/netlist_summary.py
	$(PYTHON) scripts/netlist_summary.py $< $(addprefix --lef ,$(pur_group_LEFS)) --out $@

# $(call target_arrivals,LEVEL,CORNER,BUILD_SUFFIX): clock arrivals on the final
# layout at one corner, in a session of its own. The late change's top takes
# the patched partition's views.
define target_arrivals
$(TARGETS_DIR$(3))/arrivals_$(1)_$(2).txt: $(BUILD)/$(1)$(3)/final.odb $(BUILD)/$(1)$(3)/parasitics/final_$(2).spef \
		scripts/clock_arrivals.tcl flow/common/init.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc \
		$(if $(3),eco/block_views.tcl $(if $(filter pur_top,$(1)),$(pur_top_eco_VIEWS)))
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)$(3) ARRIVAL_STAGE=final ARRIVAL_CORNER=$(2) \
	ARRIVAL_SPEF=$(BUILD)/$(1)$(3)/parasitics/final_$(2).spef ARRIVAL_OUT=$$@ \
	$(if $(and $(3),$(filter pur_top,$(1))),ECO_BLOCK_DIR=$(BUILD)/pur_group$(3)) \
	$(PNR_RUN) scripts/clock_arrivals.tcl > $(TARGETS_DIR$(3))/arrivals_$(1)_$(2).log 2>&1
endef
$(foreach level,$(TARGETS_LEVELS),$(foreach corner,$(TARGETS_CORNERS),\
	$(eval $(call target_arrivals,$(level),$(corner),))$(eval $(call target_arrivals,$(level),$(corner),_eco))))

# Simulate the latency testbench on the RTL. The log keeps the exit status,
# which the check reads, so that a failed run stays on record.
TARGETS_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach model,2P_256x32_c2_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_256x64_c2_bm_bist 1P_core_behavioral_bm_bist,\
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_$(model).v)
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
TARGETS_RTL := $(call design_files,designs/pur_top.json)
TARGETS_BENCH := tb/pur_model.sv tb/pur_tb_pkg.sv tb/pur_latency_tb.sv
# The late change's RTL and model, from its patched copy
TARGETS_RTL_eco := $(call design_files,designs/pur_top_eco.json)
TARGETS_BENCH_eco := $(addprefix $(ECO_SRC)/,$(TARGETS_BENCH))
$(TARGETS_RTL_eco) $(TARGETS_BENCH_eco): $(ECO_SRC)/applied

# $(call target_latency,BUILD_SUFFIX)
define target_latency
$(TARGETS_DIR$(1))/latency.log: $(TARGETS_RTL$(1)) $(TARGETS_BENCH$(1)) tools/targets.mk
	mkdir -p $$(@D)
	printf '%s\n' $(TARGETS_RTL$(1)) $(TARGETS_MODELS) $(TARGETS_BENCH$(1)) > $(TARGETS_DIR$(1))/latency.f
	start=$$$$(date +%s); status=0; \
	$$(call latency_simulation,$(TARGETS_DIR$(1))/latency.f) > $$@.run 2>&1 || status=$$$$?; \
	echo "LATENCY exit $$$$status, $$$$(( $$$$(date +%s) - start )) s" >> $$@.run; mv $$@.run $$@
endef
$(eval $(call target_latency,))
$(eval $(call target_latency,_eco))

# $(call target_inputs,BUILD_SUFFIX): the inputs and arguments of one build's check
define target_inputs
TARGETS_ARRIVALS$(1) := $(foreach level,$(TARGETS_LEVELS),$(foreach corner,$(TARGETS_CORNERS),$(TARGETS_DIR$(1))/arrivals_$(level)_$(corner).txt))
TARGETS_INPUTS$(1) := $(BUILD)/pur_group$(1)/1_synth.summary $(TARGETS_DIR)/pur_group_floorplan.def \
	$(BUILD)/pur_group$(1)/pur_group.lef $(BUILD)/pur_top$(1)/final.def \
	$$(TARGETS_ARRIVALS$(1)) $(TARGETS_DIR$(1))/latency.log
TARGETS_ARGS$(1) := --summary $(BUILD)/pur_group$(1)/1_synth.summary --floorplan-def $(TARGETS_DIR)/pur_group_floorplan.def \
	--partition-lef $(BUILD)/pur_group$(1)/pur_group.lef --top-def $(BUILD)/pur_top$(1)/final.def \
	--arrivals $$(TARGETS_ARRIVALS$(1)) \
	$(foreach level,$(TARGETS_LEVELS),--ir $(level)=$(BUILD)/signoff/$(level)$(1)/report.json) \
	--latency $(TARGETS_DIR$(1))/latency.log
endef
$(eval $(call target_inputs,))
$(eval $(call target_inputs,_eco))

targets: $(TARGETS_INPUTS)
	$(PYTHON) scripts/targets.py $(TARGETS_ARGS) | tee $(TARGETS_DIR)/targets.txt

targets-eco: $(TARGETS_INPUTS_eco)
	$(PYTHON) scripts/targets.py $(TARGETS_ARGS_eco) --late-change | tee $(TARGETS_DIR_eco)/targets.txt

# Each failure of the check on a faulty input
test-targets: $(TARGETS_INPUTS)
	PYTHON=$(PYTHON) TARGETS_ARGS="$(TARGETS_ARGS)" tests/targets_test.sh
