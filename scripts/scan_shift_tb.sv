`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MARGIN = 64;
  localparam int MAX_EDGES = 4096;

  // functional inputs stay unknown: with scan_en high no chain may see them
  logic        clk_core = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        eq_valid;
  logic        eq_sof;
  logic [1:0]  eq_mod;
  logic [63:0] eq_data;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        scan_en = 1'b1;
  logic [16:0] scan_in;
  wire         dm_valid;
  wire         dm_sof;
  wire  [1:0]  dm_mod;
  wire  [63:0] dm_data;
  wire         st_slip;
  wire         st_slip_dir;
  wire         st_frame_error;
  wire         st_lock;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [16:0] scan_out;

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

  // chain table, one word a chain: 31:28 clock (0 clk_core, 1 cfg_clk), 24 inverting, 23:0 length
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  bit          on_cfg [CHAINS];

  bit   stream [CHAINS][MAX_EDGES];
  logic seen [CHAINS][MAX_EDGES];
  int   edges;

  string verdict [CHAINS];
  string kind [CHAINS];
  int    failures = 0;

  // one pulse a step on the chosen clocks, a fresh random bit into every chain
  task automatic shift(input bit core, input bit cfg, input int count);
    edges = count;
    for (int step = 0; step < count; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][step] = $urandom_range(0, 1);
        scan_in[chain] = stream[chain][step];
      end
      #5;
      if (core) clk_core = 1'b1;
      if (cfg) cfg_clk = 1'b1;
      #5;
      clk_core = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][step] = scan_out[chain];
    end
  endtask

  // after edge n the output holds the bit shifted in at edge n - delay + 1, inverted once a flop
  function automatic bit follows(input int chain, input int delay, input bit invert);
    if (delay < 1 || delay > edges - MARGIN / 2) return 0;
    for (int step = delay - 1; step < edges; step++)
      if (seen[chain][step] !== (stream[chain][step - delay + 1] ^ invert)) return 0;
    return 1;
  endfunction

  function automatic string measured(input int chain);
    int unknown;
    for (int delay = 1; delay <= edges - MARGIN / 2; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (follows(chain, delay, invert)) return $sformatf("shifts as %0d flops, inverting %0d", delay, invert);
    unknown = 0;
    for (int step = length[chain] - 1; step < edges; step++)
      if ($isunknown(seen[chain][step])) unknown++;
    if (unknown > 0)
      return $sformatf("output unknown in %0d of the %0d steps after the chain is full", unknown, edges - length[chain] + 1);
    return "output follows no shift";
  endfunction

  function automatic bit still(input int chain);
    for (int step = 1; step < edges; step++)
      if (seen[chain][step] !== seen[chain][0]) return 0;
    return 1;
  endfunction

  // a chain judged on its own clock; the chains of the other clock must not move
  task automatic judge(input bit cfg_phase, input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (verdict[chain] != "") continue;
      if (on_cfg[chain] == cfg_phase) begin
        if (!follows(chain, length[chain], inverting[chain])) begin
          verdict[chain] = $sformatf("%s, %s", phase, measured(chain));
          kind[chain] = verdict[chain].substr(phase.len() + 2, phase.len() + 7) == "shifts" ? "MISMATCH" : "BROKEN";
        end
      end else if (!still(chain)) begin
        verdict[chain] = $sformatf("%s, moves on the other clock", phase);
        kind[chain] = "BROKEN";
      end
    end
  endtask

  initial begin
    string table_file;
    int longest_core;
    int longest_cfg;
    bit mixed [CHAINS];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no +chains= table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) chain_words[chain] = 32'bx;
    $readmemh(table_file, chain_words);
    longest_core = 0;
    longest_cfg = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][23:0] == 0 || chain_words[chain][31:28] > 1) begin
        $error("chain table %s: bad entry %0d", table_file, chain);
        $finish;
      end
      length[chain] = chain_words[chain][23:0];
      inverting[chain] = chain_words[chain][24];
      on_cfg[chain] = chain_words[chain][28];
      if (on_cfg[chain]) longest_cfg = length[chain] > longest_cfg ? length[chain] : longest_cfg;
      else longest_core = length[chain] > longest_core ? length[chain] : longest_core;
      verdict[chain] = "";
    end
    if (longest_core + MARGIN > MAX_EDGES || longest_cfg + MARGIN > MAX_EDGES) begin
      $error("chains longer than %0d flops", MAX_EDGES - MARGIN);
      $finish;
    end

    // clk_core alone, cfg_clk alone, then both together to tell a mixed chain from a broken one
    shift(1, 0, longest_core + MARGIN);
    judge(0, "clk_core alone");
    shift(0, 1, longest_cfg + MARGIN);
    judge(1, "cfg_clk alone");
    shift(1, 1, (longest_core > longest_cfg ? longest_core : longest_cfg) + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++)
      mixed[chain] = verdict[chain] != "" && follows(chain, length[chain], inverting[chain]);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (verdict[chain] == "") begin
        $display("chain %2d %s %4d flops, inverting %0d: ok", chain, on_cfg[chain] ? "cfg_clk " : "clk_core",
                 length[chain], inverting[chain]);
      end else begin
        failures++;
        $display("chain %2d %s %4d flops, inverting %0d: %s (%s)", chain, on_cfg[chain] ? "cfg_clk " : "clk_core",
                 length[chain], inverting[chain], mixed[chain] ? "MIXED CLOCKS" : kind[chain], verdict[chain]);
      end
    end
    if (failures > 0) begin
      $error("%0d of %0d chains fail", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
