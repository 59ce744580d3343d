# a wire's decoder operations, one line each, with the junction numbers of
# its points and vias
# A colored wire or a point property has no place in these lines and stops
# the caller, as does any operation that encode_wire does not write.
proc wire_operations {wire} {
  set name [[$wire getNet] getName]
  for {set k 0} {$k < [$wire length]} {incr k} {
    if {([$wire getOpcode $k] & 31) in {16 17} && [$wire getData $k] != 0} {
      utl::error FLW 1820 "net $name has a colored shape"
    }
  }
  set lines {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        lappend lines "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      1 {
        lappend lines "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      2 {
        lappend lines "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      4 - 5 {
        if {[$decoder getProperty] != 0} {
          utl::error FLW 1821 "net $name has a point property"
        }
        if {$opcode == 4} {
          lappend lines "point [$decoder getPoint] [$decoder getJunctionId]"
        } else {
          lappend lines "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
        }
      }
      6 {
        lappend lines "via [[$decoder getVia] getName] [$decoder getJunctionId]"
      }
      7 {
        lappend lines "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]"
      }
      8 {
        set index [$decoder getJunctionId]
        lappend lines "rect [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]"
      }
      9 {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend lines "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
      }
      default {
        utl::error FLW 1822 "net $name has wire opcode $opcode, which encode_wire does not write"
      }
    }
  }
  return $lines
}

proc find_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 1823 "no layer $name"
  }
  return $layer
}

# writes a new wire for a net from the lines of wire_operations
# A path's rule follows it in the lines but goes into the same encoder call,
# so each path is opened when the line after it is read.
proc encode_wire {net lines} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  set name [$net getName]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set pending ""
  set pending_rule {}
  foreach line [linsert $lines end end] {
    set kind [lindex $line 0]
    if {$kind ne "rule" && $pending ne ""} {
      lassign $pending path_kind
      if {$path_kind eq "path"} {
        lassign $pending - layer_name type
        $encoder newPath [find_layer $layer_name] $type {*}$pending_rule
      } elseif {$path_kind eq "junction"} {
        lassign $pending - junction - type
        $encoder newPath [dict get $ids $junction] $type {*}$pending_rule
      } else {
        lassign $pending - junction layer_name type
        $encoder newPathShort [dict get $ids $junction] [find_layer $layer_name] $type {*}$pending_rule
      }
      set pending ""
      set pending_rule {}
    }
    switch -- $kind {
      path - junction - short {
        set pending $line
      }
      rule {
        lassign $line - rule_name layer_name
        if {$pending eq ""} {
          utl::error FLW 1824 "net $name changes its rule within a path, which the encoder cannot write"
        }
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule $rule_name]
        }
        if {$rule eq "NULL" || [$rule getLayerRule [find_layer $layer_name]] eq "NULL"} {
          utl::error FLW 1825 "net $name needs the rule $rule_name on $layer_name, which the database lacks"
        }
        set pending_rule [list [$rule getLayerRule [find_layer $layer_name]]]
      }
      point {
        lassign $line - x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $line - x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $line - via_name id
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 1826 "net $name: no technology via $via_name"
        }
        dict set ids $id [$encoder addTechVia $via]
      }
      via {
        lassign $line - via_name id
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 1827 "net $name: no block via $via_name"
        }
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $line 1 4]
      }
      iterm {
        lassign $line - inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
          utl::error FLW 1828 "net $name: no pin $inst_name/$mterm_name"
        }
        $encoder addITerm [$inst findITerm $mterm_name]
      }
      bterm {
        set bterm [$block findBTerm [lindex $line 1]]
        if {$bterm eq "NULL"} {
          utl::error FLW 1829 "net $name: no port [lindex $line 1]"
        }
        $encoder addBTerm $bterm
      }
      end {
        $encoder end
      }
      default {
        utl::error FLW 1830 "net $name: unknown wire line: $line"
      }
    }
  }
  return $wire
}

# the names in a file of one name a line, as a dict
proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}
