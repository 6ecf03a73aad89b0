module hzp_job_ctrl (
  input  wire         clock,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         job_start,
  input  wire [12:0]  cfg_width,
  input  wire [12:0]  cfg_height,
  input  wire [8:0]   cfg_col_first,
  input  wire [8:0]   cfg_col_last,
  input  wire [8:0]   cfg_row_first,
  input  wire [8:0]   cfg_row_last,
  input  wire [19:0]  entries_acked,
  input  wire         axi_error,
  input  wire         tile_order_error,
  input  wire         tile_tlast_error,
  input  wire         tracker_busy,
  output reg          job_active,
  output reg          job_done,
  output reg          job_error_order,
  output reg          job_error_tlast,
  output reg          job_error_axi,
  output reg  [19:0]  job_entries,
  output reg          core_busy,
  output reg          geometry_start,
  output reg  [3:0]   level_count,
  output wire [359:0] geometry_window,
  output wire [161:0] geometry_expand
);

  reg  [8:0]  column_first;
  reg  [8:0]  column_last;
  reg  [8:0]  row_first;
  reg  [8:0]  row_last;
  reg  [8:0]  column_max;
  reg  [8:0]  row_max;
  reg  [161:0] expand_last;
  reg         load_done;

  reg         counting;
  reg         count_load;
  reg  [3:0]  count_level;
  reg  [8:0]  count_column_first;
  reg  [8:0]  count_column_last;
  reg  [8:0]  count_row_first;
  reg  [8:0]  count_row_last;
  reg  [19:0] count_width;
  reg  [9:0]  count_height;
  reg  [19:0] expected_entries;
  reg         expected_ready;

  wire        load_clock;
  wire        expand_clock;
  wire        level_clock;
  wire        count_clock;
  wire        entries_clock;
  wire [8:0]  extent;
  wire        finish;
  wire        complete;

  // surface and rectangle in tiles
  hzp_clock_gate u_load_gate (
    .clock       (clock),
    .enable      (job_start),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (load_clock)
  );

  always @(posedge load_clock) begin
    column_first <= cfg_col_first;
    column_last <= cfg_col_last;
    row_first <= cfg_row_first;
    row_last <= cfg_row_last;
    column_max <= cfg_width[12] ? 9'd511 : cfg_width[11:3] - {8'd0, cfg_width[2:0] == 3'd0};
    row_max <= cfg_height[12] ? 9'd511 : cfg_height[11:3] - {8'd0, cfg_height[2:0] == 3'd0};
  end

  // written range of each level
  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_window
      assign geometry_window[36*k +: 9] = column_first >> k;
      assign geometry_window[36*k+9 +: 9] = column_last >> k;
      assign geometry_window[36*k+18 +: 9] = row_first >> k;
      assign geometry_window[36*k+27 +: 9] = row_last >> k;
    end
  endgenerate

  // last child column and row of each parent level, clipped to the grid below
  hzp_clock_gate u_expand_gate (
    .clock       (clock),
    .enable      (load_done),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (expand_clock)
  );

  generate
    for (k = 1; k < 10; k = k + 1) begin : g_expand
      wire [8:0] column_limit = column_max >> (k - 1);
      wire [8:0] row_limit = row_max >> (k - 1);
      wire [7:0] column_parent = column_last[8:1] >> (k - 1);
      wire [7:0] row_parent = row_last[8:1] >> (k - 1);
      wire [8:0] column_span = {column_parent, 1'b1};
      wire [8:0] row_span = {row_parent, 1'b1};

      always @(posedge expand_clock) begin
        expand_last[18*(k-1) +: 9] <= (column_span < column_limit) ? column_span : column_limit;
        expand_last[18*(k-1)+9 +: 9] <= (row_span < row_limit) ? row_span : row_limit;
      end
    end
  endgenerate

  assign geometry_expand = expand_last;

  // levels down to a single entry, reset so that the queues know their readers before the first job
  assign extent = column_max | row_max;

  hzp_clock_gate u_level_gate (
    .clock       (clock),
    .enable      (load_done),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (level_clock)
  );

  always @(posedge level_clock) begin
    if (reset) begin
      level_count <= 4'd1;
    end else if (extent[8]) begin
      level_count <= 4'd10;
    end else if (extent[7]) begin
      level_count <= 4'd9;
    end else if (extent[6]) begin
      level_count <= 4'd8;
    end else if (extent[5]) begin
      level_count <= 4'd7;
    end else if (extent[4]) begin
      level_count <= 4'd6;
    end else if (extent[3]) begin
      level_count <= 4'd5;
    end else if (extent[2]) begin
      level_count <= 4'd4;
    end else if (extent[1]) begin
      level_count <= 4'd3;
    end else if (extent[0]) begin
      level_count <= 4'd2;
    end else begin
      level_count <= 4'd1;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      load_done <= 1'b0;
      geometry_start <= 1'b0;
    end else begin
      load_done <= job_start;
      geometry_start <= load_done;
    end
  end

  // expected entry count, one shift-and-add step per cycle and level
  hzp_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (geometry_start | counting),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  assign finish = ~count_load & (count_height == 10'd0) & (count_level == level_count);

  always @(posedge count_clock) begin
    if (geometry_start) begin
      count_load <= 1'b1;
      count_level <= 4'd0;
      count_column_first <= column_first;
      count_column_last <= column_last;
      count_row_first <= row_first;
      count_row_last <= row_last;
      count_height <= 10'd0;
      expected_entries <= 20'd0;
    end else if (count_load) begin
      count_width <= {11'd0, count_column_last - count_column_first} + 20'd1;
      count_height <= {1'b0, count_row_last - count_row_first} + 10'd1;
      count_column_first <= count_column_first >> 1;
      count_column_last <= count_column_last >> 1;
      count_row_first <= count_row_first >> 1;
      count_row_last <= count_row_last >> 1;
      count_level <= count_level + 4'd1;
      count_load <= 1'b0;
    end else if (count_height != 10'd0) begin
      if (count_height[0]) begin
        expected_entries <= expected_entries + count_width;
      end
      count_width <= count_width << 1;
      count_height <= count_height >> 1;
    end else if (count_level != level_count) begin
      count_load <= 1'b1;
    end
  end

  always @(posedge clock) begin
    if (reset | job_start) begin
      counting <= 1'b0;
      expected_ready <= 1'b0;
    end else if (geometry_start) begin
      counting <= 1'b1;
    end else if (counting & finish) begin
      counting <= 1'b0;
      expected_ready <= 1'b1;
    end
  end

  // job state and sticky errors
  assign complete = job_active & expected_ready & (entries_acked == expected_entries);

  always @(posedge clock) begin
    if (reset) begin
      job_active <= 1'b0;
      job_done <= 1'b0;
      job_error_order <= 1'b0;
      job_error_tlast <= 1'b0;
      job_error_axi <= 1'b0;
      // the tracker runs on through a core reset alone, so its drain keeps
      // busy high across the reset's end
      core_busy <= tracker_busy;
    end else begin
      core_busy <= job_active | job_start | tracker_busy;
      if (job_start) begin
        job_active <= 1'b1;
        job_done <= 1'b0;
        job_error_order <= 1'b0;
        job_error_tlast <= 1'b0;
        job_error_axi <= 1'b0;
      end else begin
        job_done <= complete;
        if (complete) begin
          job_active <= 1'b0;
        end
        if (job_active & tile_order_error) begin
          job_error_order <= 1'b1;
        end
        if (job_active & tile_tlast_error) begin
          job_error_tlast <= 1'b1;
        end
        if (job_active & axi_error) begin
          job_error_axi <= 1'b1;
        end
      end
    end
  end

  hzp_clock_gate u_entries_gate (
    .clock       (clock),
    .enable      (complete),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (entries_clock)
  );

  always @(posedge entries_clock) begin
    if (reset) begin
      job_entries <= 20'd0;
    end else begin
      job_entries <= entries_acked;
    end
  end

endmodule
