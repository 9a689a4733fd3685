source [file dirname [info script]]/layout_common.tcl
source $root/flow/spares.tcl
source $root/flow/moves.tcl

set def [layout_def]
set chains_file $layout_dir/scan_chains.txt
set spef $layout_dir/cru_slow.spef
set list_file [env_or SPARE_LIST build/checks/spares.txt]
set dont_touch_file [env_or SPARE_DONT_TOUCH ""]
set moves_file [env_or SPARE_MOVES ""]
if {$dont_touch_file eq ""} { fail "SPARE_DONT_TOUCH, the don't-touch list of the database, is not set" }
require $chains_file $spef $set_rc_script {*}$libs(slow) $dont_touch_file
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc plain {name} { string map {\\ ""} $name }

# don't-touch objects of the database, which must hold the same layout as the DEF
set in [open $dont_touch_file]
set header [gets $in]
set dont_touch {}
set dont_touch_nets {}
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        instance { dict set dont_touch [plain [lindex $line 1]] 1 }
        net { dict set dont_touch_nets [plain [lindex $line 1]] 1 }
        default { fail "$dont_touch_file: not understood: $line" }
    }
}
close $in
if {![regexp {^database (\S+) (\d+) instances (\d+) nets$} $header -> db_file db_insts db_nets]} {
    fail "$dont_touch_file has no database line"
}
set def_insts [llength [$block getInsts]]
set def_nets [llength [$block getNets]]
if {$db_insts != $def_insts || $db_nets != $def_nets} {
    fail "$db_file has $db_insts instances and $db_nets nets, $def has $def_insts and $def_nets"
}

proc find_inst {name} { $::block findInst [string map {[ \\[ ] \\]} $name] }
proc um {value} { expr {$value / double($::dbu)} }

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# buffers, hold buffers and inverters: 1 for an inverter, 0 for a buffer, "" for anything else
proc inversion {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} { return 0 }
    if {[regexp {^(INV|CKINVDC)[^_]*_ASAP7} $master]} { return 1 }
    return ""
}

proc signal_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# The driver of a net, back through buffers and inverters, with the number of
# inversions on the way: {port name n}, {pin inst/pin n master} or {none net n}.
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none [plain [$net getName]] $inverted] }
        set inst [$driver getInst]
        set flip [inversion $inst]
        if {$flip eq ""} {
            return [list pin [plain [$inst getName]]/[[$driver getMTerm] getName] $inverted [[$inst getMaster] getName]]
        }
        incr inverted $flip
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "NULL"} { return [list none [plain [$inst getName]] $inverted] }
        set net $next
    }
    return [list none [plain [$net getName]] $inverted]
}

# the loads of a net, forward through buffers and inverters: instance/pin names and output ports
proc loads_of {net} {
    set found {}
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                $out getNet
            }]
            # a repeater that drives nothing is a load of its own
            if {[inversion $inst] eq "" || [llength $outputs] == 0} {
                lappend found [plain [$inst getName]]/[[$iterm getMTerm] getName]
                continue
            }
            foreach next $outputs {
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

# the loads behind the cell of one load pin
proc through_gate {load} {
    set inst [find_inst [lindex [split $load /] 0]]
    if {$inst eq "NULL"} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend found {*}[loads_of [$iterm getNet]] }
    }
    return $found
}

# scan chains: ports and members by position
set in [open $chains_file]
set chain_ports {}
set chain_members {}
set position_of {}
set number 0
while {[gets $in line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain" && [llength $line] == 7} {
        dict set chain_ports [lindex $line 1] [lrange $line 3 4]
    } elseif {[llength $line] == 3 && [string is integer -strict [lindex $line 0]] && [string is integer -strict [lindex $line 1]]} {
        dict set chain_members [lindex $line 0] [lindex $line 1] [lindex $line 2]
        dict set position_of [lindex $line 2] [lrange $line 0 1]
    } else {
        fail "$chains_file line $number is not understood: $line"
    }
}
close $in
if {[dict size $chain_ports] == 0} { fail "$chains_file lists no chain" }

