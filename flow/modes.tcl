# Timing modes and corners

# A released configuration reads the constraints of its release, which make extracts into its build folder
set constraints [file normalize [file dirname [info script]]/../constraints]
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
    set constraints [file normalize $::env(FLOW_CONSTRAINTS)]
}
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

# Apply the fitted wire values in each scene
foreach mode {func shift} {
    dict for {corner names} $wire_rc {
        dict for {name pair} $names {
            lassign $pair resistance capacitance
            if {$name eq "signal"} {
                set_wire_rc -signal -corner ${mode}_$corner -resistance $resistance -capacitance $capacitance
            } else {
                set_layer_rc -corner ${mode}_$corner -layer $name -resistance $resistance -capacitance $capacitance
            }
        }
    }
}
