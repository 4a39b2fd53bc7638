// Register port crossing

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_core_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        csr_req,
  output logic        csr_we,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  // rst_n clears the handshake in both domains. reg_rst_n alone leaves the handshake running, so that an access
  // in flight is performed once: it holds reg_ack low, takes no request, and keeps a pending acknowledge until it ends.
  logic reg_clear;

  assign reg_clear = reg_reset | reg_core_reset;

  // reg_clk side
  logic        request_toggle;
  logic        request_spent;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic        acknowledge_delay;
  logic        acknowledge_seen;
  logic        busy;
  logic        take;
  logic        acknowledge_event;
  logic        request_dropped;
  logic        acknowledge_fire;

  // core side
  logic        core_ready;
  logic        request_sync;
  logic        request_delay;
  logic        request_seen;
  logic        request_event;
  logic        read_pending;
  logic        acknowledge_toggle;
  logic [31:0] hold_rdata;

  // take a request only when both sides are out of reset and the last one was released
  assign busy = request_toggle ^ acknowledge_seen;
  assign take = reg_req & ~busy & ~request_spent & core_ready_sync & ~reg_clear;

  always_ff @(posedge reg_clk) begin
    if (reg_core_reset) begin
      request_toggle <= 1'b0;
    end else if (take) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The holding registers follow the pins until a request is taken, then stay frozen until its acknowledge.
  always_ff @(posedge reg_clk) begin
    if (~busy) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // wait for reg_req to fall after an acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_core_reset) begin
      request_spent <= 1'b0;
    end else if (acknowledge_fire) begin
      request_spent <= 1'b1;
    end else if (~reg_req) begin
      request_spent <= 1'b0;
    end
  end

  // cross the request toggle and the core's readiness
  sync_bit u_request_sync (
    .clk(clk),
    .clear(core_reset),
    .d(request_toggle),
    .q(request_sync)
  );

  sync_bit u_core_ready_sync (
    .clk(reg_clk),
    .clear(reg_clear),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // A toggle that rst_n clears passes one more stage than the reset synchroniser of the receiving side,
  // so that the receiver is already in reset when the change arrives and takes no phantom access.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      request_delay <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      request_delay <= request_sync;
      request_seen <= request_delay;
    end
  end

  assign request_event = request_delay ^ request_seen;

  // pass the access to the register file with its held data
  always_ff @(posedge clk) begin
    if (core_reset) begin
      csr_req <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      csr_req <= request_event;
      read_pending <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      csr_we <= hold_we;
      csr_addr <= hold_addr;
      csr_wdata <= hold_wdata;
    end
  end

  // hold the read data and return the acknowledge
  always_ff @(posedge clk) begin
    if (read_pending) begin
      hold_rdata <= csr_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (read_pending) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk(reg_clk),
    .clear(reg_core_reset),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // An acknowledge that arrives during reg_rst_n stays pending until the reset ends.
  always_ff @(posedge reg_clk) begin
    if (reg_core_reset) begin
      acknowledge_delay <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_delay <= acknowledge_sync;
      if (~reg_reset) begin
        acknowledge_seen <= acknowledge_delay;
      end
    end
  end

  assign acknowledge_event = acknowledge_delay ^ acknowledge_seen;

  // A request whose reg_req fell before its acknowledge (only across a reset) gets none, and a new request is taken
  // once the access in flight has ended.
  always_ff @(posedge reg_clk) begin
    if (reg_core_reset | ~busy) begin
      request_dropped <= 1'b0;
    end else if (~reg_req) begin
      request_dropped <= 1'b1;
    end
  end

  assign acknowledge_fire = acknowledge_event & reg_req & ~request_dropped & ~reg_clear;

  // drive the acknowledge and read data from flip-flops
  always_ff @(posedge reg_clk) begin
    if (reg_clear) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_fire;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge_event) begin
      reg_rdata <= hold_rdata;
    end
  end

endmodule
