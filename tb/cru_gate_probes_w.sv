module cru_tb_sram_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [7:0] addr_in
);
  int slot = -1;
  initial slot = cru_tb_gates::enroll_sram($sformatf("%m"));

  // the same edges and pins that the macro model samples
  always @(posedge clk)
    if (slot >= 0 && ce_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in})) cru_tb_gates::sram_unknown[slot]++;
      else if (we_in) cru_tb_gates::sram_writes[slot]++;
      else cru_tb_gates::sram_reads[slot]++;
      cru_tb_gates::sram_address[slot] = addr_in;
    end
endmodule

bind fakeram_256x128 cru_tb_sram_probe u_cru_tb_sram_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
