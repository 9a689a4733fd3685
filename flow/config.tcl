proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# paths
set design cru
set layout_dir [env_or LAYOUT_DIR build/layout]
set report_dir $layout_dir/reports
set synth_netlist [env_or SYNTH_NETLIST build/synth/cru.v]
set flow_sdc [env_or FLOW_SDC constraints/cru_flow.sdc]
set thread_count 8

# platform
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags [env_or FLOW_VT_TAGS {R L SL}]
set cell_lefs {}
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set rc_rules $platform_dir/rcx_patterns.rules
set set_rc_script $platform_dir/setRC.tcl
set klayout_tech $platform_dir/KLayout/asap7.lyt
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# corners
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
foreach corner $corners {
    set tag $corner_tag($corner)
    set libs($corner) {}
    foreach vt $vt_tags {
        set dir $platform_dir/lib/NLDM
        lappend libs($corner) \
            $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the macro has one view, read into both corners
    lappend libs($corner) $macro_lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set top_supply_layers {M8 M9}
# the platform leaves M8 and M9 without resistance, which drop analysis needs
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# floorplan
set utilization 0.63
set aspect_ratio 1.5
# the outline is frozen at release 1.0's, whatever the netlist now adds
set core_size {218.592 145.800}
# release 1.4 is a drop-in for 1.3, so its pins are 1.3's
set pin_abstract [env_or PIN_ABSTRACT views/release_1.3/cru.lef]
set core_margin 2.16

# macro row, west to east along the south edge
# A pin channel follows each MY macro and the next stands back to back after
# an R0. A strip narrower than tap_strip_min gets no tap and is blocked.
set macro_count 10
set macro_row_start 0.0
set macro_orientations {MY R0 MY R0 MY R0 MY R0 MY R0}
set macro_row_length {182 192}
set channel_width 4.0
# back to back, a macro's wide M4 supply pins need 72 nm to the next one's obstruction
set macro_gap 0.072
set tap_strip_min 14.0
set hold_buffers_per_input 5
set hold_band_density 0.5
set tap_distance 25
# rows within this reach of a macro (x and y) are cut, which clears the 4.0 um channels
set tap_halo {2.1 0.54}

# placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_L
set scan_chains_core 16
set scan_chain_cfg 16
set sync_first_stage *.first_stage*

# spares
# An 8 x 4 grid over the logic, its outer rows pulled in to reach the band
# above the macro row and the core's top edge, and two clusters in the strip
# east of the row, so that no cell site is more than 20 um from a centre.
set spare_columns 8
set spare_rows {57.0 83.0 109.0 135.0}
set spare_strip_rows {0.25 0.75}
# a strip wider than this takes more than one column of clusters
set spare_strip_width 32.0
set spare_reach 20.0
set spare_cluster_rows 2
# A threshold is fixed in the base layers and an ECO lands on a stage that is
# 90 to 95% full, so every spare is SLVT. Release 1.1's lock ECO needed 14
# inverters and 8 four- and five-input ANDs among its 39 cells, hence the
# extra inverters and the AND4.
set spare_vt SL
set spare_cells {
    flop SDFHx1 2
    mux AOI22x1 2
    mux_inv INVx1 2
    inv INVx1 2
    inv_wide INVx4 2
    buf BUFx2 1
    buf_wide BUFx4 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    or2 OR2x2 1
    xor2 XOR2x1 1
    xnor2 XNOR2x1 1
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    and4 AND4x1 1
}
set spare_tie TIELOx1
set spare_tie_loads 24

# clock tree
# LVT buffers: release 1.6's trials took the tree from 9.69 to 9.24 mW against
# SLVT, for 27 ps more insertion delay at SS (limit 380 ps)
set clock_vt [env_or FLOW_CLOCK_VT L]
set clock_root_buffer BUFx12f_ASAP7_75t_$clock_vt
set clock_buffers [lmap cell {BUFx12f BUFx8 BUFx6f BUFx4f} {string cat $cell _ASAP7_75t_ $clock_vt}]
set macro_clock_buffer BUFx12f_ASAP7_75t_$clock_vt
set insertion_limit 380
# Leaves aim at 50 ps at the register clock pins, where the libraries' pace
# gives 37 to 42 ps: the tree then takes a fifth fewer buffers and about
# 1 mW less, for 0.1 to 0.3 mW more in the flip-flops (runs 23 and 24).
# Empty takes the libraries' own.
set clock_leaf_slew [env_or FLOW_CLOCK_LEAF_SLEW 50]

# repair
# Setup repair aims 6 ps past the clock: release 1.6 keeps 10 ps at SS in
# sign-off, and its trial without a margin ended at +7.4 ps there
set setup_margin [env_or FLOW_SETUP_MARGIN 6]
set hold_margin 12
set hold_buffer BUFx2_ASAP7_75t_R
# flip-flops with more setup slack than this (ps) on every pin take RVT after
# the tree, and go back to their old threshold when a pin is left under the
# second figure (flop_vt_recovery in setup.tcl); 0 turns it off
set flop_vt_slack [env_or FLOW_FLOP_VT_SLACK 30]
set flop_vt_keep [env_or FLOW_FLOP_VT_KEEP 8]

# route
set layer_adjustment 0.25
set route_iterations 64
set route_start_slack 15

# finish
set macro_power 0.0025
# every flavour, so that each gap matches the implant of its neighbours
set fill_cells {}
foreach tag $vt_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# a derivative's own settings over these
if {[env_or FLOW_SETTINGS ""] ne ""} {
    source $::env(FLOW_SETTINGS)
}
