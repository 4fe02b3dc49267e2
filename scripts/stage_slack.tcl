# Pipeline stage endpoint slack

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl

# Read the layout and the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach file [dict get $corner_libraries slow] {
    read_liberty $file
}
read_def $::env(STAGE_DEF)

# Propagate the built clock tree on a routed layout
# The skew between stages then counts in each stage's slack, as it does at sign-off.
set routed [expr {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc [file dirname [info script]]/../constraints/func.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}

# Take extracted parasitics where they exist, else estimate them from placement
if {$routed} {
    read_spef $::env(STAGE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Collect the setup slack at every pipeline register's data pin
set rows {}
foreach pin [get_pins -hierarchical */D] {
    set name [get_full_name $pin]
    if {[regexp {(^|/)(stab|blend)_s[0-9]+_} $name]} {
        lappend rows "$name\t[get_property $pin slack_max]"
    }
}
set count [llength $rows]

# Add every spare flop with the nets that it drives
# A spare that an ECO used keeps its instance name, and only its output net takes the name of the
# register that it carries, so stage_slack.py finds it from the nets and the map of used spares.
set spares 0
foreach cell [get_cells -quiet spare_*] {
    set data [get_pins -quiet [get_full_name $cell]/D]
    if {$data eq ""} continue
    set nets {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        # Skip an open output, whose net the query gives as NULL
        foreach net [get_nets -quiet -of_objects $output] {
            if {$net ne "NULL"} {
                lappend nets [get_full_name $net]
            }
        }
    }
    lappend rows "[get_full_name $data]\t[get_property $data slack_max]\t[join $nets { }]"
    incr spares
}

# Write the table, with a column of nets only where the layout holds spare flops
set out [open $::env(STAGE_TSV) w]
puts $out [expr {$spares ? "pin\tslack_ns\tnets" : "pin\tslack_ns"}]
foreach row $rows {
    puts $out $row
}
close $out
set period [get_property [get_clocks clk] period]
puts "stage slack: $count pipeline register pins[expr {$spares ? " and $spares spare flops" : ""}] written to\
    $::env(STAGE_TSV), clk period $period ns, clocks [expr {$routed ? {propagated} : {ideal}}]"
