`timescale 1ns/1ps

module delay_pair_tb;

  localparam int LINE = 2560;
  localparam int BANK_WORDS = 256;
  localparam int BANKS = 5;
  localparam int READ_AFTER = 2304;
  localparam int LATENCY = 2;
  localparam int READ_AHEAD = 257;
  localparam int FRAME_MOST = 1024;
  localparam int FRAME_READ = 16;
  localparam int SPACING = 1024;
  localparam int QUEUE_DEPTH = 3;
  localparam int HISTORY = 4096;
  localparam int PLAN_MOST = 1 << 20;
  localparam int RANDOM_FRAMES = 160;
  localparam int RESET_LEAST = 64;
  localparam int RESET_MOST = 160;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic reset = 1'b0;
  logic scan_en = 1'b0;
  logic write_valid = 1'b0;
  logic read_valid = 1'b0;
  logic [63:0] write_data = 64'd0;
  wire [11:0] product_position;
  wire [11:0] wide_position;
  wire [63:0] product_read;
  wire [63:0] wide_read;

  cru_delay_product u_product (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .read_valid(read_valid),
    .write_data(write_data),
    .position(product_position),
    .read_data(product_read)
  );

  cru_delay_wide u_wide (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .read_valid(read_valid),
    .write_data(write_data),
    .position(wide_position),
    .read_data(wide_read)
  );

  always #0.5 clk = ~clk;

  // plan of the run
  // Frames and resets are laid out cycle by cycle before the clock starts.
  // The plan keeps the rules of cru_input: frame starts at least 1,024 cycles
  // apart since the last reset, at most 1,024 words, no start in a reset
  // cycle, and a frame in flight in the first reset cycle is cut after it.
  bit plan_valid [PLAN_MOST];
  bit plan_start [PLAN_MOST];
  bit plan_read [PLAN_MOST];
  bit plan_reset [PLAN_MOST];
  int plan_end = 0;
  int plan_reset_end = -1;
  int plan_last_start = -1;
  int plan_free = 0;
  int total_cycles = 0;
  bit plan_done = 1'b0;
  int seed = 1;
  int errors = 0;
  bit [63:0] data_state;

  typedef enum {PLAN, POSITION, DATA, GATE, ACCESS, QUEUE, FULL, REACH} check_t;
  int check_errors [REACH + 1];

  function automatic void error(input check_t check, input int n, input string text);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", n, text);
  endfunction

  function automatic int plan_position(input int c);
    return (c - plan_reset_end - 1) % LINE;
  endfunction

  // the first word of a frame is written one cycle after write_valid rises
  function automatic int odd_first(input int start);
    return (plan_position(start) + 1) % 2;
  endfunction

  function automatic void add_frame(input int start, input int length);
    if (start <= plan_reset_end || start < plan_free || (plan_last_start >= 0 && start - plan_last_start < SPACING)
        || length < 1 || length > FRAME_MOST || start + length + READ_AFTER + 64 >= PLAN_MOST) begin
      error(PLAN, 0, $sformatf("planned frame of %0d words at cycle %0d breaks the frame rules", length, start));
      return;
    end
    plan_start[start] = 1'b1;
    for (int i = 0; i < length; i++) begin
      plan_valid[start + i] = 1'b1;
      plan_read[start + i] = length >= FRAME_READ;
    end
    plan_last_start = start;
    plan_free = start + length;
    if (plan_free > plan_end) plan_end = plan_free;
  endfunction

  // earliest legal start at or after cycle from, first word odd (1), even (0) or either (-1)
  function automatic int frame_at(input int from, input int odd, input int length);
    int start = from;
    if (start < plan_free) start = plan_free;
    if (start <= plan_reset_end) start = plan_reset_end + 1;
    if (plan_last_start >= 0 && start < plan_last_start + SPACING) start = plan_last_start + SPACING;
    if (odd >= 0 && odd_first(start) != odd) start++;
    add_frame(start, length);
    return start;
  endfunction

  function automatic void add_reset(input int at, input int length);
    int cut;
    if (at <= plan_reset_end + 1 || length < RESET_LEAST || at + length + READ_AFTER + 64 >= PLAN_MOST) begin
      error(PLAN, 0, $sformatf("planned reset of %0d cycles at cycle %0d breaks the reset rules", length, at));
      return;
    end
    cut = plan_start[at] ? at : at + 1;
    for (int c = cut; c < plan_end; c++) begin
      plan_valid[c] = 1'b0;
      plan_start[c] = 1'b0;
      plan_read[c] = 1'b0;
    end
    for (int c = at; c < at + length; c++) plan_reset[c] = 1'b1;
    plan_reset_end = at + length - 1;
    plan_last_start = -1;
    plan_free = at + length;
    if (plan_free > plan_end) plan_end = plan_free;
  endfunction

  function automatic int reset_length();
    return $urandom_range(RESET_LEAST, RESET_MOST);
  endfunction

  function automatic int gap();
    return plan_free + $urandom_range(1, 400);
  endfunction

  initial begin
    int start;
    int pick;
    int length;
    int short_lengths [3];
    int reset_offsets [7];

    short_lengths = '{15, 16, 17};
    reset_offsets = '{15, 16, 17, 2302, 2303, 2304, 2310};

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    data_state = {32'(seed), 32'h9e37_79b9};

    add_reset(2, RESET_LEAST);

    // frames of 15, 16 and 17 words, first word at an odd and an even position
    foreach (short_lengths[i])
      for (int odd = 0; odd < 2; odd++)
        void'(frame_at(plan_free + $urandom_range(0, 300), odd, short_lengths[i]));

    // 1,024-word frames back to back, and short frames joined to one
    for (int odd = 0; odd < 2; odd++) begin
      start = frame_at(gap(), odd, FRAME_MOST);
      add_frame(start + SPACING, FRAME_MOST);
      add_frame(start + 2 * SPACING, FRAME_MOST);
    end
    for (int i = 0; i < 3; i++) begin
      start = frame_at(gap(), -1, FRAME_MOST);
      add_frame(start + SPACING, short_lengths[i]);
    end

    // three entries held: first words at odd positions, frames 1,024 cycles apart
    start = frame_at(gap(), 1, FRAME_READ);
    add_frame(start + SPACING, 17);
    add_frame(start + 2 * SPACING, $urandom_range(18, FRAME_MOST - 1));
    start = frame_at(gap(), 1, FRAME_MOST - 1);
    add_frame(start + SPACING, FRAME_MOST - 1);
    add_frame(start + 2 * SPACING, FRAME_MOST - 1);

    // the third entry pushed at the edge that pops the first
    start = frame_at(gap(), 1, $urandom_range(FRAME_READ, 200));
    add_frame(start + READ_AFTER - 16 - SPACING, $urandom_range(FRAME_READ, 200));
    add_frame(start + READ_AFTER - 16, $urandom_range(FRAME_READ, 200));

    // core resets while entries are held, each followed by a frame in the
    // first cycle after it, whose first word is at position 1
    start = frame_at(gap(), 1, $urandom_range(FRAME_READ, 600));
    add_reset(start + $urandom_range(FRAME_READ, READ_AFTER - 1), reset_length());
    void'(frame_at(plan_reset_end + 1, -1, $urandom_range(FRAME_READ, 600)));
    start = frame_at(gap(), 1, $urandom_range(FRAME_READ, 1000));
    add_frame(start + SPACING, $urandom_range(FRAME_READ, 1000));
    add_frame(start + 2 * SPACING, $urandom_range(FRAME_READ, 1000));
    add_reset(start + 2 * SPACING + FRAME_READ + $urandom_range(0, READ_AFTER - 1 - 2 * SPACING - FRAME_READ), reset_length());
    void'(frame_at(plan_reset_end + 1, -1, $urandom_range(FRAME_READ, 1000)));
    foreach (reset_offsets[i]) begin
      start = frame_at(gap(), 1, $urandom_range(FRAME_READ, 100));
      add_reset(start + reset_offsets[i], reset_length());
      void'(frame_at(plan_reset_end + 1, -1, $urandom_range(FRAME_READ, 100)));
    end

    // random frames and resets
    for (int i = 0; i < RANDOM_FRAMES; i++) begin
      pick = $urandom_range(0, 99);
      if (pick < 20) length = $urandom_range(1, 15);
      else if (pick < 35) length = $urandom_range(16, 17);
      else if (pick < 50) length = FRAME_MOST;
      else length = $urandom_range(18, FRAME_MOST - 1);
      start = frame_at($urandom_range(0, 2) == 0 ? plan_free : plan_free + $urandom_range(1, 1500),
                       $urandom_range(0, 2) - 1, length);
      if ($urandom_range(0, 7) == 0) begin
        add_reset(start + $urandom_range(1, READ_AFTER + 100), reset_length());
        if ($urandom_range(0, 1)) void'(frame_at(plan_reset_end + 1, -1, $urandom_range(1, FRAME_MOST)));
      end
    end

    total_cycles = plan_end + READ_AFTER + 64;
    plan_done = 1'b1;
  end

  // stimulus, as cru_input gives it
  bit [63:0] data_history [HISTORY];
  bit valid_history [HISTORY];
  bit mark_history [HISTORY];
  bit read_history [HISTORY];
  bit reset_history [HISTORY];
  int position_history [HISTORY];
  int last_reset_history [HISTORY];
  int cycle = -1;
  int first_reset = -1;
  int last_reset = -1_000_000;

  function automatic bit valid_at(input int c);
    return c >= 0 && valid_history[c % HISTORY];
  endfunction

  function automatic bit read_at(input int c);
    return c >= 0 && read_history[c % HISTORY];
  endfunction

  function automatic bit reset_at(input int c);
    return c >= 0 && reset_history[c % HISTORY];
  endfunction

  function automatic int position_at(input int c);
    return c >= 0 ? position_history[c % HISTORY] : 0;
  endfunction

  // a read of cycle c that no reset since the word's write has dropped
  function automatic bit read_due(input int c);
    return c >= READ_AFTER && mark_history[(c - READ_AFTER) % HISTORY]
           && last_reset_history[c % HISTORY] < c - READ_AFTER;
  endfunction

  function automatic bit [63:0] next_word();
    data_state ^= data_state >> 12;
    data_state ^= data_state << 25;
    data_state ^= data_state >> 27;
    return data_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  // look-ahead entries by the schedule: held from the 16th word of a frame
  // whose write_valid rises at an even position until the read before it
  typedef struct {
    int first;
    int last;
  } entry_t;

  entry_t entries [$];
  bit clear_entries = 1'b0;
  int run_start = -1;
  int run_length = 0;

  typedef struct {
    int start;
    int words;
    bit odd;
    bit joined;
    bit after_reset;
  } frame_t;

  frame_t frames [$];
  frame_t frame;
  bit frame_open = 1'b0;
  int reset_starts [$];
  int resets_held = 0;
  int most_held_at_reset = 0;

  function automatic int entries_held(input int c);
    int held = 0;
    foreach (entries[i])
      if (entries[i].first <= c && c <= entries[i].last) held++;
    return held;
  endfunction

  always @(posedge clk) begin
    int c;
    bit reset_now;
    bit valid_now;
    bit read_now;
    bit [63:0] word;

    if (plan_done && cycle + 1 < total_cycles) begin
      cycle++;
      c = cycle;

      last_reset_history[c % HISTORY] = last_reset;
      position_history[c % HISTORY] = reset_at(c - 1) ? 0 : (position_at(c - 1) + 1) % LINE;
      reset_now = plan_reset[c];
      valid_now = plan_valid[c];
      read_now = read_due(c);
      word = valid_now ? next_word() : 64'd0;

      reset <= reset_now;
      write_valid <= valid_now;
      write_data <= word;
      read_valid <= read_now;

      data_history[c % HISTORY] = word;
      valid_history[c % HISTORY] = valid_now;
      mark_history[c % HISTORY] = valid_now && plan_read[c];
      read_history[c % HISTORY] = read_now;
      reset_history[c % HISTORY] = reset_now;

      // entries of the schedule
      if (clear_entries) entries.delete();
      clear_entries = 1'b0;
      while (entries.size() > 0 && entries[0].last < c) void'(entries.pop_front());
      if (valid_now && !valid_at(c - 1)) begin
        run_start = c;
        run_length = 1;
      end else if (valid_now) begin
        run_length++;
      end
      if (valid_now && run_length == FRAME_READ && position_at(run_start) % 2 == 0)
        entries.push_back('{c + 1, run_start + READ_AFTER - 1});

      // frames as written, for the counts
      if (frame_open && (!valid_now || plan_start[c])) begin
        frames.push_back(frame);
        frame_open = 1'b0;
      end
      if (valid_now && plan_start[c]) begin
        frame = '{c, 0, position_at(c) % 2 == 0, valid_at(c - 1), reset_at(c - 1)};
        frame_open = 1'b1;
      end
      if (valid_now) frame.words++;

      if (reset_now) begin
        if (!reset_at(c - 1)) begin
          reset_starts.push_back(c);
          if (entries_held(c) > 0) resets_held++;
          if (entries_held(c) > most_held_at_reset) most_held_at_reset = entries_held(c);
        end
        frame_open = 1'b0;
        clear_entries = 1'b1;
        if (first_reset < 0) first_reset = c;
        last_reset = c;
      end
    end
  end

  // edges and macro pins of the derivative's banks, as the macros see them
  int wide_edges [BANKS];
  logic wide_enable [BANKS];
  logic wide_write [BANKS];
  logic [7:0] wide_address [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : wide_bank
    always @(posedge u_wide.bank[b].u_bank_gate.gated_clk) begin
      wide_edges[b]++;
      wide_enable[b] = u_wide.bank[b].u_sram.bank.ce_in;
      wide_write[b] = u_wide.bank[b].u_sram.bank.we_in;
      wide_address[b] = u_wide.bank[b].u_sram.bank.addr_in;
    end
  end

  // counts
  int symbols = 0;
  int symbols_in_reset = 0;
  int write_edges = 0;
  int read_edges = 0;
  int ahead_reads = 0;
  int dropped_ahead_edges = 0;
  int reset_edges = 0;
  int most_entries = 0;
  int push_pops = 0;
  int pushes = 0;

  // gates of edge n, judged in cycle n
  // A reset in the cycle after the look-ahead compare cannot take back the
  // registered gate enable, so the bank passes the edge of a read that the
  // reset drops. That edge is counted, not failed.
  task automatic judge_gates(input int n);
    int p;
    int write_word;
    int read_word;
    int write_bank;
    int read_bank;
    int clocked;
    int writes;
    int reads;
    bit window;
    bit write_edge;
    bit read_edge;
    bit ahead;
    bit dropped;
    bit expected;
    bit tolerated;

    window = reset_at(n - 2);
    p = position_at(n - 1);
    write_edge = !window && p % 2 == 0 && (valid_at(n - 4) || valid_at(n - 3));
    read_edge = !window && p % 2 == 1 && (read_at(n - 1) || read_at(n));
    ahead = read_edge && !read_at(n - 1);
    dropped = !window && reset_at(n - 1) && p % 2 == 1 && !read_at(n - 1) && read_due_before_reset(n);
    write_word = ((p + LINE - 2) % LINE) / 2;
    read_word = ((p + READ_AHEAD) % LINE) / 2;
    write_bank = write_word / BANK_WORDS;
    read_bank = read_word / BANK_WORDS;
    clocked = 0;
    writes = 0;
    reads = 0;

    for (int b = 0; b < BANKS; b++) begin
      expected = window || (write_edge && b == write_bank) || (read_edge && b == read_bank);
      tolerated = dropped && b == read_bank;
      if (wide_edges[b] > 1) begin
        error(GATE, n, $sformatf("bank %0d passed %0d edges in one cycle", b, wide_edges[b]));
      end else if (wide_edges[b] == 1 && !expected && tolerated) begin
        dropped_ahead_edges++;
      end else if (wide_edges[b] == 1 && !expected) begin
        error(GATE, n, $sformatf("bank %0d passed edge %0d at position %0d with no frame word to write or read", b, n, p));
      end else if (wide_edges[b] == 0 && expected) begin
        if (window)
          error(GATE, n, $sformatf("bank %0d passed no edge in reset", b));
        else if (write_edge)
          error(GATE, n, $sformatf("bank %0d passed no edge %0d for the write of word %0d (positions %0d and %0d)",
                             b, n, write_word, 2 * write_word, 2 * write_word + 1));
        else if (ahead)
          error(GATE, n, $sformatf("bank %0d passed no edge %0d for the look-ahead read of word %0d (high half, position %0d)",
                             b, n, read_word, 2 * read_word + 1));
        else
          error(GATE, n, $sformatf("bank %0d passed no edge %0d for the read of word %0d", b, n, read_word));
      end

      if (!window && wide_edges[b] > 0) begin
        clocked++;
        if (wide_enable[b] !== 1'b1 || $isunknown({wide_write[b], wide_address[b]})) begin
          error(ACCESS, n, $sformatf("bank %0d took edge %0d with ce_in %b, we_in %b, addr_in %h",
                             b, n, wide_enable[b], wide_write[b], wide_address[b]));
        end else begin
          if (wide_write[b]) writes++;
          else reads++;
          if (write_edge && b == write_bank && (!wide_write[b] || wide_address[b] != write_word % BANK_WORDS))
            error(ACCESS, n, $sformatf("bank %0d %s address %0d at edge %0d, where the schedule writes word %0d",
                               b, wide_write[b] ? "writes" : "reads", wide_address[b], n, write_word));
          if ((read_edge || tolerated) && b == read_bank && (wide_write[b] || wide_address[b] != read_word % BANK_WORDS))
            error(ACCESS, n, $sformatf("bank %0d %s address %0d at edge %0d, where the schedule reads word %0d",
                               b, wide_write[b] ? "writes" : "reads", wide_address[b], n, read_word));
        end
      end
    end

    if (clocked > 1) error(ACCESS, n, $sformatf("%0d banks clocked at edge %0d", clocked, n));
    if (writes > 0 && reads > 0) error(ACCESS, n, $sformatf("a write and a read at edge %0d", n));
    if (window) reset_edges++;
    if (write_edge) write_edges++;
    if (read_edge) read_edges++;
    if (ahead) ahead_reads++;
  endtask

  // the read of cycle n that a reset in cycle n - 1 dropped
  function automatic bit read_due_before_reset(input int n);
    return n >= READ_AFTER && mark_history[(n - READ_AFTER) % HISTORY]
           && last_reset_history[(n - 1) % HISTORY] < n - READ_AFTER;
  endfunction

  task automatic judge_queue(input int n);
    int held;
    int model;

    if ($isunknown(u_wide.ahead_valid) || $isunknown({u_wide.push, u_wide.pop})) begin
      error(QUEUE, n, $sformatf("look-ahead queue unknown: valid %b, push %b, pop %b", u_wide.ahead_valid, u_wide.push, u_wide.pop));
      return;
    end
    held = $countones(u_wide.ahead_valid);
    model = entries_held(n);
    if (held != model)
      error(QUEUE, n, $sformatf("look-ahead queue holds %0d entries, the schedule %0d", held, model));
    if (u_wide.push && !u_wide.pop && held == QUEUE_DEPTH)
      error(FULL, n, "push into a full look-ahead queue");
    if (u_wide.push) pushes++;
    if (u_wide.push && u_wide.pop) push_pops++;
    if (held > most_entries) most_entries = held;
  endtask

  always @(negedge clk) begin
    int n;
    bit [63:0] expected;

    if (plan_done && cycle >= 0) begin
      n = cycle;

      if (first_reset >= 0 && n > first_reset) begin
        if (product_position !== position_at(n) || wide_position !== position_at(n))
          error(POSITION, n, $sformatf("position %0d (product) and %0d (derivative), the schedule %0d",
                             product_position, wide_position, position_at(n)));
        if ((u_product.write_bank & u_product.read_bank) != 0)
          error(ACCESS, n, $sformatf("product bank select %b both writes and reads", u_product.write_bank & u_product.read_bank));
        judge_queue(n);
      end

      // A symbol read in the cycle before a core reset or in its first cycle
      // reaches read_data after the reset has acted, when the block's outputs
      // are held at zero. The derivative's half select is forced in reset, so
      // such a symbol is counted and not compared.
      if (read_at(n - LATENCY)) begin
        symbols++;
        expected = data_history[(n - LATENCY - READ_AFTER) % HISTORY];
        if (product_read !== expected)
          error(DATA, n, $sformatf("product read_data %h, the symbol of write cycle %0d is %h",
                             product_read, n - LATENCY - READ_AFTER, expected));
        if (reset_at(n - 1))
          symbols_in_reset++;
        else if (wide_read !== product_read)
          error(DATA, n, $sformatf("derivative read_data %h, the product's %h (position %0d)",
                             wide_read, product_read, (position_at(n - LATENCY - READ_AFTER) + 1) % LINE));
      end

      if (first_reset >= 0 && n >= first_reset + 2) judge_gates(n);
      for (int b = 0; b < BANKS; b++) wide_edges[b] = 0;

      if (n == total_cycles - 1) finish(n);
    end
  end

  task automatic finish(input int n);
    int short_frames [3][2];
    int joined = 0;
    int after_reset = 0;
    int read_frames = 0;
    bit reached;
    int next;

    if (frame_open) frames.push_back(frame);
    foreach (short_frames[i, j]) short_frames[i][j] = 0;

    // a frame counts when no reset came between its start and its last read
    foreach (frames[i]) begin
      next = n + 1;
      foreach (reset_starts[k])
        if (reset_starts[k] >= frames[i].start) begin
          next = reset_starts[k];
          break;
        end
      if (next > frames[i].start + frames[i].words + READ_AFTER + LATENCY) begin
        if (frames[i].words >= 15 && frames[i].words <= 17) short_frames[frames[i].words - 15][frames[i].odd]++;
        if (frames[i].joined) joined++;
        if (frames[i].after_reset) after_reset++;
        if (frames[i].words >= FRAME_READ) read_frames++;
      end
    end

    $display("PAIR RUN seed %0d, %0d cycles, %0d frames (%0d read), %0d symbols read, %0d of them into a reset, %0d core resets",
             seed, n + 1, frames.size(), read_frames, symbols, symbols_in_reset, reset_starts.size());
    $display("PAIR EDGES write %0d, read %0d, look-ahead reads %0d, look-ahead edges of reads dropped by a reset %0d, reset %0d",
             write_edges, read_edges, ahead_reads, dropped_ahead_edges, reset_edges);
    $display("PAIR QUEUE most entries %0d, pushes %0d, push and pop at one edge %0d, resets with entries held %0d (at most %0d)",
             most_entries, pushes, push_pops, resets_held, most_held_at_reset);
    $display("PAIR FRAMES odd first word: 15 words %0d, 16 words %0d, 17 words %0d; even: %0d, %0d, %0d; joined to a 1,024-word frame %0d; first cycle after a reset %0d",
             short_frames[0][1], short_frames[1][1], short_frames[2][1],
             short_frames[0][0], short_frames[1][0], short_frames[2][0], joined, after_reset);

    reached = 1'b1;
    foreach (short_frames[i, j]) reached &= short_frames[i][j] > 0;
    if (!reached) error(REACH, n, "a frame of 15, 16 or 17 words at an odd or even first position was not reached");
    if (ahead_reads == 0) error(REACH, n, "no look-ahead read was reached");
    if (resets_held == 0) error(REACH, n, "no reset with entries held was reached");
    if (most_entries < QUEUE_DEPTH) error(REACH, n, $sformatf("the queue held at most %0d entries", most_entries));
    if (push_pops == 0) error(REACH, n, "no push and pop at one edge was reached");
    if (joined == 0) error(REACH, n, "no frame joined to a 1,024-word frame was reached");
    if (after_reset == 0) error(REACH, n, "no frame in the first cycle after a reset was reached");

    $display("PAIR ERRORS %0d: plan %0d, position %0d, data %0d, gates %0d, bank access %0d, queue %0d, push into a full queue %0d, cases not reached %0d",
             errors, check_errors[PLAN], check_errors[POSITION], check_errors[DATA], check_errors[GATE],
             check_errors[ACCESS], check_errors[QUEUE], check_errors[FULL], check_errors[REACH]);
    if (errors == 0) $display("PAIR PASS");
    else $display("PAIR FAIL");
    $finish;
  endtask

endmodule
