# Shared stage setup

proc stage_db {name} {
  return "$::env(BUILD)/$name.odb"
}

# Read the slow (aged) and fast views and the wire RC
proc load_libraries {} {
  set slow_libs [lsort [glob -nocomplain $::env(VIEWS)/*.lib]]
  if {[llength $slow_libs] == 0} {
    error "no aged views in $::env(VIEWS)"
  }
  if {[lsearch -glob $slow_libs "*$::env(SRAM_MASTER)*"] < 0} {
    error "no aged view of $::env(SRAM_MASTER) in $::env(VIEWS)"
  }

  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_corner_rc {slow fast}
}

# Wire capacitance at each corner against the nominal extraction
# Sign-off times the slow corners on the extracted capacitance times 1.12 and the fast one on
# 0.88 (the maximum and minimum RC of the kit's nominal extraction rules). At 1.0 the flow
# read the routed setup of run 007 0.52 ns better than sign-off, all of it from this factor.
set ::capacitance_scale {slow 1.12 unaged 1.12 fast 0.88}

# Set the platform's layer and wire RC at each corner, capacitance scaled
proc set_corner_rc {corners} {
  set stream [open $::env(SETRC_TCL)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $scale}]$tail"
      }
      eval "$line -corner $corner"
      incr count
    }
    if {$count == 0} {
      error "no set_layer_rc or set_wire_rc line in $::env(SETRC_TCL)"
    }
  }
}

# Read extracted parasitics at each corner's capacitance
# Each corner reads a copy of the SPEF whose unit line carries the corner's factor.
proc read_corner_parasitics {spef corners} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set copy $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT $scale PF" copy] != 1} {
      error "$spef: no '*C_UNIT 1 PF' line to scale"
    }
    set scaled [file rootname $spef]_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream $copy
    close $stream
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# Read the views and the constraints
proc load_timing {} {
  load_libraries
  read_sdc_strict $::env(FUNC_SDC)
}

# Fail on any SDC object that matches nothing, which STA only warns about
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set sdc_log [utl::teeStringEnd]
  if {$status} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $sdc_log]
  if {[llength $misses] > 0} {
    foreach line $misses {
      puts "SDC: $line"
    }
    error "$sdc: [llength $misses] constraint warnings (objects not found or no valid objects)"
  }
  puts "SDC $sdc read without warnings"
}

# Fail on unconstrained endpoints and unclocked registers
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_log [utl::teeStringEnd]
  if {[string trim $setup_log] ne ""} {
    error "check_setup reported problems (see above)"
  }
  puts "check_setup clean"
}

# Fail on a macro outside the core, off the manufacturing grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macros found"
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      puts "MACRO $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "MACRO $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "MACRO $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "MACRO [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "[llength $macros] macros legal"
}

# Fail on a supply net that does not reach every supply pin
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not connected to a supply net"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }

  # Count the grid's Metal4 to Metal5 vias on each macro, since a macro pin that the straps
  # miss leaves the net connected but the macro unsupplied
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} {
            continue
          }
          if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
              [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        puts "SUPPLY [$inst getName] has no $net_name via from its Metal4 pins"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro supplies unconnected"
  }

  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supply pins connected, grid checked"
}
