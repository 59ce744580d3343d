set side $::env(SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set out $::env(OUT)
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/flow/final"}]
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : "build/platform/lib/NLDM"}]

# bounds on model slack less flat slack, in ps
# the arcs are fitted to the flat timing at the constraints' load, so a model
# that is optimistic by more than rounding and the port wire has lost a derate
set optimism 3.0
# every check arc takes its clock's latest insertion, which cost up to 28 ps
# of hold from the inputs at SS on the closing-pass layout
set pessimism 40.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {$side eq "flat"} {
  set inputs [list $sdc $::env(NETLIST) $final/amu.spef]
} else {
  set minimum [expr {[info exists ::env(MIN_LIBERTY)] ? $::env(MIN_LIBERTY) : [regsub {\.lib$} $::env(LIBERTY) _min.lib]}]
  set inputs [list $sdc $::env(LIBERTY) $minimum $out/flat.txt]
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
file mkdir $out
file delete $out/$side.rpt

# kit and macro libraries of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $liberty_dir/asap7sc7p5t_$library
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $liberty_dir/$macro.lib
}

# design
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design amu
} else {
  # the model's clock-to-output arcs are late in the view and early in its
  # minimum view, which times the hold side
  read_liberty -max $::env(LIBERTY)
  read_liberty -min $minimum
  set cell [get_lib_cells -quiet */amu]
  if {[llength $cell] != 2} {
    fail "$::env(LIBERTY) and $minimum give [llength $cell] cells amu, not one each"
  }
  set cell [lindex $cell 0]

  # wrapper with every port of the cell tied to a top port of its name
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names [$port name]
    lappend declarations "  [sta::liberty_port_direction $port] $range[$port name];"
  }
  $ports finish
  set wrapper [open $out/wrapper.v w]
  puts $wrapper "module amu_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  amu u_amu ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out/wrapper.v
  link_design amu_wrapper
}

# clock ports without a driving cell
# The top level clocks the block from its own tree, and the views are written
# with no driver on the clock ports. OpenSTA keeps a driving cell through a
# later set_drive, so it is withheld from the clock ports as the sdc is read.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set objects [lmap object [lindex $args end] {expr {[get_full_name $object] in $clock_ports ? [continue] : $object}}]
  if {$objects ne ""} {
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $objects
  }
}

# reference pins on the model side
# The wrapper has no register pins. A budget counted from a reference pin is
# counted from the clock port instead and moved by that pin's arrival in the
# flat timing of the same corner, because the top level balances the block's
# clock pin to that arrival.
if {$side eq "model"} {
  set arrivals [dict create]
  set file [open $out/flat.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      dict set arrivals [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
  }
  close $file

  foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_sdc
    proc $command {args} "shift_reference $command \$args"
  }

  proc shift_reference {command words} {
    global arrivals
    set options {}
    set positional {}
    set pin ""
    set sides {max min}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -reference_pin { set pin [lindex $words [incr index]] }
        -clock { lappend options $word [lindex $words [incr index]] }
        -max { set sides max }
        -min { set sides min }
        -clock_fall { fail "$command -clock_fall with a reference pin is not modelled" }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend options $word
          } else {
            lappend positional $word
          }
        }
      }
    }
    if {$pin eq ""} {
      ${command}_sdc {*}$words
      return
    }
    if {![dict exists $arrivals $pin]} {
      fail "no flat arrival for reference pin $pin"
    }
    lassign $positional delay objects
    foreach side $sides {
      set arrival [dict get $arrivals $pin $side]
      set shifted [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      ${command}_sdc {*}$options -$side $shifted $objects
    }
  }
}

# constraints
# On the model side each reference pin is kept as a plain name, because the
# wrapper has no pin to find.
if {$side eq "model"} {
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all {\-reference_pin \[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $text {-reference_pin \1} text
  set file [open $out/model.sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $out/model.sdc
  # the model's arcs already carry the block's derates
  set_timing_derate -cell_delay -early 1.0 [get_cells u_amu]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_amu]
} else {
  read_sdc $sdc
  read_spef $final/amu.spef
  report_parasitic_annotation > $out/annotation.rpt
}

# worst slack of the interface paths
set figures {}
# The resets are bounded inside the block with the clock latency ignored,
# which no arc of a model can carry, so they are left out.
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in {rst_n csr_rst_n} ? [continue] : $port}}]
foreach {check path_delay from_to} {setup_in max -from setup_out max -to hold_in min -from hold_out min -to} {
  set ports [expr {$from_to eq "-from" ? $inputs : [all_outputs]}]
  set worst ""
  foreach end [find_timing_paths $from_to $ports -path_delay $path_delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    lappend figures [list $check none]
  } else {
    lappend figures [list $check [format %.2f $worst] {*}$path]
  }
  report_checks $from_to $ports -path_delay $path_delay -format full_clock_expanded >> $out/$side.rpt
}

# arrival at each reference pin, for the model side
if {$side eq "flat"} {
  set pins {}
  set file [open $sdc]
  foreach name [regexp -all -inline {\-reference_pin \[get_pins (?:\{[^\}]*\}|[^\s\]]+)\]} [read $file]] {
    regexp {get_pins (\{[^\}]*\}|[^\s\]]+)\]} $name -> pin
    lappend pins [lindex $pin 0]
  }
  close $file
  foreach pin [lsort -unique $pins] {
    foreach min_max {max min} {
      lappend figures [list reference $pin $min_max [get_property [get_pins $pin] arrival_${min_max}_rise]]
    }
  }
}

set file [open $out/$side.txt w]
puts $file [join $figures \n]
close $file
if {$side eq "flat"} {
  puts "flat $corner $mode: [join [lmap figure [lrange $figures 0 3] {lrange $figure 0 1}] {, }]"
  exit
}

# comparison with the flat timing
set flat [dict create]
set file [open $out/flat.txt]
while {[gets $file line] >= 0} {
  dict set flat [lindex $line 0] [lindex $line 1]
}
close $file
set failed 0
foreach figure [lrange $figures 0 3] {
  lassign $figure check model
  set reference [expr {[dict exists $flat $check] ? [dict get $flat $check] : "none"}]
  if {$model eq "none" || $reference eq "none"} {
    set difference -
    puts "FAIL: $corner $mode $check has no path in the [expr {$model eq "none" ? "model" : "flat netlist"}]"
    incr failed
  } else {
    set difference [format %.2f [expr {$model - $reference}]]
    if {$difference > $optimism || -$difference > $pessimism} {
      puts "FAIL: $corner $mode $check slack is $model ps on the model and $reference ps flat, $difference ps apart"
      incr failed
    }
  }
  puts "ROW $corner $mode $check $model $reference $difference"
}
puts "BOUNDS model slack less flat slack from -$pessimism to $optimism ps"
exit [expr {$failed > 0}]
