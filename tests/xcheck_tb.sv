`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int UNKNOWN_START_CYCLES = 6;
  localparam int DRAIN_CYCLES = 2333 + 64;
  localparam int STIM_DEPTH = 32768;
  localparam int ACK_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] ID_VALUE = 32'h4352_5502;

  // ports; every input starts unknown
  logic        clk_core = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        eq_valid;
  logic        eq_sof;
  logic [1:0]  eq_mod;
  logic [63:0] eq_data;
  logic        dm_valid;
  logic        dm_sof;
  logic [1:0]  dm_mod;
  logic [63:0] dm_data;
  logic        st_slip;
  logic        st_slip_dir;
  logic        st_frame_error;
  logic        st_lock;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  cru dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_clk        (cfg_clk),
    .rst_cfg_n      (rst_cfg_n),
    .eq_valid       (eq_valid),
    .eq_sof         (eq_sof),
    .eq_mod         (eq_mod),
    .eq_data        (eq_data),
    .dm_valid       (dm_valid),
    .dm_sof         (dm_sof),
    .dm_mod         (dm_mod),
    .dm_data        (dm_data),
    .st_slip        (st_slip),
    .st_slip_dir    (st_slip_dir),
    .st_frame_error (st_frame_error),
    .st_lock        (st_lock),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks: 741 ps and 10 ns, cfg_clk off the core grid
  initial forever begin
    #0.371 clk_core = 1'b1;
    #0.370 clk_core = 1'b0;
  end

  initial begin
    #3.417;
    forever begin
      #5.0 cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
    end
  end

  int core_cycle = 0;
  int cfg_cycle = 0;
  always @(posedge clk_core) core_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // the functional mode pin is static; scan_in stays unknown
  initial scan_en = 1'b0;

  // bookkeeping
  int  core_fall = -1;
  int  cfg_fall = -1;
  bit  core_judged = 0;
  bit  cfg_judged = 0;
  bit  stimulus_done = 0;
  int  control_unknown = 0;
  int  data_unknown = 0;
  int  rdata_unknown = 0;
  int  frames_in = 0;
  int  frames_out = 0;
  int  valid_out = 0;
  int  transfers = 0;
  int  reports = 0;

  task automatic note(input string text);
    if (reports < REPORT_LIMIT) $display("%s", text);
    reports++;
  endtask

  // sampling, once each reset has acted
  always @(negedge clk_core) begin
    if (core_fall >= 0 && core_cycle >= core_fall + 5) core_judged = 1;
    if (core_judged) begin
      if ($isunknown({dm_valid, dm_sof, dm_mod, st_slip, st_slip_dir, st_frame_error, st_lock})) begin
        control_unknown++;
        note($sformatf("X core cycle %0d: dm_valid %b dm_sof %b dm_mod %b st_slip %b st_slip_dir %b st_frame_error %b st_lock %b",
                       core_cycle, dm_valid, dm_sof, dm_mod, st_slip, st_slip_dir, st_frame_error, st_lock));
      end
      if ($isunknown(dm_data)) begin
        data_unknown++;
        note($sformatf("X core cycle %0d: dm_data %h (dm_valid %b)", core_cycle, dm_data, dm_valid));
      end
      if (dm_valid === 1'b1) valid_out++;
      if (dm_valid === 1'b1 && dm_sof === 1'b1) frames_out++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_fall >= 0 && cfg_cycle >= cfg_fall + 4) cfg_judged = 1;
    if (cfg_judged) begin
      if ($isunknown(cfg_ack)) begin
        control_unknown++;
        note($sformatf("X cfg cycle %0d: cfg_ack %b", cfg_cycle, cfg_ack));
      end
      if ($isunknown(cfg_rdata)) begin
        rdata_unknown++;
        note($sformatf("X cfg cycle %0d: cfg_rdata %h (cfg_ack %b)", cfg_cycle, cfg_rdata, cfg_ack));
      end
    end
  end

  // resets: both fall together and are held for their minimum lengths
  initial begin
    repeat (UNKNOWN_START_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_fall = core_cycle;
    cfg_fall = cfg_cycle;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        rst_cfg_n = 1'b1;
      end
    join
  end

  // register side: an idle host holds cfg_req low and leaves the rest open
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'bx;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) $error("no acknowledge for register 0x%02h", address);
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 8'bx;
    cfg_wdata = 32'bx;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) $error("acknowledge stuck for register 0x%02h", address);
    transfers++;
  endtask

  initial begin
    logic [31:0] value;
    int polls;
    wait (rst_cfg_n === 1'b0);
    cfg_req = 1'b0;
    wait (rst_cfg_n === 1'b1);
    repeat (4) @(posedge cfg_clk);

    transfer(0, 8'h00, 32'h0, value);
    if (value !== ID_VALUE) $error("ID read %h", value);

    // the commit of the reset values after the resets
    polls = 0;
    do begin
      transfer(0, 8'h08, 32'h0, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 40);
    if (value[0] !== 1'b0) $error("COMMIT still pending after %0d polls: %h", polls, value);

    // status during traffic
    wait (frames_in >= 1);
    transfer(0, 8'h10, 32'h0, value);
    transfer(1, 8'h01, 32'h6C93_E41B, value);
    transfer(0, 8'h01, 32'h0, value);
  end

  // symbol stream: stimulus words after the file's own reset, unknown wherever the interface ignores them
  logic [71:0] stim [STIM_DEPTH];
  int frames_wanted;

  initial begin
    int first;
    int length;
    logic [71:0] word;
    bit in_reset;

    if (!$value$plusargs("frames=%d", frames_wanted)) frames_wanted = 3;
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = 72'bx;
    $readmemh("tests/cases/workload.stim", stim);
    length = -1;
    for (int index = 0; index < STIM_DEPTH && length < 0; index++)
      if (stim[index][66] === 1'b1) length = index;
    if (length <= 0) begin
      $error("tests/cases/workload.stim missing or without end marker");
      $finish;
    end
    first = -1;
    for (int index = 0; index < length && first < 0; index++)
      if (stim[index][71] === 1'b1 && stim[index][65] === 1'b1) first = index;
    if (first < 0) begin
      $error("no cycle after the reset in tests/cases/workload.stim");
      $finish;
    end

    wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
    for (int index = first; index < length; index++) begin
      @(negedge clk_core);
      word = stim[index];
      if ($isunknown(word[70:0])) begin
        $error("unreadable stimulus word %0d", index);
        break;
      end
      // the file's first cycle after its reset carries an eq_sof that must be ignored
      if (word[70] && word[69] && index > first) begin
        if (frames_in == frames_wanted) break;
        frames_in++;
      end
      eq_valid = word[70];
      eq_sof = word[70] ? word[69] : 1'bx;
      eq_mod = word[70] && word[69] ? word[68:67] : 2'bx;
      eq_data = word[70] ? word[63:0] : 64'bx;
    end
    @(negedge clk_core);
    eq_valid = 1'b0;
    eq_sof = 1'bx;
    eq_mod = 2'bx;
    eq_data = 64'bx;
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    stimulus_done = 1;
  end

  // verdict
  initial begin
    wait (stimulus_done);
    repeat (4) @(negedge cfg_clk);
    $display("xcheck: %0d frames in, %0d out (%0d valid cycles), %0d register transfers",
             frames_in, frames_out, valid_out, transfers);
    $display("xcheck: unknown control outputs in %0d samples, dm_data in %0d, cfg_rdata in %0d",
             control_unknown, data_unknown, rdata_unknown);
    if (control_unknown > 0) $error("unknown control outputs after reset");
    if (frames_out != frames_in) $error("%0d frames sent, %0d left", frames_in, frames_out);
    if (control_unknown > 0 || frames_out != frames_in || frames_in == 0) $display("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #100_000;
    $error("time-out");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
