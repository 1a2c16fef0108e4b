# Tool settings and recipes, included by the top-level Makefile

TOOL_THREADS := 8

# Layout, simulation and equivalence, for flow/layout.mk and the test targets
PNR := laypnr
PNR_FLAGS := -threads $(TOOL_THREADS)
PNR_OPTIONS := tools/layout_options.tcl
SIM := poppy
SIM_FLAGS := --threads $(TOOL_THREADS)

# Self-checking testbench in four states from a file list: list, top. No cell delays.
sim_bench = $(SIM) sim $(SIM_FLAGS) -nospecify --top $(2) -f $(1)
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_FLAGS := --threads $(TOOL_THREADS)

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := high
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Slow corner Liberty of the three flavours, then the macros
SYNTH_LIBS := $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Everything that a synthesis stamp holds besides the sources
SYNTH_SETTINGS = $(SYNTH_VERSION) effort=$(SYNTH_EFFORT) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(MACRO_LIBS)

define synth_run
	$(if $(SYNTH_VERSION),,$(error $(SYNTH) does not run))
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@printf '%s\n' $(RTL_$*) > $(@D)/sources.f
	@$(SYNTH) $(SYNTH_SCRIPT) top $* sources $(@D)/sources.f sdc $(SDC_$*) out $(@D) \
	  libs "$(SYNTH_LIBS) $(MACRO_LIBS)" threads $(TOOL_THREADS) effort $(SYNTH_EFFORT) \
	  resets "$(RESETS_$*)" blackboxes "$(BLACKBOXES_$*)" $(1) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
endef

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	@echo "$(SYNTH) $(SYNTH_SCRIPT) $*"
	$(call synth_run)
	@grep -h "FLOW-040" $(@D)/synth.log

# The same synthesis with the units kept apart, for a count by unit. Its
# netlist goes no further, since flat synthesis optimizes across the units.
$(BUILD)/synth/units/%/cells.txt: $(BUILD)/synth/units/%/inputs.sha256
	@echo "$(SYNTH) $(SYNTH_SCRIPT) $* by unit"
	$(call synth_run,units "$(UNITS_$*)")

# Equivalence of the last netlist of a level against its RTL. The scan
# outputs leave both designs, because the chains are stitched after
# synthesis, and scan_en is held at 0. eqcheck refuses paths through a
# link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
EQUIV_SETTINGS = $(shell $(EQUIV) --version 2>/dev/null) $(SYNTH_VERSION) $(EQUIV_JOB) $(SYNTH_LIBS) $(MACRO_LIBS)
comma := ,
space := $(eval) $(eval)
equiv_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
equiv_liberty = $(call equiv_list,$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)'))
equiv_clocks = $(call equiv_list,$(foreach clock,$(CLOCKS_$(1)),'$(clock)'))
equiv_resets = $(subst @, ,$(call equiv_list,$(foreach reset,$(RESETS_$(1)),$(reset):@0)))

$(BUILD)/synth/%/equiv/pass: $(BUILD)/synth/%/equiv/inputs.sha256
	@echo "$(EQUIV) $* on $(NETLIST_$*)"
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/equiv.log $@
	@mkdir -p $(@D)/in
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$*)) --remove-port scan_out --threads $(TOOL_THREADS) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(RTL_$*) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@perl -0pe 's{^(module\s[^(]*\()(.*?\);)}{my ($$head, $$ports) = ($$1, $$2); $$head . ($$ports =~ s/,\s*scan_out\b//r)}sme; \
	  s{^(\s*)output(\s*\[\d+:0\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $(NETLIST_$*) > $(@D)/in/net.v
	@cp -rl $(BUILD)/synth/$*/stages $(@D)/in/stages
	@sed -e "s|TOP|$*|" -e "s|LIBERTY|$(equiv_liberty)|" -e "s|CLOCKS|$(call equiv_clocks,$*)|" \
	  -e "s|RESETS|$(call equiv_resets,$*)|" -e "s|CONTROL_RULE|$(if $(word 2,$(CLOCKS_$*)),off,on)|" \
	  -e "s|THREADS|$(TOOL_THREADS)|" $(EQUIV_JOB) > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(@D)/run.log
	@touch $@

# Lint of the whole design. The clock gate cell is declared with its ports
# alone, so the lint sees it as a box.
LINT_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v
LINT_FLAGS := --rules chip --empty-blackboxes --threads $(TOOL_THREADS) --top rac_top
LINT_SETTINGS = $(SYNTH_VERSION) $(LINT_FLAGS) $(LINT_MODELS)

$(BUILD)/synth/lint/pass: $(BUILD)/synth/lint/inputs.sha256
	@echo "$(SYNTH) lint"
	@rm -f $@
	@printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' \
	  > $(@D)/cells.v
	@$(SYNTH) lint $(LINT_FLAGS) --ours $(@D)/cells.v \
	  $(addprefix --ours ,$(LINT_MODELS)) $(LINT_SOURCES) > $(@D)/lint.log 2>&1 \
	  || { cat $(@D)/lint.log; exit 1; }
	@touch $@

# Each program must run and name its version
.PHONY: tools-check
tools-check:
	@for command in "$(SYNTH) --version" "$(PNR) -version" "$(SIM) --version" "$(EQUIV) --version"; do \
	  version=$$($$command 2>/dev/null) && [ -n "$$version" ] \
	    || { echo "$$command does not run"; exit 1; }; \
	  echo "$$version" | head -1; done
