package ime_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_PORTS = 4;
  localparam int NUM_CHANNELS = 8;

  typedef logic [44:0] line_addr_t;
  typedef logic [42:0] word_key_t;     // {counter-word address, channel}
  typedef logic [60:0] version_key_t;  // {line address, version index}

  // RUN STATE
  longint unsigned cycle;
  bit failed;
  int key_slots [NUM_CHANNELS];

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int channel_of(line_addr_t addr);
    /* verilator no_inline_task */
    return int'(addr[2:0]);
  endfunction

  function automatic word_key_t word_key(line_addr_t addr);
    /* verilator no_inline_task */
    return {addr[44:5], addr[2:0]};
  endfunction

  function automatic line_addr_t line(int ch, int tag, int set, int select);
    /* verilator no_inline_task */
    return {32'(tag), 8'(set), 2'(select), 3'(ch)};
  endfunction

  function automatic logic [511:0] random_line();
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  function automatic logic [127:0] random_key();
    /* verilator no_inline_task */
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // KEYS
  logic [127:0] key_value [NUM_CHANNELS][16];
  logic [15:0] key_enable [NUM_CHANNELS];

  function automatic bit key_valid(int ch, logic [3:0] key_id);
    return int'(key_id) < key_slots[ch] && key_enable[ch][key_id];
  endfunction

  function automatic void clear_keys();
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      key_enable[ch] = '0;
      for (int k = 0; k < 16; k++)
        key_value[ch][k] = '0;
    end
  endfunction

  // LINE ENCRYPTION
  function automatic logic [511:0] line_keystream(logic [127:0] key, line_addr_t addr,
                                                  logic [15:0] counter);
    /* verilator no_inline_task */
    logic [511:0] stream;
    for (int i = 0; i < 8; i++)
      stream[64*i +: 64] = prince_ref_pkg::prince_encrypt({addr, counter, 3'(i)}, key);
    return stream;
  endfunction

  // CHANNEL DRAM
  // Visible content answers reads at once. Durable content is what survives a
  // core reset, and the channel models move writes into it after a delay.
  logic [511:0] line_visible [line_addr_t];
  logic [511:0] line_durable [line_addr_t];
  logic [63:0] word_visible [word_key_t];
  logic [63:0] word_durable [word_key_t];

  function automatic logic [511:0] default_line(line_addr_t addr);
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = 64'h9e3779b97f4a7c15 * ({19'd0, addr} * 8 + 64'(i) + 1);
    return data;
  endfunction

  function automatic logic [511:0] visible_line(line_addr_t addr);
    return line_visible.exists(addr) ? line_visible[addr] : default_line(addr);
  endfunction

  function automatic logic [511:0] durable_line(line_addr_t addr);
    return line_durable.exists(addr) ? line_durable[addr] : default_line(addr);
  endfunction

  function automatic logic [63:0] visible_word(word_key_t key);
    return word_visible.exists(key) ? word_visible[key] : 64'd0;
  endfunction

  function automatic logic [63:0] durable_word(word_key_t key);
    return word_durable.exists(key) ? word_durable[key] : 64'd0;
  endfunction

  function automatic void preload_counter(line_addr_t addr, logic [15:0] value);
    word_key_t key;
    logic [63:0] word;
    key = word_key(addr);
    word = visible_word(key);
    word[16*addr[4:3] +: 16] = value;
    word_visible[key] = word;
    word_durable[key] = word;
  endfunction

  // LINE VERSIONS
  // Version 0 of a line is its DRAM content when the bench first sees a request
  // to it. Every write that reaches a channel adds a version, in commit order.
  int version_count [line_addr_t];
  logic [511:0] version_cipher [version_key_t];
  logic [15:0] version_counter [version_key_t];
  logic [15:0] line_counter [line_addr_t];

  function automatic void touch_line(line_addr_t addr);
    logic [63:0] word;
    if (version_count.exists(addr))
      return;
    word = visible_word(word_key(addr));
    line_counter[addr] = word[16*addr[4:3] +: 16];
    version_cipher[{addr, 16'd0}] = visible_line(addr);
    version_counter[{addr, 16'd0}] = line_counter[addr];
    version_count[addr] = 1;
  endfunction

  function automatic logic [511:0] version_plain(line_addr_t addr, int version, logic [3:0] key_id);
    version_key_t key;
    key = {addr, 16'(version)};
    return version_cipher[key] ^ line_keystream(key_value[channel_of(addr)][key_id], addr,
                                                version_counter[key]);
  endfunction

  // STATUS MODEL
  bit sts_overflow [NUM_CHANNELS];
  bit sts_warning [NUM_CHANNELS];
  bit sts_key_error [NUM_CHANNELS];
  bit sts_flush_done [NUM_CHANNELS];
  int sts_drop_count [NUM_CHANNELS];
  line_addr_t sts_warn_addr [NUM_CHANNELS];
  logic [3:0] sts_warn_key [NUM_CHANNELS];

  // A clear acts only on what the last STATUS read returned. An overflow, key
  // error or flush done that occurs again after that read survives the clear.
  bit sts_read_valid [NUM_CHANNELS];
  logic [15:0] sts_read_value [NUM_CHANNELS];
  logic [4:0] sts_event_since_read [NUM_CHANNELS];

  localparam int STS_OVERFLOW = 0;
  localparam int STS_WARNING = 1;
  localparam int STS_FLUSH_DONE = 3;
  localparam int STS_KEY_ERROR = 4;

  function automatic void status_event(int ch, int bit_index);
    sts_event_since_read[ch][bit_index] = 1'b1;
    case (bit_index)
      STS_OVERFLOW: sts_overflow[ch] = 1'b1;
      STS_WARNING: sts_warning[ch] = 1'b1;
      STS_FLUSH_DONE: sts_flush_done[ch] = 1'b1;
      default: sts_key_error[ch] = 1'b1;
    endcase
  endfunction

  function automatic void status_read(int ch, logic [15:0] value);
    sts_read_valid[ch] = 1'b1;
    sts_read_value[ch] = value;
    sts_event_since_read[ch] = '0;
  endfunction

  function automatic void clear_status(int ch);
    logic [15:0] seen;
    logic [4:0] kept;
    if (!sts_read_valid[ch])
      return;
    seen = sts_read_value[ch];
    kept = sts_event_since_read[ch];
    if (seen[STS_OVERFLOW] && !kept[STS_OVERFLOW])
      sts_overflow[ch] = 1'b0;
    if (seen[STS_WARNING])
      sts_warning[ch] = 1'b0;
    if (seen[STS_FLUSH_DONE] && !kept[STS_FLUSH_DONE])
      sts_flush_done[ch] = 1'b0;
    if (seen[STS_KEY_ERROR] && !kept[STS_KEY_ERROR])
      sts_key_error[ch] = 1'b0;
    sts_drop_count[ch] -= int'(seen[15:8]);
    sts_read_valid[ch] = 1'b0;
  endfunction

  function automatic void reset_status(int ch);
    sts_overflow[ch] = 1'b0;
    sts_warning[ch] = 1'b0;
    sts_key_error[ch] = 1'b0;
    sts_flush_done[ch] = 1'b0;
    sts_drop_count[ch] = 0;
    sts_warn_addr[ch] = '0;
    sts_warn_key[ch] = '0;
    sts_read_valid[ch] = 1'b0;
    sts_read_value[ch] = '0;
    sts_event_since_read[ch] = '0;
  endfunction

  function automatic logic [15:0] status_word(int ch);
    return {8'(sts_drop_count[ch]), 3'd0, sts_key_error[ch], sts_flush_done[ch], 1'b0,
            sts_warning[ch], sts_overflow[ch]};
  endfunction

  // CHANNEL MODEL SETTINGS
  typedef enum int {
    DIRECTION_FREE = 0,        // any beat may go either way
    DIRECTION_READ_LINE = 1,   // a started read line finishes before any write beat
    DIRECTION_WRITE_LINE = 2   // a started write line finishes before any read beat
  } direction_mode_t;

  typedef struct {
    int cmd_ready_pct;
    int meta_ready_pct;
    int data_idle_pct;
    int read_latency_min;
    int read_latency_max;
    int fill_latency_min;
    int fill_latency_max;
    int durable_delay_min;
    int durable_delay_max;
    bit reorder;
    direction_mode_t direction;
  } channel_config_t;

  channel_config_t channel_config [NUM_CHANNELS];
  bit inject_fill [NUM_CHANNELS];
  bit inject_return [NUM_CHANNELS];
  int inject_tag [NUM_CHANNELS];         // tag of the injected return, or -1 for a free one
  int return_only [NUM_CHANNELS];        // RETURN_ANY, RETURN_NONE or the one tag to return next
  localparam int RETURN_ANY = -1;
  localparam int RETURN_NONE = -2;
  bit fill_hold [NUM_CHANNELS];          // miss reads are answered only once this clears
  bit fill_newest_first [NUM_CHANNELS];

  // CHANNEL MODEL STATE
  bit channel_busy [NUM_CHANNELS];
  bit channel_fill_pending [NUM_CHANNELS];
  int fills_waiting [NUM_CHANNELS];
  bit channel_read_midline [NUM_CHANNELS];
  bit channel_write_midline [NUM_CHANNELS];
  int sync_count [NUM_CHANNELS];
  longint unsigned sync_commands [NUM_CHANNELS];  // line commands taken before the last ch_sync
  longint unsigned sync_cycle [NUM_CHANNELS];     // cycle of the last ch_sync transfer
  longint unsigned last_command_cycle [NUM_CHANNELS];
  longint unsigned command_count [NUM_CHANNELS];
  longint unsigned data_beats [NUM_CHANNELS];
  longint unsigned port_blocked [NUM_PORTS];
  bit port_busy [NUM_PORTS];           // a command offered or write data still to send

  typedef struct {
    int ch;
    bit write;
    logic [39:0] word_addr;
    longint unsigned at;
  } meta_event_t;

  meta_event_t meta_log [$];
  logic [15:0] evicted_counter [line_addr_t];     // last counter of the line sent on ch_meta
  longint unsigned evicted_cycle [line_addr_t];

  function automatic void channel_steady(int ch);
    channel_config[ch] = '{cmd_ready_pct: 100, meta_ready_pct: 100, data_idle_pct: 0,
                           read_latency_min: 16, read_latency_max: 16,
                           fill_latency_min: 20, fill_latency_max: 20,
                           durable_delay_min: 20, durable_delay_max: 20,
                           reorder: 1'b0, direction: DIRECTION_FREE};
  endfunction

  function automatic void channel_random(int ch, direction_mode_t direction);
    channel_config[ch] = '{cmd_ready_pct: 70, meta_ready_pct: 70, data_idle_pct: 15,
                           read_latency_min: 4, read_latency_max: 60,
                           fill_latency_min: 4, fill_latency_max: 80,
                           durable_delay_min: 2, durable_delay_max: 90,
                           reorder: 1'b1, direction: direction};
  endfunction

  // FABRIC OPERATIONS
  typedef struct {
    bit write;
    line_addr_t addr;
    logic [3:0] key_id;
    logic [511:0] plain;
    int gap_before;   // idle cycles before the command is offered
    int data_delay;   // cycles from the command offer to write beat 0
    int beat_gap;     // idle cycles between write beats 0 and 1
    int tag;          // nonzero: latency recorded under this tag
  } fabric_op_t;

  fabric_op_t fabric_queue [NUM_PORTS][$];
  int rsp_ready_pct [NUM_PORTS];
  int wdat_stall_pct [NUM_PORTS];

  // WRITE RECORDS
  typedef struct {
    int port;
    line_addr_t addr;
    logic [3:0] key_id;
    logic [511:0] plain;
    int version;
    longint unsigned taken_cycle;
    longint unsigned channel_cycle;   // last ch_wdat beat of the line
  } write_record_t;

  write_record_t write_records [int];
  int pending_writes [NUM_PORTS][$];
  int last_write_seq [logic [46:0]];
  int next_seq;

  // READ RECORDS
  typedef struct {
    int port;
    logic [7:0] id;
    line_addr_t addr;
    logic [3:0] key_id;
    bit key_ok;
    int floor_version;
    int own_write_seq;
    int tag;
    bit beat0_seen;
    logic [255:0] beat0_data;
    longint unsigned taken_cycle;
    longint unsigned beat0_cycle;
  } read_record_t;

  read_record_t read_records [int];
  int read_by_id [logic [9:0]];

  // MEASUREMENTS
  longint unsigned lines_completed;
  longint unsigned reads_completed;
  longint unsigned writes_taken;
  longint unsigned writes_checked;
  longint unsigned evictions_checked;
  longint unsigned errors_checked;
  longint unsigned tag_latency [int];
  longint unsigned tag_done_cycle [int];
  longint unsigned channel_beat_cycle [NUM_CHANNELS][4];
  int latency_channel;
  int max_beat_latency;

  function automatic int outstanding_reads(int port);
    int count;
    count = 0;
    foreach (read_records[seq])
      if (read_records[seq].port == port)
        count++;
    return count;
  endfunction

  function automatic bit id_busy(int port, logic [7:0] id);
    return read_by_id.exists({2'(port), id});
  endfunction

  function automatic bit quiet();
    if (read_records.size() != 0)
      return 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (pending_writes[p].size() != 0 || fabric_queue[p].size() != 0 || port_busy[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // FABRIC SIDE
  function automatic void fabric_request(int port, bit write, line_addr_t addr,
                                         logic [3:0] key_id, logic [7:0] id,
                                         logic [511:0] plain, int tag);
    int ch;
    int seq;
    bit ok;
    ch = channel_of(addr);
    ok = key_valid(ch, key_id);
    seq = next_seq++;
    if (!ok)
      status_event(ch, STS_KEY_ERROR);
    if (ok)
      touch_line(addr);

    if (write) begin
      if (!ok)
        return;
      write_records[seq] = '{port: port, addr: addr, key_id: key_id, plain: plain,
                             version: -1, taken_cycle: cycle, channel_cycle: 0};
      pending_writes[port].push_back(seq);
      last_write_seq[{2'(port), addr}] = seq;
      return;
    end

    if (id_busy(port, id))
      fail($sformatf("port %0d reused read id %0d", port, id));
    read_records[seq] = '{port: port, id: id, addr: addr, key_id: key_id, key_ok: ok,
                          floor_version: ok ? version_count[addr] - 1 : 0,
                          own_write_seq: last_write_seq.exists({2'(port), addr}) ?
                                         last_write_seq[{2'(port), addr}] : -1,
                          tag: tag, beat0_seen: 1'b0, beat0_data: '0,
                          taken_cycle: cycle, beat0_cycle: 0};
    read_by_id[{2'(port), id}] = seq;
  endfunction

  function automatic void fabric_write_taken();
    lines_completed++;
    writes_taken++;
  endfunction

  function automatic void fabric_response(int port, logic [7:0] id, bit beat, bit err,
                                          logic [255:0] data);
    int seq;
    int low;
    bit found;
    string where;
    read_record_t rec;
    if (!read_by_id.exists({2'(port), id}))
      fail($sformatf("port %0d returned beat %0d for id %0d with no read outstanding",
                     port, beat, id));
    seq = read_by_id[{2'(port), id}];
    rec = read_records[seq];
    where = $sformatf("port %0d id %0d read of line %h key %0d beat %0d",
                      port, id, rec.addr, rec.key_id, beat);

    if (beat == 1'b0 && rec.beat0_seen)
      fail({where, ": beat 0 returned twice"});
    if (beat == 1'b1 && !rec.beat0_seen)
      fail({where, ": beat 1 before beat 0"});

    if (!rec.key_ok) begin
      errors_checked++;
      if (!err || data != '0)
        fail($sformatf("%s: invalid key expects err 1 and data 0, got err %0d data %h",
                       where, err, data));
    end else begin
      if (err)
        fail({where, ": err set for a valid key"});
      low = rec.floor_version;
      if (rec.own_write_seq >= 0) begin
        if (!write_records.exists(rec.own_write_seq) ||
            write_records[rec.own_write_seq].version < 0)
          fail({where, ": returned before the port's earlier write reached the channel"});
        if (write_records[rec.own_write_seq].version > low)
          low = write_records[rec.own_write_seq].version;
      end
      found = 1'b0;
      for (int v = low; v < version_count[rec.addr] && !found; v++) begin
        logic [511:0] expected;
        expected = version_plain(rec.addr, v, rec.key_id);
        if (beat == 1'b0)
          found = expected[255:0] == data;
        else
          found = expected[255:0] == rec.beat0_data && expected[511:256] == data;
      end
      if (!found) begin
        logic [511:0] expected;
        expected = version_plain(rec.addr, version_count[rec.addr] - 1, rec.key_id);
        fail($sformatf("%s: data %h matches no version %0d..%0d (latest %h)", where, data,
                       low, version_count[rec.addr] - 1, beat ? expected[511:256] : expected[255:0]));
      end
    end

    if (beat == 1'b0) begin
      read_records[seq].beat0_seen = 1'b1;
      read_records[seq].beat0_data = data;
      read_records[seq].beat0_cycle = cycle;
      if (latency_channel == channel_of(rec.addr))
        max_beat_latency = max_latency(max_beat_latency,
                                       int'(cycle - channel_beat_cycle[latency_channel][0]));
      return;
    end

    if (latency_channel == channel_of(rec.addr))
      max_beat_latency = max_latency(max_beat_latency,
                                     int'(cycle - channel_beat_cycle[latency_channel][2]));
    if (rec.tag != 0) begin
      tag_latency[rec.tag] = cycle - rec.taken_cycle;
      tag_done_cycle[rec.tag] = cycle;
    end
    read_records.delete(seq);
    read_by_id.delete({2'(port), id});
    lines_completed++;
    reads_completed++;
  endfunction

  function automatic int max_latency(int a, int b);
    /* verilator no_inline_task */
    return a > b ? a : b;
  endfunction

  // CHANNEL SIDE
  function automatic void channel_write(int ch, logic [41:0] local_addr, logic [511:0] cipher);
    line_addr_t addr;
    logic [15:0] counter;
    int match_port;
    int match_index;
    int seq;
    int version;
    addr = {local_addr, 3'(ch)};
    if (!version_count.exists(addr))
      fail($sformatf("channel %0d wrote line %h that no fabric write named", ch, addr));
    counter = line_counter[addr] + 16'd1;

    match_port = -1;
    match_index = -1;
    for (int p = 0; p < NUM_PORTS && match_port < 0; p++) begin
      for (int i = 0; i < pending_writes[p].size(); i++) begin
        write_record_t rec;
        rec = write_records[pending_writes[p][i]];
        if (rec.addr == addr) begin
          if ((rec.plain ^ line_keystream(key_value[ch][rec.key_id], addr, counter)) == cipher) begin
            match_port = p;
            match_index = i;
          end
          break;
        end
      end
    end

    if (match_port < 0) begin
      string detail;
      detail = "";
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (pending_writes[p][i]) begin
          write_record_t rec;
          rec = write_records[pending_writes[p][i]];
          if (rec.addr == addr) begin
            for (int delta = -3; delta <= 3; delta++) begin
              logic [15:0] guess;
              guess = counter + 16'(delta);
              if ((rec.plain ^ line_keystream(key_value[ch][rec.key_id], addr, guess)) == cipher)
                detail = $sformatf("%s; port %0d write matches with counter %h", detail, p, guess);
            end
            if (detail == "")
              detail = $sformatf("%s; port %0d write key %0d plain %h", detail, p, rec.key_id,
                                 rec.plain[127:0]);
            break;
          end
        end
      fail($sformatf("channel %0d write line %h with counter %h matches no pending write%s",
                     ch, addr, counter, detail));
    end

    seq = pending_writes[match_port][match_index];
    pending_writes[match_port].delete(match_index);
    version = version_count[addr];
    write_records[seq].version = version;
    write_records[seq].channel_cycle = cycle;
    version_cipher[{addr, 16'(version)}] = cipher;
    version_counter[{addr, 16'(version)}] = counter;
    version_count[addr] = version + 1;
    line_counter[addr] = counter;
    writes_checked++;

    if (counter == 16'h0000)
      status_event(ch, STS_OVERFLOW);
    if (counter >= 16'hc000) begin
      if (!sts_warning[ch]) begin
        sts_warn_addr[ch] = addr;
        sts_warn_key[ch] = write_records[seq].key_id;
      end
      status_event(ch, STS_WARNING);
    end
  endfunction

  function automatic int pending_count(line_addr_t addr);
    int count;
    count = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (pending_writes[p][i])
        if (write_records[pending_writes[p][i]].addr == addr)
          count++;
    return count;
  endfunction

  // An eviction can carry bumps of writes that the intake has committed but
  // whose lines have not yet reached ch_cmd, so each counter may lead the
  // model by up to the number of writes still pending to that line.
  function automatic void channel_eviction(int ch, logic [39:0] word_addr, logic [63:0] data);
    evictions_checked++;
    for (int s = 0; s < 4; s++) begin
      line_addr_t addr;
      logic [15:0] value;
      logic [15:0] lead;
      addr = {word_addr, 2'(s), 3'(ch)};
      value = data[16*s +: 16];
      evicted_counter[addr] = value;
      evicted_cycle[addr] = cycle;
      if (version_count.exists(addr)) begin
        lead = value - line_counter[addr];
        if (int'(lead) > pending_count(addr))
          fail($sformatf("channel %0d evicted counter %h for line %h, model %h with %0d pending",
                         ch, value, addr, line_counter[addr], pending_count(addr)));
      end else begin
        logic [63:0] stored;
        stored = visible_word({word_addr, 3'(ch)});
        if (value != stored[16*s +: 16])
          fail($sformatf("channel %0d evicted counter %h for untouched line %h, DRAM holds %h",
                         ch, value, addr, stored[16*s +: 16]));
      end
    end
  endfunction

  function automatic void check_flushed(int ch);
    sync_count[ch]++;
    sync_cycle[ch] = cycle;
    status_event(ch, STS_FLUSH_DONE);
    foreach (line_counter[addr]) begin
      logic [63:0] word;
      if (channel_of(addr) != ch)
        continue;
      word = durable_word(word_key(addr));
      if (word[16*addr[4:3] +: 16] != line_counter[addr])
        fail($sformatf("channel %0d barrier done but DRAM counter of line %h is %h, model %h",
                       ch, addr, word[16*addr[4:3] +: 16], line_counter[addr]));
    end
  endfunction

  // BENCH START
  // Every scalar is set here because a run may start from random state.
  function automatic void init_model();
    cycle = 0;
    failed = 1'b0;
    next_seq = 0;
    lines_completed = 0;
    reads_completed = 0;
    writes_taken = 0;
    writes_checked = 0;
    evictions_checked = 0;
    errors_checked = 0;
    latency_channel = -1;
    max_beat_latency = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_pct[p] = 100;
      wdat_stall_pct[p] = 0;
      port_busy[p] = 1'b0;
      port_blocked[p] = 0;
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      key_slots[ch] = 0;
      channel_steady(ch);
      inject_fill[ch] = 1'b0;
      inject_return[ch] = 1'b0;
      inject_tag[ch] = -1;
      return_only[ch] = RETURN_ANY;
      fill_hold[ch] = 1'b0;
      fill_newest_first[ch] = 1'b0;
      fills_waiting[ch] = 0;
      channel_busy[ch] = 1'b0;
      channel_fill_pending[ch] = 1'b0;
      channel_read_midline[ch] = 1'b0;
      channel_write_midline[ch] = 1'b0;
      sync_count[ch] = 0;
      sync_commands[ch] = 0;
      sync_cycle[ch] = 0;
      last_command_cycle[ch] = 0;
      command_count[ch] = 0;
      data_beats[ch] = 0;
      for (int b = 0; b < 4; b++)
        channel_beat_cycle[ch][b] = 0;
    end
    line_visible.delete();
    line_durable.delete();
    word_visible.delete();
    word_durable.delete();
    core_reset();
  endfunction

  // CORE RESET
  // Visible DRAM falls back to durable, and every request in flight is lost.
  function automatic void core_reset();
    line_visible = line_durable;
    word_visible = word_durable;
    version_count.delete();
    version_cipher.delete();
    version_counter.delete();
    line_counter.delete();
    write_records.delete();
    read_records.delete();
    read_by_id.delete();
    last_write_seq.delete();
    evicted_counter.delete();
    evicted_cycle.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      pending_writes[p].delete();
      fabric_queue[p].delete();
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      reset_status(ch);
    clear_keys();
  endfunction

  // REGISTER MAP
  localparam int STOP_TOP = 8;
  localparam int REG_SUMMARY = 'h000;
  localparam int REG_IDLE = 'h001;
  localparam int REG_KEY_ENABLE = 'h010;
  localparam int REG_CONTROL = 'h011;
  localparam int REG_STATUS = 'h012;
  localparam int REG_WARN_ADDR0 = 'h013;
  localparam int REG_WARN_ADDR1 = 'h014;
  localparam int REG_WARN_ADDR2 = 'h015;
  localparam int REG_WARN_KEY = 'h016;
  localparam int REG_SLOTS = 'h017;
  localparam int ST_DONE = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_WRITE_ONLY = 2;
  localparam int ST_ANY = -1;
  localparam int ST_LOST = -2;  // the packet was in flight at a ring reset

  // RING BOOK
  // Requests and their expected answers are kept in a class because Verilator
  // copies a module or package routine into each of its call sites, and a class
  // method is compiled once.
  typedef struct {
    int handle;
    bit read;
    int register;
    int status;         // expected status, or ST_ANY
    bit pass;           // addressed to no stop, so it comes back unchanged
    int length;
    logic [15:0] flits [9];
  } ring_expect_t;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE_RSP = 2;
  localparam int KIND_READ_RSP = 3;

  class ring_book;
    ring_expect_t expected [16][$];
    logic [16:0] tx_flits [$];   // {first, data}
    int next_handle;
    int result_status [int];
    logic [15:0] result_data [int];
    ring_expect_t rx_expect;
    bit rx_busy;
    int rx_count;
    logic [15:0] rx_flits [9];

    function new();
      next_handle = 1;
    endfunction

    function int send(int stop, bit read, int register, logic [127:0] data, int status);
      ring_expect_t entry;
      int data_flits;
      data_flits = read ? 0 : (stop < 8 && register <= 'h00e ? 8 : 1);
      entry.handle = next_handle++;
      entry.read = read;
      entry.register = register;
      entry.status = status;
      entry.pass = stop > 8;
      entry.length = entry.pass ? 1 + data_flits : (read ? 3 : 2);
      entry.flits[0] = {read ? 2'(KIND_READ) : 2'(KIND_WRITE), 4'(stop), 10'(register)};
      for (int i = 0; i < data_flits; i++)
        entry.flits[1 + i] = data[16*i +: 16];
      tx_flits.push_back({1'b1, entry.flits[0]});
      for (int i = 0; i < data_flits; i++)
        tx_flits.push_back({1'b0, data[16*i +: 16]});
      expected[stop].push_back(entry);
      return entry.handle;
    endfunction

    function void send_raw(bit first, logic [15:0] flit);
      tx_flits.push_back({first, flit});
    endfunction

    function bit done(int handle);
      return result_status.exists(handle);
    endfunction

    function bit idle();
      if (tx_flits.size() != 0 || rx_busy)
        return 1'b0;
      for (int s = 0; s < 16; s++)
        if (expected[s].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void clear();
      tx_flits.delete();
      for (int s = 0; s < 16; s++)
        while (expected[s].size() != 0) begin
          ring_expect_t entry;
          entry = expected[s].pop_front();
          result_status[entry.handle] = ST_LOST;
          result_data[entry.handle] = '0;
        end
      rx_busy = 1'b0;
      rx_count = 0;
    endfunction

    function void finish_packet();
      int kind;
      int status;
      kind = int'(rx_flits[0][15:14]);
      if (rx_expect.pass) begin
        for (int i = 0; i < rx_expect.length; i++)
          if (rx_flits[i] != rx_expect.flits[i])
            fail($sformatf("ring: packet to stop %0d flit %0d came back as %h, sent %h",
                           rx_flits[0][13:10], i, rx_flits[i], rx_expect.flits[i]));
        result_status[rx_expect.handle] = 0;
        result_data[rx_expect.handle] = '0;
        return;
      end
      if (kind != (rx_expect.read ? KIND_READ_RSP : KIND_WRITE_RSP))
        fail($sformatf("ring: stop %0d register %h answered with kind %0d", rx_flits[0][13:10],
                       rx_expect.register, kind));
      if (int'(rx_flits[0][9:0]) != rx_expect.register)
        fail($sformatf("ring: stop %0d answered register %h for a request to %h",
                       rx_flits[0][13:10], rx_flits[0][9:0], rx_expect.register));
      status = int'(rx_flits[1]);
      if (status > 2 || (rx_expect.status != ST_ANY && status != rx_expect.status))
        fail($sformatf("ring: stop %0d %s register %h status %0d, expected %0d",
                       rx_flits[0][13:10], rx_expect.read ? "read" : "write",
                       rx_expect.register, status, rx_expect.status));
      result_status[rx_expect.handle] = status;
      result_data[rx_expect.handle] = rx_expect.read ? rx_flits[2] : 16'd0;
      if (rx_expect.read && rx_expect.register == REG_STATUS && status == ST_DONE
          && int'(rx_flits[0][13:10]) < NUM_CHANNELS)
        status_read(int'(rx_flits[0][13:10]), rx_flits[2]);
    endfunction

    function void receive(bit first, logic [15:0] flit);
      if (first) begin
        int stop;
        stop = int'(flit[13:10]);
        if (rx_busy)
          fail($sformatf("ring: response cut short after %0d flits", rx_count));
        if (expected[stop].size() == 0)
          fail($sformatf("ring: unexpected packet %h from stop %0d", flit, stop));
        rx_expect = expected[stop].pop_front();
        rx_busy = 1'b1;
        rx_count = 0;
      end else if (!rx_busy) begin
        fail($sformatf("ring: flit %h outside a packet", flit));
      end
      rx_flits[rx_count] = flit;
      rx_count++;
      if (rx_count == rx_expect.length) begin
        finish_packet();
        rx_busy = 1'b0;
      end
    endfunction
  endclass

  ring_book ring = new();

  // BENCH OPERATIONS
  // The blocking steps are static class tasks for the same reason. They wait
  // on clk_rise, which the testbench triggers at every rising clk edge.
  event clk_rise;

  class ops;
    static function void op_read(int port, line_addr_t addr, logic [3:0] key_id = 0,
                                 int tag = 0, int gap = 0);
      fabric_queue[port].push_back('{write: 1'b0, addr: addr, key_id: key_id, plain: '0,
                                     gap_before: gap, data_delay: 0, beat_gap: 0, tag: tag});
    endfunction

    static function void op_write(int port, line_addr_t addr, logic [3:0] key_id,
                                  logic [511:0] plain, int data_delay = 0, int beat_gap = 0,
                                  int gap = 0);
      fabric_queue[port].push_back('{write: 1'b1, addr: addr, key_id: key_id, plain: plain,
                                     gap_before: gap, data_delay: data_delay,
                                     beat_gap: beat_gap, tag: 0});
    endfunction

    static function bit any_channel_busy();
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (channel_busy[c])
          return 1'b1;
      return 1'b0;
    endfunction

    static function string open_work();
      string text;
      text = $sformatf("%0d reads open, writes pending", read_records.size());
      for (int p = 0; p < NUM_PORTS; p++)
        text = $sformatf("%s %0d", text, pending_writes[p].size());
      text = {text, ", queued"};
      for (int p = 0; p < NUM_PORTS; p++)
        text = $sformatf("%s %0d", text, fabric_queue[p].size());
      foreach (read_records[seq]) begin
        text = $sformatf("%s; oldest read port %0d id %0d line %h taken at %0d", text,
                         read_records[seq].port, read_records[seq].id, read_records[seq].addr,
                         read_records[seq].taken_cycle);
        break;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        if (pending_writes[p].size() != 0) begin
          text = $sformatf("%s; oldest write port %0d line %h taken at %0d", text, p,
                           write_records[pending_writes[p][0]].addr,
                           write_records[pending_writes[p][0]].taken_cycle);
          break;
        end
      return text;
    endfunction

    static task clock(int count = 1);
      repeat (count) @(clk_rise);
    endtask

    static task wait_quiet(int limit = 20000);
      longint unsigned start;
      start = cycle;
      while (!(quiet() && !any_channel_busy() && ring.idle())) begin
        @(clk_rise);
        if (cycle - start > longint'(limit))
          fail($sformatf("traffic still open after %0d cycles: %s", limit, open_work()));
      end
      repeat (4) @(clk_rise);
    endtask

    static task wait_ring_done(int handle, int limit = 4000);
      longint unsigned start;
      start = cycle;
      while (!ring.done(handle)) begin
        @(clk_rise);
        if (cycle - start > longint'(limit))
          fail($sformatf("ring request %0d not answered within %0d cycles", handle, limit));
      end
    endtask

    static task wait_fill_pending(int ch);
      longint unsigned start;
      start = cycle;
      while (!channel_fill_pending[ch]) begin
        @(clk_rise);
        if (cycle - start > 2000)
          fail($sformatf("channel %0d never sent the expected miss read", ch));
      end
    endtask

    static task ring_write(int stop, int register, logic [127:0] data, int status = ST_DONE);
      int handle;
      handle = ring.send(stop, 1'b0, register, data, status);
      wait_ring_done(handle);
    endtask

    static task ring_read(int stop, int register, output logic [15:0] data,
                          input int status = ST_DONE);
      int handle;
      handle = ring.send(stop, 1'b1, register, '0, status);
      wait_ring_done(handle);
      data = ring.result_data[handle];
    endtask

    static task wait_flush(int ch, int syncs_before, int limit = 8000);
      logic [15:0] value;
      longint unsigned start;
      start = cycle;
      do begin
        ring_read(ch, REG_STATUS, value);
        if (cycle - start > longint'(limit))
          fail($sformatf("channel %0d flush not done after %0d cycles", ch, limit));
      end while (!value[3] || value[2]);
      if (sync_count[ch] == syncs_before)
        fail($sformatf("channel %0d reports flush done without a ch_sync transfer", ch));
    endtask

    static task wait_commands(int ch, longint unsigned count, int limit = 3000);
      longint unsigned start;
      start = cycle;
      while (command_count[ch] < count) begin
        @(clk_rise);
        if (cycle - start > longint'(limit))
          fail($sformatf("channel %0d took %0d line commands, expected %0d within %0d cycles", ch,
                         command_count[ch], count, limit));
      end
    endtask

    // The injected line is taken whole before the next one is offered.
    static task inject_returns(int ch, int first_tag, int count);
      for (int tag = first_tag; tag < first_tag + count; tag++) begin
        inject_tag[ch] = tag;
        inject_return[ch] = 1'b1;
        @(clk_rise);
        while (inject_return[ch] || channel_busy[ch])
          @(clk_rise);
      end
      inject_tag[ch] = -1;
    endtask

    static task wait_fills(int count, int limit = 3000);
      longint unsigned start;
      start = cycle;
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        while (fills_waiting[ch] < count) begin
          @(clk_rise);
          if (cycle - start > longint'(limit))
            fail($sformatf("channel %0d has %0d miss reads waiting, expected %0d", ch,
                           fills_waiting[ch], count));
        end
    endtask

    // SET-UP OVER THE RING
    static task read_slots();
      int handle [NUM_CHANNELS];
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        handle[ch] = ring.send(ch, 1'b1, REG_SLOTS, '0, ST_DONE);
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        wait_ring_done(handle[ch]);
        key_slots[ch] = int'(ring.result_data[handle[ch]]);
        if (key_slots[ch] < 4 || key_slots[ch] > 15)
          fail($sformatf("channel %0d SLOTS reads %0d, outside 4 to 15", ch, key_slots[ch]));
        if (key_slots[ch] != key_slots[0])
          fail($sformatf("channel %0d SLOTS reads %0d, channel 0 %0d", ch, key_slots[ch],
                         key_slots[0]));
      end
    endtask

    // A stop holds the packets behind it while its bridge works, so the writes
    // go to the farthest channel first and the bridges work side by side.
    static task load_keys(logic [15:0] mask = 16'h0003);
      int handles [$];
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        for (int slot = 0; slot < 16; slot++)
          if (mask[slot])
            key_value[ch][slot] = random_key();
      for (int slot = 0; slot < 16; slot++)
        if (mask[slot])
          for (int ch = NUM_CHANNELS - 1; ch >= 0; ch--)
            handles.push_back(ring.send(ch, 1'b0, slot, key_value[ch][slot], ST_DONE));
      for (int ch = NUM_CHANNELS - 1; ch >= 0; ch--) begin
        handles.push_back(ring.send(ch, 1'b0, REG_KEY_ENABLE, 128'(mask), ST_DONE));
        key_enable[ch] = mask;
      end
      foreach (handles[i])
        wait_ring_done(handles[i], 20000);
    endtask

    static task write_key(int ch, int slot, logic [127:0] key);
      ring_write(ch, slot, key);
      key_value[ch][slot] = key;
    endtask

    static task set_enable(int ch, logic [15:0] mask);
      ring_write(ch, REG_KEY_ENABLE, 128'(mask));
      key_enable[ch] = mask;
    endtask

    // REGISTER CHECKS
    static task check_status(int ch);
      logic [15:0] value;
      ring_read(ch, REG_STATUS, value);
      if (value != status_word(ch))
        fail($sformatf("channel %0d STATUS reads %h, model %h", ch, value, status_word(ch)));
    endtask

    static task check_status_all();
      int handles [NUM_CHANNELS];
      logic [15:0] value;
      for (int ch = 0; ch < NUM_CHANNELS; ch++)
        handles[ch] = ring.send(ch, 1'b1, REG_STATUS, '0, ST_DONE);
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        wait_ring_done(handles[ch]);
        value = ring.result_data[handles[ch]];
        if (value != status_word(ch))
          fail($sformatf("channel %0d STATUS reads %h, model %h", ch, value, status_word(ch)));
      end
    endtask

    static task check_warn(int ch);
      logic [15:0] value [4];
      ring_read(ch, REG_WARN_ADDR0, value[0]);
      ring_read(ch, REG_WARN_ADDR1, value[1]);
      ring_read(ch, REG_WARN_ADDR2, value[2]);
      ring_read(ch, REG_WARN_KEY, value[3]);
      if ({value[2][12:0], value[1], value[0]} != sts_warn_addr[ch]
          || value[3][3:0] != sts_warn_key[ch])
        fail($sformatf("channel %0d WARN_ADDR %h key %0d, model %h key %0d", ch,
                       {value[2][12:0], value[1], value[0]}, value[3][3:0], sts_warn_addr[ch],
                       sts_warn_key[ch]));
    endtask

    // Every channel is asked at once, and each stop answers its own requests in order.
    static task check_warn_all();
      int handles [NUM_CHANNELS][6];
      logic [15:0] value [6];
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        handles[ch][0] = ring.send(ch, 1'b1, REG_WARN_ADDR0, '0, ST_DONE);
        handles[ch][1] = ring.send(ch, 1'b1, REG_WARN_ADDR1, '0, ST_DONE);
        handles[ch][2] = ring.send(ch, 1'b1, REG_WARN_ADDR2, '0, ST_DONE);
        handles[ch][3] = ring.send(ch, 1'b1, REG_WARN_KEY, '0, ST_DONE);
        handles[ch][4] = ring.send(ch, 1'b1, REG_STATUS, '0, ST_DONE);
        handles[ch][5] = ring.send(ch, 1'b1, 'h005, '0, ST_ANY);
      end
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        for (int i = 0; i < 6; i++) begin
          wait_ring_done(handles[ch][i]);
          value[i] = ring.result_data[handles[ch][i]];
        end
        if ({value[2][12:0], value[1], value[0]} != sts_warn_addr[ch]
            || value[3][3:0] != sts_warn_key[ch])
          fail($sformatf("channel %0d WARN_ADDR %h key %0d, model %h key %0d", ch,
                         {value[2][12:0], value[1], value[0]}, value[3][3:0], sts_warn_addr[ch],
                         sts_warn_key[ch]));
        if (value[4] != status_word(ch))
          fail($sformatf("channel %0d STATUS reads %h, model %h", ch, value[4], status_word(ch)));
        if (ring.result_status[handles[ch][5]] == ST_DONE)
          fail($sformatf("channel %0d read of key register 5 answered done", ch));
      end
    endtask

    static task check_summary();
      logic [15:0] value;
      logic [15:0] expected;
      ring_read(STOP_TOP, REG_SUMMARY, value);
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        expected[ch] = sts_overflow[ch];
        expected[8 + ch] = sts_warning[ch];
      end
      if (value != expected)
        fail($sformatf("SUMMARY reads %h, model %h", value, expected));
    endtask

    // TRAFFIC
    // Lines are shared by all ports and fall on eight sets with several tags, so
    // ports race on lines and the counter cache misses and evicts.
    static function void random_traffic(int count, int exclude_ch = -1, int tags = 2,
                                        int write_pct = 35, int invalid_pct = 6,
                                        bit delays = 1'b1);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n < count; n++) begin
          int ch;
          line_addr_t addr;
          logic [3:0] key_id;
          do
            ch = int'($urandom_range(NUM_CHANNELS - 1));
          while (ch == exclude_ch);
          addr = line(ch, int'($urandom_range(tags - 1)), 100 + int'($urandom_range(7)),
                      int'($urandom_range(3)));
          key_id = 4'($urandom_range(1));
          if (int'($urandom_range(99)) < invalid_pct)
            key_id = $urandom_range(1) != 0 ? 4'd15 : 4'd5;
          if (int'($urandom_range(99)) < write_pct)
            op_write(p, addr, key_id, random_line(), delays ? int'($urandom_range(12)) : 0,
                     delays ? int'($urandom_range(6)) : 0, delays ? int'($urandom_range(3)) : 0);
          else
            op_read(p, addr, key_id, 0, delays ? int'($urandom_range(3)) : 0);
        end
    endfunction

    // META ACCESS ORDER
    static function void expect_meta(int ch, int set, logic [39:0] words [], bit writes []);
      int index;
      index = 0;
      foreach (meta_log[i])
        if (meta_log[i].ch == ch && meta_log[i].word_addr[7:0] == 8'(set))
          $display("channel %0d set %0d: cycle %0d %s word %h", ch, set, meta_log[i].at,
                   meta_log[i].write ? "eviction" : "miss read", meta_log[i].word_addr);
      foreach (meta_log[i])
        if (meta_log[i].ch == ch && meta_log[i].word_addr[7:0] == 8'(set)) begin
          if (index >= words.size() || meta_log[i].word_addr != words[index]
              || meta_log[i].write != writes[index])
            fail($sformatf("channel %0d set %0d ch_meta access %0d is %s of word %h, expected %s of %h",
                           ch, set, index, meta_log[i].write ? "eviction" : "miss read",
                           meta_log[i].word_addr,
                           index < words.size() && writes[index] ? "eviction" : "miss read",
                           index < words.size() ? words[index] : 40'd0));
          index++;
        end
      if (index != words.size())
        fail($sformatf("channel %0d set %0d saw %0d ch_meta accesses, expected %0d", ch, set,
                       index, words.size()));
    endfunction
  endclass

endpackage
