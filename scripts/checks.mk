# Scan shift and four-state reset checks, included by the top-level Makefile

CHECKS_BUILD := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v))
PYTHON ?= python3
# The routed top's netlist, with its hold cells, took 4 minutes to build and
# shift on a loaded machine, and timed out at 5
CHECK_TIMEOUT := 900

.PHONY: scan-shift scan-shift-fails four-state four-state-fails

# The simulator's command comes from tools/tools.mk
checks_sim = $(if $(value sim_bench),timeout $(CHECK_TIMEOUT) $(call sim_bench,$(1),$(2)),$(error sim_bench is not defined, tools/tools.mk must give the simulator's command))

# Scan shift. The top runs with the partitions' placed netlists under it, so
# its check covers all 44 chains from the pins.
SCAN_MACROS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v
scan_netlists_rac_channel := $(BUILD)/rac_channel/placed.v
scan_netlists_rac_sched := $(BUILD)/rac_sched/placed.v
scan_netlists_rac_top := $(BUILD)/rac_top/placed.v $(BUILD)/rac_channel/placed.v $(BUILD)/rac_sched/placed.v
scan_lists_rac_channel := $(BUILD)/rac_channel/scan_chains.txt
scan_lists_rac_sched := $(BUILD)/rac_sched/scan_chains.txt
scan_lists_rac_top := $(BUILD)/rac_top/scan_chains.txt u_channel0@0=$(BUILD)/rac_channel/scan_chains.txt \
  u_channel1@8=$(BUILD)/rac_channel/scan_chains.txt u_channel2@16=$(BUILD)/rac_channel/scan_chains.txt \
  u_channel3@24=$(BUILD)/rac_channel/scan_chains.txt u_sched@32=$(BUILD)/rac_sched/scan_chains.txt

# Trace the chains and simulate the shift: top, netlists, chain lists, folder.
# Both results are kept, so a bad netlist shows what each of them caught.
define scan_shift_run
	@rm -rf $(4) && mkdir -p $(4)
	@$(PYTHON) scripts/scan_shift/gen_bench.py --top $(1) $(addprefix --netlist ,$(2)) \
	  $(addprefix --chains ,$(3)) --cells $(CELL_MODELS) $(addprefix --macro ,$(SCAN_MACROS)) \
	  --out $(4) > $(4)/structure.log 2>&1; echo $$? > $(4)/structure.status
	@printf '%s\n' $(4)/bench.sv $(2) $(CELL_MODEL_FILES) $(4)/cells.v > $(4)/files.f
	@$(call checks_sim,$(4)/files.f,scan_shift_tb) > $(4)/sim.log 2>&1; echo $$? > $(4)/sim.status
endef

# Each level's run keeps its results, and scan-shift judges them together
scan_shift_levels := rac_channel rac_sched rac_top

define scan_shift_level
.PHONY: scan-shift-run-$(1)
scan-shift-run-$(1): $(scan_netlists_$(1)) $(firstword $(scan_lists_$(1)))
	$$(call scan_shift_run,$(1),$(scan_netlists_$(1)),$(scan_lists_$(1)),$(CHECKS_BUILD)/scan_shift/$(1))
endef

$(foreach level,$(scan_shift_levels),$(eval $(call scan_shift_level,$(level))))

scan-shift: $(addprefix scan-shift-run-,$(scan_shift_levels))
	@status=0; for level in $(scan_shift_levels); do \
	  folder=$(CHECKS_BUILD)/scan_shift/$$level; echo "$$level"; \
	  cat $$folder/structure.log; grep -h -e "^CHAIN" -e "^MISMATCH" $$folder/sim.log | sed 's/^/  /'; \
	  if [ "$$(cat $$folder/structure.status)" = 0 ] && [ "$$(cat $$folder/sim.status)" = 0 ] \
	      && grep -q "^SCAN SHIFT PASS" $$folder/sim.log; then \
	    grep -h "^SCAN SHIFT PASS" $$folder/sim.log; \
	  else \
	    echo "$$level fails, see $$folder"; tail -3 $$folder/sim.log; status=1; \
	  fi; \
	done; exit $$status

# A channel netlist with chain 3 cut short by one flop must fail both the
# trace and the simulation, on that chain alone
SCAN_BAD := $(CHECKS_BUILD)/scan_shift_bad
SCAN_BAD_CHAIN := 3

scan-shift-fails: $(BUILD)/rac_channel/placed.v $(BUILD)/rac_channel/scan_chains.txt
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@$(PYTHON) scripts/scan_shift/break_chain.py --netlist $(BUILD)/rac_channel/placed.v --top rac_channel \
	  --chain $(SCAN_BAD_CHAIN) --cells $(CELL_MODELS) $(addprefix --macro ,$(SCAN_MACROS)) \
	  --out $(SCAN_BAD)/placed.v
	$(call scan_shift_run,rac_channel,$(SCAN_BAD)/placed.v,$(BUILD)/rac_channel/scan_chains.txt,$(SCAN_BAD)/check)
	@cat $(SCAN_BAD)/check/structure.log
	@grep -h -e "^MISMATCH" -e "FAIL" $(SCAN_BAD)/check/sim.log
	@grep -q "^structure: chain $(SCAN_BAD_CHAIN):" $(SCAN_BAD)/check/structure.log \
	  || { echo "the trace missed the cut chain"; exit 1; }
	@[ "$$(cat $(SCAN_BAD)/check/sim.status)" != 0 ] \
	  && grep -q "^CHAIN $(SCAN_BAD_CHAIN) .*FAIL$$" $(SCAN_BAD)/check/sim.log \
	  && [ "$$(grep -c '^CHAIN .*FAIL$$' $(SCAN_BAD)/check/sim.log)" = 1 ] \
	  || { echo "the simulation did not fail on chain $(SCAN_BAD_CHAIN) alone"; exit 1; }
	@echo "scan shift check rejects the cut chain"

# Four-state reset check of the top, on the RTL and on the synthesized
# netlists. Kit cells come from the kit's models, the SRAMs from the
# testbench's own.
FOUR_STATE_BENCH := scripts/four_state/four_state_tb.sv
FOUR_STATE_SRAMS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
FOUR_STATE_RTL := rtl/rac_pkg.sv $(filter-out rtl/rac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
four_state_netlists := $(foreach level,rac_top rac_channel rac_sched,$(BUILD)/synth/$(level)/synth.v)

# Simulate one design: file list contents, folder
define four_state_run
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(1) $(FOUR_STATE_BENCH) > $(2)/files.f
	@$(call checks_sim,$(2)/files.f,four_state_tb) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
endef

four-state: $(four_state_netlists)
	$(call four_state_run,$(FOUR_STATE_RTL) $(wildcard tb/models/*.v),$(CHECKS_BUILD)/four_state/rtl)
	@$(PYTHON) scripts/scan_shift/netlist.py $(addprefix --netlist ,$(four_state_netlists)) \
	  --cells $(CELL_MODELS) $(addprefix --macro ,$(FOUR_STATE_SRAMS)) --out $(CHECKS_BUILD)/four_state/cells.v
	$(call four_state_run,rtl/rac_pkg.sv $(four_state_netlists) $(CELL_MODEL_FILES) \
	  $(CHECKS_BUILD)/four_state/cells.v $(FOUR_STATE_SRAMS),$(CHECKS_BUILD)/four_state/netlist)
	@status=0; for design in rtl netlist; do \
	  folder=$(CHECKS_BUILD)/four_state/$$design; echo "$$design"; \
	  sed -n '/^known from/,/^main cycles/p' $$folder/sim.log | sed 's/^/  /'; \
	  grep -h "^UNKNOWN" $$folder/sim.log | sed 's/^/  /'; \
	  if [ "$$(cat $$folder/sim.status)" = 0 ] && grep -q "^FOUR STATE PASS" $$folder/sim.log; then \
	    grep -h "^FOUR STATE PASS" $$folder/sim.log; \
	  else \
	    echo "$$design fails, see $$folder/sim.log"; grep -m 5 -e "^ERROR:" -e "error:" $$folder/sim.log; status=1; \
	  fi; \
	done; exit $$status

# A copy of the RTL in which the channels' credit_init flop has lost its
# reset must fail, on the four clientK_credit_init outputs
FOUR_STATE_BAD := $(CHECKS_BUILD)/four_state_bad

four-state-fails:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)/rtl
	@cp rtl/*.sv $(FOUR_STATE_BAD)/rtl/
	@sed -i '/client_credit_init <= 1.b1;/d' $(FOUR_STATE_BAD)/rtl/chan_ingress.sv
	@[ "$$(diff rtl/chan_ingress.sv $(FOUR_STATE_BAD)/rtl/chan_ingress.sv | grep -c '^<')" = 1 ] \
	  || { echo "the reset of client_credit_init was not removed"; exit 1; }
	$(call four_state_run,$(addprefix $(FOUR_STATE_BAD)/,$(FOUR_STATE_RTL)) $(wildcard tb/models/*.v),$(FOUR_STATE_BAD)/check)
	@sed -n '/^known from/,/^main cycles/p' $(FOUR_STATE_BAD)/check/sim.log
	@grep -h -e "^UNKNOWN" -e "FOUR STATE FAIL" $(FOUR_STATE_BAD)/check/sim.log
	@[ "$$(cat $(FOUR_STATE_BAD)/check/sim.status)" != 0 ] \
	  && grep -q "FOUR STATE FAIL" $(FOUR_STATE_BAD)/check/sim.log \
	  && grep -q "^UNKNOWN client[0-3]_credit_init " $(FOUR_STATE_BAD)/check/sim.log \
	  && [ "$$(grep '^UNKNOWN' $(FOUR_STATE_BAD)/check/sim.log | grep -vc 'client[0-3]_credit_init ')" = 0 ] \
	  || { echo "the check did not fail on clientK_credit_init alone"; exit 1; }
	@echo "four-state check rejects the missing reset"
