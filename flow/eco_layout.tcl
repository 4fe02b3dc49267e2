# Functional ECO on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/eco_cells.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports

source [file dirname [info script]]/libraries.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

set step_start [clock milliseconds]
proc step_done {name} {
    set now [clock milliseconds]
    puts "ECO: $name took [format %.1f [expr {($now - $::step_start) / 1000.0}]] s"
    set ::step_start $now
}

# Read the plan
set plan [exec python3 [file dirname [info script]]/../scripts/eco_plan_check.py --plan $::env(ECO_PLAN)]
set flops [dict get $plan flops]
set gates [dict get $plan gates]

# Record every start cell's place and status, and lock it
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
puts "ECO: [dict size $start_cells] start cells locked"

# Let the router follow the edits
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# Create the new nets and cells
# Flops take their scan twin, as the scan swap did for the others, so that they can join a chain.
foreach name [dict get $plan new_nets] {
    if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the layout" }
    odb::dbNet_create $block $name
}
set new_cells {}
set new_flops {}
foreach entry [concat $flops $gates] {
    lassign $entry name master_name pins
    if {[$block findInst $name] ne "NULL"} { error "new cell $name is already in the layout" }
    if {[dict exists $scan_cells $master_name]} {
        set master_name [dict get $scan_cells $master_name]
        lappend new_flops $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for $name" }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master_name has no pin $pin" }
        $iterm connect [find_net $net_name]
    }
    lappend new_cells $name
}
if {[llength $new_flops] != [llength $flops]} {
    error "[expr {[llength $flops] - [llength $new_flops]}] new flops have no scan twin"
}

# Rewire the pins of existing cells
foreach entry [dict get $plan rewire] {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    puts "ECO: $name/$pin moved to $net_name"
}
puts "ECO: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength [dict get $plan new_nets]] nets added,\
    [llength [dict get $plan rewire]] pins rewired"
step_done "creating cells"

# Find a place for each new cell near its fan-in and fan-out
# Existing nets pull a cell toward their driver, or toward their loads where it drives them. New
# nets pull it toward the other new cells on them, whose places are refined in turn.
set anchors [dict create]
set all_places {}
foreach name $new_cells {
    set inst [$block findInst $name]
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {[lsearch -exact [dict get $plan new_nets] [$net getName]] >= 0} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm} { lappend places [center [$other getInst]] }
            }
        } else {
            set source [driver $net]
            if {$source ne ""} { lappend places [center [$source getInst]] }
        }
    }
    dict set anchors $name $places
    lappend all_places {*}$places
}
proc mean {places} {
    set sx 0
    set sy 0
    foreach place $places {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
    }
    return [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}
set targets [dict create]
foreach name $new_cells {
    set places [dict get $anchors $name]
    dict set targets $name [mean [expr {[llength $places] ? $places : $all_places}]]
}
set neighbours [dict create]
foreach name $new_cells {
    set others {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact [dict get $plan new_nets] [$net getName]] < 0} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name eq $name} continue
            if {[lsearch -exact $new_cells $other_name] >= 0} {
                lappend others $other_name
            } else {
                dict lappend anchors $name [center [$other getInst]]
            }
        }
    }
    dict set neighbours $name $others
}
for {set pass 0} {$pass < 50} {incr pass} {
    foreach name $new_cells {
        set places [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend places [dict get $targets $other]
        }
        dict set targets $name [mean $places]
    }
}

# Find the clock leaves that drive flops alone, with the clock gate above each
proc clock_gate_of {net} {
    while {1} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return [$inst getName] }
        if {![regexp $::repeater_pattern $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver $net] eq ""} continue
    set flop_sinks 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL")} {
            set flop_sinks 0
        }
    }
    if {$flop_sinks && [load_count $net] > 0} { lappend leaves [list $net [clock_gate_of $net]] }
}
puts "ECO: [llength $leaves] clock leaves drive flops alone"
set gated_by [dict create]
foreach entry $flops {
    dict set gated_by [lindex $entry 0] [lindex $entry 3]
}

