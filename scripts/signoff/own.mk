# Own sign-off checks, for the targets that the sign-off command does not measure

OWN_BUILD := $(BUILD)/own
OWN_PARTITIONS := rac_channel rac_sched
OWN_LEVELS := $(OWN_PARTITIONS) rac_top
OWN_INSTANCES_rac_channel := u_channel0 u_channel1 u_channel2 u_channel3
OWN_INSTANCES_rac_sched := u_sched
OWN_COPIES_rac_channel := $(words $(OWN_INSTANCES_rac_channel))
OWN_COPIES_rac_sched := 1
OWN_COPIES_rac_top := 1
OWN_MODES := func shift
OWN_CORNERS := ss ff
OWN_TIMEOUT := 1800
OWN_PENDING := signoff/pending
PYTHON ?= python3

# Limits in ps and percent. The SLVT limit is the Makefile's SLVT_LIMIT, and
# the IR shares of the levels come from their limits files.
OWN_INSERTION_LIMIT := 640
OWN_PARTITION_SKEW := 60
OWN_HIERARCHY_SKEW := 120
OWN_PORT_SKEW := 40
OWN_BUDGET_rac_channel := 280
OWN_BUDGET_rac_sched := 240
OWN_BUDGET_TOLERANCE := 20
# A channel's latest SRAM pin sits about 342 ps after its clock pin's
# arrival at the top, so its mean may pass the budget by 15 ps at most to
# keep that pin inside 640 ps (the clock budget, "Budgets and limits")
OWN_BUDGET_LATE_rac_channel := 15
OWN_BUDGET_LATE_rac_sched := 20
OWN_HOLD_LIMIT := 7
OWN_IR_LIMIT := 2.5

# Aims of release 1.2. They are printed after the verdict and never change it.
# Hold cells in percent of the level's cell area, counted as hold_buffers.py does.
# Release 1.1's aim for the channel, kept
OWN_AIM_HOLD_rac_channel := 3.2
# Release 1.1's aim for the scheduler, open for its ports into the request unit (review row D7)
OWN_AIM_HOLD_rac_sched := 3.3
# The top's share in release 1.0, which was release 1.1's aim for the top too
OWN_AIM_HOLD_rac_top := 4.44
# Flat setup at SS (ps) at the client inputs in func mode, release 1.1's aim, missed at +3.9 ps (review row D1)
OWN_AIM_CLIENT_SETUP := 20
# Flat hold at FF (ps) at the client inputs in func mode, release 1.1's aim, met at +17.1 ps
OWN_AIM_CLIENT_HOLD := 10
# Power in mW (power_mw of the sign-off) of release 1.1 at each level, which release 1.2 must not pass
OWN_AIM_POWER_rac_channel := 79.95
OWN_AIM_POWER_rac_sched := 29.45
OWN_AIM_POWER_rac_top := 373.70

own_comma := ,
own_space := $(eval) $(eval)

