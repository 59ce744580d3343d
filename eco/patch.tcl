set start_db [expr {[info exists ::env(START)] ? $::env(START) : "build/flow/14_leakage.odb"}]
set patch_data [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : "build/eco/patch_cones.tcl"}]
set start_chains [expr {[info exists ::env(START_CHAINS)] ? $::env(START_CHAINS) : "build/flow/scan_chains.txt"}]
set start_parasitics [expr {[info exists ::env(START_SPEF)] ? $::env(START_SPEF) : "build/flow/eco/eco.spef"}]
set protected_list [expr {[info exists ::env(PROTECTED)] ? $::env(PROTECTED) : "build/eco/protected_nets.txt"}]
set prefix eco12_

read_db $start_db
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/load.tcl
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source $patch_data

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir build/eco/reports
set report [open build/eco/reports/patch.rpt w]
proc say {line} {
  utl::info FLW 2001 $line
  puts $::report $line
  flush $::report
}
say "start $start_db, patch $patch_data"

# start state, with each net's pins, so that every net whose pins change
# is routed again
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getId] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# start parasitics
foreach corner $corners {
  read_spef -corner $corner $start_parasitics
}

# the start's worst setup slack in shift mode, which the patch's paths in
# that mode must not fall under
read_sdc flow/sdc/amu_shift.sdc
set start_shift_setup [sta::worst_slack -corner slow -max]
read_sdc $sdc

# port drive
# each output port over the transition bound gets repeaters planned on its
# measured route, from the start's own parasitics
source eco/port_repeaters.tcl
set port_nets [plan_port_repeaters build/eco/reports/port_repeaters.rpt]
say "port repeaters: nets [join $port_nets {, }]"

# every connection that the patch makes or breaks is recorded, so that the
# router gets exactly the nets whose pins changed
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# masters
# new cells start as RVT; a register becomes the scan flop of its drive
proc patch_master {name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} $name -> drive]} {
    set name SDFHx${drive}_ASAP7_75t_R
  } elseif {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
    set name ${base}_ASAP7_75t_R
  }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 2002 "no master $name"
  }
  return $master
}

# the database net that a reference of the patch names
proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $first]
      }
      return $net
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 2003 "leaf driver $first is not in the start database"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 2004 "leaf pin $first/$second has no net"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $first] getNet]
      # an input port feeds its logic through one input buffer
      foreach iterm [$net getITerms] {
        if {[string match input* [[$iterm getInst] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  utl::error FLW 2005 "reference $reference not understood"
}

# leaf nets
# The cones read a start net through one new buffer placed at its driver, so
# that the start net gains one near load and the wire out to the cones is a
# new net, which the repair may size and buffer. Read directly, a leaf net
# of a weak start driver was routed out to cones 50 um away (an OR3x1 driving
# 18.5 fF at a 221 ps transition), and its start paths lost their margin.
set leaf_buffers {}
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 2017 "leaf net [$net getName] has no driver"
}
proc leaf_input {reference} {
  set net [resolve $reference]
  if {[lindex $reference 0] eq "net"} {
    return $net
  }
  if {![dict exists $::leaf_buffers [$net getName]]} {
    set index [dict size $::leaf_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] ${::prefix}leaf_buffer_$index]
    set output [odb::dbNet_create $::block ${::prefix}leaf_net_$index]
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm Y] $output
    $buffer setLocation {*}[net_driver_point $net]
    $buffer setPlacementStatus PLACED
    dict set ::leaf_buffers [$net getName] $output
  }
  return [dict get $::leaf_buffers [$net getName]]
}

# cone cells
set new_cells {}
foreach {name master pins} $patch_cells {
  set inst [odb::dbInst_create $block [patch_master $master] $name]
  foreach {pin reference} $pins {
    attach [$inst findITerm $pin] [leaf_input $reference]
  }
  lappend new_cells $inst
}

