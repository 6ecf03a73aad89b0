module coot_hzp_tb;

  localparam int RECORDS = 65536;
  localparam int MAX_JOBS = 64;
  localparam int MAX_TILES = 16384;
  localparam int LEVELS = 10;

  // edges from a tile's last beat to its entry's first AW or W valid
  localparam int LATENCY_LIMIT = 15;

  // reset sweeps: core cycles after the last write response, core or fabric
  // cycles across a handshake, and the jobs of the core reset run after them
  localparam int DONE_SWEEP = 41;
  localparam int HANDSHAKE_SWEEP = 40;
  localparam int FABRIC_DONE_SWEEP = 12;
  localparam int FABRIC_HANDSHAKE_SWEEP = 12;
  localparam int START_JOB = 16 + DONE_SWEEP;
  localparam int FLUSH_JOB = START_JOB + 1;
  localparam int RANDOM_ROUNDS = 9;
  localparam int ABANDON_JOB = 15 + FABRIC_DONE_SWEEP + 1;

  localparam logic [3:0] TAG_JOB = 4'd1;
  localparam logic [3:0] TAG_BASE = 4'd2;
  localparam logic [3:0] TAG_BEAT = 4'd3;
  localparam logic [3:0] TAG_OLD = 4'd4;
  localparam logic [3:0] TAG_EXPECT = 4'd5;
  localparam logic [3:0] TAG_END = 4'd15;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SIZE = 12'h00C;
  localparam logic [11:0] REG_RECT_COLS = 12'h010;
  localparam logic [11:0] REG_RECT_ROWS = 12'h014;
  localparam logic [11:0] REG_ENTRIES = 12'h018;
  localparam logic [11:0] REG_BASE = 12'h100;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
  localparam logic [31:0] CTRL_FLUSHED = 32'h4;

  localparam logic [31:0] ST_BUSY = 32'h001;
  localparam logic [31:0] ST_DONE = 32'h002;
  localparam logic [31:0] ST_ORDER = 32'h004;
  localparam logic [31:0] ST_TLAST = 32'h008;
  localparam logic [31:0] ST_AXI = 32'h010;
  localparam logic [31:0] ST_START = 32'h020;
  localparam logic [31:0] ST_CONFIG = 32'h040;
  localparam logic [31:0] ST_DRAINING = 32'h080;
  localparam logic [31:0] ST_CORE_RESET = 32'h100;
  localparam logic [31:0] ST_CLEAR = 32'h07E;

  localparam int FULL_RATE = 0;
  localparam int QUARTER_RATE = 1;
  localparam int RANDOM_GAPS = 2;

  // design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         ahb_hresetn;
  logic         tile_tvalid;
  logic         tile_tready;
  logic [511:0] tile_tdata;
  logic [19:0]  tile_tuser;
  logic         tile_tlast;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq_done;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  coot_hzp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .tile_tvalid   (tile_tvalid),
    .tile_tready   (tile_tready),
    .tile_tdata    (tile_tdata),
    .tile_tuser    (tile_tuser),
    .tile_tlast    (tile_tlast),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq_done      (irq_done),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run selection and clocks
  string test_name;
  real core_period;
  real watchdog_ns;

  // the fabric clock runs 0.075% slow against 4 ns so that its phase to the
  // core clock sweeps every value during a run
  initial begin
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.377;
    forever begin
      #2.001 fabric_clk = 1'b1;
      #2.002 fabric_clk = 1'b0;
    end
  end

  longint cycle;
  always @(posedge core_clk) cycle <= cycle + 1;

  // errors and verdict
  int errors;
  bit trace;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns || watchdog_ns == 0.0) begin
      #1000;
    end
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // job files
  logic [539:0] records [0:RECORDS-1];
  int record_count;
  int job_count;
  int job_width [MAX_JOBS];
  int job_height [MAX_JOBS];
  int job_col_first [MAX_JOBS];
  int job_col_last [MAX_JOBS];
  int job_row_first [MAX_JOBS];
  int job_row_last [MAX_JOBS];
  int job_levels [MAX_JOBS];
  int job_entries [MAX_JOBS];
  int job_tiles [MAX_JOBS];
  int job_first_tile [MAX_JOBS];
  int job_first_old [MAX_JOBS];
  int job_olds [MAX_JOBS];
  int job_first_expect [MAX_JOBS];
  int job_expects [MAX_JOBS];
  bit job_order_error [MAX_JOBS];
  bit job_tlast_error [MAX_JOBS];
  logic [39:0] job_base [MAX_JOBS*LEVELS];
  int tile_count;
  int tile_record [MAX_TILES];
  int tile_beats [MAX_TILES];
  int tile_job [MAX_TILES];
  longint tile_first_edge [MAX_TILES];
  longint tile_last_edge [MAX_TILES];
  real tile_time [MAX_TILES];

  // memory model, keyed by address bits 39:3
  logic [63:0] memory [logic [36:0]];
  int          entry_job [logic [36:0]];
  logic [63:0] entry_value [logic [36:0]];
  bit          entry_written [logic [36:0]];
  longint      entry_edge [logic [36:0]];
  int          entry_index [logic [36:0]];
  int          entry_level [logic [36:0]];
  int          old_job [logic [36:0]];
  int          old_level [logic [36:0]];
  bit          old_seen [logic [36:0]];
  int          beat_reads [logic [36:0]];
  int          last_write_index [MAX_JOBS*LEVELS];
  logic [36:0] last_read_key [MAX_JOBS*LEVELS];

  int entries_acked [MAX_JOBS];
  real last_ack_time [MAX_JOBS];

  function automatic string place_of(input logic [539:0] record);
    return $sformatf("level %0d row %0d column %0d", record[7:4], record[16:8], record[25:17]);
  endfunction

  // a later file goes after the records, jobs and tiles already loaded
  task automatic load_cases(input string name);
    string path;
    int index;
    int job;
    int first_job;
    int first_tile;
    logic [539:0] record;
    logic [36:0] key;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, records, record_count);
    job = -1;
    first_job = job_count;
    first_tile = tile_count;
    index = record_count;
    forever begin
      if (index >= RECORDS) begin
        fail($sformatf("%s holds no end record", path));
        break;
      end
      record = records[index];
      if ($isunknown(record[3:0])) begin
        fail($sformatf("%s is unreadable at record %0d", path, index));
        break;
      end
      if (record[3:0] == TAG_END) begin
        break;
      end
      case (record[3:0])
        TAG_JOB: begin
          job = job_count;
          job_count++;
          job_width[job] = int'(record[16:4]);
          job_height[job] = int'(record[29:17]);
          job_col_first[job] = int'(record[38:30]);
          job_col_last[job] = int'(record[47:39]);
          job_row_first[job] = int'(record[56:48]);
          job_row_last[job] = int'(record[65:57]);
          job_levels[job] = int'(record[69:66]);
          job_entries[job] = int'(record[89:70]);
          job_tiles[job] = int'(record[109:90]);
          job_olds[job] = int'(record[149:130]);
          job_expects[job] = int'(record[169:150]);
          job_order_error[job] = record[170];
          job_tlast_error[job] = record[171];
          job_first_tile[job] = tile_count;
          job_first_old[job] = -1;
          job_first_expect[job] = -1;
          entries_acked[job] = 0;
          last_ack_time[job] = 0.0;
          for (int level = 0; level < LEVELS; level++) begin
            last_write_index[job*LEVELS + level] = -1;
            last_read_key[job*LEVELS + level] = '0;
          end
        end
        TAG_BASE: begin
          job_base[job*LEVELS + int'(record[7:4])] = record[47:8];
        end
        TAG_BEAT: begin
          if (record[5]) begin
            tile_record[tile_count] = index;
            tile_beats[tile_count] = 0;
            tile_job[tile_count] = job;
            tile_first_edge[tile_count] = -1;
            tile_last_edge[tile_count] = -1;
            tile_time[tile_count] = 0.0;
            tile_count++;
          end
          tile_beats[tile_count-1]++;
        end
        TAG_OLD: begin
          if (job_first_old[job] < 0) begin
            job_first_old[job] = index;
          end
          key = record[48:12];
          memory[key] = record[112:49];
          if (record[4]) begin
            old_job[key] = job;
            old_level[key] = int'(record[8:5]);
            old_seen[key] = 1'b0;
          end
        end
        TAG_EXPECT: begin
          if (job_first_expect[job] < 0) begin
            job_first_expect[job] = index;
          end
          key = record[65:29];
          entry_job[key] = job;
          entry_value[key] = record[129:66];
          entry_written[key] = 1'b0;
          entry_index[key] = index;
          entry_level[key] = int'(record[7:4]);
        end
        default: begin
          fail($sformatf("%s has an unknown record at %0d", path, index));
        end
      endcase
      index++;
    end
    $display("loaded %s: %0d jobs, %0d tiles, %0d records", path, job_count - first_job, tile_count - first_tile,
             index - record_count);
    record_count = index + 1;
  endtask

  function automatic logic [39:0] base_of(input int job, input int level);
    return job_base[job*LEVELS + level];
  endfunction

  // bench state shared by the monitors and the sequence
  bit checks_on;
  bit tready_allowed;
  longint tready_grace_until;
  bit drain_allowed;
  bit drain_expected;
  bit expect_tready_low;
  bit both_reset_active;
  bit zero_strobes_allowed;
  bit irq_allowed;
  int current_job;
  longint aw_wait_cycles;
  longint rst_low_run;
  longint rst_high_run;
  bit core_reset_window;
  bit first_cycle_check;
  bit busy_at_reset_end;
  int drain_generation;
  int drain_end_generation;
  int sweep_offset;

  // AXI slave memory

  int aw_ready_pct;
  int w_ready_pct;
  int ar_ready_pct;
  bit aw_hold;
  bit w_hold;
  bit ar_hold;
  int b_latency;
  int b_jitter;
  int r_latency;
  int r_jitter;
  int r_gap_pct;
  longint b_error_at;
  longint r_error_at;
  bit respond_now;
  longint writes_done;
  longint read_beats_done;
  bit slave_flush;

  typedef struct packed {
    logic [39:0] address;
    logic [63:0] first;
  } address_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic [63:0]  first;
  } write_t;

  typedef struct packed {
    logic [63:0] due;
    logic [1:0]  resp;
    logic [7:0]  count;
    logic [7:0]  job;
  } response_t;

  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
    logic [3:0]  id;
    logic [63:0] due;
  } read_t;

  address_t  aw_queue [$];
  write_t    w_queue [$];
  response_t b_queue [$];
  read_t     r_queue [$];
  int        r_beat;
  longint    b_last_due;
  longint    r_last_due;
  longint    writes_outstanding;

  bit        aw_active;
  longint    aw_first;
  bit        w_active;
  longint    w_first;
  int        b_stall;
  int        r_stall;

  function automatic logic [63:0] read_word(input logic [36:0] key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return {~key[31:0], key[31:0] ^ 32'h80000000};
  endfunction

  // a beat may be read again by the next burst of its level only when both
  // of its entries are needed, since each burst then takes its own half
  function automatic void note_beat(input logic [36:0] key);
    bit low;
    bit high;
    int slot;
    low = old_job.exists(key);
    high = old_job.exists(key | 37'd1);
    if (!low && !high) begin
      fail($sformatf("read beat at %h carries no entry that a job needs", {key, 3'b000}));
      return;
    end
    slot = low ? old_job[key] * LEVELS + old_level[key] : old_job[key | 37'd1] * LEVELS + old_level[key | 37'd1];
    if (beat_reads.exists(key)) begin
      beat_reads[key]++;
    end else begin
      beat_reads[key] = 1;
    end
    if (beat_reads[key] > 2) begin
      fail($sformatf("read beat at %h read by %0d bursts", {key, 3'b000}, beat_reads[key]));
    end else if (beat_reads[key] == 2 && !(low && high)) begin
      fail($sformatf("read beat at %h read twice with only one needed entry", {key, 3'b000}));
    end
    if (key < last_read_key[slot]) begin
      fail($sformatf("read beat at %h of level %0d follows %h, out of raster order", {key, 3'b000},
                     slot % LEVELS, {last_read_key[slot], 3'b000}));
    end
    last_read_key[slot] = key;
    if (low) old_seen[key] = 1'b1;
    if (high) old_seen[key | 37'd1] = 1'b1;
  endfunction

  function automatic void perform_write(input address_t request, input write_t beat);
    logic [36:0] key;
    logic [7:0] strobes;
    int count;
    int job;
    longint due;
    response_t response;
    count = 0;
    job = 255;
    if (!(beat.strobe inside {16'h00FF, 16'hFF00, 16'hFFFF, 16'h0000})) begin
      fail($sformatf("WSTRB %h at %h is none of 00FF, FF00 and FFFF", beat.strobe, request.address));
    end
    if (beat.strobe == 16'h0000 && !zero_strobes_allowed) begin
      fail($sformatf("a write to %h has no strobes outside the completion after a core reset", request.address));
    end
    for (int half = 0; half < 2; half++) begin
      strobes = beat.strobe[8*half +: 8];
      key = {request.address[39:4], half[0]};
      if (strobes == 8'h00) begin
        continue;
      end
      if (strobes != 8'hFF) begin
        continue;
      end
      if (!entry_job.exists(key)) begin
        fail($sformatf("write to %h, which holds no entry of a job", {key, 3'b000}));
        continue;
      end
      if (entry_written[key]) begin
        fail($sformatf("entry at %h of job %0d written twice", {key, 3'b000}, entry_job[key]));
        continue;
      end
      if (entry_index[key] <= last_write_index[entry_job[key]*LEVELS + entry_level[key]]) begin
        fail($sformatf("job %0d level %0d entry at %h written out of raster order", entry_job[key], entry_level[key],
                       {key, 3'b000}));
      end
      last_write_index[entry_job[key]*LEVELS + entry_level[key]] = entry_index[key];
      entry_written[key] = 1'b1;
      entry_edge[key] = (request.first < beat.first) ? longint'(request.first) : longint'(beat.first);
      if (beat.data[64*half +: 64] !== entry_value[key]) begin
        fail($sformatf("job %0d entry at %h written as %h, expected %h", entry_job[key], {key, 3'b000},
                       beat.data[64*half +: 64], entry_value[key]));
      end
      memory[key] = beat.data[64*half +: 64];
      if (job != 255 && job != entry_job[key]) begin
        fail($sformatf("one write at %h carries entries of two jobs", request.address));
      end
      job = entry_job[key];
      count++;
    end
    due = cycle + longint'(b_latency) + ((b_jitter > 0) ? longint'($urandom_range(b_jitter)) : 0);
    if (due < b_last_due) begin
      due = b_last_due;
    end
    b_last_due = due;
    response.due = due;
    response.resp = (writes_done == b_error_at) ? 2'b10 : 2'b00;
    response.count = count[7:0];
    response.job = job[7:0];
    b_queue.push_back(response);
    writes_done++;
  endfunction

  always @(posedge core_clk) begin
    response_t response;
    read_t request;
    address_t address_entry;
    write_t write_entry;
    logic [39:0] beat_address;
    logic [36:0] key;
    bit b_stalled;
    bit r_stalled;
    longint due;

    if (slave_flush) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      r_beat = 0;
      aw_active = 1'b0;
      w_active = 1'b0;
      writes_outstanding = 0;
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
    end else if (checks_on) begin

      // write address
      if (m_axi_awvalid === 1'b1 && !aw_active) begin
        aw_active = 1'b1;
        aw_first = cycle;
      end
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        if (m_axi_awid !== 4'd0 || m_axi_awlen !== 8'd0 || m_axi_awsize !== 3'd4 || m_axi_awburst !== 2'd1 ||
            m_axi_awcache !== 4'b0011 || m_axi_awprot !== 3'b000 || m_axi_awaddr[3:0] !== 4'd0) begin
          fail($sformatf("AW at %h has id %0d len %0d size %0d burst %0d cache %b prot %b", m_axi_awaddr, m_axi_awid,
                         m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot));
        end
        if (trace) $display("%0.1f AW %h", $realtime, m_axi_awaddr);
        address_entry.address = m_axi_awaddr;
        address_entry.first = aw_first;
        aw_queue.push_back(address_entry);
        aw_active = 1'b0;
        writes_outstanding++;
        if (writes_outstanding > 16) begin
          fail($sformatf("%0d writes outstanding, more than 16", writes_outstanding));
        end
      end

      // write data
      if (m_axi_wvalid === 1'b1 && !w_active) begin
        w_active = 1'b1;
        w_first = cycle;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        if (m_axi_wlast !== 1'b1) begin
          fail("WLAST low on a single-beat write");
        end
        write_entry.data = m_axi_wdata;
        write_entry.strobe = m_axi_wstrb;
        write_entry.first = w_first;
        w_queue.push_back(write_entry);
        w_active = 1'b0;
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        perform_write(aw_queue.pop_front(), w_queue.pop_front());
      end

      // write response
      b_stalled = m_axi_bvalid && !m_axi_bready;
      if (m_axi_bvalid && m_axi_bready) begin
        response = b_queue.pop_front();
        writes_outstanding--;
        if (response.job != 8'd255) begin
          entries_acked[response.job] += int'(response.count);
          if (entries_acked[response.job] == job_entries[response.job]) begin
            last_ack_time[response.job] = $realtime;
          end
        end
      end
      if (!b_stalled) begin
        if (b_queue.size() > 0 && (b_queue[0].due <= cycle || respond_now)) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= b_queue[0].resp;
          m_axi_bid <= 4'd0;
        end else begin
          m_axi_bvalid <= 1'b0;
          m_axi_bresp <= 2'b11;
          m_axi_bid <= 4'hF;
        end
      end

      // read address
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (m_axi_arid !== 4'd1 || m_axi_arsize !== 3'd4 || m_axi_arburst !== 2'd1 || m_axi_arcache !== 4'b0011 ||
            m_axi_arprot !== 3'b000 || m_axi_araddr[3:0] !== 4'd0 || m_axi_arlen > 8'd15) begin
          fail($sformatf("AR at %h has id %0d len %0d size %0d burst %0d cache %b prot %b", m_axi_araddr, m_axi_arid,
                         m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
        end
        if ({1'b0, m_axi_araddr[11:0]} + 13'd16 * ({5'd0, m_axi_arlen} + 13'd1) > 13'h1000) begin
          fail($sformatf("read burst at %h of %0d beats crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen + 1));
        end
        due = cycle + longint'(r_latency) + ((r_jitter > 0) ? longint'($urandom_range(r_jitter)) : 0);
        if (due < r_last_due) begin
          due = r_last_due;
        end
        r_last_due = due;
        if (trace) $display("%0.1f AR %h len %0d", $realtime, m_axi_araddr, m_axi_arlen);
        request.address = m_axi_araddr;
        request.length = m_axi_arlen;
        request.id = m_axi_arid;
        request.due = due;
        r_queue.push_back(request);
      end

      // read data
      r_stalled = m_axi_rvalid && !m_axi_rready;
      if (m_axi_rvalid && m_axi_rready) begin
        read_beats_done++;
        if (m_axi_rlast) begin
          void'(r_queue.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if (!r_stalled) begin
        if (r_queue.size() > 0 && (r_queue[0].due <= cycle || respond_now) && $urandom_range(99) >= r_gap_pct) begin
          beat_address = r_queue[0].address + 40'(16 * r_beat);
          key = {beat_address[39:4], 1'b0};
          note_beat(key);
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= {read_word(key | 37'd1), read_word(key)};
          m_axi_rresp <= (read_beats_done == r_error_at) ? 2'b10 : 2'b00;
          m_axi_rlast <= (r_beat == int'(r_queue[0].length));
          m_axi_rid <= r_queue[0].id;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= {4{32'hDEADBEEF}};
          m_axi_rresp <= 2'b11;
          m_axi_rlast <= 1'b0;
          m_axi_rid <= 4'hF;
        end
      end

      // ready back-pressure
      m_axi_awready <= !aw_hold && ($urandom_range(99) < aw_ready_pct);
      m_axi_wready <= !w_hold && ($urandom_range(99) < w_ready_pct);
      m_axi_arready <= !ar_hold && ($urandom_range(99) < ar_ready_pct);
    end
  end

  // core-side monitor: AXI stability, reset behaviour, tile_tready rules

  bit aw_prev_valid;
  bit aw_prev_ready;
  logic [63:0] aw_prev_payload;
  bit w_prev_valid;
  bit w_prev_ready;
  logic [144:0] w_prev_payload;
  bit ar_prev_valid;
  bit ar_prev_ready;
  logic [63:0] ar_prev_payload;
  bit tv_prev;
  bit tv_prev2;
  bit tv_prev3;
  bit tr_prev;
  longint tile_beats_taken;

  always @(posedge core_clk) begin
    logic [63:0] aw_payload;
    logic [144:0] w_payload;
    logic [63:0] ar_payload;
    bit window;
    bit out_of_reset;

    // the pin as the reset synchronizer samples it
    if (core_rst_n === 1'b0) begin
      rst_low_run = rst_low_run + 1;
      rst_high_run = 0;
    end else begin
      rst_high_run = rst_high_run + 1;
    end
    window = (rst_low_run >= 5 && core_rst_n === 1'b0) || (rst_high_run <= 3 && rst_low_run >= 5);
    out_of_reset = rst_high_run >= 4;
    if (rst_high_run > 3) begin
      rst_low_run = 0;
    end
    core_reset_window = window;

    aw_payload = {m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_payload = {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot};

    if (checks_on && !both_reset_active) begin

      // an offer stays, unchanged, until it is taken
      if (aw_prev_valid && !aw_prev_ready) begin
        if (m_axi_awvalid !== 1'b1) begin
          fail("AWVALID withdrawn before AWREADY");
        end else if (aw_payload !== aw_prev_payload) begin
          fail("AW payload changed while AWVALID waited");
        end
      end
      if (w_prev_valid && !w_prev_ready) begin
        if (m_axi_wvalid !== 1'b1) begin
          fail("WVALID withdrawn before WREADY");
        end else if (w_payload !== w_prev_payload) begin
          fail("W payload changed while WVALID waited");
        end
      end
      if (ar_prev_valid && !ar_prev_ready) begin
        if (m_axi_arvalid !== 1'b1) begin
          fail("ARVALID withdrawn before ARREADY");
        end else if (ar_payload !== ar_prev_payload) begin
          fail("AR payload changed while ARVALID waited");
        end
      end

      // nothing new while the core is in reset
      if (window) begin
        if (tile_tready !== 1'b0) fail("tile_tready high during a core reset");
        if (m_axi_bready !== 1'b0) fail("BREADY high during a core reset");
        if (m_axi_rready !== 1'b0) fail("RREADY high during a core reset");
        if (m_axi_awvalid === 1'b1 && !aw_prev_valid) fail("new AW offered during a core reset");
        if (m_axi_wvalid === 1'b1 && !w_prev_valid) fail("new W offered during a core reset");
        if (m_axi_arvalid === 1'b1 && !ar_prev_valid) fail("new AR offered during a core reset");
      end else if (out_of_reset) begin
        if (m_axi_bready !== 1'b1) fail("BREADY low out of reset");
        if (m_axi_rready !== 1'b1) fail("RREADY low out of reset");
        if (drain_expected && tile_tready !== 1'b1) fail("tile_tready low during the drain");
      end

      // what waited through a core reset is taken at the first edge out of it
      if (first_cycle_check && rst_high_run == 4) begin
        if (!(m_axi_bvalid && m_axi_bready === 1'b1)) fail("a waiting write response was not taken in the first cycle out of reset");
        if (!(m_axi_rvalid && m_axi_rready === 1'b1)) fail("waiting read data was not taken in the first cycle out of reset");
        if (!(tile_tvalid && tile_tready === 1'b1)) fail("a waiting beat was not taken in the first cycle out of reset");
        first_cycle_check = 1'b0;
      end

      // tile stream
      if (tile_tready === 1'b1 && !tready_allowed && !drain_allowed && cycle > tready_grace_until) begin
        fail("tile_tready high outside a job");
      end
      if (tile_tready === 1'b1 && tile_tvalid && !tready_allowed && !drain_allowed) begin
        fail("a beat was taken outside a job");
      end
      if (tile_tready === 1'b1 && !tr_prev && !drain_allowed && !(tv_prev || tv_prev2 || tv_prev3)) begin
        fail("tile_tready rose with no tile_tvalid before it");
      end
      if (expect_tready_low && tile_tready !== 1'b0) begin
        fail("tile_tready high at idle");
      end
    end

    if (m_axi_awvalid === 1'b1 && !m_axi_awready) begin
      aw_wait_cycles = aw_wait_cycles + 1;
    end else begin
      aw_wait_cycles = 0;
    end
    if (tile_tvalid && tile_tready === 1'b1) begin
      tile_beats_taken = tile_beats_taken + 1;
    end

    aw_prev_valid = (m_axi_awvalid === 1'b1) && !both_reset_active;
    aw_prev_ready = m_axi_awready;
    aw_prev_payload = aw_payload;
    w_prev_valid = (m_axi_wvalid === 1'b1) && !both_reset_active;
    w_prev_ready = m_axi_wready;
    w_prev_payload = w_payload;
    ar_prev_valid = (m_axi_arvalid === 1'b1) && !both_reset_active;
    ar_prev_ready = m_axi_arready;
    ar_prev_payload = ar_payload;
    tv_prev3 = tv_prev2;
    tv_prev2 = tv_prev;
    tv_prev = tile_tvalid;
    tr_prev = (tile_tready === 1'b1);
  end

  // fabric-side monitor: interrupt and reset behaviour of the AHB slave

  bit irq_prev;
  bit irq_allowed_then;
  bit hresetn_prev;
  real irq_rise_time;

  always @(posedge fabric_clk) begin
    if (checks_on) begin
      if (!ahb_hresetn && !hresetn_prev && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq_done !== 1'b0)) begin
        fail("HREADYOUT low, HRESP high or irq_done high while ahb_hresetn is low");
      end
      // the rise was registered on the previous edge, so judge it by the permission of then
      if (irq_done === 1'b1 && !irq_prev) begin
        irq_rise_time = $realtime;
        if (!irq_allowed_then) begin
          fail("irq_done rose with no job done");
        end else if (current_job >= 0 && entries_acked[current_job] != job_entries[current_job]) begin
          fail($sformatf("irq_done rose with %0d of %0d entries of job %0d acknowledged", entries_acked[current_job],
                         job_entries[current_job], current_job));
        end
      end
    end
    irq_prev = (irq_done === 1'b1);
    irq_allowed_then = irq_allowed;
    hresetn_prev = ahb_hresetn;
  end

  // AHB-Lite master

  logic        seq_write [8];
  logic [11:0] seq_address [8];
  logic [31:0] seq_data [8];
  logic [2:0]  seq_size [8];
  logic [31:0] seq_read [8];
  bit          seq_error [8];
  int          seq_waits [8];
  bit          seq_error_first [8];

  task automatic ahb_drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = seq_address[index];
    ahb_hwrite = seq_write[index];
    ahb_hsize = seq_size[index];
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endtask

  // back-to-back transfers, each address phase overlapping the previous data
  // phase; with immediate set, the first address phase is driven at once
  task automatic ahb_run(input int count, input bit immediate);
    int guard;
    if (!immediate) begin
      @(negedge fabric_clk);
    end
    ahb_drive_address(0);
    for (int i = 0; i < count; i++) begin
      @(negedge fabric_clk);
      ahb_hwdata = seq_write[i] ? seq_data[i] : 32'($urandom);
      if (i + 1 < count) begin
        ahb_drive_address(i + 1);
      end else begin
        ahb_drive_idle();
      end
      seq_waits[i] = 0;
      seq_error[i] = 1'b0;
      seq_error_first[i] = 1'b0;
      guard = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          seq_error_first[i] = 1'b1;
        end
        seq_waits[i]++;
        guard++;
        if (guard > 20000) begin
          fail($sformatf("AHB transfer to %h never completed", seq_address[i]));
          finish_run();
        end
        @(negedge fabric_clk);
      end
      seq_error[i] = (ahb_hresp === 1'b1);
      seq_read[i] = ahb_hrdata;
    end
  endtask

  task automatic ahb_write_waits(input logic [11:0] address, input logic [31:0] data, output int waits);
    seq_write[0] = 1'b1;
    seq_address[0] = address;
    seq_data[0] = data;
    seq_size[0] = 3'd2;
    ahb_run(1, 1'b0);
    waits = seq_waits[0];
    if (seq_error[0]) begin
      fail($sformatf("AHB write to %h got an ERROR response", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    ahb_write_waits(address, data, waits);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    seq_write[0] = 1'b0;
    seq_address[0] = address;
    seq_size[0] = 3'd2;
    ahb_run(1, 1'b0);
    data = seq_read[0];
    if (seq_error[0]) begin
      fail($sformatf("AHB read of %h got an ERROR response", address));
    end
    if (seq_waits[0] != 0) begin
      fail($sformatf("AHB read of %h waited %0d cycles", address, seq_waits[0]));
    end
    if ($isunknown(data)) begin
      fail($sformatf("AHB read of %h returned %h", address, data));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task automatic wait_fabric(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // poll STATUS until the bits under mask equal value
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    int tries;
    tries = 0;
    read_status(status);
    while ((status & mask) != value) begin
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        return;
      end
      wait_fabric(4);
      read_status(status);
    end
  endtask

  // jobs

  function automatic logic [31:0] size_word(input int job);
    return {3'b000, 13'(job_height[job]), 3'b000, 13'(job_width[job])};
  endfunction

  function automatic logic [31:0] cols_word(input int job);
    return {7'd0, 9'(job_col_last[job]), 7'd0, 9'(job_col_first[job])};
  endfunction

  function automatic logic [31:0] rows_word(input int job);
    return {7'd0, 9'(job_row_last[job]), 7'd0, 9'(job_row_first[job])};
  endfunction

  // the configuration writes of a job, back to back after an optional first transfer
  task automatic load_configuration(input int job, input int offset);
    logic [39:0] base;
    int index;
    index = offset;
    seq_write[index] = 1'b1; seq_size[index] = 3'd2; seq_address[index] = REG_SIZE; seq_data[index] = size_word(job);
    index++;
    seq_write[index] = 1'b1; seq_size[index] = 3'd2; seq_address[index] = REG_RECT_COLS; seq_data[index] = cols_word(job);
    index++;
    seq_write[index] = 1'b1; seq_size[index] = 3'd2; seq_address[index] = REG_RECT_ROWS; seq_data[index] = rows_word(job);
  endtask

  task automatic configure(input int job);
    logic [39:0] base;
    load_configuration(job, 0);
    ahb_run(3, 1'b0);
    for (int level = 0; level < LEVELS; level++) begin
      base = base_of(job, level);
      seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_BASE + 12'(8 * level); seq_data[0] = base[31:0];
      seq_write[1] = 1'b1; seq_size[1] = 3'd2; seq_address[1] = REG_BASE + 12'(8 * level + 4);
      seq_data[1] = {24'd0, base[39:32]};
      ahb_run(2, 1'b0);
    end
    for (int i = 0; i < 3; i++) begin
      if (seq_error[i]) fail("configuration write got an ERROR response");
    end
  endtask

  task automatic check_configuration(input int job, input string what);
    logic [39:0] base;
    expect_read(REG_SIZE, 32'h1FFF1FFF, size_word(job), what);
    expect_read(REG_RECT_COLS, 32'h01FF01FF, cols_word(job), what);
    expect_read(REG_RECT_ROWS, 32'h01FF01FF, rows_word(job), what);
    for (int level = 0; level < LEVELS; level++) begin
      base = base_of(job, level);
      expect_read(REG_BASE + 12'(8 * level), 32'hFFFFFFFF, {base[31:4], 4'd0}, what);
      expect_read(REG_BASE + 12'(8 * level + 4), 32'h000000FF, {24'd0, base[39:32]}, what);
    end
  endtask

  task automatic arm_job(input int job);
    current_job = job;
    zero_strobes_allowed = 1'b0;
    tready_allowed = 1'b1;
  endtask

  task automatic start_job(input int job, input bit irq);
    logic [31:0] status;
    arm_job(job);
    ahb_write(REG_CTRL, CTRL_START | (irq ? CTRL_IRQ_EN : 32'h0));
    read_status(status);
    if ((status & (ST_START | ST_CONFIG | ST_BUSY)) != ST_BUSY) begin
      fail($sformatf("start of job %0d: STATUS %h in the next transfer", job, status));
    end
  endtask

  // tile source: an AXI4-Stream master that never withdraws TVALID
  bit source_busy;
  bit source_abort;
  bit source_kill;
  bit source_first_offered;
  bit source_mid_tile;
  int source_tiles_sent;

  task automatic drive_beat(input int index);
    logic [539:0] record;
    record = records[index];
    tile_tdata = record[537:26];
    tile_tuser = record[25:6];
    tile_tlast = record[4];
    tile_tvalid = 1'b1;
  endtask

  task automatic send_tiles(input int job, input int mode);
    int first;
    int last;
    longint next_start;
    int gap;
    source_busy = 1'b1;
    source_tiles_sent = 0;
    first = job_first_tile[job];
    last = first + job_tiles[job];
    next_start = 0;
    @(negedge core_clk);
    for (int tile = first; tile < last; tile++) begin
      if (source_abort || source_kill) begin
        break;
      end
      if (mode == QUARTER_RATE) begin
        while (cycle < next_start) begin
          tile_tvalid = 1'b0;
          @(negedge core_clk);
        end
        next_start = cycle + 16;
      end
      if (mode == RANDOM_GAPS && $urandom_range(99) < 40) begin
        gap = $urandom_range(1, 6);
        tile_tvalid = 1'b0;
        repeat (gap) @(negedge core_clk);
        if (source_abort || source_kill) begin
          break;
        end
      end
      for (int beat = 0; beat < tile_beats[tile]; beat++) begin
        drive_beat(tile_record[tile] + beat);
        source_first_offered = (beat == 0);
        source_mid_tile = (beat > 0);
        while (tile_tready !== 1'b1) begin
          @(negedge core_clk);
          if (source_kill) begin
            tile_tvalid = 1'b0;
            source_first_offered = 1'b0;
            source_mid_tile = 1'b0;
            source_busy = 1'b0;
            return;
          end
        end
        if (beat == 0) begin
          tile_first_edge[tile] = cycle + 1;
          tile_time[tile] = $realtime + core_period / 2.0;
        end
        tile_last_edge[tile] = cycle + 1;
        @(negedge core_clk);

        // the job's part of the stream ends once its last beat is taken
        if (beat + 1 == tile_beats[tile] && tile + 1 == last) begin
          tready_allowed = 1'b0;
          tready_grace_until = cycle + 1;
        end
        if (source_kill) begin
          break;
        end
        if (mode == RANDOM_GAPS && beat + 1 < tile_beats[tile] && $urandom_range(99) < 20) begin
          tile_tvalid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge core_clk);
        end
      end
      source_tiles_sent++;
      source_mid_tile = 1'b0;
      source_first_offered = 1'b0;
      if (source_kill) begin
        break;
      end
    end
    tile_tvalid = 1'b0;
    source_first_offered = 1'b0;
    source_mid_tile = 1'b0;
    source_busy = 1'b0;
  endtask

  task automatic wait_source(input int limit);
    int count;
    count = 0;
    while (source_busy) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail("the tile source never finished");
        return;
      end
    end
  endtask

  // an aborted run of a job may have read its old entries; a later run reads them again
  function automatic void forget_reads(input int job);
    logic [539:0] record;
    logic [36:0] key;
    for (int i = 0; i < job_olds[job]; i++) begin
      record = records[job_first_old[job] + i];
      key = record[48:12];
      if (beat_reads.exists(key & ~37'd1)) begin
        beat_reads.delete(key & ~37'd1);
      end
      if (record[4]) begin
        old_seen[key] = 1'b0;
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      last_read_key[job*LEVELS + level] = '0;
    end
  endfunction

  task automatic check_memory(input int job);
    logic [539:0] record;
    logic [36:0] key;
    int missing;
    int unread;
    missing = 0;
    for (int i = 0; i < job_expects[job]; i++) begin
      record = records[job_first_expect[job] + i];
      key = record[65:29];
      if (!entry_written[key]) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("job %0d never wrote %s at %h", job, place_of(record), record[65:26]));
        end
      end
    end
    unread = 0;
    for (int i = 0; i < job_olds[job]; i++) begin
      record = records[job_first_old[job] + i];
      key = record[48:12];
      if (record[4] && !old_seen[key]) begin
        unread++;
        if (unread <= 5) begin
          fail($sformatf("job %0d never read the old entry at %h", job, record[48:9]));
        end
      end
    end
    if (missing > 5 || unread > 5) begin
      fail($sformatf("job %0d left %0d entries unwritten and %0d old entries unread", job, missing, unread));
    end
  endtask

  // waits for the done of a started job and checks its status, count and memory
  task automatic wait_done(input int job, input bit irq, input logic [31:0] errors_expected, input int limit);
    logic [31:0] status;
    logic [31:0] entries;
    int count;
    count = 0;
    irq_allowed = irq;
    if (irq) begin
      while (irq_done !== 1'b1) begin
        @(negedge fabric_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("no irq_done for job %0d after %0d fabric cycles (%0d of %0d entries acknowledged)", job, limit,
                         entries_acked[job], job_entries[job]));
          irq_allowed = 1'b0;
          return;
        end
      end
    end else begin
      poll_status(ST_DONE, ST_DONE, limit / 8, $sformatf("done of job %0d", job), status);
    end
    if (entries_acked[job] != job_entries[job]) begin
      fail($sformatf("job %0d done with %0d of %0d entries acknowledged", job, entries_acked[job], job_entries[job]));
    end
    poll_status(ST_BUSY, 32'h0, 50, $sformatf("idle after job %0d", job), status);
    if ((status & 32'h1FE) != (ST_DONE | errors_expected)) begin
      fail($sformatf("job %0d ends with STATUS %h, expected %h", job, status, ST_DONE | errors_expected));
    end
    ahb_read(REG_ENTRIES, entries);
    if (entries[19:0] != 20'(job_entries[job])) begin
      fail($sformatf("ENTRIES reads %0d after job %0d, expected %0d", entries[19:0], job, job_entries[job]));
    end
    ahb_write(REG_STATUS, ST_CLEAR);
    read_status(status);
    if ((status & ST_CLEAR) != 0) begin
      fail($sformatf("STATUS %h after clearing", status));
    end
    wait_fabric(2);
    if (irq_done !== 1'b0) begin
      fail("irq_done still high after DONE was cleared");
    end
    irq_allowed = 1'b0;
    check_memory(job);
  endtask

  // the job runs to completion in the core, but no done may be reported
  task automatic wait_silent_completion(input int job, input int limit);
    logic [31:0] status;
    int count;
    count = 0;
    while (entries_acked[job] != job_entries[job]) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("job %0d stopped at %0d of %0d entries", job, entries_acked[job], job_entries[job]));
        return;
      end
    end
    poll_status(ST_BUSY, 32'h0, 100, $sformatf("idle after job %0d", job), status);
    wait_fabric(20);
    read_status(status);
    if ((status & ST_DONE) != 0) begin
      fail($sformatf("job %0d reported done although the fabric was reset during it", job));
    end
    check_memory(job);
  endtask

  task automatic run_job(input int job, input int mode);
    configure(job);
    start_job(job, 1'b1);
    fork
      send_tiles(job, mode);
    join_none
    wait_done(job, 1'b1, (job_order_error[job] ? ST_ORDER : 32'h0) | (job_tlast_error[job] ? ST_TLAST : 32'h0), 40000);
    wait_source(1000);
    $display("job %0d: %0d tiles, %0d entries, done at %0.1f ns", job, job_tiles[job], job_entries[job], $realtime);
  endtask

  task automatic slave_defaults();
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    ar_hold = 1'b0;
    b_latency = 10;
    b_jitter = 0;
    r_latency = 10;
    r_jitter = 0;
    r_gap_pct = 0;
    b_error_at = -1;
    r_error_at = -1;
    respond_now = 1'b0;
  endtask

  // resets

  // with stop_source clear, the tile source learns of the reset only when it ends
  task automatic core_reset_pulse(input int cycles, input bit stop_source = 1'b1);
    #(core_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    core_rst_n = 1'b0;
    tready_allowed = 1'b0;
    drain_allowed = 1'b1;
    drain_expected = 1'b1;
    drain_generation++;
    zero_strobes_allowed = 1'b1;
    source_abort = stop_source;
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  // a later core reset starts a drain of its own, which this end leaves alone
  task automatic end_drain_later();
    int generation;
    generation = drain_end_generation;
    wait_core(40);
    if (drain_generation == generation) begin
      drain_allowed = 1'b0;
    end
  endtask

  task automatic end_drain();
    drain_end_generation = drain_generation;
    fork
      end_drain_later();
    join_none
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    @(negedge fabric_clk);
    ahb_drive_idle();
    ahb_hresetn = 1'b0;
    irq_allowed = 1'b0;
    repeat (cycles) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
  endtask

  // both resets
  real fabric_reset_delay;

  task automatic both_reset_core();
    #(core_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    core_rst_n = 1'b0;
    #(core_period * 16);
    core_rst_n = 1'b1;
  endtask

  // an access in the first cycle after the fabric reset ends
  task automatic both_reset_fabric();
    #(fabric_reset_delay);
    @(negedge fabric_clk);
    ahb_drive_idle();
    ahb_hresetn = 1'b0;
    irq_allowed = 1'b0;
    repeat (2) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    seq_write[0] = 1'b0;
    seq_size[0] = 3'd2;
    seq_address[0] = REG_ID;
    ahb_run(1, 1'b1);
    if (seq_error[0] || seq_read[0] !== 32'h485A0110) begin
      fail($sformatf("ID reads %h in the first cycle after both resets", seq_read[0]));
    end
  endtask

  // A system reset: the interconnect and the depth cache are reset with the
  // block. The forked branches are tasks without arguments, because Verilator
  // 5.046 stops in V3Localize under --trace when a branch reads a task variable.
  task automatic both_reset_pulse(input real skew);
    fabric_reset_delay = core_period + skew;
    both_reset_active = 1'b1;
    slave_flush = 1'b1;
    source_kill = 1'b1;
    tready_allowed = 1'b0;
    fork
      both_reset_core();
      both_reset_fabric();
    join
    while (core_rst_n !== 1'b1 || ahb_hresetn !== 1'b1) @(negedge core_clk);
    slave_flush = 1'b0;
    source_kill = 1'b0;
    fork
      begin
        while (core_reset_window) @(negedge core_clk);
        wait_core(3);
        both_reset_active = 1'b0;
      end
    join_none
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    both_reset_active = 1'b1;
    slave_flush = 1'b1;
    wait_fabric(8);
    ahb_hresetn = 1'b1;
    #(core_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    core_rst_n = 1'b1;
    wait_core(6);
    slave_flush = 1'b0;
    checks_on = 1'b1;
    both_reset_active = 1'b0;
  endtask

  // Power-up from whatever the flops hold (the run asks the simulator for a
  // random start): both resets at their minimum lengths, and the bus used from
  // the first cycle after the fabric reset.
  task automatic power_up_minimum();
    logic [31:0] status;
    int tries;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    both_reset_active = 1'b1;
    slave_flush = 1'b1;
    fork
      both_reset_core();
    join_none
    repeat (2) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;

    // ID, CTRL, STATUS, a START and STATUS again, while the core is still in reset
    seq_write[0] = 1'b0; seq_size[0] = 3'd2; seq_address[0] = REG_ID;
    seq_write[1] = 1'b0; seq_size[1] = 3'd2; seq_address[1] = REG_CTRL;
    seq_write[2] = 1'b0; seq_size[2] = 3'd2; seq_address[2] = REG_STATUS;
    seq_write[3] = 1'b1; seq_size[3] = 3'd2; seq_address[3] = REG_CTRL; seq_data[3] = CTRL_START;
    seq_write[4] = 1'b0; seq_size[4] = 3'd2; seq_address[4] = REG_STATUS;
    ahb_run(5, 1'b1);
    if (seq_read[0] !== 32'h485A0110) begin
      fail($sformatf("ID reads %h in the first cycle after power-up", seq_read[0]));
    end
    if (seq_read[1] !== 32'h0) begin
      fail($sformatf("CTRL reads %h after power-up", seq_read[1]));
    end
    if ((seq_read[2] & (ST_BUSY | ST_CORE_RESET | ST_CLEAR)) !== (ST_BUSY | ST_CORE_RESET)) begin
      fail($sformatf("STATUS %h while the core reset of power-up lasts", seq_read[2]));
    end
    if ((seq_read[4] & (ST_START | ST_CONFIG)) !== ST_START) begin
      fail($sformatf("STATUS %h after a START while the core reset of power-up lasts", seq_read[4]));
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq_done !== 1'b0) begin
      fail("AHB outputs or irq_done away from their reset values after power-up");
    end
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    wait_core(6);
    if (tile_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0 ||
        m_axi_bready !== 1'b1 || m_axi_rready !== 1'b1) begin
      fail($sformatf("after power-up tile_tready %b AWVALID %b WVALID %b ARVALID %b BREADY %b RREADY %b", tile_tready,
                     m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
    end
    slave_flush = 1'b0;
    checks_on = 1'b1;
    both_reset_active = 1'b0;

    // reset values once both resets have ended
    ahb_write(REG_STATUS, ST_START);
    tries = 0;
    read_status(status);
    while ((status & 32'h1FF) != 0 && tries < 20) begin
      tries++;
      read_status(status);
    end
    if ((status & 32'h1FF) != 0) begin
      fail($sformatf("STATUS %h after power-up", status));
    end
    expect_read(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after power-up");
    expect_read(REG_ENTRIES, 32'hFFFFFFFF, 32'h0, "ENTRIES after power-up");
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] id;
    int first;
    int last;
    real tile_cycles;
    slave_defaults();
    b_latency = 40;
    r_latency = 40;
    ahb_read(REG_ID, id);
    if (id[31:8] != 24'h485A01) begin
      fail($sformatf("ID reads %h", id));
    end
    $display("FIGURE decode_lanes %0d", id[7:0]);
    run_job(0, FULL_RATE);
    first = job_first_tile[0];
    last = first + job_tiles[0] - 1;
    tile_cycles = real'(tile_first_edge[last] - tile_first_edge[first]) / real'(last - first);
    $display("FIGURE tile_cycles %0.2f", tile_cycles);
    $display("FIGURE window_start_ns %0.3f", tile_time[first + job_tiles[0] / 8]);
    $display("FIGURE window_end_ns %0.3f", tile_time[first + 7 * job_tiles[0] / 8]);
    if (tile_cycles * real'(id[7:0]) > 64.64) begin
      fail($sformatf("%0.2f cycles per tile at %0d lanes is slower than one tile per 64/lanes cycles", tile_cycles,
                     id[7:0]));
    end
  endtask

  task automatic test_idle();
    real start;
    slave_defaults();
    configure(0);
    start_job(0, 1'b1);
    wait_core(50);
    start = $realtime;
    expect_tready_low = 1'b1;
    #2000;
    expect_tready_low = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    fork
      send_tiles(0, FULL_RATE);
    join_none
    wait_done(0, 1'b1, 32'h0, 20000);
    wait_source(100);
  endtask

  task automatic test_quarter();
    int first;
    int count;
    slave_defaults();
    b_latency = 40;
    r_latency = 40;
    run_job(0, QUARTER_RATE);
    first = job_first_tile[0];
    count = job_tiles[0];
    $display("FIGURE quarter_start_ns %0.3f", tile_time[first + count / 8]);
    $display("FIGURE quarter_end_ns %0.3f", tile_time[first + 7 * count / 8]);
    $display("FIGURE quarter_tile_cycles %0.2f",
             real'(tile_first_edge[first + count - 1] - tile_first_edge[first]) / real'(count - 1));
  endtask

  function automatic int level0_latency(input int job, input int entry);
    logic [539:0] record;
    logic [36:0] key;
    int tile;
    record = records[job_first_expect[job] + entry];
    key = record[65:29];
    tile = job_first_tile[job] + entry;
    if (!entry_written[key]) begin
      return -1;
    end
    return int'(entry_edge[key] - tile_last_edge[tile]);
  endfunction

  task automatic test_formats();
    string names [4];
    int latency [6];
    int fastest;
    names[0] = "cleared";
    names[1] = "delta8";
    names[2] = "delta16";
    names[3] = "raw";
    slave_defaults();

    // one tile of each format alone, then a cleared tile and a raw one back to back
    for (int job = 0; job < 4; job++) begin
      run_job(job, FULL_RATE);
      latency[job] = level0_latency(job, 0);
      $display("FIGURE latency_%s %0d", names[job], latency[job]);
    end
    run_job(4, FULL_RATE);
    latency[4] = level0_latency(4, 0);
    latency[5] = level0_latency(4, 1);
    $display("FIGURE latency_cleared_before_raw %0d", latency[4]);
    $display("FIGURE latency_raw_after_cleared %0d", latency[5]);

    // every format reaches AW or W within the limit, and at most one cycle
    // later than the fastest format, since the pipeline is the same
    fastest = latency[0];
    for (int i = 1; i < 6; i++) begin
      if (latency[i] < fastest) fastest = latency[i];
    end
    for (int i = 0; i < 6; i++) begin
      if (latency[i] < 0 || latency[i] > LATENCY_LIMIT) begin
        fail($sformatf("tile %0d of the latency cases: entry on AW or W %0d edges after its last beat, limit %0d", i,
                       latency[i], LATENCY_LIMIT));
      end else if (latency[i] > fastest + 1) begin
        fail($sformatf("tile %0d of the latency cases: %0d edges against %0d for the fastest format", i, latency[i],
                       fastest));
      end
    end

    for (int job = 5; job < job_count; job++) begin
      run_job(job, job == 6 ? FULL_RATE : RANDOM_GAPS);
    end
  endtask

  task automatic test_geometry();
    slave_defaults();
    b_latency = 20;
    for (int job = 0; job < job_count; job++) begin
      run_job(job, FULL_RATE);
    end
  endtask

  task automatic test_partial();
    slave_defaults();
    b_latency = 4;
    r_latency = 1;
    for (int job = 0; job < job_count; job++) begin
      // the wide top-edge job takes its tiles slowly, so reads run far ahead
      run_job(job, (job == 8) ? QUARTER_RATE : (job % 2 == 1) ? RANDOM_GAPS : FULL_RATE);
    end
  endtask

  task automatic test_axi();
    int count;
    int rate_job;

    // slow read answers
    slave_defaults();
    r_latency = 300;
    run_job(0, FULL_RATE);

    // the end of a job under AW and then W back-pressure
    slave_defaults();
    b_latency = 60;
    configure(1);
    start_job(1, 1'b1);
    fork
      send_tiles(1, FULL_RATE);
    join_none
    wait_source(20000);
    aw_hold = 1'b1;
    wait_core(300);
    aw_hold = 1'b0;
    w_hold = 1'b1;
    wait_core(300);
    w_hold = 1'b0;
    wait_done(1, 1'b1, 32'h0, 20000);

    // random back-pressure and latency on every channel
    slave_defaults();
    aw_ready_pct = 40;
    w_ready_pct = 50;
    ar_ready_pct = 30;
    b_latency = 2;
    b_jitter = 80;
    r_latency = 3;
    r_jitter = 120;
    r_gap_pct = 30;
    run_job(2, RANDOM_GAPS);

    // error responses
    slave_defaults();
    b_error_at = writes_done + 2;
    r_error_at = read_beats_done + 1;
    configure(3);
    start_job(3, 1'b1);
    fork
      send_tiles(3, FULL_RATE);
    join_none
    wait_done(3, 1'b1, ST_AXI, 40000);
    wait_source(1000);

    // slow read-back where level-4 and level-5 releases can overtake it
    slave_defaults();
    r_latency = 300;
    run_job(4, FULL_RATE);
    run_job(5, FULL_RATE);

    // level-5 releases of three columns wait for the read of the column
    // before them, which the level-6 stream takes first
    slave_defaults();
    r_latency = 1000;
    run_job(6, FULL_RATE);

    // the same at level 7, whose third release is ready about 1,050 cycles
    // after the read of level-7 column 0, so that read is answered later
    r_latency = 1200;
    run_job(7, FULL_RATE);

    // full rate with slow write responses, then with slow side-column reads
    rate_job = job_count;
    load_cases("rate");
    check_wide_rate(rate_job);
    check_readback_rate(rate_job + 1);
  endtask

  function automatic real cycles_per_tile(input int job, input int from, input int to);
    int first;
    first = job_first_tile[job];
    return real'(tile_first_edge[first + to] - tile_first_edge[first + from]) / real'(to - from);
  endfunction

  // a 4096-wide surface of raw tiles with every write answered 40 cycles late
  task automatic check_wide_rate(input int job);
    logic [31:0] id;
    real tile_cycles;
    slave_defaults();
    b_latency = 40;
    void'($value$plusargs("wide_write_latency=%d", b_latency));
    ahb_read(REG_ID, id);
    run_job(job, FULL_RATE);
    tile_cycles = cycles_per_tile(job, 0, job_tiles[job] - 1);
    $display("FIGURE wide_tile_cycles %0.2f", tile_cycles);
    if (tile_cycles * real'(id[7:0]) > 64.64) begin
      fail($sformatf("%0.2f cycles per tile at %0d lanes on a %0d-pixel-wide surface with %0d-cycle write responses",
                     tile_cycles, id[7:0], job_width[job], b_latency));
    end
  endtask

  // Both side columns read back at level 0, each read answered 14W cycles
  // after its address for a rectangle W tiles wide. The rate is taken over the
  // middle half of the job, away from the reads of the rows above and below.
  task automatic check_readback_rate(input int job);
    logic [31:0] id;
    int width;
    int count;
    real tile_cycles;
    width = job_col_last[job] - job_col_first[job] + 1;
    slave_defaults();
    b_latency = 8;
    r_latency = 14 * width;
    void'($value$plusargs("readback_read_latency=%d", r_latency));
    ahb_read(REG_ID, id);
    run_job(job, FULL_RATE);
    count = job_tiles[job];
    tile_cycles = cycles_per_tile(job, count / 4, 3 * count / 4);
    $display("FIGURE readback_tile_cycles %0.2f", tile_cycles);
    if (tile_cycles * real'(id[7:0]) > 64.64) begin
      fail($sformatf("%0.2f cycles per tile at %0d lanes in the middle of a job %0d tiles wide with %0d-cycle reads",
                     tile_cycles, id[7:0], width, r_latency));
    end
  endtask

  task automatic expect_start_rejected(input logic [31:0] bit_expected, input string what);
    logic [31:0] status;
    ahb_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    read_status(status);
    if ((status & (ST_START | ST_CONFIG)) != bit_expected) begin
      fail($sformatf("%s: STATUS %h after START, expected %h", what, status, bit_expected));
    end
    ahb_write(REG_STATUS, bit_expected);
  endtask

  task automatic test_control();
    logic [31:0] data;
    logic [31:0] status;
    int waits;
    int tiles_wide;
    int tiles_high;
    slave_defaults();

    // identification, unmapped space and transfer sizes
    expect_read(REG_ID, 32'hFFFFFFFF, 32'h485A0110, "ID");
    expect_read(12'h01C, 32'hFFFFFFFF, 32'h0, "unmapped");
    expect_read(12'h0FC, 32'hFFFFFFFF, 32'h0, "unmapped");
    expect_read(12'h150, 32'hFFFFFFFF, 32'h0, "unmapped");
    expect_read(12'hFFC, 32'hFFFFFFFF, 32'h0, "unmapped");
    ahb_write(12'h800, 32'hFFFFFFFF);
    expect_read(12'h800, 32'hFFFFFFFF, 32'h0, "unmapped after a write");
    seq_write[0] = 1'b1; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_IRQ_EN; seq_size[0] = 3'd0;
    ahb_run(1, 1'b0);
    if (!seq_error[0] || !seq_error_first[0] || seq_waits[0] != 1) begin
      fail($sformatf("byte write: error %0d, first cycle error %0d, %0d wait states; expected a two-cycle ERROR",
                     seq_error[0], seq_error_first[0], seq_waits[0]));
    end
    expect_read(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after a byte write");
    seq_write[0] = 1'b0; seq_address[0] = REG_ID; seq_size[0] = 3'd1;
    ahb_run(1, 1'b0);
    if (!seq_error[0] || !seq_error_first[0] || seq_waits[0] != 1) begin
      fail("halfword read: expected a two-cycle ERROR response");
    end

    // register widths
    ahb_write(REG_SIZE, 32'hFFFFFFFF);
    ahb_write(REG_RECT_COLS, 32'hFFFFFFFF);
    ahb_write(REG_RECT_ROWS, 32'hFFFFFFFF);
    ahb_write(REG_BASE + 12'h18, 32'hFFFFFFFF);
    ahb_write(REG_BASE + 12'h1C, 32'hFFFFFFFF);
    expect_read(REG_SIZE, 32'hFFFFFFFF, 32'h1FFF1FFF, "SIZE width");
    expect_read(REG_RECT_COLS, 32'hFFFFFFFF, 32'h01FF01FF, "RECT_COLS width");
    expect_read(REG_RECT_ROWS, 32'hFFFFFFFF, 32'h01FF01FF, "RECT_ROWS width");
    expect_read(REG_BASE + 12'h18, 32'hFFFFFFFF, 32'hFFFFFFF0, "BASE_LO width");
    expect_read(REG_BASE + 12'h1C, 32'hFFFFFFFF, 32'h000000FF, "BASE_HI width");
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FLUSHED);
    expect_read(REG_CTRL, 32'hFFFFFFFF, CTRL_IRQ_EN, "CTRL");
    expect_read(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after power-up");

    // invalid configurations
    configure(0);
    tiles_wide = ((job_width[0] - 1) >> 3) + 1;
    tiles_high = ((job_height[0] - 1) >> 3) + 1;
    ahb_write(REG_SIZE, {16'(job_height[0]), 16'd0});
    expect_start_rejected(ST_CONFIG, "width 0");
    ahb_write(REG_SIZE, {16'(job_height[0]), 16'd4097});
    expect_start_rejected(ST_CONFIG, "width 4097");
    ahb_write(REG_SIZE, {16'd0, 16'(job_width[0])});
    expect_start_rejected(ST_CONFIG, "height 0");
    ahb_write(REG_SIZE, {16'd8191, 16'(job_width[0])});
    expect_start_rejected(ST_CONFIG, "height 8191");
    ahb_write(REG_SIZE, size_word(0));
    ahb_write(REG_RECT_COLS, {16'(tiles_wide), 16'd0});
    expect_start_rejected(ST_CONFIG, "last column outside the surface");
    ahb_write(REG_RECT_COLS, {16'd1, 16'd2});
    expect_start_rejected(ST_CONFIG, "first column after the last");
    ahb_write(REG_RECT_COLS, cols_word(0));
    ahb_write(REG_RECT_ROWS, {16'(tiles_high), 16'd0});
    expect_start_rejected(ST_CONFIG, "last row outside the surface");
    ahb_write(REG_RECT_ROWS, {16'd0, 16'd1});
    expect_start_rejected(ST_CONFIG, "first row after the last");
    ahb_write(REG_RECT_ROWS, rows_word(0));
    read_status(status);
    if ((status & ST_BUSY) != 0) begin
      fail("BUSY after rejected starts");
    end

    // start, then at once the next job's configuration: the running job keeps
    // its own, and held write addresses keep it busy for the rejected start
    aw_hold = 1'b1;
    arm_job(0);
    seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_START | CTRL_IRQ_EN;
    load_configuration(1, 1);
    ahb_run(4, 1'b0);
    $display("FIGURE config_wait_cycles %0d", seq_waits[1]);
    if (seq_waits[1] == 0) begin
      fail("a configuration write during the start handshake got no wait states");
    end
    for (int level = 0; level < LEVELS; level++) begin
      ahb_write(REG_BASE + 12'(8 * level), base_of(1, level) & 40'hFFFFFFFF);
      ahb_write(REG_BASE + 12'(8 * level + 4), {24'd0, base_of(1, level) >> 32});
    end
    fork
      send_tiles(0, RANDOM_GAPS);
    join_none

    // a start while busy is rejected and raises no wait states
    wait_core(60);
    expect_start_rejected(ST_START, "start while busy");
    ahb_write_waits(REG_SIZE, size_word(1), waits);
    if (waits != 0) begin
      fail($sformatf("configuration write after a rejected start waited %0d cycles", waits));
    end
    aw_hold = 1'b0;
    wait_done(0, 1'b1, 32'h0, 40000);
    wait_source(1000);

    // the next job's first tile waits at the port until its start
    fork
      send_tiles(1, FULL_RATE);
    join_none
    wait_core(200);
    if (tile_first_edge[job_first_tile[1]] >= 0) begin
      fail("a tile was taken before its job started");
    end
    check_configuration(1, "configuration written during the previous job");
    start_job(1, 1'b1);
    wait_done(1, 1'b1, 32'h0, 40000);
    wait_source(1000);

    // stream errors
    run_job(2, FULL_RATE);
    run_job(3, FULL_RATE);

    // done without the interrupt, then the interrupt enabled late
    configure(4);
    start_job(4, 1'b0);
    fork
      send_tiles(4, FULL_RATE);
    join_none
    poll_status(ST_DONE, ST_DONE, 5000, "done without interrupt", status);
    if (irq_done !== 1'b0) begin
      fail("irq_done high with IRQ_EN clear");
    end
    irq_allowed = 1'b1;
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    wait_fabric(3);
    if (irq_done !== 1'b1) begin
      fail("irq_done low with IRQ_EN and DONE set");
    end
    wait_done(4, 1'b1, 32'h0, 100);
    wait_source(100);
  endtask

  // core reset alone, in each AXI phase and inside the tile stream
  task automatic reach_phase(input int phase);
    int count;
    bit reached;
    count = 0;
    reached = 1'b0;
    while (!reached) begin
      @(negedge core_clk);
      count++;
      case (phase)
        0: reached = aw_wait_cycles >= 3;
        1: reached = m_axi_awvalid === 1'b1 && w_queue.size() > 0;
        2: reached = aw_queue.size() > 0 && m_axi_wvalid === 1'b1;
        3: reached = r_queue.size() > 0 && r_beat == 0;
        4: reached = b_queue.size() > 1;
        5: reached = source_mid_tile && tile_tvalid && $urandom_range(3) == 0;
        6: reached = source_first_offered && tile_tvalid && tile_tready !== 1'b1 && $urandom_range(3) == 0;
        default: reached = b_queue.size() > 0 && r_queue.size() > 0 && tile_tvalid;
      endcase
      if (count > 20000 || (!source_busy && phase >= 5)) begin
        fail($sformatf("core reset phase %0d was never reached", phase));
        return;
      end
    end
    wait_core($urandom_range(0, 2));
  endtask

  // a core reset that starts sweep_offset core cycles after the next fabric
  // falling edge, which is where a transfer started beside it drives its address
  task automatic core_reset_at_offset();
    @(negedge fabric_clk);
    wait_core(sweep_offset);
    core_reset_pulse(16);
  endtask

  task automatic write_flushed();
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FLUSHED);
  endtask

  // software reads STATUS until CORE_RESET clears and writes CTRL in the next
  // transfer; FLUSHED ends the drain, and a START beside it is rejected
  task automatic flush_at_core_reset_end(input bit with_start, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while ((status & ST_CORE_RESET) != 0 && tries < 200) begin
      tries++;
      read_status(status);
    end
    if ((status & ST_CORE_RESET) != 0) begin
      fail($sformatf("%s: CORE_RESET still reads 1", what));
    end
    if (busy_at_reset_end && (status & ST_BUSY) == 0) begin
      fail($sformatf("%s: STATUS %h as CORE_RESET clears, BUSY low during the drain", what, status));
    end
    if (source_busy) begin
      fail($sformatf("%s: the tile source still sends when FLUSHED is due", what));
    end
    drain_expected = 1'b0;
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FLUSHED | (with_start ? CTRL_START : 32'h0));
    end_drain();
    if (with_start) begin
      read_status(status);
      if ((status & (ST_START | ST_CONFIG)) != ST_START) begin
        fail($sformatf("%s: STATUS %h after START with FLUSHED during the drain", what, status));
      end
      ahb_write(REG_STATUS, ST_START);
    end
    poll_status(ST_BUSY, 32'h0, 2000, $sformatf("%s: idle after FLUSHED", what), status);
    if ((status & (ST_DRAINING | ST_DONE | ST_START)) != 0) begin
      fail($sformatf("%s: STATUS %h after the drain", what, status));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] entries;
    int aborted;
    int fresh;
    int count;
    int waits;
    bit done;
    for (int phase = 0; phase < 8; phase++) begin
      aborted = 2 * phase;
      fresh = aborted + 1;
      slave_defaults();
      source_abort = 1'b0;
      case (phase)
        0: aw_hold = 1'b1;
        1: aw_hold = 1'b1;
        2: w_hold = 1'b1;
        3: r_latency = 400;
        4: b_latency = 400;
        6: begin
          aw_hold = 1'b1;
          w_hold = 1'b1;
        end
        7: begin
          b_latency = 400;
          r_latency = 400;
        end
        default: ;
      endcase
      configure(aborted);
      start_job(aborted, 1'b1);
      fork
        send_tiles(aborted, FULL_RATE);
      join_none
      reach_phase(phase);

      if (phase == 0) begin
        // long enough to be seen through the fabric, and a FLUSHED written
        // while CORE_RESET reads 1 must leave the drain running
        fork
          core_reset_pulse(160);
        join_none
        wait_fabric(10);
        read_status(status);
        if ((status & (ST_CORE_RESET | ST_BUSY)) != (ST_CORE_RESET | ST_BUSY)) begin
          fail($sformatf("STATUS %h during a core reset", status));
        end
        expect_start_rejected(ST_START, "start during a core reset");
        write_flushed();
        read_status(status);
        if ((status & ST_CORE_RESET) == 0) begin
          fail("the core reset ended before FLUSHED was written during it");
        end
        while (core_rst_n !== 1'b1) @(negedge core_clk);
      end else if (phase == 7) begin
        // a response, read data and a beat wait through the reset
        fork
          core_reset_pulse(16, 1'b0);
        join_none
        wait_core(6);
        respond_now = 1'b1;
        first_cycle_check = 1'b1;
        while (core_rst_n !== 1'b1) @(negedge core_clk);
        source_abort = 1'b1;
        wait_core(6);
        if (first_cycle_check) begin
          fail("the first cycle after the core reset was not checked");
          first_cycle_check = 1'b0;
        end
        flush_at_core_reset_end(busy_at_reset_end, "FLUSHED at the end of a core reset");
        slave_defaults();
        source_abort = 1'b0;
        run_job(fresh, FULL_RATE);
        continue;
      end else begin
        core_reset_pulse(16);
      end
      wait_core($urandom_range(5, 40));
      slave_defaults();

      // drain until software confirms that the stream has stopped
      wait_fabric(10);
      read_status(status);
      if ((status & (ST_BUSY | ST_DRAINING | ST_DONE | ST_CORE_RESET | ST_START)) != (ST_BUSY | ST_DRAINING)) begin
        fail($sformatf("STATUS %h after a core reset, expected BUSY and DRAINING", status));
      end
      expect_start_rejected(ST_START, "start while draining");
      wait_source(20000);
      drain_expected = 1'b0;

      // one write of START and FLUSHED ends the drain and rejects the start
      ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FLUSHED | (phase == 5 ? CTRL_START : 32'h0));
      end_drain();
      if (phase == 5) begin
        read_status(status);
        if ((status & (ST_START | ST_CONFIG)) != ST_START) begin
          fail($sformatf("STATUS %h after START with FLUSHED during the drain", status));
        end
        ahb_write(REG_STATUS, ST_START);
      end
      poll_status(ST_BUSY, 32'h0, 2000, "idle after the drain", status);
      if ((status & (ST_DRAINING | ST_DONE | ST_START)) != 0) begin
        fail($sformatf("STATUS %h after the drain", status));
      end
      source_abort = 1'b0;

      run_job(fresh, FULL_RATE);
    end

    // core reset in each cycle of the done report
    for (int offset = 0; offset < DONE_SWEEP; offset++) begin
      int job;
      job = 16 + offset;
      slave_defaults();
      source_abort = 1'b0;
      configure(job);
      start_job(job, 1'b1);
      irq_allowed = 1'b1;
      fork
        send_tiles(job, FULL_RATE);
      join_none
      count = 0;
      while (entries_acked[job] != job_entries[job] && count < 20000) begin
        @(negedge core_clk);
        count++;
      end
      wait_core(offset);
      core_reset_pulse(16);
      recover_from_core_reset(done);
      if (done) begin
        ahb_read(REG_ENTRIES, entries);
        if (entries[19:0] != 20'(job_entries[job])) begin
          fail($sformatf("ENTRIES reads %0d after a done beside a core reset, expected %0d", entries[19:0],
                         job_entries[job]));
        end
      end
      $display("core reset %0d cycles after the last response: done %0s", offset, done ? "reported" : "dropped");
      ahb_write(REG_STATUS, ST_CLEAR);
      irq_allowed = 1'b0;
      check_memory(job);
      source_abort = 1'b0;
    end

    // core reset in each cycle of the start handshake, from before the START
    // write commits until the acknowledge has returned to the fabric
    configure(START_JOB);
    for (int offset = 0; offset < HANDSHAKE_SWEEP; offset++) begin
      slave_defaults();
      arm_job(START_JOB);
      sweep_offset = offset;
      fork
        ahb_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
        core_reset_at_offset();
      join
      recover_from_core_reset(done);
      if (done) begin
        fail("a job without tiles reported done after a core reset during its start");
      end
      read_status(status);
      $display("core reset %0d core cycles into START: %0s", offset,
               (status & ST_START) != 0 ? "start withdrawn or rejected" : "job aborted");
      ahb_write(REG_STATUS, ST_CLEAR);
      forget_reads(START_JOB);
      ahb_write_waits(REG_SIZE, size_word(START_JOB), waits);
      if (waits != 0) begin
        fail($sformatf("a configuration write waited %0d cycles after a core reset during the start handshake", waits));
      end
    end
    source_abort = 1'b0;
    run_job(START_JOB, FULL_RATE);

    // core reset in each cycle of the FLUSHED handshake, then FLUSHED again as
    // soon as CORE_RESET clears
    for (int offset = 0; offset < HANDSHAKE_SWEEP; offset++) begin
      slave_defaults();
      core_reset_pulse(16);
      wait_core(10);
      wait_fabric(10);
      read_status(status);
      if ((status & (ST_BUSY | ST_DRAINING | ST_CORE_RESET)) != (ST_BUSY | ST_DRAINING)) begin
        fail($sformatf("STATUS %h after a core reset, expected BUSY and DRAINING", status));
      end
      drain_expected = 1'b0;
      sweep_offset = offset;
      fork
        write_flushed();
        core_reset_at_offset();
      join
      flush_at_core_reset_end(1'b0, $sformatf("core reset %0d core cycles into FLUSHED", offset));
    end
    source_abort = 1'b0;
    run_job(FLUSH_JOB, FULL_RATE);
  endtask

  // drain after a core reset alone, then wait until the core is idle
  task automatic recover_from_core_reset(output bit done);
    logic [31:0] status;
    wait_core(10);
    wait_fabric(10);
    read_status(status);
    if ((status & (ST_BUSY | ST_DRAINING | ST_CORE_RESET)) != (ST_BUSY | ST_DRAINING)) begin
      fail($sformatf("STATUS %h after a core reset, expected BUSY and DRAINING", status));
    end
    wait_source(20000);
    drain_expected = 1'b0;
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FLUSHED);
    end_drain();
    poll_status(ST_BUSY, 32'h0, 2000, "idle after the drain", status);
    if ((status & ST_DRAINING) != 0) begin
      fail($sformatf("STATUS %h after the drain", status));
    end
    done = (status & ST_DONE) != 0;
  endtask

  task automatic test_ahb_reset();
    logic [31:0] status;
    int offset;
    int count;
    slave_defaults();

    // fabric reset in the middle of a job, then an access in its first cycle
    configure(0);
    start_job(0, 1'b1);
    fork
      send_tiles(0, RANDOM_GAPS);
    join_none
    count = 10 + $urandom_range(20);
    while (source_tiles_sent < count) @(negedge core_clk);
    ahb_reset_pulse(2);
    seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_IRQ_EN;
    seq_write[1] = 1'b0; seq_size[1] = 3'd2; seq_address[1] = REG_CTRL;
    seq_write[2] = 1'b0; seq_size[2] = 3'd2; seq_address[2] = REG_STATUS;
    ahb_run(3, 1'b1);
    if (seq_error[0] || seq_read[1] !== CTRL_IRQ_EN) begin
      fail($sformatf("CTRL written in the first cycle after ahb_hresetn reads %h", seq_read[1]));
    end
    if ((seq_read[2] & (ST_BUSY | ST_DONE | ST_CLEAR)) !== ST_BUSY) begin
      fail($sformatf("STATUS %h after a fabric reset during a job", seq_read[2]));
    end
    expect_start_rejected(ST_START, "start while the job of before the fabric reset runs");
    check_configuration(0, "configuration kept through a fabric reset");
    wait_silent_completion(0, 40000);
    wait_source(1000);

    run_job(1, FULL_RATE);

    // fabric reset during the START write, the configuration copy and the
    // handshake: the job runs as programmed or not at all
    for (int job = 2; job < 15; job++) begin
      offset = job - 3;
      configure(job);
      arm_job(job);
      if (offset < 0) begin
        seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_START | CTRL_IRQ_EN;
        @(negedge fabric_clk);
        ahb_drive_address(0);
        @(negedge fabric_clk);
        ahb_drive_idle();
        ahb_hwdata = seq_data[0];
        ahb_hresetn = 1'b0;
        irq_allowed = 1'b0;
        repeat (2) @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
      end else begin
        ahb_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
        wait_fabric(offset);
        ahb_reset_pulse(2);
      end

      // the first transfer after the reset is a read or a write, in its first cycle
      if (job % 2 == 0) begin
        seq_write[0] = 1'b0; seq_size[0] = 3'd2; seq_address[0] = REG_ID;
        seq_write[1] = 1'b1; seq_size[1] = 3'd2; seq_address[1] = REG_CTRL; seq_data[1] = CTRL_IRQ_EN;
        ahb_run(2, 1'b1);
        if (seq_error[0] || seq_read[0] !== 32'h485A0110) begin
          fail($sformatf("ID reads %h in the first cycle after ahb_hresetn", seq_read[0]));
        end
      end else begin
        seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_IRQ_EN;
        seq_write[1] = 1'b0; seq_size[1] = 3'd2; seq_address[1] = REG_CTRL;
        ahb_run(2, 1'b1);
        if (seq_error[0] || seq_read[1] !== CTRL_IRQ_EN) begin
          fail($sformatf("CTRL written in the first cycle after ahb_hresetn reads %h", seq_read[1]));
        end
      end
      finish_after_fabric_reset(job, offset < 0, $sformatf("fabric reset %0d cycles after START", offset));
    end

    // fabric reset in each cycle of the done report: no done may survive it
    for (int job = 15; job < 15 + FABRIC_DONE_SWEEP; job++) begin
      offset = job - 15;
      configure(job);
      start_job(job, 1'b1);
      irq_allowed = 1'b1;
      fork
        send_tiles(job, FULL_RATE);
      join_none
      count = 0;
      while (entries_acked[job] != job_entries[job] && count < 20000) begin
        @(negedge core_clk);
        count++;
      end
      wait_fabric(offset);
      $display("fabric reset %0d cycles after the last response of job %0d at %0.1f ns", offset, job, $realtime);
      ahb_reset_pulse(2);
      ahb_write(REG_CTRL, CTRL_IRQ_EN);
      wait_fabric(40);
      read_status(status);
      if ((status & (ST_BUSY | ST_CLEAR)) != 0) begin
        fail($sformatf("STATUS %h after a fabric reset %0d cycles after the last response", status, offset));
      end
      check_memory(job);
      wait_source(1000);
    end

    // fabric reset in each cycle of the FLUSHED handshake after a core reset;
    // the first transfer after it reads STATUS, and FLUSHED is written again
    // while DRAINING reads 1
    for (offset = -1; offset < FABRIC_HANDSHAKE_SWEEP - 1; offset++) begin
      slave_defaults();
      core_reset_pulse(16);
      wait_core(10);
      wait_fabric(10);
      read_status(status);
      if ((status & (ST_BUSY | ST_DRAINING | ST_CORE_RESET)) != (ST_BUSY | ST_DRAINING)) begin
        fail($sformatf("STATUS %h after a core reset, expected BUSY and DRAINING", status));
      end
      drain_expected = 1'b0;
      if (offset < 0) begin
        seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_IRQ_EN | CTRL_FLUSHED;
        @(negedge fabric_clk);
        ahb_drive_address(0);
        @(negedge fabric_clk);
        ahb_drive_idle();
        ahb_hwdata = seq_data[0];
        ahb_hresetn = 1'b0;
        repeat (2) @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
      end else begin
        write_flushed();
        wait_fabric(offset);
        ahb_reset_pulse(2);
      end
      seq_write[0] = 1'b0; seq_size[0] = 3'd2; seq_address[0] = REG_STATUS;
      ahb_run(1, 1'b1);
      status = seq_read[0];
      if ((status & (ST_CORE_RESET | ST_CLEAR)) != 0) begin
        fail($sformatf("STATUS %h in the first cycle after a fabric reset %0d cycles into FLUSHED", status, offset));
      end
      if ((status & ST_DRAINING) != 0) begin
        write_flushed();
      end else if (offset < 0) begin
        fail("the drain ended although a fabric reset abandoned the FLUSHED write");
      end
      end_drain();
      poll_status(ST_BUSY, 32'h0, 2000, $sformatf("idle after a fabric reset %0d cycles into FLUSHED", offset), status);
      if ((status & (ST_DRAINING | ST_CLEAR)) != 0) begin
        fail($sformatf("STATUS %h after a fabric reset %0d cycles into FLUSHED", status, offset));
      end
    end
    source_abort = 1'b0;
    run_job(15 + FABRIC_DONE_SWEEP, FULL_RATE);

    // a configuration write that waits on the start handshake, abandoned by a
    // fabric reset, leaves the register as it was
    configure(ABANDON_JOB);
    arm_job(ABANDON_JOB);
    seq_write[0] = 1'b1; seq_size[0] = 3'd2; seq_address[0] = REG_CTRL; seq_data[0] = CTRL_START | CTRL_IRQ_EN;
    seq_write[1] = 1'b1; seq_size[1] = 3'd2; seq_address[1] = REG_SIZE; seq_data[1] = size_word(ABANDON_JOB) + 32'd8;
    fork
      ahb_run(2, 1'b0);
      fabric_reset_in_wait();
    join
    expect_read(REG_SIZE, 32'h1FFF1FFF, size_word(ABANDON_JOB), "SIZE after its write was abandoned by a fabric reset");
    finish_after_fabric_reset(ABANDON_JOB, 1'b0, "fabric reset in the wait states of a SIZE write");
  endtask

  // the fabric reset lands in the second wait state of the transfer on the bus
  task automatic fabric_reset_in_wait();
    int guard;
    guard = 0;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b0 && guard < 20) begin
      @(negedge fabric_clk);
      guard++;
    end
    if (guard >= 20) begin
      fail("a configuration write during the start handshake got no wait states");
    end
    @(negedge fabric_clk);
    ahb_hresetn = 1'b0;
    irq_allowed = 1'b0;
    repeat (2) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
  endtask

  // after a fabric reset near a start the job runs as programmed, without a
  // done, or has not started and runs after a new START
  task automatic finish_after_fabric_reset(input int job, input bit abandoned, input string what);
    logic [31:0] status;
    fork
      send_tiles(job, FULL_RATE);
    join_none
    wait_fabric(60);
    if (tile_first_edge[job_first_tile[job]] >= 0) begin
      $display("%s: the job had started", what);
      if (abandoned) begin
        fail("a START write abandoned by a fabric reset started a job");
      end
      wait_silent_completion(job, 20000);
    end else begin
      $display("%s: the job had not started", what);
      read_status(status);
      if ((status & ST_BUSY) != 0) begin
        fail($sformatf("BUSY with no tile taken after a fabric reset during start, STATUS %h", status));
      end
      start_job(job, 1'b1);
      wait_done(job, 1'b1, 32'h0, 20000);
    end
    wait_source(1000);
  endtask

  task automatic random_slave();
    slave_defaults();
    aw_ready_pct = $urandom_range(30, 100);
    w_ready_pct = $urandom_range(30, 100);
    ar_ready_pct = $urandom_range(30, 100);
    b_latency = $urandom_range(1, 60);
    b_jitter = $urandom_range(0, 40);
    r_latency = $urandom_range(1, 120);
    r_jitter = $urandom_range(0, 60);
    r_gap_pct = $urandom_range(0, 30);
  endtask

  // from a random start, then each reset in turn at a random moment of a job
  // under random traffic, followed by a clean job
  task automatic test_random_reset();
    logic [31:0] status;
    logic [31:0] entries;
    string kinds [3];
    int hit;
    int fresh;
    int kind;
    int count;
    int limit;
    bit done;
    kinds[0] = "core";
    kinds[1] = "fabric";
    kinds[2] = "both";
    if (!$test$plusargs("verilator+rand+reset+2")) begin
      fail("test random_reset runs without +verilator+rand+reset+2, so its start is not random");
    end
    random_slave();
    run_job(0, RANDOM_GAPS);
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      hit = 1 + 2 * round;
      fresh = hit + 1;
      kind = round % 3;
      random_slave();
      source_abort = 1'b0;
      configure(hit);
      start_job(hit, 1'b1);
      irq_allowed = 1'b1;
      fork
        send_tiles(hit, RANDOM_GAPS);
      join_none

      // a moment between the first tile and the end of the done report
      count = 0;
      while (tile_first_edge[job_first_tile[hit]] < 0 && count < 20000) begin
        @(negedge core_clk);
        count++;
      end
      limit = $urandom_range(0, 4 * job_tiles[hit] + 200);
      count = 0;
      while (count < limit && entries_acked[hit] != job_entries[hit]) begin
        @(negedge core_clk);
        count++;
      end
      if (entries_acked[hit] == job_entries[hit]) begin
        wait_core($urandom_range(0, 40));
      end
      $display("round %0d: %s reset %0d cycles after the first tile, %0d of %0d entries acknowledged", round,
               kinds[kind], count, entries_acked[hit], job_entries[hit]);

      case (kind)
        0: begin
          core_reset_pulse(16 + $urandom_range(0, 8));
          recover_from_core_reset(done);
          if (done) begin
            ahb_read(REG_ENTRIES, entries);
            if (entries[19:0] != 20'(job_entries[hit])) begin
              fail($sformatf("ENTRIES reads %0d after a done beside a core reset, expected %0d", entries[19:0],
                             job_entries[hit]));
            end
            check_memory(hit);
          end
          ahb_write(REG_STATUS, ST_CLEAR);
          irq_allowed = 1'b0;
        end
        1: begin
          ahb_reset_pulse(2 + $urandom_range(0, 2));
          ahb_write(REG_CTRL, CTRL_IRQ_EN);
          check_configuration(hit, "configuration kept through a fabric reset");
          wait_silent_completion(hit, 40000);
          wait_source(1000);
        end
        default: begin
          both_reset_pulse(real'($urandom_range(2000)) / 1000.0);
          wait_source(100);
          wait_fabric(20);
          read_status(status);
          if ((status & 32'h1FF) != 0) begin
            fail($sformatf("STATUS %h after both resets", status));
          end
        end
      endcase
      source_abort = 1'b0;
      random_slave();
      run_job(fresh, RANDOM_GAPS);
    end
  endtask

  task automatic test_both_reset();
    logic [31:0] status;
    int count;
    for (int round = 0; round < 2; round++) begin
      slave_defaults();
      source_abort = 1'b0;
      if (round == 0) begin
        b_latency = 200;
      end else begin
        r_latency = 300;
        aw_hold = 1'b1;
      end
      configure(2 * round);
      start_job(2 * round, 1'b1);
      fork
        send_tiles(2 * round, FULL_RATE);
      join_none
      count = 8 + $urandom_range(20);
      while (source_tiles_sent < count) @(negedge core_clk);
      if (round == 1) begin
        while (!source_mid_tile) @(negedge core_clk);
      end
      both_reset_pulse(real'($urandom_range(2000)) / 1000.0);
      wait_source(100);
      slave_defaults();

      // the next job's first tile is offered as soon as the core reset ends
      fork
        begin
          while (core_rst_n !== 1'b1) @(negedge core_clk);
          send_tiles(2 * round + 1, FULL_RATE);
        end
      join_none
      wait_fabric(20);
      read_status(status);
      if ((status & 32'h1FF) != 0) begin
        fail($sformatf("STATUS %h after both resets", status));
      end
      configure(2 * round + 1);
      start_job(2 * round + 1, 1'b1);
      wait_done(2 * round + 1, 1'b1, 32'h0, 40000);
      wait_source(1000);
    end
  endtask

  // sequence

  initial begin
    int seed;
    errors = 0;
    checks_on = 1'b0;
    tready_allowed = 1'b0;
    tready_grace_until = 0;
    drain_allowed = 1'b0;
    drain_expected = 1'b0;
    expect_tready_low = 1'b0;
    both_reset_active = 1'b1;
    zero_strobes_allowed = 1'b0;
    irq_allowed = 1'b0;
    current_job = -1;
    aw_wait_cycles = 0;
    rst_low_run = 0;
    rst_high_run = 0;
    core_reset_window = 1'b0;
    first_cycle_check = 1'b0;
    drain_generation = 0;
    drain_end_generation = 0;
    sweep_offset = 0;
    cycle = 0;
    record_count = 0;
    job_count = 0;
    tile_count = 0;
    writes_done = 0;
    read_beats_done = 0;
    slave_flush = 1'b1;
    r_beat = 0;
    b_last_due = 0;
    r_last_due = 0;
    writes_outstanding = 0;
    aw_active = 1'b0;
    w_active = 1'b0;
    b_stall = 0;
    r_stall = 0;
    aw_prev_valid = 1'b0;
    w_prev_valid = 1'b0;
    ar_prev_valid = 1'b0;
    tv_prev = 1'b0;
    tv_prev2 = 1'b0;
    tv_prev3 = 1'b0;
    tr_prev = 1'b0;
    tile_beats_taken = 0;
    irq_prev = 1'b0;
    irq_allowed_then = 1'b0;
    hresetn_prev = 1'b0;
    irq_rise_time = 0.0;
    source_busy = 1'b0;
    source_abort = 1'b0;
    source_kill = 1'b0;
    source_first_offered = 1'b0;
    source_mid_tile = 1'b0;
    source_tiles_sent = 0;
    slave_defaults();

    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    tile_tvalid = 1'b0;
    tile_tdata = '0;
    tile_tuser = '0;
    tile_tlast = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = 4'd0;
    m_axi_bresp = 2'd0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = 4'd0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'd0;
    m_axi_rlast = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    trace = $test$plusargs("trace");
    busy_at_reset_end = $test$plusargs("busy_at_reset_end");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "idle": watchdog_ns = 30000.0;
      "quarter": watchdog_ns = 60000.0;
      "core_reset": watchdog_ns = 300000.0;
      default: watchdog_ns = 200000.0;
    endcase
    load_cases(test_name);

    if (test_name == "random_reset") begin
      power_up_minimum();
    end else begin
      power_up();
    end
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "quarter": test_quarter();
      "formats": test_formats();
      "geometry": test_geometry();
      "partial": test_partial();
      "axi": test_axi();
      "control": test_control();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "both_reset": test_both_reset();
      "random_reset": test_random_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
