# Flat timing of the top with its partitions

FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
# A session takes about 15 s, so one that runs for 15 minutes has hung
FLAT_TIME_LIMIT := 900
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# The final stage extracts both corners beside its netlist
$(foreach corner,$(FLAT_CORNERS),$(BUILD)/pur_top/parasitics/final_$(corner).spef): $(BUILD)/pur_top/final.odb
$(foreach corner,$(FLAT_CORNERS),$(BUILD)/pur_group/parasitics/final_$(corner).spef): $(BUILD)/pur_group/final.odb

# $(call flat_timing_session,MODE,CORNER): one session, which loads only that corner
define flat_timing_session
$(FLAT_DIR)/$(1)_$(2).rpt: $(BUILD)/pur_top/final.v $(BUILD)/pur_top/parasitics/final_$(2).spef \
		$(BUILD)/pur_group/final.v $(BUILD)/pur_group/parasitics/final_$(2).spef constraints/pur_top.$(1).sdc \
		scripts/flat_timing.tcl flow/common/init.tcl flow/pur_top/settings.tcl flow/pur_group/settings.tcl
	LEVEL=pur_top BUILD_DIR=$(BUILD)/pur_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/pur_top.$(1).sdc \
	FLAT_DIR=$(FLAT_DIR) FLAT_PARTITION=pur_group \
	FLAT_TOP_NETLIST=$(BUILD)/pur_top/final.v FLAT_TOP_SPEF=$(BUILD)/pur_top/parasitics/final_$(2).spef \
	FLAT_PARTITION_NETLIST=$(BUILD)/pur_group/final.v FLAT_PARTITION_SPEF=$(BUILD)/pur_group/parasitics/final_$(2).spef \
	scripts/run_step.sh $(FLAT_DIR) $(1)_$(2) timeout $(FLAT_TIME_LIMIT) $(PNR_RUN) scripts/flat_timing.tcl
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_session,$(mode),$(corner)))))

# Verdict and summary of every session, and the faulty cases
.PHONY: flat-timing test-flat-timing
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

test-flat-timing: $(FLAT_REPORTS)
	PNR_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) BUILD=$(BUILD) tests/flat_timing_test.sh
