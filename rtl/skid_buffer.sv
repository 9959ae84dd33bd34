// Two-entry register stage whose ready comes from its spare entry alone.
module skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,          // only while spare_valid is low
  input  logic [WIDTH-1:0] push_data,
  output logic             spare_valid,

  output logic             valid,
  input  logic             pop,           // only while valid is high
  output logic [WIDTH-1:0] data
);

  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] spare_data_n;
  logic [WIDTH-1:0] main_data_n;

  // ENABLES
  // The main entry loads from the spare entry first, so entries keep their order.
  assign main_load = (~valid | pop) & (spare_valid | push);
  assign spare_load = valid & ~pop & push;

  // ENTRIES
  clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  // Both entries hold the word inverted. The library's flops have an inverting
  // output only, so one inverter at the input then serves both entries in place
  // of one behind each.
  always_ff @(posedge main_clk) begin
    main_data_n <= spare_valid ? spare_data_n : ~push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_n <= ~push_data;
  end

  assign data = ~main_data_n;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!valid || pop) begin
      valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && spare_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !valid));

endmodule
