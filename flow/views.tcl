read_db build/flow/final/amu.odb

set view $::env(VIEW)

# netlists and abstract
# fill and tap cells carry no logic and stay out of the logical netlist. The
# physical netlist keeps them, with the supply pins, for LVS at the top.
if {$view eq "common"} {
  set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ? [$master getName] : [continue]}
  }]]
  write_verilog -remove_cells $physical build/flow/final/amu.v
  write_verilog -include_pwr_gnd build/flow/final/amu_physical.v
  write_abstract_lef -bloat_occupied_layers build/flow/final/amu.lef
  exit
}

# timing model of one corner
# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow clock-to-output. The constraints'
# driving cells are withheld from every port: write_timing_model counts a
# driver into the arcs, and the top level adds its own driver at the pin.
# A later set_drive does not remove a driving cell in OpenSTA.
# a view is a corner, with _shift for the shift mode's timing
if {[regexp {^(slow|typical|fast)_shift$} $view -> corner]} {
  set mode shift
} else {
  set corner $view
  set mode func
}
set corners $corner
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
source flow/load.tcl
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell
read_spef build/flow/final/amu.spef

set model build/flow/final/amu_$view.model.lib
write_timing_model -library_name amu_$view -cell_name amu $model

# derates
# write_timing_model leaves out the constraints' timing derates, so they are
# put into the arcs here. The check arcs take the latest clock insertion of
# their clock, which cannot be told apart by register in the model.
set file [open $sdc]
set constraints [read $file]
close $file
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $constraints -> early]
    || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $constraints -> late]} {
  error "$sdc sets no global early and late derate"
}

# clock-to-output delays
# Each output's table is scaled by the derate and moved to the flat arrival
# at the constraints' load, the latest in the view and the earliest in its
# minimum view, because a Liberty arc carries one delay for both checks.
set load 5.0
set arrivals [dict create]
foreach port [all_outputs] {
  foreach min_max {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -to $port -${edge}_to $port -path_delay $min_max]
      if {[llength $ends] > 0} {
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        dict set arrivals [get_full_name $port] $min_max $edge $arrival
      }
    }
  }
}

proc interpolate {indices values x} {
  set count [llength $indices]
  for {set high 1} {$high < $count - 1 && [lindex $indices $high] < $x} {incr high} {}
  set low [expr {$high - 1}]
  lassign [lrange $indices $low $high] x0 x1
  lassign [lrange $values $low $high] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc derate_model {source target library side} {
  global early late load arrivals
  set file [open $source]
  set lines [split [read $file] \n]
  close $file

  # latest clock insertion
  set insertion [dict create]
  set type ""
  foreach line $lines {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    if {$type eq "max_clock_tree_path" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {![dict exists $insertion $pin] || $value > [dict get $insertion $pin]} {
        dict set insertion $pin $value
      }
    }
  }

  set output {}
  set type ""
  set indices {}
  foreach line $lines {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table
    if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
      set indices [lmap value [split $numbers ,] {string trim $value}]
    }
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    }
    if {[regexp {^(.*values\(")([^"]*)("\).*)$} $line -> head numbers tail]
        && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      switch $type {
        rising_edge - falling_edge {
          set scale [expr {$side eq "max" ? $late : $early}]
          set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
          if {![dict exists $arrivals $pin $side $edge]} {
            error "no $side $edge arrival at $pin"
          }
          set shift [expr {[dict get $arrivals $pin $side $edge] - $scale * [interpolate $indices $values $load]}]
        }
        setup_rising - setup_falling {
          set scale $late
          set shift [expr {($late - $early) * [dict get $insertion $related]}]
        }
        hold_rising - hold_falling {
          set scale $early
          set shift [expr {($late - $early) * [dict get $insertion $related]}]
        }
        min_clock_tree_path { set scale $early; set shift 0 }
        max_clock_tree_path { set scale $late; set shift 0 }
        default { error "no derate for arcs of type $type" }
      }
      set line $head[join [lmap value $values {format %.5f [expr {$scale * $value + $shift}]}] ,]$tail
    }
    lappend output $line
  }
  set file [open $target w]
  puts -nonewline $file [join $output \n]
  close $file
}

derate_model $model build/flow/final/amu_$view.lib amu_$view max
derate_model $model build/flow/final/amu_${view}_min.lib amu_${view}_min min
file delete $model