# new registers
# the clock pin and the scan pins are connected once the flop is placed
set new_registers {}
foreach {name master pins} $patch_new_registers {
  set inst [odb::dbInst_create $block [patch_master $master] $name]
  set clock_root [list {*}[dict get $pins CLK]]
  foreach {pin reference} $pins {
    if {$pin ne "CLK"} {
      attach [$inst findITerm $pin] [leaf_input $reference]
    }
  }
  lappend new_registers [list $inst $clock_root]
}

# changed registers keep their cell, place, clock and chain; only the data
# input takes the new cone. A register whose name in the new netlist differs
# (synthesis names the flop by its enable's polarity) takes that name, so that
# the equivalence check pairs it by name.
set old_data_nets {}
set renamed {}
foreach {name new_name pins} $patch_changed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 2006 "changed register $name is not in the start database"
  }
  if {$new_name ne $name} {
    $inst rename $new_name
    dict set start_cells $new_name [dict get $start_cells $name]
    lappend renamed [list $name $new_name]
  }
  foreach {pin reference} $pins {
    if {$pin eq "D"} {
      lappend old_data_nets [[$inst findITerm D] getNet]
      attach [$inst findITerm D] [leaf_input $reference]
    } elseif {$pin ni {CLK QN} && [[$inst findITerm $pin] getNet] ne [resolve $reference]} {
      utl::error FLW 2007 "changed register $name changes pin $pin, which the patch does not handle"
    }
  }
}
if {[llength $patch_removed_registers] > 0} {
  utl::error FLW 2008 "the patch removes registers ([lindex $patch_removed_registers 0]), which it does not handle"
}
say "cells added: [llength $new_cells] cone cells, [dict size $leaf_buffers] leaf buffers, [llength $new_registers] registers;\
  [expr {[llength $patch_changed_registers] / 3}] registers take a new data input, [llength $renamed] of them renamed"
foreach item $renamed {
  say "renamed [lindex $item 0] to [lindex $item 1]"
}

# dead cells
# the old data cones of the changed registers lose their loads; every cell
# whose outputs are all unread is removed, back to live logic
proc is_read {net} {
  expr {[llength [$net getBTerms]] > 0 || [llength [lsearch -all -inline -not \
    [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]] > 0}
}
set removed {}
set removed_nets {}
set work $old_data_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[is_read $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  set outputs [lsearch -all -inline [lmap iterm [$driver getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}}] ?*]
  if {[llength [lsearch -all -inline [lmap output $outputs {is_read $output}] 1]] > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  foreach net $inputs {
    touch $net
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    lappend removed_nets [$output getName]
    odb::dbNet_destroy $output
  }
  lappend work {*}$inputs
}
say "cells removed: [llength $removed]"
foreach item $removed {
  say "removed [lindex $item 0] [lindex $item 1]"
}

# placement
# each new cell starts at the mean of the pins that it connects to, new cells
# following their neighbours, and is legalized with every start cell locked
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set point [pin_point $other]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
  }
  return $points
}
set patch_insts [concat $new_cells [lmap item $new_registers {lindex $item 0}]]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $patch_insts {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $patch_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 2009 "[$inst getName] connects to nothing placed"
  }
}

# legalize the new cells alone: every start cell is locked around the
# detailed placement and takes its own status back after it
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells [$inst getName]] 1]
    }
  }
  check_placement -verbose
}
legalize_new_cells

