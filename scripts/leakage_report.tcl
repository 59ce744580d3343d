set design $::env(DESIGN)
set spef $::env(SPEF)
set out $::env(OUT)
foreach file [list $design $spef] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

read_db $design
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/load.tcl
foreach corner $corners {
  read_spef -corner $corner $spef
}
source flow/swap_rules.tcl
set block [ord::get_db_block]
set clock_cells [clock_network_cells $block]

# standard cells with a Liberty view, macros aside
set cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || [get_property $inst liberty_cell] eq ""} {
    continue
  }
  lappend cells $inst
}

# worst setup slack at SS in func through each cell, over its signal pins
# The slacks are read before any power figure, so the timer sees the
# database as it is.
set slack {}
foreach inst $cells {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  dict set slack [get_full_name $inst] $worst
}

proc leakage_by_cell {cells} {
  set leakage {}
  foreach corner {typical slow fast} {
    set scene [sta::find_scene $corner]
    foreach inst $cells {
      dict lappend leakage [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 2]
    }
  }
  return $leakage
}
set leakage [leakage_by_cell $cells]

set report [open $out w]
proc say {line} {
  puts $line
  puts $::report $line
}

# leakage by threshold class and group
set candidates {}
set count {}
set sum {}
say "design $design"
say "standard-cell leakage (uW) by threshold class and group, TT / SS / FF"
say [format "%-6s %-9s %7s %10s %10s %10s" class group cells TT SS FF]
set total {0 0 0}
foreach inst $cells {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  # the clock network is named as the database names its cells
  set key "[threshold_class $master] [cell_group [[sta::sta_to_db_inst $inst] getName] $master $clock_cells]"
  dict set class_of $name $key
  dict incr count $key
  set values [dict get $leakage $name]
  if {![dict exists $sum $key]} {
    dict set sum $key {0 0 0}
  }
  dict set sum $key [lmap a [dict get $sum $key] b $values {expr {$a + $b}}]
  set total [lmap a $total b $values {expr {$a + $b}}]
  set twin [rvt_twin $master]
  if {[lindex $key 0] eq "LVT" && [lindex $key 1] ne "clock" && $twin ne "" && [llength [get_lib_cells -quiet */$twin]] > 0} {
    lappend candidates $inst
  }
}
foreach key [lsort [dict keys $sum]] {
  lassign [dict get $sum $key] tt ss ff
  say [format "%-6s %-9s %7d %10.3f %10.3f %10.3f" {*}$key [dict get $count $key] [expr {$tt * 1e6}] [expr {$ss * 1e6}] [expr {$ff * 1e6}]]
}
lassign $total tt ss ff
say [format "%-16s %7d %10.3f %10.3f %10.3f" total [llength $cells] [expr {$tt * 1e6}] [expr {$ss * 1e6}] [expr {$ff * 1e6}]]
say "clock network: [dict size $clock_cells] cells"

