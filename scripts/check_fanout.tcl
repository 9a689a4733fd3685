source [file dirname [info script]]/layout_common.tcl

set limit [env_or FANOUT_LIMIT 32]
set shown [env_or FANOUT_SHOWN 10]
# The reset synchronizers' outputs feed the reset trees, and two control
# strobes (the smoother's backward-pass capture enable and the pilot start)
# load whole register banks once a frame. None of them is datapath, so they
# are reported but not held to the limit.
set excluded [env_or FANOUT_EXCLUDE {u_core_sync.second_stage* u_cfg_sync.second_stage* u_input.job_valid* u_input.pilot_start*
    u_pilot.iteration\\\[*}]
set def [layout_def]
set block [read_layout $def]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINVDC)[^_]*_ASAP7} [[$inst getMaster] getName]
}

# The scan flops have only QN, so most registers reach their loads through an
# inverter, and repair splits large loads over buffer trees. Sinks are counted
# through both, down to the pins of real loads and the output ports.
proc sinks {net} {
    set count 0
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr count [llength [lmap bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            set bterm
        }]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} {
                incr count
                continue
            }
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend nets $next
                }
            }
        }
    }
    return $count
}

set registers 0
set skipped 0
set counts {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [string map {\\ ""} [$inst getName]]
    set reset 0
    foreach pattern $excluded { if {[string match $pattern $name]} { set reset 1 } }
    if {$reset} {
        incr skipped
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        set net [[lindex $outputs 0] getNet]
        if {$net ne "NULL"} { puts [format "not datapath: %s drives %d sinks" $name [sinks $net]] }
        continue
    }
    incr registers
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $outputs] != 1} { fail "$name has [llength $outputs] outputs" }
    set net [[lindex $outputs 0] getNet]
    set direct 0
    set total 0
    if {$net ne "NULL"} {
        set direct [llength [lmap sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set sink
        }]]
        set total [sinks $net]
    }
    lappend counts [list $name $total $direct]
}
if {$registers == 0} { fail "no registers in $def" }

set ranked [lsort -integer -decreasing -index 1 $counts]
set over [lmap entry $ranked { if {[lindex $entry 1] <= $limit} break; set entry }]

puts [format "fanout: %d datapath registers in %s (%d reset and control registers left out), limit %d sinks" \
    $registers $def $skipped $limit]
puts [format "%-64s %6s %6s" register sinks on_net]
foreach entry [lrange $ranked 0 [expr {max($shown, min([llength $over], 50)) - 1}]] {
    lassign $entry name total direct
    puts [format "%-64s %6d %6d" $name $total $direct]
}
if {[llength $over]} { fail "[llength $over] registers drive more than $limit sinks" }
puts "ok   register fanout"
