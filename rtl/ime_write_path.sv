// Write-data FIFO, write slot ring, channel command queue and write drain.
module ime_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE DATA
  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic [127:0] wdat_data,

  // ISSUE
  input  logic         iss_valid,
  input  logic [1:0]   iss_word,
  input  logic         iss_write,
  input  logic [5:0]   iss_slot,
  input  logic [41:0]  iss_addr,
  input  logic         iss_drop,

  output logic         wr_slot_free,
  output logic [5:0]   wr_slot_next,
  output logic         wr_line_ready,
  output logic         dp_write_idle,
  output logic         cmd_room,        // the command queue can take another line

  // CORE OUTPUT
  input  logic         core_valid,
  input  logic [1:0]   core_word,
  input  logic         core_write,
  input  logic [127:0] core_keystream,
  output logic [127:0] prod_data,

  // LINE STORE
  input  logic         line_stored,
  input  logic         stored_write,
  input  logic [5:0]   stored_slot,

  output logic         drain_request,
  output logic [5:0]   drain_slot,
  output logic [1:0]   drain_beat,
  input  logic         drain_grant,
  input  logic [127:0] read_data,

  // CHANNEL
  output logic         ch_cmd_valid,
  input  logic         ch_cmd_ready,
  output logic         ch_cmd_write,
  output logic [41:0]  ch_cmd_addr,
  output logic [5:0]   ch_cmd_tag,

  output logic         ch_wdat_valid,
  input  logic         ch_wdat_ready,
  output logic [127:0] ch_wdat_data
);

  localparam int FIFO_BEATS = 14;
  localparam int FIFO_LINES = 4;
  localparam int CMD_DEPTH = 4;
  localparam int OUT_DEPTH = 4;

  logic         issue_start;
  logic         issue_start_write;
  logic         line_claim;

  // WRITE-DATA FIFO
  logic [127:0] fifo_data [FIFO_BEATS];
  logic [FIFO_BEATS-1:0] fifo_load;
  logic [3:0]   fill_index;
  logic [3:0]   read_index;
  logic [4:0]   beats_held;
  logic [4:0]   beats_held_next;
  logic [4:0]   beats_open;             // held and not claimed
  logic [1:0]   read_line;
  logic [1:0]   claim_line;
  logic [2:0]   claimed_lines;
  logic [FIFO_LINES-1:0] line_dropped;
  logic         wdat_take;
  logic         core_beat_done;
  logic         core_line_done;
  logic         drop_free;
  logic         line_free;
  logic [127:0] fifo_beat;
  logic         head_dropped;

  assign issue_start = iss_valid & (iss_word == 2'd0);
  assign issue_start_write = issue_start & iss_write;
  assign line_claim = issue_start_write | iss_drop;
  assign head_dropped = line_dropped[read_line];

  // Every beat is freed with its own keystream word, and a dropped line all at once. Freeing
  // whole lines after word 3 held each line for about 13 cycles and lost one write slot in four.
  assign wdat_take = wdat_valid & wdat_ready;
  assign core_beat_done = core_valid & core_write;
  assign core_line_done = core_beat_done & (core_word == 2'd3);
  assign drop_free = ~core_line_done & (claimed_lines != 3'd0) & head_dropped;
  assign line_free = core_line_done | drop_free;
  assign beats_held_next = beats_held + {4'd0, wdat_take} - {4'd0, core_beat_done} - (drop_free ? 5'd4 : 5'd0);
  assign wr_line_ready = beats_open >= 5'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= '0;
      read_index <= '0;
      beats_held <= '0;
      beats_open <= '0;
      wdat_ready <= 1'b0;
      read_line <= '0;
      claim_line <= '0;
      claimed_lines <= '0;
    end else begin
      if (wdat_take) begin
        fill_index <= (fill_index == 4'(FIFO_BEATS - 1)) ? 4'd0 : fill_index + 4'd1;
      end
      if (core_beat_done) begin
        read_index <= (read_index == 4'(FIFO_BEATS - 1)) ? 4'd0 : read_index + 4'd1;
      end else if (drop_free) begin
        read_index <= (read_index >= 4'(FIFO_BEATS - 4)) ? read_index - 4'(FIFO_BEATS - 4) : read_index + 4'd4;
      end
      beats_held <= beats_held_next;
      beats_open <= beats_open + {4'd0, wdat_take} - (line_claim ? 5'd4 : 5'd0);
      wdat_ready <= beats_held_next != 5'(FIFO_BEATS);
      if (line_free) begin
        read_line <= read_line + 2'd1;
      end
      if (line_claim) begin
        claim_line <= claim_line + 2'd1;
      end
      claimed_lines <= claimed_lines + {2'd0, line_claim} - {2'd0, line_free};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_dropped <= '0;
    end else if (line_claim) begin
      line_dropped[claim_line] <= iss_drop;
    end
  end

  for (genvar i = 0; i < FIFO_BEATS; i++) begin : g_fifo
    logic gclk;

    assign fifo_load[i] = wdat_take & (fill_index == i[3:0]);

    clock_gate u_gate (
      .clk     (clk),
      .en      (fifo_load[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [127:0] beat;

    always_ff @(posedge gclk) begin
      beat <= wdat_data;
    end

    assign fifo_data[i] = beat;
  end

  // ENCRYPTION
  // The index never passes the last entry. The select compares every entry,
  // so that an index past the end reads entry 0 and never an unknown.
  always_comb begin
    fifo_beat = fifo_data[0];
    for (int i = 1; i < FIFO_BEATS; i++) begin
      if (read_index == 4'(i)) begin
        fifo_beat = fifo_data[i];
      end
    end
  end
  assign prod_data = core_write ? core_keystream ^ fifo_beat : core_keystream;

  // WRITE SLOT RING
  logic [5:0]   slot_alloc;
  logic [6:0]   slots_used;
  logic         drain_line_done;

  assign drain_line_done = drain_grant & (drain_beat == 2'd3);
  assign wr_slot_next = slot_alloc;
  assign wr_slot_free = (slots_used != 7'd64) & cmd_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slots_used <= '0;
    end else begin
      if (issue_start_write) begin
        slot_alloc <= slot_alloc + 6'd1;
      end
      slots_used <= slots_used + {6'd0, issue_start_write} - {6'd0, drain_line_done};
    end
  end

  // COMMAND QUEUE
  // An entry is taken at issue so that the intake can be held off by cmd_room, and it may leave
  // only once the line store has reported its line complete.
  logic         cmd_write [CMD_DEPTH];
  logic [5:0]   cmd_slot  [CMD_DEPTH];
  logic [41:0]  cmd_addr  [CMD_DEPTH];
  logic [1:0]   cmd_push_index;
  logic [1:0]   cmd_pop_index;
  logic [2:0]   cmd_count;
  logic [2:0]   cmd_stored;
  logic         cmd_pop;
  logic         cmd_sent;

  assign cmd_room = cmd_count != 3'(CMD_DEPTH);
  assign cmd_pop = (cmd_stored != 3'd0) & (~ch_cmd_valid | ch_cmd_ready);
  assign cmd_sent = ch_cmd_valid & ch_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_push_index <= '0;
      cmd_pop_index <= '0;
      cmd_count <= '0;
      cmd_stored <= '0;
    end else begin
      if (issue_start) begin
        cmd_push_index <= cmd_push_index + 2'd1;
      end
      if (cmd_pop) begin
        cmd_pop_index <= cmd_pop_index + 2'd1;
      end
      cmd_count <= cmd_count + {2'd0, issue_start} - {2'd0, cmd_pop};
      cmd_stored <= cmd_stored + {2'd0, line_stored} - {2'd0, cmd_pop};
    end
  end

  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_cmd
    logic         gclk;
    logic         load;
    logic         write;
    logic [5:0]   slot;
    logic [41:0]  addr;

    assign load = issue_start & (cmd_push_index == i[1:0]);

    clock_gate u_gate (
      .clk     (clk),
      .en      (load | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      write <= iss_write;
      slot <= iss_slot;
      addr <= iss_addr;
    end

    assign cmd_write[i] = write;
    assign cmd_slot[i] = slot;
    assign cmd_addr[i] = addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_cmd_valid <= 1'b0;
    end else begin
      ch_cmd_valid <= cmd_pop | (ch_cmd_valid & ~ch_cmd_ready);
    end
  end

  // ch_cmd_write is a control output, so it has a reset like the valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_cmd_write <= 1'b0;
    end else if (cmd_pop) begin
      ch_cmd_write <= cmd_write[cmd_pop_index];
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      ch_cmd_tag <= cmd_slot[cmd_pop_index];
      ch_cmd_addr <= cmd_addr[cmd_pop_index];
    end
  end

  // DRAIN
  logic [6:0]   drain_lines;            // commanded and not fully read
  logic [2:0]   out_credit;
  logic         drain_read;
  logic         drain_data_ready;

  assign drain_request = (drain_lines != 7'd0) & (out_credit != 3'(OUT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_lines <= '0;
      drain_slot <= '0;
      drain_beat <= '0;
      drain_read <= 1'b0;
      drain_data_ready <= 1'b0;
    end else begin
      drain_lines <= drain_lines + {6'd0, cmd_sent & ch_cmd_write} - {6'd0, drain_line_done};
      if (drain_grant) begin
        drain_beat <= drain_beat + 2'd1;
      end
      if (drain_line_done) begin
        drain_slot <= drain_slot + 6'd1;
      end
      drain_read <= drain_grant;
      drain_data_ready <= drain_read;
    end
  end

  // CH_WDAT OUTPUT QUEUE
  // Entry 0 is the port register. The credit counts beats granted and not yet sent, so the
  // queue takes every beat in flight when ch_wdat_ready falls.
  logic [OUT_DEPTH-1:0] out_valid;
  logic [OUT_DEPTH-1:0] out_valid_after_pop;
  logic [OUT_DEPTH-1:0] out_push_here;
  logic         out_head_load;
  logic [OUT_DEPTH-1:1] out_gate;
  logic [127:0] out_data [OUT_DEPTH];
  logic         out_pop;

  assign out_pop = out_valid[0] & ch_wdat_ready;
  assign ch_wdat_valid = out_valid[0];
  assign ch_wdat_data = out_data[0];

  assign out_valid_after_pop = out_pop ? {1'b0, out_valid[OUT_DEPTH-1:1]} : out_valid;
  assign out_push_here = {OUT_DEPTH{drain_data_ready}} & ~out_valid_after_pop & {out_valid_after_pop[OUT_DEPTH-2:0], 1'b1};
  assign out_head_load = out_push_here[0] | (out_pop & out_valid_after_pop[0]);

  // The gates behind the head open on registered state alone, more often than needed, so the
  // late pop never reaches an enable pin. The entries hold through the extra edges.
  assign out_gate = ({(OUT_DEPTH-1){drain_data_ready}} & out_valid[OUT_DEPTH-2:0] & ~{1'b0, out_valid[OUT_DEPTH-1:2]}) | {1'b0, out_valid[OUT_DEPTH-1:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_credit <= '0;
    end else begin
      out_valid <= out_valid_after_pop | out_push_here;
      out_credit <= out_credit + {2'd0, drain_grant} - {2'd0, out_pop};
    end
  end

  logic [127:0] out_head;

  always_ff @(posedge clk) begin
    if (out_head_load) begin
      out_head <= out_push_here[0] ? read_data : out_data[1];
    end
  end

  assign out_data[0] = out_head;

  for (genvar i = 1; i < OUT_DEPTH; i++) begin : g_out
    logic         gclk;
    logic [127:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (out_gate[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    if (i + 1 < OUT_DEPTH) begin : g_shift
      always_ff @(posedge gclk) begin
        entry <= out_push_here[i] ? read_data : (out_pop ? out_data[i + 1] : entry);
      end
    end else begin : g_last
      always_ff @(posedge gclk) begin
        entry <= out_push_here[i] ? read_data : entry;
      end
    end

    assign out_data[i] = entry;
  end

  assign dp_write_idle = (slots_used == 7'd0) & (out_credit == 3'd0);

  // CHECKS
  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [5:0]   sent_write_slot;        // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write_slot <= '0;
    end else if (cmd_sent && ch_cmd_write) begin
      sent_write_slot <= sent_write_slot + 6'd1;
    end
  end

  claim_needs_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    line_claim |-> wr_line_ready);

  write_word_has_beat: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    core_beat_done |-> (beats_held != beats_open));

  fifo_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    wdat_take |-> (beats_held != 5'(FIFO_BEATS)));

  write_slot_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    issue_start_write |-> (iss_slot == slot_alloc) && (slots_used != 7'd64));

  issue_has_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    issue_start |-> cmd_room);

  stored_line_is_next: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    line_stored |-> (cmd_stored < cmd_count)
                    && (cmd_write[cmd_pop_index + cmd_stored[1:0]] == stored_write)
                    && (cmd_slot[cmd_pop_index + cmd_stored[1:0]] == stored_slot));

  write_commands_in_ring_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (cmd_sent && ch_cmd_write) |-> (ch_cmd_tag == sent_write_slot));

  drain_after_command: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    drain_grant |-> (drain_lines != 7'd0));

  out_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    drain_data_ready |-> !out_valid_after_pop[OUT_DEPTH-1]);

endmodule
