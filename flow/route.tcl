# Routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}

proc report_stage {stage} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts "Routing: $stage, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}

# Route globally on reduced layer capacity
# The router accepts a route whose last overflow lies within what detailed routing can still fill
# on the reduced layers. Detailed routing waits for a route with no edge short of real tracks.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable route_log {
    global_route -congestion_report_file $reports/route_congestion.rpt -verbose
}
puts $route_log
set overflow [lrange [regexp -all -inline {Overflow[^:\n]*: (\d+) tracks on \d+ gcell edges, (\d+) edges short} $route_log] end-1 end]
# An extra iteration that clears the overflow prints no overflow line of its own, so the final
# congestion table decides when it shows none left.
if {[regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+)} $route_log -> max_h max_v total] && $total == 0} {
    set overflow {0 0}
}
puts "Routing: global route overflow [lindex $overflow 0] tracks over the reduced capacity, [lindex $overflow 1] edges short of tracks"
if {[lindex $overflow 1] > 0} {
    error "global route leaves [lindex $overflow 1] gcell edges short of tracks, detailed routing not started"
}
estimate_parasitics -global_routing
report_stage "global route"

# Repair slew, load, setup and hold on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repaired global route"

# Protect long nets with diodes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental
check_antennas -report_file $reports/route_antennas_global.rpt

# Fill the rows before detailed routing, with plain fill cells only
# The kit's decap cells break rule M1.b, so they are left out.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the global route before routing in detail
estimate_parasitics -global_routing
set setup [worst_slack max]
set hold [worst_slack min]
report_worst_slack -max -digits 3 > $reports/route_global_timing.rpt
report_tns -max -digits 3 >> $reports/route_global_timing.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_timing.rpt
report_tns -min -digits 3 >> $reports/route_global_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_limits.rpt
if {$setup < $route_start_slack || $hold < $route_start_slack} {
    error "global route misses timing (setup $setup ns, hold $hold ns), detailed routing not started"
}
write_db $out/6_global_route.odb

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
with_output_to_variable text { detailed_route -check_only }
regexp {Number of violations = (\d+)} $text -> violations
check_antennas -report_file $reports/route_antennas.rpt
puts "Routing: detailed route with $violations violations"

# Save the route
write_db $out/6_route.odb
write_def $out/6_route.def
