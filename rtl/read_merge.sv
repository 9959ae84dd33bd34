// Read-return pack and crossbar from the eight partitions to the four fabric ports.
module read_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PARTITIONS
  input  logic [7:0]          rsp_valid,
  output logic [7:0]          rsp_ready,
  input  logic [7:0][127:0]   rsp_data,
  input  logic [7:0][9:0]     rsp_id,
  input  logic [7:0][1:0]     rsp_beat,
  input  logic [7:0]          rsp_err,

  // FABRIC PORTS
  output logic [3:0]          fab_rsp_valid,
  input  logic [3:0]          fab_rsp_ready,
  output logic [3:0][255:0]   fab_rsp_data,
  output logic [3:0][7:0]     fab_rsp_id,
  output logic [3:0]          fab_rsp_beat,
  output logic [3:0]          fab_rsp_err
);

  // Partition beat {err, beat, id, data}.
  localparam int INPUT_BITS = 141;

  // Fabric beat {err, beat, id, data}.
  localparam int OUTPUT_BITS = 266;

  // INPUT REGISTERS
  logic [7:0]                   input_valid;
  logic [INPUT_BITS-1:0]        input_word [8];
  logic [7:0]                   input_spare_valid;
  logic [INPUT_BITS-1:0]        input_in [8];
  logic [7:0]                   input_take;
  logic [7:0]                   input_pop;

  // PACK REGISTERS
  logic [7:0]                   pack_half;       // first beat of a pair held in the low half
  logic [7:0]                   pack_full;       // a whole fabric beat waits for the crossbar
  logic [127:0]                 pack_low [8];
  logic [127:0]                 pack_high [8];
  logic [9:0]                   pack_id [8];
  logic [7:0]                   pack_beat;
  logic [7:0]                   pack_low_err;
  logic [7:0]                   pack_high_err;
  logic [7:0]                   pack_low_load;
  logic [7:0]                   pack_high_load;
  logic [7:0]                   pack_send;       // the pack's own pair wins its port
  logic [7:0]                   pack_free;
  logic [OUTPUT_BITS-1:0]       pack_word [8];

  // PAIR REGISTERS
  logic [7:0]                   pair_valid;      // a pair that lost arbitration waits here
  logic [OUTPUT_BITS-1:0]       pair_word [8];
  logic [7:0][1:0]              pair_port;
  logic [7:0][1:0]              pair_age;        // cycles waited, saturating at 3
  logic [7:0]                   pair_load;

  // OFFERS
  logic [7:0]                   offer_valid;
  logic [7:0][1:0]              offer_port;
  logic [7:0][1:0]              offer_age;
  logic [OUTPUT_BITS-1:0]       offer_word [8];
  logic [7:0]                   offer_granted;

  // CROSSBAR
  logic [3:0][7:0]              request;
  logic [3:0][7:0]              grant;
  logic [3:0][2:0]              grant_partition;
  logic [3:0]                   grant_any;
  logic [3:0][7:0]              priority_mask;   // partitions after the last grant
  logic [3:0][1:0]              oldest_age;
  logic [3:0][7:0]              eligible;
  logic [3:0][7:0]              masked_request;
  logic [OUTPUT_BITS-1:0]       cross_word [4];

  // OUTPUT REGISTERS
  logic [3:0]                   output_valid;
  logic [OUTPUT_BITS-1:0]       output_word [4];
  logic [3:0]                   output_spare_valid;
  logic [3:0]                   output_pop;

  // INPUT REGISTERS
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rsp_ready[c] = rst_n & ~input_spare_valid[c];
      input_take[c] = rsp_valid[c] & rsp_ready[c];
      input_in[c] = {rsp_err[c], rsp_beat[c], rsp_id[c], rsp_data[c]};
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_input
    skid_buffer #(
      .WIDTH (INPUT_BITS)
    ) u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (input_take[c]),
      .push_data   (input_in[c]),
      .spare_valid (input_spare_valid[c]),
      .valid       (input_valid[c]),
      .pop         (input_pop[c]),
      .data        (input_word[c])
    );
  end

  // PACK
  // The pair is tracked by the pack state rather than by the beat index, so a wrong
  // index from a partition trips the check below instead of stalling the merge.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pack_low_load[c] = input_valid[c] & ~pack_half[c] & (~pack_full[c] | pack_free[c]);
      pack_high_load[c] = input_valid[c] & pack_half[c];
      input_pop[c] = pack_low_load[c] | pack_high_load[c];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_pack
    logic                       low_clk;
    logic                       high_clk;
    logic [127:0]               low_data;
    logic [9:0]                 low_id;
    logic                       low_beat;
    logic                       low_err;
    logic [127:0]               high_data;
    logic                       high_err;

    clock_gate u_low_gate (
      .clk     (clk),
      .en      (pack_low_load[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    clock_gate u_high_gate (
      .clk     (clk),
      .en      (pack_high_load[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data <= input_word[c][127:0];
      low_id <= input_word[c][137:128];
      low_beat <= input_word[c][139];
      low_err <= input_word[c][140];
    end

    always_ff @(posedge high_clk) begin
      high_data <= input_word[c][127:0];
      high_err <= input_word[c][140];
    end

    assign pack_low[c] = low_data;
    assign pack_id[c] = low_id;
    assign pack_beat[c] = low_beat;
    assign pack_low_err[c] = low_err;
    assign pack_high[c] = high_data;
    assign pack_high_err[c] = high_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_half <= '0;
      pack_full <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (pack_low_load[c]) begin
          pack_half[c] <= 1'b1;
          pack_full[c] <= 1'b0;
        end else if (pack_high_load[c]) begin
          pack_half[c] <= 1'b0;
          pack_full[c] <= 1'b1;
        end else if (pack_free[c]) begin
          pack_full[c] <= 1'b0;
        end
      end
    end
  end

  // PAIR REGISTERS
  // A pair that loses its port moves here, so the pack takes the partition's next
  // beat at once. The partition offers the waiting pair alone until it is sent,
  // which keeps its pairs in order.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pack_word[c] = {pack_low_err[c] | pack_high_err[c], pack_beat[c], pack_id[c][7:0], pack_high[c], pack_low[c]};
      offer_valid[c] = pair_valid[c] | pack_full[c];
      offer_port[c] = pair_valid[c] ? pair_port[c] : pack_id[c][9:8];
      offer_age[c] = pair_valid[c] ? pair_age[c] : 2'd0;
      offer_word[c] = pair_valid[c] ? pair_word[c] : pack_word[c];
      pack_send[c] = pack_full[c] & ~pair_valid[c] & offer_granted[c];
      pair_load[c] = pack_full[c] & ~pack_send[c] & (~pair_valid[c] | offer_granted[c]);
      pack_free[c] = pack_send[c] | pair_load[c];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_pair
    logic                       pair_clk;
    logic [OUTPUT_BITS-1:0]     word;
    logic [1:0]                 port;

    clock_gate u_pair_gate (
      .clk     (clk),
      .en      (pair_load[c] | ~rst_n),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    // The word is held inverted. The library's flops have an inverting output only,
    // so each bit then reaches the crossbar without an inverter of its own.
    always_ff @(posedge pair_clk) begin
      word <= ~pack_word[c];
      port <= pack_id[c][9:8];
    end

    assign pair_word[c] = ~word;
    assign pair_port[c] = port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_age <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (pair_load[c]) begin
          pair_valid[c] <= 1'b1;
          pair_age[c] <= 2'd1;
        end else if (offer_granted[c]) begin
          pair_valid[c] <= 1'b0;
        end else if (pair_valid[c] && pair_age[c] != 2'd3) begin
          pair_age[c] <= pair_age[c] + 2'd1;
        end
      end
    end
  end

  // CROSSBAR
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 8; c++) begin
        request[q][c] = offer_valid[c] & (offer_port[c] == 2'(q));
      end
    end
  end

  // Oldest pair first, then round robin beat by beat among pairs of that age: the
  // lowest eligible partition above the last grant wins, else the lowest. Plain
  // round robin loses port cycles whenever several partitions finish a pair for
  // one port in the same cycle, because no cycle is spare at the full rate.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      oldest_age[q] = 2'd0;
      for (int c = 0; c < 8; c++) begin
        if (request[q][c] && offer_age[c] > oldest_age[q]) begin
          oldest_age[q] = offer_age[c];
        end
      end
      for (int c = 0; c < 8; c++) begin
        eligible[q][c] = request[q][c] & (offer_age[c] == oldest_age[q]);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      masked_request[q] = eligible[q] & priority_mask[q];
      grant[q] = '0;
      grant_partition[q] = '0;
      grant_any[q] = 1'b0;
      for (int c = 7; c >= 0; c--) begin
        if (eligible[q][c]) begin
          grant_partition[q] = 3'(c);
        end
      end
      for (int c = 7; c >= 0; c--) begin
        if (masked_request[q][c]) begin
          grant_partition[q] = 3'(c);
        end
      end
      if (request[q] != 8'd0 && !output_spare_valid[q]) begin
        grant_any[q] = 1'b1;
        grant[q][grant_partition[q]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      offer_granted[c] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        offer_granted[c] = offer_granted[c] | grant[q][c];
      end
    end
    for (int q = 0; q < 4; q++) begin
      cross_word[q] = '0;
      for (int c = 0; c < 8; c++) begin
        if (grant[q][c]) begin
          cross_word[q] = offer_word[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (grant_any[q]) begin
          priority_mask[q] <= 8'(8'hFE << grant_partition[q]);
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The spare entry fills only while the fabric holds ready low, so an uncontended
  // beat passes the input, pack and output registers alone.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      output_pop[q] = output_valid[q] & fab_rsp_ready[q];
      fab_rsp_valid[q] = output_valid[q];
      fab_rsp_data[q] = output_word[q][255:0];
      fab_rsp_id[q] = output_word[q][263:256];
      fab_rsp_beat[q] = output_word[q][264];
      fab_rsp_err[q] = output_word[q][265];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_output
    skid_buffer #(
      .WIDTH (OUTPUT_BITS)
    ) u_output (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (grant_any[q]),
      .push_data   (cross_word[q]),
      .spare_valid (output_spare_valid[q]),
      .valid       (output_valid[q]),
      .pop         (output_pop[q]),
      .data        (output_word[q])
    );
  end

  // BEAT ORDER CHECKS
  logic [7:0] pair_second_due;   // the next pair must be fabric beat 1 of the same line

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_second_due <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (pack_high_load[c]) begin
          pair_second_due[c] <= ~pack_beat[c];
        end
      end
    end
  end

  // CHECKS
  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_beat_checks
    // Partition beats 0 and 2 open a pair and 1 and 3 close it, with one line tag.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_low_load[c] |-> (input_word[c][138] == 1'b0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_low_load[c] |-> (input_word[c][139] == pair_second_due[c]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (pack_low_load[c] && pair_second_due[c]) |-> (input_word[c][137:128] == pack_id[c]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_high_load[c] |-> (input_word[c][138] == 1'b1));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_high_load[c] |-> (input_word[c][139] == pack_beat[c]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_high_load[c] |-> (input_word[c][137:128] == pack_id[c]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (4'(grant[0][c]) + 4'(grant[1][c]) + 4'(grant[2][c]) + 4'(grant[3][c])) <= 4'd1);
  end

  for (genvar c = 0; c < 8; c++) begin : g_pair_checks
    // A waiting pair leaves before its partition's next one, and is never overwritten.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pack_send[c] |-> !pair_valid[c]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (pair_load[c] && pair_valid[c]) |-> offer_granted[c]);
    // The pack drains whenever its pair moves on, so a lone pair never stalls rsp.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (pack_full[c] && !pair_valid[c]) |-> pack_free[c]);
  end

endmodule
