module hzp_reset_sync (
  input  wire clock,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset_out
);

  reg stage1;
  reg stage2;

  always @(posedge clock) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // scan takes the pin directly so that the tester controls reset
  assign reset_out = scan_mode ? ~reset_n_in : ~stage2;

endmodule
