# Final views

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $out/7_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl

# Write the layout and the netlist
# The netlist leaves out fill cells, which have no logic.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
foreach mode {func shift} {
    write_sdc -mode $mode $out/final_$mode.sdc
}

# Extract the routed wires for the hand-off and the stage checks
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# Report the final figures
report_worst_slack -max -digits 3 > $reports/final_timing.rpt
report_tns -max -digits 3 >> $reports/final_timing.rpt
report_worst_slack -min -digits 3 >> $reports/final_timing.rpt
report_tns -min -digits 3 >> $reports/final_timing.rpt
report_design_area > $reports/final_area.rpt
set handle [open $reports/final_timing.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(worst slack|tns)} $line]} { puts "Final: $line" }
}
close $handle
set handle [open $reports/final_area.rpt]
puts "Final: [gets $handle]"
close $handle