# clock roots
# a clock net's root is its clock port or the clock gate that drives it,
# through the buffers of the tree
set root_of_net [dict create]
proc clock_root {net} {
  set path {}
  set root ""
  while {$root eq ""} {
    if {[dict exists $::root_of_net [$net getName]]} {
      set root [dict get $::root_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      set root [list port [$bterm getName]]
    }
    if {$root ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 2010 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [list pin [$inst getName] GCLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 2011 "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  foreach name $path {
    dict set ::root_of_net $name $root
  }
  return $root
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A new flop loads its leaf net and moves the clock of every flop on it, so
# it takes no leaf net of the tightest start paths (the floors stage's list).
set channel [open $protected_list]
set protected_nets {}
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set protected_nets $name 1
  }
}
close $channel
set start_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [is_register $inst]
      && ![dict exists $protected_nets [[[$inst findITerm CLK] getNet] getName]]} {
    lappend start_registers $inst
  }
}
foreach item $new_registers {
  lassign $item inst root
  set best NULL
  set best_distance inf
  foreach other $start_registers {
    if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
      set d [distance $inst $other]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 2012 "no start register on clock root $root for [$inst getName]"
  }
  attach [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  dict set root_of_net [[$best findITerm CLK] getNet] $root
  say "clock [$inst getName] on leaf net [[[$best findITerm CLK] getNet] getName] of $root,\
    beside [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

# scan
# new flops take scan_en from the nearest start scan flop's leaf of its tree.
# Synchronizer stages stay off the chains, with SI on their own data net as in
# the start; every other new flop goes into the chain of its clock after the
# nearest chain flop on the same clock root.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc register_root {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}

# the chains keep the start's names; a renamed register is written and
# found under its new one
set new_names [dict create]
foreach item $renamed {
  dict set new_names {*}$item
}
proc current_name {name} {
  expr {[dict exists $::new_names $name] ? [dict get $::new_names $name] : $name}
}

set chains [dict create]
set stream [open $start_chains r]
while {[gets $stream line] >= 0} {
  lassign $line chain position name
  dict lappend chains $chain [string map {[ \\[ ] \\]} $name]
}
close $stream

set first_stages {}
foreach item $new_registers {
  set inst [lindex $item 0]
  set source [data_source $inst]
  if {$source ne "NULL" && [is_register $source] && [register_root $source] ne [register_root $inst]} {
    lappend first_stages $inst
  }
}
foreach item $new_registers {
  set inst [lindex $item 0]
  set best NULL
  set best_distance inf
  foreach other $start_registers {
    if {[$other findITerm SE] ne "NULL" && [[$other findITerm SE] getNet] ne "NULL"} {
      set d [distance $inst $other]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
  }
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]

  if {$inst in $first_stages || [data_source $inst] in $first_stages} {
    attach [$inst findITerm SI] [[$inst findITerm D] getNet]
    say "scan [$inst getName]: synchronizer stage, off the chains"
    continue
  }
  set root [register_root $inst]
  set best ""
  set best_distance inf
  dict for {chain names} $chains {
    foreach name $names {
      set other [$block findInst $name]
      if {$other ne "NULL" && [register_root $other] eq $root} {
        set d [distance $inst $other]
        if {$d < $best_distance} {
          set best [list $chain $name]
          set best_distance $d
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 2013 "no chain flop on clock root $root for [$inst getName]"
  }
  lassign $best chain previous_name
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $previous_name]
  set previous [$block findInst $previous_name]
  set previous_output [[$previous findITerm QN] getNet]
  if {$previous_output eq "NULL"} {
    utl::error FLW 2014 "chain flop $previous_name has no QN net"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${prefix}scan_chain_${chain}_[$inst getName]"]
    [$inst findITerm QN] connect $output
  }
  # the scan load of the flop after the insertion point, or the chain's
  # output buffer at its end. The new flop goes in front of it, behind any
  # hold buffers of the shift path, which keep serving.
  if {$position == [llength $names] - 1} {
    set next_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  } else {
    set next_input [[$block findInst [current_name [lindex $names [expr {$position + 1}]]]] findITerm SI]
  }
  set shift_net [$next_input getNet]
  set net $shift_net
  while {$net ne $previous_output} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      utl::error FLW 2015 "chain $chain is not stitched as its order file says after $previous_name"
    }
    set net [[$driver findITerm A] getNet]
  }
  attach [$inst findITerm SI] $shift_net
  attach $next_input $output
  dict set chains $chain [linsert $names [expr {$position + 1}] [$inst getName]]
  say "scan [$inst getName]: chain $chain after $previous_name"
}

set stream [open build/eco/scan_chains.txt w]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $stream "$chain $position [string map {\\ {}} [current_name $name]]"
    incr position
  }
}
close $stream
global_connect

