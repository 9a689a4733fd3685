source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
load_design
hook floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the netlist: cells with their scan twins, plus the macros
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set total_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_target [expr {$total_area / $utilization}]

set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_target * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

puts "floorplan: outline"
puts [format "  synthesized cells        %9.1f um2" $cell_area]
puts [format "  scan flops over plain    %9.1f um2" $scan_growth]
puts [format "  macros %2d x %.2f x %.2f %9.1f um2" [llength $macros] $macro_width $macro_height $macro_area]
puts [format "  total                    %9.1f um2" $total_area]
puts [format "  core at %.0f%%             %9.1f um2" [expr {100 * $utilization}] $core_target]
puts [format "  core %.3f x %.3f um (%.3f:1), %.1f um2 after snapping to sites and rows" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_width * $core_height}]]

lassign $core_size core_width core_height
puts [format "  frozen core %.3f x %.3f um, %.1f%% of it used" \
    $core_width $core_height [expr {100 * $total_area / ($core_width * $core_height)}]]

set core_x $core_margin
set core_y $core_margin
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro row, from the settings
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
if {[llength $macros] != $macro_count} {
    error "floorplan: [llength $macros] $macro_master instances in the netlist, $macro_count in the settings"
}
set row_length [expr {[llength $macros] * $macro_width}]
foreach orientation [lrange $macro_orientations 0 end-1] {
    set row_length [expr {$row_length + ($orientation eq "MY" ? $channel_width : $macro_gap)}]
}
set row_start [snap_up $macro_row_start $site_width]
set rows 1
if {$core_width < $row_start + $row_length + $tap_strip_min} { set rows 2 }
set per_row [expr {[llength $macros] / $rows}]
puts [format "floorplan: macro row %.2f um in a core of %.2f um, %d row(s) of %d" \
    $row_length $core_width $rows $per_row]
if {$row_start > 0} {
    puts [format "floorplan: the row starts %.3f um east of the core's west edge" $row_start]
}

set placed {}
for {set index 0} {$index < [llength $macros]} {incr index} {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    if {$column == 0} { set x [expr {$core_x + $row_start}] }
    set y [expr {$core_y + $row * $macro_height}]
    set orientation [lindex $macro_orientations $column]
    set name [lindex $macros $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($dbu)}]
    set x [snap_up [expr {$x + ($orientation eq "MY" ? $channel_width : $macro_gap)}] $site_width]
    puts [format "  %-28s %s at %.3f %.3f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# keep-outs: every strip beside a macro narrower than a tap step is a hard blockage
set row_top 0
for {set row 0} {$row < $rows} {incr row} {
    set insts [lrange $placed [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set edges [lsort -integer -index 0 [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    set row_west($row) [expr {[lindex $edges 0 0] / double($dbu)}]
    set previous [expr {round($core_x * $dbu)}]
    foreach edge $edges {
        lassign $edge x1 x2 y1 y2
        if {$x1 > $previous && $x1 - $previous < $tap_strip_min * $dbu} {
            odb::dbBlockage_create $block $previous $y1 $x1 $y2
            puts [format "  blockage %.3f wide at x %.3f" [expr {($x1 - $previous) / double($dbu)}] [expr {$previous / double($dbu)}]]
        } elseif {$x1 > $previous} {
            puts [format "  strip %.3f wide at x %.3f, keeps its taps" [expr {($x1 - $previous) / double($dbu)}] [expr {$previous / double($dbu)}]]
        }
        set previous $x2
        set row_top [expr {max($row_top, $y2)}]
    }
    set east [expr {($core_right * $dbu - $previous) / double($dbu)}]
    if {$east < $tap_strip_min} {
        odb::dbBlockage_create $block $previous $y1 [expr {round($core_right * $dbu)}] $y2
        puts [format "  blockage %.3f wide east of the row" $east]
    } else {
        puts [format "  strip east of the row %.3f um, keeps its taps" $east]
    }
    set row_east($row) [expr {$previous / double($dbu)}]
}
set row_top [expr {$row_top / double($dbu)}]

# hold buffers of the macro inputs
set inputs 0
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr inputs }
}
set buffer [$db findMaster $hold_buffer]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set hold_area [expr {[llength $macros] * $inputs * $hold_buffers_per_input * $buffer_area}]

# free width in front of a macro's pins, to the next macro or the core's edge
proc pin_side_gap {inst} {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set limit [expr {round(($east ? $::core_right : $::core_x) * $::dbu)}]
    foreach other $::placed {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
        if {$east && [$other_box xMin] >= $edge} { set limit [expr {min($limit, [$other_box xMin])}] }
        if {!$east && [$other_box xMax] <= $edge} { set limit [expr {max($limit, [$other_box xMax])}] }
    }
    expr {abs($limit - $edge) / double($::dbu)}
}
set beside 1
foreach inst $placed {
    if {[pin_side_gap $inst] < $tap_strip_min} { set beside 0 }
}

if {!$beside} {
    # band above the row, held below full density
    set band_length [expr {$row_east(0) - $row_west(0)}]
    set band [snap_up [expr {$hold_area / ((1.0 - $hold_band_density) * $band_length)}] $row_height]
    set box [lmap value [list $row_west(0) $row_top $row_east(0) [expr {$row_top + $band}]] {expr {round($value * $dbu)}}]
    set partial [odb::dbBlockage_create $block {*}$box]
    $partial setMaxDensity [expr {100.0 * $hold_band_density}]
    puts [format "floorplan: hold band %.2f um above the row at %.0f%% (%d inputs x %d buffers x %.4f um2 = %.1f um2)" \
        $band [expr {100 * $hold_band_density}] [expr {[llength $macros] * $inputs}] $hold_buffers_per_input $buffer_area $hold_area]
} else {
    # every macro's pins face a strip with taps: a band in front of each one's inputs
    set low ""
    set high ""
    foreach mterm [$macro getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set low [expr {$low eq "" ? [$shape yMin] : min($low, [$shape yMin])}]
                set high [expr {$high eq "" ? [$shape yMax] : max($high, [$shape yMax])}]
            }
        }
    }
    set span [expr {($high - $low) / double($dbu)}]
    set depth [snap_up [expr {$hold_area / [llength $macros] / ((1.0 - $hold_band_density) * $span)}] $site_width]
    set reach [expr {round(([lindex $tap_halo 0] + $depth) * $dbu)}]
    foreach inst $placed {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x1 [$box xMax]
            set x2 [expr {[$box xMax] + $reach}]
        } else {
            set x1 [expr {[$box xMin] - $reach}]
            set x2 [$box xMin]
        }
        set partial [odb::dbBlockage_create $block $x1 [expr {[$box yMin] + $low}] $x2 [expr {[$box yMin] + $high}]]
        $partial setMaxDensity [expr {100.0 * $hold_band_density}]
    }
    set band 0
    puts [format "floorplan: hold bands %.3f um deep past the halo in front of each macro's inputs (%.2f um high) at %.0f%% (%d inputs x %d buffers x %.4f um2 = %.1f um2)" \
        $depth $span [expr {100 * $hold_band_density}] [expr {[llength $macros] * $inputs}] $hold_buffers_per_input $buffer_area $hold_area]
}

