// Reset synchronizer: asynchronous assert, synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The two stages are the only flops with an asynchronous clear, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // The select is an AND-OR cell so that synthesis cannot add the consensus
  // term of a mux. With that term, which reads the raw reset, the raw reset
  // still reaches the reset network structurally with test_mode at 0.
  logic test_off;

  assign test_off = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_off),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
