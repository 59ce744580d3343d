read_db build/flow/5_pdn.odb
source flow/load.tcl

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# buffer_ports leaves out inputs under case analysis
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# pin channels
# the macro inputs need about five hold buffers each after the clock tree.
# Partial blockages keep each channel between facing data macros at half
# density during global placement. The legalizer takes any blockage as hard,
# so they are removed again before the database is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend data $inst
  }
}
set blockages {}
foreach west $data {
  foreach east $data {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap > 0 && $gap < 10 * $dbu} {
      set box [$west getBBox]
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]]
      $blockage setMaxDensity 50
      lappend blockages $blockage
    }
  }
}
utl::info FLW 601 "[llength $blockages] pin channels at half density"

# port registers
# every register on a south-edge port is placed at its pin in the rows along
# the south edge and held there during global placement, so that the port
# timing does not depend on where the placer puts the logic behind it. Registers are packed in pin
# order, each in the row that leaves it closest to its pin, around the taps.
proc port_registers {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne $direction} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master] && $depth < 4} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[[$other getMTerm] getIoType] ne $direction && $next ne "NULL" && ![$next isSpecial]} {
          lappend found {*}[port_registers $next $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set band_rows 16
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set rows [lmap entry [lrange $rows 0 [expr {$band_rows - 1}]] {lindex $entry 1}]
set band_top [expr {[lindex [[lindex $rows end] getOrigin] 1] + [[[lindex $rows end] getSite] getHeight]}]

set cursor {}
set taken {}
foreach row $rows {
  dict set cursor $row [[$row getBBox] xMin]
  dict set taken $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $band_top} continue
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

set targets {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] > [[$block getCoreArea] yMin]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  foreach inst [port_registers [$bterm getNet] $direction 0] {
    if {![dict exists $targets $inst]} {
      dict set targets $inst [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

set placed 0
set displacement 0.0
foreach {inst target} [concat {*}[lsort -integer -index 1 [lmap {inst target} $targets {list $inst $target}]]] {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {max([dict get $cursor $row], $target - $width / 2)}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    foreach span [lsort -integer -index 0 [dict get $taken $row]] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
      }
    }
    if {$x + $width > [[$row getBBox] xMax]} continue
    set cost [expr {abs($x + $width / 2 - $target) + ([lindex [$row getOrigin] 1] - [lindex [[lindex $rows 0] getOrigin] 1])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  dict set cursor $row [expr {$x + $width}]
  set displacement [expr {$displacement + $cost / double($dbu)}]
  incr placed
}
utl::info FLW 602 [format "%d port registers held in the %d south rows, mean %.1f um from their pins" \
  $placed $band_rows [expr {$displacement / max($placed, 1)}]]

global_placement -timing_driven -density 0.6

# the registers are released once the rest is placed, so that repair can size
# them and the legalizer can move them by a few sites
foreach inst [dict keys $targets] {
  $inst setPlacementStatus PLACED
}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

global_connect
write_db build/flow/6_global_place.odb
