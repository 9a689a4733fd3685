source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
load_design place
hook cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree builder gives macros a tree of their own, early against the registers:
# take their clock pins off now and hang them on the register tree afterwards.
# A macro behind its own clock gate stays there, as a sink of the gated net.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set iterm [$inst findITerm clk]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && ![string match *dbBTerm* $driver]
        && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    lappend macros [list $inst [clock_source [$iterm getNet]]]
    $iterm disconnect
}

estimate_parasitics -placement
set slew_args {}
if {$clock_leaf_slew ne ""} { set slew_args [list -max_slew $clock_leaf_slew] }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    {*}$slew_args {*}[hook_args clock_tree_synthesis]
repair_clock_nets

# one buffer at the mouth of each channel, beside the nearest leaf buffer of the ungated tree
proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ungated_parent {inst root} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return "" }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} { return "" }
    set parent [[lindex $inputs 0] getNet]
    set probe $parent
    while {1} {
        set up [net_driver $probe]
        if {$up eq ""} { return "" }
        if {[string match *dbBTerm* $up]} {
            return [expr {[$up getName] eq $root ? $parent : ""}]
        }
        set cell [$up getInst]
        set inputs [signal_inputs $cell]
        if {[llength $inputs] != 1 || [string match ICG* [[$cell getMaster] getName]]} { return "" }
        set probe [[lindex $inputs 0] getNet]
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { lappend registers [list $inst {*}[center [$inst findITerm CLK]]] }
}
set pins [lsort -integer -index 1 [lmap entry $macros {
    lassign $entry inst root
    list $inst {*}[center [$inst findITerm clk]] $root
}]]
set groups {}
set previous ""
foreach pin $pins {
    set x [lindex $pin 1]
    if {$previous eq "" || $x - $previous > ($channel_width + 1.0) * $dbu} { lappend groups {} }
    lset groups end [concat [lindex $groups end] [list $pin]]
    set previous $x
}

set buffer_master [$db findMaster $macro_clock_buffer]
set index 0
foreach group $groups {
    set xs [lmap pin $group {lindex $pin 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [lindex $group 0 2]
    set root [lindex $group 0 3]
    set near [lsort -integer -index 0 [lmap item $registers {
        lassign $item register rx ry
        list [expr {abs($rx - $x) + abs($ry - $y)}] $register
    }]]
    set parent ""
    foreach item $near {
        lassign $item distance register
        set parent [ungated_parent $register $root]
        if {$parent ne ""} break
    }
    if {$parent eq ""} { error "cts: no ungated leaf of $root near the macros at x [expr {$x / $dbu}]" }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $group { [[lindex $pin 0] findITerm clk] connect $net }
    set top [tcl::mathfunc::max {*}[lmap pin $group {[[lindex $pin 0] getBBox] yMax}]]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$top + round(0.54 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %d macro clock pins on %s, fed from %s beside a register %.1f um away" \
        [llength $group] [$buffer getName] [$parent getName] [expr {$distance / double($dbu)}]]
    incr index
}
global_connect
detailed_placement

# constraints again with the tree built; the port delays of the first reading stay
# beside the new ones unless they are removed clock by clock
set ::clock_tree_built 1
estimate_parasitics -placement
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_clock_latency -clock clk_core -digits 1
report_clock_skew -digits 1

repair_timing -setup -setup_margin $setup_margin
# no setup repair after it: a second one sized 1,500 flip-flops up to SDFHx2
# and SDFHx4 in run 21's trials, swap or not
if {$flop_vt_slack > 0} {
    flop_vt_recovery $flop_vt_slack $flop_vt_keep
}
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -clock clk_core -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
save_stage cts
report_stage cts

foreach corner $corners {
    with_output_to_variable text { report_clock_latency -clock clk_core -corner $corner -digits 1 }
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late
    if {$late > $insertion_limit} {
        puts [format "cts: insertion delay %.1f ps at %s is over %.0f ps" $late $corner $insertion_limit]
    }
}
