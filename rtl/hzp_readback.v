module hzp_readback (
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
  input  wire [359:0] cfg_base,

  output reg          read_valid,
  input  wire         read_ready,
  output reg  [35:0]  read_address,
  output reg  [1:0]   read_length,
  input  wire         beat_valid,
  input  wire [127:0] beat_data,

  output wire [8:0]   rb_valid,
  input  wire [8:0]   rb_ready,
  output wire [575:0] rb_data
);

  localparam LEVELS = 9;

  localparam PHASE_INIT = 3'd0;
  localparam PHASE_TOP = 3'd1;
  localparam PHASE_LEFT = 3'd2;
  localparam PHASE_RIGHT = 3'd3;
  localparam PHASE_BOTTOM = 3'd4;
  localparam PHASE_DONE = 3'd5;

  // every register of the unit sits behind the unit gate at the end
  wire unit_clock;

  // job constants
  reg [8:0] columns_minus_one;
  reg [8:0] rows_minus_one;

  wire job_clock;

  hzp_clock_gate u_job_gate (
    .clock       (unit_clock),
    .enable      (job_start),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (job_clock)
  );

  always @(posedge job_clock) begin
    columns_minus_one <= cfg_width[12] ? 9'd511 : cfg_width[11:3] - {8'd0, ~|cfg_width[2:0]};
    rows_minus_one <= cfg_height[12] ? 9'd511 : cfg_height[11:3] - {8'd0, ~|cfg_height[2:0]};
  end

  // The whole request pipeline holds while the tracker refuses a read.
  wire advance;

  assign advance = ~(read_valid & ~read_ready);

  // per level context
  wire [3*LEVELS-1:0] context_phase;
  wire [9*LEVELS-1:0] context_row;
  wire [9*LEVELS-1:0] context_col;
  wire [4*LEVELS-1:0] free_flat;
  wire [LEVELS-1:0]   eligible;
  wire [LEVELS-1:0]   popped;

  reg  [LEVELS-1:0]   busy;
  reg  [4:0]          bursts_pending;

  wire                requesting;
  wire                credit_clock;
  wire                control_clock;

  wire       writeback;
  wire [3:0] writeback_level;
  wire [2:0] writeback_phase;
  wire [8:0] writeback_row;
  wire [8:0] writeback_col;
  wire       reserve;
  wire [3:0] reserve_count;
  wire [2:0] writeback_need;

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_context
      localparam [3:0] DEPTH = (level == 0) ? 4'd8 : 4'd4;
      localparam [2:0] THRESHOLD = (level == 0) ? 3'd4 : 3'd2;

      reg [2:0] phase;
      reg [8:0] row;
      reg [8:0] col;
      reg [2:0] need;
      reg [3:0] free;

      wire selected;
      wire context_clock;

      assign selected = writeback & (writeback_level == level);

      hzp_clock_gate u_gate (
        .clock       (unit_clock),
        .enable      (selected | job_start),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (context_clock)
      );

      always @(posedge context_clock) begin
        if (reset) begin
          phase <= PHASE_DONE;
        end else if (job_start) begin
          phase <= PHASE_INIT;
          need <= THRESHOLD;
        end else begin
          phase <= writeback_phase;
          row <= writeback_row;
          col <= writeback_col;
          need <= writeback_need;
        end
      end

      always @(posedge credit_clock) begin
        if (reset | job_start) begin
          free <= DEPTH;
        end else begin
          free <= free + {3'd0, popped[level]} - ((reserve & selected) ? reserve_count : 4'd0);
        end
      end

      assign context_phase[3*level +: 3] = phase;
      assign context_row[9*level +: 9] = row;
      assign context_col[9*level +: 9] = col;
      assign free_flat[4*level +: 4] = free;
      assign eligible[level] = ~busy[level] & (phase != PHASE_DONE)
                               & ((phase == PHASE_INIT) | (free >= {1'b0, need}));
    end
  endgenerate

  // round robin grant
  reg [3:0] last_grant;
  reg [3:0] grant_level;
  reg       grant_found;

  integer index;

  always @(*) begin
    grant_found = 1'b0;
    grant_level = 4'd0;
    for (index = 0; index < LEVELS; index = index + 1) begin
      if (~grant_found & eligible[index] & (index > last_grant)) begin
        grant_found = 1'b1;
        grant_level = index[3:0];
      end
    end
    for (index = 0; index < LEVELS; index = index + 1) begin
      if (~grant_found & eligible[index]) begin
        grant_found = 1'b1;
        grant_level = index[3:0];
      end
    end
  end

  wire grant;

  assign grant = grant_found & advance & ~bursts_pending[4];
  assign requesting = |eligible;

  // stage g: granted level
  reg       g_valid;
  reg [3:0] g_level;

  always @(posedge control_clock) begin
    if (reset | job_start) begin
      g_valid <= 1'b0;
      last_grant <= 4'd0;
    end else if (advance) begin
      g_valid <= grant;
      if (grant) begin
        g_level <= grant_level;
        last_grant <= grant_level;
      end
    end
  end

  // stage 1: context and level geometry
  reg       s1_valid;
  reg [3:0] s1_level;
  reg [2:0] s1_phase;
  reg [8:0] s1_row;
  reg [8:0] s1_col;
  reg [3:0] s1_free;
  reg [8:0] s1_run_first;
  reg [8:0] s1_run_last;
  reg [8:0] s1_right_col;
  reg [8:0] s1_first_row;
  reg [8:0] s1_last_row;
  reg [9:0] s1_columns;
  reg       s1_top;
  reg       s1_bottom;
  reg       s1_left;
  reg       s1_right;
  reg       s1_active;

  wire [8:0] level_col_first;
  wire [8:0] level_col_last;
  wire [8:0] level_row_first;
  wire [8:0] level_row_last;
  wire [8:0] level_columns_minus_one;
  wire [8:0] level_rows_minus_one;
  wire       level_right;
  wire       s1_clock;

  assign level_col_first = cfg_col_first >> g_level;
  assign level_col_last = cfg_col_last >> g_level;
  assign level_row_first = cfg_row_first >> g_level;
  assign level_row_last = cfg_row_last >> g_level;
  assign level_columns_minus_one = columns_minus_one >> g_level;
  assign level_rows_minus_one = rows_minus_one >> g_level;
  assign level_right = ~level_col_last[0] & (level_col_last < level_columns_minus_one);

  hzp_clock_gate u_s1_gate (
    .clock       (unit_clock),
    .enable      (advance & g_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (s1_clock)
  );

  always @(posedge s1_clock) begin
    s1_level <= g_level;
    s1_phase <= context_phase[3*g_level +: 3];
    s1_row <= context_row[9*g_level +: 9];
    s1_col <= context_col[9*g_level +: 9];
    s1_free <= free_flat[4*g_level +: 4];
    s1_run_first <= {level_col_first[8:1], 1'b0};
    s1_run_last <= {level_col_last[8:1], level_col_last[0] | level_right};
    s1_right_col <= {level_col_last[8:1], 1'b1};
    s1_first_row <= level_row_first;
    s1_last_row <= level_row_last;
    s1_columns <= {1'b0, level_columns_minus_one} + 10'd1;
    s1_top <= level_row_first[0];
    s1_bottom <= ~level_row_last[0] & (level_row_last < level_rows_minus_one);
    s1_left <= level_col_first[0];
    s1_right <= level_right;
    s1_active <= (level_columns_minus_one != 9'd0) | (level_rows_minus_one != 9'd0);
  end

  // stage 2: segment bounds and successor
  reg       s2_valid;
  reg [3:0] s2_level;
  reg [2:0] s2_phase;
  reg       s2_init;
  reg [8:0] s2_row;
  reg [8:0] s2_col;
  reg [9:0] s2_columns;
  reg [3:0] s2_free;
  reg [9:0] s2_remaining;
  reg [2:0] s2_index_low;
  reg [1:0] s2_base_low;
  reg [2:0] s2_next_phase;
  reg [8:0] s2_next_row;
  reg [8:0] s2_next_col;
  reg [2:0] s2_run_entries;

  reg [2:0] next_phase;
  reg [8:0] next_row;
  reg [8:0] next_col;

  wire [8:0] segment_last;
  wire [2:0] index_low;
  wire       last_middle_row;
  wire [9:0] run_entries;
  wire       s2_clock;

  assign segment_last = (s1_phase == PHASE_LEFT) ? s1_run_first :
                        (s1_phase == PHASE_RIGHT) ? s1_right_col : s1_run_last;
  assign index_low = s1_row[2:0] * s1_columns[2:0] + s1_col[2:0];
  assign last_middle_row = (s1_row == s1_last_row);
  assign run_entries = {1'b0, s1_run_last} - {1'b0, s1_run_first} + 10'd1;

  // walk order: top run, then left and right singles row by row, then bottom run
  always @(*) begin
    next_phase = PHASE_DONE;
    next_row = s1_row;
    next_col = s1_run_first;
    if (~s1_active) begin
      next_phase = PHASE_DONE;
    end else if ((s1_phase == PHASE_INIT) & s1_top) begin
      next_phase = PHASE_TOP;
      next_row = {s1_first_row[8:1], 1'b0};
      next_col = s1_run_first;
    end else if ((s1_phase == PHASE_INIT) | (s1_phase == PHASE_TOP)) begin
      if (s1_left | s1_right) begin
        next_phase = s1_left ? PHASE_LEFT : PHASE_RIGHT;
        next_row = s1_first_row;
        next_col = s1_left ? s1_run_first : s1_right_col;
      end else if (s1_bottom) begin
        next_phase = PHASE_BOTTOM;
        next_row = {s1_last_row[8:1], 1'b1};
        next_col = s1_run_first;
      end
    end else if ((s1_phase == PHASE_LEFT) & s1_right) begin
      next_phase = PHASE_RIGHT;
      next_row = s1_row;
      next_col = s1_right_col;
    end else if ((s1_phase == PHASE_LEFT) | (s1_phase == PHASE_RIGHT)) begin
      if (~last_middle_row) begin
        next_phase = s1_left ? PHASE_LEFT : PHASE_RIGHT;
        next_row = s1_row + 9'd1;
        next_col = s1_left ? s1_run_first : s1_right_col;
      end else if (s1_bottom) begin
        next_phase = PHASE_BOTTOM;
        next_row = {s1_last_row[8:1], 1'b1};
        next_col = s1_run_first;
      end
    end
  end

  hzp_clock_gate u_s2_gate (
    .clock       (unit_clock),
    .enable      (advance & s1_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (s2_clock)
  );

  always @(posedge s2_clock) begin
    s2_level <= s1_level;
    s2_phase <= s1_phase;
    s2_init <= (s1_phase == PHASE_INIT);
    s2_row <= s1_row;
    s2_col <= s1_col;
    s2_columns <= s1_columns;
    s2_free <= s1_free;
    s2_remaining <= {1'b0, segment_last} - {1'b0, s1_col} + 10'd1;
    s2_index_low <= index_low;
    s2_base_low <= cfg_base[36*s1_level +: 2];
    s2_next_phase <= next_phase;
    s2_next_row <= next_row;
    s2_next_col <= next_col;
    s2_run_entries <= (run_entries < 10'd4) ? run_entries[2:0] : 3'd4;
  end

  // stage 3: burst size and context update
  // A burst stays inside one 64-byte block, which keeps it at four beats
  // or fewer and away from every 4 KB boundary.
  wire [1:0] block_beat;
  wire [2:0] block_beats;
  wire [3:0] block_entries;
  wire [3:0] burst_limit;
  wire       remaining_small;
  wire [3:0] burst_entries;
  wire       segment_done;
  wire [3:0] burst_last;
  wire [1:0] burst_length;

  assign block_beat = s2_base_low + s2_index_low[2:1];
  assign block_beats = 3'd4 - {1'b0, block_beat};
  assign block_entries = {block_beats, 1'b0} - {3'd0, s2_index_low[0]};
  assign burst_limit = (s2_free < block_entries) ? s2_free : block_entries;
  assign remaining_small = (s2_remaining <= {6'd0, burst_limit});
  assign burst_entries = remaining_small ? s2_remaining[3:0] : burst_limit;
  assign segment_done = s2_init | remaining_small;
  assign burst_last = {3'd0, s2_index_low[0]} + burst_entries - 4'd1;
  assign burst_length = burst_last[2:1];

  assign writeback = advance & s2_valid;
  assign writeback_level = s2_level;
  assign writeback_phase = segment_done ? s2_next_phase : s2_phase;
  assign writeback_row = segment_done ? s2_next_row : s2_row;
  assign writeback_col = segment_done ? s2_next_col : s2_col + {5'd0, burst_entries};
  assign reserve = writeback & ~s2_init;
  assign reserve_count = burst_entries;

  // entries that the level's next burst can carry, capped at half its buffer
  // A level waits for this many free entries, so a burst that the run or the
  // block cuts short, such as a side entry, does not wait for half a buffer.
  wire [3:0] threshold;
  wire [2:0] position;
  wire [2:0] next_position;
  wire [3:0] next_block_entries;
  wire [9:0] next_remaining;
  wire [2:0] next_need;
  wire [2:0] first_index_low;
  wire [1:0] first_beat;
  wire [3:0] first_block_entries;
  wire [2:0] first_need;
  wire       next_side;

  assign threshold = (s2_level == 4'd0) ? 4'd4 : 4'd2;
  assign position = {block_beat, s2_index_low[0]};
  assign next_position = position + burst_entries[2:0];
  assign next_block_entries = 4'd8 - {1'b0, next_position};
  assign next_remaining = s2_remaining - {6'd0, burst_entries};
  assign next_need = (next_remaining < {6'd0, threshold}) ? next_remaining[2:0] :
                     (next_block_entries < threshold) ? next_block_entries[2:0] : threshold[2:0];

  assign first_index_low = s2_next_row[2:0] * s2_columns[2:0] + s2_next_col[2:0];
  assign first_beat = s2_base_low + first_index_low[2:1];
  assign first_block_entries = {3'd4 - {1'b0, first_beat}, 1'b0} - {3'd0, first_index_low[0]};
  assign first_need = ({1'b0, s2_run_entries} < threshold) ? s2_run_entries :
                      (first_block_entries < threshold) ? first_block_entries[2:0] : threshold[2:0];
  assign next_side = (s2_next_phase == PHASE_LEFT) | (s2_next_phase == PHASE_RIGHT);

  assign writeback_need = ~segment_done ? next_need : next_side ? 3'd1 : first_need;

  // stage 4: partial products of row times columns
  reg        s3_valid;
  reg [3:0]  s3_level;
  reg [8:0]  s3_col;
  reg [11:0] s3_product0;
  reg [11:0] s3_product1;
  reg [11:0] s3_product2;
  reg [1:0]  s3_length;

  wire s3_clock;

  hzp_clock_gate u_s3_gate (
    .clock       (unit_clock),
    .enable      (reserve),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (s3_clock)
  );

  always @(posedge s3_clock) begin
    s3_level <= s2_level;
    s3_col <= s2_col;
    s3_product0 <= {2'd0, s2_columns} * {9'd0, s2_row[2:0]};
    s3_product1 <= {2'd0, s2_columns} * {9'd0, s2_row[5:3]};
    s3_product2 <= {2'd0, s2_columns} * {9'd0, s2_row[8:6]};
    s3_length <= burst_length;
  end

  // stage 5: first sum, counted in beats
  reg        s4_valid;
  reg [3:0]  s4_level;
  reg [16:0] s4_half;
  reg [11:0] s4_product2;
  reg [1:0]  s4_length;

  wire s4_clock;

  hzp_clock_gate u_s4_gate (
    .clock       (unit_clock),
    .enable      (advance & s3_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (s4_clock)
  );

  always @(posedge s4_clock) begin
    s4_level <= s3_level;
    s4_half <= {6'd0, s3_product0[11:1]} + {3'd0, s3_product1, 2'd0} + {9'd0, s3_col[8:1]}
               + {16'd0, s3_product0[0] & s3_col[0]};
    s4_product2 <= s3_product2;
    s4_length <= s3_length;
  end

  // stage 6: beat index and level base
  reg        s5_valid;
  reg [16:0] s5_half;
  reg [35:0] s5_base;
  reg [1:0]  s5_length;

  wire s5_clock;

  hzp_clock_gate u_s5_gate (
    .clock       (unit_clock),
    .enable      (advance & s4_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (s5_clock)
  );

  always @(posedge s5_clock) begin
    s5_half <= s4_half + {s4_product2, 5'd0};
    s5_base <= cfg_base[36*s4_level +: 36];
    s5_length <= s4_length;
  end

  // stage 7: read request
  wire request_clock;

  hzp_clock_gate u_request_gate (
    .clock       (unit_clock),
    .enable      (advance & s5_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always @(posedge request_clock) begin
    read_address <= s5_base + {19'd0, s5_half};
    read_length <= s5_length;
  end

  // grant state and valid bits
  // requesting stands in for grant, which settles only after the round robin
  hzp_clock_gate u_control_gate (
    .clock       (unit_clock),
    .enable      (job_start | requesting | g_valid | s1_valid | s2_valid
                  | s3_valid | s4_valid | s5_valid | read_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always @(posedge control_clock) begin
    if (reset | job_start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= g_valid;
      s2_valid <= s1_valid;
      s3_valid <= reserve;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      read_valid <= s5_valid;
    end
  end

  // levels in the pipeline
  always @(posedge control_clock) begin
    if (reset | job_start) begin
      busy <= {LEVELS{1'b0}};
    end else begin
      busy <= (busy | ({{(LEVELS-1){1'b0}}, grant} << grant_level))
              & ~({{(LEVELS-1){1'b0}}, writeback} << writeback_level);
    end
  end

  // burst descriptors
  // Read data returns in request order, so a queue of (level, first half,
  // entry count) steers each beat.
  reg [3:0] descriptor_write;
  reg [3:0] descriptor_read;
  reg [3:0] taken;

  wire [16*9-1:0] descriptor_flat;
  wire [3:0]      head_level;
  wire            head_half;
  wire [3:0]      head_count;
  wire [3:0]      head_left;
  wire            odd_start;
  wire            keep_low;
  wire            keep_high;
  wire [3:0]      beat_entries;
  wire            burst_done;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_descriptor
      reg [8:0] descriptor;

      wire descriptor_clock;

      hzp_clock_gate u_gate (
        .clock       (unit_clock),
        .enable      (reserve & (descriptor_write == slot)),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (descriptor_clock)
      );

      always @(posedge descriptor_clock) begin
        descriptor <= {s2_level, s2_index_low[0], burst_entries};
      end

      assign descriptor_flat[9*slot +: 9] = descriptor;
    end
  endgenerate

  assign head_level = descriptor_flat[9*descriptor_read+5 +: 4];
  assign head_half = descriptor_flat[9*descriptor_read+4];
  assign head_count = descriptor_flat[9*descriptor_read +: 4];
  assign head_left = head_count - taken;
  assign odd_start = (taken == 4'd0) & head_half;
  assign keep_low = ~odd_start;
  assign keep_high = odd_start | (head_left >= 4'd2);
  assign beat_entries = {3'd0, keep_low} + {3'd0, keep_high};
  assign burst_done = beat_valid & (head_left == beat_entries);

  // free counts and burst tracking
  // beat_valid stands in for burst_done, which waits on the head decode
  hzp_clock_gate u_credit_gate (
    .clock       (unit_clock),
    .enable      (job_start | requesting | s2_valid | beat_valid | (|popped)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (credit_clock)
  );

  always @(posedge credit_clock) begin
    if (reset | job_start) begin
      descriptor_write <= 4'd0;
      descriptor_read <= 4'd0;
      taken <= 4'd0;
      bursts_pending <= 5'd0;
    end else begin
      descriptor_write <= descriptor_write + {3'd0, reserve};
      descriptor_read <= descriptor_read + {3'd0, burst_done};
      if (burst_done) begin
        taken <= 4'd0;
      end else if (beat_valid) begin
        taken <= taken + beat_entries;
      end
      bursts_pending <= bursts_pending + {4'd0, grant} - {4'd0, writeback & s2_init} - {4'd0, burst_done};
    end
  end

  // return fifos
  wire [63:0] first_data;

  assign first_data = keep_low ? beat_data[63:0] : beat_data[127:64];

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_return
      wire write_first;

      assign write_first = beat_valid & (head_level == level);

      hzp_return_fifo #(
        .DEPTH ((level == 0) ? 8 : 4)
      ) u_fifo (
        .clock        (unit_clock),
        .reset        (reset | job_start),
        .test_enable  (test_enable),
        .beat_valid   (beat_valid),
        .write_first  (write_first),
        .write_second (write_first & keep_low & keep_high),
        .first_data   (first_data),
        .second_data  (beat_data[127:64]),
        .out_valid    (rb_valid[level]),
        .out_data     (rb_data[64*level +: 64]),
        .out_ready    (rb_ready[level]),
        .popped       (popped[level])
      );
    end
  endgenerate

  // unit gate, open for the control and credit gates' strobes
  hzp_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (job_start | requesting | g_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid
                  | read_valid | beat_valid | (|popped)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (unit_clock)
  );

endmodule
