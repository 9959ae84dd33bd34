module ime_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ime_channel_ref_pkg::*;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // The reset falls just after time 0, so the synchronizer's asynchronous
  // clear sees an edge even when the run starts from random state.
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
  end

  // PORTS
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [44:0]  req_addr;
  logic [3:0]   req_key;
  logic [9:0]   req_id;
  logic         wdat_valid;
  logic         wdat_ready;
  logic [127:0] wdat_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_data;
  logic [9:0]   rsp_id;
  logic [1:0]   rsp_beat;
  logic         rsp_err;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [4:0]   cfg_addr;
  logic [127:0] cfg_data;
  logic         sts_overflow;
  logic         sts_warning;
  logic         sts_key_error;
  logic         sts_flush_busy;
  logic         sts_flush_done;
  logic [7:0]   sts_drop_count;
  logic [44:0]  sts_warn_addr;
  logic [3:0]   sts_warn_key;
  logic [14:0]  sts_key_enable;
  logic         ch_cmd_valid;
  logic         ch_cmd_ready;
  logic         ch_cmd_write;
  logic [41:0]  ch_cmd_addr;
  logic [5:0]   ch_cmd_tag;
  logic         ch_wdat_valid;
  logic         ch_wdat_ready;
  logic [127:0] ch_wdat_data;
  logic         ch_rdat_valid;
  logic         ch_rdat_ready;
  logic [127:0] ch_rdat_data;
  logic [5:0]   ch_rdat_tag;
  logic         ch_meta_valid;
  logic         ch_meta_ready;
  logic         ch_meta_write;
  logic [39:0]  ch_meta_addr;
  logic         ch_meta_tag;
  logic [63:0]  ch_meta_data;
  logic         ch_fill_valid;
  logic         ch_fill_ready;
  logic [63:0]  ch_fill_data;
  logic         ch_fill_tag;
  logic         ch_sync_valid;
  logic         ch_sync_ready;
  logic [7:0]   scan_out;

  // DESIGN
  ime_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_key        (req_key),
    .req_id         (req_id),
    .wdat_valid     (wdat_valid),
    .wdat_ready     (wdat_ready),
    .wdat_data      (wdat_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_id         (rsp_id),
    .rsp_beat       (rsp_beat),
    .rsp_err        (rsp_err),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .sts_overflow   (sts_overflow),
    .sts_warning    (sts_warning),
    .sts_key_error  (sts_key_error),
    .sts_flush_busy (sts_flush_busy),
    .sts_flush_done (sts_flush_done),
    .sts_drop_count (sts_drop_count),
    .sts_warn_addr  (sts_warn_addr),
    .sts_warn_key   (sts_warn_key),
    .sts_key_enable (sts_key_enable),
    .ch_cmd_valid   (ch_cmd_valid),
    .ch_cmd_ready   (ch_cmd_ready),
    .ch_cmd_write   (ch_cmd_write),
    .ch_cmd_addr    (ch_cmd_addr),
    .ch_cmd_tag     (ch_cmd_tag),
    .ch_wdat_valid  (ch_wdat_valid),
    .ch_wdat_ready  (ch_wdat_ready),
    .ch_wdat_data   (ch_wdat_data),
    .ch_rdat_valid  (ch_rdat_valid),
    .ch_rdat_ready  (ch_rdat_ready),
    .ch_rdat_data   (ch_rdat_data),
    .ch_rdat_tag    (ch_rdat_tag),
    .ch_meta_valid  (ch_meta_valid),
    .ch_meta_ready  (ch_meta_ready),
    .ch_meta_write  (ch_meta_write),
    .ch_meta_addr   (ch_meta_addr),
    .ch_meta_tag    (ch_meta_tag),
    .ch_meta_data   (ch_meta_data),
    .ch_fill_valid  (ch_fill_valid),
    .ch_fill_ready  (ch_fill_ready),
    .ch_fill_data   (ch_fill_data),
    .ch_fill_tag    (ch_fill_tag),
    .ch_sync_valid  (ch_sync_valid),
    .ch_sync_ready  (ch_sync_ready)
  );

  // CHANNEL CONTROLLER
  ime_channel_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .ch_cmd_valid  (ch_cmd_valid),
    .ch_cmd_ready  (ch_cmd_ready),
    .ch_cmd_write  (ch_cmd_write),
    .ch_cmd_addr   (ch_cmd_addr),
    .ch_cmd_tag    (ch_cmd_tag),
    .ch_wdat_valid (ch_wdat_valid),
    .ch_wdat_ready (ch_wdat_ready),
    .ch_wdat_data  (ch_wdat_data),
    .ch_rdat_valid (ch_rdat_valid),
    .ch_rdat_ready (ch_rdat_ready),
    .ch_rdat_data  (ch_rdat_data),
    .ch_rdat_tag   (ch_rdat_tag),
    .ch_meta_valid (ch_meta_valid),
    .ch_meta_ready (ch_meta_ready),
    .ch_meta_write (ch_meta_write),
    .ch_meta_addr  (ch_meta_addr),
    .ch_meta_tag   (ch_meta_tag),
    .ch_meta_data  (ch_meta_data),
    .ch_fill_valid (ch_fill_valid),
    .ch_fill_ready (ch_fill_ready),
    .ch_fill_data  (ch_fill_data),
    .ch_fill_tag   (ch_fill_tag),
    .ch_sync_valid (ch_sync_valid),
    .ch_sync_ready (ch_sync_ready)
  );

  // RUN STATE
  longint unsigned watchdog_limit;
  longint unsigned release_cycle;
  longint unsigned status_cleared;
  longint unsigned flush_started;
  int reset_edges;
  int release_edges;
  bit rsp_held;
  logic [140:0] rsp_last;
  longint unsigned last_req_ready;
  bit sticky_last [4];
  int drop_last;
  bit clear_allowed [3];      // sticky bits that the last clear may remove
  string test_name;

  typedef struct {
    bit overflow;
    bit warning;
    bit key_error;
    bit flush_done;
    int drop_count;
  } status_t;

  status_t status_returned;   // pins at the edge of the last STATUS read

  // DRIVER
  typedef struct {
    bit write;
    line_addr_t addr;
    logic [3:0] key_id;
    logic [511:0] plain;
    int gap;          // idle cycles before the command is offered
    int data_delay;   // cycles from the command offer to write beat 0
    bit measured;
  } op_t;

  typedef struct {
    logic [511:0] plain;
    int data_delay;
  } write_data_t;

  typedef struct {
    logic [4:0] addr;
    logic [127:0] data;
  } cfg_op_t;

  op_t ops [$];
  op_t offered;
  write_data_t write_data [$];
  cfg_op_t cfg_ops [$];
  cfg_op_t cfg_offered;
  int gap_count;
  int data_wait;
  int beat;
  logic [9:0] next_id;
  bit offer_open;
  bit driver_clear;
  int rsp_ready_pct;
  int wdat_stall_pct;
  longint unsigned cfg_taken;
  longint unsigned cfg_last_cycle;
  longint unsigned first_take_cycle;

  function automatic bit id_busy(logic [9:0] id);
    if (open_reads.exists(id))
      return 1'b1;
    foreach (open_requests[i])
      if (open_requests[i].id == id)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (driver_clear) begin
      driver_clear = 1'b0;
      offer_open = 1'b0;
      gap_count = 0;
      data_wait = 0;
      beat = 0;
      req_valid <= 1'b0;
      wdat_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      automatic bit live = rst_n === 1'b1;

      // REQUESTS
      if (live && req_valid && req_ready) begin
        take_request(req_write, req_addr, req_key, req_id, offered.plain, offered.measured);
        if (first_take_cycle == 0)
          first_take_cycle = cycle;
        offer_open = 1'b0;
        req_valid <= 1'b0;
      end
      if (!offer_open && ops.size() != 0) begin
        if (gap_count < ops[0].gap) begin
          gap_count++;
        end else begin
          while (id_busy(next_id))
            next_id++;
          offered = ops.pop_front();
          gap_count = 0;
          offer_open = 1'b1;
          req_valid <= 1'b1;
          req_write <= offered.write;
          req_addr <= offered.addr;
          req_key <= offered.key_id;
          req_id <= next_id;
          next_id++;
        end
      end

      // WRITE DATA
      if (live && wdat_valid && wdat_ready) begin
        wdat_valid <= 1'b0;
        data_wait = 0;
        if (beat == 3) begin
          void'(write_data.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if ((!wdat_valid || (live && wdat_ready)) && write_data.size() != 0) begin
        if (data_wait < (beat == 0 ? write_data[0].data_delay : 0) || chance(wdat_stall_pct)) begin
          data_wait++;
          wdat_valid <= 1'b0;
        end else begin
          wdat_valid <= 1'b1;
          wdat_data <= write_data[0].plain[128*beat +: 128];
        end
      end

      // RESPONSES
      if (live && rsp_valid && rsp_ready)
        take_response(rsp_id, rsp_beat, rsp_err, rsp_data);
      rsp_ready <= chance(rsp_ready_pct);

      // REGISTER WRITES
      if (live && cfg_valid && cfg_ready) begin
        take_register(cfg_offered.addr, cfg_offered.data);
        cfg_taken++;
        cfg_last_cycle = cycle;
        cfg_valid <= 1'b0;
        if (cfg_ops.size() != 0) begin
          cfg_offered = cfg_ops.pop_front();
          cfg_valid <= 1'b1;
          cfg_addr <= cfg_offered.addr;
          cfg_data <= cfg_offered.data;
        end
      end else if (!cfg_valid && cfg_ops.size() != 0) begin
        cfg_offered = cfg_ops.pop_front();
        cfg_valid <= 1'b1;
        cfg_addr <= cfg_offered.addr;
        cfg_data <= cfg_offered.data;
      end
    end
  end

  // A register write takes effect in the model when the partition takes it.
  function automatic void take_register(logic [4:0] addr, logic [127:0] data);
    if (int'(addr) < KEY_SLOTS) begin
      key_value[addr] = data;
    end else if (int'(addr) == REG_KEY_ENABLE) begin
      key_enable = data[15:0];
      key_enable[15:KEY_SLOTS] = '0;
    end else if (int'(addr) == REG_CONTROL) begin
      if (data[1]) begin
        clear_allowed[0] = seen_overflow;
        clear_allowed[1] = seen_warning;
        clear_allowed[2] = seen_key_error;
        clear_status();
        status_cleared = cycle;
      end
      if (data[0]) begin
        flush_started_status();
        flush_started = cycle;
      end
    end else if (int'(addr) == REG_STATUS) begin
      read_status();
      status_returned = '{overflow: sts_overflow, warning: sts_warning, key_error: sts_key_error,
                          flush_done: sts_flush_done, drop_count: int'(sts_drop_count)};
    end
  endfunction

  // OPERATIONS
  task automatic op_read(line_addr_t addr, logic [3:0] key_id = 0, int gap = 0,
                         bit measured = 1'b0);
    ops.push_back('{write: 1'b0, addr: addr, key_id: key_id, plain: '0, gap: gap,
                    data_delay: 0, measured: measured});
  endtask

  task automatic op_write(line_addr_t addr, logic [3:0] key_id, logic [511:0] plain,
                          int gap = 0, int data_delay = 0);
    ops.push_back('{write: 1'b1, addr: addr, key_id: key_id, plain: plain, gap: gap,
                    data_delay: data_delay, measured: 1'b0});
    write_data.push_back('{plain: plain, data_delay: data_delay});
  endtask

  task automatic clock(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle();
    return ops.size() == 0 && !offer_open && write_data.size() == 0 && quiet() && !ctrl_busy
           && cfg_ops.size() == 0 && !cfg_valid;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint unsigned start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > longint'(limit))
        fail($sformatf("traffic still open after %0d cycles: %0d queued, %0d taken, %0d reads open, %0d writes owed",
                       limit, ops.size(), open_requests.size(), open_reads.size(),
                       commanded_writes.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic cfg_write(int addr, logic [127:0] data);
    longint unsigned count;
    longint unsigned start;
    count = cfg_taken + longint'(cfg_ops.size()) + (cfg_valid ? 1 : 0);
    cfg_ops.push_back('{addr: 5'(addr), data: data});
    start = cycle;
    while (cfg_taken <= count) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail($sformatf("register write %0d not taken within 2000 cycles", addr));
    end
  endtask

  // STATUS READ AND CLEAR
  // The ring's read of STATUS reaches the partition as a transfer at
  // REG_STATUS, and the pins at its edge are the value that it returns.
  task automatic status_read(string where);
    cfg_write(REG_STATUS, '0);
    if (status_returned.overflow != seen_overflow || status_returned.warning != seen_warning
        || status_returned.key_error != seen_key_error
        || status_returned.flush_done != seen_flush_done
        || status_returned.drop_count != seen_drop_count)
      fail($sformatf("%s: STATUS read returned ovf %0d warn %0d keyerr %0d done %0d drops %0d, model %0d %0d %0d %0d %0d",
                     where, status_returned.overflow, status_returned.warning,
                     status_returned.key_error, status_returned.flush_done,
                     status_returned.drop_count, seen_overflow, seen_warning, seen_key_error,
                     seen_flush_done, seen_drop_count));
  endtask

  task automatic status_clear(string where);
    status_read(where);
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
  endtask

  task automatic load_keys(logic [15:0] mask = 16'h0003);
    for (int slot = 0; slot < KEY_SLOTS; slot++)
      if (mask[slot])
        cfg_write(slot, random_key());
    cfg_write(REG_KEY_ENABLE, 128'(mask));
  endtask

  task automatic wait_commands(longint unsigned count, int limit = 3000);
    longint unsigned start;
    start = cycle;
    while (command_count < count) begin
      @(posedge clk);
      if (cycle - start > longint'(limit))
        fail($sformatf("%0d line commands left, expected %0d within %0d cycles", command_count,
                       count, limit));
    end
  endtask

  task automatic wait_fills(int count, int limit = 3000);
    longint unsigned start;
    start = cycle;
    while (fills_waiting < count) begin
      @(posedge clk);
      if (cycle - start > longint'(limit))
        fail($sformatf("%0d miss reads waiting, expected %0d", fills_waiting, count));
    end
  endtask

  task automatic wait_flush(int syncs_before, int limit = 8000);
    longint unsigned start;
    start = cycle;
    while (sync_count == syncs_before || sts_flush_busy || !sts_flush_done) begin
      @(posedge clk);
      if (cycle - start > longint'(limit))
        fail($sformatf("flush not done after %0d cycles", limit));
    end
  endtask

  // The injected line is taken whole before the next one is offered.
  task automatic inject_returns(int first_tag, int count);
    for (int n = 0; n < count; n++) begin
      inject_tag = first_tag < 0 ? -1 : first_tag + n;
      inject_return = 1'b1;
      @(posedge clk);
      while (inject_return || ctrl_busy)
        @(posedge clk);
      count_drop();
    end
    inject_tag = -1;
  endtask

  // Lines fall on a few sets with several tags, so the counter cache misses
  // and evicts, and requests race on lines and counter words.
  task automatic random_traffic(int count, int tags = 3, int write_pct = 35, int invalid_pct = 6,
                                bit delays = 1'b1, int sets = 8);
    for (int n = 0; n < count; n++) begin
      line_addr_t addr;
      logic [3:0] key_id;
      addr = line(int'($urandom_range(tags - 1)), 100 + int'($urandom_range(sets - 1)),
                  int'($urandom_range(3)));
      key_id = 4'($urandom_range(1));
      if (chance(invalid_pct))
        key_id = $urandom_range(1) != 0 ? 4'd15 : 4'(KEY_SLOTS);
      if (chance(write_pct))
        op_write(addr, key_id, random_line(), delays ? int'($urandom_range(3)) : 0,
                 delays ? int'($urandom_range(10)) : 0);
      else
        op_read(addr, key_id, delays ? int'($urandom_range(3)) : 0);
    end
  endtask

  // CHECKS
  always @(negedge clk)
    cycle++;

  always @(negedge rst_n) begin
    core_reset();
    ops.delete();
    write_data.delete();
    cfg_ops.delete();
    driver_clear = 1'b1;
  end

  // Ready outputs are judged from the second edge of a reset, and for two
  // edges after it while the partition's synchronizer still holds the reset.
  // The reset falls half a cycle before an edge, so the first edge clears the
  // gated registers too.
  always @(posedge clk) begin
    automatic bit in_reset = rst_n !== 1'b1;
    if (in_reset) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      release_edges++;
    end
    if ((in_reset && reset_edges > 1) || (!in_reset && release_edges <= 2)) begin
      if (req_ready || wdat_ready || cfg_ready || ch_rdat_ready || ch_fill_ready)
        fail($sformatf("ready during reset: req %0d wdat %0d cfg %0d ch_rdat %0d ch_fill %0d",
                       req_ready, wdat_ready, cfg_ready, ch_rdat_ready, ch_fill_ready));
    end
    if (!in_reset) begin
      reset_edges = 0;
      if (req_ready && release_edges <= 256)
        fail($sformatf("req_ready high %0d cycles after reset, before the 256-set sweep",
                       release_edges));
    end
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                     watchdog_limit));
  end

  // Port rules of the partition
  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_edges > 2) begin
      if (rsp_held && !rsp_valid)
        fail("rsp_valid dropped before its transfer");
      if (rsp_held && {rsp_data, rsp_id, rsp_beat, rsp_err} != rsp_last)
        fail("rsp payload changed while waiting");
      rsp_held = rsp_valid && !rsp_ready;
      rsp_last = {rsp_data, rsp_id, rsp_beat, rsp_err};

      if (req_ready) begin
        if (cycle - last_req_ready < 4)
          fail($sformatf("req_ready high %0d cycles after its last high cycle",
                         cycle - last_req_ready));
        last_req_ready = cycle;
      end
      if (req_valid && req_ready && (sts_flush_busy || ch_sync_valid))
        fail("request taken while a flush runs");

      // Sticky status falls only on a clear that may remove it, and flush
      // done also on a new flush.
      begin
        automatic bit near_clear = cycle - status_cleared <= 4;
        if ((sticky_last[0] && !sts_overflow && !(near_clear && clear_allowed[0]))
            || (sticky_last[1] && !sts_warning && !(near_clear && clear_allowed[1]))
            || (sticky_last[2] && !sts_key_error && !(near_clear && clear_allowed[2])))
          fail($sformatf("sticky status fell without a clear that removes it: ovf %0d to %0d, warn %0d to %0d, keyerr %0d to %0d",
                         sticky_last[0], sts_overflow, sticky_last[1], sts_warning,
                         sticky_last[2], sts_key_error));
      end
      if (cycle - status_cleared > 4) begin
        if (int'(sts_drop_count) < drop_last)
          fail($sformatf("drop count fell from %0d to %0d without a clear", drop_last,
                         sts_drop_count));
        if (sticky_last[3] && !sts_flush_done && cycle - flush_started > 4)
          fail("flush done fell without a clear or a new flush");
      end
    end else begin
      rsp_held = 1'b0;
      last_req_ready = 0;
    end
    sticky_last[0] = sts_overflow;
    sticky_last[1] = sts_warning;
    sticky_last[2] = sts_key_error;
    sticky_last[3] = sts_flush_done;
    drop_last = int'(sts_drop_count);
  end

  task automatic check_status(string where);
    logic [14:0] enables;
    enables = 15'(key_enable);
    if (sts_overflow !== ime_channel_ref_pkg::sts_overflow
        || sts_warning !== ime_channel_ref_pkg::sts_warning
        || sts_key_error !== ime_channel_ref_pkg::sts_key_error
        || sts_flush_done !== ime_channel_ref_pkg::sts_flush_done
        || sts_flush_busy !== 1'b0
        || int'(sts_drop_count) != ime_channel_ref_pkg::sts_drop_count
        || sts_key_enable !== enables)
      fail($sformatf("%s: status pins ovf %0d warn %0d keyerr %0d done %0d busy %0d drops %0d enable %h, model %0d %0d %0d %0d 0 %0d %h",
                     where, sts_overflow, sts_warning, sts_key_error, sts_flush_done,
                     sts_flush_busy, sts_drop_count, sts_key_enable,
                     ime_channel_ref_pkg::sts_overflow, ime_channel_ref_pkg::sts_warning,
                     ime_channel_ref_pkg::sts_key_error, ime_channel_ref_pkg::sts_flush_done,
                     ime_channel_ref_pkg::sts_drop_count, enables));
    if (ime_channel_ref_pkg::sts_warning
        && (sts_warn_addr !== ime_channel_ref_pkg::sts_warn_addr
            || sts_warn_key !== ime_channel_ref_pkg::sts_warn_key))
      fail($sformatf("%s: warning capture %h key %0d, model %h key %0d", where, sts_warn_addr,
                     sts_warn_key, ime_channel_ref_pkg::sts_warn_addr,
                     ime_channel_ref_pkg::sts_warn_key));
  endtask

  // RESETS
  task automatic assert_reset();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic release_reset(int cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_take_cycle = 0;
    first_command_cycle = 0;
  endtask

  task automatic wait_until_cycle(longint unsigned target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic start_run();
    int failures;
    failures = prince_ref_pkg::prince_self_test();
    if (failures != 0)
      fail($sformatf("PRINCE reference fails %0d of its published vectors", failures));
    $display("PRINCE reference matches its %0d published vectors", prince_ref_pkg::NUM_VECTORS);

    // The first reset lasts exactly its minimum length.
    release_reset(8);
    load_keys();
    wait_until_cycle(release_cycle + 280);
    check_status("after set-up");
    $display("set-up done at cycle %0d", cycle);
  endtask

  task automatic finish_run();
    wait_quiet(40000);
    check_status("at the end");
    $display("checked %0d read lines, %0d error lines, %0d write lines, %0d evictions, %0d misses",
             reads_checked, errors_checked, writes_checked, evictions_checked, misses_seen);
    $display("FIGURE cycles %0d", cycle);
    if (failed)
      $display("BENCH FAIL %s", test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WARM SET
  // Sixteen sets of four lines each, brought into the counter cache by a read.
  function automatic line_addr_t warm_line(int index);
    return line(0, index / 4, index % 4);
  endfunction

  task automatic warm_up();
    for (int n = 0; n < 64; n++)
      op_read(warm_line(n));
    wait_quiet();
  endtask

  // WORKLOAD
  // Two reads to one write on the warm set, with a request always waiting.
  task automatic test_workload();
    localparam int WINDOW = 2000;
    longint unsigned start_cycle;
    longint unsigned start_requests;
    longint unsigned start_reads;
    longint unsigned start_writes;
    longint unsigned start_beats;
    longint unsigned start_misses;
    int meta_before;
    realtime start_ns;
    real line_rate;
    real gbps;

    warm_up();
    for (int n = 0; n < 1200; n++) begin
      if (n % 3 == 2)
        op_write(warm_line((n * 7) % 64), 0, random_line());
      else
        op_read(warm_line((n * 5) % 64), 1);
    end

    repeat (300) @(posedge clk);
    while (cycle % 4 != 0)
      @(posedge clk);
    start_cycle = cycle;
    start_ns = $realtime;
    start_requests = requests_taken;
    start_reads = reads_checked;
    start_writes = writes_checked;
    start_beats = data_beats;
    start_misses = misses_seen;
    meta_before = meta_log.size();
    repeat (WINDOW) @(posedge clk);
    if (ops.size() == 0)
      fail("the workload ran out of requests inside the window");

    line_rate = real'(requests_taken - start_requests) * 4.0 / real'(cycle - start_cycle);
    gbps = real'(reads_checked - start_reads + writes_checked - start_writes) * 64.0
           / (real'(cycle - start_cycle) * period_ns);
    $display("window %0d cycles: %0d requests, %0d read and %0d write lines done, %0d channel beats",
             cycle - start_cycle, requests_taken - start_requests, reads_checked - start_reads,
             writes_checked - start_writes, data_beats - start_beats);
    $display("FIGURE line_rate %.4f", line_rate);
    $display("FIGURE line_gbps %.3f", gbps);
    $display("FIGURE workload_start_ns %.3f", start_ns);
    $display("FIGURE workload_end_ns %.3f", $realtime);
    if (requests_taken - start_requests < WINDOW / 4 - 1)
      fail($sformatf("%0d requests taken in %0d cycles, one every four expected",
                     requests_taken - start_requests, WINDOW));
    if (misses_seen != start_misses || meta_log.size() != meta_before)
      fail("counter-word traffic on the warm set");
    wait_quiet(40000);
  endtask

  // READ-HIT BOUND
  // Lone reads with the controller answering on the edge that takes ch_cmd,
  // then the 2:1 stream, where the consumer port is busy and the producer
  // skid is in use.
  task automatic test_latency();
    ctrl_fastest();
    warm_up();
    for (int n = 0; n < 48; n++) begin
      op_read(warm_line((n * 13) % 64), 4'(n % 2), 0, 1'b1);
      wait_quiet();
      if (n % 6 == 5) begin
        op_write(warm_line((n * 13) % 64), 4'(n % 2), random_line());
        wait_quiet();
      end
    end
    $display("FIGURE read_hit_cycles %0d", max_read_hit_cycles);
    $display("FIGURE read_hit_bound_cycles %0d", READ_HIT_BOUND);
    if (measured_reads != 48)
      fail($sformatf("%0d of 48 lone reads measured", measured_reads));

    for (int n = 0; n < 900; n++) begin
      if (n % 3 == 2)
        op_write(warm_line((n * 7) % 64), 0, random_line());
      else
        op_read(warm_line((n * 5) % 64), 1);
    end
    wait_quiet();
    $display("FIGURE read_command_cycles %0d", max_command_cycles);
    $display("%0d read hits judged against the command bound of %0d cycles", bounded_reads,
             COMMAND_BOUND);
    if (bounded_reads < 500)
      fail($sformatf("only %0d read hits judged against the command bound", bounded_reads));
  endtask

  // CONSUMER TURNS
  // The controller interleaves return and write beats at random at full rate,
  // so the consumer port changes sides in mid-line while every slot issues.
  task automatic test_yield();
    warm_up();
    for (int round = 0; round < 4; round++) begin
      ctrl_fastest();
      ctrl.reorder = 1'b1;
      ctrl.read_latency_max = round;
      ctrl.direction = round == 3 ? DIRECTION_READ_LINE : DIRECTION_FREE;
      for (int n = 0; n < 360; n++) begin
        line_addr_t addr;
        addr = warm_line((n * 11 + round) % 64);
        if ((n + round) % 3 == 2)
          op_write(addr, 4'(n % 2), random_line());
        else
          op_read(addr, 4'((n / 3) % 2));
      end
      wait_quiet();
    end
    $display("FIGURE read_command_cycles %0d", max_command_cycles);
    $display("%0d read hits judged against the command bound of %0d cycles", bounded_reads,
             COMMAND_BOUND);
    ctrl_steady();
  endtask

  // COLLISIONS
  task automatic test_collide();
    line_addr_t x;
    line_addr_t victim;
    line_addr_t missing;
    longint unsigned done_miss;

    // read after write, one line
    x = line(7, 9, 2);
    op_read(x);
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      op_write(x, 4'(round % 2), random_line());
      op_read(x, 4'(round % 2));
      op_read(x, 4'((round + 1) % 2));
      op_write(x, 0, random_line());
    end
    wait_quiet();

    // two lines on one counter word
    for (int s = 0; s < 4; s++) begin
      op_write(line(4, 50, s), 0, random_line());
      op_read(line(4, 50, (s + 3) % 4));
      op_write(line(4, 50, (s + 1) % 4), 1, random_line());
      op_read(line(4, 50, s), 1);
    end
    wait_quiet();

    // misses with dirty victims: the victim leaves before the miss read
    meta_log.delete();
    for (int set = 60; set < 64; set++) begin
      op_write(line(1, set, 0), 0, random_line());
      op_write(line(2, set, 1), 0, random_line());
      op_read(line(1, set, 0));
      op_read(line(2, set, 1));
    end
    wait_quiet();
    for (int set = 60; set < 64; set++)
      expect_meta(set, '{{32'd1, 8'(set)}, {32'd1, 8'(set)}, {32'd2, 8'(set)},
                         {32'd2, 8'(set)}, {32'd1, 8'(set)}, {32'd2, 8'(set)}},
                  '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0});

    // hits on other sets pass a pending miss
    for (int k = 0; k < 4; k++)
      op_read(line(0, 10 + k, 0));
    wait_quiet();
    ctrl.fill_latency_min = 250;
    ctrl.fill_latency_max = 250;
    op_read(line(9, 20, 0));
    wait_fill_pending();
    done_miss = reads_checked;
    op_read(line(0, 10, 0));
    op_read(line(0, 11, 1));
    op_write(line(0, 12, 2), 0, random_line());
    op_read(line(0, 12, 2));
    op_read(line(0, 13, 3), 1);
    while (reads_checked < done_miss + 4) begin
      @(posedge clk);
      if (!ctrl_fill_pending)
        fail("a hit on another set waited for the pending miss");
    end
    wait_quiet();
    ctrl_steady();

    // a request to the set of a pending miss waits for its replay
    victim = line(1, 30, 0);
    missing = line(2, 30, 0);
    op_write(victim, 0, random_line());
    wait_quiet();
    meta_log.delete();
    ctrl.fill_latency_min = 250;
    ctrl.fill_latency_max = 250;
    op_read(missing);
    wait_fill_pending();
    op_write(line(1, 30, 1), 0, random_line());
    op_read(line(1, 30, 1));
    done_miss = command_count;
    while (ctrl_fill_pending) begin
      @(posedge clk);
      if (command_count != done_miss)
        fail("a request to the set of a pending miss left before the miss was filled");
    end
    wait_quiet();
    expect_meta(30, '{{32'd1, 8'd30}, {32'd2, 8'd30}, {32'd1, 8'd30}}, '{1'b1, 1'b0, 1'b0});
    op_read(victim, 1);
    op_read(missing);
    wait_quiet();
    ctrl_steady();

    // write then read of one line inside a read stream
    for (int n = 0; n < 120; n++) begin
      if (n == 40) begin
        op_write(line(0, 73, 3), 0, random_line());
        op_read(line(0, 73, 3));
      end
      op_read(line(0, 70 + n % 3, n % 4));
    end
    wait_quiet();

    // two misses answered newest first
    // The release moves by one cycle a round, so the second fill meets each
    // cycle of the intake's slot.
    for (int round = 0; round < 8; round++) begin
      fill_hold = 1'b1;
      fill_newest_first = 1'b1;
      op_write(line(20 + round, 140, 0), 0, random_line());
      op_read(line(20 + round, 141, 1), 1);
      op_read(line(20 + round, 140, 0), 0);
      op_write(line(20 + round, 141, 1), 1, random_line());
      wait_fills(2);
      repeat (round) @(posedge clk);
      fill_hold = 1'b0;
      wait_quiet();
    end
    fill_newest_first = 1'b0;
    op_read(line(20, 140, 0), 0);
    op_read(line(27, 141, 1), 1);
    wait_quiet();
  endtask

  task automatic wait_fill_pending();
    longint unsigned start;
    start = cycle;
    while (!ctrl_fill_pending) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail("the expected miss read never left");
    end
  endtask

  task automatic expect_meta(int set, logic [39:0] words [], bit writes []);
    int index;
    index = 0;
    foreach (meta_log[i])
      if (meta_log[i].word[7:0] == 8'(set)) begin
        if (index >= words.size() || meta_log[i].word != words[index]
            || meta_log[i].write != writes[index])
          fail($sformatf("set %0d ch_meta access %0d is %s of word %h, expected %s of %h", set,
                         index, meta_log[i].write ? "eviction" : "miss read", meta_log[i].word,
                         index < words.size() && writes[index] ? "eviction" : "miss read",
                         index < words.size() ? words[index] : 40'd0));
        index++;
      end
    if (index != words.size())
      fail($sformatf("set %0d saw %0d ch_meta accesses, expected %0d", set, index, words.size()));
  endtask

  // KEYS
  task automatic test_keys();
    // every slot, and a key replaced while idle
    load_keys(16'h000f);
    cfg_write(0, random_key());
    for (int k = 0; k < KEY_SLOTS; k++) begin
      op_write(line(0, 20 + k, k), 4'(k), random_line());
      op_read(line(0, 20 + k, k), 4'(k));
      op_read(line(0, 20 + k, k), 4'((k + 1) % KEY_SLOTS));
    end
    wait_quiet();
    check_status("four slots");

    // enables above KEY_SLOTS are not built
    cfg_write(REG_KEY_ENABLE, 128'h7fff);
    clock(4);
    check_status("enables written above KEY_SLOTS");

    // disabled slot
    cfg_write(REG_KEY_ENABLE, 128'h000d);
    op_read(line(0, 21, 1), 1);
    op_write(line(0, 21, 1), 1, random_line());
    op_read(line(0, 21, 1), 0);
    op_read(line(0, 20, 0), 2);
    wait_quiet();
    check_status("disabled slot");

    // key ids out of range
    status_clear("status clear");
    check_status("status clear");
    for (int id = KEY_SLOTS; id < 16; id++) begin
      op_read(line(0, 22, id % 4), 4'(id));
      op_write(line(0, 22, id % 4), 4'(id), random_line());
      op_read(line(0, 22, id % 4), 0);
    end
    wait_quiet();
    check_status("key ids out of range");

    // a dropped write leaves its line and counter alone
    op_write(line(3, 23, 0), 0, random_line());
    op_write(line(3, 23, 0), 1, random_line());
    op_read(line(3, 23, 0), 0);
    wait_quiet();
    cfg_write(REG_KEY_ENABLE, 128'h0001);
    for (int n = 0; n < 6; n++) begin
      op_write(line(3, 23, 0), 1, random_line(), 0, 2 * n);
      op_read(line(3, 23, 0), 0);
    end
    wait_quiet();
    cfg_write(REG_KEY_ENABLE, 128'h0003);
    op_read(line(3, 23, 0), 0);
    wait_quiet();
    check_status("dropped writes");

    // mixed traffic with invalid ids
    random_traffic(160, 2, 40, 25);
    wait_quiet();
    check_status("mixed ids");
  endtask

  // COUNTERS
  task automatic test_counters();
    line_addr_t warn_line;

    // warning and wrap
    warn_line = line(32'h1234_5678, 90, 1);
    preload_counter(warn_line, 16'hbfff);
    preload_counter(line(3, 91, 2), 16'hffff);
    preload_counter(line(3, 92, 0), 16'hc100);
    preload_counter(line(3, 94, 0), 16'hfffe);
    op_write(warn_line, 1, random_line());
    wait_quiet();
    check_status("first warning");
    op_write(line(3, 91, 2), 0, random_line());
    op_write(line(3, 92, 0), 0, random_line());
    for (int n = 0; n < 3; n++)
      op_write(line(3, 94, 0), 1, random_line());
    op_read(warn_line, 1);
    op_read(line(3, 91, 2), 0);
    op_read(line(3, 94, 0), 1);
    wait_quiet();
    if (!ime_channel_ref_pkg::sts_warning || !ime_channel_ref_pkg::sts_overflow)
      fail("the counter test did not reach the warning and the wrap");
    check_status("warning and wrap");

    // status clear, then a new capture
    status_clear("status clear");
    check_status("status clear");
    warn_line = line(32'h7654_3210, 93, 3);
    preload_counter(warn_line, 16'hc005);
    op_write(warn_line, 0, random_line());
    op_read(warn_line, 0);
    wait_quiet();
    check_status("second capture");

    // a wrap on a line that is already cached
    preload_counter(line(5, 95, 1), 16'hfff0);
    op_read(line(5, 95, 1), 0);
    wait_quiet();
    status_clear("before the cached wrap");
    for (int n = 0; n < 20; n++) begin
      op_write(line(5, 95, 1), 4'(n % 2), random_line());
      if (n % 4 == 3)
        op_read(line(5, 95, 1), 4'(n % 2));
    end
    wait_quiet();
    check_status("wrap on a cached line");

    // dropped fill and returns, up to saturation
    inject_fill = 1'b1;
    repeat (20) @(posedge clk);
    count_drop();
    wait_quiet();
    check_status("dropped fill");
    inject_returns(-1, 3);
    wait_quiet();
    check_status("dropped returns");
    inject_returns(-1, 260);
    wait_quiet();
    check_status("drop count saturated");
    status_clear("saturated drop count");
    check_status("drop count cleared");
    op_read(line(5, 95, 1), 1);
    wait_quiet();

    test_clear_rules();
  endtask

  // CLEAR RULES
  // A clear removes only what the last STATUS read returned, and needs a new
  // read each time.
  task automatic test_clear_rules();
    line_addr_t warn_line;
    line_addr_t wrap_line;
    int syncs;

    status_clear("before the clear rules");
    check_status("before the clear rules");
    if (sts_overflow || sts_warning || sts_key_error || sts_drop_count != 0)
      fail("the clear rules do not start from clear status");

    // warning read, then a wrap and another warning before the clear
    warn_line = line(32'h0bad_cafe, 96, 1);
    wrap_line = line(32'h0bad_cafe, 97, 2);
    preload_counter(warn_line, 16'hbfff);
    preload_counter(wrap_line, 16'hffff);
    op_write(warn_line, 1, random_line());
    wait_quiet();
    check_status("warning before the read");
    status_read("warning read");
    if (!status_returned.warning || status_returned.overflow)
      fail($sformatf("STATUS read after the warning returned warn %0d ovf %0d, expected 1 0",
                     status_returned.warning, status_returned.overflow));
    op_write(wrap_line, 0, random_line());
    op_write(warn_line, 0, random_line());
    wait_quiet();
    check_status("wrap after the read");
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
    check_status("clear after the warning read");
    if (sts_overflow !== 1'b1 || sts_warning !== 1'b0)
      fail($sformatf("clear after a read of the warning alone left ovf %0d warn %0d, expected 1 0",
                     sts_overflow, sts_warning));
    if (sts_warn_addr !== warn_line || sts_warn_key !== 4'd1)
      fail($sformatf("the clear moved the warning capture to %h key %0d", sts_warn_addr,
                     sts_warn_key));
    status_clear("overflow read");
    check_status("overflow cleared");
    if (sts_overflow !== 1'b0)
      fail("a clear after a read of the overflow left it set");

    // the next warning is captured again
    op_write(warn_line, 0, random_line());
    wait_quiet();
    check_status("warning after the clear");
    if (sts_warning !== 1'b1 || sts_warn_addr !== warn_line || sts_warn_key !== 4'd0)
      fail($sformatf("warning after the clear captured %h key %0d, expected %h key 0",
                     sts_warn_addr, sts_warn_key, warn_line));

    // a clear with no read since the last one
    op_read(line(0, 98, 0), 4'd15);
    wait_quiet();
    check_status("key error");
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
    check_status("clear with no read");
    if (sts_warning !== 1'b1 || sts_key_error !== 1'b1)
      fail($sformatf("a clear with no STATUS read since the last clear left warn %0d keyerr %0d, expected 1 1",
                     sts_warning, sts_key_error));

    // a key error after the read stays
    status_read("key error read");
    op_write(line(0, 98, 1), 4'(KEY_SLOTS), random_line());
    wait_quiet();
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
    check_status("key error after the read");
    if (sts_key_error !== 1'b1 || sts_warning !== 1'b0)
      fail($sformatf("a key error after the read gave keyerr %0d warn %0d after the clear, expected 1 0",
                     sts_key_error, sts_warning));
    status_clear("second key error read");
    check_status("key error cleared");

    // the drop count falls by what was read
    inject_returns(-1, 3);
    wait_quiet();
    status_read("three drops");
    if (status_returned.drop_count != 3)
      fail($sformatf("STATUS read returned %0d drops, expected 3", status_returned.drop_count));
    inject_returns(-1, 2);
    wait_quiet();
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
    check_status("drops after the read");
    if (sts_drop_count != 8'd2)
      fail($sformatf("drop count %0d after the clear, expected the 2 drops made after the read",
                     sts_drop_count));
    status_clear("two drops");
    check_status("drops cleared");

    // a flush that completes after the read
    status_read("before the flush");
    syncs = sync_count;
    cfg_write(REG_CONTROL, 128'h1);
    wait_flush(syncs);
    wait_quiet();
    cfg_write(REG_CONTROL, 128'h2);
    clock(4);
    check_status("flush after the read");
    if (sts_flush_done !== 1'b1)
      fail("flush done that came after the STATUS read fell on the clear");
    status_clear("flush done read");
    check_status("flush done cleared");
    if (sts_flush_done !== 1'b0)
      fail("a clear after a read of flush done left it set");
  endtask

  // STALLS
  task automatic test_stalls();
    cmd_ready_steady = 1'b0;
    rsp_ready_pct = 55;
    wdat_stall_pct = 30;
    for (int phase = 0; phase < 3; phase++) begin
      ctrl_random(direction_t'(phase));
      random_traffic(260, 3, phase == 1 ? 60 : 35);
      wait_quiet(60000);
      check_status($sformatf("stall phase %0d", phase));
    end
    ctrl_random(DIRECTION_FREE);
    ctrl.cmd_ready_pct = 30;
    ctrl.meta_ready_pct = 30;
    rsp_ready_pct = 20;
    random_traffic(120, 4, 50, 10, 1'b1, 4);
    wait_quiet(60000);
    rsp_ready_pct = 100;
    wdat_stall_pct = 0;
    ctrl_steady();
    cmd_ready_steady = 1'b1;
  endtask

  // SLOT LIMITS
  task automatic test_slots();
    longint unsigned first;
    longint unsigned beats;
    longint unsigned writes_before;

    // With every return held, 64 reads leave, then one for each freed tag.
    cmd_ready_steady = 1'b0;
    for (int s = 0; s < 4; s++)
      op_read(line(0, 160 + s, 0));
    wait_quiet();
    return_only = RETURN_NONE;
    first = command_count;
    beats = data_beats;
    for (int n = 0; n < 136; n++)
      op_read(line(0, 160 + n % 4, (n / 4) % 4), 4'(n % 2));
    wait_commands(first + 64);
    repeat (200) @(posedge clk);
    if (command_count - first != 64)
      fail($sformatf("%0d read commands left with every return held, expected 64",
                     command_count - first));
    if (data_beats != beats)
      fail("a data beat moved while the controller held them");
    for (int tag = 0; tag < 64; tag++) begin
      return_only = tag;
      wait_commands(first + 65 + tag, 400);
      repeat (24) @(posedge clk);
      if (command_count - first != 65 + tag)
        fail($sformatf("return of tag %0d let %0d read commands leave, expected one", tag,
                       command_count - first - 64 - tag));
    end
    return_only = RETURN_ANY;
    wait_quiet();

    // Every read slot turns over while the returns come late, in order and
    // then in any order.
    for (int round = 0; round < 2; round++) begin
      ctrl.read_latency_min = round == 0 ? 300 : 150;
      ctrl.read_latency_max = 300;
      ctrl.reorder = round == 1;
      for (int n = 0; n < 200; n++)
        op_read(line(0, 160 + n % 4, (n / 4) % 4), 4'(n % 2));
      wait_quiet();
    end
    ctrl_steady();

    // With ch_wdat_ready low, 64 write slots and one line in the ch_wdat queue.
    ctrl.data_idle_pct = 100;
    first = command_count;
    writes_before = writes_checked;
    for (int n = 0; n < 72; n++)
      op_write(line(0, 160 + n % 4, (n / 4) % 4), 4'(n % 2), random_line());
    wait_commands(first + 65);
    repeat (300) @(posedge clk);
    if (command_count - first != 65)
      fail($sformatf("%0d write commands left with ch_wdat_ready low, expected 65",
                     command_count - first));
    ctrl.data_idle_pct = 0;
    wait_quiet();
    if (writes_checked - writes_before != 72)
      fail($sformatf("%0d of 72 write lines reached the channel", writes_checked - writes_before));

    // Returns to a slot whose ch_cmd has not left are dropped.
    ctrl.cmd_ready_pct = 0;
    first = command_count;
    op_read(line(0, 160, 1));
    while (ops.size() != 0 || open_requests.size() == 0)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (command_count != first)
      fail("a read command left while ch_cmd_ready was low");
    inject_returns(0, 64);
    if (open_requests.size() != 1)
      fail("a stray return completed the read that waits for its command");
    ctrl.cmd_ready_pct = 100;
    wait_quiet();
    check_status("stray returns");
    cmd_ready_steady = 1'b1;
  endtask

  // FLUSH
  task automatic test_flush();
    logic [511:0] plain [line_addr_t];
    logic [3:0] key_of [line_addr_t];
    logic [127:0] saved [2];
    int syncs;
    int meta_before;

    ctrl.durable_delay_min = 30;
    ctrl.durable_delay_max = 150;
    for (int k = 0; k < 48; k++) begin
      line_addr_t addr;
      addr = line(k / 16, 130 + k % 12, k % 4);
      plain[addr] = random_line();
      key_of[addr] = 4'(k % 2);
      op_write(addr, key_of[addr], plain[addr]);
    end
    op_read(line(0, 130, 0), 0);
    wait_quiet();

    // The walk meets a stalling ch_meta, and requests wait at the port.
    ctrl.meta_ready_pct = 35;
    syncs = sync_count;
    cfg_write(REG_CONTROL, 128'h1);
    op_read(line(0, 131, 1), 1);
    op_write(line(0, 131, 1), 1, random_line());
    wait_flush(syncs);
    wait_quiet();
    ctrl.meta_ready_pct = 100;
    check_status("after the flush");

    // The write held at the port during the flush leaves one dirty word, and
    // a flush after that has nothing to write.
    for (int round = 0; round < 2; round++) begin
      cfg_write(REG_CONTROL, 128'h2);
      meta_before = meta_log.size();
      syncs = sync_count;
      cfg_write(REG_CONTROL, 128'h1);
      wait_flush(syncs);
      wait_quiet();
      if (meta_log.size() - meta_before != 1 - round)
        fail($sformatf("%0d ch_meta accesses in flush %0d after the first, expected %0d",
                       meta_log.size() - meta_before, round + 2, 1 - round));
      check_status($sformatf("flush %0d", round + 2));
    end

    // flush under traffic from a random controller
    ctrl_random(DIRECTION_FREE);
    cmd_ready_steady = 1'b0;
    random_traffic(80, 3, 50, 0, 1'b1, 12);
    repeat (150) @(posedge clk);
    syncs = sync_count;
    cfg_write(REG_CONTROL, 128'h1);
    random_traffic(40, 3, 50, 0, 1'b1, 12);
    wait_flush(syncs, 20000);
    wait_quiet(40000);
    ctrl_steady();
    cmd_ready_steady = 1'b1;

    // a planned reset, then the same keys
    syncs = sync_count;
    for (int k = 0; k < 48; k++) begin
      line_addr_t addr;
      addr = line(k / 16, 130 + k % 12, k % 4);
      op_write(addr, key_of[addr], plain[addr]);
    end
    wait_quiet();
    cfg_write(REG_CONTROL, 128'h1);
    wait_flush(syncs);
    saved[0] = key_value[0];
    saved[1] = key_value[1];
    assert_reset();
    release_reset(8);
    cfg_write(0, saved[0]);
    cfg_write(1, saved[1]);
    cfg_write(REG_KEY_ENABLE, 128'h3);
    wait_until_cycle(release_cycle + 280);
    foreach (plain[addr]) begin
      logic [63:0] word;
      logic [511:0] stored;
      word = durable_word(addr[44:5]);
      stored = durable_line(addr[44:3]) ^ line_keystream(key_value[key_of[addr]], addr,
                                                         word[16*addr[4:3] +: 16]);
      if (stored != plain[addr])
        fail($sformatf("line %h in DRAM does not decrypt to its data after the flush", addr));
      op_read(addr, key_of[addr]);
    end
    wait_quiet();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    longint unsigned started;

    // reset with a fill, a read return and a write line open
    for (int round = 0; round < 6; round++) begin
      ctrl_random(DIRECTION_FREE);
      ctrl.data_idle_pct = 40;
      ctrl.fill_latency_min = 40;
      ctrl.fill_latency_max = 120;
      cmd_ready_steady = 1'b0;
      random_traffic(200, 6);
      started = cycle;
      // More traffic is offered until the three events meet, because a spent round can no
      // longer reach them.
      while (!(ctrl_fill_pending && ctrl_read_midline && ctrl_write_midline)) begin
        @(posedge clk);
        if (ops.size() == 0)
          random_traffic(50, 6);
        if (cycle - started > 8000)
          fail("no cycle had a fill, a read return and a write line open together");
      end
      repeat (round) @(posedge clk);
      $display("core reset at cycle %0d with a fill, a read return and a write line open", cycle);
      assert_reset();
      ctrl_steady();

      // Requests and register writes are offered during the reset, so the
      // first one is there in the first cycle after it.
      clock(2);
      cfg_write_async(0, random_key());
      cfg_write_async(REG_KEY_ENABLE, 128'h1);
      op_read(line(0, 3, round % 4), 0);
      op_write(line(1, 3, round % 4), 0, random_line());
      op_read(line(1, 3, round % 4), 0);
      release_reset(8 + round);
      wait_until_cycle(release_cycle + 300);
      if (first_take_cycle == 0 || first_take_cycle - release_cycle > 270)
        fail($sformatf("first request after the reset not taken within 270 cycles"));
      if (cfg_last_cycle < release_cycle || cfg_last_cycle > first_take_cycle)
        fail("the register writes offered in reset were not taken before the first request");
      $display("FIGURE reset_to_request_cycles %0d", first_take_cycle - release_cycle);
      wait_quiet();
      check_status($sformatf("reset round %0d", round));
      cmd_ready_steady = 1'b1;
    end

    // a reset in each cycle of a slot of a full-rate read stream
    for (int phase = 0; phase < 4; phase++) begin
      longint unsigned taken;
      warm_up();
      for (int n = 0; n < 120; n++)
        op_read(warm_line((n * 5) % 64), 1);
      repeat (60) @(posedge clk);
      taken = requests_taken;
      while (requests_taken == taken)
        @(posedge clk);
      repeat (phase) @(posedge clk);
      assert_reset();
      release_reset(8);
      load_keys();
      wait_until_cycle(release_cycle + 280);
    end

    // a reset inside the sweep, then one during a register write
    assert_reset();
    release_reset(8);
    repeat (100) @(posedge clk);
    assert_reset();
    cfg_write_async(1, random_key());
    release_reset(8);
    load_keys();
    wait_until_cycle(release_cycle + 280);
    random_traffic(60, 2, 35, 0, 1'b0);
    wait_quiet();
    check_status("after the sweep reset");
  endtask

  // STRAY RETURNS AND FILLS
  // A return line or a fill that comes before the controller has taken the
  // command or miss read it names is dropped and counted.
  task automatic test_stray();
    longint unsigned start;
    longint unsigned taken;
    int done;
    int drops;
    int fills_before;
    int meta_before;
    int early_count [2][5];
    bit early_tags [logic [5:0]];
    string where;

    for (int q = 0; q < 2; q++)
      for (int l = 0; l < 5; l++)
        early_count[q][l] = 0;

    // Early lines amid reads and write misses. Parked reads hold read slots,
    // so the held read takes a different slot each round. With rsp_ready low
    // the first of the two reads just ahead fills the rsp queue, and the
    // early line waits in the ch_rdat queue behind the second.
    cmd_ready_steady = 1'b0;
    stray_mode = 1'b1;
    for (int round = 0; round < 20; round++) begin
      automatic bit queued = (round / 5) % 2 == 1;
      automatic int parked = (round * 13) % 53;
      stray_lead = round % 5;
      stray_gap = queued ? 0 : 12;
      park_reads = parked;
      parked_held = 1'b1;
      for (int n = 0; n < parked; n++)
        op_read(line(2, 110 + n % 8, (n / 8) % 4), 4'(n % 2));
      random_traffic(5, 3, 100, 0, 1'b1, 6);
      start = cycle;
      while (park_reads != 0) begin
        @(posedge clk);
        if (cycle - start > 4000)
          fail($sformatf("early line %0d: %0d parked reads not taken", round, park_reads));
      end
      repeat (round % 4) @(posedge clk);
      if (queued)
        rsp_ready_pct = 0;
      done = strays_done;
      stray_skip = queued ? 2 : 0;
      stray_armed = 1'b1;
      if (queued) begin
        op_read(line(0, 100 + round % 6, round % 4), 4'(round % 2));
        op_read(line(1, 100 + (round + 3) % 6, (round + 1) % 4), 4'((round + 1) % 2));
      end
      op_read(line(0, 100 + (round + 1) % 6, (round + 2) % 4), 4'(round % 2));
      random_traffic(6, 3, 45, 0, 1'b1, 6);
      while (strays_done == done) begin
        @(posedge clk);
        if (cycle - start > 4000)
          fail($sformatf("early line %0d: the held read was never taken", round));
      end
      if (stray_lead_seen != stray_lead)
        fail($sformatf("early line %0d of tag %0d: command taken %0d cycles after its first beat, planned %0d",
                       round, stray_tag_seen, stray_lead_seen, stray_lead));
      count_drop();
      early_count[queued][stray_lead]++;
      early_tags[stray_tag_seen] = 1'b1;
      clock(12);
      rsp_ready_pct = 100;
      parked_held = 1'b0;
      wait_quiet();
      where = queued ? "behind a read" : "into an empty queue";
      check_status($sformatf("early line %0d of tag %0d, lead %0d, %s", round, stray_tag_seen,
                             stray_lead, where));
    end
    stray_mode = 1'b0;
    $display("early lines into an empty queue, leads 0 to 4: %0d %0d %0d %0d %0d",
             early_count[0][0], early_count[0][1], early_count[0][2], early_count[0][3],
             early_count[0][4]);
    $display("early lines behind a read, leads 0 to 4: %0d %0d %0d %0d %0d", early_count[1][0],
             early_count[1][1], early_count[1][2], early_count[1][3], early_count[1][4]);
    $display("early lines on %0d read slots", early_tags.num());

    // Fills while the miss read is offered. Every other set first holds a
    // dirty word, whose eviction is taken ahead of the miss read, and in half
    // the rounds a second miss read waits behind the first.
    for (int round = 0; round < 12; round++) begin
      automatic bit dirty = round % 2 == 1;
      automatic bit second = (round / 2) % 2 == 1;
      automatic int set = 200 + 2 * round;
      if (dirty) begin
        op_write(line(70 + round, set, (round + 1) % 4), 0, random_line());
        wait_quiet();
      end
      meta_before = meta_log.size();
      meta_hold_reads = 1'b1;
      taken = requests_taken;
      op_read(line(50 + round, set, round % 4), 4'(round % 2));
      if (second)
        op_read(line(50 + round, set + 1, 0), 0);
      start = cycle;
      while (!(ch_meta_valid && !ch_meta_write) || requests_taken != taken + (second ? 2 : 1)) begin
        @(posedge clk);
        if (cycle - start > 2000)
          fail($sformatf("stray fill round %0d: the miss read was never offered", round));
      end
      repeat (second ? 20 : round % 4) @(posedge clk);
      if (meta_log.size() - meta_before != (dirty ? 1 : 0))
        fail($sformatf("stray fill round %0d: %0d ch_meta transfers before the fills, expected %0d",
                       round, meta_log.size() - meta_before, dirty ? 1 : 0));
      drops = int'(sts_drop_count);
      fills_before = stray_fills_taken;
      stray_fills.push_back(round % 3 == 0 ? 1 : 0);
      stray_fills.push_back(round % 3 == 0 ? 0 : 1);
      while (stray_fills_taken != fills_before + 2) begin
        @(posedge clk);
        if (cycle - start > 4000)
          fail($sformatf("stray fill round %0d: the fills were not taken", round));
      end
      clock(8);
      if (!(ch_meta_valid && !ch_meta_write))
        fail($sformatf("stray fill round %0d: the miss read is no longer offered", round));
      where = second ? "with another behind it" : "alone";
      if (int'(sts_drop_count) != drops + 2)
        fail($sformatf("fills of tag 0 and 1 while the miss read of tag %0d was offered %s: drop count rose by %0d, expected 2",
                       ch_meta_tag, where, int'(sts_drop_count) - drops));
      count_drop(2);
      meta_hold_reads = 1'b0;
      wait_quiet();
      check_status($sformatf("stray fill round %0d", round));
    end

    // A fill of tag 1 while miss read 1 is offered and miss 0 waits for its
    // own fill.
    for (int round = 0; round < 4; round++) begin
      automatic int set = 230 + 2 * round;
      fill_hold = 1'b1;
      meta_before = meta_log.size();
      op_read(line(80 + round, set, 0), 0);
      start = cycle;
      while (meta_log.size() == meta_before) begin
        @(posedge clk);
        if (cycle - start > 2000)
          fail($sformatf("second miss round %0d: the first miss read was never taken", round));
      end
      meta_hold_reads = 1'b1;
      op_read(line(80 + round, set + 1, 1), 1);
      while (!(ch_meta_valid && !ch_meta_write)) begin
        @(posedge clk);
        if (cycle - start > 2000)
          fail($sformatf("second miss round %0d: the second miss read was never offered", round));
      end
      repeat (round) @(posedge clk);
      if (ch_meta_tag !== 1'b1)
        fail($sformatf("second miss round %0d: miss read offered with tag %0d, expected 1", round,
                       ch_meta_tag));
      drops = int'(sts_drop_count);
      fills_before = stray_fills_taken;
      stray_fills.push_back(1);
      while (stray_fills_taken == fills_before) begin
        @(posedge clk);
        if (cycle - start > 4000)
          fail($sformatf("second miss round %0d: the fill was not taken", round));
      end
      clock(8);
      if (int'(sts_drop_count) != drops + 1)
        fail($sformatf("fill of tag 1 while miss read 1 was offered: drop count rose by %0d, expected 1",
                       int'(sts_drop_count) - drops));
      count_drop();
      meta_hold_reads = 1'b0;
      fill_hold = 1'b0;
      wait_quiet();
      check_status($sformatf("second miss round %0d", round));
    end
    cmd_ready_steady = 1'b1;
  endtask

  // The write is queued only, for a caller that holds the partition in reset.
  task automatic cfg_write_async(int addr, logic [127:0] data);
    cfg_ops.push_back('{addr: 5'(addr), data: data});
  endtask

  // RESET FROM RANDOM STATE
  task automatic test_min_reset();
    ctrl_random(DIRECTION_WRITE_LINE);
    cmd_ready_steady = 1'b0;
    random_traffic(150, 3);
    repeat (200 + $urandom_range(3)) @(posedge clk);
    assert_reset();
    ctrl_steady();
    op_read(line(0, 5, 0), 0);
    release_reset(8);
    load_keys();
    wait_until_cycle(release_cycle + 280);
    cmd_ready_steady = 1'b1;
    random_traffic(150, 3);
    wait_quiet(40000);
  endtask

  // RUN
  // Every test is a process of its own, which keeps each generated coroutine
  // small enough for the compiler.
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_LATENCY,
    TEST_YIELD,
    TEST_COLLIDE,
    TEST_KEYS,
    TEST_COUNTERS,
    TEST_STALLS,
    TEST_SLOTS,
    TEST_FLUSH,
    TEST_CORE_RESET,
    TEST_MIN_RESET,
    TEST_STRAY
  } test_t;

  test_t chosen;
  test_t started;

  initial begin
    init_model();
    ops.delete();
    write_data.delete();
    cfg_ops.delete();
    offer_open = 1'b0;
    driver_clear = 1'b1;
    gap_count = 0;
    data_wait = 0;
    beat = 0;
    next_id = '0;
    rsp_ready_pct = 100;
    wdat_stall_pct = 0;
    cfg_taken = 0;
    cfg_last_cycle = 0;
    first_take_cycle = 0;
    release_cycle = 0;
    status_cleared = 0;
    flush_started = 0;
    reset_edges = 0;
    release_edges = 0;
    rsp_held = 1'b0;
    last_req_ready = 0;
    drop_last = 0;
    for (int i = 0; i < 4; i++)
      sticky_last[i] = 1'b0;
    for (int i = 0; i < 3; i++)
      clear_allowed[i] = 1'b0;
    status_returned = '{overflow: 1'b0, warning: 1'b0, key_error: 1'b0, flush_done: 1'b0,
                        drop_count: 0};
    started = TEST_NONE;
    chosen = TEST_NONE;
    watchdog_limit = 40000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": chosen = TEST_WORKLOAD;
      "latency": chosen = TEST_LATENCY;
      "yield": chosen = TEST_YIELD;
      "collide": chosen = TEST_COLLIDE;
      "keys": chosen = TEST_KEYS;
      "counters": chosen = TEST_COUNTERS;
      "stalls": chosen = TEST_STALLS;
      "slots": chosen = TEST_SLOTS;
      "flush": chosen = TEST_FLUSH;
      "core_reset": chosen = TEST_CORE_RESET;
      "min_reset": chosen = TEST_MIN_RESET;
      "stray": chosen = TEST_STRAY;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, clk period %.3f ns", test_name, period_ns);

    start_run();
    started = chosen;
  end

  initial begin
    wait (started == TEST_WORKLOAD);
    test_workload();
    finish_run();
  end

  initial begin
    wait (started == TEST_LATENCY);
    test_latency();
    finish_run();
  end

  initial begin
    wait (started == TEST_YIELD);
    test_yield();
    finish_run();
  end

  initial begin
    wait (started == TEST_COLLIDE);
    test_collide();
    finish_run();
  end

  initial begin
    wait (started == TEST_KEYS);
    test_keys();
    finish_run();
  end

  initial begin
    wait (started == TEST_COUNTERS);
    test_counters();
    finish_run();
  end

  initial begin
    wait (started == TEST_STALLS);
    test_stalls();
    finish_run();
  end

  initial begin
    wait (started == TEST_SLOTS);
    test_slots();
    finish_run();
  end

  initial begin
    wait (started == TEST_FLUSH);
    test_flush();
    finish_run();
  end

  initial begin
    wait (started == TEST_CORE_RESET);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (started == TEST_MIN_RESET);
    test_min_reset();
    finish_run();
  end

  initial begin
    wait (started == TEST_STRAY);
    test_stray();
    finish_run();
  end

endmodule
