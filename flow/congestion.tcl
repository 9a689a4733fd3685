source [file dirname [info script]]/config.tcl

set def $layout_dir/global_route.def
set image $layout_dir/congestion.png
file delete $image
if {![file exists $def]} {
    error "congestion: $def is missing"
}

# The stage databases do not open here, so the design comes from the DEF.
# The router knows the clock nets only from the constraints.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $libs(slow) { read_liberty $lib }
read_def $def
read_sdc $flow_sdc

# global route as the route stage runs it
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations $route_iterations -verbose

# The map's colour is read from the router's gcell grid, which counts the
# tracks that blockages and the layer adjustment withhold as used, against
# every track. A gcell shows the fuller of its two directions, each summed
# over its layers. The same figures are printed here for the run record.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion: the global router left no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom top
set layers {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set core [$block getCoreArea]
foreach layer $layers {
    set layer_capacity([$layer getName]) 0
    set layer_usage([$layer getName]) 0
}
set open_scores {}
set macro_scores {}
for {set x 0} {$x < [llength $xs]} {incr x} {
    set center_x [expr {[lindex $xs $x] + $step / 2}]
    for {set y 0} {$y < [llength $ys]} {incr y} {
        set center_y [expr {[lindex $ys $y] + $step / 2}]
        array set capacity {HORIZONTAL 0 VERTICAL 0}
        array set usage {HORIZONTAL 0 VERTICAL 0}
        foreach layer $layers {
            set name [$layer getName]
            set cap [$grid getCapacity $layer $x $y]
            set use [$grid getUsage $layer $x $y]
            set direction [$layer getDirection]
            set capacity($direction) [expr {$capacity($direction) + $cap}]
            set usage($direction) [expr {$usage($direction) + $use}]
            set layer_capacity($name) [expr {$layer_capacity($name) + $cap}]
            set layer_usage($name) [expr {$layer_usage($name) + $use}]
        }
        if {$center_x < [$core xMin] || $center_x > [$core xMax] || $center_y < [$core yMin] || $center_y > [$core yMax]} continue
        set score 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            if {$capacity($direction) > 0} {
                set score [expr {max($score, min(1.0, double($usage($direction)) / $capacity($direction)))}]
            }
        }
        set over_macro 0
        foreach box $macros {
            if {[$box xMin] <= $center_x && $center_x <= [$box xMax] && [$box yMin] <= $center_y && $center_y <= [$box yMax]} {
                set over_macro 1
            }
        }
        if {$over_macro} { lappend macro_scores $score } else { lappend open_scores $score }
    }
}
if {[llength $open_scores] == 0 || [llength $macro_scores] == 0} {
    error "congestion: no gcell of the core read from the grid"
}
set open_scores [lsort -real $open_scores]
set total_capacity 0
set total_usage 0
set by_layer {}
foreach layer $layers {
    set name [$layer getName]
    set total_capacity [expr {$total_capacity + $layer_capacity($name)}]
    set total_usage [expr {$total_usage + $layer_usage($name)}]
    lappend by_layer [format "%s %.1f%%" $name [expr {100.0 * $layer_usage($name) / $layer_capacity($name)}]]
}
puts [format "congestion map: core outside the macros %.1f%% on average, %.1f%% at the 90th percentile, over the macros %.1f%%" \
    [expr {100.0 * [tcl::mathop::+ {*}$open_scores] / [llength $open_scores]}] \
    [expr {100.0 * [lindex $open_scores [expr {int(0.9 * ([llength $open_scores] - 1))}]]}] \
    [expr {100.0 * [tcl::mathop::+ {*}$macro_scores] / [llength $macro_scores]}]]
puts [format "congestion map: %.1f%% of all tracks used or withheld (%s)" \
    [expr {100.0 * $total_usage / $total_capacity}] [join $by_layer ", "]]

# die with a margin, and a strip on the right for the legend
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set margin 2.0
set legend [expr {0.25 * ($x1 - $x0)}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $legend}] [expr {$y1 + $margin}]]

# heat map over the cell outlines, with the layer shapes hidden
# The map fills on its first draw, after the log has warned that it is empty.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 200
set options {}
lappend options -display_option {Layers/* false}
lappend options -display_option {"Heat Maps/Routing Congestion" true}
save_image -width 640 -area $area {*}$options $image
if {![file exists $image]} {
    error "congestion: no image written to $image"
}
