# Metal-only ECO route of the changed nets

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set reports $::env(ECO_ROUTE_REPORTS)
file mkdir $reports

set step_start [clock milliseconds]
proc step_done {name} {
    set now [clock milliseconds]
    puts "ECO route: $name took [format %.1f [expr {($now - $::step_start) / 1000.0}]] s"
    set ::step_start $now
}

# Read the views and the scratch layout
# Every unchanged net of the scratch DEF is a special net that holds its wiring as special wires,
# which the router keeps and keeps its spacing to.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
step_done "reading"

# Find the changed nets, which alone are regular nets
set changed {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} { error "changed net $name is not in the layout" }
    if {[$net isSpecial]} { error "changed net $name is a special net" }
    lappend changed $net
}
close $handle
set regular 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr regular }
}
if {$regular != [llength $changed]} {
    error "the layout holds $regular regular nets, not the [llength $changed] changed nets"
}
puts "ECO route: [llength $changed] changed nets, $cell_count cells"

# Check the held shapes against the table of the scratch DEF's writer
# The table counts every shape of a held signal net by layer, each via on each of its layers, so a
# special wire that the reader takes otherwise than the writer meant shows here.
if {[info exists ::env(ECO_ROUTE_HELD)] && $::env(ECO_ROUTE_HELD) ne ""} {
    set via_layers [dict create]
    set held [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set name [$via getName]
                    if {![dict exists $via_layers $name]} {
                        set shapes {}
                        foreach shape [$via getBoxes] {
                            lappend shapes [list [[$shape getTechLayer] getName] \
                                [expr {wide([$shape getDX]) * [$shape getDY]}]]
                        }
                        dict set via_layers $name $shapes
                    }
                    foreach shape [dict get $via_layers $name] {
                        dict update held [lindex $shape 0] totals {
                            lassign [expr {[info exists totals] ? $totals : {0 0}}] count area
                            set totals [list [incr count] [expr {$area + [lindex $shape 1]}]]
                        }
                    }
                } else {
                    dict update held [[$box getTechLayer] getName] totals {
                        lassign [expr {[info exists totals] ? $totals : {0 0}}] count area
                        set totals [list [incr count] [expr {$area + wide([$box getDX]) * [$box getDY]}]]
                    }
                }
            }
        }
    }
    set handle [open $::env(ECO_ROUTE_HELD)]
    set expected [dict create]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        lassign [split $line \t] layer count area
        dict set expected $layer [list $count $area]
    }
    close $handle
    foreach layer [lsort [dict keys [dict merge $expected $held]]] {
        set read_back [expr {[dict exists $held $layer] ? [dict get $held $layer] : {0 0}}]
        set written [expr {[dict exists $expected $layer] ? [dict get $expected $layer] : {0 0}}]
        puts "ECO route: held $layer [lindex $read_back 0] shapes, [lindex $read_back 1] dbu2, written [lindex $written 0], [lindex $written 1]"
        if {$read_back ne $written} { error "held shapes on $layer read otherwise than written" }
    }
    step_done "checking the held shapes"
}

# Check that the layout keeps the flow's tracks on Metal1 to Metal3
set eco_signal_layers Metal2-Metal3
set eco_layers {Metal2 Metal3}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach name [list Metal1 {*}$eco_layers] {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "$name has no single track pattern in each direction"
    }
    set steps [list [lindex [$grid getGridPatternX 0] 2] [lindex [$grid getGridPatternY 0] 2]]
    if {$steps ne [list [expr {round($track_pitch_x * $dbu)}] [expr {round($track_pitch_y * $dbu)}]]} {
        error "$name tracks step [join $steps { by }], not the flow's $track_pitch_x by $track_pitch_y um"
    }
}

# Route globally on Metal2 and Metal3, with the flow's cuts on those layers
set_routing_layers -signal $eco_signal_layers
dict for {layer adjustment} $layer_adjustments {
    if {$layer in $eco_layers} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $reports/eco_route_congestion.rpt -verbose
step_done "global route"

# Mend antenna faults of the global routes with jumpers alone
# A diode would add a cell, which a metal-only ECO must not. A net that lies wholly in Metal1 to
# Metal3 is joined to its driver once Metal3 is made, so only Metal2 on gates alone, or a net
# without a driver, can break the rules.
repair_antennas $antenna_cell -jumper_only
step_done "antenna jumpers"

# Route in detail, with Metal1 for pin access alone
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end]
step_done "detailed route"

# Count the violations, less the shorts of each tap net to its held net
# A tap net joins new pins to a block pin that lies on a wire of a held changed net. The two are one
# net after the splice, so a short between exactly those two nets is no fault here. The splice and the
# rule check of the spliced layout judge the joined wiring.
set handle [open $reports/eco_route_drc.rpt]
set violations 0
set tap_shorts 0
foreach block_text [regexp -all -inline -line {^\s*violation type:.*(?:\n[ \t].*)*} [read $handle]] {
    set sources {}
    regexp {srcs:([^\n]*)} $block_text -> sources
    set nets [lsort [split [regsub -all {\s+} [regsub -all {net:} [string trim $sources] {}] " "] " "]]
    set held [lindex $nets 0]
    if {[string match {*violation type: Short*} $block_text] && [llength $nets] == 2
        && [lindex $nets 1] eq "${held}__tap" && [set held_net [$block findNet $held]] ne "NULL"
        && [$held_net isSpecial]} {
        incr tap_shorts
    } else {
        incr violations
    }
}
close $handle
puts "ECO route: detailed route with $violations violations and $tap_shorts shorts of tap nets to their held nets"

# Check antennas on the changed nets
set antenna_nets {}
foreach net $changed {
    set name [$net getName]
    set report $reports/eco_route_antenna_[regsub -all {[^A-Za-z0-9_]} $name _].rpt
    if {[check_antennas -net $name -verbose -report_file $report]} {
        lappend antenna_nets $name
        set handle [open $report]
        set pin ""
        set layer ""
        set found ""
        foreach line [split [read $handle] \n] {
            regexp {Pin:\s+(\S+)} $line -> pin
            regexp {Layer:\s+(\S+)} $line -> layer
            if {[string match *VIOLATED* $line]} {
                puts "ECO route: antenna fault on $name at $pin, $layer: [string trim $found], [string trim $line]"
            }
            set found $line
        }
        close $handle
    }
}
puts "ECO route: [llength $antenna_nets] changed nets break antenna rules[expr {[llength $antenna_nets] ? ": [join $antenna_nets {, }]" : ""}]"

# Check that no cell was added
set added [expr {[llength [$block getInsts]] - $cell_count}]
puts "ECO route: $added cells added"

# Write the routed layout, or keep it apart when a check failed
if {$violations || [llength $antenna_nets] || $added} {
    write_def $reports/eco_route_failed.def
    error "the ECO route left $violations violations, [llength $antenna_nets] nets with antenna faults and $added added cells;\
        the routed layout is $reports/eco_route_failed.def"
}
write_def $::env(ECO_ROUTE_OUT)
