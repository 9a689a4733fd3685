source [file dirname [info script]]/layout_common.tcl

set corner [env_or TIMING_CORNER slow]
set mode [env_or TIMING_MODE func]
set registers [env_or TIMING_REGISTERS ""]
if {$registers eq ""} { fail "TIMING_REGISTERS is empty" }
if {$corner ni $corners} { fail "TIMING_CORNER $corner is none of $corners" }
set def [layout_def]
set spef [env_or TIMING_SPEF [file dirname $def]/cru_$corner.spef]
set sdc constraints/cru_$mode.sdc
require $spef $sdc

read_corner_libraries [list $corner]
set block [read_layout $def]
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# slack into the data pin and through the output, setup and hold
puts [format "register timing: %s, mode %s, %s corner, parasitics %s" $def $mode $corner $spef]
foreach name $registers {
    set inst [find_named $block $name]
    if {$inst eq "NULL"} { fail "no register $name in $def" }
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set figures {}
    foreach {label side through} [list d_setup max D d_hold min D q_setup max [[$output getMTerm] getName] \
            q_hold min [[$output getMTerm] getName]] {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $through"]
        set option [expr {$through eq "D" ? "-to" : "-through"}]
        set paths [find_timing_paths $option $pin -path_delay $side]
        if {[llength $paths] == 0} { fail "no $side path at $name/$through" }
        lappend figures [format "%s %.1f" $label [get_property [lindex $paths 0] slack]]
    }
    lassign [$inst getLocation] x y
    puts [format "  %-50s at (%.3f, %.3f) um: %s ps" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $figures ", "]]
}
