# Hand-off views, their read-back and the flat timing of the hand-off

HANDOFF_BUILD := $(BUILD)/handoff
FLAT_BUILD := $(BUILD)/flat-timing
HANDOFF_BAD := $(BUILD)/handoff-fails
HANDOFF_PARTITIONS := rac_channel rac_sched
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) rac_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_INSTANCES_rac_channel := u_channel0 u_channel1 u_channel2 u_channel3
HANDOFF_INSTANCES_rac_sched := u_sched
HANDOFF_TIMEOUT := 1800
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON)

# The session of this corner writes the top's LEF, as abstract_corner in
# flow/config/common.tcl
HANDOFF_ABSTRACT_CORNER := ss
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Every SDC of the project sources this file, and no hand-off view may
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
handoff_sdc_hidden = $(patsubst %/,%,$(dir $(HANDOFF_SDC_HELPER)))
# Where `make signoff` leaves each level's run, with the netlist and SPEF
# that it timed and the sum of each input in report.json
HANDOFF_SIGNOFF := $(BUILD)/signoff
# Drivers that may have no parasitics in the flat timing, with the reason
HANDOFF_UNANNOTATED := scripts/handoff/unannotated.txt
# Largest slack difference at a port between a resolved SDC and the
# project's constraints, in ps
HANDOFF_SDC_TOLERANCE := 0.5

.PHONY: handoff handoff-sdc flat-timing flat-compare flat-compare-fails handoff-fails $(addprefix handoff-signoff-,$(HANDOFF_LEVELS))

# The commit of the work tree, and the record of a step's views: the commit
# at which they were made and the source that they were made from, with its
# sum as the step read it. Arguments: folder, files, source, sum.
handoff_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),-dirty)
handoff_made = mkdir -p $(1)/made && for file in $(2); do \
  printf 'commit %s\nsource %s %s\n' '$(handoff_commit)' $(3) $(4) > $(1)/made/$$file; done
handoff_sum = sha256sum < $(1) | cut -d ' ' -f 1

# Views of a level, by kind. The routed levels are taken as they are: `make
# route route-rac_top` builds them, and a missing database stops the hand-off.
handoff_gds = $(1).gds
handoff_lef = $(1).lef
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_netlist = $(1).v
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)
handoff_resolved_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
handoff_files = $(handoff_gds) $(handoff_lef) $(handoff_libs) $(handoff_netlist) $(handoff_spefs) $(handoff_resolved_sdcs)

# Generators for the manifest, by kind of view; CORNER stands for the view's corner
handoff_text_gds := scripts/gds_merge.py in KLayout, from final.def with the cells' GDS (make route); copied
handoff_text_resolved_sdc := scripts/handoff/resolve_sdc.tcl in OpenSTA, session at CORNER on the hand-off netlist and \
  SPEF of that corner, at the top with the partitions' Liberty of that corner: the level's constraints of the mode, \
  with each port delay counted from the clock arrival at CORNER at the register that at_mean_arrival names, and no source line
handoff_text_copied_lef := flow/views.tcl in the layout tool, view session at SS (make route): write_abstract_lef; copied
handoff_text_copied_lib := flow/views.tcl in the layout tool, view session at CORNER with that corner alone (make route): write_timing_model; copied
handoff_text_lef := flow/handoff.tcl in the layout tool, session at SS: write_abstract_lef
handoff_text_lib := flow/handoff.tcl in the layout tool, session at CORNER with that corner alone, the partitions' views \
  of that corner, the flow's extraction (flow/extract.tcl) and no driving cell on the clock ports: write_timing_model
handoff_text_netlist := the sign-off command (signoff run signoff/LEVEL.toml, make signoff): the netlist that it \
  exported from final.def and timed, power pins left out; copied
handoff_text_spef := the sign-off command (signoff run signoff/LEVEL.toml, make signoff): its own extraction at CORNER \
  of the netlist above, the parasitics that its timing at CORNER read; copied
handoff_spef_note := LEVEL.v, LEVEL_ss.spef and LEVEL_ff.spef are the sign-off's extraction and the netlist that it timed, \
  from the DEF above. The platform has one set of extraction rules, rcx_patterns.rules with one model, \
  which serves both corners, so the SS and FF files can have the same content
handoff_sdc_note := LEVEL_MODE_CORNER.sdc are the level's constraints of the mode and need no other file. Read the file \
  of one corner with the level's netlist and the SPEF of that corner, at the top with the partitions' Liberty of that \
  corner, and its port delays hold for this layout alone
handoff_tag_ss := SS
handoff_tag_ff := FF

# Each rule below records the source and generator of its views for the
# manifest: level, file, source, kind of generator, corner
define handoff_record
handoff_source_$(1)/$(2) := $(3)
handoff_generator_$(1)/$(2) := $$(subst LEVEL,$(1),$$(subst CORNER,$(handoff_tag_$(5)),$$(handoff_text_$(4))))
endef

# A view copied from a file that exists: level, file, source, kind of
# generator, corner
define handoff_copy_rules
$(call handoff_record,$(1),$(2),$(3),$(4),$(5))

$(HANDOFF_BUILD)/$(1)/stamps/$(2).sha256: FORCE
	$$(call content_stamp,$(3),copy)

$(HANDOFF_BUILD)/$(1)/$(2): $(HANDOFF_BUILD)/$(1)/stamps/$(2).sha256
	@cp $(3) $$@.new && sum=$$$$($$(call handoff_sum,$$@.new)) && mv $$@.new $$@ && \
	  $$(call handoff_made,$(HANDOFF_BUILD)/$(1),$(2),$(3),$$$$sum)
endef

# One layout tool session for the top at a corner, which writes the files
# named, from the routed database: level, corner, files, inputs besides the
# common ones. One session for each corner, as the partitions' views are
# written, since a view written with several corners loaded takes the slow
# clock-to-output at every corner. A missing view runs its session again.
handoff_session_inputs = flow/handoff.tcl flow/corners.tcl flow/extract.tcl flow/extract_spef.tcl flow/config/common.tcl flow/config/$(1).tcl \
  constraints/$(1)_func.sdc $(HANDOFF_SDC_HELPER) $(BUILD)/$(1)/final.odb

define handoff_session_rules
$(HANDOFF_BUILD)/$(1)/stamps/views_$(2).sha256: FORCE
	$$(call content_stamp,$(call handoff_session_inputs,$(1)) $(4),$$(HANDOFF_LAYOUT_VERSION) $(2))

