// Read slot table, return pipeline and response port.
module ime_read_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ISSUE
  input  logic         iss_valid,
  input  logic [1:0]   iss_word,
  input  logic         iss_write,
  input  logic [5:0]   iss_slot,
  input  logic         iss_key_ok,
  input  logic [9:0]   iss_id,

  input  logic         cmd_room,
  input  logic         cmd_read_sent,   // a read line's ch_cmd transfer
  input  logic [5:0]   cmd_read_slot,
  output logic         rd_slot_free,
  output logic [5:0]   rd_slot_next,

  // CHANNEL RETURNS
  input  logic         ch_rdat_valid,
  output logic         ch_rdat_ready,
  input  logic [127:0] ch_rdat_data,
  input  logic [5:0]   ch_rdat_tag,

  // RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [9:0]   rsp_id,
  output logic [1:0]   rsp_beat,
  output logic         rsp_err,

  // LINE STORE
  output logic         return_request,
  output logic [5:0]   return_slot,
  output logic [1:0]   return_beat,
  input  logic         return_grant,
  input  logic [127:0] read_data,

  output logic         return_dropped   // pulse: a return line named no commanded slot
);

  localparam int SLOTS = 64;
  localparam int OUT_DEPTH = 4;
  localparam int INPUT_DEPTH = 6;

  // READ SLOT TABLE
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_busy_next;
  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] slot_release;
  logic [9:0]   slot_id     [SLOTS];
  logic         slot_key_ok [SLOTS];
  logic         alloc;
  logic         release_slot;
  logic [5:0]   first_free;
  logic         any_free;
  logic         free_found;

  logic         head_valid;
  logic [127:0] head_data;
  logic [5:0]   head_tag;
  logic [1:0]   head_beat;

  assign alloc = iss_valid & (iss_word == 2'd0) & ~iss_write;
  assign release_slot = return_grant & (head_beat == 2'd3);

  always_comb begin
    slot_alloc = '0;
    slot_release = '0;
    slot_alloc[iss_slot] = alloc;
    slot_release[head_tag] = release_slot;
  end

  assign slot_busy_next = (slot_busy | slot_alloc) & ~slot_release;

  always_comb begin
    first_free = '0;
    free_found = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_busy_next[i] && !free_found) begin
        first_free = i[5:0];
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      any_free <= 1'b0;
      rd_slot_next <= '0;
    end else begin
      slot_busy <= slot_busy_next;
      any_free <= free_found;
      rd_slot_next <= first_free;
    end
  end

  // A slot takes one return line, and only once its command has left, so that a stray tag can
  // never read a keystream that is still being written. The line is judged as its first beat is
  // taken on ch_rdat, before it waits in the input queue.
  logic [SLOTS-1:0] slot_commanded;
  logic         arrival_ok;
  logic         answer_taken;

  assign answer_taken = rdat_take & (arrival_beat == 2'd0) & arrival_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_commanded <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (answer_taken && ch_rdat_tag == 6'(i)) begin
          slot_commanded[i] <= 1'b0;
        end else if (cmd_read_sent && cmd_read_slot == 6'(i)) begin
          slot_commanded[i] <= 1'b1;
        end
      end
    end
  end

  assign rd_slot_free = any_free & cmd_room;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         gclk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_alloc[s] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [9:0]   id;
    logic         key_ok;

    always_ff @(posedge gclk) begin
      id <= iss_id;
      key_ok <= iss_key_ok;
    end

    assign slot_id[s] = id;
    assign slot_key_ok[s] = key_ok;
  end

  // CH_RDAT INPUT QUEUE
  // Entry 0 is the input register and feeds the line store. The entries behind it take the read
  // beats that the controller keeps sending while the drain holds the consumer port, so that a
  // controller moving one beat a cycle can turn to the write beats three cycles later.
  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   tag;
    logic [1:0]   beat;
    logic         ok;                   // the line answers a commanded slot
  } rdat_entry_t;

  rdat_entry_t  in_entry [INPUT_DEPTH];
  rdat_entry_t  in_head;
  rdat_entry_t  arrival;
  logic [INPUT_DEPTH-1:0] in_valid;
  logic [INPUT_DEPTH-1:0] in_valid_after_pop;
  logic [INPUT_DEPTH-1:0] in_push_here;
  logic         in_head_load;
  logic [INPUT_DEPTH-1:1] in_gate;
  logic [1:0]   arrival_beat;
  logic         rdat_take;
  logic         head_drop;
  logic         head_pop;
  logic         line_ok;
  logic [2:0]   rsp_credit;

  assign head_valid = in_valid[0];
  assign head_data = in_head.data;
  assign head_tag = in_head.tag;
  assign head_beat = in_head.beat;
  assign arrival_ok = (arrival_beat == 2'd0) ? slot_commanded[ch_rdat_tag] : line_ok;
  assign arrival = '{data: ch_rdat_data, tag: ch_rdat_tag, beat: arrival_beat, ok: arrival_ok};

  assign rdat_take = ch_rdat_valid & ch_rdat_ready;
  assign head_drop = ~in_head.ok;
  assign return_request = head_valid & ~head_drop & (rsp_credit != 3'(OUT_DEPTH));
  assign return_slot = head_tag;
  assign return_beat = head_beat;
  assign head_pop = head_valid & (head_drop | return_grant);

  assign in_valid_after_pop = head_pop ? {1'b0, in_valid[INPUT_DEPTH-1:1]} : in_valid;
  assign in_push_here = {INPUT_DEPTH{rdat_take}} & ~in_valid_after_pop & {in_valid_after_pop[INPUT_DEPTH-2:0], 1'b1};
  assign in_head_load = in_push_here[0] | (head_pop & in_valid_after_pop[0]);

  // The gates behind the head open on registered state alone, more often than needed, so the
  // late pop never reaches an enable pin. The entries hold through the extra edges.
  assign in_gate = ({(INPUT_DEPTH-1){ch_rdat_ready}} & in_valid[INPUT_DEPTH-2:0] & ~{1'b0, in_valid[INPUT_DEPTH-1:2]}) | {1'b0, in_valid[INPUT_DEPTH-1:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      ch_rdat_ready <= 1'b0;
      arrival_beat <= '0;
      line_ok <= 1'b0;
      return_dropped <= 1'b0;
    end else begin
      in_valid <= in_valid_after_pop | in_push_here;
      ch_rdat_ready <= ~(in_valid_after_pop[INPUT_DEPTH-1] | in_push_here[INPUT_DEPTH-1]);
      if (rdat_take) begin
        arrival_beat <= arrival_beat + 2'd1;
        line_ok <= arrival_ok;
      end
      return_dropped <= head_pop & (head_beat == 2'd0) & head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_head_load) begin
      in_head <= in_push_here[0] ? arrival : in_entry[1];
    end
  end

  assign in_entry[0] = in_head;

  for (genvar i = 1; i < INPUT_DEPTH; i++) begin : g_in
    logic         gclk;
    rdat_entry_t  entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (in_gate[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    if (i + 1 < INPUT_DEPTH) begin : g_shift
      always_ff @(posedge gclk) begin
        entry <= in_push_here[i] ? arrival : (head_pop ? in_entry[i + 1] : entry);
      end
    end else begin : g_last
      always_ff @(posedge gclk) begin
        entry <= in_push_here[i] ? arrival : entry;
      end
    end

    assign in_entry[i] = entry;
  end

  // RETURN PIPELINE
  // The ciphertext runs two registers behind the grant, beside the line-store read and its data
  // register, and the XOR is taken from registers on both sides.
  logic         read_valid;
  logic [127:0] read_cipher;
  logic [9:0]   read_id;
  logic [1:0]   read_beat;
  logic         read_key_ok;
  logic         xor_valid;
  logic [127:0] xor_cipher;
  logic [9:0]   xor_id;
  logic [1:0]   xor_beat;
  logic         xor_key_ok;
  logic [127:0] plain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      xor_valid <= 1'b0;
    end else begin
      read_valid <= return_grant;
      xor_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_grant) begin
      read_cipher <= head_data;
      read_id <= slot_id[head_tag];
      read_beat <= head_beat;
      read_key_ok <= slot_key_ok[head_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      xor_cipher <= read_cipher;
      xor_id <= read_id;
      xor_beat <= read_beat;
      xor_key_ok <= read_key_ok;
    end
  end

  assign plain = xor_key_ok ? xor_cipher ^ read_data : '0;

  // RSP OUTPUT QUEUE
  // Entry 0 is the port register. The credit counts beats granted and not yet sent, and four
  // entries cover the three cycles from a grant to the queue plus the port register.
  logic [OUT_DEPTH-1:0] out_valid;
  logic [OUT_DEPTH-1:0] out_valid_after_pop;
  logic [OUT_DEPTH-1:0] out_push_here;
  logic         out_head_load;
  logic [OUT_DEPTH-1:1] out_gate;
  logic         out_pop;

  assign out_pop = out_valid[0] & rsp_ready;
  assign out_valid_after_pop = out_pop ? {1'b0, out_valid[OUT_DEPTH-1:1]} : out_valid;
  assign out_push_here = {OUT_DEPTH{xor_valid}} & ~out_valid_after_pop & {out_valid_after_pop[OUT_DEPTH-2:0], 1'b1};
  assign out_head_load = out_push_here[0] | (out_pop & out_valid_after_pop[0]);

  // The gates behind the head open on registered state alone, more often than needed, so the
  // late pop never reaches an enable pin. The entries hold through the extra edges.
  assign out_gate = ({(OUT_DEPTH-1){xor_valid}} & out_valid[OUT_DEPTH-2:0] & ~{1'b0, out_valid[OUT_DEPTH-1:2]}) | {1'b0, out_valid[OUT_DEPTH-1:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      rsp_credit <= '0;
    end else begin
      out_valid <= out_valid_after_pop | out_push_here;
      rsp_credit <= rsp_credit + {2'd0, return_grant} - {2'd0, out_pop};
    end
  end

  typedef struct packed {
    logic [127:0] data;
    logic [9:0]   id;
    logic [1:0]   beat;
    logic         err;
  } rsp_entry_t;

  rsp_entry_t   out_entry [OUT_DEPTH];
  rsp_entry_t   arriving;
  rsp_entry_t   out_head;

  assign arriving = '{data: plain, id: xor_id, beat: xor_beat, err: ~xor_key_ok};

  always_ff @(posedge clk) begin
    if (out_head_load) begin
      out_head <= out_push_here[0] ? arriving : out_entry[1];
    end
  end

  assign out_entry[0] = out_head;

  for (genvar i = 1; i < OUT_DEPTH; i++) begin : g_out
    logic         gclk;
    rsp_entry_t   entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (out_gate[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    if (i + 1 < OUT_DEPTH) begin : g_shift
      always_ff @(posedge gclk) begin
        entry <= out_push_here[i] ? arriving : (out_pop ? out_entry[i + 1] : entry);
      end
    end else begin : g_last
      always_ff @(posedge gclk) begin
        entry <= out_push_here[i] ? arriving : entry;
      end
    end

    assign out_entry[i] = entry;
  end

  assign rsp_valid = out_valid[0];
  assign rsp_data = out_head.data;
  assign rsp_id = out_head.id;
  assign rsp_beat = out_head.beat;
  assign rsp_err = out_head.err;

  // CHECKS
  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [5:0]   arrival_tag;            // assertions only
  logic [1:0]   rsp_next_beat;
  logic [9:0]   rsp_line_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_tag <= '0;
      rsp_next_beat <= '0;
      rsp_line_id <= '0;
    end else begin
      if (rdat_take && arrival_beat == 2'd0) begin
        arrival_tag <= ch_rdat_tag;
      end
      if (out_pop) begin
        rsp_next_beat <= rsp_beat + 2'd1;
        rsp_line_id <= rsp_id;
      end
    end
  end

  rdat_line_not_interleaved: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (rdat_take && arrival_beat != 2'd0) |-> (ch_rdat_tag == arrival_tag));

  rsp_beats_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    out_pop |-> (rsp_beat == rsp_next_beat) && (rsp_beat == 2'd0 || rsp_id == rsp_line_id));

  alloc_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    alloc |-> !slot_busy[iss_slot]);

  answer_for_busy_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    answer_taken |-> slot_busy[ch_rdat_tag]);

  command_for_busy_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    cmd_read_sent |-> (slot_busy[cmd_read_slot] && !slot_commanded[cmd_read_slot]));

  rsp_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    xor_valid |-> !out_valid_after_pop[OUT_DEPTH-1]);

endmodule