# the plan, from the committed settings and the macro row of this layout
set clusters [spare_clusters $block]
if {[llength $clusters] == 0} { fail "the spare plan has no cluster" }
set planned {}
set cluster_of {}
set tolerance {}
foreach cluster $clusters {
    set name [lindex $cluster 0]
    set members [concat [spare_ties $name] [spare_members $name]]
    dict set planned $name $members
    set width 0
    foreach member $members {
        dict set cluster_of [lindex $member 0] $name
        incr width [[[ord::get_db] findMaster [lindex $member 1]] getWidth]
    }
    # spare_place fills each row over this span, and may use the rows on either side of the centre
    set span [expr {[um $width] / $spare_cluster_rows + 8 * $site_width}]
    dict set tolerance $name [expr {$span / 2.0 + $spare_cluster_rows * $row_height}]
}

# A spare that a move names, as the instance or as the owner of an @ net, is
# in use. Its pins may be on any net, and it need not be don't-touch.
set used {}
set move_count 0
if {$moves_file ne ""} {
    if {![file readable $moves_file]} { fail "moves file $moves_file is missing" }
    if {[catch {read_moves $moves_file} lines]} { fail $lines }
    set move_count [llength $lines]
    foreach move $lines {
        lassign $move number inst_name pin net_name
        set owners [list [list $inst_name $pin]]
        if {[string index $net_name 0] eq "@"} {
            if {![regexp {^@(.+)/([^/]+)$} $net_name -> owner owner_pin]} { fail "$moves_file:$number: $net_name is no instance/pin" }
            lappend owners [list $owner $owner_pin]
        } elseif {$net_name eq "+"} {
            fail "$moves_file:$number: a new net needs a name"
        }
        foreach item $owners {
            lassign $item name pin_name
            set inst [find_named $block $name]
            if {$inst eq "NULL"} { fail "$moves_file:$number: no instance $name in $def" }
            if {[$inst findITerm $pin_name] eq "NULL"} { fail "$moves_file:$number: $name has no pin $pin_name" }
            set name [plain [$inst getName]]
            if {[dict exists $cluster_of $name]} { dict lappend used $name $number }
        }
    }
}

# orientation of each row, by its lower edge and span
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_orients [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_of {inst} {
    lassign [$inst getLocation] x y
    if {![dict exists $::row_orients $y]} { return "" }
    foreach segment [dict get $::row_orients $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $segment }
    }
    return ""
}

# the instances of a cluster present in the layout, as role and index range: tie_0-1 flop_0-1 ...
proc compact {cluster} {
    set ranges {}
    foreach member [concat [spare_ties $cluster] [spare_members $cluster]] {
        set inst_name [lindex $member 0]
        if {[$::block findInst $inst_name] eq "NULL"} continue
        regexp {^spare_[^_]+_(.*)_([0-9]+)$} $inst_name -> role index
        dict lappend ranges $role $index
    }
    set words {}
    dict for {role indices} $ranges {
        lappend words [expr {[llength $indices] == 1 ? "${role}_$indices" : "${role}_[lindex $indices 0]-[lindex $indices end]"}]
    }
    join $words
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "FAIL $text"
}