# Parasitics and netlists: the sign-off's extraction, else the flow's, else
# our own from each level's latest database, extracted once it is routed.
# The flow's are taken as LEVEL_CORNER.spef beside final.v, once it writes
# them. OWN_PARASITICS can name a source.
OWN_PARASITICS ?= auto
own_tag = $(if $(filter ss,$(1)),SS,FF)
own_files_signoff = $(BUILD)/signoff/$(1)/layout/final.v \
  $(foreach corner,$(OWN_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(call own_tag,$(corner)).spef)
own_files_flow = $(BUILD)/$(1)/final.v $(foreach corner,$(OWN_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef)
own_files_own = $(OWN_BUILD)/views/$(1)/netlist.v $(OWN_BUILD)/views/$(1)/parasitics.spef \
  $(OWN_BUILD)/views/$(1)/parasitics.spef
own_missing = $(strip $(foreach level,$(OWN_LEVELS),$(filter-out $(wildcard $(call own_files_$(1),$(level))),$(call own_files_$(1),$(level)))))
own_source := $(if $(filter auto,$(OWN_PARASITICS)),$(firstword \
  $(foreach source,signoff flow,$(if $(call own_missing,$(source)),,$(source))) own),$(OWN_PARASITICS))

# The newest database of the stages is taken, since a stage that runs again
# leaves the later ones stale. OWN_STAGES=2_place, for example, times the
# placed databases whatever else exists.
OWN_STAGES ?= final 5_eco 5_route 4_groute 3_cts 2_place
own_newest = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(OWN_STAGES),$(BUILD)/$(1)/$(stage).$(2))) 2>/dev/null))
own_database = $(call own_newest,$(1),odb)
own_netlist = $(word 1,$(call own_files_$(own_source),$(1)))
own_spef = $(word $(if $(filter ss,$(2)),2,3),$(call own_files_$(own_source),$(1)))
own_text_signoff = parasitics extracted by the sign-off
own_text_flow = parasitics extracted by the flow
own_method = $(if $(filter final.odb 5_eco.odb 5_route.odb,$(notdir $(call own_database,$(1)))),extracted,estimated)
own_text_own = $(subst @,$(own_space),$(subst $(own_space),$(own_comma)$(own_space),$(foreach level,$(1),$(level)@$(notdir $(call own_database,$(level)))@$(call own_method,$(level)))))

# A partition alone is read as the top, in the flat design by its copies
own_paths = $(if $(word 2,$(2)),$(if $(filter rac_top,$(1)),.,$(OWN_INSTANCES_$(1))),.)
own_spefs = $(foreach level,$(1),$(foreach path,$(call own_paths,$(level),$(1)),$(path)=$(call own_spef,$(level),$(2))))

.PHONY: own-checks own-checks-fails own-views own-flat-timing own-clock-report own-hold-buffers \
  own-slvt-share own-ir-split own-power-aims

# Our own parasitics are made again when a level's database changes
define own_view
	@database=$(call own_database,$(1)); folder=$(OWN_BUILD)/views/$(1); mkdir -p $$folder; \
	if [ -z "$$database" ]; then \
	  echo "no database of $(1) in $(BUILD)/$(1)"; rm -f $$folder/parasitics.spef; \
	elif [ ! -s $$folder/parasitics.spef ] || [ $$database -nt $$folder/parasitics.spef ] \
	    || [ "$$(cat $$folder/database.txt 2>/dev/null)" != $$database ]; then \
	  echo "parasitics of $(1) from $$database"; rm -f $$folder/database.txt; \
	  PLATFORM_DIR=$(PLATFORM_DIR) OWN_DATABASE=$$database OWN_OUT=$$folder \
	    timeout $(OWN_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/signoff/level_parasitics.tcl > $$folder/parasitics.log 2>&1 \
	    && echo $$database > $$folder/database.txt \
	    || { tail -5 $$folder/parasitics.log; rm -f $$folder/parasitics.spef; }; \
	fi

endef

own-views:
	$(if $(PNR),,$(error PNR is not set: include tools/tools.mk))
	@echo "parasitics: $(own_source)"
	$(if $(filter own,$(own_source)),$(foreach level,$(OWN_LEVELS),$(call own_view,$(level))))

# One run of a timing script: name, script, top, mode, corner, levels, budget.
# No run stops make, since its result.txt carries the verdict.
define own_timing_rules
own_runs_$(notdir $(basename $(2))) += $(1)

.PHONY: own-run-$(1)
own-run-$(1): own-views
	@rm -rf $(OWN_BUILD)/$(1) && mkdir -p $(OWN_BUILD)/$(1)
	@echo "$(notdir $(2)) $(3) $(4) $(5)"
	@PLATFORM_DIR=$(PLATFORM_DIR) OWN_TOP=$(3) OWN_MODE=$(4) OWN_CORNER=$(5) OWN_OUT=$(OWN_BUILD)/$(1) \
	  OWN_SDC=constraints/$(3)_$(4).sdc OWN_NETLISTS="$(foreach level,$(6),$(call own_netlist,$(level)))" \
	  OWN_SPEFS="$(call own_spefs,$(6),$(5))" OWN_SOURCE="$(call own_text_$(own_source),$(6))" \
	  OWN_BUDGET=$(7) OWN_BUDGET_TOLERANCE=$(OWN_BUDGET_TOLERANCE) OWN_BUDGET_LATE=$(OWN_BUDGET_LATE_$(3)) OWN_INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) \
	  OWN_PARTITION_SKEW=$(OWN_PARTITION_SKEW) OWN_HIERARCHY_SKEW=$(OWN_HIERARCHY_SKEW) \
	  OWN_PORT_SKEW=$(OWN_PORT_SKEW) OWN_AIM_CLIENT_SETUP=$(OWN_AIM_CLIENT_SETUP) OWN_AIM_CLIENT_HOLD=$(OWN_AIM_CLIENT_HOLD) \
	  timeout $(OWN_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit $(2) > $(OWN_BUILD)/$(1)/run.log 2>&1 || true
endef

# Flat timing in both modes at both corners
own_flat_timing = $(call own_timing_rules,flat_timing/$(1)_$(2),scripts/signoff/flat_timing.tcl,rac_top,$(1),$(2),$(OWN_LEVELS))
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_timing,$(mode),$(corner)))))

