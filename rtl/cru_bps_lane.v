module cru_bps_lane #(
  parameter TEST_PHASES = 16,
  parameter INDEX = 0
) (
  input clk,
  input [15:0] copy,
  input [1:0] mod,
  input pilot,
  input [1:0] pilot_code,
  output [10:0] distance
);

  localparam LATENCY = 3;

  wire [15:0] phase_unused;
  wire [4:0] rank_unused;
  wire signed [8:0] cb;
  wire signed [8:0] sb;

  cru_test_phase_table #(
    .TEST_PHASES(TEST_PHASES),
    .INDEX(INDEX)
  ) table_entry (
    .phi(phase_unused),
    .cb(cb),
    .sb(sb),
    .rank(rank_unused)
  );

  // test rotation
  wire signed [7:0] copy_i = copy[7:0];
  wire signed [7:0] copy_q = copy[15:8];
  wire signed [16:0] product_i = copy_i * cb + copy_q * sb;
  wire signed [16:0] product_q = copy_q * cb - copy_i * sb;

  // ties away from zero
  wire signed [16:0] biased_i = product_i + 17'sd64 - {16'd0, product_i[16]};
  wire signed [16:0] biased_q = product_q + 17'sd64 - {16'd0, product_q[16]};

  reg signed [8:0] rotated_i;
  reg signed [8:0] rotated_q;
  reg [1:0] mod_1;
  reg pilot_1;
  reg [1:0] code_1;

  always @(posedge clk) begin
    rotated_i <= biased_i[15:7];
    rotated_q <= biased_q[15:7];
    mod_1 <= mod;
    pilot_1 <= pilot;
    code_1 <= pilot_code;
  end

  // decision error
  function [5:0] error_size;
    input [8:0] y;
    input [1:0] modulation;
    input is_pilot;
    input negative;
    reg [9:0] decision;
    reg [9:0] error;
    reg [9:0] size;
    begin
      if (is_pilot)
        decision = negative ? -10'd32 : 10'd32;
      else if (y[8] != y[7] || y[7] != y[6])
        case (modulation)
          2'd0: decision = y[8] ? -10'd32 : 10'd32;
          2'd1: decision = y[8] ? -10'd48 : 10'd48;
          default: decision = y[8] ? -10'd56 : 10'd56;
        endcase
      else
        case (modulation)
          2'd0: decision = {y[8], y[8:6], 1'b1, 5'd0};
          2'd1: decision = {y[8], y[8:5], 1'b1, 4'd0};
          default: decision = {y[8], y[8:4], 1'b1, 3'd0};
        endcase
      error = {y[8], y} - decision;
      size = error[9] ? -error : error;
      error_size = (size > 10'd46) ? 6'd46 : size[5:0];
    end
  endfunction

  wire [5:0] error_i = error_size(rotated_i, mod_1, pilot_1, code_1[0]);
  wire [5:0] error_q = error_size(rotated_q, mod_1, pilot_1, code_1[1]);

  reg [5:0] error_i_2;
  reg [5:0] error_q_2;

  always @(posedge clk) begin
    error_i_2 <= error_i;
    error_q_2 <= error_q;
  end

  // squared distance
  wire [12:0] square_sum = error_i_2 * error_i_2 + error_q_2 * error_q_2;

  reg [10:0] distance_3;

  always @(posedge clk) begin
    distance_3 <= (square_sum > 13'd2047) ? 11'd2047 : square_sum[10:0];
  end

  assign distance = distance_3;

endmodule
