source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# the released routed database, timed with its own parasitics
set start_dir [env_or ECO_START_DIR build/layout]
read_libraries
read_db [env_or ECO_START $start_dir/final.odb]
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
hook setup
foreach corner $corners {
    read_spef -corner $corner $start_dir/cru_$corner.spef
}

source [env_or ECO_CONE $layout_dir/cone.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_lock
set changes [open $report_dir/eco_changes.txt w]

proc register_timing {when} {
    foreach root $::eco_roots {
        set pin [get_pins [lindex $root 0]/[lindex $root 1]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $::changes [format "%s %s/D setup %.1f ps hold %.1f ps" $when [lindex $root 0] $setup $hold]
        puts [format "eco: %s %s/D setup %.1f ps, hold %.1f ps" $when [lindex $root 0] $setup $hold]
        report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded -digits 1
        report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded -digits 1
    }
}
register_timing before

remove_fillers
global_route -start_incremental

# nets that the cones reach in the routed database
set touched {}
set nets {}
foreach {name id} [concat {*}$eco_internal] {
    set net [odb::dbNet_create $block ${prefix}_net_$id]
    dict set nets $name $net
    dict set touched [$net getName] 1
}
set leaf_count 0
foreach leaf $eco_leaves {
    lassign $leaf name kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: port $owner is not in the database" }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} { error "eco: register $owner is not in the database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $owner has no pin $pin" }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${prefix}_leaf_[incr leaf_count]]
            $iterm connect $net
        }
    }
    dict set nets $name $net
    dict set touched [$net getName] 1
}

# the cones' cells, named anew
set added {}
set index 0
foreach cell $eco_cells {
    lassign $cell source_name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_cell_[incr index]]
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {![dict exists $nets $net_name]} { error "eco: net $net_name of $source_name is neither in the cone nor a leaf" }
        [$inst findITerm $pin_name] connect [dict get $nets $net_name]
    }
    lappend added $inst
    puts $changes [format "added %s %s (synthesized as %s)" [$inst getName] $master_name $source_name]
}

# each register's data pin moves to its new cone
set dead {}
foreach root $eco_roots {
    lassign $root register pin net_name
    set iterm [[$block findInst $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    lappend dead $old
    puts $changes [format "moved %s/%s from %s to %s" $register $pin [$old getName] [[dict get $nets $net_name] getName]]
}

# sweep the gates that now drive nothing, back to registers and ports
proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    expr {[llength [$net getBTerms]] > 0}
}

set removed {}
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[has_load $net]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed [$inst getName]
        puts $changes [format "removed %s %s" [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[lsearch -exact $dead $input] < 0} { lappend dead $input }
        }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}

# new cells start where their pins pull them; every other cell stays where it is
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [lsearch -exact $added $neighbour] >= 0} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        lassign [[$block findInst [lindex $eco_roots 0 0]] getLocation] x y
        set xs [list $x]
        set ys [list $y]
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
register_timing placed

# route the changed nets again and leave every other wire as it was
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $changes [format "summary: %d cells added, %d removed, %d nets to route again" \
    [llength $added] [llength $removed] [dict size $touched]]
puts [format "eco: %d cells added, %d removed, %d nets to route again" [llength $added] [llength $removed] [dict size $touched]]
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas
close $changes
save_stage eco

extracted_timing eco
report_stage eco
set changes [open $report_dir/eco_changes.txt a]
register_timing routed
close $changes