set listing {}
set in_use {}
set released {}
set still_held {}
set dont_touch_by_cluster {}
set found_by_cluster {}
set roles_by_cluster {}
set offset_by_cluster {}
foreach cluster $clusters {
    lassign $cluster name cx cy
    set ties [lmap tie [spare_ties $name] { lindex $tie 0 }]
    set tie_nets [lmap tie $ties { string cat $tie _net }]
    set found 0
    set held 0
    set offset 0.0
    foreach member [dict get $planned $name] {
        lassign $member inst_name master_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            problem "$inst_name is missing"
            continue
        }
        incr found
        set master [[$inst getMaster] getName]
        if {$master ne $master_name} { problem "$inst_name is $master, not $master_name" }
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED FIXED}} { problem "$inst_name is $status, not fixed" }
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        set offset [expr {max($offset, $distance)}]
        if {$distance > [dict get $tolerance $name]} {
            problem [format "%s is %.2f um from the centre of %s (tolerance %.2f um)" $inst_name $distance $name [dict get $tolerance $name]]
        }
        set segment [row_of $inst]
        if {$segment eq ""} {
            problem "$inst_name is on no row"
        } else {
            lassign $segment row_x0 row_x1 orient
            if {[$inst getOrient] ne $orient} { problem "$inst_name is [$inst getOrient], not $orient as its row" }
            if {([lindex [$inst getLocation] 0] - $row_x0) % [$site getWidth]} { problem "$inst_name is off the site grid" }
        }
        lappend listing [format "%-6s %-28s %-22s %8.3f %8.3f %s" $name $inst_name $master $x $y $status]

        set touch [dict exists $dont_touch $inst_name]
        incr held $touch
        if {[dict exists $used $inst_name]} {
            lappend in_use [format "%-26s %-22s %8.3f %8.3f %-4s %-5s %-10s %s" $inst_name $master $x $y [$inst getOrient] $status \
                [expr {$touch ? "yes" : "no"}] [join [lsort -integer -unique [dict get $used $inst_name]] ,]]
            if {[string match *_flop_* $inst_name]} continue
            if {$touch} { lappend still_held $inst_name } else { lappend released $inst_name }
            continue
        }
        if {[string match *_flop_* $inst_name]} {
            if {$touch} { problem "$inst_name is don't-touch, where the clock tree builder stops" }
        } elseif {!$touch} {
            problem "$inst_name is not don't-touch in $db_file"
        }

        foreach iterm [signal_pins $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
            set where "$inst_name/$pin"
            if {$inst_name in $ties} {
                if {$net_name ne "${inst_name}_net"} { problem "$where is on [expr {$net_name eq {} ? {no net} : $net_name}], not ${inst_name}_net" }
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$pin eq "QN" && [dict exists $position_of $inst_name]} {
                    lassign [dict get $position_of $inst_name] chain position
                    set next [expr {$position + 1}]
                    set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
                    if {[dict exists $chain_members $chain $next]} {
                        set expected "[dict get $chain_members $chain $next]/SI"
                        set sink [find_inst [dict get $chain_members $chain $next]]
                        set sink_net [expr {$sink eq "NULL" ? "NULL" : [[$sink findITerm SI] getNet]}]
                        if {$loads eq [list $expected] && $sink_net ne "NULL" && [lindex [source_of $sink_net] 2] % 2} {
                            problem "$where reaches $expected inverted"
                        }
                    } else {
                        # the last flop reaches scan_out through the output gate that scan_en opens
                        set expected [lindex [dict get $chain_ports $chain] 1]
                        if {[llength $loads] == 1 && [through_gate [lindex $loads 0]] eq [list $expected]} { set loads [list $expected] }
                    }
                    if {$loads ne [list $expected]} { problem "$where drives [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], not $expected alone (chain $chain)" }
                } elseif {$net ne "NULL"} {
                    problem "$where drives $net_name, not left open"
                }
                continue
            }
            if {$net eq "NULL"} {
                problem "$where is open"
                continue
            }
            switch -- $pin {
                CLK - SE {
                    set port [dict get {CLK clk_core SE scan_en} $pin]
                    lassign [source_of $net] kind origin inverted master
                    if {$kind ne "port" || $origin ne $port} {
                        problem "$where comes from $origin[expr {$master eq {} ? {} : " ($master)"}], not from the buffer tree of $port"
                    } elseif {$inverted % 2} {
                        problem "$where is $port inverted"
                    }
                }
                SI {
                    if {![dict exists $position_of $inst_name]} {
                        problem "$where is on $net_name, but $inst_name is in no scan chain"
                        continue
                    }
                    lassign [dict get $position_of $inst_name] chain position
                    set expected [expr {$position > 0
                        ? [list pin "[dict get $chain_members $chain [expr {$position - 1}]]/QN"]
                        : [list port [lindex [dict get $chain_ports $chain] 0]]}]
                    set origin [source_of $net]
                    if {[lrange $origin 0 1] ne $expected} {
                        problem "$where comes from [lindex $origin 1], not [lindex $expected 1] (chain $chain, position $position)"
                    } elseif {[lindex $origin 2] % 2} {
                        problem "$where is [lindex $expected 1] inverted"
                    }
                }
                default {
                    if {$net_name ni $tie_nets} { problem "$where is on $net_name, not a tie net of $name" }
                }
            }
        }
    }
    dict set found_by_cluster $name $found
    dict set dont_touch_by_cluster $name $held
    dict set roles_by_cluster $name [compact $name]
    dict set offset_by_cluster $name $offset

    # tie nets: the tie cell and spares of the same cluster
    foreach tie $ties {
        if {[dict exists $used $tie]} continue
        if {[$block findInst $tie] ne "NULL" && ![dict exists $dont_touch_nets ${tie}_net]} {
            problem "${tie}_net is not don't-touch in $db_file"
        }
        set net [$block findNet ${tie}_net]
        if {$net eq "NULL"} {
            if {[$block findInst $tie] ne "NULL"} { problem "${tie}_net is missing" }
            continue
        }
        if {[llength [$net getBTerms]]} { problem "${tie}_net reaches a port" }
        set loads 0
        foreach iterm [$net getITerms] {
            set inst_name [plain [[$iterm getInst] getName]]
            if {$inst_name eq $tie} continue
            if {![dict exists $cluster_of $inst_name] || [dict get $cluster_of $inst_name] ne $name} {
                problem "${tie}_net drives $inst_name/[[$iterm getMTerm] getName], which is no spare of $name"
            }
            incr loads
        }
        if {$loads > $spare_tie_loads} { problem "${tie}_net has $loads loads, over $spare_tie_loads" }
    }
}

