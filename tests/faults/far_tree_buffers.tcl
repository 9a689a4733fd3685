source scripts/layout_common.tcl
source tests/faults/moved_parasitics.tcl

set def $layout_dir/final.def
read_corner_libraries {slow}
set block [read_layout $def]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# clock pins below a tree net, through buffers and gates
proc sinks_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next [output_net $inst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && $next ne ""} {
            incr count [sinks_below $next]
        } else {
            incr count
        }
    }
    return $count
}

# the two buffers under the root of clk_core with the most sinks
set root ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
}
if {$root eq "" || ![string match BUF* [[$root getMaster] getName]]} { fail "clk_core drives no root buffer" }
set branches {}
foreach iterm [[output_net $root] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend branches [list $inst [sinks_below [output_net $inst]]]
}
set moved [lmap branch [lrange [lsort -integer -decreasing -index 1 $branches] 0 1] {lindex $branch 0}]
if {[llength $moved] != 2} { fail "fewer than two buffers under [$root getName]" }

# each to the core corner farthest from where it stands
set core [$block getCoreArea]
foreach inst $moved {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lassign [far_corner $block $x $y] corner_x corner_y
    $inst setLocation [expr {$corner_x == [$core xMin] ? $corner_x : $corner_x - [$master getWidth]}] \
        [expr {$corner_y == [$core yMin] ? $corner_y : $corner_y - [$master getHeight]}]
    puts "far_tree_buffers: [$inst getName] moved from $x $y to [$inst getLocation]"
}

write_moved_estimate $moved far_tree_buffers
write_def $def
