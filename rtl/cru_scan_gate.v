module cru_scan_gate (
  input [16:0] chain_end,
  input scan_en,
  output [16:0] scan_out
);

  // The layout ties chain_end until stitching and then moves each chain's
  // last register onto its gate. The gates hold every scan output at 0 in
  // functional mode, so the outputs stay quiet and untimed there.
  genvar chain;
  generate
    for (chain = 0; chain < 17; chain = chain + 1) begin : gate
      AND2x2_ASAP7_75t_L output_and (
        .A(chain_end[chain]),
        .B(scan_en),
        .Y(scan_out[chain])
      );
    end
  endgenerate

endmodule
