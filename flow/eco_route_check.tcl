# Rule check of a spliced ECO route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set reports $::env(ECO_CHECK_REPORTS)
file mkdir $reports

# Read the views and the spliced layout, whose nets are all regular again
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
set block [ord::get_db_block]

# Check the rules around each changed net, against the real wires of its neighbours
# The box reaches 2 um past the net's wiring, beyond the widest spacing rule of Metal1 to Metal3.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set handle [open $::env(ECO_CHECK_NETS)]
set names {}
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} { lappend names $name }
}
close $handle
set total 0
set index 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} { error "changed net $name is not in the layout" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "ECO check: $name has no wiring"
        continue
    }
    set box [$wire getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set report $reports/eco_check_[incr index].rpt
    drt::check_drc -output_file $report -box $area
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "ECO check: $name, $count violations within 2 um of its wiring ($report)"
    incr total $count

    # Check its antennas on the real layout
    if {[check_antennas -net [$net getName]]} {
        puts "ECO check: $name breaks antenna rules"
        incr total
    }
}
if {$total} { error "$total violations around the changed nets" }
puts "ECO check: no violation around [llength $names] changed nets"
