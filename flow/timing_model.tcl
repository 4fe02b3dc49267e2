# Block timing model

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set flow $::env(FLOW_DIR)
set corner $::env(HANDOFF_CORNER)

# Read the libraries of one corner only
# With both corners loaded, the fast model takes the slow clock-to-output delays and hides hold
# misses at the top, so each corner's model is written in a session of its own.
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}
read_db $flow/final.odb
read_sdc $::env(MODEL_SDC)
read_spef $::env(MODEL_SPEF)

# Write the model
write_timing_model -library_name xdn_$corner -cell_name xdn $::env(MODEL_RAW)
puts "Views: $corner model written to $::env(MODEL_RAW)"
puts [format "Views: %s corner worst setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Time the inputs for the early pin loads
# The model gives each input its whole wire as one capacitance, which the chip's driver charges at
# once, while the wire's resistance shields its far end. scripts/model_loads.py finds from these rows
# the smaller load that gives the constraints' driving cell the flat block's hold slack.
set clock_sources [lmap port [get_property [all_clocks] sources] {get_full_name $port}]
set swept {}
foreach port [all_inputs] {
    set slack [get_property $port slack_min]
    if {[get_full_name $port] ni $clock_sources && [string is double -strict $slack] && abs($slack) < 1e20} {
        lappend swept $port
    }
}
set table [open $::env(MODEL_LOADS) w]
puts $table "# corner $corner"

proc write_rows {table kind parameter ports} {
    foreach port $ports {
        set sink [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
        foreach edge {rise fall} {
            set row [list [get_full_name $port] $kind $parameter $edge]
            lappend row [get_property $port arrival_min_$edge] [get_property $port slew_min_$edge]
            lappend row [get_property $sink arrival_min_$edge] [get_property $port slack_min_$edge]
            puts $table [join $row "\t"]
        }
    }
}

# Sweep an ideal slew at the inputs over the index of the model's check tables
foreach slew {0 0.0186 0.039129 0.0966 0.174 0.3294 0.6408 1.263 2.504241} {
    set_input_transition $slew $swept
    write_rows $table ideal $slew $swept
}

# Drive the inputs through the constraints' driving cells and the extracted wires
set undriven [lmap port $swept {get_full_name $port}]
set handle [open $flow/final_func.sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> name] && $name in $undriven} {
        eval [regsub { -library \S+} $line ""]
        set undriven [lsearch -all -inline -exact -not $undriven $name]
    }
}
close $handle
if {[llength $undriven]} {
    error "[llength $undriven] inputs have no driving cell in $flow/final_func.sdc, first [lindex $undriven 0]"
}
write_rows $table drive 1 $swept

# Replace the input wires by lumped loads, a fraction of each wire's capacitance at a time
foreach file [lsort [glob $::env(MODEL_LUMPED)/lumped_*.spef]] {
    regexp {lumped_([0-9.]+)\.spef$} $file -> fraction
    read_spef $file
    write_rows $table lumped $fraction $swept
}
close $table
puts "Views: [llength $swept] inputs timed for the early pin loads in $::env(MODEL_LOADS)"
