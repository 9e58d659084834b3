# Flat timing of the top with its partitions, for the frozen build and for
# the late change's build (levels pur_top_eco and pur_group_eco)

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
# A session takes about 15 s, so one that runs for 15 minutes has hung
FLAT_TIME_LIMIT := 900
FLAT_DIR := $(BUILD)/flat_timing
FLAT_DIR_eco := $(BUILD)/flat_timing_eco
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))
FLAT_REPORTS_eco := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR_eco)/$(mode)_$(corner).rpt))

# $(call flat_timing_session,MODE,CORNER,BUILD_SUFFIX): one session, which loads only
# that corner. The top's constraints are the same in both builds.
define flat_timing_session
$(FLAT_DIR$(3))/$(1)_$(2).rpt: $(BUILD)/pur_top$(3)/final.v $(BUILD)/pur_top$(3)/parasitics/final_$(2).spef \
		$(BUILD)/pur_group$(3)/final.v $(BUILD)/pur_group$(3)/parasitics/final_$(2).spef constraints/pur_top.$(1).sdc \
		scripts/flat_timing.tcl flow/common/init.tcl flow/pur_top/settings.tcl flow/pur_group/settings.tcl
	LEVEL=pur_top BUILD_DIR=$(BUILD)/pur_top$(3) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/pur_top.$(1).sdc \
	FLAT_DIR=$(FLAT_DIR$(3)) FLAT_PARTITION=pur_group \
	FLAT_TOP_NETLIST=$(BUILD)/pur_top$(3)/final.v FLAT_TOP_SPEF=$(BUILD)/pur_top$(3)/parasitics/final_$(2).spef \
	FLAT_PARTITION_NETLIST=$(BUILD)/pur_group$(3)/final.v FLAT_PARTITION_SPEF=$(BUILD)/pur_group$(3)/parasitics/final_$(2).spef \
	scripts/run_step.sh $(FLAT_DIR$(3)) $(1)_$(2) timeout $(FLAT_TIME_LIMIT) $(PNR_RUN) scripts/flat_timing.tcl
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_timing_session,$(mode),$(corner),))$(eval $(call flat_timing_session,$(mode),$(corner),_eco))))

# Verdict and summary of every session, and the faulty cases
.PHONY: flat-timing flat-timing-eco test-flat-timing
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

flat-timing-eco: $(FLAT_REPORTS_eco)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR_eco) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

test-flat-timing: $(FLAT_REPORTS)
	PNR_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) BUILD=$(BUILD) tests/flat_timing_test.sh
