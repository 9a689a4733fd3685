source scripts/layout_common.tcl
source tests/faults/moved_parasitics.tcl

set def $layout_dir/final.def
read_corner_libraries {slow}
set block [read_layout $def]

set moved {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match {u_rotator.lane?[01]?.result*} [string map {\\ ""} [$inst getName]]]} {
        lappend moved $inst
    }
}
if {[llength $moved] == 0} { fail "no rotator result registers in $def" }

# packed into eight rows at the core corner farthest from their centre
set x 0
set y 0
foreach inst $moved {
    lassign [$inst getLocation] left bottom
    incr x $left
    incr y $bottom
}
lassign [far_corner $block [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]] corner_x corner_y
set core [$block getCoreArea]
set west [expr {$corner_x == [$core xMin]}]
set south [expr {$corner_y == [$core yMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach inst $moved {
    set step [expr {2 * [[$inst getMaster] getWidth]}]
    set column [expr {$index / 8}]
    set row [expr {$index % 8}]
    set left [expr {$west ? $corner_x + $column * $step : $corner_x - ($column + 1) * $step}]
    set bottom [expr {$south ? $corner_y + $row * $row_height : $corner_y - ($row + 1) * $row_height}]
    $inst setLocation $left $bottom
    incr index
}

write_moved_estimate $moved far_result
puts [format "far_result: %d rotator result registers moved to the %s%s corner" [llength $moved] \
    [expr {$south ? "south" : "north"}] [expr {$west ? "west" : "east"}]]
write_def $def
