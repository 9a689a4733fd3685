module cru_slip (
  input clk,
  input reset,
  input [15:0] residual_early,
  input [15:0] residual_late,
  input frame_first,
  output [15:0] corrected_early,
  output [15:0] corrected_late,
  output [15:0] corrected_early_copy,
  output [15:0] corrected_late_copy,
  output slip,
  output slip_dir
);

  localparam LATENCY = 2;

  // unwrap steps against the symbol before
  function [1:0] turn_step;
    input [15:0] residual;
    input [15:0] previous;
    reg [15:0] difference;
    begin
      difference = residual - previous;
      if (!difference[15] && difference > 16'd8192)
        turn_step = 2'b11;
      else if (difference[15] && difference < 16'he000)
        turn_step = 2'b01;
      else
        turn_step = 2'b00;
    end
  endfunction

  reg [15:0] previous_late;
  reg [1:0] step_early;
  reg [1:0] step_late;
  reg [15:0] residual_early_1;
  reg [15:0] residual_late_1;
  reg first_1;

  // pairs seen in reset give no steps, so the count starts from the first pair after it
  always @(posedge clk) begin
    if (reset) begin
      previous_late <= 16'd0;
      step_early <= 2'd0;
      step_late <= 2'd0;
    end else begin
      previous_late <= residual_late;
      step_early <= turn_step(residual_early, previous_late);
      step_late <= turn_step(residual_late, residual_early);
    end
    residual_early_1 <= residual_early;
    residual_late_1 <= residual_late;
    first_1 <= frame_first;
  end

  // quarter-turn count, cleared at a frame's first symbol
  reg [1:0] turns;

  wire [1:0] turns_early = turns + step_early;
  wire [1:0] kept_early = first_1 ? 2'd0 : turns_early;
  wire [1:0] turns_late = kept_early + step_late;

  reg [15:0] corrected_early_2;
  reg [15:0] corrected_late_2;
  reg [15:0] corrected_early_2_copy;
  reg [15:0] corrected_late_2_copy;
  reg slip_2;
  reg slip_dir_2;

  always @(posedge clk) begin
    if (reset)
      turns <= 2'd0;
    else
      turns <= turns_late;
    corrected_early_2 <= {residual_early_1[15:14] + kept_early, residual_early_1[13:0]};
    corrected_late_2 <= {residual_late_1[15:14] + turns_late, residual_late_1[13:0]};
    corrected_early_2_copy <= {residual_early_1[15:14] + kept_early, residual_early_1[13:0]};
    corrected_late_2_copy <= {residual_late_1[15:14] + turns_late, residual_late_1[13:0]};
    slip_2 <= first_1 & (turns_early != 2'd0);
    slip_dir_2 <= first_1 & turns_early[1];
  end

  assign corrected_early = corrected_early_2;
  assign corrected_late = corrected_late_2;
  assign corrected_early_copy = corrected_early_2_copy;
  assign corrected_late_copy = corrected_late_2_copy;
  assign slip = slip_2;
  assign slip_dir = slip_dir_2;

endmodule