$(addprefix $(HANDOFF_BUILD)/$(1)/,$(3)) &: $(HANDOFF_BUILD)/$(1)/stamps/views_$(2).sha256
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	@echo "hand-off views of $(1) at $(2)"
	@cd $(HANDOFF_BUILD)/$(1) && rm -f $(3)
	@before=$$$$($$(call handoff_sum,$(BUILD)/$(1)/final.odb)); \
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) \
	  SDC=constraints/$(1)_func.sdc EXTRACTOR="$(EXTRACTOR)" timeout $(HANDOFF_TIMEOUT) $$(call handoff_layout,flow/handoff.tcl) \
	  > $(HANDOFF_BUILD)/$(1)/views_$(2).log 2>&1 || { tail -20 $(HANDOFF_BUILD)/$(1)/views_$(2).log; exit 1; }; \
	[ "$$$$($$(call handoff_sum,$(BUILD)/$(1)/final.odb))" = "$$$$before" ] \
	  || { echo "$(BUILD)/$(1)/final.odb changed during the session of $(1) at $(2)"; exit 1; }; \
	for file in $(addprefix $(HANDOFF_BUILD)/$(1)/,$(3)); do \
	  test -s $$$$file || { echo "the session of $(1) at $(2) wrote no $$$$file"; exit 1; }; done; \
	$$(call handoff_made,$(HANDOFF_BUILD)/$(1),$(3),$(BUILD)/$(1)/final.odb,$$$$before)
endef

# GDS: the level's final.gds, copied
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rules,$(level),$(level).gds,$(BUILD)/$(level)/final.gds,gds)))

# LEF and Liberty of a partition: the views of its layout run, copied
$(foreach level,$(HANDOFF_PARTITIONS), \
  $(eval $(call handoff_copy_rules,$(level),$(level).lef,$(BUILD)/$(level)/$(level).lef,copied_lef)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy_rules,$(level),$(level)_$(corner).lib,$(BUILD)/$(level)/$(level)_$(corner).lib,copied_lib,$(corner)))))

# Netlist and SPEF of every level: the sign-off's, copied. Each level's
# sign-off must have finished, and its report.json must give the sum of the
# level's final.def. The DEF under layout/ is the sign-off's own export, not
# a copy, and at the top its text differs from final.def.
handoff_signoff_netlist = $(HANDOFF_SIGNOFF)/$(1)/layout/final.v
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_tag_$(2)).spef
handoff_signoff_files = $(HANDOFF_SIGNOFF)/$(1)/report.json $(call handoff_signoff_netlist,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_spef,$(1),$(corner)))

define handoff_signoff_rules
handoff-signoff-$(1):
	@for file in $(call handoff_signoff_files,$(1)); do \
	  test -s $$$$file || { echo "no sign-off output of $(1): $$$$file is missing (make signoff)"; exit 1; }; done
	@test -s $(BUILD)/$(1)/final.def || { echo "no layout of $(1): $(BUILD)/$(1)/final.def is missing"; exit 1; }
	@sum=$$$$($$(call handoff_sum,$(BUILD)/$(1)/final.def)); \
	grep -q "\"[^\"]*/$(1)/final.def\": *\"$$$$sum\"" $(HANDOFF_SIGNOFF)/$(1)/report.json || { \
	  echo "the sign-off of $(1) was run on another layout: its report.json does not give $(BUILD)/$(1)/final.def ($$$$sum)"; \
	  exit 1; }

$(addprefix $(HANDOFF_BUILD)/$(1)/stamps/,$(1).v.sha256 $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef.sha256)): \
  handoff-signoff-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_signoff_rules,$(level))) \
  $(eval $(call handoff_copy_rules,$(level),$(level).v,$(call handoff_signoff_netlist,$(level)),netlist)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy_rules,$(level),$(level)_$(corner).spef,$(call handoff_signoff_spef,$(level),$(corner)),spef,$(corner)))))

# The top's Liberty at each corner, over the partitions' Liberty of that
# corner, and its LEF in the session at the abstract corner
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_record,rac_top,rac_top_$(corner).lib,$(BUILD)/rac_top/final.odb,lib,$(corner))) \
  $(eval $(call handoff_session_rules,rac_top,$(corner),rac_top_$(corner).lib \
      $(if $(filter $(HANDOFF_ABSTRACT_CORNER),$(corner)),rac_top.lef), \
    flow/top_views.tcl $(foreach level,$(HANDOFF_PARTITIONS),$(BUILD)/$(level)/$(level)_$(corner).lib))))
$(eval $(call handoff_record,rac_top,rac_top.lef,$(BUILD)/rac_top/final.odb,lef))

# Resolved SDC of a level in one mode at one corner: an OpenSTA session on
# the hand-off netlist and SPEF of that corner reads the project's
# constraints and writes them with every port reference resolved, and with
# the slack of each port, which the read-back must find again. At the top
# the partitions are their Liberty views.
handoff_sdc_views = $(if $(filter-out $(HANDOFF_PARTITIONS),$(1)), \
  $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_BUILD)/$(level)/$(level)_$(2).lib))
handoff_sdc_design = $(HANDOFF_BUILD)/$(1)/$(1).v $(HANDOFF_BUILD)/$(1)/$(1)_$(2).spef $(call handoff_sdc_views,$(1),$(2))
handoff_sdc_env = PLATFORM_DIR=$(PLATFORM_DIR) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) \
  SDC_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v SDC_SPEF=$(HANDOFF_BUILD)/$(1)/$(1)_$(3).spef \
  SDC_VIEWS="$(strip $(call handoff_sdc_views,$(1),$(3)))"
handoff_sdc_slacks = $(HANDOFF_BUILD)/$(1)/sdc_slacks/$(1)_$(2)_$(3).txt
handoff_sdc_scripts := scripts/handoff/level_timing.tcl flow/config/common.tcl
handoff_sdc_inputs = $(call handoff_sdc_design,$(1),$(3)) constraints/$(1)_$(2).sdc $(HANDOFF_SDC_HELPER) \
  scripts/handoff/resolve_sdc.tcl $(handoff_sdc_scripts)

define handoff_sdc_rules
$(call handoff_record,$(1),$(1)_$(2)_$(3).sdc,constraints/$(1)_$(2).sdc,resolved_sdc,$(3))

$(HANDOFF_BUILD)/$(1)/stamps/$(1)_$(2)_$(3).sdc.sha256: $(call handoff_sdc_design,$(1),$(3)) FORCE
	$$(call content_stamp,$(call handoff_sdc_inputs,$(1),$(2),$(3)),$$(READBACK_VERSIONS))

