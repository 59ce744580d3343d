read_db build/flow/8_place.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

# the cell that drives a net, looking through buffers and inverters
proc source_inst {net} {
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[input_iterm $inst] getNet]
  }
  return NULL
}

# input port that drives a net, looking through buffers and inverters
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return ""
}

# clock port of a clock net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[input_iterm $inst] getNet]
    }
  }
  return ""
}

# scan flops by clock domain
set domain [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set unknown [dict filter $domain script {inst port} {expr {$port ni {clk csr_clk}}}]
if {[dict size $unknown] > 0} {
  utl::error FLW 901 "[dict size $unknown] scan flops on no known clock, for example\
    [[lindex [dict keys $unknown] 0] getName]"
}

# synchronizers
# both stages of every synchronizer stay off the chains. A first stage is a
# flop whose data comes straight from a flop of the other domain or from a
# reset pin, and a second stage is a flop fed by a first stage.
set reset_ports {rst_n csr_rst_n}
set first_stages {}
foreach {inst port} $domain {
  set data [[$inst findITerm D] getNet]
  set source [source_inst $data]
  if {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $port} {
    lappend first_stages $inst
  } elseif {[source_port $data] in $reset_ports} {
    lappend first_stages $inst
  }
}
set synchronizers $first_stages
foreach {inst port} $domain {
  if {[source_inst [[$inst findITerm D] getNet]] in $first_stages} {
    lappend synchronizers $inst
  }
}
foreach inst $synchronizers {
  dict unset domain $inst
}
utl::info FLW 902 "[llength $first_stages] synchronizers left out of the chains"
if {[llength $first_stages] == 0} {
  utl::error FLW 903 "no synchronizer found"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

# pieces
# flops on one clock net stay together, so that neighbours in a chain sit on
# one branch of the clock tree and the shift path needs few hold buffers.
# Each net is cut along its long side into pieces of 100 flops.
proc long_side {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$width >= $height ? 0 : 1}
}

set by_clock [dict create]
foreach {inst port} $domain {
  if {$port eq "clk"} {
    dict lappend by_clock [[$inst findITerm CLK] getNet] [location $inst]
  }
}
set piece_size 100
set pieces {}
foreach {net items} $by_clock {
  set sorted [lsort -integer -index [long_side $items] $items]
  for {set first 0} {$first < [llength $sorted]} {incr first $piece_size} {
    set piece [lrange $sorted $first [expr {$first + $piece_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $piece {lindex $item 0}]] / [llength $piece]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $piece {lindex $item 1}]] / [llength $piece]}]
    lappend pieces [list $x $y $piece]
  }
}

# nearest neighbour walk through a piece, from the flop nearest to x y
proc walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign $item x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# chains
# the pieces follow a serpentine over four bands of the core, from south to
# north, and the sequence is cut into 16 chains of equal length. The csr_clk
# flops form chain 16.
set core [$block getCoreArea]
set band_height [expr {[$core dy] / 4}]
set keyed {}
foreach piece $pieces {
  lassign $piece x y
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [lindex $piece 2]]
}
set sequence {}
set x [$core xMin]
set y [$core yMin]
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set walked [walk [lindex $piece 2] $x $y]
  lappend sequence {*}$walked
  lassign [lindex $walked end] x y
}
set core_chains 16
set chains {}
set count [llength $sequence]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lmap item [lrange $sequence $first $last] {lindex $item 2}]
}
set register_flops [lmap inst [dict keys [dict filter $domain value csr_clk]] {location $inst}]
lappend chains [lmap item [walk $register_flops [$core xMin] [$core yMin]] {lindex $item 2}]

# stitching
# SDFH has only QN, so every stage inverts the shifted bit. A chain of odd
# length therefore returns the complement of what entered it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set order [open build/flow/scan_chains.txt w]
set index 0
foreach flops $chains {
  set chain_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  set previous $chain_in
  set position 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $previous
    }
    puts $order "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # the port was tied low in the netlist
  set driver [output_iterm $chain_out]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 904 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    if {[llength [$chain_out getITerms]] == 1} {
      odb::dbInst_destroy $tie
    } else {
      set port [$block findBTerm "scan_out\[$index\]"]
      $port disconnect
      set chain_out [odb::dbNet_create $block "scan_out_$index"]
      $port connect $chain_out
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $chain_out
  utl::info FLW 905 "chain $index: [llength $flops] flops"
  incr index
}
close $order

# legalize
# scan_en is held constant in both modes, so repair_design would leave its
# 16,000 loads on one buffer unless the case value is lifted first
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db build/flow/9_chains.odb
