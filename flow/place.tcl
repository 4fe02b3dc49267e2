# Placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $out/3_pdn.odb
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Place once for wire length, to give the chains their order
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# Place for timing with the chains in
global_placement -timing_driven -density $place_density

# Free the channel for legalization
# The detailed placer takes a partial blockage for a hard one and would empty the channel, so the
# blockage is removed once global placement has spread the cells under its density limit. A soft
# blockage with a density limit would serve too, but makes a DEF that other readers refuse.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Repair slew, load and fanout
# Repair leaves the nets of ports under case analysis unbuffered, so the scan controls are freed for
# it and held again afterwards from the same constraints.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop on an unconstrained endpoint or an unclocked register
check_setup -verbose > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "constraints leave paths untimed, see $reports/place_check_setup.rpt"
}

# Report setup at the slow corner with derates and uncertainty
report_worst_slack -max -digits 3 > $reports/place_timing.rpt
report_tns -max -digits 3 >> $reports/place_timing.rpt
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $reports/place_timing.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full \
        -fields {slew cap fanout} -digits 3 > $reports/place_setup_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Report area
report_design_area > $reports/place_area.rpt
foreach report {place_timing place_area} {
    set handle [open $reports/$report.rpt]
    puts "Placement: [gets $handle]"
    close $handle
}

# Save the placement
write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v

# Report congestion on a trial global route, which is not saved
# The capacity of each layer is reduced as the routing stage will reduce it.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
puts "Placement: congestion of a trial global route in $reports/place_congestion.rpt"