$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc $(call handoff_sdc_slacks,$(1),$(2),$(3)) &: $(HANDOFF_BUILD)/$(1)/stamps/$(1)_$(2)_$(3).sdc.sha256
	@echo "resolved SDC of $(1) $(2) at $(3)"
	@mkdir -p $(HANDOFF_BUILD)/$(1)/sdc_slacks && rm -f $(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc $(call handoff_sdc_slacks,$(1),$(2),$(3))
	@sum=$$$$($$(call handoff_sum,constraints/$(1)_$(2).sdc)); \
	$(call handoff_sdc_env,$(1),$(2),$(3)) SDC_SOURCE=constraints/$(1)_$(2).sdc SDC_HELPER=$(HANDOFF_SDC_HELPER) \
	  SDC_OUT=$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc SDC_SLACKS=$(call handoff_sdc_slacks,$(1),$(2),$(3)) \
	  timeout $(HANDOFF_TIMEOUT) $$(call readback_sta,scripts/handoff/resolve_sdc.tcl) \
	  > $(HANDOFF_BUILD)/$(1)/sdc_slacks/$(1)_$(2)_$(3).log 2>&1 || true; \
	for file in $(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc $(call handoff_sdc_slacks,$(1),$(2),$(3)); do \
	  test -s $$$$file || { tail -5 $(HANDOFF_BUILD)/$(1)/sdc_slacks/$(1)_$(2)_$(3).log; \
	    echo "the session of $(1) $(2) at $(3) wrote no $$$$file"; exit 1; }; done; \
	$$(call handoff_made,$(HANDOFF_BUILD)/$(1),$(1)_$(2)_$(3).sdc,constraints/$(1)_$(2).sdc,$$$$sum)

$(HANDOFF_BUILD)/$(1)/stamps/readback_sdc_$(2)_$(3).sha256: $(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc \
  $(call handoff_sdc_slacks,$(1),$(2),$(3)) $(call handoff_sdc_design,$(1),$(3)) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) scripts/handoff/readback_sdc.tcl $(handoff_sdc_scripts),$$(READBACK_VERSIONS) $(HANDOFF_SDC_TOLERANCE))

$(HANDOFF_BUILD)/$(1)/readback_sdc_$(2)_$(3).txt: $(HANDOFF_BUILD)/$(1)/stamps/readback_sdc_$(2)_$(3).sha256
	$$(call handoff_readback_sdc,$(1),$(2),$(3),$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc,$(call handoff_sdc_slacks,$(1),$(2),$(3)),$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# The level's views, its manifest, and the read-back of its LEF and Liberty
# in OpenROAD and of its GDS in KLayout. A read-back writes a line a view and
# a last line "end"; one that stops before it fails.
define handoff_level_rules
handoff_views_$(1) := $(addprefix $(HANDOFF_BUILD)/$(1)/,$(call handoff_files,$(1)))

$(HANDOFF_BUILD)/$(1)/stamps/manifest.sha256: $$(handoff_views_$(1)) FORCE
	$$(call content_stamp,$$(handoff_views_$(1)) $(addprefix $(HANDOFF_BUILD)/$(1)/made/,$(call handoff_files,$(1))) scripts/handoff/manifest.py $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(HANDOFF_SIGNOFF)/$(1)/report.json,manifest)

$(HANDOFF_BUILD)/$(1)/manifest.txt: $(HANDOFF_BUILD)/$(1)/stamps/manifest.sha256
	@$(PYTHON) -B scripts/handoff/manifest.py --level $(1) --database $(BUILD)/$(1)/final.odb \
	  --def $(BUILD)/$(1)/final.def --signoff $(HANDOFF_SIGNOFF)/$(1) --made $(HANDOFF_BUILD)/$(1)/made \
	  $(foreach file,$(call handoff_files,$(1)),--view $(HANDOFF_BUILD)/$(1)/$(file) \
	    --source $(handoff_source_$(1)/$(file)) --generator "$(handoff_generator_$(1)/$(file))") \
	  --note "$(subst LEVEL,$(1),$(handoff_spef_note))" --note "$(handoff_sdc_note)" --out $$@

$(HANDOFF_BUILD)/$(1)/stamps/readback_views.sha256: $(addprefix $(HANDOFF_BUILD)/$(1)/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $$(HANDOFF_TECH_LEF) scripts/handoff/readback_views.tcl,$$(READBACK_VERSIONS))

$(HANDOFF_BUILD)/$(1)/readback_views.txt: $(HANDOFF_BUILD)/$(1)/stamps/readback_views.sha256
	$$(call handoff_readback_views,$(1),$(HANDOFF_BUILD)/$(1)/$(1).lef,$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).lib),$$@)

$(HANDOFF_BUILD)/$(1)/stamps/readback_gds.sha256: $(HANDOFF_BUILD)/$(1)/$(1).gds $(HANDOFF_BUILD)/$(1)/$(1).lef FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) scripts/handoff/readback.py,$$(KLAYOUT_PYTHON))

$(HANDOFF_BUILD)/$(1)/readback_gds.txt: $(HANDOFF_BUILD)/$(1)/stamps/readback_gds.sha256
	$$(call handoff_readback_gds,$(1),$(HANDOFF_BUILD)/$(1)/$(1).gds,$(HANDOFF_BUILD)/$(1)/$(1).lef,$$@)
endef

# Read-backs: level, LEF, CORNER=Liberty list, lines; level, GDS, LEF, lines
define handoff_readback_views
	@mkdir -p $(dir $(4)) && rm -f $(4)
	@READBACK_LEVEL=$(1) READBACK_LEF=$(2) READBACK_LIBS="$(3)" READBACK_TECH_LEF=$(HANDOFF_TECH_LEF) READBACK_OUT=$(4) \
	  timeout $(HANDOFF_TIMEOUT) $(call readback_openroad,scripts/handoff/readback_views.tcl) \
	  > $(basename $(4)).log 2>&1 || true
	@grep -h -e "^PASS" -e "^FAIL" $(basename $(4)).log || true
	@test "$$(tail -n 1 $(4) 2>/dev/null)" = end || { tail -5 $(basename $(4)).log; echo "the read-back of $(2) stopped"; exit 1; }
endef

# Read-back of a resolved SDC in a session that refuses the sign-off's
# helper: level, mode, corner, SDC, the project's slacks, lines
define handoff_readback_sdc
	@mkdir -p $(dir $(6)) && rm -f $(6)
	@$(call handoff_sdc_env,$(1),$(2),$(3)) READBACK_SDC=$(4) READBACK_SLACKS=$(5) \
	  READBACK_HIDDEN=$(handoff_sdc_hidden) READBACK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	  READBACK_OUT=$(6) timeout $(HANDOFF_TIMEOUT) $(call readback_sta,scripts/handoff/readback_sdc.tcl) \
	  > $(basename $(6)).log 2>&1 || true
	@grep -h -e "^PASS" -e "^FAIL" $(basename $(6)).log || true
	@test "$$(tail -n 1 $(6) 2>/dev/null)" = end || { tail -5 $(basename $(6)).log; echo "the read-back of $(4) stopped"; exit 1; }
