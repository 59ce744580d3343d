# the start's timing at one corner, from which the stage's floors come
set parasitics [expr {[info exists ::env(START_SPEF)] ? $::env(START_SPEF) : "build/flow/eco/eco.spef"}]
read_db [expr {[info exists ::env(START)] ? $::env(START) : "build/flow/14_leakage.odb"}]
source eco/timing.tcl

set figures [timing_figures]
file mkdir build/eco
set stream [open build/eco/start_figures_$corner.tcl w]
puts $stream "dict set start_figures $corner [list $figures]"
close $stream
foreach mode {func shift} {
  utl::info FLW 2201 [format "start %s %s: setup %.2f ps, hold %.2f ps, %d electrical violators" $mode $corner \
    [dict get $figures $mode $corner setup] [dict get $figures $mode $corner hold] \
    [dict size [dict get $figures $mode $corner electrical]]]
}
# nets of the tightest start paths
# Every net on the worst path to an endpoint within 5 ps of the 25 ps floor
# at SS, and on each mode's worst path, with the launch and capture clock
# nets up to their port, for the patch to keep its clock loads and the route
# its new wires away from. New wires nearby moved untouched start endpoints
# by up to 1.7 ps.
set protect_bound_ps 30.0
proc clock_nets {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      break
    }
    dict set nets [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [dict keys $nets]
}

set protected {}
set protected_ends 0
proc protect_paths {ends} {
  foreach end $ends {
    incr ::protected_ends
    foreach path_pin [[$end path] pins] {
      if {[get_property $path_pin is_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $path_pin]] getNet]
        dict set ::protected [$net getName] 1
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
      set iterm [$inst findITerm [get_property $path_pin lib_pin_name]]
      if {[$iterm getNet] ne "NULL"} {
        dict set ::protected [[$iterm getNet] getName] 1
      }
      foreach clock_pin {CLK clk} {
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm ne "NULL"} {
          foreach name [clock_nets $clock_iterm] {
            dict set ::protected $name 1
          }
        }
      }
    }
  }
}

if {$corner eq "slow"} {
  # each search frees the paths of the one before, so each is traced at once
  foreach mode {func shift} {
    load_mode $mode
    protect_paths [find_timing_paths -path_delay max -corner slow -slack_max $protect_bound_ps \
      -group_path_count 1000000 -endpoint_path_count 1]
    protect_paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  }
  load_mode func
  set stream [open build/eco/protected_nets.txt w]
  foreach name [lsort [dict keys $protected]] {
    puts $stream $name
  }
  close $stream
  utl::info FLW 2202 "[dict size $protected] nets on $protected_ends start paths under $protect_bound_ps ps or worst in their mode, with their clock nets"

  # every clock net
  # New wires beside clock nets away from those paths still moved clock
  # arrivals: 1.5 fF of coupling on one branch near the counters made about
  # 60 registers 2.8 ps later, and the mean arrival that the port budgets
  # refer to moved with them. The route keeps one track away from these.
  set clock_network {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach clock_pin {CLK clk} {
      set clock_iterm [$inst findITerm $clock_pin]
      if {$clock_iterm ne "NULL"} {
        foreach name [clock_nets $clock_iterm] {
          dict set clock_network $name 1
        }
      }
    }
  }
  set stream [open build/eco/clock_nets.txt w]
  foreach name [lsort [dict keys $clock_network]] {
    puts $stream $name
  }
  close $stream
  utl::info FLW 2203 "[dict size $clock_network] clock nets"
}