# Clock of each partition alone, with its budget at SS, and of the flat top
own_budget = $(if $(filter ss,$(2)),$(OWN_BUDGET_$(1)))
own_clock = $(call own_timing_rules,clock/$(1)_$(2),scripts/signoff/clock_report.tcl,$(1),func,$(2),$(3),$(call own_budget,$(1),$(2)))
$(foreach level,$(OWN_PARTITIONS),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_clock,$(level),$(corner),$(level)))))
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_clock,rac_top,$(corner),$(OWN_LEVELS))))

# Cells of each level from its latest DEF
own_def = $(or $(call own_newest,$(1),def),$(BUILD)/$(1)/placed.def)
OWN_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(foreach level,$(OWN_PARTITIONS),$(BUILD)/$(level)/$(level).lef)

.PHONY: own-run-hold_buffers own-run-slvt_share own-run-ir_split own-run-power_aims
own-run-hold_buffers:
	@rm -rf $(OWN_BUILD)/hold_buffers && mkdir -p $(OWN_BUILD)/hold_buffers
	@$(PYTHON) -B scripts/signoff/hold_buffers.py $(foreach level,$(OWN_LEVELS),--level $(level)=$(call own_def,$(level))) \
	  $(addprefix --lef ,$(OWN_LEFS)) --limit $(OWN_HOLD_LIMIT) \
	  $(foreach level,$(OWN_LEVELS),--aim $(level)=$(OWN_AIM_HOLD_$(level))) \
	  --out $(OWN_BUILD)/hold_buffers/result.txt > $(OWN_BUILD)/hold_buffers/run.log 2>&1 || true

# Hold cells of each level by the class of path that holds them, a report
# for the hold closure record
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(OWN_BUILD)/hold_classes
	@for level in $(OWN_LEVELS); do \
	  def=$$(ls -t $(foreach stage,final 5_eco 5_route,$(BUILD)/$$level/$(stage).def) 2>/dev/null | head -1); \
	  test -n "$$def" || { echo "no routed DEF of $$level"; exit 1; }; \
	  $(PYTHON) -B scripts/signoff/hold_classes.py --def $$def $(addprefix --lef ,$(OWN_LEFS)) \
	    > $(OWN_BUILD)/hold_classes/$$level.txt || { cat $(OWN_BUILD)/hold_classes/$$level.txt; exit 1; }; \
	  echo "$$level ($$def)"; head -12 $(OWN_BUILD)/hold_classes/$$level.txt; \
	done

