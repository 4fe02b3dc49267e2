# Block timing model

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set flow $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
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
write_timing_model -library_name xdn_$corner -cell_name xdn $handoff/xdn_$corner.lib
puts "Views: $corner model written to $handoff/xdn_$corner.lib"
puts [format "Views: %s corner worst setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
