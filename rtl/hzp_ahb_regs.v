module hzp_ahb_regs #(
  parameter DECODE_LANES = 16
) (
  input  wire         clock,
  input  wire         ahb_hresetn,
  input  wire         test_enable,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,
  output reg          irq_done,

  output reg          start_request,
  input  wire         start_acknowledge_synced,
  output reg          done_acknowledge,
  input  wire         done_request_synced,
  input  wire         done_error_order,
  input  wire         done_error_tlast,
  input  wire         done_error_axi,
  input  wire [19:0]  done_entries,
  output reg          flushed_request,
  input  wire         flushed_acknowledge_synced,
  input  wire         core_busy_synced,
  input  wire         core_draining_synced,
  input  wire         core_in_reset_synced,

  output reg  [12:0]  config_width,
  output reg  [12:0]  config_height,
  output reg  [8:0]   config_col_first,
  output reg  [8:0]   config_col_last,
  output reg  [8:0]   config_row_first,
  output reg  [8:0]   config_row_last,
  output wire [359:0] config_base
);

  localparam [9:0] WORD_ID        = 10'h000;
  localparam [9:0] WORD_CTRL      = 10'h001;
  localparam [9:0] WORD_STATUS    = 10'h002;
  localparam [9:0] WORD_SIZE      = 10'h003;
  localparam [9:0] WORD_RECT_COLS = 10'h004;
  localparam [9:0] WORD_RECT_ROWS = 10'h005;
  localparam [9:0] WORD_ENTRIES   = 10'h006;
  localparam [9:0] WORD_BASE      = 10'h040;
  localparam [7:0] LANES          = DECODE_LANES;

  // address phase
  wire       transfer;
  wire       word_size;
  wire       size_error;
  wire       write_accept;
  wire       read_accept;
  wire [9:0] address_word;
  wire [3:0] base_level;
  wire       base_word;
  wire       address_config;

  assign transfer = ahb_hresetn & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = ahb_hsize == 3'b010;
  assign size_error = transfer & ~word_size;
  assign write_accept = transfer & word_size & ahb_hwrite;
  assign read_accept = transfer & word_size & ~ahb_hwrite;
  assign address_word = ahb_haddr[11:2];
  assign base_level = address_word[4:1];
  assign base_word = (address_word[9:5] == 5'b00010) & (base_level <= 4'd9);
  assign address_config = (address_word == WORD_SIZE) | (address_word == WORD_RECT_COLS) | (address_word == WORD_RECT_ROWS) | base_word;

  // data phase
  reg        phase_write;
  reg  [9:0] phase_word;
  wire       write_commit;
  wire       write_ctrl;
  wire       write_status;
  wire       write_size;
  wire       write_cols;
  wire       write_rows;

  assign write_commit = ahb_hresetn & phase_write & ahb_hreadyout;
  assign write_ctrl = write_commit & (phase_word == WORD_CTRL);
  assign write_status = write_commit & (phase_word == WORD_STATUS);
  assign write_size = write_commit & (phase_word == WORD_SIZE);
  assign write_cols = write_commit & (phase_word == WORD_RECT_COLS);
  assign write_rows = write_commit & (phase_word == WORD_RECT_ROWS);

  // configuration validity
  wire width_valid;
  wire height_valid;
  wire cols_valid;
  wire rows_valid;
  wire config_valid;

  // last < ceil(size / 8) is checked as 8 * last < size
  assign width_valid = (config_width != 13'd0) & (config_width <= 13'd4096);
  assign height_valid = (config_height != 13'd0) & (config_height <= 13'd4096);
  assign cols_valid = (config_col_first <= config_col_last) & ({1'b0, config_col_last, 3'd0} < config_width);
  assign rows_valid = (config_row_first <= config_row_last) & ({1'b0, config_row_last, 3'd0} < config_height);
  assign config_valid = width_valid & height_valid & cols_valid & rows_valid;

  // start handshake
  reg  own_start;
  reg  start_request_next;
  wire start_write;
  wire start_blocked;
  wire start_reject_busy;
  wire start_reject_config;
  wire start_accept;
  wire start_withdraw;
  wire start_taken;
  wire handshake_next;

  assign start_write = write_ctrl & ahb_hwdata[0];
  assign start_blocked = core_in_reset_synced | core_busy_synced | start_request | start_acknowledge_synced;
  assign start_reject_busy = start_write & start_blocked;
  assign start_reject_config = start_write & ~start_blocked & ~config_valid;
  assign start_accept = start_write & ~start_blocked & config_valid;
  assign start_withdraw = start_request & core_in_reset_synced;
  assign start_taken = start_request & ~core_in_reset_synced & start_acknowledge_synced;

  always @* begin
    start_request_next = start_request;
    if (start_accept) begin
      start_request_next = 1'b1;
    end
    if (start_withdraw | start_taken) begin
      start_request_next = 1'b0;
    end
  end

  // configuration writes wait while either half of the handshake is high
  assign handshake_next = start_request_next | start_acknowledge_synced;

  always @(posedge clock) begin
    if (!ahb_hresetn) begin
      start_request <= 1'b0;
      own_start <= 1'b0;
    end else begin
      start_request <= start_request_next;
      if (start_taken) begin
        own_start <= 1'b1;
      end
    end
  end

  // bus response
  always @(posedge clock) begin
    if (!ahb_hresetn) begin
      phase_write <= 1'b0;
      phase_word <= 10'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (phase_write && !ahb_hreadyout) begin
      ahb_hreadyout <= ~handshake_next;
    end else if (size_error) begin
      phase_write <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (write_accept) begin
      phase_write <= 1'b1;
      phase_word <= address_word;
      ahb_hreadyout <= ~(address_config & handshake_next);
      ahb_hresp <= 1'b0;
    end else begin
      phase_write <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // configuration registers, no reset
  // Their gates open only in the data phase of a write, so one gate on
  // phase_write covers them all.
  wire config_clock;

  hzp_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (phase_write),
    .reset       (~ahb_hresetn),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  wire size_clock;
  wire cols_clock;
  wire rows_clock;

  hzp_clock_gate u_size_gate (
    .clock       (config_clock),
    .enable      (write_size),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (size_clock)
  );

  always @(posedge size_clock) begin
    config_width <= ahb_hwdata[12:0];
    config_height <= ahb_hwdata[28:16];
  end

  hzp_clock_gate u_cols_gate (
    .clock       (config_clock),
    .enable      (write_cols),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (cols_clock)
  );

  always @(posedge cols_clock) begin
    config_col_first <= ahb_hwdata[8:0];
    config_col_last <= ahb_hwdata[24:16];
  end

  hzp_clock_gate u_rows_gate (
    .clock       (config_clock),
    .enable      (write_rows),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (rows_clock)
  );

  always @(posedge rows_clock) begin
    config_row_first <= ahb_hwdata[8:0];
    config_row_last <= ahb_hwdata[24:16];
  end

  // base addresses, one low and one high word per level
  wire [279:0] base_low_read;
  wire [79:0]  base_high_read;

  genvar level;
  generate
    for (level = 0; level < 10; level = level + 1) begin : base
      wire       write_low;
      wire       write_high;
      wire       low_clock;
      wire       high_clock;
      reg [27:0] low;
      reg [7:0]  high;

      assign write_low = write_commit & (phase_word == WORD_BASE + 2 * level);
      assign write_high = write_commit & (phase_word == WORD_BASE + 2 * level + 1);

      hzp_clock_gate u_low_gate (
        .clock       (config_clock),
        .enable      (write_low),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (low_clock)
      );

      always @(posedge low_clock) begin
        low <= ahb_hwdata[31:4];
      end

      hzp_clock_gate u_high_gate (
        .clock       (config_clock),
        .enable      (write_high),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (high_clock)
      );

      always @(posedge high_clock) begin
        high <= ahb_hwdata[7:0];
      end

      assign config_base[36 * level + 35:36 * level] = {high, low};
      assign base_low_read[28 * level + 27:28 * level] = write_low ? ahb_hwdata[31:4] : low;
      assign base_high_read[8 * level + 7:8 * level] = write_high ? ahb_hwdata[7:0] : high;
    end
  endgenerate

  // control and status
  reg         irq_enable;
  reg         status_done;
  reg         status_error_order;
  reg         status_error_tlast;
  reg         status_error_axi;
  reg         status_error_start;
  reg         status_error_config;
  reg  [19:0] entries;
  wire        irq_enable_next;
  wire [6:1]  status_clear;
  wire        done_capture;
  wire        done_record;
  wire        done_bus;
  wire        error_order_bus;
  wire        error_tlast_bus;
  wire        error_axi_bus;
  wire        error_start_bus;
  wire        error_config_bus;
  wire        done_next;
  wire        busy_next;

  assign irq_enable_next = write_ctrl ? ahb_hwdata[1] : irq_enable;
  assign status_clear = write_status ? ahb_hwdata[6:1] : 6'd0;

  // status data are stable while the synchronized done request is high
  assign done_capture = done_request_synced & ~done_acknowledge;
  assign done_record = done_capture & own_start;

  // bus effects alone, which is what a read in this cycle returns
  assign done_bus = status_done & ~status_clear[1];
  assign error_order_bus = status_error_order & ~status_clear[2];
  assign error_tlast_bus = status_error_tlast & ~status_clear[3];
  assign error_axi_bus = status_error_axi & ~status_clear[4];
  assign error_start_bus = (status_error_start & ~status_clear[5]) | start_reject_busy | start_withdraw;
  assign error_config_bus = (status_error_config & ~status_clear[6]) | start_reject_config;
  assign busy_next = core_busy_synced | core_in_reset_synced | handshake_next;

  assign done_next = done_bus | done_record;

  always @(posedge clock) begin
    if (!ahb_hresetn) begin
      irq_enable <= 1'b0;
      status_done <= 1'b0;
      status_error_order <= 1'b0;
      status_error_tlast <= 1'b0;
      status_error_axi <= 1'b0;
      status_error_start <= 1'b0;
      status_error_config <= 1'b0;
      done_acknowledge <= 1'b0;
      irq_done <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      status_done <= done_next;
      status_error_order <= error_order_bus | (done_record & done_error_order);
      status_error_tlast <= error_tlast_bus | (done_record & done_error_tlast);
      status_error_axi <= error_axi_bus | (done_record & done_error_axi);
      status_error_start <= error_start_bus;
      status_error_config <= error_config_bus;
      done_acknowledge <= done_request_synced;
      irq_done <= irq_enable_next & done_next;
    end
  end

  // entry count of the last reported job
  wire entries_clock;

  hzp_clock_gate u_entries_gate (
    .clock       (clock),
    .enable      (done_record),
    .reset       (~ahb_hresetn),
    .test_enable (test_enable),
    .gated_clock (entries_clock)
  );

  always @(posedge entries_clock) begin
    if (!ahb_hresetn) begin
      entries <= 20'd0;
    end else begin
      entries <= done_entries;
    end
  end

  // flushed confirmation, ignored while the core is in reset
  always @(posedge clock) begin
    if (!ahb_hresetn) begin
      flushed_request <= 1'b0;
    end else if (flushed_acknowledge_synced) begin
      flushed_request <= 1'b0;
    end else if (write_ctrl && ahb_hwdata[2] && !core_in_reset_synced) begin
      flushed_request <= 1'b1;
    end
  end

  // read data, registered in the address phase
  reg [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    case (address_word)
      WORD_ID: begin
        read_value = {16'h485A, 8'h01, LANES};
      end
      WORD_CTRL: begin
        read_value = {30'd0, irq_enable_next, 1'b0};
      end
      WORD_STATUS: begin
        read_value = {23'd0, core_in_reset_synced, core_draining_synced, error_config_bus, error_start_bus, error_axi_bus, error_tlast_bus, error_order_bus, done_bus, busy_next};
      end
      WORD_SIZE: begin
        read_value = write_size ? {3'd0, ahb_hwdata[28:16], 3'd0, ahb_hwdata[12:0]} : {3'd0, config_height, 3'd0, config_width};
      end
      WORD_RECT_COLS: begin
        read_value = write_cols ? {7'd0, ahb_hwdata[24:16], 7'd0, ahb_hwdata[8:0]} : {7'd0, config_col_last, 7'd0, config_col_first};
      end
      WORD_RECT_ROWS: begin
        read_value = write_rows ? {7'd0, ahb_hwdata[24:16], 7'd0, ahb_hwdata[8:0]} : {7'd0, config_row_last, 7'd0, config_row_first};
      end
      WORD_ENTRIES: begin
        read_value = {12'd0, entries};
      end
      default: begin
        if (base_word && address_word[0]) begin
          read_value = {24'd0, base_high_read[8 * base_level +: 8]};
        end else if (base_word) begin
          read_value = {base_low_read[28 * base_level +: 28], 4'd0};
        end
      end
    endcase
  end

  wire read_clock;

  hzp_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_accept),
    .reset       (~ahb_hresetn),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
