// Register-ring stop that answers the requests addressed to it and passes all other packets.
module ring_stop #(
  parameter logic [3:0] STOP = 4'd0,
  parameter bit         TOP = 1'b0,       // stop 8 holds only the SUMMARY and IDLE registers
  parameter int         KEY_SLOTS = 8
) (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,

  // UPSTREAM
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_first,
  input  logic [15:0]   in_data,

  // DOWNSTREAM
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_first,
  output logic [15:0]   out_data,

  // BRIDGE
  output logic          access_valid,
  input  logic          access_done,
  input  logic          access_error,
  input  logic [15:0]   access_read_data,
  output logic          access_write,
  output logic [9:0]    access_register,
  output logic [127:0]  access_data
);

  typedef enum logic [2:0] {
    DISCARD,
    PASS,
    COLLECT,
    ACCESS,
    RESPOND
  } stop_state_t;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_WRITE_ONLY = 2'd2;

  // INPUT REGISTER
  logic          head_valid;
  logic          head_first;
  logic [15:0]   head_data;
  logic          spare_valid;
  logic          spare_first;
  logic [15:0]   spare_data;
  logic          take;
  logic          pop;

  // PACKET STATE
  stop_state_t   state;
  logic          request_write;
  logic [9:0]    request_register;
  logic [2:0]    flit_index;      // data flits taken so far
  logic [1:0]    response_index;
  logic [1:0]    response_status;
  logic [15:0]   response_data;

  // HEADER DECODE
  logic          header_local;
  logic          header_write;
  logic          head_is_key;
  logic          request_is_key;
  logic          key_slot_exists;
  logic [1:0]    decode_status;

  // OUTPUT
  logic          out_free;
  logic          forward;
  logic          respond_load;
  logic          respond_first;
  logic [15:0]   respond_flit;
  logic          respond_last;

  // DATA REGISTER
  logic          data_load;
  logic          data_clear;
  logic          data_clk;

  // INPUT REGISTER
  // Ready is low in reset and comes from the spare entry alone.
  assign in_ready = ring_rst_n & ~spare_valid;
  assign take = in_valid & in_ready;

  always_ff @(posedge ring_clk) begin
    if (!head_valid || pop) begin
      if (spare_valid) begin
        head_first <= spare_first;
        head_data <= spare_data;
      end else begin
        head_first <= in_first;
        head_data <= in_data;
      end
    end
    if (head_valid && !pop && take) begin
      spare_first <= in_first;
      spare_data <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // HEADER DECODE
  // Key registers are 0x000 to 0x00E on a channel stop and take eight data flits.
  assign header_local = head_first & ~head_data[15] & (head_data[13:10] == STOP);
  assign header_write = ~head_data[14];
  assign head_is_key = ~TOP & (head_data[9:0] < 10'h00F);
  assign request_is_key = ~TOP & (request_register < 10'h00F);
  assign key_slot_exists = request_register < 10'(KEY_SLOTS);

  always_comb begin
    decode_status = STATUS_ERROR;
    if (TOP) begin
      if (!request_write && request_register <= 10'h001) begin
        decode_status = STATUS_DONE;
      end
    end else if (request_is_key) begin
      if (!key_slot_exists) begin
        decode_status = STATUS_ERROR;
      end else if (request_write) begin
        decode_status = STATUS_DONE;
      end else begin
        decode_status = STATUS_WRITE_ONLY;
      end
    end else if (request_register == 10'h010) begin
      decode_status = STATUS_DONE;
    end else if (request_register == 10'h011) begin
      decode_status = request_write ? STATUS_DONE : STATUS_WRITE_ONLY;
    end else if (request_register >= 10'h012 && request_register <= 10'h017) begin
      decode_status = request_write ? STATUS_ERROR : STATUS_DONE;
    end
  end

  // PACKET HANDLING
  // A first flit always starts a new packet, which also drops a request cut short.
  assign out_free = ~out_valid | out_ready;

  always_comb begin
    pop = 1'b0;
    forward = 1'b0;
    data_load = 1'b0;
    data_clear = 1'b0;
    if (head_valid && state != ACCESS && state != RESPOND) begin
      if (head_first) begin
        if (header_local) begin
          pop = 1'b1;
          data_clear = ring_rst_n & header_write & ~head_is_key;
        end else if (out_free) begin
          pop = 1'b1;
          forward = 1'b1;
        end
      end else if (state == PASS) begin
        if (out_free) begin
          pop = 1'b1;
          forward = 1'b1;
        end
      end else if (state == COLLECT) begin
        pop = 1'b1;
        data_load = ring_rst_n;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign access_valid = (state == ACCESS) & (decode_status == STATUS_DONE);
  assign access_write = request_write;
  assign access_register = request_register;

  // The held request has no reset and loads only outside it, because the bridge's core half
  // can still be taking it in the clk cycles after a ring reset has dropped the request.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && pop && head_first && header_local) begin
      request_write <= header_write;
      request_register <= head_data[9:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= DISCARD;
      flit_index <= '0;
      response_index <= '0;
      response_status <= STATUS_DONE;
      response_data <= '0;
    end else begin
      if (pop && head_first) begin
        if (header_local) begin
          flit_index <= '0;
          state <= header_write ? COLLECT : ACCESS;
        end else begin
          state <= PASS;
        end
      end else if (data_load) begin
        flit_index <= flit_index + 3'd1;
        if (!request_is_key || flit_index == 3'd7) begin
          state <= ACCESS;
        end
      end

      if (state == ACCESS) begin
        response_index <= '0;
        if (decode_status != STATUS_DONE) begin
          response_status <= decode_status;
          response_data <= '0;
          state <= RESPOND;
        end else if (access_done) begin
          response_status <= access_error ? STATUS_ERROR : STATUS_DONE;
          response_data <= access_error ? 16'h0000 : access_read_data;
          state <= RESPOND;
        end
      end

      if (respond_load) begin
        response_index <= response_index + 2'd1;
        if (respond_last) begin
          state <= DISCARD;
        end
      end
    end
  end

  // DATA REGISTER
  // The flits stay in place until the next request to this stop, also through a ring
  // reset, so the bridge can read them across the clock boundary while its request is
  // up. A one-flit write clears the upper flits at its header.
  clock_gate u_data_gate (
    .clk     (ring_clk),
    .en      (data_load | data_clear | ~ring_rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (data_load && flit_index == 3'(i)) begin
        access_data[16*i +: 16] <= head_data;
      end else if (data_clear) begin
        access_data[16*i +: 16] <= 16'd0;
      end
    end
  end

  // RESPONSE
  always_comb begin
    respond_load = (state == RESPOND) & out_free;
    respond_first = response_index == 2'd0;
    respond_last = request_write ? (response_index == 2'd1) : (response_index == 2'd2);
    case (response_index)
      2'd0:    respond_flit = {1'b1, ~request_write, STOP, request_register};
      2'd1:    respond_flit = {14'd0, response_status};
      default: respond_flit = response_data;
    endcase
  end

  // OUTPUT REGISTER
  // out_first is a control output, so it has a reset like the valid.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_first <= 1'b0;
    end else if (forward) begin
      out_first <= head_first;
    end else if (respond_load) begin
      out_first <= respond_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      out_data <= head_data;
    end else if (respond_load) begin
      out_data <= respond_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else if (forward || respond_load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
