module cru_cfg (
  input cfg_clk,
  input cfg_reset,
  input cfg_req,
  input cfg_write,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output cfg_ack,
  output [31:0] cfg_rdata,
  input clk,
  input core_reset,
  output [63:0] active_pattern,
  output [31:0] active_gain_forward,
  output [31:0] active_gain_backward,
  output accept_open,
  input frame_accepted,
  input slip_event,
  input frame_error_event,
  input lock
);

  localparam [31:0] ID_VALUE = 32'h43525502;
  localparam [31:0] PILOT_LO_RESET = 32'h6C93E41B;
  localparam [31:0] PILOT_HI_RESET = 32'h2DB471C8;
  localparam [31:0] GAIN_FORWARD_RESET = 32'h10008000;
  localparam [31:0] GAIN_BACKWARD_RESET = 32'h08008000;
  localparam [31:0] STATUS_IN_RESET = 32'h80000000;

  localparam [7:0] INDEX_ID = 8'h00;
  localparam [7:0] INDEX_PILOT_LO = 8'h01;
  localparam [7:0] INDEX_PILOT_HI = 8'h02;
  localparam [7:0] INDEX_GAIN_FORWARD = 8'h03;
  localparam [7:0] INDEX_GAIN_BACKWARD = 8'h04;
  localparam [7:0] INDEX_COMMIT = 8'h08;
  localparam [7:0] INDEX_STATUS = 8'h10;

  // crossings
  reg cfg_reset_state;
  reg core_reset_state;
  reg commit_request;
  reg commit_ack;
  reg status_request;
  reg status_ack;
  wire core_reset_seen;
  wire cfg_reset_seen;
  wire commit_request_seen;
  wire commit_ack_seen;
  wire status_request_seen;
  wire status_ack_seen;

  always @(posedge cfg_clk) begin
    cfg_reset_state <= cfg_reset;
  end

  always @(posedge clk) begin
    core_reset_state <= core_reset;
  end

  cru_sync core_reset_sync (
    .clk(cfg_clk),
    .d(core_reset_state),
    .q(core_reset_seen)
  );

  cru_sync commit_ack_sync (
    .clk(cfg_clk),
    .d(commit_ack),
    .q(commit_ack_seen)
  );

  cru_sync status_ack_sync (
    .clk(cfg_clk),
    .d(status_ack),
    .q(status_ack_seen)
  );

  cru_sync cfg_reset_sync (
    .clk(clk),
    .d(cfg_reset_state),
    .q(cfg_reset_seen)
  );

  cru_sync commit_request_sync (
    .clk(clk),
    .d(commit_request),
    .q(commit_request_seen)
  );

  cru_sync status_request_sync (
    .clk(clk),
    .d(status_request),
    .q(status_request_seen)
  );

  // port registers
  reg request_port;
  reg request_before;
  reg request_earlier;
  reg write_port;
  reg [7:0] index_port;
  reg [31:0] write_data_port;

  always @(posedge cfg_clk) begin
    request_port <= cfg_req;
    request_before <= request_port;
    request_earlier <= request_before;
    write_port <= cfg_write;
    index_port <= cfg_addr;
    write_data_port <= cfg_wdata;
  end

  // register decode
  wire select_pilot_lo = index_port == INDEX_PILOT_LO;
  wire select_pilot_hi = index_port == INDEX_PILOT_HI;
  wire select_gain_forward = index_port == INDEX_GAIN_FORWARD;
  wire select_gain_backward = index_port == INDEX_GAIN_BACKWARD;
  wire select_commit = index_port == INDEX_COMMIT;
  wire select_status = index_port == INDEX_STATUS;
  wire select_shadow = select_pilot_lo | select_pilot_hi | select_gain_forward | select_gain_backward;

  // access sequencing
  reg access_ack;
  reg [31:0] read_data;
  reg port_armed;
  reg [31:0] shadow_pilot_lo;
  reg [31:0] shadow_pilot_hi;
  reg [31:0] shadow_gain_forward;
  reg [31:0] shadow_gain_backward;
  reg commit_release;
  reg commit_held;
  reg commit_refetch;
  reg [30:0] status_holding;

  wire commit_busy = commit_request | commit_release;
  wire commit_due = commit_held | commit_refetch;
  wire commit_pending = commit_due | commit_busy;
  wire commit_start = commit_due & ~commit_busy & ~core_reset_seen & ~commit_ack_seen;
  wire commit_complete = commit_release & ~commit_ack_seen & ~core_reset_seen;
  wire write_blocked = commit_held | commit_busy | (commit_refetch & ~core_reset_seen);

  wire access_new = request_port & port_armed & ~access_ack & ~status_request;
  wire commit_command = select_commit & write_data_port[0];
  wire write_waits = write_port & (select_shadow | commit_command);
  wire write_now = access_new & write_waits & ~write_blocked;
  wire shadow_write = write_now & select_shadow;
  wire commit_write = write_now & commit_command;
  wire status_read = ~write_port & select_status;
  wire status_start = access_new & status_read & ~core_reset_seen & ~status_ack_seen;
  wire status_in_reset = access_new & status_read & core_reset_seen;
  wire plain_access = access_new & ~write_waits & ~status_read;
  wire status_sample = status_request & status_ack_seen & ~core_reset_seen;
  wire status_abort = status_request & core_reset_seen;
  wire access_done = write_now | plain_access | status_in_reset | status_sample | status_abort;

  reg [31:0] register_value;

  always @(*) begin
    case (index_port)
      INDEX_ID: register_value = ID_VALUE;
      INDEX_PILOT_LO: register_value = shadow_pilot_lo;
      INDEX_PILOT_HI: register_value = shadow_pilot_hi;
      INDEX_GAIN_FORWARD: register_value = shadow_gain_forward;
      INDEX_GAIN_BACKWARD: register_value = shadow_gain_backward;
      INDEX_COMMIT: register_value = {30'd0, core_reset_seen, commit_pending};
      default: register_value = 32'd0;
    endcase
  end

  // the holding register is read only under the synchronized status acknowledge
  wire [31:0] read_value = status_sample ? {1'b0, status_holding} : status_read ? STATUS_IN_RESET : write_port ? 32'd0 : register_value;

  // A request held through a reset is dropped until the host releases it.
  // The reset acts 2 or 3 edges after rst_cfg_n falls, so at its first edge
  // a request counts as held only when it was high in the last three samples;
  // one raised after the cycle of the fall is served after the reset.
  wire request_held = request_port & request_before & request_earlier;

  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      access_ack <= 1'b0;
      read_data <= 32'd0;
      status_request <= 1'b0;
      port_armed <= ~request_held | (port_armed & cfg_reset_state);
    end else begin
      if (access_done) begin
        access_ack <= 1'b1;
        read_data <= read_value;
      end else if (access_ack & ~request_port) begin
        access_ack <= 1'b0;
        read_data <= 32'd0;
      end
      if (status_start)
        status_request <= 1'b1;
      else if (status_sample | status_abort)
        status_request <= 1'b0;
      if (~request_port)
        port_armed <= 1'b1;
      else if (access_done | status_start)
        port_armed <= 1'b0;
    end
  end

  // shadow registers
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      shadow_pilot_lo <= PILOT_LO_RESET;
      shadow_pilot_hi <= PILOT_HI_RESET;
      shadow_gain_forward <= GAIN_FORWARD_RESET;
      shadow_gain_backward <= GAIN_BACKWARD_RESET;
    end else if (shadow_write) begin
      if (select_pilot_lo)
        shadow_pilot_lo <= write_data_port;
      if (select_pilot_hi)
        shadow_pilot_hi <= write_data_port;
      if (select_gain_forward)
        shadow_gain_forward <= write_data_port;
      if (select_gain_backward)
        shadow_gain_backward <= write_data_port;
    end
  end

  // commit handshake, register side
  // a core reset aborts the handshake and leaves the commit due, so the core
  // fetches the shadow registers again once its reset has ended.
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      commit_request <= 1'b0;
      commit_release <= 1'b0;
      commit_held <= 1'b1;
      commit_refetch <= 1'b0;
    end else begin
      if (commit_start)
        commit_request <= 1'b1;
      if (commit_request & (commit_ack_seen | core_reset_seen)) begin
        commit_request <= 1'b0;
        commit_release <= 1'b1;
      end
      if (commit_release & ~commit_ack_seen)
        commit_release <= 1'b0;
      if (core_reset_seen)
        commit_refetch <= 1'b1;
      else if (commit_complete)
        commit_refetch <= 1'b0;
      if (commit_write)
        commit_held <= 1'b1;
      else if (commit_complete)
        commit_held <= 1'b0;
    end
  end

  // commit handshake, core side
  // after a reset of either side the request must be seen low before the
  // next capture.
  reg commit_ready;
  wire commit_capture = commit_ready & commit_request_seen & ~cfg_reset_seen & ~core_reset;

  always @(posedge clk) begin
    if (core_reset) begin
      commit_ack <= 1'b0;
      commit_ready <= 1'b0;
    end else if (~commit_request_seen) begin
      commit_ack <= 1'b0;
      commit_ready <= 1'b1;
    end else if (cfg_reset_seen) begin
      commit_ack <= 1'b0;
    end else if (commit_ready) begin
      commit_ack <= 1'b1;
      commit_ready <= 1'b0;
    end
  end

  // pending and active configuration
  reg frame_seen;
  reg pending_valid;
  reg configuration_fetched;
  reg [63:0] pending_pattern;
  reg [31:0] pending_gain_forward;
  reg [31:0] pending_gain_backward;
  reg [63:0] active_pattern_state;
  reg [31:0] active_gain_forward_state;
  reg [31:0] active_gain_backward_state;

  wire load_direct = commit_capture & ~frame_seen & ~frame_accepted;
  wire load_pending = commit_capture & (frame_seen | frame_accepted);
  wire apply_pending = pending_valid & frame_accepted;

  always @(posedge clk) begin
    if (load_pending) begin
      pending_pattern <= {shadow_pilot_hi, shadow_pilot_lo};
      pending_gain_forward <= shadow_gain_forward;
      pending_gain_backward <= shadow_gain_backward;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      frame_seen <= 1'b0;
      pending_valid <= 1'b0;
      configuration_fetched <= 1'b0;
      active_pattern_state <= {PILOT_HI_RESET, PILOT_LO_RESET};
      active_gain_forward_state <= GAIN_FORWARD_RESET;
      active_gain_backward_state <= GAIN_BACKWARD_RESET;
    end else begin
      if (frame_accepted)
        frame_seen <= 1'b1;
      if (load_pending)
        pending_valid <= 1'b1;
      else if (apply_pending)
        pending_valid <= 1'b0;
      if (load_direct | apply_pending)
        configuration_fetched <= 1'b1;
      if (load_direct) begin
        active_pattern_state <= {shadow_pilot_hi, shadow_pilot_lo};
        active_gain_forward_state <= shadow_gain_forward;
        active_gain_backward_state <= shadow_gain_backward;
      end else if (apply_pending) begin
        active_pattern_state <= pending_pattern;
        active_gain_forward_state <= pending_gain_forward;
        active_gain_backward_state <= pending_gain_backward;
      end
    end
  end

  // status counters
  reg [7:0] slip_count;
  reg [7:0] error_count;
  reg [13:0] frame_count;
  reg lock_state;

  always @(posedge clk) begin
    if (core_reset) begin
      slip_count <= 8'd0;
      error_count <= 8'd0;
      frame_count <= 14'd0;
      lock_state <= 1'b0;
    end else begin
      if (slip_event & ~&slip_count)
        slip_count <= slip_count + 8'd1;
      if (frame_error_event & ~&error_count)
        error_count <= error_count + 8'd1;
      if (frame_accepted)
        frame_count <= frame_count + 14'd1;
      lock_state <= lock;
    end
  end

  // status handshake, core side
  // the holding register has no reset, so that a core reset cannot change it
  // while the register side may be sampling it.
  reg status_ready;
  wire status_capture = status_ready & status_request_seen & ~cfg_reset_seen & ~core_reset;

  always @(posedge clk) begin
    if (core_reset) begin
      status_ack <= 1'b0;
      status_ready <= 1'b0;
    end else if (~status_request_seen) begin
      status_ack <= 1'b0;
      status_ready <= 1'b1;
    end else if (cfg_reset_seen) begin
      status_ack <= 1'b0;
    end else if (status_ready) begin
      status_ack <= 1'b1;
      status_ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (status_capture)
      status_holding <= {lock_state, frame_count, error_count, slip_count};
  end

  assign cfg_ack = access_ack;
  assign cfg_rdata = read_data;
  assign active_pattern = active_pattern_state;
  assign active_gain_forward = active_gain_forward_state;
  assign active_gain_backward = active_gain_backward_state;
  assign accept_open = configuration_fetched;

endmodule
