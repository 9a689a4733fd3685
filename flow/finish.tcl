source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design eco
hook finish

# fill, then the final database and its netlist
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage final
write_verilog $layout_dir/cru_final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $layout_dir/cru_final_pg.v
write_sdc -no_timestamp $layout_dir/cru_final.sdc

# parasitics: the kit has one set of rules, written out for each corner and read back by corner
extract_parasitics -ext_model_file $rc_rules
foreach corner $corners {
    write_spef $layout_dir/cru_$corner.spef
    read_spef -corner $corner $layout_dir/cru_$corner.spef
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_clock_latency -clock clk_core -digits 1
report_power -corner slow
report_stage final

# static drop at the slow corner, each macro at its rated power
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner slow
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file $report_dir/ir_$net.csv
}

# stream out: the cells' own layouts behind the routed DEF
set lefs [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
exec $::env(PYTHON_EXE) $flow_dir/merge_gds.py --def [file normalize $layout_dir/final.def] \
    --tech $klayout_tech --out [file normalize $layout_dir/cru.gds] --allow-empty $macro_master \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] >@ stdout