own-run-slvt_share:
	$(if $(SLVT_LIMIT),,$(error SLVT_LIMIT is not set: include this file from the Makefile))
	@rm -rf $(OWN_BUILD)/slvt_share && mkdir -p $(OWN_BUILD)/slvt_share
	@$(PYTHON) -B scripts/signoff/slvt_share.py \
	  $(foreach level,$(OWN_LEVELS),--level $(level)=$(OWN_COPIES_$(level))=$(call own_def,$(level))) \
	  $(addprefix --lef ,$(OWN_LEFS)) --limit $(SLVT_LIMIT) --out $(OWN_BUILD)/slvt_share/result.txt \
	  > $(OWN_BUILD)/slvt_share/run.log 2>&1 || true

# IR drop from the last sign-off report of each level
own-run-ir_split:
	@rm -rf $(OWN_BUILD)/ir_split && mkdir -p $(OWN_BUILD)/ir_split
	@$(PYTHON) -B scripts/signoff/ir_split.py --top rac_top=$(BUILD)/signoff/rac_top/report.json \
	  $(foreach level,$(OWN_PARTITIONS),--partition $(level)=$(BUILD)/signoff/$(level)/report.json) \
	  --limits signoff --limit $(OWN_IR_LIMIT) --out $(OWN_BUILD)/ir_split/result.txt \
	  > $(OWN_BUILD)/ir_split/run.log 2>&1 || true

# Power of each level from its last sign-off report
own_power_levels = $(foreach level,$(OWN_LEVELS),--level $(level)=$(OWN_AIM_POWER_$(level))=$(1)/$(level)$(2))

own-run-power_aims:
	@rm -rf $(OWN_BUILD)/power_aims && mkdir -p $(OWN_BUILD)/power_aims
	@$(PYTHON) -B scripts/signoff/power_aims.py $(call own_power_levels,$(BUILD)/signoff,/report.json) \
	  --out $(OWN_BUILD)/power_aims/result.txt > $(OWN_BUILD)/power_aims/run.log 2>&1 || true

# Verdicts. Rows of other checks in the pending list are left alone, and a
# target for one script judges only the rows of its own keys.
own_results = $(foreach run,$(1),$(subst /,_,$(run))=$(OWN_BUILD)/$(run)/result.txt)
OWN_KEY_PREFIXES := flat_timing_ clock_ hold_buffers_ slvt_share_ ir_split_

# The aims that each run must give, by the run's name in the verdict
OWN_AIMS_flat_timing_func_ss := flat_timing_client_setup_func_ss
OWN_AIMS_flat_timing_func_ff := flat_timing_client_hold_func_ff
OWN_AIMS_hold_buffers := $(addprefix hold_buffers_share_,$(OWN_LEVELS))
OWN_AIMS_power_aims := $(addprefix power_,$(OWN_LEVELS))
own_aims = $(foreach run,$(subst /,_,$(1)),$(foreach key,$(OWN_AIMS_$(run)),--aim $(run)=$(key)))

# Verdict of runs, options, and runs of aims only
own_verdict = $(PYTHON) -B scripts/signoff/own_verdict.py --pending $(OWN_PENDING) \
  $(addprefix --prefix ,$(OWN_KEY_PREFIXES)) $(2) $(call own_aims,$(1) $(3)) \
  $(addprefix --aim-run ,$(call own_results,$(3))) $(call own_results,$(1))

own-flat-timing: $(addprefix own-run-,$(own_runs_flat_timing))
	@$(call own_verdict,$(own_runs_flat_timing),--only)

own-clock-report: $(addprefix own-run-,$(own_runs_clock_report))
	@$(call own_verdict,$(own_runs_clock_report),--only)

own-hold-buffers: own-run-hold_buffers
	@$(call own_verdict,hold_buffers,--only)

own-slvt-share: own-run-slvt_share
	@$(call own_verdict,slvt_share,--only)

own-ir-split: own-run-ir_split
	@$(call own_verdict,ir_split,--only)

own-power-aims: own-run-power_aims
	@$(call own_verdict,,--only,power_aims)

