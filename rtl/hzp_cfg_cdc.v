module hzp_cfg_cdc (
  input  wire         clock,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         fabric_clock,
  input  wire         ahb_hresetn,
  input  wire         core_rst_n,

  input  wire         start_request,
  input  wire         done_acknowledge,
  input  wire         flushed_request,
  input  wire [12:0]  config_width,
  input  wire [12:0]  config_height,
  input  wire [8:0]   config_col_first,
  input  wire [8:0]   config_col_last,
  input  wire [8:0]   config_row_first,
  input  wire [8:0]   config_row_last,
  input  wire [359:0] config_base,
  output wire         start_acknowledge_synced,
  output wire         done_request_synced,
  output wire         flushed_acknowledge_synced,
  output wire         core_busy_synced,
  output wire         core_draining_synced,
  output wire         core_in_reset_synced,
  output reg          done_error_order,
  output reg          done_error_tlast,
  output reg          done_error_axi,
  output reg  [19:0]  done_entries,

  input  wire         core_busy,
  input  wire         job_active,
  input  wire         tile_drain,
  input  wire         job_done,
  input  wire         job_error_order,
  input  wire         job_error_tlast,
  input  wire         job_error_axi,
  input  wire [19:0]  job_entries,
  output reg  [12:0]  cfg_width,
  output reg  [12:0]  cfg_height,
  output reg  [8:0]   cfg_col_first,
  output reg  [8:0]   cfg_col_last,
  output reg  [8:0]   cfg_row_first,
  output reg  [8:0]   cfg_row_last,
  output wire [359:0] cfg_base,
  output reg          job_start,
  output reg          stream_flushed,
  output wire         fabric_reset
);

  // fabric to core synchronizers
  wire start_request_synced;
  wire done_acknowledge_synced;
  wire flushed_request_synced;
  wire hresetn_synced;

  hzp_sync u_start_request_sync (
    .clock    (clock),
    .data_in  (start_request),
    .data_out (start_request_synced)
  );

  hzp_sync u_done_acknowledge_sync (
    .clock    (clock),
    .data_in  (done_acknowledge),
    .data_out (done_acknowledge_synced)
  );

  hzp_sync u_flushed_request_sync (
    .clock    (clock),
    .data_in  (flushed_request),
    .data_out (flushed_request_synced)
  );

  hzp_sync u_fabric_reset_sync (
    .clock    (clock),
    .data_in  (ahb_hresetn),
    .data_out (hresetn_synced)
  );

  assign fabric_reset = ~hresetn_synced;

  // start request, acknowledge and shadow load
  reg  request_seen;
  reg  start_acknowledge;
  wire request_rise;
  wire shadow_load;

  assign request_rise = start_request_synced & ~request_seen;
  assign shadow_load = request_rise & ~reset & ~core_busy;

  // the seen flag follows the request through reset, so that a request
  // withdrawn because of this reset is never taken as a new edge afterwards
  always @(posedge clock) begin
    request_seen <= start_request_synced;
    if (reset) begin
      job_start <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      job_start <= shadow_load;
      if (request_rise) begin
        start_acknowledge <= 1'b1;
      end else if (!start_request_synced) begin
        start_acknowledge <= 1'b0;
      end
    end
  end

  // shadow configuration, loaded once per start
  wire geometry_clock;

  hzp_clock_gate u_geometry_gate (
    .clock       (clock),
    .enable      (shadow_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (geometry_clock)
  );

  always @(posedge geometry_clock) begin
    if (reset) begin
      cfg_width <= 13'd0;
      cfg_height <= 13'd0;
      cfg_col_first <= 9'd0;
      cfg_col_last <= 9'd0;
      cfg_row_first <= 9'd0;
      cfg_row_last <= 9'd0;
    end else begin
      cfg_width <= config_width;
      cfg_height <= config_height;
      cfg_col_first <= config_col_first;
      cfg_col_last <= config_col_last;
      cfg_row_first <= config_row_first;
      cfg_row_last <= config_row_last;
    end
  end

  genvar level;
  generate
    for (level = 0; level < 10; level = level + 1) begin : shadow_base
      wire       base_clock;
      reg [35:0] base;

      hzp_clock_gate u_base_gate (
        .clock       (clock),
        .enable      (shadow_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (base_clock)
      );

      always @(posedge base_clock) begin
        if (reset) begin
          base <= 36'd0;
        end else begin
          base <= config_base[36 * level + 35:36 * level];
        end
      end

      assign cfg_base[36 * level + 35:36 * level] = base;
    end
  endgenerate

  // done report, held until the fabric acknowledges
  reg  done_request;
  wire done_clock;

  hzp_clock_gate u_done_gate (
    .clock       (clock),
    .enable      (job_done),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (done_clock)
  );

  always @(posedge done_clock) begin
    done_error_order <= job_error_order;
    done_error_tlast <= job_error_tlast;
    done_error_axi <= job_error_axi;
    done_entries <= job_entries;
  end

  always @(posedge clock) begin
    if (reset) begin
      done_request <= 1'b0;
    end else if (job_done) begin
      done_request <= 1'b1;
    end else if (done_acknowledge_synced) begin
      done_request <= 1'b0;
    end
  end

  // flushed confirmation; a request that arrives during reset is absorbed
  reg flushed_acknowledge;

  always @(posedge clock) begin
    flushed_acknowledge <= flushed_request_synced;
    if (reset) begin
      stream_flushed <= 1'b0;
    end else begin
      stream_flushed <= flushed_request_synced & ~flushed_acknowledge;
    end
  end

  // core state reported to the fabric; busy also covers both handshakes
  reg busy_report;
  reg draining_report;

  always @(posedge clock) begin
    busy_report <= reset | core_busy | job_active | job_start | start_acknowledge | job_done | done_request | done_acknowledge_synced;
    draining_report <= tile_drain;
  end

  // core to fabric synchronizers
  wire core_rst_n_synced;

  hzp_sync u_start_acknowledge_sync (
    .clock    (fabric_clock),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_synced)
  );

  hzp_sync u_done_request_sync (
    .clock    (fabric_clock),
    .data_in  (done_request),
    .data_out (done_request_synced)
  );

  hzp_sync u_flushed_acknowledge_sync (
    .clock    (fabric_clock),
    .data_in  (flushed_acknowledge),
    .data_out (flushed_acknowledge_synced)
  );

  hzp_sync u_busy_sync (
    .clock    (fabric_clock),
    .data_in  (busy_report),
    .data_out (core_busy_synced)
  );

  hzp_sync u_draining_sync (
    .clock    (fabric_clock),
    .data_in  (draining_report),
    .data_out (core_draining_synced)
  );

  hzp_sync u_core_reset_sync (
    .clock    (fabric_clock),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_synced)
  );

  assign core_in_reset_synced = ~core_rst_n_synced;

endmodule
