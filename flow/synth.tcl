# Synthesis

yosys -import

set top cir
set out $::env(BUILD)
file mkdir $out

# Map against the aged slow view, the corner that binds setup, so that ABC sizes for it.
set views $::env(VIEWS)
set cell_lib $views/sg13g2_stdcell_aged15y_slow_1p08V_125C.lib
set sram_lib $views/RM_IHPSG13_2P_256x32_c2_bm_bist_aged15y_slow_1p08V_125C.lib
foreach lib [list $cell_lib $sram_lib] {
  if {![file exists $lib]} {
    error "$lib is missing: run python3 scripts/derive_views.py first"
  }
}

# Read the cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Read the RTL that design.json lists
set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set overrides {}
if {[info exists ::env(PHASOR_BITS)] && $::env(PHASOR_BITS) ne ""} {
  set overrides [list -G PHASOR_BITS=$::env(PHASOR_BITS)]
}
puts "synth: $top from [llength $sources] files $overrides"
read_slang --keep-hierarchy --top $top {*}$overrides {*}$sources
hierarchy -check -top $top

# Keep the clock gates and the banks
setattr -set keep 1 */t:sg13g2_slgcp_1 */t:RM_IHPSG13_2P_256x32_c2_bm_bist

# Run generic synthesis module by module
synth -top $top -run :fine

# Map adders with Kogge-Stone carry trees, which took the loop filter's cycle
# from 34 to 30 gate levels where the default Brent-Kung trees are used
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check
chformal -remove
opt_clean -purge

# Name each flop after the register it holds, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops to the kit's reset flops; the flow swaps in scan flops later
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

# Map logic with ABC's own delay script and a 6 ns target on the aged view, leaving
# room for wires and setup. The area-recovery script of the stock flow mapped the
# loop filter's subtract, shift and saturating add into ripple chains of about 60
# gates here (8.1 ns placed); this script gave fewer cells and log-depth adders.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero

# Map the carrier loop alone with the platform's mapping script. With the adders already
# mapped as Kogge-Stone trees, it gave the detector and filter cycles 0.9 and 1.1 ns more
# slack than the script above on the netlist without wires, for 442 more cells, and took
# the detector's worst path at global route from -1.19 to -0.64 ns (runs/011).
set map_modules {cir_loop}
set map_selection [lmap module $map_modules {string cat $module *}]
set map_union [lrepeat [expr {[llength $map_modules] - 1}] %u]
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D 6000 {*}$map_selection {*}$map_union
abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D 6000 \
  {*}$map_selection {*}$map_union %n
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
check -assert -mapped

# Count cells by module
tee -q -o $out/1_synth_stat.txt stat -top $top -liberty $cell_lib -liberty $sram_lib

proc count_cells {pattern} {
  set listing [tee -q -s result.string select -count {*}$pattern]
  if {![regexp {(\d+) objects} $listing -> count]} {
    error "cannot count $pattern: $listing"
  }
  return $count
}

# Add up the copies of each module, which read_slang names one by one
set totals {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set base [regsub {\$.*} [string trimleft $module "\\"] ""]
  set cells [count_cells "$module/t:sg13g2_* $module/t:RM_*"]
  set buffers [count_cells "$module/t:sg13g2_buf_*"]
  foreach {key value} [list copies 1 cells $cells buffers $buffers] {
    dict update totals $base entry {
      dict incr entry $key $value
    }
  }
}

set report [open $out/1_synth_stat.txt a]
puts $report "\n=== cells by module, all copies (buffers are sg13g2_buf_*) ==="
puts $report [format "%-20s %7s %10s %10s %10s %12s" module copies each cells buffers "without buf"]
dict for {base entry} [lsort -stride 2 $totals] {
  set copies [dict get $entry copies]
  set cells [dict get $entry cells]
  set buffers [dict get $entry buffers]
  puts $report [format "%-20s %7d %10d %10d %10d %12d" $base $copies [expr {$cells / $copies}] $cells $buffers [expr {$cells - $buffers}]]
}
close $report

# Flatten and write
flatten
opt_clean -purge
hierarchy -top $top
set total [count_cells "t:sg13g2_* t:RM_*"]
set buffers [count_cells "t:sg13g2_buf_*"]
set report [open $out/1_synth_stat.txt a]
puts $report "\n=== flat $top ==="
puts $report [format "%-40s %10d %10d %12d" $top $total $buffers [expr {$total - $buffers}]]
close $report
puts "synth: $total cells, $buffers buffers, [expr {$total - $buffers}] without buffers"

tee -q -o $out/1_synth_area.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
