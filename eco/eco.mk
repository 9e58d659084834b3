# Late change: a patched copy of the frozen RTL and testbench

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.sh))

# Apply the patches to a fresh copy whenever a patch or a frozen source changes
$(eval $(call content_stamp,$(BUILD)/eco/stamps/src,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES)))
$(ECO_SRC)/applied: $(BUILD)/eco/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Synthesis of the patched partition, with the frozen level's libraries and constraints
pur_group_eco_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(pur_group_RTL))
$(eval $(call content_stamp,$(BUILD)/pur_group_eco/stamps/1_synth,$(ECO_SRC)/applied $(ECO_PATCHES) $(pur_group_SDC_FILES) $(SYNTH_SCRIPT)))
$(BUILD)/pur_group_eco/1_synth.v: $(BUILD)/pur_group_eco/stamps/1_synth
	$(call synthesis,pur_group,pur_group_eco)

.PHONY: pur_group_eco-synth
pur_group_eco-synth: $(BUILD)/pur_group_eco/1_synth.v

# The late change on the frozen routed partition: the frozen chain order, the
# patched netlist in scan form on those chains, then the change on the layout
pur_group_eco_DIR := $(BUILD)/pur_group_eco
ECO_STEP = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) FLOW_SDC=$($(1)_FLOW_SDC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_THREADS=$(FLOW_THREADS)

$(eval $(call content_stamp,$(pur_group_eco_DIR)/stamps/chains,$(BUILD)/pur_group/final.odb $(pur_group_COMMON) eco/chains.tcl))
$(pur_group_eco_DIR)/chains.txt: $(pur_group_eco_DIR)/stamps/chains
	$(call ECO_STEP,pur_group,pur_group_eco) ECO_FROZEN=$(BUILD)/pur_group/final.odb ECO_CHAINS=$@ \
	scripts/run_step.sh $(pur_group_eco_DIR) eco_chains $(PNR_RUN) eco/chains.tcl

$(eval $(call content_stamp,$(pur_group_eco_DIR)/stamps/scan,$(pur_group_eco_DIR)/1_synth.v $(pur_group_eco_DIR)/chains.txt $(pur_group_COMMON) eco/scan_netlist.tcl flow/common/scan_nets.tcl))
$(pur_group_eco_DIR)/scan.v: $(pur_group_eco_DIR)/stamps/scan
	$(call ECO_STEP,pur_group,pur_group_eco) ECO_SYNTH=$(pur_group_eco_DIR)/1_synth.v ECO_CHAINS=$(pur_group_eco_DIR)/chains.txt \
	ECO_SCAN_NETLIST=$@ scripts/run_step.sh $(pur_group_eco_DIR) eco_scan $(PNR_RUN) eco/scan_netlist.tcl

$(eval $(call content_stamp,$(pur_group_eco_DIR)/stamps/layout,$(BUILD)/pur_group/final.odb $(pur_group_eco_DIR)/scan.v $(pur_group_COMMON) $(pur_group_SDC_FILES) eco/layout.tcl eco/changes.tcl flow/common/scan_nets.tcl))
$(pur_group_eco_DIR)/final.odb: $(pur_group_eco_DIR)/stamps/layout
	$(call ECO_STEP,pur_group,pur_group_eco) ECO_FROZEN=$(BUILD)/pur_group/final.odb ECO_SCAN_NETLIST=$(pur_group_eco_DIR)/scan.v \
	scripts/run_step.sh $(pur_group_eco_DIR) eco_layout $(PNR_RUN) eco/layout.tcl
$(pur_group_eco_DIR)/final.def $(pur_group_eco_DIR)/final.v: $(pur_group_eco_DIR)/final.odb

# The top: its frozen routed layout with the patched partition's views
pur_top_eco_DIR := $(BUILD)/pur_top_eco
pur_top_eco_VIEWS := $(addprefix $(pur_group_eco_DIR)/pur_group,.lef _slow.lib _typ.lib _fast.lib _slow.latency _fast.latency)
$(eval $(call content_stamp,$(pur_top_eco_DIR)/stamps/layout,$(BUILD)/pur_top/final.odb $(BUILD)/pur_top/reports/12_final_slack.rpt $(pur_top_eco_VIEWS) $(addprefix $(BUILD)/pur_group/pur_group,_slow.latency _fast.latency) $(pur_top_COMMON) $(pur_top_SDC_FILES) eco/top.tcl eco/block_views.tcl eco/changes.tcl flow/common/clock_balance.tcl))
$(pur_top_eco_DIR)/final.odb: $(pur_top_eco_DIR)/stamps/layout
	$(call ECO_STEP,pur_top,pur_top_eco) ECO_FROZEN=$(BUILD)/pur_top/final.odb ECO_BLOCK_DIR=$(pur_group_eco_DIR) \
	ECO_FROZEN_BLOCK_DIR=$(BUILD)/pur_group \
	scripts/run_step.sh $(pur_top_eco_DIR) eco_layout $(PNR_RUN) eco/top.tcl
$(pur_top_eco_DIR)/final.def $(pur_top_eco_DIR)/final.v: $(pur_top_eco_DIR)/final.odb

# GDS of both levels of the change, the top with the patched partition's layout
pur_group_eco_LEFS := $(pur_group_SYNTH_LEFS)
pur_group_eco_GDS_CELLS := $(pur_group_GDS_CELLS)
pur_top_eco_LEFS := $(filter-out $(pur_top_PARTITION_LEF),$(pur_top_SYNTH_LEFS)) $(pur_group_eco_DIR)/pur_group.lef
pur_top_eco_GDS_CELLS := $(filter-out $(BUILD)/pur_group/final.gds,$(pur_top_GDS_CELLS)) $(pur_group_eco_DIR)/final.gds
define eco_gds
$$(eval $$(call content_stamp,$(BUILD)/$(1)_eco/stamps/gds,$(BUILD)/$(1)_eco/final.def $$($(1)_eco_LEFS) $$($(1)_eco_GDS_CELLS) flow/common/stream_gds.py))
$(BUILD)/$(1)_eco/final.gds: $(BUILD)/$(1)_eco/stamps/gds
	scripts/run_step.sh $(BUILD)/$(1)_eco 13_gds $(PYTHON) flow/common/stream_gds.py --def $(BUILD)/$(1)_eco/final.def \
	--tech $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map --top $(1) --out $$@ \
	$$(addprefix --lef ,$$($(1)_eco_LEFS)) $$(addprefix --cells ,$$($(1)_eco_GDS_CELLS))
endef
$(eval $(call eco_gds,pur_group))
$(eval $(call eco_gds,pur_top))

# Abstract views of the patched partition, each corner in a session of its own
$(eval $(call content_stamp,$(pur_group_eco_DIR)/stamps/views,$(pur_group_eco_DIR)/final.odb $(pur_group_COMMON) $(pur_group_SDC_FILES) flow/common/views.tcl flow/common/clock_balance.tcl flow/common/sram_clock.tcl))
$(pur_group_eco_DIR)/pur_group.lef: $(pur_group_eco_DIR)/stamps/views
	VIEWS_STAGE=final VIEWS_CORNER= $(call ECO_STEP,pur_group,pur_group_eco) \
	scripts/run_step.sh $(pur_group_eco_DIR) views_lef $(PNR_RUN) flow/common/views.tcl
$(pur_group_eco_DIR)/pur_group_%.lib: $(pur_group_eco_DIR)/stamps/views
	VIEWS_STAGE=final VIEWS_CORNER=$* $(call ECO_STEP,pur_group,pur_group_eco) \
	scripts/run_step.sh $(pur_group_eco_DIR) views_$* $(PNR_RUN) flow/common/views.tcl
$(pur_group_eco_DIR)/pur_group_%.latency: $(pur_group_eco_DIR)/pur_group_%.lib
	test -s $@

.PHONY: pur_group_eco-final pur_group_eco-gds pur_group_eco-views pur_top_eco-final pur_top_eco-gds eco
pur_group_eco-final: $(pur_group_eco_DIR)/final.odb
pur_group_eco-gds: $(pur_group_eco_DIR)/final.gds
pur_group_eco-views: $(pur_top_eco_VIEWS)
pur_top_eco-final: $(pur_top_eco_DIR)/final.odb
pur_top_eco-gds: $(pur_top_eco_DIR)/final.gds
eco: pur_group_eco-gds pur_group_eco-views pur_top_eco-gds

# The partition's [frozen] table, with the cells that the change removed or resized
.PHONY: eco-frozen
eco-frozen: $(pur_group_eco_DIR)/final.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(pur_group_eco_DIR)/reports/eco_placement_changes.txt \
	--start $(BUILD)/pur_group/final.def --out signoff/pur_group_eco_frozen.toml

# Abstract views of the top of the change, each corner in a session of its own
$(eval $(call content_stamp,$(pur_top_eco_DIR)/stamps/views,$(pur_top_eco_DIR)/final.odb $(pur_top_eco_VIEWS) $(pur_top_COMMON) $(pur_top_SDC_FILES) eco/top_views.tcl eco/block_views.tcl))
$(pur_top_eco_DIR)/pur_top.lef: $(pur_top_eco_DIR)/stamps/views
	VIEWS_CORNER= ECO_BLOCK_DIR=$(pur_group_eco_DIR) $(call ECO_STEP,pur_top,pur_top_eco) \
	scripts/run_step.sh $(pur_top_eco_DIR) views_lef $(PNR_RUN) eco/top_views.tcl
$(pur_top_eco_DIR)/pur_top_%.lib: $(pur_top_eco_DIR)/stamps/views
	VIEWS_CORNER=$* ECO_BLOCK_DIR=$(pur_group_eco_DIR) $(call ECO_STEP,pur_top,pur_top_eco) \
	scripts/run_step.sh $(pur_top_eco_DIR) views_$* $(PNR_RUN) eco/top_views.tcl

# The top of the change keeps the frozen top's layout to the byte, which stands
# for its outline, pins and placement; the sign-off's frozen check refuses a
# start equal to the final layout
.PHONY: eco-top-unchanged test-eco-top-unchanged
eco-top-unchanged: $(BUILD)/pur_top/final.def $(pur_top_eco_DIR)/final.def
	scripts/same_layout.sh $^
test-eco-top-unchanged:
	tests/same_layout_test.sh
