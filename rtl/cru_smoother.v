module cru_smoother (
  input clk,
  input reset,

  input measurement_valid,
  input [15:0] measurement_phase,
  input [31:0] measurement_gain,
  input [31:0] gain_backward,

  output reg forward_valid,
  output reg [31:0] forward_phase,
  output reg [31:0] forward_frequency,
  output reg [12:0] forward_interval,

  input job_valid,
  input [31:0] job_phase,
  input [31:0] job_frequency,
  input job_full,
  input job_next_valid,
  input [31:0] job_next_phase,
  input [31:0] job_next_frequency,
  input [12:0] job_next_interval,
  input job_far_valid,
  input [31:0] job_far_phase,
  input [12:0] job_far_interval,

  output reg track_valid,
  output reg [31:0] track_start,
  output reg [31:0] track_step,
  output reg lock
);

  localparam IDLE = 2'd0;
  localparam FORWARD = 2'd1;
  localparam BACKWARD = 2'd2;
  localparam FORWARD_LAST = 4'd8;
  localparam BACKWARD_LAST = 4'd13;

  // measurement interval
  reg [12:0] since;
  reg measured;

  always @(posedge clk) begin
    if (reset) begin
      since <= 13'd8191;
      measured <= 1'b0;
    end else begin
      if (measurement_valid) begin
        since <= 13'd1;
        measured <= 1'b1;
      end else if (since != 13'd8191) begin
        since <= since + 13'd1;
      end
    end
  end

  // pending work
  reg forward_pending;
  reg backward_pending;
  reg [15:0] measurement;
  reg [12:0] interval;
  reg direct;
  reg [31:0] phase_now;
  reg [31:0] frequency_now;
  reg full_now;
  reg next_valid;
  reg [31:0] phase_next;
  reg [31:0] frequency_next;
  reg [12:0] interval_next;
  reg far_valid;
  reg [31:0] phase_far;
  reg [12:0] interval_far;
  reg [15:0] alpha;
  reg [15:0] beta;
  reg [15:0] gamma;
  reg [15:0] delta;

  always @(posedge clk) begin
    if (measurement_valid) begin
      measurement <= measurement_phase;
      interval <= since;
      direct <= ~measured | (since > 13'd4096);
      alpha <= measurement_gain[15:0];
      beta <= measurement_gain[31:16];
    end
    if (job_valid) begin
      gamma <= gain_backward[15:0];
      delta <= gain_backward[31:16];
      phase_now <= job_phase;
      frequency_now <= job_frequency;
      full_now <= job_full;
      next_valid <= job_next_valid;
      phase_next <= job_next_phase;
      frequency_next <= job_next_frequency;
      interval_next <= job_next_interval;
      far_valid <= job_far_valid;
      phase_far <= job_far_phase;
      interval_far <= job_far_interval;
    end
  end

  // sequencer, forward pass first
  reg [1:0] mode;
  reg [3:0] step;
  wire start_forward;
  wire start_backward;
  wire forward_done;
  wire backward_done;

  assign start_forward = (mode == IDLE) & forward_pending;
  assign start_backward = (mode == IDLE) & ~forward_pending & backward_pending;
  assign forward_done = (mode == FORWARD) & (step == FORWARD_LAST);
  assign backward_done = (mode == BACKWARD) & (step == BACKWARD_LAST);

  always @(posedge clk) begin
    if (reset) begin
      forward_pending <= 1'b0;
      backward_pending <= 1'b0;
      mode <= IDLE;
      step <= 4'd0;
    end else begin
      if (measurement_valid) begin
        forward_pending <= 1'b1;
      end else if (start_forward) begin
        forward_pending <= 1'b0;
      end
      if (job_valid) begin
        backward_pending <= 1'b1;
      end else if (start_backward) begin
        backward_pending <= 1'b0;
      end
      if (start_forward) begin
        mode <= FORWARD;
        step <= 4'd1;
      end else if (start_backward) begin
        mode <= BACKWARD;
        step <= 4'd1;
      end else if (forward_done | backward_done) begin
        mode <= IDLE;
        step <= 4'd0;
      end else if (mode != IDLE) begin
        step <= step + 4'd1;
      end
    end
  end

  // shared multiplier, three cycles from operands to product
  reg signed [16:0] operand_a;
  reg signed [32:0] operand_b;
  reg signed [28:0] part_low;
  reg signed [28:0] part_middle;
  reg signed [27:0] part_high;
  reg [49:0] product;
  wire signed [11:0] b_low;
  wire signed [11:0] b_middle;
  wire signed [10:0] b_high;
  wire [49:0] low_extended;
  wire [49:0] middle_extended;
  wire [49:0] high_extended;

  assign b_low = {1'b0, operand_b[10:0]};
  assign b_middle = {1'b0, operand_b[21:11]};
  assign b_high = operand_b[32:22];
  assign low_extended = {{21{part_low[28]}}, part_low};
  assign middle_extended = {{10{part_middle[28]}}, part_middle, 11'd0};
  assign high_extended = {part_high, 22'd0};

  always @(posedge clk) begin
    part_low <= operand_a * b_low;
    part_middle <= operand_a * b_middle;
    part_high <= operand_a * b_high;
    product <= high_extended + middle_extended + low_extended;
  end

  wire [31:0] product_wrapped;
  wire [31:0] product_gain;
  wire [31:0] product_slow;

  assign product_wrapped = product[31:0];
  assign product_gain = product[47:16];
  assign product_slow = {{11{product[47]}}, product[47:27]};

  // working registers
  reg [31:0] phase_prev;
  reg [31:0] frequency_prev;
  reg [31:0] predicted;
  reg [31:0] predicted_now;
  reg [31:0] innovation;
  reg [31:0] corrected;
  reg [31:0] smoothed_next;
  reg [31:0] backward_error;
  reg [31:0] smoothed;
  reg [31:0] start_phase;
  reg [31:0] carry_phase;
  reg [31:0] frequency_smoothed_hold;
  reg carry_valid;
  reg streak;
  reg used_next;
  reg used_far;
  reg continuous;
  wire [31:0] error_now;
  wire [31:0] error_next;
  wire [31:0] error_back;
  wire [31:0] frequency_new;
  wire [31:0] frequency_smoothed;
  wire [31:0] error_join;
  wire [31:0] step_joined;
  wire [31:0] step_free;
  wire in_range;
  wire [13:0] lag_span;

  assign error_now = {measurement, 16'd0} - predicted;
  assign error_next = phase_far - predicted;
  assign error_back = smoothed_next - predicted_now;
  assign frequency_new = frequency_prev + product_slow;
  assign frequency_smoothed = frequency_now + product_slow;
  assign step_joined = {{12{error_join[31]}}, error_join[31:12]};
  assign step_free = {frequency_smoothed_hold[31], frequency_smoothed_hold[31:1]};
  assign in_range = (innovation[31:27] == 5'b00000) | (innovation[31:27] == 5'b11111) | (innovation == 32'h08000000);
  assign lag_span = {1'b0, interval_next} + {1'b0, interval_far};
  assign error_join = smoothed_next - start_phase;

  // operands
  always @(posedge clk) begin
    if (start_forward) begin
      operand_a <= {3'b000, interval, 1'b0};
      operand_b <= {frequency_prev[31], frequency_prev};
    end else if (start_backward) begin
      operand_a <= {3'b000, interval_far, 1'b0};
      operand_b <= {frequency_next[31], frequency_next};
    end else if (mode == FORWARD) begin
      if (step == 4'd4) begin
        operand_a <= {1'b0, alpha};
        operand_b <= {error_now[31], error_now};
      end else if (step == 4'd5) begin
        operand_a <= {1'b0, beta};
        operand_b <= {innovation[31], innovation};
      end
    end else if (mode == BACKWARD) begin
      if (step == 4'd1) begin
        operand_a <= {3'b000, interval_next, 1'b0};
        operand_b <= {frequency_now[31], frequency_now};
      end else if (step == 4'd4) begin
        operand_a <= {1'b0, gamma};
        operand_b <= {error_next[31], error_next};
      end else if (step == 4'd8) begin
        operand_a <= {1'b0, gamma};
        operand_b <= {error_back[31], error_back};
      end else if (step == 4'd9) begin
        operand_a <= {1'b0, delta};
        operand_b <= {backward_error[31], backward_error};
      end
    end
  end

  // predictions from the first product
  always @(posedge clk) begin
    if (step == 4'd3) begin
      predicted <= ((mode == FORWARD) ? phase_prev : phase_next) + product_wrapped;
    end
  end

  // forward pass
  always @(posedge clk) begin
    if (mode == FORWARD) begin
      if (step == 4'd4) begin
        innovation <= error_now;
      end
      if (step == 4'd7) begin
        corrected <= predicted + product_gain;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      phase_prev <= 32'd0;
      frequency_prev <= 32'd0;
      lock <= 1'b0;
      streak <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward_done;
      if (forward_done) begin
        if (direct) begin
          phase_prev <= {measurement, 16'd0};
          forward_phase <= {measurement, 16'd0};
          forward_frequency <= frequency_prev;
          lock <= 1'b0;
          streak <= 1'b0;
        end else begin
          phase_prev <= corrected;
          frequency_prev <= frequency_new;
          forward_phase <= corrected;
          forward_frequency <= frequency_new;
          lock <= in_range & (lock | streak);
          streak <= in_range;
        end
        forward_interval <= interval;
      end
    end
  end

  // backward pass
  always @(posedge clk) begin
    if (mode == BACKWARD) begin
      if (step == 4'd1) begin
        used_next <= next_valid & (interval_next <= 13'd2072);
        used_far <= next_valid & far_valid & (interval_far <= 13'd4096) & (lag_span <= 14'd2072);
        continuous <= next_valid & (interval_next == 13'd1024) & full_now;
      end
      if (step == 4'd4) begin
        predicted_now <= phase_now + product_wrapped;
      end
      if (step == 4'd7) begin
        smoothed_next <= used_far ? phase_next + product_gain : phase_next;
      end
      if (step == 4'd8) begin
        backward_error <= error_back;
      end
      if (step == 4'd11) begin
        smoothed <= used_next ? phase_now + product_gain : phase_now;
      end
      if (step == 4'd12) begin
        frequency_smoothed_hold <= used_next ? frequency_smoothed : frequency_now;
        start_phase <= carry_valid ? carry_phase : smoothed;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      track_valid <= backward_done;
      if (backward_done) begin
        track_start <= start_phase;
        track_step <= continuous ? step_joined : step_free;
        carry_valid <= continuous;
        carry_phase <= smoothed_next;
      end
    end
  end

endmodule
