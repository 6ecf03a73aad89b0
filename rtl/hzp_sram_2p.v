module hzp_sram_2p (
  input  wire        clock,
  input  wire        test_enable,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  wire read_clock;
  wire write_clock;

  // the macro draws energy on every clock edge, enabled or not
  hzp_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  hzp_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
