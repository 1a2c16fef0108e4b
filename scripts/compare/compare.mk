# The flow's timing against the sign-off's, at the same endpoints of the same routed layouts

COMPARE_BUILD := $(BUILD)/compare
COMPARE_LEVELS := rac_channel rac_sched rac_top
COMPARE_MODES := func shift
COMPARE_CORNERS := ss ff
COMPARE_THREADS := 4
COMPARE_TIMEOUT := 1800
# Most slack at an endpoint, in ps, that the flow may read over the
# sign-off's reading. Less slack costs repair and is reported as a band.
COMPARE_LIMIT := 1.0
# Where the sign-off's runs are, with the database and SPEF that each timed
COMPARE_SIGNOFF ?= $(BUILD)/signoff
COMPARE_SIGNOFF_TIMER ?= openroad -no_init -threads $(COMPARE_THREADS) -exit
PYTHON ?= python3

compare_tag = $(if $(filter ss,$(1)),SS,FF)
compare_cells = $(foreach flavor,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_$(call compare_tag,$(1))_nldm_*.lib*)))))
compare_libs = $(call compare_cells,$(2)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(if $(filter rac_top,$(1)),$(foreach level,rac_channel rac_sched,$(BUILD)/$(level)/$(level)_$(2).lib))

.PHONY: flow-compare

# One pair of sessions: level, mode, corner. The sign-off's reading picks
# the endpoints, and the flow's reading times the same ones. The flow's
# extraction writes its files into the level's folder, so the flow's
# sessions of one level take turns.
define compare_rules
$(COMPARE_BUILD)/$(1)/$(2)_$(3)/flow.tsv: $(BUILD)/$(1)/final.odb $(COMPARE_SIGNOFF)/$(1)/layout/final.odb
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "timing of $(1) $(2) $(3) as the sign-off and the flow read it"
	@COMPARE_SIDE=signoff COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SDC=constraints/$(1)_$(2).sdc \
	  COMPARE_OUT=$$(@D)/signoff.tsv COMPARE_LIBS="$(call compare_libs,$(1),$(3))" \
	  COMPARE_ODB=$(COMPARE_SIGNOFF)/$(1)/layout/final.odb \
	  COMPARE_SPEF=$(COMPARE_SIGNOFF)/$(1)/parasitics/$(call compare_tag,$(3)).spef \
	  timeout $(COMPARE_TIMEOUT) $(COMPARE_SIGNOFF_TIMER) scripts/compare/timing.tcl > $$(@D)/signoff.log 2>&1 \
	  || { tail -5 $$(@D)/signoff.log; exit 1; }
	@COMPARE_SIDE=flow COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SDC=constraints/$(1)_$(2).sdc \
	  COMPARE_OUT=$$@.new COMPARE_ENDPOINTS=$$(@D)/signoff.tsv PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
	  BUILD_DIR=$(BUILD)/$(1) EXTRACTOR="$(EXTRACTOR)" \
	  flock $(BUILD)/$(1)/compare.lock timeout $(COMPARE_TIMEOUT) $(PNR) -threads $(COMPARE_THREADS) -exit scripts/compare/timing.tcl > $$(@D)/flow.log 2>&1 \
	  || { tail -5 $$(@D)/flow.log; exit 1; }
	@mv $$@.new $$@

compare_tables += $(COMPARE_BUILD)/$(1)/$(2)_$(3)/flow.tsv
endef

$(foreach level,$(COMPARE_LEVELS),$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS), \
  $(eval $(call compare_rules,$(level),$(mode),$(corner))))))

flow-compare: $(compare_tables)
	@$(PYTHON) -B scripts/compare/report.py --limit $(COMPARE_LIMIT) --out $(COMPARE_BUILD)/summary.txt \
	  $(foreach table,$(compare_tables),$(dir $(table)))

# One table with the flow's slacks raised by 5 ps must fail
.PHONY: flow-compare-fails
flow-compare-fails: $(COMPARE_BUILD)/rac_sched/func_ff/flow.tsv
	@rm -rf $(COMPARE_BUILD)/bad && mkdir -p $(COMPARE_BUILD)/bad/rac_sched/func_ff
	@cp $(COMPARE_BUILD)/rac_sched/func_ff/signoff.tsv $(COMPARE_BUILD)/bad/rac_sched/func_ff/
	@awk 'BEGIN { FS = OFS = "\t" } { $$6 = $$6 + 5 } { print }' $(COMPARE_BUILD)/rac_sched/func_ff/flow.tsv \
	  > $(COMPARE_BUILD)/bad/rac_sched/func_ff/flow.tsv
	@$(PYTHON) -B scripts/compare/report.py --limit $(COMPARE_LIMIT) --out $(COMPARE_BUILD)/bad/summary.txt \
	  $(COMPARE_BUILD)/bad/rac_sched/func_ff > $(COMPARE_BUILD)/bad/run.log 2>&1 \
	  && { echo "the comparison passed slacks raised by 5 ps"; exit 1; } || true
	@grep -q "^FLOW AGAINST SIGN-OFF: [0-9]* problems" $(COMPARE_BUILD)/bad/run.log \
	  || { cat $(COMPARE_BUILD)/bad/run.log; exit 1; }
	@tail -1 $(COMPARE_BUILD)/bad/run.log
	@echo "the comparison rejects the flow's slacks raised by 5 ps"
