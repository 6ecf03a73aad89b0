module hzp_level_engine (
  input  wire         clock,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         geometry_start,
  input  wire [3:0]   level_count,
  input  wire [359:0] geometry_window,
  input  wire [161:0] geometry_expand,
  input  wire         bound_valid,
  input  wire [31:0]  bound_min,
  input  wire [31:0]  bound_max,
  output wire         bound_credit_return,
  output reg          entry_valid,
  input  wire         entry_ready,
  output reg  [3:0]   entry_level,
  output reg  [8:0]   entry_row,
  output reg  [8:0]   entry_col,
  output reg  [31:0]  entry_min,
  output reg  [31:0]  entry_max,
  input  wire [8:0]   rb_valid,
  output wire [8:0]   rb_ready,
  input  wire [575:0] rb_data
);

  // region clocks
  wire          stream_clock;
  wire          l1_clock;
  wire          upper_clock;

  // child streams, index = parent level (1..9)
  wire [9:1]    level_enable;
  wire [9:1]    stream_pending;
  wire [9:1]    stream_from_below;
  wire [9:1]    stream_parity;
  wire [19:2]   stream_child;
  wire [9:1]    stream_first;
  wire [9:1]    stream_last;
  wire [9:1]    stream_outside_right;
  wire [9:1]    stream_outside_bottom;
  wire [9:1]    stream_valid;
  wire [639:64] stream_data;
  wire [9:1]    stream_ready;
  wire [9:1]    stream_issue;
  wire [7:0]    l1_column;
  wire [6:0]    l2_column;
  wire [59:18]  upper_column;

  // release queues, index = level of the entries (0 is the bound buffer)
  wire [9:0]    queue_room;
  wire [9:0]    queue_push;
  wire [639:0]  queue_push_data;
  wire [9:0]    queue_reserve;
  wire [9:0]    queue_writer_valid;
  wire [639:0]  queue_writer_data;
  wire [9:0]    queue_writer_pop;
  wire [9:0]    queue_follower_enable;
  wire [9:0]    queue_follower_valid;
  wire [639:0]  queue_follower_data;
  wire [9:0]    queue_follower_pop;
  wire [9:0]    queue_freed;
  wire [9:0]    queue_busy;

  // read-back holding buffers, index = child level (0..8)
  wire [8:0]    hold_valid;
  wire [575:0]  hold_data;
  wire [8:0]    hold_pop;

  // entry output
  wire          output_free;
  wire [9:0]    output_request;
  wire [9:0]    output_grant;
  wire [639:0]  output_data;
  wire [89:0]   output_row;
  wire [89:0]   output_column;

  genvar k;

  // sequencers and sources
  generate
    for (k = 1; k < 10; k = k + 1) begin : g_stream
      localparam integer SLOT_BITS = (k == 1) ? 8 : (k == 2) ? 7 : 6;

      wire [8:0] below_column_first = geometry_window[36*(k-1) +: 9];
      wire [8:0] below_column_last = geometry_window[36*(k-1)+9 +: 9];
      wire [8:0] below_row_first = geometry_window[36*(k-1)+18 +: 9];
      wire [8:0] below_row_last = geometry_window[36*(k-1)+27 +: 9];
      wire [7:0] column_first = geometry_window[36*k +: 8];
      wire [7:0] row_first = geometry_window[36*k+18 +: 8];
      wire [SLOT_BITS-1:0] parent_column;

      assign level_enable[k] = (level_count > k);

      hzp_child_sequencer #(
        .SLOT_BITS (SLOT_BITS)
      ) u_sequencer (
        .clock               (stream_clock),
        .reset               (reset),
        .test_enable         (test_enable),
        .start               (geometry_start),
        .level_enable        (level_enable[k]),
        .expand_column_first ({column_first, 1'b0}),
        .expand_column_last  (geometry_expand[18*(k-1) +: 9]),
        .expand_row_first    ({row_first, 1'b0}),
        .expand_row_last     (geometry_expand[18*(k-1)+9 +: 9]),
        .window_column_first (below_column_first),
        .window_column_last  (below_column_last),
        .window_row_first    (below_row_first),
        .window_row_last     (below_row_last),
        .advance             (stream_issue[k]),
        .pending             (stream_pending[k]),
        .from_below          (stream_from_below[k]),
        .parent_column       (parent_column),
        .parent_parity       (stream_parity[k]),
        .child               (stream_child[2*k+1:2*k]),
        .first               (stream_first[k]),
        .last                (stream_last[k]),
        .outside_right       (stream_outside_right[k]),
        .outside_bottom      (stream_outside_bottom[k])
      );

      if (k == 1) begin : g_l1
        assign l1_column = parent_column;
      end else if (k == 2) begin : g_l2
        assign l2_column = parent_column;
      end else begin : g_upper
        assign upper_column[6*k+5:6*k] = parent_column;
      end

      // a position inside the rectangle below comes from that level, any other from memory
      assign stream_valid[k] = stream_from_below[k] ? queue_follower_valid[k-1] : hold_valid[k-1];
      assign stream_data[64*k +: 64] = stream_from_below[k] ? queue_follower_data[64*(k-1) +: 64] : hold_data[64*(k-1) +: 64];
      assign stream_ready[k] = stream_pending[k] & stream_valid[k] & (~stream_last[k] | queue_room[k]);

      assign queue_follower_pop[k-1] = stream_issue[k] & stream_from_below[k];
      assign hold_pop[k-1] = stream_issue[k] & ~stream_from_below[k];
      assign queue_reserve[k] = stream_issue[k] & stream_last[k];

      hzp_child_buffer #(
        .DEPTH (k == 1 ? 2 : 1)
      ) u_hold (
        .clock       (stream_clock),
        .reset       (reset),
        .test_enable (test_enable),
        .in_valid    (rb_valid[k-1]),
        .in_ready    (rb_ready[k-1]),
        .in_data     (rb_data[64*(k-1) +: 64]),
        .out_valid   (hold_valid[k-1]),
        .out_data    (hold_data[64*(k-1) +: 64]),
        .out_pop     (hold_pop[k-1])
      );
    end
  endgenerate

  assign queue_follower_pop[9] = 1'b0;

  // levels 1 and 2 own their pipelines
  assign stream_issue[1] = stream_ready[1];
  assign stream_issue[2] = stream_ready[2];

  // levels 3 to 9 share one pipeline, the highest level first
  generate
    for (k = 3; k < 10; k = k + 1) begin : g_grant
      if (k == 9) begin : g_top
        assign stream_issue[k] = stream_ready[k];
      end else begin : g_lower
        assign stream_issue[k] = stream_ready[k] & ~(|stream_ready[9:k+1]);
      end
    end
  endgenerate

  wire [6:0]   upper_slot_terms [3:9];
  wire [63:0]  upper_data_terms [3:9];
  wire [3:0]   upper_level_terms [3:9];
  wire [6:0]   upper_flag_terms [3:9];

  generate
    for (k = 3; k < 10; k = k + 1) begin : g_upper
      localparam [6:0] SLOT_BASE = 7'd0 - (7'd1 << (10 - k));
      localparam [3:0] LEVEL = k;
      wire [6:0] slot = SLOT_BASE | {1'b0, upper_column[6*k+5:6*k]};

      assign upper_slot_terms[k] = slot & {7{stream_issue[k]}};
      assign upper_data_terms[k] = stream_data[64*k +: 64] & {64{stream_issue[k]}};
      assign upper_level_terms[k] = LEVEL & {4{stream_issue[k]}};
      assign upper_flag_terms[k] = {stream_child[2*k+1:2*k], stream_parity[k], stream_first[k],
                                    stream_outside_right[k], stream_outside_bottom[k], 1'b1} & {7{stream_issue[k]}};
    end
  endgenerate

  wire [6:0]  upper_slot = upper_slot_terms[3] | upper_slot_terms[4] | upper_slot_terms[5] | upper_slot_terms[6] |
                           upper_slot_terms[7] | upper_slot_terms[8] | upper_slot_terms[9];
  wire [63:0] upper_data = upper_data_terms[3] | upper_data_terms[4] | upper_data_terms[5] | upper_data_terms[6] |
                           upper_data_terms[7] | upper_data_terms[8] | upper_data_terms[9];
  wire [3:0]  upper_level = upper_level_terms[3] | upper_level_terms[4] | upper_level_terms[5] | upper_level_terms[6] |
                            upper_level_terms[7] | upper_level_terms[8] | upper_level_terms[9];
  wire [6:0]  upper_flags = upper_flag_terms[3] | upper_flag_terms[4] | upper_flag_terms[5] | upper_flag_terms[6] |
                            upper_flag_terms[7] | upper_flag_terms[8] | upper_flag_terms[9];

  // level 1 pipeline over both banks
  wire        l1_lookup_valid;
  wire [7:0]  l1_lookup_slot;
  wire        l1_update_valid;
  wire [7:0]  l1_update_slot;
  wire [3:0]  l1_update_child;
  wire [3:0]  l1_update_outside;
  wire        l1_update_parity;
  wire        l1_update_release;
  wire [1:0]  l1_read_enable;
  wire [6:0]  l1_read_address;
  wire [63:0] l1_read_data;
  wire [63:0] l1_read_data_even;
  wire [63:0] l1_read_data_odd;
  wire [1:0]  l1_write_enable;
  wire [6:0]  l1_write_address;
  wire [63:0] l1_write_data;
  wire        l1_release_valid;
  wire [3:0]  l1_release_level;
  wire [63:0] l1_release_data;
  wire        l1_busy;

  hzp_merge_pipe #(
    .SLOT_BITS (8),
    .BANKED    (1)
  ) u_l1_pipe (
    .clock                  (l1_clock),
    .reset                  (reset),
    .test_enable            (test_enable),
    .request_valid          (stream_issue[1]),
    .request_slot           (l1_column),
    .request_level          (4'd1),
    .request_child          (stream_child[3:2]),
    .request_parity         (stream_parity[1]),
    .request_first          (stream_first[1]),
    .request_outside_right  (stream_outside_right[1]),
    .request_outside_bottom (stream_outside_bottom[1]),
    .request_data           (stream_data[127:64]),
    .lookup_valid           (l1_lookup_valid),
    .lookup_slot            (l1_lookup_slot),
    .update_valid           (l1_update_valid),
    .update_slot            (l1_update_slot),
    .update_child           (l1_update_child),
    .update_outside         (l1_update_outside),
    .update_parity          (l1_update_parity),
    .update_release         (l1_update_release),
    .read_enable            (l1_read_enable),
    .read_address           (l1_read_address),
    .read_data              (l1_read_data),
    .write_enable           (l1_write_enable),
    .write_address          (l1_write_address),
    .write_data             (l1_write_data),
    .release_valid          (l1_release_valid),
    .release_level          (l1_release_level),
    .release_data           (l1_release_data),
    .busy                   (l1_busy)
  );

  assign l1_read_data = l1_update_slot[0] ? l1_read_data_odd : l1_read_data_even;

  hzp_sram_2p u_l1_bank0 (
    .clock         (l1_clock),
    .test_enable   (test_enable),
    .read_enable   (l1_read_enable[0]),
    .read_address  (l1_read_address),
    .read_data     (l1_read_data_even),
    .write_enable  (l1_write_enable[0]),
    .write_address (l1_write_address),
    .write_data    (l1_write_data),
    .write_mask    ({64{1'b1}})
  );

  hzp_sram_2p u_l1_bank1 (
    .clock         (l1_clock),
    .test_enable   (test_enable),
    .read_enable   (l1_read_enable[1]),
    .read_address  (l1_read_address),
    .read_data     (l1_read_data_odd),
    .write_enable  (l1_write_enable[1]),
    .write_address (l1_write_address),
    .write_data    (l1_write_data),
    .write_mask    ({64{1'b1}})
  );

  hzp_scoreboard #(
    .SLOTS      (256),
    .INDEX_BITS (8)
  ) u_l1_scoreboard (
    .clock          (l1_clock),
    .reset          (reset),
    .test_enable    (test_enable),
    .start          (geometry_start),
    .start_parity   ({256{geometry_window[36+18]}}),
    .lookup_valid   (l1_lookup_valid),
    .lookup_index   (l1_lookup_slot),
    .update_valid   (l1_update_valid),
    .update_index   (l1_update_slot),
    .update_child   (l1_update_child),
    .update_outside (l1_update_outside),
    .update_parity  (l1_update_parity),
    .update_release (l1_update_release)
  );

  // level 2 pipeline
  wire        l2_lookup_valid;
  wire [6:0]  l2_lookup_slot;
  wire        l2_update_valid;
  wire [6:0]  l2_update_slot;
  wire [3:0]  l2_update_child;
  wire [3:0]  l2_update_outside;
  wire        l2_update_parity;
  wire        l2_update_release;
  wire        l2_read_enable;
  wire [6:0]  l2_read_address;
  wire [63:0] l2_read_data;
  wire        l2_write_enable;
  wire [6:0]  l2_write_address;
  wire [63:0] l2_write_data;
  wire        l2_release_valid;
  wire [3:0]  l2_release_level;
  wire [63:0] l2_release_data;
  wire        l2_busy;

  hzp_merge_pipe #(
    .SLOT_BITS (7),
    .BANKED    (0)
  ) u_l2_pipe (
    .clock                  (upper_clock),
    .reset                  (reset),
    .test_enable            (test_enable),
    .request_valid          (stream_issue[2]),
    .request_slot           (l2_column),
    .request_level          (4'd2),
    .request_child          (stream_child[5:4]),
    .request_parity         (stream_parity[2]),
    .request_first          (stream_first[2]),
    .request_outside_right  (stream_outside_right[2]),
    .request_outside_bottom (stream_outside_bottom[2]),
    .request_data           (stream_data[191:128]),
    .lookup_valid           (l2_lookup_valid),
    .lookup_slot            (l2_lookup_slot),
    .update_valid           (l2_update_valid),
    .update_slot            (l2_update_slot),
    .update_child           (l2_update_child),
    .update_outside         (l2_update_outside),
    .update_parity          (l2_update_parity),
    .update_release         (l2_update_release),
    .read_enable            (l2_read_enable),
    .read_address           (l2_read_address),
    .read_data              (l2_read_data),
    .write_enable           (l2_write_enable),
    .write_address          (l2_write_address),
    .write_data             (l2_write_data),
    .release_valid          (l2_release_valid),
    .release_level          (l2_release_level),
    .release_data           (l2_release_data),
    .busy                   (l2_busy)
  );

  hzp_sram_2p u_l2 (
    .clock         (upper_clock),
    .test_enable   (test_enable),
    .read_enable   (l2_read_enable),
    .read_address  (l2_read_address),
    .read_data     (l2_read_data),
    .write_enable  (l2_write_enable),
    .write_address (l2_write_address),
    .write_data    (l2_write_data),
    .write_mask    ({64{1'b1}})
  );

  hzp_scoreboard #(
    .SLOTS      (128),
    .INDEX_BITS (7)
  ) u_l2_scoreboard (
    .clock          (upper_clock),
    .reset          (reset),
    .test_enable    (test_enable),
    .start          (geometry_start),
    .start_parity   ({128{geometry_window[72+18]}}),
    .lookup_valid   (l2_lookup_valid),
    .lookup_index   (l2_lookup_slot),
    .update_valid   (l2_update_valid),
    .update_index   (l2_update_slot),
    .update_child   (l2_update_child),
    .update_outside (l2_update_outside),
    .update_parity  (l2_update_parity),
    .update_release (l2_update_release)
  );

  // shared pipeline of levels 3 to 9
  wire        l3_lookup_valid;
  wire [6:0]  l3_lookup_slot;
  wire        l3_update_valid;
  wire [6:0]  l3_update_slot;
  wire [3:0]  l3_update_child;
  wire [3:0]  l3_update_outside;
  wire        l3_update_parity;
  wire        l3_update_release;
  wire        l3_read_enable;
  wire [6:0]  l3_read_address;
  wire [63:0] l3_read_data;
  wire        l3_write_enable;
  wire [6:0]  l3_write_address;
  wire [63:0] l3_write_data;
  wire        l3_release_valid;
  wire [3:0]  l3_release_level;
  wire [63:0] l3_release_data;
  wire        l3_busy;
  wire [126:0] l3_start_parity;

  hzp_merge_pipe #(
    .SLOT_BITS (7),
    .BANKED    (0)
  ) u_l3up_pipe (
    .clock                  (upper_clock),
    .reset                  (reset),
    .test_enable            (test_enable),
    .request_valid          (upper_flags[0]),
    .request_slot           (upper_slot),
    .request_level          (upper_level),
    .request_child          (upper_flags[6:5]),
    .request_parity         (upper_flags[4]),
    .request_first          (upper_flags[3]),
    .request_outside_right  (upper_flags[2]),
    .request_outside_bottom (upper_flags[1]),
    .request_data           (upper_data),
    .lookup_valid           (l3_lookup_valid),
    .lookup_slot            (l3_lookup_slot),
    .update_valid           (l3_update_valid),
    .update_slot            (l3_update_slot),
    .update_child           (l3_update_child),
    .update_outside         (l3_update_outside),
    .update_parity          (l3_update_parity),
    .update_release         (l3_update_release),
    .read_enable            (l3_read_enable),
    .read_address           (l3_read_address),
    .read_data              (l3_read_data),
    .write_enable           (l3_write_enable),
    .write_address          (l3_write_address),
    .write_data             (l3_write_data),
    .release_valid          (l3_release_valid),
    .release_level          (l3_release_level),
    .release_data           (l3_release_data),
    .busy                   (l3_busy)
  );

  hzp_sram_2p u_l3up (
    .clock         (upper_clock),
    .test_enable   (test_enable),
    .read_enable   (l3_read_enable),
    .read_address  (l3_read_address),
    .read_data     (l3_read_data),
    .write_enable  (l3_write_enable),
    .write_address (l3_write_address),
    .write_data    (l3_write_data),
    .write_mask    ({64{1'b1}})
  );

  // slots of level k start at 128 - 2^(10-k)
  generate
    for (k = 0; k < 127; k = k + 1) begin : g_upper_parity
      localparam integer LEVEL = (k < 64) ? 3 : (k < 96) ? 4 : (k < 112) ? 5 : (k < 120) ? 6 : (k < 124) ? 7 : (k < 126) ? 8 : 9;
      assign l3_start_parity[k] = geometry_window[36*LEVEL+18];
    end
  endgenerate

  hzp_scoreboard #(
    .SLOTS      (127),
    .INDEX_BITS (7)
  ) u_l3up_scoreboard (
    .clock          (upper_clock),
    .reset          (reset),
    .test_enable    (test_enable),
    .start          (geometry_start),
    .start_parity   (l3_start_parity),
    .lookup_valid   (l3_lookup_valid),
    .lookup_index   (l3_lookup_slot),
    .update_valid   (l3_update_valid),
    .update_index   (l3_update_slot),
    .update_child   (l3_update_child),
    .update_outside (l3_update_outside),
    .update_parity  (l3_update_parity),
    .update_release (l3_update_release)
  );

  // release queues
  assign queue_push[0] = bound_valid;
  assign queue_push_data[63:0] = {bound_max, bound_min};
  assign queue_reserve[0] = bound_valid;
  assign queue_push[1] = l1_release_valid;
  assign queue_push_data[127:64] = l1_release_data;
  assign queue_push[2] = l2_release_valid;
  assign queue_push_data[191:128] = l2_release_data;

  generate
    for (k = 3; k < 10; k = k + 1) begin : g_upper_push
      assign queue_push[k] = l3_release_valid & (l3_release_level == k);
      assign queue_push_data[64*k +: 64] = l3_release_data;
    end
  endgenerate

  generate
    for (k = 0; k < 10; k = k + 1) begin : g_queue
      localparam integer DEPTH = (k == 0) ? 8 : (k < 3) ? 4 : 2;
      localparam integer INDEX_BITS = (k == 0) ? 3 : (k < 3) ? 2 : 1;

      if (k < 9) begin : g_follow
        assign queue_follower_enable[k] = level_enable[k+1];
      end else begin : g_top
        assign queue_follower_enable[k] = 1'b0;
      end

      hzp_release_queue #(
        .DEPTH      (DEPTH),
        .INDEX_BITS (INDEX_BITS)
      ) u_queue (
        .clock           (stream_clock),
        .reset           (reset),
        .test_enable     (test_enable),
        .clear           (geometry_start),
        .reserve         (queue_reserve[k]),
        .room            (queue_room[k]),
        .push            (queue_push[k]),
        .push_data       (queue_push_data[64*k +: 64]),
        .writer_pop      (queue_writer_pop[k]),
        .writer_valid    (queue_writer_valid[k]),
        .writer_data     (queue_writer_data[64*k +: 64]),
        .follower_enable (queue_follower_enable[k]),
        .follower_pop    (queue_follower_pop[k]),
        .follower_valid  (queue_follower_valid[k]),
        .follower_data   (queue_follower_data[64*k +: 64]),
        .freed           (queue_freed[k]),
        .busy            (queue_busy[k])
      );
    end
  endgenerate

  // each bound buffer entry freed by both readers returns one credit
  assign bound_credit_return = queue_freed[0];

  // entry output: level 0 first, then the lower levels
  assign output_free = ~entry_valid | entry_ready;
  assign output_request[0] = queue_writer_valid[0] | bound_valid;
  assign output_request[9:1] = queue_writer_valid[9:1];
  assign output_data[63:0] = queue_writer_valid[0] ? queue_writer_data[63:0] : {bound_max, bound_min};
  assign output_data[639:64] = queue_writer_data[639:64];
  assign output_grant[0] = output_free & output_request[0];

  generate
    for (k = 1; k < 10; k = k + 1) begin : g_output_grant
      assign output_grant[k] = output_free & output_request[k] & ~(|output_request[k-1:0]);
    end
  endgenerate

  assign queue_writer_pop = output_grant;

  // entry coordinates in raster order of each level
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_position
      wire [8:0] column_first = geometry_window[36*k +: 9];
      wire [8:0] column_last = geometry_window[36*k+9 +: 9];
      wire [8:0] row_first = geometry_window[36*k+18 +: 9];
      wire       position_clock;
      reg  [8:0] row;
      reg  [8:0] column;

      hzp_clock_gate u_position_gate (
        .clock       (stream_clock),
        .enable      (geometry_start | output_grant[k]),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (position_clock)
      );

      always @(posedge position_clock) begin
        if (geometry_start) begin
          row <= row_first;
          column <= column_first;
        end else if (column == column_last) begin
          row <= row + 9'd1;
          column <= column_first;
        end else begin
          column <= column + 9'd1;
        end
      end

      assign output_row[9*k +: 9] = row;
      assign output_column[9*k +: 9] = column;
    end
  endgenerate

  wire [63:0] selected_data;
  wire [8:0]  selected_row;
  wire [8:0]  selected_column;
  wire [3:0]  selected_level;
  wire [63:0] data_terms [0:9];
  wire [8:0]  row_terms [0:9];
  wire [8:0]  column_terms [0:9];
  wire [3:0]  level_terms [0:9];

  generate
    for (k = 0; k < 10; k = k + 1) begin : g_output_terms
      localparam [3:0] LEVEL = k;
      assign data_terms[k] = output_data[64*k +: 64] & {64{output_grant[k]}};
      assign row_terms[k] = output_row[9*k +: 9] & {9{output_grant[k]}};
      assign column_terms[k] = output_column[9*k +: 9] & {9{output_grant[k]}};
      assign level_terms[k] = LEVEL & {4{output_grant[k]}};
    end
  endgenerate

  assign selected_data = data_terms[0] | data_terms[1] | data_terms[2] | data_terms[3] | data_terms[4] |
                         data_terms[5] | data_terms[6] | data_terms[7] | data_terms[8] | data_terms[9];
  assign selected_row = row_terms[0] | row_terms[1] | row_terms[2] | row_terms[3] | row_terms[4] |
                        row_terms[5] | row_terms[6] | row_terms[7] | row_terms[8] | row_terms[9];
  assign selected_column = column_terms[0] | column_terms[1] | column_terms[2] | column_terms[3] | column_terms[4] |
                           column_terms[5] | column_terms[6] | column_terms[7] | column_terms[8] | column_terms[9];
  assign selected_level = level_terms[0] | level_terms[1] | level_terms[2] | level_terms[3] | level_terms[4] |
                          level_terms[5] | level_terms[6] | level_terms[7] | level_terms[8] | level_terms[9];

  wire output_load;
  wire output_clock;

  assign output_load = |output_grant;

  always @(posedge stream_clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (output_load) begin
      entry_valid <= 1'b1;
    end else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

  hzp_clock_gate u_output_gate (
    .clock       (stream_clock),
    .enable      (output_load),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always @(posedge output_clock) begin
    entry_level <= selected_level;
    entry_row <= selected_row;
    entry_col <= selected_column;
    entry_min <= selected_data[31:0];
    entry_max <= selected_data[63:32];
  end

  // region gates
  // A stream's ready covers its merge request, which adds only the priority
  // among levels 3 to 9.
  hzp_clock_gate u_stream_gate (
    .clock       (clock),
    .enable      (geometry_start | bound_valid | l1_release_valid | l2_release_valid | l3_release_valid
                  | (|rb_valid) | (|hold_valid) | (|queue_busy) | entry_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (stream_clock)
  );

  hzp_clock_gate u_l1_gate (
    .clock       (clock),
    .enable      (geometry_start | stream_ready[1] | l1_busy),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (l1_clock)
  );

  hzp_clock_gate u_upper_gate (
    .clock       (clock),
    .enable      (geometry_start | (|stream_ready[9:2]) | l2_busy | l3_busy),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (upper_clock)
  );

  // outputs of the shared queue and pipeline modules that this instance does not need
  wire unused_outputs = &{1'b0, queue_room[0], queue_freed[9:1], queue_follower_valid[9], queue_follower_data[639:576],
                          l1_release_level, l2_release_level};

endmodule
