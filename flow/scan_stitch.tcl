# Scan chain stitching

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cells and buffers that drove a port before it joined a chain
proc prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        puts "Scan: removed [[$inst getMaster] getName] [$inst getName]"
        odb::dbInst_destroy $inst
        foreach input $inputs { prune $input }
    }
}

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

# Pair the chains with the scan ports from west to east
set ports {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    lappend ports [list [$box xMin] $i]
}
set ports [lsort -integer -index 0 $ports]

# Cut the die into strips of equal flop count, each chain running up one half and down the other
# so that both of its ends lie near the scan ports on the south edge.
set flops [lsort -integer -index 0 $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set middle [expr {$length / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]
    set index [lindex $ports $chain 1]

    set previous [port_net "scan_in\[$index\]"]
    foreach entry $order {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        prune $old
    }
    $bterm connect $previous
    lappend lengths $length
    puts "Scan: chain $index of $length flops"
}
puts "Scan: $count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
