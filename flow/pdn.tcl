# Power grid

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)

read_db $out/2_scan.odb
set block [ord::get_db_block]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$row_site getHeight]) / [$block getDbUnitsPerMicron]}]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its straps as the block's supply pins
# The Metal5 straps run parallel to the rails, so they join the rails only through the TopMetal1
# straps. Each Metal5 strap lies midway between two rails, half a row up, to leave room for the
# via stacks from the rails to TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid over the memories' Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
puts "Power: rails and Metal5 straps joined to TopMetal1 straps, Metal5 straps over the memories"

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $out/3_pdn.odb
write_def $out/3_pdn.def
