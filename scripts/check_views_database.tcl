set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/flow/final/amu.odb"}]
set out $::env(OUT)

if {![file exists $design]} {
  puts "FAIL: $design does not exist"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set die [$block getDieArea]
file mkdir $out

# logical netlist for the flat timing
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $out/flat.v

# outline and ports, in database units from the die's lower left corner
set lines [list "dbu [$block getDbUnitsPerMicron]" "die [$die dx] [$die dy]"]
foreach bterm [$block getBTerms] {
  set line [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend line [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
    }
  }
  lappend lines $line
}

# routing layers that carry the block's wires
set layers [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        dict set layers [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set boxes [$via getBoxes]
      } else {
        set boxes [list $box]
      }
      foreach shape $boxes {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
}
rename $decoder ""
foreach layer [dict keys $layers] {
  lappend lines "layer $layer"
}

set file [open $out/database.txt w]
puts $file [join $lines \n]
close $file
puts "[llength [$block getBTerms]] ports and the layers [join [lsort -dictionary [dict keys $layers]] {, }] written to $out/database.txt"