# timing repair of the patch
# The copied cones are the synthesized netlist, unsized. Every start cell and
# start net is dont_touch, so that the repair sizes and buffers only the new
# cells and nets; the resizer can not buffer a net with dont_touch loads
# (RSZ-3006). Start nets take the parasitics of the start's extraction, and
# the new nets estimates from placement.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $start_parasitics
}
set_max_transition 250 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 15

# In shift mode the patch's crossings from csr_clk (clear_select to the
# counters, 1.25 ns) are the only paths under the start's worst slack, which
# is every path's floor in that mode.
read_sdc flow/sdc/amu_shift.sdc
repair_timing -setup -setup_margin [expr {$start_shift_setup + 40}] -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 15
read_sdc $sdc
foreach object $held {
  $object setDoNotTouch 0
}

# every cell that the start lacks is the patch's: the cones, the registers,
# the port repeaters and the repair's buffers, which take the patch's prefix
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $patch_insts $inst] < 0} {
    lappend patch_insts $inst
  }
}
foreach inst $patch_insts {
  if {![string match ${prefix}* [$inst getName]] && ![regexp {^u_csr\.} [$inst getName]]} {
    $inst rename ${prefix}[$inst getName]
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] && ![string match ${prefix}* [$net getName]]} {
    $net rename ${prefix}[$net getName]
  }
}

legalize_new_cells

# patch nets
# every new net and every start net whose pins changed is routed again, and
# every other net keeps its wires
set patch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend patch_nets $name
  }
}
set patch_nets [lsort $patch_nets]

# kept wires
# A start net that only gains pins keeps its wire here, and the next stage
# decides which of them the router joins new pins to. A port net keeps its
# wire too, which the next stage cuts at the repeater. Rerouted whole, such
# nets moved the coupling and the clock arrivals of start paths beside them:
# the lane-6 endpoints lost 0.004 ps where the old wire of scan_out[5]
# beside their capture clock was taken away, and the rerouted leaf nets moved
# the mean clock arrival. Every other patch net loses its wire to the router.
set kept {}
foreach name $port_nets {
  if {[dict exists $start_nets $name]} {
    dict set kept $name [list cut]
  }
}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {[dict exists $kept $name] || ![dict exists $start_nets $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set start_pins [dict get $start_nets $name]
  set pins [net_pins $net]
  if {[llength [lsearch -all -inline -exact [lmap pin $start_pins {expr {$pin in $pins}}] 0]] > 0} {
    continue
  }
  set gained {}
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getId] [[$iterm getMTerm] getName]] ni $start_pins} {
      lappend gained [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $gained] > 0 && [llength $gained] == [llength $pins] - [llength $start_pins]} {
    dict set kept $name [list tap {*}$gained]
  }
}

set cleared 0
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && ![dict exists $kept $name]} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
say "wires cleared on $cleared start nets, kept on [dict size $kept]\
  ([llength [lsearch -all -index 0 -exact [dict values $kept] tap]] gaining pins,\
  [llength [lsearch -all -index 0 -exact [dict values $kept] cut]] port nets to cut)"

