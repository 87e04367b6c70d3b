# Abstract readback

set lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::lines $text
}
proc fail {reason} {
  say "FAIL $reason"
  incr ::failures
}
proc finish {} {
  set out [open $::env(SECTION) w]
  puts $out [join $::lines "\n"]
  close $out
  exit [expr {$::failures > 0}]
}

# Read the abstract as the chip team does
say "abstract $::env(HANDOFF_LEF)"
foreach file [list $::env(HANDOFF_LEF) $::env(HANDOFF_NETLIST)] {
  if {![file isfile $file]} {
    fail "input: $file does not exist"
    finish
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster cir]
if {$master eq "NULL"} {
  fail "no macro cir in $::env(HANDOFF_LEF)"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
say "macro cir, class [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
if {![$master isBlock]} {
  fail "cir is not a block"
}

# Read the netlist's ports
set netlist [open $::env(HANDOFF_NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction - msb lsb name]} {
    lappend ports [list $direction $msb $lsb $name]
  } elseif {[llength $ports] > 0} {
    break
  }
}
close $netlist
set bits {}
foreach port $ports {
  lassign $port direction msb lsb name
  if {$msb eq ""} {
    dict set bits $name $direction
    continue
  }
  for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
    dict set bits "$name\[$i\]" $direction
  }
}
say "netlist $::env(HANDOFF_NETLIST): [llength $ports] ports, [dict size $bits] bits"
if {[dict size $bits] == 0} {
  fail "no ports found in $::env(HANDOFF_NETLIST)"
  finish
}

# Compare the pins with the ports
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set edges [dict create]
set supplies [dict create]
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    lappend pins [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supplies $name $type
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    say "supply pin $name ([string tolower $type]): [llength $boxes] shapes on TopMetal1"
    continue
  }
  if {![dict exists $bits $name]} {
    fail "pin $name is not a port of the netlist"
    continue
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {$direction ne [dict get $bits $name]} {
    fail "pin $name is an $direction, the netlist's port an [dict get $bits $name]"
  }
  dict unset bits $name
  set edge ""
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      fail "pin $name has a shape on $layer"
    }
    if {[$box yMax] == $height} {
      set edge "north $layer"
    } elseif {[$box xMax] == $width} {
      set edge "east $layer"
    } elseif {[$box yMin] == 0} {
      set edge "south $layer"
    } elseif {[$box xMin] == 0} {
      set edge "west $layer"
    }
  }
  if {$edge eq ""} {
    fail "pin $name does not reach the outline"
  } else {
    dict incr edges $edge
  }
}
foreach name [dict keys $bits] {
  fail "port $name has no pin in the abstract"
}
foreach edge [lsort [dict keys $edges]] {
  say "signal pins [format %-16s $edge] [dict get $edges $edge]"
}
foreach name {VDD VSS} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
  }
}

# Check the obstructions
set obstructed [dict create]
set overlaps 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer [expr {([$box xMax] - [$box xMin]) * wide([$box yMax] - [$box yMin])}]
  foreach pin $pins {
    lassign $pin name pin_layer x1 y1 x2 y2
    if {$pin_layer eq $layer && [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      incr overlaps
      if {$overlaps <= 5} {
        fail "an obstruction on $layer covers pin $name"
      }
    }
  }
}
if {$overlaps > 5} {
  fail "[expr {$overlaps - 5}] more obstructions cover pins"
}
foreach layer [dict keys $obstructed] {
  say "obstruction [format %-10s $layer] [format %5.1f [expr {100.0 * [dict get $obstructed $layer] / (wide($width) * $height)}]] % of the outline"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    fail "no obstruction on $layer"
  }
}
foreach layer [dict keys $obstructed] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
    fail "obstruction on $layer, outside Metal1 to Metal5 and TopMetal1"
  }
}

# Check that TopMetal2 is left to the chip
set top_shapes [llength [lsearch -all -index 1 $pins TopMetal2]]
if {[dict exists $obstructed TopMetal2]} {
  incr top_shapes
}
if {$top_shapes > 0} {
  fail "TopMetal2 is used in the abstract"
} else {
  say "TopMetal2: no shape"
}

# Write the chip's view of the block
set out [open $::env(WRAPPER) w]
puts $out "module chip ([join [lmap port $ports {lindex $port 3}] {, }]);"
foreach port $ports {
  lassign $port direction msb lsb name
  puts $out "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $out "  cir u_cir ([join [lmap port $ports {format ".%s(%s)" [lindex $port 3] [lindex $port 3]}] {, }]);"
puts $out "endmodule"
close $out
say "one-instance netlist written to $::env(WRAPPER)"
finish
