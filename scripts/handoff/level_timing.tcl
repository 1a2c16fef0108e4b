# One hand-off level at one corner in OpenSTA, for the resolved SDC and its read-back
set platform $::env(PLATFORM_DIR)
set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)
source flow/config/common.tcl

foreach file [concat $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_VIEWS)] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# Liberty of the corner, the SRAM models, and at the top the partitions' views
set tag [string toupper $corner]
foreach flavor $cell_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(SDC_VIEWS) {
  read_liberty $view
}

read_verilog $::env(SDC_NETLIST)
link_design $level
read_spef $::env(SDC_SPEF)

# Worst setup and hold slack of each port in ps, or "none" where no path
# through the port is timed
proc port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set row [list [get_full_name $port]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      }
      lappend row $slack
    }
    lappend rows $row
  }
  return [lsort -index 0 $rows]
}