# the sign-off run's leakage of the same cells at its power corner, from its
# power/instances.tsv, macros left out
if {[info exists ::env(SIGNOFF_POWER)]} {
  set tsv $::env(SIGNOFF_POWER)
  if {![file exists $tsv]} {
    puts "FAIL: $tsv does not exist"
    exit 1
  }
  set channel [open $tsv]
  set header [split [gets $channel] "\t"]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set leakage_column [lsearch -exact $header leakage_w]
  if {$name_column < 0 || $cell_column < 0 || $leakage_column < 0} {
    puts "FAIL: $tsv has no instance, cell and leakage_w columns"
    exit 1
  }
  set signoff {}
  set signoff_count {}
  set signoff_total 0.0
  set macro_total 0.0
  set unmatched 0
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set value [lindex $fields $leakage_column]
    if {![string is double -strict $value]} {
      puts "FAIL: unparsed line in $tsv: $line"
      exit 1
    }
    if {[string match fakeram* [lindex $fields $cell_column]]} {
      set macro_total [expr {$macro_total + $value}]
      continue
    }
    set name [lindex $fields $name_column]
    if {![dict exists $class_of $name]} {
      if {$value != 0} {
        incr unmatched
      }
      continue
    }
    set key [dict get $class_of $name]
    if {![dict exists $signoff $key]} {
      dict set signoff $key 0.0
    }
    dict set signoff $key [expr {[dict get $signoff $key] + $value}]
    dict incr signoff_count $key
    set signoff_total [expr {$signoff_total + $value}]
  }
  close $channel
  if {$unmatched > 0} {
    puts "FAIL: $unmatched standard cells with leakage in $tsv are not in $design"
    exit 1
  }
  say ""
  say "sign-off leakage (uW) at its power corner, from $tsv"
  say [format "%-6s %-9s %7s %10s" class group cells leakage]
  foreach key [lsort [dict keys $signoff]] {
    say [format "%-6s %-9s %7d %10.3f" {*}$key [dict get $signoff_count $key] [expr {[dict get $signoff $key] * 1e6}]]
  }
  say [format "%-16s %7d %10.3f" "standard cells" [tcl::mathop::+ {*}[dict values $signoff_count]] [expr {$signoff_total * 1e6}]]
  say [format "%-16s %7s %10.3f" macros "" [expr {$macro_total * 1e6}]]
}

# what a swap of every LVT cell off the clock network would take back
foreach inst $candidates {
  replace_cell $inst [rvt_twin [get_property $inst ref_name]]
}
set swapped [leakage_by_cell $candidates]

say ""
say "cells by worst setup slack at SS in func through the cell; saving if every LVT candidate among them took its RVT twin"
say [format "%-10s %7s %10s %10s %10s %10s %10s" slack cells TT_uW SS_uW candidates save_TT_uW save_SS_uW]
foreach bound {-1e30 25 50 100 200} {
  set number 0
  set chosen 0
  set leak {0 0}
  set save {0 0}
  foreach inst $cells {
    set name [get_full_name $inst]
    if {[dict get $slack $name] <= $bound} {
      continue
    }
    incr number
    lassign [dict get $leakage $name] tt ss
    set leak [list [expr {[lindex $leak 0] + $tt}] [expr {[lindex $leak 1] + $ss}]]
    if {[dict exists $swapped $name]} {
      incr chosen
      lassign [dict get $swapped $name] swapped_tt swapped_ss
      set save [list [expr {[lindex $save 0] + $tt - $swapped_tt}] [expr {[lindex $save 1] + $ss - $swapped_ss}]]
    }
  }
  set label [expr {$bound < -1e29 ? "all" : "> $bound ps"}]
  say [format "%-10s %7d %10.3f %10.3f %10d %10.3f %10.3f" $label $number \
    [expr {[lindex $leak 0] * 1e6}] [expr {[lindex $leak 1] * 1e6}] $chosen [expr {[lindex $save 0] * 1e6}] [expr {[lindex $save 1] * 1e6}]]
}

# the same, for the registers alone, whose leakage is most of the block's
set registers [lmap inst $candidates {expr {[is_register_master [get_property $inst ref_name]] ? $inst : [continue]}}]
say ""
say "LVT registers by worst setup slack at SS in func through the register"
say [format "%-10s %7s %10s" slack registers save_TT_uW]
foreach bound {-1e30 25 50 75 100 150 200} {
  set number 0
  set save 0
  foreach inst $registers {
    set name [get_full_name $inst]
    if {[dict get $slack $name] <= $bound} {
      continue
    }
    incr number
    set save [expr {$save + [lindex [dict get $leakage $name] 0] - [lindex [dict get $swapped $name] 0]}]
  }
  set label [expr {$bound < -1e29 ? "all" : "> $bound ps"}]
  say [format "%-10s %7d %10.3f" $label $number [expr {$save * 1e6}]]
}
close $report
