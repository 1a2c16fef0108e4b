# Extraction of routed wires
#
# The layout tool's own extractor gave the top's wide clock trunk up to 70%
# more load than the sign-off's and put its clock 16 ps later at SS and 3 ps
# earlier at FF on the same layout. Routed wires are therefore extracted by
# OpenROAD's extractor, which the sign-off runs, in a session of its own on
# the DEF, and the timer reads its SPEF.
proc extract_routed {} {
  global build_dir platform cell_flavors macro_lefs
  set stem $build_dir/extraction
  write_def $stem.def

  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor $cell_flavors {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs {*}$macro_lefs
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }

  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  set ::env(EXTRACT_RULES) $platform/rcx_patterns.rules
  file delete -force $stem.spef
  if {[catch {exec {*}$::env(EXTRACTOR) flow/extract_spef.tcl > $stem.log 2>@1} message]} {
    error "extraction failed, see $stem.log: $message"
  }
  read_spef $stem.spef
  file delete $stem.def
}