foreach inst [$block getInsts] {
    set inst_name [plain [$inst getName]]
    if {[string match spare_* $inst_name] && ![dict exists $cluster_of $inst_name]} { problem "$inst_name is not in the spare plan" }
}

# cluster table
set roles {}
foreach {role cell count} $spare_cells { lappend roles "$role $count" }
puts [format "spares: %d clusters in %s, each with %d ties and %s" [llength $clusters] $def \
    [llength [spare_ties [lindex $clusters 0 0]]] [join $roles ", "]]
puts "offset: the largest distance of a spare's centre from the planned centre, limit: half the planned row span and $spare_cluster_rows rows"
puts "dont_touch: the cluster's spares that are don't-touch in [file tail $db_file], every gate and tie unless in use"
puts [format "%-7s %8s %8s %6s %9s %9s %10s  %s" cluster x_um y_um cells offset_um limit_um dont_touch instances]
foreach cluster $clusters {
    lassign $cluster name cx cy
    puts [format "%-7s %8.2f %8.2f %3d/%-2d %9.2f %9.2f %10d  spare_%s_{%s}" $name $cx $cy [dict get $found_by_cluster $name] \
        [llength [dict get $planned $name]] [dict get $offset_by_cluster $name] [dict get $tolerance $name] \
        [dict get $dont_touch_by_cluster $name] $name [string map {" " ,} [dict get $roles_by_cluster $name]]]
}

# don't-touch and spares in use
set spare_held [llength [lmap name [dict keys $dont_touch] { if {![dict exists $cluster_of $name]} continue; set name }]]
set nets_held [llength [lmap name [dict keys $dont_touch_nets] { if {![string match spare_*_tie_*_net $name]} continue; set name }]]
puts [format "don't-touch in %s: %d spares and %d tie nets, %d other instances and %d other nets" $db_file \
    $spare_held $nets_held [expr {[dict size $dont_touch] - $spare_held}] [expr {[dict size $dont_touch_nets] - $nets_held}]]
if {$moves_file eq ""} {
    puts "in use: none, no moves file"
} else {
    puts [format "in use: %d spares named by the %d moves of %s, held to their master, row and status only" \
        [dict size $used] $move_count $moves_file]
    puts [format "  %-26s %-22s %8s %8s %-4s %-5s %-10s %s" instance master x_um y_um orient status dont_touch lines]
    foreach line $in_use { puts "  $line" }
    puts "released from don't-touch by the change: [expr {[llength $released] ? [join $released] : {none}}]"
    if {[llength $still_held]} { puts "in use but still don't-touch: [join $still_held]" }
}

# reach: every site of every row to the nearest centre
set areas {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend areas [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
if {[dict size $areas] == 0} { fail "$def has no rows" }
set step_limit 0.5
set farthest {-1 0 0 ""}
foreach span [dict keys $areas] {
    lassign $span x0 x1
    set x0 [um $x0]
    set x1 [um $x1]
    set columns [expr {int(ceil(($x1 - $x0) / $step_limit))}]
    set ys {}
    foreach edges [dict get $areas $span] {
        lassign $edges y0 y1
        set y0 [um $y0]
        set y1 [um $y1]
        set count [expr {int(ceil(($y1 - $y0) / $step_limit))}]
        for {set j 0} {$j <= $count} {incr j} { lappend ys [expr {$y0 + ($y1 - $y0) * $j / $count}] }
    }
    foreach y [lsort -real -unique $ys] {
        for {set i 0} {$i <= $columns} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / $columns}]
            set best ""
            foreach cluster $clusters {
                lassign $cluster name cx cy
                set d2 [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$best eq "" || $d2 < [lindex $best 0]} { set best [list $d2 $name] }
            }
            if {[lindex $best 0] > [lindex $farthest 0]} { set farthest [list [lindex $best 0] $x $y [lindex $best 1]] }
        }
    }
}
lassign $farthest reach_d2 far_x far_y far_cluster
set reach [expr {sqrt($reach_d2)}]
puts [format "reach: farthest site point (%.2f, %.2f) um is %.2f um from %s, limit %.1f um (sampled at %.1f um or finer, row edges and corners included)" \
    $far_x $far_y $reach $far_cluster $spare_reach $step_limit]
