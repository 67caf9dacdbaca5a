source flow/stage.tcl
open_stage pdn scan slow

# SUPPLY NETS
# VDDARRAY! is the bit-cell supply of the SRAM and joins the same VDD as its periphery
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails and top straps cross at right angles, so each crossing gets a via stack from Metal1 to TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns $rail_via_columns

# SRAM GRID
# East-west straps cross the macros' upright Metal4 supply pins, and their pitch leaves every VDD! and VDDARRAY! pin a strap
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# CHECK
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
