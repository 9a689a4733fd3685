source [file dirname [info script]]/setup.tcl
set_thread_count [env_or HANDOFF_THREADS 4]

# one corner a session
set corner [env_or HANDOFF_CORNER slow]
set corners [list $corner]
set ::clock_tree_built 1

# The routed block is read as DEF, as sign-off reads it, with the parasitics
# ahead of the constraints, whose port budgets follow the tree's arrival.
proc load_routed {spef sdc} {
    read_libraries
    read_def $::layout_dir/final.def
    read_spef -corner $::corner $spef
    set ::flow_sdc $sdc
    read_constraints
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each port, from an input or to an output
proc write_port_slacks {file} {
    set out [open $file.new w]
    puts $out "port\tsetup_ps\thold_ps"
    foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
        set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths $direction [get_ports $port] -path_delay $side]
            lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $out [join [concat [list $port] $slacks] \t]
    }
    close $out
    file rename -force $file.new $file
}
