module oxlip_ime_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ime_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  bit resets_released;
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // The ring clock starts off phase so that its edges drift against clk.
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Both resets fall just after time 0, so the asynchronous clears see an edge
  // even when the run starts from random state.
  // The ring reset is released here rather than in a fork of start_run,
  // because a fork in the main initial block breaks the coverage build.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (resets_released);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // PORTS
  logic fab_req_valid [4];
  logic fab_req_ready [4];
  logic fab_req_write [4];
  logic [44:0] fab_req_addr [4];
  logic [3:0] fab_req_key [4];
  logic [7:0] fab_req_id [4];
  logic fab_wdat_valid [4];
  logic fab_wdat_ready [4];
  logic [255:0] fab_wdat_data [4];
  logic fab_rsp_valid [4];
  logic fab_rsp_ready [4];
  logic [255:0] fab_rsp_data [4];
  logic [7:0] fab_rsp_id [4];
  logic fab_rsp_beat [4];
  logic fab_rsp_err [4];
  logic ch_cmd_valid [8];
  logic ch_cmd_ready [8];
  logic ch_cmd_write [8];
  logic [41:0] ch_cmd_addr [8];
  logic [5:0] ch_cmd_tag [8];
  logic ch_wdat_valid [8];
  logic ch_wdat_ready [8];
  logic [127:0] ch_wdat_data [8];
  logic ch_rdat_valid [8];
  logic ch_rdat_ready [8];
  logic [127:0] ch_rdat_data [8];
  logic [5:0] ch_rdat_tag [8];
  logic ch_meta_valid [8];
  logic ch_meta_ready [8];
  logic ch_meta_write [8];
  logic [39:0] ch_meta_addr [8];
  logic ch_meta_tag [8];
  logic [63:0] ch_meta_data [8];
  logic ch_fill_valid [8];
  logic ch_fill_ready [8];
  logic [63:0] ch_fill_data [8];
  logic ch_fill_tag [8];
  logic ch_sync_valid [8];
  logic ch_sync_ready [8];  logic        ring_in_valid;
  logic        ring_in_ready;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_out;

  // DESIGN
  oxlip_ime dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .fab0_req_valid(fab_req_valid[0]),
    .fab0_req_ready(fab_req_ready[0]),
    .fab0_req_write(fab_req_write[0]),
    .fab0_req_addr(fab_req_addr[0]),
    .fab0_req_key(fab_req_key[0]),
    .fab0_req_id(fab_req_id[0]),
    .fab0_wdat_valid(fab_wdat_valid[0]),
    .fab0_wdat_ready(fab_wdat_ready[0]),
    .fab0_wdat_data(fab_wdat_data[0]),
    .fab0_rsp_valid(fab_rsp_valid[0]),
    .fab0_rsp_ready(fab_rsp_ready[0]),
    .fab0_rsp_data(fab_rsp_data[0]),
    .fab0_rsp_id(fab_rsp_id[0]),
    .fab0_rsp_beat(fab_rsp_beat[0]),
    .fab0_rsp_err(fab_rsp_err[0]),
    .fab1_req_valid(fab_req_valid[1]),
    .fab1_req_ready(fab_req_ready[1]),
    .fab1_req_write(fab_req_write[1]),
    .fab1_req_addr(fab_req_addr[1]),
    .fab1_req_key(fab_req_key[1]),
    .fab1_req_id(fab_req_id[1]),
    .fab1_wdat_valid(fab_wdat_valid[1]),
    .fab1_wdat_ready(fab_wdat_ready[1]),
    .fab1_wdat_data(fab_wdat_data[1]),
    .fab1_rsp_valid(fab_rsp_valid[1]),
    .fab1_rsp_ready(fab_rsp_ready[1]),
    .fab1_rsp_data(fab_rsp_data[1]),
    .fab1_rsp_id(fab_rsp_id[1]),
    .fab1_rsp_beat(fab_rsp_beat[1]),
    .fab1_rsp_err(fab_rsp_err[1]),
    .fab2_req_valid(fab_req_valid[2]),
    .fab2_req_ready(fab_req_ready[2]),
    .fab2_req_write(fab_req_write[2]),
    .fab2_req_addr(fab_req_addr[2]),
    .fab2_req_key(fab_req_key[2]),
    .fab2_req_id(fab_req_id[2]),
    .fab2_wdat_valid(fab_wdat_valid[2]),
    .fab2_wdat_ready(fab_wdat_ready[2]),
    .fab2_wdat_data(fab_wdat_data[2]),
    .fab2_rsp_valid(fab_rsp_valid[2]),
    .fab2_rsp_ready(fab_rsp_ready[2]),
    .fab2_rsp_data(fab_rsp_data[2]),
    .fab2_rsp_id(fab_rsp_id[2]),
    .fab2_rsp_beat(fab_rsp_beat[2]),
    .fab2_rsp_err(fab_rsp_err[2]),
    .fab3_req_valid(fab_req_valid[3]),
    .fab3_req_ready(fab_req_ready[3]),
    .fab3_req_write(fab_req_write[3]),
    .fab3_req_addr(fab_req_addr[3]),
    .fab3_req_key(fab_req_key[3]),
    .fab3_req_id(fab_req_id[3]),
    .fab3_wdat_valid(fab_wdat_valid[3]),
    .fab3_wdat_ready(fab_wdat_ready[3]),
    .fab3_wdat_data(fab_wdat_data[3]),
    .fab3_rsp_valid(fab_rsp_valid[3]),
    .fab3_rsp_ready(fab_rsp_ready[3]),
    .fab3_rsp_data(fab_rsp_data[3]),
    .fab3_rsp_id(fab_rsp_id[3]),
    .fab3_rsp_beat(fab_rsp_beat[3]),
    .fab3_rsp_err(fab_rsp_err[3]),
    .ch0_cmd_valid(ch_cmd_valid[0]),
    .ch0_cmd_ready(ch_cmd_ready[0]),
    .ch0_cmd_write(ch_cmd_write[0]),
    .ch0_cmd_addr(ch_cmd_addr[0]),
    .ch0_cmd_tag(ch_cmd_tag[0]),
    .ch0_wdat_valid(ch_wdat_valid[0]),
    .ch0_wdat_ready(ch_wdat_ready[0]),
    .ch0_wdat_data(ch_wdat_data[0]),
    .ch0_rdat_valid(ch_rdat_valid[0]),
    .ch0_rdat_ready(ch_rdat_ready[0]),
    .ch0_rdat_data(ch_rdat_data[0]),
    .ch0_rdat_tag(ch_rdat_tag[0]),
    .ch0_meta_valid(ch_meta_valid[0]),
    .ch0_meta_ready(ch_meta_ready[0]),
    .ch0_meta_write(ch_meta_write[0]),
    .ch0_meta_addr(ch_meta_addr[0]),
    .ch0_meta_tag(ch_meta_tag[0]),
    .ch0_meta_data(ch_meta_data[0]),
    .ch0_fill_valid(ch_fill_valid[0]),
    .ch0_fill_ready(ch_fill_ready[0]),
    .ch0_fill_data(ch_fill_data[0]),
    .ch0_fill_tag(ch_fill_tag[0]),
    .ch0_sync_valid(ch_sync_valid[0]),
    .ch0_sync_ready(ch_sync_ready[0]),
    .ch1_cmd_valid(ch_cmd_valid[1]),
    .ch1_cmd_ready(ch_cmd_ready[1]),
    .ch1_cmd_write(ch_cmd_write[1]),
    .ch1_cmd_addr(ch_cmd_addr[1]),
    .ch1_cmd_tag(ch_cmd_tag[1]),
    .ch1_wdat_valid(ch_wdat_valid[1]),
    .ch1_wdat_ready(ch_wdat_ready[1]),
    .ch1_wdat_data(ch_wdat_data[1]),
    .ch1_rdat_valid(ch_rdat_valid[1]),
    .ch1_rdat_ready(ch_rdat_ready[1]),
    .ch1_rdat_data(ch_rdat_data[1]),
    .ch1_rdat_tag(ch_rdat_tag[1]),
    .ch1_meta_valid(ch_meta_valid[1]),
    .ch1_meta_ready(ch_meta_ready[1]),
    .ch1_meta_write(ch_meta_write[1]),
    .ch1_meta_addr(ch_meta_addr[1]),
    .ch1_meta_tag(ch_meta_tag[1]),
    .ch1_meta_data(ch_meta_data[1]),
    .ch1_fill_valid(ch_fill_valid[1]),
    .ch1_fill_ready(ch_fill_ready[1]),
    .ch1_fill_data(ch_fill_data[1]),
    .ch1_fill_tag(ch_fill_tag[1]),
    .ch1_sync_valid(ch_sync_valid[1]),
    .ch1_sync_ready(ch_sync_ready[1]),
    .ch2_cmd_valid(ch_cmd_valid[2]),
    .ch2_cmd_ready(ch_cmd_ready[2]),
    .ch2_cmd_write(ch_cmd_write[2]),
    .ch2_cmd_addr(ch_cmd_addr[2]),
    .ch2_cmd_tag(ch_cmd_tag[2]),
    .ch2_wdat_valid(ch_wdat_valid[2]),
    .ch2_wdat_ready(ch_wdat_ready[2]),
    .ch2_wdat_data(ch_wdat_data[2]),
    .ch2_rdat_valid(ch_rdat_valid[2]),
    .ch2_rdat_ready(ch_rdat_ready[2]),
    .ch2_rdat_data(ch_rdat_data[2]),
    .ch2_rdat_tag(ch_rdat_tag[2]),
    .ch2_meta_valid(ch_meta_valid[2]),
    .ch2_meta_ready(ch_meta_ready[2]),
    .ch2_meta_write(ch_meta_write[2]),
    .ch2_meta_addr(ch_meta_addr[2]),
    .ch2_meta_tag(ch_meta_tag[2]),
    .ch2_meta_data(ch_meta_data[2]),
    .ch2_fill_valid(ch_fill_valid[2]),
    .ch2_fill_ready(ch_fill_ready[2]),
    .ch2_fill_data(ch_fill_data[2]),
    .ch2_fill_tag(ch_fill_tag[2]),
    .ch2_sync_valid(ch_sync_valid[2]),
    .ch2_sync_ready(ch_sync_ready[2]),
    .ch3_cmd_valid(ch_cmd_valid[3]),
    .ch3_cmd_ready(ch_cmd_ready[3]),
    .ch3_cmd_write(ch_cmd_write[3]),
    .ch3_cmd_addr(ch_cmd_addr[3]),
    .ch3_cmd_tag(ch_cmd_tag[3]),
    .ch3_wdat_valid(ch_wdat_valid[3]),
    .ch3_wdat_ready(ch_wdat_ready[3]),
    .ch3_wdat_data(ch_wdat_data[3]),
    .ch3_rdat_valid(ch_rdat_valid[3]),
    .ch3_rdat_ready(ch_rdat_ready[3]),
    .ch3_rdat_data(ch_rdat_data[3]),
    .ch3_rdat_tag(ch_rdat_tag[3]),
    .ch3_meta_valid(ch_meta_valid[3]),
    .ch3_meta_ready(ch_meta_ready[3]),
    .ch3_meta_write(ch_meta_write[3]),
    .ch3_meta_addr(ch_meta_addr[3]),
    .ch3_meta_tag(ch_meta_tag[3]),
    .ch3_meta_data(ch_meta_data[3]),
    .ch3_fill_valid(ch_fill_valid[3]),
    .ch3_fill_ready(ch_fill_ready[3]),
    .ch3_fill_data(ch_fill_data[3]),
    .ch3_fill_tag(ch_fill_tag[3]),
    .ch3_sync_valid(ch_sync_valid[3]),
    .ch3_sync_ready(ch_sync_ready[3]),
    .ch4_cmd_valid(ch_cmd_valid[4]),
    .ch4_cmd_ready(ch_cmd_ready[4]),
    .ch4_cmd_write(ch_cmd_write[4]),
    .ch4_cmd_addr(ch_cmd_addr[4]),
    .ch4_cmd_tag(ch_cmd_tag[4]),
    .ch4_wdat_valid(ch_wdat_valid[4]),
    .ch4_wdat_ready(ch_wdat_ready[4]),
    .ch4_wdat_data(ch_wdat_data[4]),
    .ch4_rdat_valid(ch_rdat_valid[4]),
    .ch4_rdat_ready(ch_rdat_ready[4]),
    .ch4_rdat_data(ch_rdat_data[4]),
    .ch4_rdat_tag(ch_rdat_tag[4]),
    .ch4_meta_valid(ch_meta_valid[4]),
    .ch4_meta_ready(ch_meta_ready[4]),
    .ch4_meta_write(ch_meta_write[4]),
    .ch4_meta_addr(ch_meta_addr[4]),
    .ch4_meta_tag(ch_meta_tag[4]),
    .ch4_meta_data(ch_meta_data[4]),
    .ch4_fill_valid(ch_fill_valid[4]),
    .ch4_fill_ready(ch_fill_ready[4]),
    .ch4_fill_data(ch_fill_data[4]),
    .ch4_fill_tag(ch_fill_tag[4]),
    .ch4_sync_valid(ch_sync_valid[4]),
    .ch4_sync_ready(ch_sync_ready[4]),
    .ch5_cmd_valid(ch_cmd_valid[5]),
    .ch5_cmd_ready(ch_cmd_ready[5]),
    .ch5_cmd_write(ch_cmd_write[5]),
    .ch5_cmd_addr(ch_cmd_addr[5]),
    .ch5_cmd_tag(ch_cmd_tag[5]),
    .ch5_wdat_valid(ch_wdat_valid[5]),
    .ch5_wdat_ready(ch_wdat_ready[5]),
    .ch5_wdat_data(ch_wdat_data[5]),
    .ch5_rdat_valid(ch_rdat_valid[5]),
    .ch5_rdat_ready(ch_rdat_ready[5]),
    .ch5_rdat_data(ch_rdat_data[5]),
    .ch5_rdat_tag(ch_rdat_tag[5]),
    .ch5_meta_valid(ch_meta_valid[5]),
    .ch5_meta_ready(ch_meta_ready[5]),
    .ch5_meta_write(ch_meta_write[5]),
    .ch5_meta_addr(ch_meta_addr[5]),
    .ch5_meta_tag(ch_meta_tag[5]),
    .ch5_meta_data(ch_meta_data[5]),
    .ch5_fill_valid(ch_fill_valid[5]),
    .ch5_fill_ready(ch_fill_ready[5]),
    .ch5_fill_data(ch_fill_data[5]),
    .ch5_fill_tag(ch_fill_tag[5]),
    .ch5_sync_valid(ch_sync_valid[5]),
    .ch5_sync_ready(ch_sync_ready[5]),
    .ch6_cmd_valid(ch_cmd_valid[6]),
    .ch6_cmd_ready(ch_cmd_ready[6]),
    .ch6_cmd_write(ch_cmd_write[6]),
    .ch6_cmd_addr(ch_cmd_addr[6]),
    .ch6_cmd_tag(ch_cmd_tag[6]),
    .ch6_wdat_valid(ch_wdat_valid[6]),
    .ch6_wdat_ready(ch_wdat_ready[6]),
    .ch6_wdat_data(ch_wdat_data[6]),
    .ch6_rdat_valid(ch_rdat_valid[6]),
    .ch6_rdat_ready(ch_rdat_ready[6]),
    .ch6_rdat_data(ch_rdat_data[6]),
    .ch6_rdat_tag(ch_rdat_tag[6]),
    .ch6_meta_valid(ch_meta_valid[6]),
    .ch6_meta_ready(ch_meta_ready[6]),
    .ch6_meta_write(ch_meta_write[6]),
    .ch6_meta_addr(ch_meta_addr[6]),
    .ch6_meta_tag(ch_meta_tag[6]),
    .ch6_meta_data(ch_meta_data[6]),
    .ch6_fill_valid(ch_fill_valid[6]),
    .ch6_fill_ready(ch_fill_ready[6]),
    .ch6_fill_data(ch_fill_data[6]),
    .ch6_fill_tag(ch_fill_tag[6]),
    .ch6_sync_valid(ch_sync_valid[6]),
    .ch6_sync_ready(ch_sync_ready[6]),
    .ch7_cmd_valid(ch_cmd_valid[7]),
    .ch7_cmd_ready(ch_cmd_ready[7]),
    .ch7_cmd_write(ch_cmd_write[7]),
    .ch7_cmd_addr(ch_cmd_addr[7]),
    .ch7_cmd_tag(ch_cmd_tag[7]),
    .ch7_wdat_valid(ch_wdat_valid[7]),
    .ch7_wdat_ready(ch_wdat_ready[7]),
    .ch7_wdat_data(ch_wdat_data[7]),
    .ch7_rdat_valid(ch_rdat_valid[7]),
    .ch7_rdat_ready(ch_rdat_ready[7]),
    .ch7_rdat_data(ch_rdat_data[7]),
    .ch7_rdat_tag(ch_rdat_tag[7]),
    .ch7_meta_valid(ch_meta_valid[7]),
    .ch7_meta_ready(ch_meta_ready[7]),
    .ch7_meta_write(ch_meta_write[7]),
    .ch7_meta_addr(ch_meta_addr[7]),
    .ch7_meta_tag(ch_meta_tag[7]),
    .ch7_meta_data(ch_meta_data[7]),
    .ch7_fill_valid(ch_fill_valid[7]),
    .ch7_fill_ready(ch_fill_ready[7]),
    .ch7_fill_data(ch_fill_data[7]),
    .ch7_fill_tag(ch_fill_tag[7]),
    .ch7_sync_valid(ch_sync_valid[7]),
    .ch7_sync_ready(ch_sync_ready[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data)
  );

  // MODELS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : fabric
    ime_fabric_master #(.PORT(p)) u_master (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (fab_req_valid[p]),
      .req_ready  (fab_req_ready[p]),
      .req_write  (fab_req_write[p]),
      .req_addr   (fab_req_addr[p]),
      .req_key    (fab_req_key[p]),
      .req_id     (fab_req_id[p]),
      .wdat_valid (fab_wdat_valid[p]),
      .wdat_ready (fab_wdat_ready[p]),
      .wdat_data  (fab_wdat_data[p]),
      .rsp_valid  (fab_rsp_valid[p]),
      .rsp_ready  (fab_rsp_ready[p]),
      .rsp_data   (fab_rsp_data[p]),
      .rsp_id     (fab_rsp_id[p]),
      .rsp_beat   (fab_rsp_beat[p]),
      .rsp_err    (fab_rsp_err[p])
    );
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : channel
    ime_channel_model #(.CH(c)) u_model (
      .clk           (clk),
      .rst_n         (rst_n),
      .ch_cmd_valid  (ch_cmd_valid[c]),
      .ch_cmd_ready  (ch_cmd_ready[c]),
      .ch_cmd_write  (ch_cmd_write[c]),
      .ch_cmd_addr   (ch_cmd_addr[c]),
      .ch_cmd_tag    (ch_cmd_tag[c]),
      .ch_wdat_valid (ch_wdat_valid[c]),
      .ch_wdat_ready (ch_wdat_ready[c]),
      .ch_wdat_data  (ch_wdat_data[c]),
      .ch_rdat_valid (ch_rdat_valid[c]),
      .ch_rdat_ready (ch_rdat_ready[c]),
      .ch_rdat_data  (ch_rdat_data[c]),
      .ch_rdat_tag   (ch_rdat_tag[c]),
      .ch_meta_valid (ch_meta_valid[c]),
      .ch_meta_ready (ch_meta_ready[c]),
      .ch_meta_write (ch_meta_write[c]),
      .ch_meta_addr  (ch_meta_addr[c]),
      .ch_meta_tag   (ch_meta_tag[c]),
      .ch_meta_data  (ch_meta_data[c]),
      .ch_fill_valid (ch_fill_valid[c]),
      .ch_fill_ready (ch_fill_ready[c]),
      .ch_fill_data  (ch_fill_data[c]),
      .ch_fill_tag   (ch_fill_tag[c]),
      .ch_sync_valid (ch_sync_valid[c]),
      .ch_sync_ready (ch_sync_ready[c])
    );
  end

  ime_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // MONITORS
  int core_reset_edges;
  int ring_reset_edges;
  longint unsigned ring_in_flits;
  longint unsigned ring_cycle;
  longint unsigned watchdog_limit;
  longint unsigned core_release_cycle;
  string test_name;

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    -> clk_rise;

  always @(negedge rst_n)
    core_reset();

  // Outputs are judged from the third edge of a reset, after it has acted.
  // The core reset passes two synchronizers in series, the top's and the
  // partition's. In silicon both clear at once, but in a simulation that
  // starts from random state the top's synchronizer can already read 0, and
  // the partition's then sees no falling edge and clears at the first clock
  // edge instead, so its registers clear one edge later.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges > 1) begin
        for (int p = 0; p < NUM_PORTS; p++)
          if (fab_req_ready[p] || fab_wdat_ready[p])
            fail($sformatf("fabric port %0d ready during core reset", p));
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (ch_rdat_ready[c] || ch_fill_ready[c])
            fail($sformatf("channel %0d ready during core reset", c));
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
  end

  always @(posedge ring_clk)
    ring_cycle++;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_reset_edges > 0 && ring_in_ready)
        fail("ring_in_ready high during ring reset");
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
      if (ring_in_valid && ring_in_ready)
        ring_in_flits++;
    end
  end

  // RESETS AND WAITS
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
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

    // Both resets last exactly their minimum lengths.
    resets_released = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait (ring_rst_n === 1'b1);

    ops::read_slots();
    ops::load_keys();
    wait_until_cycle(core_release_cycle + 300);
    $display("set-up done at cycle %0d, KEY_SLOTS %0d", cycle, key_slots[0]);
  endtask

  task automatic finish_run();
    ops::wait_quiet(40000);
    $display("checked %0d read lines, %0d error beats, %0d write lines, %0d evictions",
             reads_completed, errors_checked, writes_checked, evictions_checked);
    $display("FIGURE cycles %0d", cycle);
    if (failed)
      $display("BENCH FAIL %s", test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  // Port p walks the channels starting at channel offset * p (2p unless the
  // stream run is given +stream_offset) and keeps to its own sixteen lines per
  // channel, which the warm-up brings into the counter cache. The read and write
  // streams take sets from first_set on, so each phase warms its own.
  typedef enum int {
    WALK_MIXED,
    WALK_RANDOM,
    WALK_READS,
    WALK_WRITES
  } walk_t;

  function automatic longint unsigned walk_lines(walk_t walk);
    case (walk)
      WALK_READS: return reads_completed;
      WALK_WRITES: return writes_taken;
      default: return lines_completed;
    endcase
  endfunction

  task automatic test_walk(walk_t walk, int first_set = 0, int offset = 2);
    localparam int WINDOW = 2000;
    int count;
    longint unsigned start_lines;
    longint unsigned start_cycle;
    realtime start_ns;
    real gbps;
    longint unsigned start_commands [NUM_CHANNELS];
    longint unsigned start_beats [NUM_CHANNELS];
    longint unsigned start_blocked [NUM_PORTS];

    for (int p = 0; p < NUM_PORTS; p++)
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        for (int w = 0; w < 4; w++)
          ops::op_read(p, line(ch, 0, first_set + 4 * p + w, 0));
    ops::wait_quiet();

    count = walk == WALK_RANDOM ? 1200 : 1400;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int n = 0; n < count; n++) begin
        int ch;
        int index;
        bit write;
        line_addr_t addr;
        ch = walk == WALK_RANDOM ? int'($urandom_range(7)) : (n + offset * p) % NUM_CHANNELS;
        index = walk == WALK_RANDOM ? int'($urandom_range(15)) : (n / NUM_CHANNELS) % 16;
        addr = line(ch, 0, first_set + 4 * p + index / 4, index % 4);
        case (walk)
          WALK_READS: write = 1'b0;
          WALK_WRITES: write = 1'b1;
          default: write = n % 3 == 2;
        endcase
        if (write)
          ops::op_write(p, addr, 0, random_line());
        else
          ops::op_read(p, addr, 0);
      end

    repeat (400) @(posedge clk);
    while (cycle % 4 != 0)
      @(posedge clk);
    start_lines = walk_lines(walk);
    start_cycle = cycle;
    start_ns = $realtime;
    start_commands = command_count;
    start_beats = data_beats;
    start_blocked = port_blocked;
    repeat (WINDOW) @(posedge clk);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      $display("channel %0d: %0d commands and %0d data beats in the window", ch,
               command_count[ch] - start_commands[ch], data_beats[ch] - start_beats[ch]);
    for (int p = 0; p < NUM_PORTS; p++)
      $display("port %0d: command waited %0d cycles in the window", p, port_blocked[p] - start_blocked[p]);
    for (int p = 0; p < NUM_PORTS; p++)
      if (fabric_queue[p].size() == 0)
        fail($sformatf("port %0d ran out of requests inside the window", p));

    // The streams drop the requests that no port has offered yet, so a slow
    // write stream does not stretch the run while its queue drains.
    if (walk == WALK_READS || walk == WALK_WRITES)
      for (int p = 0; p < NUM_PORTS; p++)
        fabric_queue[p].delete();

    gbps = real'(walk_lines(walk) - start_lines) * 64.0 / (real'(cycle - start_cycle) * period_ns);
    $display("window %0d cycles, %0d lines", cycle - start_cycle, walk_lines(walk) - start_lines);
    case (walk)
      WALK_RANDOM: begin
        $display("FIGURE gbps_random %.3f", gbps);
      end
      WALK_READS: begin
        $display("FIGURE gbps_read %.3f", gbps);
        if (gbps < 102.4)
          $display("reads alone below 102.4 GB/s");
      end
      WALK_WRITES: begin
        $display("FIGURE gbps_write %.3f", gbps);
        if (gbps < 102.4)
          $display("writes alone below 102.4 GB/s");
      end
      default: begin
        $display("FIGURE gbps %.3f", gbps);
        $display("FIGURE workload_start_ns %.3f", start_ns);
        $display("FIGURE workload_end_ns %.3f", $realtime);
        if (gbps < 102.4)
          $display("workload below 102.4 GB/s");
      end
    endcase
    ops::wait_quiet(40000);
  endtask

  // READ LATENCY
  task automatic test_latency();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        latency_channel = ch;
        ops::op_read(p, line(ch, 3, 40 + p, p));
        ops::wait_quiet();
        ops::op_write(p, line(ch, 3, 40 + p, p), 0, random_line());
        ops::op_read(p, line(ch, 3, 40 + p, p));
        ops::wait_quiet();
      end
    latency_channel = -1;
    $display("FIGURE read_beat_latency_cycles %0d", max_beat_latency);
    if (max_beat_latency > 8)
      fail($sformatf("read beat latency %0d cycles, bound 8", max_beat_latency));
  endtask

  // COLLISIONS
  task automatic test_collide();
    line_addr_t x;
    line_addr_t victim;
    line_addr_t missing;

    // same line from every port
    x = line(1, 7, 9, 2);
    ops::op_read(0, x);
    ops::wait_quiet();
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        ops::op_write(p, x, 0, random_line());
        ops::op_read(p, x);
        ops::op_read((p + 1) % NUM_PORTS, x);
      end
    ops::wait_quiet();
    ops::op_read(2, x, 0, 1);
    ops::wait_quiet();

    // read after write on one port
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ops::op_write(3, line(ch, 5, 11, 1), 1, random_line());
      ops::op_read(3, line(ch, 5, 11, 1), 1);
      ops::op_write(3, line(ch, 5, 11, 1), 1, random_line());
      ops::op_write(3, line(ch, 5, 11, 1), 0, random_line());
      ops::op_read(3, line(ch, 5, 11, 1), 0);
    end
    ops::wait_quiet();

    // two lines on one counter word
    for (int s = 0; s < 4; s++) begin
      ops::op_write(s % 2, line(2, 4, 50, s), 0, random_line());
      ops::op_read((s + 1) % 2, line(2, 4, 50, (s + 3) % 4));
      ops::op_write(s % 2, line(2, 4, 50, (s + 1) % 4), 1, random_line());
      ops::op_read(s % 2, line(2, 4, 50, s));
    end
    ops::wait_quiet();

    // misses with dirty victims
    meta_log.delete();
    for (int set = 60; set < 64; set++) begin
      ops::op_write(0, line(3, 1, set, 0), 0, random_line());
      ops::op_write(0, line(3, 2, set, 1), 0, random_line());
      ops::op_read(0, line(3, 1, set, 0));
      ops::op_read(0, line(3, 2, set, 1));
    end
    ops::wait_quiet();
    for (int set = 60; set < 64; set++)
      ops::expect_meta(3, set, '{{32'd1, 8'(set)}, {32'd1, 8'(set)}, {32'd2, 8'(set)},
                            {32'd2, 8'(set)}, {32'd1, 8'(set)}, {32'd2, 8'(set)}},
                  '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0});

    // hits on other sets pass a pending miss
    for (int k = 0; k < 4; k++)
      ops::op_read(k, line(6, 0, 10 + k, 0));
    ops::wait_quiet();
    channel_config[6].fill_latency_min = 250;
    channel_config[6].fill_latency_max = 250;
    ops::op_read(0, line(6, 9, 20, 0), 0, 101);
    ops::wait_fill_pending(6);
    ops::op_read(0, line(6, 0, 10, 0), 0, 102);
    ops::op_read(1, line(6, 0, 11, 1), 0, 103);
    ops::op_write(2, line(6, 0, 12, 2), 0, random_line());
    ops::op_read(2, line(6, 0, 12, 2), 0, 104);
    ops::op_read(3, line(6, 0, 13, 3), 1, 105);
    ops::wait_quiet();
    for (int tag = 102; tag <= 105; tag++)
      if (tag_done_cycle[tag] > tag_done_cycle[101])
        fail($sformatf("hit %0d finished at %0d, after the miss on another set at %0d", tag,
                       tag_done_cycle[tag], tag_done_cycle[101]));
    channel_steady(6);

    // write to the victim's set while the miss on that set is pending
    victim = line(7, 1, 30, 0);
    missing = line(7, 2, 30, 0);
    ops::op_write(0, victim, 0, random_line());
    ops::wait_quiet();
    meta_log.delete();
    channel_config[7].fill_latency_min = 250;
    channel_config[7].fill_latency_max = 250;
    ops::op_read(0, missing, 0, 111);
    ops::wait_fill_pending(7);
    ops::op_write(1, line(7, 1, 30, 1), 0, random_line());
    ops::op_read(1, line(7, 1, 30, 1), 0, 112);
    ops::wait_quiet();
    if (tag_done_cycle[112] < tag_done_cycle[111])
      fail("a request to the set of a pending miss finished before the miss");
    ops::expect_meta(7, 30, '{{32'd1, 8'd30}, {32'd2, 8'd30}, {32'd1, 8'd30}}, '{1'b1, 1'b0, 1'b0});
    ops::op_read(2, victim, 1);
    ops::op_read(3, missing, 0);
    ops::op_read(0, line(7, 1, 30, 1), 0);
    ops::wait_quiet();
    channel_steady(7);

    // W(X) then R(X) inside a sustained read stream
    for (int w = 0; w < 4; w++)
      ops::op_read(w, line(5, 0, 70 + w, 0));
    ops::wait_quiet();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 50; n++) begin
        if (p == 1 && n == 15) begin
          ops::op_write(1, line(5, 0, 73, 3), 0, random_line());
          ops::op_read(1, line(5, 0, 73, 3), 0, 121);
        end
        ops::op_read(p, line(5, 0, 70 + (n + p) % 3, n % 4));
      end
    end
    ops::wait_quiet();
    $display("FIGURE write_read_latency_cycles %0d", tag_latency[121]);
    if (tag_latency[121] > 300)
      fail($sformatf("R(X) behind W(X) in a read stream took %0d cycles, bound 300",
                     tag_latency[121]));

    // two misses answered newest first
    // The release moves by one cycle a round, so the second fill meets each cycle of
    // the intake's four-cycle turn and in most rounds both misses are filled before
    // either replays.
    for (int round = 0; round < 4; round++) begin
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        fill_hold[ch] = 1'b1;
        fill_newest_first[ch] = 1'b1;
      end
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        ops::op_write(0, line(ch, 20 + round, 140, 0), 0, random_line());
        ops::op_read(1, line(ch, 20 + round, 141, 1), 1);
        ops::op_read(2, line(ch, 20 + round, 140, 0), 0);
        ops::op_write(3, line(ch, 20 + round, 141, 1), 1, random_line());
      end
      ops::wait_fills(2);
      repeat (round) @(posedge clk);
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        fill_hold[ch] = 1'b0;
      ops::wait_quiet();
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      fill_newest_first[ch] = 1'b0;
      ops::op_read(ch % 4, line(ch, 20, 140, 0), 0);
      ops::op_read((ch + 1) % 4, line(ch, 23, 141, 1), 1);
    end
    ops::wait_quiet();
  endtask

  // KEYS
  task automatic test_keys();
    logic [15:0] value;
    line_addr_t warn_line;
    line_addr_t overflow_line;
    logic [3:0] key_id;
    int handles [$];
    int slots;
    longint unsigned flits;
    longint unsigned start;
    slots = key_slots[0];

    // a third slot, and a key replaced while idle
    ops::write_key(3, 2, random_key());
    ops::set_enable(3, 16'h0007);
    ops::write_key(2, 0, random_key());
    for (int k = 0; k < 3; k++) begin
      ops::op_write(k, line(3, 0, 20 + k, k), 4'(k), random_line());
      ops::op_read(k, line(3, 0, 20 + k, k), 4'(k));
      ops::op_write(k, line(2, 0, 20 + k, k), 0, random_line());
      ops::op_read(k + 1, line(2, 0, 20 + k, k), 0);
    end
    ops::wait_quiet();

    // disabled slot
    ops::set_enable(3, 16'h0005);
    ops::op_read(0, line(3, 0, 21, 1), 1);
    ops::op_write(1, line(3, 0, 21, 1), 1, random_line());
    ops::op_read(1, line(3, 0, 21, 1), 0);
    ops::op_read(2, line(3, 0, 20, 0), 2);
    ops::wait_quiet();
    ops::check_status(3);

    // key id out of range
    ops::op_read(0, line(6, 0, 22, 0), 4'(slots));
    ops::op_write(0, line(6, 0, 22, 0), 4'(slots), random_line());
    ops::op_read(1, line(6, 0, 22, 0), 4'd15);
    ops::op_write(2, line(6, 0, 22, 0), 4'd15, random_line());
    ops::op_read(3, line(6, 0, 22, 0), 0);
    ops::wait_quiet();
    ops::check_status(6);

    // slot 2 changed while slots 0 and 1 carry traffic on the same channel
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 80; n++) begin
        line_addr_t addr;
        addr = line(2, 0, 24 + n % 4, (n / 4) % 4);
        ops::op_write(n % 4, addr, 4'(n % 2), random_line(), 0, 0, 4);
        ops::op_read((n + 1) % 4, addr, 4'(n % 2), 0, 4);
      end
      if (round == 0) begin
        ops::write_key(2, 2, random_key());
        ops::set_enable(2, 16'h0007);
      end else begin
        ops::set_enable(2, 16'h0003);
      end
      if (quiet())
        fail("the traffic on slots 0 and 1 ended before the slot 2 change was answered");
      ops::op_write(0, line(2, 0, 28, round), 2, random_line());
      ops::op_read(1, line(2, 0, 28, round), 2);
      ops::op_read(2, line(2, 0, 28, 1 - round), 2);
      ops::wait_quiet();
    end
    ops::check_status(2);

    // register errors
    if (slots < 15)
      handles.push_back(ring.send(1, 1'b0, slots, random_key(), ST_ERROR));
    handles.push_back(ring.send(1, 1'b1, 0, '0, ST_WRITE_ONLY));
    handles.push_back(ring.send(1, 1'b1, REG_CONTROL, '0, ST_WRITE_ONLY));
    handles.push_back(ring.send(1, 1'b0, REG_STATUS, 128'h1, ST_ERROR));
    handles.push_back(ring.send(1, 1'b0, REG_SLOTS, 128'h4, ST_ERROR));
    handles.push_back(ring.send(1, 1'b1, 'h018, '0, ST_ERROR));
    handles.push_back(ring.send(1, 1'b0, 'h018, 128'h1, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b0, REG_SUMMARY, 128'h1, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b0, REG_IDLE, 128'h1, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b1, 'h002, '0, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b1, REG_IDLE, '0, ST_DONE));
    handles.push_back(ring.send(1, 1'b1, REG_KEY_ENABLE, '0, ST_DONE));
    handles.push_back(ring.send(1, 1'b1, REG_SLOTS, '0, ST_DONE));
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    value = ring.result_data[handles[handles.size() - 3]];
    if (!value[0])
      fail($sformatf("IDLE reads %h with the traffic drained", value));
    value = ring.result_data[handles[handles.size() - 2]];
    if (value != key_enable[1])
      fail($sformatf("channel 1 KEY_ENABLE reads %h, written %h", value, key_enable[1]));
    value = ring.result_data[handles[handles.size() - 1]];
    if (int'(value) != slots)
      fail("SLOTS changed after a write to it");
    handles.delete();

    // counter warning and overflow
    warn_line = line(4, 3, 90, 1);
    preload_counter(warn_line, 16'hbfff);
    preload_counter(line(4, 3, 91, 2), 16'hffff);
    preload_counter(line(4, 3, 92, 0), 16'hc100);
    preload_counter(line(4, 3, 94, 0), 16'hfffe);
    ops::op_write(2, warn_line, 1, random_line());
    ops::wait_quiet();
    ops::op_write(0, line(4, 3, 91, 2), 0, random_line());
    ops::op_write(1, line(4, 3, 92, 0), 0, random_line());
    ops::op_write(3, line(4, 3, 94, 0), 1, random_line());
    ops::op_write(3, line(4, 3, 94, 0), 1, random_line());
    ops::op_write(3, line(4, 3, 94, 0), 1, random_line());
    ops::op_read(0, warn_line, 1);
    ops::op_read(1, line(4, 3, 91, 2), 0);
    ops::op_read(2, line(4, 3, 94, 0), 1);
    ops::wait_quiet();
    if (!sts_warning[4] || !sts_overflow[4] || sts_warn_addr[4] != warn_line)
      fail("the key test did not reach the counter warning and overflow");
    ops::check_warn_all();
    ops::check_summary();

    // dropped fill and return
    inject_fill[4] = 1'b1;
    repeat (40) @(posedge clk);
    inject_return[4] = 1'b1;
    repeat (40) @(posedge clk);
    ops::wait_quiet();
    sts_drop_count[4] += 2;
    ops::check_status(4);

    // status clear, then a new capture
    ops::ring_write(4, REG_CONTROL, 128'h2);
    clear_status(4);
    ops::ring_write(3, REG_CONTROL, 128'h2);
    clear_status(3);
    ops::check_status(4);
    ops::check_status(3);
    ops::check_summary();
    warn_line = line(4, 3, 93, 3);
    preload_counter(warn_line, 16'hc005);
    ops::op_write(0, warn_line, 0, random_line());
    ops::op_read(0, warn_line, 0);
    ops::wait_quiet();
    ops::check_status(4);
    ops::check_warn(4);
    ops::check_summary();

    // overflow after a STATUS read kept through the clear
    overflow_line = line(5, 6, 201, 2);
    warn_line = line(5, 6, 200, 1);
    for (int slot = 2; slot < slots; slot++)
      ops::write_key(5, slot, random_key());
    ops::set_enable(5, 16'((1 << slots) - 1));
    preload_counter(warn_line, 16'hbfff);
    preload_counter(overflow_line, 16'hffff);
    ops::op_write(0, warn_line, 0, random_line());
    ops::wait_quiet();
    ops::ring_read(5, REG_STATUS, value);
    if (value != 16'h0002)
      fail($sformatf("channel 5 STATUS reads %h after a write to counter c000, expected 0002", value));
    ops::ring_read(5, REG_WARN_ADDR0, value);
    if (value != warn_line[15:0])
      fail($sformatf("channel 5 WARN_ADDR0 reads %h, warning line %h", value, warn_line));
    ops::op_write(1, overflow_line, 1, random_line());
    ops::wait_quiet();
    ops::op_write(2, warn_line, 2, random_line());
    ops::wait_quiet();
    ops::ring_write(5, REG_CONTROL, 128'h2);
    clear_status(5);
    ops::ring_read(5, REG_STATUS, value);
    if (value != 16'h0001)
      fail($sformatf("channel 5 STATUS reads %h after a clear that followed an overflow, expected 0001",
                     value));
    ops::ring_read(STOP_TOP, REG_SUMMARY, value);
    if (!value[5] || value[13])
      fail($sformatf("SUMMARY reads %h after the clear, expected bit 5 set and bit 13 clear", value));
    ops::check_summary();
    ops::check_warn(5);
    ops::check_status(5);
    ops::ring_write(5, REG_CONTROL, 128'h2);
    clear_status(5);
    ops::ring_read(5, REG_STATUS, value);
    if (value != 16'h0000)
      fail($sformatf("channel 5 STATUS reads %h after a clear that followed its read, expected 0000",
                     value));
    ops::check_summary();

    // warnings with high address bits on every channel
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      handles.push_back(ring.send(ch, 1'b0, REG_CONTROL, 128'h2, ST_DONE));
      clear_status(ch);
    end
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    handles.delete();
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      warn_line = line(ch, 32'h0123_4567 * (ch + 1), 96, ch % 4);
      preload_counter(warn_line, 16'hbfff);
      key_id = ch == 3 ? 4'd2 : 4'(ch % 2);
      ops::op_write(ch % 4, warn_line, key_id, random_line());
      ops::op_read((ch + 1) % 4, warn_line, key_id);
    end
    ops::wait_quiet();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      if (sts_warn_addr[ch][44:32] == 13'd0)
        fail($sformatf("channel %0d warning line %h has no high address bits", ch,
                       sts_warn_addr[ch]));
    ops::check_warn_all();
    ops::check_summary();

    // key error after the STATUS read kept through a clear
    ops::op_read(2, line(4, 0, 22, 0), 4'd15);
    ops::wait_quiet();
    ops::ring_write(4, REG_CONTROL, 128'h2);
    clear_status(4);
    ops::check_status(4);

    // a stop 8 read right behind a refused access
    // The stop refuses the access by itself and starts the read four ring cycles later, so the
    // read must answer within 6 cycles of an idle read's round trip counted from the first
    // header. A refused access that still ran the bridge delays it by the bridge's handshake.
    measure_round_trip(STOP_TOP);
    for (int write = 0; write < 2; write++) begin
      flits = ring_in_flits;
      handles.push_back(ring.send(STOP_TOP, !write, 'h002, '0, ST_ERROR));
      handles.push_back(ring.send(STOP_TOP, 1'b1, REG_SUMMARY, '0, ST_DONE));
      wait_header(flits);
      start = ring_cycle;
      while (!ring.done(handles[1]))
        @(posedge ring_clk);
      if (ring_cycle - start > longint'(round_trip[STOP_TOP] + 6))
        fail($sformatf("SUMMARY read behind a refused %0s took %0d ring cycles, idle round trip %0d",
                       write ? "write" : "read", ring_cycle - start, round_trip[STOP_TOP]));
      ops::wait_ring_done(handles[0]);
      handles.delete();
    end
    ops::check_summary();

    // register errors on every stop
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      handles.push_back(ring.send(ch, 1'b1, 0, '0, ST_WRITE_ONLY));
      handles.push_back(ring.send(ch, 1'b1, REG_CONTROL, '0, ST_WRITE_ONLY));
      handles.push_back(ring.send(ch, 1'b1, 'h018, '0, ST_ERROR));
      handles.push_back(ring.send(ch, 1'b1, 'h3ff, '0, ST_ERROR));
      handles.push_back(ring.send(ch, 1'b0, 'h018, 128'h1, ST_ERROR));
      handles.push_back(ring.send(ch, 1'b0, REG_STATUS, 128'h1, ST_ERROR));
    end
    handles.push_back(ring.send(STOP_TOP, 1'b1, 'h002, '0, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b0, REG_IDLE, 128'h1, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b1, 'h010, '0, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b1, 'h3ff, '0, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b0, 'h3ff, 128'h1, ST_ERROR));
    handles.push_back(ring.send(STOP_TOP, 1'b0, REG_SUMMARY, 128'h1, ST_ERROR));
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    ops::check_summary();
  endtask

  // TOP IDLE
  task automatic test_idle();
    logic [15:0] value;
    int syncs;
    longint unsigned taken;

    // a write held in the split by a running flush
    // The evictions of the four dirty lines stay undurable for 1,500 cycles, so
    // the barrier keeps the flush of channel 6 open while the write waits.
    channel_steady(6);
    for (int k = 0; k < 4; k++)
      ops::op_write(k, line(6, 0, 150 + k, k), 0, random_line());
    ops::wait_quiet();
    channel_config[6].durable_delay_min = 1500;
    channel_config[6].durable_delay_max = 1500;
    syncs = sync_count[6];
    ops::ring_write(6, REG_CONTROL, 128'h1);
    ops::op_write(0, line(6, 0, 151, 2), 1, random_line());
    while (pending_writes[0].size() == 0 || port_busy[0])
      @(posedge clk);
    ops::ring_read(STOP_TOP, REG_IDLE, value);
    if (sync_count[6] != syncs)
      fail("the flush of channel 6 ended before IDLE was read");
    if (value[0])
      fail("IDLE reads 1 while a write to channel 6 waits in the split for its flush");
    ops::wait_flush(6, syncs);
    ops::wait_quiet();
    channel_steady(6);
    ops::ring_read(STOP_TOP, REG_IDLE, value);
    if (!value[0])
      fail("IDLE reads 0 after the write held by the flush reached channel 6");
    ops::check_status(6);

    // write beats trailing their command
    taken = writes_taken;
    ops::op_write(1, line(6, 0, 152, 3), 0, random_line(), 1200);
    while (pending_writes[1].size() == 0)
      @(posedge clk);
    ops::ring_read(STOP_TOP, REG_IDLE, value);
    if (writes_taken != taken)
      fail("port 1 sent its trailing write beats before IDLE was read");
    if (value[0])
      fail("IDLE reads 1 while port 1 owes the beats of a write command it has taken");
    ops::wait_quiet();
    ops::ring_read(STOP_TOP, REG_IDLE, value);
    if (!value[0])
      fail("IDLE reads 0 after the trailing write beats were taken");
  endtask

  // STALLS
  task automatic test_stalls();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      channel_random(ch, ch < 3 ? DIRECTION_FREE : (ch < 6 ? DIRECTION_READ_LINE
                                                           : DIRECTION_WRITE_LINE));
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_pct[p] = 55;
      wdat_stall_pct[p] = 30;
    end
    u_ring.out_ready_pct = 60;

    // one port writing to a missing channel, then to a hitting one
    for (int k = 0; k < 4; k++)
      ops::op_read(0, line(3, 0, 5, k));
    ops::wait_quiet();
    for (int k = 0; k < 4; k++) begin
      ops::op_write(0, line(2, 10 + k, 5, 0), 0, random_line(), 20, 8);
      ops::op_write(0, line(3, 0, 5, k), 0, random_line(), 3, 5);
      ops::op_write(0, line(4, 10 + k, 5, 0), 1, random_line(), 0, 12);
      ops::op_write(0, line(3, 0, 5, k), 1, random_line(), 0, 0);
    end
    for (int k = 0; k < 4; k++) begin
      ops::op_read(1, line(2, 10 + k, 5, 0));
      ops::op_read(0, line(3, 0, 5, k), 1);
      ops::op_read(2, line(4, 10 + k, 5, 0), 1);
    end
    ops::wait_quiet();

    ops::random_traffic(150, -1, 3);
    ops::wait_quiet(60000);

    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      channel_random(ch, ch < 3 ? DIRECTION_WRITE_LINE : (ch < 6 ? DIRECTION_FREE
                                                                 : DIRECTION_READ_LINE));
    ops::random_traffic(100, -1, 3, 60);
    ops::wait_quiet(60000);
  endtask

  // MERGE
  task automatic test_merge();
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_steady(ch);
      channel_config[ch].read_latency_min = 40;
      channel_config[ch].read_latency_max = 40;
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int w = 0; w < 2; w++)
        ops::op_read(0, line(ch, 0, 120 + w, 0));
    ops::wait_quiet();
    for (int round = 0; round < 2; round++) begin
      rsp_ready_pct[0] = round == 0 ? 100 : 35;
      for (int n = 0; n < 64; n++)
        ops::op_read(0, line(n % 8, 0, 120 + (n / 8) % 2, (n / 16) % 4), 0, 0);
      for (int p = 1; p < NUM_PORTS; p++)
        for (int n = 0; n < 16; n++)
          ops::op_read(p, line((n + p) % 8, 0, 120 + n % 2, p), 0);
      ops::wait_quiet();
    end
    rsp_ready_pct[0] = 100;

    // every read slot of every channel held
    // The ports take turns on the channels and wait on each other, so the latency
    // is long enough for all 64 commands of a channel to leave before a return.
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_config[ch].read_latency_min = 700;
      channel_config[ch].read_latency_max = 700;
    end
    for (int n = 0; n < 16; n++)
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        for (int p = 0; p < NUM_PORTS; p++)
          ops::op_read(p, line((ch + 2 * p) % NUM_CHANNELS, 0, 120 + n % 2, (n / 2) % 4), 0);
    ops::wait_quiet();
  endtask

  // READ SLOT LIMIT
  // Channel 0 holds every return, so reads leave on ch_cmd until the 64 read
  // slots are taken. Then the controller returns one tag at a time, and each
  // freed slot must take exactly one waiting read.
  task automatic test_read_slots();
    localparam int READS = 136;
    longint unsigned first;
    longint unsigned beats;

    channel_steady(0);
    for (int s = 0; s < 4; s++)
      ops::op_read(s, line(0, 0, 160 + s, 0));
    ops::wait_quiet();

    return_only[0] = RETURN_NONE;
    first = command_count[0];
    beats = data_beats[0];
    for (int n = 0; n < READS; n++)
      ops::op_read(0, line(0, 0, 160 + n % 4, (n / 4) % 4));
    ops::wait_commands(0, first + 64);
    repeat (400) @(posedge clk);
    $display("channel 0 sent %0d read commands with every return held",
             command_count[0] - first);
    if (command_count[0] - first != 64)
      fail($sformatf("channel 0 sent %0d read commands with every return held, expected 64",
                     command_count[0] - first));
    if (data_beats[0] != beats)
      fail("channel 0 moved a data beat while the controller held them");

    for (int tag = 0; tag < 64; tag++) begin
      return_only[0] = tag;
      ops::wait_commands(0, first + 65 + tag, 400);
      repeat (30) @(posedge clk);
      if (command_count[0] - first != 65 + tag)
        fail($sformatf("return of tag %0d let %0d read commands leave, expected one", tag,
                       command_count[0] - first - 64 - tag));
    end

    return_only[0] = RETURN_ANY;
    ops::wait_quiet();
    if (command_count[0] - first != READS)
      fail($sformatf("channel 0 sent %0d read commands for %0d reads", command_count[0] - first,
                     READS));
  endtask

  // WRITE SLOT LIMIT
  // With ch_wdat_ready low, the first line drains into the four-beat ch_wdat
  // queue and frees its slot, so exactly 65 write commands leave. The FIFO then
  // holds three more lines.
  task automatic test_write_slots();
    longint unsigned first;
    longint unsigned taken;
    longint unsigned checked;

    channel_steady(0);
    channel_config[0].data_idle_pct = 100;
    first = command_count[0];
    taken = writes_taken;
    checked = writes_checked;
    for (int n = 0; n < 80; n++)
      ops::op_write(0, line(0, 0, 160 + n % 4, (n / 4) % 4), 4'(n % 2), random_line());
    ops::wait_commands(0, first + 65);
    repeat (400) @(posedge clk);
    $display("channel 0 sent %0d write commands with ch_wdat_ready low, fabric took %0d lines",
             command_count[0] - first, writes_taken - taken);
    if (command_count[0] - first != 65)
      fail($sformatf("channel 0 sent %0d write commands with ch_wdat_ready low, expected 65",
                     command_count[0] - first));
    if (writes_taken - taken < 68)
      fail($sformatf("fabric took %0d write lines with ch_wdat_ready low, expected at least 68",
                     writes_taken - taken));

    channel_config[0].data_idle_pct = 0;
    ops::wait_quiet();
    if (writes_checked - checked != 80)
      fail($sformatf("channel 0 stored %0d of 80 write lines", writes_checked - checked));
  endtask

  // RETURN TO AN UNCOMMANDED SLOT
  // The second read holds a slot whose ch_cmd has not left. A return to any tag
  // is then a stray and is dropped, and the read still completes afterwards.
  task automatic test_uncommanded_return();
    longint unsigned first;
    int drops_before;
    int handle;
    logic [15:0] value;

    channel_steady(0);
    ops::op_read(0, line(0, 0, 170, 0));
    ops::wait_quiet();

    channel_config[0].cmd_ready_pct = 0;
    first = command_count[0];
    ops::op_read(1, line(0, 0, 170, 1));
    while (fabric_queue[1].size() != 0 || read_records.size() == 0)
      @(posedge clk);
    repeat (60) @(posedge clk);
    if (command_count[0] != first)
      fail("channel 0 took a read command while ch_cmd_ready was low");

    // A STATUS read in the middle of the strays must return exactly the count that the
    // clear then removes, so drops that follow the read stay counted.
    drops_before = sts_drop_count[0];
    ops::inject_returns(0, 0, 32);
    handle = ring.send(0, 1'b1, REG_STATUS, '0, ST_DONE);
    ops::inject_returns(0, 32, 32);
    ops::wait_ring_done(handle);
    value = ring.result_data[handle];
    if (int'(value[15:8]) <= drops_before || int'(value[15:8]) >= drops_before + 64)
      fail($sformatf("channel 0 STATUS read during the strays returned %h, %0d drops before them",
                     value, drops_before));
    sts_drop_count[0] = sts_drop_count[0] + 64 > 255 ? 255 : sts_drop_count[0] + 64;
    ops::ring_write(0, REG_CONTROL, 128'h2);
    clear_status(0);
    ops::check_status(0);
    if (read_records.size() != 1)
      fail("a stray return completed the read that waits for its command");

    channel_config[0].cmd_ready_pct = 100;
    ops::wait_quiet();
  endtask

  // CONSUMER YIELD
  // Reads and writes keep the producer busy in every slot while the controller
  // interleaves return and write beats at random, so the consumer port changes
  // sides in mid-line.
  task automatic test_consumer_yield();
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_pct[p] = 100;
      wdat_stall_pct[p] = 0;
    end
    channel_steady(0);
    for (int s = 0; s < 4; s++)
      ops::op_read(s, line(0, 0, 180 + s, 0));
    ops::wait_quiet();

    channel_config[0].reorder = 1'b1;
    channel_config[0].read_latency_min = 6;
    channel_config[0].read_latency_max = 30;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n < 48; n++) begin
          line_addr_t addr;
          addr = line(0, 0, 180 + (n + p) % 4, (n / 4 + round) % 4);
          if ((n + p) % 3 == 2)
            ops::op_write(p, addr, 4'(p % 2), random_line());
          else
            ops::op_read(p, addr, 4'(p % 2));
        end
      ops::wait_quiet();
    end
    channel_steady(0);
  endtask

  // CORE RESET
  // Outcome 0 is an error status and 2 a done status. The reset clears the
  // enables and a cut write is not performed after it, so KEY_ENABLE must read
  // 0 either way. The read leaves while the write may still be answered, and
  // is sent again if the bridge was still settling after the reset.
  task automatic sweep_step(int offset, output int outcome);
    longint unsigned flits;
    logic [15:0] value;
    int handle;
    int read;
    int status;
    flits = ring_in_flits;
    handle = ring.send(1, 1'b0, REG_KEY_ENABLE, 128'h3, ST_ANY);
    while (ring_in_flits < flits + 2)
      @(posedge clk);
    repeat (offset) @(posedge clk);
    pulse_core_reset(8);
    repeat (40) @(posedge clk);
    read = ring.send(1, 1'b1, REG_KEY_ENABLE, '0, ST_ANY);
    ops::wait_ring_done(handle);
    status = ring.result_status[handle];
    ops::wait_ring_done(read);
    if (ring.result_status[read] == ST_DONE)
      value = ring.result_data[read];
    else
      ops::ring_read(1, REG_KEY_ENABLE, value);
    if (status != ST_DONE && status != ST_ERROR)
      fail($sformatf("reset %0d cycles into a write: status %0d", offset, status));
    if (value != 16'h0000)
      fail($sformatf("reset %0d cycles into a write of 0003 answered with status %0d: KEY_ENABLE reads %h",
                     offset, status, value));
    outcome = status == ST_DONE ? 2 : 0;
  endtask

  // LONG CORE RESET OVER A RING ACCESS
  // The reset falls a given number of ring cycles after the header of a write
  // was taken, while the bridge's request is up. That write and a SUMMARY read
  // sent during the reset must both be answered long before the reset ends.
  // The bound for each is the round trip of an idle read of the same stop,
  // measured from the header, plus the three ring cycles that the ring half
  // needs to see the core domain in reset.
  localparam int LONG_RESET_CYCLES = 1100;
  localparam int ALIVE_RING_CYCLES = 3;

  int round_trip [STOP_TOP + 1];

  task automatic wait_header(longint unsigned flits);
    while (ring_in_flits == flits)
      @(posedge ring_clk);
  endtask

  task automatic measure_round_trip(int stop);
    longint unsigned flits;
    longint unsigned start;
    int handle;
    flits = ring_in_flits;
    handle = ring.send(stop, 1'b1, stop == STOP_TOP ? REG_SUMMARY : REG_SLOTS, '0, ST_DONE);
    wait_header(flits);
    start = ring_cycle;
    while (!ring.done(handle))
      @(posedge ring_clk);
    round_trip[stop] = int'(ring_cycle - start);
  endtask

  task automatic wait_answer(int handle, longint unsigned from_ring, int bound, string what,
                             output int elapsed);
    while (!ring.done(handle)) begin
      @(posedge ring_clk);
      if (ring_cycle - from_ring > longint'(bound))
        fail($sformatf("%s not answered within %0d ring cycles", what, bound));
    end
    elapsed = int'(ring_cycle - from_ring);
    if (rst_n)
      fail($sformatf("%s answered only after the core reset ended", what));
  endtask

  task automatic long_reset_step(int stop, int register, logic [127:0] data, int delay,
                                 output int status, output int answer_cycles);
    longint unsigned flits;
    int handle;
    int summary;
    int summary_cycles;
    string what;
    what = $sformatf("write of register %h on stop %0d cut %0d ring cycles after its header",
                     register, stop, delay);
    flits = ring_in_flits;
    handle = ring.send(stop, 1'b0, register, data, ST_ANY);
    wait_header(flits);
    repeat (delay) @(posedge ring_clk);
    fork
      pulse_core_reset(LONG_RESET_CYCLES);
      begin
        @(negedge rst_n);
        wait_answer(handle, ring_cycle, round_trip[stop] + ALIVE_RING_CYCLES, what,
                    answer_cycles);
      end
      begin
        int partition [2];
        @(negedge rst_n);
        repeat (16) @(negedge clk);
        partition[0] = ring.send(3, 1'b0, REG_KEY_ENABLE, 128'h1, ST_ERROR);
        partition[1] = ring.send(3, 1'b1, REG_STATUS, '0, ST_ERROR);
        for (int i = 0; i < 2; i++)
          ops::wait_ring_done(partition[i], 700);
        if (rst_n)
          fail("accesses to stop 3 sent early in the core reset answered only after it");
      end
      begin
        @(negedge rst_n);
        repeat (100) @(negedge clk);
        flits = ring_in_flits;
        summary = ring.send(STOP_TOP, 1'b1, REG_SUMMARY, '0, ST_ERROR);
        wait_header(flits);
        wait_answer(summary, ring_cycle, round_trip[STOP_TOP], "SUMMARY read during the core reset",
                    summary_cycles);
      end
    join
    status = ring.result_status[handle];
    if (status != ST_DONE && status != ST_ERROR)
      fail($sformatf("%s: status %0d", what, status));
    wait_until_cycle(core_release_cycle + 60);
  endtask

  task automatic test_long_reset();
    logic [15:0] value;
    int status;
    int answer;
    int slowest;
    string outcomes;

    for (int stop = 0; stop < 3; stop++)
      measure_round_trip(stop);
    measure_round_trip(STOP_TOP);
    $display("idle read round trip in ring cycles: stop 0 %0d, stop 1 %0d, stop 2 %0d, stop 8 %0d",
             round_trip[0], round_trip[1], round_trip[2], round_trip[STOP_TOP]);

    // Each stop on the way adds two ring cycles, so the window moves with the stop.
    slowest = 0;
    for (int stop = 0; stop < 3; stop++) begin
      outcomes = "";
      for (int delay = 9 + 2 * stop; delay <= 14 + 2 * stop; delay++) begin
        long_reset_step(stop, 0, random_key(), delay, status, answer);
        outcomes = {outcomes, status == ST_DONE ? "0" : "1"};
        if (answer > slowest)
          slowest = answer;
      end
      $display("long core reset over a KEY[0] write to stop %0d, status by delay %0d to %0d: %s",
               stop, 9 + 2 * stop, 14 + 2 * stop, outcomes);
    end

    outcomes = "";
    for (int delay = 3; delay <= 5; delay++) begin
      long_reset_step(0, REG_KEY_ENABLE, 128'h3, delay, status, answer);
      outcomes = {outcomes, status == ST_DONE ? "0" : "1"};
      if (answer > slowest)
        slowest = answer;
      ops::ring_read(0, REG_KEY_ENABLE, value);
      if (value != 16'h0000)
        fail($sformatf("KEY_ENABLE reads %h after a long core reset cut its write %0d ring cycles after the header",
                       value, delay));
    end
    $display("long core reset over a KEY_ENABLE write to stop 0, status by delay 3 to 5: %s",
             outcomes);
    $display("FIGURE long_reset_answer_ring_cycles %0d", slowest);
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    int handles [$];
    longint unsigned started;
    int latency;
    int steps;
    int handle;
    int outcome;
    int previous;

    // reset with a fill, a read return and a write line open
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_random(ch, DIRECTION_FREE);
      channel_config[ch].data_idle_pct = 40;
      channel_config[ch].fill_latency_min = 40;
      channel_config[ch].fill_latency_max = 120;
    end
    ops::random_traffic(120, -1, 6);
    started = cycle;
    while (!(channel_fill_pending.or() && channel_read_midline.or() && channel_write_midline.or())) begin
      @(posedge clk);
      if (cycle - started > 8000)
        fail("no cycle had a fill, a read return and a write line open together");
    end
    $display("core reset at cycle %0d with a fill, a read return and a write line open", cycle);
    pulse_core_reset(8);

    // access in the first cycle after the reset
    // The keys are cleared, so the write is dropped and only the reads reach a channel.
    ops::op_read(0, line(1, 0, 3, 0), 0);
    ops::op_write(1, line(2, 0, 3, 0), 0, random_line());
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      if (ch != 1)
        ops::op_read(ch % 4, line(ch, 0, 3, 0), 0);
      channel_steady(ch);
    end
    ops::wait_quiet();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      if (last_command_cycle[ch] < core_release_cycle
          || last_command_cycle[ch] - core_release_cycle > 300)
        fail($sformatf("first command after reset reached channel %0d %0d cycles after release",
                       ch, last_command_cycle[ch] - core_release_cycle));
    $display("FIGURE reset_to_command_cycles %0d", last_command_cycle[1] - core_release_cycle);

    // keys and enables cleared
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      handles.push_back(ring.send(ch, 1'b1, REG_KEY_ENABLE, '0, ST_DONE));
      handles.push_back(ring.send(ch, 1'b1, REG_STATUS, '0, ST_DONE));
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ops::wait_ring_done(handles[2 * ch]);
      ops::wait_ring_done(handles[2 * ch + 1]);
      value = ring.result_data[handles[2 * ch]];
      if (value != 16'h0000)
        fail($sformatf("channel %0d KEY_ENABLE reads %h after core reset", ch, value));
      value = ring.result_data[handles[2 * ch + 1]];
      if (value != status_word(ch))
        fail($sformatf("channel %0d STATUS reads %h after core reset, model %h", ch, value,
                       status_word(ch)));
    end
    handles.delete();
    ops::set_enable(3, 16'h0002);
    ops::op_write(0, line(3, 0, 4, 0), 1, random_line());
    ops::op_read(0, line(3, 0, 4, 0), 1);
    ops::op_read(1, line(3, 0, 4, 1), 1);
    ops::wait_quiet();

    // core reset swept over a register write
    started = ring_in_flits;
    handle = ring.send(1, 1'b0, REG_KEY_ENABLE, 128'h3, ST_DONE);
    while (ring_in_flits < started + 2)
      @(posedge clk);
    started = cycle;
    ops::wait_ring_done(handle);
    latency = int'(cycle - started);
    $display("register write answered %0d cycles after its last flit", latency);
    // A coarse pass finds where the outcome changes, and a pass of single
    // cycles covers each change.
    steps = 0;
    previous = -1;
    for (int offset = 0; offset <= latency + 8; offset += 8) begin
      sweep_step(offset, outcome);
      steps++;
      if (previous >= 0 && outcome != previous)
        for (int fine = offset - 7; fine < offset; fine++) begin
          sweep_step(fine, outcome);
          steps++;
        end
      previous = outcome;
    end
    $display("FIGURE reset_sweep_steps %0d", steps);

    wait_until_cycle(core_release_cycle + 300);
    ops::load_keys();
    ops::random_traffic(20, -1, 2, 35, 0, 1'b0);
    ops::wait_quiet();
  endtask

  // RING RESET
  // The pulse starts a given number of ring cycles after the last flit of a
  // KEY_ENABLE write to channel 0, and the write must then be performed whole
  // or not at all.
  task automatic ring_sweep_step(int offset, logic [15:0] old_value, logic [15:0] new_value,
                                 output bit performed);
    longint unsigned flits;
    logic [15:0] value;
    int handle;
    flits = ring_in_flits;
    handle = ring.send(0, 1'b0, REG_KEY_ENABLE, 128'(new_value), ST_ANY);
    while (ring_in_flits < flits + 2)
      @(posedge clk);
    repeat (offset) @(posedge ring_clk);
    pulse_ring_reset(4);
    ops::ring_read(0, REG_KEY_ENABLE, value);
    if (value != old_value && value != new_value)
      fail($sformatf("ring reset %0d ring cycles into a write of %h over %h: KEY_ENABLE reads %h",
                     offset, new_value, old_value, value));
    performed = value == new_value;
    key_enable[0] = value;
  endtask

  // HELD REQUEST THROUGH A RING RESET
  // A one-flit KEY_ENABLE write raises its request about four ring cycles after
  // its header, and the core reset falls then. The ring reset pin falls half a
  // ring cycle before the edge T at which the stop's reset acts, since its
  // synchronizer asserts at once. The core reset pin rises so that, after the
  // two stages of its synchronizer, the bridge's core half leaves reset a given
  // number of clk cycles before T and can take the request that T drops.
  localparam int HELD_REQUEST_RING_CYCLES = 4;

  task automatic held_request_step(int lead, output logic [15:0] value);
    longint unsigned flits;
    int handle;
    flits = ring_in_flits;
    handle = ring.send(0, 1'b0, REG_KEY_ENABLE, 128'h000f, ST_ANY);
    wait_header(flits);
    repeat (HELD_REQUEST_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    fork
      begin
        repeat (7 - lead) @(negedge clk);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      pulse_ring_reset(4);
    join
    repeat (40) @(posedge clk);
    ops::ring_read(0, REG_KEY_ENABLE, value);
    if (value != 16'h0000 && value != 16'h000f)
      fail($sformatf("KEY_ENABLE reads %h after a ring reset %0d clk cycles after the core reset ended",
                     value, lead));
  endtask

  task automatic test_held_request();
    logic [15:0] value;
    string outcomes;
    outcomes = "";
    for (int lead = 1; lead <= 6; lead++) begin
      held_request_step(lead, value);
      outcomes = {outcomes, value == 16'h000f ? "1" : "0"};
    end
    $display("ring reset after the core reset, write performed by lead 1 to 6: %s", outcomes);
  endtask

  task automatic test_ring_reset();
    localparam int RING_SWEEP_CYCLES = 9;
    logic [15:0] value;
    logic [127:0] clean;
    int handle;
    bit performed;
    string outcomes;
    longint unsigned started;

    // pass-through and a packet cut short
    u_ring.out_ready_pct = 70;
    handle = ring.send(12, 1'b1, 'h055, '0, ST_ANY);
    handle = ring.send(9, 1'b0, REG_CONTROL, 128'h1234, ST_ANY);
    ring.send_raw(1'b1, {2'd0, 4'd5, 10'd2});
    for (int i = 0; i < 3; i++)
      ring.send_raw(1'b0, 16'h1111 * 16'(i + 1));
    ops::ring_read(5, REG_SLOTS, value);
    if (int'(value) != key_slots[5])
      fail("SLOTS wrong after a cut packet");
    ops::wait_ring_done(handle);

    // reset in each flit of a key write, with traffic running
    ops::random_traffic(60, 5, 2, 35, 0, 1'b1);
    for (int flit = 0; flit < 9; flit++) begin
      started = ring_in_flits;
      handle = ring.send(5, 1'b0, 2, random_key(), ST_ANY);
      while (ring_in_flits < started + longint'(flit) + 1)
        @(posedge clk);
      pulse_ring_reset(4);
      clean = random_key();
      ops::write_key(5, 2, clean);
    end
    ops::ring_read(0, REG_SLOTS, value);
    ops::wait_quiet(60000);
    ops::set_enable(5, 16'h0007);
    for (int k = 0; k < 4; k++) begin
      ops::op_write(k, line(5, 0, 40, k), 2, random_line());
      ops::op_read((k + 1) % 4, line(5, 0, 40, k), 2);
      ops::op_read(k, line(5, 0, 41, k), 0);
    end
    ops::wait_quiet();

    // reset swept over the bridge handshake of a register write
    outcomes = "";
    for (int offset = 0; offset <= RING_SWEEP_CYCLES; offset++) begin
      ring_sweep_step(offset, key_enable[0], key_enable[0] ^ 16'h0004, performed);
      outcomes = {outcomes, performed ? "1" : "0"};
    end
    $display("ring reset sweep, write performed by offset: %s", outcomes);
    if (outcomes[0] != "0" || outcomes[RING_SWEEP_CYCLES] != "1")
      fail("the ring reset sweep does not span the handshake of the register write");
    ops::set_enable(0, 16'h0003);

    // reset with several packets on the ring, then an access in its first cycle
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      handle = ring.send(ch, 1'b1, REG_STATUS, '0, ST_ANY);
    started = ring_in_flits;
    while (ring_in_flits < started + 5)
      @(posedge clk);
    pulse_ring_reset(4);
    ops::ring_read(3, REG_SLOTS, value);
    if (int'(value) != key_slots[3])
      fail("SLOTS read in the first ring cycle after reset is wrong");
    ops::check_status_all();

    ops::random_traffic(30, -1, 2, 35, 0, 1'b0);
    ops::wait_quiet();
    test_held_request();
  endtask

  // BOTH RESETS
  task automatic pulse_both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Both resets start a given number of ring cycles after the last flit of a
  // KEY_ENABLE write to channel 0. The core reset clears the enables, so the
  // register must read 0 or the value of this write.
  task automatic both_sweep_step(int offset, logic [15:0] new_value, output bit performed);
    longint unsigned flits;
    logic [15:0] value;
    int handle;
    flits = ring_in_flits;
    handle = ring.send(0, 1'b0, REG_KEY_ENABLE, 128'(new_value), ST_ANY);
    while (ring_in_flits < flits + 2)
      @(posedge clk);
    repeat (offset) @(posedge ring_clk);
    pulse_both_resets();
    ops::ring_read(0, REG_KEY_ENABLE, value);
    if (value != 16'h0000 && value != new_value)
      fail($sformatf("both resets %0d ring cycles into a write of %h: KEY_ENABLE reads %h",
                     offset, new_value, value));
    performed = value == new_value;
    key_enable[0] = value;
  endtask

  task automatic test_both_resets();
    localparam int BOTH_SWEEP_CYCLES = 9;
    bit performed;
    string outcomes;

    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      channel_random(ch, ch % 3 == 0 ? DIRECTION_FREE : (ch % 3 == 1 ? DIRECTION_READ_LINE
                                                                      : DIRECTION_WRITE_LINE));
    ops::random_traffic(80, -1, 3);
    ops::wait_quiet(40000);

    ops::random_traffic(80, -1, 3);
    repeat (300) @(posedge clk);
    pulse_both_resets();
    ops::read_slots();
    ops::load_keys();
    wait_until_cycle(core_release_cycle + 300);
    ops::random_traffic(80, -1, 3);
    ops::wait_quiet(40000);

    // both resets swept over the bridge handshake of a register write
    outcomes = "";
    for (int offset = 0; offset <= BOTH_SWEEP_CYCLES; offset++) begin
      both_sweep_step(offset, 16'(offset % 3 + 1), performed);
      outcomes = {outcomes, performed ? "1" : "0"};
    end
    $display("both resets sweep, write performed by offset: %s", outcomes);
  endtask

  // FLUSH
  task automatic test_flush();
    logic [511:0] plain [line_addr_t];
    logic [3:0] key_of [line_addr_t];
    logic [127:0] saved [NUM_CHANNELS][2];
    int syncs [NUM_CHANNELS];
    longint unsigned commands [NUM_CHANNELS];
    line_addr_t planned [$];
    int handles [$];
    logic [15:0] value;
    int zeros;
    longint unsigned started;

    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_steady(ch);
      channel_config[ch].durable_delay_min = 30;
      channel_config[ch].durable_delay_max = 150;
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      for (int k = 0; k < 12; k++) begin
        line_addr_t addr;
        addr = line(ch, k / 4, 130 + k % 3, k % 4);
        plain[addr] = random_line();
        key_of[addr] = 4'(k % 2);
        ops::op_write(k % 4, addr, key_of[addr], plain[addr]);
      end
    ops::wait_quiet();

    // a read offered to each channel while its flush runs
    // The evictions stay undurable for long after the set walk, so the barrier
    // holds the flush open while the read waits in the partition.
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_config[ch].durable_delay_min = 1500;
      channel_config[ch].durable_delay_max = 1500;
    end
    syncs = sync_count;
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ops::ring_write(ch, REG_CONTROL, 128'h1);
      commands[ch] = command_count[ch];
      if (sync_count[ch] != syncs[ch])
        fail($sformatf("channel %0d flush ended before a read could be offered during it", ch));
      ops::op_read(ch % 4, line(ch, 0, 130, 0), 0);
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ops::wait_flush(ch, syncs[ch]);
      if (sync_commands[ch] != commands[ch])
        fail($sformatf("channel %0d sent %0d line commands while its flush ran", ch,
                       sync_commands[ch] - commands[ch]));
      check_flushed(ch);
    end
    ops::wait_quiet();
    ops::check_status_all();
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      channel_config[ch].durable_delay_min = 30;
      channel_config[ch].durable_delay_max = 150;
    end

    // second flush with nothing dirty
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      handles.push_back(ring.send(ch, 1'b0, REG_CONTROL, 128'h2, ST_DONE));
      clear_status(ch);
    end
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    handles.delete();
    meta_log.delete();
    syncs = sync_count;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      handles.push_back(ring.send(ch, 1'b0, REG_CONTROL, 128'h1, ST_DONE));
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    handles.delete();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      ops::wait_flush(ch, syncs[ch]);
    ops::wait_quiet();
    foreach (meta_log[i])
      fail($sformatf("channel %0d ch_meta %s of word %h in a flush right after a flush",
                     meta_log[i].ch, meta_log[i].write ? "eviction" : "miss read",
                     meta_log[i].word_addr));
    ops::check_status_all();

    // planned reset with writes held at the top
    // A flush of channel 5 is held open by its first eviction, which stays
    // undurable for 1,500 cycles, and the writes offered meanwhile wait in the
    // split. Later evictions cannot become durable before the first, so the
    // channel goes back to short delays once that one has left.
    for (int k = 0; k < 4; k++)
      ops::op_write(k, line(5, 4, 150, k), 0, random_line());
    ops::wait_quiet();
    meta_log.delete();
    channel_config[5].durable_delay_min = 1500;
    channel_config[5].durable_delay_max = 1500;
    syncs = sync_count;
    ops::ring_write(5, REG_CONTROL, 128'h1);
    started = cycle;
    while (meta_log.size() == 0) begin
      @(posedge clk);
      if (cycle - started > 2000)
        fail("planned reset: the flush of channel 5 sent no eviction");
    end
    channel_config[5].durable_delay_min = 30;
    channel_config[5].durable_delay_max = 150;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++) begin
        line_addr_t addr;
        addr = line(5, 4, 140 + p, k);
        plain[addr] = random_line();
        key_of[addr] = 4'(k % 2);
        ops::op_write(p, addr, key_of[addr], plain[addr]);
        planned.push_back(addr);
      end
    while (fabric_queue[0].size() + fabric_queue[1].size() + fabric_queue[2].size()
           + fabric_queue[3].size() != 0)
      @(posedge clk);
    if (sync_count[5] != syncs[5])
      fail("planned reset: the flush of channel 5 ended before the traffic stopped");
    $display("planned reset: traffic stopped at cycle %0d", cycle);

    zeros = 0;
    started = cycle;
    do begin
      ops::ring_read(STOP_TOP, REG_IDLE, value);
      if (!value[0])
        zeros++;
      if (cycle - started > 4000)
        fail("planned reset: IDLE still reads 0 4000 cycles after the traffic stopped");
    end while (!value[0]);
    $display("planned reset: IDLE read 0 %0d times, then 1 at cycle %0d", zeros, cycle);

    syncs = sync_count;
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      handles.push_back(ring.send(ch, 1'b0, REG_CONTROL, 128'h2, ST_DONE));
      handles.push_back(ring.send(ch, 1'b0, REG_CONTROL, 128'h1, ST_DONE));
      clear_status(ch);
    end
    foreach (handles[i])
      ops::wait_ring_done(handles[i]);
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      ops::wait_flush(ch, syncs[ch]);

    // every held write reached the channel and its counter left on ch_meta
    foreach (planned[i]) begin
      line_addr_t addr;
      int seq;
      logic [15:0] counter;
      addr = planned[i];
      seq = last_write_seq[{2'(i / 2), addr}];
      if (write_records[seq].version < 0)
        fail($sformatf("planned reset: line %h had not reached channel 5 at flush done (cycle %0d)",
                       addr, sync_cycle[5]));
      if (write_records[seq].channel_cycle > sync_cycle[5])
        fail($sformatf("planned reset: line %h reached channel 5 at cycle %0d, after flush done at %0d",
                       addr, write_records[seq].channel_cycle, sync_cycle[5]));
      counter = version_counter[{addr, 16'(write_records[seq].version)}];
      if (!evicted_counter.exists(addr) || evicted_cycle[addr] > sync_cycle[5]
          || evicted_counter[addr] != counter)
        fail($sformatf("planned reset: counter %h of line %h not written on ch_meta before flush done",
                       counter, addr));
    end
    ops::check_status_all();

    // core reset, then the same keys
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      saved[ch][0] = key_value[ch][0];
      saved[ch][1] = key_value[ch][1];
    end
    pulse_core_reset(8);
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      ops::write_key(ch, 0, saved[ch][0]);
      ops::write_key(ch, 1, saved[ch][1]);
      ops::set_enable(ch, 16'h0003);
    end
    wait_until_cycle(core_release_cycle + 300);
    foreach (plain[addr]) begin
      logic [63:0] word;
      logic [511:0] stored;
      word = durable_word(word_key(addr));
      stored = durable_line(addr) ^ line_keystream(key_value[channel_of(addr)][key_of[addr]], addr,
                                                   word[16*addr[4:3] +: 16]);
      if (stored != plain[addr])
        fail($sformatf("line %h in DRAM does not decrypt to its data after the flush", addr));
      ops::op_read(int'(addr[4:3]), addr, key_of[addr]);
    end
    ops::wait_quiet();
  endtask

  // RUN
  // Every test is a process of its own, which keeps each generated coroutine
  // small enough for the compiler.
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_RANDOM,
    TEST_STREAM,
    TEST_LATENCY,
    TEST_COLLIDE,
    TEST_KEYS,
    TEST_STALLS,
    TEST_MERGE,
    TEST_CORE_RESET,
    TEST_RING_RESET,
    TEST_BOTH_RESETS,
    TEST_FLUSH
  } test_t;

  test_t chosen;
  test_t started;

  initial begin
    init_model();
    core_reset_edges = 0;
    ring_reset_edges = 0;
    ring_in_flits = 0;
    ring_cycle = 0;
    core_release_cycle = 0;
    started = TEST_NONE;
    chosen = TEST_NONE;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": chosen = TEST_WORKLOAD;
      "random": chosen = TEST_RANDOM;
      "stream": chosen = TEST_STREAM;
      "latency": chosen = TEST_LATENCY;
      "collide": chosen = TEST_COLLIDE;
      "keys": chosen = TEST_KEYS;
      "stalls": chosen = TEST_STALLS;
      "merge": chosen = TEST_MERGE;
      "core_reset": chosen = TEST_CORE_RESET;
      "ring_reset": chosen = TEST_RING_RESET;
      "both_resets": chosen = TEST_BOTH_RESETS;
      "flush": chosen = TEST_FLUSH;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    case (chosen)
      TEST_WORKLOAD, TEST_RANDOM, TEST_STREAM: watchdog_limit = 30000;
      TEST_CORE_RESET: watchdog_limit = 80000;
      default: watchdog_limit = 60000;
    endcase
    $display("test %s, clk period %.3f ns", test_name, period_ns);

    start_run();
    started = chosen;
  end

  initial begin
    wait (started == TEST_WORKLOAD);
    test_walk(WALK_MIXED);
    finish_run();
  end

  initial begin
    wait (started == TEST_RANDOM);
    test_walk(WALK_RANDOM);
    finish_run();
  end

  initial begin
    int offset;
    wait (started == TEST_STREAM);
    if (!$value$plusargs("stream_offset=%d", offset))
      offset = 2;
    if (offset < 0 || offset >= NUM_CHANNELS)
      fail($sformatf("stream offset %0d outside 0 to %0d", offset, NUM_CHANNELS - 1));
    $display("stream: port p starts at channel %0d * p", offset);
    test_walk(WALK_READS, 0, offset);
    test_walk(WALK_WRITES, 16, offset);
    finish_run();
  end

  initial begin
    wait (started == TEST_LATENCY);
    test_latency();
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
    test_idle();
    test_uncommanded_return();
    finish_run();
  end

  initial begin
    wait (started == TEST_STALLS);
    test_stalls();
    test_consumer_yield();
    finish_run();
  end

  initial begin
    wait (started == TEST_MERGE);
    test_merge();
    test_read_slots();
    test_write_slots();
    finish_run();
  end

  initial begin
    wait (started == TEST_CORE_RESET);
    test_core_reset();
    test_long_reset();
    finish_run();
  end

  initial begin
    wait (started == TEST_RING_RESET);
    test_ring_reset();
    finish_run();
  end

  initial begin
    wait (started == TEST_BOTH_RESETS);
    test_both_resets();
    finish_run();
  end

  initial begin
    wait (started == TEST_FLUSH);
    test_flush();
    finish_run();
  end

endmodule
