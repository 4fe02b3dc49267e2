# ECO on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

source [file dirname [info script]]/libraries.tcl
read_db $out/6_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set count [regexp -all -line {\(VIOLATED\)} $text]

    # Count the worst load inside the capacitance margin as one more violation
    set limit [sta::max_capacitance_check_limit]
    if {$limit > 0 && [sta::max_capacitance_check_slack] < $limit * $::routed_cap_margin / 100.0} {
        incr count
    }
    return $count
}

# Time the routed wires in a scratch parasitics file
proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out/$name.spef
    read_spef $::out/$name.spef
}

proc report_pass {pass} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    set limits [limit_violations]
    set antennas [check_antennas]
    puts "ECO: $pass, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations, $antennas antenna violations"
    return [expr {$setup < 0 || $hold < $::routed_hold_floor || $limits > 0 || $antennas > 0}]
}

# Record each cell's master and place, to find the nets that a repair touches
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Save the route as it stands
# Extraction drops the router's patches, so each database is written before its wires are extracted.
write_db $out/7_eco.odb
write_def $out/7_eco.def

# Repair the last violations on the routed wires
# Fillers make way for new cells, and the wires of every net on a new, resized or moved cell are
# removed so that the router draws them again.
extract 7_eco_before
set repair [report_pass "routed"]
if {$repair} {
    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin $routed_cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    write_db $out/7_eco.odb
    write_def $out/7_eco.def
    extract 7_eco_after
    report_pass "after repair"
} else {
    puts "ECO: nothing to repair"
}

# Report the routed timing at both corners
report_worst_slack -max -digits 3 > $reports/eco_timing.rpt
report_tns -max -digits 3 >> $reports/eco_timing.rpt
report_worst_slack -min -digits 3 >> $reports/eco_timing.rpt
report_tns -min -digits 3 >> $reports/eco_timing.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -max_delay -min_delay -scenes $scene -digits 3 >> $reports/eco_timing.rpt
}
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
check_antennas -report_file $reports/eco_antennas.rpt
with_output_to_variable text { detailed_route -check_only }
regexp {Number of violations = (\d+)} $text -> violations
puts "ECO: $violations router violations"
