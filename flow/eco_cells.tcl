# ECO cell placement in filler gaps

set repeater_pattern {^sg13g2_(buf|inv|dlygate)}
set filler_pattern {^sg13g2_(fill|decap)_}
# A run that leaves a gap to refill is taken only where it lies this much nearer, in um, since each
# refill adds a cell that the frozen layout check counts
set refill_penalty 100
# A new flop is placed at most this far, in um, from the nearest pin of the clock leaf it takes
set clock_reach 40
# Liberty's default_max_fanout of the kit, which holds on clock, reset and scan enable nets too
set fanout_limit 8

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the layout" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "cell $name is not in the layout" }
    return $inst
}

# A cell name as the frozen layout check prints it, with dots for hierarchy and no escapes
proc checked_name {name} {
    return [string map {/ . \\ {}} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
    return [format %.1f [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Places of a net's cell pins, driver first
proc pin_places {net} {
    set places {}
    set source [driver $net]
    if {$source ne ""} { lappend places [center [$source getInst]] }
    foreach iterm [$net getITerms] {
        if {$iterm ne $source} { lappend places [center [$iterm getInst]] }
    }
    return $places
}

proc nearest_pin {net place} {
    return [lindex [nearest_pin_place $net $place] 0]
}

# The distance to a net's cell pin nearest a place, and that pin's place
proc nearest_pin_place {net place} {
    set best ""
    foreach pin [pin_places $net] {
        set gap [distance $pin $place]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $pin] }
    }
    return $best
}

# Index the fillers of each row by place
proc index_fillers {} {
    set ::row_orient [dict create]
    foreach row [$::block getRows] {
        dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp $::filler_pattern [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    set ::filler_rows [dict create]
    dict for {y fillers} $rows {
        dict set ::filler_rows $y [lsort -integer -index 0 $fillers]
    }
    set ::fillers_removed {}
    set ::fillers_added 0
}

# Find the run of abutting fillers nearest a place whose widths sum to a width
# Returns the row, the first and last index in the row's list, and the extra width that a refill
# must cover.
proc find_filler_run {width height place penalty} {
    lassign $place px py
    set best ""
    set best_cost ""
    foreach y [lsort -integer [dict keys $::filler_rows]] {
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$best_cost ne "" && $dy > $best_cost} continue
        set fillers [dict get $::filler_rows $y]
        set count [llength $fillers]
        set first 0
        set sum 0
        for {set last 0} {$last < $count} {incr last} {
            lassign [lindex $fillers $last] x w
            if {$last > $first} {
                lassign [lindex $fillers [expr {$last - 1}]] previous_x previous_w
                if {$previous_x + $previous_w != $x} {
                    set first $last
                    set sum 0
                }
            }
            incr sum $w
            while {$sum - [lindex $fillers $first 1] >= $width} {
                incr sum -[lindex $fillers $first 1]
                incr first
            }
            if {$sum < $width} continue
            set start [lindex $fillers $first 0]
            set cost [expr {abs($start + $width / 2 - $px) + $dy}]
            if {$sum > $width} { incr cost $penalty }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last [expr {$sum - $width}]]
            }
        }
    }
    if {$best eq ""} { error "no filler run of width $width left" }
    return $best
}

# Put a cell into the filler run nearest a place, and fill what it leaves of the run
proc place_in_fillers {inst place} {
    set master [$inst getMaster]
    lassign [find_filler_run [$master getWidth] [$master getHeight] $place \
        [expr {$::refill_penalty * [$::block getDbUnitsPerMicron]}]] y first last extra
    set fillers [dict get $::filler_rows $y]
    set x [lindex $fillers $first 0]
    set removed {}
    foreach entry [lrange $fillers $first $last] {
        set filler [lindex $entry 2]
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    lappend ::fillers_removed {*}$removed
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set kept [lreplace $fillers $first $last]

    # Refill the rest of the run, with the fill cells in the settings' order, widest first
    set refill {}
    set left [expr {$x + [$master getWidth]}]
    foreach name $::fill_cells {
        set filler_master [[ord::get_db] findMaster $name]
        set w [$filler_master getWidth]
        while {$extra >= $w} {
            set filler [odb::dbInst_create $::block $filler_master "eco_fill_[incr ::fillers_added]"]
            $filler setOrient [dict get $::row_orient $y]
            $filler setLocation $left $y
            $filler setPlacementStatus PLACED
            lappend kept [list $left $w $filler]
            incr left $w
            incr extra -$w
            lappend refill [$filler getName]
        }
    }
    if {$extra != 0} { error "cannot refill [microns $extra] um beside [$inst getName]" }
    dict set ::filler_rows $y [lsort -integer -index 0 $kept]
    return [list $removed $refill]
}

# Walk a net up through repeaters to the net that feeds them, counting inversions
proc tree_root {net} {
    set inversions 0
    while {1} {
        set source [driver $net]
        if {$source eq ""} break
        set master [[[$source getInst] getMaster] getName]
        if {![regexp $::repeater_pattern $master]} break
        set input [[$source getInst] findITerm A]
        if {[$input getNet] eq "NULL"} break
        set net [$input getNet]
        incr inversions [string match sg13g2_inv* $master]
    }
    return [list $net [expr {$inversions % 2}]]
}

# Every net of the repeater tree below a root, with its inversion parity
proc tree_nets {root} {
    set nets [dict create [$root getName] [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} continue
            set output [driver_of $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $nets [$next getName]]} continue
            set next_parity [expr {($parity + [string match sg13g2_inv* [[$inst getMaster] getName]]) % 2}]
            dict set nets [$next getName] [list $next $next_parity]
            lappend queue [list $next $next_parity]
        }
    }
    return $nets
}

proc driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net of a reference net's repeater tree, of the same polarity, nearest a place with room for one more load
proc tree_leaf {reference place} {
    lassign [tree_root $reference] root parity
    set best ""
    set best_gap ""
    dict for {name entry} [tree_nets $root] {
        lassign $entry net net_parity
        if {$net_parity != $parity} continue
        if {[load_count $net] >= $::fanout_limit} continue
        set gap [nearest_pin $net $place]
        if {$gap eq ""} continue
        if {$best_gap eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no net of the tree of [$reference getName] has room for another load" }
    return $best
}

# Route in detail, and route again the nets of pins that the router finds no access to
# On a routed layout the router can stop with DRT-1231 on nets that the edit did not touch. Their
# wires are taken out and routed anew, up to three times.
proc route_in_detail {report} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        with_output_to_variable log {
            set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        }
        puts $log
        if {!$failed} { return }
        if {![string match *DRT-1231* "$message $log"]} { error $message }
        set nets [dict create]
        foreach {match pin} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $log] {
            set split [string last / $pin]
            set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        }
        if {![dict size $nets]} { error "detailed route stopped with DRT-1231 on pins that could not be read from its log" }
        puts "ECO: detailed route found pins without access, routing [join [dict keys $nets] {, }] again"
        global_route -start_incremental
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set ::touched [$net getName] $net
        }
        global_route -end_incremental
    }
    error "detailed route still finds pins without access after three attempts"
}