own_runs_all = $(own_runs_flat_timing) $(own_runs_clock_report) hold_buffers slvt_share ir_split
own_aim_runs := power_aims

own-checks: $(addprefix own-run-,$(own_runs_all) $(own_aim_runs))
	@$(call own_verdict,$(own_runs_all),,$(own_aim_runs))

# Bad inputs. Each must make its check miss the item named, with a figure.
OWN_BAD := $(OWN_BUILD)/bad
OWN_BAD_SPEF_SCALE := 200

.PHONY: own-fails-flat-timing own-fails-clock-report own-fails-hold-buffers own-fails-slvt-share \
  own-fails-ir-split own-fails-power-aims own-fails-aims

own-checks-fails: own-fails-flat-timing own-fails-clock-report own-fails-hold-buffers own-fails-slvt-share \
  own-fails-ir-split own-fails-power-aims own-fails-aims

# Check the result of a bad run: folder, key, pattern that the miss must match
define own_expect_miss
	@grep -h -e "^MISS" $(1)/run.log || true
	@grep -q "^end$$" $(1)/result.txt && grep -q "^miss $(2)  $(3)" $(1)/result.txt \
	  || { echo "the check did not miss $(2) as it must"; exit 1; }
endef

# The capacitance of every net in one channel copy's parasitics, scaled up,
# must fail shift setup in that copy and in the top registers that it feeds,
# and in no other partition
own_bad_spefs = $(foreach entry,$(call own_spefs,$(OWN_LEVELS),ss),$(if $(filter u_channel2=%,$(entry)),u_channel2=$(OWN_BAD)/flat_timing/channel.spef,$(entry)))

