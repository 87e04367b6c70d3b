# Power grid

source flow/common.tcl
read_db [stage_db 2_scan]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# Metal1 rails join the TopMetal1 straps by stacked vias. Metal5 straps run parallel to the
# rails, so outside the macros they would join nothing and only take signal tracks; pdngen
# also fails its channel repair with them (PDN-0179). Metal5 is therefore used over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the macro grid
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the full macro. Five Metal5 pairs at
# 27.4 um, VDD from 10 um, give every VDD! and VDDARRAY! span two straps in R0 and MX alike.
# Each 1.6 um strap takes about 6 of the 326 Metal5 tracks over a macro, 60 in all (18 %).
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 12.1 -pitch 27.4 -offset 10
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin and both nets
check_supplies

write_db [stage_db 2_pdn]
