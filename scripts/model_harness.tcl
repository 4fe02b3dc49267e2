# Port harness timing

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl
set corner $::env(HARNESS_CORNER)
set view $::env(HARNESS_VIEW)
set harness $::env(HARNESS_DIR)

# Read one corner's libraries, and the block as its model or as its routed netlist
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}
if {$view eq "model"} {
    read_liberty $::env(HARNESS_MODEL)
    read_verilog $harness/harness.v
    link_design xdn_harness
} else {
    read_verilog $harness/harness.v
    read_verilog $::env(HARNESS_NETLIST)
    link_design xdn_harness
    read_spef -path u_xdn $::env(HARNESS_SPEF)
    read_spef $harness/ports_$corner.spef

    # Stop on a loaded wire of the block that the parasitics leave out
    with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
    set missed {}
    foreach line [split $unannotated "\n"] {
        set driver [get_pins -quiet [string trim $line]]
        if {![string match u_xdn/* [string trim $line]] || $driver eq ""} continue
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missed [string trim $line]
        }
    }
    if {[llength $missed]} {
        error "[llength $missed] loaded wires of the block have no parasitics, first [lindex $missed 0]"
    }
}
puts "Harness: $corner corner, block as $view, [llength [get_cells -hierarchical *]] cells"

# Measure the mean clock arrival at the block's registers, or take it from the flat session
# The model hides the block's registers, so its session reuses the flat block's figure.
if {$view eq "model"} {
    set handle [open $::env(HARNESS_REFERENCE)]
    regexp {# latency (\S+)} [read $handle] -> block_latency
    close $handle
} else {
    create_clock -name clk -period 10 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set block_latency [mean_clock_arrival clk]
    delete_clock [get_clocks clk]
}
puts [format "Harness: block latency %.3f ns" $block_latency]

# Constrain the harness and write each port's setup and hold slack
source $harness/harness.sdc
set table [open $::env(HARNESS_TSV) w]
puts $table "# corner $corner"
puts $table "# view $view"
puts $table [format "# latency %.4f" $block_latency]
set handle [open $harness/ports.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] port direction instance
    set pin [get_pins $instance/[expr {$direction eq "input" ? "Q" : "D"}]]
    set slacks {}
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "none"}]
    }
    puts $table "$port\t[join $slacks \t]"
}
close $handle
close $table
puts "Harness: slacks written to $::env(HARNESS_TSV)"
