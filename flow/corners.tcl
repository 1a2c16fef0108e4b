# Settings and Liberty by corner for the stages after placement
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/config/common.tcl
source flow/config/$level.tcl

# Options of the layout tool's own, where the tool has them
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# The SRAMs have a single view, which every corner takes
proc read_corners {corners} {
  global platform cell_flavors macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavor $cell_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Delay cells serve hold repair alone: slew and setup repair keep to buffers,
# so that every delay cell in a layout is one that hold repair placed
proc repair_hold {margin} {
  global hold_delay_cells hold_repair_options
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_delay_cells]
}

source flow/extract.tcl
