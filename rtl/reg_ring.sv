module reg_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        core_rst_n,
  output logic        request_toggle,
  output logic        request_open,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_unknown,
  input  logic        response_served,
  input  logic        bist_done_core,
  input  logic        bist_fail_core,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [5:0] LAST_BIT = 6'd50;
  localparam logic [5:0] DECIDE = 6'd51;
  localparam logic [5:0] CLOSE = 6'd54;
  localparam logic [5:0] TIMEOUT = 6'd58;
  localparam logic [5:0] SEND = 6'd59;
  localparam logic [1:0] STATUS_NOT_SERVED = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_UNKNOWN = 2'b11;

  logic        core_alive;
  logic        acknowledge_sync;
  logic        acknowledge_late;
  logic        acknowledged;
  logic        done_sync;

  logic        active;
  logic [5:0]  timer;
  logic [50:0] frame;
  logic [51:0] shift_out;

  logic [7:0]  hop;
  logic        write;
  logic [1:0]  status;
  logic        target;
  logic        request_start;
  logic        waiting;

  // frame fields, {hop, write, address, data, status}
  assign hop = frame[50:43];
  assign write = frame[42];
  assign status = frame[1:0];
  assign target = (status == STATUS_NOT_SERVED) & (hop == 8'd0);

  // a frame for the chip is refused until the core has acknowledged the last
  // request, even one that timed out, so the held fields never change under it
  assign acknowledged = acknowledge_late == request_toggle;
  assign request_start = active & (timer == DECIDE) & target & core_alive & acknowledged;

  // core reset state, kept through a ring reset
  sync_bit u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  // acknowledge, one stage later than the core reset state so that a
  // cleared toggle is never taken for an answer
  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_late <= 1'b0;
    end else begin
      acknowledge_late <= acknowledge_sync;
    end
  end

  // frame timer, start bit to send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      timer <= 6'd0;
    end else if (!active) begin
      active <= ring_in;
      timer <= 6'd0;
    end else begin
      active <= timer != SEND;
      timer <= timer + 1'b1;
    end
  end

  // request, open until answered or S+55, awaited until answered or S+59
  // The flag closes four cycles before the timeout, so an access that the
  // core makes with the flag open is always acknowledged before the timeout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_open <= 1'b0;
      waiting <= 1'b0;
    end else if (!core_alive) begin
      request_toggle <= 1'b0;
      request_open <= 1'b0;
      waiting <= 1'b0;
    end else if (request_start) begin
      request_toggle <= ~request_toggle;
      request_open <= 1'b1;
      waiting <= 1'b1;
    end else begin
      if (acknowledged | (timer == CLOSE)) begin
        request_open <= 1'b0;
      end
      if (acknowledged | (timer == TIMEOUT)) begin
        waiting <= 1'b0;
      end
    end
  end

  // request fields, held until acknowledged
  always_ff @(posedge clk) begin
    if (request_start) begin
      request_write <= frame[42];
      request_address <= frame[41:34];
      request_data <= frame[33:2];
    end
  end

  // receive, serve and answer
  always_ff @(posedge clk) begin
    if (active & (timer <= LAST_BIT)) begin
      frame <= {frame[49:0], ring_in};
    end else if (active & (timer == DECIDE) & (status == STATUS_NOT_SERVED)) begin
      if (hop != 8'd0) begin
        frame[50:43] <= hop - 1'b1;
      end else if (!core_alive | !acknowledged) begin
        frame[1:0] <= STATUS_REFUSED;
      end
    end else if (waiting & (!core_alive | (!acknowledged & (timer == TIMEOUT)))) begin
      frame[1:0] <= STATUS_REFUSED;
    end else if (waiting & acknowledged & !response_served) begin
      frame[1:0] <= STATUS_REFUSED;
    end else if (waiting & acknowledged) begin
      frame[1:0] <= response_unknown ? STATUS_UNKNOWN : STATUS_DONE;
      if (!write) begin
        frame[33:2] <= response_data;
      end
    end
  end

  // send, start bit 60 cycles after it was sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (active & (timer == SEND)) begin
      shift_out <= {1'b1, frame};
    end else begin
      shift_out <= {shift_out[50:0], 1'b0};
    end
  end

  assign ring_out = shift_out[51];

  // memory BIST status pins
  sync_bit u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_done_core),
    .q     (done_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= done_sync;
      if (!done_sync) begin
        bist_fail <= 1'b0;
      end else if (!bist_done) begin
        bist_fail <= bist_fail_core;
      end
    end
  end

endmodule
