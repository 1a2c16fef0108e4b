# Leakage recovery on the routed, extracted database: cells in the lower
# threshold flavours go to a higher one where setup at the slow corner
# keeps a margin through them. The flavours of a cell share one layout, so
# the swap needs no new wires. Cells of the clock network and held cells
# keep their flavour: a clock cell would move the tree, and the held ones
# are port buffers and the scan enable tree. Slower cells only add to hold.

# The same cell in another flavour, or "" where the library has none
proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavour]
  if {$other eq "NULL"} {
    return ""
  }
  return $other
}

# Least setup slack over the signal pins of an instance, at any corner
proc instance_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Each cell in SLVT or LVT, most slack first, tries RVT and then (from
# SLVT) LVT; a swap stays where every pin of the cell keeps margin ps of
# setup, else the cell goes back.
proc recover_leakage {margin} {
  global dont_use_cells
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[clock_cell $inst]} {
      continue
    }
    set slack [instance_slack $inst]
    if {$slack < $margin} {
      continue
    }
    lappend candidates [list $slack $inst $flavour]
  }
  set swapped [dict create SL,R 0 SL,L 0 L,R 0]
  set kept 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item slack inst flavour
    set original [$inst getMaster]
    set done 0
    foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
      set other [flavour_master $original $target]
      if {$other eq "" || [llength [get_lib_cells -quiet */[$other getName]]] == 0} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      $inst swapMaster $other
      if {[instance_slack $inst] >= $margin} {
        dict incr swapped $flavour,$target
        set done 1
        break
      }
      $inst swapMaster $original
    }
    if {!$done} {
      incr kept
    }
  }
  puts [format "leakage recovery: %d cells SLVT to RVT, %d SLVT to LVT, %d LVT to RVT, %d kept, of %d with %.0f ps of setup" \
    [dict get $swapped SL,R] [dict get $swapped SL,L] [dict get $swapped L,R] $kept [llength $candidates] $margin]
}
