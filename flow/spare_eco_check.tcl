# Judge of the spare ECO on sign-off's parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set round $::env(ECO_ROUND)
set work $::env(ECO_WORK)
file mkdir $out $reports $work

source [file dirname [info script]]/libraries.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}

# Read one extraction for each corner of both modes
foreach mode {func shift} {
    read_spef -corner ${mode}_slow $::env(ECO_SPEF_SLOW)
    read_spef -corner ${mode}_fast $::env(ECO_SPEF_FAST)
}

# Judge the layout
set setup [worst_slack max]
set hold [worst_slack min]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits [regexp -all -line {\(VIOLATED\)} $text]
set antennas [check_antennas]
puts "ECO: round $round on sign-off's parasitics, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
    $limits limit violations, $antennas antenna violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_round${round}_limits.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/eco_round${round}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_round${round}_hold.rpt

# Report the worst paths through the spares' output nets
set nets {}
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net]} { lappend nets $net }
}
close $handle
puts "ECO: [llength $nets] of the changed nets found for the path reports"
report_checks -path_delay max -through $nets -group_path_count 10 -digits 3 > $reports/eco_round${round}_changed_setup.rpt
report_checks -path_delay min -through $nets -group_path_count 10 -digits 3 > $reports/eco_round${round}_changed_hold.rpt

set status [open $work/status w]
if {$setup >= 0 && $hold >= 0 && $limits == 0 && $antennas == 0} {
    puts "ECO: round $round is clean on a fresh sign-off extraction"
    puts $status clean
} else {
    puts "ECO: round $round is not clean, see $reports/eco_round${round}_*.rpt"
    puts $status violations
}
close $status
