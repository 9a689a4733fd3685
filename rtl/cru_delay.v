module cru_delay (
  input clk,
  input reset,
  input [63:0] write_data,
  output [11:0] position,
  output [63:0] read_data
);

  localparam LATENCY = 2;

  reg [11:0] count;
  reg [9:0] write_bank;
  reg [9:0] read_bank;
  reg [9:0] read_bank_late;
  reg [63:0] read_word;
  wire [9:0] bank_enable;
  wire [639:0] bank_data;
  wire last_word;
  wire [63:0] selected_word;

  assign position = count;
  assign read_data = read_word;
  assign last_word = &count[7:0];

  // cycle counter and bank selects
  always @(posedge clk) begin
    if (reset) begin
      count <= 12'd0;
      write_bank <= 10'b0000000001;
      read_bank <= 10'b0000000010;
    end else begin
      if (count == 12'd2559) begin
        count <= 12'd0;
      end else begin
        count <= count + 12'd1;
      end
      if (last_word) begin
        write_bank <= {write_bank[8:0], write_bank[9]};
        read_bank <= {read_bank[8:0], read_bank[9]};
      end
    end
  end

  assign bank_enable = write_bank | read_bank;

  // banks
  genvar b;
  generate
    for (b = 0; b < 10; b = b + 1) begin : bank
      cru_sram u_sram (
        .clk(clk),
        .enable(bank_enable[b]),
        .write(write_bank[b]),
        .address(count[7:0]),
        .write_data(write_data),
        .read_data(bank_data[64*b+63:64*b])
      );
    end
  endgenerate

  // read select
  always @(posedge clk) begin
    read_bank_late <= read_bank;
  end

  assign selected_word = ({64{read_bank_late[0]}} & bank_data[63:0])
                       | ({64{read_bank_late[1]}} & bank_data[127:64])
                       | ({64{read_bank_late[2]}} & bank_data[191:128])
                       | ({64{read_bank_late[3]}} & bank_data[255:192])
                       | ({64{read_bank_late[4]}} & bank_data[319:256])
                       | ({64{read_bank_late[5]}} & bank_data[383:320])
                       | ({64{read_bank_late[6]}} & bank_data[447:384])
                       | ({64{read_bank_late[7]}} & bank_data[511:448])
                       | ({64{read_bank_late[8]}} & bank_data[575:512])
                       | ({64{read_bank_late[9]}} & bank_data[639:576]);

  always @(posedge clk) begin
    read_word <= selected_word;
  end

endmodule
