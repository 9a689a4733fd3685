set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set floorplan_def [env_or CHECK_FLOORPLAN_DEF $layout_dir/floorplan.def]
set place_def [env_or CHECK_PLACE_DEF $layout_dir/place.def]
set chains_file [env_or CHECK_SCAN_CHAINS $layout_dir/scan_chains.txt]

set failures 0
proc check {name ok {detail ""}} {
    puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

foreach file [list $floorplan_def $place_def $chains_file] {
    if {![file exists $file]} {
        puts "FAIL input                      $file is missing"
        exit 1
    }
}

proc load_block {def} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::tech_lef
    foreach lef $::cell_lefs { odb::read_lef $db $lef }
    odb::read_lef $db $::macro_lef
    odb::read_def [$db getTech] $def
    [$db getChip] getBlock
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc layer_number {name} { string range $name 1 end }

# settings
check settings.utilization [expr {abs($utilization - 0.63) < 1e-9}] $utilization
check settings.aspect_ratio [expr {abs($aspect_ratio - 1.5) < 1e-9}] $aspect_ratio
lassign [split $signal_layers -] low high
check settings.signal_layers [expr {[layer_number $low] >= 1 && [layer_number $high] == 7}] $signal_layers
lassign [split $clock_layers -] low high
check settings.clock_layers [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7}] $clock_layers
check settings.threads [expr {$thread_count == 8}] $thread_count
check settings.scan_chains [expr {$scan_chains_core == 16 && $scan_chain_cfg == 16}] "$scan_chains_core + 1"

# start of the floorplan
set start [load_block $floorplan_def]
set dbu [$start getDbUnitsPerMicron]
set core [$start getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
# The outline is frozen at the 63% of release 1.0's netlist, so every
# register that a later release adds raises the starting utilization. The
# ceiling of 67% is about 1,270 um2 over release 1.2's 62.95%, which the
# 1.5 GHz grade may spend on its pipeline and sizing, and no more.
set start_ceiling 0.67
set ratio [expr {double([$core dx]) / [$core dy]}]
check outline.aspect [expr {abs($ratio - $aspect_ratio) <= 0.03}] [format "%.3f (%s x %s um)" $ratio [um [$core dx]] [um [$core dy]]]

set bands {}
foreach blockage [$start getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} { lappend bands $blockage }
}
set band [lindex $bands end]
if {[llength $bands] == 0} {
    check start.hold_band 0 none
} elseif {[llength $bands] == 1} {
    check start.hold_band 1 "[um [[$band getBBox] getDY]] um at [$band getMaxDensity]%"
} else {
    # one band in front of each macro's inputs
    check start.hold_band [expr {[llength $bands] == $macro_count}] \
        "[llength $bands] bands of [um [[$band getBBox] getDX]] x [um [[$band getBBox] getDY]] um at [$band getMaxDensity]%"
}

# placed design
set block [load_block $place_def]

# spare cells come in at placement and count toward the start
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_utilization [expr {($used + $spare_area) / $core_area}]
check start.utilization [expr {$start_utilization <= $start_ceiling}] \
    [format "%.3f with %.1f um2 of spares (ceiling %.2f)" $start_utilization [expr {$spare_area / double($dbu * $dbu)}] $start_ceiling]
set core [$block getCoreArea]
set die [$block getDieArea]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
check placed.all [expr {$unplaced == 0}] "$unplaced unplaced"

