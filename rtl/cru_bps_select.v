module cru_bps_select #(
  parameter TEST_PHASES = 16
) (
  input clk,
  input [TEST_PHASES*16-1:0] sum_early,
  input [TEST_PHASES*16-1:0] sum_late,
  output [15:0] residual_early,
  output [15:0] residual_late
);

  function integer ceil_log2;
    input integer value;
    integer width;
    begin
      width = 0;
      while ((1 << width) < value)
        width = width + 1;
      ceil_log2 = width;
    end
  endfunction

  function integer node_count;
    input integer level;
    integer step;
    begin
      node_count = TEST_PHASES;
      for (step = 0; step < level; step = step + 1)
        node_count = (node_count + 1) / 2;
    end
  endfunction

  localparam LEVELS = ceil_log2(TEST_PHASES);
  localparam LATENCY = (LEVELS + 1) / 2;
  localparam NODE = 21;

  // a node is {window sum, tie rank}; ranks differ, so the lower word wins outright
  function [NODE-1:0] pick;
    input [NODE-1:0] left;
    input [NODE-1:0] right;
    begin
      pick = (right < left) ? right : left;
    end
  endfunction

  // test phase constants
  wire [TEST_PHASES*16-1:0] phases;
  wire [TEST_PHASES*5-1:0] ranks;

  genvar lane;
  generate
    for (lane = 0; lane < TEST_PHASES; lane = lane + 1) begin : constants
      wire [8:0] cb_unused;
      wire [8:0] sb_unused;

      cru_test_phase_table #(
        .TEST_PHASES(TEST_PHASES),
        .INDEX(lane)
      ) table_entry (
        .phi(phases[lane*16 +: 16]),
        .cb(cb_unused),
        .sb(sb_unused),
        .rank(ranks[lane*5 +: 5])
      );
    end
  endgenerate

  function [15:0] phase_of;
    input [4:0] rank;
    input [TEST_PHASES*16-1:0] phase_list;
    input [TEST_PHASES*5-1:0] rank_list;
    integer index;
    begin
      phase_of = 16'd0;
      for (index = 0; index < TEST_PHASES; index = index + 1)
        if (rank_list[index*5 +: 5] == rank)
          phase_of = phase_list[index*16 +: 16];
    end
  endfunction

  // minimum tree, neighbours joined, two levels a cycle
  genvar level;
  genvar node;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : tree
      wire [TEST_PHASES*NODE-1:0] early_nodes;
      wire [TEST_PHASES*NODE-1:0] late_nodes;

      if (level == 0) begin : leaves
        for (node = 0; node < TEST_PHASES; node = node + 1) begin : leaf
          assign early_nodes[node*NODE +: NODE] = {sum_early[node*16 +: 16], ranks[node*5 +: 5]};
          assign late_nodes[node*NODE +: NODE] = {sum_late[node*16 +: 16], ranks[node*5 +: 5]};
        end
      end else begin : joined
        wire [TEST_PHASES*NODE-1:0] early_joined;
        wire [TEST_PHASES*NODE-1:0] late_joined;

        for (node = 0; node < TEST_PHASES; node = node + 1) begin : pairing
          if (2 * node + 1 < node_count(level - 1)) begin : pair
            assign early_joined[node*NODE +: NODE] = pick(tree[level-1].early_nodes[2*node*NODE +: NODE], tree[level-1].early_nodes[(2*node+1)*NODE +: NODE]);
            assign late_joined[node*NODE +: NODE] = pick(tree[level-1].late_nodes[2*node*NODE +: NODE], tree[level-1].late_nodes[(2*node+1)*NODE +: NODE]);
          end else if (2 * node < node_count(level - 1)) begin : single
            assign early_joined[node*NODE +: NODE] = tree[level-1].early_nodes[2*node*NODE +: NODE];
            assign late_joined[node*NODE +: NODE] = tree[level-1].late_nodes[2*node*NODE +: NODE];
          end else begin : unused
            assign early_joined[node*NODE +: NODE] = {NODE{1'b0}};
            assign late_joined[node*NODE +: NODE] = {NODE{1'b0}};
          end
        end

        if (level == LEVELS) begin : result
          reg [15:0] early_phase;
          reg [15:0] late_phase;

          always @(posedge clk) begin
            early_phase <= phase_of(early_joined[4:0], phases, ranks);
            late_phase <= phase_of(late_joined[4:0], phases, ranks);
          end

          assign early_nodes = early_joined;
          assign late_nodes = late_joined;
          assign residual_early = early_phase;
          assign residual_late = late_phase;
        end else if (level % 2 == 0) begin : cut
          localparam WIDTH = node_count(level) * NODE;
          reg [WIDTH-1:0] early_held;
          reg [WIDTH-1:0] late_held;

          always @(posedge clk) begin
            early_held <= early_joined[WIDTH-1:0];
            late_held <= late_joined[WIDTH-1:0];
          end

          assign early_nodes = {{(TEST_PHASES*NODE-WIDTH){1'b0}}, early_held};
          assign late_nodes = {{(TEST_PHASES*NODE-WIDTH){1'b0}}, late_held};
        end else begin : through
          assign early_nodes = early_joined;
          assign late_nodes = late_joined;
        end
      end
    end
  endgenerate

endmodule
