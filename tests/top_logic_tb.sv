// Unit testbench of the block top with partition stand-ins.
module top_logic_tb;

  import top_logic_knobs::*;

  // CLOCKS AND RESETS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // The ring period is a little off 10 ns so that its phase walks across clk.
  always #625 clk = ~clk;

  initial begin
    #3137;
    forever #5003 ring_clk = ~ring_clk;
  end

  int cycle;
  int ring_cycle;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // FABRIC SIGNALS
  logic [3:0]   fab_req_valid = '0;
  logic [3:0]   fab_req_ready;
  logic [3:0]   fab_req_write = '0;
  logic [44:0]  fab_req_addr [4];
  logic [3:0]   fab_req_key [4];
  logic [7:0]   fab_req_id [4];
  logic [3:0]   fab_wdat_valid = '0;
  logic [3:0]   fab_wdat_ready;
  logic [255:0] fab_wdat_data [4];
  logic [3:0]   fab_rsp_valid;
  logic [3:0]   fab_rsp_ready = '1;
  logic [255:0] fab_rsp_data [4];
  logic [7:0]   fab_rsp_id [4];
  logic [3:0]   fab_rsp_beat;
  logic [3:0]   fab_rsp_err;

  // RING SIGNALS
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic         ring_in_first = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;

  // DUT
  oxlip_ime dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .fab0_req_valid  (fab_req_valid[0]),
    .fab0_req_ready  (fab_req_ready[0]),
    .fab0_req_write  (fab_req_write[0]),
    .fab0_req_addr   (fab_req_addr[0]),
    .fab0_req_key    (fab_req_key[0]),
    .fab0_req_id     (fab_req_id[0]),
    .fab0_wdat_valid (fab_wdat_valid[0]),
    .fab0_wdat_ready (fab_wdat_ready[0]),
    .fab0_wdat_data  (fab_wdat_data[0]),
    .fab0_rsp_valid  (fab_rsp_valid[0]),
    .fab0_rsp_ready  (fab_rsp_ready[0]),
    .fab0_rsp_data   (fab_rsp_data[0]),
    .fab0_rsp_id     (fab_rsp_id[0]),
    .fab0_rsp_beat   (fab_rsp_beat[0]),
    .fab0_rsp_err    (fab_rsp_err[0]),
    .fab1_req_valid  (fab_req_valid[1]),
    .fab1_req_ready  (fab_req_ready[1]),
    .fab1_req_write  (fab_req_write[1]),
    .fab1_req_addr   (fab_req_addr[1]),
    .fab1_req_key    (fab_req_key[1]),
    .fab1_req_id     (fab_req_id[1]),
    .fab1_wdat_valid (fab_wdat_valid[1]),
    .fab1_wdat_ready (fab_wdat_ready[1]),
    .fab1_wdat_data  (fab_wdat_data[1]),
    .fab1_rsp_valid  (fab_rsp_valid[1]),
    .fab1_rsp_ready  (fab_rsp_ready[1]),
    .fab1_rsp_data   (fab_rsp_data[1]),
    .fab1_rsp_id     (fab_rsp_id[1]),
    .fab1_rsp_beat   (fab_rsp_beat[1]),
    .fab1_rsp_err    (fab_rsp_err[1]),
    .fab2_req_valid  (fab_req_valid[2]),
    .fab2_req_ready  (fab_req_ready[2]),
    .fab2_req_write  (fab_req_write[2]),
    .fab2_req_addr   (fab_req_addr[2]),
    .fab2_req_key    (fab_req_key[2]),
    .fab2_req_id     (fab_req_id[2]),
    .fab2_wdat_valid (fab_wdat_valid[2]),
    .fab2_wdat_ready (fab_wdat_ready[2]),
    .fab2_wdat_data  (fab_wdat_data[2]),
    .fab2_rsp_valid  (fab_rsp_valid[2]),
    .fab2_rsp_ready  (fab_rsp_ready[2]),
    .fab2_rsp_data   (fab_rsp_data[2]),
    .fab2_rsp_id     (fab_rsp_id[2]),
    .fab2_rsp_beat   (fab_rsp_beat[2]),
    .fab2_rsp_err    (fab_rsp_err[2]),
    .fab3_req_valid  (fab_req_valid[3]),
    .fab3_req_ready  (fab_req_ready[3]),
    .fab3_req_write  (fab_req_write[3]),
    .fab3_req_addr   (fab_req_addr[3]),
    .fab3_req_key    (fab_req_key[3]),
    .fab3_req_id     (fab_req_id[3]),
    .fab3_wdat_valid (fab_wdat_valid[3]),
    .fab3_wdat_ready (fab_wdat_ready[3]),
    .fab3_wdat_data  (fab_wdat_data[3]),
    .fab3_rsp_valid  (fab_rsp_valid[3]),
    .fab3_rsp_ready  (fab_rsp_ready[3]),
    .fab3_rsp_data   (fab_rsp_data[3]),
    .fab3_rsp_id     (fab_rsp_id[3]),
    .fab3_rsp_beat   (fab_rsp_beat[3]),
    .fab3_rsp_err    (fab_rsp_err[3]),
    .ch0_cmd_ready  ('0),
    .ch0_wdat_ready ('0),
    .ch0_rdat_valid ('0),
    .ch0_rdat_data  ('0),
    .ch0_rdat_tag   ('0),
    .ch0_meta_ready ('0),
    .ch0_fill_valid ('0),
    .ch0_fill_data  ('0),
    .ch0_fill_tag   ('0),
    .ch0_sync_ready ('0),
    .ch1_cmd_ready  ('0),
    .ch1_wdat_ready ('0),
    .ch1_rdat_valid ('0),
    .ch1_rdat_data  ('0),
    .ch1_rdat_tag   ('0),
    .ch1_meta_ready ('0),
    .ch1_fill_valid ('0),
    .ch1_fill_data  ('0),
    .ch1_fill_tag   ('0),
    .ch1_sync_ready ('0),
    .ch2_cmd_ready  ('0),
    .ch2_wdat_ready ('0),
    .ch2_rdat_valid ('0),
    .ch2_rdat_data  ('0),
    .ch2_rdat_tag   ('0),
    .ch2_meta_ready ('0),
    .ch2_fill_valid ('0),
    .ch2_fill_data  ('0),
    .ch2_fill_tag   ('0),
    .ch2_sync_ready ('0),
    .ch3_cmd_ready  ('0),
    .ch3_wdat_ready ('0),
    .ch3_rdat_valid ('0),
    .ch3_rdat_data  ('0),
    .ch3_rdat_tag   ('0),
    .ch3_meta_ready ('0),
    .ch3_fill_valid ('0),
    .ch3_fill_data  ('0),
    .ch3_fill_tag   ('0),
    .ch3_sync_ready ('0),
    .ch4_cmd_ready  ('0),
    .ch4_wdat_ready ('0),
    .ch4_rdat_valid ('0),
    .ch4_rdat_data  ('0),
    .ch4_rdat_tag   ('0),
    .ch4_meta_ready ('0),
    .ch4_fill_valid ('0),
    .ch4_fill_data  ('0),
    .ch4_fill_tag   ('0),
    .ch4_sync_ready ('0),
    .ch5_cmd_ready  ('0),
    .ch5_wdat_ready ('0),
    .ch5_rdat_valid ('0),
    .ch5_rdat_data  ('0),
    .ch5_rdat_tag   ('0),
    .ch5_meta_ready ('0),
    .ch5_fill_valid ('0),
    .ch5_fill_data  ('0),
    .ch5_fill_tag   ('0),
    .ch5_sync_ready ('0),
    .ch6_cmd_ready  ('0),
    .ch6_wdat_ready ('0),
    .ch6_rdat_valid ('0),
    .ch6_rdat_data  ('0),
    .ch6_rdat_tag   ('0),
    .ch6_meta_ready ('0),
    .ch6_fill_valid ('0),
    .ch6_fill_data  ('0),
    .ch6_fill_tag   ('0),
    .ch6_sync_ready ('0),
    .ch7_cmd_ready  ('0),
    .ch7_wdat_ready ('0),
    .ch7_rdat_valid ('0),
    .ch7_rdat_data  ('0),
    .ch7_rdat_tag   ('0),
    .ch7_meta_ready ('0),
    .ch7_fill_valid ('0),
    .ch7_fill_data  ('0),
    .ch7_fill_tag   ('0),
    .ch7_sync_ready ('0),
    .ch0_cmd_valid  (),
    .ch0_cmd_write  (),
    .ch0_cmd_addr   (),
    .ch0_cmd_tag    (),
    .ch0_wdat_valid (),
    .ch0_wdat_data  (),
    .ch0_rdat_ready (),
    .ch0_meta_valid (),
    .ch0_meta_write (),
    .ch0_meta_addr  (),
    .ch0_meta_tag   (),
    .ch0_meta_data  (),
    .ch0_fill_ready (),
    .ch0_sync_valid (),
    .ch1_cmd_valid  (),
    .ch1_cmd_write  (),
    .ch1_cmd_addr   (),
    .ch1_cmd_tag    (),
    .ch1_wdat_valid (),
    .ch1_wdat_data  (),
    .ch1_rdat_ready (),
    .ch1_meta_valid (),
    .ch1_meta_write (),
    .ch1_meta_addr  (),
    .ch1_meta_tag   (),
    .ch1_meta_data  (),
    .ch1_fill_ready (),
    .ch1_sync_valid (),
    .ch2_cmd_valid  (),
    .ch2_cmd_write  (),
    .ch2_cmd_addr   (),
    .ch2_cmd_tag    (),
    .ch2_wdat_valid (),
    .ch2_wdat_data  (),
    .ch2_rdat_ready (),
    .ch2_meta_valid (),
    .ch2_meta_write (),
    .ch2_meta_addr  (),
    .ch2_meta_tag   (),
    .ch2_meta_data  (),
    .ch2_fill_ready (),
    .ch2_sync_valid (),
    .ch3_cmd_valid  (),
    .ch3_cmd_write  (),
    .ch3_cmd_addr   (),
    .ch3_cmd_tag    (),
    .ch3_wdat_valid (),
    .ch3_wdat_data  (),
    .ch3_rdat_ready (),
    .ch3_meta_valid (),
    .ch3_meta_write (),
    .ch3_meta_addr  (),
    .ch3_meta_tag   (),
    .ch3_meta_data  (),
    .ch3_fill_ready (),
    .ch3_sync_valid (),
    .ch4_cmd_valid  (),
    .ch4_cmd_write  (),
    .ch4_cmd_addr   (),
    .ch4_cmd_tag    (),
    .ch4_wdat_valid (),
    .ch4_wdat_data  (),
    .ch4_rdat_ready (),
    .ch4_meta_valid (),
    .ch4_meta_write (),
    .ch4_meta_addr  (),
    .ch4_meta_tag   (),
    .ch4_meta_data  (),
    .ch4_fill_ready (),
    .ch4_sync_valid (),
    .ch5_cmd_valid  (),
    .ch5_cmd_write  (),
    .ch5_cmd_addr   (),
    .ch5_cmd_tag    (),
    .ch5_wdat_valid (),
    .ch5_wdat_data  (),
    .ch5_rdat_ready (),
    .ch5_meta_valid (),
    .ch5_meta_write (),
    .ch5_meta_addr  (),
    .ch5_meta_tag   (),
    .ch5_meta_data  (),
    .ch5_fill_ready (),
    .ch5_sync_valid (),
    .ch6_cmd_valid  (),
    .ch6_cmd_write  (),
    .ch6_cmd_addr   (),
    .ch6_cmd_tag    (),
    .ch6_wdat_valid (),
    .ch6_wdat_data  (),
    .ch6_rdat_ready (),
    .ch6_meta_valid (),
    .ch6_meta_write (),
    .ch6_meta_addr  (),
    .ch6_meta_tag   (),
    .ch6_meta_data  (),
    .ch6_fill_ready (),
    .ch6_sync_valid (),
    .ch7_cmd_valid  (),
    .ch7_cmd_write  (),
    .ch7_cmd_addr   (),
    .ch7_cmd_tag    (),
    .ch7_wdat_valid (),
    .ch7_wdat_data  (),
    .ch7_rdat_ready (),
    .ch7_meta_valid (),
    .ch7_meta_write (),
    .ch7_meta_addr  (),
    .ch7_meta_tag   (),
    .ch7_meta_data  (),
    .ch7_fill_ready (),
    .ch7_sync_valid ()
  );

  // BOOKKEEPING
  typedef struct {
    bit          write;
    logic [44:0] addr;
    logic [3:0]  key;
    logic [7:0]  id;
  } command_t;

  typedef struct {
    logic [44:0] addr;
    logic [3:0]  key;
    int          next_beat;
    bit          written;
    logic [9:0]  writer;
  } pending_t;

  int           errors;
  int           passed;
  int           failed;
  command_t     command_queue [4][$];
  logic [255:0] beat_queue [4][$];
  pending_t     pending [4][int];
  logic [9:0]   last_writer [logic [44:0]];
  int           next_id [4];
  int           writes_taken [4];
  int           beats_taken [4];
  int           reads_done [4];
  int           rsp_ready_percent = 100;
  int           seen_channels [4];

  // WRITE RATE PROBE
  bit           rate_probe;
  int           beat_cycles [4][$];

  // LATENCY PROBE
  int           probe_port = -1;
  int           probe_id = -1;
  int           probe_part_cycle [4];
  int           probe_fab_cycle [2];

  function automatic void fail(string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endfunction

  // PATTERNS
  function automatic logic [63:0] chunk(logic [44:0] addr, logic [9:0] id, int number);
    return {addr[31:0], 6'd0, id, 5'd0, 3'(number), 8'h5A};
  endfunction

  function automatic logic [127:0] part_beat(logic [44:0] addr, logic [9:0] id, int beat);
    return {chunk(addr, id, 2 * beat + 1), chunk(addr, id, 2 * beat)};
  endfunction

  function automatic logic [255:0] expected_beat(pending_t line, int beat);
    logic [255:0] value;
    for (int half = 0; half < 2; half++) begin
      if (line.key == 4'hF) begin
        value[128*half +: 128] = '0;
      end else if (line.written) begin
        value[128*half +: 128] = part_beat(line.addr, line.writer, 2 * beat + half);
      end else begin
        value[128*half +: 128] = ~part_beat(line.addr, 10'd0, 2 * beat + half);
      end
    end
    return value;
  endfunction

  function automatic logic [44:0] line_address(int port, int number, int channel);
    return {32'(number), 8'(port), 2'd0, 3'(channel)};
  endfunction

  // FABRIC DRIVERS
  always begin
    bit req_fire [4];
    bit wdat_fire [4];
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      req_fire[p] = fab_req_valid[p] && fab_req_ready[p];
      wdat_fire[p] = fab_wdat_valid[p] && fab_wdat_ready[p];
      if (wdat_fire[p]) begin
        beats_taken[p]++;
        if (rate_probe) begin
          beat_cycles[p].push_back(cycle);
        end
        if (beats_taken[p] > 2 * writes_taken[p]) begin
          fail($sformatf("port %0d took a write beat ahead of its command", p));
        end
        void'(beat_queue[p].pop_front());
      end
      if (req_fire[p]) begin
        if (command_queue[p][0].write) begin
          writes_taken[p]++;
        end
        void'(command_queue[p].pop_front());
      end
      if (fab_rsp_valid[p] && fab_rsp_ready[p]) begin
        check_response(p);
      end
      if (p == probe_port && fab_rsp_valid[p] && fab_rsp_id[p] == 8'(probe_id) && probe_fab_cycle[fab_rsp_beat[p]] < 0) begin
        probe_fab_cycle[fab_rsp_beat[p]] = cycle;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (dut.part_rsp_valid[c] && dut.part_rsp_ready[c] && probe_port >= 0 && dut.part_rsp_id[c] == {2'(probe_port), 8'(probe_id)}) begin
        probe_part_cycle[dut.part_rsp_beat[c]] = cycle;
      end
    end
    if (!dut.rst_n_core && (fab_req_ready != 4'd0 || fab_wdat_ready != 4'd0)) begin
      fail("a fabric port is ready during core reset");
    end
    @(posedge clk);
    #1;
    for (int p = 0; p < 4; p++) begin
      fab_req_valid[p] = command_queue[p].size() > 0;
      if (command_queue[p].size() > 0) begin
        fab_req_write[p] = command_queue[p][0].write;
        fab_req_addr[p] = command_queue[p][0].addr;
        fab_req_key[p] = command_queue[p][0].key;
        fab_req_id[p] = command_queue[p][0].id;
      end
      fab_wdat_valid[p] = beat_queue[p].size() > 0;
      if (beat_queue[p].size() > 0) begin
        fab_wdat_data[p] = beat_queue[p][0];
      end
      fab_rsp_ready[p] = $urandom_range(99) < rsp_ready_percent;
    end
  end

  function automatic void check_response(int p);
    int id;
    pending_t line;
    id = int'(fab_rsp_id[p]);
    if (!pending[p].exists(id)) begin
      fail($sformatf("port %0d returned id %0d with no read outstanding", p, id));
      return;
    end
    line = pending[p][id];
    if (int'(fab_rsp_beat[p]) != line.next_beat) begin
      fail($sformatf("port %0d id %0d returned beat %0d, expected %0d", p, id, fab_rsp_beat[p], line.next_beat));
    end
    if (fab_rsp_data[p] !== expected_beat(line, int'(fab_rsp_beat[p]))) begin
      fail($sformatf("port %0d id %0d beat %0d data %h", p, id, fab_rsp_beat[p], fab_rsp_data[p]));
    end
    if (fab_rsp_err[p] !== (line.key == 4'hF)) begin
      fail($sformatf("port %0d id %0d err %b", p, id, fab_rsp_err[p]));
    end
    seen_channels[p] |= 1 << line.addr[2:0];
    line.next_beat++;
    if (line.next_beat == 2) begin
      pending[p].delete(id);
      reads_done[p]++;
    end else begin
      pending[p][id] = line;
    end
  endfunction

  task automatic issue_write(int p, logic [44:0] addr);
    command_t command;
    command.write = 1'b1;
    command.addr = addr;
    command.key = 4'd1;
    command.id = 8'(next_id[p]);
    next_id[p]++;
    command_queue[p].push_back(command);
    for (int beat = 0; beat < 2; beat++) begin
      beat_queue[p].push_back({part_beat(addr, {2'(p), command.id}, 2 * beat + 1), part_beat(addr, {2'(p), command.id}, 2 * beat)});
    end
    last_writer[addr] = {2'(p), command.id};
  endtask

  task automatic issue_read(int p, logic [44:0] addr, logic [3:0] key);
    command_t command;
    pending_t line;
    command.write = 1'b0;
    command.addr = addr;
    command.key = key;
    while (pending[p].exists(next_id[p] % 256)) begin
      next_id[p]++;
    end
    command.id = 8'(next_id[p]);
    next_id[p]++;
    command_queue[p].push_back(command);
    line.addr = addr;
    line.key = key;
    line.next_beat = 0;
    line.written = last_writer.exists(addr);
    line.writer = line.written ? last_writer[addr] : 10'd0;
    pending[p][int'(command.id)] = line;
  endtask

  function automatic bit fabric_busy();
    for (int p = 0; p < 4; p++) begin
      if (command_queue[p].size() > 0 || beat_queue[p].size() > 0 || pending[p].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_fabric_idle(int limit);
    int start;
    start = cycle;
    while (fabric_busy()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("fabric traffic did not drain");
        for (int p = 0; p < 4; p++) begin
          $display("  port %0d: %0d commands, %0d beats, %0d reads outstanding", p, command_queue[p].size(), beat_queue[p].size(), pending[p].size());
          command_queue[p].delete();
          beat_queue[p].delete();
          pending[p].delete();
        end
        return;
      end
    end
    repeat (50) @(posedge clk);
  endtask

  // PARTITION STAND-IN ACCESS
  function automatic int partition_errors(int c);
    case (c)
      0: return dut.u_chan0.errors;
      1: return dut.u_chan1.errors;
      2: return dut.u_chan2.errors;
      3: return dut.u_chan3.errors;
      4: return dut.u_chan4.errors;
      5: return dut.u_chan5.errors;
      6: return dut.u_chan6.errors;
      default: return dut.u_chan7.errors;
    endcase
  endfunction

  function automatic int partition_lines_written(int c);
    case (c)
      0: return dut.u_chan0.lines_written;
      1: return dut.u_chan1.lines_written;
      2: return dut.u_chan2.lines_written;
      3: return dut.u_chan3.lines_written;
      4: return dut.u_chan4.lines_written;
      5: return dut.u_chan5.lines_written;
      6: return dut.u_chan6.lines_written;
      default: return dut.u_chan7.lines_written;
    endcase
  endfunction

  function automatic int partition_cfg_writes(int c);
    case (c)
      0: return dut.u_chan0.cfg_writes;
      1: return dut.u_chan1.cfg_writes;
      2: return dut.u_chan2.cfg_writes;
      3: return dut.u_chan3.cfg_writes;
      4: return dut.u_chan4.cfg_writes;
      5: return dut.u_chan5.cfg_writes;
      6: return dut.u_chan6.cfg_writes;
      default: return dut.u_chan7.cfg_writes;
    endcase
  endfunction

  function automatic logic [4:0] partition_cfg_addr(int c, int n);
    case (c)
      0: return dut.u_chan0.cfg_log_addr[n];
      1: return dut.u_chan1.cfg_log_addr[n];
      2: return dut.u_chan2.cfg_log_addr[n];
      3: return dut.u_chan3.cfg_log_addr[n];
      4: return dut.u_chan4.cfg_log_addr[n];
      5: return dut.u_chan5.cfg_log_addr[n];
      6: return dut.u_chan6.cfg_log_addr[n];
      default: return dut.u_chan7.cfg_log_addr[n];
    endcase
  endfunction

  function automatic logic [127:0] partition_cfg_data(int c, int n);
    case (c)
      0: return dut.u_chan0.cfg_log_data[n];
      1: return dut.u_chan1.cfg_log_data[n];
      2: return dut.u_chan2.cfg_log_data[n];
      3: return dut.u_chan3.cfg_log_data[n];
      4: return dut.u_chan4.cfg_log_data[n];
      5: return dut.u_chan5.cfg_log_data[n];
      6: return dut.u_chan6.cfg_log_data[n];
      default: return dut.u_chan7.cfg_log_data[n];
    endcase
  endfunction

  function automatic logic [127:0] partition_key(int c, int n);
    case (c)
      0: return dut.u_chan0.key[n];
      1: return dut.u_chan1.key[n];
      2: return dut.u_chan2.key[n];
      3: return dut.u_chan3.key[n];
      4: return dut.u_chan4.key[n];
      5: return dut.u_chan5.key[n];
      6: return dut.u_chan6.key[n];
      default: return dut.u_chan7.key[n];
    endcase
  endfunction

  function automatic logic [14:0] partition_key_enable(int c);
    case (c)
      0: return dut.u_chan0.key_enable;
      1: return dut.u_chan1.key_enable;
      2: return dut.u_chan2.key_enable;
      3: return dut.u_chan3.key_enable;
      4: return dut.u_chan4.key_enable;
      5: return dut.u_chan5.key_enable;
      6: return dut.u_chan6.key_enable;
      default: return dut.u_chan7.key_enable;
    endcase
  endfunction

  function automatic logic bridge_request(int c);
    case (c)
      0: return dut.u_ring.g_channel[0].u_bridge.request;
      1: return dut.u_ring.g_channel[1].u_bridge.request;
      2: return dut.u_ring.g_channel[2].u_bridge.request;
      3: return dut.u_ring.g_channel[3].u_bridge.request;
      4: return dut.u_ring.g_channel[4].u_bridge.request;
      5: return dut.u_ring.g_channel[5].u_bridge.request;
      6: return dut.u_ring.g_channel[6].u_bridge.request;
      default: return dut.u_ring.g_channel[7].u_bridge.request;
    endcase
  endfunction

  // RING DRIVER
  bit           send_first [$];
  logic [15:0]  send_data [$];
  bit           received_first [$];
  logic [15:0]  received_data [$];
  int           ring_out_ready_percent = 100;

  always begin
    bit in_fire;
    @(negedge ring_clk);
    in_fire = ring_in_valid && ring_in_ready;
    if (ring_out_valid && ring_out_ready) begin
      received_first.push_back(ring_out_first);
      received_data.push_back(ring_out_data);
    end
    if (!dut.rst_n_ring && ring_in_ready) begin
      fail("ring_in_ready is high during ring reset");
    end
    @(posedge ring_clk);
    #1;
    if (in_fire) begin
      void'(send_first.pop_front());
      void'(send_data.pop_front());
    end
    ring_in_valid = send_first.size() > 0;
    if (send_first.size() > 0) begin
      ring_in_first = send_first[0];
      ring_in_data = send_data[0];
    end
    ring_out_ready = $urandom_range(99) < ring_out_ready_percent;
  end

  function automatic int request_flits(bit write, int stop, int register);
    if (!write) begin
      return 0;
    end
    return (stop < 8 && register < 15) ? 8 : 1;
  endfunction

  task automatic ring_send_request(bit write, int stop, int register, logic [127:0] data);
    send_first.push_back(1'b1);
    send_data.push_back({write ? 2'd0 : 2'd1, 4'(stop), 10'(register)});
    for (int i = 0; i < request_flits(write, stop, register); i++) begin
      send_first.push_back(1'b0);
      send_data.push_back(data[16*i +: 16]);
    end
  endtask

  task automatic ring_wait_flits(int count, int limit);
    int start;
    start = ring_cycle;
    while (received_first.size() < count && ring_cycle - start < limit) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_access(bit write, int stop, int register, logic [127:0] data, output int status, output logic [15:0] read_data);
    logic [15:0] header;
    int length;
    ring_send_request(write, stop, register, data);
    length = write ? 2 : 3;
    ring_wait_flits(length, 3000);
    status = -1;
    read_data = 'x;
    if (received_first.size() < length) begin
      fail($sformatf("no response to %s of stop %0d register %h", write ? "write" : "read", stop, register));
      received_first.delete();
      received_data.delete();
      return;
    end
    header = {write ? 2'd2 : 2'd3, 4'(stop), 10'(register)};
    if (!received_first[0] || received_data[0] !== header) begin
      fail($sformatf("response header %h first %b, expected %h", received_data[0], received_first[0], header));
    end
    if (received_first[1]) begin
      fail("status flit marked first");
    end
    status = int'(received_data[1]);
    if (!write) begin
      read_data = received_data[2];
      if (received_first[2]) begin
        fail("data flit marked first");
      end
    end
    for (int i = 0; i < length; i++) begin
      void'(received_first.pop_front());
      void'(received_data.pop_front());
    end
  endtask

  task automatic ring_expect(bit write, int stop, int register, logic [127:0] data, int expected_status, logic [15:0] expected_data);
    int status;
    logic [15:0] read_data;
    ring_access(write, stop, register, data, status, read_data);
    if (status != expected_status) begin
      fail($sformatf("%s of stop %0d register %h: status %0d, expected %0d", write ? "write" : "read", stop, register, status, expected_status));
    end else if (!write && status == 0 && read_data !== expected_data) begin
      fail($sformatf("read of stop %0d register %h: %h, expected %h", stop, register, read_data, expected_data));
    end else if (!write && status != 0 && read_data !== 16'd0) begin
      fail($sformatf("failed read of stop %0d register %h returned %h", stop, register, read_data));
    end
  endtask

  task automatic ring_settle(int cycles);
    repeat (cycles) @(posedge ring_clk);
    received_first.delete();
    received_data.delete();
  endtask

  // STATUS OF THE STAND-INS
  function automatic logic [15:0] expected_register(int c, int register);
    case (register)
      16'h12:  return {8'(16 * c + 5), 3'd0, 1'(c >> 2), 1'(~c), 1'(c >> 1), 1'((c % 3) == 0), 1'(c)};
      16'h13:  return 16'h9AB0 + 16'(c);
      16'h14:  return 16'h5678;
      16'h15:  return 16'h1234;
      16'h16:  return 16'(c + 1);
      16'h17:  return 16'd4;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] expected_summary();
    logic [15:0] value;
    for (int c = 0; c < 8; c++) begin
      value[c] = 1'(c);
      value[8 + c] = (c % 3) == 0;
    end
    return value;
  endfunction

  // TESTS
  task automatic finish_test(string name, int start_errors);
    if (errors == start_errors) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
      failed++;
    end
  endtask

  task automatic test_scan();
    int start;
    logic [7:0] history [$];
    start = errors;
    @(posedge clk);
    #1;
    scan_en = 1'b1;
    for (int t = 0; t < 40; t++) begin
      scan_in[7:0] = 8'($urandom);
      history.push_back(scan_in[7:0]);
      @(posedge clk);
      #1;
      if (history.size() >= 8) begin
        if (scan_out[7:0] !== history[history.size() - 8]) begin
          fail($sformatf("scan chains gave %h, expected %h", scan_out[7:0], history[history.size() - 8]));
        end
      end
      if (scan_out[8] !== 1'b0) begin
        fail("scan_out[8] is not tied low");
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    finish_test("scan_chains", start);
  endtask

  function automatic int partition_returns_held(int c);
    case (c)
      0: return dut.u_chan0.returns_held;
      1: return dut.u_chan1.returns_held;
      2: return dut.u_chan2.returns_held;
      3: return dut.u_chan3.returns_held;
      4: return dut.u_chan4.returns_held;
      5: return dut.u_chan5.returns_held;
      6: return dut.u_chan6.returns_held;
      default: return dut.u_chan7.returns_held;
    endcase
  endfunction

  task automatic check_partitions(string name);
    for (int c = 0; c < 8; c++) begin
      if (partition_errors(c) != 0) begin
        fail($sformatf("%s: partition %0d counted %0d errors", name, c, partition_errors(c)));
      end
    end
  endtask

  task automatic test_write_order();
    int start;
    int written_before;
    int written_after;
    int issued;
    start = errors;
    written_before = 0;
    for (int c = 0; c < 8; c++) begin
      written_before += partition_lines_written(c);
    end
    wdat_ready_percent = 70;
    return_delay_max = 20;
    issued = 0;

    // Two channels shared by all four ports.
    for (int n = 0; n < 48; n++) begin
      for (int p = 0; p < 4; p++) begin
        issue_write(p, line_address(p, 1000 + n, $urandom_range(1)));
        issued++;
      end
    end
    wait_fabric_idle(20000);

    // Every channel, reads mixed in behind the writes of the same port.
    for (int n = 0; n < 64; n++) begin
      for (int p = 0; p < 4; p++) begin
        logic [44:0] addr;
        addr = line_address(p, 2000 + n, $urandom_range(7));
        issue_write(p, addr);
        issued++;
        if ($urandom_range(2) == 0) begin
          issue_read(p, addr, 4'd1);
        end
      end
    end
    wait_fabric_idle(20000);

    written_after = 0;
    for (int c = 0; c < 8; c++) begin
      written_after += partition_lines_written(c);
    end
    if (written_after - written_before != issued) begin
      fail($sformatf("partitions stored %0d lines of %0d written", written_after - written_before, issued));
    end
    check_partitions("write order");
    wdat_ready_percent = 100;
    return_delay_max = 0;
    finish_test("write_order_contention", start);
  endtask

  // Each port walks the channels from channel 2p, so the four ports keep to
  // different partitions and every partition takes one line every four cycles.
  // Past the first and last lines every port must then take a write beat in
  // every cycle.
  task automatic test_write_stream();
    localparam int LINES = 96;
    localparam int EDGE_BEATS = 24;
    int start;
    int written_before;
    int written_after;
    int gaps;
    start = errors;
    written_before = 0;
    for (int c = 0; c < 8; c++) begin
      written_before += partition_lines_written(c);
    end
    for (int p = 0; p < 4; p++) begin
      beat_cycles[p].delete();
    end
    wait_fabric_idle(2000);
    rate_probe = 1;
    for (int n = 0; n < LINES; n++) begin
      for (int p = 0; p < 4; p++) begin
        issue_write(p, line_address(p, 5000 + n, (n + 2 * p) % 8));
      end
    end
    wait_fabric_idle(20000);
    rate_probe = 0;

    for (int p = 0; p < 4; p++) begin
      gaps = 0;
      for (int k = EDGE_BEATS; k < 2 * LINES - EDGE_BEATS; k++) begin
        if (beat_cycles[p][k] - beat_cycles[p][k - 1] != 1) begin
          gaps++;
        end
      end
      $display("OUTCOME write stream: port %0d took %0d beats in %0d cycles", p, 2 * LINES - 2 * EDGE_BEATS,
               beat_cycles[p][2 * LINES - EDGE_BEATS - 1] - beat_cycles[p][EDGE_BEATS - 1]);
      if (gaps != 0) begin
        fail($sformatf("port %0d missed a write beat in %0d cycles of the steady stream", p, gaps));
      end
    end

    written_after = 0;
    for (int c = 0; c < 8; c++) begin
      written_after += partition_lines_written(c);
    end
    if (written_after - written_before != 4 * LINES) begin
      fail($sformatf("partitions stored %0d lines of %0d written", written_after - written_before, 4 * LINES));
    end
    check_partitions("write stream");
    finish_test("write_stream_full_rate", start);
  endtask

  task automatic test_crossbar();
    int start;
    start = errors;
    return_delay_max = 40;
    return_gap_percent = 20;
    out_of_order = 1;
    rsp_ready_percent = 60;
    seen_channels[0] = 0;

    // Port 0 alone, with reads outstanding at every partition.
    for (int n = 0; n < 128; n++) begin
      int channel;
      channel = n % 8;
      issue_read(0, line_address(0, 1000 + n / 8, channel), (n % 17 == 0) ? 4'hF : 4'd1);
    end
    wait_fabric_idle(20000);
    if (seen_channels[0] != 255) begin
      fail($sformatf("port 0 heard from channels %b only", seen_channels[0]));
    end

    // All ports at once.
    for (int n = 0; n < 96; n++) begin
      for (int p = 0; p < 4; p++) begin
        issue_read(p, line_address(p, 2000 + (n % 64), $urandom_range(7)), 4'd1);
      end
    end
    wait_fabric_idle(30000);

    check_partitions("crossbar");
    return_delay_max = 0;
    return_gap_percent = 0;
    out_of_order = 0;
    rsp_ready_percent = 100;
    finish_test("crossbar_eight_to_one", start);
  endtask

  task automatic test_latency();
    int start;
    int pair_second;
    int pair_first;
    int line_second;
    start = errors;
    wait_fabric_idle(2000);
    probe_port = 2;
    for (int b = 0; b < 4; b++) begin
      probe_part_cycle[b] = -1;
    end
    probe_fab_cycle[0] = -1;
    probe_fab_cycle[1] = -1;
    probe_id = next_id[2] % 256;
    issue_read(2, line_address(2, 3000, 5), 4'd1);
    wait_fabric_idle(2000);
    pair_second = probe_fab_cycle[0] - probe_part_cycle[1];
    pair_first = probe_fab_cycle[0] - probe_part_cycle[0];
    line_second = probe_fab_cycle[1] - probe_part_cycle[3];
    $display("LATENCY partition beat 1 to fabric beat 0: %0d cycles", pair_second);
    $display("LATENCY partition beat 0 to fabric beat 0: %0d cycles", pair_first);
    $display("LATENCY partition beat 3 to fabric beat 1: %0d cycles", line_second);
    if (pair_second != 3 || line_second != 3) begin
      fail("the second beat of a pair must reach the fabric pin 3 cycles after it leaves the partition");
    end
    probe_port = -1;
    finish_test("merge_latency", start);
  endtask

  // Every partition returns its lines back to back from the same cycle on, and in
  // each line time two partitions serve each port, paired afresh for every line.
  // Pairs for one port therefore complete together all the time. The ports
  // together have exactly the partitions' rate, so every port must take a beat in
  // every cycle from its first beat to its last.
  task automatic test_merge_full_rate();
    localparam int LINES = 16;
    int start;
    int first_beat [4];
    int last_beat [4];
    int beats [4];
    int held;
    start = errors;
    wait_fabric_idle(2000);
    top_logic_knobs::hold_returns = 1;
    top_logic_knobs::follow_schedule = 1;
    for (int n = 0; n < LINES; n++) begin
      int ports [8];
      ports = '{0, 0, 1, 1, 2, 2, 3, 3};
      ports.shuffle();
      for (int c = 0; c < 8; c++) begin
        top_logic_knobs::port_schedule[n][c] = ports[c];
        issue_read(ports[c], line_address(ports[c], 4000 + n, c), 4'd1);
      end
    end

    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      held = 0;
      for (int c = 0; c < 8; c++) begin
        held += partition_returns_held(c);
      end
      if (held == 8 * LINES) begin
        break;
      end
      @(posedge clk);
    end
    if (held != 8 * LINES) begin
      fail($sformatf("the partitions hold %0d of %0d reads", held, 8 * LINES));
    end

    for (int p = 0; p < 4; p++) begin
      first_beat[p] = -1;
      last_beat[p] = -1;
      beats[p] = 0;
    end
    @(posedge clk);
    #1;
    top_logic_knobs::hold_returns = 0;
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        if (fab_rsp_valid[p] && fab_rsp_ready[p]) begin
          if (first_beat[p] < 0) begin
            first_beat[p] = cycle;
          end
          last_beat[p] = cycle;
          beats[p]++;
        end
      end
    end
    wait_fabric_idle(2000);
    top_logic_knobs::follow_schedule = 0;

    for (int p = 0; p < 4; p++) begin
      $display("OUTCOME merge at full rate: port %0d took %0d beats in %0d cycles", p, beats[p], last_beat[p] - first_beat[p] + 1);
      if (beats[p] != 4 * LINES) begin
        fail($sformatf("port %0d took %0d beats, expected %0d", p, beats[p], 4 * LINES));
      end else if (last_beat[p] - first_beat[p] + 1 != beats[p]) begin
        fail($sformatf("port %0d was idle for %0d cycles between its first and last beat", p, last_beat[p] - first_beat[p] + 1 - beats[p]));
      end
    end
    check_partitions("merge full rate");
    finish_test("merge_full_rate", start);
  endtask

  task automatic test_ring_access();
    int start;
    int writes_before;
    logic [127:0] key_value;
    start = errors;
    ring_out_ready_percent = 70;
    for (int c = 0; c < 8; c++) begin
      logic [14:0] enable;
      enable = 15'($urandom);
      ring_expect(1, c, 16'h10, 128'(enable), 0, 0);
      if (partition_key_enable(c) !== enable) begin
        fail($sformatf("stop %0d KEY_ENABLE holds %h, expected %h", c, partition_key_enable(c), enable));
      end
      ring_expect(0, c, 16'h10, 0, 0, {1'b0, enable});
      for (int n = 0; n < 4; n++) begin
        key_value = {$urandom, $urandom, $urandom, $urandom};
        ring_expect(1, c, n, key_value, 0, 0);
        if (partition_key(c, n) !== key_value) begin
          fail($sformatf("stop %0d KEY[%0d] holds %h, expected %h", c, n, partition_key(c, n), key_value));
        end
      end

      // KEY_SLOTS is 4, so KEY[4] does not exist
      ring_expect(1, c, 4, {$urandom, $urandom, $urandom, $urandom}, 1, 0);
      writes_before = partition_cfg_writes(c);
      ring_expect(1, c, 16'h11, 128'h1, 0, 0);
      if (partition_cfg_writes(c) != writes_before + 1 || partition_cfg_addr(c, writes_before) != 5'd17 || partition_cfg_data(c, writes_before) != 128'h1) begin
        fail($sformatf("stop %0d CONTROL write did not reach cfg as one transfer", c));
      end
      for (int register = 16'h12; register <= 16'h17; register++) begin
        ring_expect(0, c, register, 0, 0, expected_register(c, register));
      end
    end
    ring_expect(0, 8, 0, 0, 0, expected_summary());
    ring_out_ready_percent = 100;
    finish_test("ring_every_stop", start);
  endtask

  task automatic test_ring_errors();
    int start;
    int writes_before [8];
    logic [127:0] key_before;
    start = errors;
    for (int c = 0; c < 8; c++) begin
      writes_before[c] = partition_cfg_writes(c);
    end

    // Register errors.
    ring_expect(1, 2, 16'h008, {4{32'hDEADBEEF}}, 1, 0);
    ring_expect(1, 2, 16'h00E, {4{32'hDEADBEEF}}, 1, 0);
    ring_expect(1, 2, 16'h00F, 0, 1, 0);
    ring_expect(1, 2, 16'h012, 0, 1, 0);
    ring_expect(1, 2, 16'h018, 0, 1, 0);
    ring_expect(0, 2, 16'h000, 0, 2, 0);
    ring_expect(0, 2, 16'h011, 0, 2, 0);
    ring_expect(0, 2, 16'h009, 0, 1, 0);
    ring_expect(0, 2, 16'h018, 0, 1, 0);
    ring_expect(0, 2, 16'h3FF, 0, 1, 0);
    ring_expect(1, 8, 16'h000, 0, 1, 0);
    ring_expect(0, 8, 16'h001, 0, 0, 16'h0001);
    ring_expect(0, 8, 16'h002, 0, 1, 0);
    for (int c = 0; c < 8; c++) begin
      if (partition_cfg_writes(c) != writes_before[c]) begin
        fail($sformatf("a refused register access wrote partition %0d", c));
      end
    end

    // Packets for no stop and responses pass unchanged.
    for (int stop = 9; stop < 16; stop++) begin
      ring_send_request(1, stop, 16'h010, 128'hBEEF);
      ring_wait_flits(2, 2000);
      if (received_first.size() != 2 || !received_first[0] || received_data[0] !== {2'd0, 4'(stop), 10'h010} || received_first[1] || received_data[1] !== 16'hBEEF) begin
        fail($sformatf("packet for stop %0d did not pass unchanged", stop));
      end
      ring_settle(20);
    end
    send_first.push_back(1'b1);
    send_data.push_back({2'd3, 4'd5, 10'h012});
    send_first.push_back(1'b0);
    send_data.push_back(16'h0000);
    send_first.push_back(1'b0);
    send_data.push_back(16'h1234);
    ring_wait_flits(3, 2000);
    if (received_first.size() != 3 || received_data[0] !== {2'd3, 4'd5, 10'h012} || received_data[2] !== 16'h1234) begin
      fail("a read response did not pass unchanged");
    end
    ring_settle(20);

    // A key write cut short by a new first flit is dropped.
    key_before = partition_key(4, 1);
    writes_before[4] = partition_cfg_writes(4);
    send_first.push_back(1'b1);
    send_data.push_back({2'd0, 4'd4, 10'h001});
    for (int i = 0; i < 3; i++) begin
      send_first.push_back(1'b0);
      send_data.push_back(16'h7700 + 16'(i));
    end
    ring_expect(0, 4, 16'h010, 0, 0, {1'b0, partition_key_enable(4)});
    ring_settle(40);
    if (partition_cfg_writes(4) != writes_before[4] || partition_key(4, 1) !== key_before) begin
      fail("a key write cut short reached the partition");
    end

    // Flits past the end of a request are dropped.
    send_first.push_back(1'b1);
    send_data.push_back({2'd0, 4'd6, 10'h010});
    send_first.push_back(1'b0);
    send_data.push_back(16'h0123);
    send_first.push_back(1'b0);
    send_data.push_back(16'h4567);
    send_first.push_back(1'b0);
    send_data.push_back(16'h89AB);
    ring_wait_flits(2, 2000);
    ring_wait_flits(3, 100);
    if (received_first.size() != 2 || received_data[0] !== {2'd2, 4'd6, 10'h010} || received_data[1] !== 16'h0000) begin
      fail("a request with extra flits was not answered once");
    end
    if (partition_key_enable(6) !== 15'h0123) begin
      fail("the write before the extra flits was lost");
    end
    ring_settle(20);
    finish_test("ring_errors_and_framing", start);
  endtask

  task automatic test_ring_reset();
    int start;
    int log_start;
    logic [127:0] interrupted;
    logic [127:0] clean;
    int stop;
    int landed;
    start = errors;
    landed = 0;
    for (int k = 0; k < 16; k++) begin
      stop = k % 8;
      interrupted = {$urandom, $urandom, $urandom, $urandom};
      clean = {$urandom, $urandom, $urandom, $urandom};
      log_start = partition_cfg_writes(stop);
      ring_send_request(1, stop, 3, interrupted);

      // Trials 0 to 8 reset while flit k of the nine is on the pins, the later ones
      // k - 9 ring cycles after the bridge has raised its request.
      if (k < 9) begin
        while (!(ring_in_valid && send_first.size() == 9 - k)) begin
          @(posedge ring_clk);
        end
      end else begin
        while (!bridge_request(stop)) begin
          @(posedge ring_clk);
        end
        repeat (k - 9) @(posedge ring_clk);
      end
      #($urandom_range(9000));
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      while (send_first.size() > 0) begin
        @(posedge ring_clk);
      end
      ring_settle(60);

      ring_expect(1, stop, 3, clean, 0, 0);
      if (partition_key(stop, 3) !== clean) begin
        fail($sformatf("ring reset in flit %0d: KEY[3] holds %h after the clean write", k, partition_key(stop, 3)));
      end
      for (int n = log_start; n < partition_cfg_writes(stop); n++) begin
        if (partition_cfg_addr(stop, n) != 5'd3 || (partition_cfg_data(stop, n) !== interrupted && partition_cfg_data(stop, n) !== clean)) begin
          fail($sformatf("ring reset in flit %0d: cfg wrote %h to %0d", k, partition_cfg_data(stop, n), partition_cfg_addr(stop, n)));
        end
      end
      if (partition_cfg_writes(stop) - log_start > 2) begin
        fail($sformatf("ring reset in flit %0d: %0d cfg writes", k, partition_cfg_writes(stop) - log_start));
      end
      if (partition_cfg_writes(stop) - log_start == 2) begin
        landed++;
      end
    end
    $display("OUTCOME ring reset in a key write: the cut write landed in %0d of 16", landed);
    finish_test("ring_reset_in_key_write", start);
  endtask

  task automatic core_reset_pulse(int length);
    #($urandom_range(1200));
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #($urandom_range(1200));
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int start;
    int log_start;
    int status;
    int after_release;
    int stop;
    logic [15:0] read_data;
    logic [14:0] value;
    int refused;
    int after_reset;
    int lost;
    start = errors;
    refused = 0;
    after_reset = 0;
    lost = 0;
    for (int d = 0; d < 64; d++) begin
      stop = d % 8;
      value = 15'(16'h2000 + d);
      log_start = partition_cfg_writes(stop);

      // Reset d cycles after the request has entered the ring.
      ring_send_request(1, stop, 16'h010, 128'(value));
      while (send_first.size() > 0) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      core_reset_pulse(8);
      after_release = partition_cfg_writes(stop);

      // A read issued while the reset ends is taken once the port is out of reset.
      issue_read(d % 4, line_address(d % 4, 1000, stop), 4'd1);

      ring_wait_flits(2, 3000);
      if (received_first.size() < 2 || received_data[0] !== {2'd2, 4'(stop), 10'h010}) begin
        fail($sformatf("core reset %0d cycles in: no write response", d));
        ring_settle(10);
        continue;
      end
      status = int'(received_data[1]);
      ring_settle(10);
      wait_fabric_idle(3000);
      repeat (20) @(posedge clk);
      if (status != 0 && status != 1) begin
        fail($sformatf("core reset %0d cycles in: status %0d", d, status));
      end
      for (int n = log_start; n < partition_cfg_writes(stop); n++) begin
        if (partition_cfg_addr(stop, n) != 5'd16 || partition_cfg_data(stop, n) !== 128'(value)) begin
          fail($sformatf("core reset %0d cycles in: cfg wrote %h to %0d", d, partition_cfg_data(stop, n), partition_cfg_addr(stop, n)));
        end
      end
      if (status == 1 && partition_cfg_writes(stop) != log_start) begin
        fail($sformatf("core reset %0d cycles in: error reported but the write was made", d));
      end
      if (partition_cfg_writes(stop) > after_release && partition_key_enable(stop) !== value) begin
        fail($sformatf("core reset %0d cycles in: write after the reset left %h", d, partition_key_enable(stop)));
      end
      if (partition_cfg_writes(stop) == after_release && partition_key_enable(stop) !== 15'd0) begin
        fail($sformatf("core reset %0d cycles in: enables not cleared by the reset", d));
      end
      if (status == 1) begin
        refused++;
      end else if (partition_cfg_writes(stop) > after_release) begin
        after_reset++;
      end else begin
        lost++;
      end
    end
    $display("OUTCOME core reset in a write: %0d refused, %0d written after the reset, %0d written before it", refused, after_reset, lost);

    // Accesses during a long core reset fail and write nothing.
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (200) @(posedge clk);
    log_start = partition_cfg_writes(3);
    ring_expect(1, 3, 16'h010, 128'h7, 1, 0);
    ring_expect(0, 3, 16'h012, 0, 1, 0);
    ring_expect(0, 8, 16'h000, 0, 1, 0);
    if (partition_cfg_writes(3) != log_start) begin
      fail("a write during core reset reached the partition");
    end
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    ring_expect(1, 3, 16'h010, 128'h7, 0, 0);
    ring_expect(0, 8, 16'h000, 0, 0, expected_summary());
    finish_test("core_reset_in_handshake", start);
  endtask

  // MAIN
  initial begin
    for (int p = 0; p < 4; p++) begin
      fab_req_addr[p] = '0;
      fab_req_key[p] = '0;
      fab_req_id[p] = '0;
      fab_wdat_data[p] = '0;
    end
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    test_scan();
    test_write_order();
    test_write_stream();
    test_crossbar();
    test_latency();
    test_merge_full_rate();
    test_ring_access();
    test_ring_errors();
    test_ring_reset();
    test_core_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top logic testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd40_000_000_000);
    $fatal(1, "top logic testbench timed out");
  end

endmodule
