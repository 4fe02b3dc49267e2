# Placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $out/3_pdn.odb
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers

# Time rst_n's bound in shift as it stands once the tree is built
# The bound counts from rst_n's input delay, which is the mean clock arrival once the tree is built
# and zero before it. The configuration gives that arrival, so that placement and its repairs buffer
# the reset nets within what is left.
if {[info exists reset_bound_lead]} {
    set_mode shift
    set_max_delay [expr {$::env(XDN_PERIOD_NS) - $reset_bound_lead}] -ignore_clock_latency -from [get_ports rst_n]
}
set_dont_use $dont_use_cells

# Put the compare loads of the bank read data behind buffers where the configuration asks for it
if {[info exists read_split_cell]} {
    source [file dirname [info script]]/read_split.tcl
}

# Put the capture registers of the bank read data beside the pins where the configuration asks for it
if {[info exists capture_row_count]} {
    source [file dirname [info script]]/capture_rows.tcl
}

# Place once for wire length, to give the chains their order
global_placement -density $place_density

# Put in the spare cell islands where the configuration asks for them, ahead of the chains
if {[info exists spare_island_cells]} {
    source [file dirname [info script]]/spares.tcl
}
source [file dirname [info script]]/scan_stitch.tcl

# Give every tied input its own tie cell
# One tie cell served the memories' test inputs and other constant pins across the die. Their nets
# are constant, so no repair looks at their slew, and once buffered in timed placement their wires
# broke the memories' slew limit. Each load now gets a tie cell beside it before that.
repair_tie_fanout -separation 1

# Place for timing with the chains in
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout, then setup on the placement
# Repair leaves the nets of ports under case analysis unbuffered, so the scan controls are freed for
# it and held again afterwards from the same constraints.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement

# Buffer the ports
# Every port that switches needs a buffer of its own at sign-off. The repairs remove buffers that
# gain no time, so the port buffers are marked to stay.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
repair_design
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}
repair_timing -setup

# Join the supply pins of the new cells
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop on an unconstrained endpoint or an unclocked register in either mode
file delete $reports/place_check_setup.rpt
foreach mode {func shift} {
    set_mode $mode
    check_setup -verbose >> $reports/place_check_setup.rpt
}
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "constraints leave paths untimed, see $reports/place_check_setup.rpt"
}

# Stop on a supply pin without a net
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] supply pins have no net, first [lindex $loose 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report setup at the slow corner with derates and uncertainty, and hold on ideal clocks
report_worst_slack -max -digits 3 > $reports/place_timing.rpt
report_tns -max -digits 3 >> $reports/place_timing.rpt
report_worst_slack -min -digits 3 >> $reports/place_timing.rpt
report_tns -min -digits 3 >> $reports/place_timing.rpt
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $reports/place_timing.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full \
        -fields {slew cap fanout} -digits 3 > $reports/place_setup_$scene.rpt
}
foreach scene {func_slow func_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full \
        -fields {slew cap fanout} -digits 3 > $reports/place_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Report area
report_design_area > $reports/place_area.rpt
set handle [open $reports/place_timing.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(worst slack|tns)} $line]} { puts "Placement: $line" }
}
close $handle
set handle [open $reports/place_area.rpt]
puts "Placement: [gets $handle]"
close $handle

# Save the placement
write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v

# Report congestion on a trial global route, which is not saved
# The capacity of each layer is reduced as the routing stage will reduce it.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