# macro row: facing pairs from the south-west corner, channels and back-to-back gaps blocked
set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    list $inst [[$inst getBBox] xMin]
}]]
check macros.count [expr {[llength $macros] == $macro_count}] [llength $macros]
set rows {}
foreach item $macros {
    set inst [lindex $item 0]
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100)} {
        lappend hard [$blockage getBBox]
    }
}
proc covered {x1 y1 x2 y2} {
    foreach box $::hard {
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
    }
    return 0
}
proc taps_in {x1 y1 x2 y2} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::tap_master} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} { incr count }
    }
    return $count
}
# a strip beside a macro: blocked if narrower than a tap step, else with taps
proc strip_ok {x1 y1 x2 y2} {
    if {$x2 - $x1 < $::tap_strip_min * $::dbu} { return [covered $x1 $y1 $x2 $y2] }
    expr {[taps_in $x1 $y1 $x2 $y2] > 0}
}
set mfg [expr {max(1, [[[$block getDataBase] getTech] getManufacturingGrid])}]
set m4 [$block findTrackGrid [[[$block getDataBase] getTech] findLayer M4]]
set m4_origin [lindex [$m4 getGridY] 0]
set m4_pitch [expr {[lindex [$m4 getGridY] 1] - $m4_origin}]
set row_index 0
dict for {y insts} $rows {
    set expected_y [expr {[$core yMin] + $row_index * [[[lindex $insts 0] getBBox] getDY]}]
    check row$row_index.south [expr {$y == $expected_y}] "y [um $y]"
    set first [lindex $insts 0]
    set box [$first getBBox]
    set west [expr {[$box xMin] - [$core xMin]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set start [expr {round(ceil($macro_row_start * $dbu / $site - 1e-9)) * $site}]
    if {$start == 0} {
        check row$row_index.west_flush [expr {$west == 0}] "x [um [$box xMin]]"
    } else {
        set strip [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
        check row$row_index.west_strip [expr {$west == $start && [strip_ok {*}$strip]}] \
            "x [um [$box xMin]], [um $west] um wide (planned [um $start]) with [taps_in {*}$strip] taps"
    }
    set orientations [lmap inst $insts {$inst getOrient}]
    set wanted [lrange $macro_orientations 0 [expr {[llength $insts] - 1}]]
    check row$row_index.orientations [expr {$orientations eq $wanted}] [join $orientations " "]
    set length [expr {[[[lindex $insts end] getBBox] xMax] - [[$first getBBox] xMin]}]
    set channels {}
    set bad_gap 0
    set unblocked 0
    set wide {}
    for {set index 0} {$index < [llength $insts] - 1} {incr index} {
        set left [[lindex $insts $index] getBBox]
        set right [[lindex $insts [expr {$index + 1}]] getBBox]
        set gap [expr {[$right xMin] - [$left xMax]}]
        if {[[lindex $insts $index] getOrient] eq "MY"} {
            lappend channels [um $gap]
            if {$gap < ($channel_width - 1) * $dbu || $gap > ($channel_width + 1) * $dbu} { set bad_gap 1 }
        } elseif {$gap > 0.2 * $dbu} {
            set bad_gap 1
        }
        if {$gap >= $tap_strip_min * $dbu} {
            lappend wide [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
        } elseif {$gap > 0 && ![covered [$left xMax] [$left yMin] [$right xMin] [$left yMax]]} {
            incr unblocked
        }
    }
    check row$row_index.channels [expr {!$bad_gap}] "channels [join $channels " "] um, pairs back to back"
    check row$row_index.strips_blocked [expr {$unblocked == 0}] "$unblocked open"
    if {[llength $wide]} {
        set untapped [llength [lmap strip $wide { if {[strip_ok {*}$strip]} continue; set strip }]]
        check row$row_index.wide_strips_tapped [expr {$untapped == 0}] "[llength $wide] of $tap_strip_min um or more, $untapped without taps"
    }
    if {[dict size $rows] == 1} {
        lassign $macro_row_length shortest longest
        check row$row_index.length [expr {$length >= $shortest * $dbu && $length <= $longest * $dbu}] "[um $length] um"
    }
    set last [[lindex $insts end] getBBox]
    set east [expr {[$core xMax] - [$last xMax]}]
    check row$row_index.east_strip [expr {$east == 0 || [strip_ok [$last xMax] [$last yMin] [$core xMax] [$last yMax]]}] "[um $east] um"
    set off 0
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMin] % $mfg || [$box yMin] % $mfg} { incr off }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} { incr off; break }
        }
    }
    check row$row_index.on_grid_and_track [expr {$off == 0}] "$off off"
    incr row_index
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach blockage $hard {
        if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
            incr intruders
        }
    }
}
check placed.keep_outs [expr {$intruders == 0}] "$intruders cells in blocked strips"

