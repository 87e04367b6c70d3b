# Outline and tracks

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
# Flops are counted at their scan twins' area, since scan replacement follows before placement
# and the utilization target holds for the floorplan as placed.
set scan_master [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] flop scan
  dict set scan_master $flop $scan
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_master $name]} {
    set master [$db findMaster [dict get $scan_master $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$macros == 0} {
  error "no macros in the netlist"
}

# Solve the outline
# The die is W x H with W = ASPECT_RATIO x H and the core about CORE_MARGIN inside it on every
# side: (a H - 2 m) (H - 2 m) = (cell + macro area) / utilization, solved for H. The floorplan
# puts the core origin on whole sites and rows, so the margins round up to 20.16 um (42 sites)
# in x and 22.68 um (6 rows) in y, and the core rounds to whole rows and sites. Both margins are
# multiples of 0.42 um and 0.48 um, so the tracks below can start at the die origin.
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
set rows [expr {round(($height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sites [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_area [expr {$core_width * $core_height}]

puts [format "cells %d, cell area %.0f um2 (flops at scan area), macros %d, macro area %.0f um2" \
  $cells $cell_area $macros $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2), aspect %.4f, utilization %.2f %%" \
  $die_width $die_height $core_width $core_height $core_area \
  [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
# The platform's tracks miss the cells' pin grid: Metal1 to Metal5 get 0.48 um in x and
# 0.42 um in y from the die origin; TopMetal1 and TopMetal2 keep the technology LEF's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Record the outline
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/2_floorplan_outline.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macros %d" $macros]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $::env(BUILD)/2_1_outline.odb
