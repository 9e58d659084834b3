# Stage rules for both levels

KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# Technology and cell LEF of the flow platform, which the sign-off reads too.
# The kit's own technology LEF names its generated vias differently
# (viaTop1Array), so a DEF made with it can't be read there.
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Each stage depends on a stamp that holds the checksums of its inputs. The stamp
# is rewritten only when a checksum changes, so a stage is redone when the content
# of an input changes, never for a newer date alone.
FORCE:
.PHONY: FORCE

# $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(TOOL_VERSIONS)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$(notdir $$@) changed"; fi
endef

# $(call layout_stage,LEVEL,SCRIPT[,NAME]): run flow/common/SCRIPT.tcl, log it and record its time
define layout_stage
LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$($(1)_FLOW_SDC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_THREADS=$(FLOW_THREADS) \
	scripts/run_step.sh $(BUILD)/$(1) $(or $(3),$(2)) $(PNR_RUN) flow/common/$(2).tcl
endef

# $(call level_flow,LEVEL): the stages of one level. Before the call, the level sets
# LEVEL_RTL, LEVEL_FLOW_SDC, LEVEL_SDC_FILES and LEVEL_LEFS (netlist summary), and
# may name its own scripts for the scan stitch, the clock tree and the placed
# picture, with their inputs, and the inputs of its repair steps.
define level_flow
$(1)_DIR := $(BUILD)/$(1)
$(1)_STITCH_SCRIPT ?= 6_scan_stitch
$(1)_STITCH_INPUTS ?= flow/common/6_scan_stitch.tcl flow/common/scan_nets.tcl
$(1)_PLACE_INPUTS ?= flow/common/5_global_place.tcl
$(1)_REPAIR_INPUTS ?= flow/common/7_repair.tcl
$(1)_CTS_SCRIPT ?= 9_cts
$(1)_CTS_INPUTS ?= flow/common/9_cts.tcl flow/common/sram_clock.tcl
$(1)_PLACED_PICTURE ?= flow/common/picture.tcl
$(1)_FLOORPLAN_INPUTS ?=
$(1)_COMMON := flow/common/init.tcl flow/$(1)/settings.tcl $(wildcard $(PNR_HOOKS)/*.tcl)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/1_synth,$$($(1)_RTL) $$($(1)_SDC_FILES) $(SYNTH_SCRIPT) scripts/netlist_summary.py))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	$$(call synthesis,$(1))
	$(PYTHON) scripts/netlist_summary.py $$@ $$(addprefix --lef ,$$($(1)_LEFS)) --out $(BUILD)/$(1)/1_synth.summary

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/2_floorplan,$(BUILD)/$(1)/1_synth.v $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/2_floorplan.tcl flow/common/tracks.tcl flow/$(1)/floorplan.tcl $$($(1)_FLOORPLAN_INPUTS)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/2_floorplan
	$$(call layout_stage,$(1),2_floorplan)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/3_pdn,$(BUILD)/$(1)/2_floorplan.odb $$($(1)_COMMON) flow/common/3_pdn.tcl flow/$(1)/pdn.tcl))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/3_pdn
	$$(call layout_stage,$(1),3_pdn)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/4_scan_replace,$(BUILD)/$(1)/3_pdn.odb $$($(1)_COMMON) flow/common/4_scan_replace.tcl))
$(BUILD)/$(1)/4_scan_replace.odb: $(BUILD)/$(1)/stamps/4_scan_replace
	$$(call layout_stage,$(1),4_scan_replace)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/5_global_place,$(BUILD)/$(1)/4_scan_replace.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) $$($(1)_PLACE_INPUTS)))
$(BUILD)/$(1)/5_global_place.odb: $(BUILD)/$(1)/stamps/5_global_place
	$$(call layout_stage,$(1),5_global_place)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/6_scan_stitch,$(BUILD)/$(1)/5_global_place.odb $$($(1)_COMMON) $$($(1)_STITCH_INPUTS)))
$(BUILD)/$(1)/6_scan_stitch.odb: $(BUILD)/$(1)/stamps/6_scan_stitch
	$$(call layout_stage,$(1),$$($(1)_STITCH_SCRIPT),6_scan_stitch)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/7_repair,$(BUILD)/$(1)/6_scan_stitch.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) $$($(1)_REPAIR_INPUTS)))
$(BUILD)/$(1)/7_repair.odb: $(BUILD)/$(1)/stamps/7_repair
	$$(call layout_stage,$(1),7_repair)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/8_detail_place,$(BUILD)/$(1)/7_repair.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/8_detail_place.tcl))
$(BUILD)/$(1)/8_detail_place.odb: $(BUILD)/$(1)/stamps/8_detail_place
	$$(call layout_stage,$(1),8_detail_place)
$(BUILD)/$(1)/8_detail_place.def: $(BUILD)/$(1)/8_detail_place.odb

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/9_cts,$(BUILD)/$(1)/8_detail_place.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) $$($(1)_CTS_INPUTS)))
$(BUILD)/$(1)/9_cts.odb: $(BUILD)/$(1)/stamps/9_cts
	$$(call layout_stage,$(1),$$($(1)_CTS_SCRIPT),9_cts)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/10_global_route,$(BUILD)/$(1)/9_cts.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/10_global_route.tcl))
$(BUILD)/$(1)/10_global_route.odb: $(BUILD)/$(1)/stamps/10_global_route
	$$(call layout_stage,$(1),10_global_route)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/11_detail_route,$(BUILD)/$(1)/10_global_route.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/11_detail_route.tcl flow/common/clock_balance.tcl flow/common/sram_clock.tcl flow/common/sram_hold.tcl))
$(BUILD)/$(1)/11_detail_route.odb: $(BUILD)/$(1)/stamps/11_detail_route
	$$(call layout_stage,$(1),11_detail_route)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/12_final,$(BUILD)/$(1)/11_detail_route.odb $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/12_final.tcl))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/12_final
	$$(call layout_stage,$(1),12_final)
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/reports/12_final_slack.rpt: $(BUILD)/$(1)/final.odb

# GDS of the final layout, with the cells' and macros' own layouts (LEVEL_GDS_CELLS)
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/gds,$(BUILD)/$(1)/final.def $$($(1)_SYNTH_LEFS) $$($(1)_GDS_CELLS) flow/common/stream_gds.py))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	scripts/run_step.sh $(BUILD)/$(1) 13_gds $(PYTHON) flow/common/stream_gds.py --def $(BUILD)/$(1)/final.def \
	--tech $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map --top $(1) --out $$@ \
	$$(addprefix --lef ,$$($(1)_SYNTH_LEFS)) $$(addprefix --cells ,$$($(1)_GDS_CELLS))

# Abstract views from the routed level, or from an earlier stage named on the command line
# (make LEVEL_VIEWS_STAGE=9_cts LEVEL-views), each corner in a session of its own
$(1)_VIEWS_STAGE ?= 11_detail_route
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/views,$(BUILD)/$(1)/$$($(1)_VIEWS_STAGE).odb $$($(1)_COMMON) $$($(1)_SDC_FILES) flow/common/views.tcl flow/common/clock_balance.tcl flow/common/sram_clock.tcl))
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/stamps/views
	VIEWS_STAGE=$$($(1)_VIEWS_STAGE) VIEWS_CORNER= $$(call layout_stage,$(1),views,views_lef)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views
	VIEWS_STAGE=$$($(1)_VIEWS_STAGE) VIEWS_CORNER=$$* $$(call layout_stage,$(1),views,views_$$*)
# The same session writes the mean register latency of its corner
$(BUILD)/$(1)/$(1)_%.latency: $(BUILD)/$(1)/$(1)_%.lib
	test -s $$@

# Picture of the placed level
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/picture,$(BUILD)/$(1)/8_detail_place.def $$($(1)_PLACED_PICTURE)))
$(BUILD)/$(1)/$(1)_placed.png: $(BUILD)/$(1)/stamps/picture
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/8_detail_place.def PICTURE=$$@ PICTURE_RESOLUTION=$$($(1)_PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $$($(1)_PLACED_PICTURE) > $(BUILD)/$(1)/logs/picture.log 2>&1

# Picture of the routed level, with the supply grid hidden
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/picture_routed,$(BUILD)/$(1)/final.def flow/common/routed_picture.tcl))
$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/stamps/picture_routed
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE=$$@ PICTURE_RESOLUTION=$$($(1)_PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/routed_picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global-place $(1)-stitch $(1)-repair $(1)-place \
	$(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-picture $(1)-runtimes
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-scan: $(BUILD)/$(1)/4_scan_replace.odb
$(1)-global-place: $(BUILD)/$(1)/5_global_place.odb
$(1)-stitch: $(BUILD)/$(1)/6_scan_stitch.odb
$(1)-repair: $(BUILD)/$(1)/7_repair.odb
$(1)-place: $(BUILD)/$(1)/8_detail_place.odb
$(1)-cts: $(BUILD)/$(1)/9_cts.odb
$(1)-global-route: $(BUILD)/$(1)/10_global_route.odb
$(1)-route: $(BUILD)/$(1)/11_detail_route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typ.lib $(BUILD)/$(1)/$(1)_fast.lib
$(1)-picture: $(BUILD)/$(1)/$(1)_placed.png
$(1)-runtimes:
	@cat $(BUILD)/$(1)/runtimes.txt
endef

# $(call level_checks,LEVEL): equivalence of the synthesized and the routed netlist,
# and the flow check of the final layout
define level_checks
.PHONY: $(1)-equiv $(1)-equiv-final $(1)-check-flow
$(1)-equiv: $(BUILD)/$(1)/1_synth.v
	$$(call equivalence,$(1))
$(1)-equiv-final: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/1_synth.v
	$$(call equivalence,$(1),$(BUILD)/$(1)/final.v,equiv_final,scan_out,scan_en)

# Reports of the layout and of each mode's timing, then the check
$(1)_MODES := $$(patsubst constraints/$(1).%.sdc,%,$$(filter %.sdc,$$($(1)_SDC_FILES)))
$(1)-check-flow: $(BUILD)/$(1)/final.odb
	rm -rf $(BUILD)/$(1)/reports/flow
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_LAYOUT=$(BUILD)/$(1)/final.odb REPORT_DIR=$(BUILD)/$(1)/reports/flow \
	scripts/run_step.sh $(BUILD)/$(1) check_flow_layout $(PNR_RUN) scripts/flow_reports.tcl
	for mode in $$($(1)_MODES); do \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_LAYOUT=$(BUILD)/$(1)/final.odb REPORT_DIR=$(BUILD)/$(1)/reports/flow \
	REPORT_SDC=constraints/$(1).$$$$mode.sdc REPORT_MODE=$$$$mode \
	scripts/run_step.sh $(BUILD)/$(1) check_flow_$$$$mode $(PNR_RUN) scripts/flow_reports.tcl; done
	$(PYTHON) scripts/check_flow.py $(BUILD)/$(1) --modes $$($(1)_MODES)
endef
