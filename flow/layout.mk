# Layout through placement for every level, run by PNR and PNR_FLAGS from tools/tools.mk

LAYOUT_LEVELS := rac_channel rac_sched rac_top
LAYOUT_PARTITIONS := rac_channel rac_sched
LAYOUT_BUILD ?= $(or $(BUILD),build)
SYNTH_BUILD ?= $(LAYOUT_BUILD)/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_SDC_DIR ?= constraints
PYTHON ?= python3
VIEWER ?= openroad
# Routed wires are extracted by OpenROAD's extractor (flow/extract.tcl)
EXTRACTOR ?= openroad -no_init -threads $(or $(TOOL_THREADS),8) -exit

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
	  SDC=$(call layout_sdc,$(1)) LAYOUT_OPTIONS=$$(PNR_OPTIONS) EXTRACTOR="$$(EXTRACTOR)" $$(PNR) $$(PNR_FLAGS) -exit $(2) \
	  > $(LAYOUT_BUILD)/$(1)/$(3).log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/$(3).log; exit 1; }
endef

# Synchronizer instances of a level, by module, from its elaborated RTL. The
# partitions laid out on their own are not entered.
layout_synchronizers = $(SYNTH_BUILD)/$(1)/synchronizers.txt
LAYOUT_RTL ?= rtl/rac_pkg.sv $(filter-out rtl/rac_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))

$(SYNTH_BUILD)/%/synchronizers.txt: $(SYNTH_BUILD)/%/synth.v
	$(PYTHON) scripts/synchronizers.py --top $* \
	  $(if $(filter rac_top,$*),$(addprefix --stop ,$(LAYOUT_PARTITIONS))) --out $@ $(LAYOUT_RTL)

# Only the floorplan reads the netlist (and at the top the abstracts), the
# scan swap reads the synchronizers, and only the placement stages time it
layout_inputs = $(if $(filter 1_floorplan,$(2)),$(call layout_netlist,$(1)) \
  $(if $(filter rac_top,$(1)),$(layout_abstracts))) \
  $(if $(filter 1_scan,$(2)),$(call layout_synchronizers,$(1))) \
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

.PHONY: layout-$(1)
layout-$(1): $(LAYOUT_BUILD)/$(1)/placed.def
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level_rules,$(level))))

.PHONY: layout layout-check layout-check-fails layout-pictures route-pictures FORCE
FORCE:

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

# Floorplan and scan targets, held against each placed level
layout-check: layout
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_layout.py --level $$level \
	    --build $(LAYOUT_BUILD) --def $(LAYOUT_BUILD)/$$level/placed.def || status=1; \
	done; exit $$status

# The check must reject a placed channel and a placed top that break their
# targets
layout-check-fails: $(LAYOUT_BUILD)/rac_channel/placed.def $(LAYOUT_BUILD)/rac_top/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_layout.py --selftest --level rac_channel \
	  --build $(LAYOUT_BUILD) --def $(LAYOUT_BUILD)/rac_channel/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_layout.py --selftest --level rac_top \
	  --build $(LAYOUT_BUILD) --def $(LAYOUT_BUILD)/rac_top/placed.def

# The top is drawn 3600 pixels wide, since the viewer leaves out cells that
# come out smaller than about a pixel. The routed top shows its signal wires,
# which need no more than half that.
layout_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
  BUILD_DIR=$(LAYOUT_BUILD)/$(1) PICTURE_DEF=$(2).def PICTURE=$(LAYOUT_BUILD)/$(1)/$(3).png \
  PICTURE_ROUTED=$(if $(filter final,$(2)),1,0) PICTURE_WIDTH=$(if $(filter final,$(2)),1800,$(if $(filter rac_top,$(1)),3600,900)) \
  $(VIEWER) -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_BUILD)/$(1)/picture_$(3).log 2>&1

layout-pictures: $(LAYOUT_BUILD)/rac_top/placed.def $(LAYOUT_BUILD)/rac_channel/placed.def
	$(call layout_picture,rac_top,placed,placed)
	$(call layout_picture,rac_channel,placed,placed)

route-pictures: $(LAYOUT_BUILD)/rac_top/final.def
	$(call layout_picture,rac_top,final,routed)

# The equivalence check takes the last netlist of the flow, the routed one
$(foreach level,$(LAYOUT_LEVELS),$(eval NETLIST_$(level) ?= $(LAYOUT_BUILD)/$(level)/final.v))

# Clock tree, routing, fill, GDS and timing views of the partitions, after
# placement. `make layout` stops before these.
ROUTE_STAGES := 3_cts 4_groute 5_route 5_eco 6_final
route_script_3_cts := flow/cts.tcl
route_script_4_groute := flow/global_route.tcl
route_script_5_route := flow/route.tcl
route_script_6_final := flow/finish.tcl
route_script_5_eco := flow/eco.tcl
route_sources_5_eco := flow/eco_route.tcl flow/leakage.tcl
route_previous_3_cts := 2_place
route_previous_4_groute := 3_cts
route_previous_5_route := 4_groute
route_previous_5_eco := 5_route
route_previous_6_final := 5_eco
route_output = $(if $(filter 6_final,$(1)),final,$(1))
route_common := flow/corners.tcl flow/extract.tcl flow/extract_spef.tcl flow/figures.tcl flow/config/common.tcl $(PNR_OPTIONS)
VIEW_CORNERS := ss ff tt
ROUTE_CELL_FLAVORS := L R SL
KLAYOUT_PYTHON ?= $(PYTHON)

