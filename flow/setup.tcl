set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $thread_count
file mkdir $layout_dir $report_dir

# the tool's own settings, if any, come from a hook file given by make
if {[env_or PNR_HOOKS ""] ne ""} {
    source $::env(PNR_HOOKS)
}

proc hook {point} {
    if {[info commands ::pnr_hook_$point] ne ""} {
        ::pnr_hook_$point
    }
}

proc hook_args {step} {
    if {[info exists ::pnr_args($step)]} { return $::pnr_args($step) }
    return {}
}

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::libs($corner) { read_liberty -corner $corner $lib }
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::set_rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    foreach {layer resistance} $::top_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }

    # Delay cells are barred like the rest, and freed only while hold repair
    # runs (repair_hold): run 19's setup repair at placement took an HB1xp67 as
    # a rebuffer on a bounded macro path, and 691 rebuffers were delay cells.
    set barred {}
    foreach pattern $::dont_use {
        foreach cell [get_lib_cells -quiet $pattern] { lappend barred [get_name $cell] }
    }
    set_dont_use [lsort -unique $barred]
}

# the delay cells that only hold repair may use
proc hold_cells {} {
    lsort -unique [lmap cell [get_lib_cells -quiet HB*] {get_name $cell}]
}

proc repair_hold {margin args} {
    set cells [hold_cells]
    unset_dont_use $cells
    set status [catch {repair_timing -hold -hold_margin $margin {*}$args} result options]
    set_dont_use $cells
    return -options $options $result
}

# from the netlist (floorplan, constraints once the flops are swapped) or from a saved stage
proc load_design {{stage ""}} {
    read_libraries
    if {$stage eq ""} {
        read_verilog $::synth_netlist
        link_design $::design
        hook setup
        return
    }
    read_db $::layout_dir/$stage.odb
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    hook setup
}

# extracted parasitics reach timing through a SPEF, read for each corner
proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::layout_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::layout_dir/$name.spef
    }
}

proc save_stage {stage} {
    global_connect
    write_db $::layout_dir/$stage.odb
    write_def $::layout_dir/$stage.def
}

proc report_stage {stage} {
    set file $::report_dir/$stage.txt
    set out [open $file w]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    array set flavor {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr flavor($vt) }
    }
    puts $out [format "stage %s" $stage]
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.1f" $area]
    foreach vt {R L SL} {
        puts $out [format "cells_%svt_pct %.1f" [string tolower $vt] [expr {100.0 * $flavor($vt) / max(1, $cells)}]]
    }
    foreach corner $::corners {
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            foreach clock {clk_core cfg_clk} {
                with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 1 }
                if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
                    puts $out [format "insertion_%s_%s_ps %.1f" $clock $corner $late]
                }
            }
        }
        puts $out [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $out [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $out [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $out [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
    report_design_area
}

# The cells of each dm_* and st_* output path: the port's driver, the
# inverters and buffers back to the register, and the register itself.
proc output_path_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(dm|st)_} [$bterm getName]]} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            lappend cells $inst
            if {[string match SDFH* [[$inst getMaster] getName]]} break
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    lsort -unique $cells
}

# Output path cells that repair left on RVT go back to LVT, the same cell
# of another threshold, which needs no new wiring. With slack on the port
# paths, repair gives them RVT for power, and each port's clock to output
# grows by it (run 21's first layout: 30 to 70 ps over release 1.5 at SS).
proc output_paths_low_vt {} {
    set db [ord::get_db]
    set swapped 0
    set cells [output_path_cells]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L low]} continue
        set faster [$db findMaster $low]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped
    }
    puts [format "output paths: %d of %d cells of the dm_* and st_* paths from RVT to LVT" $swapped [llength $cells]]
}

# Flip-flops with setup slack to spare take the regular threshold. A
# low-threshold scan flip-flop's clock pin costs more at each edge: run 20's
# power report, with every LVT and SLVT flip-flop swapped to RVT under the
# same activity, fell by 2.2 mW of 66. A flip-flop is swapped when every one
# of its pins has more than $threshold ps of setup slack at the slow corner.
# Its slower clock to output and setup time then count on the paths between
# two swapped flip-flops, so each one left under $keep ps on any pin takes
# its old threshold back, rather than setup repair sizing it up (run 21's
# first trial swapped at 30 ps without this, and repair made 1,800 of them
# SDFHx2 and SDFHx4, which cost more than the swap saved). Spare flip-flops
# and the registers of the dm_* and st_* ports keep their threshold.
proc flop_worst_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output} || [get_name $pin] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc flop_vt_recovery {threshold keep} {
    set candidates 0
    set swapped {}
    set ports {}
    foreach inst [output_path_cells] { dict set ports [string map {\\ ""} [$inst getName]] 1 }
    foreach vt {L SL} {
        foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*_ASAP7_75t_$vt"] {
            if {[string match spare_* [get_name $cell]]} continue
            if {[dict exists $ports [string map {\\ ""} [get_name $cell]]]} continue
            incr candidates
            set worst [flop_worst_slack $cell]
            if {$worst eq "" || $worst <= $threshold} continue
            set master [get_property $cell ref_name]
            set regular [get_lib_cells -quiet */[regsub "_ASAP7_75t_$vt\$" $master _ASAP7_75t_R]]
            if {$regular eq ""} continue
            replace_cell $cell $regular
            lappend swapped [list $cell $master]
        }
    }
    set count [llength $swapped]
    set restored 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set kept {}
        set back 0
        foreach item $swapped {
            lassign $item cell master
            set worst [flop_worst_slack $cell]
            if {$worst ne "" && $worst < $keep} {
                replace_cell $cell [get_lib_cells */$master]
                incr back
            } else {
                lappend kept $item
            }
        }
        set swapped $kept
        incr restored $back
        if {$back == 0} break
    }
    puts [format "flop_vt_recovery: %d of %d LVT and SLVT flip-flops to RVT with over %.1f ps of setup slack, %d of them back under %.1f ps, %d kept" \
        $count $candidates $threshold $restored $keep [llength $swapped]]
}
