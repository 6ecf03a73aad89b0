module hzp_decode_lane #(
  parameter DECODE_LANES = 16
) (
  input  wire                              clock,
  input  wire                              reset,
  input  wire                              test_enable,

  input  wire                              group_valid,
  input  wire [64/DECODE_LANES-1:0]        group_select,
  input  wire [1:0]                        format,
  input  wire                              mask,
  input  wire [31:0]                       base,
  input  wire [64/DECODE_LANES*32-1:0]     raw_words,
  input  wire [64/DECODE_LANES*8-1:0]      delta8,
  input  wire [64/DECODE_LANES*16-1:0]     delta16,

  output wire [31:0]                       sample,
  output wire                              sample_keep
);

  localparam GROUPS = 64 / DECODE_LANES;

  generate
    if (DECODE_LANES != 8 && DECODE_LANES != 16) begin : gen_lane_check
      hzp_error_decode_lanes_must_be_8_or_16 u_error ();
    end
  endgenerate

  // operand select
  wire is_raw = format == 2'd3;
  wire is_delta8 = format == 2'd1;
  wire is_delta16 = format == 2'd2;
  reg [31:0] raw_pick;
  reg [15:0] delta_pick;
  integer group;

  always @(*) begin
    raw_pick = 32'd0;
    delta_pick = 16'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      raw_pick = raw_pick | ({32{group_select[group]}} & raw_words[32*group +: 32]);
      delta_pick = delta_pick | ({16{group_select[group] & is_delta8}} & {8'd0, delta8[8*group +: 8]});
      delta_pick = delta_pick | ({16{group_select[group] & is_delta16}} & delta16[16*group +: 16]);
    end
  end

  wire [31:0] operand_next = is_raw ? raw_pick : base;

  // operand register, held while no group is issued
  wire operand_clock;
  reg [31:0] operand;
  reg [15:0] operand_delta;
  reg operand_keep;
  reg operand_valid;

  hzp_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (group_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (operand_clock)
  );

  always @(posedge operand_clock) begin
    operand <= operand_next;
    operand_delta <= delta_pick;
    operand_keep <= mask;
  end

  always @(posedge clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= group_valid;
    end
  end

  // decode, where -0.0 becomes +0.0 by clearing bit 31
  wire [31:0] sum = operand + {16'd0, operand_delta};
  wire [31:0] decoded = {sum[31] & (|sum[30:0]), sum[30:0]};
  wire sample_clock;
  reg [31:0] sample_q;
  reg keep_q;

  hzp_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (operand_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always @(posedge sample_clock) begin
    sample_q <= decoded;
    keep_q <= operand_keep;
  end

  assign sample = sample_q;
  assign sample_keep = keep_q;

endmodule
