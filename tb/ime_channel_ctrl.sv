module ime_channel_ctrl (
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

  timeunit 1ns;
  timeprecision 1ps;

  import ime_channel_ref_pkg::*;

  typedef struct {
    logic [41:0] addr;
    logic [5:0] tag;
    longint unsigned seq;
    longint unsigned ready_cycle;
    bit snapped;
    bit stray;
    bit early;                  // sent ahead of the command of its tag
    bit parked;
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
    logic [41:0] addr;
    logic [39:0] word;
    logic [511:0] data;
    longint unsigned due_cycle;
  } durable_entry_t;

  read_entry_t reads [$];
  write_entry_t writes [$];
  fill_entry_t fills [$];
  durable_entry_t durable [$];
  bit miss_tag_busy [2];
  bit fill_real;            // the fill on ch_fill answers a miss read
  bit fill_stray;           // the fill on ch_fill is one of stray_fills

  read_entry_t current;     // read line on ch_rdat
  bit read_active;
  int read_beat;
  bit write_dir;            // ch_wdat_ready for this cycle
  bit last_was_read;
  longint unsigned seq;
  longint unsigned last_due;
  longint unsigned lines_taken;
  longint unsigned words_taken;
  longint unsigned lines_durable;
  longint unsigned words_durable;
  bit barrier_open;
  longint unsigned barrier_lines;
  longint unsigned barrier_words;

  // EARLY RETURN PLAN
  // A read offered on ch_cmd is held while a line with its tag goes out on
  // ch_rdat, and the command is taken stray_lead cycles after that line's
  // first beat. For a lead of 0 the ready follows ch_rdat_ready in the same
  // cycle, which is the only way to meet the first beat's edge exactly.
  typedef enum int {
    EARLY_IDLE,
    EARLY_OWED,       // the read is held, its line not started
    EARLY_SENDING,    // line started, first beat not yet taken
    EARLY_SENT        // first beat taken, the command is still held
  } early_state_t;

  early_state_t early_state;
  logic [5:0] early_tag;
  longint unsigned early_first;
  int early_lead;
  bit early_now;            // the early line's first beat is on ch_rdat with a lead of 0
  bit cmd_ready_next;
  int rdat_idle;

  bit cmd_held;
  bit wdat_held;
  bit meta_held;
  bit sync_held;
  logic [48:0] cmd_last;
  logic [127:0] wdat_last;
  logic [105:0] meta_last;

  assign ch_wdat_ready = write_dir;
  assign ch_cmd_ready = cmd_ready_next | (early_now & ch_rdat_valid & ch_rdat_ready);

  function automatic bit earlier_write_open(logic [41:0] addr, longint unsigned bound);
    foreach (writes[i])
      if (writes[i].addr == addr && writes[i].seq < bound)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tag_outstanding(logic [5:0] tag);
    foreach (reads[i])
      if (!reads[i].stray && reads[i].tag == tag)
        return 1'b1;
    return read_active && !current.stray && current.tag == tag;
  endfunction

  function automatic bit unparked_open();
    foreach (reads[i])
      if (!(reads[i].parked && parked_held))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void push_durable(bit is_line, logic [41:0] addr, logic [39:0] word,
                                       logic [511:0] data);
    longint unsigned due;
    due = cycle + longint'(pick(ctrl.durable_delay_min, ctrl.durable_delay_max));
    if (due < last_due)
      due = last_due;
    last_due = due;
    durable.push_back('{is_line: is_line, addr: addr, word: word, data: data, due_cycle: due});
  endfunction

  function automatic void accept_command();
    take_command(ch_cmd_write, ch_cmd_addr, ch_cmd_tag);
    seq++;
    if (ch_cmd_write) begin
      writes.push_back('{addr: ch_cmd_addr, seq: seq, data: '0, beats: 0});
      lines_taken++;
      return;
    end
    reads.push_back('{addr: ch_cmd_addr, tag: ch_cmd_tag, seq: seq,
                      ready_cycle: cycle + longint'(pick(ctrl.read_latency_min,
                                                         ctrl.read_latency_max)),
                      snapped: 1'b0, stray: 1'b0, early: 1'b0, parked: 1'b0, data: '0});
    if (park_reads > 0) begin
      park_reads--;
      reads[$].parked = 1'b1;
    end
    if (!earlier_write_open(ch_cmd_addr, seq)) begin
      reads[$].snapped = 1'b1;
      reads[$].data = visible_line(ch_cmd_addr);
    end
  endfunction

  // Reads of the line that waited for this write take its data, unless an
  // older write to the line is still open.
  function automatic void complete_write();
    write_entry_t entry;
    entry = writes.pop_front();
    take_write_line(entry.addr, entry.data);
    line_visible[entry.addr] = entry.data;
    foreach (reads[i])
      if (!reads[i].snapped && reads[i].addr == entry.addr
          && !earlier_write_open(entry.addr, reads[i].seq)) begin
        reads[i].snapped = 1'b1;
        reads[i].data = visible_line(entry.addr);
      end
    push_durable(1'b1, entry.addr, '0, entry.data);
    last_was_read = 1'b0;
  endfunction

  function automatic void accept_meta();
    meta_log.push_back('{write: ch_meta_write, word: ch_meta_addr, tag: ch_meta_tag, at: cycle});
    if (ch_meta_write) begin
      take_eviction(ch_meta_addr, ch_meta_data);
      word_visible[ch_meta_addr] = ch_meta_data;
      push_durable(1'b0, '0, ch_meta_addr, {448'd0, ch_meta_data});
      words_taken++;
      return;
    end
    if (miss_tag_busy[ch_meta_tag])
      fail($sformatf("miss read of word %h reuses miss tag %0d", ch_meta_addr, ch_meta_tag));
    miss_tag_busy[ch_meta_tag] = 1'b1;
    fills.push_back('{tag: ch_meta_tag, data: visible_word(ch_meta_addr),
                      ready_cycle: cycle + longint'(pick(ctrl.fill_latency_min,
                                                         ctrl.fill_latency_max))});
  endfunction

  function automatic int next_read();
    int choice;
    choice = -1;
    if (return_only == RETURN_NONE)
      return choice;
    foreach (reads[i]) begin
      if (return_only >= 0 && reads[i].tag != 6'(return_only))
        continue;
      if (reads[i].parked && parked_held)
        continue;
      if (reads[i].snapped && reads[i].ready_cycle <= cycle) begin
        if (choice < 0 || (ctrl.reorder && chance(40)))
          choice = i;
        if (!ctrl.reorder)
          break;
      end
    end
    return choice;
  endfunction

  function automatic void check_hold(bit held, bit valid, bit same, string port);
    if (held && !valid)
      fail($sformatf("%s valid dropped before its transfer", port));
    if (held && !same)
      fail($sformatf("%s payload changed while waiting", port));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      fills.delete();
      durable.delete();
      miss_tag_busy[0] = 1'b0;
      miss_tag_busy[1] = 1'b0;
      fill_real = 1'b0;
      fill_stray = 1'b0;
      early_state = EARLY_IDLE;
      early_tag = '0;
      early_first = 0;
      early_lead = 0;
      early_now <= 1'b0;
      rdat_idle = 0;
      read_active = 1'b0;
      read_beat = 0;
      last_was_read = 1'b0;
      seq = 0;
      last_due = 0;
      lines_taken = 0;
      words_taken = 0;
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
      cmd_ready_next <= 1'b0;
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
      automatic bit cmd_done = ch_cmd_valid && ch_cmd_ready;
      automatic bit early_first_beat = rdat_done && current.early && read_beat == 0;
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
      if (!ch_cmd_ready)
        cmd_ready_low_cycle = cycle;

      if (rdat_done || wdat_done)
        data_beats++;

      // WRITE DATA
      if (wdat_done) begin
        if (writes.size() == 0)
          fail("ch_wdat beat with no write command waiting for data");
        writes[0].data[128*writes[0].beats +: 128] = ch_wdat_data;
        writes[0].beats++;
        if (writes[0].beats == 4)
          complete_write();
      end

      // EARLY RETURN
      if (early_first_beat) begin
        if (early_state != EARLY_SENDING)
          fail("early line's first beat taken with no read held for it");
        early_state = EARLY_SENT;
        early_first = cycle;
      end
      if (cmd_done && early_state != EARLY_IDLE) begin
        if (early_state != EARLY_SENT)
          fail($sformatf("held read of tag %0d taken before its early line", early_tag));
        if (ch_cmd_write || ch_cmd_tag != early_tag)
          fail("the held read changed while waiting");
        stray_lead_seen = int'(cycle - early_first);
        stray_tag_seen = early_tag;
        strays_done++;
        early_state = EARLY_IDLE;
      end

      // COMMANDS
      if (cmd_done)
        accept_command();

      // READ RETURN
      if (rdat_done) begin
        if (read_beat == 3) begin
          if (!current.stray)
            return_done(current.tag);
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
      if (fill_done && fill_stray)
        stray_fills_taken++;
      if (fill_done && fill_real) begin
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].tag == ch_fill_tag) begin
            fills.delete(i);
            break;
          end
        miss_tag_busy[ch_fill_tag] = 1'b0;
      end
      if (!ch_fill_valid || fill_done) begin
        ch_fill_valid <= 1'b0;
        fill_real = 1'b0;
        fill_stray = 1'b0;
        if (stray_fills.size() != 0) begin
          fill_stray = 1'b1;
          ch_fill_valid <= 1'b1;
          ch_fill_tag <= 1'(stray_fills.pop_front());
          ch_fill_data <= 64'hbad5_0f11_bad5_0f11;
        end else if (inject_fill && !miss_tag_busy[0]) begin
          inject_fill = 1'b0;
          ch_fill_valid <= 1'b1;
          ch_fill_tag <= 1'b0;
          ch_fill_data <= 64'hdead_beef_0bad_f00d;
        end else if (fills.size() != 0 && !fill_hold) begin
          fill_choice = fill_newest_first ? fills.size() - 1 : 0;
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
        barrier_done();
      end else if (ch_sync_valid) begin
        if (!barrier_open) begin
          barrier_open = 1'b1;
          barrier_lines = lines_taken;
          barrier_words = words_taken;
          if (writes.size() != 0)
            fail("ch_sync_valid rose while a write line still owes data beats");
          barrier_raised();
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
        if (!read_active && inject_return) begin
          logic [5:0] tag;
          tag = 6'd63;
          while (tag_outstanding(tag) || tag_open[tag])
            tag--;
          if (inject_tag >= 0)
            tag = 6'(inject_tag);
          inject_return = 1'b0;
          current = '{addr: '0, tag: tag, seq: 0, ready_cycle: cycle, snapped: 1'b1,
                      stray: 1'b1, early: 1'b0, parked: 1'b0,
                      data: {4{128'hbad0_bad1_bad2_bad3_bad4_bad5_bad6_bad7}}};
          read_active = 1'b1;
          read_beat = 0;
        end else if (!read_active && early_state == EARLY_OWED && !unparked_open()
                     && rdat_idle >= stray_gap) begin
          // Every read taken before the held one and not parked has been
          // answered, so the early line comes right behind the last of them.
          current = '{addr: '0, tag: early_tag, seq: 0, ready_cycle: cycle, snapped: 1'b1,
                      stray: 1'b1, early: 1'b1, parked: 1'b0,
                      data: {4{128'h5eed_0ea1_5eed_0ea1_5eed_0ea1_5eed_0ea1}}};
          read_active = 1'b1;
          read_beat = 0;
          early_state = EARLY_SENDING;
        end
        read_locked = ctrl.direction == DIRECTION_READ_LINE && read_active;
        write_locked = ctrl.direction == DIRECTION_WRITE_LINE && writes.size() != 0
                       && writes[0].beats != 0;
        choice = read_active ? -1 : next_read();
        want_read = read_active || choice >= 0;
        want_write = writes.size() != 0;
        if (write_locked) begin
          want_read = 1'b0;
        end else if (read_locked) begin
          want_write = 1'b0;
        end else if (want_read && want_write) begin
          if (ctrl.reorder)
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
        if (!read_locked && !write_locked && chance(ctrl.data_idle_pct)) begin
          want_read = 1'b0;
          want_write = 1'b0;
        end

        if (want_read) begin
          if (!read_active) begin
            current = reads[choice];
            reads.delete(choice);
            if (return_only >= 0)
              return_only = RETURN_NONE;
            read_active = 1'b1;
            read_beat = 0;
          end
          ch_rdat_valid <= 1'b1;
          ch_rdat_data <= current.data[128*read_beat +: 128];
          ch_rdat_tag <= current.tag;
          write_dir <= 1'b0;
          early_now <= current.early && read_beat == 0 && early_lead == 0;
        end else begin
          ch_rdat_valid <= 1'b0;
          write_dir <= want_write;
          early_now <= 1'b0;
        end
      end
      rdat_idle = ch_rdat_valid ? 0 : rdat_idle + 1;

      // COMMAND READY
      // In stray mode a command is taken in the cycle after it is first seen
      // offered, so an armed read can be held before its transfer.
      if (stray_mode) begin
        cmd_ready_next <= 1'b0;
        if (early_state == EARLY_IDLE && ch_cmd_valid && !cmd_done) begin
          if (stray_armed && !ch_cmd_write && stray_skip > 0) begin
            stray_skip--;
            cmd_ready_next <= 1'b1;
          end else if (stray_armed && !ch_cmd_write) begin
            stray_armed = 1'b0;
            early_state = EARLY_OWED;
            early_tag = ch_cmd_tag;
            early_lead = stray_lead;
          end else begin
            cmd_ready_next <= 1'b1;
          end
        end
        if (early_state == EARLY_SENT && early_lead > 0
            && cycle + 1 >= early_first + longint'(early_lead))
          cmd_ready_next <= 1'b1;
      end else begin
        cmd_ready_next <= chance(ctrl.cmd_ready_pct);
      end
      if (meta_hold_reads)
        ch_meta_ready <= ch_meta_valid && ch_meta_write && !(ch_meta_valid && ch_meta_ready);
      else
        ch_meta_ready <= chance(ctrl.meta_ready_pct);
    end

    // STATE FOR THE TESTS
    ctrl_busy = reads.size() != 0 || writes.size() != 0 || fills.size() != 0 || read_active
                || (rst_n && (ch_rdat_valid || ch_fill_valid)) || early_state != EARLY_IDLE
                || stray_fills.size() != 0;
    ctrl_fill_pending = fills.size() != 0;
    fills_waiting = fills.size();
    ctrl_read_midline = read_active && read_beat != 0;
    ctrl_write_midline = writes.size() != 0 && writes[0].beats != 0;
  end

endmodule
