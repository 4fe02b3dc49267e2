# Clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $out/4_place.odb
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memories' clock pins off the clock
# The tree is built for the registers alone, and the memories join it afterwards at a chosen level.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $memory_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set test_iterm [$inst findITerm [dict get $memory_test_clock_pins $name]]
        if {$test_iterm eq "NULL" || [$test_iterm getNet] ne [$iterm getNet]} {
            error "[$inst getName]/$name has no test clock pin on its net"
        }
        lappend memory_pins [list $iterm $test_iterm]
        $iterm disconnect
        $test_iterm disconnect
    }
}
puts "Clock tree: [llength $memory_pins] memory clock pin pairs set aside"

# Build the register tree
# Every branch behind a clock gate is balanced against the free branches, within the skew bound.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_cells -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.rpt

# Count the tree cells and inversions between the clock port and a net
# A net behind a clock gate gives an empty list, since the memories' clocks are never gated.
proc tree_level {net} {
    set inversions 0
    set level 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list $level $inversions] }
        set master [[$driver getMaster] getName]
        if {![string match clkbuf_* [$driver getName]]} { return {} }
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        incr level
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# Find the mean clock arrival at the registers at the slow corner
set_mode func
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target_arrival [expr {$mean_arrival - $memory_clock_lead}]
puts [format "Clock tree: mean register arrival %.3f ns at the slow corner, memories aimed at %.3f ns" \
    $mean_arrival $target_arrival]

# List the upright tree nets with room for one more load
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set level [tree_level $net]
    if {![llength $level] || [lindex $level 1] % 2} continue
    if {[llength [$net getITerms]] > $cts_cluster_size} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [get_property $driver_pin arrival_max_rise] $x $y]
}

# Hang each memory clock pin on the nearest tree net that reaches the target time
# The buffer stands beside the tree net's pin nearest the memory and drives the long wire to the
# functional and the test clock pin itself. Placed beside the memory, it hung that wire on the tree
# net and made the registers behind that net late.
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set buffer_delay 0.12
set count 0
foreach entry $memory_pins {
    lassign $entry iterm test_iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {abs($arrival + $buffer_delay - $target_arrival) > 0.1} continue
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no tree net near [format %.3f $target_arrival] ns for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set near_x $pin_x
    set near_y $pin_y
    set near_distance ""
    foreach tree_iterm [$best getITerms] {
        lassign [$tree_iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$near_distance eq "" || $distance < $near_distance} {
            lassign [list $x $y $distance] near_x near_y near_distance
        }
    }
    set name "memory_clock_buffer_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$near_x - [$buffer_master getWidth] / 2}] [expr {$near_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set leaf [odb::dbNet_create $block "clknet_memory_$count"]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $test_iterm connect $leaf
    puts [format "Clock tree: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
    incr count
}
global_connect
detailed_placement

# Time the ports from the tree
# With the tree built, the constraints refer each port budget to the register nearest the mean
# clock arrival, so they are read again.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the tree
report_worst_slack -max -digits 3 > $reports/cts_timing.rpt
report_tns -max -digits 3 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 3 >> $reports/cts_timing.rpt
report_tns -min -digits 3 >> $reports/cts_timing.rpt
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/cts_hold_$scene.rpt
    report_check_types -min_delay -scenes $scene -digits 3 >> $reports/cts_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area > $reports/cts_area.rpt
set handle [open $reports/cts_timing.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(worst slack|tns)} $line]} { puts "Clock tree: $line" }
}
close $handle

# Save the tree
write_db $out/5_cts.odb
write_def $out/5_cts.def
