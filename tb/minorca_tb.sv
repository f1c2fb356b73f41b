`timescale 1ns/1ps

module minorca_tb;
  import minorca_model_pkg::*;
  import minorca_tb_pkg::*;

  // register map
  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_STATUS = 8'h01;
  localparam int ADDRESS_CHANNEL_ENABLE = 8'h02;
  localparam int ADDRESS_LOCK_STATUS = 8'h03;
  localparam int ADDRESS_BIST_FAIL_FLAGS = 8'h04;
  localparam int ADDRESS_HEAP_OCCUPANCY = 8'h05;
  localparam int ADDRESS_SCRATCH = 8'h06;
  localparam int ADDRESS_SEGMENTS_OUT = 8'h10;
  localparam int ADDRESS_TRIGGERS_IN = 8'h11;
  localparam int ADDRESS_DROP_UNLOCKED = 8'h12;
  localparam int ADDRESS_DROP_LATE = 8'h13;
  localparam int ADDRESS_DROP_FLUSH = 8'h14;
  localparam int ADDRESS_DROP_POOL = 8'h15;
  localparam int ADDRESS_DROP_DEAD_TIME = 8'h16;
  localparam int ADDRESS_DROP_HEAP_FULL = 8'h17;
  localparam int ADDRESS_DROP_BELOW_WATERMARK = 8'h18;
  localparam int ADDRESS_LOCK_LOSSES = 8'h19;
  localparam int ADDRESS_MASTER_ERRORS = 8'h1A;
  localparam int ADDRESS_FRAMING_ERRORS = 8'h1B;
  localparam int ADDRESS_DROP_OVERFLOW = 8'h1C;
  localparam int ADDRESS_DEAD_TIME = 8'h20;

  localparam bit [31:0] CHIP_ID = 32'h4D540001;
  localparam int READY_CYCLES = 520;
  localparam realtime RESET_MINIMUM = 500.0;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime INTERVAL = 10000.0;

  // the core has read a record from the input FIFO this long after its last beat
  localparam realtime COMMIT_AGE = 100.0;

  // pins
  logic link_clk;
  logic link_in_valid;
  logic [15:0] link_in_data;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic ring_rst_n;
  logic ring_in;
  logic test_mode;
  logic scan_en;
  logic bist_en;
  wire ring_out;
  wire bist_done;
  wire bist_fail;
  wire link_out_clk;
  wire link_out_valid;
  wire [15:0] link_out_data;

  minorca_chip dut (
    .link_clk       (link_clk),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data)
  );

  // run settings
  string test_name;
  int seed;
  realtime core_period;
  realtime time_limit;
  random_source random;
  random_source noise;
  timebase frame;
  minorca_model model;
  scoreboard board;

  // clocks, at unrelated phases
  realtime core_phase;
  realtime link_phase;
  realtime ring_phase;
  bit clocks_ready = 0;

  initial begin
    core_clk = 0;
    wait (clocks_ready);
    #(core_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 0;
    wait (clocks_ready);
    #(link_phase);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    ring_clk = 0;
    wait (clocks_ready);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;
  longint link_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge link_clk) link_cycle <= link_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void collect_problems();
    while (board.problems.size() > 0) begin
      fail(board.problems.pop_front());
    end
    while (model.doubts.size() > 0) begin
      fail({"stimulus outside what the model predicts: ", model.doubts.pop_front()});
    end
  endfunction

  task automatic finish_run();
    collect_problems();
    $display("summary: %0d segments seen, %0d lost at resets, %0d optional skipped, core cycle %0d",
             board.observed, board.lost, board.skipped_optional, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_ready);
    while ($realtime < time_limit) begin
      #1000.0;
      collect_problems();
    end
    fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, time_limit));
    finish_run();
  end

  // reset state as the bench sees it
  realtime core_release_time = 0;
  realtime core_ready_time = 0;
  realtime link_release_time = 0;
  realtime ring_release_time = 0;
  realtime bist_low_time = 0;
  realtime accept_time = 0;
  int accept_edges = 0;

  // input link: receiver state
  bit rx_in_step = 0;
  int rx_beats = 0;
  int rx_run = 0;
  bit [47:0] rx_buffer = 0;
  int expected_framing = 0;
  longint delivered_triggers = 0;
  longint delivered_optional = 0;
  link_record_t rx_pending[$];

  // input link: driver
  link_item_t link_queue[$];
  bit link_junk = 0;
  bit link_hold = 0;
  bit link_wait_open = 0;
  bit [15:0] quiet_channels = 0;
  realtime quiet_from = 0;
  realtime quiet_to = 0;
  int drive_beat = 0;
  int drive_records = 0;
  int drive_partial = 0;
  bit drive_force_gap = 0;
  bit [47:0] drive_value = 0;
  bit drive_optional = 0;
  bit driven_valid = 0;
  bit [15:0] driven_data = 0;
  bit driven_optional = 0;
  int idle_left = 0;
  longint sent_records = 0;
  longint skipped_records = 0;

  function automatic bit channel_quiet(bit [47:0] value);
    if (value[47:46] == 2'b11 || !quiet_channels[value[45:42]]) return 0;
    if ($realtime < quiet_from || $realtime > quiet_to) return 0;
    if (value[47:46] == 2'b10) begin
      fail("bench: a channel marker falls inside a register write window");
      return 0;
    end
    return 1;
  endfunction

  task automatic drive_next();
    link_item_t item;
    bit valid;
    bit [15:0] data;
    valid = 0;
    data = 0;

    if (drive_beat != 0) begin
      valid = 1;
      data = drive_beat == 1 ? drive_value[31:16] : drive_value[15:0];
      drive_beat = drive_beat == 2 ? 0 : drive_beat + 1;
      if (drive_partial != 0 && drive_beat == drive_partial) begin
        drive_beat = 0;
        drive_force_gap = 1;
      end
    end else if (drive_force_gap) begin
      drive_force_gap = 0;
      drive_records = 0;
    end else if (idle_left > 0) begin
      idle_left--;
      drive_records = 0;
    end else if (drive_records >= 8 && !(link_queue.size() > 0 && link_queue[0].no_gap)) begin
      drive_records = 0;
    end else if (link_hold || (link_wait_open && !rx_in_step)) begin
      drive_records = 0;
    end else if (link_queue.size() > 0 && link_queue[0].not_before <= $realtime) begin
      item = link_queue.pop_front();
      if (item.kind == ITEM_IDLE) begin
        idle_left = item.count - 1;
        drive_records = 0;
      end else if (channel_quiet(item.value)) begin
        skipped_records++;
        drive_records = 0;
      end else begin
        valid = 1;
        data = item.value[47:32];
        drive_value = item.value;
        drive_optional = item.optional;
        drive_beat = 1;
        drive_partial = item.kind == ITEM_PARTIAL ? item.count : 0;
        if (drive_partial == 1) begin
          drive_beat = 0;
          drive_force_gap = 1;
        end
        drive_records++;
        sent_records++;
      end
    end else if (link_junk) begin
      valid = 1;
      drive_value = trigger_record(int'(noise.range(0, 15)), noise.next());
      drive_optional = 0;
      data = drive_value[47:32];
      drive_beat = 1;
      drive_partial = 0;
      drive_records++;
    end else begin
      drive_records = 0;
    end

    link_in_valid = valid;
    link_in_data = valid ? data : 16'(noise.next());
    driven_valid = valid;
    driven_data = data;
    driven_optional = drive_optional;
  endtask

  function automatic bit link_idle();
    return link_queue.size() == 0 && drive_beat == 0 && idle_left == 0;
  endfunction

  task automatic wait_link_idle();
    while (!link_idle()) @(posedge link_clk);
    repeat (2) @(posedge link_clk);
  endtask

  // input link: receiver as the specification frames it

  function automatic bit link_forced_out();
    return !link_rst_n || !core_rst_n || bist_en || $realtime < core_ready_time;
  endfunction

  bit trace_link = 0;
  bit trace_output = 0;

  function automatic void link_sample(bit valid, bit [15:0] data, bit optional);
    link_record_t entry;
    if ($realtime > accept_time) accept_edges++;
    if (trace_link) begin
      $display("link %0.1f edge %0d: valid %b data %04h forced %b in_step %b beats %0d accept_edges %0d",
               $realtime, link_cycle, valid, data, link_forced_out(), rx_in_step, rx_beats, accept_edges);
    end
    if (link_forced_out()) begin
      rx_in_step = 0;
      rx_beats = 0;
      rx_run = 0;
      return;
    end
    if (!valid) begin
      if (rx_in_step && rx_beats != 0) expected_framing++;
      if (rx_in_step || accept_edges >= 3) rx_in_step = 1;
      rx_beats = 0;
      rx_run = 0;
      return;
    end
    rx_run++;
    if (!rx_in_step) return;
    if (rx_run >= 25) begin
      expected_framing++;
      rx_in_step = 0;
      rx_beats = 0;
      return;
    end
    rx_buffer = {rx_buffer[31:0], data};
    rx_beats++;
    if (rx_beats == 3) begin
      rx_beats = 0;
      if (rx_buffer[47:46] == 2'b00) begin
        expected_framing++;
      end else begin
        entry.value = rx_buffer;
        entry.optional = optional;
        entry.done = $realtime;
        entry.cycle = core_cycle;
        rx_pending.push_back(entry);
        if (rx_buffer[47:46] == 2'b01) begin
          if (optional) delivered_optional++;
          else delivered_triggers++;
        end
      end
    end
  endfunction

  // the core has checked every trigger the model has checked once the horizon has passed, which
  // allows six cycles a trigger for a drain of four, after the slope and the pipeline
  localparam int DRAIN_CYCLES = 6;
  localparam int DRAIN_START = 200;
  realtime drain_horizon = 0;

  function automatic longint model_checks(bit [15:0] channels = 16'hFFFF);
    longint total;
    total = 0;
    for (int c = 0; c < 16; c++) begin
      if (channels[c]) total += model.channel[c].checks;
    end
    return total;
  endfunction

  // core cycle from which each accepted segment could leave, and its master time
  localparam int READY_CYCLES_MINIMUM = 13;
  longint ready_cycles[$];
  longint ready_masters[$];

  // records reach the model in link order, once the core must have read them
  function automatic void commit(realtime age);
    link_record_t entry;
    segment_t segment;
    longint checks;
    while (rx_pending.size() > 0 && rx_pending[0].done <= $realtime - age) begin
      entry = rx_pending.pop_front();
      checks = model_checks();
      model.record(entry.value, entry.optional);
      checks = model_checks() - checks;
      if (checks > 0) begin
        if (drain_horizon < $realtime + DRAIN_START * core_period) begin
          drain_horizon = $realtime + DRAIN_START * core_period;
        end
        drain_horizon += checks * DRAIN_CYCLES * core_period;
      end
      while (model.segments.size() > 0) begin
        segment = model.segments.pop_front();
        if (!segment.optional) begin
          ready_cycles.push_back(entry.cycle + READY_CYCLES_MINIMUM);
          ready_masters.push_back(segment.master);
        end
        board.add(segment);
      end
    end
  endfunction

  initial begin
    link_in_valid = 0;
    link_in_data = 0;
    wait (clocks_ready);
    forever begin
      @(posedge link_clk);
      link_sample(driven_valid, driven_data, driven_optional);
      commit(COMMIT_AGE);
      #2.0;
      drive_next();
    end
  end

  // output link
  bit monitor_on = 0;
  int out_beats = 0;
  int out_records = 0;
  bit [47:0] out_buffer = 0;
  realtime out_cut_allowed_until = 0;
  realtime last_output_time = 0;
  longint output_cycles[$];

  task automatic output_beat(logic valid, logic [15:0] data);
    if (!monitor_on) return;
    if ($isunknown(valid) || (valid && $isunknown(data))) begin
      fail($sformatf("output link is unknown: valid %b data %h", valid, data));
      return;
    end
    if (valid && out_beats == 0 && (!core_rst_n || !link_rst_n) && $realtime > out_cut_allowed_until) begin
      fail("output link starts a record while a reset is low");
    end
    if (!valid) begin
      if (out_beats != 0 && $realtime > out_cut_allowed_until) begin
        fail($sformatf("output record cut after %0d beats", out_beats));
      end
      if (data !== 16'h0000) begin
        fail($sformatf("output data %h while valid is low", data));
      end
      out_beats = 0;
      out_records = 0;
      return;
    end
    if (out_beats == 0 && out_records == 8) begin
      fail("output link sent a ninth record without a gap");
    end
    out_buffer = {out_buffer[31:0], data};
    out_beats++;
    if (out_beats == 3) begin
      out_beats = 0;
      out_records++;
      commit(0.0);
      board.output_record(out_buffer);
      output_cycles.push_back(core_cycle);
      last_output_time = $realtime;
    end
  endtask

  realtime last_out_clock = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      @(negedge link_out_clk);
      if (monitor_on && link_rst_n && last_out_clock > 0
          && ($realtime - last_out_clock < LINK_PERIOD - 0.01 || $realtime - last_out_clock > LINK_PERIOD + 0.01)) begin
        fail($sformatf("link_out_clk period %0.3f ns", $realtime - last_out_clock));
      end
      last_out_clock = $realtime;
      if (trace_output) $display("out %0.1f valid %b", $realtime, link_out_valid);
      output_beat(link_out_valid, link_out_data);
    end
  end

  // register ring
  bit ring_busy = 0;
  longint ring_next_start = 0;
  bit ring_monitor_on = 0;
  int ring_rx_count = 0;
  bit [51:0] ring_rx_shift = 0;
  longint ring_rx_start = 0;
  bit [51:0] ring_frames[$];
  longint ring_frame_starts[$];

  initial begin
    ring_in = 0;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      if (ring_monitor_on && !ring_rst_n && ring_out !== 1'b0) begin
        fail($sformatf("ring_out is %b during a ring reset", ring_out));
      end
      if (!ring_monitor_on || !ring_rst_n) begin
        ring_rx_count = 0;
      end else if ($isunknown(ring_out)) begin
        fail("ring_out is unknown");
      end else if (ring_rx_count == 0) begin
        if (ring_out) begin
          ring_rx_shift = 1;
          ring_rx_count = 1;
          ring_rx_start = ring_cycle;
        end
      end else begin
        ring_rx_shift = {ring_rx_shift[50:0], ring_out};
        ring_rx_count++;
        if (ring_rx_count == 52) begin
          ring_frames.push_back(ring_rx_shift);
          ring_frame_starts.push_back(ring_rx_start);
          ring_rx_count = 0;
        end
      end
    end
  end

  function automatic bit [51:0] ring_frame(bit [7:0] hop, bit write, bit [7:0] address, bit [31:0] data,
                                           bit [1:0] status);
    return {1'b1, hop, write, address, data, status};
  endfunction

  // one frame; start_edge, when set, is the edge at which the start bit is sampled
  task automatic ring_transfer(bit [51:0] frame_out, output bit [51:0] frame_back, output bit returned,
                               input longint start_edge = 0);
    longint first_edge;
    bit found;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    while (ring_cycle + 1 < ring_next_start || (start_edge != 0 && ring_cycle + 1 < start_edge)) begin
      @(posedge ring_clk);
    end
    #20.0;
    first_edge = ring_cycle + 1;
    for (int i = 51; i >= 0; i--) begin
      ring_in = frame_out[i];
      @(posedge ring_clk);
      #20.0;
    end
    ring_in = 0;
    ring_next_start = first_edge + 64;

    // the start bit leaves 60 cycles after it was sampled
    returned = 0;
    found = 0;
    frame_back = 0;
    while (!found && ring_cycle < first_edge + 120) begin
      @(negedge ring_clk);
      if (ring_frames.size() > 0) begin
        frame_back = ring_frames.pop_front();
        if (ring_frame_starts[0] != first_edge + 60) begin
          fail($sformatf("ring frame came back %0d cycles after its start bit, not 60",
                         ring_frame_starts[0] - first_edge));
        end
        void'(ring_frame_starts.pop_front());
        returned = 1;
        found = 1;
      end
    end
    ring_busy = 0;
  endtask

  task automatic ring_access(bit write, int address, bit [31:0] data, output bit [31:0] data_back,
                             output bit [1:0] status, input longint start_edge = 0);
    bit [51:0] frame_back;
    bit returned;
    ring_transfer(ring_frame(0, write, 8'(address), data, 2'b00), frame_back, returned, start_edge);
    data_back = frame_back[33:2];
    status = frame_back[1:0];
    if (!returned) begin
      status = 2'bxx;
      return;
    end
    if (frame_back[51:42] != {1'b1, 8'd0, write} || frame_back[41:34] != 8'(address)) begin
      fail($sformatf("ring frame came back changed: %013h for address %02h", frame_back, address));
    end
    if (write && status == 2'b01 && data_back != data) begin
      fail($sformatf("ring write to %02h came back with data %08h", address, data_back));
    end
  endtask

  task automatic read_register(int address, output bit [31:0] value);
    bit [1:0] status;
    ring_access(0, address, 0, value, status);
    if (status !== 2'b01) begin
      fail($sformatf("read of register %02h answered with status %b (00 also when no frame came back)",
                     address, status));
    end
  endtask

  task automatic write_register(int address, bit [31:0] value);
    bit [31:0] data_back;
    bit [1:0] status;
    ring_access(1, address, value, data_back, status);
    if (status !== 2'b01) begin
      fail($sformatf("write of register %02h answered with status %b", address, status));
    end
  endtask

  task automatic expect_register(int address, bit [31:0] want, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value !== want) begin
      fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", name, value, value, want, want));
    end
  endtask

  // BIST pins
  bit bist_watch = 0;
  longint bist_rise_cycle = 0;
  bit bist_seen_done = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      if (bist_watch && ring_rst_n) begin
        if ($isunknown({bist_done, bist_fail})) begin
          fail($sformatf("bist_done %b and bist_fail %b are unknown", bist_done, bist_fail));
        end else if (bist_done && !bist_seen_done) begin
          bist_seen_done = 1;
          bist_rise_cycle = ring_cycle;
        end
      end
    end
  end

  // resets
  task automatic core_reset_assert();
    core_rst_n = 0;
    rx_pending.delete();
    board.make_optional();
    out_cut_allowed_until = $realtime + 4 * LINK_PERIOD;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_release_time = $realtime;
    core_ready_time = $realtime + (READY_CYCLES + 1) * core_period;
    if (core_ready_time > accept_time) begin
      accept_time = core_ready_time;
      accept_edges = 0;
    end
    model.reset();
    board.clear();
    delivered_triggers = 0;
    delivered_optional = 0;
    fork
      hold_around_ready(core_ready_time);
    join_none
  endtask

  // the sender pauses before the ready point, whose last cycle the bench cannot know, and starts
  // again in the first cycle that the link must accept
  task automatic hold_around_ready(realtime ready);
    if (bist_en) return;
    while ($realtime < ready - 20 * core_period) #(core_period);
    if (core_ready_time != ready) return;
    link_hold = 1;
    while ($realtime < ready) #(core_period);
    if (core_ready_time != ready) begin
      link_hold = 0;
      return;
    end
    link_wait_open = 1;
    link_hold = 0;
    while (!rx_in_step && core_ready_time == ready) @(posedge link_clk);
    link_wait_open = 0;
  endtask

  task automatic link_reset_assert();
    link_rst_n = 0;

    // records still in the input FIFO may be lost
    foreach (rx_pending[i]) begin
      if (rx_pending[i].value[47:46] != 2'b01) begin
        fail("bench: a marker was in flight at a link reset");
      end
      rx_pending[i].optional = 1;
    end
    board.allowance += 17;
    out_cut_allowed_until = $realtime + 4 * LINK_PERIOD;
  endtask

  task automatic link_reset_release();
    link_rst_n = 1;
    link_release_time = $realtime;
    if (link_release_time > accept_time) begin
      accept_time = link_release_time;
      accept_edges = 0;
    end
    expected_framing = 0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_release_time = $realtime;
    ring_next_start = ring_cycle + 4;
  endtask

  // scan_en of the run, held from time zero
  bit scan_enable_high = 0;

  // all three resets from time zero, released in a random order
  task automatic bring_up(bit with_bist);
    int order;
    core_rst_n = 0;
    link_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = scan_enable_high;
    bist_en = with_bist;
    #(RESET_MINIMUM);
    order = int'(random.range(0, 5));
    for (int step = 0; step < 3; step++) begin
      int which;
      which = (order + step * (order % 2 == 0 ? 1 : 2)) % 3;
      case (which)
        0: core_reset_release();
        1: link_reset_release();
        default: ring_reset_release();
      endcase
      #(random.range(1, 37) * 1.0);
    end
    ring_monitor_on = 1;
    monitor_on = 1;
    bist_watch = 1;
    #(4 * LINK_PERIOD);
    check_quiet_outputs("after reset");
  endtask

  task automatic check_quiet_outputs(string when);
    if ($isunknown({ring_out, bist_done, bist_fail, link_out_valid})) begin
      fail($sformatf("control output unknown %s: ring_out %b bist_done %b bist_fail %b link_out_valid %b",
                     when, ring_out, bist_done, bist_fail, link_out_valid));
    end
  endtask

  task automatic wait_core_ready();
    while ($realtime < core_ready_time) #(core_period);
  endtask

  // the link is open once a gap has put the receiver in step
  task automatic wait_link_open();
    while (!rx_in_step) @(posedge link_clk);
  endtask

  // link records
  task automatic send(bit [47:0] value, realtime not_before = 0, bit optional = 0);
    link_item_t item;
    item.kind = ITEM_RECORD;
    item.value = value;
    item.count = 0;
    item.optional = optional;
    item.no_gap = 0;
    item.not_before = not_before;
    link_queue.push_back(item);
  endtask

  task automatic send_idle(int cycles);
    link_item_t item;
    item.kind = ITEM_IDLE;
    item.value = 0;
    item.count = cycles;
    item.optional = 0;
    item.no_gap = 0;
    item.not_before = 0;
    link_queue.push_back(item);
  endtask

  task automatic send_partial(bit [47:0] value, int beats);
    link_item_t item;
    item.kind = ITEM_PARTIAL;
    item.value = value;
    item.count = beats;
    item.optional = 0;
    item.no_gap = 0;
    item.not_before = 0;
    link_queue.push_back(item);
  endtask

  task automatic send_without_gap(bit [47:0] value);
    link_item_t item;
    item.kind = ITEM_RECORD;
    item.value = value;
    item.count = 0;
    item.optional = 0;
    item.no_gap = 1;
    item.not_before = 0;
    link_queue.push_back(item);
  endtask

  // markers of one index, master first; a relocking channel leads, because the others' records
  // of the interval could otherwise raise the watermark above its first marker
  task automatic send_cluster(longint index, bit [15:0] channels, realtime not_before = 0,
                              bit master_first = 1, bit [15:0] lead = 0);
    int order[16];
    int sorted[$];
    int swap_with;
    int temp;
    for (int c = 0; c < 16; c++) order[c] = c;
    for (int c = 15; c > 0; c--) begin
      swap_with = int'(random.range(0, c));
      temp = order[c];
      order[c] = order[swap_with];
      order[swap_with] = temp;
    end
    for (int i = 0; i < 16; i++) if (lead[order[i]]) sorted.push_back(order[i]);
    for (int i = 0; i < 16; i++) if (!lead[order[i]]) sorted.push_back(order[i]);
    if (master_first) send(master_record(index, frame.master_at(index)), not_before);
    foreach (sorted[i]) begin
      if (channels[sorted[i]]) send(marker_record(sorted[i], index, frame.local_at(sorted[i], index)), not_before);
    end
    if (!master_first) send(master_record(index, frame.master_at(index)), not_before);
  endtask

  // triggers of one interval, in master-time order across channels, spread over a time
  task automatic send_triggers(longint index, int counts[16], realtime start, realtime span,
                               bit optional = 0, longint from_ppm = 0, longint to_ppm = 1000000);
    timed_record_t pool[$];
    trigger_pool(index, counts, from_ppm, to_ppm, pool);
    send_pool(pool, start, span, optional);
  endtask

  // dead times of the storm's channels and the master time of each one's last accepted trigger
  longint storm_dead[16] = '{default: 0};
  longint storm_last[16] = '{default: -(64'd1 << 60)};
  int storm_drops = 0;

  function automatic void trigger_pool(longint index, int counts[16], longint from_ppm, longint to_ppm,
                                       ref timed_record_t pool[$]);
    longint times[$];
    timed_record_t entry;
    longint local_length;
    longint master_length;
    longint master;
    pool.delete();
    storm_drops = 0;
    for (int c = 0; c < 16; c++) begin
      if (counts[c] == 0) continue;
      frame.triggers_between(c, index, counts[c], from_ppm, to_ppm, times);
      local_length = frame.length(c, index);
      master_length = frame.master_at(index + 1) - frame.master_at(index);
      foreach (times[i]) begin
        entry.value = trigger_record(c, times[i]);
        // the local offset breaks ties, so that each channel keeps its local-time order
        entry.order = ((((times[i] - frame.local_at(c, index)) * master_length) / local_length) << 24)
                    + (times[i] - frame.local_at(c, index));
        pool.push_back(entry);

        // a channel's triggers reach the dead-time check in local-time order
        master = master_of(c, index, times[i]);
        if (storm_dead[c] > 0 && master - storm_last[c] >= 0 && master - storm_last[c] < storm_dead[c]) begin
          storm_drops++;
        end else begin
          storm_last[c] = master;
        end
      end
    end
    pool.sort() with (item.order);
  endfunction

  task automatic send_pool(timed_record_t pool[$], realtime start, realtime span, bit optional);
    longint total;
    int position;
    total = pool.size();
    position = 0;
    foreach (pool[i]) begin
      send(pool[i].value, start + span * position / (total > 0 ? total : 1), optional);
      position++;
    end
  endtask

  // random counts per channel that add up to a total
  function automatic void spread_counts(int total, bit [15:0] channels, ref int counts[16]);
    int active[$];
    for (int c = 0; c < 16; c++) begin
      counts[c] = 0;
      if (channels[c]) active.push_back(c);
    end
    for (int i = 0; i < total; i++) begin
      int pick;
      longint draw;
      draw = random.range(0, active.size() - 1);
      pick = active[draw];
      counts[pick] = counts[pick] + 1;
    end
  endfunction

  // one marker interval of a storm: cluster, then triggers until the next cluster
  task automatic storm_interval(longint index, int total, bit [15:0] channels, realtime start,
                                realtime span = INTERVAL, bit optional = 0, bit [15:0] lead = 0);
    int counts[16];
    send_cluster(index, 16'hFFFF, start, 1, lead);
    spread_counts(total, channels, counts);
    send_triggers(index, counts, start + 200.0, span - 400.0, optional);
  endtask

  // A storm interval of at least the given number of accepted triggers. The dead time drops some,
  // and an interval that accepts fewer than the heap can take in one interval lets the output wait
  // for the sender, so the total is drawn again with the drops added until enough remain.
  task automatic workload_interval(longint index, int accepted, realtime start);
    int counts[16];
    timed_record_t pool[$];
    longint last[16];
    int total;
    send_cluster(index, 16'hFFFF, start);
    last = storm_last;
    total = accepted;
    forever begin
      spread_counts(total, 16'hFFFF, counts);
      trigger_pool(index, counts, 0, 1000000, pool);
      if (total - storm_drops >= accepted) break;
      total = accepted + storm_drops;
      storm_last = last;
    end
    send_pool(pool, start + 200.0, INTERVAL - 400.0, 0);
  endtask

  // markers that move the watermark past everything sent, then wait for the stream
  task automatic drain(longint index, realtime limit = 60000.0);
    realtime deadline;
    wait_link_idle();
    send_cluster(index, 16'hFFFF);
    send_cluster(index + 1, 16'hFFFF);
    wait_link_idle();
    deadline = $realtime + limit;
    commit(0.0);
    while (board.waiting() > 0 && $realtime < deadline
           && (board.mandatory() > 0 || $realtime < last_output_time + 20000.0)) begin
      #200.0;
      commit(0.0);
    end
    #2000.0;
    commit(0.0);
    board.settle();
  endtask

  // counters against the model
  bit drops_free = 0;
  longint expected_overflow = 0;
  longint expected_heap_full = 0;

  bit [31:0] counter_value[int];

  task automatic check_counters(string label, bit exact_link = 1);
    bit [31:0] value[int];
    int addresses[$];
    longint sum;
    longint optional_decoded;
    longint optional_segments;
    commit(0.0);
    addresses = '{ADDRESS_SEGMENTS_OUT, ADDRESS_TRIGGERS_IN, ADDRESS_DROP_UNLOCKED, ADDRESS_DROP_LATE,
                  ADDRESS_DROP_FLUSH, ADDRESS_DROP_POOL, ADDRESS_DROP_DEAD_TIME, ADDRESS_DROP_HEAP_FULL,
                  ADDRESS_DROP_BELOW_WATERMARK, ADDRESS_LOCK_LOSSES, ADDRESS_MASTER_ERRORS,
                  ADDRESS_FRAMING_ERRORS, ADDRESS_DROP_OVERFLOW, ADDRESS_LOCK_STATUS, ADDRESS_HEAP_OCCUPANCY};
    foreach (addresses[i]) begin
      bit [31:0] read_value;
      read_register(addresses[i], read_value);
      value[addresses[i]] = read_value;
    end
    $display("%s: triggers %0d, segments %0d, unlocked %0d, late %0d, flush %0d, pool %0d, dead %0d, heap %0d, below %0d, losses %0d, master errors %0d, framing %0d, overflow %0d, locked %04h",
             label, value[ADDRESS_TRIGGERS_IN], value[ADDRESS_SEGMENTS_OUT], value[ADDRESS_DROP_UNLOCKED],
             value[ADDRESS_DROP_LATE], value[ADDRESS_DROP_FLUSH], value[ADDRESS_DROP_POOL],
             value[ADDRESS_DROP_DEAD_TIME], value[ADDRESS_DROP_HEAP_FULL], value[ADDRESS_DROP_BELOW_WATERMARK],
             value[ADDRESS_LOCK_LOSSES], value[ADDRESS_MASTER_ERRORS], value[ADDRESS_FRAMING_ERRORS],
             value[ADDRESS_DROP_OVERFLOW], value[ADDRESS_LOCK_STATUS]);

    // conservation
    sum = longint'(value[ADDRESS_SEGMENTS_OUT]) + value[ADDRESS_DROP_UNLOCKED] + value[ADDRESS_DROP_LATE]
        + value[ADDRESS_DROP_FLUSH] + value[ADDRESS_DROP_POOL] + value[ADDRESS_DROP_DEAD_TIME]
        + value[ADDRESS_DROP_HEAP_FULL] + value[ADDRESS_DROP_BELOW_WATERMARK];
    if (32'(sum) != value[ADDRESS_TRIGGERS_IN]) begin
      fail($sformatf("%s: TRIGGERS_IN %0d is not segments plus drops (%0d)", label,
                     value[ADDRESS_TRIGGERS_IN], sum));
    end

    // counts the specification makes exact
    compare_counter(label, "DROP_UNLOCKED", value[ADDRESS_DROP_UNLOCKED], model.drop_unlocked);
    compare_counter(label, "DROP_LATE", value[ADDRESS_DROP_LATE], model.drop_late);
    compare_counter(label, "DROP_FLUSH", value[ADDRESS_DROP_FLUSH], model.drop_flush);
    compare_counter(label, "DROP_DEAD_TIME", value[ADDRESS_DROP_DEAD_TIME], model.drop_dead_time);
    compare_counter(label, "DROP_BELOW_WATERMARK", value[ADDRESS_DROP_BELOW_WATERMARK], 0);
    compare_counter(label, "LOCK_LOSSES", value[ADDRESS_LOCK_LOSSES], model.lock_losses);
    compare_counter(label, "MASTER_ERRORS", value[ADDRESS_MASTER_ERRORS], model.master_errors);
    compare_counter(label, "LOCK_STATUS", value[ADDRESS_LOCK_STATUS], model.lock_mask());
    compare_counter(label, "HEAP_OCCUPANCY", value[ADDRESS_HEAP_OCCUPANCY], board.waiting());
    if (!drops_free) begin
      compare_counter(label, "DROP_POOL", value[ADDRESS_DROP_POOL], model.drop_pool);
      compare_counter(label, "DROP_HEAP_FULL", value[ADDRESS_DROP_HEAP_FULL], expected_heap_full);
    end

    // triggers the link may have lost are optional
    optional_decoded = longint'(value[ADDRESS_TRIGGERS_IN]) - model.triggers_in;
    optional_segments = longint'(value[ADDRESS_SEGMENTS_OUT]) - model.accepted;
    if (optional_decoded < 0 || optional_decoded > model.optional_in) begin
      fail($sformatf("%s: TRIGGERS_IN %0d outside %0d to %0d", label, value[ADDRESS_TRIGGERS_IN],
                     model.triggers_in, model.triggers_in + model.optional_in));
    end
    if (!drops_free && optional_segments != optional_decoded - expected_heap_full) begin
      fail($sformatf("%s: SEGMENTS_OUT %0d, expected %0d", label, value[ADDRESS_SEGMENTS_OUT],
                     model.accepted + optional_decoded - expected_heap_full));
    end
    if (value[ADDRESS_SEGMENTS_OUT] < board.observed + board.lost
        || value[ADDRESS_SEGMENTS_OUT] > board.observed + board.lost + board.skipped_optional) begin
      fail($sformatf("%s: SEGMENTS_OUT %0d but %0d segments seen and %0d lost", label,
                     value[ADDRESS_SEGMENTS_OUT], board.observed, board.lost));
    end

    counter_value = value;

    // link counters
    if (exact_link) begin
      compare_counter(label, "FRAMING_ERRORS", value[ADDRESS_FRAMING_ERRORS], expected_framing & 16'hFFFF);
      compare_counter(label, "DROP_OVERFLOW", value[ADDRESS_DROP_OVERFLOW], expected_overflow);
      if (!drops_free && delivered_triggers + delivered_optional != longint'(value[ADDRESS_TRIGGERS_IN])
          && model.optional_in == 0) begin
        fail($sformatf("%s: %0d triggers delivered but TRIGGERS_IN %0d", label,
                       delivered_triggers, value[ADDRESS_TRIGGERS_IN]));
      end
    end
  endtask

  function automatic void compare_counter(string label, string name, bit [31:0] got, longint want);
    if (got !== 32'(want)) begin
      fail($sformatf("%s: %s is %0d, the model gives %0d", label, name, got, want));
    end
  endfunction

  // sustained rate over the middle of the stream: least-squares slope of output cycle against count,
  // so that the output link's phase at the two ends of the window does not move the figure
  function automatic real cycles_per_segment(real from_share, real to_share);
    return slope_of(output_cycles, from_share, to_share);
  endfunction

  // the same window on the releases of a chip that loses no slot: each segment leaves once it is
  // ready and four cycles after the one before
  function automatic real ideal_cycles_per_segment(real from_share, real to_share);
    longint ready[$];
    longint ideal[$];
    ready = ready_cycles;
    ready.sort();
    foreach (ready[i]) begin
      if (i == 0 || ready[i] > ideal[i - 1] + 4) ideal.push_back(ready[i]);
      else ideal.push_back(ideal[i - 1] + 4);
    end
    return slope_of(ideal, from_share, to_share);
  endfunction

  function automatic real slope_of(ref longint cycles[$], input real from_share, input real to_share);
    int first;
    int last;
    real count;
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;
    first = int'(cycles.size() * from_share);
    last = int'(cycles.size() * to_share);
    if (last <= first + 10) return 0.0;
    count = last - first + 1;
    mean_index = (first + last) / 2.0;
    mean_cycle = 0.0;
    for (int i = first; i <= last; i++) mean_cycle += cycles[i];
    mean_cycle = mean_cycle / count;
    covariance = 0.0;
    variance = 0.0;
    for (int i = first; i <= last; i++) begin
      covariance += (i - mean_index) * (cycles[i] - mean_cycle);
      variance += (i - mean_index) * (i - mean_index);
    end
    // three decimals is the resolution of the method over a few thousand records
    return $floor(1000.0 * covariance / variance + 0.5) / 1000.0;
  endfunction

  // tests
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
    trace_link = $test$plusargs("trace_link");
    trace_output = $test$plusargs("trace_output");
    random = new(longint'(seed) * 1000 + test_name.len());
    noise = new(longint'(seed) * 1000 + 999);
    frame = new(random, (64'd1 << 40) - random.range(20000, 40000), 300000);
    model = new();
    board = new();
    core_phase = random.range(0, 8000) / 1000.0;
    link_phase = random.range(0, 9000) / 1000.0;
    ring_phase = random.range(0, 90000) / 1000.0;
    time_limit = 3000000.0;
    core_rst_n = 0;
    link_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    bist_en = 0;
    accept_time = 0;
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period);
    clocks_ready = 1;

    case (test_name)
      "workload": run_workload();
      "saturate": run_saturate();
      "bist": run_bist();
      "reset_traffic": run_reset_traffic();
      "reset_minimum": run_reset_minimum();
      "link_framing": run_link_framing();
      "late": run_late();
      "lock": run_lock();
      "rates": run_rates();
      "dead_time": run_dead_time();
      "ring": run_ring();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  task automatic run_workload();
    realtime start;
    real figure;
    time_limit = 600000.0;
    bring_up(0);
    wait_core_ready();
    wait_link_open();

    // a few channels keep a short dead time
    for (int c = 0; c < 16; c += 5) begin
      set_dead_time(c, 24);
      storm_dead[c] = 24;
    end

    start = $realtime;
    send_cluster(0, 16'hFFFF, start);
    for (int k = 1; k <= 12; k++) begin
      workload_interval(k, int'(random.range(300, 325)), start + 1000.0 + (k - 1) * INTERVAL);
    end
    drain(13);
    report_accepted(1, 12);
    $display("FIGURE ideal_cycles_per_segment %0.3f", ideal_cycles_per_segment(0.2, 0.9));
    figure = cycles_per_segment(0.2, 0.9);
    $display("FIGURE core_cycles_per_segment %0.3f", figure);
    if (figure > 4.0 || figure == 0.0) begin
      fail($sformatf("core_cycles_per_segment %0.3f is above 4.0", figure));
    end
    check_counters("workload");
  endtask

  // helpers of the runs
  function automatic void report_accepted(longint first, longint last);
    string text;
    int count;
    int least;
    int most;
    text = "";
    least = 0;
    most = 0;
    for (longint k = first; k <= last; k++) begin
      count = 0;
      foreach (ready_masters[i]) begin
        if (ready_masters[i] >= frame.master_at(k) && ready_masters[i] < frame.master_at(k + 1)) count++;
      end
      text = {text, $sformatf(" %0d", count)};
      if (k == first || count < least) least = count;
      if (k == first || count > most) most = count;
    end
    $display("accepted per interval:%s (least %0d, most %0d)", text, least, most);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // reset, open the link and lock every channel on markers 0 and 1
  task automatic start_locked();
    bring_up(0);
    wait_core_ready();
    wait_link_open();
    send_cluster(0, 16'hFFFF);
    send_cluster(1, 16'hFFFF);
    wait_link_idle();
  endtask

  task automatic reopen_after_core_reset();
    wait_core_ready();
    link_junk = 0;
    wait_link_open();
  endtask

  task automatic reopen_after_link_reset();
    link_wait_open = 1;
    link_hold = 0;
    wait_link_open();
    link_wait_open = 0;
  endtask

  // a register write that must land between two records of the given channels: their triggers are
  // held back from the frame's start until the write has certainly landed, 59 ring cycles later
  task automatic write_between_records(int address, bit [31:0] value, bit [15:0] channels);
    longint checks;
    while (ring_busy || ring_cycle + 2 < ring_next_start) @(posedge ring_clk);
    quiet_channels = channels;
    quiet_from = $realtime;
    quiet_to = $realtime + COMMIT_AGE + 50.0 + 62 * RING_PERIOD;
    checks = model_checks(channels);

    // DEAD_TIME is read at the check, which the core may reach later than the model
    if (address != ADDRESS_CHANNEL_ENABLE && drain_horizon > $realtime) begin
      fail($sformatf("bench: DEAD_TIME %0d written %0.0f ns before checked triggers have surely drained",
                     address - ADDRESS_DEAD_TIME, drain_horizon - $realtime));
    end
    fork
      begin
        #(COMMIT_AGE + 50.0);
        write_register(address, value);
      end
      begin
        wait_until(quiet_to);
        commit(0.0);
        if (address == ADDRESS_CHANNEL_ENABLE) begin
          model.write_enable(value[15:0]);
        end else begin
          if (model_checks(channels) != checks) begin
            fail("bench: a trigger reached the dead-time check inside a DEAD_TIME write");
          end
          model.write_dead_time(address - ADDRESS_DEAD_TIME, value);
        end
        quiet_channels = 0;
      end
    join
  endtask

  task automatic set_dead_time(int c, bit [31:0] value);
    write_between_records(ADDRESS_DEAD_TIME + c, value, 16'(1) << c);
  endtask

  // master time of a trigger, from the marker times the bench sent
  function automatic longint master_of(int c, longint index, longint local_time);
    longint local_length;
    longint master_length;
    longint slope;
    local_length = frame.length(c, index);
    master_length = frame.master_at(index + 1) - frame.master_at(index);
    slope = (master_length << 22) / local_length;
    return frame.master_at(index) + (((local_time - frame.local_at(c, index)) * slope) >>> 22);
  endfunction

  task automatic run_saturate();
    int total;
    real figure;
    longint sent;
    time_limit = 900000.0;
    start_locked();
    drops_free = 1;

    // records go out back to back, so the link alone sets the pace
    for (int k = 2; k <= 9; k++) begin
      total = int'(random.range(420, 480));
      storm_interval(k, total, 16'hFFFF, 0.0, 400.0, 1);
    end
    drain(10, 200000.0);
    figure = cycles_per_segment(0.2, 0.9);
    $display("FIGURE core_cycles_per_segment %0.3f", figure);
    if (figure > 4.0 || figure == 0.0) begin
      fail($sformatf("core_cycles_per_segment %0.3f is above 4.0 at full load", figure));
    end
    check_counters("saturate", 0);

    // every trigger sent in step is counted once, and no marker was lost
    sent = delivered_triggers + delivered_optional;
    if (sent != longint'(counter_value[ADDRESS_TRIGGERS_IN]) + counter_value[ADDRESS_DROP_OVERFLOW]) begin
      fail($sformatf("saturate: %0d triggers sent, TRIGGERS_IN %0d plus DROP_OVERFLOW %0d", sent,
                     counter_value[ADDRESS_TRIGGERS_IN], counter_value[ADDRESS_DROP_OVERFLOW]));
    end
    compare_counter("saturate", "FRAMING_ERRORS", counter_value[ADDRESS_FRAMING_ERRORS], 0);
    compare_counter("saturate", "LOCK_STATUS", counter_value[ADDRESS_LOCK_STATUS], 16'hFFFF);
    $display("saturate: %0d of %0d triggers dropped", sent - counter_value[ADDRESS_SEGMENTS_OUT], sent);
    overflow_burst(12);
  endtask

  // input FIFO overflow: each master marker waits for the divider that the channel marker before
  // it started, so the core stops reading while the triggers behind five such pairs arrive; the
  // markers enter a FIFO that is nearly empty, and only triggers can find 14 entries
  task automatic overflow_burst(longint next);
    longint sent;
    longint times[$];
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000001, 16'hFFFF);
    for (int burst = 0; burst < 4; burst++) begin
      for (int k = next; k < next + 5; k++) begin
        send(master_record(k, frame.master_at(k)));
        send(marker_record(0, k, frame.local_at(0, k)));
      end
      next += 5;
      frame.triggers_between(0, next - 1, 40, 0, 1000000, times);
      foreach (times[i]) send(trigger_record(0, times[i]), 0, 1);
      send_idle(300);
    end
    drain(next);
    check_counters("overflow", 0);
    sent = delivered_triggers + delivered_optional;
    if (sent != longint'(counter_value[ADDRESS_TRIGGERS_IN]) + counter_value[ADDRESS_DROP_OVERFLOW]) begin
      fail($sformatf("overflow: %0d triggers sent, TRIGGERS_IN %0d plus DROP_OVERFLOW %0d", sent,
                     counter_value[ADDRESS_TRIGGERS_IN], counter_value[ADDRESS_DROP_OVERFLOW]));
    end
    if (counter_value[ADDRESS_DROP_OVERFLOW] == 0) fail("overflow: no trigger found the input FIFO full");
    compare_counter("overflow", "LOCK_STATUS", counter_value[ADDRESS_LOCK_STATUS], 16'h0001);
    $display("overflow: %0d triggers dropped at the input FIFO", counter_value[ADDRESS_DROP_OVERFLOW]);

    // the link counters follow the link reset, not the core reset
    core_reset_assert();
    #(RESET_MINIMUM);
    core_reset_release();
    reopen_after_core_reset();
    expect_register(ADDRESS_DROP_OVERFLOW, counter_value[ADDRESS_DROP_OVERFLOW], "DROP_OVERFLOW after a core reset");
    expect_register(ADDRESS_TRIGGERS_IN, 0, "TRIGGERS_IN after a core reset");
    link_reset_assert();
    #(RESET_MINIMUM);
    link_reset_release();
    reopen_after_link_reset();
    expect_register(ADDRESS_DROP_OVERFLOW, 0, "DROP_OVERFLOW after a link reset");
  endtask

  task automatic run_bist();
    realtime deadline;
    realtime rise_time;
    longint bist_cycles;
    time_limit = 700000.0;

    // records sent during the test must be discarded
    link_junk = 1;
    bring_up(1);

    // neither ready nor done while the test runs
    #(10000.0);
    expect_register(ADDRESS_STATUS, 0, "STATUS during BIST");
    deadline = $realtime + 150000.0;
    while (!bist_seen_done && $realtime < deadline) @(posedge ring_clk);
    if (!bist_seen_done) begin
      fail("bist_done never rose");
      return;
    end
    rise_time = $realtime;
    bist_cycles = longint'((rise_time - core_release_time) / core_period);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles < 4700 || bist_cycles > 6300) begin
      fail($sformatf("memory BIST took %0d core cycles, the specification gives about 5,200", bist_cycles));
    end
    if (bist_fail !== 1'b0) fail("bist_fail is set on fault-free memories");

    // result in the registers once the initialization is over
    #(600 * core_period);
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS after BIST");
    expect_register(ADDRESS_BIST_FAIL_FLAGS, 0, "BIST_FAIL_FLAGS");

    // a ring reset alone clears the pins, which are then sampled again
    @(posedge ring_clk);
    #30.0;
    ring_reset_assert();
    #(RESET_MINIMUM);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail held through a ring reset");
    ring_reset_release();
    bist_seen_done = 0;
    deadline = $realtime + 2000.0;
    while (!bist_seen_done && $realtime < deadline) @(posedge ring_clk);
    if (!bist_seen_done) fail("bist_done did not rise again after a ring reset");
    if (bist_fail !== 1'b0) fail("bist_fail is set after a ring reset");

    // functional traffic once bist_en is low again
    link_junk = 0;
    wait_link_idle();
    #1000.0;
    bist_en = 0;
    bist_low_time = $realtime;
    accept_time = $realtime + 500.0;
    accept_edges = 0;
    #1000.0;
    wait_link_open();
    send_cluster(0, 16'hFFFF);
    for (int k = 1; k <= 4; k++) begin
      storm_interval(k, int'(random.range(280, 310)), 16'hFFFF, $realtime + (k - 1) * INTERVAL);
    end
    drain(5);
    check_counters("after BIST");

    // bist_en raised without a core reset only holds the input link
    bist_en = 1;
    #2000.0;
    send(trigger_record(3, frame.local_inside(3, 6, 500000)));
    send(trigger_record(4, frame.local_inside(4, 6, 500000)));
    wait_link_idle();
    #2000.0;
    expect_register(ADDRESS_STATUS, 32'h3, "STATUS with bist_en raised again");
    if (bist_done !== 1'b1) fail("bist_done fell when bist_en was raised without a core reset");
    bist_en = 0;
    accept_time = $realtime + 500.0;
    accept_edges = 0;
    #1000.0;
    wait_link_open();
    for (int k = 7; k <= 8; k++) begin
      storm_interval(k, int'(random.range(100, 200)), 16'hFFFF, $realtime + (k - 7) * INTERVAL);
    end
    drain(9);
    check_counters("after bist_en raised again");

    // a core reset clears the result
    core_reset_assert();
    #(RESET_MINIMUM);
    core_reset_release();
    #3000.0;
    if (bist_done !== 1'b0) fail("bist_done held through a core reset");
    wait_core_ready();
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after a core reset");
    expect_register(ADDRESS_BIST_FAIL_FLAGS, 0, "BIST_FAIL_FLAGS after a core reset");
  endtask

  task automatic run_reset_traffic();
    bit [31:0] value;
    bit [1:0] status;
    bit [51:0] frame_back;
    bit returned;
    realtime start;
    longint next;
    longint start_edge;
    time_limit = 900000.0;
    start_locked();
    write_register(ADDRESS_SCRATCH, 32'h5EED1234);

    // ring reset in mid-traffic, cutting a frame in half
    start = $realtime;
    for (int k = 2; k <= 4; k++) storm_interval(k, 150, 16'hFFFF, start + (k - 2) * INTERVAL);
    #(2500.0);
    fork
      ring_transfer(ring_frame(0, 0, ADDRESS_SCRATCH, 0, 0), frame_back, returned);
      begin
        #(3000.0);
        @(posedge ring_clk);
        #(40.0);
        ring_reset_assert();
        #(1000.0);
        @(posedge ring_clk);
        #(30.0);
        ring_reset_release();
      end
    join
    if (returned) fail("a frame cut by a ring reset came back");

    // first frame whose start bit meets the third edge after the release
    start_edge = ring_cycle + 3;
    ring_next_start = 0;
    ring_access(0, ADDRESS_SCRATCH, 0, value, status, start_edge);
    if (status !== 2'b01 || value !== 32'h5EED1234) begin
      fail($sformatf("first frame after a ring reset: status %b, SCRATCH %08h", status, value));
    end

    // link reset in mid-traffic, away from the markers
    wait_until(start + 2 * INTERVAL + 4000.0);
    link_reset_assert();
    link_hold = 1;
    #(1000.0);
    @(posedge link_clk);
    #(4.0);
    link_reset_release();
    reopen_after_link_reset();
    wait_link_idle();
    drain(5);
    check_counters("after a ring reset and a link reset");

    // core reset in mid-traffic: beats keep coming while it is low
    start = $realtime;
    for (int k = 7; k <= 9; k++) storm_interval(k, 150, 16'hFFFF, start + (k - 7) * INTERVAL);
    wait_until(start + 4000.0);
    fork
      ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0BAD0BAD, 0), frame_back, returned);
      begin
        #(4500.0);
        core_reset_assert();
        #(2000.0);
        core_reset_release();
      end
    join
    if (!returned || frame_back[1:0] != 2'b10 || frame_back[51:2] != ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0BAD0BAD, 0) >> 2) begin
      fail($sformatf("frame during a core reset came back as %013h, not refused", frame_back));
    end

    // the first frame after the release is served and sees cleared registers
    ring_access(0, ADDRESS_SCRATCH, 0, value, status);
    if (status !== 2'b01 || value !== 0) fail($sformatf("SCRATCH after a core reset: status %b value %08h", status, value));
    expect_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, "CHANNEL_ENABLE after a core reset");
    reopen_after_core_reset();
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after a core reset");

    // the stream starts again from new markers
    link_queue.delete();
    start = $realtime;
    next = 12;
    send_cluster(next, 16'hFFFF, start);
    for (int k = next + 1; k <= next + 3; k++) storm_interval(k, 200, 16'hFFFF, start + (k - next) * INTERVAL);
    drain(next + 4);
    check_counters("after a core reset");
  endtask

  task automatic run_reset_minimum();
    bit [31:0] value;
    bit [1:0] status;
    bit [51:0] frame_back;
    bit returned;
    longint next;
    int c;
    time_limit = 2500000.0;
    start_locked();
    next = 2;

    // core reset across the ring handshake, one ring cycle further each time
    for (int offset = 46; offset <= 60; offset++) begin
      bit [31:0] pattern;
      pattern = 32'hC0DE0000 + offset;
      fork
        ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, pattern, 0), frame_back, returned);
        begin
          while (!ring_busy || ring_in !== 1'b1) @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          #(random.range(1, 99) * 1.0);
          core_reset_assert();
          #(RESET_MINIMUM);
          core_reset_release();
        end
      join
      status = frame_back[1:0];
      if (!returned || (status != 2'b01 && status != 2'b10)) begin
        fail($sformatf("write with a core reset %0d cycles into the frame: status %b", offset, status));
      end
      ring_access(0, ADDRESS_SCRATCH, 0, value, status);
      if (status !== 2'b01 || (value !== 0 && value !== pattern) || (value === pattern && frame_back[1:0] != 2'b01)) begin
        fail($sformatf("SCRATCH %08h after a write refused or cut by a core reset at %0d", value, offset));
      end
    end

    // ring reset across the same handshake
    write_register(ADDRESS_SCRATCH, 32'h600DF00D);
    for (int offset = 44; offset <= 62; offset += 2) begin
      fork
        ring_transfer(ring_frame(0, 0, ADDRESS_SCRATCH, 0, 0), frame_back, returned);
        begin
          while (!ring_busy || ring_in !== 1'b1) @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          #(random.range(1, 99) * 1.0);
          ring_reset_assert();
          #(RESET_MINIMUM);
          ring_reset_release();
        end
      join
      ring_next_start = ring_cycle + 3;
      expect_register(ADDRESS_ID, CHIP_ID, "ID after a ring reset in a transfer");
      expect_register(ADDRESS_SCRATCH, 32'h600DF00D, "SCRATCH after a ring reset in a transfer");
    end

    // all three at once, then in turn, from wherever the logic stands
    core_reset_assert();
    link_reset_assert();
    ring_reset_assert();
    #(RESET_MINIMUM);
    core_reset_release();
    link_reset_release();
    ring_reset_release();
    ring_next_start = ring_cycle + 3;
    reopen_after_core_reset();
    next = 20;
    send_cluster(next, 16'hFFFF);
    send_cluster(next + 1, 16'hFFFF);
    wait_link_idle();
    next += 2;

    // link reset across the input FIFO: one trigger, the reset a link cycle later each time
    for (int offset = 0; offset <= 10; offset++) begin
      c = offset % 16;
      #(2 * COMMIT_AGE);
      send(trigger_record(c, frame.local_inside(c, next - 1, 300000 + offset * 10000)), 0, 1);
      wait_link_idle();
      repeat (offset) @(posedge link_clk);
      #(random.range(1, 9) * 1.0);
      link_reset_assert();
      #(RESET_MINIMUM);
      link_reset_release();
      reopen_after_link_reset();
      send_cluster(next, 16'hFFFF);
      wait_link_idle();
      next++;
    end
    drain(next);
    next += 2;
    check_counters("link reset across the input FIFO");

    // link reset across the output FIFO, while the heap releases a batch one record every slot
    for (int offset = 0; offset <= 11; offset++) begin
      int counts[16];
      spread_counts(40, 16'hFFFF, counts);
      send_triggers(next - 1, counts, 0.0, 0.0);
      send_cluster(next, 16'hFFFF);
      send_cluster(next + 1, 16'hFFFF);
      wait_link_idle();
      wait_until($realtime + 300.0 + offset * LINK_PERIOD + random.range(1, 9));
      link_reset_assert();
      #(RESET_MINIMUM);
      link_reset_release();
      reopen_after_link_reset();
      #(2000.0);
      next += 2;
    end
    drain(next);
    next += 2;
    check_counters("link reset across the output FIFO");

    // core reset across the input FIFO
    for (int offset = 0; offset <= 6; offset++) begin
      c = (offset * 3) % 16;
      send(trigger_record(c, frame.local_inside(c, next - 1, 600000)), 0, 1);
      wait_link_idle();
      repeat (offset) @(posedge link_clk);
      #(random.range(1, 9) * 1.0);
      core_reset_assert();
      #(RESET_MINIMUM);
      core_reset_release();
      reopen_after_core_reset();
      send_cluster(next, 16'hFFFF);
      send_cluster(next + 1, 16'hFFFF);
      wait_link_idle();
      next += 2;
    end
    send(trigger_record(7, frame.local_inside(7, next - 1, 200000)));
    drain(next);
    check_counters("core reset across the input FIFO");
  endtask

  task automatic run_link_framing();
    longint next;
    realtime start;
    int counts[16];
    time_limit = 900000.0;

    // scan_en is read only while test_mode is high
    scan_enable_high = 1;
    start_locked();
    next = 2;

    // a gap on the first, second and third edge after a link reset: only the third puts the
    // receiver in step, so the first eight records after the other two are discarded
    for (int gap_edge = 1; gap_edge <= 3; gap_edge++) begin
      send_cluster(next, 16'hFFFF);
      wait_link_idle();
      #(2 * COMMIT_AGE);
      link_hold = 1;
      @(posedge link_clk);
      #3.0;
      link_reset_assert();
      #(RESET_MINIMUM);
      @(posedge link_clk);
      #3.0;
      link_reset_release();
      spread_counts(30, 16'hFFFF, counts);
      send_triggers(next, counts, 0.0, 0.0);
      repeat (gap_edge) @(posedge link_clk);
      #1.0;
      link_hold = 0;
      wait_link_idle();
      next++;
    end
    drain(next);
    next += 2;
    check_counters("gap on each edge after a link reset");

    // link reset released on each beat position, in a stream of triggers
    for (int position = 0; position < 4; position++) begin
      send_cluster(next, 16'hFFFF);
      wait_link_idle();
      spread_counts(120, 16'hFFFF, counts);
      send_triggers(next, counts, 0.0, 0.0, 1);
      repeat (40) @(posedge link_clk);
      link_reset_assert();
      #(RESET_MINIMUM);

      // release in the beat the sender is at
      forever begin
        @(posedge link_clk);
        #3.0;
        if (position < 3 && drive_beat == (position + 1) % 3 && link_in_valid) break;
        if (position == 3 && !link_in_valid) break;
      end
      link_reset_release();
      wait_link_idle();
      next++;
    end
    drain(next);
    next += 2;
    check_counters("link reset on each beat");

    // a gap inside a record, after one beat and after two
    send_cluster(next, 16'hFFFF);
    send(trigger_record(1, frame.local_inside(1, next, 100000)));
    send_partial(trigger_record(2, frame.local_inside(2, next, 200000)), 1);
    send(trigger_record(3, frame.local_inside(3, next, 300000)));
    send_partial(trigger_record(4, frame.local_inside(4, next, 400000)), 2);
    send(trigger_record(5, frame.local_inside(5, next, 500000)));

    // a reserved record type
    send({2'b00, 46'h1234_5678_9AB});
    send(trigger_record(6, frame.local_inside(6, next, 600000)));

    // a ninth record without a gap: the 25th beat is a framing error
    send_idle(1);
    for (int i = 0; i < 8; i++) send(trigger_record(7 + i % 8, frame.local_inside(7 + i % 8, next, 650000 + i * 1000)));
    send_without_gap(trigger_record(15, frame.local_inside(15, next, 700000)));
    send(trigger_record(15, frame.local_inside(15, next, 800000)));
    send(trigger_record(0, frame.local_inside(0, next, 900000)));
    wait_link_idle();
    expect_register(ADDRESS_FRAMING_ERRORS, expected_framing, "FRAMING_ERRORS after framing faults");
    drain(next + 1);
    next += 3;
    check_counters("framing errors");

    // sustained traffic afterwards
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    for (int k = next + 1; k <= next + 2; k++) storm_interval(k, 250, 16'hFFFF, start + (k - next) * INTERVAL);
    drain(next + 3);
    check_counters("after framing");
  endtask

  task automatic run_late();
    longint next;
    realtime start;
    int counts[16];
    longint times[$];
    longint last_local[16];
    int draining[$];
    time_limit = 900000.0;
    start_locked();
    for (int c = 0; c < 16; c++) begin
      set_dead_time(c, c < 8 ? 50 : 0);
    end
    next = 2;

    // traffic on channels 0 to 7, then the others' late triggers beyond the bound and at it
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    storm_interval(next + 1, 200, 16'h00FF, start + INTERVAL);
    send_cluster(next + 2, 16'hFFFF, start + 2 * INTERVAL);
    wait_link_idle();
    #2000.0;
    for (int c = 8; c < 16; c++) begin
      send(trigger_record(c, frame.local_at(c, next) + 5));
      send(trigger_record(c, frame.local_at(c, next + 1) - 1));
    end
    for (int c = 8; c < 16; c++) begin
      send(trigger_record(c, frame.local_at(c, next + 1)));
    end

    // a trigger with the same local time as the marker that follows it
    send(trigger_record(9, frame.local_at(9, next + 3)));
    wait_link_idle();
    next += 3;

    // late triggers while the closed list drains, and by the direct path: each comes 10 local ticks
    // after its channel's last trigger, inside the 50-tick dead time of channels 2 and 3
    send_cluster(next, 16'hFFFF);
    draining = '{2, 3, 11};
    foreach (draining[i]) begin
      frame.triggers_between(draining[i], next, 40, 0, 900000, times);
      foreach (times[j]) send(trigger_record(draining[i], times[j]));
      last_local[draining[i]] = times[times.size() - 1] + 10;
    end
    wait_link_idle();
    send(master_record(next + 1, frame.master_at(next + 1)));
    foreach (draining[i]) begin
      send(marker_record(draining[i], next + 1, frame.local_at(draining[i], next + 1)));
      send(trigger_record(draining[i], last_local[draining[i]]));
    end
    for (int c = 0; c < 16; c++) begin
      if (!(c inside {2, 3, 11})) send(marker_record(c, next + 1, frame.local_at(c, next + 1)));
    end
    wait_link_idle();
    #3000.0;
    for (int c = 0; c < 16; c += 3) begin
      send(trigger_record(c, frame.local_inside(c, next, 999000)));
    end
    wait_link_idle();
    next += 2;
    drain(next);
    next += 2;
    check_counters("late triggers");

    // a close while every closed list still drains, so each holds two intervals
    send_cluster(next, 16'hFFFF);
    for (int c = 0; c < 16; c++) counts[c] = 36;
    send_triggers(next, counts, 0.0, 0.0);
    send_cluster(next + 1, 16'hFFFF);
    for (int c = 0; c < 16; c++) counts[c] = 10;
    send_triggers(next + 1, counts, 0.0, 0.0);
    send_cluster(next + 2, 16'hFFFF);
    next += 3;
    drain(next);
    check_counters("two intervals in each closed list");
  endtask

  task automatic run_lock();
    longint next;
    realtime start;
    int counts[16];
    time_limit = 1500000.0;
    bring_up(0);
    wait_core_ready();
    wait_link_open();

    // channel markers before the first master marker are ignored, later ones pair by pulse
    for (int c = 0; c < 8; c++) send(marker_record(c, 0, frame.local_at(c, 0)));
    send(master_record(0, frame.master_at(0)));
    for (int c = 8; c < 16; c++) send(marker_record(c, 0, frame.local_at(c, 0)));
    send(trigger_record(1, frame.local_inside(1, 0, 500000)));
    send(master_record(1, frame.master_at(1)));
    for (int c = 0; c < 16; c++) send(marker_record(c, 1, frame.local_at(c, 1)));
    send(trigger_record(2, frame.local_inside(2, 1, 500000)));
    send(trigger_record(12, frame.local_inside(12, 1, 500000)));
    wait_link_idle();
    #1000.0;
    commit(0.0);
    expect_register(ADDRESS_LOCK_STATUS, model.lock_mask(), "LOCK_STATUS with half the channels locked");

    // channel markers ahead of their master marker
    for (int c = 0; c < 16; c++) send(marker_record(c, 2, frame.local_at(c, 2)));
    send(master_record(2, frame.master_at(2)));
    send_cluster(3, 16'hFFFF, 0, 0);
    wait_link_idle();
    #1000.0;
    commit(0.0);
    expect_register(ADDRESS_LOCK_STATUS, 32'h0000FFFF, "LOCK_STATUS once every channel is locked");
    next = 4;

    // storm with a lost channel marker
    start = $realtime;
    for (int k = next; k < next + 4; k++) begin
      if (k == next + 1) begin
        send(master_record(k, frame.master_at(k)), start + (k - next) * INTERVAL);
        for (int c = 0; c < 16; c++) begin
          if (c != 6) send(marker_record(c, k, frame.local_at(c, k)), start + (k - next) * INTERVAL);
        end
        spread_counts(250, 16'hFFFF, counts);
        send_triggers(k, counts, start + (k - next) * INTERVAL + 200.0, INTERVAL - 400.0);
      end else begin
        storm_interval(k, 250, 16'hFFFF, start + (k - next) * INTERVAL, INTERVAL, 0, 16'h0040);
      end
    end
    next += 4;

    // channel 11 disabled in mid-storm, then enabled again
    start = $realtime > start + 4 * INTERVAL ? $realtime : start + 4 * INTERVAL;
    for (int k = next; k < next + 5; k++) begin
      storm_interval(k, 250, 16'hFFFF, start + (k - next) * INTERVAL, INTERVAL, 0, 16'h0800);
    end
    wait_until(start + 1500.0);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000F7FF, 16'h0800);
    wait_until(start + 2 * INTERVAL + 1500.0);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'h0800);
    next += 5;
    drain(next);
    next += 2;
    check_counters("lost marker and disabled channel");

    // a whole cluster lost: the next master marker is out of sequence
    start = $realtime;
    storm_interval(next, 200, 16'hFFFF, start);
    spread_counts(200, 16'hFFFF, counts);
    send_triggers(next + 1, counts, start + INTERVAL, INTERVAL - 400.0);
    storm_interval(next + 2, 200, 16'hFFFF, start + 2 * INTERVAL);
    send_cluster(next + 3, 16'hFFFF, start + 3 * INTERVAL);
    storm_interval(next + 4, 200, 16'hFFFF, start + 3 * INTERVAL + 1000.0);
    next += 5;
    drain(next);
    next += 2;
    check_counters("master marker out of sequence");

    // unpairable channel markers, for channel 5 locked and then acquiring, for channel 9 while its
    // early marker waits for the master marker, and for channel 13 just enabled again
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    spread_counts(120, 16'hFFFF, counts);
    send_triggers(next, counts, start + 200.0, 4000.0, 0, 0, 500000);
    send(marker_record(5, next + 2, frame.local_inside(5, next, 500000)), start + 4400.0);
    spread_counts(120, 16'hFFFF, counts);
    send_triggers(next, counts, start + 4600.0, 4000.0, 0, 500000, 1000000);
    for (int k = next + 1; k < next + 5; k++) begin
      send_cluster(k, 16'hFFFF, start + (k - next) * INTERVAL, 1, 16'h2220);
      spread_counts(120, 16'hFFFF, counts);
      send_triggers(k, counts, start + (k - next) * INTERVAL + 200.0, 4000.0, 0, 0, 500000);
      if (k == next + 1) begin
        send(marker_record(5, k + 2, frame.local_inside(5, k, 500000)), start + (k - next) * INTERVAL + 4400.0);
      end
      if (k == next + 2) begin
        send(marker_record(9, k + 1, frame.local_at(9, k + 1)), start + (k - next) * INTERVAL + 4400.0);
        spread_counts(10, 16'h0200, counts);
        send_triggers(k, counts, start + (k - next) * INTERVAL + 4450.0, 50.0, 0, 500000, 600000);
        send(marker_record(9, k + 3, frame.local_inside(9, k, 600000)), start + (k - next) * INTERVAL + 4520.0);
      end
      spread_counts(120, k == next + 2 ? 16'hFDFF : 16'hFFFF, counts);
      send_triggers(k, counts, start + (k - next) * INTERVAL + 4600.0, 4000.0, 0, 500000, 1000000);
    end
    wait_until(start + 3 * INTERVAL + 1500.0);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000DFFF, 16'h2000);
    wait_until(start + 4 * INTERVAL + 1500.0);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'h2000);
    send(marker_record(13, next + 6, frame.local_inside(13, next + 4, 100000)), start + 5 * INTERVAL - 300.0);
    next += 5;
    for (int k = next; k < next + 3; k++) begin
      storm_interval(k, 200, 16'hFFFF, start + (k - next + 5) * INTERVAL, INTERVAL, 0, 16'h2000);
    end
    next += 3;
    drain(next);
    next += 2;
    check_counters("unpairable channel markers");

    // channel markers ahead of a master marker out of range, with triggers before and between
    // them, which are all flushed; no trigger follows until either reading of the restart relocks
    spread_counts(100, 16'hFFFF, counts);
    send_triggers(next - 1, counts, 0.0, 0.0, 0, 0, 500000);
    frame.jump(next, 64'd1 << 36);
    for (int c = 0; c < 16; c++) send(marker_record(c, next, frame.local_at(c, next)));
    spread_counts(60, 16'hFFFF, counts);
    send_triggers(next - 1, counts, 0.0, 0.0, 0, 500000, 1000000);
    spread_counts(60, 16'hFFFF, counts);
    send_triggers(next, counts, 0.0, 0.0, 0, 0, 300000);
    send(master_record(next, frame.master_at(next)));
    send_cluster(next + 1, 16'hFFFF);
    send_cluster(next + 2, 16'hFFFF);
    next += 3;
    start = $realtime;
    for (int k = next; k < next + 2; k++) storm_interval(k, 200, 16'hFFFF, start + (k - next) * INTERVAL);
    next += 2;
    drain(next);
    check_counters("master marker after its channel markers, out of range");
    next += 2;
    acquire_faults(next);
  endtask

  // failed acquisitions after a master marker out of sequence: the next master interval is out
  // of range for channels 0 to 7, channels 8 to 11 miss a marker, and channels 12 to 15 close an
  // interval of 100 local ticks
  task automatic acquire_faults(longint next);
    longint first;
    realtime start;
    int counts[16];
    first = next + 1;
    send(master_record(first, frame.master_at(first)));
    for (int c = 0; c < 16; c++) send(marker_record(c, first, frame.local_at(c, first)));
    frame.jump(first + 1, 64'd1 << 30);
    for (int c = 0; c < 4; c++) send(marker_record(c, first + 1, frame.local_at(c, first + 1)));
    send(master_record(first + 1, frame.master_at(first + 1)));
    for (int c = 4; c < 8; c++) send(marker_record(c, first + 1, frame.local_at(c, first + 1)));
    for (int c = 12; c < 16; c++) send(marker_record(c, first + 1, frame.local_at(c, first + 2) - 100));
    spread_counts(40, 16'hFFFF, counts);
    send_triggers(first + 1, counts, 0.0, 0.0, 0, 0, 900000);
    wait_link_idle();
    #1000.0;
    commit(0.0);
    expect_register(ADDRESS_LOCK_STATUS, 0, "LOCK_STATUS after failed acquisitions");

    // channels 0 to 7 lock on the next interval, the others start again on its closing marker
    send_cluster(first + 2, 16'hFFFF);
    spread_counts(60, 16'hFFFF, counts);
    send_triggers(first + 2, counts, 0.0, 0.0, 0, 0, 900000);
    wait_link_idle();
    #1000.0;
    commit(0.0);
    expect_register(ADDRESS_LOCK_STATUS, model.lock_mask(), "LOCK_STATUS with channels 8 to 15 acquiring again");
    if (model.lock_mask() != 16'h00FF) begin
      fail($sformatf("bench: lock mask %04h after failed acquisitions", model.lock_mask()));
    end

    next = first + 3;
    start = $realtime;
    for (int k = next; k < next + 3; k++) begin
      storm_interval(k, 200, 16'hFFFF, start + (k - next) * INTERVAL, INTERVAL, 0,
                     k == next ? 16'hFF00 : 16'h0000);
    end
    next += 3;
    drain(next);
    check_counters("failed acquisitions");
  endtask

  task automatic run_rates();
    longint next;
    realtime start;
    int counts[16];
    bit [31:0] occupancy;
    int late_channel;
    int holder;
    time_limit = 2500000.0;
    start_locked();
    next = 2;

    // one channel with 100 triggers in an interval
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    spread_counts(30, 16'hFFFF, counts);
    counts[5] = 100;
    send_triggers(next, counts, start + 200.0, INTERVAL - 400.0);
    next++;

    // the sustained rate on one board's four channels
    for (int k = next; k < next + 4; k++) begin
      storm_interval(k, int'(random.range(280, 310)), 16'h0F00, start + (k - next + 1) * INTERVAL);
    end
    next += 4;
    drain(next);
    next += 2;
    check_counters("one channel and one board");

    // one channel's records enter in time order, so that each replace runs down the same spine
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    spread_counts(0, 16'hFFFF, counts);
    counts[3] = 300;
    send_triggers(next, counts, start + 200.0, 2000.0);
    send_cluster(next + 1, 16'hFFFF);
    send_triggers(next + 1, counts, 0.0, 2000.0);
    send_cluster(next + 2, 16'hFFFF);
    send_triggers(next + 2, counts, 0.0, 2000.0);
    next += 3;
    drain(next);
    next += 2;
    check_counters("replaces down one spine");

    // the pending pool fills three times, at different link phases: about 1,100 triggers wait for
    // one closing marker each time, and those beyond 1,024 find no entry
    for (int fill = 0; fill < 3; fill++) begin
      model.pool_margin = 0;
      send_cluster(next, 16'hFFFF);
      send_idle(int'(random.range(1, 40)));
      spread_counts(1100 + 5 * fill, 16'hFFFF, counts);
      send_triggers(next, counts, 0.0, 0.0);
      send_cluster(next + 1, 16'hFFFF);
      send_cluster(next + 2, 16'hFFFF);
      wait_link_idle();
      commit(0.0);
      model.pool_margin = POOL_MARGIN;
      next += 3;
      drain(next);
      next += 2;
    end
    check_counters("pending pool full");

    // appends to a nearly full pool while it drains, one every six cycles against four
    model.pool_margin = 0;
    spread_counts(1018, 16'hFFFF, counts);
    send_triggers(next - 1, counts, 0.0, 0.0);
    send_cluster(next, 16'hFFFF);
    wait_link_idle();
    commit(0.0);
    model.pool_margin = POOL_MARGIN;
    spread_counts(300, 16'hFFFF, counts);
    send_triggers(next, counts, $realtime, 300 * 6 * core_period);
    next += 1;
    drain(next);
    next += 2;
    check_counters("appends to a nearly full pool while it drains");

    // a heavy interval fills the heap well past one interval, without the late channel
    late_channel = int'(random.range(0, 15));
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    spread_counts(560, ~(16'(1) << late_channel), counts);
    send_triggers(next, counts, start + 200.0, 1000.0);
    send_cluster(next + 1, 16'hFFFF);
    wait_link_idle();
    #(600 * 4 * core_period);
    read_register(ADDRESS_HEAP_OCCUPANCY, occupancy);
    $display("heap occupancy with one heavy interval closed: %0d", occupancy);
    if (occupancy < 400) fail($sformatf("heap holds %0d records, the test needs more than one interval", occupancy));

    // a trigger at the lateness bound holds the watermark below the root while the heap is that full
    send(trigger_record(late_channel, frame.local_at(late_channel, next)));

    // then back-to-back replaces of a second heavy interval
    spread_counts(560, 16'hFFFF, counts);
    send_triggers(next + 1, counts, 0.0, 1000.0);
    send_cluster(next + 2, 16'hFFFF);
    spread_counts(100, 16'hFFFF, counts);
    send_triggers(next + 2, counts, 0.0, 1000.0);
    next += 3;
    drain(next, 100000.0);
    next += 2;
    check_counters("heavy intervals");

    // heap full: a channel without triggers holds the watermark while 1,100 records enter, and
    // the drain order picks the 77 that find it full, so the second interval is optional
    holder = int'(random.range(0, 15));
    model.pool_margin = 0;
    spread_counts(900, ~(16'(1) << holder), counts);
    send_triggers(next - 1, counts, 0.0, 0.0);
    send_cluster(next, 16'hFFFF);
    wait_link_idle();
    commit(0.0);
    wait_until(drain_horizon);
    spread_counts(200, ~(16'(1) << holder), counts);
    send_triggers(next, counts, 0.0, 0.0, 1);
    send(master_record(next + 1, frame.master_at(next + 1)));
    for (int c = 0; c < 16; c++) begin
      if (c != holder) send(marker_record(c, next + 1, frame.local_at(c, next + 1)));
    end
    wait_link_idle();
    commit(0.0);
    model.pool_margin = POOL_MARGIN;
    wait_until(drain_horizon);
    expected_heap_full = 900 + 200 - 1023;
    read_register(ADDRESS_HEAP_OCCUPANCY, occupancy);
    $display("heap occupancy with the watermark held: %0d", occupancy);
    if (occupancy != 1023) fail($sformatf("heap holds %0d records with 1,100 waiting for the watermark", occupancy));
    send(marker_record(holder, next + 1, frame.local_at(holder, next + 1)));
    next += 2;
    drain(next, 100000.0);
    next += 2;
    check_counters("heap full");

    // With nothing closed or in flight and a trigger in its open list, a channel is bounded by
    // M[K], so every record of interval K-1 must leave with no further marker. A channel left at
    // the later of last[c] and M[K-1] would hold back its own last record. K takes every pulse number.
    for (int step = 0; step < 4; step++) begin
      realtime deadline;
      spread_counts(48, 16'hFFFF, counts);
      send_triggers(next - 1, counts, 0.0, 0.0, 0, 600000, 1000000);
      send_cluster(next, 16'hFFFF);
      for (int c = 0; c < 16; c++) begin
        send(trigger_record(c, frame.local_inside(c, next, 100000)));
      end
      wait_link_idle();
      commit(0.0);
      deadline = $realtime + 20000.0;
      while (board.waiting() > 0 && $realtime < deadline) begin
        #200.0;
        commit(0.0);
      end
      if (board.waiting() > 0) begin
        fail($sformatf("%0d records of interval %0d held with every channel's open list filled after marker %0d",
                       board.waiting(), next - 1, next));
      end
      read_register(ADDRESS_HEAP_OCCUPANCY, occupancy);
      if (occupancy != 0) fail($sformatf("heap holds %0d records below every channel's bound", occupancy));
      next++;
    end
    drain(next);
    next += 2;
    check_counters("open triggers bound the watermark");
  endtask

  task automatic run_dead_time();
    longint next;
    realtime start;
    int counts[16];
    int dead[16];
    longint quiet_master;
    longint target;
    longint local_time;
    int quiet_channel;
    time_limit = 1200000.0;
    start_locked();
    next = 2;
    dead = '{0, 1, 7, 40, 100, 300, 1000, 5000, 16777215, 2, 64, 255, 256, 4095, 65536, 3};
    for (int c = 0; c < 16; c++) begin
      set_dead_time(c, dead[c] | 32'hFF000000);
    end
    for (int c = 0; c < 16; c++) begin
      expect_register(ADDRESS_DEAD_TIME + c, dead[c], "DEAD_TIME");
    end

    // dense bursts, so that dead time decides
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    for (int k = next; k < next + 3; k++) begin
      spread_counts(280, 16'hFFFF, counts);
      send_triggers(k, counts, start + (k - next) * INTERVAL + 200.0, INTERVAL - 400.0);
      send_cluster(k + 1, 16'hFFFF, start + (k - next + 1) * INTERVAL);
    end

    next += 4;
    wait_link_idle();
    drain(next);
    next += 2;
    check_counters("dead time");

    // DEAD_TIME written while ten triggers wait for their closing marker, after twenty checked;
    // triggers 5% of an interval apart pass 100 ticks and mostly fall within 2000
    for (int step = 0; step < 20; step++) begin
      send(trigger_record(4, frame.local_inside(4, next - 1, step * 50000)));
    end
    send_cluster(next, 16'hFFFF);
    wait_link_idle();
    commit(0.0);
    wait_until(drain_horizon);
    for (int step = 0; step < 10; step++) begin
      send(trigger_record(4, frame.local_inside(4, next, step * 50000)));
    end
    wait_link_idle();
    #1000.0;
    set_dead_time(4, 2000);
    for (int step = 10; step < 20; step++) begin
      send(trigger_record(4, frame.local_inside(4, next, step * 50000)));
    end
    wait_link_idle();
    next += 1;
    drain(next);
    next += 2;
    check_counters("dead time written while triggers wait");

    // a channel quiet for 2^40 + 500 master ticks, reached in four jumps
    quiet_channel = 9;
    set_dead_time(quiet_channel, 1000);
    local_time = frame.local_inside(quiet_channel, next - 1, 500000);
    quiet_master = master_of(quiet_channel, next - 1, local_time);
    send(trigger_record(quiet_channel, local_time));
    send_cluster(next, 16'hFFFF);
    send_cluster(next + 1, 16'hFFFF);
    next += 2;
    target = quiet_master + (64'd1 << 40) + 500;
    for (int jump = 0; jump < 4; jump++) begin
      longint ticks;
      ticks = jump < 3 ? (64'd1 << 38) : target - 25000 - frame.master_at(next);
      frame.jump(next, ticks);
      send_cluster(next, 16'hFFFF);
      send_cluster(next + 1, 16'hFFFF);
      spread_counts(20, 16'hFDFF, counts);
      send_triggers(next + 1, counts, 0.0, 0.0);
      send_cluster(next + 2, 16'hFFFF);
      next += 3;
    end

    // the channel's trigger 2^40 + 500 ticks after its last
    local_time = frame.local_at(quiet_channel, next - 1);
    while (master_of(quiet_channel, next - 1, local_time) < target) local_time++;
    $display("quiet channel: last accepted at %010h, next at %010h, %0d ticks later", quiet_master & TIME_MASK,
             master_of(quiet_channel, next - 1, local_time) & TIME_MASK,
             master_of(quiet_channel, next - 1, local_time) - quiet_master);
    send(trigger_record(quiet_channel, local_time));
    wait_link_idle();
    drain(next);
    check_counters("quiet channel");
  endtask

  task automatic run_ring();
    bit [31:0] value;
    bit [31:0] previous;
    bit [1:0] status;
    bit [51:0] frame_back;
    bit returned;
    realtime start;
    int unmapped[$];
    bit [31:0] patterns[$];
    time_limit = 1200000.0;
    bring_up(0);

    // reset values
    expect_register(ADDRESS_ID, CHIP_ID, "ID");
    expect_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, "CHANNEL_ENABLE at reset");
    expect_register(ADDRESS_SCRATCH, 0, "SCRATCH at reset");
    expect_register(ADDRESS_LOCK_STATUS, 0, "LOCK_STATUS at reset");
    expect_register(ADDRESS_HEAP_OCCUPANCY, 0, "HEAP_OCCUPANCY at reset");
    expect_register(ADDRESS_DEAD_TIME + 7, 0, "DEAD_TIME at reset");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS once ready");

    // read-write registers keep only their bits
    patterns = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000, 32'h80000001};
    foreach (patterns[i]) begin
      write_register(ADDRESS_SCRATCH, patterns[i]);
      expect_register(ADDRESS_SCRATCH, patterns[i], "SCRATCH");
    end
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFF1234);
    expect_register(ADDRESS_CHANNEL_ENABLE, 32'h00001234, "CHANNEL_ENABLE upper bits");
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF);
    write_register(ADDRESS_DEAD_TIME + 15, 32'hFFFFFFFF);
    expect_register(ADDRESS_DEAD_TIME + 15, 32'h00FFFFFF, "DEAD_TIME upper bits");
    write_register(ADDRESS_DEAD_TIME + 15, 0);

    // read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h12345678);
    expect_register(ADDRESS_ID, CHIP_ID, "ID after a write");
    write_register(ADDRESS_TRIGGERS_IN, 32'h12345678);
    expect_register(ADDRESS_TRIGGERS_IN, 0, "TRIGGERS_IN after a write");

    // addresses outside the map
    unmapped = '{8'h07, 8'h0F, 8'h1D, 8'h1F, 8'h30, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      ring_access(0, unmapped[i], 32'hDEADBEEF, value, status);
      if (status !== 2'b11 || value !== 0) begin
        fail($sformatf("read of unmapped %02h: status %b data %08h", unmapped[i], status, value));
      end
    end
    ring_access(1, 8'h07, 32'hDEADBEEF, value, status);
    if (status !== 2'b11) fail($sformatf("write of unmapped 07: status %b", status));

    // frames for other chips and frames already served pass unchanged
    ring_transfer(ring_frame(3, 1, ADDRESS_SCRATCH, 32'h11112222, 0), frame_back, returned);
    if (!returned || frame_back != ring_frame(2, 1, ADDRESS_SCRATCH, 32'h11112222, 0)) begin
      fail($sformatf("frame with hop 3 came back as %013h", frame_back));
    end
    ring_transfer(ring_frame(255, 0, ADDRESS_ID, 32'h0, 0), frame_back, returned);
    if (!returned || frame_back != ring_frame(254, 0, ADDRESS_ID, 32'h0, 0)) begin
      fail($sformatf("frame with hop 255 came back as %013h", frame_back));
    end
    for (int code = 1; code < 4; code++) begin
      ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h33334444, 2'(code)), frame_back, returned);
      if (!returned || frame_back != ring_frame(0, 1, ADDRESS_SCRATCH, 32'h33334444, 2'(code))) begin
        fail($sformatf("frame with status %0d came back as %013h", code, frame_back));
      end
    end
    expect_register(ADDRESS_SCRATCH, 32'h80000001, "SCRATCH after frames not for this chip");

    // counters read across the crossing while traffic runs
    wait_core_ready();
    wait_link_open();
    send_cluster(0, 16'hFFFF);
    send_cluster(1, 16'hFFFF);
    start = $realtime;
    for (int k = 2; k <= 6; k++) storm_interval(k, 280, 16'hFFFF, start + (k - 2) * INTERVAL);
    previous = 0;
    while (!link_idle()) begin
      read_register(ADDRESS_TRIGGERS_IN, value);
      if (value < previous) fail($sformatf("TRIGGERS_IN went back from %0d to %0d", previous, value));
      previous = value;
      read_register(ADDRESS_HEAP_OCCUPANCY, value);
      if (value > 1023) fail($sformatf("HEAP_OCCUPANCY %0d", value));
      write_register(ADDRESS_SCRATCH, previous);
      expect_register(ADDRESS_SCRATCH, previous, "SCRATCH during traffic");
    end
    drain(7);
    check_counters("ring during traffic");

    // during a core reset: refused for this chip, passed on for others
    core_reset_assert();
    ring_transfer(ring_frame(0, 0, ADDRESS_ID, 0, 0), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 0, ADDRESS_ID, 0, 2'b10)) begin
      fail($sformatf("read during a core reset came back as %013h", frame_back));
    end
    ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h77778888, 0), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 1, ADDRESS_SCRATCH, 32'h77778888, 2'b10)) begin
      fail($sformatf("write during a core reset came back as %013h", frame_back));
    end
    ring_transfer(ring_frame(1, 0, ADDRESS_ID, 0, 0), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 0, ADDRESS_ID, 0, 0)) begin
      fail($sformatf("frame for another chip during a core reset came back as %013h", frame_back));
    end
    core_reset_release();
    expect_register(ADDRESS_SCRATCH, 0, "SCRATCH after a core reset");
    expect_register(ADDRESS_TRIGGERS_IN, 0, "TRIGGERS_IN after a core reset");
    wait_core_ready();
    expect_register(ADDRESS_STATUS, 1, "STATUS after a core reset");
  endtask

endmodule
