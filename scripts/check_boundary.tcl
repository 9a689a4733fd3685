source [file dirname [info script]]/layout_common.tcl

set corner [env_or BOUNDARY_CORNER slow]
if {$corner ni $corners} { fail "BOUNDARY_CORNER $corner is none of $corners" }
set sdc constraints/cru_func.sdc
set def $layout_dir/final.def

if {![file readable $def]} { fail "$def is missing; make finish writes it" }
set spef [handoff_spef $def]
require $sdc

read_corner_libraries [list $corner]
read_layout $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} { fail "no $macro_master instance in $def" }
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set clocks [get_pins -of_objects $macros -filter "name == clk"]
if {[llength $outputs] == 0 || [llength $inputs] == 0 || [llength $clocks] != [llength $macros]} {
    fail "the $macro_master instances lack their clock, input or output pins"
}

# every net at an SRAM pin carries extracted parasitics
proc plain {name} { string map {\\ ""} $name }
set drivers [dict create]
foreach pin [concat $outputs $inputs $clocks] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fail "[get_full_name $pin] is not connected" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [plain [get_full_name $driver]] 1
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no parasitic annotation report for $spef" }
set bare {}
foreach line [split $annotation \n] {
    set name [plain [string trim $line]]
    if {[dict exists $drivers $name]} { lappend bare $name }
}
if {[llength $bare]} { fail "[llength $bare] drivers of SRAM nets have no parasitics in $spef, such as [lindex $bare 0]" }

# clock arrival at each SRAM, behind its bank gate
set arrivals {}
foreach pin $clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "[get_full_name $pin] has no clock arrival" }
    lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]

puts [format "boundary: func, %s corner, %s, parasitics %s, slacks in ps" $corner $def $spef]
puts [format "%d SRAMs, clock pins reached at %.1f to %.1f ps" [llength $macros] [lindex $arrivals 0] [lindex $arrivals end]]

# kind, path search, floor by corner
set kinds [list \
    "into SRAM, setup"   [list -path_delay max -to $inputs]       {slow 80.0} \
    "into SRAM, hold"    [list -path_delay min -to $inputs]       {fast 16.7} \
    "out of SRAM, setup" [list -path_delay max -through $outputs] {slow 80.0} \
    "out of SRAM, hold"  [list -path_delay min -through $outputs] {}]

# The floors are given to 0.1 ps, so a slack is judged as it is printed:
# run 9's hold into wd_in at the fast corner is 11.696 ps, the floor of
# releases 1.2 to 1.5. Release 1.6 holds 5 ps more, 16.7 ps.
set misses {}
foreach {kind search floors} $kinds {
    set paths [find_timing_paths {*}$search -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no path $kind at the $corner corner" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$kind: slack '$slack' is not a number" }
    set slack [format %.1f $slack]
    set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    set floor [expr {[dict exists $floors $corner] ? [dict get $floors $corner] : ""}]
    puts [format "%-20s %7s  %-11s %s" $kind $slack [expr {$floor eq "" ? "no floor" : "floor $floor"}] $route]
    if {$floor ne "" && $slack < $floor} {
        lappend misses "$kind, $corner: $route at $slack ps, under the $floor ps floor"
    }
}

if {[llength $misses]} {
    foreach miss $misses { puts "FAIL $miss" }
    exit 1
}
puts "ok   SRAM margins, $corner"
