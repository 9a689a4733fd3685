source [file dirname [info script]]/layout_common.tcl

set corner [env_or ECO_PATHS_CORNER slow]
set moves_file [env_or ECO_PATHS_MOVES ""]
if {$moves_file eq ""} { fail "ECO_PATHS_MOVES is empty" }
if {$corner ni $corners} { fail "ECO_PATHS_CORNER $corner is none of $corners" }
set def [layout_def]
set spef [env_or ECO_PATHS_SPEF [env_or HANDOFF_WORK build/handoff_work]/cru.spef]
set sdc constraints/cru_func.sdc
require $moves_file $spef $sdc

# spare cells that the moves use
set spares {}
set in [open $moves_file]
while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3 || [string index [lindex $fields 0] 0] eq "#"} continue
    if {[string match spare_* [lindex $fields 0]]} { dict set spares [lindex $fields 0] 1 }
}
close $in
if {[dict size $spares] == 0} { fail "$moves_file uses no spare cell" }

read_corner_libraries [list $corner]
set block [read_layout $def]
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# each spare's output net: routed length and the loads' distance
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "eco paths: %s, %s corner, %s paths, parasitics %s" $def $corner $side $spef]
set outputs {}
foreach name [dict keys $spares] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no spare $name in $def" }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} { fail "$name drives no net" }
    set net [$output getNet]
    if {[$net getWire] eq "NULL"} { fail "net [$net getName] of $name is not routed" }
    lassign [$output getAvgXY] found x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [format "%s/%s %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [um [expr {abs($load_x - $x) + abs($load_y - $y)}]]]
    }
    set pin [[$output getMTerm] getName]
    lappend outputs "$name/$pin"
    puts [format "  %-26s %-22s net %-28s routed %6.1f um, loads: %s" $name [[$inst getMaster] getName] \
        [$net getName] [routed_length [$net getWire]] [join $loads ", "]]
}

# the worst path through each spare's output
foreach pin $outputs {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side]
    if {[llength $paths] == 0} { fail "no $side path through $pin" }
    set path [lindex $paths 0]
    puts [format "  %-30s slack %7.1f ps to %s" $pin [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach pin $outputs {
    puts "== $pin"
    report_checks -through [get_pins $pin] -path_delay $side -fields {fanout cap slew} -digits 1
}
