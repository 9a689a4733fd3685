source [file dirname [info script]]/setup.tcl
source $flow_dir/moves.tcl
set_thread_count [env_or METAL_ECO_THREADS 4]
set ::clock_tree_built 1
set started [clock seconds]

# A metal-only change holds the base layers (every cell, fill too, where it
# was) and the supply layers M8 and M9. The router reroutes the touched nets
# and may move neighbouring wires and clock trunks, so wires on M2 to M7 and
# vias V1 to V6 can change and the signal layers are not held.
set start_dir [env_or METAL_ECO_START build/layout]
set moves_file [env_or METAL_ECO_MOVES ""]
if {$moves_file eq ""} { error "metal_eco: METAL_ECO_MOVES is empty" }
if {[file normalize $start_dir] eq [file normalize $layout_dir]} {
    error "metal_eco: the output folder is the start folder $start_dir"
}
read_libraries
read_db $start_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
hook setup
set block [ord::get_db_block]

proc elapsed {step} {
    puts [format "metal_eco: %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [cell_snapshot]

# names as synthesis writes them, or as the database keeps them, with escaped brackets
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

# pin moves, one a line: instance, pin, net
# The net is a name in the database, +name for a new net, @instance/pin for
# the net on that pin in the start database, or - to leave the pin open.
if {[catch {read_moves $moves_file} lines]} { error "metal_eco: $lines" }
set moves {}
set created {}
set used {}
foreach move $lines {
    lassign $move number inst_name pin_name net_name
    set inst [find_named Inst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: $moves_file:$number: no instance $inst_name" }
    if {[string match spare_* [$inst getName]]} { dict set used [$inst getName] $inst }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        error "metal_eco: $moves_file:$number: $inst_name has no signal pin $pin_name"
    }
    if {$net_name eq "-"} {
        set target ""
    } elseif {[string index $net_name 0] eq "+"} {
        set target [string range $net_name 1 end]
        if {[find_named Net $target] ne "NULL" || [dict exists $created $target]} {
            error "metal_eco: $moves_file:$number: net $target exists already"
        }
        dict set created $target 1
    } elseif {[regexp {^@(.+)/([^/]+)$} $net_name -> owner pin]} {
        set other [find_named Inst $owner]
        if {$other eq "NULL" || [$other findITerm $pin] eq "NULL" || [[$other findITerm $pin] getNet] eq "NULL"} {
            error "metal_eco: $moves_file:$number: no net on $owner/$pin"
        }
        set target [[[$other findITerm $pin] getNet] getName]
        if {[string match spare_* [$other getName]]} { dict set used [$other getName] $other }
    } else {
        set net [find_named Net $net_name]
        if {$net ne "NULL"} {
            set target [$net getName]
        } elseif {[dict exists $created $net_name]} {
            set target $net_name
        } else {
            error "metal_eco: $moves_file:$number: no net $net_name (a new net is written +$net_name)"
        }
    }
    if {$target ne "" && [find_named Net $target] ne "NULL" && [[find_named Net $target] isSpecial]} {
        error "metal_eco: $moves_file:$number: $target is a supply net"
    }
    lappend moves [list $number $iterm $target]
}
puts [format "metal_eco: %d pin moves and %d new nets from %s" [llength $moves] [dict size $created] $moves_file]

# edits inside the incremental global route
global_route -start_incremental
set touched {}
set untouchable {}
set changes [open $report_dir/metal_eco_changes.txt w]
dict for {name -} $created {
    odb::dbNet_create $block $name
}
foreach move $moves {
    lassign $move number iterm target
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set new [expr {$target eq "" ? "NULL" : [$block findNet $target]}]
    if {$old eq $new} { error "metal_eco: $moves_file:$number: [$inst getName]/[[$iterm getMTerm] getName] is on [$new getName] already" }
    # spare gates and tie nets are don't-touch, which refuses a new connection
    foreach object [list $inst $old $new] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend untouchable $object
        }
    }
    $iterm disconnect
    if {$new ne "NULL"} { $iterm connect $new }
    foreach net [list $old $new] {
        if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
    puts $changes [format "moved %s/%s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [expr {$new eq "NULL" ? "-" : [$new getName]}]]
}

# A spare that a move names is an ordinary cell from now on, so it is left
# without don't-touch. Tie nets and unused spares keep the attribute.
foreach object [lsort -unique $untouchable] {
    if {$object ni [dict values $used]} { $object setDoNotTouch 1 }
}
set released {}
dict for {name inst} $used {
    if {[$inst isDoNotTouch] || $inst in $untouchable} {
        $inst setDoNotTouch 0
        lappend released $name
        puts $changes "released $name from don't-touch"
    }
}
puts [format "metal_eco: %d spares in use, %d released from don't-touch: %s" [dict size $used] [llength $released] \
    [join [lsort $released]]]

# every touched net keeps one driver; a net that lost all its pins is left empty
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr drivers -1; incr loads }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { error "metal_eco: net $name has $drivers drivers" }
    if {$drivers == 0 && $loads > 0} { error "metal_eco: net $name has loads and no driver" }
    if {$loads == 0 && ![string match spare_*_tie_*_net $name]} {
        puts "metal_eco: net $name drives nothing"
    }
}

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $changes [format "summary: %d pins moved, %d nets created, %d nets to route again" \
    [llength $moves] [dict size $created] [dict size $touched]]