if {$reach > $spare_reach} { problem [format "site point (%.2f, %.2f) is %.2f um from the nearest cluster, over the reach of %.1f um" $far_x $far_y $reach $spare_reach] }

# totals
set totals {flops 0 gates 0 ties 0}
set area 0.0
set slvt 0
set count 0
foreach inst [$block getInsts] {
    set inst_name [plain [$inst getName]]
    if {![dict exists $cluster_of $inst_name]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match *_tie_* $inst_name]} {
        dict incr totals ties
    } elseif {[string match *_flop_* $inst_name]} {
        dict incr totals flops
    } else {
        dict incr totals gates
    }
}
puts [format "totals: %d spares (%d flip-flops, %d gates, %d ties), %.2f um2, %d of %d SLVT" \
    $count [dict get $totals flops] [dict get $totals gates] [dict get $totals ties] $area $slvt $count]

# ECO gate at the farthest point, at SS

# Liberty groups are read by brace count from the slow corner's own files
proc group_at {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set position $open
    while {[regexp -start $position -indices {[{}]} $text found]} {
        set position [lindex $found 0]
        if {[string index $text $position] eq "\{"} { incr depth } else { incr depth -1 }
        incr position
        if {$depth == 0} { return [string range $text $open $position-1] }
    }
    fail "unbalanced Liberty group at $start"
}

proc liberty_cell {cell} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { fail "$cell has no threshold suffix" }
    foreach lib $::libs(slow) {
        if {![string match "*_${vt}VT_*" [file tail $lib]]} continue
        set in [open $lib rb]
        if {[string match *.gz $lib]} { zlib push gunzip $in }
        set text [read $in]
        close $in
        set start [string first "cell ($cell)" $text]
        if {$start >= 0} { return [group_at $text $start] }
    }
    fail "$cell is in none of the slow-corner libraries"
}

proc pin_cap {cell pin} {
    set text [liberty_cell $cell]
    set start [string first "pin ($pin)" $text]
    if {$start < 0 || ![regexp {\n\s*capacitance : ([0-9.eE+-]+);} [group_at $text $start] -> cap]} {
        fail "no capacitance of $cell/$pin at SS"
    }
    return $cap
}

