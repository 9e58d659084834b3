# Top build

pur_top_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The top's own RTL: every module that pur_top instantiates, but the partition
pur_top_MODULES := $(filter-out pur_group,$(shell awk '$$1 ~ /^pur_/ && $$2 ~ /^u_/ {print $$1}' rtl/pur_top.sv))
pur_top_RTL := rtl/pur_pkg.sv $(filter-out rtl/pur_pkg.sv,$(sort rtl/pur_top.sv \
	$(foreach module,$(pur_top_MODULES),$(shell $(PYTHON) scripts/rtl_files.py $(module) rtl))))


# The partition's abstract views, which make builds first from a clean checkout
pur_top_PARTITION_LEF := $(BUILD)/pur_group/pur_group.lef
pur_top_PARTITION_LIB := $(BUILD)/pur_group/pur_group_slow.lib
pur_top_PARTITION_VIEWS := $(addprefix $(BUILD)/pur_group/pur_group,.lef _slow.lib _typ.lib _fast.lib _slow.latency _fast.latency)

pur_top_SYNTH_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(pur_top_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	$(pur_top_PARTITION_LIB)
pur_top_SYNTH_LEFS := $(PLATFORM_LEFS) $(foreach sram,$(pur_top_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(sram).lef) \
	$(pur_top_PARTITION_LEF)
pur_top_LEFS := $(filter-out %tech.lef,$(pur_top_SYNTH_LEFS))
pur_top_GDS_CELLS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(pur_top_SRAMS),$(KIT_LIBS)/sg13g2_sram/gds/$(sram).gds) \
	$(BUILD)/pur_group/final.gds

# Every pin where the pin plan puts it
pur_top_FLOORPLAN_INPUTS := flow/pur_top/pins.csv

# Redo every stage when the partition's views change, as for the constraints
pur_top_FLOW_SDC := constraints/pur_top.flow.sdc
pur_top_SDC_FILES := constraints/pur_top.flow.sdc constraints/pur_top.func.sdc constraints/pur_top.shift.sdc \
	$(pur_top_PARTITION_VIEWS)

# Views from the final layout
pur_top_VIEWS_STAGE ?= final

pur_top_PICTURE_RESOLUTION := 1.5

# Stitch the top's chains by clock, and build its clock trees with aclk and the
# partitions delayed to clk, with the level's own scripts
pur_top_STITCH_SCRIPT := ../pur_top/6_scan_stitch
pur_top_STITCH_INPUTS := rtl/pur_pkg.sv flow/pur_top/6_scan_stitch.tcl flow/common/scan_nets.tcl
pur_top_CTS_SCRIPT := ../pur_top/9_cts
pur_top_CTS_INPUTS := flow/common/sram_clock.tcl flow/common/clock_balance.tcl flow/pur_top/block_diodes.tcl flow/pur_top/9_cts.tcl

# Take cells that global placement left over the partition column to its
# east edge
pur_top_PLACE_INPUTS := flow/common/5_global_place.tcl flow/pur_top/column_cells.tcl

# Tie the top's constant inputs beside their loads ahead of the repair
pur_top_REPAIR_INPUTS := flow/common/7_repair.tcl flow/pur_top/tie_cells.tcl

# Picture of the placed top with the supply grid hidden
pur_top_PLACED_PICTURE := flow/common/routed_picture.tcl

$(eval $(call level_flow,pur_top))

.PHONY: pur_top-pictures
pur_top-pictures: $(BUILD)/pur_top/pur_top_placed.png $(BUILD)/pur_top/pur_top_routed.png

# Equivalence and the flow check, with both clocks
pur_top_CLOCKS := clk aclk
$(eval $(call level_checks,pur_top))

# Pictures for the README, reduced to 800 pixels wide and committed
.PHONY: readme-pictures
readme-pictures: $(BUILD)/pur_top/pur_top_routed.png $(BUILD)/pur_group/pur_group_routed.png
	convert $(BUILD)/pur_top/pur_top_routed.png -resize 800x doc/pur_top_routed.png
	convert $(BUILD)/pur_group/pur_group_routed.png -resize 800x doc/pur_group_routed.png
