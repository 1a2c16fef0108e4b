# Eufaula-RAC build: synthesis, layout, equivalence and checks

BUILD := build
LEVELS := rac_channel rac_sched rac_top
CHANNEL_COPIES := 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth counts units lint test credit-loop FORCE $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

all: synth

# Sources of each level. At the top the partitions are black boxes, so only
# their ports are read.
RTL_rac_channel := rtl/rac_pkg.sv rtl/rac_channel.sv $(wildcard rtl/chan_*.sv) \
  rtl/sram_256x64.sv rtl/clock_gate.sv
RTL_rac_sched := rtl/rac_pkg.sv rtl/rac_sched.sv $(wildcard rtl/sched_*.sv) \
  rtl/sram_256x32.sv rtl/clock_gate.sv
RTL_rac_top := rtl/rac_pkg.sv rtl/rac_top.sv $(wildcard rtl/top_*.sv) rtl/reset_sync.sv \
  rtl/sync_bit.sv rtl/rac_channel.sv rtl/rac_sched.sv
LINT_SOURCES := $(sort $(wildcard rtl/*.sv))

SDC_rac_channel := constraints/rac_channel_func.sdc
SDC_rac_sched := constraints/rac_sched_func.sdc
SDC_rac_top := constraints/rac_top_func.sdc

CLOCKS_rac_channel := clk
CLOCKS_rac_sched := clk
CLOCKS_rac_top := clk fabric_clk

RESETS_rac_channel := rst_n
RESETS_rac_sched := rst_n
RESETS_rac_top := rst_n fabric_rst_n

BLACKBOXES_rac_top := rac_channel rac_sched

UNITS_rac_channel := chan_ingress chan_packer chan_fifo chan_sigma_delta chan_mapper chan_buffer
UNITS_rac_sched := sched_calendar sched_request sched_gap sched_xbar sched_sequencer
UNITS_rac_top := top_ahb_regs top_cdc top_timer top_fill_monitor top_error_counters \
  top_reset_sync top_station

include tools/tools.mk
include tools/handoff.mk
-include flow/layout.mk
-include scripts/checks.mk
-include scripts/signoff/own.mk
-include scripts/handoff/handoff.mk
-include scripts/compare/compare.mk

# The netlist that the equivalence check takes, unless the layout names a later one
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/synth/$(level)/synth.v))

# A stage reruns when the content of its inputs changes, not their dates,
# because a fresh checkout gets build/ back with new file times. The stamp
# rule always runs and rewrites the stamp only when the sum differs.
define content_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Synthesis. Each stamp has one reader, because make remakes every later
# reader of a stamp that it has rewritten in the same run.
synth_inputs = $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT)
synth_settings = $(SYNTH_SETTINGS) $(RESETS_$(1)) $(BLACKBOXES_$(1))

$(BUILD)/synth/%/inputs.sha256: FORCE
	$(call content_stamp,$(call synth_inputs,$*),$(call synth_settings,$*))

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/synth/%/synth.v

# Equivalence of the last netlist of each level
$(foreach level,$(LEVELS),$(eval $(BUILD)/synth/$(level)/equiv/inputs.sha256: $(NETLIST_$(level))))

$(BUILD)/synth/%/equiv/inputs.sha256: FORCE
	$(call content_stamp,$(NETLIST_$*) $(RTL_$*) $(EQUIV_JOB),$(EQUIV_SETTINGS) $(CLOCKS_$*) $(RESETS_$*) $(BLACKBOXES_$*))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/synth/%/equiv/pass

# Cell counts of the synthesized levels, and of the whole design with four
# channels. The count fails where SLVT cells pass their share of a level.
SLVT_LIMIT := 28

counts: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/synth.v)
	@awk -v copies=$(CHANNEL_COPIES) -v levels="$(LEVELS)" -v limit=$(SLVT_LIMIT) ' \
	  FNR == 1 { level = FILENAME; sub(".*/synth/", "", level); sub("/summary.txt", "", level) } \
	  $$1 == "cells" { cells[level] = $$2 } \
	  $$1 == "slvt_cells" { slvt[level] = $$2 } \
	  $$1 == "registers" { registers[level] = $$2 } \
	  $$1 == "macros" { macros[level] = $$2 } \
	  $$1 == "cell_area" { area[level] = $$2 } \
	  $$1 == "slack_estimate" { slack[level] = $$2 } \
	  END { \
	    printf "%-12s %7s %8s %10s %7s %7s %10s %9s\n", "level", "copies", "cells", "registers", "macros", \
	      "SLVT %", "area um2", "slack ps"; \
	    split(levels, order); \
	    for (position = 1; position in order; position++) { \
	      level = order[position]; \
	      count = level == "rac_channel" ? copies : 1; total += count * cells[level]; \
	      printf "%-12s %7d %8d %10d %7d %7.1f %10.1f %9.1f\n", level, count, cells[level], registers[level], \
	        macros[level], 100 * slvt[level] / cells[level], area[level], slack[level]; \
	      if (100 * slvt[level] > limit * cells[level]) over = over " " level } \
	    printf "%-12s %7s %8d\n", "total", "", total; \
	    if (over != "") { printf "SLVT over %d%% of the cells in:%s\n", limit, over; exit 1 } }' \
	  $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/summary.txt) > $(BUILD)/synth/counts.txt; status=$$?; cat $(BUILD)/synth/counts.txt; exit $$status

# Cells by unit, from a synthesis that keeps the units apart. A unit that
# is placed several times is counted once, and the total counts them all.
$(BUILD)/synth/units/%/inputs.sha256: FORCE
	$(call content_stamp,$(call synth_inputs,$*),$(call synth_settings,$*) $(UNITS_$*))

units: $(foreach level,$(LEVELS),$(BUILD)/synth/units/$(level)/cells.txt)
	@awk 'FNR == 1 { level = FILENAME; sub(".*/units/", "", level); sub("/cells.txt", "", level) } \
	  /^=== / { unit = $$2 == "design" ? "total" : $$2 } \
	  $$3 == "cells" { printf "%-12s %-28s %8d %10.1f\n", level, unit, $$1, $$2 }' \
	  $^ | tee $(BUILD)/synth/units.txt

# Lint of the whole RTL
$(BUILD)/synth/lint/inputs.sha256: FORCE
	$(call content_stamp,$(LINT_SOURCES),$(LINT_SETTINGS))

lint: $(BUILD)/synth/lint/pass

# Whole sign-off. Every level is rebuilt to GDS and its views, the sign-off
# command judges one level at a time, since a run takes most of the memory,
# and the project's own checks follow. Each level's report stays in
# build/signoff/LEVEL, where the own checks read it.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	$(MAKE) route route-rac_top
	@rm -f $(BUILD)/signoff_failed
	@for level in $(LEVELS); do \
	  echo "signoff run signoff/$$level.toml"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_$$level.log 2>&1 \
	    || echo $$level >> $(BUILD)/signoff_failed; \
	  tail -n 1 $(BUILD)/signoff_$$level.log; \
	done
	$(MAKE) layout-check scan-shift four-state own-checks own-checks-fails || echo own-checks >> $(BUILD)/signoff_failed
	@if [ -s $(BUILD)/signoff_failed ]; then echo "failed: $$(cat $(BUILD)/signoff_failed)"; exit 1; fi

# Tests of the reference model, then every run of the testbench
test:
	python3 -m unittest discover -s tests
	python3 model/gen_cases.py --check
	tb/run.sh

# The sustained workload with every client spending its credits 14 cycles late,
# which the 80-credit pool is known not to carry (the open item credit_loop_14).
# The target fails on a miss that is not listed, and on a listed one that has
# gone, so that its row is then removed.
CREDIT_LOOP_LOG := $(BUILD)/tb/credit_loop.log

credit-loop:
	@test -x $(BUILD)/tb/obj/rac_tb || { echo "build the testbench first (make test)"; exit 1; }
	@$(BUILD)/tb/obj/rac_tb +test=workload +turnaround=14 +period_ns=0.6779 > $(CREDIT_LOOP_LOG) 2>&1; \
	  grep -h "FIGURE payload_gbps" $(CREDIT_LOOP_LOG); \
	  if [ "$$(tail -n 1 $(CREDIT_LOOP_LOG))" = "BENCH PASS" ]; then passed=1; else passed=0; fi; \
	  if grep -q "^credit_loop_14 " signoff/pending; then listed=1; else listed=0; fi; \
	  if [ $$passed = 1 ] && [ $$listed = 1 ]; then echo "credit loop passes: remove credit_loop_14 from signoff/pending"; exit 1; fi; \
	  if [ $$passed = 0 ] && [ $$listed = 0 ]; then echo "credit loop fails and is not listed"; exit 1; fi; \
	  if [ $$passed = 1 ]; then echo "credit loop passes"; else echo "credit loop fails, listed as credit_loop_14"; fi
