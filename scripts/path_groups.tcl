# Worst path of each timing group

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl

# Check the corner and mode
set corner $::env(GROUP_CORNER)
set mode $::env(GROUP_MODE)
if {![dict exists $corner_libraries $corner]} {
    error "path groups: no corner $corner, only [dict keys $corner_libraries]"
}
set sdc [file normalize [file dirname [info script]]/../constraints/$mode.sdc]
if {![file exists $sdc]} {
    error "path groups: no constraints for mode $mode"
}

# Read the layout and the corner's libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}
read_def $::env(GROUP_DEF)

# Read the parasitics ahead of the constraints
# The port budgets take their reference register from the clock arrivals, which then include the
# extracted clock wires, as at sign-off.
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "path groups: $mode at $corner, $::env(GROUP_SPEF)"

# Sort the timing checks of each register and memory master by pin
# A pin with a recovery check is an asynchronous reset, a pin with a setup check takes data, and
# the pin that either check is taken against is the clock.
proc check_pins {master} {
    set pins [dict create clock {} data {} reset {}]
    foreach arcs [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
        set role [$arcs role]
        if {$role ni {setup recovery}} continue
        set kind [expr {$role eq "setup" ? "data" : "reset"}]
        dict lappend pins $kind [get_name [$arcs to]]
        dict lappend pins clock [get_name [$arcs from]]
    }
    return $pins
}

# Collect the clock, data and reset pins of the registers and memories
set memory_masters [list $coef_master $line_buffer_master]
foreach unit {register memory} {
    foreach kind {clock data reset} {
        set pins($unit,$kind) {}
    }
}
set masters [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {![dict exists $masters $master]} {
        dict set masters $master [check_pins $master]
    }
    set unit [expr {$master in $memory_masters ? "memory" : "register"}]
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        foreach kind {clock data reset} {
            if {$name in [dict get $masters $master $kind]} {
                lappend pins($unit,$kind) $pin
            }
        }
    }
}
foreach unit {register memory} {
    puts "path groups: [llength $pins($unit,clock)] $unit clock pins, [llength $pins($unit,data)] data pins,\
        [llength $pins($unit,reset)] reset pins"
}

# Define the groups by start and end points
set groups [dict create \
    in2reg [list [all_inputs -no_clocks] $pins(register,data)] \
    reg2reg [list $pins(register,clock) $pins(register,data)] \
    reg2mem [list $pins(register,clock) $pins(memory,data)] \
    mem2reg [list $pins(memory,clock) $pins(register,data)] \
    reg2out [list $pins(register,clock) [all_outputs]] \
    reset [list {} $pins(register,reset)]]

# Find the worst setup and hold path of each group
# A group whose start or end points cannot be found fails the run; one whose points exist but
# share no timed path is written as having none.
set out [open $::env(GROUP_TSV) w]
puts $out "mode\tcorner\tgroup\tside\tcheck\tslack_ns\tstart\tend"
set failed 0
dict for {group ends} $groups {
    lassign $ends from to
    if {![llength $to] || ($group ne "reset" && ![llength $from])} {
        puts "FAIL path groups: $group has no start or end points in this layout"
        set failed 1
        continue
    }
    set range [expr {$group eq "reset" ? [list -to $to] : [list -from $from -to $to]}]
    foreach side {setup hold} delay {max min} {
        set found [find_timing_paths -path_delay $delay {*}$range -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack -unconstrained]
        set worst [lindex $found 0]
        if {$worst eq ""} {
            set row [list $group $side - "no path" - -]
        } elseif {[$worst is_unconstrained]} {
            set row [list $group $side - unconstrained [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
        } else {
            set row [list $group $side [$worst check_role] [format %.3f [get_property $worst slack]] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
        puts $out [join [concat $mode $corner $row] \t]
        puts "path groups: [join $row { }]"
    }
}
close $out
if {$failed} {
    file delete $::env(GROUP_TSV)
    exit 1
}
puts "path groups: $mode at $corner written to $::env(GROUP_TSV)"
