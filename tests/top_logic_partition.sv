// Partition stand-in with the ports of ime_channel, for the top-logic testbench.
package top_logic_knobs;
  int wdat_ready_percent = 100;
  int return_delay_max = 0;
  int return_gap_percent = 0;
  bit out_of_order = 0;
  bit hold_returns = 0;       // every stand-in starts its returns in the same cycle
  bit follow_schedule = 0;    // line n of partition c goes to port port_schedule[n][c]
  int port_schedule [64][8];
endpackage

module ime_channel #(
  parameter int KEY_SLOTS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_write,
  input  logic [44:0]   req_addr,
  input  logic [3:0]    req_key,
  input  logic [9:0]    req_id,
  input  logic          wdat_valid,
  output logic          wdat_ready,
  input  logic [127:0]  wdat_data,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [127:0]  rsp_data,
  output logic [9:0]    rsp_id,
  output logic [1:0]    rsp_beat,
  output logic          rsp_err,

  input  logic          cfg_valid,
  output logic          cfg_ready,
  input  logic [4:0]    cfg_addr,
  input  logic [127:0]  cfg_data,
  output logic          sts_overflow,
  output logic          sts_warning,
  output logic          sts_key_error,
  output logic          sts_flush_busy,
  output logic          sts_flush_done,
  output logic [7:0]    sts_drop_count,
  output logic [44:0]   sts_warn_addr,
  output logic [3:0]    sts_warn_key,
  output logic [14:0]   sts_key_enable,

  output logic          ch_cmd_valid,
  input  logic          ch_cmd_ready,
  output logic          ch_cmd_write,
  output logic [41:0]   ch_cmd_addr,
  output logic [5:0]    ch_cmd_tag,
  output logic          ch_wdat_valid,
  input  logic          ch_wdat_ready,
  output logic [127:0]  ch_wdat_data,
  input  logic          ch_rdat_valid,
  output logic          ch_rdat_ready,
  input  logic [127:0]  ch_rdat_data,
  input  logic [5:0]    ch_rdat_tag,
  output logic          ch_meta_valid,
  input  logic          ch_meta_ready,
  output logic          ch_meta_write,
  output logic [39:0]   ch_meta_addr,
  output logic          ch_meta_tag,
  output logic [63:0]   ch_meta_data,
  input  logic          ch_fill_valid,
  output logic          ch_fill_ready,
  input  logic [63:0]   ch_fill_data,
  input  logic          ch_fill_tag,
  output logic          ch_sync_valid,
  input  logic          ch_sync_ready
);

  typedef struct {
    logic         write;
    logic [44:0]  addr;
    logic [3:0]   key;
    logic [9:0]   id;
  } command_t;

  typedef struct {
    logic [3:0][127:0] data;
    logic [9:0]   id;
    logic         err;
    int           ready_cycle;
  } line_t;

  // CONTROL FROM THE BENCH
  int           index;
  int           cycle;

  // OBSERVED
  int           errors;
  int           lines_written;
  int           lines_read;
  int           cfg_writes;
  logic [4:0]   cfg_log_addr [$];
  logic [127:0] cfg_log_data [$];
  logic [127:0] key [16];
  logic [14:0]  key_enable;
  logic [511:0] memory [logic [44:0]];

  // PARTITION RESET
  logic         reset_stage1;
  logic         alive;

  command_t     commands [$];
  logic [127:0] beats [$];
  line_t        returns [$];
  line_t        current;
  bit           current_busy;
  int           current_beat;
  int           scheduled_lines;
  int           returns_held;
  logic         req_ready_q;
  logic         wdat_ready_q;
  logic [511:0] line_value;

  initial begin
    string name;
    name = $sformatf("%m");
    index = -1;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_chan") begin
        index = name[i + 6] - "0";
      end
    end
    if (index < 0) begin
      $fatal(1, "stand-in at %s cannot tell its channel", name);
    end
  end

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    alive <= rst_n & reset_stage1;
  end

  // UNUSED CHANNEL SIDE
  assign ch_cmd_valid = 1'b0;
  assign ch_cmd_write = 1'b0;
  assign ch_cmd_addr = '0;
  assign ch_cmd_tag = '0;
  assign ch_wdat_valid = 1'b0;
  assign ch_wdat_data = '0;
  assign ch_rdat_ready = 1'b0;
  assign ch_meta_valid = 1'b0;
  assign ch_meta_write = 1'b0;
  assign ch_meta_addr = '0;
  assign ch_meta_tag = 1'b0;
  assign ch_meta_data = '0;
  assign ch_fill_ready = 1'b0;
  assign ch_sync_valid = 1'b0;

  // SCAN
  always_ff @(posedge clk) begin
    if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  // STATUS
  assign cfg_ready = alive;
  assign sts_overflow = index[0];
  assign sts_warning = (index % 3) == 0;
  assign sts_key_error = index[2];
  assign sts_flush_busy = index[1];
  assign sts_flush_done = ~index[0];
  assign sts_drop_count = 8'(16 * index + 5);
  assign sts_warn_addr = 45'h1234_5678_9AB0 + 45'(index);
  assign sts_warn_key = 4'(index + 1);
  assign sts_key_enable = key_enable;

  // EXPECTED WRITE DATA
  function automatic logic [63:0] chunk(logic [44:0] addr, logic [9:0] id, int number);
    return {addr[31:0], 6'd0, id, 5'd0, 3'(number), 8'h5A};
  endfunction

  function automatic logic [127:0] beat_of(logic [44:0] addr, logic [9:0] id, int beat);
    return {chunk(addr, id, 2 * beat + 1), chunk(addr, id, 2 * beat)};
  endfunction

  // REQUESTS AND WRITE DATA
  assign req_ready = req_ready_q;
  assign wdat_ready = wdat_ready_q;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!alive) begin
      req_ready_q <= 1'b0;
      wdat_ready_q <= 1'b0;
      commands.delete();
      beats.delete();
      returns.delete();
      current_busy = 0;
      rsp_valid <= 1'b0;
      key_enable <= '0;
      for (int n = 0; n < 16; n++) begin
        key[n] <= '0;
      end
    end else begin
      if (req_valid && req_ready) begin
        command_t command;
        command.write = req_write;
        command.addr = req_addr;
        command.key = req_key;
        command.id = req_id;
        if (req_addr[2:0] != 3'(index)) begin
          $display("ERROR partition %0d took a command for channel %0d", index, req_addr[2:0]);
          errors++;
        end
        commands.push_back(command);
      end
      req_ready_q <= (cycle % 4 == 2) && commands.size() < 2;

      if (wdat_valid && wdat_ready) begin
        beats.push_back(wdat_data);
      end

      // Commands are served in order, so a read sees every earlier write.
      if (commands.size() > 0) begin
        if (commands[0].write) begin
          if (beats.size() >= 4) begin
            for (int b = 0; b < 4; b++) begin
              if (beats[b] !== beat_of(commands[0].addr, commands[0].id, b)) begin
                $display("ERROR partition %0d write %h id %h beat %0d: got %h", index, commands[0].addr, commands[0].id, b, beats[b]);
                errors++;
              end
              line_value[128*b +: 128] = beats[b];
            end
            memory[commands[0].addr] = line_value;
            for (int b = 0; b < 4; b++) begin
              void'(beats.pop_front());
            end
            void'(commands.pop_front());
            lines_written++;
          end
        end else begin
          line_t line;
          for (int b = 0; b < 4; b++) begin
            if (memory.exists(commands[0].addr)) begin
              line_value = memory[commands[0].addr];
              line.data[b] = line_value[128*b +: 128];
            end else begin
              line.data[b] = ~beat_of(commands[0].addr, 10'd0, b);
            end
          end
          line.id = commands[0].id;
          line.err = commands[0].key == 4'hF;
          if (line.err) begin
            for (int b = 0; b < 4; b++) begin
              line.data[b] = '0;
            end
          end
          line.ready_cycle = cycle + ((top_logic_knobs::return_delay_max > 0) ? $urandom_range(top_logic_knobs::return_delay_max) : 0);
          returns.push_back(line);
          void'(commands.pop_front());
        end
      end

      // READ RETURNS
      if (!(rsp_valid && !rsp_ready)) begin
        if (rsp_valid && rsp_ready) begin
          current_beat++;
          if (current_beat == 4) begin
            current_busy = 0;
            lines_read++;
          end
        end
        if (!current_busy && returns.size() > 0 && !top_logic_knobs::hold_returns) begin
          int pick;
          pick = top_logic_knobs::out_of_order ? $urandom_range(returns.size() - 1) : 0;
          if (top_logic_knobs::follow_schedule) begin
            pick = -1;
            for (int n = returns.size() - 1; n >= 0; n--) begin
              if (int'(returns[n].id[9:8]) == top_logic_knobs::port_schedule[scheduled_lines % 64][index]) begin
                pick = n;
              end
            end
          end
          if (pick >= 0 && returns[pick].ready_cycle <= cycle) begin
            scheduled_lines += int'(top_logic_knobs::follow_schedule);
            current = returns[pick];
            returns.delete(pick);
            current_busy = 1;
            current_beat = 0;
          end
        end
        if (current_busy && $urandom_range(99) >= top_logic_knobs::return_gap_percent) begin
          rsp_valid <= 1'b1;
          rsp_data <= current.data[current_beat];
          rsp_id <= current.id;
          rsp_beat <= 2'(current_beat);
          rsp_err <= current.err;
        end else begin
          rsp_valid <= 1'b0;
        end
      end

      returns_held <= returns.size();
      wdat_ready_q <= beats.size() < 12 && ($urandom_range(99) < top_logic_knobs::wdat_ready_percent);

      // CONFIGURATION
      if (cfg_valid && cfg_ready) begin
        cfg_writes++;
        cfg_log_addr.push_back(cfg_addr);
        cfg_log_data.push_back(cfg_data);
        if (cfg_addr < 5'd15) begin
          key[cfg_addr] <= cfg_data;
        end else if (cfg_addr == 5'd16) begin
          key_enable <= cfg_data[14:0];
        end
      end
    end
  end

endmodule
