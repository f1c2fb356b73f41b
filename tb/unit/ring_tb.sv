`timescale 1ns/1ps

module ring_tb;

  localparam logic [1:0] NOT_SERVED = 2'b00;
  localparam logic [1:0] DONE = 2'b01;
  localparam logic [1:0] REFUSED = 2'b10;
  localparam logic [1:0] UNKNOWN = 2'b11;

  logic         ring_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         ring_pin_n = 1'b1;
  logic         core_pin_n = 1'b1;
  logic         ring_rst_n;
  logic         core_rst_n;
  logic         ring_in = 1'b0;
  logic         ring_out;

  logic         request_toggle;
  logic         request_open;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic [31:0]  response_data;
  logic         response_unknown;
  logic         response_served;

  logic         bist_done_core = 1'b0;
  logic         bist_fail_core = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic         ready = 1'b0;
  logic [10:0]  bist_fail_flags = 11'd0;
  logic [15:0]  lock_status = 16'd0;
  logic [10:0]  heap_occupancy = 11'd0;
  logic         count_pulse [11];
  logic [10:0]  count_drop_flush = 11'd0;
  logic [4:0]   count_lock_losses = 5'd0;
  logic [15:0]  framing_errors_gray = 16'd0;
  logic [15:0]  drop_overflow_gray = 16'd0;
  logic [15:0]  channel_enable;
  logic [383:0] dead_time;

  bit           core_run = 1'b1;
  int           edge_count = 0;
  int           errors = 0;
  int           frames_checked = 0;

  // frames seen on ring_out, with the edge that sampled the start bit
  logic [51:0]  out_frames [$];
  int           out_edges [$];
  logic [51:0]  out_shift;
  int           out_bits = 0;
  int           out_start = 0;

  reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_pin_n), .test_mode(1'b0), .rst_n_sync(ring_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(core_pin_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));

  reg_ring u_reg_ring (
    .clk                (ring_clk),
    .rst_n              (ring_rst_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .core_rst_n         (core_rst_n),
    .request_toggle     (request_toggle),
    .request_open       (request_open),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_unknown   (response_unknown),
    .response_served    (response_served),
    .bist_done_core     (bist_done_core),
    .bist_fail_core     (bist_fail_core),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  reg_file #(.FLAG_COUNT(11)) u_reg_file (
    .clk                        (core_clk),
    .rst_n                      (core_rst_n),
    .shift_mode                 (1'b0),
    .test_mode                  (1'b0),
    .ring_rst_n                 (ring_rst_n),
    .request_toggle             (request_toggle),
    .request_open               (request_open),
    .request_write              (request_write),
    .request_address            (request_address),
    .request_data               (request_data),
    .acknowledge_toggle         (acknowledge_toggle),
    .response_data              (response_data),
    .response_unknown           (response_unknown),
    .response_served            (response_served),
    .ready                      (ready),
    .bist_done                  (bist_done_core),
    .bist_fail                  (bist_fail_core),
    .bist_fail_flags            (bist_fail_flags),
    .lock_status                (lock_status),
    .heap_occupancy             (heap_occupancy),
    .count_segments_out         (count_pulse[0]),
    .count_triggers_in          (count_pulse[1]),
    .count_drop_unlocked        (count_pulse[2]),
    .count_drop_late            (count_pulse[3]),
    .count_drop_flush           (count_drop_flush),
    .count_drop_pool            (count_pulse[5]),
    .count_drop_dead_time       (count_pulse[6]),
    .count_drop_heap_full       (count_pulse[7]),
    .count_drop_below_watermark (count_pulse[8]),
    .count_lock_losses          (count_lock_losses),
    .count_master_errors        (count_pulse[10]),
    .framing_errors_gray        (framing_errors_gray),
    .drop_overflow_gray         (drop_overflow_gray),
    .channel_enable             (channel_enable),
    .dead_time                  (dead_time)
  );

  initial forever #50.0 ring_clk = ~ring_clk;
  // core_clk stops low, as at the chip's pin
  initial begin
    #3.1;
    forever begin
      #4.237;
      if (core_run || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    for (int i = 0; i < 11; i++) begin
      count_pulse[i] = 1'b0;
    end
  end

  // ring_out monitor
  always @(posedge ring_clk) begin
    edge_count++;
    if (!ring_rst_n) begin
      out_bits = 0;
    end else if (out_bits == 0) begin
      if (ring_out === 1'b1) begin
        out_shift = 52'd1;
        out_bits = 1;
        out_start = edge_count;
      end
    end else begin
      out_shift = {out_shift[50:0], ring_out};
      out_bits++;
      if (out_bits == 52) begin
        out_frames.push_back(out_shift);
        out_edges.push_back(out_start);
        out_bits = 0;
      end
    end
  end

  function automatic logic [51:0] make_frame(logic [7:0] hop, bit write, logic [7:0] address, logic [31:0] data, logic [1:0] status);
    return {1'b1, hop, write, address, data, status};
  endfunction

  // sends a frame, returns the edge that samples its start bit
  task automatic send_frame(logic [51:0] frame, output int start_edge);
    for (int i = 51; i >= 0; i--) begin
      @(posedge ring_clk);
      #10;
      ring_in = frame[i];
      if (i == 51) begin
        start_edge = edge_count + 1;
      end
    end
    @(posedge ring_clk);
    #10;
    ring_in = 1'b0;
  endtask

  task automatic expect_frame(int start_edge, logic [51:0] expected, string what);
    int deadline;
    deadline = start_edge + 120;
    while (out_frames.size() == 0 && edge_count < deadline) begin
      @(posedge ring_clk);
    end
    if (out_frames.size() == 0) begin
      $display("BENCH FAIL: %s: no frame returned", what);
      errors++;
      return;
    end
    if (out_edges[0] != start_edge + 61) begin
      $display("BENCH FAIL: %s: start bit sampled %0d cycles after the input's", what, out_edges[0] - start_edge);
      errors++;
    end
    if (out_frames[0] !== expected) begin
      $display("BENCH FAIL: %s: frame %h, expected %h", what, out_frames[0], expected);
      errors++;
    end
    void'(out_frames.pop_front());
    void'(out_edges.pop_front());
    frames_checked++;
  endtask

  // one access to this chip, hop 0
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, logic [1:0] status, logic [31:0] result, string what);
    int start_edge;
    send_frame(make_frame(8'd0, write, address, data, NOT_SERVED), start_edge);
    expect_frame(start_edge, make_frame(8'd0, write, address, result, status), what);
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] value, string what);
    access(1'b0, address, 32'hA5A5_5A5A, DONE, value, what);
  endtask

  task automatic write_done(logic [7:0] address, logic [31:0] value, string what);
    access(1'b1, address, value, DONE, value, what);
  endtask

  task automatic pulse_counter(int index, int times);
    repeat (times) begin
      @(negedge core_clk);
      count_pulse[index] = 1'b1;
      @(negedge core_clk);
      count_pulse[index] = 1'b0;
    end
  endtask

  function automatic logic [15:0] to_gray(int value);
    return 16'(value) ^ (16'(value) >> 1);
  endfunction

  // frames started 64 cycles apart, with the answers checked as they return
  task automatic back_to_back();
    int start_edge [8];
    for (int i = 0; i < 8; i++) begin
      send_frame(make_frame(8'(i % 3), 1'b0, 8'h06, 32'd0, NOT_SERVED), start_edge[i]);
      repeat (11) @(posedge ring_clk);
      #10;
    end
    for (int i = 0; i < 8; i++) begin
      if (i % 3 == 0) begin
        expect_frame(start_edge[i], make_frame(8'd0, 1'b0, 8'h06, 32'h1234_5678, DONE), "back to back, served");
      end else begin
        expect_frame(start_edge[i], make_frame(8'(i % 3 - 1), 1'b0, 8'h06, 32'd0, NOT_SERVED), "back to back, passed");
      end
    end
  endtask

  // the next frame on ring_out, whatever its content
  task automatic take_frame(int start_edge, output logic [51:0] frame, input string what);
    int deadline;
    deadline = start_edge + 120;
    frame = '1;
    while (out_frames.size() == 0 && edge_count < deadline) begin
      @(posedge ring_clk);
    end
    if (out_frames.size() == 0) begin
      $display("BENCH FAIL: %s: no frame returned", what);
      errors++;
      return;
    end
    frame = out_frames.pop_front();
    void'(out_edges.pop_front());
    frames_checked++;
  endtask

  // core_clk stopped before a write and started again at S plus an offset:
  // status 01 only with the write made, status 10 only without it
  task automatic restart_across_close();
    logic [51:0] frame;
    logic [31:0] value;
    int start;
    int served = 0;
    int refused = 0;
    int answered_refusals = 0;
    bit answered;
    for (int offset = 5000; offset <= 6000; offset += 10) begin
      value = 32'hC0DE_0000 + 32'(offset);
      write_done(8'h06, 32'h1111_1111, "SCRATCH before a restart");
      core_run = 1'b0;
      fork
        send_frame(make_frame(8'd0, 1'b1, 8'h06, value, NOT_SERVED), start);
        begin
          @(posedge ring_in);
          @(posedge ring_clk);
          #(offset * 1.0);
          core_run = 1'b1;
        end
        begin
          @(posedge ring_in);
          @(posedge ring_clk);
          repeat (55) @(posedge ring_clk);
          #99;
          answered = acknowledge_toggle == request_toggle;
        end
      join
      take_frame(start, frame, "write across the flag's closing");
      if (frame[51:2] !== make_frame(8'd0, 1'b1, 8'h06, value, NOT_SERVED) >> 2) begin
        $display("BENCH FAIL: restart at S+%0d ns: frame %h changed", offset, frame);
        errors++;
      end
      #3000;
      if (frame[1:0] == DONE) begin
        served++;
        read_expect(8'h06, value, $sformatf("SCRATCH after status 01, restart at S+%0d ns", offset));
      end else if (frame[1:0] == REFUSED) begin
        refused++;
        if (answered) begin
          answered_refusals++;
        end
        read_expect(8'h06, 32'h1111_1111, $sformatf("SCRATCH after status 10, restart at S+%0d ns", offset));
      end else begin
        $display("BENCH FAIL: restart at S+%0d ns: status %b", offset, frame[1:0]);
        errors++;
      end
    end
    $display("ring_tb: restart sweep, %0d served, %0d refused, %0d of them answered not served", served, refused, answered_refusals);
    if (served == 0 || answered_refusals == 0 || refused == answered_refusals) begin
      $display("BENCH FAIL: the restart sweep missed an outcome");
      errors++;
    end
  endtask

  // core_clk stopped k core edges after a write's request toggle, then a ring
  // reset: neither that write nor one refused during the stop is made when the
  // clock runs again, and a read answered 01 returns its own register
  task automatic ring_reset_with_core_stopped(bit parity, int k, bit read_first);
    logic [51:0] first;
    logic [51:0] frame;
    int start;
    string what;
    what = $sformatf("ring reset, acknowledge %0d, core_clk stopped %0d edges into a write", parity, k);
    write_done(8'h06, 32'h1111_1111, what);
    write_done(8'h02, 32'h0000_FFFF, what);
    if (acknowledge_toggle !== parity) begin
      read_expect(8'h00, 32'h4D54_0001, what);
    end
    fork
      send_frame(make_frame(8'd0, 1'b1, 8'h06, 32'hAAAA_5555, NOT_SERVED), start);
      begin
        @(request_toggle);
        repeat (k) @(posedge core_clk);
        #1;
        core_run = 1'b0;
      end
    join
    take_frame(start, first, what);

    ring_pin_n = 1'b0;
    #500;
    ring_pin_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // a write with the clock still stopped
    if (!read_first) begin
      send_frame(make_frame(8'd0, 1'b1, 8'h02, 32'h0, NOT_SERVED), start);
      take_frame(start, frame, what);
      if (frame !== make_frame(8'd0, 1'b1, 8'h02, 32'h0, REFUSED)) begin
        $display("BENCH FAIL: %s: write after the reset came back as %h", what, frame);
        errors++;
      end
    end

    // a read, with core_clk started again at S+53
    fork
      send_frame(make_frame(8'd0, 1'b0, 8'h00, 32'h0, NOT_SERVED), start);
      begin
        @(posedge ring_in);
        @(posedge ring_clk);
        repeat (53) @(posedge ring_clk);
        #30;
        core_run = 1'b1;
      end
    join
    take_frame(start, frame, what);
    if (frame[1:0] == DONE && frame[33:2] !== 32'h4D54_0001) begin
      $display("BENCH FAIL: %s: read of ID answered 01 with %h", what, frame[33:2]);
      errors++;
    end else if (frame[1:0] != DONE && frame[1:0] != REFUSED) begin
      $display("BENCH FAIL: %s: read of ID status %b", what, frame[1:0]);
      errors++;
    end

    #3000;
    read_expect(8'h02, 32'h0000_FFFF, {what, ", CHANNEL_ENABLE"});
    read_expect(8'h06, (first[1:0] == DONE) ? 32'hAAAA_5555 : 32'h1111_1111, {what, ", SCRATCH"});
  endtask

  int start_edge;
  int deadline;

  initial begin
    #1;
    ring_pin_n = 1'b0;
    core_pin_n = 1'b0;
    #600;
    ring_pin_n = 1'b1;
    core_pin_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // identification and reset values
    read_expect(8'h00, 32'h4D54_0001, "ID");
    read_expect(8'h01, 32'd0, "STATUS after reset");
    read_expect(8'h02, 32'h0000_FFFF, "CHANNEL_ENABLE after reset");
    read_expect(8'h06, 32'd0, "SCRATCH after reset");
    read_expect(8'h1B, 32'd0, "FRAMING_ERRORS after reset");

    // read and write
    write_done(8'h06, 32'h1234_5678, "SCRATCH write");
    read_expect(8'h06, 32'h1234_5678, "SCRATCH read");
    write_done(8'h02, 32'hDEAD_0F0F, "CHANNEL_ENABLE write");
    if (channel_enable !== 16'h0F0F) begin
      $display("BENCH FAIL: channel_enable %h after the write", channel_enable);
      errors++;
    end
    read_expect(8'h02, 32'h0000_0F0F, "CHANNEL_ENABLE read");
    write_done(8'h25, 32'hFFAB_CDEF, "DEAD_TIME 5 write");
    write_done(8'h2F, 32'h0012_3456, "DEAD_TIME 15 write");
    read_expect(8'h25, 32'h00AB_CDEF, "DEAD_TIME 5 read");
    read_expect(8'h2F, 32'h0012_3456, "DEAD_TIME 15 read");
    read_expect(8'h20, 32'd0, "DEAD_TIME 0 read");
    if (dead_time[5*24 +: 24] !== 24'hAB_CDEF || dead_time[15*24 +: 24] !== 24'h12_3456 || dead_time[0 +: 24] !== 24'd0) begin
      $display("BENCH FAIL: dead_time outputs %h", dead_time);
      errors++;
    end
    write_done(8'h00, 32'h0, "ID write ignored");
    read_expect(8'h00, 32'h4D54_0001, "ID after the write");
    write_done(8'h11, 32'h55, "counter write ignored");

    // addresses outside the map
    access(1'b0, 8'h07, 32'hFFFF_FFFF, UNKNOWN, 32'd0, "read of 0x07");
    access(1'b0, 8'h1D, 32'h1111_1111, UNKNOWN, 32'd0, "read of 0x1D");
    access(1'b0, 8'h30, 32'h1111_1111, UNKNOWN, 32'd0, "read of 0x30");
    access(1'b0, 8'hFF, 32'h1111_1111, UNKNOWN, 32'd0, "read of 0xFF");
    access(1'b1, 8'h0F, 32'h2222_2222, UNKNOWN, 32'h2222_2222, "write of 0x0F");

    // frames for other chips and frames already answered
    send_frame(make_frame(8'd3, 1'b1, 8'h06, 32'h0BAD_0BAD, NOT_SERVED), start_edge);
    expect_frame(start_edge, make_frame(8'd2, 1'b1, 8'h06, 32'h0BAD_0BAD, NOT_SERVED), "hop 3");
    send_frame(make_frame(8'd255, 1'b0, 8'h00, 32'h0, NOT_SERVED), start_edge);
    expect_frame(start_edge, make_frame(8'd254, 1'b0, 8'h00, 32'h0, NOT_SERVED), "hop 255");
    send_frame(make_frame(8'd0, 1'b1, 8'h06, 32'h0BAD_0BAD, DONE), start_edge);
    expect_frame(start_edge, make_frame(8'd0, 1'b1, 8'h06, 32'h0BAD_0BAD, DONE), "already done");
    send_frame(make_frame(8'd7, 1'b1, 8'h06, 32'h0BAD_0BAD, REFUSED), start_edge);
    expect_frame(start_edge, make_frame(8'd7, 1'b1, 8'h06, 32'h0BAD_0BAD, REFUSED), "already refused");
    send_frame(make_frame(8'd0, 1'b0, 8'h06, 32'h0BAD_0BAD, UNKNOWN), start_edge);
    expect_frame(start_edge, make_frame(8'd0, 1'b0, 8'h06, 32'h0BAD_0BAD, UNKNOWN), "already unknown");
    read_expect(8'h06, 32'h1234_5678, "SCRATCH kept");

    // status inputs
    ready = 1'b1;
    bist_done_core = 1'b1;
    bist_fail_core = 1'b1;
    bist_fail_flags = 11'h413;
    lock_status = 16'hC001;
    heap_occupancy = 11'd1023;
    read_expect(8'h01, 32'h7, "STATUS");
    read_expect(8'h04, 32'h413, "BIST_FAIL_FLAGS");
    read_expect(8'h03, 32'hC001, "LOCK_STATUS");
    read_expect(8'h05, 32'd1023, "HEAP_OCCUPANCY");
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) begin
      $display("BENCH FAIL: bist pins %b %b", bist_done, bist_fail);
      errors++;
    end

    // event counters
    for (int i = 0; i < 11; i++) begin
      if (i != 4 && i != 9) begin
        pulse_counter(i, i + 1);
      end
    end
    @(negedge core_clk);
    count_drop_flush = 11'd1024;
    count_lock_losses = 5'd16;
    @(negedge core_clk);
    count_drop_flush = 11'd3;
    count_lock_losses = 5'd1;
    @(negedge core_clk);
    count_drop_flush = 11'd0;
    count_lock_losses = 5'd0;
    framing_errors_gray = to_gray(40000);
    drop_overflow_gray = to_gray(9);
    for (int i = 0; i < 11; i++) begin
      if (i == 4) begin
        read_expect(8'h14, 32'd1027, "DROP_FLUSH");
      end else if (i == 9) begin
        read_expect(8'h19, 32'd17, "LOCK_LOSSES");
      end else begin
        read_expect(8'h10 + 8'(i), 32'(i + 1), $sformatf("counter 0x%h", 8'h10 + 8'(i)));
      end
    end
    read_expect(8'h1B, 32'd40000, "FRAMING_ERRORS");
    read_expect(8'h1C, 32'd9, "DROP_OVERFLOW");

    back_to_back();

    // core in reset: refused, and served again once it is out
    if (request_toggle !== 1'b1) begin
      read_expect(8'h00, 32'h4D54_0001, "ID before a core reset");
    end
    core_pin_n = 1'b0;
    bist_done_core = 1'b0;
    repeat (5) @(posedge ring_clk);
    #1;
    if (request_toggle !== 1'b0) begin
      $display("BENCH FAIL: request toggle not cleared during a core reset");
      errors++;
    end
    access(1'b1, 8'h06, 32'h7777_7777, REFUSED, 32'h7777_7777, "write during core reset");
    access(1'b0, 8'h00, 32'h0, REFUSED, 32'h0, "read during core reset");
    send_frame(make_frame(8'd1, 1'b0, 8'h00, 32'h0, NOT_SERVED), start_edge);
    expect_frame(start_edge, make_frame(8'd0, 1'b0, 8'h00, 32'h0, NOT_SERVED), "hop 1 during core reset");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("BENCH FAIL: bist pins stay up through a core reset");
      errors++;
    end
    core_pin_n = 1'b1;
    read_expect(8'h06, 32'h0, "SCRATCH after core reset");
    read_expect(8'h10, 32'h0, "SEGMENTS_OUT after core reset");
    read_expect(8'h1B, 32'd40000, "FRAMING_ERRORS kept through core reset");

    // core reset while a write request is open: refused or done, and
    // never repeated after the reset
    fork
      send_frame(make_frame(8'd0, 1'b1, 8'h06, 32'h3333_3333, NOT_SERVED), start_edge);
      begin
        repeat (54) @(posedge ring_clk);
        #5;
        core_pin_n = 1'b0;
        #600;
        core_pin_n = 1'b1;
      end
    join
    deadline = edge_count + 80;
    while (out_frames.size() == 0 && edge_count < deadline) @(posedge ring_clk);
    if (out_frames.size() == 0 || (out_frames[0][1:0] != REFUSED && out_frames[0][1:0] != DONE)) begin
      $display("BENCH FAIL: frame around a core reset not answered");
      errors++;
    end
    out_frames.delete();
    out_edges.delete();
    repeat (8) @(posedge ring_clk);
    read_expect(8'h06, 32'h0, "SCRATCH after a core reset in a request");
    write_done(8'h06, 32'h0101_0101, "write after a core reset in a request");
    read_expect(8'h06, 32'h0101_0101, "read after a core reset in a request");

    // ring reset in a frame: the frame is lost
    if (acknowledge_toggle !== 1'b1) begin
      read_expect(8'h00, 32'h4D54_0001, "ID before a ring reset");
    end
    fork
      send_frame(make_frame(8'd0, 1'b1, 8'h06, 32'h0F0F_0F0F, NOT_SERVED), start_edge);
      begin
        repeat (30) @(posedge ring_clk);
        #60;
        ring_pin_n = 1'b0;
      end
    join
    #600;
    if (acknowledge_toggle !== 1'b0) begin
      $display("BENCH FAIL: acknowledge toggle not cleared during a ring reset");
      errors++;
    end
    @(posedge ring_clk);
    #10;
    ring_pin_n = 1'b1;
    repeat (120) @(posedge ring_clk);
    if (out_frames.size() != 0) begin
      $display("BENCH FAIL: a frame cut by a ring reset came out");
      errors++;
      out_frames.delete();
      out_edges.delete();
    end
    read_expect(8'h06, 32'h0101_0101, "write cut by a ring reset");

    // ring reset, then a frame whose start bit is sampled at the third edge
    ring_pin_n = 1'b0;
    #600;
    @(posedge ring_clk);
    #10;
    ring_pin_n = 1'b1;
    @(posedge ring_clk);
    send_frame(make_frame(8'd0, 1'b1, 8'h06, 32'h0202_0202, NOT_SERVED), start_edge);
    expect_frame(start_edge, make_frame(8'd0, 1'b1, 8'h06, 32'h0202_0202, DONE), "write at the third edge after a ring reset");
    read_expect(8'h06, 32'h0202_0202, "read after a ring reset");

    // core_clk stopped and started again around the open flag's closing
    restart_across_close();

    // ring reset with core_clk stopped in each cycle of the handshake
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k <= 6; k++) begin
        ring_reset_with_core_stopped(parity[0], k, 1'b0);
        ring_reset_with_core_stopped(parity[0], k, 1'b1);
      end
    end

    // memory BIST pins: sampled when the synchronized done rises, again
    // after a ring reset alone
    ring_pin_n = 1'b0;
    #600;
    ring_pin_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b0) begin
      $display("BENCH FAIL: bist_done high without a done flag");
      errors++;
    end
    bist_fail_core = 1'b0;
    bist_done_core = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1;
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      $display("BENCH FAIL: bist pins %b %b after a pass", bist_done, bist_fail);
      errors++;
    end
    bist_fail_core = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1;
    if (bist_fail !== 1'b0) begin
      $display("BENCH FAIL: bist_fail followed the flag after done");
      errors++;
    end
    ring_pin_n = 1'b0;
    #600;
    ring_pin_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #1;
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) begin
      $display("BENCH FAIL: bist pins %b %b after a ring reset", bist_done, bist_fail);
      errors++;
    end

    $display("ring_tb: %0d frames checked", frames_checked);
    if (frames_checked < 60) begin
      $display("BENCH FAIL: too few frames checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
