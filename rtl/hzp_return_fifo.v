module hzp_return_fifo #(
  parameter DEPTH = 4
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        test_enable,

  input  wire        beat_valid,
  input  wire        write_first,
  input  wire        write_second,
  input  wire [63:0] first_data,
  input  wire [63:0] second_data,

  output wire        out_valid,
  output wire [63:0] out_data,
  input  wire        out_ready,
  output wire        popped
);

  // Entries shift towards slot 0, which drives the outputs directly. The
  // valid bits form a thermometer code, so a slot finds its write position
  // from its neighbours.
  reg  [DEPTH-1:0]      valid;
  wire [DEPTH-1:0]      valid_above;
  wire [DEPTH-1:0]      shifted;
  wire [64*DEPTH+63:0]  data;
  wire                  valid_clock;

  assign popped = out_ready & valid[0];
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign data[64*DEPTH +: 64] = 64'd0;

  // beat_valid covers both writes and keeps the gate off the late head
  // decode behind them
  hzp_clock_gate u_valid_gate (
    .clock       (clock),
    .enable      (beat_valid | popped),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (valid_clock)
  );

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      wire below;
      wire two_below;
      wire take_first;
      wire take_second;
      wire shift_in;
      wire slot_clock;

      reg [63:0] entry;

      assign shifted[slot] = popped ? valid_above[slot] : valid[slot];

      if (slot == 0) begin : g_bottom
        assign below = 1'b1;
        assign two_below = 1'b1;
      end else if (slot == 1) begin : g_second
        assign below = shifted[0];
        assign two_below = 1'b1;
      end else begin : g_upper
        assign below = shifted[slot-1];
        assign two_below = shifted[slot-2];
      end

      assign take_first = write_first & ~shifted[slot] & below;
      assign take_second = write_second & ~shifted[slot] & ~below & two_below;
      assign shift_in = popped & valid_above[slot];

      hzp_clock_gate u_gate (
        .clock       (clock),
        .enable      (take_first | take_second | shift_in),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (slot_clock)
      );

      always @(posedge slot_clock) begin
        if (take_first) begin
          entry <= first_data;
        end else if (take_second) begin
          entry <= second_data;
        end else begin
          entry <= data[64*(slot+1) +: 64];
        end
      end

      assign data[64*slot +: 64] = entry;

      always @(posedge valid_clock) begin
        if (reset) begin
          valid[slot] <= 1'b0;
        end else begin
          valid[slot] <= shifted[slot] | take_first | take_second;
        end
      end
    end
  endgenerate

  assign out_valid = valid[0];
  assign out_data = data[63:0];

endmodule
