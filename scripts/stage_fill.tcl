source [file dirname [info script]]/layout_common.tcl

set fill_pct [env_or STAGE_FILL_PCT 65]
set def [layout_def]
set routed [expr {[file tail $def] eq "final.def"}]
if {$routed} { set spef [handoff_spef $def] }

# unit, stage and the base name of its registers; a stage written with \1 takes it from the name
set stages {
    lane     1          {^phase\[[0-9]+\]\.u_lane_(early|late)\.(rotated_[iq]|mod_1|pilot_1|code_1)$}
    lane     2          {^phase\[[0-9]+\]\.u_lane_(early|late)\.error_[iq]_2$}
    lane     3          {^phase\[[0-9]+\]\.u_lane_(early|late)\.distance_3$}
    window   pair_sum   {^phase\[[0-9]+\]\.u_window\.step_(early|late)$}
    window   running    {^phase\[[0-9]+\]\.u_window\.window_(early|late)$}
    select   {level \1} {^u_select\.tree\[([0-9]+)\]\.joined\.(cut|result)\.(early|late)_(held|phase)$}
    rotator  1          {^u_rotator\.lane\[[01]\]\.((sine|cosine)_step_1|fraction_1(_copy)?|quadrant_1|index_for_(sine|cosine)_(below|above)|swap_for_(sine|cosine))$}
    rotator  2          {^u_rotator\.lane\[[01]\]\.((sine|cosine)_(base|offset)_2|quadrant_for_(sine|cosine)|sine_flip_for_base)$}
    rotator  3          {^u_rotator\.lane\[[01]\]\.((sine|cosine)_for_[iq]|in_[iq]_for_(sine|cosine))(_copy)?$}
    rotator  4          {^u_rotator\.lane\[[01]\]\.[iq]_(sine|cosine)$}
    rotator  5          {^u_rotator\.lane\[[01]\]\.result$}
}

read_corner_libraries {slow}
set block [read_layout $def]
set ::clock_tree_built [tree_built $block]
require $flow_sdc
read_sdc $flow_sdc
set period [get_property [get_clocks clk_core] period]
source $set_rc_script
set_wire_rc -clock -layer $clock_wire_layer

# a placed database has only estimates
if {$routed} {
    read_spef $spef
    set parasitics $spef
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# registers of each stage, by base name
set members [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [string map {\\ ""} [$inst getName]]
    set base [regsub {(\[[0-9]+\])?\$_.*$} $name ""]
    set rule 0
    foreach {unit stage pattern} $stages {
        if {[regexp $pattern $base]} {
            dict lappend members [list $rule $unit [regsub $pattern $base $stage]] $name
            break
        }
        incr rule
    }
}
set order [lsort -dictionary [dict keys $members]]
set rule 0
foreach {unit stage pattern} $stages {
    if {[lsearch -index 0 $order $rule] < 0} { fail "no registers of $unit stage $stage in $def" }
    incr rule
}

proc ps {time} { sta::time_sta_ui $time }

# the worst path into every register of the stage; its length runs from the
# launching clock pin, so clock latency and skew stay out of the share.
# Every launch here is a rising-edge flop clocked on CLK.
proc stage_worst {names} {
    set pins [get_pins [lmap name $names {string cat $name /D}]]
    if {[llength $pins] != [llength $names]} { fail "D pins missing for [lindex $names 0]" }
    set ends [find_timing_paths -from [all_registers] -to $pins -path_delay max \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    if {[llength $ends] == 0} { fail "no register path ends at [lindex $names 0]" }
    # read every path end before asking for clock arrivals, which can free them
    set found {}
    foreach end $ends {
        lappend found [list [file dirname [get_full_name [[[$end path] start_path] pin]]] \
            [file dirname [get_full_name [$end pin]]] [ps [$end data_arrival_time]] [ps [$end margin]] [ps [$end slack]]]
    }
    set worst {}
    set slack ""
    foreach item $found {
        lassign $item from to arrival margin end_slack
        set launch_clock 0.0
        if {$::clock_tree_built} { set launch_clock [get_property [get_pins $from/CLK] arrival_max_rise] }
        set length [expr {$arrival - $launch_clock + $margin}]
        if {$worst eq "" || $length > [lindex $worst 0]} { set worst [list $length $from $to] }
        if {$slack eq "" || $end_slack < $slack} { set slack $end_slack }
    }
    list {*}$worst $slack [llength $found]
}

puts [format "stage fill: %s, slow corner, %s clocks, parasitics %s" $def \
    [expr {$::clock_tree_built ? "propagated" : "ideal (no tree yet)"}] $parasitics]
puts [format "%-8s %-9s %7s %7s %8s %6s  %s" unit stage path_ps share_% slack_ps ends "worst path"]
set misses {}
foreach key $order {
    lassign $key rule unit stage
    lassign [stage_worst [dict get $members $key]] length from to slack ends
    set share [expr {100.0 * $length / $period}]
    set flag ""
    if {$share < $fill_pct} { append flag " UNDER" }
    if {$slack < 0} { append flag " VIOLATED" }
    if {$flag ne ""} { lappend misses "$unit $stage:$flag" }
    puts [format "%-8s %-9s %7.1f %7.1f %8.1f %6d  %s -> %s%s" $unit $stage $length $share $slack $ends $from $to $flag]
}
if {[llength $misses]} { fail "[llength $misses] stages under ${fill_pct}% or failing setup: [join $misses {, }]" }
puts [format "ok   every stage fills %s%% of %.0f ps and meets setup" $fill_pct $period]
