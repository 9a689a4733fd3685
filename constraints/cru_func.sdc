# clocks
create_clock -name clk_core -period 667 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode, which also holds the test enable of every clock gate low
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macro has a typical view only, so it gets 10% either way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival cfg_clk]

# clk_core: symbol input
set_input_delay {*}$core -max 300 [get_ports eq_*]
set_input_delay {*}$core -min 0 [get_ports eq_*]

# clk_core: symbol output
set_output_delay {*}$core -max 330 [get_ports dm_*]
set_output_delay {*}$core -min 0 [get_ports dm_*]

# clk_core: status
set_output_delay {*}$core -max 400 [get_ports st_*]
set_output_delay {*}$core -min 0 [get_ports st_*]

# scan inputs
# The scan inputs reach only the scan data pins, which scan_en = 0 shuts off,
# so they are held constant here and need no budget. The scan outputs are
# gated by scan_en and stay at 0 in this mode.
set_case_analysis 0 [get_ports scan_in*]

# cfg_clk: register port
set_input_delay {*}$cfg -max 5000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# test enable
set_input_delay {*}$core 0 [get_ports scan_en]

# asynchronous resets
# Their input delay is 0, because the bound below counts it into the path.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$cfg 0 [get_ports rst_cfg_n]

# Each reset port reaches only the first stage of its synchronizer, so the
# path is bounded to 667 ps, one functional core period, and has no hold check.
set_max_delay 667 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# synchronizer first stages
set sync_first [get_pins -of_objects [get_cells *.first_stage*] -filter "name == D"]

# The first stages that registers drive sample the other clock (reset state,
# commit and status handshakes). The path is bounded to 667 ps, and a hold
# check between the two asynchronous clocks has no meaning.
set_max_delay 667 -ignore_clock_latency -from [all_registers] -to $sync_first
set_false_path -hold -from [all_registers] -to $sync_first

# configuration crossing
set shadow [get_cells u_cfg.shadow_*]

# The core loads the shadow registers only while the synchronized commit
# request is high, and the register side holds them through the handshake.
set_max_delay 667 -ignore_clock_latency -from $shadow -to [get_clocks clk_core]
set_false_path -hold -from $shadow -to [get_clocks clk_core]

# status crossing
set holding [get_cells u_cfg.status_holding*]

# The register side reads the holding register only while the synchronized
# status acknowledge is high, and the core holds it through the handshake.
set_max_delay 667 -ignore_clock_latency -from $holding -to [get_clocks cfg_clk]
set_false_path -hold -from $holding -to [get_clocks cfg_clk]
