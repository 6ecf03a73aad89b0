module hzp_merge_pipe #(
  parameter SLOT_BITS = 7,
  parameter BANKED = 0
) (
  input  wire                 clock,
  input  wire                 reset,
  input  wire                 test_enable,
  input  wire                 request_valid,
  input  wire [SLOT_BITS-1:0] request_slot,
  input  wire [3:0]           request_level,
  input  wire [1:0]           request_child,
  input  wire                 request_parity,
  input  wire                 request_first,
  input  wire                 request_outside_right,
  input  wire                 request_outside_bottom,
  input  wire [63:0]          request_data,
  output reg                  lookup_valid,
  output reg  [SLOT_BITS-1:0] lookup_slot,
  output reg                  update_valid,
  output reg  [SLOT_BITS-1:0] update_slot,
  output wire [3:0]           update_child,
  output wire [3:0]           update_outside,
  output reg                  update_parity,
  input  wire                 update_release,
  output reg  [BANKED:0]      read_enable,
  output wire [6:0]           read_address,
  input  wire [63:0]          read_data,
  output reg  [BANKED:0]      write_enable,
  output wire [6:0]           write_address,
  output wire [63:0]          write_data,
  output wire                 release_valid,
  output wire [3:0]           release_level,
  output wire [63:0]          release_data,
  output wire                 busy
);

  localparam [63:0] EMPTY = {32'h0000_0000, 32'hffff_ffff};

  // request registers
  reg [3:0]           read_level;
  reg [1:0]           read_child;
  reg                 read_parity;
  reg                 read_first;
  reg                 read_outside_right;
  reg                 read_outside_bottom;
  reg [63:0]          read_child_data;

  // stage that receives the word from the memory
  reg [3:0]           fetch_level;
  reg [1:0]           fetch_child;
  reg                 fetch_first;
  reg                 fetch_outside_right;
  reg                 fetch_outside_bottom;
  reg [63:0]          fetch_child_data;

  // merge stage
  reg                 merge_valid;
  reg [SLOT_BITS-1:0] merge_slot;
  reg [3:0]           merge_level;
  reg                 merge_release;
  reg                 merge_chain;
  reg [63:0]          merge_child_data;
  reg [63:0]          merge_partial;

  // merged register, written back the next cycle
  reg                 merged_valid;
  reg [SLOT_BITS-1:0] merged_slot;
  reg [3:0]           merged_level;
  reg                 merged_release;
  reg [63:0]          merged_data;

  // word written on the previous edge
  reg                 written_valid;
  reg [SLOT_BITS-1:0] written_slot;
  reg [63:0]          written_data;

  wire valid_clock;
  wire read_clock;
  wire fetch_clock;
  wire merge_clock;
  wire merged_clock;
  wire written_clock;

  wire        hit_merged;
  wire        hit_written;
  wire [63:0] partial_next;
  wire        chain_next;
  wire [63:0] base;
  wire [31:0] merged_min;
  wire [31:0] merged_max;
  wire [BANKED:0] request_bank;
  wire [BANKED:0] merge_bank;

  // level 1 interleaves its slots over two memories by column bit 0
  generate
    if (BANKED != 0) begin : g_banked
      assign request_bank = {request_slot[0], ~request_slot[0]};
      assign merge_bank = {merge_slot[0], ~merge_slot[0]};
      assign read_address = lookup_slot[SLOT_BITS-1:1];
      assign write_address = merged_slot[SLOT_BITS-1:1];
    end else begin : g_single
      assign request_bank = 1'b1;
      assign merge_bank = 1'b1;
      assign read_address = lookup_slot;
      assign write_address = merged_slot;
    end
  endgenerate

  // valids and memory enables
  // a memory enable is only set together with lookup_valid or merged_valid
  assign busy = lookup_valid | update_valid | merge_valid | merged_valid | written_valid;

  hzp_clock_gate u_valid_gate (
    .clock       (clock),
    .enable      (request_valid | busy),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (valid_clock)
  );

  always @(posedge valid_clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
      merge_valid <= 1'b0;
      merged_valid <= 1'b0;
      written_valid <= 1'b0;
      read_enable <= {(BANKED+1){1'b0}};
      write_enable <= {(BANKED+1){1'b0}};
    end else begin
      lookup_valid <= request_valid;
      update_valid <= lookup_valid;
      merge_valid <= update_valid;
      merged_valid <= merge_valid;
      written_valid <= merged_valid;
      read_enable <= request_bank & {(BANKED+1){request_valid & ~request_first}};
      write_enable <= merge_bank & {(BANKED+1){merge_valid & ~merge_release}};
    end
  end

  // read stage
  hzp_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (request_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock) begin
    lookup_slot <= request_slot;
    read_level <= request_level;
    read_child <= request_child;
    read_parity <= request_parity;
    read_first <= request_first;
    read_outside_right <= request_outside_right;
    read_outside_bottom <= request_outside_bottom;
    read_child_data <= request_data;
  end

  // fetch stage, scoreboard update
  hzp_clock_gate u_fetch_gate (
    .clock       (clock),
    .enable      (lookup_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (fetch_clock)
  );

  always @(posedge fetch_clock) begin
    update_slot <= lookup_slot;
    fetch_level <= read_level;
    fetch_child <= read_child;
    update_parity <= read_parity;
    fetch_first <= read_first;
    fetch_outside_right <= read_outside_right;
    fetch_outside_bottom <= read_outside_bottom;
    fetch_child_data <= read_child_data;
  end

  assign update_child[0] = (fetch_child == 2'd0);
  assign update_child[1] = (fetch_child == 2'd1);
  assign update_child[2] = (fetch_child == 2'd2);
  assign update_child[3] = (fetch_child == 2'd3);
  assign update_outside = {fetch_outside_right | fetch_outside_bottom, fetch_outside_bottom, fetch_outside_right, 1'b0};

  // the memory misses the two most recent write-backs, so they bypass it here
  assign hit_merged = merged_valid & (merged_slot == update_slot);
  assign hit_written = written_valid & (written_slot == update_slot);
  assign partial_next = fetch_first ? EMPTY : (hit_merged ? merged_data : (hit_written ? written_data : read_data));
  assign chain_next = merge_valid & (merge_slot == update_slot) & ~fetch_first;

  hzp_clock_gate u_merge_gate (
    .clock       (clock),
    .enable      (update_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (merge_clock)
  );

  always @(posedge merge_clock) begin
    merge_slot <= update_slot;
    merge_level <= fetch_level;
    merge_release <= update_release;
    merge_chain <= chain_next;
    merge_child_data <= fetch_child_data;
    merge_partial <= partial_next;
  end

  // merge: a child of the same slot one cycle ahead is taken from the merged register
  assign base = merge_chain ? merged_data : merge_partial;
  assign merged_min = (merge_child_data[31:0] < base[31:0]) ? merge_child_data[31:0] : base[31:0];
  assign merged_max = (merge_child_data[63:32] > base[63:32]) ? merge_child_data[63:32] : base[63:32];

  hzp_clock_gate u_merged_gate (
    .clock       (clock),
    .enable      (merge_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (merged_clock)
  );

  always @(posedge merged_clock) begin
    merged_slot <= merge_slot;
    merged_level <= merge_level;
    merged_release <= merge_release;
    merged_data <= {merged_max, merged_min};
  end

  hzp_clock_gate u_written_gate (
    .clock       (clock),
    .enable      (merged_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (written_clock)
  );

  always @(posedge written_clock) begin
    written_slot <= merged_slot;
    written_data <= merged_data;
  end

  assign write_data = merged_data;

  assign release_valid = merged_valid & merged_release;
  assign release_level = merged_level;
  assign release_data = merged_data;

endmodule
