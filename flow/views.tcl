# Library views

# Take the cells' views from the flow platform, where sign-off takes them, and the memories' from the kit
# The platform's copy of the 512x64 Liberty gives its outputs a load limit of 6.4e-14 pF, a value in
# farads written into a file in picofarads, so the kit's copy is used.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach master [list $coef_master $line_buffer_master] {
    lappend macro_lefs $memories/lef/$master.lef
}

# Liberty by corner, standard cells first
set corner_libraries [dict create]
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} macros {slow_1p08V_125C fast_1p32V_m55C} {
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach master [list $coef_master $line_buffer_master] {
        lappend files $memories/lib/${master}_$macros.lib
    }
    dict set corner_libraries $corner $files
}