endef

define handoff_readback_gds
	@mkdir -p $(dir $(4)) && rm -f $(4)
	@$(KLAYOUT_PYTHON) -B scripts/handoff/readback.py gds --level $(1) --gds $(2) --lef $(3) --out $(4) \
	  > $(basename $(4)).log 2>&1 || true
	@cat $(basename $(4)).log
	@test "$$(tail -n 1 $(4) 2>/dev/null)" = end || { echo "the read-back of $(2) stopped"; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# Flat timing of the hand-off in OpenSTA, which reads every level's netlist,
# the parasitics of each partition copy by its instance path, the nets that
# cross a partition's edge stitched into one network each, and the top's
# constraints. A run's result.txt carries its verdict, and one that stops
# before its end fails.
flat_netlists := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/$(level).v)
flat_spef_files = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/$(level)_$(1).spef)
flat_level_spefs = $(foreach level,$(HANDOFF_LEVELS),$(foreach path,$(or $(HANDOFF_INSTANCES_$(level)),.), \
  $(path)=$(HANDOFF_BUILD)/$(level)/$(level)_$(1).spef))
flat_stitched = $(FLAT_BUILD)/stitched_$(1).spef
flat_spefs = $(flat_level_spefs) .=$(flat_stitched)

# OpenSTA keeps one parasitic network for a net that crosses a partition's
# edge, and finds in it neither the driver nor the loads of the other side,
# so it would time each such net with the pins' capacitance alone (0.46 fF
# where the two sides hold 22.8 fF at a client input). The stitched file
# joins the two sides and is read last.
flat_stitch_partitions = $(foreach level,$(HANDOFF_PARTITIONS),$(foreach path,$(HANDOFF_INSTANCES_$(level)), \
  --partition $(path)=$(HANDOFF_BUILD)/$(level)/$(level)_$(1).spef))

define flat_stitch_rules
$(call flat_stitched,$(1)): $(call flat_spef_files,$(1)) scripts/handoff/stitch_spef.py
	@mkdir -p $$(@D)
	@$(PYTHON) -B scripts/handoff/stitch_spef.py --top $(HANDOFF_BUILD)/rac_top/rac_top_$(1).spef \
	  $(call flat_stitch_partitions,$(1)) --out $$@.new
	@mv $$@.new $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_stitch_rules,$(corner))))
flat_runs := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
flat_source := the hand-off views in $(HANDOFF_BUILD), read in OpenSTA

# The resolved SDC of the mode and corner, which must source nothing. The
# aims of the client inputs are the own checks' (scripts/signoff/own.mk).
flat_sdc = $(HANDOFF_BUILD)/rac_top/rac_top_$(1)_$(2).sdc
flat_inputs = $(flat_netlists) $(call flat_spef_files,$(2)) $(call flat_sdc,$(1),$(2)) scripts/signoff/flat_timing.tcl \
  scripts/signoff/flat_design.tcl flow/config/common.tcl
flat_settings = $(READBACK_VERSIONS) $(1) $(2) $(call flat_spefs,$(2)) $(handoff_sdc_hidden) \
  $(OWN_AIM_CLIENT_SETUP) $(OWN_AIM_CLIENT_HOLD)

# One run: mode, corner, netlists, SPEF list, folder, text, and an SDC in
# place of the resolved one
define flat_run
	$(if $(OWN_AIM_CLIENT_SETUP),,$(error OWN_AIM_CLIENT_SETUP is not set: include scripts/signoff/own.mk first))
	$(if $(OWN_AIM_CLIENT_HOLD),,$(error OWN_AIM_CLIENT_HOLD is not set: include scripts/signoff/own.mk first))
	@rm -rf $(5) && mkdir -p $(5)
	@PLATFORM_DIR=$(PLATFORM_DIR) OWN_TOP=rac_top OWN_MODE=$(1) OWN_CORNER=$(2) OWN_OUT=$(5) \
	  OWN_SDC=$(or $(7),$(call flat_sdc,$(1),$(2))) FLAT_SDC_HIDDEN=$(handoff_sdc_hidden) \
	  OWN_NETLISTS="$(3)" OWN_SPEFS="$(4)" OWN_SOURCE="$(6)" \
	  OWN_AIM_CLIENT_SETUP=$(OWN_AIM_CLIENT_SETUP) OWN_AIM_CLIENT_HOLD=$(OWN_AIM_CLIENT_HOLD) \
	  timeout $(HANDOFF_TIMEOUT) $(call readback_sta,scripts/signoff/flat_timing.tcl) > $(5)/run.log 2>&1 || true
endef

define flat_run_rules
$(FLAT_BUILD)/stamps/$(1)_$(2).sha256: $(flat_netlists) $(call flat_spef_files,$(2)) $(call flat_stitched,$(2)) \
  $(call flat_sdc,$(1),$(2)) FORCE
	$$(call content_stamp,$(call flat_inputs,$(1),$(2)) $(call flat_stitched,$(2)),$$(call flat_settings,$(1),$(2)))

$(FLAT_BUILD)/$(1)_$(2)/result.txt: $(FLAT_BUILD)/stamps/$(1)_$(2).sha256
	@echo "flat timing $(1) $(2)"
	$$(call flat_run,$(1),$(2),$(flat_netlists),$(call flat_spefs,$(2)),$$(@D),$$(flat_source))
	@test "$$$$(tail -n 1 $$@ 2>/dev/null)" = end || { tail -5 $$(@D)/run.log; echo "flat timing $(1) $(2) stopped"; exit 1; }
	@grep -h -e "^PASS" -e "^MISS" -e "^AIM" $$(@D)/run.log
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_run_rules,$(mode),$(corner)))))

# Drivers without parasitics in a flat run against the list, which must
# give each of them with its reason and no driver that has parasitics. A
# partition's entry stands for the pin in each of its copies. Arguments:
# run, report, list, lines.
define handoff_annotation
	@mkdir -p $(dir $(4)) && rm -f $(4)
	@$(PYTHON) -B scripts/handoff/annotation.py --run $(1) --report $(2) --list $(3) --top rac_top \
	  $(foreach level,$(HANDOFF_PARTITIONS),--level "$(level)=$(HANDOFF_INSTANCES_$(level))") --out $(4) || true
	@test "$$(tail -n 1 $(4) 2>/dev/null)" = end || { echo "the annotation check of $(1) stopped"; exit 1; }
endef

flat_annotation = $(FLAT_BUILD)/$(1)/annotation_check.txt

