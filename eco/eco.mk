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