# the four tables of one arc: name -> {slews loads rows}
proc arc_tables {cell from to} {
    set text [liberty_cell $cell]
    set start [string first "pin ($to)" $text]
    if {$start < 0} { fail "$cell has no pin $to" }
    set pin [group_at $text $start]
    set position 0
    while {[set position [string first "timing ()" $pin $position]] >= 0} {
        set arc [group_at $pin $position]
        incr position
        if {![regexp "related_pin : \"$from\";" $arc]} continue
        set tables {}
        foreach name {cell_rise cell_fall rise_transition fall_transition} {
            set pattern [format {%s \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} $name]
            if {![regexp $pattern $arc -> slews loads values]} { fail "no $name table of $cell $from to $to" }
            set slews [string map {, " "} $slews]
            set loads [string map {, " "} $loads]
            set numbers [string map {\" " " , " " \\ " "} $values]
            set rows {}
            for {set i 0} {$i < [llength $slews]} {incr i} {
                lappend rows [lrange $numbers [expr {$i * [llength $loads]}] [expr {($i + 1) * [llength $loads] - 1}]]
            }
            dict set tables $name [list $slews $loads $rows]
        }
        return $tables
    }
    fail "$cell has no arc from $from to $to"
}

# bilinear, extrapolated past the table's edges as the timer does
proc lookup {table slew load} {
    lassign $table slews loads rows
    set i [expr {max(0, min([llength $slews] - 2, [llength [lmap s $slews { if {$s > $slew} break; set s }]] - 1))}]
    set j [expr {max(0, min([llength $loads] - 2, [llength [lmap c $loads { if {$c > $load} break; set c }]] - 1))}]
    set s0 [lindex $slews $i]
    set s1 [lindex $slews $i+1]
    set c0 [lindex $loads $j]
    set c1 [lindex $loads $j+1]
    set u [expr {($slew - $s0) / ($s1 - $s0)}]
    set v [expr {($load - $c0) / ($c1 - $c0)}]
    set v00 [lindex $rows $i $j]
    set v01 [lindex $rows $i $j+1]
    set v10 [lindex $rows $i+1 $j]
    set v11 [lindex $rows $i+1 $j+1]
    expr {(1 - $u) * (1 - $v) * $v00 + (1 - $u) * $v * $v01 + $u * (1 - $v) * $v10 + $u * $v * $v11}
}

# worst edge: delay and output transition
proc arc_delay {tables slew load} {
    set rise [lookup [dict get $tables cell_rise] $slew $load]
    set fall [lookup [dict get $tables cell_fall] $slew $load]
    if {$rise >= $fall} {
        return [list $rise [lookup [dict get $tables rise_transition] $slew $load]]
    }
    list $fall [lookup [dict get $tables fall_transition] $slew $load]
}

set in [open $set_rc_script]
set rc_text [read $in]
close $in
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    fail "$set_rc_script sets no signal wire RC"
}

set eco_cell NAND2x1_ASAP7_75t_$spare_vt
set eco_inst ""
foreach member [spare_members $far_cluster] {
    lassign $member inst_name master_name
    set inst [$block findInst $inst_name]
    if {$master_name ne $eco_cell || $inst eq "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($far_x - $x, $far_y - $y)}]
    if {$eco_inst eq "" || $distance < $straight} {
        set eco_inst $inst
        set straight $distance
        set eco_x $x
        set eco_y $y
    }
}
if {$eco_inst eq ""} { fail "$far_cluster holds no $eco_cell" }
set leg [expr {abs($far_x - $eco_x) + abs($far_y - $eco_y)}]
set leg_c [expr {$wire_c * $leg}]
set leg_r [expr {$wire_r * $leg}]
set nand [arc_tables $eco_cell A Y]
set pin_c [pin_cap $eco_cell A]

# the input slew is the one the same gate gives into the same wire
set slew 20.0
for {set pass 0} {$pass < 8} {incr pass} {
    lassign [arc_delay $nand $slew [expr {$leg_c + $pin_c}]] gate_delay slew
}
set wire_delay [expr {$leg_r * ($leg_c / 2 + $pin_c)}]
set driver_added [expr {$gate_delay - [lindex [arc_delay $nand $slew $pin_c] 0]}]
set eco_total [expr {$driver_added + 2 * $wire_delay + $gate_delay}]

# routed two-pin nets of about the same Manhattan length, for the detour and the extracted RC

set sample {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    lassign [[lindex $iterms 0] getAvgXY] ok0 x0 y0
    lassign [[lindex $iterms 1] getAvgXY] ok1 x1 y1
    if {!$ok0 || !$ok1} continue
    set manhattan [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$manhattan < 0.8 * $leg || $manhattan > 1.2 * $leg} continue
    dict set sample [plain [$net getName]] [list $manhattan [routed_length [$net getWire]]]
}
if {[dict size $sample] < 10} { fail "fewer than 10 routed two-pin nets of [format %.1f $leg] um +-20% in $def" }

set in [open $spef]
set ids {}
set net ""
set extracted {}
while {[gets $in line] >= 0} {
    if {[string match {\**} $line]} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            if {[dict exists $sample [plain $name]]} { dict set ids *$id [plain $name] }
            continue
        }
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name cap]} {
            set net [expr {[dict exists $ids $name] ? [dict get $ids $name] : [dict exists $sample [plain $name]] ? [plain $name] : ""}]
            if {$net ne ""} { dict set extracted $net [list [expr {$cap * 1e3}] 0.0] }
            set section ""
            continue
        }
        if {$line eq "*RES"} { set section res; continue }
        if {$line eq "*END"} { set net ""; continue }
        if {![string match {\*[A-Z]*} $line]} continue
        set section ""
        continue
    }
    if {$net ne "" && $section eq "res" && [llength $line] == 4} {
        lassign [dict get $extracted $net] cap res
        dict set extracted $net [list $cap [expr {$res + [lindex $line 3]}]]
    }
}
close $in
if {[dict size $extracted] < [dict size $sample] / 2} {
    fail "$spef holds [dict size $extracted] of the [dict size $sample] sampled nets"
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
set factors {}
set caps {}
set resistances {}
dict for {name figures} $extracted {
    lassign [dict get $sample $name] manhattan routed
    lappend factors [expr {$routed / $manhattan}]
    lappend caps [expr {[lindex $figures 0] / $routed}]
    lappend resistances [expr {[lindex $figures 1] / $routed}]
}

# a gated register on a spare flop: the enable runs from the clock gate of the nearest gated register to the mux
set gated ""
foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    lassign [centre $inst] x y
    lappend gated [list [expr {hypot($x - $far_x, $y - $far_y)}] $inst]
}
set gate_inst ""
foreach entry [lsort -real -index 0 $gated] {
    lassign [source_of [[[lindex $entry 1] findITerm CLK] getNet]] kind origin inverted master
    if {$kind eq "pin" && [string match ICG* $master]} {
        set gate_inst [find_inst [lindex [split $origin /] 0]]
        set gated_register [plain [[lindex $entry 1] getName]]
        break
    }
}
if {$gate_inst eq "" || $gate_inst eq "NULL"} { fail "no register behind a clock gate in $def" }
set mux [$block findInst spare_${far_cluster}_mux_0]
if {$mux eq "NULL"} { fail "spare_${far_cluster}_mux_0 is missing" }
lassign [centre $gate_inst] gate_x gate_y
lassign [centre $mux] mux_x mux_y
set enable_length [expr {abs($gate_x - $mux_x) + abs($gate_y - $mux_y)}]
set enable_c [expr {$wire_c * $enable_length}]
set enable_r [expr {$wire_r * $enable_length}]
set select_c [expr {[pin_cap AOI22x1_ASAP7_75t_$spare_vt A1] + [pin_cap INVx1_ASAP7_75t_$spare_vt A]}]
set enable_delay [expr {$enable_r * ($enable_c / 2 + $select_c)}]

