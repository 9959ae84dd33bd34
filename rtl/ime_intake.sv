// Request intake with the counter cache, miss registers, slot schedule and flush.
module ime_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [44:0]  req_addr,
  input  logic [3:0]   req_key,
  input  logic [9:0]   req_id,

  output logic         ch_meta_valid,
  input  logic         ch_meta_ready,
  output logic         ch_meta_write,
  output logic [39:0]  ch_meta_addr,
  output logic         ch_meta_tag,
  output logic [63:0]  ch_meta_data,
  input  logic         ch_fill_valid,
  output logic         ch_fill_ready,
  input  logic [63:0]  ch_fill_data,
  input  logic         ch_fill_tag,
  output logic         ch_sync_valid,
  input  logic         ch_sync_ready,

  output logic         iss_valid,
  output logic [1:0]   iss_word,
  output logic         iss_write,
  output logic [5:0]   iss_slot,
  output logic         iss_key_ok,
  output logic [127:0] iss_key,
  output logic [63:0]  iss_block0,
  output logic [63:0]  iss_block1,
  output logic [41:0]  iss_addr,
  output logic [9:0]   iss_id,
  output logic         iss_drop,

  input  logic         rd_slot_free,
  input  logic [5:0]   rd_slot_next,
  input  logic         wr_slot_free,
  input  logic [5:0]   wr_slot_next,
  input  logic         wr_line_ready,
  input  logic         dp_write_idle,

  output logic [3:0]   key_id,
  input  logic [127:0] key_value,
  input  logic         key_ok,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         event_flush_done,
  output logic         event_key_error,
  output logic         event_overflow,
  output logic         event_warning,
  output logic [44:0]  warn_addr,
  output logic [3:0]   warn_key,
  output logic         event_fill_drop
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_READ,
    FLUSH_CAPTURE,
    FLUSH_TEST,
    FLUSH_EVICT,
    FLUSH_DRAIN,
    FLUSH_SYNC
  } flush_state_t;

  // SLOT PHASE AND RESET SWEEP
  logic [1:0] phase;
  logic sweep_active;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else begin
      phase <= phase + 2'd1;
      if (sweep_active) begin
        sweep_index <= sweep_index + 8'd1;
        sweep_active <= (sweep_index != 8'hFF);
      end
    end
  end

  // SHARED STATE
  flush_state_t flush_state;
  logic flush_walk;
  logic [7:0] flush_index;

  logic [1:0] miss_busy;                  // allocated and not yet replayed
  logic [1:0] miss_filled;                // fill stored, replay due
  logic [1:0] miss_evict;                 // eviction not yet queued on ch_meta
  logic [1:0] miss_read;                  // miss read not yet queued on ch_meta
  logic [1:0] miss_sent;                  // miss read taken by the controller
  logic [1:0] miss_write;
  logic [1:0][44:0] miss_addr;
  logic [1:0][3:0] miss_key;
  logic [1:0][9:0] miss_id;
  logic [1:0][31:0] miss_victim;          // tag of the dirty victim
  logic [1:0][63:0] miss_word;            // victim word, then the fill

  logic replay_due;
  logic replay_index;

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic port_write;
  logic [44:0] port_addr;
  logic [3:0] port_key;
  logic [9:0] port_id;
  logic port_gclk;

  assign accept = req_valid & req_ready;

  clock_gate u_port_gate (
    .clk     (clk),
    .en      (accept | ~rst_n),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_addr <= 45'd0;
      port_key <= 4'd0;
      port_id <= 10'd0;
    end else begin
      port_write <= req_write;
      port_addr <= req_addr;
      port_key <= req_key;
      port_id <= req_id;
    end
  end

  // S0 SLOT START
  logic [1:0] set_match;
  logic set_pending;
  logic write_pending;
  logic port_room;
  logic replay_room;
  logic replay_write;
  logic port_go;
  logic replay_go;
  logic slot_go;

  for (genvar i = 0; i < 2; i++) begin : g_match
    assign set_match[i] = miss_busy[i] & (miss_addr[i][12:5] == port_addr[12:5]);
  end

  assign set_pending = |set_match;

  // A write also waits for a pending write miss on any set, because the write-data FIFO gives out its lines in command order.
  assign write_pending = |(miss_busy & miss_write);
  assign port_room = port_write ? (wr_line_ready & wr_slot_free & ~write_pending) : rd_slot_free;
  assign replay_write = miss_write[replay_index];
  assign replay_room = replay_write ? (wr_line_ready & wr_slot_free) : rd_slot_free;

  assign replay_go = (phase == 2'd0) & replay_due & replay_room & ~flush_walk;
  assign port_go = (phase == 2'd0) & ~replay_due & port_valid & ~set_pending & port_room & ~flush_walk;
  assign slot_go = replay_go | port_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (accept) begin
      port_valid <= 1'b1;
    end else if (port_go) begin
      port_valid <= 1'b0;
    end
  end

  // LINE REGISTER
  logic line_write;
  logic [44:0] line_addr;
  logic [3:0] line_key;
  logic [9:0] line_id;
  logic line_replay;
  logic line_index;
  logic line_gclk;

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (slot_go | ~rst_n),
    .test_en (scan_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    if (!rst_n) begin
      line_write <= 1'b0;
      line_addr <= 45'd0;
      line_key <= 4'd0;
      line_id <= 10'd0;
      line_replay <= 1'b0;
      line_index <= 1'b0;
    end else if (replay_due) begin
      // replay_due alone selects, since a port request never starts while a replay is due
      line_write <= miss_write[replay_index];
      line_addr <= miss_addr[replay_index];
      line_key <= miss_key[replay_index];
      line_id <= miss_id[replay_index];
      line_replay <= 1'b1;
      line_index <= replay_index;
    end else begin
      line_write <= port_write;
      line_addr <= port_addr;
      line_key <= port_key;
      line_id <= port_id;
      line_replay <= 1'b0;
      line_index <= 1'b0;
    end
  end

  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_go;
      stage2_valid <= stage1_valid;
    end
  end

  // COUNTER CACHE MACROS
  logic tag_ce;
  logic tag_we;
  logic [7:0] tag_addr;
  logic [33:0] tag_wdata;
  logic [33:0] tag_rdata;
  logic counter_ce;
  logic counter_we;
  logic [7:0] counter_addr;
  logic [63:0] counter_wdata;
  logic [63:0] counter_rdata;

  sram_256x34 u_tag_ram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  sram_256x64 u_ctr_ram (
    .clk   (clk),
    .ce    (counter_ce),
    .we    (counter_we),
    .addr  (counter_addr),
    .wdata (counter_wdata),
    .rdata (counter_rdata)
  );

  logic slot_read;
  logic [7:0] slot_set;
  logic writeback_valid;
  logic writeback_dirty;
  logic [63:0] writeback_word;
  logic flush_clean;
  logic [31:0] capture_tag;

  assign slot_read = (phase == 2'd0) & (port_valid | replay_due) & ~flush_walk & ~sweep_active;
  assign slot_set = replay_due ? miss_addr[replay_index][12:5] : port_addr[12:5];

  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = slot_set;
    tag_wdata = {2'b10, line_addr[44:13]};
    counter_ce = 1'b0;
    counter_we = 1'b0;
    counter_addr = slot_set;
    counter_wdata = writeback_word;
    if (sweep_active) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = sweep_index;
      tag_wdata = 34'd0;
    end else if (flush_state == FLUSH_READ) begin
      tag_ce = 1'b1;
      tag_addr = flush_index;
      counter_ce = 1'b1;
      counter_addr = flush_index;
    end else if (flush_clean) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = flush_index;
      tag_wdata = {2'b10, capture_tag};
    end else if (slot_read) begin
      tag_ce = 1'b1;
      counter_ce = 1'b1;
    end else if (writeback_valid) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = line_addr[12:5];
      tag_wdata = {1'b1, writeback_dirty, line_addr[44:13]};
      counter_ce = 1'b1;
      counter_we = 1'b1;
      counter_addr = line_addr[12:5];
    end
  end

  // S1 HIT CHECK AND COUNTER SELECT
  logic [63:0] source_word;
  logic [15:0] source_counter;
  logic capture_load;
  logic capture_gclk;
  logic hit;
  logic capture_valid;
  logic capture_dirty;
  logic [63:0] capture_word;
  logic [15:0] capture_counter;

  // The flush walk captures through the same registers, and line_replay may still be set from the last slot.
  assign source_word = (stage1_valid & line_replay) ? miss_word[line_index] : counter_rdata;
  assign capture_load = stage1_valid | (flush_state == FLUSH_CAPTURE);

  always_comb begin
    case (line_addr[4:3])
      2'd0: source_counter = source_word[15:0];
      2'd1: source_counter = source_word[31:16];
      2'd2: source_counter = source_word[47:32];
      default: source_counter = source_word[63:48];
    endcase
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      capture_valid <= 1'b0;
      capture_dirty <= 1'b0;
      capture_tag <= 32'd0;
      capture_word <= 64'd0;
      capture_counter <= 16'd0;
    end else begin
      hit <= line_replay | (tag_rdata[33] & (tag_rdata[31:0] == line_addr[44:13]));
      capture_valid <= tag_rdata[33];
      capture_dirty <= tag_rdata[32];
      capture_tag <= tag_rdata[31:0];
      capture_word <= source_word;
      capture_counter <= source_counter;
    end
  end

  // S2 KEY LOOKUP AND DECISION
  logic key_bad;
  logic line_hit;
  logic issue_now;
  logic drop_now;
  logic miss_now;
  logic writeback_now;
  logic [15:0] bumped;
  logic [15:0] issue_counter;
  logic [63:0] merged_word;
  logic counter_wraps;
  logic counter_warns;

  assign key_id = line_key;
  assign key_bad = ~line_replay & ~key_ok;
  assign line_hit = line_replay | hit;
  assign issue_now = stage2_valid & (key_bad ? ~line_write : line_hit);
  assign drop_now = stage2_valid & key_bad & line_write;
  assign miss_now = stage2_valid & ~key_bad & ~line_hit;
  assign writeback_now = stage2_valid & ~key_bad & line_hit & (line_write | line_replay);

  assign bumped = capture_counter + 16'd1;
  assign counter_wraps = (capture_counter == 16'hFFFF);
  assign counter_warns = ((capture_counter[15:14] == 2'b11) | (capture_counter == 16'hBFFF)) & ~counter_wraps;

  always_comb begin
    if (key_bad) begin
      issue_counter = 16'd0;
    end else if (line_write) begin
      issue_counter = bumped;
    end else begin
      issue_counter = capture_counter;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_merge
    assign merged_word[16*s +: 16] = (line_addr[4:3] == 2'(s)) ? bumped : capture_word[16*s +: 16];
  end

  // S3 COUNTER WRITE-BACK
  // A replay writes its tag and word here like a hit, not in s0, so that the fill is bumped by the same adder.
  logic writeback_gclk;

  clock_gate u_writeback_gate (
    .clk     (clk),
    .en      (writeback_now | ~rst_n),
    .test_en (scan_en),
    .gclk    (writeback_gclk)
  );

  always_ff @(posedge writeback_gclk) begin
    if (!rst_n) begin
      writeback_dirty <= 1'b0;
      writeback_word <= 64'd0;
    end else begin
      writeback_dirty <= line_write;
      writeback_word <= line_write ? merged_word : capture_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_now;
    end
  end

  // ISSUE REGISTERS
  // Word 0 is loaded on the edge that ends s2, three edges after the accepting edge.
  logic [44:0] iss_line;
  logic [15:0] iss_counter;
  logic [3:0] iss_key_id;
  logic issue_gclk;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issue_now | ~rst_n),
    .test_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    if (!rst_n) begin
      iss_write <= 1'b0;
      iss_slot <= 6'd0;
      iss_key_ok <= 1'b0;
      iss_key <= 128'd0;
      iss_line <= 45'd0;
      iss_counter <= 16'd0;
      iss_id <= 10'd0;
      iss_key_id <= 4'd0;
    end else begin
      iss_write <= line_write;
      iss_slot <= line_write ? wr_slot_next : rd_slot_next;
      iss_key_ok <= ~key_bad;
      iss_key <= key_value;
      iss_line <= line_addr;
      iss_counter <= issue_counter;
      iss_id <= line_id;
      iss_key_id <= line_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_word <= 2'd0;
      iss_drop <= 1'b0;
    end else begin
      iss_drop <= drop_now;
      if (issue_now) begin
        iss_valid <= 1'b1;
        iss_word <= 2'd0;
      end else if (iss_valid) begin
        iss_valid <= (iss_word != 2'd3);
        iss_word <= iss_word + 2'd1;
      end
    end
  end

  assign iss_addr = iss_line[44:3];
  assign iss_block0 = {iss_line, iss_counter, iss_word, 1'b0};
  assign iss_block1 = {iss_line, iss_counter, iss_word, 1'b1};

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_key_error <= 1'b0;
      event_overflow <= 1'b0;
      event_warning <= 1'b0;
    end else begin
      event_key_error <= stage2_valid & key_bad;
      event_overflow <= writeback_now & line_write & counter_wraps;
      event_warning <= writeback_now & line_write & counter_warns;
    end
  end

  // The warning leaves with the issue registers, which hold this line for the next four cycles.
  assign warn_addr = iss_line;
  assign warn_key = iss_key_id;

  // MISS REGISTERS
  logic [1:0] allocate;
  logic [1:0] replay_free;
  logic [1:0] fill_expected;
  logic [1:0] fill_store;
  logic [1:0] meta_take;
  logic fill_take;
  logic meta_read_sent;
  logic meta_free;
  logic meta_load;
  logic meta_pick;
  logic meta_pick_evict;
  logic flush_meta;

  assign allocate[0] = miss_now & ~miss_busy[0];
  assign allocate[1] = miss_now & miss_busy[0];
  assign replay_free[0] = stage2_valid & line_replay & ~line_index;
  assign replay_free[1] = stage2_valid & line_replay & line_index;

  assign fill_take = ch_fill_valid & ch_fill_ready;
  assign meta_read_sent = ch_meta_valid & ch_meta_ready & ~ch_meta_write;
  assign fill_expected = miss_busy & ~miss_filled & miss_sent;

  for (genvar i = 0; i < 2; i++) begin : g_miss
    logic request_gclk;
    logic word_gclk;
    logic write;
    logic [44:0] addr;
    logic [3:0] key;
    logic [9:0] id;
    logic [31:0] victim;
    logic [63:0] word;

    assign fill_store[i] = fill_take & (ch_fill_tag == 1'(i)) & fill_expected[i];

    clock_gate u_request_gate (
      .clk     (clk),
      .en      (allocate[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (request_gclk)
    );

    clock_gate u_word_gate (
      .clk     (clk),
      .en      (allocate[i] | fill_store[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (word_gclk)
    );

    always_ff @(posedge request_gclk) begin
      if (!rst_n) begin
        write <= 1'b0;
        addr <= 45'd0;
        key <= 4'd0;
        id <= 10'd0;
        victim <= 32'd0;
      end else begin
        write <= line_write;
        addr <= line_addr;
        key <= line_key;
        id <= line_id;
        victim <= capture_tag;
      end
    end

    always_ff @(posedge word_gclk) begin
      if (!rst_n) begin
        word <= 64'd0;
      end else if (allocate[i]) begin
        word <= capture_word;
      end else begin
        word <= ch_fill_data;
      end
    end

    assign miss_write[i] = write;
    assign miss_addr[i] = addr;
    assign miss_key[i] = key;
    assign miss_id[i] = id;
    assign miss_victim[i] = victim;
    assign miss_word[i] = word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_busy[i] <= 1'b0;
        miss_filled[i] <= 1'b0;
        miss_evict[i] <= 1'b0;
        miss_read[i] <= 1'b0;
        miss_sent[i] <= 1'b0;
      end else if (allocate[i]) begin
        miss_busy[i] <= 1'b1;
        miss_filled[i] <= 1'b0;
        miss_evict[i] <= capture_valid & capture_dirty;
        miss_read[i] <= 1'b1;
        miss_sent[i] <= 1'b0;
      end else begin
        if (replay_free[i]) begin
          miss_busy[i] <= 1'b0;
          miss_filled[i] <= 1'b0;
          miss_sent[i] <= 1'b0;
        end else if (fill_store[i]) begin
          miss_filled[i] <= 1'b1;
        end else if (meta_read_sent && ch_meta_tag == 1'(i)) begin
          miss_sent[i] <= 1'b1;
        end
        if (meta_take[i]) begin
          miss_evict[i] <= 1'b0;
          miss_read[i] <= miss_evict[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_fill_ready <= 1'b0;
      event_fill_drop <= 1'b0;
    end else begin
      ch_fill_ready <= 1'b1;
      event_fill_drop <= fill_take & ~fill_expected[ch_fill_tag];
    end
  end

  // REPLAY AND ACCEPTANCE
  logic [1:0] busy_after;
  logic [1:0] filled_after;
  logic ready_next;

  assign busy_after = (miss_busy & ~replay_free) | allocate;
  assign filled_after = miss_filled & ~replay_free;
  assign ready_next = (phase == 2'd2) & ~port_valid & ~sweep_active & ~flush_busy & ~flush_start & ~(&busy_after) & ~(|filled_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      replay_due <= 1'b0;
      replay_index <= 1'b0;
    end else begin
      req_ready <= ready_next;
      if (phase == 2'd2) begin
        replay_due <= |filled_after;
        replay_index <= ~filled_after[0];
      end
    end
  end

  // CH_META QUEUE
  // One register in front of the port, so the order of loading is the order on the port.
  logic meta_gclk;
  logic meta_next_write;
  logic [39:0] meta_next_addr;
  logic [63:0] meta_next_data;

  assign meta_free = ~ch_meta_valid | ch_meta_ready;
  assign meta_pick = ~(miss_evict[0] | miss_read[0]);
  assign meta_pick_evict = miss_evict[meta_pick];
  assign meta_load = meta_free & (flush_meta | (|(miss_evict | miss_read)));
  assign meta_take[0] = meta_free & ~flush_meta & ~meta_pick & (miss_evict[0] | miss_read[0]);
  assign meta_take[1] = meta_free & ~flush_meta & meta_pick & (miss_evict[1] | miss_read[1]);

  always_comb begin
    if (flush_state == FLUSH_EVICT) begin
      meta_next_write = 1'b1;
      meta_next_addr = {capture_tag, flush_index};
      meta_next_data = capture_word;
    end else if (meta_pick_evict) begin
      meta_next_write = 1'b1;
      meta_next_addr = {miss_victim[meta_pick], miss_addr[meta_pick][12:5]};
      meta_next_data = miss_word[meta_pick];
    end else begin
      meta_next_write = 1'b0;
      meta_next_addr = miss_addr[meta_pick][44:5];
      meta_next_data = miss_word[meta_pick];
    end
  end

  clock_gate u_meta_gate (
    .clk     (clk),
    .en      (meta_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (meta_gclk)
  );

  always_ff @(posedge meta_gclk) begin
    if (!rst_n) begin
      ch_meta_write <= 1'b0;
      ch_meta_addr <= 40'd0;
      ch_meta_tag <= 1'b0;
      ch_meta_data <= 64'd0;
    end else begin
      ch_meta_write <= meta_next_write;
      ch_meta_addr <= meta_next_addr;
      ch_meta_tag <= meta_pick;
      ch_meta_data <= meta_next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_meta_valid <= 1'b0;
    end else if (meta_free) begin
      ch_meta_valid <= meta_load;
    end
  end

  // FLUSH
  logic flush_idle_ready;

  assign flush_walk = (flush_state == FLUSH_READ) | (flush_state == FLUSH_CAPTURE) | (flush_state == FLUSH_TEST) | (flush_state == FLUSH_EVICT);
  assign flush_meta = (flush_state == FLUSH_EVICT) & meta_free;

  // Clear the dirty bit in the test cycle, before the eviction waits for ch_meta, so that ch_meta_ready stays off the macro pins.
  assign flush_clean = (flush_state == FLUSH_TEST) & capture_valid & capture_dirty;
  assign flush_idle_ready = ~sweep_active & ~port_valid & ~(|miss_busy) & ~replay_due & ~stage1_valid & ~stage2_valid & ~writeback_valid & ~iss_valid & ~ch_meta_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_index <= 8'd0;
      flush_busy <= 1'b0;
      ch_sync_valid <= 1'b0;
      event_flush_done <= 1'b0;
    end else begin
      event_flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_WAIT;
            flush_busy <= 1'b1;
          end
        end
        FLUSH_WAIT: begin
          if (flush_idle_ready) begin
            flush_state <= FLUSH_READ;
            flush_index <= 8'd0;
          end
        end
        FLUSH_READ: begin
          flush_state <= FLUSH_CAPTURE;
        end
        FLUSH_CAPTURE: begin
          flush_state <= FLUSH_TEST;
        end
        FLUSH_TEST: begin
          if (capture_valid && capture_dirty) begin
            flush_state <= FLUSH_EVICT;
          end else if (flush_index == 8'hFF) begin
            flush_state <= FLUSH_DRAIN;
          end else begin
            flush_state <= FLUSH_READ;
            flush_index <= flush_index + 8'd1;
          end
        end
        FLUSH_EVICT: begin
          if (meta_free) begin
            if (flush_index == 8'hFF) begin
              flush_state <= FLUSH_DRAIN;
            end else begin
              flush_state <= FLUSH_READ;
              flush_index <= flush_index + 8'd1;
            end
          end
        end
        FLUSH_DRAIN: begin
          if (!ch_meta_valid && dp_write_idle) begin
            flush_state <= FLUSH_SYNC;
            ch_sync_valid <= 1'b1;
          end
        end
        default: begin
          if (ch_sync_ready) begin
            flush_state <= FLUSH_IDLE;
            flush_busy <= 1'b0;
            ch_sync_valid <= 1'b0;
            event_flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ASSERTIONS
  logic [1:0] line_set_pending;

  for (genvar i = 0; i < 2; i++) begin : g_pending
    assign line_set_pending[i] = miss_busy[i] & (miss_addr[i][12:5] == line_addr[12:5]) & ~(line_replay & (line_index == 1'(i)));
  end

  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_issue_in_s2: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (issue_now | drop_now) |-> phase == 2'd2);
  a_issue_or_drop: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(issue_now & drop_now));
  a_issue_word0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) issue_now |=> iss_valid & iss_word == 2'd0);
  a_issue_word1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) iss_valid & iss_word == 2'd0 |=> iss_valid & iss_word == 2'd1);
  a_issue_word2: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) iss_valid & iss_word == 2'd1 |=> iss_valid & iss_word == 2'd2);
  a_issue_word3: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) iss_valid & iss_word == 2'd2 |=> iss_valid & iss_word == 2'd3);
  a_issue_not_pending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (issue_now | writeback_now | miss_now) |-> line_set_pending == 2'b00);
  a_allocate_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) miss_now |-> ~(&miss_busy));
  a_one_write_miss: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(miss_busy[0] & miss_write[0] & miss_busy[1] & miss_write[1]));
  a_evict_before_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (miss_evict & ~miss_read) == 2'b00);
  a_fill_kept_0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill_store[0] |=> miss_filled[0] & miss_busy[0]);
  a_fill_kept_1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill_store[1] |=> miss_filled[1] & miss_busy[1]);
  a_filled_until_replay_0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) miss_filled[0] & ~replay_free[0] |=> miss_filled[0]);
  a_filled_until_replay_1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) miss_filled[1] & ~replay_free[1] |=> miss_filled[1]);
  a_fill_drop_only_unexpected: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill_take & fill_expected[ch_fill_tag] |-> (fill_store != 2'b00));
  a_sram_one_user: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(slot_read & writeback_valid) & !(flush_walk & (slot_read | writeback_valid | stage2_valid)));
  a_ready_in_s3: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) req_ready |-> phase == 2'd3);

endmodule
