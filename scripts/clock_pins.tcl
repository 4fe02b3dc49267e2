# Clock network pin times

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/views.tcl
source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(CLOCK_DB)
source [file dirname [info script]]/../flow/modes.tcl
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
}

# Take extracted parasitics where they exist, else estimate them from placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Walk the clock network from the clock port
# Buffers, inverters and clock gates pass the clock on; every other clock pin is a sink.
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return memory }
    if {[string match sg13g2_slgcp_* $name] && $pin eq "CLK"} { return gate }
    if {[regexp {^sg13g2_(buf|inv)_} $name] && $pin eq "A"} { return tree }
    return register
}

set pins {}
set nets [list [list [[$block findBTerm clk] getNet] free]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net branch
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [pin_kind $iterm]
        if {$kind eq "register" && $branch eq "gated"} { set kind gated_register }
        lappend pins [list $kind [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$kind ni {tree gate}} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$kind eq "gate" ? "gated" : $branch}]]
                lappend pins [list output [$iterm getInst] [[$output getMTerm] getName]]
            }
        }
    }
}
puts "clock pins: [llength $pins] pins on the clock network"

# Write arrival and slew of every pin in each scene
# Sinks take the rising edge of the clock upright; inner pins of the tree may carry it inverted, so
# each pin gives the edge that the clock's rise reaches it with, and the slew of either edge.
proc scene_times {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set early ""
    set late ""
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> early late]} break
        if {[regexp {^\(\S+ \^\) r ---:--- f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> early late]} break
    }
    with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
    set slew ""
    if {[regexp { \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        set slew [expr {max($rise, $fall)}]
    }
    return [list $early $late $slew]
}

set out [open $::env(CLOCK_TSV) w]
puts $out "scene\tkind\tpin\tearly_ns\tlate_ns\tslew_ns"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach entry $pins {
        lassign $entry kind inst pin_name
        set pin [get_pins "[$inst getName]/$pin_name"]
        lassign [scene_times $scene $pin] early late slew
        puts $out "$scene\t$kind\t[get_full_name $pin]\t$early\t$late\t$slew"
    }
    puts "clock pins: $scene done"
}
close $out
puts "clock pins: written to $::env(CLOCK_TSV)"