# pin access
# The router reaches the cells' M1 pins from M2, and in its session the held
# wires are fixed shapes: a held M2 wire or via pad over a new cell's pin
# leaves it a short that it cannot mend. The first routed patch, legalized by
# the detailed placer alone, kept over 300 markers after eight passes.
source eco/guard.tcl
set site_rows {}
set row_x 1e12
set row_y 1e12
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set row_x [expr {min($row_x, $x)}]
  set row_y [expr {min($row_y, $y)}]
  dict lappend site_rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$row getOrient]]
}
set row_x [expr {int($row_x)}]
set row_y [expr {int($row_y)}]
set row_height [$site getHeight]
set site_width [$site getWidth]
proc row_span {y_low y_high} {
  set first [expr {($y_low - $::row_y) / $::row_height}]
  set last [expr {($y_high - 1 - $::row_y) / $::row_height}]
  lsort -integer -unique [list $first $last]
}
set is_new {}
foreach inst $patch_insts {
  dict set is_new [$inst getName] 1
}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set row [expr {([$box yMin] - $row_y) / $row_height}]} {$row * $row_height + $row_y < [$box yMax]} {incr row} {
    dict lappend occupied $row [list [$box xMin] [$box xMax]]
  }
}
set pads {}
foreach via [[ord::get_db_tech] getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      dict set pads [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set held_m2 {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      if {![dict exists $pads $name]} {
        continue
      }
      lassign [dict get $pads $name] x1 y1 x2 y2
      set rect [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } elseif {[lindex $shape 0] eq "M2"} {
      set rect [lrange $shape 1 4]
    } else {
      continue
    }
    lassign $rect x1 y1 x2 y2
    for {set row [expr {($y1 - $row_y) / $row_height}]} {$row * $row_height + $row_y < $y2} {incr row} {
      dict lappend held_m2 $row $rect
    }
  }
}

# the supply grid's via stacks where the straps meet the rails: their M2
# and M3 pads on the rail close the M3 track above them in the rows on both
# sides, so a pin in that column is kept out like one under a held wire (the
# second routed patch kept shorts with VDD on M3 under the strap at x =
# 95.3 um). The vias' boxes are relative to their origin.
set supply_pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach pad [$via getBoxes] {
        if {[$pad getTechLayer] eq "NULL" || [[$pad getTechLayer] getName] ni {M2 M3}} {
          continue
        }
        set x1 [expr {$via_x + [$pad xMin]}]
        set x2 [expr {$via_x + [$pad xMax]}]
        if {$x2 - $x1 > 2000} {
          continue
        }
        set y1 [expr {$via_y + [$pad yMin] - $row_height}]
        set y2 [expr {$via_y + [$pad yMax] + $row_height}]
        for {set row [expr {($y1 - $row_y) / $row_height}]} {$row * $row_height + $row_y < $y2} {incr row} {
          dict lappend supply_pads $row [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

proc overlaps {intervals low high} {
  foreach interval $intervals {
    if {[lindex $interval 0] < $high && [lindex $interval 1] > $low} {
      return 1
    }
  }
  return 0
}

# every M1 shape of every pin clear of held M2 within 80 nm on either side,
# and, where one is near, a free site beside the cell: the routed patches
# that required one free track a pin kept 17 to 25 markers after 20 passes,
# all at new cells' pins, where the router took an access point under a held
# wire (the output buffer of scan_out[4] under an M2 wire across its Y bar)
proc pins_clear {master x y orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        set low [$box yMin]
        set high [$box yMax]
        set left [$box xMin]
        set right [$box xMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {$::row_height - $high}] [expr {$::row_height - $low}]] low high
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
        }
        foreach row [row_span [expr {$y + $low}] [expr {$y + $high}]] {
          set rects {}
          foreach shapes [list $::held_m2 $::supply_pads] {
            if {[dict exists $shapes $row]} {
              lappend rects {*}[dict get $shapes $row]
            }
          }
          foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 < $x + $right + 80 && $x2 > $x + $left - 80 && $y1 < $y + $high && $y2 > $y + $low} {
              return 0
            }
          }
        }
      }
    }
  }
  return 1
}

