# cluster centres in microns: the grid over the logic and the strips beside the macro row
proc spare_clusters {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set width [expr {[$core dx] / double($dbu)}]

    set edges {}
    set macro_bottom ""
    set macro_top 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
        set macro_top [expr {max($macro_top, [$box yMax])}]
        set macro_bottom [expr {$macro_bottom eq "" ? [$box yMin] : min($macro_bottom, [$box yMin])}]
    }
    set edges [lsort -integer -index 0 $edges]

    # a grid point over the row, its channels included, has no cluster
    set clusters {}
    set row 0
    foreach y $::spare_rows {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $width / $::spare_columns}]
            set over_row [expr {[llength $edges] && $y * $dbu >= $macro_bottom && $y * $dbu <= $macro_top
                && $x * $dbu >= [lindex $edges 0 0] && $x * $dbu <= [lindex $edges end 1]}]
            if {!$over_row} { lappend clusters [list r${row}c$column $x $y] }
        }
        incr row
    }

    # strips wide enough for taps, west of the row, between its macros and east of it
    set strips {}
    set previous [$core xMin]
    foreach edge $edges {
        lassign $edge west east
        if {$west - $previous >= $::tap_strip_min * $dbu} { lappend strips [list $previous $west] }
        set previous [expr {max($previous, $east)}]
    }
    if {[llength $edges] && [$core xMax] - $previous >= $::tap_strip_min * $dbu} { lappend strips [list $previous [$core xMax]] }
    set index 0
    foreach strip $strips {
        lassign $strip west east
        set columns [expr {int(ceil(($east - $west) / ($::spare_strip_width * $dbu)))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($west * (2 * $columns - 2 * $column - 1) + $east * (2 * $column + 1)) / (2.0 * $columns) / $dbu}]
            foreach share $::spare_strip_rows {
                set y [expr {($macro_bottom + $share * ($macro_top - $macro_bottom)) / double($dbu)}]
                lappend clusters [list s$index $x $y]
                incr index
            }
        }
    }
    return $clusters
}

# instances of one cluster, in placement order: name and master
proc spare_members {cluster} {
    set members {}
    foreach {role cell count} $::spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list spare_${cluster}_${role}_$index ${cell}_ASAP7_75t_$::spare_vt]
        }
    }
    return $members
}

proc spare_ties {cluster} {
    set inputs 0
    foreach {role cell count} $::spare_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_vt]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
                incr inputs $count
            }
        }
    }
    set ties {}
    for {set index 0} {$index < ($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads} {incr index} {
        lappend ties [list spare_${cluster}_tie_$index ${::spare_tie}_ASAP7_75t_$::spare_vt]
    }
    return $ties
}

# row segments by their lower edge, each with the cells already fixed on it
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set taken {}
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    list $rows $taken
}

# set a cluster's cells in the rows nearest its centre, west to east, past any fixed cell
proc spare_place {block rows cluster members} {
    lassign $rows segments taken
    lassign $cluster name cx cy
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set total 0
    foreach member $members {
        incr total [[[ord::get_db] findMaster [lindex $member 1]] getWidth]
    }
    set span [expr {$total / $::spare_cluster_rows + 8 * $site}]
    set centre_x [expr {round($cx * $dbu)}]
    set centre_y [expr {round($cy * $dbu) - $height / 2}]
    set nearest [lsort -integer -index 0 [lmap y [dict keys $segments] {list [expr {abs($y - $centre_y)}] $y}]]
    set candidates [lmap item [lrange $nearest 0 [expr {2 * $::spare_cluster_rows - 1}]] {lindex $item 1}]

    set placed {}
    set queue $members
    foreach y $candidates {
        if {[llength $queue] == 0} break
        set segment ""
        foreach item [dict get $segments $y] {
            if {[lindex $item 0] <= $centre_x && $centre_x < [lindex $item 1]} { set segment $item }
        }
        if {$segment eq ""} continue
        lassign $segment row_x0 row_x1 orient
        set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [expr {$row_x0 + (($centre_x - $span / 2 - $row_x0) / $site) * $site}]
        set limit [expr {$x + $span}]
        while {[llength $queue]} {
            lassign [lindex $queue 0] inst_name master_name
            set master [[ord::get_db] findMaster $master_name]
            set width [$master getWidth]
            set moved 1
            while {$moved} {
                set moved 0
                foreach interval $used {
                    lassign $interval a b
                    if {$x < $b && $x + $width > $a} {
                        set x [expr {$row_x0 + (($b - $row_x0 + $site - 1) / $site) * $site}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > $limit || $x + $width > $row_x1 || $x < $row_x0} break
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [odb::dbInst_create $block $master $inst_name] }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend used [list $x [expr {$x + $width}]]
            lappend placed $inst
            set queue [lrange $queue 1 end]
            incr x $width
        }
        dict set taken $y $used
    }
    if {[llength $queue]} { error "spares: cluster $name has no room for [llength $queue] cells" }
    return [list [list $segments $taken] $placed]
}

# every cluster after the first global placement, ahead of the chains
# Flip-flops go on the ungated clock and scan_en and stay free for the tree
# builder, which stops on a don't-touch sink. Gates and ties are don't-touch,
# and every input is tied low in its own cluster.
proc spare_insert {} {
    set block [ord::get_db_block]
    set clock [[$block findBTerm clk_core] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    set rows [spare_rows $block]
    set counts {flops 0 gates 0 ties 0}
    foreach cluster [spare_clusters $block] {
        set name [lindex $cluster 0]
        set ties [spare_ties $name]
        set members [spare_members $name]
        lassign [spare_place $block $rows $cluster [concat $ties $members]] rows placed

        set nets {}
        foreach tie $ties {
            set inst [$block findInst [lindex $tie 0]]
            set net [odb::dbNet_create $block [lindex $tie 0]_net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            lappend nets $net
            dict incr counts ties
        }

        set loads 0
        foreach member $members {
            set inst [$block findInst [lindex $member 0]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $enable }
                    SI {}
                    default {
                        $iterm connect [lindex $nets [expr {$loads / $::spare_tie_loads}]]
                        incr loads
                    }
                }
            }
            if {[string match *_flop_* [$inst getName]]} {
                dict incr counts flops
            } else {
                dict incr counts gates
            }
        }

        # don't-touch once connected, since a don't-touch pin or net takes no new connection
        foreach inst $placed {
            if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
        }
        foreach net $nets { $net setDoNotTouch 1 }
    }
    puts [format "spares: %d clusters, %d flip-flops, %d gates, %d ties" \
        [llength [spare_clusters $block]] [dict get $counts flops] [dict get $counts gates] [dict get $counts ties]]
}