# The leaf of a flop's gating with room under the fanout limit whose nearest pin lies nearest a place
proc nearest_leaf {name place} {
    set best ""
    foreach entry $::leaves {
        lassign $entry net gate
        if {$gate ne [dict get $::gated_by $name] || [load_count $net] >= $::fanout_limit} continue
        lassign [nearest_pin_place $net $place] gap pin
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap $pin] }
    }
    if {$best eq ""} { error "no clock leaf with room for $name" }
    return $best
}

# Put each cell into the nearest run of fillers of its width, flops first
# A flop takes the leaf nearest its place and is drawn to within clock_reach of the leaf's nearest
# pin, because the ungated leaves with room can lie hundreds of um away, and a long leaf wire slows
# the clock edge of every sink on it.
index_fillers
set refilled {}
set order [lsort -decreasing -command {apply {{a b} {
    expr {[[[$::block findInst $a] getMaster] getWidth] - [[[$::block findInst $b] getMaster] getWidth]}}}} $new_cells]
foreach name $order {
    set inst [$block findInst $name]
    set places [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
        set other_inst [$block findInst $other]
        lappend places [expr {[$other_inst isPlaced] ? [center $other_inst] : [dict get $targets $other]}]
    }
    set target [mean $places]
    if {[lsearch -exact $new_flops $name] >= 0} {
        lassign [nearest_leaf $name $target] leaf gap pin
        if {$gap > $clock_reach * [$block getDbUnitsPerMicron]} {
            set scale [expr {$clock_reach * [$block getDbUnitsPerMicron] / double($gap)}]
            set target [list [expr {round([lindex $pin 0] + ([lindex $target 0] - [lindex $pin 0]) * $scale)}] \
                [expr {round([lindex $pin 1] + ([lindex $target 1] - [lindex $pin 1]) * $scale)}]]
        }
    }
    lassign [place_in_fillers $inst $target] removed refill
    lappend refilled {*}$refill
    puts "ECO: [[$inst getMaster] getName] $name at ([microns [lindex [$inst getLocation] 0]], [microns [lindex [$inst getLocation] 1]]),\
        [microns [distance [center $inst] $target]] um from its target, [llength $removed] fillers removed\
        [expr {[llength $refill] ? "and [llength $refill] refilled" : ""}]"

    # Clock a flop from the leaf nearest its place
    if {[lsearch -exact $new_flops $name] >= 0} {
        lassign [nearest_leaf $name [center $inst]] leaf gap
        [$inst findITerm CLK] connect $leaf
        touch $leaf
        set gate [dict get $gated_by $name]
        puts "ECO: $name clocked from [$leaf getName], [expr {$gate eq "" ? "ungated" : "behind $gate"}],\
            [microns $gap] um from its nearest pin, now [load_count $leaf] sinks"
    }
}
puts "ECO: [llength $fillers_removed] fillers removed, [llength $refilled] fillers added to refill gaps"

# Legalize the new cells alone
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lrange [dict get $start_cells $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
check_placement -verbose
puts "ECO: $moved start cells moved"
if {$moved} { error "$moved start cells moved in legalization" }
step_done "placing and clocking cells"

# Take each reset from the net of the plan's reset tree nearest the flop with room
# Every net of the tree at the plan net's polarity carries the same reset, and the plan's own net
# may already have its 8 loads.
foreach name $new_flops {
    set inst [$block findInst $name]
    set iterm [$inst findITerm RESET_B]
    set given [$iterm getNet]
    $iterm disconnect
    set net [tree_leaf $given [center $inst]]
    $iterm connect $net
    touch $net
    if {$net ne $given} {
        puts "ECO: $name reset from [$net getName] in place of [$given getName], now [load_count $net] loads"
    }
}
step_done "reset"

# Trace the scan chains from their outputs back to their inputs
proc trace_chain {index} {
    set start_net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set members {}
    while {$net ne $start_net} {
        set source [driver $net]
        if {$source eq ""} { error "chain $index breaks at net [$net getName]" }
        set inst [$source getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend members $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp $::repeater_pattern [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $index passes [[$inst getMaster] getName] [$inst getName]"
        }
        if {[llength $members] > 100000} { error "chain $index loops" }
    }
    return [lreverse $members]
}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chains [trace_chain $index]
}
set lengths {}
foreach members $chains {
    lappend lengths [llength $members]
}
puts "ECO: scan chains before of [join $lengths {, }] flops"

# Places of chain members, kept since the searches below ask for them often
set places [dict create]
proc place_of {inst} {
    if {![dict exists $::places $inst]} { dict set ::places $inst [center $inst] }
    return [dict get $::places $inst]
}

# The link of a chain that a flop lengthens least, as the index of its later member and the added length
proc splice_cost {members place} {
    set best ""
    for {set k 1} {$k < [llength $members]} {incr k} {
        set a [place_of [lindex $members [expr {$k - 1}]]]
        set b [place_of [lindex $members $k]]
        set cost [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $k $cost] }
    }
    return $best
}

