# ECO round on sign-off's parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set round $::env(ECO_ROUND)
set work $::env(ECO_WORK)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
file mkdir $work

source [file dirname [info script]]/libraries.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Judge hold against zero, as sign-off does
# ECO_HOLD_FLOOR raises it, so that a trial can make a round repair.
set hold_floor 0.0
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
    set hold_floor $::env(ECO_HOLD_FLOOR)
}

proc report_round {label} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    set limits [limit_violations]
    set antennas [check_antennas]
    puts "ECO: round $::round, $label, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
        $limits limit violations, $antennas antenna violations"
    return [expr {$setup < 0 || $hold < $::hold_floor || $limits > 0 || $antennas > 0}]
}

# Find the pipeline stages' endpoints that lag the best stage by more than the spread target
# Each arithmetic stage's worst setup slack is taken at its registers' data pins, stage 0 aside. An
# endpoint lags when its slack lies more than the target below the best stage's worst slack, and the
# list gives each with the slack that it needs.
proc lagging_stage_endpoints {} {
    if {![info exists ::stage_spread_target]} { return {} }
    set worst [dict create]
    set slacks {}
    foreach pin [get_pins -hierarchical */D] {
        set name [get_full_name $pin]
        if {![regexp {(^|/)(stab|blend)_s([0-9]+)_} $name -> _ unit stage] || $stage == 0} continue
        set slack [get_property $pin slack_max]
        lappend slacks [list $pin $slack]
        set key ${unit}_s$stage
        dict set worst $key [expr {[dict exists $worst $key] ? min([dict get $worst $key], $slack) : $slack}]
    }
    set high [tcl::mathfunc::max {*}[dict values $worst]]
    set low [tcl::mathfunc::min {*}[dict values $worst]]
    set lagging {}
    foreach entry $slacks {
        lassign $entry pin slack
        if {$slack < $high - $::stage_spread_target} {
            lappend lagging [list $pin [expr {$high - $::stage_spread_target}]]
        }
    }
    puts "ECO: round $::round, stage-slack spread [format %.3f [expr {$high - $low}]] ns,\
        [llength $lagging] endpoints more than $::stage_spread_target ns below the best stage"
    return $lagging
}

# Read one extraction for each corner of both modes
proc read_corners {slow fast} {
    foreach mode {func shift} {
        read_spef -corner ${mode}_slow $slow
        read_spef -corner ${mode}_fast $fast
    }
}

# Read the technology LEF's resistance per cut
# The extraction takes no cut resistance from the LEF and prices a via near 2 ohm, where the LEF
# gives 20 ohm for Via1 to Via4. Without them the re-routed nets' resistance reads 4 to 5 times low.
set cut_resistance [dict create]
set layer ""
set cut 0
set handle [open $tech_lef]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    }
}
close $handle
foreach layer {Via1 Via2 Via3 Via4} {
    if {![dict exists $cut_resistance $layer]} {
        error "no resistance for $layer in $tech_lef"
    }
}

# Extract the routed wires with the LEF's cut resistance, and leave the database as it was
proc extract_to {file} {
    set tech [ord::get_db_tech]
    set saved [dict create]
    dict for {layer ohms} $::cut_resistance {
        dict set saved $layer [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    dict for {layer ohms} $saved {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Measure how sign-off's extraction of this layout relates to the router's
# Extraction drops the router's patches, so the database is saved before its wires are extracted.
write_db $work/input.odb
extract_to $work/router.spef
foreach corner {slow fast} {
    set text [exec python3 scripts/spef_nets.py correlate --flow $work/router.spef \
        --signoff $::env(ECO_SPEF_[string toupper $corner])]
    puts $text
    foreach figure {cap_ratio_low cap_ratio_high res_ratio} {
        regexp "FIGURE $figure (\\S+)" $text -> ratio($corner,$figure)
    }
}

# Judge the layout on sign-off's own parasitics
# A net that sign-off extracts heavier is repaired on its own figures, so no load margin is kept.
read_corners $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_round${round}_limits.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_round${round}_hold.rpt
set lagging [lagging_stage_endpoints]
if {![report_round "sign-off's parasitics"] && ![llength $lagging]} {
    puts "ECO: round $round is clean on a fresh sign-off extraction"
    set handle [open $work/status w]
    puts $handle clean
    close $handle
    exit
}

# Record each cell's master and place, to find the nets that a repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on sign-off's parasitics
# A lagging stage endpoint takes the slack that it needs as extra setup uncertainty at its register's
# clock pin, for this repair alone, so that the setup repair brings it up to the spread target.
remove_fillers
global_route -start_incremental
repair_design
if {[llength $lagging]} {
    set_mode func
    foreach entry $lagging {
        lassign $entry pin need
        set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
        set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $need}] $clock_pin
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [expr {max($eco_hold_target, $hold_floor)}]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement

# Route again every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: round $round routes [dict size $touched] nets again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_round${round}_drc.rpt -verbose 1
write_db $out/7_eco_round$round.odb
write_def $out/7_eco_round$round.def

# Time the routed nets on the router's extraction scaled to sign-off's
# The rest keep sign-off's parasitics. Capacitance takes the heavy end of the measured spread at the
# slow corner and the light end at the fast one, each the side that tightens its checks.
extract_to $work/rerouted.spef
set handle [open $work/rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
foreach corner {slow fast} side {high low} {
    puts [exec python3 scripts/spef_nets.py select --spef $work/rerouted.spef --nets $work/rerouted.txt \
        --cap-scale $ratio($corner,cap_ratio_$side) --res-scale $ratio($corner,res_ratio) \
        --out $work/rerouted_$corner.spef]
}
read_corners $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)
read_corners $work/rerouted_slow.spef $work/rerouted_fast.spef
report_round "repaired, routed nets scaled"
set handle [open $work/status w]
puts $handle repaired
close $handle
