`timescale 1ns / 1ps

module reset_xcheck_tb;

  reg core_clk;
  reg fabric_clk;
  reg core_rst_n;
  reg ahb_hresetn;

  wire         tile_tready;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire [3:0]   m_axi_awcache;
  wire [2:0]   m_axi_awprot;
  wire         m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq_done;
  wire [15:0]  scan_out;

  // every input idle, the bus deselected
  coot_hzp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .tile_tvalid   (1'b0),
    .tile_tready   (tile_tready),
    .tile_tdata    (512'd0),
    .tile_tuser    (20'd0),
    .tile_tlast    (1'b0),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq_done      (irq_done),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks: 1.0 GHz core, 250 MHz fabric at an odd phase
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever #2.0 fabric_clk = ~fabric_clk;
  end

  integer errors;
  integer unknowns;

  wire [8:0] control = {tile_tready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready,
                        ahb_hreadyout, ahb_hresp, irq_done};

  task check_control;
    input [8*24-1:0] phase;
    begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("FAIL %0s: control output unknown at %0.3f ns", phase, $realtime);
          $display("  tile_tready %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                   tile_tready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready);
          $display("  ahb_hreadyout %b ahb_hresp %b irq_done %b", ahb_hreadyout, ahb_hresp, irq_done);
        end
      end
    end
  endtask

  task report_data;
    input [8*24-1:0] phase;
    begin
      unknowns = 0;
      if (^m_axi_awid === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awid unknown", phase); end
      if (^m_axi_awaddr === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awaddr unknown", phase); end
      if (^m_axi_awlen === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awlen unknown", phase); end
      if (^m_axi_awsize === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awsize unknown", phase); end
      if (^m_axi_awburst === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awburst unknown", phase); end
      if (^m_axi_awcache === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awcache unknown", phase); end
      if (^m_axi_awprot === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_awprot unknown", phase); end
      if (^m_axi_wdata === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_wdata unknown", phase); end
      if (^m_axi_wstrb === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_wstrb unknown", phase); end
      if (^m_axi_wlast === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_wlast unknown", phase); end
      if (^m_axi_arid === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arid unknown", phase); end
      if (^m_axi_araddr === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_araddr unknown", phase); end
      if (^m_axi_arlen === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arlen unknown", phase); end
      if (^m_axi_arsize === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arsize unknown", phase); end
      if (^m_axi_arburst === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arburst unknown", phase); end
      if (^m_axi_arcache === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arcache unknown", phase); end
      if (^m_axi_arprot === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: m_axi_arprot unknown", phase); end
      if (^ahb_hrdata === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: ahb_hrdata unknown", phase); end
      if (^scan_out === 1'bx) begin unknowns = unknowns + 1; $display("INFO %0s: scan_out unknown", phase); end
      if (unknowns == 0) begin
        $display("INFO %0s: no data output unknown", phase);
      end
    end
  endtask

  // watch the control outputs from the first check on
  reg watching;

  always @(posedge core_clk) begin
    if (watching) begin
      check_control("watch");
    end
  end

  initial begin
    errors = 0;
    watching = 1'b0;

    // both resets at power-up, each at its minimum length
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge fabric_clk);
        #0.1 ahb_hresetn = 1'b1;
      end
      begin
        repeat (16) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
      end
    join

    repeat (40) @(posedge core_clk);
    #0.1;
    check_control("power-up");
    report_data("power-up");
    watching = 1'b1;

    // core reset alone
    repeat (20) @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    #0.1;
    check_control("core reset");
    report_data("core reset");

    // fabric reset alone
    repeat (5) @(posedge fabric_clk);
    #0.1 ahb_hresetn = 1'b0;
    repeat (2) @(posedge fabric_clk);
    #0.1 ahb_hresetn = 1'b1;
    repeat (40) @(posedge core_clk);
    #0.1;
    check_control("fabric reset");
    report_data("fabric reset");

    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
