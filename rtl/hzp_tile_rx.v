module hzp_tile_rx #(
  parameter DECODE_LANES = 16
) (
  input  wire                          clock,
  input  wire                          reset,
  input  wire                          test_enable,

  input  wire                          tile_tvalid,
  output wire                          tile_tready,
  input  wire [511:0]                  tile_tdata,
  input  wire [19:0]                   tile_tuser,
  input  wire                          tile_tlast,

  input  wire                          job_start,
  input  wire [12:0]                   cfg_width,
  input  wire [12:0]                   cfg_height,
  input  wire [8:0]                    cfg_col_first,
  input  wire [8:0]                    cfg_col_last,
  input  wire [8:0]                    cfg_row_first,
  input  wire [8:0]                    cfg_row_last,
  input  wire                          tile_drain,
  input  wire                          bound_credit_return,

  output reg                           tile_order_error,
  output reg                           tile_tlast_error,

  output wire                          group_valid,
  output wire                          group_last,
  output wire [63:0]                   lane_group,
  output wire [2*DECODE_LANES-1:0]     lane_format,
  output reg  [DECODE_LANES-1:0]       lane_mask,
  output wire [31:0]                   tile_base,
  output wire [2047:0]                 lane_raw_words,
  output wire [511:0]                  lane_delta8,
  output wire [1023:0]                 lane_delta16
);

  localparam GROUPS = 64 / DECODE_LANES;
  localparam STEP_BITS = (GROUPS > 4) ? 3 : 2;
  localparam integer LAST_GROUP = GROUPS - 1;
  localparam [STEP_BITS-1:0] LAST_STEP = LAST_GROUP[STEP_BITS-1:0];
  localparam [3:0] BOUND_CREDITS = 4'd8;

  generate
    if (DECODE_LANES != 8 && DECODE_LANES != 16) begin : gen_lane_check
      hzp_error_decode_lanes_must_be_8_or_16 u_error ();
    end
  endgenerate

  // bit s is set when group s is the first group to need a new beat
  function [7:0] new_beat_groups;
    input integer format;
    integer s;
    begin
      new_beat_groups = 8'd0;
      for (s = 1; s < GROUPS; s = s + 1) begin
        if (format == 1) begin
          new_beat_groups[s] = (s == 60 / DECODE_LANES);
        end else if (format == 2) begin
          new_beat_groups[s] = (s == 30 / DECODE_LANES) || (s == 62 / DECODE_LANES);
        end else if (format == 3) begin
          new_beat_groups[s] = ((s * DECODE_LANES) % 16) == 0;
        end
      end
    end
  endfunction

  // lowest byte that any group reads from the older beat
  function integer window_first_byte;
    input integer lanes;
    integer g;
    integer l;
    integer sample;
    integer last_sample;
    integer offset;
    begin
      window_first_byte = 64;
      for (g = 0; g < 64 / lanes; g = g + 1) begin
        for (l = 0; l < lanes; l = l + 1) begin
          sample = lanes * g + l;
          last_sample = lanes * g + lanes - 1;
          offset = 4 + sample;
          if (offset / 64 != (4 + last_sample) / 64 && offset % 64 < window_first_byte) begin
            window_first_byte = offset % 64;
          end
          offset = 4 + 2 * sample;
          if (offset / 64 != (4 + 2 * last_sample) / 64 && offset % 64 < window_first_byte) begin
            window_first_byte = offset % 64;
          end
        end
      end
    end
  endfunction

  localparam [7:0] NEW_BEAT_CLEAR = new_beat_groups(0);
  localparam [7:0] NEW_BEAT_DELTA8 = new_beat_groups(1);
  localparam [7:0] NEW_BEAT_DELTA16 = new_beat_groups(2);
  localparam [7:0] NEW_BEAT_RAW = new_beat_groups(3);
  localparam WINDOW_FIRST_WORD = window_first_byte(DECODE_LANES) / 4;
  localparam WINDOW_BITS = 512 - 32 * WINDOW_FIRST_WORD;

  // registered state
  reg                          tile_tready_q;
  reg                          valid_seen;
  reg                          port_load;
  reg                          port_first;
  reg                          port_next;
  reg                          port_real_hold;
  reg                          drain_request;
  reg  [STEP_BITS-1:0]         step;
  reg                          active;
  reg  [1:0]                   beat_count;
  reg  [3:0]                   credits;
  reg  [1:0]                   start_delay;
  reg                          accepting;
  reg                          mask_update;

  wire [511:0]                 port_data;
  reg                          port_tlast;
  wire [WINDOW_BITS-1:0]       window_data;
  reg  [31:0]                  base_q;
  reg  [8:0]                   tile_row;
  reg  [8:0]                   tile_col;
  reg  [1:0]                   tile_format;
  reg  [2*DECODE_LANES-1:0]    lane_format_q;
  reg  [63:0]                  lane_group_q;
  reg  [8:0]                   expected_row;
  reg  [8:0]                   expected_col;
  reg  [7:0]                   position_columns;
  reg  [7:0]                   position_rows;
  reg  [7:0]                   tile_columns;
  reg  [7:0]                   tile_rows;

  assign tile_tready = tile_tready_q;
  assign tile_base = base_q;
  assign lane_format = lane_format_q;
  assign lane_group = lane_group_q;

  // tile_tvalid is registered before any use but the tready decision, so the
  // schedule works on what the port registers took at the last edge
  wire stall = port_load & ~valid_seen;
  wire first_taken = port_first & valid_seen;
  wire next_taken = port_next & valid_seen;
  wire port_real = port_load ? valid_seen : port_real_hold;

  // group schedule
  wire execute = first_taken | (active & ~stall);
  wire step_last = step == LAST_STEP;
  wire [STEP_BITS-1:0] step_following = step + 1'b1;
  wire [STEP_BITS-1:0] step_served = stall ? step : step_following;
  wire [STEP_BITS-1:0] step_after_served = step_served + 1'b1;
  wire [STEP_BITS-1:0] step_after_following = step_following + 1'b1;
  wire [31:0] new_beat_table = {NEW_BEAT_RAW, NEW_BEAT_DELTA16, NEW_BEAT_DELTA8, NEW_BEAT_CLEAR};
  wire [GROUPS-1:0] new_beat_row = new_beat_table[8*tile_format +: GROUPS];
  wire is_clear = tile_format == 2'd0;

  assign group_valid = first_taken | (active & ~stall & ~is_clear);
  assign group_last = first_taken ? is_clear : step_last;

  // kind of beat requested in this cycle
  wire request_first = tile_tready_q & ~drain_request & ~first_taken & (~active | (step_last & ~stall));
  wire request_next = tile_tready_q & ~drain_request & ~request_first;

  // next tile_tready from registered state
  wire allow_start = accepting & (credits != 4'd0);
  wire ready_after_next = (step_served == LAST_STEP) ? allow_start : new_beat_row[step_after_served];
  wire ready_idle_step = execute & ~step_last & (step_following != LAST_STEP);
  wire ready_idle = ready_idle_step ? new_beat_row[step_after_following] : (allow_start & valid_seen);
  wire ready_hold = tile_tready_q ? (request_next | (request_first & allow_start & valid_seen)) : ready_idle;
  wire [3:0] first_needs_beat = {NEW_BEAT_RAW[1], NEW_BEAT_DELTA16[1], NEW_BEAT_DELTA8[1], NEW_BEAT_CLEAR[1]};
  wire ready_taken = request_first ? first_needs_beat[tile_tuser[19:18]] : (request_next & ready_after_next);

  // This is the only logic behind the tile pins, and the flop is placed beside them.
  wire tready_next = tile_drain | ((tile_tvalid & tile_tready_q) ? ready_taken : ready_hold);

  always @(posedge clock) begin
    valid_seen <= tile_tvalid;
  end

  always @(posedge clock) begin
    if (reset) begin
      tile_tready_q <= 1'b0;
      port_load <= 1'b0;
      port_first <= 1'b0;
      port_next <= 1'b0;
      port_real_hold <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      tile_tready_q <= tready_next;
      port_load <= tile_tready_q;
      port_first <= request_first;
      port_next <= request_next;
      port_real_hold <= port_real;
      drain_request <= tile_drain;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      step <= {STEP_BITS{1'b0}};
      active <= 1'b0;
    end else if (execute) begin
      step <= step_following;
      active <= ~step_last;
    end
  end

  // beat side of the receiver, asleep until a beat can arrive
  // port_load covers first_taken, whose request was made in the cycle before
  wire beat_clock;

  hzp_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (tile_tready_q | port_load | active | job_start | mask_update),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  // port registers, gated by registered tile_tready
  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : gen_port
      wire port_clock;
      reg [31:0] data;

      hzp_clock_gate u_port_gate (
        .clock       (beat_clock),
        .enable      (tile_tready_q),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (port_clock)
      );

      always @(posedge port_clock) begin
        data <= tile_tdata[32*word +: 32];
      end

      assign port_data[32*word +: 32] = data;

      if (word == 0) begin : gen_tlast
        always @(posedge port_clock) begin
          port_tlast <= tile_tlast;
        end
      end
    end
  endgenerate

  // older beat, kept only for the bytes that a group reads from it. The port
  // registers also load in tready cycles without a beat, so the window copies
  // them only while they hold a real beat.
  wire window_load = request_next & port_real & (tile_format[1] ^ tile_format[0]);

  generate
    for (word = WINDOW_FIRST_WORD; word < 16; word = word + 1) begin : gen_window
      wire window_clock;
      reg [31:0] data;

      hzp_clock_gate u_window_gate (
        .clock       (beat_clock),
        .enable      (window_load),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (window_clock)
      );

      always @(posedge window_clock) begin
        data <= port_data[32*word +: 32];
      end

      assign window_data[32*(word-WINDOW_FIRST_WORD) +: 32] = data;
    end
  endgenerate

  // first-beat side band, loaded from the pins with the first beat
  wire first_clock;

  hzp_clock_gate u_first_gate (
    .clock       (beat_clock),
    .enable      (request_first),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (first_clock)
  );

  always @(posedge first_clock) begin
    base_q <= tile_tdata[31:0];
    tile_row <= tile_tuser[17:9];
    tile_col <= tile_tuser[8:0];
    tile_format <= tile_tuser[19:18];
  end

  // One copy per lane keeps the select nets small. The keep attribute stops
  // synthesis from merging the copies.
  (* keep *)
  always @(posedge first_clock) begin
    lane_format_q <= {DECODE_LANES{tile_tuser[19:18]}};
  end

  // group index, one copy per lane
  wire group_clock;
  wire [63:0] lane_group_rotated;
  genvar lane;
  generate
    for (lane = 0; lane < DECODE_LANES; lane = lane + 1) begin : gen_rotate
      assign lane_group_rotated[GROUPS*lane +: GROUPS] = {lane_group_q[GROUPS*lane +: GROUPS-1], lane_group_q[GROUPS*lane + GROUPS-1]};
    end
  endgenerate

  hzp_clock_gate u_group_gate (
    .clock       (beat_clock),
    .enable      (execute),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (group_clock)
  );

  (* keep *)
  always @(posedge group_clock) begin
    if (reset) begin
      lane_group_q <= {DECODE_LANES{{(GROUPS-1){1'b0}}, 1'b1}};
    end else begin
      lane_group_q <= lane_group_rotated;
    end
  end

  // beat count and tlast check
  wire [1:0] beat_index = port_first ? 2'd0 : beat_count;
  wire beat_is_last = beat_index == tile_format;

  always @(posedge clock) begin
    if (reset) begin
      beat_count <= 2'd0;
      tile_tlast_error <= 1'b0;
    end else begin
      if (first_taken) begin
        beat_count <= 2'd1;
      end else if (next_taken) begin
        beat_count <= beat_count + 2'd1;
      end
      tile_tlast_error <= (first_taken | next_taken) & (port_tlast != beat_is_last);
    end
  end

  // credits
  always @(posedge clock) begin
    if (reset) begin
      credits <= BOUND_CREDITS;
    end else begin
      credits <= credits + {3'd0, bound_credit_return} - {3'd0, first_taken};
    end
  end

  // expected position and order check
  wire position_last_col = expected_col == cfg_col_last;
  wire position_last = position_last_col & (expected_row == cfg_row_last);
  wire position_clock;

  hzp_clock_gate u_position_gate (
    .clock       (beat_clock),
    .enable      (job_start | first_taken),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (position_clock)
  );

  always @(posedge position_clock) begin
    if (job_start) begin
      expected_row <= cfg_row_first;
      expected_col <= cfg_col_first;
    end else if (position_last_col) begin
      expected_row <= expected_row + 9'd1;
      expected_col <= cfg_col_first;
    end else begin
      expected_col <= expected_col + 9'd1;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      tile_order_error <= 1'b0;
    end else begin
      tile_order_error <= first_taken & ((tile_row != expected_row) | (tile_col != expected_col));
    end
  end

  // a job takes tiles from the third cycle after its start until its last tile
  always @(posedge clock) begin
    if (reset) begin
      start_delay <= 2'd0;
      accepting <= 1'b0;
      mask_update <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], job_start};
      mask_update <= job_start | first_taken;
      if (start_delay[1]) begin
        accepting <= 1'b1;
      end else if (first_taken & position_last) begin
        accepting <= 1'b0;
      end
    end
  end

  // edge masks of the expected position
  wire [12:0] width_left = cfg_width - {1'b0, expected_col, 3'b000};
  wire [12:0] height_left = cfg_height - {1'b0, expected_row, 3'b000};
  wire [7:0] columns_inside;
  wire [7:0] rows_inside;
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_inside
      assign columns_inside[index] = (|width_left[12:3]) | (width_left[2:0] > index);
      assign rows_inside[index] = (|height_left[12:3]) | (height_left[2:0] > index);
    end
  endgenerate

  wire position_mask_clock;
  wire tile_mask_clock;

  hzp_clock_gate u_position_mask_gate (
    .clock       (beat_clock),
    .enable      (mask_update),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (position_mask_clock)
  );

  always @(posedge position_mask_clock) begin
    position_columns <= columns_inside;
    position_rows <= rows_inside;
  end

  hzp_clock_gate u_tile_mask_gate (
    .clock       (beat_clock),
    .enable      (first_taken),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (tile_mask_clock)
  );

  always @(posedge tile_mask_clock) begin
    tile_columns <= position_columns;
    tile_rows <= position_rows;
  end

  // mask of each lane for the group issued now
  wire [7:0] current_columns = first_taken ? position_columns : tile_columns;
  wire [7:0] current_rows = first_taken ? position_rows : tile_rows;
  wire [GROUPS-1:0] step_onehot = {{(GROUPS-1){1'b0}}, 1'b1} << step;

  generate
    for (lane = 0; lane < DECODE_LANES; lane = lane + 1) begin : gen_mask
      wire [GROUPS-1:0] rows_of_lane;
      genvar group_row;
      for (group_row = 0; group_row < GROUPS; group_row = group_row + 1) begin : gen_row
        assign rows_of_lane[group_row] = current_rows[(DECODE_LANES * group_row + lane) / 8];
      end
      always @(*) begin
        lane_mask[lane] = is_clear | (current_columns[lane % 8] & (|(rows_of_lane & step_onehot)));
      end
    end
  endgenerate

  // operand sources of every lane and group
  genvar group;
  generate
    for (lane = 0; lane < DECODE_LANES; lane = lane + 1) begin : gen_lane
      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        localparam SAMPLE = DECODE_LANES * group + lane;
        localparam LAST_SAMPLE = DECODE_LANES * group + DECODE_LANES - 1;
        localparam INDEX = GROUPS * lane + group;
        localparam NARROW_BYTE = 4 + SAMPLE;
        localparam WIDE_BYTE = 4 + 2 * SAMPLE;

        assign lane_raw_words[32*INDEX +: 32] = port_data[32*(SAMPLE%16) +: 32];

        if (NARROW_BYTE / 64 == (4 + LAST_SAMPLE) / 64) begin : gen_narrow_port
          assign lane_delta8[8*INDEX +: 8] = port_data[8*(NARROW_BYTE%64) +: 8];
        end else begin : gen_narrow_window
          assign lane_delta8[8*INDEX +: 8] = window_data[8*(NARROW_BYTE%64) - 32*WINDOW_FIRST_WORD +: 8];
        end

        if (WIDE_BYTE / 64 == (4 + 2 * LAST_SAMPLE) / 64) begin : gen_wide_port
          assign lane_delta16[16*INDEX +: 16] = port_data[8*(WIDE_BYTE%64) +: 16];
        end else begin : gen_wide_window
          assign lane_delta16[16*INDEX +: 16] = window_data[8*(WIDE_BYTE%64) - 32*WINDOW_FIRST_WORD +: 16];
        end
      end
    end
  endgenerate

endmodule
