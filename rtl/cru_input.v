module cru_input (
  input clk,
  input record_clk,
  input reset,

  input eq_valid,
  input eq_sof,
  input [1:0] eq_mod,
  input [63:0] eq_data,

  input accept_open,
  input [63:0] active_pattern,
  input [31:0] active_gain_forward,
  input [11:0] position,

  output frame_accepted,
  output frame_error,
  output [63:0] write_data,
  output write_valid,
  output reg pilot_start,
  output reg [63:0] pilot_data,

  input pilot_done,
  output measurement_valid,
  output reg [31:0] measurement_gain,

  input forward_valid,
  input [31:0] forward_phase,
  input [31:0] forward_frequency,
  input [12:0] forward_interval,

  output reg job_valid,
  output [31:0] job_phase,
  output [31:0] job_frequency,
  output job_full,
  output job_next_valid,
  output [31:0] job_next_phase,
  output [31:0] job_next_frequency,
  output [12:0] job_next_interval,
  output job_far_valid,
  output [31:0] job_far_phase,
  output [12:0] job_far_interval,

  input track_valid,
  input [31:0] track_start,
  input [31:0] track_step,

  output reg rd_valid,
  output reg rd_sof,
  output reg [1:0] rd_mod,
  output reg rd_pilot,
  output reg [3:0] rd_pilot_code,
  output reg [31:0] rd_phase_start,
  output reg [31:0] rd_phase_step
);

  // port registers
  reg valid_port;
  reg sof_port;
  reg [1:0] mod_port;
  reg [63:0] data_port;

  always @(posedge clk) begin
    valid_port <= eq_valid;
    sof_port <= eq_sof;
    mod_port <= eq_mod;
    data_port <= eq_data;
  end

  // frame acceptance
  reg frame_open;
  reg [9:0] frame_index;
  reg [10:0] since_accept;
  wire sof_seen;
  wire spacing_met;
  wire accept;
  wire continue_frame;
  wire in_frame;

  assign sof_seen = valid_port & sof_port;
  assign spacing_met = since_accept[10];
  assign accept = sof_seen & spacing_met & accept_open & ~reset;
  assign continue_frame = frame_open & valid_port;
  assign in_frame = accept | continue_frame;

  assign frame_accepted = accept;
  assign frame_error = (sof_seen & ~spacing_met) | (frame_open & ~valid_port);
  assign write_data = {64{in_frame}} & data_port;
  assign write_valid = in_frame;

  always @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_index <= 10'd0;
      since_accept <= 11'd1024;
    end else begin
      if (accept) begin
        frame_open <= 1'b1;
        frame_index <= 10'd1;
      end else if (continue_frame) begin
        frame_open <= (frame_index != 10'd1023);
        frame_index <= frame_index + 10'd1;
      end else begin
        frame_open <= 1'b0;
      end
      if (accept) begin
        since_accept <= 11'd1;
      end else if (~since_accept[10]) begin
        since_accept <= since_accept + 11'd1;
      end
    end
  end

  // pilot hand-off
  always @(posedge clk) begin
    pilot_start <= accept;
    pilot_data <= write_data;
  end

  // frame records
  // read_pointer has one copy for each group of read loads
  localparam POINTERS = 20;
  localparam CONTROL = 0;
  localparam PHASE = 1;
  localparam FREQUENCY = 3;
  localparam NEXT_PHASE = 5;
  localparam NEXT_FREQUENCY = 7;
  localparam FAR_PHASE = 9;
  localparam INTERVALS = 11;
  localparam PATTERN = 12;
  localparam TRACK_START = 16;
  localparam TRACK_STEP = 18;
  reg [3:0] record_valid;
  reg [3:0] record_forward;
  reg [1:0] write_pointer;
  reg [1:0] read_pointer [0:POINTERS-1];
  reg [11:0] record_start [0:3];
  reg [10:0] record_length [0:3];
  reg [1:0] record_mod [0:3];
  reg [63:0] record_pattern [0:3];
  reg [31:0] record_phase [0:3];
  reg [31:0] record_frequency [0:3];
  reg [12:0] record_interval [0:3];
  reg [31:0] record_track_start [0:3];
  reg [31:0] record_track_step [0:3];
  wire [1:0] newest;
  wire [1:0] second [0:POINTERS-1];
  wire [1:0] third [0:POINTERS-1];
  wire second_ready [0:POINTERS-1];
  wire third_ready [0:POINTERS-1];
  wire start_hit;
  wire head_kept;
  integer k;

  assign newest = write_pointer - 2'd1;

  genvar c;
  generate
    for (c = 0; c < POINTERS; c = c + 1) begin : pointer
      assign second[c] = read_pointer[c] + 2'd1;
      assign third[c] = read_pointer[c] + 2'd2;
      assign second_ready[c] = record_valid[second[c]] & record_forward[second[c]];
      assign third_ready[c] = record_valid[third[c]] & record_forward[third[c]];
    end
  endgenerate

  // the lengths count every input word; the rest of a record changes a few
  // times a frame and takes the record gate's edges (plan, Clock gate windows)
  always @(posedge clk) begin
    if (accept) begin
      record_length[write_pointer] <= 11'd1;
    end
    if (continue_frame) begin
      record_length[newest] <= {1'b0, frame_index} + 11'd1;
    end
  end

  always @(posedge record_clk) begin
    if (accept) begin
      record_start[write_pointer] <= position;
      record_mod[write_pointer] <= mod_port;
    end
    // taken a cycle after acceptance, once a pending commit is applied
    if (pilot_start) begin
      record_pattern[newest] <= active_pattern;
      measurement_gain <= active_gain_forward;
    end
    if (forward_valid) begin
      record_phase[newest] <= forward_phase;
      record_frequency[newest] <= forward_frequency;
      record_interval[newest] <= forward_interval;
    end
    if (track_valid) begin
      record_track_start[read_pointer[CONTROL]] <= track_start;
      record_track_step[read_pointer[CONTROL]] <= track_step;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      record_valid <= 4'd0;
      record_forward <= 4'd0;
      write_pointer <= 2'd0;
      for (k = 0; k < POINTERS; k = k + 1) begin
        read_pointer[k] <= 2'd0;
      end
    end else begin
      if (accept) begin
        record_valid[write_pointer] <= 1'b1;
        record_forward[write_pointer] <= 1'b0;
        write_pointer <= write_pointer + 2'd1;
      end
      if (forward_valid) begin
        record_forward[newest] <= 1'b1;
      end
      if (start_hit) begin
        record_valid[read_pointer[CONTROL]] <= 1'b0;
        for (k = 0; k < POINTERS; k = k + 1) begin
          read_pointer[k] <= read_pointer[k] + 2'd1;
        end
      end
    end
  end

  // measurement only for frames with all pilots
  assign measurement_valid = pilot_done & record_valid[newest] & (|record_length[newest][10:4]);

  // positions 2200 cycles back and one read ahead
  reg [11:0] deadline_position;
  reg [11:0] read_next;

  always @(posedge clk) begin
    if (reset) begin
      deadline_position <= 12'd360;
      read_next <= 12'd257;
    end else begin
      if (deadline_position == 12'd2559) begin
        deadline_position <= 12'd0;
      end else begin
        deadline_position <= deadline_position + 12'd1;
      end
      if (read_next == 12'd2559) begin
        read_next <= 12'd0;
      end else begin
        read_next <= read_next + 12'd1;
      end
    end
  end

  // smoother job at the deadline
  wire deadline_hit;

  assign deadline_hit = record_valid[read_pointer[CONTROL]] & record_forward[read_pointer[CONTROL]] & (record_start[read_pointer[CONTROL]] == deadline_position);

  always @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= deadline_hit;
    end
  end

  assign job_phase[15:0] = record_phase[read_pointer[PHASE]][15:0];
  assign job_phase[31:16] = record_phase[read_pointer[PHASE+1]][31:16];
  assign job_frequency[15:0] = record_frequency[read_pointer[FREQUENCY]][15:0];
  assign job_frequency[31:16] = record_frequency[read_pointer[FREQUENCY+1]][31:16];
  assign job_full = record_length[read_pointer[CONTROL]][10];
  assign job_next_valid = second_ready[INTERVALS] | third_ready[INTERVALS];
  assign job_next_phase[15:0] = second_ready[NEXT_PHASE] ? record_phase[second[NEXT_PHASE]][15:0] : record_phase[third[NEXT_PHASE]][15:0];
  assign job_next_phase[31:16] = second_ready[NEXT_PHASE+1] ? record_phase[second[NEXT_PHASE+1]][31:16] : record_phase[third[NEXT_PHASE+1]][31:16];
  assign job_next_frequency[15:0] = second_ready[NEXT_FREQUENCY] ? record_frequency[second[NEXT_FREQUENCY]][15:0] : record_frequency[third[NEXT_FREQUENCY]][15:0];
  assign job_next_frequency[31:16] = second_ready[NEXT_FREQUENCY+1] ? record_frequency[second[NEXT_FREQUENCY+1]][31:16] : record_frequency[third[NEXT_FREQUENCY+1]][31:16];
  assign job_next_interval = second_ready[INTERVALS] ? record_interval[second[INTERVALS]] : record_interval[third[INTERVALS]];
  assign job_far_valid = second_ready[INTERVALS] & third_ready[INTERVALS];
  assign job_far_phase[15:0] = record_phase[third[FAR_PHASE]][15:0];
  assign job_far_phase[31:16] = record_phase[third[FAR_PHASE+1]][31:16];
  assign job_far_interval = record_interval[third[INTERVALS]];

  // output-side framing
  reg [9:0] frame_left;
  reg [3:0] pilot_left;
  reg [59:0] code_shift;
  wire [10:0] head_length;
  wire [10:0] head_rest;
  wire [63:0] head_pattern;

  assign start_hit = record_valid[read_pointer[CONTROL]] & (record_start[read_pointer[CONTROL]] == read_next);
  assign head_length = record_length[read_pointer[CONTROL]];
  assign head_kept = |head_length[10:4];
  assign head_rest = head_length - 11'd1;
  assign head_pattern[15:0] = record_pattern[read_pointer[PATTERN]][15:0];
  assign head_pattern[31:16] = record_pattern[read_pointer[PATTERN+1]][31:16];
  assign head_pattern[47:32] = record_pattern[read_pointer[PATTERN+2]][47:32];
  assign head_pattern[63:48] = record_pattern[read_pointer[PATTERN+3]][63:48];

  always @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_sof <= 1'b0;
      rd_pilot <= 1'b0;
      frame_left <= 10'd0;
      pilot_left <= 4'd0;
    end else if (start_hit) begin
      rd_valid <= head_kept;
      rd_sof <= head_kept;
      rd_pilot <= head_kept;
      frame_left <= head_kept ? head_rest[9:0] : 10'd0;
      pilot_left <= head_kept ? 4'd15 : 4'd0;
    end else begin
      rd_valid <= (frame_left != 10'd0);
      rd_sof <= 1'b0;
      rd_pilot <= (pilot_left != 4'd0);
      if (frame_left != 10'd0) begin
        frame_left <= frame_left - 10'd1;
      end
      if (pilot_left != 4'd0) begin
        pilot_left <= pilot_left - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_hit) begin
      rd_mod <= record_mod[read_pointer[CONTROL]];
      rd_pilot_code <= head_pattern[3:0];
      code_shift <= head_pattern[63:4];
      rd_phase_start[15:0] <= record_track_start[read_pointer[TRACK_START]][15:0];
      rd_phase_start[31:16] <= record_track_start[read_pointer[TRACK_START+1]][31:16];
      rd_phase_step[15:0] <= record_track_step[read_pointer[TRACK_STEP]][15:0];
      rd_phase_step[31:16] <= record_track_step[read_pointer[TRACK_STEP+1]][31:16];
    end else begin
      rd_pilot_code <= code_shift[3:0];
      code_shift <= {4'd0, code_shift[59:4]};
    end
  end

endmodule