# Splice a flop into a chain ahead of its k-th member
# The link keeps its repeaters ahead of the spliced flop.
proc splice {index k inst} {
    set members [lindex $::chains $index]
    set next_input [[lindex $members $k] findITerm SCD]
    set link [$next_input getNet]
    touch $link
    [$inst findITerm SCD] connect $link
    $next_input disconnect
    $next_input connect [[$inst findITerm Q] getNet]
    touch [[$inst findITerm Q] getNet]
    lset ::chains $index [linsert $members $k $inst]
    lset ::lengths $index [expr {[lindex $::lengths $index] + 1}]
}

# Take the k-th member out of a chain and join its neighbours
proc unsplice {index k} {
    set members [lindex $::chains $index]
    set input [[lindex $members $k] findITerm SCD]
    set next_input [[lindex $members [expr {$k + 1}]] findITerm SCD]
    set link [$input getNet]
    touch $link
    touch [$next_input getNet]
    $input disconnect
    $next_input disconnect
    $next_input connect $link
    lset ::chains $index [lreplace $members $k $k]
    lset ::lengths $index [expr {[lindex $::lengths $index] - 1}]
}

# Move the member of one chain that costs least in scan wire into a neighbouring chain
# Only members that feed the next member directly are taken, so that no repeater is left without a load.
# The search looks at the members nearest the other chain's strip.
proc move_member {from to} {
    set members [lindex $::chains $from]
    set others [lindex $::chains $to]
    set sum 0
    foreach inst $others {
        incr sum [lindex [place_of $inst] 0]
    }
    set strip_x [expr {$sum / [llength $others]}]
    set candidates {}
    for {set k 1} {$k < [llength $members] - 1} {incr k} {
        set inst [lindex $members $k]
        set next_input [[lindex $members [expr {$k + 1}]] findITerm SCD]
        if {[$next_input getNet] ne [[$inst findITerm Q] getNet]} continue
        lappend candidates [list [expr {abs([lindex [place_of $inst] 0] - $strip_x)}] $k]
    }
    set best ""
    foreach entry [lrange [lsort -integer -index 0 $candidates] 0 199] {
        set k [lindex $entry 1]
        set previous [place_of [lindex $members [expr {$k - 1}]]]
        set place [place_of [lindex $members $k]]
        set next [place_of [lindex $members [expr {$k + 1}]]]
        set gain [expr {[distance $previous $place] + [distance $place $next] - [distance $previous $next]}]
        lassign [splice_cost $others $place] position cost
        if {$best eq "" || $cost - $gain < [lindex $best 2]} { set best [list $k $position [expr {$cost - $gain}]] }
    }
    lassign $best k position cost
    set inst [lindex $members $k]
    unsplice $from $k
    splice $to $position $inst
    return [list $inst $cost]
}

# Take each new flop's scan enable from the tree net nearest it with room
# The search starts from the enable of the next member of the chain that has one.
proc connect_enable {inst} {
    foreach members $::chains {
        set k [lsearch -exact $members $inst]
        if {$k >= 0} break
    }
    set reference NULL
    foreach member [lrange $members [expr {$k + 1}] end] {
        set reference [[$member findITerm SCE] getNet]
        if {$reference ne "NULL"} break
    }
    if {$reference eq "NULL"} { error "no scan enable after [$inst getName] in its chain" }
    set enable [tree_leaf $reference [center $inst]]
    [$inst findITerm SCE] connect $enable
    touch $enable
    return $enable
}

