package ime_channel_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KEY_SLOTS = 4;
  localparam logic [2:0] CHANNEL = 3'd5;  // req_addr[2:0] of every request
  localparam int REG_KEY_ENABLE = 16;
  localparam int REG_CONTROL = 17;
  localparam int REG_STATUS = 18;       // the ring's STATUS read, seen as a transfer

  // Edges from the one that takes a read hit, that edge counted as 1.
  localparam int COMMAND_BOUND = 16;     // edge that takes its ch_cmd
  localparam int READ_HIT_BOUND = 20;    // edge that loads its first beat into the rsp register
  localparam int LONE_READ_CYCLES = 19;  // that edge for a lone read hit, with no skid wait

  typedef logic [44:0] line_addr_t;
  typedef logic [41:0] local_addr_t;
  typedef logic [39:0] word_addr_t;

  // RUN STATE
  longint unsigned cycle;
  bit failed;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic line_addr_t line(int tag, int set, int select);
    /* verilator no_inline_task */
    return {32'(tag), 8'(set), 2'(select), CHANNEL};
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

  function automatic bit chance(int pct);
    /* verilator no_inline_task */
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic int pick(int low, int high);
    /* verilator no_inline_task */
    return high > low ? low + int'($urandom_range(high - low)) : low;
  endfunction

  // KEYS
  logic [127:0] key_value [16];
  logic [15:0] key_enable;

  function automatic bit key_valid(logic [3:0] key_id);
    return int'(key_id) < KEY_SLOTS && key_enable[key_id];
  endfunction

  function automatic logic [511:0] line_keystream(logic [127:0] key, line_addr_t addr,
                                                  logic [15:0] counter);
    /* verilator no_inline_task */
    logic [511:0] stream;
    for (int i = 0; i < 8; i++)
      stream[64*i +: 64] = prince_ref_pkg::prince_encrypt({addr, counter, 3'(i)}, key);
    return stream;
  endfunction

  // CHANNEL DRAM
  // Visible content answers the controller's reads. Durable content is what a
  // core reset leaves, and the controller commits writes to it after a delay.
  logic [511:0] line_visible [local_addr_t];
  logic [511:0] line_durable [local_addr_t];
  logic [63:0] word_visible [word_addr_t];
  logic [63:0] word_durable [word_addr_t];

  function automatic logic [511:0] default_line(local_addr_t addr);
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = 64'h9e3779b97f4a7c15 * ({22'd0, addr} * 8 + 64'(i) + 1);
    return data;
  endfunction

  function automatic logic [511:0] visible_line(local_addr_t addr);
    return line_visible.exists(addr) ? line_visible[addr] : default_line(addr);
  endfunction

  function automatic logic [511:0] durable_line(local_addr_t addr);
    return line_durable.exists(addr) ? line_durable[addr] : default_line(addr);
  endfunction

  function automatic logic [63:0] visible_word(word_addr_t word);
    return word_visible.exists(word) ? word_visible[word] : 64'd0;
  endfunction

  function automatic logic [63:0] durable_word(word_addr_t word);
    return word_durable.exists(word) ? word_durable[word] : 64'd0;
  endfunction

  function automatic void preload_counter(line_addr_t addr, logic [15:0] value);
    logic [63:0] word;
    word = visible_word(addr[44:5]);
    word[16*addr[4:3] +: 16] = value;
    word_visible[addr[44:5]] = word;
    word_durable[addr[44:5]] = word;
  endfunction

  // CONTROLLER SETTINGS
  typedef enum int {
    DIRECTION_FREE = 0,        // any beat may go either way
    DIRECTION_READ_LINE = 1,   // a started read line finishes before any write beat
    DIRECTION_WRITE_LINE = 2   // a started write line finishes before any read beat
  } direction_t;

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
    direction_t direction;
  } ctrl_config_t;

  localparam int RETURN_ANY = -1;
  localparam int RETURN_NONE = -2;

  ctrl_config_t ctrl;
  bit inject_fill;
  bit inject_return;
  int inject_tag;          // tag of the injected return, or -1 for one that no read holds
  int return_only;         // RETURN_ANY, RETURN_NONE or the one tag to return next
  bit fill_hold;           // miss reads are answered only once this clears
  bit fill_newest_first;

  // Stray returns and fills
  bit stray_mode;          // ch_cmd_ready rises only once a command has been seen offered
  bit stray_armed;         // the next read offered gets a stray line before it is taken
  int stray_skip;          // reads taken while armed before one is held
  int park_reads;          // the next reads taken are parked
  bit parked_held;         // parked reads are not answered while this is set
  int stray_lead;          // cycles from the stray's first beat to the command transfer
  int stray_gap;           // idle ch_rdat cycles before the stray line
  int strays_done;
  int stray_lead_seen;
  logic [5:0] stray_tag_seen;
  bit meta_hold_reads;     // ch_meta takes evictions only, so a miss read stays offered
  int stray_fills [$];     // tags of fills to send
  int stray_fills_taken;

  function automatic void ctrl_steady();
    ctrl = '{cmd_ready_pct: 100, meta_ready_pct: 100, data_idle_pct: 0,
             read_latency_min: 16, read_latency_max: 16,
             fill_latency_min: 20, fill_latency_max: 20,
             durable_delay_min: 20, durable_delay_max: 20,
             reorder: 1'b0, direction: DIRECTION_FREE};
  endfunction

  function automatic void ctrl_fastest();
    ctrl_steady();
    ctrl.read_latency_min = 0;
    ctrl.read_latency_max = 0;
  endfunction

  function automatic void ctrl_random(direction_t direction);
    ctrl = '{cmd_ready_pct: 70, meta_ready_pct: 60, data_idle_pct: 15,
             read_latency_min: 0, read_latency_max: 50,
             fill_latency_min: 2, fill_latency_max: 70,
             durable_delay_min: 2, durable_delay_max: 90,
             reorder: 1'b1, direction: direction};
  endfunction

  // CONTROLLER STATE FOR THE TESTS
  bit ctrl_busy;
  bit ctrl_fill_pending;
  int fills_waiting;
  bit ctrl_read_midline;
  bit ctrl_write_midline;
  int sync_count;
  longint unsigned command_count;
  longint unsigned read_commands;
  longint unsigned data_beats;
  longint unsigned first_command_cycle;

  typedef struct {
    bit write;
    word_addr_t word;
    bit tag;
    longint unsigned at;
  } meta_event_t;

  meta_event_t meta_log [$];

  // REFERENCE STATE
  // Lines touched since the last core reset, with the cipher text that the
  // channel will hold and the counter after every request taken so far.
  logic [511:0] ref_cipher [local_addr_t];
  logic [15:0] ref_counter [local_addr_t];
  bit cache_valid [256];
  logic [31:0] cache_tag [256];
  int set_miss_open [256];   // misses taken on the set whose command has not left

  function automatic void touch(local_addr_t addr);
    logic [63:0] word;
    if (ref_counter.exists(addr))
      return;
    word = visible_word(addr[41:2]);
    ref_counter[addr] = word[16*addr[1:0] +: 16];
    ref_cipher[addr] = visible_line(addr);
  endfunction

  // STATUS MODEL
  bit sts_overflow;
  bit sts_warning;
  bit sts_key_error;
  bit sts_flush_done;
  int sts_drop_count;
  line_addr_t sts_warn_addr;
  logic [3:0] sts_warn_key;

  // What the last STATUS read returned, for the next clear
  bit seen_overflow;
  bit seen_warning;
  bit seen_key_error;
  bit seen_flush_done;
  int seen_drop_count;

  function automatic void forget_status();
    seen_overflow = 1'b0;
    seen_warning = 1'b0;
    seen_key_error = 1'b0;
    seen_flush_done = 1'b0;
    seen_drop_count = 0;
  endfunction

  function automatic void read_status();
    seen_overflow = sts_overflow;
    seen_warning = sts_warning;
    seen_key_error = sts_key_error;
    seen_flush_done = sts_flush_done;
    seen_drop_count = sts_drop_count;
  endfunction

  // A clear removes what the last STATUS read returned and uses up that read.
  // Overflow, key error and flush done that came again after the read have
  // already dropped out of the seen bits.
  function automatic void clear_status();
    if (seen_overflow)
      sts_overflow = 1'b0;
    if (seen_warning)
      sts_warning = 1'b0;
    if (seen_key_error)
      sts_key_error = 1'b0;
    if (seen_flush_done)
      sts_flush_done = 1'b0;
    sts_drop_count = sts_drop_count - seen_drop_count;
    forget_status();
  endfunction

  function automatic void reset_status();
    sts_overflow = 1'b0;
    sts_warning = 1'b0;
    sts_key_error = 1'b0;
    sts_flush_done = 1'b0;
    sts_drop_count = 0;
    forget_status();
  endfunction

  function automatic void flush_started_status();
    sts_flush_done = 1'b0;
    seen_flush_done = 1'b0;
  endfunction

  function automatic void count_drop(int count = 1);
    sts_drop_count = sts_drop_count + count > 255 ? 255 : sts_drop_count + count;
  endfunction

  // REQUEST RECORDS
  typedef struct {
    bit write;
    line_addr_t addr;
    logic [3:0] key_id;
    bit key_ok;
    logic [511:0] data;       // expected cipher of a write, plain of a read
    logic [9:0] id;
    bit miss;
    bit bounded;              // a read hit inside the keystream bound
    bit measured;             // a lone read, first beat judged against LONE_READ_CYCLES
    longint unsigned taken;
    longint unsigned commanded;
    logic [5:0] tag;
    int beats;
  } request_t;

  request_t open_requests [$];       // taken, ch_cmd not seen yet
  request_t open_reads [logic [9:0]];
  request_t commanded_writes [$];    // in ch_cmd order, data still owed
  bit tag_open [64];
  int reads_open;
  bit rsp_midline;
  logic [9:0] rsp_line_id;
  bit cmd_ready_steady;              // the test holds ch_cmd_ready high
  longint unsigned cmd_ready_low_cycle;

  // MEASUREMENTS
  longint unsigned requests_taken;
  longint unsigned reads_checked;
  longint unsigned writes_checked;
  longint unsigned errors_checked;
  longint unsigned evictions_checked;
  longint unsigned misses_seen;
  int max_command_cycles;
  int bounded_reads;
  int max_read_hit_cycles;
  int measured_reads;

  function automatic int pending_writes(local_addr_t addr);
    int count;
    count = 0;
    foreach (open_requests[i])
      if (open_requests[i].write && open_requests[i].addr[44:3] == addr)
        count++;
    return count;
  endfunction

  // REQUEST SIDE
  function automatic void take_request(bit write, line_addr_t addr, logic [3:0] key_id,
                                       logic [9:0] id, logic [511:0] plain, bit measured);
    request_t entry;
    local_addr_t local_addr;
    int set;
    bit set_blocked;
    local_addr = addr[44:3];
    set = int'(local_addr[9:2]);
    requests_taken++;
    if (addr[2:0] != CHANNEL)
      fail($sformatf("bench sent line %h outside channel %0d", addr, CHANNEL));

    entry = '{write: write, addr: addr, key_id: key_id, key_ok: key_valid(key_id), data: '0,
              id: id, miss: 1'b0, bounded: 1'b0, measured: measured, taken: cycle,
              commanded: 0, tag: '0, beats: 0};
    if (!entry.key_ok) begin
      sts_key_error = 1'b1;
      seen_key_error = 1'b0;
      if (write)
        return;
      open_requests.push_back(entry);
      reads_open++;
      return;
    end

    touch(local_addr);
    set_blocked = set_miss_open[set] != 0;
    entry.miss = !(cache_valid[set] && cache_tag[set] == local_addr[41:10]);
    cache_valid[set] = 1'b1;
    cache_tag[set] = local_addr[41:10];
    if (entry.miss) begin
      set_miss_open[set]++;
      misses_seen++;
    end

    if (write) begin
      logic [15:0] counter;
      counter = ref_counter[local_addr] + 16'd1;
      ref_counter[local_addr] = counter;
      ref_cipher[local_addr] = plain ^ line_keystream(key_value[key_id], addr, counter);
      entry.data = ref_cipher[local_addr];
      if (counter == 16'h0000) begin
        sts_overflow = 1'b1;
        seen_overflow = 1'b0;
      end
      if (counter >= 16'hc000) begin
        if (!sts_warning) begin
          sts_warn_addr = addr;
          sts_warn_key = key_id;
        end
        sts_warning = 1'b1;
      end
    end else begin
      entry.data = ref_cipher[local_addr] ^ line_keystream(key_value[key_id], addr,
                                                            ref_counter[local_addr]);
      entry.bounded = !entry.miss && !set_blocked && reads_open < 56 && cmd_ready_steady;
      reads_open++;
    end
    open_requests.push_back(entry);
  endfunction

  function automatic void take_response(logic [9:0] id, logic [1:0] beat, bit err,
                                        logic [127:0] data);
    request_t entry;
    string where;
    if (!open_reads.exists(id)) begin
      foreach (open_requests[i])
        if (!open_requests[i].write && open_requests[i].id == id)
          fail($sformatf("rsp beat %0d for id %h before its read left on ch_cmd", beat, id));
      fail($sformatf("rsp beat %0d for id %h with no read outstanding", beat, id));
    end
    entry = open_reads[id];
    where = $sformatf("read id %h line %h key %0d beat %0d", id, entry.addr, entry.key_id, beat);
    if (rsp_midline && id != rsp_line_id)
      fail($sformatf("%s interleaved with the line of id %h", where, rsp_line_id));
    if (int'(beat) != entry.beats)
      fail($sformatf("%s arrived as beat %0d of the line", where, entry.beats));
    if (!entry.key_ok) begin
      if (!err || data != '0)
        fail($sformatf("%s: invalid key expects err 1 and data 0, got err %0d data %h", where,
                       err, data));
    end else begin
      if (err)
        fail({where, ": err set for a valid key"});
      if (data != entry.data[128*beat +: 128])
        fail($sformatf("%s: data %h, expected %h", where, data, entry.data[128*beat +: 128]));
    end

    // rsp_ready is held high for a measured read, so the beat leaves on the
    // edge after the one that registered it.
    if (beat == 2'd0 && entry.measured) begin
      int latency;
      latency = int'(cycle - entry.taken);
      measured_reads++;
      if (latency > max_read_hit_cycles)
        max_read_hit_cycles = latency;
      if (latency > READ_HIT_BOUND)
        fail($sformatf("%s: first beat registered %0d cycles after the request, bound %0d",
                       where, latency, READ_HIT_BOUND));

      // A lone read has the banks to itself, so none of its words may wait in the skid. A word
      // that went through the skid anyway would still meet the bound, one cycle late.
      if (latency != LONE_READ_CYCLES)
        fail($sformatf("%s: first beat registered %0d cycles after the request, %0d for a lone read",
                       where, latency, LONE_READ_CYCLES));
    end

    entry.beats++;
    open_reads[id] = entry;
    rsp_midline = entry.beats != 4;
    rsp_line_id = id;
    if (entry.beats == 4) begin
      if (entry.key_ok)
        reads_checked++;
      else
        errors_checked++;
      open_reads.delete(id);
      reads_open--;
    end
  endfunction

  // CHANNEL SIDE
  function automatic void take_command(bit write, local_addr_t addr, logic [5:0] tag);
    request_t entry;
    int index;
    index = -1;
    command_count++;
    if (first_command_cycle == 0)
      first_command_cycle = cycle;
    foreach (open_requests[i])
      if (open_requests[i].write == write && open_requests[i].addr[44:3] == addr) begin
        index = i;
        break;
      end
    if (index < 0)
      fail($sformatf("ch_cmd %s of line %h matches no request taken", write ? "write" : "read",
                     {addr, CHANNEL}));
    entry = open_requests[index];
    open_requests.delete(index);
    entry.commanded = cycle;
    if (entry.miss)
      set_miss_open[int'(addr[9:2])]--;
    if (write) begin
      commanded_writes.push_back(entry);
      return;
    end

    read_commands++;
    if (tag_open[tag])
      fail($sformatf("read of line %h took tag %0d, which a read still holds", entry.addr, tag));
    tag_open[tag] = 1'b1;
    entry.tag = tag;
    if (entry.bounded && cmd_ready_low_cycle < entry.taken) begin
      int latency;
      latency = int'(cycle - entry.taken) + 1;
      bounded_reads++;
      if (latency > max_command_cycles)
        max_command_cycles = latency;
      if (latency > COMMAND_BOUND)
        fail($sformatf("read hit id %h line %h left on ch_cmd %0d cycles after the request, bound %0d",
                       entry.id, entry.addr, latency, COMMAND_BOUND));
    end
    open_reads[entry.id] = entry;
  endfunction

  function automatic void return_done(logic [5:0] tag);
    tag_open[tag] = 1'b0;
  endfunction

  function automatic void take_write_line(local_addr_t addr, logic [511:0] data);
    request_t entry;
    if (commanded_writes.size() == 0)
      fail($sformatf("write data for line %h with no write command owed", {addr, CHANNEL}));
    entry = commanded_writes.pop_front();
    if (entry.addr[44:3] != addr)
      fail($sformatf("write data for line %h, the command was for %h", {addr, CHANNEL}, entry.addr));
    for (int b = 0; b < 4; b++)
      if (data[128*b +: 128] != entry.data[128*b +: 128])
        fail($sformatf("write line %h key %0d beat %0d: cipher %h, expected %h", entry.addr,
                       entry.key_id, b, data[128*b +: 128], entry.data[128*b +: 128]));
    writes_checked++;
  endfunction

  // An eviction may lack bumps of writes taken after the miss that caused it,
  // so a counter may trail the model by the writes still to leave on ch_cmd.
  function automatic void take_eviction(word_addr_t word, logic [63:0] data);
    evictions_checked++;
    for (int s = 0; s < 4; s++) begin
      local_addr_t addr;
      logic [15:0] value;
      logic [15:0] trail;
      addr = {word, 2'(s)};
      value = data[16*s +: 16];
      if (ref_counter.exists(addr)) begin
        trail = ref_counter[addr] - value;
        if (int'(trail) > pending_writes(addr))
          fail($sformatf("evicted counter %h for line %h, model %h with %0d writes to leave",
                         value, {addr, CHANNEL}, ref_counter[addr], pending_writes(addr)));
      end else begin
        logic [63:0] stored;
        stored = visible_word(word);
        if (value != stored[16*s +: 16])
          fail($sformatf("evicted counter %h for untouched line %h, DRAM holds %h", value,
                         {addr, CHANNEL}, stored[16*s +: 16]));
      end
    end
  endfunction

  // BARRIER
  // The reference is copied when ch_sync_valid rises, because no request is
  // taken from then until the transfer.
  logic [511:0] barrier_cipher [local_addr_t];
  logic [15:0] barrier_counter [local_addr_t];

  function automatic void barrier_raised();
    foreach (open_requests[i])
      if (open_requests[i].write)
        fail($sformatf("ch_sync_valid rose with the write of line %h not yet on ch_cmd",
                       open_requests[i].addr));
    if (commanded_writes.size() != 0)
      fail($sformatf("ch_sync_valid rose with %0d write lines owed on ch_wdat",
                     commanded_writes.size()));
    barrier_cipher = ref_cipher;
    barrier_counter = ref_counter;
  endfunction

  function automatic void barrier_done();
    sync_count++;
    sts_flush_done = 1'b1;
    seen_flush_done = 1'b0;
    foreach (barrier_counter[addr]) begin
      logic [63:0] word;
      word = durable_word(addr[41:2]);
      if (word[16*addr[1:0] +: 16] != barrier_counter[addr])
        fail($sformatf("barrier done but the DRAM counter of line %h is %h, model %h",
                       {addr, CHANNEL}, word[16*addr[1:0] +: 16], barrier_counter[addr]));
      if (durable_line(addr) != barrier_cipher[addr])
        fail($sformatf("barrier done but line %h is not yet in DRAM", {addr, CHANNEL}));
    end
  endfunction

  function automatic bit quiet();
    return open_requests.size() == 0 && open_reads.size() == 0 && commanded_writes.size() == 0;
  endfunction

  // CORE RESET
  // Visible DRAM falls back to durable, and every request in flight is lost.
  function automatic void core_reset();
    line_visible = line_durable;
    word_visible = word_durable;
    ref_cipher.delete();
    ref_counter.delete();
    open_requests.delete();
    open_reads.delete();
    commanded_writes.delete();
    for (int s = 0; s < 256; s++) begin
      cache_valid[s] = 1'b0;
      cache_tag[s] = '0;
      set_miss_open[s] = 0;
    end
    for (int t = 0; t < 64; t++)
      tag_open[t] = 1'b0;
    reads_open = 0;
    rsp_midline = 1'b0;
    rsp_line_id = '0;
    key_enable = '0;
    for (int k = 0; k < 16; k++)
      key_value[k] = '0;
    reset_status();
    sts_warn_addr = '0;
    sts_warn_key = '0;
  endfunction

  // Every scalar is set here because a run may start from random state.
  function automatic void init_model();
    cycle = 0;
    failed = 1'b0;
    ctrl_steady();
    inject_fill = 1'b0;
    inject_return = 1'b0;
    inject_tag = -1;
    return_only = RETURN_ANY;
    fill_hold = 1'b0;
    fill_newest_first = 1'b0;
    stray_mode = 1'b0;
    stray_armed = 1'b0;
    stray_skip = 0;
    park_reads = 0;
    parked_held = 1'b0;
    stray_lead = 0;
    stray_gap = 0;
    strays_done = 0;
    stray_lead_seen = 0;
    stray_tag_seen = '0;
    meta_hold_reads = 1'b0;
    stray_fills.delete();
    stray_fills_taken = 0;
    ctrl_busy = 1'b0;
    ctrl_fill_pending = 1'b0;
    fills_waiting = 0;
    ctrl_read_midline = 1'b0;
    ctrl_write_midline = 1'b0;
    sync_count = 0;
    command_count = 0;
    read_commands = 0;
    data_beats = 0;
    first_command_cycle = 0;
    cmd_ready_steady = 1'b1;
    cmd_ready_low_cycle = 0;
    requests_taken = 0;
    reads_checked = 0;
    writes_checked = 0;
    errors_checked = 0;
    evictions_checked = 0;
    misses_seen = 0;
    max_command_cycles = 0;
    bounded_reads = 0;
    max_read_hit_cycles = 0;
    measured_reads = 0;
    line_visible.delete();
    line_durable.delete();
    word_visible.delete();
    word_durable.delete();
    meta_log.delete();
    core_reset();
  endfunction

endpackage
