# Timing modes and corners

set constraints [file normalize [file dirname [info script]]/../constraints]
set_mode func
set_mode shift
foreach mode {func shift} {
    dict for {corner files} $corner_libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $files
    }
}
read_sdc -mode func $constraints/func.sdc
read_sdc -mode shift $constraints/shift.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
