module hzp_axi_tracker (
  input  wire         clock,
  input  wire         reset,
  input  wire         fabric_reset,
  input  wire         test_enable,

  input  wire         write_valid,
  output wire         write_ready,
  input  wire [35:0]  write_address,
  input  wire [127:0] write_data,
  input  wire [15:0]  write_strobe,
  output wire         response_valid,

  input  wire         read_valid,
  output wire         read_ready,
  input  wire [35:0]  read_address,
  input  wire [1:0]   read_length,
  output wire         beat_valid,
  output wire [127:0] beat_data,

  output wire         transfer_error,

  input  wire         stream_flushed,
  output wire         tile_drain,
  output reg          tracker_busy,

  output wire [3:0]   m_axi_awid,
  output wire [39:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire [2:0]   m_axi_awsize,
  output wire [1:0]   m_axi_awburst,
  output wire [3:0]   m_axi_awcache,
  output wire [2:0]   m_axi_awprot,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [127:0] m_axi_wdata,
  output wire [15:0]  m_axi_wstrb,
  output wire         m_axi_wlast,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,
  output wire [3:0]   m_axi_arid,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready
);

  // the tracker keeps its state through a core reset alone
  wire tracker_reset;

  assign tracker_reset = reset & fabric_reset;

  // write channel registers
  reg         aw_out_valid;
  reg         aw_skid_valid;
  reg         w_out_valid;
  reg         w_skid_valid;
  reg [35:0]  aw_out_address;
  reg [35:0]  aw_skid_address;
  reg [127:0] w_out_data;
  reg [15:0]  w_out_strobe;
  reg [127:0] w_skid_data;
  reg [15:0]  w_skid_strobe;

  wire write_take;
  wire aw_out_free;
  wire aw_promote;
  wire aw_out_load;
  wire aw_to_skid;
  wire w_out_free;
  wire w_promote;
  wire w_out_load;
  wire w_to_skid;
  wire drop_pair;

  assign write_ready = ~aw_skid_valid & ~w_skid_valid & ~reset;
  assign write_take = write_valid & write_ready;

  assign aw_out_free = ~aw_out_valid | m_axi_awready;
  assign aw_promote = aw_out_free & aw_skid_valid & ~reset;
  assign aw_out_load = aw_promote | (aw_out_free & write_take);
  assign aw_to_skid = write_take & ~aw_out_free;

  assign w_out_free = ~w_out_valid | m_axi_wready;
  assign w_promote = w_out_free & w_skid_valid & ~reset;
  assign w_out_load = w_promote | (w_out_free & write_take);
  assign w_to_skid = write_take & ~w_out_free;

  // Both skids hold the same, never offered write only when each channel
  // is still busy with older traffic, so a core reset discards it whole.
  assign drop_pair = reset & aw_skid_valid & w_skid_valid;

  always @(posedge clock) begin
    if (tracker_reset) begin
      aw_out_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      w_out_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (aw_out_load) begin
        aw_out_valid <= 1'b1;
      end else if (aw_out_free) begin
        aw_out_valid <= 1'b0;
      end

      if (drop_pair | aw_promote) begin
        aw_skid_valid <= 1'b0;
      end else if (aw_to_skid) begin
        aw_skid_valid <= 1'b1;
      end

      if (w_out_load) begin
        w_out_valid <= 1'b1;
      end else if (w_out_free) begin
        w_out_valid <= 1'b0;
      end

      if (drop_pair | w_promote) begin
        w_skid_valid <= 1'b0;
      end else if (w_to_skid) begin
        w_skid_valid <= 1'b1;
      end
    end
  end

  wire aw_out_clock;
  wire aw_skid_clock;
  wire w_out_clock;
  wire w_skid_clock;

  hzp_clock_gate u_aw_out_gate (
    .clock       (clock),
    .enable      (aw_out_load),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (aw_out_clock)
  );

  hzp_clock_gate u_aw_skid_gate (
    .clock       (clock),
    .enable      (aw_to_skid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (aw_skid_clock)
  );

  hzp_clock_gate u_w_out_gate (
    .clock       (clock),
    .enable      (w_out_load),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (w_out_clock)
  );

  hzp_clock_gate u_w_skid_gate (
    .clock       (clock),
    .enable      (w_to_skid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (w_skid_clock)
  );

  always @(posedge aw_out_clock) begin
    aw_out_address <= aw_skid_valid ? aw_skid_address : write_address;
  end

  always @(posedge aw_skid_clock) begin
    aw_skid_address <= write_address;
  end

  always @(posedge w_out_clock) begin
    w_out_data <= w_skid_valid ? w_skid_data : write_data;
    w_out_strobe <= w_skid_valid ? w_skid_strobe : write_strobe;
  end

  // a write not yet offered when the core resets goes out with no strobes
  always @(posedge w_skid_clock) begin
    w_skid_data <= write_data;
    w_skid_strobe <= reset ? 16'h0000 : write_strobe;
  end

  // read address register
  reg        ar_out_valid;
  reg [35:0] ar_out_address;
  reg [1:0]  ar_out_length;

  wire read_take;
  wire ar_clock;

  assign read_ready = ~ar_out_valid & ~reset;
  assign read_take = read_valid & read_ready;

  always @(posedge clock) begin
    if (tracker_reset) begin
      ar_out_valid <= 1'b0;
    end else if (read_take) begin
      ar_out_valid <= 1'b1;
    end else if (m_axi_arready) begin
      ar_out_valid <= 1'b0;
    end
  end

  hzp_clock_gate u_ar_gate (
    .clock       (clock),
    .enable      (read_take),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (ar_clock)
  );

  always @(posedge ar_clock) begin
    ar_out_address <= read_address;
    ar_out_length <= read_length;
  end

  // response capture
  reg         bready_q;
  reg         rready_q;
  reg         b_in_valid;
  reg         b_in_error;
  reg         r_in_valid;
  reg         r_in_error;
  reg [127:0] r_in_data;

  wire r_in_clock;

  always @(posedge clock) begin
    bready_q <= ~reset;
    rready_q <= ~reset;
    b_in_error <= m_axi_bresp[1] | m_axi_bresp[0];
    if (tracker_reset) begin
      b_in_valid <= 1'b0;
      r_in_valid <= 1'b0;
    end else begin
      b_in_valid <= m_axi_bvalid & bready_q;
      r_in_valid <= m_axi_rvalid & rready_q;
    end
  end

  hzp_clock_gate u_r_in_gate (
    .clock       (clock),
    .enable      (m_axi_rvalid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (r_in_clock)
  );

  always @(posedge r_in_clock) begin
    r_in_data <= m_axi_rdata;
    r_in_error <= m_axi_rresp[1] | m_axi_rresp[0];
  end

  // outstanding and stale counts
  // Responses come back in order (one ID per direction), so the ones still
  // owed when the core reset ends all belong to the old job and are dropped.
  reg [5:0] writes_owed;
  reg [5:0] writes_stale;
  reg [7:0] beats_owed;
  reg [7:0] beats_stale;

  wire [5:0] writes_owed_next;
  wire [7:0] beats_owed_next;
  wire       writes_stale_zero;
  wire       beats_stale_zero;
  wire [2:0] read_beats;
  wire       count_clock;

  assign read_beats = {1'b0, read_length} + 3'd1;
  assign writes_owed_next = writes_owed + {5'd0, write_take} - {5'd0, b_in_valid} - {5'd0, drop_pair};
  assign beats_owed_next = beats_owed + (read_take ? {5'd0, read_beats} : 8'd0) - {7'd0, r_in_valid};
  assign writes_stale_zero = (writes_stale == 6'd0);
  assign beats_stale_zero = (beats_stale == 8'd0);

  hzp_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (write_take | read_take | b_in_valid | r_in_valid | reset),
    .reset       (tracker_reset),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always @(posedge count_clock) begin
    if (tracker_reset) begin
      writes_owed <= 6'd0;
      writes_stale <= 6'd0;
      beats_owed <= 8'd0;
      beats_stale <= 8'd0;
    end else begin
      writes_owed <= writes_owed_next;
      beats_owed <= beats_owed_next;
      if (reset) begin
        writes_stale <= writes_owed_next;
        beats_stale <= beats_owed_next;
      end else begin
        if (b_in_valid & ~writes_stale_zero) begin
          writes_stale <= writes_stale - 6'd1;
        end
        if (r_in_valid & ~beats_stale_zero) begin
          beats_stale <= beats_stale - 8'd1;
        end
      end
    end
  end

  assign response_valid = b_in_valid & writes_stale_zero & ~reset;
  assign beat_valid = r_in_valid & beats_stale_zero & ~reset;
  assign beat_data = r_in_data;
  assign transfer_error = (response_valid & b_in_error) | (beat_valid & r_in_error);

  // drain after a core reset alone
  reg reset_previous;
  reg drain;

  always @(posedge clock) begin
    if (tracker_reset) begin
      reset_previous <= 1'b1;
      drain <= 1'b0;
    end else begin
      reset_previous <= reset;
      if (reset & ~reset_previous) begin
        drain <= 1'b1;
      end else if (stream_flushed) begin
        drain <= 1'b0;
      end
    end
  end

  assign tile_drain = drain & ~reset;

  always @(posedge clock) begin
    if (tracker_reset) begin
      tracker_busy <= 1'b0;
    end else begin
      tracker_busy <= drain | aw_out_valid | aw_skid_valid | w_out_valid | w_skid_valid | ar_out_valid
                      | (writes_owed != 6'd0) | (beats_owed != 8'd0);
    end
  end

  // port drive
  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = {aw_out_address, 4'h0};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awvalid = aw_out_valid;
  assign m_axi_wdata = w_out_data;
  assign m_axi_wstrb = w_out_strobe;
  assign m_axi_wlast = 1'b1;
  assign m_axi_wvalid = w_out_valid;
  assign m_axi_bready = bready_q;
  assign m_axi_arid = 4'd1;
  assign m_axi_araddr = {ar_out_address, 4'h0};
  assign m_axi_arlen = {6'd0, ar_out_length};
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arvalid = ar_out_valid;
  assign m_axi_rready = rready_q;

endmodule
