module cru_smoother (
  input clk,
  input work_clk,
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
  output reg lock,
  output busy
);

  localparam IDLE = 2'd0;
  localparam FORWARD = 2'd1;
  localparam BACKWARD = 2'd2;
  localparam FORWARD_LAST = 4'd8;
  localparam BACKWARD_LAST = 4'd13;

  // measurement interval, on the free clock: it counts every cycle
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
  reg [11:0] direct;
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

  always @(posedge work_clk) begin
    if (measurement_valid) begin
      measurement <= measurement_phase;
      interval <= since;
      direct <= {12{~measured | (since > 13'd4096)}};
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

  // work in hand, or a result pulse that the next edge clears; with the inputs'
  // valid strobes this is the enable of the smoother's gate
  assign busy = forward_pending | backward_pending | (mode != IDLE) | forward_valid | track_valid;

  assign start_forward = (mode == IDLE) & forward_pending;
  assign start_backward = (mode == IDLE) & ~forward_pending & backward_pending;
  assign forward_done = (mode == FORWARD) & (step == FORWARD_LAST);
  assign backward_done = (mode == BACKWARD) & (step == BACKWARD_LAST);

  always @(posedge work_clk) begin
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

  // Each operand copy meets one half of the other operand, so that every
  // register bit feeds a quarter of a part product.
  function signed [28:0] part_product;
    input [16:0] a_by_low;
    input [16:0] a_by_high;
    input [11:0] b_by_low;
    input [11:0] b_by_high;
    reg signed [28:0] low_low;
    reg signed [28:0] high_low;
    reg signed [28:0] low_high;
    reg signed [28:0] high_high;
    begin
      low_low = $signed({1'b0, a_by_low[8:0]}) * $signed({1'b0, b_by_low[5:0]});
      high_low = $signed(a_by_low[16:9]) * $signed({1'b0, b_by_high[5:0]});
      low_high = $signed({1'b0, a_by_high[8:0]}) * $signed(b_by_low[11:6]);
      high_high = $signed(a_by_high[16:9]) * $signed(b_by_high[11:6]);
      part_product = low_low + (high_low <<< 9) + (low_high <<< 6) + (high_high <<< 15);
    end
  endfunction

  // shared multiplier, three cycles from operands to product
  // operand_a has two copies for each part product, operand_b one for each half of operand_a
  reg [16:0] operand_a [0:5];
  reg [32:0] operand_b [0:1];
  reg signed [28:0] part_low;
  reg signed [28:0] part_middle;
  reg signed [27:0] part_high;
  reg [49:0] product;
  reg [1:0] product_sign;
  wire [11:0] b_low [0:1];
  wire [11:0] b_middle [0:1];
  wire [11:0] b_high [0:1];
  wire [28:0] high_product;
  wire [49:0] low_extended;
  wire [49:0] middle_extended;
  wire [49:0] high_extended;
  wire [49:0] product_sum;

  assign b_low[0] = {1'b0, operand_b[0][10:0]};
  assign b_low[1] = {1'b0, operand_b[1][10:0]};
  assign b_middle[0] = {1'b0, operand_b[0][21:11]};
  assign b_middle[1] = {1'b0, operand_b[1][21:11]};
  assign b_high[0] = {operand_b[0][32], operand_b[0][32:22]};
  assign b_high[1] = {operand_b[1][32], operand_b[1][32:22]};
  assign high_product = part_product(operand_a[4], operand_a[5], b_high[0], b_high[1]);
  assign low_extended = {{21{part_low[28]}}, part_low};
  assign middle_extended = {{10{part_middle[28]}}, part_middle, 11'd0};
  assign high_extended = {part_high, 22'd0};
  assign product_sum = high_extended + middle_extended + low_extended;

  always @(posedge work_clk) begin
    part_low <= part_product(operand_a[0], operand_a[1], b_low[0], b_low[1]);
    part_middle <= part_product(operand_a[2], operand_a[3], b_middle[0], b_middle[1]);
    part_high <= high_product[27:0];
    product <= product_sum;
    product_sign <= {2{product_sum[47]}};
  end

  wire [31:0] product_wrapped;
  wire [31:0] product_gain;
  wire [31:0] product_slow;
  wire [31:0] product_slow_copy;

  assign product_wrapped = product[31:0];
  assign product_gain = product[47:16];
  // product_sign has two copies of product[47], one for the sign extension into each adder
  assign product_slow = {{11{product_sign[0]}}, product[47:27]};
  assign product_slow_copy = {{11{product_sign[1]}}, product[47:27]};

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
  reg [3:0] carry_valid;
  reg streak;
  reg streak_before;
  reg [7:0] used_next;
  reg [3:0] used_far;
  reg [3:0] continuous;
  wire [31:0] error_now;
  wire [31:0] error_next;
  wire [31:0] error_back;
  wire [31:0] frequency_new;
  wire [31:0] frequency_smoothed;
  wire [31:0] error_join;
  wire [31:0] phase_next_gained;
  wire [31:0] phase_now_gained;
  wire [31:0] step_joined;
  wire [31:0] step_free;
  wire in_range;
  wire [13:0] lag_span;

  assign error_now = {measurement, 16'd0} - predicted;
  assign error_next = phase_far - predicted;
  assign error_back = smoothed_next - predicted_now;
  assign frequency_new = frequency_prev + product_slow;
  assign frequency_smoothed = frequency_now + product_slow_copy;
  assign step_joined = {{12{error_join[31]}}, error_join[31:12]};
  assign step_free = {frequency_smoothed_hold[31], frequency_smoothed_hold[31:1]};
  assign in_range = (innovation[31:27] == 5'b00000) | (innovation[31:27] == 5'b11111) | (innovation == 32'h08000000);
  assign lag_span = {1'b0, interval_next} + {1'b0, interval_far};
  assign error_join = smoothed_next - start_phase;
  assign phase_next_gained = phase_next + product_gain;
  assign phase_now_gained = phase_now + product_gain;

  // operands, the same value into every copy
  reg operand_load;
  reg [16:0] operand_a_next;
  reg [32:0] operand_b_next;
  integer k;

  always @(*) begin
    operand_load = 1'b0;
    operand_a_next = 17'd0;
    operand_b_next = 33'd0;
    if (start_forward) begin
      operand_load = 1'b1;
      operand_a_next = {3'b000, interval, 1'b0};
      operand_b_next = {frequency_prev[31], frequency_prev};
    end else if (start_backward) begin
      operand_load = 1'b1;
      operand_a_next = {3'b000, interval_far, 1'b0};
      operand_b_next = {frequency_next[31], frequency_next};
    end else if (mode == FORWARD) begin
      if (step == 4'd4) begin
        operand_load = 1'b1;
        operand_a_next = {1'b0, alpha};
        operand_b_next = {error_now[31], error_now};
      end else if (step == 4'd5) begin
        operand_load = 1'b1;
        operand_a_next = {1'b0, beta};
        operand_b_next = {innovation[31], innovation};
      end
    end else if (mode == BACKWARD) begin
      if (step == 4'd1) begin
        operand_load = 1'b1;
        operand_a_next = {3'b000, interval_next, 1'b0};
        operand_b_next = {frequency_now[31], frequency_now};
      end else if (step == 4'd4) begin
        operand_load = 1'b1;
        operand_a_next = {1'b0, gamma};
        operand_b_next = {error_next[31], error_next};
      end else if (step == 4'd8) begin
        operand_load = 1'b1;
        operand_a_next = {1'b0, gamma};
        operand_b_next = {error_back[31], error_back};
      end else if (step == 4'd9) begin
        operand_load = 1'b1;
        operand_a_next = {1'b0, delta};
        operand_b_next = {backward_error[31], backward_error};
      end
    end
  end

  always @(posedge work_clk) begin
    if (operand_load) begin
      for (k = 0; k < 6; k = k + 1) begin
        operand_a[k] <= operand_a_next;
      end
      for (k = 0; k < 2; k = k + 1) begin
        operand_b[k] <= operand_b_next;
      end
    end
  end

  // predictions from the first product
  always @(posedge work_clk) begin
    if (step == 4'd3) begin
      predicted <= ((mode == FORWARD) ? phase_prev : phase_next) + product_wrapped;
    end
  end

  // forward pass
  always @(posedge work_clk) begin
    if (mode == FORWARD) begin
      if (step == 4'd4) begin
        innovation <= error_now;
      end
      if (step == 4'd7) begin
        corrected <= predicted + product_gain;
      end
    end
  end

  always @(posedge work_clk) begin
    if (reset) begin
      phase_prev <= 32'd0;
      frequency_prev <= 32'd0;
      lock <= 1'b0;
      streak <= 1'b0;
      streak_before <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward_done;
      // Each copy of direct selects one byte of forward_frequency or frequency_prev,
      // or one byte of phase_prev and forward_phase, which share their select.
      if (forward_done) begin
        phase_prev[7:0] <= direct[0] ? 8'd0 : corrected[7:0];
        phase_prev[15:8] <= direct[1] ? 8'd0 : corrected[15:8];
        phase_prev[23:16] <= direct[2] ? measurement[7:0] : corrected[23:16];
        phase_prev[31:24] <= direct[3] ? measurement[15:8] : corrected[31:24];
        forward_phase[7:0] <= direct[0] ? 8'd0 : corrected[7:0];
        forward_phase[15:8] <= direct[1] ? 8'd0 : corrected[15:8];
        forward_phase[23:16] <= direct[2] ? measurement[7:0] : corrected[23:16];
        forward_phase[31:24] <= direct[3] ? measurement[15:8] : corrected[31:24];
        forward_frequency[7:0] <= direct[4] ? frequency_prev[7:0] : frequency_new[7:0];
        forward_frequency[15:8] <= direct[5] ? frequency_prev[15:8] : frequency_new[15:8];
        forward_frequency[23:16] <= direct[6] ? frequency_prev[23:16] : frequency_new[23:16];
        forward_frequency[31:24] <= direct[7] ? frequency_prev[31:24] : frequency_new[31:24];
        if (~direct[8]) begin
          frequency_prev[7:0] <= frequency_new[7:0];
        end
        if (~direct[9]) begin
          frequency_prev[15:8] <= frequency_new[15:8];
        end
        if (~direct[10]) begin
          frequency_prev[23:16] <= frequency_new[23:16];
        end
        if (~direct[11]) begin
          frequency_prev[31:24] <= frequency_new[31:24];
        end
        // A third outlier in a row clears the lock, because holding it needs one of
        // the two earlier innovations in range. streak_before is not cleared by a
        // direct load: it is read only while lock is set, which the load clears and
        // which takes two in-range innovations to set again.
        lock <= ~direct[11] & (in_range & (lock | streak) | lock & (streak | streak_before));
        streak <= ~direct[11] & in_range;
        streak_before <= streak;
        forward_interval <= interval;
      end
    end
  end

  // backward pass
  always @(posedge work_clk) begin
    if (mode == BACKWARD) begin
      if (step == 4'd1) begin
        used_next <= {8{next_valid & (interval_next <= 13'd2072)}};
        used_far <= {4{next_valid & far_valid & (interval_far <= 13'd4096) & (lag_span <= 14'd2072)}};
        continuous <= {4{next_valid & (interval_next == 13'd1024) & full_now}};
      end
      if (step == 4'd4) begin
        predicted_now <= phase_now + product_wrapped;
      end
      if (step == 4'd7) begin
        smoothed_next[7:0] <= used_far[0] ? phase_next_gained[7:0] : phase_next[7:0];
        smoothed_next[15:8] <= used_far[1] ? phase_next_gained[15:8] : phase_next[15:8];
        smoothed_next[23:16] <= used_far[2] ? phase_next_gained[23:16] : phase_next[23:16];
        smoothed_next[31:24] <= used_far[3] ? phase_next_gained[31:24] : phase_next[31:24];
      end
      if (step == 4'd8) begin
        backward_error <= error_back;
      end
      if (step == 4'd11) begin
        smoothed[7:0] <= used_next[0] ? phase_now_gained[7:0] : phase_now[7:0];
        smoothed[15:8] <= used_next[1] ? phase_now_gained[15:8] : phase_now[15:8];
        smoothed[23:16] <= used_next[2] ? phase_now_gained[23:16] : phase_now[23:16];
        smoothed[31:24] <= used_next[3] ? phase_now_gained[31:24] : phase_now[31:24];
      end
      if (step == 4'd12) begin
        frequency_smoothed_hold[7:0] <= used_next[4] ? frequency_smoothed[7:0] : frequency_now[7:0];
        frequency_smoothed_hold[15:8] <= used_next[5] ? frequency_smoothed[15:8] : frequency_now[15:8];
        frequency_smoothed_hold[23:16] <= used_next[6] ? frequency_smoothed[23:16] : frequency_now[23:16];
        frequency_smoothed_hold[31:24] <= used_next[7] ? frequency_smoothed[31:24] : frequency_now[31:24];
        start_phase[7:0] <= carry_valid[0] ? carry_phase[7:0] : smoothed[7:0];
        start_phase[15:8] <= carry_valid[1] ? carry_phase[15:8] : smoothed[15:8];
        start_phase[23:16] <= carry_valid[2] ? carry_phase[23:16] : smoothed[23:16];
        start_phase[31:24] <= carry_valid[3] ? carry_phase[31:24] : smoothed[31:24];
      end
    end
  end

  always @(posedge work_clk) begin
    if (reset) begin
      carry_valid <= 4'd0;
      track_valid <= 1'b0;
    end else begin
      track_valid <= backward_done;
      if (backward_done) begin
        track_start <= start_phase;
        track_step[7:0] <= continuous[0] ? step_joined[7:0] : step_free[7:0];
        track_step[15:8] <= continuous[1] ? step_joined[15:8] : step_free[15:8];
        track_step[23:16] <= continuous[2] ? step_joined[23:16] : step_free[23:16];
        track_step[31:24] <= continuous[3] ? step_joined[31:24] : step_free[31:24];
        carry_valid <= continuous;
        carry_phase <= smoothed_next;
      end
    end
  end

endmodule
