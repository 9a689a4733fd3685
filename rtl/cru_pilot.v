module cru_pilot (
  input clk,
  input reset,
  input start,
  input [63:0] data,
  input [63:0] pattern,
  output reg busy,
  output reg done,
  output reg [15:0] phase
);

  localparam LATENCY = 37;

  reg [5:0] step;
  reg [3:0] iteration;
  reg [59:0] codes;
  reg [17:0] term_early_i;
  reg [17:0] term_early_q;
  reg [17:0] term_late_i;
  reg [17:0] term_late_q;
  reg [18:0] pair_i;
  reg [18:0] pair_q;
  reg [23:0] sum_i;
  reg [23:0] sum_q;
  reg sum_i_sign;
  reg sum_i_sign_for_x;
  reg [25:0] x;
  reg [25:0] y;
  reg [3:0] y_sign;
  reg [19:0] angle;
  reg [3:0] iteration_for_x [0:4];
  reg [3:0] iteration_for_y [0:4];
  integer k;

  // sequence
  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= 6'd1;
    end else begin
      done <= busy & (step == 6'd35);
      if (busy) begin
        step <= step + 6'd1;
      end
      if (step == 6'd35) begin
        busy <= 1'b0;
      end
    end
  end

  // pilot codes of this cycle
  wire [3:0] code;
  wire [17:0] early_i;
  wire [17:0] early_q;
  wire [17:0] late_i;
  wire [17:0] late_q;

  assign code = start ? pattern[3:0] : codes[3:0];
  assign early_i = {{2{data[15]}}, data[15:0]};
  assign early_q = {{2{data[31]}}, data[31:16]};
  assign late_i = {{2{data[47]}}, data[47:32]};
  assign late_q = {{2{data[63]}}, data[63:48]};

  always @(posedge clk) begin
    codes <= start ? pattern[63:4] : {4'd0, codes[59:4]};
  end

  // correlation
  always @(posedge clk) begin
    term_early_i <= (code[0] ? -early_i : early_i) + (code[1] ? -early_q : early_q);
    term_early_q <= (code[0] ? -early_q : early_q) - (code[1] ? -early_i : early_i);
    term_late_i <= (code[2] ? -late_i : late_i) + (code[3] ? -late_q : late_q);
    term_late_q <= (code[2] ? -late_q : late_q) - (code[3] ? -late_i : late_i);
  end

  always @(posedge clk) begin
    pair_i <= {term_early_i[17], term_early_i} + {term_late_i[17], term_late_i};
    pair_q <= {term_early_q[17], term_early_q} + {term_late_q[17], term_late_q};
  end

  // sum_i_sign is a copy of sum_i[23] for the start of y and angle, and
  // sum_i_sign_for_x for the start of x
  wire [23:0] sum_i_first;
  wire [23:0] sum_i_added;

  assign sum_i_first = {{5{pair_i[18]}}, pair_i};
  assign sum_i_added = sum_i + {{5{pair_i[18]}}, pair_i};

  always @(posedge clk) begin
    if (step == 6'd2) begin
      sum_i <= sum_i_first;
      sum_i_sign <= sum_i_first[23];
      sum_i_sign_for_x <= sum_i_first[23];
      sum_q <= {{5{pair_q[18]}}, pair_q};
    end else if (step >= 6'd3 && step <= 6'd17) begin
      sum_i <= sum_i_added;
      sum_i_sign <= sum_i_added[23];
      sum_i_sign_for_x <= sum_i_added[23];
      sum_q <= sum_q + {{5{pair_q[18]}}, pair_q};
    end
  end

  // arctangent, one rotation a cycle
  reg [19:0] arc;
  wire [25:0] wide_i;
  wire [25:0] wide_q;
  wire signed [25:0] x_signed;
  wire signed [25:0] y_signed;
  wire [25:0] x_by_copy [0:4];
  wire [25:0] y_by_copy [0:4];
  wire [25:0] x_shifted;
  wire [25:0] y_shifted;
  wire [25:0] y_start;
  wire [25:0] y_up;
  wire [25:0] x_step;
  wire [25:0] y_down;
  wire [19:0] rounded;

  always @(*) begin
    case (iteration)
      4'd0: arc = 20'd131072;
      4'd1: arc = 20'd77376;
      4'd2: arc = 20'd40884;
      4'd3: arc = 20'd20753;
      4'd4: arc = 20'd10417;
      4'd5: arc = 20'd5213;
      4'd6: arc = 20'd2607;
      4'd7: arc = 20'd1304;
      4'd8: arc = 20'd652;
      4'd9: arc = 20'd326;
      4'd10: arc = 20'd163;
      4'd11: arc = 20'd81;
      4'd12: arc = 20'd41;
      4'd13: arc = 20'd20;
      4'd14: arc = 20'd10;
      default: arc = 20'd5;
    endcase
  end

  assign wide_i = {{2{sum_i[23]}}, sum_i};
  assign wide_q = {{2{sum_q[23]}}, sum_q};
  assign x_signed = x;
  assign y_signed = y;
  assign rounded = angle + 20'd8;

  // Each shifter slice takes its own copy of iteration, and each of x, y and
  // angle its own copy of the sign of y.
  assign x_by_copy[0] = x_signed >>> iteration_for_x[0];
  assign x_by_copy[1] = x_signed >>> iteration_for_x[1];
  assign x_by_copy[2] = x_signed >>> iteration_for_x[2];
  assign x_by_copy[3] = x_signed >>> iteration_for_x[3];
  assign x_by_copy[4] = x_signed >>> iteration_for_x[4];
  assign y_by_copy[0] = y_signed >>> iteration_for_y[0];
  assign y_by_copy[1] = y_signed >>> iteration_for_y[1];
  assign y_by_copy[2] = y_signed >>> iteration_for_y[2];
  assign y_by_copy[3] = y_signed >>> iteration_for_y[3];
  assign y_by_copy[4] = y_signed >>> iteration_for_y[4];
  assign x_shifted = {x_by_copy[4][25:20], x_by_copy[3][19:15], x_by_copy[2][14:10], x_by_copy[1][9:5], x_by_copy[0][4:0]};
  assign y_shifted = {y_by_copy[4][25:20], y_by_copy[3][19:15], y_by_copy[2][14:10], y_by_copy[1][9:5], y_by_copy[0][4:0]};
  assign y_start = sum_i_sign ? -wide_q : wide_q;
  assign y_up = y + x_shifted;

  // x takes y_shifted, or its complement plus one, with the sign of y split
  // over the two halves
  assign x_step = {y_shifted[25:13] ^ {13{y_sign[3]}}, y_shifted[12:0] ^ {13{y_sign[0]}}};
  assign y_down = y - x_shifted;

  always @(posedge clk) begin
    if (step == 6'd18) begin
      x <= sum_i_sign_for_x ? -wide_i : wide_i;
      y <= y_start;
      y_sign <= {4{y_start[25]}};
      angle <= sum_i_sign ? 20'd524288 : 20'd0;
      iteration <= 4'd0;
      for (k = 0; k < 5; k = k + 1) begin
        iteration_for_x[k] <= 4'd0;
        iteration_for_y[k] <= 4'd0;
      end
    end else if (step >= 6'd19 && step <= 6'd34) begin
      x <= x + x_step + {25'd0, y_sign[0]};
      if (~y_sign[1]) begin
        y <= y_down;
        y_sign <= {4{y_down[25]}};
      end else begin
        y <= y_up;
        y_sign <= {4{y_up[25]}};
      end
      if (~y_sign[2]) begin
        angle <= angle + arc;
      end else begin
        angle <= angle - arc;
      end
      iteration <= iteration + 4'd1;
      for (k = 0; k < 5; k = k + 1) begin
        iteration_for_x[k] <= iteration_for_x[k] + 4'd1;
        iteration_for_y[k] <= iteration_for_y[k] + 4'd1;
      end
    end
    if (step == 6'd35) begin
      phase <= rounded[19:4];
    end
  end

endmodule
