module coot_hzp #(
  parameter DECODE_LANES = 16
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_clk,
  input  wire         ahb_hresetn,

  input  wire         tile_tvalid,
  output wire         tile_tready,
  input  wire [511:0] tile_tdata,
  input  wire [19:0]  tile_tuser,
  input  wire         tile_tlast,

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
  input  wire [3:0]   m_axi_bid,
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
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         irq_done,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // core reset
  wire core_reset;

  hzp_reset_sync u_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out   (core_reset)
  );

  // configuration bundle and crossing signals
  wire [12:0]  cfg_width;
  wire [12:0]  cfg_height;
  wire [8:0]   cfg_col_first;
  wire [8:0]   cfg_col_last;
  wire [8:0]   cfg_row_first;
  wire [8:0]   cfg_row_last;
  wire [359:0] cfg_base;
  wire         job_start;
  wire         stream_flushed;
  wire         fabric_reset;

  wire         start_request;
  wire         start_acknowledge_synced;
  wire         done_acknowledge;
  wire         done_request_synced;
  wire         done_error_order;
  wire         done_error_tlast;
  wire         done_error_axi;
  wire [19:0]  done_entries;
  wire         flushed_request;
  wire         flushed_acknowledge_synced;
  wire         core_busy_synced;
  wire         core_draining_synced;
  wire         core_in_reset_synced;
  wire [12:0]  config_width;
  wire [12:0]  config_height;
  wire [8:0]   config_col_first;
  wire [8:0]   config_col_last;
  wire [8:0]   config_row_first;
  wire [8:0]   config_row_last;
  wire [359:0] config_base;

  // job status
  wire         job_active;
  wire         job_done;
  wire         job_error_order;
  wire         job_error_tlast;
  wire         job_error_axi;
  wire [19:0]  job_entries;
  wire         core_busy;
  wire         tracker_busy;
  wire         tile_drain;

  // front end to back end
  wire         bound_valid;
  wire [31:0]  bound_min;
  wire [31:0]  bound_max;
  wire         bound_credit_return;
  wire         tile_order_error;
  wire         tile_tlast_error;

  // back end to writer and read-back
  wire         entry_valid;
  wire         entry_ready;
  wire [3:0]   entry_level;
  wire [8:0]   entry_row;
  wire [8:0]   entry_col;
  wire [31:0]  entry_min;
  wire [31:0]  entry_max;
  wire [8:0]   rb_valid;
  wire [8:0]   rb_ready;
  wire [575:0] rb_data;
  wire [19:0]  entries_acked;
  wire         axi_error;

  // job geometry
  wire         geometry_start;
  wire [3:0]   level_count;
  wire [359:0] geometry_window;
  wire [161:0] geometry_expand;

  // writer and read-back to tracker
  wire         write_valid;
  wire         write_ready;
  wire [35:0]  write_address;
  wire [127:0] write_data;
  wire [15:0]  write_strobe;
  wire         response_valid;
  wire         transfer_error;
  wire         read_valid;
  wire         read_ready;
  wire [35:0]  read_address;
  wire [1:0]   read_length;
  wire         beat_valid;
  wire [127:0] beat_data;

  // registers and crossings
  hzp_ahb_regs #(
    .DECODE_LANES (DECODE_LANES)
  ) u_ahb_regs (
    .clock                      (fabric_clk),
    .ahb_hresetn                (ahb_hresetn),
    .test_enable                (scan_en),
    .ahb_hsel                   (ahb_hsel),
    .ahb_haddr                  (ahb_haddr),
    .ahb_htrans                 (ahb_htrans),
    .ahb_hwrite                 (ahb_hwrite),
    .ahb_hsize                  (ahb_hsize),
    .ahb_hwdata                 (ahb_hwdata),
    .ahb_hready                 (ahb_hready),
    .ahb_hrdata                 (ahb_hrdata),
    .ahb_hreadyout              (ahb_hreadyout),
    .ahb_hresp                  (ahb_hresp),
    .irq_done                   (irq_done),
    .start_request              (start_request),
    .start_acknowledge_synced   (start_acknowledge_synced),
    .done_acknowledge           (done_acknowledge),
    .done_request_synced        (done_request_synced),
    .done_error_order           (done_error_order),
    .done_error_tlast           (done_error_tlast),
    .done_error_axi             (done_error_axi),
    .done_entries               (done_entries),
    .flushed_request            (flushed_request),
    .flushed_acknowledge_synced (flushed_acknowledge_synced),
    .core_busy_synced           (core_busy_synced),
    .core_draining_synced       (core_draining_synced),
    .core_in_reset_synced       (core_in_reset_synced),
    .config_width               (config_width),
    .config_height              (config_height),
    .config_col_first           (config_col_first),
    .config_col_last            (config_col_last),
    .config_row_first           (config_row_first),
    .config_row_last            (config_row_last),
    .config_base                (config_base)
  );

  hzp_cfg_cdc u_cfg_cdc (
    .clock                      (core_clk),
    .reset                      (core_reset),
    .test_enable                (scan_en),
    .fabric_clock               (fabric_clk),
    .ahb_hresetn                (ahb_hresetn),
    .core_rst_n                 (core_rst_n),
    .start_request              (start_request),
    .done_acknowledge           (done_acknowledge),
    .flushed_request            (flushed_request),
    .config_width               (config_width),
    .config_height              (config_height),
    .config_col_first           (config_col_first),
    .config_col_last            (config_col_last),
    .config_row_first           (config_row_first),
    .config_row_last            (config_row_last),
    .config_base                (config_base),
    .start_acknowledge_synced   (start_acknowledge_synced),
    .done_request_synced        (done_request_synced),
    .flushed_acknowledge_synced (flushed_acknowledge_synced),
    .core_busy_synced           (core_busy_synced),
    .core_draining_synced       (core_draining_synced),
    .core_in_reset_synced       (core_in_reset_synced),
    .done_error_order           (done_error_order),
    .done_error_tlast           (done_error_tlast),
    .done_error_axi             (done_error_axi),
    .done_entries               (done_entries),
    .core_busy                  (core_busy),
    .job_active                 (job_active),
    .tile_drain                 (tile_drain),
    .job_done                   (job_done),
    .job_error_order            (job_error_order),
    .job_error_tlast            (job_error_tlast),
    .job_error_axi              (job_error_axi),
    .job_entries                (job_entries),
    .cfg_width                  (cfg_width),
    .cfg_height                 (cfg_height),
    .cfg_col_first              (cfg_col_first),
    .cfg_col_last               (cfg_col_last),
    .cfg_row_first              (cfg_row_first),
    .cfg_row_last               (cfg_row_last),
    .cfg_base                   (cfg_base),
    .job_start                  (job_start),
    .stream_flushed             (stream_flushed),
    .fabric_reset               (fabric_reset)
  );

  // tile stream, decode lanes and min/max tree
  localparam GROUPS = 64 / DECODE_LANES;

  wire                          group_valid;
  wire                          group_last;
  wire [63:0]                   lane_group;
  wire [2*DECODE_LANES-1:0]     lane_format;
  wire [DECODE_LANES-1:0]       lane_mask;
  wire [31:0]                   tile_base;
  wire [2047:0]                 lane_raw_words;
  wire [511:0]                  lane_delta8;
  wire [1023:0]                 lane_delta16;
  wire [32*DECODE_LANES-1:0]    lane_sample;
  wire [DECODE_LANES-1:0]       lane_keep;

  hzp_tile_rx #(
    .DECODE_LANES (DECODE_LANES)
  ) u_tile_rx (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .tile_tvalid         (tile_tvalid),
    .tile_tready         (tile_tready),
    .tile_tdata          (tile_tdata),
    .tile_tuser          (tile_tuser),
    .tile_tlast          (tile_tlast),
    .job_start           (job_start),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_col_first       (cfg_col_first),
    .cfg_col_last        (cfg_col_last),
    .cfg_row_first       (cfg_row_first),
    .cfg_row_last        (cfg_row_last),
    .tile_drain          (tile_drain),
    .bound_credit_return (bound_credit_return),
    .tile_order_error    (tile_order_error),
    .tile_tlast_error    (tile_tlast_error),
    .group_valid         (group_valid),
    .group_last          (group_last),
    .lane_group          (lane_group),
    .lane_format         (lane_format),
    .lane_mask           (lane_mask),
    .tile_base           (tile_base),
    .lane_raw_words      (lane_raw_words),
    .lane_delta8         (lane_delta8),
    .lane_delta16        (lane_delta16)
  );

  // lanes and tree sleep between tiles
  // Every lane's operand_valid equals the tree's first stage valid, so the
  // tree's busy flag covers the sample gates too.
  wire decode_clock;
  wire tree_busy;

  hzp_clock_gate u_decode_gate (
    .clock       (core_clk),
    .enable      (group_valid | tree_busy),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clock (decode_clock)
  );

  genvar lane;
  generate
    for (lane = 0; lane < DECODE_LANES; lane = lane + 1) begin : gen_lane
      hzp_decode_lane #(
        .DECODE_LANES (DECODE_LANES)
      ) u_lane (
        .clock        (decode_clock),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .group_valid  (group_valid),
        .group_select (lane_group[GROUPS*lane +: GROUPS]),
        .format       (lane_format[2*lane +: 2]),
        .mask         (lane_mask[lane]),
        .base         (tile_base),
        .raw_words    (lane_raw_words[32*GROUPS*lane +: 32*GROUPS]),
        .delta8       (lane_delta8[8*GROUPS*lane +: 8*GROUPS]),
        .delta16      (lane_delta16[16*GROUPS*lane +: 16*GROUPS]),
        .sample       (lane_sample[32*lane +: 32]),
        .sample_keep  (lane_keep[lane])
      );
    end
  endgenerate

  hzp_minmax_tree #(
    .DECODE_LANES (DECODE_LANES)
  ) u_tree (
    .clock       (decode_clock),
    .reset       (core_reset),
    .test_enable (scan_en),
    .group_valid (group_valid),
    .group_last  (group_last),
    .lane_sample (lane_sample),
    .lane_keep   (lane_keep),
    .bound_valid (bound_valid),
    .bound_min   (bound_min),
    .bound_max   (bound_max),
    .busy        (tree_busy)
  );

  // job control and level engine
  hzp_job_ctrl u_job_ctrl (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .job_start        (job_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_col_first    (cfg_col_first),
    .cfg_col_last     (cfg_col_last),
    .cfg_row_first    (cfg_row_first),
    .cfg_row_last     (cfg_row_last),
    .entries_acked    (entries_acked),
    .axi_error        (axi_error),
    .tile_order_error (tile_order_error),
    .tile_tlast_error (tile_tlast_error),
    .tracker_busy     (tracker_busy),
    .job_active       (job_active),
    .job_done         (job_done),
    .job_error_order  (job_error_order),
    .job_error_tlast  (job_error_tlast),
    .job_error_axi    (job_error_axi),
    .job_entries      (job_entries),
    .core_busy        (core_busy),
    .geometry_start   (geometry_start),
    .level_count      (level_count),
    .geometry_window  (geometry_window),
    .geometry_expand  (geometry_expand)
  );

  hzp_level_engine u_level_engine (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .geometry_start      (geometry_start),
    .level_count         (level_count),
    .geometry_window     (geometry_window),
    .geometry_expand     (geometry_expand),
    .bound_valid         (bound_valid),
    .bound_min           (bound_min),
    .bound_max           (bound_max),
    .bound_credit_return (bound_credit_return),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_level         (entry_level),
    .entry_row           (entry_row),
    .entry_col           (entry_col),
    .entry_min           (entry_min),
    .entry_max           (entry_max),
    .rb_valid            (rb_valid),
    .rb_ready            (rb_ready),
    .rb_data             (rb_data)
  );

  // writer, read-back and the AXI port
  hzp_writer u_writer (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .job_start      (job_start),
    .cfg_width      (cfg_width),
    .cfg_col_first  (cfg_col_first),
    .cfg_col_last   (cfg_col_last),
    .cfg_row_last   (cfg_row_last),
    .cfg_base       (cfg_base),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_level    (entry_level),
    .entry_row      (entry_row),
    .entry_col      (entry_col),
    .entry_min      (entry_min),
    .entry_max      (entry_max),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .response_valid (response_valid),
    .transfer_error (transfer_error),
    .entries_acked  (entries_acked),
    .axi_error      (axi_error)
  );

  hzp_readback u_readback (
    .clock         (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .job_start     (job_start),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_col_first (cfg_col_first),
    .cfg_col_last  (cfg_col_last),
    .cfg_row_first (cfg_row_first),
    .cfg_row_last  (cfg_row_last),
    .cfg_base      (cfg_base),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_length   (read_length),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data)
  );

  hzp_axi_tracker u_axi_tracker (
    .clock          (core_clk),
    .reset          (core_reset),
    .fabric_reset   (fabric_reset),
    .test_enable    (scan_en),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .response_valid (response_valid),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_address   (read_address),
    .read_length    (read_length),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .transfer_error (transfer_error),
    .stream_flushed (stream_flushed),
    .tile_drain     (tile_drain),
    .tracker_busy   (tracker_busy),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'b0;

endmodule
