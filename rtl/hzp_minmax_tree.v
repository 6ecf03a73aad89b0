module hzp_minmax_tree #(
  parameter DECODE_LANES = 16
) (
  input  wire                         clock,
  input  wire                         reset,
  input  wire                         test_enable,

  input  wire                         group_valid,
  input  wire                         group_last,
  input  wire [32*DECODE_LANES-1:0]   lane_sample,
  input  wire [DECODE_LANES-1:0]      lane_keep,

  output reg                          bound_valid,
  output wire [31:0]                  bound_min,
  output wire [31:0]                  bound_max,
  output wire                         busy
);

  localparam LEVELS = (DECODE_LANES == 16) ? 4 : 3;
  localparam STAGES = LEVELS + 2;

  generate
    if (DECODE_LANES != 8 && DECODE_LANES != 16) begin : gen_lane_check
      hzp_error_decode_lanes_must_be_8_or_16 u_error ();
    end
  endgenerate

  function integer node_depth;
    input integer node;
    integer rest;
    begin
      node_depth = 0;
      for (rest = node; rest > 1; rest = rest / 2) begin
        node_depth = node_depth + 1;
      end
    end
  endfunction

  // group valid and end of tile, from the operand register to the root
  reg [STAGES-1:0] stage_valid;
  reg [STAGES-1:0] stage_last;

  always @(posedge clock) begin
    if (reset) begin
      stage_valid <= {STAGES{1'b0}};
      stage_last <= {STAGES{1'b0}};
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], group_valid};
      stage_last <= {stage_last[STAGES-2:0], group_valid & group_last};
    end
  end

  // node n is stored at n - 1, the root is node 1 and lane l is node DECODE_LANES + l
  wire [64*DECODE_LANES-33:0] node_min;
  wire [64*DECODE_LANES-33:0] node_max;
  wire [LEVELS-1:0] level_clock;

  // a masked lane gives the neutral pair, so an empty group leaves the bound alone
  genvar lane;
  generate
    for (lane = 0; lane < DECODE_LANES; lane = lane + 1) begin : gen_leaf
      assign node_min[32*(DECODE_LANES+lane-1) +: 32] = lane_sample[32*lane +: 32] | {32{~lane_keep[lane]}};
      assign node_max[32*(DECODE_LANES+lane-1) +: 32] = lane_sample[32*lane +: 32] & {32{lane_keep[lane]}};
    end
  endgenerate

  genvar depth;
  generate
    for (depth = 0; depth < LEVELS; depth = depth + 1) begin : gen_level
      hzp_clock_gate u_level_gate (
        .clock       (clock),
        .enable      (stage_valid[LEVELS-depth]),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (level_clock[depth])
      );
    end
  endgenerate

  genvar node;
  generate
    for (node = 1; node < DECODE_LANES; node = node + 1) begin : gen_node
      localparam DEPTH = node_depth(node);
      wire [31:0] left_min = node_min[32*(2*node-1) +: 32];
      wire [31:0] right_min = node_min[32*(2*node) +: 32];
      wire [31:0] left_max = node_max[32*(2*node-1) +: 32];
      wire [31:0] right_max = node_max[32*(2*node) +: 32];
      reg [31:0] min_q;
      reg [31:0] max_q;

      always @(posedge level_clock[DEPTH]) begin
        min_q <= (right_min < left_min) ? right_min : left_min;
        max_q <= (right_max > left_max) ? right_max : left_max;
      end

      assign node_min[32*(node-1) +: 32] = min_q;
      assign node_max[32*(node-1) +: 32] = max_q;
    end
  endgenerate

  // tile accumulator, whose registers are the bound
  wire root_valid = stage_valid[STAGES-1];
  wire root_last = stage_last[STAGES-1];
  wire [31:0] root_min = node_min[31:0];
  wire [31:0] root_max = node_max[31:0];
  wire accumulator_clock;
  reg accumulator_open;
  reg [31:0] accumulator_min;
  reg [31:0] accumulator_max;

  hzp_clock_gate u_accumulator_gate (
    .clock       (clock),
    .enable      (root_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    if (~accumulator_open | (root_min < accumulator_min)) begin
      accumulator_min <= root_min;
    end
    if (~accumulator_open | (root_max > accumulator_max)) begin
      accumulator_max <= root_max;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      accumulator_open <= 1'b0;
      bound_valid <= 1'b0;
    end else begin
      if (root_valid) begin
        accumulator_open <= ~root_last;
      end
      bound_valid <= root_valid & root_last;
    end
  end

  assign bound_min = accumulator_min;
  assign bound_max = accumulator_max;

  // a group or bound still in flight
  assign busy = (|stage_valid) | bound_valid;

endmodule
