# Partition build

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

pur_group_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

pur_group_RTL := $(shell $(PYTHON) scripts/rtl_files.py pur_group rtl)
pur_group_FLOW_SDC := constraints/pur_group.flow.sdc
pur_group_SDC_FILES := constraints/pur_group.flow.sdc constraints/pur_group.func.sdc constraints/pur_group.shift.sdc
pur_group_SYNTH_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/$(pur_group_SRAM)_slow_1p08V_125C.lib

pur_group_SYNTH_LEFS := $(PLATFORM_LEFS) $(KIT_LIBS)/sg13g2_sram/lef/$(pur_group_SRAM).lef
pur_group_LEFS := $(filter-out %tech.lef,$(pur_group_SYNTH_LEFS))
pur_group_GDS_CELLS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_LIBS)/sg13g2_sram/gds/$(pur_group_SRAM).gds

# Abstract views from the final layout
pur_group_VIEWS_STAGE ?= final

pur_group_PICTURE_RESOLUTION := 1.0
# Every pin where the pin plan puts it
pur_group_FLOORPLAN_INPUTS := flow/pur_group/pins.csv

$(eval $(call level_flow,pur_group))
$(eval $(call level_checks,pur_group))
