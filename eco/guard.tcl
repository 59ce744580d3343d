# shapes of a net's wire, one string each: "layer xMin yMin xMax yMax" for a
# segment or patch, "via name x y" for a via
# The segments are drawn as the database draws them: half the width (of the
# layer, or of the path's non-default rule) on each side and at each end that
# has no extension of its own. Patches are read from the wire's raw data,
# because the decoder's getRect takes output arguments that Tcl cannot pass.
proc wire_shapes {wire} {
  set shapes {}
  set points {}
  set layer NULL
  set rule NULL
  set have_point 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set rule NULL
        set half [expr {[$layer getWidth] / 2}]
        set have_point 0
        set path_points 0
        if {$opcode != 0} {
          lassign [dict get $points [$decoder getJunctionValue]] x y
          set extension $half
          set have_point 1
        }
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] next_x next_y
          set next_extension $half
        } else {
          lassign [$decoder getPoint_ext] next_x next_y next_extension
        }
        if {$have_point} {
          if {$next_x == $x} {
            if {$next_y >= $y} {
              set low [expr {$y - $extension}]
              set high [expr {$next_y + $next_extension}]
            } else {
              set low [expr {$next_y - $next_extension}]
              set high [expr {$y + $extension}]
            }
            lappend shapes "[$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high"
          } elseif {$next_y == $y} {
            if {$next_x >= $x} {
              set low [expr {$x - $extension}]
              set high [expr {$next_x + $next_extension}]
            } else {
              set low [expr {$next_x - $next_extension}]
              set high [expr {$x + $extension}]
            }
            lappend shapes "[$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]"
          } else {
            error "net [[$wire getNet] getName]: diagonal segment from $x $y to $next_x $next_y"
          }
        }
        set x $next_x
        set y $next_y
        set extension $next_extension
        set have_point 1
        incr path_points
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {!$have_point} {
          error "net [[$wire getNet] getName]: via [$via getName] before any point"
        }
        lappend shapes "via [$via getName] $x $y"
        dict set points [$decoder getJunctionId] [list $x $y]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set half [expr {[$layer getWidth] / 2}]
        if {$rule ne "NULL"} {
          set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set half [expr {[$layer_rule getWidth] / 2}]
          }
        }
        set extension $half
      }
      8 {
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 31) != 14} {
          error "net [[$wire getNet] getName]: no patch opcode at $index"
        }
        set deltas {}
        for {set k 0} {$k < 4} {incr k} {
          lappend deltas [$wire getData [expr {$index + $k}]]
        }
        lassign $deltas x1 y1 x2 y2
        lappend shapes "[$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}]\
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]"
      }
      11 {
        set rule [$decoder getRule]
        set half [expr {[$rule getWidth] / 2}]
        if {$path_points == 0} {
          set extension $half
        }
      }
      9 - 10 {}
      12 {
        break
      }
      default {
        error "net [[$wire getNet] getName]: wire opcode $opcode is not handled"
      }
    }
  }
  return $shapes
}

# shapes of a special net's wires, in the same form
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "via [$via getName] [$box getViaXY]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return $shapes
}

proc net_shapes {net} {
  set shapes [special_shapes $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend shapes {*}[wire_shapes $wire]
  }
  return [lsort $shapes]
}

# signature of a layout: each cell's master, location and orientation, and
# each net's sorted shapes joined by ";"
proc layout_signature {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [join [net_shapes $net] ";"]
  }
  return [dict create cells $cells nets $nets]
}

proc write_signature {signature file} {
  set channel [open $file w]
  zlib push gzip $channel
  dict for {name cell} [dict get $signature cells] {
    puts $channel "C\t$name\t$cell"
  }
  dict for {name shapes} [dict get $signature nets] {
    puts $channel "N\t$name\t$shapes"
  }
  close $channel
}

proc read_signature {file} {
  set channel [open $file r]
  zlib push gunzip $channel
  set cells {}
  set nets {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] kind name value
    if {$kind eq "C"} {
      dict set cells $name $value
    } elseif {$kind eq "N"} {
      dict set nets $name $value
    } else {
      close $channel
      error "$file: unknown line kind '$kind'"
    }
  }
  close $channel
  return [dict create cells $cells nets $nets]
}

