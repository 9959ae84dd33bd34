module four_state_channel_tb;

  import prince_ref_pkg::prince_encrypt;

  localparam logic [44:0]  LINE = {42'h0b7_45d2_9c3a, 3'd5};
  localparam logic [41:0]  LOCAL_LINE = LINE[44:3];
  localparam logic [39:0]  WORD = LOCAL_LINE[41:2];
  localparam int           COUNTER_SELECT = int'(LOCAL_LINE[1:0]);
  localparam logic [63:0]  COUNTER_WORD = 64'h7001_5002_3003_1004;
  localparam logic [15:0]  STORED_COUNTER = COUNTER_WORD[16*COUNTER_SELECT +: 16];
  localparam logic [127:0] KEY = 128'h3c4f_91d2_0a57_e86b_f120_6d3e_b894_57ac;
  localparam logic [9:0]   WRITE_ID = {2'd1, 8'h5a};
  localparam logic [9:0]   READ_ID = {2'd2, 8'hc3};
  localparam int           CORE_CYCLES = 1000;

  // CLOCK AND RESET
  // rst_n is held low for exactly its minimum length of 8 clk cycles.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   core_edges = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk) core_edges <= core_edges + 1;

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // PORTS
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;

  logic           req_valid = 1'b0;
  logic           req_ready;
  logic           req_write = 1'b0;
  logic [44:0]    req_addr = '0;
  logic [3:0]     req_key = '0;
  logic [9:0]     req_id = '0;
  logic           wdat_valid = 1'b0;
  logic           wdat_ready;
  logic [127:0]   wdat_data = '0;
  logic           rsp_valid;
  logic           rsp_ready = 1'b1;
  logic [127:0]   rsp_data;
  logic [9:0]     rsp_id;
  logic [1:0]     rsp_beat;
  logic           rsp_err;

  logic           cfg_valid = 1'b0;
  logic           cfg_ready;
  logic [4:0]     cfg_addr = '0;
  logic [127:0]   cfg_data = '0;
  logic           sts_overflow;
  logic           sts_warning;
  logic           sts_key_error;
  logic           sts_flush_busy;
  logic           sts_flush_done;
  logic [7:0]     sts_drop_count;
  logic [44:0]    sts_warn_addr;
  logic [3:0]     sts_warn_key;
  logic [14:0]    sts_key_enable;

  logic           ch_cmd_valid;
  logic           ch_cmd_ready = 1'b1;
  logic           ch_cmd_write;
  logic [41:0]    ch_cmd_addr;
  logic [5:0]     ch_cmd_tag;
  logic           ch_wdat_valid;
  logic           ch_wdat_ready = 1'b1;
  logic [127:0]   ch_wdat_data;
  logic           ch_rdat_valid = 1'b0;
  logic           ch_rdat_ready;
  logic [127:0]   ch_rdat_data = '0;
  logic [5:0]     ch_rdat_tag = '0;
  logic           ch_meta_valid;
  logic           ch_meta_ready = 1'b1;
  logic           ch_meta_write;
  logic [39:0]    ch_meta_addr;
  logic           ch_meta_tag;
  logic [63:0]    ch_meta_data;
  logic           ch_fill_valid = 1'b0;
  logic           ch_fill_ready;
  logic [63:0]    ch_fill_data = '0;
  logic           ch_fill_tag = 1'b0;
  logic           ch_sync_valid;
  logic           ch_sync_ready = 1'b0;

  ime_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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

  // CHANNEL CONTROLLER MODEL
  // Commands, write beats and counter-word accesses are taken at once. A miss read is answered
  // with COUNTER_WORD unless the word was evicted, and a read line comes back from what was
  // written to it. ch_wdat_ready stays low while a read beat is offered, so that at most one
  // beat moves in a cycle.
  logic [127:0] memory [logic [43:0]];
  logic [63:0]  counter_words [logic [39:0]];
  logic [41:0]  write_lines [$];
  logic [41:0]  read_lines [$];
  logic [5:0]   read_tags [$];
  logic [39:0]  fill_words [$];
  logic         fill_tags [$];
  int           write_beat = 0;
  int           return_beat = 0;
  int           errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_lines.delete();
      read_lines.delete();
      read_tags.delete();
      fill_words.delete();
      fill_tags.delete();
      write_beat = 0;
      return_beat = 0;
    end else begin
      if (ch_cmd_valid === 1'b1 && ch_cmd_ready) begin
        if (ch_cmd_addr !== LOCAL_LINE) begin
          errors++;
          $display("ERROR ch_cmd_addr %h, expected %h", ch_cmd_addr, LOCAL_LINE);
        end
        if (ch_cmd_write === 1'b1) begin
          write_lines.push_back(ch_cmd_addr);
        end else begin
          read_lines.push_back(ch_cmd_addr);
          read_tags.push_back(ch_cmd_tag);
        end
      end
      if (ch_wdat_valid === 1'b1 && ch_wdat_ready) begin
        if (write_lines.size() == 0) begin
          errors++;
          $display("ERROR write beat on ch_wdat with no write command before it");
        end else begin
          memory[{write_lines[0], 2'(write_beat)}] = ch_wdat_data;
          write_beat = (write_beat + 1) % 4;
          if (write_beat == 0) void'(write_lines.pop_front());
        end
      end
      if (ch_meta_valid === 1'b1 && ch_meta_ready) begin
        if (ch_meta_addr !== WORD) begin
          errors++;
          $display("ERROR ch_meta_addr %h, expected %h", ch_meta_addr, WORD);
        end
        if (ch_meta_write === 1'b1) begin
          counter_words[ch_meta_addr] = ch_meta_data;
        end else begin
          fill_words.push_back(ch_meta_addr);
          fill_tags.push_back(ch_meta_tag);
        end
      end
      if (ch_fill_valid && ch_fill_ready === 1'b1) begin
        void'(fill_words.pop_front());
        void'(fill_tags.pop_front());
      end
      if (ch_rdat_valid && ch_rdat_ready === 1'b1) begin
        return_beat = (return_beat + 1) % 4;
        if (return_beat == 0) begin
          void'(read_lines.pop_front());
          void'(read_tags.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    ch_sync_ready = ch_sync_valid === 1'b1;
    ch_fill_valid = fill_words.size() > 0;
    if (fill_words.size() > 0) begin
      ch_fill_tag = fill_tags[0];
      ch_fill_data = counter_words.exists(fill_words[0]) ? counter_words[fill_words[0]] : COUNTER_WORD;
    end
    ch_rdat_valid = read_lines.size() > 0;
    ch_wdat_ready = read_lines.size() == 0;
    if (read_lines.size() > 0) begin
      ch_rdat_tag = read_tags[0];
      ch_rdat_data = memory.exists({read_lines[0], 2'(return_beat)}) ? memory[{read_lines[0], 2'(return_beat)}] : '0;
    end
  end

  // UNKNOWN-VALUE CHECK
  // Every valid, ready and status output is checked on each falling edge from the end of reset
  // on. A payload is checked only while its valid is high, because an unknown payload behind a low
  // valid breaks no transfer. The write, beat and error bits that the block's own run holds to the
  // control rule are still counted while their valid is low and listed as IDLE lines, which do
  // not fail the run.
  int unknown_count [string];
  int idle_count [string];
  int first_unknown [string];
  int first_idle [string];
  string qualifier [string];
  int core_checks = 0;

  task automatic check(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = core_edges;
      end
      unknown_count[name]++;
    end
  endtask

  task automatic check_idle(input string name, input logic [127:0] value, input string valid_name);
    if ($isunknown(value)) begin
      qualifier[name] = valid_name;
      if (!idle_count.exists(name)) begin
        idle_count[name] = 0;
        first_idle[name] = core_edges;
      end
      idle_count[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      core_checks++;

      // valids and readies
      check("req_ready", req_ready);
      check("wdat_ready", wdat_ready);
      check("rsp_valid", rsp_valid);
      check("cfg_ready", cfg_ready);
      check("ch_cmd_valid", ch_cmd_valid);
      check("ch_wdat_valid", ch_wdat_valid);
      check("ch_rdat_ready", ch_rdat_ready);
      check("ch_meta_valid", ch_meta_valid);
      check("ch_fill_ready", ch_fill_ready);
      check("ch_sync_valid", ch_sync_valid);

      // status
      check("sts_overflow", sts_overflow);
      check("sts_warning", sts_warning);
      check("sts_key_error", sts_key_error);
      check("sts_flush_busy", sts_flush_busy);
      check("sts_flush_done", sts_flush_done);
      check("sts_drop_count", sts_drop_count);
      check("sts_warn_addr", sts_warn_addr);
      check("sts_warn_key", sts_warn_key);
      check("sts_key_enable", sts_key_enable);

      // payloads
      if (rsp_valid === 1'b1) begin
        check("rsp_data", rsp_data);
        check("rsp_id", rsp_id);
        check("rsp_beat", rsp_beat);
        check("rsp_err", rsp_err);
      end else if (rsp_valid === 1'b0) begin
        check_idle("rsp_beat", rsp_beat, "rsp_valid");
        check_idle("rsp_err", rsp_err, "rsp_valid");
      end
      if (ch_cmd_valid === 1'b1) begin
        check("ch_cmd_write", ch_cmd_write);
        check("ch_cmd_addr", ch_cmd_addr);
        check("ch_cmd_tag", ch_cmd_tag);
      end else if (ch_cmd_valid === 1'b0) begin
        check_idle("ch_cmd_write", ch_cmd_write, "ch_cmd_valid");
      end
      if (ch_wdat_valid === 1'b1) check("ch_wdat_data", ch_wdat_data);
      if (ch_meta_valid === 1'b1) begin
        check("ch_meta_write", ch_meta_write);
        check("ch_meta_addr", ch_meta_addr);
        if (ch_meta_write === 1'b1) check("ch_meta_data", ch_meta_data);
        else check("ch_meta_tag", ch_meta_tag);
      end else if (ch_meta_valid === 1'b0) begin
        check_idle("ch_meta_write", ch_meta_write, "ch_meta_valid");
      end
    end
  end

  // REQUEST SIDE
  logic [127:0] rsp_beats [4];
  int rsp_count = 0;

  always @(posedge clk) begin
    if (rst_n && rsp_valid === 1'b1 && rsp_ready) begin
      if (rsp_id !== READ_ID || rsp_err !== 1'b0 || rsp_beat !== 2'(rsp_count)) begin
        errors++;
        $display("ERROR response beat %0d: id %h err %b beat %b", rsp_count, rsp_id, rsp_err, rsp_beat);
      end
      if (rsp_count < 4) rsp_beats[rsp_count] = rsp_data;
      rsp_count++;
    end
  end

  task automatic cfg_write(input logic [4:0] address, input logic [127:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    do @(posedge clk); while (cfg_ready !== 1'b1);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic request(input logic write, input logic [9:0] id);
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr = LINE;
    req_key = 4'd0;
    req_id = id;
    do @(posedge clk); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic write_beat_in(input logic [127:0] data);
    @(negedge clk);
    wdat_valid = 1'b1;
    wdat_data = data;
    do @(posedge clk); while (wdat_ready !== 1'b1);
    @(negedge clk);
    wdat_valid = 1'b0;
  endtask

  // SEQUENCE
  // The write bumps the line's counter from STORED_COUNTER, so its ciphertext must use the
  // counter after the bump.
  logic [127:0] line_data [4];
  logic [127:0] cipher_beat;
  logic [15:0]  write_counter;

  initial begin
    line_data[0] = 128'h6a09_e667_bb67_ae85_3c6e_f372_a54f_f53a;
    line_data[1] = 128'h510e_527f_9b05_688c_1f83_d9ab_5be0_cd19;
    line_data[2] = 128'hcbbb_9d5d_629a_292a_9159_015a_152f_ecd8;
    line_data[3] = 128'h6733_2667_8eb4_4a87_db0c_2e0d_47b5_481d;
    write_counter = STORED_COUNTER + 16'd1;

    wait (rst_n);
    cfg_write(5'd0, KEY);
    cfg_write(5'd16, 128'h0001);
    repeat (16) begin
      if (sts_key_enable === 15'h0001) break;
      @(negedge clk);
    end
    if (sts_key_enable !== 15'h0001) begin
      errors++;
      $display("ERROR sts_key_enable %h 16 cycles after the enable write", sts_key_enable);
    end
    $display("key 0 loaded and enabled by clk edge %0d", core_edges);

    request(1'b1, WRITE_ID);
    for (int b = 0; b < 4; b++) write_beat_in(line_data[b]);
    wait (memory.size() == 4);
    $display("write line at the channel by clk edge %0d", core_edges);
    for (int b = 0; b < 4; b++) begin
      for (int half = 0; half < 2; half++)
        cipher_beat[64*half +: 64] = line_data[b][64*half +: 64]
                                     ^ prince_encrypt({LINE, write_counter, 3'(2*b + half)}, KEY);
      if (memory[{LOCAL_LINE, 2'(b)}] !== cipher_beat) begin
        errors++;
        $display("ERROR write beat %0d at the channel is %h, expected %h with counter %h",
                 b, memory[{LOCAL_LINE, 2'(b)}], cipher_beat, write_counter);
      end
    end

    request(1'b0, READ_ID);
    wait (rsp_count == 4);
    for (int b = 0; b < 4; b++) begin
      if (rsp_beats[b] !== line_data[b]) begin
        errors++;
        $display("ERROR read beat %0d is %h, written %h", b, rsp_beats[b], line_data[b]);
      end
    end
    $display("read line back by clk edge %0d", core_edges);

    wait (core_edges == CORE_CYCLES);
    report();
  end

  initial begin
    #(CORE_CYCLES * 1.25 * 2);
    errors++;
    $display("ERROR timeout: %0d write beats at the channel, %0d response beats", memory.size(), rsp_count);
    report();
  end

  // REPORT
  task automatic report();
    $display("four_state_channel_tb: %0d clk cycles checked", core_checks);
    foreach (idle_count[name])
      $display("IDLE %s unknown in %0d cycles while %s was low, first on edge %0d",
               name, idle_count[name], qualifier[name], first_idle[name]);
    foreach (unknown_count[name]) begin
      errors++;
      $display("UNKNOWN %s in %0d cycles, first on edge %0d", name, unknown_count[name], first_unknown[name]);
    end
    if (errors > 0) $fatal(1, "four_state_channel_tb FAILED with %0d errors", errors);
    $display("four_state_channel_tb PASSED");
    $finish;
  endtask

endmodule
