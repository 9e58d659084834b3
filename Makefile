# Kalemie-PUR build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all help
all: pur_group-place

help:
	@echo "make LEVEL-synth | -floorplan | -pdn | -scan | -global-place | -stitch | -repair | -place"
	@echo "     LEVEL-cts | -global-route | -route | -final | -gds | -views | -picture | -runtimes   (LEVEL: pur_group$(if $(wildcard flow/pur_top/pur_top.mk), or pur_top))"
	@echo "make LEVEL-equiv | -equiv-final | -check-flow"
	@echo "make check-floorplan | test-check-floorplan | test-check-flow"
	@echo "make flat-timing | scan-shift | reset-x | targets, and test-NAME of each"
	@echo "make spectrum-crossings [CROSSINGS_DB=FILE] | hold-cells [HOLD_BUILD=FOLDER] | test-hold-cells"
	@echo "make worst-ends [ENDS_LEVEL=LEVEL ENDS_SIGNOFF_DIR=FOLDER]"
	@echo "make constant-nets [CONSTANT_BUILD=FOLDER] | test-constant-nets"
	@echo "make pin-plan | pin-plan-eco | test-pin-plan | adc-pin-table"
	@echo "make LEVEL-handoff | handoff | signoff | ci"

include tools/tools.mk
include flow/common/flow.mk
include flow/pur_group/pur_group.mk
ifneq ($(wildcard flow/pur_top/pur_top.mk),)
include flow/pur_top/pur_top.mk
endif

# Floorplan and scan check on the placed partition, and its faulty case
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(BUILD)/pur_group/8_detail_place.odb
	LEVEL=pur_group BUILD_DIR=$(BUILD)/pur_group CHECK_DEF=$(BUILD)/pur_group/8_detail_place.def \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
test-check-floorplan: $(BUILD)/pur_group/8_detail_place.odb
	OPENROAD=$(OPENROAD) tests/check_floorplan_test.sh

# Flow check on the final partition, and its faulty case
.PHONY: test-check-flow
test-check-flow: $(BUILD)/pur_group/final.odb
	PNR_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) MODES="$(pur_group_MODES)" tests/check_flow_test.sh
# The late change's build, which the own checks below read too
include eco/eco.mk

# The final stage of each level of both builds extracts both corners beside
# its netlist; the own checks and the hand-off read them
$(foreach level,pur_group pur_top pur_group_eco pur_top_eco,$(foreach corner,slow fast,\
	$(eval $(BUILD)/$(level)/parasitics/final_$(corner).spef: $(BUILD)/$(level)/final.odb)))
# Spectrum nets between the pair channels and out of the stack, on the
# routed top or on another top database named by CROSSINGS_DB
CROSSINGS_DB ?= $(BUILD)/pur_top/final.odb
.PHONY: spectrum-crossings
spectrum-crossings: $(CROSSINGS_DB)
	mkdir -p $(BUILD)/crossings
	CROSSINGS_DB=$(CROSSINGS_DB) CROSSINGS_OUT=$(BUILD)/crossings/pur_top.txt \
	CROSSINGS_TECH_LEF=$(word 1,$(PLATFORM_LEFS)) \
	CROSSINGS_LEFS="$(pur_top_LEFS)" \
	$(PNR_RUN) scripts/spectrum_crossings.tcl

# The top's hold cells counted by the endpoints that they serve, on the routed
# top of this build or of another build folder named by HOLD_BUILD
HOLD_BUILD ?= $(BUILD)
.PHONY: hold-cells test-hold-cells
hold-cells: $(HOLD_BUILD)/pur_top/final.odb
	mkdir -p $(BUILD)/hold_cells
	LEVEL=pur_top BUILD_DIR=$(HOLD_BUILD)/pur_top HOLD_OUT=$(BUILD)/hold_cells/$(notdir $(abspath $(HOLD_BUILD))).txt \
	HOLD_CELLS=$(BUILD)/hold_cells/$(notdir $(abspath $(HOLD_BUILD))).list $(PNR_RUN) scripts/hold_cells.tcl
