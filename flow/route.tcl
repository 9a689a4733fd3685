source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design cts
hook route

# global route, repair on its wires, then the same routes again for the cells that moved
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_start
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
save_stage global_route
report_stage global_route

# detailed routing only once timing is near
set worst [worst_slack -max -corner slow]
set limit [expr {-$route_start_slack}]
if {$worst < $limit && [env_or FORCE_ROUTE 0] == 0} {
    error [format "route: setup slack %.1f ps at global route is below %.1f ps; FORCE_ROUTE=1 routes anyway" $worst $limit]
}

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas
save_stage route

# the database is written first because extraction drops the router's patches
extracted_timing route
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_stage route