# nearest free site within rows and sites of a cell's own, as {x y orient},
# where the pins pass a test, with a free site on either side when asked
proc nearest_site {inst rows sites test gap} {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x y
  set home_row [expr {($y - $::row_y) / $::row_height}]
  set home_site [expr {($x - $::row_x) / $::site_width}]
  set margin [expr {$gap ? $::site_width : 0}]
  set trials {}
  for {set dr -$rows} {$dr <= $rows} {incr dr} {
    for {set ds -$sites} {$ds <= $sites} {incr ds} {
      lappend trials [list [expr {abs($dr) * $::row_height + abs($ds) * $::site_width}] [expr {$home_row + $dr}] [expr {$home_site + $ds}]]
    }
  }
  foreach trial [lsort -integer -index 0 $trials] {
    lassign $trial distance row site
    set tx [expr {$::row_x + $site * $::site_width}]
    set ty [expr {$::row_y + $row * $::row_height}]
    set orient ""
    if {[dict exists $::site_rows $ty]} {
      foreach segment [dict get $::site_rows $ty] {
        lassign $segment low high segment_orient
        if {$tx >= $low && $tx + $width <= $high} {
          set orient $segment_orient
        }
      }
    }
    if {$orient eq ""} {
      continue
    }
    set taken [expr {[dict exists $::occupied $row] ? [dict get $::occupied $row] : {}}]
    set own [list $x [expr {$x + $width}]]
    set index [lsearch -exact $taken $own]
    if {$row == $home_row && $index >= 0} {
      set taken [lreplace $taken $index $index]
    }
    if {[overlaps $taken [expr {$tx - $margin}] [expr {$tx + $width + $margin}]]} {
      continue
    }
    if {[$test $master $tx $ty $orient]} {
      return [list $tx $ty $orient]
    }
  }
  return ""
}

set moved_for_access 0
set not_clear 0
set farthest 0
foreach inst $patch_insts {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x y
  if {[pins_clear $master $x $y [$inst getOrient]]} {
    continue
  }
  set site [nearest_site $inst 4 80 pins_clear 1]
  if {$site eq ""} {
    incr not_clear
    set site [nearest_site $inst 15 300 pins_clear 0]
  }
  if {$site eq ""} {
    set site [nearest_site $inst 40 800 pins_clear 0]
    say "pin access: [$inst getName] ([$master getName]) has no clear site within 15 rows and 300 sites"
  }
  if {$site eq ""} {
    utl::error FLW 2016 "no free site with every pin clear of held M2 near [$inst getName]"
  }
  lassign $site tx ty orient
  set home_row [expr {($y - $row_y) / $row_height}]
  set home_intervals [dict get $occupied $home_row]
  set index [lsearch -exact $home_intervals [list $x [expr {$x + $width}]]]
  dict set occupied $home_row [lreplace $home_intervals $index $index]
  $inst setOrient $orient
  $inst setLocation $tx $ty
  dict lappend occupied [expr {($ty - $row_y) / $row_height}] [list $tx [expr {$tx + $width}]]
  incr moved_for_access
  set farthest [expr {max($farthest, abs($tx - $x) + abs($ty - $y))}]
}
check_placement -verbose
say [format "pin access: %d new cells moved, %d of them beyond 4 rows and 80 sites or beside another cell, the farthest by %.2f um" \
  $moved_for_access $not_clear [expr {$farthest / 1000.0}]]
set stream [open build/eco/patch_nets.txt w]
foreach name $patch_nets {
  puts $stream $name
}
close $stream
set stream [open build/eco/kept_nets.txt w]
dict for {name item} $kept {
  puts $stream [list $name {*}$item]
}
close $stream
set stream [open build/eco/removed_nets.txt w]
foreach name [lsort $removed_nets] {
  puts $stream $name
}
close $stream

# removed and renamed start cells, for the guard and the sign-off's start
set stream [open build/eco/patch_cells.txt w]
foreach item $removed {
  puts $stream [list removed {*}$item]
}
foreach item $renamed {
  puts $stream [list renamed {*}$item]
}
foreach inst $patch_insts {
  puts $stream [list added [$inst getName] [[$inst getMaster] getName]]
}
close $stream

# report
set kinds [dict create]
foreach inst $patch_insts {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  say "added $master $count"
}
set new_net_count [llength [lsearch -all -not -inline -exact [lmap name $patch_nets {dict exists $start_nets $name}] 1]]
say "patch nets: [llength $patch_nets], of them [expr {[llength $patch_nets] - $new_net_count}] start nets\
  with changed pins and $new_net_count new nets, of [llength [$block getNets]] nets"
foreach name $patch_nets {
  say "net $name [expr {[dict exists $start_nets $name] ? {changed} : {new}}]"
}
close $report
write_db build/eco/15_cones.odb
