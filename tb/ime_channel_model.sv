module ime_channel_model #(
  parameter int CH = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ch_cmd_valid,
  output logic         ch_cmd_ready,
  input  logic         ch_cmd_write,
  input  logic [41:0]  ch_cmd_addr,
  input  logic [5:0]   ch_cmd_tag,
  input  logic         ch_wdat_valid,
  output logic         ch_wdat_ready,
  input  logic [127:0] ch_wdat_data,
  output logic         ch_rdat_valid,
  input  logic         ch_rdat_ready,
  output logic [127:0] ch_rdat_data,
  output logic [5:0]   ch_rdat_tag,

  input  logic         ch_meta_valid,
  output logic         ch_meta_ready,
  input  logic         ch_meta_write,
  input  logic [39:0]  ch_meta_addr,
  input  logic         ch_meta_tag,
  input  logic [63:0]  ch_meta_data,
  output logic         ch_fill_valid,
  input  logic         ch_fill_ready,
  output logic [63:0]  ch_fill_data,
  output logic         ch_fill_tag,

  input  logic         ch_sync_valid,
  output logic         ch_sync_ready
);

  /* verilator no_inline_module */

  timeunit 1ns;
  timeprecision 1ps;

  import ime_ref_pkg::*;

  typedef struct {
    logic [41:0] addr;
    logic [5:0] tag;
    longint unsigned seq;
    longint unsigned ready_cycle;
    bit snapped;
    bit spurious;
    logic [511:0] data;
  } read_entry_t;

  typedef struct {
    logic [41:0] addr;
    longint unsigned seq;
    logic [511:0] data;
    int beats;
  } write_entry_t;

  typedef struct {
    bit tag;
    logic [63:0] data;
    longint unsigned ready_cycle;
  } fill_entry_t;

  typedef struct {
    bit is_line;
    line_addr_t addr;
    word_key_t word;
    logic [511:0] data;
    longint unsigned due_cycle;
  } durable_entry_t;

  read_entry_t reads [$];
  write_entry_t writes [$];
  fill_entry_t fills [$];
  durable_entry_t durable [$];
  bit fill_tag_busy [2];
  bit fill_real;            // the fill on ch_fill answers a miss read

  read_entry_t current;     // read line on ch_rdat
  bit read_active;
  int read_beat;
  bit write_dir;            // ch_wdat_ready for this cycle
  bit last_was_read;
  longint unsigned seq;
  longint unsigned last_due;
  longint unsigned lines_accepted;
  longint unsigned words_accepted;
  longint unsigned lines_durable;
  longint unsigned words_durable;
  bit barrier_open;
  longint unsigned barrier_lines;
  longint unsigned barrier_words;

  // payload held from the last edge, to check that it stays put
  bit cmd_held;
  bit wdat_held;
  bit meta_held;
  bit sync_held;
  logic [48:0] cmd_last;
  logic [127:0] wdat_last;
  logic [105:0] meta_last;

  assign ch_wdat_ready = write_dir;

  function automatic int pick(int low, int high);
    /* verilator no_inline_task */
    return high > low ? low + int'($urandom_range(high - low)) : low;
  endfunction

  function automatic bit chance(int pct);
    /* verilator no_inline_task */
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic string name();
    return $sformatf("channel %0d", CH);
  endfunction

  function automatic bit earlier_write_pending(logic [41:0] addr, longint unsigned bound);
    foreach (writes[i])
      if (writes[i].addr == addr && writes[i].seq < bound)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tag_outstanding(logic [5:0] tag);
    foreach (reads[i])
      if (!reads[i].spurious && reads[i].tag == tag)
        return 1'b1;
    return read_active && !current.spurious && current.tag == tag;
  endfunction

  function automatic void push_durable(bit is_line, line_addr_t addr, word_key_t word,
                                       logic [511:0] data);
    longint unsigned due;
    due = cycle + longint'(pick(channel_config[CH].durable_delay_min,
                                channel_config[CH].durable_delay_max));
    if (due < last_due)
      due = last_due;
    last_due = due;
    durable.push_back('{is_line: is_line, addr: addr, word: word, data: data, due_cycle: due});
  endfunction

  function automatic void accept_command();
    line_addr_t addr;
    addr = {ch_cmd_addr, 3'(CH)};
    last_command_cycle[CH] = cycle;
    command_count[CH]++;
    seq++;
    if (ch_cmd_write) begin
      writes.push_back('{addr: ch_cmd_addr, seq: seq, data: '0, beats: 0});
      lines_accepted++;
      return;
    end
    if (tag_outstanding(ch_cmd_tag))
      ime_ref_pkg::fail($sformatf("%s read of %h reuses tag %0d of an outstanding read",
                                  name(), addr, ch_cmd_tag));
    reads.push_back('{addr: ch_cmd_addr, tag: ch_cmd_tag, seq: seq,
                      ready_cycle: cycle + longint'(pick(channel_config[CH].read_latency_min,
                                                         channel_config[CH].read_latency_max)),
                      snapped: 1'b0, spurious: 1'b0, data: '0});
    if (!earlier_write_pending(ch_cmd_addr, seq)) begin
      reads[$].snapped = 1'b1;
      reads[$].data = visible_line(addr);
    end
  endfunction

  // Reads of the line that waited for this write take its data, unless an
  // older write to the line is still open.
  function automatic void complete_write();
    write_entry_t entry;
    line_addr_t addr;
    entry = writes.pop_front();
    addr = {entry.addr, 3'(CH)};
    ime_ref_pkg::channel_write(CH, entry.addr, entry.data);
    line_visible[addr] = entry.data;
    foreach (reads[i])
      if (!reads[i].snapped && reads[i].addr == entry.addr
          && !earlier_write_pending(entry.addr, reads[i].seq)) begin
        reads[i].snapped = 1'b1;
        reads[i].data = visible_line(addr);
      end
    push_durable(1'b1, addr, '0, entry.data);
    last_was_read = 1'b0;
  endfunction

  function automatic void accept_meta();
    word_key_t word;
    word = {ch_meta_addr, 3'(CH)};
    meta_log.push_back('{ch: CH, write: ch_meta_write, word_addr: ch_meta_addr, at: cycle});
    if (ch_meta_write) begin
      ime_ref_pkg::channel_eviction(CH, ch_meta_addr, ch_meta_data);
      word_visible[word] = ch_meta_data;
      push_durable(1'b0, '0, word, {448'd0, ch_meta_data});
      words_accepted++;
      return;
    end
    if (fill_tag_busy[ch_meta_tag])
      ime_ref_pkg::fail($sformatf("%s miss read of word %h reuses miss tag %0d", name(),
                                  ch_meta_addr, ch_meta_tag));
    fill_tag_busy[ch_meta_tag] = 1'b1;
    fills.push_back('{tag: ch_meta_tag, data: visible_word(word),
                      ready_cycle: cycle + longint'(pick(channel_config[CH].fill_latency_min,
                                                         channel_config[CH].fill_latency_max))});
  endfunction

  function automatic int next_read();
    int choice;
    choice = -1;
    if (return_only[CH] == RETURN_NONE)
      return choice;
    foreach (reads[i]) begin
      if (return_only[CH] >= 0 && reads[i].tag != 6'(return_only[CH]))
        continue;
      if (reads[i].snapped && reads[i].ready_cycle <= cycle) begin
        if (choice < 0 || (channel_config[CH].reorder && chance(40)))
          choice = i;
        if (!channel_config[CH].reorder)
          break;
      end
    end
    return choice;
  endfunction

  function automatic void check_hold(bit held, bit valid, bit same, string port);
    if (held && !valid)
      ime_ref_pkg::fail($sformatf("%s %s valid dropped before its transfer", name(), port));
    if (held && !same)
      ime_ref_pkg::fail($sformatf("%s %s payload changed while waiting", name(), port));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      fills.delete();
      durable.delete();
      fill_tag_busy[0] = 1'b0;
      fill_tag_busy[1] = 1'b0;
      fill_real = 1'b0;
      read_active = 1'b0;
      read_beat = 0;
      last_was_read = 1'b0;
      seq = 0;
      last_due = 0;
      lines_accepted = 0;
      words_accepted = 0;
      lines_durable = 0;
      words_durable = 0;
      barrier_open = 1'b0;
      barrier_lines = 0;
      barrier_words = 0;
      cmd_held = 1'b0;
      wdat_held = 1'b0;
      meta_held = 1'b0;
      sync_held = 1'b0;
      write_dir <= 1'b0;
      ch_cmd_ready <= 1'b0;
      ch_rdat_valid <= 1'b0;
      ch_rdat_data <= '0;
      ch_rdat_tag <= '0;
      ch_meta_ready <= 1'b0;
      ch_fill_valid <= 1'b0;
      ch_fill_data <= '0;
      ch_fill_tag <= 1'b0;
      ch_sync_ready <= 1'b0;
    end else begin
      automatic bit rdat_done = ch_rdat_valid && ch_rdat_ready;
      automatic bit wdat_done = ch_wdat_valid && ch_wdat_ready;
      automatic bit fill_done = ch_fill_valid && ch_fill_ready;
      automatic int choice;
      automatic int fill_choice;
      automatic bit want_read;
      automatic bit want_write;
      automatic bit read_locked;
      automatic bit write_locked;

      // PROTOCOL CHECKS
      check_hold(cmd_held, ch_cmd_valid, {ch_cmd_write, ch_cmd_addr, ch_cmd_tag} == cmd_last, "ch_cmd");
      check_hold(wdat_held, ch_wdat_valid, ch_wdat_data == wdat_last, "ch_wdat");
      check_hold(meta_held, ch_meta_valid,
                 {ch_meta_write, ch_meta_addr, ch_meta_tag, ch_meta_data} == meta_last, "ch_meta");
      check_hold(sync_held, ch_sync_valid, 1'b1, "ch_sync");
      cmd_held = ch_cmd_valid && !ch_cmd_ready;
      wdat_held = ch_wdat_valid && !ch_wdat_ready;
      meta_held = ch_meta_valid && !ch_meta_ready;
      sync_held = ch_sync_valid && !ch_sync_ready;
      cmd_last = {ch_cmd_write, ch_cmd_addr, ch_cmd_tag};
      wdat_last = ch_wdat_data;
      meta_last = {ch_meta_write, ch_meta_addr, ch_meta_tag, ch_meta_data};

      if (rdat_done || wdat_done)
        data_beats[CH]++;

      // WRITE DATA
      if (wdat_done) begin
        if (writes.size() == 0)
          ime_ref_pkg::fail($sformatf("%s took a write beat with no write command waiting", name()));
        writes[0].data[128*writes[0].beats +: 128] = ch_wdat_data;
        writes[0].beats++;
        if (writes[0].beats == 4)
          complete_write();
      end

      // COMMANDS
      if (ch_cmd_valid && ch_cmd_ready)
        accept_command();

      // READ RETURN
      if (rdat_done) begin
        if (!current.spurious)
          channel_beat_cycle[CH][read_beat] = cycle;
        if (read_beat == 3) begin
          read_active = 1'b0;
          read_beat = 0;
          last_was_read = 1'b1;
        end else begin
          read_beat++;
        end
      end

      // COUNTER WORDS
      if (ch_meta_valid && ch_meta_ready)
        accept_meta();
      if (fill_done && fill_real) begin
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].tag == ch_fill_tag) begin
            fills.delete(i);
            break;
          end
        fill_tag_busy[ch_fill_tag] = 1'b0;
      end
      if (!ch_fill_valid || fill_done) begin
        ch_fill_valid <= 1'b0;
        fill_real = 1'b0;
        if (inject_fill[CH] && !fill_tag_busy[0]) begin
          inject_fill[CH] = 1'b0;
          ch_fill_valid <= 1'b1;
          ch_fill_tag <= 1'b0;
          ch_fill_data <= 64'hdead_beef_0bad_f00d;
        end else if (fills.size() != 0 && !fill_hold[CH]) begin
          fill_choice = fill_newest_first[CH] ? fills.size() - 1 : 0;
          if (fills[fill_choice].ready_cycle <= cycle) begin
            fill_real = 1'b1;
            ch_fill_valid <= 1'b1;
            ch_fill_tag <= fills[fill_choice].tag;
            ch_fill_data <= fills[fill_choice].data;
          end
        end
      end

      // DRAM COMMIT
      while (durable.size() != 0 && durable[0].due_cycle <= cycle) begin
        durable_entry_t entry;
        entry = durable.pop_front();
        if (entry.is_line) begin
          line_durable[entry.addr] = entry.data;
          lines_durable++;
        end else begin
          word_durable[entry.word] = entry.data[63:0];
          words_durable++;
        end
      end

      // BARRIER
      if (ch_sync_valid && ch_sync_ready) begin
        ch_sync_ready <= 1'b0;
        barrier_open = 1'b0;
        sync_commands[CH] = command_count[CH];
        ime_ref_pkg::check_flushed(CH);
      end else if (ch_sync_valid) begin
        if (!barrier_open) begin
          barrier_open = 1'b1;
          barrier_lines = lines_accepted;
          barrier_words = words_accepted;
        end
        if (lines_durable >= barrier_lines && words_durable >= barrier_words)
          ch_sync_ready <= 1'b1;
      end

      // DATA DIRECTION
      // ch_rdat_valid and ch_wdat_ready are never high together, so the model
      // moves at most one beat a cycle.
      if (ch_rdat_valid && !rdat_done) begin
        write_dir <= 1'b0;
      end else begin
        if (!read_active && inject_return[CH]) begin
          logic [5:0] tag;
          tag = 6'd63;
          while (tag_outstanding(tag))
            tag--;
          if (inject_tag[CH] >= 0)
            tag = 6'(inject_tag[CH]);
          inject_return[CH] = 1'b0;
          current = '{addr: '0, tag: tag, seq: 0, ready_cycle: cycle, snapped: 1'b1,
                      spurious: 1'b1, data: {4{128'hbad0_bad1_bad2_bad3_bad4_bad5_bad6_bad7}}};
          read_active = 1'b1;
          read_beat = 0;
        end
        read_locked = channel_config[CH].direction == DIRECTION_READ_LINE && read_active;
        write_locked = channel_config[CH].direction == DIRECTION_WRITE_LINE && writes.size() != 0
                       && writes[0].beats != 0;
        choice = read_active ? -1 : next_read();
        want_read = read_active || choice >= 0;
        want_write = writes.size() != 0;
        if (write_locked) begin
          want_read = 1'b0;
        end else if (read_locked) begin
          want_write = 1'b0;
        end else if (want_read && want_write) begin
          if (channel_config[CH].reorder)
            want_read = chance(50);
          else if (read_active && read_beat != 0)
            want_read = 1'b1;
          else if (writes[0].beats != 0)
            want_read = 1'b0;
          else if (!ch_wdat_valid)
            want_read = 1'b1;
          else
            want_read = !last_was_read;
          want_write = !want_read;
        end
        if (!read_locked && !write_locked && chance(channel_config[CH].data_idle_pct)) begin
          want_read = 1'b0;
          want_write = 1'b0;
        end

        if (want_read) begin
          if (!read_active) begin
            current = reads[choice];
            reads.delete(choice);
            if (return_only[CH] >= 0)
              return_only[CH] = RETURN_NONE;
            read_active = 1'b1;
            read_beat = 0;
          end
          ch_rdat_valid <= 1'b1;
          ch_rdat_data <= current.data[128*read_beat +: 128];
          ch_rdat_tag <= current.tag;
          write_dir <= 1'b0;
        end else begin
          ch_rdat_valid <= 1'b0;
          write_dir <= want_write;
        end
      end

      ch_cmd_ready <= chance(channel_config[CH].cmd_ready_pct);
      ch_meta_ready <= chance(channel_config[CH].meta_ready_pct);
    end

    // STATE FOR THE TESTS
    channel_busy[CH] = reads.size() != 0 || writes.size() != 0 || fills.size() != 0
                       || read_active || (rst_n && (ch_rdat_valid || ch_fill_valid));
    channel_fill_pending[CH] = fills.size() != 0;
    fills_waiting[CH] = fills.size();
    channel_read_midline[CH] = read_active && read_beat != 0;
    channel_write_midline[CH] = writes.size() != 0 && writes[0].beats != 0;
  end

endmodule
