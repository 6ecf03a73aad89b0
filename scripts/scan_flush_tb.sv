`timescale 1ns / 1ps

module scan_flush_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 16384;

  reg         core_clk;
  reg         fabric_clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  coot_hzp dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (1'b1),
    .tile_tvalid   (1'b0),
    .tile_tready   (),
    .tile_tdata    (512'b0),
    .tile_tuser    (20'b0),
    .tile_tlast    (1'b0),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'b0),
    .m_axi_bresp   (2'b0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'b0),
    .m_axi_rdata   (128'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq_done      (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer length [0:CHAINS-1];
  integer inversion [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_CYCLES-1];

  integer half_period_ps;
  integer pattern_cycles;
  integer seed;
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer failed;
  reg expected;

  initial begin
    // chain lengths and inversions of the netlist under test
    `include "scan_chains.vh"

    if (!$value$plusargs("half_period_ps=%d", half_period_ps)) begin
      half_period_ps = 5000;
    end
    if (!$value$plusargs("pattern_cycles=%d", pattern_cycles)) begin
      pattern_cycles = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + pattern_cycles;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // a 0011 flush first, random bits after it
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < 8) begin
          pattern[chain * MAX_CYCLES + cycle] = (cycle >> 1) & 1;
        end else begin
          pattern[chain * MAX_CYCLES + cycle] = $random(seed);
        end
      end
    end

    core_clk = 1'b0;
    fabric_clk = 1'b0;
    scan_in = 16'b0;

    // Inputs change and outputs are sampled with both clocks low, so each
    // rising edge shifts every chain by one flop.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain * MAX_CYCLES + cycle];
      end
      #(half_period_ps * 1ps);
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(half_period_ps * 1ps);
      core_clk = 1'b0;
      fabric_clk = 1'b0;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain * MAX_CYCLES + cycle - length[chain] + 1] ^ (inversion[chain] != 0);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0) begin
        failed = failed + 1;
        $display("chain %0d: length %0d inversion %0d, %0d mismatches from cycle %0d",
          chain, length[chain], inversion[chain], mismatches[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: length %0d inversion %0d, %0d bits checked",
          chain, length[chain], inversion[chain], cycles - length[chain] + 1);
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
