module cru_bps_window (
  input clk,
  input reset,
  input valid,
  input [10:0] distance_early,
  input [10:0] distance_late,
  output [15:0] sum_early,
  output [15:0] sum_late
);

  localparam LATENCY = 9;

  // entering pair, zero outside frames and in reset
  wire keep = valid & ~reset;
  wire [10:0] entering_early = keep ? distance_early : 11'd0;
  wire [10:0] entering_late = keep ? distance_late : 11'd0;

  // pair history
  reg [21:0] history [1:16];
  integer stage;

  always @(posedge clk) begin
    history[1] <= {entering_late, entering_early};
    for (stage = 2; stage <= 16; stage = stage + 1)
      history[stage] <= history[stage - 1];
  end

  wire [10:0] leaving_early = history[16][10:0];
  wire [10:0] leaving_late = history[16][21:11];
  wire [10:0] previous_early = history[15][10:0];

  // pair sums ahead of the loop
  wire [11:0] entering_pair = entering_early + entering_late;
  wire [11:0] leaving_pair = leaving_early + leaving_late;

  reg [15:0] step_early;
  reg [15:0] step_late;

  always @(posedge clk) begin
    step_early <= {4'd0, entering_pair} - {4'd0, leaving_pair};
    step_late <= {4'd0, entering_pair} - {4'd0, leaving_pair} - {5'd0, previous_early};
  end

  // running sum
  reg [15:0] window_early;
  reg [15:0] window_late;

  always @(posedge clk) begin
    if (reset)
      window_early <= 16'd0;
    else
      window_early <= window_early + step_early;
  end

  always @(posedge clk)
    window_late <= window_early + step_late + {5'd0, entering_early};

  assign sum_early = window_early;
  assign sum_late = window_late;

endmodule
