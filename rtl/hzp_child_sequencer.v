module hzp_child_sequencer #(
  parameter SLOT_BITS = 8
) (
  input  wire       clock,
  input  wire       reset,
  input  wire       test_enable,
  input  wire       start,
  input  wire       level_enable,
  input  wire [8:0] expand_column_first,
  input  wire [8:0] expand_column_last,
  input  wire [8:0] expand_row_first,
  input  wire [8:0] expand_row_last,
  input  wire [8:0] window_column_first,
  input  wire [8:0] window_column_last,
  input  wire [8:0] window_row_first,
  input  wire [8:0] window_row_last,
  input  wire       advance,
  output reg        pending,
  output wire       from_below,
  output wire [SLOT_BITS-1:0] parent_column,
  output wire       parent_parity,
  output wire [1:0] child,
  output wire       first,
  output wire       last,
  output wire       outside_right,
  output wire       outside_bottom
);

  reg [8:0] column;
  reg [8:0] row;
  reg       column_end;
  reg       row_end;
  reg       column_inside;
  reg       row_inside;

  wire       state_clock;
  wire [8:0] column_next;
  wire [8:0] row_next;

  assign column_next = column + 9'd1;
  assign row_next = row + 9'd1;

  // position in raster order of the child level
  hzp_clock_gate u_state_gate (
    .clock       (clock),
    .enable      (start | advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  always @(posedge state_clock) begin
    if (start) begin
      column <= expand_column_first;
      row <= expand_row_first;
      column_end <= (expand_column_first == expand_column_last);
      row_end <= (expand_row_first == expand_row_last);
      column_inside <= (expand_column_first == window_column_first);
      row_inside <= (expand_row_first == window_row_first);
    end else if (column_end) begin
      column <= expand_column_first;
      column_end <= (expand_column_first == expand_column_last);
      column_inside <= (expand_column_first == window_column_first);
      row <= row_next;
      row_end <= (row_next == expand_row_last);
      row_inside <= (row_next == window_row_first) | (row_inside & (row != window_row_last));
    end else begin
      column <= column_next;
      column_end <= (column_next == expand_column_last);
      column_inside <= (column_next == window_column_first) | (column_inside & (column != window_column_last));
    end
  end

  // pending shares the gate and needs it open in reset, where the position
  // may step as well (nothing reads it before the next start)
  always @(posedge state_clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= level_enable;
    end else if (advance & column_end & row_end) begin
      pending <= 1'b0;
    end
  end

  // child attributes at the current position
  assign from_below = row_inside & column_inside;
  assign parent_column = column[SLOT_BITS:1];
  assign parent_parity = row[1];
  assign child = {row[0], column[0]};
  assign first = ~row[0] & ~column[0];
  assign last = (row[0] | row_end) & (column[0] | column_end);
  assign outside_right = column_end & ~column[0];
  assign outside_bottom = row_end & ~row[0];

endmodule
