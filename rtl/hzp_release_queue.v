module hzp_release_queue #(
  parameter DEPTH = 4,
  parameter INDEX_BITS = 2
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        clear,
  input  wire        reserve,
  output reg         room,
  input  wire        push,
  input  wire [63:0] push_data,
  input  wire        writer_pop,
  output reg         writer_valid,
  output wire [63:0] writer_data,
  input  wire        follower_enable,
  input  wire        follower_pop,
  output reg         follower_valid,
  output wire [63:0] follower_data,
  output reg         freed,
  output wire        busy
);

  localparam [INDEX_BITS:0] FULL = DEPTH;

  reg [INDEX_BITS:0] write_pointer;
  reg [INDEX_BITS:0] writer_pointer;
  reg [INDEX_BITS:0] follower_pointer;
  reg [INDEX_BITS:0] tail_pointer;
  reg [INDEX_BITS:0] allocated;

  wire [64*DEPTH-1:0] storage;

  wire                follower_take;
  wire                tail_advance;
  wire [INDEX_BITS:0] write_pointer_next;
  wire [INDEX_BITS:0] writer_pointer_next;
  wire [INDEX_BITS:0] follower_pointer_next;
  wire [INDEX_BITS:0] allocated_next;
  wire                control_clock;

  // without a next level the second reader keeps pace with the writes
  assign follower_take = follower_enable ? follower_pop : follower_valid;

  assign tail_advance = (tail_pointer != writer_pointer) & (tail_pointer != follower_pointer);

  assign write_pointer_next = write_pointer + {{INDEX_BITS{1'b0}}, push};
  assign writer_pointer_next = writer_pointer + {{INDEX_BITS{1'b0}}, writer_pop};
  assign follower_pointer_next = follower_pointer + {{INDEX_BITS{1'b0}}, follower_take};
  assign allocated_next = allocated + {{INDEX_BITS{1'b0}}, reserve} - {{INDEX_BITS{1'b0}}, tail_advance};

  // entries still to be read or freed, and the freed pulse
  assign busy = writer_valid | follower_valid | tail_advance | freed;

  // pointers and reservation
  // freed is a one-cycle pulse, so it holds the gate open to fall back
  hzp_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (clear | reserve | push | writer_pop | follower_take | tail_advance | freed),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always @(posedge control_clock) begin
    if (reset | clear) begin
      write_pointer <= {(INDEX_BITS+1){1'b0}};
      writer_pointer <= {(INDEX_BITS+1){1'b0}};
      follower_pointer <= {(INDEX_BITS+1){1'b0}};
      tail_pointer <= {(INDEX_BITS+1){1'b0}};
      allocated <= {(INDEX_BITS+1){1'b0}};
      room <= 1'b1;
      writer_valid <= 1'b0;
      follower_valid <= 1'b0;
      freed <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      writer_pointer <= writer_pointer_next;
      follower_pointer <= follower_pointer_next;
      tail_pointer <= tail_pointer + {{INDEX_BITS{1'b0}}, tail_advance};
      allocated <= allocated_next;
      room <= (allocated_next != FULL);
      writer_valid <= (writer_pointer_next != write_pointer_next);
      follower_valid <= (follower_pointer_next != write_pointer_next);
      freed <= tail_advance;
    end
  end

  // storage, one gate per entry
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       entry_clock;
      reg [63:0] entry_data;

      hzp_clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (push & (write_pointer[INDEX_BITS-1:0] == i)),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_data <= push_data;
      end

      assign storage[64*i+63:64*i] = entry_data;
    end
  endgenerate

  assign writer_data = storage[64*writer_pointer[INDEX_BITS-1:0] +: 64];
  assign follower_data = storage[64*follower_pointer[INDEX_BITS-1:0] +: 64];

endmodule
