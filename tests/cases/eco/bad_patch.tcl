# damages the ECO's final database for the guard's planted faults:
# KIND=move shifts one start cell by a site, KIND=master swaps one start
# cell's threshold, KIND=wire moves one M2 segment of a held net by a track
source eco/wires.tcl
set database build/eco/final/amu.odb
read_db $database
set block [ord::get_db_block]

set patch {}
foreach file {build/eco/patch_nets.txt build/eco/removed_nets.txt} {
  set stream [open $file r]
  foreach name [split [read $stream] "\n"] {
    dict set patch $name 1
  }
  close $stream
}

proc start_cell {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
        && ![string match eco12_* [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]
        && [regexp {_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 2501 "no start cell to damage"
}

switch $::env(KIND) {
  move {
    set inst [start_cell $block]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "damaged: [$inst getName] moved from $x $y"
  }
  master {
    set inst [start_cell $block]
    set master [[$inst getMaster] getName]
    regsub {_R$} $master _L twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "damaged: [$inst getName] from $master to $twin"
  }
  wire {
    set damaged ""
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $patch [$net getName]]} {
        continue
      }
      set lines [wire_operations [$net getWire]]
      for {set i 0} {$i + 2 < [llength $lines]} {incr i} {
        lassign [lrange $lines $i $i+3] path first second after
        if {[lrange $path 0 1] ne "path M2" || [lindex $first 0] ne "point" || [lindex $second 0] ne "point"
            || [lindex $first 2] != [lindex $second 2] || [lindex $after 0] ni {path ""}} {
          continue
        }
        lset lines $i+1 2 [expr {[lindex $first 2] + 36}]
        lset lines $i+2 2 [expr {[lindex $second 2] + 36}]
        odb::dbWire_destroy [$net getWire]
        encode_wire $net $lines
        set damaged [$net getName]
        puts "damaged: net $damaged, an M2 segment moved up by 36 nm"
        break
      }
      if {$damaged ne ""} {
        break
      }
    }
    if {$damaged eq ""} {
      utl::error FLW 2502 "no held net with a lone M2 segment"
    }
  }
}
write_db $database
