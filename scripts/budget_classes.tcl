source [file dirname [info script]]/layout_common.tcl

# Setup budget (times in the libraries' unit, ps) of a routed database under another clock period: every
# register and port endpoint whose setup slack is under BUDGET_MARGIN_PS,
# by path class, with the worst path of each class and the SRAM paths
# against their floors. It reads the DEF and the hand-off extraction at the
# slow corner, in one corner's session.
set def [layout_def]
set sdc [env_or BUDGET_SDC ""]
set margin_ps [env_or BUDGET_MARGIN_PS 0]
set out_file [env_or BUDGET_OUT ""]
require $sdc
set spef [handoff_spef $def]

read_corner_libraries {slow}
set block [read_layout $def]
set ::clock_tree_built 1
read_sdc $sdc
source $set_rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_spef $spef

proc ps {time} { sta::time_sta_ui $time }

# class of a path from its start and end instance or port
proc path_class {from to start_pin end_pin} {
    set from [string map {\\ ""} $from]
    set to [string map {\\ ""} $to]
    if {[string match *u_sram* $from] || [string match *.sram* $from]} { return "SRAM read" }
    if {[string match *u_bank_gate* $to]} { return "bank gate enable" }
    if {[string match *u_sram* $to] || [string match *.sram* $to]} { return "SRAM write" }
    if {[string first / $start_pin] < 0} { return "port in" }
    if {[string first / $end_pin] < 0} { return "port out" }
    if {[string match *_sync.first_stage* $to] || [string match *u_cfg* $to]} { return "crossing or register port" }
    if {[string match *u_coarse.copy* $from] && [string match *u_lane_* $to]} { return "symbol broadcast to the lanes" }
    if {[string match *u_lane_* $to]} { return "search lane" }
    if {[string match *u_window* $to]} { return "window sum" }
    if {[string match *u_select* $to]} { return "window minimum and select" }
    if {[string match *u_slip* $to]} { return "unwrap and slip" }
    if {[string match *u_rotator* $to]} { return "rotator" }
    if {[string match *u_coarse* $to]} { return "coarse derotation" }
    if {[string match *u_delay* $to]} { return "delay-line read" }
    if {[string match *symbol_line* $to] || [string match *coarse_line* $to]} { return "symbol line" }
    if {[string match *u_smoother* $to]} { return "smoother" }
    if {[string match *u_input* $to]} { return "input and records" }
    if {[string match *u_interp* $to]} { return "track interpolation" }
    if {[string match *u_pilot* $to]} { return "pilot estimator" }
    return "other"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin_ps]
set rows {}
foreach end $ends {
    set start_pin [get_full_name [[[$end path] start_path] pin]]
    set end_pin [get_full_name [$end pin]]
    set from [file dirname $start_pin]
    set to [file dirname $end_pin]
    if {$from eq "."} { set from $start_pin }
    if {$to eq "."} { set to $end_pin }
    lappend rows [list [path_class $from $to $start_pin $end_pin] [ps [$end slack]] $start_pin $end_pin [ps [$end data_arrival_time]]]
}

set classes [dict create]
foreach row $rows {
    dict lappend classes [lindex $row 0] $row
}
puts [format "setup budget: %s, %s, slow corner, endpoints under %s ps: %d" $def [file tail $sdc] $margin_ps [llength $rows]]
puts [format "%-32s %6s %6s %6s %6s %6s %8s  %s" class ends <-40 <-20 <0 failing worst_ps "worst path"]
foreach class [lsort [dict keys $classes]] {
    set list [lsort -real -index 1 [dict get $classes $class]]
    set bins {0 0 0 0}
    foreach row $list {
        set slack [lindex $row 1]
        set bin [expr {$slack < -40 ? 0 : $slack < -20 ? 1 : $slack < 0 ? 2 : 3}]
        lset bins $bin [expr {[lindex $bins $bin] + 1}]
    }
    set failing [expr {[lindex $bins 0] + [lindex $bins 1] + [lindex $bins 2]}]
    lassign [lindex $list 0] _ slack from to
    puts [format "%-32s %6d %6d %6d %6d %6d %8.1f  %s -> %s" $class [llength $list] {*}[lrange $bins 0 2] $failing $slack $from $to]
}
if {$out_file ne ""} {
    set out [open $out_file w]
    puts $out "class\tslack_ps\tfrom\tto"
    foreach row [lsort -real -index 1 $rows] {
        puts $out [join [lrange $row 0 3] \t]
    }
    close $out
}
