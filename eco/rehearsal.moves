# clone of u_coarse.lane[1].in_i_for_cosine[7]$_DFF_P_ on spare_r0c2_flop_0, hold mux on the enable of output_gate[10].u_gate.gate
# next state, inverted
spare_r0c2_and2_0 A _003514_
spare_r0c2_and2_0 B _003578_
spare_r0c2_and2_0 Y +eco_clone_0
spare_r0c2_or2_0 A _006761_
spare_r0c2_or2_0 B eco_clone_0
spare_r0c2_or2_0 Y +eco_clone_1
# hold mux: D = enable ? next : state, the state taken from QN
spare_r0c2_mux_inv_0 A _050771_
spare_r0c2_mux_inv_0 Y +eco_clone_enable_n
spare_r0c2_mux_0 A1 _050771_
spare_r0c2_mux_0 A2 eco_clone_1
spare_r0c2_mux_0 B1 eco_clone_enable_n
spare_r0c2_mux_0 B2 @spare_r0c2_flop_0/QN
spare_r0c2_mux_0 Y +eco_clone_d
spare_r0c2_flop_0 D eco_clone_d
# 1 of the 2 loads of _006631_
_121027_ A @spare_r0c2_flop_0/QN
