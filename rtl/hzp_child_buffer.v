module hzp_child_buffer #(
  parameter DEPTH = 2
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        in_valid,
  output reg         in_ready,
  input  wire [63:0] in_data,
  output reg         out_valid,
  output wire [63:0] out_data,
  input  wire        out_pop
);

  localparam [1:0] FULL = DEPTH;

  reg  [1:0]  count;
  reg         write_index;
  reg         read_index;
  reg  [63:0] entry0;
  wire [63:0] entry1;

  wire        accept;
  wire [1:0]  count_next;
  wire        entry0_clock;
  wire        control_clock;

  // ready is registered, so it only counts what has already arrived
  assign accept = in_valid & in_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, out_pop};

  hzp_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (accept | out_pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always @(posedge control_clock) begin
    if (reset) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_ready <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      if (accept && DEPTH == 2) begin
        write_index <= ~write_index;
      end
      if (out_pop && DEPTH == 2) begin
        read_index <= ~read_index;
      end
      in_ready <= (count_next != FULL);
      out_valid <= (count_next != 2'd0);
    end
  end

  hzp_clock_gate u_entry0_gate (
    .clock       (clock),
    .enable      (accept & ~write_index),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (entry0_clock)
  );

  always @(posedge entry0_clock) begin
    entry0 <= in_data;
  end

  generate
    if (DEPTH == 2) begin : g_second
      wire       entry1_clock;
      reg [63:0] entry1_data;

      hzp_clock_gate u_entry1_gate (
        .clock       (clock),
        .enable      (accept & write_index),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (entry1_clock)
      );

      always @(posedge entry1_clock) begin
        entry1_data <= in_data;
      end

      assign entry1 = entry1_data;
    end else begin : g_single
      assign entry1 = entry0;
    end
  endgenerate

  assign out_data = read_index ? entry1 : entry0;

endmodule