# first shape of one list that the other lacks
proc first_missing {shapes others} {
  set present {}
  foreach shape [split $others ";"] {
    dict set present $shape 1
  }
  foreach shape [split $shapes ";"] {
    if {$shape ne "" && ![dict exists $present $shape]} {
      return $shape
    }
  }
  return ""
}

# Stops with an error when a start cell outside the removed list moved,
# turned or changed master, or when a net outside the patch list lost,
# gained or changed a shape. New cells and new nets without shapes pass.
proc guard_layout {start block removed_cells patch_nets {shown 10}} {
  set began [clock milliseconds]
  set final [layout_signature $block]
  set removed {}
  foreach name $removed_cells {
    dict set removed $name 1
  }
  set patch {}
  foreach name $patch_nets {
    dict set patch $name 1
  }

  set cell_faults {}
  set final_cells [dict get $final cells]
  dict for {name cell} [dict get $start cells] {
    if {[dict exists $removed $name]} {
      continue
    }
    if {![dict exists $final_cells $name]} {
      lappend cell_faults "$name ($cell) is gone"
    } elseif {[dict get $final_cells $name] ne $cell} {
      lappend cell_faults "$name was $cell, is [dict get $final_cells $name]"
    }
  }

  set net_faults {}
  set start_nets [dict get $start nets]
  set final_nets [dict get $final nets]
  dict for {name shapes} $start_nets {
    if {[dict exists $patch $name]} {
      continue
    }
    set now ""
    if {[dict exists $final_nets $name]} {
      set now [dict get $final_nets $name]
    } elseif {$shapes ne ""} {
      lappend net_faults "$name is gone with its [llength [split $shapes ";"]] shapes"
      continue
    }
    if {$now ne $shapes} {
      set lost [first_missing $shapes $now]
      set gained [first_missing $now $shapes]
      lappend net_faults "$name: [llength [split $shapes ";"]] shapes at the start, [llength [split $now ";"]] now;\
        lost {$lost}, gained {$gained}"
    }
  }
  dict for {name shapes} $final_nets {
    if {![dict exists $start_nets $name] && ![dict exists $patch $name] && $shapes ne ""} {
      lappend net_faults "$name is new, outside the patch list, with [llength [split $shapes ";"]] shapes"
    }
  }

  set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
  utl::info FLW 1701 [format "guard: %d start cells, %d start nets, %d removed cells and %d patch nets exempt, %.1f s" \
    [dict size [dict get $start cells]] [dict size $start_nets] [llength $removed_cells] [llength $patch_nets] $seconds]
  if {[llength $cell_faults] + [llength $net_faults] > 0} {
    set lines {}
    foreach fault [lrange $cell_faults 0 $shown-1] {
      lappend lines "  cell $fault"
    }
    foreach fault [lrange $net_faults 0 $shown-1] {
      lappend lines "  net $fault"
    }
    utl::error FLW 1702 "guard: [llength $cell_faults] cells and [llength $net_faults] nets changed outside the patch:\n[join $lines \n]"
  }
}

# the ECO's patch against its start database: the cells that the patch
# removed or renamed and the nets that it routed or removed are exempt
proc guard_patch {start_db block {lists build/eco}} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $start_db
  set start [layout_signature [[$other getChip] getBlock]]
  odb::dbDatabase_destroy $other
  set exempt_cells {}
  set stream [open $lists/patch_cells.txt r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] in {removed renamed}} {
      lappend exempt_cells [lindex $line 1]
    }
  }
  close $stream
  set exempt_nets {}
  foreach file [list $lists/patch_nets.txt $lists/removed_nets.txt] {
    set stream [open $file r]
    lappend exempt_nets {*}[lsearch -all -inline -not [split [read $stream] "\n"] ""]
    close $stream
  }
  guard_layout $start $block $exempt_cells $exempt_nets
}
