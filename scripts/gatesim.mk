# Gate-level simulations of the final netlists, of the frozen build and of the
# late change's build

include tools/sim.mk

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_LEVELS := pur_group pur_top
GATESIM_LEVELS_eco := pur_group_eco pur_top_eco
GATESIM_BENCHES := tb/pur_scan_tb.sv tb/pur_reset_tb.sv tb/pur_tb.sv scripts/gate_sim.sh scripts/scan_chains.py

# The top runs with the partition's netlist for its four instances
pur_group_GATESIM_NETLISTS := $(BUILD)/pur_group/final.v
pur_top_GATESIM_NETLISTS := $(BUILD)/pur_top/final.v $(BUILD)/pur_group/final.v
pur_group_eco_GATESIM_NETLISTS := $(BUILD)/pur_group_eco/final.v
pur_top_eco_GATESIM_NETLISTS := $(BUILD)/pur_top_eco/final.v $(BUILD)/pur_group_eco/final.v

# $(call gate_sim,CHECK,LEVEL): one simulation in build/gatesim/LEVEL/CHECK
define gate_sim
SIM_RUN="$(GATE_SIM_RUN)" SIM_TIMEOUT=$(GATE_SIM_TIMEOUT) PYTHON=$(PYTHON) \
	scripts/gate_sim.sh $(1) $(2) $(GATESIM_DIR)/$(2)/$(1) $($(2)_GATESIM_NETLISTS)
endef

# $(call gate_sim_levels,CHECK,NAME,LEVELS): every level, then one line for each
define gate_sim_levels
status=0; \
$(foreach level,$(3),$(call gate_sim,$(1),$(level)) || status=1; ) \
echo "$(2):"; \
for level in $(3); do \
	cat $(GATESIM_DIR)/$$level/$(1)/result.txt 2>/dev/null || echo "$$level fail, no result"; \
done; \
exit $$status
endef

.PHONY: scan-shift reset-x scan-shift-eco reset-x-eco test-scan-shift test-reset-x
.PHONY: registers-x registers-x-eco test-registers-x
.PHONY: $(addsuffix -scan-shift,$(GATESIM_LEVELS) $(GATESIM_LEVELS_eco)) $(addsuffix -reset-x,$(GATESIM_LEVELS) $(GATESIM_LEVELS_eco))

$(foreach level,$(GATESIM_LEVELS) $(GATESIM_LEVELS_eco),$(eval $(level)-scan-shift: $($(level)_GATESIM_NETLISTS) $(GATESIM_BENCHES) ; \
	$$(call gate_sim,scan,$(level))))
$(foreach level,$(GATESIM_LEVELS) $(GATESIM_LEVELS_eco),$(eval $(level)-reset-x: $($(level)_GATESIM_NETLISTS) $(GATESIM_BENCHES) ; \
	$$(call gate_sim,reset,$(level))))

scan-shift: $(pur_top_GATESIM_NETLISTS)
	@$(call gate_sim_levels,scan,scan-shift,$(GATESIM_LEVELS))

reset-x: $(pur_top_GATESIM_NETLISTS)
	@$(call gate_sim_levels,reset,reset-x,$(GATESIM_LEVELS))

scan-shift-eco: $(pur_top_eco_GATESIM_NETLISTS)
	@$(call gate_sim_levels,scan,scan-shift-eco,$(GATESIM_LEVELS_eco))

reset-x-eco: $(pur_top_eco_GATESIM_NETLISTS)
	@$(call gate_sim_levels,reset,reset-x-eco,$(GATESIM_LEVELS_eco))

# The top's register test from X, where a reset held from power-up acts on
# its level, with both builds' netlists
registers-x: $(pur_top_GATESIM_NETLISTS) $(GATESIM_BENCHES)
	$(call gate_sim,registers,pur_top)

registers-x-eco: $(pur_top_eco_GATESIM_NETLISTS) $(GATESIM_BENCHES) $(ECO_SRC)/applied
	$(call gate_sim,registers,pur_top_eco)

# Each check on the partition and on its faulty copies
test-scan-shift: $(pur_group_GATESIM_NETLISTS)
	SIM_RUN="$(GATE_SIM_RUN)" SIM_TIMEOUT=$(GATE_SIM_TIMEOUT) PYTHON=$(PYTHON) tests/scan_shift_test.sh

test-reset-x: $(pur_group_GATESIM_NETLISTS)
	SIM_RUN="$(GATE_SIM_RUN)" SIM_TIMEOUT=$(GATE_SIM_TIMEOUT) PYTHON=$(PYTHON) tests/reset_x_test.sh

test-registers-x: $(pur_top_GATESIM_NETLISTS)
	SIM_RUN="$(GATE_SIM_RUN)" SIM_TIMEOUT=$(GATE_SIM_TIMEOUT) PYTHON=$(PYTHON) tests/registers_x_test.sh
