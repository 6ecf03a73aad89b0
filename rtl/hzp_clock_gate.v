module hzp_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire reset,
  input  wire test_enable,
  output wire gated_clock
);

  // the domain reset opens the gate so that a synchronous reset reaches
  // registers whose own enable is low
  wire gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
