# Tool commands

FLOW_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
PNR_RUN := laypnr -no_splash -threads $(FLOW_THREADS) -exit
PNR_HOOKS := tools/hooks
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1)

# $(call synthesis,LEVEL[,BUILD_NAME]): netlist build/BUILD_NAME/1_synth.v, reports and
# stages in build/BUILD_NAME/synth, from the files and settings of BUILD_NAME (LEVEL by default)
define synthesis
SYNTH_TOP=$(1) SYNTH_FILES="$($(or $(2),$(1))_RTL)" SYNTH_SDC=$($(1)_FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$($(1)_SYNTH_LIBS)" SYNTH_LEFS="$($(1)_SYNTH_LEFS)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT=$(BUILD)/$(or $(2),$(1))/synth SYNTH_NETLIST=$(BUILD)/$(or $(2),$(1))/1_synth.v \
	scripts/run_step.sh $(BUILD)/$(or $(2),$(1)) 1_synth gatesyn $(SYNTH_SCRIPT)
endef

# $(call equivalence,LEVEL[,NETLIST,FOLDER,PORTS,HELD]): a netlist (the synthesized one by
# default) against the RTL, in build/LEVEL/FOLDER (equiv). The checker refuses links and
# inputs in its own folder, so it runs in the real folder with inputs one below.
# The partition's resets come from a gate (register or test_mode), which the checker's
# control rule refuses, so that rule is off and pulses on clears go unchecked. An x that
# the reference's findings name may take any value. PORTS (scan outputs) are taken off
# both designs and HELD inputs (the scan enable) are held at 0, so that a netlist with
# stitched chains is compared in functional operation.
define equivalence
rm -rf $(BUILD)/$(1)/$(or $(3),equiv) && mkdir -p $(BUILD)/$(1)/$(or $(3),equiv)/in
gatesyn ref --top $(1) $(addprefix --lib ,$($(1)_SYNTH_LIBS)) $(addprefix --remove-port ,$(4)) \
	-o $(BUILD)/$(1)/$(or $(3),equiv)/in/ref.v --findings $(BUILD)/$(1)/$(or $(3),equiv)/findings.txt \
	$($(1)_RTL) > $(BUILD)/$(1)/$(or $(3),equiv)/ref.log 2>&1
$(if $(4),$(PYTHON) scripts/drop_ports.py $(or $(2),$(BUILD)/$(1)/1_synth.v) --top $(1) --ports $(4) \
	--out $(BUILD)/$(1)/$(or $(3),equiv)/in/net.v,cp $(or $(2),$(BUILD)/$(1)/1_synth.v) $(BUILD)/$(1)/$(or $(3),equiv)/in/net.v)
cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/$(or $(3),equiv)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$($(1)_SYNTH_LIBS),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$(1)/$(or $(3),equiv)/findings.txt; then \
  echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "control_rule: off"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $($(1)_CLOCKS),clk),'$(clock)'))]"; \
  $(if $(5),echo "constants: {$(subst |, ,$(subst $(eval) ,$(comma) ,$(foreach input,$(5),$(input):|0)))}";) \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "report_json: 'report.json'"; } > $(BUILD)/$(1)/$(or $(3),equiv)/job.yaml
cd $$(realpath $(BUILD)/$(1)/$(or $(3),equiv)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -n 5 eqcheck.log; echo "equivalence: $(1) $(or $(3),equiv) exit $$status"; exit $$status
endef
comma := ,
