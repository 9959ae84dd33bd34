// Key slots, enables and sticky status of one partition.
module ime_key_slots #(
  parameter int KEY_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [4:0]   cfg_addr,
  input  logic [127:0] cfg_data,

  input  logic [3:0]   key_id,
  output logic [127:0] key_value,
  output logic         key_ok,

  output logic         flush_start,
  input  logic         flush_busy,
  input  logic         event_flush_done,
  input  logic         event_key_error,
  input  logic         event_overflow,
  input  logic         event_warning,
  input  logic [44:0]  warn_addr,
  input  logic [3:0]   warn_key,
  input  logic         event_fill_drop,
  input  logic         event_return_drop,

  output logic         sts_overflow,
  output logic         sts_warning,
  output logic         sts_key_error,
  output logic         sts_flush_busy,
  output logic         sts_flush_done,
  output logic [7:0]   sts_drop_count,
  output logic [44:0]  sts_warn_addr,
  output logic [3:0]   sts_warn_key,
  output logic [14:0]  sts_key_enable
);

  localparam logic [4:0] REG_ENABLE  = 5'd16;
  localparam logic [4:0] REG_CONTROL = 5'd17;
  localparam logic [4:0] REG_STATUS  = 5'd18;

  // REGISTER WRITE DECODE
  // A transfer to STATUS is the ring's read of it, which marks what software has seen.
  logic cfg_write;
  logic control_write;
  logic clear_status;
  logic status_read;

  assign cfg_write = cfg_valid & cfg_ready;
  assign control_write = cfg_write & (cfg_addr == REG_CONTROL);
  assign clear_status = control_write & cfg_data[1];
  assign status_read = cfg_write & (cfg_addr == REG_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      flush_start <= control_write & cfg_data[0];
    end
  end

  // KEY REGISTERS
  logic [KEY_SLOTS-1:0][127:0] slot_key;

  for (genvar n = 0; n < KEY_SLOTS; n++) begin : g_slot
    logic load;
    logic gclk;
    logic [127:0] value;

    assign load = cfg_write & (cfg_addr == 5'(n));

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (load | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_data;
      end
    end

    assign slot_key[n] = value;
  end

  // ENABLES
  logic [KEY_SLOTS-1:0] enable;
  logic [15:0] enable_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (cfg_write && cfg_addr == REG_ENABLE) begin
      enable <= cfg_data[KEY_SLOTS-1:0];
    end
  end

  assign enable_wide = 16'(enable);
  assign sts_key_enable = enable_wide[14:0];

  // KEY READ PORT
  always_comb begin
    key_value = '0;
    for (int n = 0; n < KEY_SLOTS; n++) begin
      if (key_id == 4'(n)) begin
        key_value = slot_key[n];
      end
    end
  end

  assign key_ok = enable_wide[key_id];

  // SEEN STATUS
  // A clear removes only what the last STATUS read returned. An overflow, key error or flush
  // completion after that read is kept, because each happens once. A warning repeats at the next
  // write of any line at 0xC000 or above, so the clear removes a warning that was read.
  logic seen_overflow;
  logic seen_warning;
  logic seen_key_error;
  logic seen_flush_done;
  logic [7:0] seen_drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_overflow <= 1'b0;
      seen_warning <= 1'b0;
      seen_key_error <= 1'b0;
      seen_flush_done <= 1'b0;
      seen_drop_count <= 8'd0;
    end else if (status_read) begin
      seen_overflow <= sts_overflow & ~event_overflow;
      seen_warning <= sts_warning;
      seen_key_error <= sts_key_error & ~event_key_error;
      seen_flush_done <= sts_flush_done & ~event_flush_done;
      seen_drop_count <= sts_drop_count;
    end else if (clear_status) begin
      seen_overflow <= 1'b0;
      seen_warning <= 1'b0;
      seen_key_error <= 1'b0;
      seen_flush_done <= 1'b0;
      seen_drop_count <= 8'd0;
    end else begin
      seen_overflow <= seen_overflow & ~event_overflow;
      seen_key_error <= seen_key_error & ~event_key_error;
      seen_flush_done <= seen_flush_done & ~event_flush_done & ~flush_start;
    end
  end

  // STICKY STATUS
  logic clear_overflow;
  logic clear_warning;
  logic clear_key_error;
  logic clear_flush_done;
  logic capture_warning;
  logic [7:0] drop_base;
  logic [1:0] drop_step;
  logic [8:0] drop_sum;

  assign clear_overflow = clear_status & seen_overflow;
  assign clear_warning = clear_status & seen_warning;
  assign clear_key_error = clear_status & seen_key_error;
  assign clear_flush_done = clear_status & seen_flush_done;
  assign capture_warning = event_warning & (~sts_warning | clear_warning);
  assign drop_base = clear_status ? sts_drop_count - seen_drop_count : sts_drop_count;
  assign drop_step = {1'b0, event_fill_drop} + {1'b0, event_return_drop};
  assign drop_sum = {1'b0, drop_base} + {7'd0, drop_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_overflow <= 1'b0;
      sts_warning <= 1'b0;
      sts_key_error <= 1'b0;
      sts_flush_busy <= 1'b0;
      sts_flush_done <= 1'b0;
      sts_drop_count <= 8'd0;
    end else begin
      sts_overflow <= (sts_overflow & ~clear_overflow) | event_overflow;
      sts_warning <= (sts_warning & ~clear_warning) | event_warning;
      sts_key_error <= (sts_key_error & ~clear_key_error) | event_key_error;
      sts_flush_busy <= flush_busy;
      sts_flush_done <= (sts_flush_done & ~clear_flush_done & ~flush_start) | event_flush_done;
      sts_drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
    end
  end

  // Only a warning that sets the status bit is captured, so later ones leave the address alone.
  logic warn_gclk;

  clock_gate u_warn_gate (
    .clk     (clk),
    .en      (capture_warning | ~rst_n),
    .test_en (scan_en),
    .gclk    (warn_gclk)
  );

  always_ff @(posedge warn_gclk) begin
    if (!rst_n) begin
      sts_warn_addr <= 45'd0;
      sts_warn_key <= 4'd0;
    end else begin
      sts_warn_addr <= warn_addr;
      sts_warn_key <= warn_key;
    end
  end

endmodule
