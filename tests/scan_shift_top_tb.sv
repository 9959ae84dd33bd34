// Shifts a pattern and its complement through every scan chain of the top netlist.
module scan_shift_top_tb;

  localparam int CHAINS = 9;   // 0 to 7 on clk, 8 on ring_clk
  localparam int MARGIN = 32;  // shift cycles beyond the longest chain

  // CHAIN LENGTHS
  // The expected lengths come in as plusargs (+length0=10690 and so on), taken
  // from the stitchers' reports, so the netlist under test cannot set them.
  int lengths [CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k]) || lengths[k] < 1) begin
        $display("FAIL chain %0d: no length given (+length%0d)", k, k);
        $finish;
      end
      if (lengths[k] > longest) longest = lengths[k];
    end
    cycles = longest + MARGIN;
  end

  // DEVICE
  // Every functional input is held at 0 and both resets are held inactive.
  // With scan_en and test_mode at 1 every flop loads SI and every clock gate
  // is open.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`define FABRIC_INPUTS(p) \
    .fab``p``_req_valid  (1'b0), \
    .fab``p``_req_write  (1'b0), \
    .fab``p``_req_addr   (45'd0), \
    .fab``p``_req_key    (4'd0), \
    .fab``p``_req_id     (8'd0), \
    .fab``p``_wdat_valid (1'b0), \
    .fab``p``_wdat_data  (256'd0), \
    .fab``p``_rsp_ready  (1'b0),

`define CHANNEL_INPUTS(c) \
    .ch``c``_cmd_ready   (1'b0), \
    .ch``c``_wdat_ready  (1'b0), \
    .ch``c``_rdat_valid  (1'b0), \
    .ch``c``_rdat_data   (128'd0), \
    .ch``c``_rdat_tag    (6'd0), \
    .ch``c``_meta_ready  (1'b0), \
    .ch``c``_fill_valid  (1'b0), \
    .ch``c``_fill_data   (64'd0), \
    .ch``c``_fill_tag    (1'b0), \
    .ch``c``_sync_ready  (1'b0),

  oxlip_ime dut (
    `FABRIC_INPUTS(0)
    `FABRIC_INPUTS(1)
    `FABRIC_INPUTS(2)
    `FABRIC_INPUTS(3)
    `CHANNEL_INPUTS(0)
    `CHANNEL_INPUTS(1)
    `CHANNEL_INPUTS(2)
    `CHANNEL_INPUTS(3)
    `CHANNEL_INPUTS(4)
    `CHANNEL_INPUTS(5)
    `CHANNEL_INPUTS(6)
    `CHANNEL_INPUTS(7)
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_ready (1'b0),
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef FABRIC_INPUTS
`undef CHANNEL_INPUTS

  // PATTERNS
  // Each chain gets its own sequence, so that two crossed chains show up as
  // well as a short or long one. The second half is the first half inverted.
  bit   stream [CHAINS][$];
  logic seen   [CHAINS][$];

  function automatic void make_streams();
    for (int k = 0; k < CHAINS; k++) begin
      bit [15:0] lfsr = 16'hACE1 ^ 16'(k * 16'h1F35 + 1);
      bit first [$];
      for (int t = 0; t < cycles; t++) begin
        first.push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      foreach (first[t]) stream[k].push_back(first[t]);
      foreach (first[t]) stream[k].push_back(~first[t]);
    end
  endfunction

  // Every SDFH drives QN only, so a chain of odd length gives the complement.
  function automatic int mismatches(int k, int delay);
    int count = 0;
    bit invert = delay[0];
    for (int t = delay - 1; t < seen[k].size(); t++)
      if (seen[k][t] !== (stream[k][t - delay + 1] ^ invert)) count++;
    return count;
  endfunction

  // The search for the delay that a failed chain shows stops each trial at its
  // first wrong bit, because a full count per trial grows with the square of
  // the chain length.
  function automatic bit aligned(int k, int delay);
    bit invert = delay[0];
    for (int t = delay - 1; t < seen[k].size(); t++)
      if (seen[k][t] !== (stream[k][t - delay + 1] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  // SHIFT
  // Both clocks run at 100 MHz and in phase. Inputs change on the falling
  // edge and the outputs are sampled there too, before the next shift.
  initial begin
    #1;
    make_streams();
    for (int t = 0; t < 2 * cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][t];
      #5 begin clk = 1'b1; ring_clk = 1'b1; end
      #5 begin clk = 1'b0; ring_clk = 1'b0; end
      for (int k = 0; k < CHAINS; k++) seen[k].push_back(scan_out[k]);
    end

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      automatic int wrong = mismatches(k, lengths[k]);
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d flops, pattern and complement out after %0d shifts%s",
                 k, lengths[k], lengths[k], lengths[k] % 2 ? ", inverted" : "");
      end else begin
        automatic int found = 0;
        for (int delay = 1; delay <= cycles && !found; delay++)
          if (aligned(k, delay)) found = delay;
        if (found)
          $display("FAIL chain %0d: %0d flops expected, but scan_out[%0d] shows its pattern after %0d shifts",
                   k, lengths[k], k, found);
        else
          $display("FAIL chain %0d: %0d flops expected, scan_out[%0d] wrong or unknown on %0d of %0d shifts",
                   k, lengths[k], k, wrong, seen[k].size() - lengths[k] + 1);
      end
    end
    $display("scan_shift_top_tb done after %0d shifts", 2 * cycles);
    $finish;
  end

endmodule