# pins: a drop-in takes every pin from the abstract that it replaces
if {$pin_abstract ne ""} {
    set lef [open $pin_abstract]
    set pin ""
    set placed 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            # supply pins are the grid's, drawn later
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} { set pin "" }
            continue
        }
        if {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
    }
    close $lef
    set ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$placed != $ports} {
        error "floorplan: $placed pins in $pin_abstract for $ports ports"
    }
    puts "floorplan: $placed pins placed as in $pin_abstract"
} else {
    # eq_ west, dm_ east, the rest north, clk_core in the middle of the north edge
    set names [lmap bterm [$block getBTerms] {$bterm getName}]
    proc ports {pattern} { lsearch -all -inline -glob $::names $pattern }
    set side_low [format %.2f [expr {$row_top + $band + 2}]]
    set side_high [format %.2f [expr {$core_top - 2}]]
    set die_width [expr {$core_right + $core_margin}]
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names [ports eq_*] -region left:$side_low-$side_high
    set_io_pin_constraint -pin_names [ports dm_*] -region right:$side_low-$side_high
    set_io_pin_constraint -pin_names {clk_core} -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
    set_io_pin_constraint -pin_names [concat [ports cfg_*] cfg_clk rst_cfg_n] \
        -region top:[expr {$core_x + 2}]-[expr {$middle * 0.8}]
    set_io_pin_constraint -pin_names [concat [ports st_*] rst_core_n scan_en] \
        -region top:[expr {$middle + 4}]-[expr {$core_right - 2}]

    # scan pins above their chains: core chains in columns west to east, the cfg chain with cfg_
    set step [expr {$core_width / $scan_chains_core}]
    for {set index 0} {$index < $scan_chains_core} {incr index} {
        set x [expr {$core_x + ($index + 0.5) * $step}]
        if {abs($x - $middle) < 3} { set x [expr {$middle + 3}] }
        set_io_pin_constraint -pin_names [list scan_in\[$index\] scan_out\[$index\]] \
            -region top:[format %.2f [expr {$x - 2}]]-[format %.2f [expr {$x + 2}]]
    }
    set_io_pin_constraint -pin_names [list scan_in\[$scan_chain_cfg\] scan_out\[$scan_chain_cfg\]] \
        -region top:[expr {$core_x + 2}]-[expr {$middle * 0.8}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# taps; rows in the channels are cut by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $tap_halo 0] -halo_width_y [lindex $tap_halo 1]

source $flow_dir/pdn.tcl

scan_swap
global_connect
read_constraints

save_stage floorplan
report_stage floorplan
