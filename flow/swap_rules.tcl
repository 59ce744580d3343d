# threshold twins
# The kit's L and R libraries draw each cell alike: their LEF macros differ
# only in the threshold implant obstruction (compared for all 212 cells), so
# a twin keeps the footprint, the pins and every wire.
proc rvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

proc is_register_master {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]
}

proc cell_group {name master clock_cells} {
  if {[dict exists $clock_cells $name]} {
    return clock
  }
  if {[is_register_master $master]} {
    return register
  }
  if {[regexp {^(hold|place|input|output|load_slew|wire|rebuffer|split|max_cap|max_length|clone)\d+$} $name]} {
    return repair
  }
  return other
}

proc threshold_class {master} {
  foreach {suffix class} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $master]} {
      return $class
    }
  }
  return none
}

# clock network
# Every cell between the clock ports and the clock pins of the registers and
# macros: the tree builder's buffers, the clock gates, and the macro clock
# buffers that the clock tree stage places itself. The walk passes through
# any cell that is neither a register nor a macro, so it needs no names.
proc clock_network_cells {block} {
  set cells {}
  set nets {}
  foreach port {clk csr_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [is_register_master [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] [$master getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# placement of every cell, to compare after the swaps
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The only change allowed is an LVT cell off the clock network taking its RVT
# twin. Anything else (a cell added, removed, moved or resized, or any change
# on the clock network) would need new routing or would shift the tree's
# balance, and is returned as a fault.
proc swap_faults {start clock_cells block} {
  set faults {}
  set now [cell_snapshot $block]
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      lappend faults "cell $name was removed"
      continue
    }
    lassign $place master x y orient
    lassign [dict get $now $name] new_master new_x new_y new_orient
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      lappend faults "cell $name moved from ($x, $y) $orient to ($new_x, $new_y) $new_orient"
    }
    if {$new_master eq $master} {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      lappend faults "clock network cell $name changed master from $master to $new_master"
    } elseif {$new_master ne [rvt_twin $master]} {
      lappend faults "cell $name resized from $master to $new_master"
    }
  }
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      lappend faults "cell $name ([lindex $place 0]) was added"
    }
  }
  return $faults
}
