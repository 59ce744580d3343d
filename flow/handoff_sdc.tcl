set mode $::env(MODE)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/flow/final/amu.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final/amu.spef"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/flow/final/amu_$mode.sdc"}]
set flow_sdc flow/sdc/amu_$mode.sdc
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

foreach file [list $design $flow_sdc] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}
read_db $design

# libraries and parasitics, then the flow sdc
# The sdc is read after the parasitics, because its port budgets pick the
# register nearest the mean clock arrival. All three corners are loaded, so
# that one pin serves every corner of the hand-off.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow typical fast}}]
rename read_sdc read_sdc_later
proc read_sdc {file} {}
source flow/load.tcl
rename read_sdc {}
rename read_sdc_later read_sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

namespace eval handoff {
  variable commands {
    create_clock create_generated_clock group_path set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_sense set_sense
    set_clock_gating_check set_ideal_network set_ideal_latency set_ideal_transition
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_data_check set_max_time_borrow set_min_pulse_width set_timing_derate set_max_transition
    set_max_capacitance set_min_capacitance set_max_fanout set_max_area set_operating_conditions
    set_wire_load_model set_wire_load_mode set_resistance
  }
  variable depth 0
  variable comment {}
  variable lines {}

  # the sdc command as the timer took it, with every object by its name
  proc record {command words} {
    variable depth
    variable comment
    variable lines
    if {$depth == 0} {
      lappend lines {*}$comment [join [concat $command [lmap word $words {render $word}]]]
      set comment {}
    }
    # the timer reads the command of every frame as a list when it reports
    # a line of the file, so the call is built before uplevel
    set call [list ::handoff::original::$command {*}$words]
    incr depth
    try {
      uplevel 2 $call
    } finally {
      incr depth -1
    }
  }

  proc render {word} {
    if {[llength $word] == 0 || ![regexp {^(_[0-9a-f]+_p_\w+\s*)+$} $word]} {
      return [list $word]
    }
    set kinds [lsort -unique [lmap object $word {sta::object_type $object}]]
    if {[llength $kinds] != 1} {
      error "a list of [join $kinds {, }] cannot be written"
    }
    switch $kinds {
      Port { return [ports $word] }
      Clock { return "\[get_clocks [braced [lmap clock $word {get_name $clock}]]\]" }
      Pin { return "\[get_pins [braced [named get_pins $word]]\]" }
      Instance { return "\[get_cells [braced [named get_cells $word]]\]" }
      Net { return "\[get_nets [braced [named get_nets $word]]\]" }
      LibertyCell { return "\[get_lib_cells [braced [lsort -unique [lmap cell $word {get_full_name $cell}]]]\]" }
      default { error "an object of kind $kinds cannot be written" }
    }
  }

  proc braced {names} {
    if {[llength $names] == 1 && [regexp {^\w+$} [lindex $names 0]]} {
      return [lindex $names 0]
    }
    if {[lsearch -regexp $names {[\s{}\\]}] >= 0} {
      return [list $names]
    }
    return "{[join $names]}"
  }

  # each name must find its own object again
  proc named {finder objects} {
    set names {}
    foreach object $objects {
      set name [get_full_name $object]
      if {[$finder -quiet [list $name]] ne $object} {
        error "$name does not find [sta::object_type $object] $name again"
      }
      lappend names $name
    }
    return $names
  }

  # ports by whole buses where a list holds every bit
  proc ports {objects} {
    set names [lsort -dictionary [lmap port $objects {get_name $port}]]
    foreach {finder all} [list all_inputs [all_inputs] all_outputs [all_outputs]] {
      if {$names eq [lsort -dictionary [lmap port $all {get_name $port}]]} {
        return "\[$finder\]"
      }
    }
    set patterns {}
    foreach name $names {
      if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        set width [llength [get_ports -quiet "$bus\[*\]"]]
        if {[llength [lsearch -all -glob $names "$bus\\\[*\\\]"]] == $width} {
          set name "$bus\[*\]"
        }
      }
      if {$name ni $patterns} {
        lappend patterns $name
      }
    }
    return "\[get_ports [braced $patterns]\]"
  }
}

foreach command $handoff::commands {
  if {[info commands ::$command] ne ""} {
    namespace eval handoff::original {}
    rename ::$command ::handoff::original::$command
    proc ::$command args "::handoff::record $command \$args"
  }
}

# flow sdc, one command at a time
# The comments above each command are kept with the first constraint that
# it sets, so that every exception keeps its written reason.
set file [open $flow_sdc]
set command ""
foreach line [split [read $file] \n] {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend handoff::comment [string trim $line]
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    regexp {^\s*(\S+)} $command -> verb
    if {[regexp {^(set|create|group|unset)_} $verb] && $verb ni $handoff::commands} {
      puts "FAIL: $verb in $flow_sdc is not written to the hand-off sdc"
      exit 1
    }
    uplevel #0 $command
    set command ""
  }
}
close $file

set time_unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set capacitance_unit "[sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
set file [open $output w]
puts $file "# generated by flow/handoff_sdc.tcl from $flow_sdc on [file tail $design], mode $mode"
if {[lsearch -glob $handoff::lines *-reference_pin*] >= 0} {
  puts $file "# port budgets count from the register nearest the mean clock arrival at the corners [join $corners {, }]"
}
puts $file "set_units -time $time_unit -capacitance $capacitance_unit"
set previous ""
foreach line $handoff::lines {
  if {$line ne "" || $previous ne ""} {
    puts $file $line
  }
  set previous $line
}
close $file
puts "$mode constraints written to $output"
