set patched_db [expr {[info exists ::env(ECO_PATCHED_DB)] ? $::env(ECO_PATCHED_DB) : "build/eco/patched.odb"}]
set wire_file [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "build/eco/patch_wires.txt"}]
set routed_db [expr {[info exists ::env(ECO_ROUTED_DB)] ? $::env(ECO_ROUTED_DB) : "build/eco/routed.odb"}]
set kept_file [expr {[info exists ::env(ECO_KEPT_WIRES)] ? $::env(ECO_KEPT_WIRES) : "build/eco/kept_wires.txt"}]

set began [clock milliseconds]
source eco/guard.tcl
source eco/wires.tcl
read_db $patched_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set channel [open $wire_file]
set lines [split [read $channel] "\n"]
close $channel

proc box_list {via} {
  lsort [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# block vias
# A via that the patched database has already must be drawn alike; a new one
# is made from its generation parameters, or from its boxes when it has none.
set definitions {}
set boxes {}
foreach line $lines {
  switch -- [lindex $line 0] {
    block_via {
      dict set definitions [lindex $line 1] [lrange $line 2 end]
    }
    via_box {
      dict lappend boxes [lindex $line 1] [lrange $line 2 end]
    }
  }
}
set made 0
dict for {name definition} $definitions {
  set expected [lsort [dict get $boxes $name]]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    if {[$tech findVia $name] ne "NULL"} {
      utl::error FLW 1902 "splice: block via $name has the name of a technology via"
    }
    set via [odb::dbVia_create $block $name]
    if {[llength $definition] > 0} {
      lassign $definition - rule_name - bottom cut top
      set rule [$tech findViaGenerateRule $rule_name]
      if {$rule eq "NULL"} {
        utl::error FLW 1903 "splice: via $name needs the generation rule $rule_name, which the technology lacks"
      }
      set params [odb::dbViaParams]
      $params setBottomLayer [find_layer $bottom]
      $params setCutLayer [find_layer $cut]
      $params setTopLayer [find_layer $top]
      foreach setter {setXCutSize setYCutSize setXCutSpacing setYCutSpacing setXTopEnclosure setYTopEnclosure
          setXBottomEnclosure setYBottomEnclosure setNumCutRows setNumCutCols setXOrigin setYOrigin
          setXTopOffset setYTopOffset setXBottomOffset setYBottomOffset} value [lrange $definition 6 end] {
        $params $setter $value
      }
      $via setViaGenerateRule $rule
      $via setViaParams $params
    } else {
      foreach box $expected {
        lassign $box layer_name x1 y1 x2 y2
        odb::dbBox_create $via [find_layer $layer_name] $x1 $y1 $x2 $y2
      }
    }
    incr made
  }
  if {[box_list $via] ne $expected} {
    utl::error FLW 1904 "splice: block via $name is drawn [box_list $via] here and $expected by the router"
  }
}

# wires
# A kept net's new wiring goes after its kept wire, which reaches the pin
# that the router joined; the router's port on it is not in this database.
set channel [open $kept_file]
set kept {}
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    dict set kept [lindex $line 1] 1
  }
}
close $channel
set spliced {}
set operations {}
foreach line $lines {
  switch -- [lindex $line 0] {
    net {
      set name [lindex $line 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1905 "splice: net $name is not in $patched_db"
      }
      if {[$net isSpecial] || ([$net getWire] ne "NULL") != [dict exists $kept $name] || [llength [$net getSWires]] > 0} {
        utl::error FLW 1906 "splice: net $name is special, has wires already or has lost its kept wire"
      }
      set operations {}
      set shapes {}
      if {[dict exists $kept $name]} {
        set operations [lsearch -all -inline -not -index 0 -regexp [wire_operations [$net getWire]] {^(iterm|bterm)$}]
        set shapes [wire_shapes [$net getWire]]
        odb::dbWire_destroy [$net getWire]
      }
    }
    shape {
      lappend shapes [lrange $line 1 end]
    }
    bterm {
      if {![string match eco12_kept_pin_* [lindex $line 1]]} {
        lappend operations $line
      }
    }
    end {
      set wire [encode_wire $net $operations]
      if {[lsort [wire_shapes $wire]] ne [lsort $shapes]} {
        utl::error FLW 1913 "splice: net $name is drawn differently from the router's wire after the splice"
      }
      lappend spliced $name
    }
    block_via - via_box - "" {}
    default {
      lappend operations $line
    }
  }
}
if {[llength $spliced] == 0} {
  utl::error FLW 1915 "splice: no net in $wire_file"
}

write_db $routed_db
utl::info FLW 1916 [format "splice: %d nets spliced (%s), %d block vias made, %.1f s, written to %s" \
  [llength $spliced] [join $spliced " "] $made [expr {([clock milliseconds] - $began) / 1000.0}] $routed_db]