# Stitch the new flops
# By default each goes into a shortest chain, at the link of that chain that it lengthens least. With
# ECO_SCAN_BALANCE=shift each goes into the chain whose link it lengthens least, and the chains are then
# evened out by moving members between neighbouring chains, from a longest to the nearest shortest.
set scan_balance [expr {[info exists ::env(ECO_SCAN_BALANCE)] ? $::env(ECO_SCAN_BALANCE) : "shortest"}]
set added_scan_wire 0
set unstitched $new_flops
while {[llength $unstitched]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    foreach name $unstitched {
        set place [place_of [$block findInst $name]]
        for {set index 0} {$index < $scan_chains} {incr index} {
            if {$scan_balance ne "shift" && [lindex $lengths $index] != $shortest} continue
            lassign [splice_cost [lindex $chains $index] $place] k cost
            if {$best eq "" || $cost < [lindex $best 3]} { set best [list $name $index $k $cost] }
        }
    }
    lassign $best name index k cost
    set members [lindex $chains $index]
    splice $index $k [$block findInst $name]
    incr added_scan_wire $cost
    set unstitched [lsearch -all -inline -not -exact $unstitched $name]
    puts "ECO: $name joins chain $index between [[lindex $members [expr {$k - 1}]] getName] and\
        [[lindex $members $k] getName], [microns $cost] um more scan wire"
}
if {$scan_balance eq "shift"} {
    set order {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        lappend order [list [$box xMin] $index]
    }
    set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
    while {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set best ""
        foreach from [lsearch -all -exact $lengths $longest] {
            foreach to [lsearch -all -exact $lengths $shortest] {
                set steps [expr {[lsearch -exact $order $to] - [lsearch -exact $order $from]}]
                if {$best eq "" || abs($steps) < abs([lindex $best 2])} { set best [list $from $to $steps] }
            }
        }
        lassign $best from to steps
        set step [expr {$steps > 0 ? 1 : -1}]
        set position [lsearch -exact $order $from]
        while {[lindex $order $position] != $to} {
            set source [lindex $order $position]
            incr position $step
            lassign [move_member $source [lindex $order $position]] inst cost
            incr added_scan_wire $cost
            puts "ECO: [$inst getName] moves from chain $source to chain [lindex $order $position],\
                [microns $cost] um more scan wire"
        }
    }
}
foreach name $new_flops {
    set enable [connect_enable [$block findInst $name]]
    puts "ECO: $name takes its scan enable from [$enable getName]"
}
puts "ECO: scan wire changes by [microns $added_scan_wire] um in all, by the distances between cell centres"
puts "ECO: scan chains after of [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains differ by more than one flop"
}

# Trace the chains again from the ports and check them against the stitching
set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
    if {[trace_chain $index] ne [lindex $chains $index]} { error "chain $index traces differently from its stitching" }
    incr chained [llength [lindex $chains $index]]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
if {$chained != $scan_flops} { error "$scan_flops scan flops, but $chained in the chains" }
puts "ECO: the chains trace from scan_in to scan_out, and hold all $scan_flops scan flops"
step_done "scan stitching"

# Connect supplies, give the start cells back their status and save the edited layout
global_connect
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
    }
}
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $state 3] }
}
write_db $out/eco_edit.odb
write_def $out/eco_edit.def

# List the flops that the frozen layout check must except from the clock tree, named as the check
# prints them, and the removed fillers, which the check does not count
set handle [open $out/frozen_except.txt w]
foreach name $new_flops {
    puts $handle "[checked_name $name]\tflop added by the ECO"
}
close $handle
set handle [open $out/eco_fillers_removed.txt w]
puts $handle [join $fillers_removed "\n"]
close $handle

# Route the touched nets again
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
step_done "global route"
route_in_detail $reports/eco_route_drc.rpt
with_output_to_variable text { detailed_route -check_only }
regexp {Number of violations = (\d+)} $text -> violations
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
puts "ECO: detailed route with $violations violations, $antennas antenna violations"
step_done "detailed route"
write_db $out/eco_route.odb
write_def $out/eco_route.def
if {$violations > 0} { error "detailed route leaves $violations violations" }
set handle [open $out/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $out/eco_cells.txt w]
puts $handle [join $new_cells "\n"]
close $handle
