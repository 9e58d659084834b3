# Sign-off of every level

SIGNOFF_CORES ?= 4

# The project's own checks, which the sign-off command does not make
OWN_CHECKS := flat-timing scan-shift reset-x registers-x random-start random-start-gates constant-nets pin-plan targets \
	flat-timing-eco scan-shift-eco reset-x-eco registers-x-eco random-start-eco random-start-gates-eco targets-eco \
	eco-top-unchanged pin-plan-eco

.PHONY: handoff signoff
handoff: pur_group-handoff pur_top-handoff pur_group_eco-handoff pur_top_eco-handoff

# Every level is held to the release bars. A level that must be signed off
# without them goes in SIGNOFF_OPEN_LEVELS with its reason. Both tops passed
# whole release runs with the rows of signoff/pending in place.
SIGNOFF_LEVELS := pur_group pur_top pur_group_eco pur_top_eco
SIGNOFF_OPEN_LEVELS :=
signoff_release = $(if $(filter $(1),$(SIGNOFF_OPEN_LEVELS)),,--release)

# Build both levels of both builds to GDS and their hand-off views, sign off
# each partition before its top, and run the own checks. Every step runs, and
# the target fails at the end if one did. Only SIGNOFF PASS at every level
# signs off.
signoff: handoff
	failed=""; \
	$(foreach level,$(SIGNOFF_LEVELS),\
	signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) $(call signoff_release,$(level)) || failed="$$failed $(level)"; ) \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "signoff: $$level $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	        $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo 'no report')"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and the own checks ran clean"

# Feed points of the top's supplies, from its routed straps
.PHONY: feed-points
feed-points: $(BUILD)/pur_top/final.def scripts/feed_points.py
	$(PYTHON) scripts/feed_points.py $< --out signoff/pur_top_feed.toml

# Antennas behind the partition edge. The kit's antenna deck counts a gate as
# protected by any diode on its net, even one that only a higher metal joins,
# so it passes the nets into the partitions. A run-time copy in the build
# folder drops that credit, and runs on the top's GDS of each build.
ANTENNA_DECKS := $(KLAYOUT_TECH)/drc/rule_decks

# $(call antenna_strict,BUILD_SUFFIX)
define antenna_strict
.PHONY: antenna-strict$(subst _,-,$(1))
antenna-strict$(subst _,-,$(1)): $(BUILD)/pur_top$(1)/final.gds scripts/antenna_report.py
	rm -rf $(BUILD)/antenna$(1) && mkdir -p $(BUILD)/antenna$(1)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(BUILD)/antenna$(1)/strict.drc
	test $$$$(grep -c 'area(d) > 0.16 ? 0 : area' $(BUILD)/antenna$(1)/strict.drc) -ge 1
	start=$$$$(date +%s); klayout -b -r $(BUILD)/antenna$(1)/strict.drc -rd input=$$(abspath $$<) -rd topcell=pur_top \
	    -rd report=$$(abspath $(BUILD)/antenna$(1))/pur_top.lyrdb > $(BUILD)/antenna$(1)/pur_top.log 2>&1; \
	    echo "antenna: deck exit $$$$?, $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/antenna$(1)/pur_top.log
	$(PYTHON) scripts/antenna_report.py $(BUILD)/antenna$(1)/pur_top.lyrdb --log $(BUILD)/antenna$(1)/pur_top.log
endef
$(eval $(call antenna_strict,))
$(eval $(call antenna_strict,_eco))

.PHONY: test-antenna-strict
test-antenna-strict:
	PYTHON=$(PYTHON) tests/antenna_strict_test.sh
