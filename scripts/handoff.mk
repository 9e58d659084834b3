# Hand-off views of both builds

HANDOFF_MODES := func shift

# $(call handoff,NAME,LEVEL,FOLDER): GDS, LEF, Liberty per corner, netlist, SPEF per
# corner and the constraints of each mode, with the port budgets resolved so that
# they read without the sign-off's helper, into build/handoff/NAME with checksums
define handoff
$(1)_HANDOFF_INPUTS := $(3)/final.gds $(3)/final.odb $(3)/final.v $(3)/$(2).lef \
	$(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib
.PHONY: $(1)-handoff
$(1)-handoff: $$($(1)_HANDOFF_INPUTS) scripts/handoff_sdc.tcl
	rm -rf $(BUILD)/handoff/$(1) && mkdir -p $(BUILD)/handoff/$(1)
	cp $(3)/final.gds $(BUILD)/handoff/$(1)/$(2).gds
	cp $(3)/final.v $(BUILD)/handoff/$(1)/$(2).v
	cp $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib $(BUILD)/handoff/$(1)/
	cp $(3)/parasitics/final_slow.spef $(BUILD)/handoff/$(1)/$(2)_slow.spef
	cp $(3)/parasitics/final_fast.spef $(BUILD)/handoff/$(1)/$(2)_fast.spef
	for mode in $(HANDOFF_MODES); do \
	LEVEL=$(2) BUILD_DIR=$(3) FLOW_SDC=$$($(2)_FLOW_SDC) HANDOFF_DB=$(3)/final.odb \
	HANDOFF_SDC=constraints/$(2).$$$$mode.sdc HANDOFF_OUT=$(BUILD)/handoff/$(1)/$(2).$$$$mode.sdc \
	$(PNR_RUN) scripts/handoff_sdc.tcl > $(BUILD)/handoff/$(1)/sdc_$$$$mode.log 2>&1; done
	rm $(BUILD)/handoff/$(1)/sdc_*.log
	cd $(BUILD)/handoff/$(1) && sha256sum * > SHA256SUMS
	@echo "handoff: $(1) views in $(BUILD)/handoff/$(1)"
endef

$(eval $(call handoff,pur_group,pur_group,$(BUILD)/pur_group))
$(eval $(call handoff,pur_top,pur_top,$(BUILD)/pur_top))
$(eval $(call handoff,pur_group_eco,pur_group,$(BUILD)/pur_group_eco))
$(eval $(call handoff,pur_top_eco,pur_top,$(BUILD)/pur_top_eco))
