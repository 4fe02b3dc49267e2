# Placement estimate of every net

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl
source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(ESTIMATE_DB)
source [file dirname [info script]]/../flow/modes.tcl
set_routing_layers -signal $signal_layers
set prefix $::env(ESTIMATE_PREFIX)

# Time the clock as built
# With ideal clocks the estimate leaves the tree's nets out of its files.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}

# Gather the values in force by corner
# Those that the settings do not give are the platform's, read from its own file.
set platform_values [dict create]
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        dict set platform_values $layer [list $r $c]
    }
    if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
        dict set platform_values signal [list $r $c]
    }
}
close $handle
if {[dict size $platform_values] != 5} {
    error "the platform's wire values were not all found: [dict keys $platform_values]"
}
set values [dict create]
foreach corner {slow fast} {
    set in_force $platform_values
    if {[dict exists $wire_rc $corner]} {
        set in_force [dict merge $in_force [dict get $wire_rc $corner]]
    }
    dict set values $corner $in_force
}

# Write the values in force, in kohm and pF per um
set tech [[ord::get_db] getTech]
set out [open $prefix.tsv w]
puts $out "corner\tname\tdirection\tresistance\tcapacitance"
dict for {corner names} $values {
    dict for {name pair} $names {
        set direction both
        if {$name ne "signal"} {
            set direction [string tolower [[$tech findLayer $name] getDirection]]
        }
        puts $out "$corner\t$name\t$direction\t[lindex $pair 0]\t[lindex $pair 1]"
    }
}
close $out

# Estimate with the values in force, then with the horizontal and the vertical ones doubled
# Each net's answer to the two trials splits its estimate by direction for the fit.
foreach trial {base horizontal vertical} {
    foreach mode {func shift} {
        dict for {corner names} $values {
            set scene ${mode}_$corner
            set h [expr {$trial eq "horizontal" ? 2.0 : 1.0}]
            set v [expr {$trial eq "vertical" ? 2.0 : 1.0}]
            lassign [dict get $names signal] r c
            set_wire_rc -signal -corner $scene -h_resistance [expr {$h * $r}] -h_capacitance [expr {$h * $c}] \
                -v_resistance [expr {$v * $r}] -v_capacitance [expr {$v * $c}]
            foreach layer {Metal2 Metal3 Metal4 Metal5} {
                lassign [dict get $names $layer] r c
                set factor [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $h : $v}]
                set_layer_rc -corner $scene -layer $layer -resistance [expr {$factor * $r}] \
                    -capacitance [expr {$factor * $c}]
            }
        }
    }
    estimate_parasitics -placement -spef_file ${prefix}_$trial.spef
    puts "wire estimate: $trial written"
}
