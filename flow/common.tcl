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

# Repair setup without rebuffering
# repair_timing's rebuffering (its buffer move) strung up to 46 sg13g2_buf_1 cells in
# series, each with one load and about 0.13 ns of delay, inside the carrier loop and on
# lane 0's second sum-tree stage (runs/013 V3 and V4: -2.26 ns after the clock tree stage
# on u_regs.loop_ki[0] to u_loop.loop_freq[7]). With sg13g2_buf_1 barred it strung 42
# sg13g2_buf_2 cells within 50 um instead (runs/015 V5). Removing the chains afterwards
# left databases that crashed the next stage (runs/013), so setup is repaired with the
# other moves only: buffer removal, sizing, pin swaps, cloning and load splitting. Long
# wires are buffered by repair_design. The chains that remain are counted and listed.
proc repair_setup {args} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" {*}$args
  report_buffer_chains
}

# Count series chains of three or more single-load buffers made by timing repair
proc report_buffer_chains {} {
  set block [ord::get_db_block]
  set links [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set links [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set heads [dict keys $links]
  foreach next [dict values $links] {
    set heads [lsearch -all -inline -not -exact $heads $next]
  }
  set chains 0
  set longest 0
  foreach head $heads {
    set length 1
    set name $head
    while {[dict exists $links $name]} {
      set name [dict get $links $name]
      incr length
    }
    if {$length >= 3} {
      incr chains
      puts "buffer chain of $length from $head"
    }
    set longest [expr {max($longest, $length)}]
  }
  puts "buffer chains of three or more: $chains, longest $longest"
}
