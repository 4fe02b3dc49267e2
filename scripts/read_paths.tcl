# Bank read paths at the slow corner

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach file [dict get $corner_libraries slow] {
    read_liberty $file
}
read_def $::env(READ_DEF)
read_spef $::env(READ_SPEF)
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../constraints/func.sdc]
set_propagated_clock [all_clocks]

# Split the paths from the banks' read data by what captures them
set read_pins [get_pins u_coef_mem/u_bank*/u_macro/A_DOUT*]
if {[llength $read_pins] != 256} {
    error "read paths: found [llength $read_pins] bank read pins, not 256"
}
set worst [dict create]
foreach path [find_timing_paths -through $read_pins -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path pin]]
    set kind [expr {[string match */u_test_port/* $endpoint] ? "memory test" : "functional"}]
    if {![dict exists $worst $kind]} {
        dict set worst $kind [list [expr {[$path slack] * 1e9}] $endpoint]
    }
}
foreach kind {functional "memory test"} {
    if {![dict exists $worst $kind]} {
        error "read paths: no $kind path from the bank read data"
    }
    lassign [dict get $worst $kind] slack endpoint
    puts [format "read paths: %s worst setup %+.3f ns at %s" $kind $slack $endpoint]
    puts [format "FIGURE read_setup_%s_ns %.3f" [string map {" " _} $kind] $slack]
}

# Write the worst functional path in full
set endpoint [lindex [dict get $worst functional] 1]
report_checks -through $read_pins -to $endpoint -fields {fanout cap slew} -digits 3 > $::env(READ_REPORT)
