source [file dirname [file dirname [file normalize [info script]]]]/flow/routed_setup.tcl

set out_dir [env_or POWER_MAP_DIR $layout_dir/power_map]
file mkdir $out_dir
load_routed $layout_dir/cru_$corner.spef $flow_sdc
report_power

# instance power at the flow's activity, with each instance's place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_dir/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tx_um\ty_um\torient"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$db_inst getOrient]] \t]
    set total [expr {$total + [lindex $power 3]}]
}
close $out
puts [format "power_map: %.3f mW in the instances at %s, %s" [expr {$total * 1e3}] $corner $out_dir/instances.tsv]

# static drop as the finish stage runs it, each macro at its rated power
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $corner
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner $corner -voltage_file $out_dir/$net.voltage.csv
}
