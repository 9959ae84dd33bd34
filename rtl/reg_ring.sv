// Register ring with the top stop and one stop and bridge per partition.
module reg_ring #(
  parameter int KEY_SLOTS = 8
) (
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RING PORTS
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic                ring_in_first,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic                ring_out_first,
  output logic [15:0]         ring_out_data,

  // PARTITION CONFIGURATION
  output logic [7:0]          cfg_valid,
  input  logic [7:0]          cfg_ready,
  output logic [7:0][4:0]     cfg_addr,
  output logic [7:0][127:0]   cfg_data,

  // PARTITION STATUS
  input  logic [7:0]          sts_overflow,
  input  logic [7:0]          sts_warning,
  input  logic [7:0]          sts_key_error,
  input  logic [7:0]          sts_flush_busy,
  input  logic [7:0]          sts_flush_done,
  input  logic [7:0][7:0]     sts_drop_count,
  input  logic [7:0][44:0]    sts_warn_addr,
  input  logic [7:0][3:0]     sts_warn_key,
  input  logic [7:0][14:0]    sts_key_enable,

  // SPLIT STATUS
  input  logic                split_idle
);

  // Link 0 is ring_in, link 1 follows the top stop, link c+2 follows channel c.
  logic [9:0]          link_valid;
  logic [9:0]          link_ready;
  logic [9:0]          link_first;
  logic [9:0][15:0]    link_data;

  // Stop 8 is index 8.
  logic [8:0]          access_valid;
  logic [8:0]          access_done;
  logic [8:0]          access_error;
  logic [8:0][15:0]    access_read_data;
  logic [8:0]          access_write;
  logic [8:0][9:0]     access_register;
  logic [8:0][127:0]   access_data;

  logic [7:0][15:0]    read_data;
  logic [15:0]         top_read_data;
  logic                top_valid_unused;
  logic [4:0]          top_addr;
  logic [127:0]        top_data_unused;

  // RING PORTS
  assign link_valid[0] = ring_in_valid;
  assign ring_in_ready = link_ready[0];
  assign link_first[0] = ring_in_first;
  assign link_data[0] = ring_in_data;
  assign ring_out_valid = link_valid[9];
  assign link_ready[9] = ring_out_ready;
  assign ring_out_first = link_first[9];
  assign ring_out_data = link_data[9];

  // TOP STOP
  ring_stop #(
    .STOP      (4'd8),
    .TOP       (1'b1),
    .KEY_SLOTS (KEY_SLOTS)
  ) u_stop_top (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .in_valid         (link_valid[0]),
    .in_ready         (link_ready[0]),
    .in_first         (link_first[0]),
    .in_data          (link_data[0]),
    .out_valid        (link_valid[1]),
    .out_ready        (link_ready[1]),
    .out_first        (link_first[1]),
    .out_data         (link_data[1]),
    .access_valid     (access_valid[8]),
    .access_done      (access_done[8]),
    .access_error     (access_error[8]),
    .access_read_data (access_read_data[8]),
    .access_write     (access_write[8]),
    .access_register  (access_register[8]),
    .access_data      (access_data[8])
  );

  // Stop 8 holds read-only registers, so its bridge only ever reads.
  always_comb begin
    case (top_addr)
      5'h00:   top_read_data = {sts_warning, sts_overflow};
      5'h01:   top_read_data = {15'd0, split_idle};
      default: top_read_data = 16'd0;
    endcase
  end

  ring_bridge u_bridge_top (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .access_valid     (access_valid[8]),
    .access_done      (access_done[8]),
    .access_error     (access_error[8]),
    .access_read_data (access_read_data[8]),
    .access_write     (access_write[8]),
    .access_register  (access_register[8][4:0]),
    .access_data      (access_data[8]),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (top_valid_unused),
    .cfg_ready        (1'b1),
    .cfg_addr         (top_addr),
    .cfg_data         (top_data_unused),
    .read_data        (top_read_data)
  );

  // CHANNEL STOPS
  for (genvar c = 0; c < 8; c++) begin : g_channel
    ring_stop #(
      .STOP      (4'(c)),
      .TOP       (1'b0),
      .KEY_SLOTS (KEY_SLOTS)
    ) u_stop (
      .ring_clk         (ring_clk),
      .ring_rst_n       (ring_rst_n),
      .scan_en          (scan_en),
      .in_valid         (link_valid[c+1]),
      .in_ready         (link_ready[c+1]),
      .in_first         (link_first[c+1]),
      .in_data          (link_data[c+1]),
      .out_valid        (link_valid[c+2]),
      .out_ready        (link_ready[c+2]),
      .out_first        (link_first[c+2]),
      .out_data         (link_data[c+2]),
      .access_valid     (access_valid[c]),
      .access_done      (access_done[c]),
      .access_error     (access_error[c]),
      .access_read_data (access_read_data[c]),
      .access_write     (access_write[c]),
      .access_register  (access_register[c]),
      .access_data      (access_data[c])
    );

    ring_bridge u_bridge (
      .ring_clk         (ring_clk),
      .ring_rst_n       (ring_rst_n),
      .access_valid     (access_valid[c]),
      .access_done      (access_done[c]),
      .access_error     (access_error[c]),
      .access_read_data (access_read_data[c]),
      .access_write     (access_write[c]),
      .access_register  (access_register[c][4:0]),
      .access_data      (access_data[c]),
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .cfg_valid        (cfg_valid[c]),
      .cfg_ready        (cfg_ready[c]),
      .cfg_addr         (cfg_addr[c]),
      .cfg_data         (cfg_data[c]),
      .read_data        (read_data[c])
    );

    // READ SELECT
    always_comb begin
      case (cfg_addr[c])
        5'h10:   read_data[c] = {1'b0, sts_key_enable[c]};
        5'h12:   read_data[c] = {sts_drop_count[c], 3'd0, sts_key_error[c], sts_flush_done[c], sts_flush_busy[c], sts_warning[c], sts_overflow[c]};
        5'h13:   read_data[c] = sts_warn_addr[c][15:0];
        5'h14:   read_data[c] = sts_warn_addr[c][31:16];
        5'h15:   read_data[c] = {3'd0, sts_warn_addr[c][44:32]};
        5'h16:   read_data[c] = {12'd0, sts_warn_key[c]};
        5'h17:   read_data[c] = 16'(KEY_SLOTS);
        default: read_data[c] = 16'd0;
      endcase
    end
  end

endmodule
