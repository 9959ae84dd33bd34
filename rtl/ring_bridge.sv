// Four-phase bridge from a ring stop to the core-domain cfg and sts ports.
module ring_bridge (
  // RING SIDE
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          access_valid,
  output logic          access_done,
  output logic          access_error,
  output logic [15:0]   access_read_data,
  input  logic          access_write,
  input  logic [4:0]    access_register,
  input  logic [127:0]  access_data,

  // CORE SIDE
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          cfg_valid,
  input  logic          cfg_ready,
  output logic [4:0]    cfg_addr,
  output logic [127:0]  cfg_data,
  input  logic [15:0]   read_data       // selected by cfg_addr
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT_ACK,
    RING_WAIT_RELEASE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WRITE,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  // RING HALF
  ring_state_t   ring_state;
  logic          request;
  logic          ack_seen;
  logic          alive_seen;

  localparam logic [4:0] REG_STATUS = 5'h12;

  // CORE HALF
  core_state_t   core_state;
  logic          request_seen;
  logic          ack;
  logic          alive;
  logic          armed;           // request seen low since the core reset
  logic [4:0]    settle;          // clk cycles since the core reset, up to 31
  logic          read_done;
  logic [15:0]   read_hold;
  logic          capture;
  logic          data_clk;

  // SYNCHRONIZERS
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_bit u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit u_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (alive),
    .q     (alive_seen)
  );

  // RING HALF
  // The error is settled from the alive level before the request rises. A raised request is
  // dropped with status 1 when the core half goes into reset. The core half then stays out
  // of alive until it has seen the request low, so it never acts on a request that the ring
  // has already answered.
  assign access_done = ((ring_state == RING_IDLE) & access_valid & ~ack_seen & ~alive_seen) | ((ring_state == RING_WAIT_ACK) & (ack_seen | ~alive_seen));
  assign access_error = ~ack_seen;
  assign access_read_data = read_hold;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (access_valid && !ack_seen && alive_seen) begin
            request <= 1'b1;
            ring_state <= RING_WAIT_ACK;
          end
        end
        RING_WAIT_ACK: begin
          if (ack_seen || !alive_seen) begin
            request <= 1'b0;
            ring_state <= RING_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // CORE HALF
  // The core half is also the source of alive, which drops in core reset and while the
  // partition holds cfg_ready low. After a core reset alive stays low for 31 clk cycles, longer
  // than the three ring cycles that the ring half takes to see it, and then until the request
  // is seen low. A request that the ring half raised on an alive level from before the reset
  // is therefore still up when the wait ends, is answered with status 1 and is never taken.
  assign capture = (core_state == CORE_IDLE) & request_seen & armed & rst_n;
  assign read_done = ~cfg_valid | cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 5'd0;
      armed <= 1'b0;
    end else begin
      if (settle != 5'd31) begin
        settle <= settle + 5'd1;
      end
      if (settle == 5'd31 && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      cfg_valid <= 1'b0;
      ack <= 1'b0;
      alive <= 1'b0;
      cfg_addr <= '0;
    end else begin
      alive <= cfg_ready & armed;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && armed) begin
            cfg_addr <= access_register;
            cfg_valid <= access_write | (access_register == REG_STATUS);
            core_state <= access_write ? CORE_WRITE : CORE_READ;
          end
        end
        CORE_WRITE: begin
          if (cfg_ready) begin
            cfg_valid <= 1'b0;
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        // A STATUS read is also a cfg transfer, which tells the partition what was read.
        CORE_READ: begin
          if (read_done) begin
            cfg_valid <= 1'b0;
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_READ && read_done) begin
      read_hold <= read_data;
    end
  end

  // WRITE DATA
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (capture | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cfg_data <= access_data;
  end

  // CHECKS
  // The flags start at 0 instead of through the resets, so that the check stays off until both
  // domains have been reset from a random start state.
  logic          core_reset_seen = 1'b0;    // assertions only
  logic          ring_reset_seen = 1'b0;    // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  // The fields are compared over two clk edges, because a change just ahead of the edge at
  // which the synchronized request rises is taken at the next one.
  held_request_stable: assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen || !ring_reset_seen)
    request_seen |-> $stable(access_write) && $stable(access_register) && $stable(access_data)
                     && ($past(access_write, 2) == access_write) && ($past(access_register, 2) == access_register)
                     && ($past(access_data, 2) == access_data));

endmodule
