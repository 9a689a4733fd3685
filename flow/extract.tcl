source [file dirname [info script]]/setup.tcl
set_thread_count [env_or HANDOFF_THREADS 4]

# the routed DEF in a fresh database, as sign-off reads it
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $layout_dir/final.def

# via resistance from the kit's values, given there in kOhm, on every cut layer it names
set tech [ord::get_db_tech]
set in [open $set_rc_script]
set vias 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "$set_rc_script: $name is no cut layer" }
        $layer setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $in
if {!$vias} { error "$set_rc_script: no via resistance" }
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { puts [format "via %s %.2f ohm" [$layer getName] [$layer getResistance]] }
}

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(HANDOFF_SPEF).new
file rename -force $::env(HANDOFF_SPEF).new $::env(HANDOFF_SPEF)