own-fails-flat-timing: own-views
	@rm -rf $(OWN_BAD)/flat_timing && mkdir -p $(OWN_BAD)/flat_timing
	@awk '/^\*CAP/ { inside = 1 } /^\*(RES|END)/ { inside = 0 } \
	  inside && $$1 ~ /^[0-9]+$$/ { $$NF = $$NF * $(OWN_BAD_SPEF_SCALE) } { print }' \
	  $(call own_spef,rac_channel,ss) > $(OWN_BAD)/flat_timing/channel.spef
	@PLATFORM_DIR=$(PLATFORM_DIR) OWN_TOP=rac_top OWN_MODE=shift OWN_CORNER=ss OWN_OUT=$(OWN_BAD)/flat_timing \
	  OWN_SDC=constraints/rac_top_shift.sdc OWN_NETLISTS="$(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))" \
	  OWN_SPEFS="$(own_bad_spefs)" OWN_SOURCE="u_channel2 capacitance x $(OWN_BAD_SPEF_SCALE)" \
	  OWN_AIM_CLIENT_SETUP=$(OWN_AIM_CLIENT_SETUP) OWN_AIM_CLIENT_HOLD=$(OWN_AIM_CLIENT_HOLD) \
	  timeout $(OWN_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/signoff/flat_timing.tcl \
	  > $(OWN_BAD)/flat_timing/run.log 2>&1 && { echo "flat timing passed the bad parasitics"; exit 1; } || true
	$(call own_expect_miss,$(OWN_BAD)/flat_timing,flat_timing_setup_shift_ss,-[0-9.]* ps at u_channel2/)
	@! grep "^miss flat_timing_setup_shift_ss" $(OWN_BAD)/flat_timing/result.txt \
	  | grep -q -e "u_channel[013] [0-9]" -e "u_sched [0-9]" \
	  || { echo "endpoints in other partitions failed too"; exit 1; }
	@echo "flat timing rejects the scaled parasitics of u_channel2"

# The scheduler's flops and SRAMs against a budget of 150 ps
own-fails-clock-report: own-views
	@rm -rf $(OWN_BAD)/clock && mkdir -p $(OWN_BAD)/clock
	@PLATFORM_DIR=$(PLATFORM_DIR) OWN_TOP=rac_sched OWN_MODE=func OWN_CORNER=ss OWN_OUT=$(OWN_BAD)/clock \
	  OWN_SDC=constraints/rac_sched_func.sdc OWN_NETLISTS="$(call own_netlist,rac_sched)" \
	  OWN_SPEFS=".=$(call own_spef,rac_sched,ss)" OWN_SOURCE="budget of 150 ps" OWN_BUDGET=150 \
	  OWN_BUDGET_TOLERANCE=$(OWN_BUDGET_TOLERANCE) OWN_BUDGET_LATE=$(OWN_BUDGET_LATE_rac_sched) OWN_INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) \
	  OWN_PARTITION_SKEW=$(OWN_PARTITION_SKEW) OWN_HIERARCHY_SKEW=$(OWN_HIERARCHY_SKEW) OWN_PORT_SKEW=$(OWN_PORT_SKEW) \
	  timeout $(OWN_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/signoff/clock_report.tcl \
	  > $(OWN_BAD)/clock/run.log 2>&1 && { echo "the clock report passed a budget of 150 ps"; exit 1; } || true
	$(call own_expect_miss,$(OWN_BAD)/clock,clock_budget_rac_sched_flops,mean [0-9.]* ps against 150 )
	@echo "the clock report rejects the scheduler against a budget of 150 ps"

# Every eighth cell of the channel renamed as a hold buffer, beside a
# scheduler DEF that is missing. Both hold-cell aims must be missed.
own_bad_hold = $(OWN_BAD)/hold_buffers/result.txt

own-fails-hold-buffers:
	@rm -rf $(OWN_BAD)/hold_buffers && mkdir -p $(OWN_BAD)/hold_buffers
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && ++count % 8 == 0 { $$2 = "hold" count } { print }' \
	  $(call own_def,rac_channel) > $(OWN_BAD)/hold_buffers/rac_channel.def
	@$(PYTHON) -B scripts/signoff/hold_buffers.py --level rac_channel=$(OWN_BAD)/hold_buffers/rac_channel.def \
	  --level rac_sched=$(OWN_BAD)/hold_buffers/missing.def $(addprefix --lef ,$(OWN_LEFS)) --limit $(OWN_HOLD_LIMIT) \
	  --aim rac_channel=$(OWN_AIM_HOLD_rac_channel) --aim rac_sched=$(OWN_AIM_HOLD_rac_sched) --out $(own_bad_hold) \
	  > $(OWN_BAD)/hold_buffers/run.log 2>&1 && { echo "the hold buffer check passed the renamed cells"; exit 1; } || true
	$(call own_expect_miss,$(OWN_BAD)/hold_buffers,hold_buffers_rac_channel,[0-9.]*% (under $(OWN_HOLD_LIMIT)))
	@grep -h "^AIM" $(OWN_BAD)/hold_buffers/run.log
	@grep -q "^aim hold_buffers_share_rac_channel  [0-9.]*% (at most $(OWN_AIM_HOLD_rac_channel)) MISSED$$" $(own_bad_hold) \
	  || { echo "the hold-cell aim of the channel was not missed"; exit 1; }
	@grep -q "^aim hold_buffers_share_rac_sched  not measured: .* MISSED$$" $(own_bad_hold) \
	  || { echo "the hold-cell aim of the scheduler was not missed as unmeasured"; exit 1; }
	@echo "the hold buffer check rejects the renamed cells and misses both aims"

# Every second RVT cell of the channel swapped for its SLVT twin
own-fails-slvt-share:
	$(if $(SLVT_LIMIT),,$(error SLVT_LIMIT is not set: include this file from the Makefile))
	@rm -rf $(OWN_BAD)/slvt_share && mkdir -p $(OWN_BAD)/slvt_share
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /_R$$/ && ++count % 2 == 0 { sub(/_R$$/, "_SL", $$3) } { print }' \
	  $(call own_def,rac_channel) > $(OWN_BAD)/slvt_share/rac_channel.def
	@$(PYTHON) -B scripts/signoff/slvt_share.py --level rac_channel=1=$(OWN_BAD)/slvt_share/rac_channel.def \
	  $(addprefix --lef ,$(OWN_LEFS)) --limit $(SLVT_LIMIT) --out $(OWN_BAD)/slvt_share/result.txt \
	  > $(OWN_BAD)/slvt_share/run.log 2>&1 && { echo "the SLVT check passed the swapped cells"; exit 1; } || true
	$(call own_expect_miss,$(OWN_BAD)/slvt_share,slvt_share_rac_channel,[0-9.]*% (at most $(SLVT_LIMIT)))
	@echo "the SLVT check rejects the swapped cells"

# Reports in which the scheduler drops 0.7% of VDD, over its share, so the
# sum on VDD is 2.6%. VSS stays within 2.5% and must pass.
own_bad_report = printf '{"verdict": "FAIL", "figures": {"ir_drop_pct": %s}, "checks": {"ir": {"status": "%s", \
  "items": [{"name": "VDD", "text": "%s%% of the supply"}, {"name": "VSS", "text": "%s%% of the supply"}]}}}\n' \
  $(2) $(3) $(4) $(5) > $(OWN_BAD)/ir_split/$(1).json

own-fails-ir-split:
	@rm -rf $(OWN_BAD)/ir_split && mkdir -p $(OWN_BAD)/ir_split
	@$(call own_bad_report,rac_top,1.9,pass,1.9,1.7)
	@$(call own_bad_report,rac_channel,0.45,pass,0.45,0.40)
	@$(call own_bad_report,rac_sched,0.7,fail,0.7,0.3)
	@$(PYTHON) -B scripts/signoff/ir_split.py --top rac_top=$(OWN_BAD)/ir_split/rac_top.json \
	  $(foreach level,$(OWN_PARTITIONS),--partition $(level)=$(OWN_BAD)/ir_split/$(level).json) \
	  --limits signoff --limit $(OWN_IR_LIMIT) --out $(OWN_BAD)/ir_split/result.txt \
	  > $(OWN_BAD)/ir_split/run.log 2>&1 && { echo "the IR split passed 2.6% on VDD"; exit 1; } || true
	$(call own_expect_miss,$(OWN_BAD)/ir_split,ir_split_VDD,2.60% (at most $(OWN_IR_LIMIT)) = rac_top 1.90 + rac_sched 0.70)
	@grep -q "^pass ir_split_VSS  2.10% " $(OWN_BAD)/ir_split/result.txt \
	  || { echo "the IR split did not pass VSS at 2.1%"; exit 1; }
	@grep -h "^PASS" $(OWN_BAD)/ir_split/run.log
	@echo "the IR split rejects 2.6% on VDD and passes 2.1% on VSS"

# Reports with the channel 0.0049 mW over its aim, which rounds to the aim
# and must meet it, the scheduler 0.01 mW over and the top without power_mw.
# A run without the channel's report must fail too.
own_power_report = printf '{"figures": {%s}}\n' '$(2)' > $(OWN_BAD)/power_aims/$(1).json
own_bad_power = $(OWN_BAD)/power_aims/result.txt

own-fails-power-aims:
	@rm -rf $(OWN_BAD)/power_aims && mkdir -p $(OWN_BAD)/power_aims/missing
	@$(call own_power_report,rac_channel,"power_mw": $(OWN_AIM_POWER_rac_channel)49)
	@$(call own_power_report,rac_sched,"power_mw": $(shell awk "BEGIN { printf \"%.2f\", $(OWN_AIM_POWER_rac_sched) + 0.01 }"))
	@$(call own_power_report,rac_top,"ir_drop_pct": 1.08)
	@$(PYTHON) -B scripts/signoff/power_aims.py $(call own_power_levels,$(OWN_BAD)/power_aims,.json) \
	  --out $(own_bad_power) > $(OWN_BAD)/power_aims/run.log 2>&1 \
	  && { echo "the power aims passed a report without power_mw"; exit 1; } || true
	@cat $(OWN_BAD)/power_aims/run.log
	@grep -q "^end$$" $(own_bad_power) \
	  && grep -q "^aim power_rac_channel  $(OWN_AIM_POWER_rac_channel) mW (at most $(OWN_AIM_POWER_rac_channel)) MET$$" $(own_bad_power) \
	  && grep -q "^aim power_rac_sched  [0-9.]* mW (at most $(OWN_AIM_POWER_rac_sched)) MISSED$$" $(own_bad_power) \
	  && grep -q "^aim power_rac_top  not measured: .* gives no power_mw MISSED$$" $(own_bad_power) \
	  || { echo "the power aims did not meet the channel and miss the scheduler and the top"; exit 1; }
	@rm -f $(OWN_BAD)/power_aims/rac_channel.json
	@$(PYTHON) -B scripts/signoff/power_aims.py --level rac_channel=$(OWN_AIM_POWER_rac_channel)=$(OWN_BAD)/power_aims/rac_channel.json \
	  --out $(OWN_BAD)/power_aims/missing/result.txt > $(OWN_BAD)/power_aims/missing/run.log 2>&1 \
	  && { echo "the power aims passed a missing report"; exit 1; } || true
	@grep -h "^AIM" $(OWN_BAD)/power_aims/missing/run.log
	@grep -q "^aim power_rac_channel  not measured: .* is missing.* MISSED$$" $(OWN_BAD)/power_aims/missing/result.txt \
	  || { echo "the power aims did not miss the channel without its report"; exit 1; }
	@echo "the power aims miss a higher power, a missing power_mw and a missing report"

# A verdict on a run that passes, with one aim met, one missed and one that
# does not parse, an aim that no line gives, and a run of aims only that did
# not finish. Only the first aim may be met, and the verdict must still pass.
own_bad_aims = $(OWN_BAD)/aims

own-fails-aims:
	@rm -rf $(own_bad_aims) && mkdir -p $(own_bad_aims)/hold $(own_bad_aims)/power
	@printf '%s\n' "pass hold_buffers_rac_channel  1.00% (under 7)" \
	  "aim hold_buffers_share_rac_channel  1.00% (at most 3.2) MET" \
	  "aim hold_buffers_share_rac_sched  4.00% (at most 3.3) MISSED" \
	  "aim hold_buffers_share_rac_top  4.00% (at most 4.44)" end > $(own_bad_aims)/hold/result.txt
	@printf '%s\n' "aim power_rac_channel  79.00 mW (at most 79.95) MET" > $(own_bad_aims)/power/result.txt
	@$(PYTHON) -B scripts/signoff/own_verdict.py --pending $(OWN_PENDING) --prefix hold_buffers_ --only \
	  $(foreach key,$(OWN_AIMS_hold_buffers) flat_timing_client_setup_func_ss,--aim hold=$(key)) \
	  --aim power=power_rac_channel --aim-run power=$(own_bad_aims)/power/result.txt \
	  hold=$(own_bad_aims)/hold/result.txt > $(own_bad_aims)/verdict.txt 2>&1 \
	  || { cat $(own_bad_aims)/verdict.txt; echo "the verdict failed a run that passes"; exit 1; }
	@grep -h "^AIM" $(own_bad_aims)/verdict.txt
	@grep -q "^OWN CHECKS PASS$$" $(own_bad_aims)/verdict.txt || { echo "the aims changed the verdict"; exit 1; }
	@grep -q "^AIMS: 1 met, 4 missed$$" $(own_bad_aims)/verdict.txt \
	  && test $$(grep -c "^AIM .* not measured: .* MISSED$$" $(own_bad_aims)/verdict.txt) = 3 \
	  || { echo "the verdict did not miss the aims that are missed or not measured"; exit 1; }
	@echo "the verdict misses four aims of five and still passes"
