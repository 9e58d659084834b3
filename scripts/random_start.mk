# Register run from random two-state start states, with reset held from time 0

RANDOM_START_DIR := $(BUILD)/random_start
RANDOM_START_COUNT ?= 200
RANDOM_START_GATE_COUNT ?= 160
RANDOM_START_JOBS ?= 8
RANDOM_START_SOURCE ?= $(CURDIR)
RANDOM_START_LEVELS := pur_top pur_group
RANDOM_START_GATE_LEVELS ?= pur_top
RANDOM_START_GATE_NETLISTS ?= $(pur_top_GATESIM_NETLISTS)
RANDOM_START_GATE_NETLISTS_eco ?= $(pur_top_eco_GATESIM_NETLISTS)
RANDOM_START_SCRIPTS := scripts/random_start.sh scripts/gate_sim.sh

# $(call random_start,MODE,LEVEL,COUNT,SIMULATOR[,NETLISTS]): one run of COUNT starts
define random_start
SIM_RUN="$(4)" SIM_OPTIONS="$(RANDOM_START_OPTIONS)" SIM_WARNING="$(RANDOM_START_WARNING)" \
	SIM_TIMEOUT=$(RANDOM_START_TIMEOUT) JOBS=$(RANDOM_START_JOBS) SOURCE=$(RANDOM_START_SOURCE) \
	BUILD=$(BUILD) PYTHON=$(PYTHON) \
	scripts/random_start.sh $(1) $(2) $(RANDOM_START_DIR)/$(1)/$(2) $(3) $(5)
endef

# $(call random_start_summary,MODE,LEVELS): each level's summary line, then the status
define random_start_summary
for level in $(2); do \
	cat $(RANDOM_START_DIR)/$(1)/$$level/summary.txt 2>/dev/null || echo "random start: $$level $(1): no result"; \
done; \
exit $$status
endef

.PHONY: random-start random-start-eco random-start-gates random-start-gates-eco test-random-start

# Start every register of the level (pur_top), or only the partition's with
# the rest of the design from X (pur_group), at random
random-start: $(RANDOM_START_SCRIPTS)
	@status=0; \
	$(foreach level,$(RANDOM_START_LEVELS),$(call random_start,rtl,$(level),$(RANDOM_START_COUNT),$(RANDOM_START_SIM)) || status=1; ) \
	$(call random_start_summary,rtl,$(RANDOM_START_LEVELS))

random-start-eco: $(RANDOM_START_SCRIPTS) $(ECO_SRC)/applied
	@status=0; \
	$(foreach level,$(addsuffix _eco,$(RANDOM_START_LEVELS)),$(call random_start,rtl,$(level),$(RANDOM_START_COUNT),$(RANDOM_START_SIM)) || status=1; ) \
	$(call random_start_summary,rtl,$(addsuffix _eco,$(RANDOM_START_LEVELS)))

# The final netlists of the top and the partition, every register at random.
# A partition start (pur_group) leaves the top timed and in four states, so it
# takes about 100 s against 20 s, and runs only where RANDOM_START_GATE_LEVELS
# names it.
random-start-gates: $(RANDOM_START_SCRIPTS) $(RANDOM_START_GATE_NETLISTS)
	@status=0; \
	$(foreach level,$(RANDOM_START_GATE_LEVELS),$(call random_start,gates,$(level),$(RANDOM_START_GATE_COUNT),$(RANDOM_START_GATE_SIM),$(RANDOM_START_GATE_NETLISTS)) || status=1; ) \
	$(call random_start_summary,gates,$(RANDOM_START_GATE_LEVELS))

random-start-gates-eco: $(RANDOM_START_SCRIPTS) $(RANDOM_START_GATE_NETLISTS_eco) $(ECO_SRC)/applied
	@status=0; \
	$(foreach level,$(addsuffix _eco,$(RANDOM_START_GATE_LEVELS)),$(call random_start,gates,$(level),$(RANDOM_START_GATE_COUNT),$(RANDOM_START_GATE_SIM),$(RANDOM_START_GATE_NETLISTS_eco)) || status=1; ) \
	$(call random_start_summary,gates,$(addsuffix _eco,$(RANDOM_START_GATE_LEVELS)))

# Release 1.4's RTL, whose clock gates stay shut in reset, must fail
test-random-start: $(RANDOM_START_SCRIPTS)
	SIM_RUN="$(RANDOM_START_SIM)" SIM_OPTIONS="$(RANDOM_START_OPTIONS)" SIM_WARNING="$(RANDOM_START_WARNING)" \
	SIM_TIMEOUT=$(RANDOM_START_TIMEOUT) BUILD=$(BUILD) PYTHON=$(PYTHON) tests/random_start_test.sh
