module cru_delay (
  input clk,
  input reset,
  input scan_en,
  input [63:0] write_data,
  output [11:0] position,
  output [63:0] read_data
);

  localparam LATENCY = 2;

  reg [11:0] count;
  reg [9:0] write_bank;
  reg [9:0] read_bank;
  reg [9:0] read_bank_late [0:3];
  reg [9:0] clock_enable;
  wire [9:0] write_bank_next;
  wire [9:0] read_bank_next;
  wire [9:0] bank_clk;
  reg [63:0] read_word;
  wire [9:0] bank_enable;
  wire [639:0] bank_data;
  wire last_word;
  wire [63:0] selected_word;

  assign position = count;
  assign read_data = read_word;
  assign last_word = &count[7:0];

  // cycle counter and bank selects
  assign write_bank_next = reset ? 10'b0000000001 : last_word ? {write_bank[8:0], write_bank[9]} : write_bank;
  assign read_bank_next = reset ? 10'b0000000010 : last_word ? {read_bank[8:0], read_bank[9]} : read_bank;

  always @(posedge clk) begin
    if (reset) begin
      count <= 12'd0;
    end else if (count == 12'd2559) begin
      count <= 12'd0;
    end else begin
      count <= count + 12'd1;
    end
    write_bank <= write_bank_next;
    read_bank <= read_bank_next;
  end

  assign bank_enable = write_bank | read_bank;

  // bank clock gates: only the write bank and the read bank take edges
  // The macro model charges its clock pin at every edge, enabled or not, so the
  // eight idle banks are kept off the clock. clock_enable equals bank_enable,
  // and is also high in reset like the other gates' enables; scan_en opens them.
  always @(posedge clk) begin
    clock_enable <= {10{reset}} | write_bank_next | read_bank_next;
  end

  // banks
  genvar b;
  generate
    for (b = 0; b < 10; b = b + 1) begin : bank
      cru_clock_gate u_bank_gate (
        .clk(clk),
        .enable(clock_enable[b]),
        .test_enable(scan_en),
        .gated_clk(bank_clk[b])
      );

      cru_sram u_sram (
        .clk(bank_clk[b]),
        .enable(bank_enable[b]),
        .write(write_bank[b]),
        .address(count[7:0]),
        .write_data(write_data),
        .read_data(bank_data[64*b+63:64*b])
      );
    end
  endgenerate

  // read select, one copy of the bank select for each 16-bit part of the word
  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      read_bank_late[k] <= read_bank;
    end
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : select
      assign selected_word[16*part +: 16] = ({16{read_bank_late[part][0]}} & bank_data[16*part +: 16])
                                          | ({16{read_bank_late[part][1]}} & bank_data[64+16*part +: 16])
                                          | ({16{read_bank_late[part][2]}} & bank_data[128+16*part +: 16])
                                          | ({16{read_bank_late[part][3]}} & bank_data[192+16*part +: 16])
                                          | ({16{read_bank_late[part][4]}} & bank_data[256+16*part +: 16])
                                          | ({16{read_bank_late[part][5]}} & bank_data[320+16*part +: 16])
                                          | ({16{read_bank_late[part][6]}} & bank_data[384+16*part +: 16])
                                          | ({16{read_bank_late[part][7]}} & bank_data[448+16*part +: 16])
                                          | ({16{read_bank_late[part][8]}} & bank_data[512+16*part +: 16])
                                          | ({16{read_bank_late[part][9]}} & bank_data[576+16*part +: 16]);
    end
  endgenerate

  always @(posedge clk) begin
    read_word <= selected_word;
  end

endmodule
