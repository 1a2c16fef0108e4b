# Layout through placement for every level, run by PNR and PNR_FLAGS from tools/tools.mk

LAYOUT_LEVELS := rac_channel rac_sched rac_top
LAYOUT_PARTITIONS := rac_channel rac_sched
LAYOUT_BUILD ?= $(or $(BUILD),build)
SYNTH_BUILD ?= $(LAYOUT_BUILD)/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_SDC_DIR ?= constraints
PYTHON ?= python3
VIEWER ?= openroad

# Stages in order: name, script and the scripts that it sources
LAYOUT_STAGES := 1_floorplan 1_grid 1_scan 2_stitch 2_place
layout_script_1_floorplan := flow/floorplan.tcl flow/pins.tcl flow/floorplan_LEVEL.tcl
layout_script_1_grid := flow/grid.tcl flow/grid_STYLE.tcl
layout_style = $(if $(filter rac_top,$(1)),top,partition)
layout_script_1_scan := flow/scan_swap.tcl
layout_script_2_stitch := flow/scan_stitch.tcl
layout_script_2_place := flow/place.tcl
layout_previous_1_grid := 1_floorplan
layout_previous_1_scan := 1_grid
layout_previous_2_stitch := 1_scan
layout_previous_2_place := 2_stitch

layout_common := flow/common.tcl flow/config/common.tcl
layout_sdc = $(LAYOUT_SDC_DIR)/$(1)_func.sdc
layout_netlist = $(SYNTH_BUILD)/$(1)/synth.v
layout_abstracts := $(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(level)/$(level).lef)

# A stage reruns when the content of one of its inputs changes, not its date.
# The hash rule always runs and touches the stamp only when the sum differs.
define layout_hash
	@mkdir -p $$(@D)
	@for file in $(1); do \
	  test -f $$$$file || { echo "layout: missing input $$$$file" >&2; exit 1; }; done
	@for file in $(1); do echo $$$$file; cat $$$$file; done | sha256sum | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define layout_run
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	$$(if $$(wildcard $$(PLATFORM_DIR)/lef),,$$(error PLATFORM_DIR must name the ASAP7 platform))
	PLATFORM_DIR=$$(PLATFORM_DIR) LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) NETLIST=$(call layout_netlist,$(1)) \
	  SDC=$(call layout_sdc,$(1)) $$(PNR) $$(PNR_FLAGS) -exit $(2) \
	  > $(LAYOUT_BUILD)/$(1)/$(3).log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/$(3).log; exit 1; }
endef

# Only the floorplan reads the netlist (and at the top the abstracts), and
# only the placement stages time it
layout_inputs = $(if $(filter 1_floorplan,$(2)),$(call layout_netlist,$(1)) \
  $(if $(filter rac_top,$(1)),$(layout_abstracts))) \
  $(if $(filter 2_%,$(2)),$(call layout_sdc,$(1)))

define layout_stage_rules
$(LAYOUT_BUILD)/$(1)/$(2).hash: $$(if $$(layout_previous_$(2)),$(LAYOUT_BUILD)/$(1)/$$(layout_previous_$(2)).odb) $(call layout_inputs,$(1),$(2)) FORCE
	$(call layout_hash,$(layout_common) flow/config/$(1).tcl $(subst STYLE,$(call layout_style,$(1)),$(subst LEVEL,$(1),$(layout_script_$(2)))) \
	  $(call layout_inputs,$(1),$(2)) \
	  $$(if $$(layout_previous_$(2)),$(LAYOUT_BUILD)/$(1)/$$(layout_previous_$(2)).odb))

$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2).hash
	$(call layout_run,$(1),$(firstword $(layout_script_$(2))),$(2))
endef

define layout_level_rules
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(1),$(stage))))

$(LAYOUT_BUILD)/$(1)/placed.def $(LAYOUT_BUILD)/$(1)/placed.v: $(LAYOUT_BUILD)/$(1)/2_place.odb

$(LAYOUT_BUILD)/$(1)/$(1).lef: $(LAYOUT_BUILD)/$(1)/2_place.odb flow/abstract.tcl
	$(call layout_run,$(1),flow/abstract.tcl,abstract)

.PHONY: layout-$(1)
layout-$(1): $(LAYOUT_BUILD)/$(1)/placed.def $(if $(filter $(1),$(LAYOUT_PARTITIONS)),$(LAYOUT_BUILD)/$(1)/$(1).lef)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level_rules,$(level))))

.PHONY: layout layout-check layout-check-fails layout-pictures FORCE
FORCE:

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

# Floorplan and scan targets, held against each placed level
layout-check: layout
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_layout.py --level $$level \
	    --build $(LAYOUT_BUILD) --def $(LAYOUT_BUILD)/$$level/placed.def || status=1; \
	done; exit $$status

# The check must reject a placed channel that breaks its targets
layout-check-fails: $(LAYOUT_BUILD)/rac_channel/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_layout.py --selftest --level rac_channel \
	  --build $(LAYOUT_BUILD) --def $(LAYOUT_BUILD)/rac_channel/placed.def

# The top is drawn 3600 pixels wide, since the viewer leaves out cells that
# come out smaller than about a pixel
layout-pictures: $(LAYOUT_BUILD)/rac_top/placed.def $(LAYOUT_BUILD)/rac_channel/placed.def
	$(foreach level,rac_top rac_channel,QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(level) \
	  BUILD_DIR=$(LAYOUT_BUILD)/$(level) PICTURE=$(LAYOUT_BUILD)/$(level)/placed.png \
	  PICTURE_WIDTH=$(if $(filter rac_top,$(level)),3600,900) \
	  $(VIEWER) -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_BUILD)/$(level)/picture.log 2>&1 &&) true

# The equivalence check takes the last netlist of the flow, the placed one
$(foreach level,$(LAYOUT_LEVELS),$(eval NETLIST_$(level) ?= $(LAYOUT_BUILD)/$(level)/placed.v))