test-hold-cells: $(BUILD)/pur_group/final.odb $(BUILD)/pur_top/final.odb
	PNR_RUN="$(PNR_RUN)" BUILD=$(BUILD) tests/hold_cells_test.sh

# The worst setup ends of a routed level as the flow's and the sign-off's
# extractions read them at the slow corner, after the level's sign-off run
ENDS_LEVEL ?= pur_group
ENDS_SIGNOFF_DIR ?= $(BUILD)/signoff/$(ENDS_LEVEL)
.PHONY: worst-ends
worst-ends: $(BUILD)/$(ENDS_LEVEL)/final.odb
	mkdir -p $(BUILD)/worst_ends
	LEVEL=$(ENDS_LEVEL) BUILD_DIR=$(BUILD)/$(ENDS_LEVEL) ENDS_COUNT=20 \
	ENDS_FLOW_SPEF=$(BUILD)/$(ENDS_LEVEL)/parasitics/final_slow.spef \
	ENDS_SIGNOFF_SPEF=$(ENDS_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	ENDS_OUT=$(BUILD)/worst_ends/$(ENDS_LEVEL).txt $(PNR_RUN) scripts/worst_ends.tcl

# The top's constant nets (tie cells, their loads and wire, no buffers), on the
# routed top of this build or of another build folder named by CONSTANT_BUILD
CONSTANT_BUILD ?= $(BUILD)
.PHONY: constant-nets test-constant-nets
constant-nets: $(CONSTANT_BUILD)/pur_top/final.odb
	mkdir -p $(BUILD)/constant_nets
	LEVEL=pur_top BUILD_DIR=$(CONSTANT_BUILD)/pur_top \
	CONSTANT_OUT=$(BUILD)/constant_nets/$(notdir $(abspath $(CONSTANT_BUILD))).txt $(PNR_RUN) scripts/constant_nets.tcl
test-constant-nets: $(BUILD)/pur_top/final.odb
	PNR_RUN="$(PNR_RUN)" BUILD=$(BUILD) tests/constant_nets_test.sh

# The pins of the routed top and partition of each build against their pin plans
PIN_PLAN := flow/pur_top/pins.csv
GROUP_PIN_PLAN := flow/pur_group/pins.csv
.PHONY: pin-plan pin-plan-eco test-pin-plan adc-pin-table
pin-plan: $(BUILD)/pur_top/final.def $(BUILD)/pur_group/final.def
	$(PYTHON) scripts/pin_plan.py check --level pur_top --plan $(PIN_PLAN) $(BUILD)/pur_top/final.def
	$(PYTHON) scripts/pin_plan.py check --level pur_group --plan $(GROUP_PIN_PLAN) $(BUILD)/pur_group/final.def
	$(PYTHON) scripts/pin_plan.py adc-table --plan $(PIN_PLAN) | diff doc/adc_pins.inc - \
		|| { echo "pin plan: FAIL, doc/adc_pins.inc differs from the plan (make adc-pin-table)"; exit 1; }
	@echo "pin plan: doc/adc_pins.inc matches the plan"
pin-plan-eco: $(BUILD)/pur_top_eco/final.def $(BUILD)/pur_group_eco/final.def
	$(PYTHON) scripts/pin_plan.py check --level pur_top --plan $(PIN_PLAN) $(BUILD)/pur_top_eco/final.def
	$(PYTHON) scripts/pin_plan.py check --level pur_group --plan $(GROUP_PIN_PLAN) $(BUILD)/pur_group_eco/final.def
adc-pin-table:
	$(PYTHON) scripts/pin_plan.py adc-table --plan $(PIN_PLAN) > doc/adc_pins.inc
test-pin-plan: $(BUILD)/pur_top/final.def $(BUILD)/pur_group/final.def
	PYTHON=$(PYTHON) BUILD=$(BUILD) PIN_PLAN=$(PIN_PLAN) GROUP_PIN_PLAN=$(GROUP_PIN_PLAN) tests/pin_plan_test.sh

include tools/targets.mk
include scripts/flat_timing.mk
include scripts/targets.mk
include scripts/gatesim.mk
include scripts/random_start.mk
include scripts/handoff.mk
include scripts/signoff.mk
include scripts/ci.mk
