module cru_delay (
  input clk,
  input reset,
  input scan_en,
  input write_valid,
  input read_valid,
  input [63:0] write_data,
  output [11:0] position,
  output [63:0] read_data
);

  localparam BANKS = 5;
  localparam [10:0] LAST_WORD = 11'd1279;

  // word of the next read, (position + 258) / 2 modulo 1,280
  localparam [10:0] READ_WORD_RESET = 11'd129;

  reg [11:0] count;
  reg [10:0] read_word;
  reg [63:0] write_first;
  reg [63:0] write_second;
  reg [63:0] write_third;
  reg valid_first;
  reg valid_second;
  reg [7:0] address;
  reg write_cycle;
  reg [BANKS-1:0] bank_select;
  reg [BANKS-1:0] write_open;
  reg [BANKS-1:0] read_select;
  reg [BANKS-1:0] ahead_open;
  reg [2:0] ahead_hit;
  reg [BANKS-1:0] clock_reset;
  reg [BANKS-1:0] read_late [0:7];
  reg [7:0] high_turn;
  reg [63:0] read_low;
  reg [63:0] read_high;
  reg [63:0] read_high_copy;
  reg start_pending;
  reg [3:0] start_length;
  reg [10:0] start_word;
  reg [2:0] ahead_valid;
  reg [10:0] ahead_word [0:2];
  wire [2:0] kept_valid;
  wire [2:0] free_slot;
  wire [2:0] fill;
  wire [BANKS-1:0] write_bank;
  wire [BANKS-1:0] read_bank;
  wire ahead_match;
  wire [BANKS-1:0] clock_enable;
  wire [BANKS-1:0] bank_clk;
  wire [128*BANKS-1:0] bank_data;
  wire frame_start;
  wire push;
  wire pop;

  assign position = count;

  // position and read word
  always @(posedge clk) begin
    if (reset) begin
      count <= 12'd0;
      read_word <= READ_WORD_RESET;
    end else begin
      if (count == 12'd2559) begin
        count <= 12'd0;
      end else begin
        count <= count + 12'd1;
      end
      if (count[0]) begin
        if (read_word == LAST_WORD) begin
          read_word <= 11'd0;
        end else begin
          read_word <= read_word + 11'd1;
        end
      end
    end
  end

  // write chain
  // Word w (positions 2w and 2w + 1) is written from the third and second
  // stages in the cycle of position 2w + 2. A write one cycle earlier would
  // make the gap from write to read even and put every read on a write cycle.
  always @(posedge clk) begin
    write_first <= write_data;
    write_second <= write_first;
    write_third <= write_second;
    valid_first <= write_valid;
    valid_second <= valid_first;
  end

  // bank of the next access
  // An odd position is followed by the write of word position / 2, an even
  // one by the read of read_word.
  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : decode
      assign write_bank[b] = (count[11:9] == b);
      assign read_bank[b] = (read_word[10:8] == b);
    end
  endgenerate

  assign ahead_match = ahead_valid[0] & (ahead_word[0] == read_word);

  // macro controls and gate enables, all registered
  always @(posedge clk) begin
    if (reset) begin
      address <= LAST_WORD[7:0];
      write_cycle <= 1'b1;
      bank_select <= 5'b10000;
      write_open <= {BANKS{1'b0}};
      read_select <= {BANKS{1'b0}};
      ahead_open <= {BANKS{1'b0}};
      ahead_hit <= 3'b000;
    end else if (count[0]) begin
      address <= count[8:1];
      write_cycle <= 1'b1;
      bank_select <= write_bank;
      write_open <= write_bank & {BANKS{valid_first | valid_second}};
      read_select <= {BANKS{1'b0}};
      ahead_open <= {BANKS{1'b0}};
      ahead_hit <= 3'b000;
    end else begin
      address <= read_word[7:0];
      write_cycle <= 1'b0;
      bank_select <= read_bank;
      write_open <= {BANKS{1'b0}};
      read_select <= read_bank;
      ahead_open <= read_bank & {BANKS{ahead_match}};
      ahead_hit <= {3{ahead_match}};
    end
  end

  // read look-ahead
  // A read frame that starts at an odd position has its first symbol in the
  // high half of a word whose low half is not read, and read_valid comes a
  // cycle too late for that read. The start is noted here once the frame has
  // 16 words, and the read of the word pops the entry. An entry is held for
  // 2,288 cycles and accepted frames start at least 1,024 cycles apart, so
  // three entries are enough.
  assign frame_start = write_valid & ~valid_first;
  assign push = start_pending & write_valid & (start_length == 4'd15);
  // one copy of the pop for the valid bits and one for each shifted word, so
  // that none drives more than 32 loads
  assign pop = ahead_hit[0];

  always @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end else if (frame_start) begin
      start_pending <= ~count[0];
    end else if (~write_valid | push) begin
      start_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_start) begin
      start_word <= count[11:1];
      start_length <= 4'd1;
    end else if (start_pending) begin
      start_length <= start_length + 4'd1;
    end
  end

  assign kept_valid = pop ? {1'b0, ahead_valid[2:1]} : ahead_valid;
  assign free_slot = {kept_valid[1] & ~kept_valid[2], kept_valid[0] & ~kept_valid[1], ~kept_valid[0]};
  assign fill = {3{push}} & free_slot;

  always @(posedge clk) begin
    if (reset) begin
      ahead_valid <= 3'b000;
    end else begin
      ahead_valid <= kept_valid | fill;
    end
  end

  always @(posedge clk) begin
    ahead_word[0] <= fill[0] ? start_word : ahead_hit[1] ? ahead_word[1] : ahead_word[0];
    ahead_word[1] <= fill[1] ? start_word : ahead_hit[2] ? ahead_word[2] : ahead_word[1];
    ahead_word[2] <= fill[2] ? start_word : ahead_word[2];
  end

  // bank clock gates
  // A bank passes an edge only for a word that it writes with a frame symbol
  // in either half, or reads for a symbol that is read. In reset every gate
  // is open, one register behind reset as for the other gates.
  always @(posedge clk) begin
    clock_reset <= {BANKS{reset}};
  end

  assign clock_enable = clock_reset | write_open | ahead_open | read_select & {BANKS{read_valid}};

  // banks
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      cru_clock_gate u_bank_gate (
        .clk(clk),
        .enable(clock_enable[b]),
        .test_enable(scan_en),
        .gated_clk(bank_clk[b])
      );

      cru_sram u_sram (
        .clk(bank_clk[b]),
        .enable(bank_select[b]),
        .write(write_cycle),
        .address(address),
        .write_data({write_second, write_third}),
        .read_data(bank_data[128*b+127:128*b])
      );
    end
  endgenerate

  // read register, one copy of the bank select for each 16-bit part
  // Both halves are taken the cycle after the read, because in that cycle the
  // bank may be written and its read port then returns another word. The
  // high half is given out one cycle later from a copy, which keeps the
  // select into the read register as short as the product's.
  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      read_late[k] <= read_select;
    end
    high_turn <= {8{reset | count[0]}};
    read_high_copy <= read_high;
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : select
      wire [15:0] low_word = ({16{read_late[part][0]}} & bank_data[16*part +: 16])
                           | ({16{read_late[part][1]}} & bank_data[128+16*part +: 16])
                           | ({16{read_late[part][2]}} & bank_data[256+16*part +: 16])
                           | ({16{read_late[part][3]}} & bank_data[384+16*part +: 16])
                           | ({16{read_late[part][4]}} & bank_data[512+16*part +: 16]);
      wire [15:0] high_word = ({16{read_late[part+4][0]}} & bank_data[64+16*part +: 16])
                            | ({16{read_late[part+4][1]}} & bank_data[192+16*part +: 16])
                            | ({16{read_late[part+4][2]}} & bank_data[320+16*part +: 16])
                            | ({16{read_late[part+4][3]}} & bank_data[448+16*part +: 16])
                            | ({16{read_late[part+4][4]}} & bank_data[576+16*part +: 16]);

      always @(posedge clk) begin
        read_low[16*part +: 16] <= low_word;
        read_high[16*part +: 16] <= high_word;
      end

      assign read_data[16*part +: 8] = high_turn[2*part] ? read_high_copy[16*part +: 8] : read_low[16*part +: 8];
      assign read_data[16*part+8 +: 8] = high_turn[2*part+1] ? read_high_copy[16*part+8 +: 8] : read_low[16*part+8 +: 8];
    end
  endgenerate

endmodule
