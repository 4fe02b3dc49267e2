# ECO repair round on sign-off's parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/eco_cells.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set round $::env(ECO_ROUND)
set work $::env(ECO_WORK)
file mkdir $out $reports $work

source [file dirname [info script]]/libraries.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Aim a little above zero hold, which sign-off judges against
set hold_target 0.02

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Read one extraction for each corner of both modes
foreach mode {func shift} {
    read_spef -corner ${mode}_slow $::env(ECO_SPEF_SLOW)
    read_spef -corner ${mode}_fast $::env(ECO_SPEF_FAST)
}

# Judge the layout on sign-off's parasitics
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations]
set antennas [check_antennas]
puts "ECO: round $round on sign-off's parasitics, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
    $limits limit violations, $antennas antenna violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_round${round}_limits.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/eco_round${round}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_round${round}_hold.rpt
set status [open $work/status w]
if {$setup >= 0 && $hold >= 0 && $limits == 0 && $antennas == 0} {
    puts "ECO: round $round is clean on a fresh sign-off extraction"
    puts $status clean
    close $status
    exit
}

# Hold every cell of the layout in place and size
# Repairs may only add buffers and diodes, which go into filler runs as the ECO's own cells did.
set before [dict create]
set held [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    if {![regexp $filler_pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set_dont_touch $inst
        dict set held [$inst getName] 1
    }
}

# Repair on sign-off's parasitics
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_target
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Put each new buffer or diode into the filler run nearest the place that the repair gave it
index_fillers
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lassign [place_in_fillers $inst [center $inst]] removed refill
    lappend added [$inst getName]
    puts "ECO: [[$inst getMaster] getName] [$inst getName] at ([microns [lindex [$inst getLocation] 0]],\
        [microns [lindex [$inst getLocation] 1]]), [llength $removed] fillers removed\
        [expr {[llength $refill] ? "and [llength $refill] refilled" : ""}]"
}
puts "ECO: round $round adds [llength $added] cells, [llength $fillers_removed] fillers removed,\
    $fillers_added fillers added to refill gaps"
detailed_placement

# Check that no earlier cell moved, changed size or went away, and release it
# The database keeps dont_touch, so it is taken off the cells that had none before.
set changed 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![regexp $filler_pattern [lindex $state 3]]} { incr changed }
        continue
    }
    if {[lrange $state 0 3] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} { incr changed }
    $inst setPlacementStatus [lindex $state 4]
    if {[dict exists $held $name]} { unset_dont_touch $inst }
}
check_placement -verbose
if {$changed} { error "$changed cells moved, resized or removed in round $round" }

# Route again every net on a new cell
set touched [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: round $round routes [dict size $touched] nets again"
global_connect
global_route -end_incremental
route_in_detail $reports/eco_round${round}_drc.rpt
with_output_to_variable text { detailed_route -check_only }
regexp {Number of violations = (\d+)} $text -> violations
puts "ECO: round $round detailed route with $violations violations, [check_antennas] antenna violations"
write_db $out/eco_round$round.odb
write_def $out/eco_round$round.def
if {$violations > 0} { error "detailed route leaves $violations violations in round $round" }

# List the round's cells, re-routed nets and removed fillers
set handle [open $work/added_cells.txt w]
puts $handle [join $added "\n"]
close $handle
set handle [open $work/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

set handle [open $work/fillers_removed.txt w]
puts $handle [join $fillers_removed "\n"]
close $handle
puts $status repaired
close $status
