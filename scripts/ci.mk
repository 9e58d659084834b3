# Continuous integration steps

CI_DIR := $(BUILD)/ci
CI_CORES ?= 8

.PHONY: ci ci-function ci-flow ci-checks ci-equiv ci-early ci-eco

ci: ci-function ci-flow ci-checks ci-equiv ci-early ci-eco
	@echo "ci: every step passed"

# Sign-off's lock, design, bench, coverage and mutant checks at both levels
ci-function:
	signoff run signoff/pur_group.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/pur_group-function
	signoff run signoff/pur_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/pur_top-function

# The flow at full size, to GDS at both levels
ci-flow:
	$(MAKE) pur_group-gds
	$(MAKE) pur_top-gds

# The project's own checks of the layouts, the flow and the netlists, and
# each check on its faulty inputs
ci-checks: ci-flow
	$(MAKE) pur_group-check-flow
	$(MAKE) pur_top-check-flow
	$(MAKE) check-floorplan
	$(MAKE) constant-nets
	$(MAKE) pin-plan
	$(MAKE) scan-shift
	$(MAKE) reset-x
	$(MAKE) registers-x
	$(MAKE) random-start
	$(MAKE) test-check-floorplan
	$(MAKE) test-check-flow
	$(MAKE) test-scan-shift
	$(MAKE) test-reset-x
	$(MAKE) test-registers-x
	$(MAKE) test-flat-timing
	$(MAKE) test-targets
	$(MAKE) test-hold-cells
	$(MAKE) test-constant-nets
	$(MAKE) test-pin-plan
	$(MAKE) test-random-start

# Each level's last netlist against the RTL
ci-equiv: ci-flow
	$(MAKE) pur_group-equiv-final
	$(MAKE) pur_top-equiv-final

# Sign-off's early checks on each level's placed layout
ci-early: ci-flow
	signoff run signoff/pur_group.toml --early $(BUILD)/pur_group/8_detail_place.def -j $(CI_CORES) --out $(CI_DIR)/pur_group-early
	signoff run signoff/pur_top.toml --early $(BUILD)/pur_top/8_detail_place.def -j $(CI_CORES) --out $(CI_DIR)/pur_top-early

# The late change: sign-off's function checks on the patched sources, its
# layout stage at both levels to GDS, both levels' frozen comparisons, the
# top's layout identity check with its test, its pins against the plan, and
# the own checks that need no sign-off report: scan shift, reset and
# registers from X, and flat timing
ci-eco: ci-flow
	$(MAKE) eco-src
	signoff run signoff/pur_group_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/pur_group_eco-function
	signoff run signoff/pur_top_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/pur_top_eco-function
	$(MAKE) eco
	signoff run signoff/pur_group_eco.toml --only frozen -j $(CI_CORES) --out $(CI_DIR)/pur_group_eco-frozen
	signoff run signoff/pur_top_eco.toml --only frozen -j $(CI_CORES) --out $(CI_DIR)/pur_top_eco-frozen
	$(MAKE) eco-top-unchanged
	$(MAKE) test-eco-top-unchanged
	$(MAKE) pin-plan-eco
	$(MAKE) scan-shift-eco
	$(MAKE) reset-x-eco
	$(MAKE) registers-x-eco
	$(MAKE) flat-timing-eco
