source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design route
hook eco

set block [ord::get_db_block]
extracted_timing eco_start
report_stage eco_start

proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}
lassign [snapshot] cells_before nets_before

# Setup is repaired where extraction leaves less than the margin that the
# earlier stages aim at, since detailed routing takes a few ps of it. Hold
# only where it misses: a margin chased on every shift path costs thousands
# of hold buffers.
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
if {[worst_slack -min] < 0} { repair_hold $hold_margin }

# then the design's own edits, such as threshold swaps from make timing-edits
proc swap_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} { error "eco: no $name or no $master" }
    $inst swapMaster $cell
}
set edits [env_or ECO_EDITS ""]
if {$edits ne ""} {
    puts "eco: edits from $edits"
    source $edits
}

# output ports driven by a buffer of the port size
# Hold repair and sizing leave hold cells on the output ports, whose strong
# load dependence the block's timing models carry badly (6 ps at 4 fF in run
# 17), and which give a top level a weak driver at the boundary.
set buffer [[ord::get_db] findMaster $port_buffer]
set swapped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match HB* [[$inst getMaster] getName]]} {
            $inst swapMaster $buffer
            incr swapped
        }
    }
}
puts "eco: $swapped output port drivers set to $port_buffer"

detailed_placement
check_placement -verbose

# wires of every net whose cells or pins changed are routed again
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
dict for {name terms} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d nets to route again" [dict size $touched]]
global_route -end_incremental

if {[dict size $touched]} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}
output_paths_low_vt
save_stage eco

extracted_timing eco
report_stage eco
