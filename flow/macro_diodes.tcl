# Antenna diodes beside the SRAMs' inputs and beside the gates that the SRAMs drive
#
# check_antennas and repair_antennas judge a net by its routed wire and the SRAM's abstract;
# the metal and gates inside the SRAM are not seen, and the SRAM's own wire up to its pin
# has a cumulative ratio of up to 82.4 (ANTENNAMAXAREACAR in its LEF), 41 % of the limit.
# On the layout a driver or diode protects a gate only from the metal that joins it, which
# the strict antenna check judges on the GDS (mk/antenna.mk). So every input
# pin of a hardened block gets a diode (ANTENNA_DIODE) of its own on its net beside the pin,
# and every gate on a net that a hardened block drives gets one beside it.
#
# Each such pin claims one diode on its net within macro_diode_reach um that no other pin
# has claimed (nearest first, pin by pin). insert_macro_diodes adds a diode only where a pin
# finds none to claim, so a later stage that changes those nets (a buffer from hold repair
# between a driver and an SRAM pin, say) calls it again and adds what is missing. A new
# diode is set at the point just outside the macro's halo nearest to the pin (or at the
# sink cell's origin) as PLACED; the caller legalizes it. It returns the new instances.
# macro_diode_misses counts the pins left without one and writes them to a report.

# A diode set just outside the halo lies MACRO_HALO plus a row (3.78 um) from the pin
set ::macro_diode_reach 40.0

proc macro_diode_dbu {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# The pins that need a diode: {iterm x y kind} in database units, kind "macro_input" for an
# input of a hardened block (x y the pin's centre) or "macro_sink" for a gate on a net that a
# hardened block drives (x y the sink cell's origin)
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "macro_diodes: no location for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins [list $iterm $x $y macro_input]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          set sink_master [$sink_inst getMaster]
          if {[$sink_master isBlock] || [$sink_master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          if {[[$sink getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          lassign [$sink_inst getLocation] x y
          lappend pins [list $sink $x $y macro_sink]
        }
      }
    }
  }
  return $pins
}

# The diodes on a net, as {name x y}
proc macro_diode_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      lappend places [list [$inst getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

# Claim the nearest diode on the net within reach of a pin that no other pin has claimed, in
# the dict variable claimed_name; 1 if there is one
proc macro_diode_claim {block net x y claimed_name} {
  upvar 1 $claimed_name claimed
  set reach [macro_diode_dbu $block $::macro_diode_reach]
  set best ""
  set best_distance 0
  foreach place [macro_diode_places $net] {
    lassign $place name px py
    if {[dict exists $claimed $name]} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  dict set claimed $best 1
  return 1
}

# The point just outside the macro's halo nearest to a pin on its edge
proc macro_diode_outside {block inst x y} {
  set box [$inst getBBox]
  set halo [macro_diode_dbu $block $::env(MACRO_HALO)]
  set row [macro_diode_dbu $block 3.78]
  set xl [$box xMin]
  set xh [$box xMax]
  set yl [$box yMin]
  set yh [$box yMax]
  set gaps [list [list [expr {$y - $yl}] bottom] [list [expr {$yh - $y}] top] \
              [list [expr {$x - $xl}] left] [list [expr {$xh - $x}] right]]
  set side [lindex [lsort -integer -index 0 $gaps] 0 1]
  switch $side {
    bottom {return [list $x [expr {$yl - $halo - $row}]]}
    top {return [list $x [expr {$yh + $halo}]]}
    left {return [list [expr {$xl - $halo - 2 * $row}] $y]}
    right {return [list [expr {$xh + $halo}] $y]}
  }
}

proc insert_macro_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $::env(ANTENNA_DIODE)"
  }
  set core [$block getCoreArea]
  set added {}
  set claimed [dict create]
  set counts [dict create macro_input 0 macro_sink 0]
  foreach pin [macro_diode_pins $block] {
    lassign $pin iterm x y kind
    set net [$iterm getNet]
    if {[macro_diode_claim $block $net $x $y claimed]} {
      continue
    }
    if {$kind eq "macro_input"} {
      lassign [macro_diode_outside $block [$iterm getInst] $x $y] dx dy
    } else {
      set dx $x
      set dy $y
    }
    set dx [expr {min(max($dx, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set dy [expr {min(max($dy, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name ${prefix}_[llength $added]
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $dx $dy
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set claimed $name 1
    lappend added $inst
    dict incr counts $kind
  }
  puts "macro_diodes: [llength $added] diodes added,\
    [dict get $counts macro_input] at hardened block inputs, [dict get $counts macro_sink] at gates they drive"
  return $added
}

# Count the pins without a diode of their own within reach, and write them to a report
proc macro_diode_misses {report} {
  set block [ord::get_db_block]
  set misses 0
  set total 0
  set claimed [dict create]
  set out [open $report w]
  puts $out "# Pins of hardened blocks' nets without an $::env(ANTENNA_DIODE) within $::macro_diode_reach um (flow/macro_diodes.tcl)"
  foreach pin [macro_diode_pins $block] {
    lassign $pin iterm x y kind
    incr total
    if {![macro_diode_claim $block [$iterm getNet] $x $y claimed]} {
      puts $out "$kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      incr misses
    }
  }
  puts $out "pins $total without_diode $misses"
  close $out
  puts "macro_diodes: $misses of $total pins without a diode within $::macro_diode_reach um"
  return $misses
}
