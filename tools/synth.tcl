# Synthesis of xdn

source flow/settings.tcl
source flow/views.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read slow corner views, macros last
foreach file [dict get $corner_libraries slow] {
    read_liberty $file
}

# Read layout views for wire estimates
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $macro_lefs {
    read_lef -library $lef
}

# Bar cells that belong to later steps
# Scan flops come from the scan swap and delay cells from hold repair. Clock gates come only from
# the wrapper, whose cell has the test enable.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
# Duplicated select and constant registers hold the pipeline fanout limit, and the equivalence and
# register checks pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders for the report, but optimise across them
set_keep_hierarchy -all -across

# Read the design and the functional constraints
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name=1
    }
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for the slow corner
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
