module cru_tb_gate_probe (input wire gated_clk);
  int slot = -1;
  initial slot = cru_tb_gates::enroll($sformatf("%m"));
  always @(posedge gated_clk) if (slot >= 0) cru_tb_gates::rises[slot]++;
endmodule

bind ICGx2_ASAP7_75t_L cru_tb_gate_probe u_cru_tb_gate_probe (.gated_clk(GCLK));
