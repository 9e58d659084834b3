# Sign-off of every level

SIGNOFF_CORES ?= 4

# The project's own checks, which the sign-off command does not make
OWN_CHECKS := flat-timing scan-shift reset-x targets

.PHONY: handoff signoff
handoff: pur_group-handoff pur_top-handoff

# Build both levels to GDS and their hand-off views, sign off the partition
# before the top, and run the own checks. Every step runs, and the target
# fails at the end if one did. Only SIGNOFF PASS at both levels signs off.
signoff: handoff
	failed=""; \
	for level in pur_group pur_top; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for level in pur_group pur_top; do \
	    echo "signoff: $$level $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	        $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo 'no report')"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and the own checks ran clean"
