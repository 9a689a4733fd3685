source [file dirname [info script]]/setup.tcl

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
set corner [env_or VIEW_CORNER slow]
set corners [list $corner]
set view_dir $layout_dir/views
file mkdir $view_dir

# the driving cells would count into every arc of the model
set in [open $flow_sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set out [open $view_dir/cru_views.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
}
close $out
set flow_sdc $view_dir/cru_views.sdc

set ::clock_tree_built 1
load_design final
read_spef -corner $corner $layout_dir/cru_$corner.spef
hook views

write_timing_model -corner $corner -library_name cru_$corner $view_dir/cru_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/cru.lef
}
report_checks -path_delay min_max -corner $corner -digits 1
