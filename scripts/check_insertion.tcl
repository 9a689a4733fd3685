source [file dirname [info script]]/layout_common.tcl

set limit_ps [env_or INSERTION_LIMIT_PS 380]
set shown [env_or INSERTION_SHOWN 8]
set mode [env_or INSERTION_MODE func]
set corner [env_or INSERTION_CORNER slow]
if {$mode ni {func shift}} { fail "INSERTION_MODE $mode is neither func nor shift" }
if {$corner ni $corners} { fail "INSERTION_CORNER $corner is none of $corners" }
set sdc constraints/cru_$mode.sdc
set def [layout_def]
set spef [handoff_spef $def]

read_corner_libraries [list $corner]
set block [read_layout $def]
if {![tree_built $block]} { fail "$def has no clock tree" }

# sinks of clk_core: register, gate and macro clock pins, found through the tree's buffers and gates
proc clock_sinks {block port} {
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set name [string map {\\ ""} [$inst getName]]
            set follow 0
            if {[is_register $inst] && $pin eq "CLK"} {
                lappend sinks [list $name/$pin register]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend sinks [list $name/$pin gate]
                set follow 1
            } elseif {$master eq $::macro_master && $pin eq "clk"} {
                lappend sinks [list $name/$pin macro]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set follow 1
            } else {
                fail "clock reaches $name/$pin ($master)"
            }
            if {!$follow} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $sinks
}

set sinks [clock_sinks $block clk_core]
if {[llength $sinks] == 0} { fail "clk_core reaches no sink" }

set ::clock_tree_built 1
require $sdc
read_sdc $sdc
# With scan_en held at 1 the timer passes no rising edge through a clock gate,
# and every gated sink loses its arrival. The gate's clock arc is the same in
# both states, so the case is lifted for this measurement.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
source $set_rc_script
set_wire_rc -clock -layer $clock_wire_layer

read_spef $spef

set arrivals {}
set missing {}
array set kinds {register 0 gate 0 macro 0}
foreach sink $sinks {
    lassign $sink name kind
    incr kinds($kind)
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
    }
    lappend arrivals [list $name $kind $arrival]
}
if {[llength $missing]} { fail "[llength $missing] clk_core sinks have no clock arrival, such as [lindex $missing 0]" }

set ranked [lsort -real -decreasing -index 2 $arrivals]
set values [lmap item $ranked {lindex $item 2}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "insertion: clk_core, mode %s, %s corner, %s, parasitics %s" $mode $corner $def $spef]
puts [format "%d sinks (%d registers, %d gates, %d macros): latest %.1f ps, earliest %.1f ps, mean %.1f ps, limit %s ps" \
    [llength $ranked] $kinds(register) $kinds(gate) $kinds(macro) [lindex $values 0] [lindex $values end] $mean $limit_ps]
set register_values [lmap item $ranked { if {[lindex $item 1] ne "register"} continue; lindex $item 2 }]
if {[llength $register_values]} {
    puts [format "registers: latest %.1f ps, earliest %.1f ps, skew %.1f ps" [lindex $register_values 0] \
        [lindex $register_values end] [expr {[lindex $register_values 0] - [lindex $register_values end]}]]
}
foreach item [lrange $ranked 0 [expr {$shown - 1}]] {
    lassign $item name kind arrival
    puts [format "  %7.1f  %-8s %s" $arrival $kind $name]
}
set over [llength [lmap value $values { if {$value <= $limit_ps} break; set value }]]
if {$over} { fail "$over sinks of clk_core over $limit_ps ps in $mode at the $corner corner" }
puts "ok   clk_core insertion, $mode, $corner"
