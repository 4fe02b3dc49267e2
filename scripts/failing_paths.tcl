# Failing setup endpoints of a placed layout

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl
source [file dirname [info script]]/../flow/libraries.tcl

# Read the layout and time it as the placement stage does
read_db $::env(FAILING_DB)
source [file dirname [info script]]/../flow/modes.tcl
estimate_parasitics -placement
set_mode func

# Write the worst path to each failing endpoint at the slow corner
report_worst_slack -max -digits 3
set slack_max [expr {[info exists ::env(FAILING_SLACK)] ? $::env(FAILING_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
set out [open $::env(FAILING_TSV) w]
puts $out "endpoint\tstartpoint\tslack_ns"
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out "$end\t$start\t[format %.3f [get_property $path slack]]"
}
close $out
puts "failing paths: [llength $paths] endpoints below $slack_max ns written to $::env(FAILING_TSV)"
