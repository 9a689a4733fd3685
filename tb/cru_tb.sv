`timescale 1ns/1ps

// Clock-gate probes enroll here. They are bound into the clock gate cells by
// tb/cru_gate_probes.sv, which only the gate bench compiles, because the main
// bench must not reach inside the design and also runs on netlists.
package cru_tb_gates;
  localparam int MOST = 64;
  int count = 0;
  string names [MOST];
  int unsigned rises [MOST];

  function automatic int enroll(input string name);
    if (count >= MOST) return -1;
    names[count] = name;
    rises[count] = 0;
    count++;
    return count - 1;
  endfunction
endpackage

module cru_tb;

  localparam int LATENCY_SPEC = 2333;
  localparam int FRAME_CYCLES = 1024;
  localparam int PILOT_CYCLES = 16;
  localparam int STIM_DEPTH = 32768;
  localparam int CFG_DEPTH = 4096;
  localparam int LOCK_DEPTH = 1024;
  localparam int REPORT_LIMIT = 12;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int REGISTER_ACK_LIMIT = 3;
  localparam int POLL_LIMIT = 400;
  localparam int AUTO_GUARD = 400;
  localparam int STALE_LIMIT = 4000;
  localparam int STRESS_OFFSETS = 10;
  localparam int REQUEST_FIRST = -3;
  localparam int REQUEST_LAST = 9;
  localparam int REQUEST_FALLS = 3;
  localparam int REQUEST_UNDER_WAY = 3;
  localparam int REQUEST_WATCH = 16;
  localparam int UNDER_WAY = 0;
  localparam int AFTER_RESET = 1;
  localparam int NEVER = 2;
  localparam int INSIDE_RESET = 3;
  localparam real CFG_PERIOD_NS = 10.0;

  // slip train after the vectors of the slip run: short QPSK frames whose data
  // turns a quarter turn against the pilots, so that every frame flags a slip
  // at the next one and both status counters saturate
  localparam int TRAIN_GAP = 1500;
  localparam int TRAIN_FRAMES = 258;
  localparam int TRAIN_SPACING = 1024;
  localparam int TRAIN_LENGTH = 160;
  localparam int TRAIN_RAMP_START = 48;
  localparam int TRAIN_RAMP_SYMBOLS = 160;

  // clock gates, as the plan gives them (Clock gate windows). Edge n is the
  // rising edge of clk_core that begins cycle n; input word s is taken at edge
  // s + 1, and an accepted input cycle s is read from the delay line in cycle
  // s + 2,305 and leaves 28 cycles after its read.
  localparam int GATES = 13;
  localparam int LANE_GATES = 10;
  localparam int SPINE_GATE = 10;
  localparam int ROTATOR_GATE = 11;
  localparam int PILOT_GATE = 12;
  localparam int READ_TO_OUTPUT = 28;
  localparam int READ_AFTER_INPUT = LATENCY_SPEC - READ_TO_OUTPUT;
  localparam int OUTPUT_OPEN = 2;       // output gates pass edges R + 2 ...
  localparam int OUTPUT_DRAIN = 48;     // ... to L + 1 + 48, from first read R to last read L
  localparam int PILOT_OPEN = 3;        // the pilot gate passes edges s + 3 ...
  localparam int PILOT_LAST = 39;       // ... to s + 39, s the input cycle of an accepted eq_sof
  localparam int RESET_OPEN = 4;        // a core reset opens every gate from edge r + 4 ...
  localparam int RESET_CLOSE = 3;       // ... to r' + 3, rst_core_n falling in cycle r and rising in r'
  localparam int SCAN_CYCLES = 8;
  localparam int GATE_REPORT_LIMIT = 3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PILOT_LO = 8'h01;
  localparam logic [7:0] REG_PILOT_HI = 8'h02;
  localparam logic [7:0] REG_GAIN_FORWARD = 8'h03;
  localparam logic [7:0] REG_GAIN_BACKWARD = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4352_5502;
  localparam logic [31:0] STATUS_IN_RESET = 32'h8000_0000;

  // a care word that no legal output can match, so a missing or short expect file fails
  localparam logic [71:0] EXPECT_FILL = {1'b1, 7'b0, 64'hDEAD_0000_0000_BEEF};
  localparam logic [95:0] CFG_FILL = {24'hFF_FFFF, 4'hF, 68'h0};
  localparam logic [31:0] LOCK_END = 32'hFFFF_FFFF;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        cfg_clk;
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

  // run selection and vectors
  string test_name;
  real   period_ns;
  real   cfg_phase_ns;
  int    core_high_ps;
  int    core_low_ps;
  bit    started = 1'b0;
  bit    finished = 1'b0;

  logic [71:0] stim [STIM_DEPTH];
  logic [71:0] expect_words [STIM_DEPTH];
  logic [95:0] cfg_ops [CFG_DEPTH];
  int          stim_length;
  int          cfg_length;

  // st_lock changes: cycle in 31:4, value in 0
  logic [31:0] lock_words [LOCK_DEPTH];
  int          lock_length;
  int          lock_index;

  // bookkeeping
  int  errors;
  int  mismatches;
  int  cycle;
  bit  stim_done;
  bit  host_done;
  bit  drained;

  bit  bench_core_rst_n;
  bit  bench_cfg_rst_n;

  bit  core_reset_seen;
  int  core_first_fall;
  int  core_fall;
  int  core_rise;
  int  core_reset_epoch;
  bit  core_port_prev;
  bit  cfg_port_prev;
  int  cfg_rise;
  int  cfg_reset_epoch;
  bit  fetch_pending;
  int  open_cycle;
  int  open_delay_core;
  int  open_delay_cfg;
  int  cfg_sees_core_cycles;
  int  train_slips;

  bit  auto_cfg_read_due;
  bit  auto_core_read_due;
  bit  auto_status_probe_due;
  int  auto_index;

  // frame tracker
  typedef struct packed {
    logic        maybe;
    logic        sof;
    logic [1:0]  mod;
    logic [31:0] cycle;
  } symbol_entry_t;

  symbol_entry_t accepted[$];

  bit        frame_open;
  int        frame_length;
  logic [1:0] frame_mod;
  bit        frame_maybe;
  bit        none_since_reset;
  int        last_sof;
  bit        maybe_active;
  bit [3:0]  frame_error_due;
  bit [3:0]  frame_error_unsure;

  bit  latency_known;
  int  latency_ref;
  int  latency_errors;
  longint out_symbols;
  int  out_first;
  int  out_last;
  int  in_first;
  int  in_last;

  // clock-gate state
  typedef struct packed {
    logic        maybe;
    logic [31:0] cycle;
  } read_entry_t;

  read_entry_t reads_due[$];
  bit  gates_looked;
  bit  gates_on;
  int  gate_slot [GATES];
  int unsigned gate_rises [GATES];
  int  gate_misses [GATES];
  int  gate_leaks [GATES];
  int  gate_open_checks;
  int  gate_closed_checks;
  int  gate_scan_checks;
  int  output_openings;
  int  pilot_openings;
  int  out_open_until;
  int  out_window_read;
  int  out_unsure_until;
  int  pilot_from;
  int  pilot_until;
  int  pilot_sof;
  int  pilot_unsure_from;
  int  pilot_unsure_until;
  int  gate_reset_from;
  int  gate_reset_until;
  int  gate_blind_from;
  int  gate_blind_until;
  int  scan_from;
  int  scan_to;
  bit  outputs_over;

  // register side model
  logic [31:0] shadow [1:4];
  logic [31:0] status_ref;

  // cfg monitor state
  int   cfg_low_edges;
  int   cfg_high_edges;
  bit   cfg_reset_active;
  bit   cfg_judged;
  bit   req_at_edge;
  bit   req_at_edge_prev;
  bit   ack_last;
  logic [31:0] rdata_last;

  // register reset trials, outcomes by raise cycle and register
  int   request_seed;
  int   request_tally [REQUEST_LAST - REQUEST_FIRST + 1][3][4];

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      1: return 32'h6C93_E41B;
      2: return 32'h2DB4_71C8;
      3: return 32'h1000_8000;
      4: return 32'h0800_8000;
      default: return 32'h0;
    endcase
  endfunction

  // reset_both starts cfg_clk half a period later than the other runs, so that the commit cut by a
  // register reset, which reset_cfg and reset_both both have, meets the core at two phases
  function automatic real run_cfg_phase_ns();
    return test_name == "reset_both" ? 8.417 : 3.417;
  endfunction

  function automatic bit is_reset_run();
    return test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reset_both";
  endfunction

  function automatic bit cfg_port_ready();
    return rst_cfg_n && cfg_high_edges >= 3;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 4 * REPORT_LIMIT && !finished) $display("ERROR %s", text);
  endtask

  task automatic reset_shadows();
    for (int index = 1; index <= 4; index++) shadow[index] = reset_value(index);
  endtask

  // clocks
  initial begin
    clk_core = 1'b0;
    wait (started);
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(core_low_ps) / 1000.0);
    end
  end

  // cfg_clk phase is kept off the core grid on purpose
  initial begin
    cfg_clk = 1'b0;
    wait (started);
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) cycle = cycle + 1;

  always @(negedge rst_cfg_n) cfg_reset_epoch = cfg_reset_epoch + 1;

  // setup
  initial begin
    string base;
    string cases;
    int    period_ps;

    errors = 0;
    mismatches = 0;
    cycle = -1;
    stim_done = 0;
    host_done = 0;
    drained = 0;
    bench_core_rst_n = 1;
    bench_cfg_rst_n = 1;
    core_reset_seen = 0;
    core_first_fall = 0;
    core_fall = 0;
    core_rise = 0;
    core_reset_epoch = 0;
    core_port_prev = 1;
    cfg_port_prev = 1;
    cfg_rise = 0;
    cfg_reset_epoch = 0;
    fetch_pending = 0;
    open_cycle = 0;
    auto_cfg_read_due = 0;
    auto_core_read_due = 0;
    auto_status_probe_due = 0;
    auto_index = 0;
    train_slips = 0;
    frame_open = 0;
    frame_length = 0;
    frame_mod = 2'd0;
    frame_maybe = 0;
    none_since_reset = 1;
    last_sof = 0;
    maybe_active = 0;
    frame_error_due = 4'b0;
    frame_error_unsure = 4'b0;
    latency_known = 0;
    latency_ref = 0;
    latency_errors = 0;
    out_symbols = 0;
    out_first = 0;
    out_last = 0;
    in_first = 0;
    in_last = 0;
    status_ref = 32'h0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_reset_active = 0;
    cfg_judged = 0;
    req_at_edge = 0;
    req_at_edge_prev = 0;
    ack_last = 0;
    rdata_last = 32'h0;
    gates_looked = 0;
    gates_on = 0;
    for (int g = 0; g < GATES; g++) begin
      gate_slot[g] = -1;
      gate_rises[g] = 0;
      gate_misses[g] = 0;
      gate_leaks[g] = 0;
    end
    gate_open_checks = 0;
    gate_closed_checks = 0;
    gate_scan_checks = 0;
    output_openings = 0;
    pilot_openings = 0;
    out_open_until = -1000;
    out_window_read = -1000;
    out_unsure_until = -1000;
    pilot_from = -1000;
    pilot_until = -1000;
    pilot_sof = -1000;
    pilot_unsure_from = -1000;
    pilot_unsure_until = -1000;
    gate_reset_from = 32'h7FFF_FFFF;
    gate_reset_until = -1000;
    gate_blind_from = -1000;
    gate_blind_until = -1000;
    scan_from = 32'h7FFF_FFFF;
    scan_to = 32'h7FFF_FFFF;
    outputs_over = 0;
    reset_shadows();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.741;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = run_cfg_phase_ns();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    open_delay_core = 3 + $rtoi($ceil(5.0 * CFG_PERIOD_NS / period_ns)) + 8 + 4;
    open_delay_cfg = $rtoi($ceil(3.0 * CFG_PERIOD_NS / period_ns)) + open_delay_core;
    cfg_sees_core_cycles = $rtoi($ceil(4.0 * CFG_PERIOD_NS / period_ns));

    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = 72'h0;
      expect_words[index] = EXPECT_FILL;
    end
    for (int index = 0; index < CFG_DEPTH; index++) cfg_ops[index] = CFG_FILL;
    for (int index = 0; index < LOCK_DEPTH; index++) lock_words[index] = LOCK_END;

    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    base = {cases, "/", test_name};
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".expect"}, expect_words);
    $readmemh({base, ".cfg"}, cfg_ops);
    $readmemh({base, ".lock"}, lock_words);

    stim_length = -1;
    for (int index = 0; index < STIM_DEPTH && stim_length < 0; index++)
      if (stim[index][66]) stim_length = index;
    cfg_length = -1;
    for (int index = 0; index < CFG_DEPTH && cfg_length < 0; index++)
      if (cfg_ops[index] == 96'h0) cfg_length = index;
    lock_length = -1;
    for (int index = 0; index < LOCK_DEPTH && lock_length < 0; index++)
      if (lock_words[index] == LOCK_END) lock_length = index;
    lock_index = 0;

    $display("run %s, clk_core period %0d ps, cfg_clk phase %0.3f ns, %0d cycles, %0d register operations",
             test_name, period_ps, cfg_phase_ns, stim_length, cfg_length);
    if (stim_length <= 0 || cfg_length < 0 || cfg_ops[0] == CFG_FILL) begin
      if (stim_length <= 0) $display("ERROR %s.stim missing or without end marker", base);
      else $display("ERROR %s.cfg missing or without end word", base);
      $display("BENCH FAIL (vectors missing)");
      finished = 1;
      $finish;
    end else begin
      if (expect_words[0] == EXPECT_FILL || expect_words[stim_length - 1] == EXPECT_FILL)
        report($sformatf("%s.expect missing or shorter than the stimulus", base));
      if (lock_length <= 0 || lock_words[0] != 32'h0)
        report($sformatf("%s.lock missing, not starting at cycle 0 or without end word", base));
      start_inputs();
    end
  end

  task automatic start_inputs();
    // inputs hold word 0 until the first edge
    rst_core_n = stim[0][71];
    rst_cfg_n = stim[0][65];
    eq_valid = stim[0][70];
    eq_sof = stim[0][69];
    eq_mod = stim[0][68:67];
    eq_data = stim[0][63:0];
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 17'h0;
    started = 1;
  endtask

  // watchdog
  initial begin
    wait (started);
    #(real'(stim_length + train_cycles() + 3 * LATENCY_SPEC) * period_ns + 150000.0);
    report($sformatf("watchdog at cycle %0d (stimulus done %0d, host done %0d)", cycle, stim_done, host_done));
    finish_run("watchdog");
  end

  // core side: compare outputs, then drive and track the inputs of the cycle
  initial begin
    wait (started);
    forever begin
      @(negedge clk_core);
      check_outputs(cycle);
      check_gates(cycle);
      if (train_run()) check_train(cycle);
      scan_en = cycle >= scan_from && cycle < scan_to;
      apply_inputs(cycle);
      track_resets(cycle);
      track_inputs(cycle);
      if (core_reset_seen && cycle == core_fall + 4) flush_tracker();
      if (stim_done && !drained && accepted.size() == 0 && cycle >= stim_length + 64) drained = 1;
    end
  end

  task automatic check_outputs(input int now);
    logic [71:0] want;
    logic [71:0] have;
    bit judged;
    bit quiet;
    int horizon;
    symbol_entry_t entry;

    // outputs are open for four cycles after rst_core_n falls, and are not
    // looked at once the scan window at the end of a run has begun
    if (outputs_over) return;
    judged = core_reset_seen && now >= core_first_fall + 5;
    quiet = core_reset_seen && now >= core_fall && now <= core_fall + 4;
    if (!judged) return;

    have = {1'b1, dm_valid, dm_sof, dm_mod, st_slip, st_slip_dir, st_frame_error, dm_data};
    if ($isunknown({dm_valid, dm_sof, dm_mod, dm_data, st_slip, st_slip_dir, st_frame_error, st_lock})) begin
      report($sformatf("cycle %0d: unknown value on dm_/st_ outputs", now));
      return;
    end

    // vectors
    if (now < stim_length) begin
      want = expect_words[now];
      if (want[71] && want !== have) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT && !finished)
          $display("MISMATCH cycle %0d expected valid %b sof %b mod %0d slip %b dir %b ferr %b data %016h, actual valid %b sof %b mod %0d slip %b dir %b ferr %b data %016h",
                   now, want[70], want[69], want[68:67], want[66], want[65], want[64], want[63:0],
                   have[70], have[69], have[68:67], have[66], have[65], have[64], have[63:0]);
      end
      check_lock(now, want[71]);
    end

    // output rules
    if (!quiet) begin
      if (!dm_valid && (dm_sof || dm_mod != 2'd0 || dm_data != 64'h0))
        report($sformatf("cycle %0d: dm_sof, dm_mod or dm_data nonzero without dm_valid", now));
      if (st_slip_dir && !st_slip)
        report($sformatf("cycle %0d: st_slip_dir without st_slip", now));
      if (st_slip && !dm_sof)
        report($sformatf("cycle %0d: st_slip away from dm_sof", now));
      if (!rst_core_n && now >= core_fall + 5 &&
          {dm_valid, dm_sof, dm_mod, dm_data, st_slip, st_slip_dir, st_frame_error, st_lock} != 0)
        report($sformatf("cycle %0d: outputs not zero during core reset", now));
      if (!frame_error_unsure[now % 4] && st_frame_error != frame_error_due[now % 4])
        report($sformatf("cycle %0d: st_frame_error %b, framing rules give %b", now,
                         st_frame_error, frame_error_due[now % 4]));
    end
    frame_error_due[now % 4] = 1'b0;
    frame_error_unsure[now % 4] = 1'b0;

    // symbols whose slot has passed
    horizon = latency_known ? latency_ref : STALE_LIMIT;
    while (accepted.size() > 0 && accepted[0].cycle + horizon < now) begin
      entry = accepted.pop_front();
      if (!entry.maybe && !quiet)
        report($sformatf("input cycle %0d accepted but never left", entry.cycle));
    end

    if (!dm_valid) return;
    if (quiet) begin
      if (accepted.size() > 0) void'(accepted.pop_front());
      return;
    end
    if (accepted.size() == 0) begin
      report($sformatf("cycle %0d: dm_valid with no accepted input", now));
      return;
    end

    // latency and framing of the symbol pair
    entry = accepted.pop_front();
    if (!latency_known) begin
      latency_known = 1;
      latency_ref = now - entry.cycle;
    end else if (now - entry.cycle != latency_ref) begin
      latency_errors++;
      if (latency_errors <= REPORT_LIMIT)
        report($sformatf("cycle %0d: input cycle %0d left after %0d cycles, earlier symbols after %0d",
                         now, entry.cycle, now - entry.cycle, latency_ref));
      else
        errors++;
    end
    if (dm_sof != entry.sof)
      report($sformatf("cycle %0d: dm_sof %b, frame start of input cycle %0d is %b", now, dm_sof, entry.cycle, entry.sof));
    if (dm_mod != entry.mod)
      report($sformatf("cycle %0d: dm_mod %0d, frame modulation %0d", now, dm_mod, entry.mod));
    if (out_symbols == 0) begin
      out_first = now;
      in_first = entry.cycle;
    end
    out_last = now;
    in_last = entry.cycle;
    out_symbols += 2;
  endtask

  // st_lock against the change list, in the cycles the expect word cares about
  task automatic check_lock(input int now, input bit care);
    logic want;
    while (lock_index + 1 < lock_length && int'(lock_words[lock_index + 1][31:4]) <= now) lock_index++;
    want = lock_length > 0 ? lock_words[lock_index][0] : 1'b0;
    if (!care || lock_length <= 0 || st_lock === want) return;
    mismatches++;
    if (mismatches <= REPORT_LIMIT && !finished)
      $display("MISMATCH cycle %0d expected lock %b, actual lock %b", now, want, st_lock);
  endtask

  task automatic apply_inputs(input int now);
    logic [71:0] word;
    if (now < stim_length) begin
      word = stim[now];
    end else if (now < stim_length + train_cycles()) begin
      word = train_word(now - stim_length - TRAIN_GAP);
    end else begin
      word = 72'h0;
      word[71] = 1'b1;
      word[65] = 1'b1;
      stim_done = 1;
    end
    rst_core_n = word[71] & bench_core_rst_n;
    rst_cfg_n = word[65] & bench_cfg_rst_n;
    eq_valid = word[70];
    eq_sof = word[69];
    eq_mod = word[68:67];
    eq_data = word[63:0];
  endtask

  task automatic track_resets(input int now);
    if (!rst_core_n && core_port_prev) begin
      if (!core_reset_seen) core_first_fall = now;
      core_reset_seen = 1;
      core_fall = now;
      core_reset_epoch++;
      gate_reset_from = now + RESET_OPEN;
      gate_reset_until = 32'h7FFF_FFFF;
      gate_blind_from = now + 1;
      gate_blind_until = now + RESET_OPEN - 1;
      fetch_pending = 1;
      frame_open = 0;
      none_since_reset = 1;
      maybe_active = 0;
      auto_status_probe_due = 1;
    end
    if (rst_core_n && !core_port_prev) begin
      core_rise = now;
      gate_reset_until = now + RESET_CLOSE;
      if (open_cycle < now + open_delay_core) open_cycle = now + open_delay_core;
      auto_core_read_due = 1;
    end
    if (!rst_cfg_n && cfg_port_prev) reset_shadows();
    if (rst_cfg_n && !cfg_port_prev) begin
      cfg_rise = now;
      if (fetch_pending && open_cycle < now + open_delay_cfg) open_cycle = now + open_delay_cfg;
      auto_cfg_read_due = 1;
    end
    if (fetch_pending && rst_core_n && rst_cfg_n && now >= open_cycle) fetch_pending = 0;
    core_port_prev = rst_core_n;
    cfg_port_prev = rst_cfg_n;
  endtask

  task automatic flush_tracker();
    accepted.delete();
    reads_due.delete();
    frame_open = 0;
    none_since_reset = 1;
    maybe_active = 0;
  endtask

  task automatic push_symbol(input int now, input bit sof);
    symbol_entry_t entry;
    entry.maybe = frame_maybe;
    entry.sof = sof;
    entry.mod = frame_mod;
    entry.cycle = now;
    accepted.push_back(entry);
    reads_due.push_back('{maybe: frame_maybe, cycle: now + READ_AFTER_INPUT});
  endtask

  // a frame with incomplete pilots is dropped: it is neither read nor left
  task automatic drop_frame(input int length);
    repeat (length) begin
      void'(accepted.pop_back());
      void'(reads_due.pop_back());
    end
  endtask

  task automatic framing_error(input int now);
    if (maybe_active) frame_error_unsure[(now + 2) % 4] = 1'b1;
    else frame_error_due[(now + 2) % 4] = 1'b1;
  endtask

  // frame rules on the inputs of one cycle; after a core reset acceptance reopens
  // at a cycle that is only bounded, so a frame offered before the bound is
  // marked maybe and counts only if it leaves
  task automatic track_inputs(input int now);
    bit closed;
    bit maybe;

    closed = !rst_core_n || (core_reset_seen && now <= core_fall + 4) ||
             (fetch_pending && now <= core_rise + 5);
    maybe = fetch_pending && !closed;
    if (closed) begin
      frame_open = 0;
      return;
    end
    if (maybe) frame_error_unsure[(now + 2) % 4] = 1'b1;

    if (frame_open) begin
      if (!eq_valid) begin
        if (frame_length < FRAME_CYCLES) framing_error(now);
        if (frame_length < PILOT_CYCLES) drop_frame(frame_length);
        frame_open = 0;
      end else begin
        if (eq_sof) framing_error(now);
        push_symbol(now, 1'b0);
        frame_length++;
        if (frame_length == FRAME_CYCLES) frame_open = 0;
      end
    end else if (eq_valid && eq_sof) begin
      if (none_since_reset || now - last_sof >= FRAME_CYCLES) begin
        frame_open = 1;
        frame_length = 1;
        frame_mod = eq_mod;
        frame_maybe = maybe;
        maybe_active = maybe;
        none_since_reset = 0;
        last_sof = now;
        push_symbol(now, 1'b1);
        if (maybe) begin
          pilot_unsure_from = now + PILOT_OPEN;
          pilot_unsure_until = now + PILOT_LAST;
        end else begin
          pilot_sof = now;
          pilot_from = now + PILOT_OPEN;
          pilot_until = now + PILOT_LAST;
        end
      end else begin
        framing_error(now);
      end
    end
  endtask

  // cfg side monitor
  always @(posedge cfg_clk) begin
    req_at_edge_prev = req_at_edge;
    req_at_edge = cfg_req;
    if (!rst_cfg_n) begin
      cfg_high_edges = 0;
      if (cfg_low_edges < 64) cfg_low_edges++;
      if (cfg_low_edges >= 4) begin
        cfg_reset_active = 1;
        cfg_judged = 1;
      end
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 64) cfg_high_edges++;
      // the register side leaves reset at the second edge after the rise, so
      // a request held through the reset may be acknowledged at the third
      if (cfg_high_edges >= 3) cfg_reset_active = 0;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judged && !outputs_over) begin
      if ($isunknown({cfg_ack, cfg_rdata})) begin
        report($sformatf("cycle %0d: unknown value on cfg_ack or cfg_rdata", cycle));
      end else begin
        if (cfg_reset_active && cfg_ack)
          report($sformatf("cycle %0d: cfg_ack high during register reset", cycle));
        if (!cfg_ack && cfg_rdata != 32'h0)
          report($sformatf("cycle %0d: cfg_rdata %08h while cfg_ack is low", cycle, cfg_rdata));
        if (cfg_ack && !ack_last && !req_at_edge_prev)
          report($sformatf("cycle %0d: cfg_ack rose without cfg_req", cycle));
        if (!cfg_ack && ack_last && !cfg_reset_active && rst_cfg_n && req_at_edge_prev)
          report($sformatf("cycle %0d: cfg_ack fell while cfg_req was high", cycle));
        if (cfg_ack && !req_at_edge && !req_at_edge_prev && ack_last)
          report($sformatf("cycle %0d: cfg_ack still high two cycles after cfg_req fell", cycle));
        if (cfg_ack && ack_last && cfg_rdata != rdata_last)
          report($sformatf("cycle %0d: cfg_rdata changed while cfg_ack was high", cycle));
      end
    end
    ack_last = (cfg_ack === 1'b1);
    rdata_last = cfg_rdata;
  end

  // one four-phase transfer; a transfer that meets a register reset is dropped
  task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit dropped);
    int epoch;
    int count;
    int raise_cycle;
    int raise_core_epoch;
    bit raise_core_low;
    bit inside_core_reset;

    dropped = 0;
    rdata = 32'h0;
    while (!cfg_port_ready()) @(negedge cfg_clk);
    epoch = cfg_reset_epoch;
    raise_cycle = cycle;
    raise_core_epoch = core_reset_epoch;
    raise_core_low = !rst_core_n;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    count = 0;
    do begin
      @(negedge cfg_clk);
      count++;
      if (cfg_reset_epoch != epoch || !rst_cfg_n) begin
        dropped = 1;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = 8'h0;
        cfg_wdata = 32'h0;
        return;
      end
      if (count > ACCESS_TIMEOUT) begin
        if (write) report($sformatf("cycle %0d: no cfg_ack for a write of register %02h", cycle, addr));
        else report($sformatf("cycle %0d: no cfg_ack for a read of register %02h", cycle, addr));
        finish_run("register port hung");
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    inside_core_reset = raise_core_low && !rst_core_n && core_reset_epoch == raise_core_epoch &&
                        raise_cycle >= core_fall + 4;

    if (!write && addr != REG_STATUS && count > REGISTER_ACK_LIMIT)
      report($sformatf("cycle %0d: read of register %02h took %0d cycles", cycle, addr, count));
    check_transfer(write, addr, wdata, rdata, inside_core_reset,
                   inside_core_reset && raise_cycle >= core_fall + cfg_sees_core_cycles);

    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    count = 0;
    do begin
      @(negedge cfg_clk);
      count++;
      if (cfg_reset_epoch != epoch || !rst_cfg_n) return;
      if (count > 16) begin
        report($sformatf("cycle %0d: cfg_ack stuck high", cycle));
        return;
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic check_transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                input logic [31:0] rdata, input bit inside_core_reset, input bit core_reset_seen_by_port);
    if (write) begin
      if (addr >= REG_PILOT_LO && addr <= REG_GAIN_BACKWARD) shadow[addr] = wdata;
      return;
    end
    case (addr)
      REG_ID:
        if (rdata !== ID_VALUE) report($sformatf("cycle %0d: ID read %08h", cycle, rdata));
      REG_PILOT_LO, REG_PILOT_HI, REG_GAIN_FORWARD, REG_GAIN_BACKWARD:
        if (rdata !== shadow[addr])
          report($sformatf("cycle %0d: register %02h read %08h, written or reset value %08h", cycle, addr, rdata, shadow[addr]));
      REG_COMMIT: begin
        if (rdata[31:2] != 30'h0) report($sformatf("cycle %0d: COMMIT read %08h", cycle, rdata));
        if (core_reset_seen_by_port && !rdata[1])
          report($sformatf("cycle %0d: COMMIT read %08h during core reset", cycle, rdata));
      end
      REG_STATUS: begin
        if (rdata[31] && rdata != STATUS_IN_RESET)
          report($sformatf("cycle %0d: STATUS read %08h", cycle, rdata));
        if (inside_core_reset && rdata !== STATUS_IN_RESET)
          report($sformatf("cycle %0d: STATUS read %08h during core reset", cycle, rdata));
      end
      default:
        if (rdata !== 32'h0) report($sformatf("cycle %0d: unused register %02h read %08h", cycle, addr, rdata));
    endcase
  endtask

  // a transfer dropped by a register reset is started again once the port is back
  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit dropped;
    do cfg_access(1'b0, addr, 32'h0, rdata, dropped); while (dropped);
  endtask

  task automatic cfg_write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit dropped;
    do cfg_access(1'b1, addr, wdata, unused, dropped); while (dropped);
  endtask

  task automatic poll_commit();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      cfg_read(REG_COMMIT, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    if (value[0]) report($sformatf("cycle %0d: commit still pending after %0d polls", cycle, polls));
  endtask

  // script
  function automatic int next_op_cycle(input int index);
    if (index >= cfg_length) return 32'h7FFF_FFFF;
    return int'(cfg_ops[index][95:72]);
  endfunction

  task automatic run_op(input logic [95:0] op);
    logic [3:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] value;

    kind = op[71:68];
    addr = op[55:48];
    data = op[31:0];
    case (kind)
      4'd1: cfg_write_reg(addr, data);
      4'd2: begin
        cfg_read(addr, value);
        if (value !== data)
          report($sformatf("cycle %0d: register %02h read %08h, script expects %08h", cycle, addr, value, data));
      end
      4'd3: cfg_read(addr, value);
      4'd4: poll_commit();
      default: report($sformatf("register operation %0d unknown", kind));
    endcase
  endtask

  // reads that the bench adds around resets; they go in only where the script
  // leaves room, so that script commits keep their distance from eq_sof
  task automatic auto_access();
    logic [7:0] order [7];
    logic [31:0] value;
    order = '{REG_PILOT_LO, REG_STATUS, REG_PILOT_HI, REG_GAIN_FORWARD, REG_COMMIT, REG_GAIN_BACKWARD, REG_ID};
    if (auto_cfg_read_due && cfg_port_ready()) begin
      auto_cfg_read_due = 0;
      cfg_read(order[auto_index % 7] == REG_STATUS ? REG_PILOT_LO : order[auto_index % 7], value);
      auto_index++;
    end else if (auto_status_probe_due && !rst_core_n && cycle >= core_fall + 4) begin
      auto_status_probe_due = 0;
      cfg_read(REG_STATUS, value);
    end else if (auto_core_read_due && rst_core_n && cycle >= core_rise + 3) begin
      auto_core_read_due = 0;
      cfg_read(order[auto_index % 7], value);
      if (order[auto_index % 7] == REG_STATUS && none_since_reset && value != STATUS_IN_RESET && value != 32'h0)
        report($sformatf("cycle %0d: STATUS read %08h after a core reset, before any frame", cycle, value));
      auto_index++;
    end
  endtask

  task automatic run_script();
    int index;
    index = 0;
    while (index < cfg_length || !stim_done) begin
      @(negedge cfg_clk);
      if (auto_cfg_read_due && cycle > cfg_rise + AUTO_GUARD) auto_cfg_read_due = 0;
      if (auto_core_read_due && cycle > core_rise + AUTO_GUARD) auto_core_read_due = 0;
      if (auto_status_probe_due && rst_core_n) auto_status_probe_due = 0;
      if (!cfg_port_ready()) continue;
      if (next_op_cycle(index) > cycle + AUTO_GUARD && (auto_cfg_read_due || auto_core_read_due || auto_status_probe_due))
        auto_access();
      else if (index < cfg_length && cycle > next_op_cycle(index)) begin
        run_op(cfg_ops[index]);
        index++;
      end
    end
    auto_cfg_read_due = 0;
    auto_core_read_due = 0;
    auto_status_probe_due = 0;
  endtask

  // reset injection inside a transfer
  task automatic inject_reset(input int offset, input bit core, input bit register, input int core_cycles);
    wait (cfg_req === 1'b1);
    repeat (offset) @(negedge cfg_clk);
    @(negedge clk_core);
    if (core) bench_core_rst_n = 0;
    if (register) bench_cfg_rst_n = 0;
    fork
      if (core) begin
        repeat (core_cycles) @(negedge clk_core);
        bench_core_rst_n = 1;
      end
      if (register) begin
        repeat (8) @(posedge cfg_clk);
        @(negedge cfg_clk);
        @(negedge clk_core);
        bench_cfg_rst_n = 1;
      end
    join
  endtask

  task automatic wait_core_reset_end();
    while (!rst_core_n || cycle < core_rise + 3) @(negedge cfg_clk);
  endtask

  task automatic check_shadows();
    logic [31:0] value;
    for (int index = 1; index <= 4; index++) cfg_read(index[7:0], value);
  endtask

  task automatic check_status(input logic [31:0] want, input string when);
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value !== want) report($sformatf("cycle %0d: STATUS read %08h %s, expected %08h", cycle, value, when, want));
  endtask

  // commit or STATUS read with a reset falling in handshake cycle offset
  task automatic stress(input int offset, input bit core, input bit register, input bit status_read);
    logic [31:0] value;
    logic [31:0] status_before;
    bit dropped;

    status_before = status_ref;
    cfg_write_reg(REG_PILOT_LO, 32'h5A00_0000 | (offset << 8) | {30'h0, core, register});
    fork
      cfg_access(~status_read, status_read ? REG_STATUS : REG_COMMIT, 32'h1, value, dropped);
      inject_reset(offset, core, register, 64);
    join
    if (status_read && !dropped && value !== STATUS_IN_RESET && value !== status_before)
      report($sformatf("cycle %0d: STATUS read %08h meeting a reset, expected %08h or %08h", cycle, value, status_before, STATUS_IN_RESET));
    if (register) while (!cfg_port_ready()) @(negedge cfg_clk);
    if (core) wait_core_reset_end();

    // first cycle after the reset
    cfg_read(REG_PILOT_LO, value);
    poll_commit();
    check_shadows();
    if (core) status_ref = 32'h0;
    check_status(status_ref, "after the reset");
  endtask

  task automatic long_core_reset();
    logic [31:0] value;
    @(negedge clk_core);
    bench_core_rst_n = 0;
    wait (!rst_core_n);
    while (cycle < core_fall + cfg_sees_core_cycles + 4) @(negedge cfg_clk);
    check_status(STATUS_IN_RESET, "in core reset");
    cfg_write_reg(REG_PILOT_HI, 32'hC3A5_0F96);
    cfg_write_reg(REG_COMMIT, 32'h1);
    cfg_read(REG_COMMIT, value);
    if (!rst_core_n && value !== 32'h3)
      report($sformatf("cycle %0d: COMMIT read %08h with a commit held in core reset", cycle, value));
    @(negedge clk_core);
    bench_core_rst_n = 1;
    wait_core_reset_end();
    poll_commit();
    check_shadows();
    status_ref = 32'h0;
    check_status(status_ref, "after a long core reset");
  endtask

  task automatic run_stress();
    bit core;
    bit register;
    core = test_name != "reset_cfg";
    register = test_name != "reset_core";
    cfg_read(REG_STATUS, status_ref);
    for (int offset = 0; offset < STRESS_OFFSETS; offset++) begin
      if (register) stress(offset, 1'b0, 1'b1, 1'b0);
      if (core) stress(offset, 1'b1, 1'b0, 1'b0);
      if (core && register) stress(offset, 1'b1, 1'b1, 1'b0);
      if (register) stress(offset, 1'b0, 1'b1, 1'b1);
      if (core) stress(offset, 1'b1, 1'b0, 1'b1);
    end
    if (core) long_core_reset();
  endtask

  // register reset against a read raised near it
  function automatic string request_cycle(input int offset);
    if (offset == 0) return "F";
    return $sformatf("F%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic int unsigned request_draw(input int trial, input int salt);
    logic [31:0] mix;
    mix = (trial * 32'h9E37_79B1) ^ (salt * 32'h85EB_CA6B) ^ (request_seed * 32'hC2B2_AE35);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    return mix ^ (mix >> 12);
  endfunction

  function automatic logic [31:0] request_value(input logic [7:0] addr, input bit after_reset);
    if (addr == REG_ID) return ID_VALUE;
    if (addr == REG_STATUS) return status_ref;
    return after_reset ? reset_value(addr) : shadow[addr];
  endfunction

  // Cycle F is the cfg_clk cycle in which rst_cfg_n falls, fall_ps after its
  // rising edge. rst_cfg_n rises rise_ps into cycle F + low_cycles. The host
  // raises a read at the falling edge of cycle F + offset and holds it until
  // cfg_ack, or until the port has been out of reset for REQUEST_WATCH cycles.
  task automatic request_trial(input int offset, input int kind, input logic [7:0] addr,
                               input int fall_ps, input int low_cycles, input int rise_ps);
    logic [31:0] held_value;
    logic [31:0] value;
    logic [31:0] want;
    int step;
    int ack_step;
    bit acked;
    int outcome;
    string trial_text;

    do @(negedge cfg_clk); while (!cfg_port_ready() || cfg_ack !== 1'b0);
    held_value = request_value(addr, 1'b0);
    value = 32'h0;
    ack_step = 0;
    acked = 0;
    trial_text = $sformatf("read of register %02h raised in cycle %s (rst_cfg_n fell %0.3f ns into cycle F, low for %0.3f ns)",
                           addr, request_cycle(offset), fall_ps / 1000.0, (low_cycles * CFG_PERIOD_NS * 1000.0 + rise_ps - fall_ps) / 1000.0);

    // this falling edge is in cycle F - 4. rst_cfg_n is set here as well as
    // through bench_cfg_rst_n, which would move its edges to clk_core's grid.
    fork
      begin
        repeat (4) @(posedge cfg_clk);
        #(fall_ps / 1000.0);
        bench_cfg_rst_n = 0;
        rst_cfg_n = 1'b0;
        repeat (low_cycles) @(posedge cfg_clk);
        #(rise_ps / 1000.0);
        bench_cfg_rst_n = 1;
        rst_cfg_n = 1'b1;
      end
      begin
        step = -4;
        while (!acked && step < low_cycles + 2 + REQUEST_WATCH) begin
          @(negedge cfg_clk);
          step++;
          if (step == offset) begin
            cfg_write = 1'b0;
            cfg_addr = addr;
            cfg_wdata = 32'h0;
            cfg_req = 1'b1;
          end else if (step > offset && cfg_ack === 1'b1) begin
            acked = 1;
            ack_step = step;
            value = cfg_rdata;
          end
        end
        cfg_req = 1'b0;
        cfg_addr = 8'h0;
      end
    join

    // the register side leaves reset two edges after the rise
    if (!acked) outcome = NEVER;
    else if (ack_step <= REQUEST_UNDER_WAY) outcome = UNDER_WAY;
    else if (ack_step >= low_cycles + 3) outcome = AFTER_RESET;
    else outcome = INSIDE_RESET;
    request_tally[offset - REQUEST_FIRST][kind][outcome]++;

    if (outcome == INSIDE_RESET)
      report($sformatf("reset_request: %s acknowledged in cycle %s, inside the register reset", trial_text, request_cycle(ack_step)));
    else if (offset > 0 && outcome == NEVER)
      report($sformatf("reset_request: %s never acknowledged, though raised after the cycle of the fall", trial_text));
    else if (offset > 0 && outcome == UNDER_WAY)
      report($sformatf("reset_request: %s acknowledged in cycle %s, before the register reset", trial_text, request_cycle(ack_step)));
    else if (offset < 0 && outcome == AFTER_RESET)
      report($sformatf("reset_request: %s acknowledged in cycle %s, after the register reset, though high at the fall", trial_text, request_cycle(ack_step)));
    if (outcome == UNDER_WAY || outcome == AFTER_RESET) begin
      want = outcome == UNDER_WAY ? held_value : request_value(addr, 1'b1);
      if (value !== want)
        report($sformatf("reset_request: %s acknowledged in cycle %s with %08h, expected %08h", trial_text, request_cycle(ack_step), value, want));
    end

    // back to idle, then an ordinary read and the commit of the reset values;
    // the request stays low for two edges, so that the port sees it dropped
    step = 0;
    do begin
      @(negedge cfg_clk);
      step++;
    end while ((step < 2 || cfg_ack !== 1'b0 || !cfg_port_ready()) && step <= 16);
    if (cfg_ack !== 1'b0) report($sformatf("reset_request: %s, cfg_ack stuck high after the host dropped it", trial_text));
    cfg_read(addr, value);
    if (addr == REG_STATUS && value !== status_ref)
      report($sformatf("cycle %0d: STATUS read %08h after a register reset, expected %08h", cycle, value, status_ref));
    poll_commit();
  endtask

  // every raise cycle from F - 3 to F + 9 for an ID, a shadow and a STATUS
  // read, with rst_cfg_n falling and rising mid-cycle at its minimum length
  // and at drawn phases and lengths
  task automatic run_request_trials();
    logic [7:0] order [3];
    int trial;
    int fall_ps;
    int rise_ps;
    int low_cycles;
    int tally [4];

    order = '{REG_ID, REG_PILOT_HI, REG_STATUS};
    if (!$value$plusargs("seed=%d", request_seed)) request_seed = 1;
    for (int offset = 0; offset < REQUEST_LAST - REQUEST_FIRST + 1; offset++)
      for (int kind = 0; kind < 3; kind++)
        for (int outcome = 0; outcome < 4; outcome++) request_tally[offset][kind][outcome] = 0;
    cfg_read(REG_STATUS, status_ref);

    trial = 0;
    for (int offset = REQUEST_FIRST; offset <= REQUEST_LAST; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int fall = 0; fall < REQUEST_FALLS; fall++) begin
          if (fall == 0) begin
            fall_ps = 5000;
            rise_ps = 5000;
            low_cycles = 8;
          end else begin
            fall_ps = 100 + request_draw(trial, 1) % 9801;
            rise_ps = 100 + request_draw(trial, 2) % 9801;
            low_cycles = 8 + (rise_ps < fall_ps) + request_draw(trial, 3) % 3;
          end
          if (order[kind] == REG_PILOT_HI) cfg_write_reg(REG_PILOT_HI, 32'h5A00_0000 | trial);
          request_trial(offset, kind, order[kind], fall_ps, low_cycles, rise_ps);
          trial++;
        end
      end
    end

    $display("reset_request: %0d trials, seed %0d; acknowledged within %0d cycles of the fall / after the reset / never",
             trial, request_seed, REQUEST_UNDER_WAY);
    for (int offset = REQUEST_FIRST; offset <= REQUEST_LAST; offset++) begin
      string line;
      line = $sformatf("reset_request %s:", request_cycle(offset));
      for (int kind = 0; kind < 3; kind++) begin
        tally = request_tally[offset - REQUEST_FIRST][kind];
        if (kind > 0) line = {line, ","};
        line = {line, $sformatf(" register %02h %0d / %0d / %0d", order[kind], tally[UNDER_WAY], tally[AFTER_RESET], tally[NEVER])};
      end
      $display("%s", line);
    end
  endtask

  // slip train
  function automatic bit train_run();
    return test_name == "slip";
  endfunction

  function automatic int train_cycles();
    return train_run() ? TRAIN_GAP + TRAIN_FRAMES * TRAIN_SPACING : 0;
  endfunction

  // even frames turn ahead, odd ones behind, and every other pair starts its
  // turn one symbol later, so that the wrap falls on either symbol of a cycle
  function automatic bit train_behind(input int frame);
    return frame % 2 == 1;
  endfunction

  function automatic int rounded(input real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic logic [31:0] train_symbol(input int frame, input int symbol);
    logic [63:0] pattern;
    logic [31:0] mix;
    logic [1:0] code;
    real point_i;
    real point_q;
    real turn;
    real angle;
    int shift;
    pattern = {reset_value(2), reset_value(1)};
    if (symbol < 2 * PILOT_CYCLES) begin
      code = pattern[2 * symbol +: 2];
    end else begin
      mix = (frame * 32'h9E37_79B1) ^ (symbol * 32'h85EB_CA6B);
      mix = mix ^ (mix >> 15);
      code = {mix[9], mix[3]};
    end
    point_i = code[0] ? -8192.0 : 8192.0;
    point_q = code[1] ? -8192.0 : 8192.0;
    shift = (frame / 2) % 2;
    turn = real'(symbol - 2 * PILOT_CYCLES - TRAIN_RAMP_START - shift) / real'(TRAIN_RAMP_SYMBOLS);
    if (turn < 0.0) turn = 0.0;
    if (turn > 1.0) turn = 1.0;
    if (symbol < 2 * PILOT_CYCLES) turn = 0.0;
    angle = (train_behind(frame) ? -1.0 : 1.0) * 1.5707963267948966 * turn;
    return {16'(rounded(point_i * $sin(angle) + point_q * $cos(angle))),
            16'(rounded(point_i * $cos(angle) - point_q * $sin(angle)))};
  endfunction

  function automatic logic [71:0] train_word(input int offset);
    logic [71:0] word;
    int frame;
    int position;
    word = 72'h0;
    word[71] = 1'b1;
    word[65] = 1'b1;
    if (offset < 0) return word;
    frame = offset / TRAIN_SPACING;
    position = offset % TRAIN_SPACING;
    if (frame >= TRAIN_FRAMES || position >= TRAIN_LENGTH) return word;
    word[70] = 1'b1;
    word[69] = position == 0;
    word[63:32] = train_symbol(frame, 2 * position + 1);
    word[31:0] = train_symbol(frame, 2 * position);
    return word;
  endfunction

  // each frame after the first flags the quarter turn of the one before
  task automatic check_train(input int now);
    int offset;
    int frame;
    bit want_dir;
    if (outputs_over || now < stim_length + TRAIN_GAP + LATENCY_SPEC) return;
    offset = now - stim_length - TRAIN_GAP - LATENCY_SPEC;
    if (offset % TRAIN_SPACING != 0 || offset / TRAIN_SPACING >= TRAIN_FRAMES) return;
    frame = offset / TRAIN_SPACING;
    want_dir = frame > 0 && train_behind(frame - 1);
    if (!dm_sof)
      report($sformatf("cycle %0d: train frame %0d does not leave here", now, frame));
    else if (st_slip) train_slips++;
    if (dm_sof && (st_slip != (frame > 0) || st_slip_dir != want_dir))
      report($sformatf("cycle %0d: train frame %0d left with st_slip %b st_slip_dir %b, expected %b %b",
                       now, frame, st_slip, st_slip_dir, frame > 0, want_dir));
  endtask

  // both counters have passed 255 by the end of the train
  task automatic check_train_status();
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    $display("slip train: %0d frames, %0d slips flagged, STATUS %08h", TRAIN_FRAMES, train_slips, value);
    if (train_slips != TRAIN_FRAMES - 1)
      report($sformatf("slip train: %0d slips flagged, expected %0d", train_slips, TRAIN_FRAMES - 1));
    if (value[15:0] !== 16'hFFFF)
      report($sformatf("cycle %0d: STATUS read %08h after the slip train, slips and framing errors should hold at 255", cycle, value));
  endtask

  // clock gates
  function automatic string gate_title(input int g);
    if (g < LANE_GATES) return $sformatf("output_gate[%0d] (lane group %0d: lanes and windows of test phases %0d and %0d)", g, g, 2 * g, 2 * g + 1);
    if (g == SPINE_GATE) return "output_gate[10] (spine: symbol pipeline, coarse derotation, select, slip)";
    if (g == ROTATOR_GATE) return "output_gate[11] (rotator)";
    return "u_pilot_gate (pilot estimator)";
  endfunction

  // the edge, after the read R of a frame's first cycle (or after its accepted
  // eq_sof for the pilot estimator), at which the gate's units first take the frame
  function automatic int first_use(input int g);
    if (g < LANE_GATES) return 6;
    if (g == SPINE_GATE) return 3;
    if (g == ROTATOR_GATE) return 23;
    return 3;
  endfunction

  function automatic int text_at(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part) return at;
    return -1;
  endfunction

  // the gate of an enrolled probe, by the instance name in the RTL (also when
  // the RTL is flattened, as the mutant check does); -1 for another name
  function automatic int gate_of(input string name);
    int at;
    int number;
    int digits;
    if (text_at(name, "u_pilot_gate") >= 0) return PILOT_GATE;
    at = text_at(name, "output_gate[");
    if (at < 0) return -1;
    at += 12;
    number = 0;
    digits = 0;
    while (at < name.len() && name.getc(at) >= "0" && name.getc(at) <= "9") begin
      number = 10 * number + (name.getc(at) - "0");
      digits++;
      at++;
    end
    if (digits == 0 || at >= name.len() || name.getc(at) != "]" || number >= GATES - 1) return -1;
    return number;
  endfunction

  task automatic find_gates();
    bit complete;
    int g;
    gates_looked = 1;
    if (cru_tb_gates::count == 0) begin
      if ($test$plusargs("gate_checks"))
        report($sformatf("+gate_checks given but no clock gate enrolled; the RTL has %0d clock gates", GATES));
      else
        $display("NOTE clock-gate checks not run: no probe is bound (the gate bench binds them)");
      return;
    end
    complete = 1;
    for (int slot = 0; slot < cru_tb_gates::count; slot++) begin
      g = gate_of(cru_tb_gates::names[slot]);
      if (g < 0) begin
        report($sformatf("clock gate %s is none of the RTL's 13 gates", cru_tb_gates::names[slot]));
        complete = 0;
      end else if (gate_slot[g] >= 0) begin
        report($sformatf("clock gate %s found twice", gate_title(g)));
        complete = 0;
      end else begin
        gate_slot[g] = slot;
      end
    end
    for (g = 0; g < GATES; g++) begin
      if (gate_slot[g] < 0) begin
        report($sformatf("clock gate %s not found; %0d of the expected %0d gates enrolled", gate_title(g), cru_tb_gates::count, GATES));
        complete = 0;
      end
      if ((g == PILOT_GATE ? PILOT_OPEN : OUTPUT_OPEN) > first_use(g))
        report($sformatf("the spec opens %s after its units take the first symbol", gate_title(g)));
    end
    if (!complete) return;
    for (g = 0; g < GATES; g++) gate_rises[g] = cru_tb_gates::rises[gate_slot[g]];
    gates_on = 1;
    $display("clock-gate checks on %0d gates", GATES);
  endtask

  task automatic gate_error(input int g, input bit missed, input string text);
    if (missed) gate_misses[g]++;
    else gate_leaks[g]++;
    if ((missed ? gate_misses[g] : gate_leaks[g]) <= GATE_REPORT_LIMIT) report(text);
    else errors++;
  endtask

  // the reason that the spec gives for an edge that did not come
  function automatic string open_reason(input int g, input int now, input bit scan_prev, input bit reset_open, input bit opening);
    if (scan_prev) return "scan_en was high in the cycle before, which opens every gate";
    if (g == PILOT_GATE && now >= pilot_from && now <= pilot_until) begin
      if (now == pilot_from)
        return $sformatf("this is the first edge after the eq_sof accepted in cycle %0d, at which the estimator takes the frame's first pilots", pilot_sof);
      return $sformatf("the eq_sof accepted in cycle %0d keeps it open from cycle %0d to %0d", pilot_sof, pilot_from, pilot_until);
    end
    if (g != PILOT_GATE && now <= out_open_until) begin
      if (opening)
        return $sformatf("the frame read from cycle %0d opens it here, %0d edges before its units take the first symbol (cycle %0d)",
                         out_window_read, first_use(g) - OUTPUT_OPEN, out_window_read + first_use(g));
      return $sformatf("reads from cycle %0d keep it open until cycle %0d", out_window_read, out_open_until);
    end
    if (reset_open) return "the core is in reset";
    return "";
  endfunction

  // every cycle: the edge that began it passed each gate exactly when the spec opens the gate
  task automatic check_gates(input int now);
    read_entry_t entry;
    bit scan_prev;
    bit reset_open;
    bit blind;
    bit opening;
    bit want;
    bit unsure;
    int unsigned count;
    int rose;

    if (!gates_looked) find_gates();
    scan_prev = scan_en === 1'b1;

    // reads whose window begins at this edge
    opening = 0;
    while (reads_due.size() > 0 && int'(reads_due[0].cycle) + OUTPUT_OPEN <= now) begin
      entry = reads_due.pop_front();
      if (entry.maybe) begin
        out_unsure_until = int'(entry.cycle) + OUTPUT_DRAIN + 1;
      end else begin
        if (out_open_until < now - 1) begin
          opening = 1;
          out_window_read = int'(entry.cycle);
        end
        out_open_until = int'(entry.cycle) + OUTPUT_DRAIN + 1;
      end
    end

    reset_open = now >= gate_reset_from && now <= gate_reset_until;
    blind = !core_reset_seen || now < core_first_fall + RESET_OPEN || (now >= gate_blind_from && now <= gate_blind_until);
    if (!gates_on) return;

    for (int g = 0; g < GATES; g++) begin
      count = cru_tb_gates::rises[gate_slot[g]];
      rose = int'(count - gate_rises[g]);
      gate_rises[g] = count;
      if (blind) continue;
      if (g == PILOT_GATE) begin
        want = scan_prev || reset_open || (now >= pilot_from && now <= pilot_until);
        unsure = now >= pilot_unsure_from && now <= pilot_unsure_until;
      end else begin
        want = scan_prev || reset_open || now <= out_open_until;
        unsure = now <= out_unsure_until;
      end
      if (rose > 1)
        gate_error(g, 1'b0, $sformatf("cycle %0d: clock gate %s passed %0d rising edges in one cycle", now, gate_title(g), rose));
      if (unsure) continue;
      if (want && rose == 0) begin
        gate_error(g, 1'b1, $sformatf("cycle %0d: clock gate %s passed no edge, but %s", now, gate_title(g),
                                      open_reason(g, now, scan_prev, reset_open, opening)));
      end else if (!want && rose != 0) begin
        if (g == PILOT_GATE)
          gate_error(g, 1'b0, $sformatf("cycle %0d: clock gate %s passed an edge while its units are idle (no eq_sof accepted within %0d cycles, no core reset, scan_en low)",
                                        now, gate_title(g), PILOT_LAST));
        else
          gate_error(g, 1'b0, $sformatf("cycle %0d: clock gate %s passed an edge while its units are idle (no read within the %0d-cycle drain, no core reset, scan_en low)",
                                        now, gate_title(g), OUTPUT_DRAIN));
      end
      if (!want) gate_closed_checks++;
      else if (scan_prev) gate_scan_checks++;
      else gate_open_checks++;
      if (g == 0 && opening && !scan_prev && !reset_open) output_openings++;
      if (g == PILOT_GATE && now == pilot_from && !scan_prev && !reset_open) pilot_openings++;
    end
  endtask

  // the workload run gives the switching activity for power, so it keeps scan_en low
  function automatic bit scan_run();
    return test_name != "workload";
  endfunction

  // scan_en high for a few cycles once every gate is closed and every output
  // has been compared. On a netlist this shifts the scan chains, so nothing
  // is compared from here on.
  task automatic scan_window();
    int quiet;
    quiet = out_open_until;
    if (quiet < out_unsure_until) quiet = out_unsure_until;
    if (quiet < pilot_until) quiet = pilot_until;
    if (quiet < pilot_unsure_until) quiet = pilot_unsure_until;
    if (quiet < gate_reset_until) quiet = gate_reset_until;
    while (cycle < quiet + 8 || !rst_core_n) @(negedge clk_core);
    outputs_over = 1;
    scan_from = cycle + 2;
    scan_to = scan_from + SCAN_CYCLES;
    while (cycle < scan_to + 4) @(negedge clk_core);
  endtask

  task automatic finish_run(input string reason);
    real rate_in;
    real rate_out;
    if (finished) return;
    if (reason == "" && accepted.size() != 0)
      report($sformatf("%0d accepted symbol pairs never left", accepted.size()));
    if (latency_known) begin
      $display("FIGURE latency_cycles %0d", latency_ref);
      if (latency_ref != LATENCY_SPEC)
        report($sformatf("latency %0d cycles, the interface gives %0d", latency_ref, LATENCY_SPEC));
    end else begin
      report("no symbol left the demapper port, latency not measured");
    end
    if (test_name == "workload" && out_symbols > 0) begin
      rate_out = real'(out_symbols) / real'(out_last - out_first + 1);
      rate_in = real'(out_symbols) / real'(in_last - in_first + 1);
      $display("FIGURE symbols_per_cycle %0.4f", rate_out);
      if (rate_in == 2.0 && rate_out != 2.0)
        report($sformatf("continuous input gave %0.4f symbols per cycle", rate_out));
    end
    if (gates_on) begin
      $display("clock gates: %0d frame openings of the output gates and %0d of the pilot gate at their first edge, %0d gate-cycles open, %0d closed, %0d with scan_en",
               output_openings, pilot_openings, gate_open_checks, gate_closed_checks, gate_scan_checks);
      for (int g = 0; g < GATES; g++)
        if (gate_misses[g] + gate_leaks[g] > 0)
          $display("clock gate %s: %0d edges missing where the spec opens it, %0d passed where it closes it", gate_title(g), gate_misses[g], gate_leaks[g]);
      if (reason == "") begin
        if (gate_closed_checks == 0) report("clock gates: no idle cycle was judged");
        if (output_openings == 0 || pilot_openings == 0) report("clock gates: no frame opening was judged");
        if (scan_run() && gate_scan_checks != GATES * SCAN_CYCLES)
          report($sformatf("clock gates: %0d gate-cycles judged with scan_en high, expected %0d", gate_scan_checks, GATES * SCAN_CYCLES));
      end
    end
    if (mismatches > 0) $display("%0d output words differ from the vectors", mismatches);
    if (reason != "") $display("BENCH FAIL (%0d errors, %0d mismatches, %s)", errors, mismatches, reason);
    else if (errors + mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, %0d mismatches)", errors, mismatches);
    finished = 1;
    $finish;
  endtask

  // register host and end of run
  initial begin
    wait (started);
    run_script();
    wait (drained);
    if (train_run()) check_train_status();
    if (is_reset_run()) run_stress();
    if ($test$plusargs("reset_request")) run_request_trials();
    host_done = 1;
    if (scan_run()) scan_window();
    repeat (4) @(negedge cfg_clk);
    finish_run("");
  end

endmodule