puts [format "eco estimate at SS, not a pass or fail item: %s at (%.2f, %.2f) um, %.2f um from the farthest point in a straight line" \
    [$eco_inst getName] $eco_x $eco_y $straight]
puts [format "  wire: from the point to the cell and back, two legs of %.2f um Manhattan (%.2f x the straight line)," \
    $leg [expr {$leg / $straight}]]
puts [format "        each %.2f fF and %.1f ohm at %.4f fF/um and %.1f ohm/um (signal wire RC of the kit)" \
    $leg_c [expr {$leg_r * 1e3}] $wire_c [expr {$wire_r * 1e3}]]
puts [format "  routed nets: %d two-pin nets of %.1f to %.1f um Manhattan, median routed length %.2f x Manhattan, %.4f fF/um and %.1f ohm/um in %s" \
    [dict size $extracted] [expr {0.8 * $leg}] [expr {1.2 * $leg}] [median $factors] [median $caps] [median $resistances] [file tail $spef]]
puts [format "  gate: %s A to Y, %.1f ps input slew, %.2f fF load (wire and a %.2f fF input at the far end): %.1f ps" \
    $eco_cell $slew [expr {$leg_c + $pin_c}] $pin_c $gate_delay]
puts [format "  wire delay: %.1f ps a leg, %.1f ps both (Elmore)" $wire_delay [expr {2 * $wire_delay}]]
puts [format "  driver at the point, taken as the same cell: %.1f ps more for the leg to the cell" $driver_added]
puts [format "  total: %.1f ps" $eco_total]
puts [format "  gated register on %s: enable from %s (clock gate of %s), %.2f um Manhattan to %s," \
    spare_${far_cluster}_flop_0 [plain [$gate_inst getName]] $gated_register $enable_length [$mux getName]]
puts [format "        %.2f fF and %.1f ohm, %.2f fF of select load (AOI22 and its inverter): %.1f ps wire delay" \
    $enable_c [expr {$enable_r * 1e3}] $select_c $enable_delay]

# result
if {[llength $problems]} {
    file delete $list_file
    fail "[llength $problems] spare [expr {[llength $problems] == 1 ? {problem} : {problems}}]"
}
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "# cluster instance master x_um y_um status"
puts $out [join $listing \n]
close $out
puts "spare list: $list_file"
puts "ok   spare cells"
