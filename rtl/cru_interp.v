module cru_interp (
  input clk,
  input reset,
  input rd_valid,
  input rd_sof,
  input [31:0] rd_phase_start,
  input [31:0] rd_phase_step,
  output [7:0] coarse_early,
  output [7:0] coarse_late,
  output [23:0] table_early,
  output [23:0] table_late
);

  localparam LATENCY = 2;

  // track of the earlier symbol, loaded at symbol -31 half steps from the pilot centre
  reg [31:0] theta;
  reg [31:0] step;

  always @(posedge clk) begin
    if (reset) begin
      theta <= 32'd0;
      step <= 32'd0;
    end else if (rd_sof) begin
      theta <= rd_phase_start - {rd_phase_step[26:0], 5'd0} + rd_phase_step;
      step <= rd_phase_step;
    end else if (rd_valid) begin
      theta <= theta + {step[29:0], 2'd0};
    end
  end

  // nearest 1/256 turn
  wire [31:0] theta_late = theta + {step[30:0], 1'b0} + 32'h00800000;
  wire [31:0] theta_early = theta + 32'h00800000;

  // three more copies of each index, one for each half of the two coarse tables
  reg [7:0] index_early;
  reg [7:0] index_late;
  reg [23:0] index_early_copy;
  reg [23:0] index_late_copy;

  always @(posedge clk) begin
    index_early <= theta_early[31:24];
    index_late <= theta_late[31:24];
    index_early_copy <= {3{theta_early[31:24]}};
    index_late_copy <= {3{theta_late[31:24]}};
  end

  assign coarse_early = index_early;
  assign coarse_late = index_late;
  assign table_early = index_early_copy;
  assign table_late = index_late_copy;

endmodule