$(foreach run,$(flat_runs),$(call flat_annotation,$(run))): $(FLAT_BUILD)/%/annotation_check.txt: \
  $(FLAT_BUILD)/%/result.txt $(HANDOFF_UNANNOTATED) scripts/handoff/annotation.py
	$(call handoff_annotation,$*,$(FLAT_BUILD)/$*/annotation.txt,$(HANDOFF_UNANNOTATED),$@)

flat-timing: $(foreach run,$(flat_runs),$(FLAT_BUILD)/$(run)/result.txt $(call flat_annotation,$(run)))
	@$(PYTHON) -B scripts/handoff/flat_summary.py $(foreach run,$(flat_runs),--run $(run)=$(FLAT_BUILD)/$(run)) \
	  --source "$(flat_source)" --out $(FLAT_BUILD)/summary.txt
	@! grep -h "^fail" $(foreach run,$(flat_runs),$(call flat_annotation,$(run))) \
	  || { echo "drivers without parasitics differ from $(HANDOFF_UNANNOTATED)"; exit 1; }

# The hand-off's flat timing against the own flat timing (make
# own-flat-timing), which must have read the same netlists and SPEF: the 20
# worst setup and hold endpoints of either run, each within 1 ps
FLAT_COMPARE_COUNT := 20
FLAT_COMPARE_TOLERANCE := 1
flat_own_run = $(OWN_BUILD)/flat_timing/$(1)
flat_compare_same = $(foreach level,$(HANDOFF_LEVELS),--same $(HANDOFF_BUILD)/$(level)/$(level).v=$(call own_netlist,$(level)) \
  $(foreach corner,$(HANDOFF_CORNERS),--same $(HANDOFF_BUILD)/$(level)/$(level)_$(corner).spef=$(call own_spef,$(level),$(corner))))
flat_compare = $(PYTHON) -B scripts/handoff/flat_compare.py $(flat_compare_same) --count $(FLAT_COMPARE_COUNT) \
  --tolerance $(FLAT_COMPARE_TOLERANCE) $(foreach run,$(flat_runs),--run $(run)=$(FLAT_BUILD)/$(run)=$(1)/$(run))

flat-compare: $(foreach run,$(flat_runs),$(FLAT_BUILD)/$(run)/result.txt)
	$(if $(OWN_BUILD),,$(error OWN_BUILD is not set: include scripts/signoff/own.mk first))
	@$(call flat_compare,$(OWN_BUILD)/flat_timing) --out $(FLAT_BUILD)/compare.txt

# The own runs with the worst hold slack of func at FF moved by 2 ps, which
# the comparison must reject at that endpoint
FLAT_COMPARE_BAD := $(BUILD)/flat-compare-fails
flat_compare_shift = awk -v endpoint=$(2) '/^min_delay\/hold group clk$$/ { inside = 1 } \
  inside && !done && $$NF == "(MET)" { $$(NF - 1) = sprintf("%.2f", $$(NF - 1) + 2); print $$1 > endpoint; done = 1 } \
  { print }' $(1)

flat-compare-fails: $(foreach run,$(flat_runs),$(FLAT_BUILD)/$(run)/result.txt)
	@rm -rf $(FLAT_COMPARE_BAD) && mkdir -p $(FLAT_COMPARE_BAD)
	@cp -r $(foreach run,$(flat_runs),$(call flat_own_run,$(run))) $(FLAT_COMPARE_BAD)
	@for file in paths.txt endpoints.txt; do \
	  $(call flat_compare_shift,$(call flat_own_run,func_ff)/$$file,$(FLAT_COMPARE_BAD)/endpoint_$$file) \
	    > $(FLAT_COMPARE_BAD)/func_ff/$$file; done
	@cmp -s $(FLAT_COMPARE_BAD)/endpoint_paths.txt $(FLAT_COMPARE_BAD)/endpoint_endpoints.txt \
	  || { echo "no common worst hold endpoint in $(call flat_own_run,func_ff)"; exit 1; }
	@echo "own flat timing with the worst hold slack of func at FF 2 ps higher, at $$(cat $(FLAT_COMPARE_BAD)/endpoint_paths.txt)"
	@! $(call flat_compare,$(FLAT_COMPARE_BAD)) --out $(FLAT_COMPARE_BAD)/compare.txt > $(FLAT_COMPARE_BAD)/lines.txt \
	  || { echo "the comparison passed the moved slack"; exit 1; }
	@grep -F "$$(cat $(FLAT_COMPARE_BAD)/endpoint_paths.txt)" $(FLAT_COMPARE_BAD)/compare.txt | grep "FAIL$$" \
	  || { tail -3 $(FLAT_COMPARE_BAD)/compare.txt; echo "the comparison did not reject the moved slack"; exit 1; }
	@grep "^FAIL" $(FLAT_COMPARE_BAD)/compare.txt
	@echo "the comparison rejects the moved slack"

# Netlists and SPEF are read back in the functional runs: the netlists, the
# top's functional constraints and the SS parasitics at SS, the FF
# parasitics at FF
handoff_where = $(or $(HANDOFF_INSTANCES_$(1)),the top)
handoff_flat_views = $(foreach level,$(HANDOFF_LEVELS), \
  --view "$(level)=netlist=$(HANDOFF_BUILD)/$(level)/$(level).v=$(FLAT_BUILD)/func_ss=linked as $(call handoff_where,$(level))" \
  $(foreach corner,$(HANDOFF_CORNERS),--view \
    "$(level)=spef_$(corner)=$(HANDOFF_BUILD)/$(level)/$(level)_$(corner).spef=$(FLAT_BUILD)/func_$(corner)=read at $(call handoff_where,$(level))")) \
  $(foreach corner,$(HANDOFF_CORNERS),--view \
    "rac_top=sdc_func_$(corner)=$(call flat_sdc,func,$(corner))=$(FLAT_BUILD)/func_$(corner)=read as the flat design's constraints")
handoff_sdc_readbacks := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_BUILD)/$(level)/readback_sdc_$(mode)_$(corner).txt)))
handoff_readbacks := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/readback_views.txt $(HANDOFF_BUILD)/$(level)/readback_gds.txt) \
  $(handoff_sdc_readbacks) $(foreach corner,$(HANDOFF_CORNERS),$(call flat_annotation,func_$(corner)))

