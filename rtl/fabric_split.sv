// Request split and write-data path from the four fabric ports to the eight partitions.
module fabric_split (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // FABRIC PORTS
  input  logic [3:0]          fab_req_valid,
  output logic [3:0]          fab_req_ready,
  input  logic [3:0]          fab_req_write,
  input  logic [3:0][44:0]    fab_req_addr,
  input  logic [3:0][3:0]     fab_req_key,
  input  logic [3:0][7:0]     fab_req_id,
  input  logic [3:0]          fab_wdat_valid,
  output logic [3:0]          fab_wdat_ready,
  input  logic [3:0][255:0]   fab_wdat_data,

  // PARTITIONS
  output logic [7:0]          req_valid,
  input  logic [7:0]          req_ready,
  output logic [7:0]          req_write,
  output logic [7:0][44:0]    req_addr,
  output logic [7:0][3:0]     req_key,
  output logic [7:0][9:0]     req_id,
  output logic [7:0]          wdat_valid,
  input  logic [7:0]          wdat_ready,
  output logic [7:0][127:0]   wdat_data,

  // STATUS
  output logic                idle            // no request and no write data held or owed
);

  // Command word {target channel one-hot, write, addr, key, id}.
  localparam int COMMAND_BITS = 66;
  localparam int TARGET_LSB = 58;
  localparam int WRITE_BIT = 57;

  // Queue word {write, addr, key, port, id}.
  localparam int QUEUE_BITS = 60;

  localparam int ORDER_DEPTH = 4;

  // PORT COMMAND REGISTERS
  logic [3:0]                     command_valid;
  logic [COMMAND_BITS-1:0]        command_word [4];
  logic [3:0]                     command_spare_valid;
  logic [COMMAND_BITS-1:0]        command_in [4];
  logic [3:0]                     command_take;
  logic [3:0]                     command_pop;
  logic [3:0][7:0]                command_target;
  logic [3:0]                     command_write;

  // PORT BEAT REGISTERS
  logic [3:0]                     beat_valid;
  logic [255:0]                   beat_data [4];
  logic [3:0]                     beat_spare_valid;
  logic [3:0]                     beat_take;
  logic [3:0]                     beat_second;     // the beat is beat 1 of its line
  logic [3:0][3:0]                beats_owed;      // beats of taken write commands not yet taken
  logic [3:0]                     advance;         // the beat moves to a gearbox
  logic [3:0]                     line_end;

  // ORDER FIFOS
  logic [3:0]                     destination_full;
  logic [3:0]                     destination_push;
  logic [3:0]                     destination_ready;
  logic [3:0][7:0]                destination_head;   // channel one-hot
  logic [7:0]                     source_full;
  logic [7:0]                     source_push;
  logic [7:0]                     source_ready;
  logic [7:0][3:0]                source_head;        // port one-hot
  logic [7:0]                     source_pop;

  // ARBITERS
  logic [7:0][3:0]                request;
  logic [7:0][3:0]                grant;
  logic [7:0][1:0]                grant_port;
  logic [7:0]                     grant_any;
  logic [7:0][3:0]                priority_mask;   // ports after the last grant
  logic [7:0][3:0]                masked_request;

  // PARTITION REQUEST QUEUES
  logic [7:0]                     queue_valid;
  logic [QUEUE_BITS-1:0]          queue_word [8];
  logic [7:0]                     queue_spare_valid;
  logic [QUEUE_BITS-1:0]          queue_in [8];
  logic [7:0]                     queue_pop;

  // GEARBOXES
  logic [7:0][3:0]                deliver;
  logic [7:0]                     deliver_any;
  logic [255:0]                   deliver_data [8];
  logic [7:0]                     entry_valid;
  logic [7:0]                     entry_free;
  logic [7:0]                     half_valid;
  logic [7:0]                     half_move;
  logic [7:0]                     split;
  logic [7:0]                     part_valid;
  logic [127:0]                   part_data [8];
  logic [7:0]                     part_free;

  // FABRIC INPUTS
  // Both readies come from registered state alone, so they never depend on the
  // payload or on the partitions. A beat is taken only against a write command
  // that the port has already taken.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fab_req_ready[p] = rst_n & ~command_spare_valid[p];
      command_take[p] = fab_req_valid[p] & fab_req_ready[p];
      command_in[p] = {8'd1 << fab_req_addr[p][2:0], fab_req_write[p], fab_req_addr[p], fab_req_key[p], fab_req_id[p]};
      command_target[p] = command_word[p][TARGET_LSB +: 8];
      command_write[p] = command_word[p][WRITE_BIT];
      fab_wdat_ready[p] = rst_n & ~beat_spare_valid[p] & (beats_owed[p] != 4'd0);
      beat_take[p] = fab_wdat_valid[p] & fab_wdat_ready[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    skid_buffer #(
      .WIDTH (COMMAND_BITS)
    ) u_command (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (command_take[p]),
      .push_data   (command_in[p]),
      .spare_valid (command_spare_valid[p]),
      .valid       (command_valid[p]),
      .pop         (command_pop[p]),
      .data        (command_word[p])
    );

    skid_buffer #(
      .WIDTH (256)
    ) u_beat (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (beat_take[p]),
      .push_data   (fab_wdat_data[p]),
      .spare_valid (beat_spare_valid[p]),
      .valid       (beat_valid[p]),
      .pop         (advance[p]),
      .data        (beat_data[p])
    );

    // Channels of the port's granted writes, in command order.
    order_fifo #(
      .WIDTH (8),
      .DEPTH (ORDER_DEPTH)
    ) u_destination (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (destination_push[p]),
      .push_data  (command_target[p]),
      .full       (destination_full[p]),
      .head_valid (destination_ready[p]),
      .head       (destination_head[p]),
      .pop        (line_end[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_second <= '0;
      beats_owed <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (advance[p]) begin
          beat_second[p] <= ~beat_second[p];
        end
        beats_owed[p] <= beats_owed[p] + ((command_take[p] && fab_req_write[p]) ? 4'd2 : 4'd0) - (beat_take[p] ? 4'd1 : 4'd0);
      end
    end
  end

  // ARBITRATION
  // A write is granted only when both order FIFOs can record it.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 4; p++) begin
        request[c][p] = command_valid[p] & command_target[p][c] & (~command_write[p] | (~destination_full[p] & ~source_full[c]));
      end
    end
  end

  // Round robin: the lowest requesting port above the last grant wins, else the lowest.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      masked_request[c] = request[c] & priority_mask[c];
      grant[c] = '0;
      grant_port[c] = '0;
      grant_any[c] = 1'b0;
      for (int p = 3; p >= 0; p--) begin
        if (request[c][p]) begin
          grant_port[c] = 2'(p);
        end
      end
      for (int p = 3; p >= 0; p--) begin
        if (masked_request[c][p]) begin
          grant_port[c] = 2'(p);
        end
      end
      if (request[c] != 4'd0 && !queue_spare_valid[c]) begin
        grant_any[c] = 1'b1;
        grant[c][grant_port[c]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      command_pop[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        command_pop[p] = command_pop[p] | grant[c][p];
      end
      destination_push[p] = command_pop[p] & command_write[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (grant_any[c]) begin
          priority_mask[c] <= 4'(4'hE << grant_port[c]);
        end
      end
    end
  end

  // PARTITION QUEUES AND ORDER
  // Both order FIFOs are pushed in the cycle that a write is granted into its
  // partition queue, so one grant time orders each write among its port's writes
  // and among its partition's writes. The write with the earliest grant time whose
  // data is not yet sent heads both of its FIFOs, so no cycle of waits can form
  // between ports and partitions.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      queue_in[c] = '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[c][p]) begin
          queue_in[c] = {command_word[p][TARGET_LSB-1:8], 2'(p), command_word[p][7:0]};
        end
      end
      queue_pop[c] = queue_valid[c] & req_ready[c];
      source_push[c] = (grant[c] & command_write) != 4'd0;
      req_valid[c] = queue_valid[c];
      req_write[c] = queue_word[c][QUEUE_BITS-1];
      req_addr[c] = queue_word[c][58:14];
      req_key[c] = queue_word[c][13:10];
      req_id[c] = queue_word[c][9:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_partition
    logic                  tail_valid;
    logic                  tail_pop;
    logic [QUEUE_BITS-1:0] tail_word;
    logic                  head_spare_valid;

    // Two skid stages give the queue four entries, so a write can be granted four slots ahead
    // of its issue and its beats reach the partition before its slot.
    assign tail_pop = tail_valid & ~head_spare_valid;

    skid_buffer #(
      .WIDTH (QUEUE_BITS)
    ) u_queue_tail (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (grant_any[c]),
      .push_data   (queue_in[c]),
      .spare_valid (queue_spare_valid[c]),
      .valid       (tail_valid),
      .pop         (tail_pop),
      .data        (tail_word)
    );

    skid_buffer #(
      .WIDTH (QUEUE_BITS)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (tail_pop),
      .push_data   (tail_word),
      .spare_valid (head_spare_valid),
      .valid       (queue_valid[c]),
      .pop         (queue_pop[c]),
      .data        (queue_word[c])
    );

    // Ports of the partition's granted writes, in grant order.
    order_fifo #(
      .WIDTH (4),
      .DEPTH (ORDER_DEPTH)
    ) u_source (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (source_push[c]),
      .push_data  (grant[c]),
      .full       (source_full[c]),
      .head_valid (source_ready[c]),
      .head       (source_head[c]),
      .pop        (source_pop[c])
    );
  end

  // BEAT MOVES
  // A port's beat moves whole to the partition at the head of its destination FIFO,
  // and only while that partition's source FIFO has the port at its head. The data
  // select uses the source head, which is registered, and not the late move itself.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      deliver_any[c] = 1'b0;
      deliver_data[c] = '0;
      for (int p = 0; p < 4; p++) begin
        deliver[c][p] = beat_valid[p] & destination_ready[p] & destination_head[p][c] & source_ready[c] & source_head[c][p] & entry_free[c];
        deliver_any[c] = deliver_any[c] | deliver[c][p];
        deliver_data[c] = deliver_data[c] | (source_head[c][p] ? beat_data[p] : 256'd0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      advance[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        advance[p] = advance[p] | deliver[c][p];
      end
      line_end[p] = advance[p] & beat_second[p];
    end
    for (int c = 0; c < 8; c++) begin
      source_pop[c] = (deliver[c] & beat_second) != 4'd0;
    end
  end

  // GEARBOXES
  // The half register goes to wdat ahead of a new split. A split sends the low half
  // to wdat and the high half to the half register, and frees the beat entry in the
  // same cycle.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      part_free[c] = ~part_valid[c] | wdat_ready[c];
      half_move[c] = half_valid[c] & part_free[c];
      split[c] = entry_valid[c] & ~half_valid[c] & part_free[c];
      entry_free[c] = ~entry_valid[c] | split[c];
      wdat_valid[c] = part_valid[c];
      wdat_data[c] = part_data[c];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_gearbox
    logic                       entry_clk;
    logic                       half_clk;
    logic                       part_clk;
    logic [255:0]               entry_value;
    logic [127:0]               half_value;
    logic [127:0]               part_value;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (deliver_any[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    clock_gate u_half_gate (
      .clk     (clk),
      .en      (split[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (half_clk)
    );

    clock_gate u_part_gate (
      .clk     (clk),
      .en      (half_move[c] | split[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (part_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= deliver_data[c];
    end

    always_ff @(posedge half_clk) begin
      half_value <= entry_value[255:128];
    end

    always_ff @(posedge part_clk) begin
      part_value <= half_valid[c] ? half_value : entry_value[127:0];
    end

    assign part_data[c] = part_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      half_valid <= '0;
      part_valid <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        entry_valid[c] <= deliver_any[c] | (entry_valid[c] & ~split[c]);
        half_valid[c] <= split[c] | (half_valid[c] & ~half_move[c]);
        part_valid[c] <= half_move[c] | split[c] | (part_valid[c] & ~wdat_ready[c]);
      end
    end
  end

  // IDLE STATUS
  // Software reads this over the ring after it stops its traffic and before it
  // starts a flush, so that no write still waits here when the flush is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|command_valid) & ~(|command_spare_valid) & ~(|beat_valid) & ~(|beat_spare_valid)
            & (beats_owed == '0) & ~(|destination_ready) & ~(|source_ready) & ~(|queue_valid)
            & ~(|queue_spare_valid) & ~(|entry_valid) & ~(|half_valid) & ~(|part_valid);
    end
  end

  // ORDER CHECKS
  logic [7:0] entry_second;   // the next beat into the gearbox is beat 1 of its line

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_second <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (deliver_any[c]) begin
          entry_second[c] <= ~entry_second[c];
        end
      end
    end
  end

  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_partition_checks
    // A gearbox takes two beats of one port per write, then moves to the next port in grant order.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (deliver_any[c] && entry_second[c]) |-> source_pop[c]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) source_pop[c] |-> (deliver_any[c] && entry_second[c]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (deliver[c] & (deliver[c] - 4'd1)) == 4'd0);
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_checks
    // A port's beats never leave ahead of their command's grant, and go to one gearbox at a time.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) advance[p] |-> destination_ready[p]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (4'(deliver[0][p]) + 4'(deliver[1][p]) + 4'(deliver[2][p]) + 4'(deliver[3][p]) + 4'(deliver[4][p]) + 4'(deliver[5][p]) + 4'(deliver[6][p]) + 4'(deliver[7][p])) <= 4'd1);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) beat_take[p] |-> (beats_owed[p] != 4'd0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) beats_owed[p] <= 4'd12);
  end

endmodule
