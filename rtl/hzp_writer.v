module hzp_writer (
  input  wire         clock,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         job_start,
  input  wire [12:0]  cfg_width,
  input  wire [8:0]   cfg_col_first,
  input  wire [8:0]   cfg_col_last,
  input  wire [8:0]   cfg_row_last,
  input  wire [359:0] cfg_base,

  input  wire         entry_valid,
  output reg          entry_ready,
  input  wire [3:0]   entry_level,
  input  wire [8:0]   entry_row,
  input  wire [8:0]   entry_col,
  input  wire [31:0]  entry_min,
  input  wire [31:0]  entry_max,

  output wire         write_valid,
  input  wire         write_ready,
  output wire [35:0]  write_address,
  output wire [127:0] write_data,
  output wire [15:0]  write_strobe,
  input  wire         response_valid,
  input  wire         transfer_error,

  output reg  [19:0]  entries_acked,
  output reg          axi_error
);

  localparam DEPTH = 8;

  // every register of the writer sits behind the unit gate at the end
  wire unit_clock;

  // job constants
  reg [8:0] columns_minus_one;
  reg       full_width;

  wire job_clock;

  hzp_clock_gate u_job_gate (
    .clock       (unit_clock),
    .enable      (job_start),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (job_clock)
  );

  wire [8:0] job_columns_minus_one;

  assign job_columns_minus_one = cfg_width[12] ? 9'd511 : cfg_width[11:3] - {8'd0, ~|cfg_width[2:0]};

  always @(posedge job_clock) begin
    columns_minus_one <= job_columns_minus_one;
    full_width <= (cfg_col_first == 9'd0) & (cfg_col_last == job_columns_minus_one);
  end

  wire accept;

  assign accept = entry_valid & entry_ready;

  // level-0 pairs
  // An even level-0 entry whose neighbour comes next in its level waits here
  // while entries of other levels pass it. It enters the fifo just ahead of
  // the neighbour, so the two always leave as one write.
  reg        park_valid;
  reg        park_flush;
  reg [8:0]  park_row;
  reg [8:0]  park_col;
  reg [63:0] park_data;

  wire entry_even;
  wire neighbour_next;
  wire park_take;
  wire pair_start;
  wire from_park;
  wire push;
  wire park_clock;

  wire [3:0]  push_level;
  wire [8:0]  push_row;
  wire [8:0]  push_col;
  wire [63:0] push_data;

  assign entry_even = ~(entry_col[0] ^ (entry_row[0] & ~columns_minus_one[0]));
  assign neighbour_next = ~((entry_row == cfg_row_last) & (entry_col == cfg_col_last))
                          & ((entry_col != cfg_col_last) | full_width);
  assign park_take = accept & ~park_valid & (entry_level == 4'd0) & entry_even & neighbour_next;
  assign pair_start = accept & park_valid & ~park_flush & (entry_level == 4'd0);
  assign from_park = pair_start | park_flush;
  assign push = from_park | (accept & ~park_take & ~pair_start);

  assign push_level = from_park ? 4'd0 : entry_level;
  assign push_row = from_park ? park_row : entry_row;
  assign push_col = from_park ? park_col : entry_col;
  assign push_data = from_park ? park_data : {entry_max, entry_min};

  hzp_clock_gate u_park_gate (
    .clock       (unit_clock),
    .enable      (park_take | pair_start),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (park_clock)
  );

  always @(posedge park_clock) begin
    park_row <= entry_row;
    park_col <= entry_col;
    park_data <= {entry_max, entry_min};
  end

  // stage a: level geometry
  reg       a_valid;
  reg [3:0] a_level;
  reg [8:0] a_row;
  reg [8:0] a_col;
  reg [9:0] a_columns;
  reg       a_last;

  wire [8:0] level_col_last;
  wire [8:0] level_row_last;
  wire [8:0] level_columns_minus_one;
  wire       a_clock;

  assign level_col_last = cfg_col_last >> push_level;
  assign level_row_last = cfg_row_last >> push_level;
  assign level_columns_minus_one = columns_minus_one >> push_level;

  hzp_clock_gate u_a_gate (
    .clock       (unit_clock),
    .enable      (push),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (a_clock)
  );

  always @(posedge a_clock) begin
    a_level <= push_level;
    a_row <= push_row;
    a_col <= push_col;
    a_columns <= {1'b0, level_columns_minus_one} + 10'd1;
    a_last <= (push_row == level_row_last) & (push_col == level_col_last);
  end

  // stage b: partial products of row times columns
  reg        b_valid;
  reg [3:0]  b_level;
  reg [8:0]  b_col;
  reg [11:0] b_product0;
  reg [11:0] b_product1;
  reg [11:0] b_product2;
  reg        b_last;

  wire b_clock;

  hzp_clock_gate u_b_gate (
    .clock       (unit_clock),
    .enable      (a_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (b_clock)
  );

  always @(posedge b_clock) begin
    b_level <= a_level;
    b_col <= a_col;
    b_product0 <= {2'd0, a_columns} * {9'd0, a_row[2:0]};
    b_product1 <= {2'd0, a_columns} * {9'd0, a_row[5:3]};
    b_product2 <= {2'd0, a_columns} * {9'd0, a_row[8:6]};
    b_last <= a_last;
  end

  // stage c: first sum, level base
  reg        c_valid;
  reg [3:0]  c_level;
  reg [17:0] c_sum;
  reg [11:0] c_product2;
  reg        c_last;

  wire c_clock;

  hzp_clock_gate u_c_gate (
    .clock       (unit_clock),
    .enable      (b_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (c_clock)
  );

  always @(posedge c_clock) begin
    c_level <= b_level;
    c_sum <= {6'd0, b_product0} + {3'd0, b_product1, 3'd0} + {9'd0, b_col};
    c_product2 <= b_product2;
    c_last <= b_last;
  end

  // stage d: entry index and base
  reg        d_valid;
  reg [3:0]  d_level;
  reg [17:0] d_index;
  reg [35:0] d_base;
  reg        d_last;

  wire d_clock;

  hzp_clock_gate u_d_gate (
    .clock       (unit_clock),
    .enable      (c_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (d_clock)
  );

  always @(posedge d_clock) begin
    d_level <= c_level;
    d_index <= c_sum + {c_product2, 6'd0};
    d_base <= cfg_base[36 * c_level +: 36];
    d_last <= c_last;
  end

  // control state
  wire control_enable;
  wire control_clock;

  hzp_clock_gate u_control_gate (
    .clock       (unit_clock),
    .enable      (control_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always @(posedge control_clock) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= push;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  // pairing with the previous entry in input order
  reg        previous_valid;
  reg        previous_odd;
  reg [3:0]  previous_level;
  reg [16:0] previous_half;

  wire d_pair;
  wire previous_clock;

  assign d_pair = previous_valid & ~previous_odd & d_index[0]
                  & (previous_level == d_level) & (previous_half == d_index[17:1]);

  hzp_clock_gate u_previous_gate (
    .clock       (unit_clock),
    .enable      (d_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (previous_clock)
  );

  always @(posedge previous_clock) begin
    previous_odd <= d_index[0];
    previous_level <= d_level;
    previous_half <= d_index[17:1];
  end

  always @(posedge control_clock) begin
    if (reset | job_start) begin
      previous_valid <= 1'b0;
    end else if (d_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always @(posedge control_clock) begin
    if (reset | job_start) begin
      park_valid <= 1'b0;
      park_flush <= 1'b0;
    end else if (park_take | pair_start) begin
      park_valid <= 1'b1;
      park_flush <= pair_start;
    end else if (park_flush) begin
      park_valid <= 1'b0;
      park_flush <= 1'b0;
    end
  end

  // entry fifo
  // Data is stored when the entry is pushed and the address five cycles
  // later, in the same order, so the fifo keeps two write pointers.
  wire [64*DEPTH-1:0] slot_data;
  wire [36*DEPTH-1:0] slot_address;
  wire [DEPTH-1:0]    slot_odd;
  wire [DEPTH-1:0]    slot_last;
  wire [DEPTH-1:0]    slot_pair;

  reg [2:0] data_pointer;
  reg [2:0] address_pointer;
  reg [2:0] read_pointer;
  reg [3:0] allocated;
  reg [3:0] completed;

  wire [35:0] d_address;

  assign d_address = d_base + {19'd0, d_index[17:1]};

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      wire data_clock;
      wire address_clock;

      hzp_clock_gate u_data_gate (
        .clock       (unit_clock),
        .enable      (push & (data_pointer == slot)),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (data_clock)
      );

      hzp_clock_gate u_address_gate (
        .clock       (unit_clock),
        .enable      (d_valid & (address_pointer == slot)),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clock (address_clock)
      );

      reg [63:0] data;
      reg [35:0] address;
      reg        odd;
      reg        last;
      reg        pair;

      always @(posedge data_clock) begin
        data <= push_data;
      end

      always @(posedge address_clock) begin
        address <= d_address;
        odd <= d_index[0];
        last <= d_last;
        pair <= d_pair;
      end

      assign slot_data[64*slot +: 64] = data;
      assign slot_address[36*slot +: 36] = address;
      assign slot_odd[slot] = odd;
      assign slot_last[slot] = last;
      assign slot_pair[slot] = pair;
    end
  endgenerate

  // beat formation
  // An even entry waits for its successor unless it closes its level, so
  // pairing depends on the entry order alone and not on timing.
  reg [4:0]  outstanding;
  reg [15:0] pair_history;
  reg [3:0]  history_write;
  reg [3:0]  history_read;

  wire [2:0]  next_pointer;
  wire        head_ready;
  wire        next_ready;
  wire        head_odd;
  wire        head_last;
  wire        next_pair;
  wire        send_pair;
  wire        send_single;
  wire        issue;
  wire        issue_pair;
  wire [63:0] head_data;
  wire [63:0] next_data;

  assign next_pointer = read_pointer + 3'd1;
  assign head_ready = (completed != 4'd0);
  assign next_ready = (completed[3:1] != 3'd0);
  assign head_odd = slot_odd[read_pointer];
  assign head_last = slot_last[read_pointer];
  assign next_pair = slot_pair[next_pointer];
  assign head_data = slot_data[64*read_pointer +: 64];
  assign next_data = slot_data[64*next_pointer +: 64];

  assign send_pair = head_ready & ~head_odd & next_ready & next_pair;
  assign send_single = head_ready & (head_odd | head_last | (next_ready & ~next_pair));

  assign write_valid = (send_pair | send_single) & ~outstanding[4];
  assign write_address = slot_address[36*read_pointer +: 36];
  assign write_data = {send_pair ? next_data : head_data, head_data};
  assign write_strobe = send_pair ? 16'hffff : (head_odd ? 16'hff00 : 16'h00ff);

  assign issue = write_valid & write_ready;
  assign issue_pair = issue & send_pair;

  wire [3:0] popped;
  wire [3:0] allocated_next;

  assign popped = {2'd0, issue_pair, issue & ~send_pair};
  assign allocated_next = allocated + {3'd0, push} - popped;

  assign control_enable = accept | park_flush | a_valid | b_valid | c_valid | d_valid | issue | response_valid
                          | transfer_error | axi_error | job_start;

  always @(posedge control_clock) begin
    if (reset) begin
      data_pointer <= 3'd0;
      address_pointer <= 3'd0;
      read_pointer <= 3'd0;
      allocated <= 4'd0;
      completed <= 4'd0;
      entry_ready <= 1'b1;
    end else begin
      data_pointer <= data_pointer + {2'd0, push};
      address_pointer <= address_pointer + {2'd0, d_valid};
      read_pointer <= read_pointer + popped[2:0];
      allocated <= allocated_next;
      completed <= completed + {3'd0, d_valid} - popped;
      entry_ready <= (allocated_next <= DEPTH - 2) & ~pair_start;
    end
  end

  // write responses
  always @(posedge control_clock) begin
    if (reset) begin
      outstanding <= 5'd0;
      history_write <= 4'd0;
      history_read <= 4'd0;
    end else begin
      outstanding <= outstanding + {4'd0, issue} - {4'd0, response_valid};
      history_write <= history_write + {3'd0, issue};
      history_read <= history_read + {3'd0, response_valid};
    end
  end

  wire history_clock;

  hzp_clock_gate u_history_gate (
    .clock       (unit_clock),
    .enable      (issue),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clock (history_clock)
  );

  always @(posedge history_clock) begin
    pair_history[history_write] <= send_pair;
  end

  always @(posedge control_clock) begin
    if (reset | job_start) begin
      entries_acked <= 20'd0;
    end else if (response_valid) begin
      entries_acked <= entries_acked + {18'd0, pair_history[history_read], ~pair_history[history_read]};
    end
  end

  always @(posedge control_clock) begin
    if (reset) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= transfer_error;
    end
  end

  // unit gate, with write_valid standing in for issue
  hzp_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (entry_valid | park_flush | a_valid | b_valid | c_valid | d_valid | write_valid | response_valid
                  | transfer_error | axi_error | job_start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (unit_clock)
  );

endmodule
