module ime_intake_tb;

  localparam int KEY_SLOTS = 8;
  localparam logic [2:0] CHANNEL = 3'd5;
  localparam int HIT_LATENCY = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT SIGNALS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_write = 1'b0;
  logic [44:0]  req_addr = '0;
  logic [3:0]   req_key = '0;
  logic [9:0]   req_id = '0;

  logic         ch_meta_valid;
  logic         ch_meta_ready = 1'b0;
  logic         ch_meta_write;
  logic [39:0]  ch_meta_addr;
  logic         ch_meta_tag;
  logic [63:0]  ch_meta_data;
  logic         ch_fill_valid = 1'b0;
  logic         ch_fill_ready;
  logic [63:0]  ch_fill_data = '0;
  logic         ch_fill_tag = 1'b0;
  logic         ch_sync_valid;
  logic         ch_sync_ready = 1'b0;

  logic         iss_valid;
  logic [1:0]   iss_word;
  logic         iss_write;
  logic [5:0]   iss_slot;
  logic         iss_key_ok;
  logic [127:0] iss_key;
  logic [63:0]  iss_block0;
  logic [63:0]  iss_block1;
  logic [41:0]  iss_addr;
  logic [9:0]   iss_id;
  logic         iss_drop;

  logic         rd_slot_free = 1'b0;
  logic [5:0]   rd_slot_next = '0;
  logic         wr_slot_free = 1'b0;
  logic [5:0]   wr_slot_next = '0;
  logic         wr_line_ready = 1'b0;
  logic         dp_write_idle = 1'b1;

  logic [3:0]   key_id;
  logic [127:0] key_value;
  logic         key_ok;
  logic         flush_start;
  logic         flush_busy;
  logic         event_flush_done;
  logic         event_key_error;
  logic         event_overflow;
  logic         event_warning;
  logic [44:0]  warn_addr;
  logic [3:0]   warn_key;
  logic         event_fill_drop;
  logic         event_return_drop = 1'b0;

  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [4:0]   cfg_addr = '0;
  logic [127:0] cfg_data = '0;
  logic         sts_overflow;
  logic         sts_warning;
  logic         sts_key_error;
  logic         sts_flush_busy;
  logic         sts_flush_done;
  logic [7:0]   sts_drop_count;
  logic [44:0]  sts_warn_addr;
  logic [3:0]   sts_warn_key;
  logic [14:0]  sts_key_enable;

  ime_intake u_intake (.*);

  ime_key_slots #(.KEY_SLOTS(KEY_SLOTS)) u_key_slots (.*);

  // CHECKS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // REFERENCE MODEL
  typedef struct {
    logic         write;
    logic [44:0]  addr;
    logic [15:0]  counter;
    logic         key_ok;
    logic [127:0] key;
    logic         drop;
    logic         hit;
    longint       accepted;
  } expect_t;

  typedef struct {
    logic         write;
    logic [39:0]  addr;
    logic [63:0]  data;
  } meta_t;

  logic [63:0]  dram [logic [39:0]];
  logic [15:0]  counter_model [logic [41:0]];
  logic         cache_valid [256];
  logic [31:0]  cache_tag [256];
  logic         cache_dirty [256];
  meta_t        expect_meta [256][$];
  expect_t      expect_issue [int];
  logic [127:0] key_model [16];
  logic [15:0]  enable_model = '0;

  int overflow_expected = 0;
  int warning_expected = 0;
  int key_error_expected = 0;
  int drop_expected = 0;
  logic warn_open = 1'b1;
  logic [44:0] warn_addr_expected = '0;
  logic [3:0] warn_key_expected = '0;

  function automatic logic [63:0] dram_word(input logic [39:0] addr);
    if (dram.exists(addr)) begin
      return dram[addr];
    end
    return 64'd0;
  endfunction

  function automatic logic [15:0] counter_of(input logic [41:0] local_line);
    logic [63:0] word;
    if (counter_model.exists(local_line)) begin
      return counter_model[local_line];
    end
    word = dram_word(local_line[41:2]);
    return word[16*local_line[1:0] +: 16];
  endfunction

  function automatic logic [63:0] word_of(input logic [39:0] word_addr);
    logic [63:0] word;
    for (int s = 0; s < 4; s++) begin
      word[16*s +: 16] = counter_of({word_addr, 2'(s)});
    end
    return word;
  endfunction

  function automatic void model_reset();
    counter_model.delete();
    expect_issue.delete();
    for (int s = 0; s < 256; s++) begin
      cache_valid[s] = 1'b0;
      cache_dirty[s] = 1'b0;
      expect_meta[s].delete();
    end
    for (int k = 0; k < 16; k++) begin
      key_model[k] = '0;
    end
    enable_model = '0;
    warn_open = 1'b1;
  endfunction

  function automatic void model_accept(input logic write, input logic [44:0] addr, input logic [3:0] key, input logic [9:0] id);
    expect_t e;
    logic [41:0] local_line;
    logic [7:0] set;
    logic [31:0] tag;
    logic [15:0] counter;
    meta_t item;

    local_line = addr[44:3];
    set = addr[12:5];
    tag = addr[44:13];
    e.write = write;
    e.addr = addr;
    e.accepted = cycle;
    e.drop = 1'b0;
    e.hit = 1'b0;
    e.key = key_model[key];
    if (expect_issue.exists(int'(id))) begin
      fail($sformatf("id %0d reused while outstanding", id));
    end
    if (int'(key) >= KEY_SLOTS || !enable_model[key]) begin
      key_error_expected++;
      e.key_ok = 1'b0;
      e.counter = 16'd0;
      e.drop = write;
      expect_issue[int'(id)] = e;
      return;
    end
    e.key_ok = 1'b1;
    if (cache_valid[set] && cache_tag[set] == tag) begin
      e.hit = 1'b1;
    end else begin
      if (cache_valid[set] && cache_dirty[set]) begin
        item.write = 1'b1;
        item.addr = {cache_tag[set], set};
        item.data = word_of({cache_tag[set], set});
        expect_meta[set].push_back(item);
      end
      item.write = 1'b0;
      item.addr = addr[44:5];
      item.data = '0;
      expect_meta[set].push_back(item);
      cache_valid[set] = 1'b1;
      cache_tag[set] = tag;
      cache_dirty[set] = 1'b0;
    end
    counter = counter_of(local_line);
    if (write) begin
      if (counter == 16'hFFFF) begin
        overflow_expected++;
      end
      counter = counter + 16'd1;
      if (counter >= 16'hC000) begin
        warning_expected++;
        if (warn_open) begin
          warn_open = 1'b0;
          warn_addr_expected = addr;
          warn_key_expected = key;
        end
      end
      counter_model[local_line] = counter;
      cache_dirty[set] = 1'b1;
    end
    e.counter = counter;
    expect_issue[int'(id)] = e;
  endfunction

  function automatic void model_flush();
    meta_t item;
    for (int s = 0; s < 256; s++) begin
      if (cache_valid[s] && cache_dirty[s]) begin
        item.write = 1'b1;
        item.addr = {cache_tag[s], 8'(s)};
        item.data = word_of({cache_tag[s], 8'(s)});
        expect_meta[s].push_back(item);
        cache_dirty[s] = 1'b0;
      end
    end
  endfunction

  function automatic int meta_expected();
    int total = 0;
    for (int s = 0; s < 256; s++) begin
      total += expect_meta[s].size();
    end
    return total;
  endfunction

  // REQUEST DRIVER
  typedef struct {
    logic        write;
    logic [44:0] addr;
    logic [3:0]  key;
  } request_t;

  request_t request_queue[$];
  logic [9:0] next_id = '0;             // id of the request at the head of the queue
  int latency [int];
  int hit_latency_min = 1000;
  int hit_latency_max = 0;
  int hits_measured = 0;
  int hits_at_bound = 0;
  longint last_accept = 0;
  int write_data_delay = 0;

  typedef struct {
    logic [9:0] id;
    longint     due;
  } data_t;

  data_t data_pending[$];

  function automatic logic [44:0] line_addr(input logic [31:0] tag, input logic [7:0] set, input logic [1:0] select);
    return {tag, set, select, CHANNEL};
  endfunction

  always @(posedge clk) begin
    data_t d;
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        model_accept(req_write, req_addr, req_key, req_id);
        last_accept = cycle;
        if (req_write) begin
          d.id = req_id;
          d.due = cycle + longint'(write_data_delay);
          data_pending.push_back(d);
        end
        void'(request_queue.pop_front());
        next_id = next_id + 10'd1;
      end
      if (!req_valid || req_ready) begin
        req_valid <= request_queue.size() > 0;
        if (request_queue.size() > 0) begin
          req_write <= request_queue[0].write;
          req_addr <= request_queue[0].addr;
          req_key <= request_queue[0].key;
          req_id <= next_id;
        end
      end
    end
  end

  task automatic send(input logic write, input logic [44:0] addr, input logic [3:0] key);
    request_t r;
    r.write = write;
    r.addr = addr;
    r.key = key;
    request_queue.push_back(r);
  endtask

  // DATAPATH MODEL
  logic [63:0] read_busy = '0;
  longint read_release [64];
  int read_hold_min = 8;
  int read_hold_max = 40;
  logic read_block = 1'b0;
  logic write_block = 1'b0;
  int write_count = 0;
  logic [5:0] write_head = '0;
  longint write_drain[$];
  logic [9:0] fifo_ids[$];
  longint fifo_release[$];

  typedef struct {
    logic         write;
    logic [5:0]   slot;
    logic         key_ok;
    logic [127:0] key;
    logic [41:0]  addr;
    logic [9:0]   id;
    logic [15:0]  counter;
  } line_t;

  line_t current_line;
  logic [9:0] issue_order[$];
  logic [3:0] read_room_history = '0;
  logic [3:0] write_room_history = '0;
  int drain_min = 6;
  int drain_max = 30;

  function automatic void datapath_reset();
    read_busy = '0;
    write_count = 0;
    write_head = '0;
    write_drain.delete();
    fifo_ids.delete();
    fifo_release.delete();
    data_pending.delete();
  endfunction

  always @(posedge clk) begin
    expect_t e;
    logic [9:0] head;
    logic [5:0] free_slot;
    logic found;
    if (!rst_n) begin
      datapath_reset();
    end else begin
      // The intake decides in s0, three edges before word 0 is seen here.
      read_room_history = {read_room_history[2:0], rd_slot_free};
      write_room_history = {write_room_history[2:0], wr_slot_free & wr_line_ready};
      if (iss_valid && iss_word == 2'd0 && !(iss_write ? write_room_history[3] : read_room_history[3])) begin
        fail($sformatf("id %0d issued without room in its slot start", iss_id));
      end

      // issue checks
      if (iss_valid && iss_word == 2'd0) begin
        if (!expect_issue.exists(int'(iss_id))) begin
          fail($sformatf("issue of unexpected id %0d", iss_id));
        end else begin
          e = expect_issue[int'(iss_id)];
          if (e.drop) fail($sformatf("id %0d issued, expected a drop", iss_id));
          if (iss_write != e.write) fail($sformatf("id %0d write %0d expected %0d", iss_id, iss_write, e.write));
          if (iss_addr != e.addr[44:3]) fail($sformatf("id %0d address %h expected %h", iss_id, iss_addr, e.addr[44:3]));
          if (iss_key_ok != e.key_ok) fail($sformatf("id %0d key_ok %0d expected %0d", iss_id, iss_key_ok, e.key_ok));
          if (e.key_ok && iss_key != e.key) fail($sformatf("id %0d key %h expected %h", iss_id, iss_key, e.key));
          if (iss_block0 != {e.addr, e.counter, 3'd0}) fail($sformatf("id %0d block0 %h expected counter %h", iss_id, iss_block0, e.counter));
          if (iss_block1 != {e.addr, e.counter, 3'd1}) fail($sformatf("id %0d block1 %h", iss_id, iss_block1));
          // word 0 was loaded on the edge before this one, and word 3 follows three cycles later
          latency[int'(iss_id)] = int'(cycle - e.accepted) + 2;
          if (e.hit) begin
            hits_measured++;
            hits_at_bound += int'(latency[int'(iss_id)] == HIT_LATENCY);
            if (latency[int'(iss_id)] < hit_latency_min) hit_latency_min = latency[int'(iss_id)];
            if (latency[int'(iss_id)] > hit_latency_max) hit_latency_max = latency[int'(iss_id)];
          end
          expect_issue.delete(int'(iss_id));
        end
        current_line.write = iss_write;
        current_line.slot = iss_slot;
        current_line.key_ok = iss_key_ok;
        current_line.key = iss_key;
        current_line.addr = iss_addr;
        current_line.id = iss_id;
        current_line.counter = iss_block0[18:3];
        issue_order.push_back(iss_id);
        if (iss_write) begin
          if (fifo_ids.size() == 0) begin
            fail("write issued with no line in the FIFO");
          end else begin
            head = fifo_ids.pop_front();
            if (head != iss_id) fail($sformatf("write %0d issued with the FIFO line of %0d", iss_id, head));
            fifo_release.push_back(cycle + 8);
          end
          if (write_count >= 64) fail("write issued with no write slot");
          if (iss_slot != write_head) fail("write slot out of order");
          write_head = write_head + 6'd1;
          write_count++;
          write_drain.push_back(cycle + longint'($urandom_range(drain_max, drain_min)));
        end else begin
          if (read_busy[iss_slot]) fail($sformatf("read issued to busy slot %0d", iss_slot));
          read_busy[iss_slot] = 1'b1;
          read_release[iss_slot] = cycle + longint'($urandom_range(read_hold_max, read_hold_min));
        end
      end else if (iss_valid) begin
        if (iss_write != current_line.write || iss_slot != current_line.slot || iss_key_ok != current_line.key_ok
            || iss_key != current_line.key || iss_addr != current_line.addr || iss_id != current_line.id
            || iss_block0 != {current_line.addr, CHANNEL, current_line.counter, iss_word, 1'b0}
            || iss_block1 != {current_line.addr, CHANNEL, current_line.counter, iss_word, 1'b1}) begin
          fail($sformatf("issue word %0d of id %0d changed", iss_word, current_line.id));
        end
      end
      if (iss_drop) begin
        if (fifo_ids.size() == 0) begin
          fail("drop with no line in the FIFO");
        end else begin
          head = fifo_ids.pop_front();
          if (!expect_issue.exists(int'(head)) || !expect_issue[int'(head)].drop) begin
            fail($sformatf("drop of the FIFO line of %0d", head));
          end else begin
            expect_issue.delete(int'(head));
          end
          fifo_release.push_back(cycle + 1);
        end
      end

      // slot release and drain
      for (int s = 0; s < 64; s++) begin
        if (read_busy[s] && read_release[s] <= cycle) begin
          read_busy[s] = 1'b0;
        end
      end
      if (write_drain.size() > 0 && write_drain[0] <= cycle) begin
        void'(write_drain.pop_front());
        write_count--;
      end

      // write data into the FIFO, in command order
      while (fifo_release.size() > 0 && fifo_release[0] <= cycle) begin
        void'(fifo_release.pop_front());
      end
      if (data_pending.size() > 0 && data_pending[0].due <= cycle && fifo_ids.size() + fifo_release.size() < 3) begin
        fifo_ids.push_back(data_pending[0].id);
        void'(data_pending.pop_front());
      end

      found = 1'b0;
      free_slot = '0;
      for (int s = 63; s >= 0; s--) begin
        if (!read_busy[s]) begin
          found = 1'b1;
          free_slot = 6'(s);
        end
      end
    end
    rd_slot_free <= rst_n && found && !read_block;
    rd_slot_next <= free_slot;
    wr_slot_free <= rst_n && write_count < 64 && !write_block;
    wr_slot_next <= write_head;
    wr_line_ready <= rst_n && fifo_ids.size() > 0;
    dp_write_idle <= write_count == 0;
  end

  // CHANNEL MODEL
  typedef struct {
    logic        tag;
    logic [63:0] data;
    longint      due;
  } fill_t;

  fill_t fill_queue[$];
  fill_t fill_inject[$];
  int fill_delay_min = 4;
  int fill_delay_max = 30;
  int meta_ready_percent = 100;
  int sync_delay = 5;
  longint sync_seen = -1;
  int syncs_done = 0;
  logic [39:0] meta_log_addr[$];
  logic meta_log_write[$];

  logic idle_before_sync = 1'b1;

  always @(posedge clk) begin
    idle_before_sync <= dp_write_idle;
  end

  always @(posedge clk) begin
    meta_t item;
    fill_t f;
    int pick;
    if (!rst_n) begin
      fill_queue.delete();
      ch_meta_ready <= 1'b0;
      ch_fill_valid <= 1'b0;
      ch_sync_ready <= 1'b0;
      sync_seen = -1;
    end else begin
      if (ch_meta_valid && ch_meta_ready) begin
        meta_log_addr.push_back(ch_meta_addr);
        meta_log_write.push_back(ch_meta_write);
        if (expect_meta[ch_meta_addr[7:0]].size() == 0) begin
          fail($sformatf("unexpected ch_meta %0d at %h", ch_meta_write, ch_meta_addr));
        end else begin
          item = expect_meta[ch_meta_addr[7:0]].pop_front();
          if (item.write != ch_meta_write || item.addr != ch_meta_addr || (item.write && item.data != ch_meta_data)) begin
            fail($sformatf("ch_meta write %0d addr %h data %h, expected write %0d addr %h data %h",
                           ch_meta_write, ch_meta_addr, ch_meta_data, item.write, item.addr, item.data));
          end
        end
        if (ch_meta_write) begin
          dram[ch_meta_addr] = ch_meta_data;
        end else begin
          f.tag = ch_meta_tag;
          f.data = dram_word(ch_meta_addr);
          f.due = cycle + longint'($urandom_range(fill_delay_max, fill_delay_min));
          fill_queue.push_back(f);
        end
      end
      ch_meta_ready <= ($urandom_range(99, 0) < meta_ready_percent);

      // fills, out of order when several are due
      if (ch_fill_valid && ch_fill_ready) begin
        ch_fill_valid <= 1'b0;
      end
      if (!ch_fill_valid || ch_fill_ready) begin
        pick = -1;
        if (fill_inject.size() > 0) begin
          f = fill_inject.pop_front();
          ch_fill_valid <= 1'b1;
          ch_fill_tag <= f.tag;
          ch_fill_data <= f.data;
        end else begin
          for (int n = 0; n < fill_queue.size(); n++) begin
            if (fill_queue[n].due <= cycle && (pick < 0 || $urandom_range(1, 0) == 1)) begin
              pick = n;
            end
          end
          if (pick >= 0) begin
            ch_fill_valid <= 1'b1;
            ch_fill_tag <= fill_queue[pick].tag;
            ch_fill_data <= fill_queue[pick].data;
            fill_queue.delete(pick);
          end
        end
      end

      // write barrier
      ch_sync_ready <= 1'b0;
      if (ch_sync_valid && ch_sync_ready) begin
        syncs_done++;
        sync_seen = -1;
        if (meta_expected() != 0) fail("barrier completed with evictions outstanding");
        if (!dp_write_idle) fail("barrier completed with write lines outstanding");
        foreach (counter_model[line]) begin
          if (word_of(line[41:2]) != dram_word(line[41:2])) begin
            fail($sformatf("counter word %h not in memory at the barrier", line[41:2]));
          end
        end
      end else if (ch_sync_valid) begin
        if (sync_seen < 0) begin
          sync_seen = cycle;
          if (ch_meta_valid) fail("barrier raised before the last eviction was taken");
          if (!idle_before_sync) fail("barrier raised while write lines were outstanding");
        end else if (cycle >= sync_seen + longint'(sync_delay)) begin
          ch_sync_ready <= 1'b1;
        end
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Only a four-state simulator can fail this, and only one cycle after reset releases.
  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    out_of_reset <= rst_n;
    if (out_of_reset && $isunknown({req_ready, ch_meta_valid, ch_fill_ready, ch_sync_valid, iss_valid, iss_drop, cfg_ready,
                                    flush_start, flush_busy, event_flush_done, event_key_error, event_overflow,
                                    event_warning, event_fill_drop, key_ok, sts_overflow, sts_warning, sts_key_error,
                                    sts_flush_busy, sts_flush_done, sts_drop_count, sts_key_enable})) begin
      fail("control output unknown after reset");
    end
    if (out_of_reset && iss_valid && $isunknown({iss_word, iss_write, iss_slot, iss_key_ok, iss_block0, iss_block1, iss_id})) begin
      fail("issue fields unknown");
    end
    if (out_of_reset && ch_meta_valid && $isunknown({ch_meta_write, ch_meta_addr, ch_meta_tag, ch_meta_write ? ch_meta_data : 64'd0})) begin
      fail("ch_meta fields unknown");
    end
  end

  // STATUS COUNTING
  int overflow_seen = 0;
  int warning_seen = 0;
  int key_error_seen = 0;
  int drop_seen = 0;
  logic flush_running = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      overflow_seen += int'(event_overflow);
      warning_seen += int'(event_warning);
      key_error_seen += int'(event_key_error);
      drop_seen += int'(event_fill_drop);
      if (req_valid && req_ready && (flush_busy || sts_flush_busy)) begin
        fail("request taken during a flush");
      end
    end
  end

  // TASKS
  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Stimulus from tasks changes on the falling edge, so that clock-gated registers never see it race their edge.
  task automatic cfg_write(input logic [4:0] addr, input logic [127:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = addr;
    cfg_data = data;
    do begin
      @(posedge clk);
    end while (!cfg_ready);
    @(negedge clk);
    cfg_valid = 1'b0;
    if (addr < 5'd15 && int'(addr) < KEY_SLOTS) begin
      key_model[addr[3:0]] = data;
    end
    if (addr == 5'd16) begin
      enable_model = 16'(data[KEY_SLOTS-1:0]);
    end
  endtask

  task automatic load_keys();
    for (int k = 0; k < 15; k++) begin
      cfg_write(5'(k), {4{32'hA5000000 | 32'(k * 32'h01010101)}});
    end
    cfg_write(5'd16, 128'h003F);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (request_queue.size() > 0 || req_valid || expect_issue.size() > 0 || meta_expected() > 0
           || fill_queue.size() > 0 || ch_fill_valid || iss_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d issues, %0d meta, %0d fills",
                       limit, request_queue.size(), expect_issue.size(), meta_expected(), fill_queue.size()));
        foreach (expect_issue[id]) $display("  outstanding id %0d write %0d addr %h", id, expect_issue[id].write, expect_issue[id].addr);
        return;
      end
    end
    clocks(4);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    model_reset();
    request_queue.delete();
    overflow_expected = overflow_seen;
    warning_expected = warning_seen;
    key_error_expected = key_error_seen;
    clocks(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic flush();
    cfg_write(5'd17, 128'h1);
    model_flush();
    clocks(3);
    if (!sts_flush_busy) fail("flush busy not set");
    while (!sts_flush_done) begin
      @(posedge clk);
    end
    if (sts_flush_busy) fail("flush done while busy");
  endtask

  function automatic int last_latency(input logic [9:0] id);
    if (!latency.exists(int'(id))) return -1;
    return latency[int'(id)];
  endfunction

  // TEST SEQUENCE
  int ready_wait;
  logic [9:0] id_hit;
  logic [9:0] id_miss;

  initial begin
    model_reset();
    clocks(8);
    if (cfg_ready || req_ready || ch_fill_ready) fail("ready high in reset");
    @(negedge clk);
    rst_n = 1'b1;

    // reset sweep
    ready_wait = 0;
    while (!req_ready) begin
      @(posedge clk);
      ready_wait++;
    end
    $display("FIGURE sweep_cycles %0d", ready_wait);
    if (ready_wait < 256 || ready_wait > 300) fail($sformatf("req_ready rose %0d cycles after reset", ready_wait));
    load_keys();
    if (sts_key_enable != 15'h003F) fail("enable bits not set");

    // first miss, then hits
    send(1'b0, line_addr(32'h10, 8'h01, 2'd0), 4'd1);
    wait_idle(200);
    id_hit = next_id;
    send(1'b0, line_addr(32'h10, 8'h01, 2'd2), 4'd1);
    wait_idle(200);
    $display("FIGURE hit_latency %0d", last_latency(id_hit));
    if (last_latency(id_hit) != HIT_LATENCY) fail($sformatf("hit latency %0d", last_latency(id_hit)));

    // write miss, write hits, dirty victim
    send(1'b1, line_addr(32'h20, 8'h02, 2'd1), 4'd2);
    send(1'b1, line_addr(32'h20, 8'h02, 2'd1), 4'd2);
    send(1'b1, line_addr(32'h20, 8'h02, 2'd3), 4'd2);
    send(1'b0, line_addr(32'h20, 8'h02, 2'd1), 4'd2);
    wait_idle(400);
    send(1'b0, line_addr(32'h21, 8'h02, 2'd0), 4'd2);
    send(1'b0, line_addr(32'h20, 8'h02, 2'd1), 4'd2);
    wait_idle(400);

    // two misses at once, with a hit passing the first
    fill_delay_min = 60;
    fill_delay_max = 80;
    id_hit = next_id + 10'd1;
    send(1'b0, line_addr(32'h30, 8'h03, 2'd0), 4'd0);
    send(1'b0, line_addr(32'h10, 8'h01, 2'd1), 4'd1);
    send(1'b1, line_addr(32'h31, 8'h04, 2'd0), 4'd0);
    send(1'b0, line_addr(32'h10, 8'h01, 2'd2), 4'd1);
    while (u_intake.miss_busy != 2'b11) begin
      @(posedge clk);
      if (request_queue.size() == 0 && !req_valid && expect_issue.size() == 0) break;
    end
    if (u_intake.miss_busy != 2'b11) fail("two misses were never pending together");
    if (req_ready) fail("request taken with both miss registers busy");
    wait_idle(600);
    if (last_latency(id_hit) != HIT_LATENCY) fail($sformatf("hit behind a miss took %0d", last_latency(id_hit)));
    if (issue_order[issue_order.size() - 4] != id_hit) fail("hit did not pass the miss");

    // a request to a set with a pending miss waits
    send(1'b1, line_addr(32'h40, 8'h05, 2'd0), 4'd0);
    wait_idle(600);
    id_miss = next_id;
    send(1'b0, line_addr(32'h41, 8'h05, 2'd0), 4'd0);
    send(1'b1, line_addr(32'h40, 8'h05, 2'd0), 4'd0);
    send(1'b0, line_addr(32'h10, 8'h01, 2'd1), 4'd1);
    wait_idle(800);
    if (last_latency(id_miss + 10'd1) <= 60) fail("request on a pending set did not wait");
    fill_delay_min = 4;
    fill_delay_max = 30;

    // invalid key ids
    send(1'b0, line_addr(32'h50, 8'h06, 2'd0), 4'd9);
    send(1'b1, line_addr(32'h50, 8'h06, 2'd0), 4'd6);
    send(1'b1, line_addr(32'h50, 8'h06, 2'd0), 4'd15);
    send(1'b0, line_addr(32'h50, 8'h06, 2'd0), 4'd7);
    send(1'b1, line_addr(32'h50, 8'h06, 2'd0), 4'd3);
    wait_idle(400);
    if (!sts_key_error) fail("key error not set");

    // counter warning and wrap
    dram[{32'h60, 8'h07}] = 64'h0000_0000_FFFF_BFFE;
    send(1'b1, line_addr(32'h60, 8'h07, 2'd0), 4'd4);
    wait_idle(400);
    if (sts_warning) fail("warning at 0xBFFF");
    send(1'b1, line_addr(32'h60, 8'h07, 2'd0), 4'd4);
    send(1'b1, line_addr(32'h60, 8'h07, 2'd0), 4'd5);
    wait_idle(400);
    if (!sts_warning) fail("warning not set at 0xC000");
    if (sts_warn_addr != line_addr(32'h60, 8'h07, 2'd0) || sts_warn_key != 4'd4) fail("warning address or key wrong");
    if (sts_overflow) fail("overflow set early");
    send(1'b1, line_addr(32'h60, 8'h07, 2'd1), 4'd4);
    send(1'b0, line_addr(32'h60, 8'h07, 2'd1), 4'd4);
    wait_idle(400);
    if (!sts_overflow) fail("overflow not set on wrap");
    cfg_write(5'd17, 128'h2);
    clocks(2);
    if (!sts_overflow || !sts_warning || !sts_key_error) fail("clear without a status read cleared");
    cfg_write(5'd18, 128'h0);
    cfg_write(5'd17, 128'h2);
    clocks(2);
    if (sts_overflow || sts_warning || sts_key_error || sts_drop_count != 0) fail("clear did not clear");
    warn_open = 1'b1;

    // dropped fill
    fill_inject.push_back('{tag: 1'b1, data: 64'h1234, due: 0});
    clocks(6);
    drop_expected++;
    if (sts_drop_count != 8'd1) fail($sformatf("drop count %0d after a stray fill", sts_drop_count));

    // write hit on the victim during a miss
    fill_delay_min = 50;
    fill_delay_max = 60;
    send(1'b1, line_addr(32'h70, 8'h08, 2'd2), 4'd1);
    wait_idle(400);
    send(1'b0, line_addr(32'h71, 8'h08, 2'd0), 4'd1);
    send(1'b1, line_addr(32'h70, 8'h08, 2'd2), 4'd1);
    send(1'b1, line_addr(32'h70, 8'h08, 2'd2), 4'd1);
    wait_idle(800);
    fill_delay_min = 4;
    fill_delay_max = 30;

    // writes with late data and resource stalls
    write_data_delay = 40;
    send(1'b1, line_addr(32'h80, 8'h09, 2'd0), 4'd2);
    send(1'b1, line_addr(32'h80, 8'h0A, 2'd0), 4'd2);
    send(1'b0, line_addr(32'h10, 8'h01, 2'd1), 4'd1);
    wait_idle(800);
    write_data_delay = 0;
    read_block = 1'b1;
    send(1'b0, line_addr(32'h10, 8'h01, 2'd1), 4'd1);
    send(1'b1, line_addr(32'h10, 8'h01, 2'd1), 4'd1);
    clocks(40);
    if (expect_issue.size() != 1) fail("read issued without a read slot");
    read_block = 1'b0;
    wait_idle(400);

    // replay waits for a read slot
    fill_delay_min = 10;
    fill_delay_max = 10;
    send(1'b0, line_addr(32'hA0, 8'h0C, 2'd0), 4'd1);
    while (ch_meta_valid == 1'b0) @(posedge clk);
    read_block <= 1'b1;
    clocks(60);
    if (expect_issue.size() != 1) fail("replay issued without a read slot");
    read_block <= 1'b0;
    wait_idle(400);

    // barrier waits for the write lines to drain
    drain_min = 1200;
    drain_max = 1200;
    send(1'b1, line_addr(32'hA1, 8'h0D, 2'd0), 4'd1);
    wait_idle(400);
    drain_min = 6;
    drain_max = 30;
    flush();
    wait_idle(400);

    // flush with the barrier, started while a miss is pending
    fill_delay_min = 40;
    fill_delay_max = 50;
    send(1'b1, line_addr(32'h90, 8'h0B, 2'd0), 4'd3);
    clocks(12);
    flush();
    wait_idle(400);
    if (syncs_done != 2) fail("no barrier in the flush");
    fill_delay_min = 4;
    fill_delay_max = 30;

    // random traffic
    meta_ready_percent = 60;
    for (int n = 0; n < 3000; n++) begin
      logic [7:0] set;
      logic [31:0] tag;
      logic [3:0] key;
      set = 8'($urandom_range(11, 0));
      tag = 32'($urandom_range(3, 0)) + 32'h100;
      key = ($urandom_range(19, 0) == 0) ? 4'($urandom_range(15, 6)) : 4'($urandom_range(5, 0));
      send($urandom_range(2, 0) == 0, line_addr(tag, set, 2'($urandom_range(3, 0))), key);
      write_data_delay = $urandom_range(4, 0) == 0 ? $urandom_range(20, 0) : 0;
      while (request_queue.size() > 3) begin
        @(posedge clk);
        read_block <= ($urandom_range(15, 0) == 0);
        write_block <= ($urandom_range(15, 0) == 0);
      end
    end
    read_block <= 1'b0;
    write_block <= 1'b0;
    wait_idle(4000);
    flush();
    wait_idle(400);
    meta_ready_percent = 100;

    // core reset in mid-traffic, then a request in the first slot
    send(1'b1, line_addr(32'h300, 8'hFF, 2'd0), 4'd1);
    send(1'b0, line_addr(32'h301, 8'h00, 2'd0), 4'd1);
    wait_idle(400);
    for (int n = 0; n < 20; n++) begin
      send($urandom_range(1, 0) == 1, line_addr(32'h200 + 32'(n % 3), 8'(n % 5), 2'd0), 4'd1);
    end
    clocks(30);
    core_reset(8);
    send(1'b0, line_addr(32'h200, 8'h00, 2'd0), 4'd1);
    clocks(1);
    if (sts_key_enable != 15'd0) fail("enables not cleared by the core reset");
    ready_wait = 1;
    while (!req_ready) begin
      @(posedge clk);
      ready_wait++;
    end
    if (ready_wait < 256 || ready_wait > 300) fail($sformatf("req_ready rose %0d cycles after the second reset", ready_wait));
    wait_idle(400);
    load_keys();
    send(1'b0, line_addr(32'h300, 8'hFF, 2'd0), 4'd1);
    send(1'b0, line_addr(32'h301, 8'h00, 2'd0), 4'd1);
    wait_idle(400);
    for (int n = 0; n < 200; n++) begin
      send($urandom_range(1, 0) == 1, line_addr(32'h200 + 32'($urandom_range(2, 0)), 8'($urandom_range(4, 0)), 2'($urandom_range(3, 0))), 4'd2);
      while (request_queue.size() > 2) @(posedge clk);
    end
    wait_idle(2000);
    flush();
    wait_idle(400);

    // final status
    if (overflow_seen != overflow_expected) fail($sformatf("overflow events %0d expected %0d", overflow_seen, overflow_expected));
    if (warning_seen != warning_expected) fail($sformatf("warning events %0d expected %0d", warning_seen, warning_expected));
    if (key_error_seen != key_error_expected) fail($sformatf("key error events %0d expected %0d", key_error_seen, key_error_expected));
    if (drop_seen != drop_expected) fail($sformatf("fill drops %0d expected %0d", drop_seen, drop_expected));
    $display("FIGURE hit_latency_min %0d", hit_latency_min);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    $display("FIGURE hits_measured %0d", hits_measured);
    $display("FIGURE hits_at_%0d_cycles %0d", HIT_LATENCY, hits_at_bound);
    $display("FIGURE lines_issued %0d", issue_order.size());
    $display("FIGURE meta_transfers %0d", meta_log_addr.size());
    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
