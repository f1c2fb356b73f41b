module reg_file #(
  parameter int FLAG_COUNT = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  shift_mode,
  input  logic                  test_mode,
  input  logic                  ring_rst_n,
  input  logic                  request_toggle,
  input  logic                  request_open,
  input  logic                  request_write,
  input  logic [7:0]            request_address,
  input  logic [31:0]           request_data,
  output logic                  acknowledge_toggle,
  output logic [31:0]           response_data,
  output logic                  response_unknown,
  output logic                  response_served,
  input  logic                  ready,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [FLAG_COUNT-1:0] bist_fail_flags,
  input  logic [15:0]           lock_status,
  input  logic [10:0]           heap_occupancy,
  input  logic                  count_segments_out,
  input  logic                  count_triggers_in,
  input  logic                  count_drop_unlocked,
  input  logic                  count_drop_late,
  input  logic [10:0]           count_drop_flush,
  input  logic                  count_drop_pool,
  input  logic                  count_drop_dead_time,
  input  logic                  count_drop_heap_full,
  input  logic                  count_drop_below_watermark,
  input  logic [4:0]            count_lock_losses,
  input  logic                  count_master_errors,
  input  logic [15:0]           framing_errors_gray,
  input  logic [15:0]           drop_overflow_gray,
  output logic [15:0]           channel_enable,
  output logic [383:0]          dead_time
);

  localparam logic [31:0] CHIP_ID = 32'h4D54_0001;
  localparam int COUNTERS = 11;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CHANNEL_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_LOCK_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_FAIL_FLAGS = 8'h04;
  localparam logic [7:0] ADDRESS_HEAP_OCCUPANCY = 8'h05;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h1B;
  localparam logic [7:0] ADDRESS_DROP_OVERFLOW = 8'h1C;

  logic                  handshake_clear_n;
  logic                  handshake_rst_n;
  logic                  request_sync;
  logic                  request_late;
  logic                  request_live;
  logic                  pending;
  logic                  access;
  logic                  in_reset;
  logic                  gated_clk;

  logic                  held_write;
  logic [7:0]            held_address;
  logic [31:0]           held_data;
  logic [31:0]           read_value;
  logic                  read_hit;
  logic                  write_strobe;

  logic [31:0]           scratch;
  logic [23:0]           dead_time_word [16];
  logic [8:0]            events_q;
  logic [10:0]           drop_flush_q;
  logic [4:0]            lock_losses_q;
  logic [10:0]           increment [COUNTERS];
  logic [31:0]           counter [COUNTERS];

  logic [15:0]           framing_errors_sync;
  logic [15:0]           drop_overflow_sync;
  logic [15:0]           framing_errors;
  logic [15:0]           drop_overflow;

  // handshake reset, core or ring
  // The ring reset clears this side asynchronously. A stopped core_clk would
  // never see it through a synchronizer, and would serve an old request once
  // the clock ran again.
  assign handshake_clear_n = rst_n & ring_rst_n;

  reset_sync u_handshake_reset (
    .clk        (clk),
    .rst_n      (handshake_clear_n),
    .test_mode  (test_mode),
    .rst_n_sync (handshake_rst_n)
  );

  // request toggle
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_late <= 1'b0;
    end else begin
      request_late <= request_sync;
    end
  end

  // open flag, one stage shorter than the request, so the flag seen with a
  // request is never older than the request
  sync_bit u_request_open_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_open),
    .q     (request_live)
  );

  // handshake: capture the held fields, then access and acknowledge
  assign pending = (request_late != acknowledge_toggle) & ~access;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
      access <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      access <= 1'b0;
    end else begin
      access <= pending;
    end
  end

  // the gate is held open during reset, so that a simulation that starts
  // with the reset already low still clears the gated registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pending | access | in_reset),
    .test_enable (shift_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (pending) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access) begin
      response_data <= read_value;
      response_unknown <= ~read_hit;
    end
  end

  // served: the access found the flag open and was made
  always_ff @(posedge gated_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      response_served <= 1'b0;
    end else if (access) begin
      response_served <= request_live;
    end
  end

  // configuration registers, written only with the open flag seen high,
  // because the ring answers any other access refused
  assign write_strobe = access & held_write & request_live;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 16'hFFFF;
      scratch <= 32'd0;
    end else begin
      if (write_strobe & (held_address == ADDRESS_CHANNEL_ENABLE)) begin
        channel_enable <= held_data[15:0];
      end
      if (write_strobe & (held_address == ADDRESS_SCRATCH)) begin
        scratch <= held_data;
      end
    end
  end

  for (genvar channel = 0; channel < 16; channel++) begin : g_dead_time
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        dead_time_word[channel] <= 24'd0;
      end else if (write_strobe & (held_address == 8'h20 + channel)) begin
        dead_time_word[channel] <= held_data[23:0];
      end
    end

    assign dead_time[24*channel +: 24] = dead_time_word[channel];
  end

  // event counters, 0x10 to 0x1A in address order
  // events are registered first, so that each adder has a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 9'd0;
      drop_flush_q <= 11'd0;
      lock_losses_q <= 5'd0;
    end else begin
      events_q <= {count_master_errors, count_drop_below_watermark, count_drop_heap_full, count_drop_dead_time, count_drop_pool, count_drop_late, count_drop_unlocked, count_triggers_in, count_segments_out};
      drop_flush_q <= count_drop_flush;
      lock_losses_q <= count_lock_losses;
    end
  end

  assign increment[0] = {10'd0, events_q[0]};
  assign increment[1] = {10'd0, events_q[1]};
  assign increment[2] = {10'd0, events_q[2]};
  assign increment[3] = {10'd0, events_q[3]};
  assign increment[4] = drop_flush_q;
  assign increment[5] = {10'd0, events_q[4]};
  assign increment[6] = {10'd0, events_q[5]};
  assign increment[7] = {10'd0, events_q[6]};
  assign increment[8] = {10'd0, events_q[7]};
  assign increment[9] = {6'd0, lock_losses_q};
  assign increment[10] = {10'd0, events_q[8]};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

  // link counters from the link domain
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_link_counter_sync
    sync_bit u_framing_errors_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (framing_errors_gray[bit_index]),
      .q     (framing_errors_sync[bit_index])
    );

    sync_bit u_drop_overflow_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_overflow_gray[bit_index]),
      .q     (drop_overflow_sync[bit_index])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      framing_errors[i] = ^(framing_errors_sync >> i);
      drop_overflow[i] = ^(drop_overflow_sync >> i);
    end
  end

  // read
  always_comb begin
    read_value = 32'd0;
    read_hit = 1'b1;
    if (held_address[7:4] == 4'h2) begin
      read_value = {8'd0, dead_time_word[held_address[3:0]]};
    end else if ((held_address[7:4] == 4'h1) & (held_address[3:0] < 4'(COUNTERS))) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (held_address[3:0] == 4'(index)) begin
          read_value = counter[index];
        end
      end
    end else begin
      case (held_address)
        ADDRESS_ID: read_value = CHIP_ID;
        ADDRESS_STATUS: read_value = {29'd0, bist_fail, bist_done, ready};
        ADDRESS_CHANNEL_ENABLE: read_value = {16'd0, channel_enable};
        ADDRESS_LOCK_STATUS: read_value = {16'd0, lock_status};
        ADDRESS_BIST_FAIL_FLAGS: read_value = 32'(bist_fail_flags);
        ADDRESS_HEAP_OCCUPANCY: read_value = {21'd0, heap_occupancy};
        ADDRESS_SCRATCH: read_value = scratch;
        ADDRESS_FRAMING_ERRORS: read_value = {16'd0, framing_errors};
        ADDRESS_DROP_OVERFLOW: read_value = {16'd0, drop_overflow};
        default: read_hit = 1'b0;
      endcase
    end
  end

endmodule
