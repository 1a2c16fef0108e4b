# Scan flop swap
source flow/common.tcl
read_db $build_dir/1_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances, listed from the RTL's hierarchy by module. Their
# flops stay out of the chains, since a scan multiplexer in front of a first
# stage eats into its settling time.
set synchronizers {}
set list_file [open [file join [file dirname $::env(NETLIST)] synchronizers.txt]]
foreach line [split [read $list_file] "\n"] {
  if {$line ne ""} {
    lappend synchronizers "$line."
  }
}
close $list_file

# Instance names escape their brackets, and the list does not
proc excluded {name} {
  global synchronizers
  set plain [string map {\\ {}} $name]
  foreach prefix $synchronizers {
    if {[string first $prefix $plain] == 0} {
      return 1
    }
  }
  return 0
}

# Flops with a QN output become the scan flop of the same drive. A flop with Q
# becomes the largest scan flop with an inverter behind it, because no scan
# flop has a Q output.
set swapped 0
set kept {}
set unmatched {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavor]} {
    if {[regexp {^(DHL|DLL)} $master_name]} {
      lappend unmatched "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  if {[dict exists $scan_swap $base]} {
    set new_master [$db findMaster "[dict get $scan_swap $base]_ASAP7_75t_$flavor"]
  } elseif {$base eq "DFFHQx4"} {
    set new_master [$db findMaster "SDFHx4_ASAP7_75t_$flavor"]
  } else {
    lappend unmatched "$name $master_name"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  # A flop held in a region keeps it
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$flavor"] "${name}_q_inverter"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect

# Standard-cell area that the outline is sized from
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set scale [$block getDbUnitsPerMicron]
puts [format "standard-cell area with scan flops: %.1f um2" [expr {$cell_area / $scale / $scale}]]
puts "scan swap: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name $kept {
  puts "  kept: $name"
}
if {$unmatched ne ""} {
  foreach line $unmatched {
    puts "  no scan twin: $line"
  }
  error "[llength $unmatched] registers have no scan twin"
}

write_db $build_dir/1_scan.odb
write_def $build_dir/1_scan.def