close $changes
puts [format "metal_eco: %d nets to route again" [dict size $touched]]
global_route -end_incremental
elapsed "global route"

# A pin that the router finds no access to (DRT-1231) is usually blocked by
# the old wire of an untouched neighbour, whose wire is then routed again too.
set attempts 0
while {1} {
    set failed [catch {
        detailed_route -output_drc $report_dir/metal_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    } message]
    if {!$failed} break
    if {![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin] || [incr attempts] > 3} {
        error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} { error $message }
    puts "metal_eco: no access to $pin, net [[$iterm getNet] getName] routed again"
    dict set touched [[$iterm getNet] getName] 1
    odb::dbWire_destroy [[$iterm getNet] getWire]
}
check_antennas
elapsed "detailed route"

set cells_after [cell_snapshot]
if {$cells_after ne $cells_before} {
    set changed [lmap name [dict keys $cells_after] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
        set name
    }]
    error "metal_eco: [llength $changed] cells changed in the base layers, such as [lindex $changed 0]"
}
puts [format "metal_eco: %d cells, none added, removed, moved or resized" [dict size $cells_after]]

save_stage final
write_verilog $layout_dir/cru_final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $layout_dir/cru_final_pg.v
write_sdc -no_timestamp $layout_dir/cru_final.sdc
file copy -force $start_dir/scan_chains.txt $layout_dir/scan_chains.txt

extract_parasitics -ext_model_file $rc_rules
foreach corner $corners {
    write_spef $layout_dir/cru_$corner.spef
    read_spef -corner $corner $layout_dir/cru_$corner.spef
}
elapsed "parasitics"

# the DEF is streamed from the output folder, where the technology finds the LEFs
set lefs [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
exec $::env(PYTHON_EXE) $flow_dir/merge_gds.py --def [file normalize $layout_dir/final.def] \
    --tech $klayout_tech --out [file normalize $layout_dir/cru.gds] --allow-empty $macro_master \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] >@ stdout
elapsed "GDS"

# timing of every register whose pins moved: its data pin and the paths from its output
set timing [open $report_dir/metal_eco_timing.txt w]
set registers {}
foreach move $moves {
    set inst [[lindex $move 1] getInst]
    if {[[$inst getMaster] isSequential]} { dict set registers [$inst getName] 1 }
}
foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set figures {}
    foreach {label side corner through} [list d_setup max slow D d_hold min fast D \
            q_setup max slow [[$output getMTerm] getName] q_hold min fast [[$output getMTerm] getName]] {
        set pin [get_pins [string map {\\ ""} $name]/$through]
        set option [expr {$through eq "D" ? "-to" : "-through"}]
        set paths [find_timing_paths $option $pin -path_delay $side -corner $corner]
        if {[llength $paths] == 0} { error "metal_eco: no $side path at $name/$through" }
        lappend figures [format "%s %.1f" $label [get_property [lindex $paths 0] slack]]
        report_checks $option $pin -path_delay $side -corner $corner -format full_clock_expanded -digits 1
    }
    puts $timing [format "%s %s" [string map {\\ ""} $name] [join $figures " "]]
    puts [format "metal_eco: %s slack (ps) %s" [string map {\\ ""} $name] [join $figures ", "]]
}
close $timing
report_clock_latency -clock clk_core -digits 1
report_stage metal_eco
elapsed "done"
