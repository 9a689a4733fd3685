source [file dirname [info script]]/layout_common.tcl

set corner [env_or BOUNDARY_CORNER slow]
set mode [env_or BOUNDARY_MODE func]
set spef [env_or BOUNDARY_SPEF $layout_dir/cru_$corner.spef]
set sdc constraints/cru_$mode.sdc
require $spef $sdc

read_corner_libraries [list $corner]
read_layout $layout_dir/final.def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "boundary: $mode, $corner corner, parasitics $spef, times in ps"

# clock arrival at the registers behind the ports
foreach clock {clk_core cfg_clk} {
    set ports [get_ports -quiet [expr {$clock eq "clk_core" ? {eq_* dm_* st_*} : {cfg_*}}]]
    set ports [lsearch -all -inline -not [lmap port $ports {get_full_name $port}] $clock]
    set inputs [lmap name $ports { if {[get_property [get_ports $name] direction] ne "input"} continue; get_ports $name }]
    set outputs [lmap name $ports { if {[get_property [get_ports $name] direction] ne "output"} continue; get_ports $name }]
    set registers {}
    foreach port $inputs {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend registers [get_full_name [[get_property $path endpoint] instance]]
        }
    }
    foreach port $outputs {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
            lappend registers [get_full_name [[get_property $path startpoint] instance]]
        }
    }
    set arrivals {}
    foreach cell [lsort -unique $registers] {
        set pin [get_pins -quiet $cell/CLK]
        if {$pin eq ""} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} { fail "no port register on $clock" }
    set arrivals [lsort -real $arrivals]
    puts [format "%-8s port registers %4d  clock arrival min %6.1f  mean %6.1f  max %6.1f" $clock [llength $arrivals] \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}

# worst path of each kind through the SRAMs, one line each
proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no path $label" }
    set path [lindex $paths 0]
    puts [format "%-22s %8.1f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} { fail "no $macro_master instance" }
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
worst "out of SRAM, setup" -path_delay max -through $outputs
worst "out of SRAM, hold" -path_delay min -through $outputs
worst "into SRAM, setup" -path_delay max -to $inputs
worst "into SRAM, hold" -path_delay min -to $inputs

# clock arrival at the SRAM clock pins, each behind its bank gate
set arrivals [lsort -real [lmap pin [get_pins -of_objects $macros -filter "name == clk"] {
    get_property $pin arrival_max_rise
}]]
puts [format "%-8s SRAM clock pins  %4d  clock arrival min %6.1f  max %6.1f" clk_core [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end]]
set enables [get_pins -quiet -of_objects [get_cells -quiet u_delay.bank*u_bank_gate*] -filter "name == ENA"]
if {[llength $enables]} {
    worst "bank gate enable, setup" -path_delay max -to $enables
    worst "bank gate enable, hold" -path_delay min -to $enables
}
