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

# Write the setup slack at every pipeline register's data pin
set out [open $::env(STAGE_TSV) w]
puts $out "pin\tslack_ns"
set count 0
foreach pin [get_pins -hierarchical */D] {
    set name [get_full_name $pin]
    if {[regexp {(^|/)(stab|blend)_s[0-9]+_} $name]} {
        puts $out "$name\t[get_property $pin slack_max]"
        incr count
    }
}
close $out
set period [get_property [get_clocks clk] period]
puts "stage slack: $count pipeline register pins written to $::env(STAGE_TSV), clk period $period ns,\
    clocks [expr {$routed ? {propagated} : {ideal}}]"