# Views, manifests, read-backs and the drivers without parasitics; any view
# that fails to read, and any driver missing from the list, fails the target.
# An SDC that is no view, such as the copies of the project's constraints
# that earlier hand-offs shipped, is removed.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/manifest.txt) $(handoff_readbacks) \
  $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_BUILD)/func_$(corner)/result.txt)
	@rm -f $(filter-out $(foreach level,$(HANDOFF_LEVELS),$(handoff_views_$(level))),$(wildcard $(HANDOFF_BUILD)/*/*.sdc))
	@$(PYTHON) -B scripts/handoff/readback.py flat $(handoff_flat_views) --out $(HANDOFF_BUILD)/readback_flat.txt > /dev/null
	@for file in $(handoff_readbacks) $(HANDOFF_BUILD)/readback_flat.txt; do \
	  grep -v '^end$$' $$file; [ "$$(tail -n 1 $$file)" = end ] || echo "fail $$file  unfinished"; \
	done > $(HANDOFF_BUILD)/readback.txt
	@cat $(HANDOFF_BUILD)/readback.txt
	@! grep -q '^fail' $(HANDOFF_BUILD)/readback.txt || { echo "views failed to read back, or drivers without parasitics \
	  differ from $(HANDOFF_UNANNOTATED): $(HANDOFF_BUILD)/readback.txt"; exit 1; }
	@! grep -l "has changed since" $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/manifest.txt) \
	  || { echo "sources changed during the hand-off: run it again"; exit 1; }
	@echo "hand-off of $(HANDOFF_LEVELS) in $(HANDOFF_BUILD), every view read back"

# The resolved SDC alone: each case against the project's constraints
handoff-sdc: $(handoff_sdc_readbacks)
	@for file in $^; do \
	  grep -v '^end$$' $$file; [ "$$(tail -n 1 $$file)" = end ] || echo "fail $$file  unfinished"; \
	done > $(HANDOFF_BUILD)/readback_sdc.txt
	@cat $(HANDOFF_BUILD)/readback_sdc.txt
	@! grep -q '^fail' $(HANDOFF_BUILD)/readback_sdc.txt || { echo "resolved SDC differs from the project's: $(HANDOFF_BUILD)/readback_sdc.txt"; exit 1; }
	@echo "resolved SDC: $(words $^) cases agree with the project's constraints within $(HANDOFF_SDC_TOLERANCE) ps at every port"

# Broken copies of the views, each of which its check must reject: the LEF,
# Liberty, GDS, netlist and SPEF read-backs, the pins of the LEF against the
# Liberty, the GDS against the LEF outline, the flat timing, which must fail
# on a missing netlist, a cut SPEF, a copy given another level's SPEF, an
# SDC that sources the sign-off's helper, an SDC whose SRAM cell names miss
# the channels' SRAMs and a clock gate's enable held at 1, which passes no
# rising edge, the copy of the sign-off's views, which must stop on a
# layout changed since its run and on a level without a run, the list of
# drivers without
# parasitics, which must fail on a net left out of a SPEF and on a listed
# driver that has parasitics, and the read-back of a resolved SDC, which
# must fail on a clock arrival 2 ps late, a source line and a missing table
# of the project's slacks
handoff_view = $(HANDOFF_BUILD)/$(1)/$(2)
handoff_half = head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)

# Check that a read-back rejected a view: lines, level and kind, pattern
define handoff_expect_fail
	@grep -q "^fail $(2) .*$(3)" $(1) || { echo "the read-back did not reject $(2) as it must"; exit 1; }
endef

# A flat run on broken inputs: case, netlists, SPEF list, the view that it
# must reject, and optionally an SDC in place of the resolved one and the
# reason that the rejection must give
define handoff_flat_fails
	$(call flat_run,func,ss,$(2),$(3),$(HANDOFF_BAD)/$(1),$(1),$(5))
	@$(PYTHON) -B scripts/handoff/readback.py flat --view "$(4)=$(HANDOFF_BAD)/$(1)=read" \
	  --out $(HANDOFF_BAD)/$(1)/lines.txt
	$(call handoff_expect_fail,$(HANDOFF_BAD)/$(1)/lines.txt,$(word 1,$(subst =, ,$(4))) $(word 2,$(subst =, ,$(4))),not read$(if $(6),.*$(6)))
	@! $(PYTHON) -B scripts/handoff/flat_summary.py --run func_ss=$(HANDOFF_BAD)/$(1) --out $(HANDOFF_BAD)/$(1)/summary.txt \
	  > /dev/null || { echo "the flat timing summary passed $(1)"; exit 1; }
endef

handoff_bad_spefs = $(subst u_channel2=$(call handoff_view,rac_channel,rac_channel_ss.spef),u_channel2=$(1),$(call flat_spefs,ss))

# A SPEF without its first net that a numbered cell drives and no port
# touches, and that cell's pin in pin.txt: SPEF, folder
handoff_drop_net = awk -v pin=$(2)/pin.txt ' \
  $$1 == "*NAME_MAP" { map = 1 } $$1 == "*PORTS" || $$1 == "*D_NET" { map = 0 } \
  map && $$1 ~ /^\*[0-9]+$$/ { name[$$1] = $$2 } \
  $$1 == "*D_NET" { inside = 1; block = ""; driver = ""; port = 0 } \
  inside { block = block $$0 "\n"; if ($$1 == "*I" && $$3 == "O" && driver == "") driver = $$2; \
    if ($$1 == "*P") port = 1; \
    if ($$1 == "*END") { inside = 0; split(driver, part, ":"); cell = (part[1] in name) ? name[part[1]] : part[1]; \
      if (!done && !port && cell ~ /^_[0-9]+_$$/) { done = 1; print cell "/" part[2] > pin } \
      else printf "%s", block }; next } \
  { print }' $(1) > $(2)/$(notdir $(1))
handoff_net_spefs = $(subst u_sched=$(call handoff_view,rac_sched,rac_sched_ss.spef),u_sched=$(HANDOFF_BAD)/spef_net_parts/rac_sched_ss.spef,$(call flat_spefs,ss))

handoff-fails: $(foreach level,$(HANDOFF_LEVELS),$(handoff_views_$(level))) $(FLAT_BUILD)/func_ss/result.txt
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(addprefix $(HANDOFF_BAD)/,lef_cut lef_pin liberty_cut gds_cut gds_outline)
	@echo "LEF cut in half"
	@$(call handoff_half,$(call handoff_view,rac_top,rac_top.lef),$(HANDOFF_BAD)/lef_cut/rac_top.lef)
	$(call handoff_readback_views,rac_top,$(HANDOFF_BAD)/lef_cut/rac_top.lef,ss=$(call handoff_view,rac_top,rac_top_ss.lib),$(HANDOFF_BAD)/lef_cut/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/lef_cut/lines.txt,rac_top lef,not read)
	@echo "LEF without its first signal pin"
	@awk 'skip && $$1 == "END" && $$2 == name { skip = 0; next } \
	  !done && $$1 == "PIN" { name = $$2; block = $$0 "\n"; keep = 1; next } \
	  keep { block = block $$0 "\n"; if ($$1 == "USE" && $$2 == "SIGNAL") { skip = 1; done = 1; keep = 0; block = "" } \
	    else if ($$1 == "END" && $$2 == name) { printf "%s", block; keep = 0 }; next } \
	  !skip { print }' $(call handoff_view,rac_sched,rac_sched.lef) > $(HANDOFF_BAD)/lef_pin/rac_sched.lef
	$(call handoff_readback_views,rac_sched,$(HANDOFF_BAD)/lef_pin/rac_sched.lef,ss=$(call handoff_view,rac_sched,rac_sched_ss.lib),$(HANDOFF_BAD)/lef_pin/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/lef_pin/lines.txt,rac_sched liberty_ss,pins differ from the LEF: 0 only in the LEF)
	@echo "Liberty cut in half"
	@$(call handoff_half,$(call handoff_view,rac_channel,rac_channel_ff.lib),$(HANDOFF_BAD)/liberty_cut/rac_channel_ff.lib)
	$(call handoff_readback_views,rac_channel,$(call handoff_view,rac_channel,rac_channel.lef),ff=$(HANDOFF_BAD)/liberty_cut/rac_channel_ff.lib,$(HANDOFF_BAD)/liberty_cut/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/liberty_cut/lines.txt,rac_channel liberty_ff,not read)
	@echo "GDS cut in half"
	@$(call handoff_half,$(call handoff_view,rac_sched,rac_sched.gds),$(HANDOFF_BAD)/gds_cut/rac_sched.gds)
	$(call handoff_readback_gds,rac_sched,$(HANDOFF_BAD)/gds_cut/rac_sched.gds,$(call handoff_view,rac_sched,rac_sched.lef),$(HANDOFF_BAD)/gds_cut/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/gds_cut/lines.txt,rac_sched gds,not read)
	@echo "GDS against a LEF of half the width"
	@awk '/^  SIZE / { $$2 = $$2 / 2; $$0 = "  " $$0 } { print }' $(call handoff_view,rac_channel,rac_channel.lef) \
	  > $(HANDOFF_BAD)/gds_outline/rac_channel.lef
	$(call handoff_readback_gds,rac_channel,$(call handoff_view,rac_channel,rac_channel.gds),$(HANDOFF_BAD)/gds_outline/rac_channel.lef,$(HANDOFF_BAD)/gds_outline/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/gds_outline/lines.txt,rac_channel gds,the drawing leaves the LEF outline)
	@echo "flat timing without the scheduler's netlist"
	$(call handoff_flat_fails,netlist_missing,$(filter-out %/rac_sched.v,$(flat_netlists)) $(HANDOFF_BAD)/netlist_missing/rac_sched.v,$(call flat_spefs,ss),rac_sched=netlist=$(HANDOFF_BAD)/netlist_missing/rac_sched.v)
	@echo "flat timing with the channel's SPEF cut in half at u_channel2"
	@mkdir -p $(HANDOFF_BAD)/spef_cut_parts
	@$(call handoff_half,$(call handoff_view,rac_channel,rac_channel_ss.spef),$(HANDOFF_BAD)/spef_cut_parts/rac_channel_ss.spef)
	$(call handoff_flat_fails,spef_cut,$(flat_netlists),$(call handoff_bad_spefs,$(HANDOFF_BAD)/spef_cut_parts/rac_channel_ss.spef),rac_channel=spef_ss=$(HANDOFF_BAD)/spef_cut_parts/rac_channel_ss.spef)
	@echo "flat timing with the scheduler's SPEF at u_channel2"
	$(call handoff_flat_fails,spef_other,$(flat_netlists),$(call handoff_bad_spefs,$(call handoff_view,rac_sched,rac_sched_ss.spef)),rac_channel=spef_ss=$(call handoff_view,rac_sched,rac_sched_ss.spef))
	@echo "flat timing on a resolved SDC that sources the sign-off's helper"
	@mkdir -p $(HANDOFF_BAD)/sdc_source_parts
	@sed '2i source $(HANDOFF_SDC_HELPER)' $(call flat_sdc,func,ss) > $(HANDOFF_BAD)/sdc_source_parts/rac_top_func_ss.sdc
	$(call handoff_flat_fails,sdc_source,$(flat_netlists),$(call flat_spefs,ss),rac_top=sdc_func_ss=$(HANDOFF_BAD)/sdc_source_parts/rac_top_func_ss.sdc,$(HANDOFF_BAD)/sdc_source_parts/rac_top_func_ss.sdc,has a source line: source $(HANDOFF_SDC_HELPER))
	@echo "flat timing on a resolved SDC whose channel SRAM cell matches nothing"
	@mkdir -p $(HANDOFF_BAD)/sdc_derate_parts
	@sed 's|\*/fakeram_256x64 |*/fakeram_256x65 |' $(call flat_sdc,func,ss) > $(HANDOFF_BAD)/sdc_derate_parts/rac_top_func_ss.sdc
	@! cmp -s $(call flat_sdc,func,ss) $(HANDOFF_BAD)/sdc_derate_parts/rac_top_func_ss.sdc \
	  || { echo "no SRAM cell name to change in $(call flat_sdc,func,ss)"; exit 1; }
	$(call handoff_flat_fails,sdc_derate,$(flat_netlists),$(call flat_spefs,ss),rac_top=sdc_func_ss=$(HANDOFF_BAD)/sdc_derate_parts/rac_top_func_ss.sdc,$(HANDOFF_BAD)/sdc_derate_parts/rac_top_func_ss.sdc,42 SRAM instances in the design. 42 expected. 40 without a cell delay derate)
	@echo "flat timing with the enable of the channel's first clock gate held at 1 in u_channel0"
	@mkdir -p $(HANDOFF_BAD)/gate_enable_parts
	@gate=$$(awk '$$1 ~ /^ICG/ { sub(/^\\/, "", $$2); print $$2; exit }' $(call handoff_view,rac_channel,rac_channel.v)); \
	  test -n "$$gate" || { echo "no clock gate in $(call handoff_view,rac_channel,rac_channel.v)"; exit 1; }; \
	  { cat $(call flat_sdc,func,ss); echo "set_case_analysis 1 [get_pins {u_channel0/$$gate/ENA}]"; } \
	  > $(HANDOFF_BAD)/gate_enable_parts/rac_top_func_ss.sdc
	$(call handoff_flat_fails,gate_enable,$(flat_netlists),$(call flat_spefs,ss),rac_top=sdc_func_ss=$(HANDOFF_BAD)/gate_enable_parts/rac_top_func_ss.sdc,$(HANDOFF_BAD)/gate_enable_parts/rac_top_func_ss.sdc,register clock pins see no rising clock edge. first u_channel0/)
	@echo "stitching with the scheduler's SPEF as the top's"
	@mkdir -p $(HANDOFF_BAD)/stitch_top
	@! $(PYTHON) -B scripts/handoff/stitch_spef.py --top $(call handoff_view,rac_sched,rac_sched_ss.spef) \
	  --partition u_channel0=$(call handoff_view,rac_channel,rac_channel_ss.spef) --out $(HANDOFF_BAD)/stitch_top/stitched.spef \
	  > $(HANDOFF_BAD)/stitch_top/lines.txt 2>&1 || { echo "the stitching passed a top without partition pins"; exit 1; }
	@grep "no net crosses" $(HANDOFF_BAD)/stitch_top/lines.txt \
	  || { cat $(HANDOFF_BAD)/stitch_top/lines.txt; echo "the stitching did not stop on a top without partition pins"; exit 1; }
	@echo "channel layout with one cell moved after its sign-off"
	@mkdir -p $(HANDOFF_BAD)/other_layout/rac_channel $(HANDOFF_BAD)/other_layout/signoff
	@ln -s $(abspath $(HANDOFF_SIGNOFF)/rac_channel) $(HANDOFF_BAD)/other_layout/signoff/rac_channel
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && / PLACED \( / { \
	  for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 54; break }; done = 1 } { print }' \
	  $(BUILD)/rac_channel/final.def > $(HANDOFF_BAD)/other_layout/rac_channel/final.def
	@! $(MAKE) --no-print-directory BUILD=$(HANDOFF_BAD)/other_layout handoff-signoff-rac_channel \
	  > $(HANDOFF_BAD)/other_layout/lines.txt 2>&1 || { echo "the hand-off took the sign-off of another layout"; exit 1; }
	@grep "was run on another layout" $(HANDOFF_BAD)/other_layout/lines.txt \
	  || { cat $(HANDOFF_BAD)/other_layout/lines.txt; echo "the hand-off did not reject the sign-off of another layout"; exit 1; }
	@echo "scheduler without its sign-off run"
	@mkdir -p $(HANDOFF_BAD)/no_signoff/rac_sched
	@ln -s $(abspath $(BUILD)/rac_sched/final.def) $(HANDOFF_BAD)/no_signoff/rac_sched/final.def
	@! $(MAKE) --no-print-directory BUILD=$(HANDOFF_BAD)/no_signoff handoff-signoff-rac_sched \
	  > $(HANDOFF_BAD)/no_signoff/lines.txt 2>&1 || { echo "the hand-off passed a level without its sign-off"; exit 1; }
	@grep "no sign-off output of rac_sched" $(HANDOFF_BAD)/no_signoff/lines.txt \
	  || { cat $(HANDOFF_BAD)/no_signoff/lines.txt; echo "the hand-off did not stop on a missing sign-off run"; exit 1; }
	@echo "flat timing with one net left out of the scheduler's SPEF"
	@rm -rf $(HANDOFF_BAD)/spef_net_parts && mkdir -p $(HANDOFF_BAD)/spef_net_parts
	@$(call handoff_drop_net,$(call handoff_view,rac_sched,rac_sched_ss.spef),$(HANDOFF_BAD)/spef_net_parts)
	@test -s $(HANDOFF_BAD)/spef_net_parts/pin.txt || { echo "no net with a driving cell in the scheduler's SPEF"; exit 1; }
	$(call flat_run,func,ss,$(flat_netlists),$(handoff_net_spefs),$(HANDOFF_BAD)/spef_net,spef_net)
	$(call handoff_annotation,spef_net,$(HANDOFF_BAD)/spef_net/annotation.txt,$(HANDOFF_UNANNOTATED),$(HANDOFF_BAD)/spef_net/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/spef_net/lines.txt,rac_sched annotation,not listed: u_sched/$$(cat $(HANDOFF_BAD)/spef_net_parts/pin.txt))
	@echo "list of drivers without parasitics that names a driver with parasitics"
	@mkdir -p $(HANDOFF_BAD)/listed_annotated
	@{ cat $(HANDOFF_UNANNOTATED); echo "rac_sched $$(cat $(HANDOFF_BAD)/spef_net_parts/pin.txt) listed with its net in the SPEF"; } \
	  > $(HANDOFF_BAD)/listed_annotated/unannotated.txt
	$(call handoff_annotation,func_ss,$(FLAT_BUILD)/func_ss/annotation.txt,$(HANDOFF_BAD)/listed_annotated/unannotated.txt,$(HANDOFF_BAD)/listed_annotated/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/listed_annotated/lines.txt,rac_sched annotation,listed and annotated: u_sched/$$(cat $(HANDOFF_BAD)/spef_net_parts/pin.txt))
	@echo "resolved SDC with the clock arrival 2 ps late"
	@mkdir -p $(HANDOFF_BAD)/sdc_late
	@awk '$$1 == "set" && $$2 == "clk_arrival_max" { $$3 += 2 } { print }' \
	  $(call handoff_view,rac_channel,rac_channel_func_ss.sdc) > $(HANDOFF_BAD)/sdc_late/rac_channel_func_ss.sdc
	$(call handoff_readback_sdc,rac_channel,func,ss,$(HANDOFF_BAD)/sdc_late/rac_channel_func_ss.sdc,$(call handoff_sdc_slacks,rac_channel,func,ss),$(HANDOFF_BAD)/sdc_late/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/sdc_late/lines.txt,rac_channel sdc_func_ss,differ by more than)
	@echo "resolved SDC that sources the sign-off's helper"
	@mkdir -p $(HANDOFF_BAD)/sdc_helper
	@sed '2i source $(HANDOFF_SDC_HELPER)' $(call handoff_view,rac_sched,rac_sched_shift_ff.sdc) > $(HANDOFF_BAD)/sdc_helper/rac_sched_shift_ff.sdc
	$(call handoff_readback_sdc,rac_sched,shift,ff,$(HANDOFF_BAD)/sdc_helper/rac_sched_shift_ff.sdc,$(call handoff_sdc_slacks,rac_sched,shift,ff),$(HANDOFF_BAD)/sdc_helper/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/sdc_helper/lines.txt,rac_sched sdc_shift_ff,names $(handoff_sdc_hidden))
	@echo "resolved SDC without the project's slacks"
	$(call handoff_readback_sdc,rac_top,func,ff,$(call handoff_view,rac_top,rac_top_func_ff.sdc),$(HANDOFF_BAD)/sdc_slacks/rac_top_func_ff.txt,$(HANDOFF_BAD)/sdc_slacks/lines.txt)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/sdc_slacks/lines.txt,rac_top sdc_func_ff,not run: missing)
	@echo "every read-back rejects its broken view"