# pins by prefix; signals no higher than M7
set misplaced {}
set high_pins 0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[layer_number [[$shape getTechLayer] getName]] > 7} { incr high_pins }
        }
    }
    switch -glob -- $name {
        eq_* { set side [expr {[$box xMin] == [$die xMin]}] }
        dm_* { set side [expr {[$box xMax] == [$die xMax]}] }
        default { set side [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$side} { lappend misplaced $name }
    if {$name eq "clk_core"} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]
        check pins.clk_core_middle [expr {$offset <= 2 * $dbu}] "[um $offset] um from the middle"
    }
}
check pins.sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "eq_ west, dm_ east, others north"}]
check pins.layers [expr {$high_pins == 0}] "$high_pins shapes above M7"

# scan chains: as recorded, traced through the placed netlist
proc driver {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc clock_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set from [driver $net]
        if {$from eq ""} { return "" }
        if {[string match *dbBTerm* $from]} { return [$from getName] }
        set inst [$from getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set input [single_input $inst]
            if {$input eq ""} { return "" }
            set net [$input getNet]
        }
    }
    return ""
}
proc samples_other {inst clock} {
    if {[string match $::sync_first_stage [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set from [driver $net]
        if {$from eq ""} { return 0 }
        if {[string match *dbBTerm* $from]} { return [expr {[$from getName] ni {clk_core cfg_clk}}] }
        set cell [$from getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            return [expr {[clock_of [[$cell findITerm CLK] getNet]] ne $clock}]
        }
        set input [single_input $cell]
        if {$input eq ""} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# nets behind a net's buffers, the net itself first
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set through [expr {[single_input $inst] ne "" || [string match u_scan_gate.* [$inst getName]]}]
            if {![$iterm isInputSignal] || !$through || [string match SDFH* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}
proc next_on_chain {net} {
    foreach candidate [buffered_nets $net] {
        foreach iterm [$candidate getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        }
    }
    return ""
}

set recorded {}
set in [open $chains_file]
while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain"} { dict set recorded [lindex $line 1] [list [lindex $line 2] [lindex $line 5]] }
}
close $in
set clocks [lmap {index entry} $recorded {lindex $entry 0}]
check chains.count [expr {[llength [lsearch -all $clocks clk_core]] == 16 && [llength [lsearch -all $clocks cfg_clk]] == 1 && [lindex [dict get $recorded 16] 0] eq "cfg_clk"}] \
    "[llength [lsearch -all $clocks clk_core]] on clk_core, [llength [lsearch -all $clocks cfg_clk]] on cfg_clk"

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set stitched 0
set broken {}
set mixed {}
set bad_ends {}
dict for {index entry} $recorded {
    lassign $entry clock length
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set count 0
    set last ""
    set seen_clocks {}
    while {1} {
        set next [next_on_chain $net]
        if {$next eq ""} break
        incr count
        set last $next
        dict set seen_clocks [clock_of [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL" || $count > $scan_flops} break
    }
    # from the last QN through buffers to the port
    set reached 0
    if {$net ne "NULL"} {
        foreach candidate [buffered_nets $net] {
            if {"scan_out\[$index\]" in [lmap bterm [$candidate getBTerms] {$bterm getName}]} { set reached 1 }
        }
    }
    if {!$reached || $count != $length} { lappend broken "$index ($count of $length)" }
    if {[dict keys $seen_clocks] ne [list $clock]} { lappend mixed $index }
    if {$last ne "" && [samples_other $last $clock]} { lappend bad_ends $index }
    incr stitched $count
}
check chains.traced [expr {[llength $broken] == 0}] [expr {[llength $broken] ? "broken: $broken" : "scan_in to scan_out as recorded"}]
check chains.cover_all [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops"
check chains.one_clock [expr {[llength $mixed] == 0}] [expr {[llength $mixed] ? "mixed: $mixed" : "no chain mixes clocks"}]
check chains.ends [expr {[llength $bad_ends] == 0}] [expr {[llength $bad_ends] ? "ending on a first stage: $bad_ends" : "no chain ends on a first stage"}]

puts [format "%d failed" $failures]
exit [expr {$failures ? 1 : 0}]