define route_stage_rules
$(LAYOUT_BUILD)/$(1)/$(2).hash: $(LAYOUT_BUILD)/$(1)/$(route_previous_$(2)).odb $(call layout_sdc,$(1)) FORCE
	$(call layout_hash,$(route_common) flow/config/$(1).tcl $(route_script_$(2)) $(route_sources_$(2)) $(call layout_sdc,$(1)) \
	  $(LAYOUT_BUILD)/$(1)/$(route_previous_$(2)).odb)

$(LAYOUT_BUILD)/$(1)/$(call route_output,$(2)).odb: $(LAYOUT_BUILD)/$(1)/$(2).hash
	$(call layout_run,$(1),$(route_script_$(2)),$(2))
endef

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output at every corner
define route_view_rules
$(LAYOUT_BUILD)/$(1)/views_$(2).hash: $(LAYOUT_BUILD)/$(1)/final.odb $(call layout_sdc,$(1)) FORCE
	$(call layout_hash,$(route_common) flow/config/$(1).tcl flow/views.tcl $(call layout_sdc,$(1)) \
	  $(LAYOUT_BUILD)/$(1)/final.odb)

$(LAYOUT_BUILD)/$(1)/$(1)_$(2).lib: export CORNER := $(2)
$(LAYOUT_BUILD)/$(1)/$(1)_$(2).lib: $(LAYOUT_BUILD)/$(1)/views_$(2).hash
	$(call layout_run,$(1),flow/views.tcl,views_$(2))
endef

define route_level_rules
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage_rules,$(1),$(stage))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call route_view_rules,$(1),$(corner))))

$(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final.v: $(LAYOUT_BUILD)/$(1)/final.odb

# The abstract of the routed partition is written in the slow corner's view
# session, and the top is built on it
$(LAYOUT_BUILD)/$(1)/$(1).lef: $(LAYOUT_BUILD)/$(1)/$(1)_ss.lib

# Standard cells from their GDS, the SRAMs as empty cells, since the
# platform has no layout of them. The rule follows the database, because
# make would take the DEF, which has no recipe of its own, as unchanged.
$(LAYOUT_BUILD)/$(1)/final.gds: $(LAYOUT_BUILD)/$(1)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(LAYOUT_BUILD)/$(1)/final.def --out $$@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,$(ROUTE_CELL_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --gds $(foreach flavor,$(ROUTE_CELL_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --macros $(PLATFORM_DIR)/lef \
	  > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/gds.log; exit 1; }

.PHONY: route-$(1) eco-$(1)
route-$(1): $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final.gds \
  $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_BUILD)/$(1)/$(1)_$(corner).lib)

eco-$(1): $(LAYOUT_BUILD)/$(1)/5_eco.odb
endef

$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call route_level_rules,$(level))))

.PHONY: route
route: $(foreach level,$(LAYOUT_PARTITIONS),route-$(level))

# Clock tree, routing and GDS of the top, on the routed partitions' LEF,
# GDS and timing views. `make layout` stops before these.
TOP_STAGES := 3_cts 4_groute 5_route 5_eco 6_final
top_build := $(LAYOUT_BUILD)/rac_top
top_script_3_cts := flow/cts_top.tcl
top_script_4_groute := flow/global_route_top.tcl
top_script_5_route := flow/route_top.tcl
top_script_5_eco := flow/eco_top.tcl
top_script_6_final := flow/finish.tcl
top_previous_3_cts := 2_place
top_previous_4_groute := 3_cts
top_previous_5_route := 4_groute
top_previous_5_eco := 5_route
top_previous_6_final := 5_eco
top_output = $(if $(filter 6_final,$(1)),final,$(1))
top_common := flow/corners.tcl flow/extract.tcl flow/extract_spef.tcl flow/figures.tcl flow/top_views.tcl flow/eco_route.tcl flow/leakage.tcl flow/config/common.tcl $(PNR_OPTIONS)
top_views := $(foreach level,$(LAYOUT_PARTITIONS),$(foreach corner,ss ff,$(LAYOUT_BUILD)/$(level)/$(level)_$(corner).lib))

define top_stage_rules
$(top_build)/$(1).hash: $(top_build)/$(top_previous_$(1)).odb $(call layout_sdc,rac_top) $(top_views) FORCE
	$(call layout_hash,$(top_common) flow/config/rac_top.tcl $(top_script_$(1)) $(call layout_sdc,rac_top) \
	  $(top_views) $(top_build)/$(top_previous_$(1)).odb)

$(top_build)/$(call top_output,$(1)).odb: $(top_build)/$(1).hash
	$(call layout_run,rac_top,$(top_script_$(1)),$(1))
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rules,$(stage))))

$(top_build)/final.def $(top_build)/final.v: $(top_build)/final.odb

# The partitions' own GDS replace their abstracts. The merge looks for
# NAME.lef and NAME.gds of each block in one folder.
$(top_build)/final.gds: $(top_build)/final.odb scripts/gds_merge.py \
  $(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(level)/$(level).lef $(LAYOUT_BUILD)/$(level)/final.gds)
	@mkdir -p $(top_build)/blocks
	$(foreach level,$(LAYOUT_PARTITIONS),ln -sf $(abspath $(LAYOUT_BUILD)/$(level)/$(level).lef) $(top_build)/blocks/$(level).lef && \
	  ln -sf $(abspath $(LAYOUT_BUILD)/$(level)/final.gds) $(top_build)/blocks/$(level).gds &&) true
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(top_build)/final.def --out $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,$(ROUTE_CELL_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --gds $(foreach flavor,$(ROUTE_CELL_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --macros $(top_build)/blocks \
	  > $(top_build)/gds.log 2>&1 || { tail -20 $(top_build)/gds.log; exit 1; }

.PHONY: route-rac_top
route-rac_top: $(top_build)/final.def $(top_build)/final.gds
