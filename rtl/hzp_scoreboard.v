module hzp_scoreboard #(
  parameter SLOTS = 128,
  parameter INDEX_BITS = 7
) (
  input  wire                  clock,
  input  wire                  reset,
  input  wire                  test_enable,
  input  wire                  start,
  input  wire [SLOTS-1:0]      start_parity,
  input  wire                  lookup_valid,
  input  wire [INDEX_BITS-1:0] lookup_index,
  input  wire                  update_valid,
  input  wire [INDEX_BITS-1:0] update_index,
  input  wire [3:0]            update_child,
  input  wire [3:0]            update_outside,
  input  wire                  update_parity,
  output wire                  update_release
);

  localparam BANKS = (SLOTS + 15) / 16;
  localparam SPAN = 1 << INDEX_BITS;

  wire [4*SPAN-1:0] mask_all;
  wire [SPAN-1:0]   parity_all;

  reg  [3:0] lookup_mask;
  reg        lookup_parity;
  reg        forward;
  reg  [3:0] last_mask;
  reg        last_parity;

  wire [3:0] current_mask;
  wire       current_parity;
  wire       open;
  wire [3:0] joined_mask;
  wire       match;
  wire       full;
  wire [3:0] write_mask;
  wire       write_parity;
  wire       lookup_clock;

  // slot read, one cycle ahead of the update
  hzp_clock_gate u_lookup_gate (
    .clock       (clock),
    .enable      (lookup_valid | update_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (lookup_clock)
  );

  always @(posedge lookup_clock) begin
    lookup_mask <= mask_all[4*lookup_index +: 4];
    lookup_parity <= parity_all[lookup_index];
    forward <= lookup_valid & update_valid & (lookup_index == update_index);
    last_mask <= write_mask;
    last_parity <= write_parity;
  end

  // the update one ahead was written after this slot was read
  assign current_mask = forward ? last_mask : lookup_mask;
  assign current_parity = forward ? last_parity : lookup_parity;

  // open, join and release
  assign open = (current_mask == 4'd0);
  assign joined_mask = (open ? update_outside : current_mask) | update_child;
  assign match = (current_parity == update_parity);
  assign full = &joined_mask;
  assign write_mask = (match & ~full) ? joined_mask : (match ? 4'd0 : current_mask);
  assign write_parity = current_parity ^ (match & full);

  assign update_release = update_valid & match & full;

  // slot state in banks of sixteen
  genvar b;
  genvar s;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire bank_clock;

      localparam integer BANK = b;

      hzp_clock_gate u_bank_gate (
        .clock       (clock),
        .enable      (start | (update_valid & (update_index[INDEX_BITS-1:4] == BANK[INDEX_BITS-5:0]))),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (bank_clock)
      );

      for (s = 16 * b; s < 16 * b + 16; s = s + 1) begin : g_slot
        if (s < SLOTS) begin : g_used
          localparam integer SLOT = s;
          reg [3:0] mask;
          reg       parity;

          always @(posedge bank_clock) begin
            if (reset) begin
              mask <= 4'd0;
              parity <= 1'b0;
            end else if (start) begin
              mask <= 4'd0;
              parity <= start_parity[s];
            end else if (update_valid && update_index == SLOT[INDEX_BITS-1:0]) begin
              mask <= write_mask;
              parity <= write_parity;
            end
          end

          assign mask_all[4*s+3:4*s] = mask;
          assign parity_all[s] = parity;
        end else begin : g_unused
          assign mask_all[4*s+3:4*s] = 4'd0;
          assign parity_all[s] = 1'b0;
        end
      end
    end

    for (s = 16 * BANKS; s < SPAN; s = s + 1) begin : g_pad
      assign mask_all[4*s+3:4*s] = 4'd0;
      assign parity_all[s] = 1'b0;
    end
  endgenerate

endmodule
