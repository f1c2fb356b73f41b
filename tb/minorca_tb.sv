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
  bit link_clock_stopped = 0;
  bit core_clock_stopped = 0;

  initial begin
    core_clk = 0;
    wait (clocks_ready);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      if (!core_clock_stopped || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    link_clk = 0;
    wait (clocks_ready);
    #(link_phase);

    // a stop holds the clock low and keeps its phase
    forever begin
      #(LINK_PERIOD / 2.0);
      if (!link_clock_stopped || link_clk) link_clk = ~link_clk;
    end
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
  bit scan_inputs_low = 0;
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
    if (scan_inputs_low) link_in_data[7:0] = 8'h00;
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

  // A lock check sees the bounds that an earlier record gave once the core has read that record,
  // drained the triggers it checked and let the watermark follow, all within this many cycles.
  localparam int SETTLE_CYCLES = 200;
  realtime settle_time = 0;

  // A pause step closes once the heap is empty, which the bench sees only at the output: the output
  // FIFO and the serializer hold up to 17 records that have left the heap.
  localparam int OUTPUT_RECORDS = 17;
  realtime pause_time = 0;

  // core cycle from which each accepted segment could leave, and its master time
  localparam int READY_CYCLES_MINIMUM = 13;
  longint ready_cycles[$];
  longint ready_masters[$];

  // records reach the model in link order, once the core must have read them
  function automatic void commit(realtime age);
    link_record_t entry;
    segment_t segment;
    longint checks;
    bit pause_was_open;
    while (rx_pending.size() > 0 && rx_pending[0].done <= $realtime - age) begin
      entry = rx_pending.pop_front();
      if (entry.done >= settle_time) model.settle();
      if (model.pause_open) begin
        if (board.waiting() == 0
            && entry.done >= (pause_time > last_output_time ? pause_time : last_output_time) + SETTLE_CYCLES * core_period) begin
          model.heap_empty();
        end else begin
          model.pause_may_close = board.waiting() <= OUTPUT_RECORDS;
        end
      end
      pause_was_open = model.pause_open;
      checks = model_checks();
      model.record(entry.value, entry.optional);
      if (model.pause_open && !pause_was_open) pause_time = entry.done;
      checks = model_checks() - checks;
      if (checks > 0) begin
        if (drain_horizon < $realtime + DRAIN_START * core_period) begin
          drain_horizon = $realtime + DRAIN_START * core_period;
        end
        drain_horizon += checks * DRAIN_CYCLES * core_period;
      end
      settle_time = (drain_horizon > entry.done ? drain_horizon : entry.done) + SETTLE_CYCLES * core_period;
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
    time_limit = 1200000.0;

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
    scan_shift(next + 5);
  endtask

  // longest chains of the stitched netlist: 2,517 flops (core), 1,053 (link), 123 (ring)
  localparam int CORE_CHAIN_SHIFTS = 3000;
  localparam int LINK_CHAIN_SHIFTS = 1200;
  localparam int RING_CHAIN_SHIFTS = 300;

  // Shift with every scan input low. A chain that has shifted more times than it holds flops
  // reads 0 at its output, and so does the tie that stands for it in the RTL. The link clock
  // stops first, so that the output FIFO still holds released records when it starts again in
  // shift, and a pin left on the functional data shows them.
  task automatic scan_shift(longint next);
    int counts[16];
    longint first_core;
    longint first_ring;
    longint first_link;
    logic [7:0] pins;
    logic [7:0] judged;
    realtime start;

    // a batch that the heap releases at once, behind the stopped link
    send_cluster(next, 16'hFFFF);
    spread_counts(120, 16'hFFFF, counts);
    send_triggers(next, counts, 0.0, 0.0);
    send_cluster(next + 1, 16'hFFFF);
    send_cluster(next + 2, 16'hFFFF);
    wait_link_idle();
    #(2 * COMMIT_AGE);
    commit(0.0);
    monitor_on = 0;
    link_clock_stopped = 1;
    repeat (1000) @(posedge core_clk);

    // shift: the core and ring chains first, while the link clock is stopped
    ring_monitor_on = 0;
    bist_watch = 0;
    scan_inputs_low = 1;
    link_in_valid = 0;
    link_in_data[7:0] = 8'h00;
    test_mode = 1;
    scan_en = 1;
    first_core = core_cycle;
    first_ring = ring_cycle;
    while (core_cycle < first_core + CORE_CHAIN_SHIFTS || ring_cycle < first_ring + RING_CHAIN_SHIFTS) begin
      @(posedge core_clk);
    end

    // chain 6 is judged once it has shifted its own length
    link_clock_stopped = 0;
    first_link = link_cycle;
    while (link_cycle < first_link + LINK_CHAIN_SHIFTS + 100) begin
      @(posedge link_clk);
      #5.0;
      pins = link_out_data[7:0];
      judged = link_cycle >= first_link + LINK_CHAIN_SHIFTS ? 8'hFF : 8'hBF;
      if ((pins & judged) !== 8'h00) begin
        fail($sformatf("scan outputs read %b in shift %0d link cycles after the link clock started, not 0",
                       pins, link_cycle - first_link));
        break;
      end
    end

    // the resets act straight from their pins while test_mode is high
    core_reset_assert();
    link_reset_assert();
    ring_reset_assert();
    test_mode = 0;
    scan_inputs_low = 0;
    #(RESET_MINIMUM);
    core_reset_release();
    link_reset_release();
    ring_reset_release();
    out_beats = 0;
    out_records = 0;
    last_out_clock = 0;
    ring_monitor_on = 1;
    monitor_on = 1;
    bist_watch = 1;
    #(4 * LINK_PERIOD);
    check_quiet_outputs("after scan shift");
    reopen_after_core_reset();
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after scan shift and a reset");

    // traffic again after the reset
    next += 3;
    start = $realtime;
    send_cluster(next, 16'hFFFF, start);
    for (int k = next + 1; k <= next + 2; k++) storm_interval(k, 200, 16'hFFFF, start + (k - next) * INTERVAL);
    drain(next + 3);
    check_counters("after scan shift");
  endtask

  task automatic run_late();
    longint next;
    realtime start;
    int counts[16];
    longint times[$];
    longint last_local[16];
    int draining[$];
    int filler;
    time_limit = 1200000.0;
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
    next += 2;
    check_counters("two intervals in each closed list");

    // A full pool has taken every list's spare, and a flush then frees the pool without giving
    // any back. Each channel closes alone with one trigger in its list, and its late trigger
    // follows the marker after its own number of idle link cycles. The short gaps meet the
    // drain's first read of that entry, which finds the slope not yet stored, and the long ones
    // its second, which takes the entry that the link engine was to relink.
    filler = 15;
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 15; c++) send(trigger_record(c, frame.local_inside(c, next - 1, 100000)));
      model.pool_margin = 0;
      frame.triggers_between(filler, next - 1, 1040, 150000, 900000, times);
      foreach (times[i]) send(trigger_record(filler, times[i]));
      send(marker_record(filler, next + 1, frame.local_inside(filler, next - 1, 950000)));
      wait_link_idle();
      commit(0.0);
      model.pool_margin = POOL_MARGIN;
      send(master_record(next, frame.master_at(next)));
      for (int c = 0; c < 15; c++) begin
        send(marker_record(c, next, frame.local_at(c, next)));
        send_idle(c + (round < 2 ? 1 + round : 15 + round));
        send(trigger_record(c, frame.local_inside(c, next - 1, 600000)));
        send_idle(100);
      end
      send(marker_record(filler, next, frame.local_at(filler, next)));
      send_cluster(next + 1, 16'hFFFF, 0, 1, 16'(1) << filler);
      next += 2;
    end
    drain(next);
    check_counters("late triggers at the last entry of a list without a spare");
    relock_after_long_gap(next + 2);
  endtask

  task automatic run_lock();
    longint next;
    realtime start;
    int counts[16];
    time_limit = 2600000.0;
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
    lock_behind_busy_channel(next);
    disable_behind_queued_close(next);
    lock_after_last_channel_leaves(next);
    relock_after_pause(next);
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

  // Channels 0 to 3 send marker K just before master marker K + 1, each followed at once by its
  // marker K + 1, and 24 triggers of the other channels follow at up to the full link rate. The
  // second marker of each pair waits at decode for the divider that the first one started, and the
  // input FIFO must still take every trigger.
  task automatic marker_pairs_at_decode(inout longint next);
    int late_channels[3] = '{4, 4, 2};
    int idle_cycles[3] = '{0, 2, 0};
    int counts[16];
    timed_record_t pool[$];
    bit [31:0] overflow;
    longint dropped;
    dropped = expected_overflow;
    for (int round = 0; round < 3; round++) begin
      send(master_record(next, frame.master_at(next)));
      for (int c = late_channels[round]; c < 16; c++) send(marker_record(c, next, frame.local_at(c, next)));
      wait_link_idle();
      #1000.0;

      for (int c = 0; c < late_channels[round]; c++) begin
        send(marker_record(c, next, frame.local_at(c, next)));
        send(marker_record(c, next + 1, frame.local_at(c, next + 1)));
      end
      for (int c = 0; c < 16; c++) counts[c] = c < 4 ? 0 : 2;
      trigger_pool(next, counts, 0, 1000000, pool);
      foreach (pool[i]) begin
        send(pool[i].value);
        if (idle_cycles[round] > 0) send_idle(idle_cycles[round]);
      end
      wait_link_idle();
      #1000.0;
      read_register(ADDRESS_DROP_OVERFLOW, overflow);
      if (overflow != dropped) begin
        fail($sformatf("%0d of 24 triggers dropped at the input FIFO behind %0d marker pairs, one every %0d link cycles",
                       overflow - dropped, late_channels[round], 3 + idle_cycles[round]));
      end
      dropped = overflow;

      send(master_record(next + 1, frame.master_at(next + 1)));
      for (int c = late_channels[round]; c < 16; c++) send(marker_record(c, next + 1, frame.local_at(c, next + 1)));
      next += 2;
    end
    drain(next);
    next += 2;
    check_counters("marker pairs waiting at decode");
  endtask

  // Channel 0 sends each marker 0.3 us after the master marker, with 20 triggers of its open interval,
  // so the watermark is past M[K-1] when channel 1's marker comes 2 us after the master marker.
  // Channel 1 must still lock at its second marker. Channel 2 then locks 7 us after the master
  // marker, once a late record of channel 1 has surely raised the watermark above its M[k0], so it
  // has no late interval: its late trigger is dropped, and its bound of M[K] lets channel 1's late
  // record leave as soon as channel 1's open list holds a trigger.
  task automatic lock_behind_busy_channel(inout longint next);
    realtime start;
    realtime pulse;
    longint times[$];
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000001, 16'hFFFF);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000007, 16'hFFFF);
    start = $realtime + 1000.0;
    for (int step = 0; step < 4; step++) begin
      longint k;
      k = next + step;
      pulse = start + step * INTERVAL;
      send(master_record(k, frame.master_at(k)), pulse);
      send(marker_record(0, k, frame.local_at(0, k)), pulse + 300.0);
      frame.triggers(0, k, 20, times);
      foreach (times[i]) send(trigger_record(0, times[i]), pulse + 300.0);

      send(marker_record(1, k, frame.local_at(1, k)), pulse + 2000.0);
      if (step == 1 || step == 3) begin
        frame.triggers_between(1, k, 3, 0, 400000, times);
        foreach (times[i]) send(trigger_record(1, times[i]), pulse + 2000.0);
      end
      if (step == 2) send(trigger_record(1, frame.local_inside(1, k - 1, 500000)), pulse + 2000.0);

      if (step > 0) send(marker_record(2, k, frame.local_at(2, k)), pulse + 7000.0);
      if (step == 2) begin
        send(trigger_record(2, frame.local_inside(2, k - 1, 500000)), pulse + 7000.0);
        send(trigger_record(1, frame.local_inside(1, k, 100000)), pulse + 8000.0);
      end
      if (step == 3) begin
        frame.triggers_between(2, k, 3, 0, 400000, times);
        foreach (times[i]) send(trigger_record(2, times[i]), pulse + 7000.0);
      end
    end

    // channel 1 at its second marker
    wait_until(start + INTERVAL + 3000.0);
    commit(0.0);
    if (model.lock_mask() != 16'h0003) fail($sformatf("bench: lock mask %04h behind channel 0", model.lock_mask()));
    expect_register(ADDRESS_LOCK_STATUS, 32'h00000003, "LOCK_STATUS after channel 1's second marker behind channel 0");

    // channel 2 without a late interval
    wait_until(start + 2 * INTERVAL + 9600.0);
    commit(0.0);
    if (!model.channel[2].late_closed) fail("bench: channel 2 may keep its late interval");
    if (board.waiting() != 0) begin
      fail($sformatf("%0d records held after channel 2 locked without a late interval", board.waiting()));
    end

    wait_until(start + 3 * INTERVAL + 8000.0);
    expect_register(ADDRESS_LOCK_STATUS, 32'h00000007, "LOCK_STATUS with channels 1 and 2 locked behind channel 0");
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'hFFFF);
    next += 4;
    drain(next);
    next += 2;
    check_counters("channels locking behind a busy channel");
  endtask

  // A CHANNEL_ENABLE write whose start bit is sampled at a chosen ring edge, with records that follow
  // that edge by a fixed time. Two such writes land in the same slot of the records, to a cycle or two.
  localparam realtime WRITE_RECORDS_FROM = 4000.0;
  localparam int WRITE_STREAM = 72;

  task automatic write_with_records(bit [31:0] enable_value, bit [47:0] records[$], realtime records_from);
    longint start_edge;
    realtime edge_time;
    bit [31:0] data_back;
    bit [1:0] status;
    while (ring_busy || ring_cycle + 4 < ring_next_start) @(posedge ring_clk);
    start_edge = ring_cycle + 4;
    fork
      begin
        ring_access(1, ADDRESS_CHANNEL_ENABLE, enable_value, data_back, status, start_edge);
        if (status !== 2'b01) fail($sformatf("write of CHANNEL_ENABLE answered with status %b", status));
      end
      begin
        while (ring_cycle != start_edge) begin
          @(posedge ring_clk);
          #1.0;
        end
        edge_time = $realtime - 1.0;
        foreach (records[i]) send(records[i], edge_time + records_from);
      end
    join
    wait_link_idle();
    commit(0.0);
  endtask

  // Channel 9, and then channel 12, closes two intervals within one division and sends marker K + 2
  // ahead of master marker K + 2, so that a close waits for its master marker while the divider is
  // busy and the next interval is queued. The channel is disabled at that moment, and must still
  // release its trigger of interval K and flush the one of interval K + 1. The disable is placed by
  // a first one, of channel 3, against a stream of channel 3's open triggers. The split between
  // DROP_FLUSH and DROP_UNLOCKED gives the slot of the stream in which a write lands.
  task automatic disable_behind_queued_close(inout longint next);
    bit [47:0] records[$];
    longint times[$];
    longint flush_before;
    bit [31:0] flushed;
    int landing;
    int channels[2] = '{9, 12};
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00001208, 16'hFFFF);
    send_cluster(next, 16'h1208);
    send_cluster(next + 1, 16'h1208);
    wait_link_idle();
    next += 2;

    // where a write lands among the records
    frame.triggers(3, next - 1, WRITE_STREAM, times);
    records.delete();
    foreach (times[i]) records.push_back(trigger_record(3, times[i]));
    write_with_records(32'h00001200, records, WRITE_RECORDS_FROM);
    flush_before = model.drop_flush;
    model.write_enable(16'h1200);
    read_register(ADDRESS_DROP_FLUSH, flushed);
    landing = int'(longint'(flushed) - flush_before);
    $display("channel 3 disabled after %0d of %0d triggers", landing, WRITE_STREAM);
    if (landing < 12 || landing >= WRITE_STREAM) begin
      fail($sformatf("bench: the write landed after %0d of %0d triggers, outside the stream", landing,
                     WRITE_STREAM));
      landing = 12;
    end

    // the model flushed the whole stream, but the triggers after the landing were dropped unlocked
    model.drop_flush -= WRITE_STREAM - landing;
    model.drop_unlocked += WRITE_STREAM - landing;

    foreach (channels[i]) begin
      int c;
      int other;
      c = channels[i];
      other = channels[1 - i];

      // Marker K + 2 goes two slots and one link cycle ahead of the landing, behind filler triggers
      // of channel 3. The disable then comes about halfway between its decode and the end of the
      // division of interval K - 1, some 13 core cycles later.
      records.delete();
      records.push_back(marker_record(other, next, frame.local_at(other, next)));
      for (int slot = 1; slot < landing - 8; slot++) begin
        records.push_back(trigger_record(3, frame.local_inside(3, next, 100000)));
      end
      records.push_back(marker_record(c, next, frame.local_at(c, next)));
      records.push_back(trigger_record(c, frame.local_inside(c, next, 500000)));
      records.push_back(master_record(next, frame.master_at(next)));
      records.push_back(master_record(next + 1, frame.master_at(next + 1)));
      records.push_back(marker_record(c, next + 1, frame.local_at(c, next + 1)));
      records.push_back(trigger_record(c, frame.local_inside(c, next + 1, 500000)));
      records.push_back(marker_record(c, next + 2, frame.local_at(c, next + 2)));
      write_with_records(16'h1200 & ~(16'(1) << c), records, WRITE_RECORDS_FROM - LINK_PERIOD);
      model.write_enable(16'h1200 & ~(16'(1) << c));

      // the other channel goes on, and channel c locks again
      send(marker_record(other, next + 1, frame.local_at(other, next + 1)));
      send(master_record(next + 2, frame.master_at(next + 2)));
      send(marker_record(other, next + 2, frame.local_at(other, next + 2)));
      wait_link_idle();
      write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00001200, 16'(1) << c);
      send_cluster(next + 3, 16'h1200);
      send_cluster(next + 4, 16'h1200);
      wait_link_idle();
      next += 5;
    end

    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'hFFFF);
    drain(next);
    next += 2;
    check_counters("disable behind a queued close");
  endtask

  // Channel 0, the only counted channel, raises the watermark to M[K] with triggers of its open
  // interval and is then disabled, with no master marker since. The watermark must stay at M[K], so
  // channel 1, which locks on markers K - 1 and K after that, has no late interval.
  task automatic lock_after_last_channel_leaves(inout longint next);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000001, 16'hFFFF);
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000003, 16'hFFFF);
    send_cluster(next, 16'h0003);
    send(master_record(next + 1, frame.master_at(next + 1)));
    send(marker_record(0, next + 1, frame.local_at(0, next + 1)));
    send(trigger_record(0, frame.local_inside(0, next + 1, 100000)));

    // The second trigger comes once the core has caught up with the first, so that the model knows
    // the watermark to be at M[K] before the disable.
    send(trigger_record(0, frame.local_inside(0, next + 1, 200000)), $realtime + 3000.0);
    wait_link_idle();
    #3000.0;
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h00000002, 16'h0003);

    send(marker_record(1, next + 1, frame.local_at(1, next + 1)));
    send(trigger_record(1, frame.local_inside(1, next, 500000)));
    send(trigger_record(1, frame.local_inside(1, next + 1, 100000)));
    wait_link_idle();
    #1000.0;
    commit(0.0);
    if (!model.channel[1].late_closed) fail("bench: channel 1 may keep its late interval");
    expect_register(ADDRESS_LOCK_STATUS, 32'h00000002, "LOCK_STATUS after channel 1 locked alone");
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'hFFFF);
    next += 2;
    drain(next);
    next += 2;
    check_counters("lock after the last counted channel left");
  endtask

  // Every marker pauses for 2^39 + 2^36 master ticks, first with records of the last interval still
  // in the heap, then with every channel already out of lock. The channels lose lock at the first
  // pulse after the pause and must lock again at the second.
  //
  // Three more pauses follow, each with one quiet locked channel, whose bound keeps every record of
  // the last interval in the heap: (a) the first master marker after the pause skips a pulse, (b) 200
  // records, with the channel markers 5 us behind their master markers after the pause, (c) the quiet
  // channel's first marker after the pause is lost. The heap drains within 7 us, so each time every
  // record from before the pause must have left, in order, before the second pulse's lock check.
  task automatic relock_after_pause(inout longint next);
    realtime start;
    realtime behind;
    int counts[16];
    int quiet;
    int held;
    longint first;
    bit [15:0] others;
    for (int round = 0; round < 2; round++) begin
      send_cluster(next, 16'hFFFF);
      if (round == 0) begin
        spread_counts(40, 16'hFFFF, counts);
        send_triggers(next, counts, 0.0, 0.0);
        send_cluster(next + 1, 16'hFFFF);
        next += 2;
      end else begin
        // master marker K + 2 ends every lock
        send(master_record(next + 1, frame.master_at(next + 1)));
        send(master_record(next + 2, frame.master_at(next + 2)));
        next += 3;
      end
      frame.jump(next, (64'd1 << 39) + (64'd1 << 36));
      wait_link_idle();

      start = $realtime + 1000.0;
      for (int c = 0; c < 16; c++) counts[c] = 2;
      for (int step = 0; step < 3; step++) begin
        send_cluster(next + step, 16'hFFFF, start + step * INTERVAL);
        send_triggers(next + step, counts, start + step * INTERVAL + 200.0, 2000.0);
      end

      // The records from before the pause have left by now. The stream's order check starts again,
      // because the times after the pause look older than those before it.
      wait_until(start + INTERVAL + 3000.0);
      commit(0.0);
      if (board.waiting() != 0) fail($sformatf("%0d records from before the pause still held", board.waiting()));
      board.last_valid = 0;
      if (model.lock_mask() != 16'hFFFF) fail($sformatf("bench: lock mask %04h after the pause", model.lock_mask()));
      expect_register(ADDRESS_LOCK_STATUS, 32'h0000FFFF,
                      round == 0 ? "LOCK_STATUS at the second pulse after a pause of 2^39 + 2^36 ticks"
                                 : "LOCK_STATUS at the second pulse after a pause of 2^39 + 2^36 ticks without lock");

      // every open list holds a trigger, so the first interval locked after the pause leaves at once
      wait_until(start + 2 * INTERVAL + 8000.0);
      commit(0.0);
      if (board.waiting() != 0) begin
        fail($sformatf("%0d records of the first interval locked after the pause held", board.waiting()));
      end
      next += 3;
    end
    drain(next);
    next += 2;
    check_counters("relock after pauses of 2^39 + 2^36 master ticks");

    time_limit += 600000.0;
    for (int round = 0; round < 3; round++) begin
      string name;
      name = round == 0 ? "a pause ending on a skipped pulse"
           : round == 1 ? "a pause with 200 records held and late channel markers"
                        : "a pause with the quiet channel's first marker lost";
      quiet = 3 + 4 * round;
      held = round == 1 ? 200 : 100;
      behind = round == 1 ? 5000.0 : 0.0;
      others = 16'hFFFF & ~(16'(1) << quiet);

      start = $realtime + 1000.0;
      send_cluster(next, 16'hFFFF, start);
      spread_counts(held, others, counts);
      send_triggers(next, counts, start + 200.0, INTERVAL - 400.0);
      send_cluster(next + 1, 16'hFFFF, start + INTERVAL);
      wait_until(start + INTERVAL + 9000.0);
      commit(0.0);
      expect_register(ADDRESS_HEAP_OCCUPANCY, held, {"HEAP_OCCUPANCY before ", name});

      // after the pause
      first = round == 0 ? next + 3 : next + 2;
      frame.jump(next + 2, (64'd1 << 39) + (64'd1 << 36));
      start = $realtime + 1000.0;
      for (int step = 0; step < 4; step++) begin
        longint k;
        realtime pulse;
        k = first + step;
        pulse = start + step * INTERVAL;
        send(master_record(k, frame.master_at(k)), pulse);
        for (int c = 0; c < 16; c++) begin
          if (round == 2 && step == 0 && c == quiet) continue;
          send(marker_record(c, k, frame.local_at(c, k)), pulse + behind);
        end
        for (int c = 0; c < 16; c++) counts[c] = step == 0 && c == quiet ? 0 : 2;
        send_triggers(k, counts, pulse + behind + 200.0, 2000.0);
      end

      // every record from before the pause has left before the records after it
      wait_until(start + INTERVAL + behind + 3000.0);
      commit(0.0);
      if (board.waiting() != 0) begin
        fail($sformatf("%s: %0d records from before the pause still held at the second pulse", name, board.waiting()));
      end
      board.last_valid = 0;
      if (model.lock_mask() != (round == 2 ? others : 16'hFFFF)) begin
        fail($sformatf("bench: lock mask %04h after %s", model.lock_mask(), name));
      end
      expect_register(ADDRESS_LOCK_STATUS, round == 2 ? others : 16'hFFFF,
                      {"LOCK_STATUS at the second pulse after ", name});
      if (round == 2) begin
        wait_until(start + 2 * INTERVAL + 3000.0);
        commit(0.0);
        if (model.lock_mask() != 16'hFFFF) fail($sformatf("bench: lock mask %04h after %s", model.lock_mask(), name));
        expect_register(ADDRESS_LOCK_STATUS, 32'h0000FFFF, {"LOCK_STATUS at the third pulse after ", name});
      end
      next = first + 4;
      drain(next);
      next += 2;
      check_counters(name);
    end
  endtask

  task automatic run_rates();
    longint next;
    realtime start;
    int counts[16];
    bit [31:0] occupancy;
    int late_channel;
    int holder;
    time_limit = 3000000.0;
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
    marker_pairs_at_decode(next);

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

    // One channel closes only once the others' records of the interval are in the heap, where its
    // open list holds the watermark below them all. Its records then enter as replaces among those
    // already held, and each comes to rest part of the way down.
    holder = int'(random.range(0, 15));
    spread_counts(420, ~(16'(1) << holder), counts);
    counts[holder] = 80;
    send_triggers(next - 1, counts, 0.0, 0.0);
    send(master_record(next, frame.master_at(next)));
    for (int c = 0; c < 16; c++) begin
      if (c != holder) send(marker_record(c, next, frame.local_at(c, next)));
    end
    wait_link_idle();
    #(420 * 6 * core_period);
    read_register(ADDRESS_HEAP_OCCUPANCY, occupancy);
    $display("heap occupancy before the last channel closes: %0d", occupancy);
    if (occupancy != 420) fail($sformatf("heap holds %0d records before the last close, not the 420 closed", occupancy));
    send(marker_record(holder, next, frame.local_at(holder, next)));
    next++;
    drain(next);
    next += 2;
    check_counters("records entering a full heap part of the way down");
    one_channel_storm(next);
  endtask

  task automatic run_dead_time();
    longint next;
    realtime start;
    int counts[16];
    int dead[16];
    time_limit = 1500000.0;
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

    // a channel quiet for 2^40 + 500 master ticks, reached in four jumps, then across a pause
    quiet_for_a_wrap(next, 9, 0, 4);
    check_counters("quiet channel");
    quiet_for_a_wrap(next, 3, (64'd1 << 39) + (64'd1 << 36), 2);
    check_counters("quiet channel across a pause");
  endtask

  // Channel c accepts a trigger and stays quiet while the master time moves on by a pause, if any,
  // and by jumps under 2^38, after each of which the channels lock again. Its next trigger comes
  // 2^40 + 500 ticks after the last and must be accepted.
  task automatic quiet_for_a_wrap(inout longint next, input int c, longint pause, int jumps);
    longint quiet_master;
    longint target;
    longint local_time;
    realtime start;
    int counts[16];
    set_dead_time(c, 1000);
    local_time = frame.local_inside(c, next - 1, 500000);
    quiet_master = master_of(c, next - 1, local_time);
    send(trigger_record(c, local_time));
    send_cluster(next, 16'hFFFF);
    send_cluster(next + 1, 16'hFFFF);
    next += 2;
    target = quiet_master + (64'd1 << 40) + 500;

    // the channels lock again at the second pulse after the pause
    if (pause != 0) begin
      frame.jump(next, pause);
      wait_link_idle();
      #2000.0;
      commit(0.0);
      if (board.waiting() != 0) fail($sformatf("%0d records held before a pause", board.waiting()));

      // the times after the pause read as before those already sent
      board.last_valid = 0;
      start = $realtime + 1000.0;
      for (int step = 0; step < 3; step++) send_cluster(next + step, 16'hFFFF, start + step * INTERVAL);
      next += 3;
    end

    // a master length of 2^38 or more would be a pause
    for (int jump = 0; jump < jumps; jump++) begin
      longint ticks;
      ticks = (target - 25000 - frame.master_at(next) - 30000 * (jumps - jump - 1)) / (jumps - jump);
      frame.jump(next, ticks);
      if (frame.master_at(next) - frame.master_at(next - 1) >= (64'd1 << 38)) begin
        fail($sformatf("bench: a jump of %0d ticks makes a pause", ticks));
      end
      send_cluster(next, 16'hFFFF);
      send_cluster(next + 1, 16'hFFFF);
      spread_counts(20, 16'hFFFF & ~(16'(1) << c), counts);
      send_triggers(next + 1, counts, 0.0, 0.0);
      send_cluster(next + 2, 16'hFFFF);
      next += 3;
    end

    // the channel's trigger 2^40 + 500 ticks after its last
    local_time = frame.local_at(c, next - 1);
    while (master_of(c, next - 1, local_time) < target) local_time++;
    $display("quiet channel %0d: last accepted at %010h, next at %010h, %0d ticks later", c, quiet_master & TIME_MASK,
             master_of(c, next - 1, local_time) & TIME_MASK, master_of(c, next - 1, local_time) - quiet_master);
    send(trigger_record(c, local_time));
    wait_link_idle();
    drain(next);
    next += 2;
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
    ring_with_core_clock_stopped();
  endtask

  // One channel alone at the full input rate, 360 triggers an interval, so that the pool holds a
  // backlog of a single channel throughout. The other channels are disabled, because their bound
  // would otherwise keep a whole interval releasable in the heap and hide a slow drain for several
  // intervals. The rate is measured as in workload, over the middle half of this section's output.
  task automatic one_channel_storm(longint next);
    int busy_channel;
    int first_output;
    longint times[$];
    longint section_cycles[$];
    real rate;
    time_limit += 400000.0;
    busy_channel = int'(random.range(0, 15));
    wait_link_idle();
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'(16'(1) << busy_channel), ~(16'(1) << busy_channel));
    first_output = output_cycles.size();
    for (int k = next; k < next + 8; k++) begin
      send(master_record(k, frame.master_at(k)));
      send(marker_record(busy_channel, k, frame.local_at(busy_channel, k)));
      frame.triggers(busy_channel, k, 360, times);
      foreach (times[i]) send(trigger_record(busy_channel, times[i]));
    end
    next += 8;
    drain(next);
    for (int i = first_output; i < output_cycles.size(); i++) section_cycles.push_back(output_cycles[i]);
    rate = slope_of(section_cycles, 0.25, 0.75);
    $display("storm on channel %0d alone: %0.3f core cycles per segment", busy_channel, rate);
    if (rate > 4.0 || rate == 0.0) begin
      fail($sformatf("storm on channel %0d alone: %0.3f core cycles per segment, above 4.0", busy_channel, rate));
    end
    check_counters("storm on one channel");

    // the others acquire again from the next marker
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, ~(16'(1) << busy_channel));
  endtask

  // Channels 1 to 6 are disabled for 130 to 230 master intervals while channel 0 keeps its lock,
  // so that 131 to 231 intervals pass between a channel's last slope and its next. Each is then
  // enabled, locks on markers k0 and k0 + 1, and sends at once two late triggers of interval k0,
  // which wait for the slope of k0 and must leave with it, in order.
  task automatic relock_after_long_gap(longint next);
    localparam realtime PACE = 600.0;
    longint first_relock[7];
    realtime start;
    bit [15:0] enabled;
    longint index;
    time_limit += 400000.0;
    wait_link_idle();
    enabled = 16'h0001;
    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'(enabled), 16'hFFFE);
    for (int c = 1; c <= 6; c++) first_relock[c] = next + 130 + 20 * (c - 1);

    // One interval every 600 ns lets the dividers finish between clusters and leaves room for
    // an enable write, 11.4 us, in the 20 intervals between two relocks.
    start = $realtime + 1000.0;
    for (int i = 0; i <= 233; i++) begin
      index = next + i;
      send(master_record(index, frame.master_at(index)), start + i * PACE);
      for (int c = 1; c <= 6; c++) begin
        if (index >= first_relock[c]) send(marker_record(c, index, frame.local_at(c, index)));
        if (index == first_relock[c] + 1) begin
          send(trigger_record(c, frame.local_inside(c, index - 1, 300000)));
          send(trigger_record(c, frame.local_inside(c, index - 1, 700000)));
        end
      end
      send(marker_record(0, index, frame.local_at(0, index)));
    end

    // each enable lands well before the channel's first marker
    for (int c = 1; c <= 6; c++) begin
      wait_until(start + (first_relock[c] - next - 15) * PACE);
      enabled[c] = 1;
      write_between_records(ADDRESS_CHANNEL_ENABLE, 32'(enabled), 16'(1) << c);
    end

    // the markers that followed have moved every bound past these triggers
    wait_link_idle();
    #5000.0;
    commit(0.0);
    for (int c = 1; c <= 6; c++) begin
      if (board.pending[c].size() > 0) begin
        fail($sformatf("channel %0d relocked after %0d intervals without lock: %0d late triggers of interval %0d not sent",
                       c, first_relock[c] - next + 1, board.pending[c].size(), first_relock[c]));
      end
    end
    next += 234;
    drain(next);
    check_counters("late triggers after a long time without lock");
  endtask

  // returns at the rising ring_clk edge that takes ring_cycle to the given count
  task automatic wait_ring_edge(longint count);
    while (ring_cycle + 1 < count) @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Frames whose start bits are sampled at the given edges, at least 64 cycles apart, sent without
  // waiting for each to come back. A frame that does not come back 60 cycles after its start is
  // returned as 0.
  task automatic ring_sequence(bit [51:0] frames_out[$], longint starts[$], output bit [51:0] frames_back[$]);
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    foreach (frames_out[i]) begin
      if (ring_cycle + 2 > starts[i] || starts[i] < ring_next_start) begin
        fail($sformatf("bench: no frame can start at ring edge %0d", starts[i]));
      end
      while (ring_cycle + 2 < starts[i]) @(negedge ring_clk);
      @(posedge ring_clk);
      #20.0;
      for (int b = 51; b >= 0; b--) begin
        ring_in = frames_out[i][b];
        @(posedge ring_clk);
        #20.0;
      end
      ring_in = 0;
      ring_next_start = starts[i] + 64;
    end

    // answers
    wait_ring_edge(starts[starts.size() - 1] + 113);
    @(negedge ring_clk);
    frames_back.delete();
    foreach (starts[i]) begin
      frames_back.push_back(0);
      foreach (ring_frame_starts[j]) begin
        if (ring_frame_starts[j] == starts[i] + 60) frames_back[i] = ring_frames[j];
      end
    end
    if (ring_frames.size() != frames_out.size()) begin
      fail($sformatf("%0d ring frames came back for %0d sent", ring_frames.size(), frames_out.size()));
    end
    ring_frames.delete();
    ring_frame_starts.delete();
    ring_busy = 0;
  endtask

  // core_clk is stopped before each write of SCRATCH and started again 50 to 62 ring cycles after S,
  // the edge that samples the frame's start bit. The restart moves by one core cycle from S+54.5 to
  // S+59, the span in which the flag closes and the last acknowledge is sampled, and by half a ring
  // cycle or more elsewhere.
  task automatic ring_restart_sweep();
    bit [51:0] frames_out[$];
    bit [51:0] frames_back[$];
    longint starts[$];
    real offsets[$];
    bit [31:0] previous;
    longint first;
    int steps;
    int served = 0;
    real last_served = 0.0;
    real first_refused = 0.0;
    offsets = '{50.0, 51.5, 53.0, 54.0};
    for (real offset = 54.5; offset < 59.0; offset += core_period / RING_PERIOD) offsets.push_back(offset);
    offsets = {offsets, 59.0, 59.5, 60.5, 62.0};
    steps = offsets.size() - 1;
    time_limit += (steps + 1) * 128 * RING_PERIOD;
    read_register(ADDRESS_SCRATCH, previous);
    first = ring_cycle + 4;
    for (int step = 0; step <= steps; step++) begin
      frames_out.push_back(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h5CA70000 + step, 2'b00));
      frames_out.push_back(ring_frame(0, 0, ADDRESS_SCRATCH, 0, 2'b00));
      starts.push_back(first + 128 * step);
      starts.push_back(first + 128 * step + 64);
    end
    fork
      ring_sequence(frames_out, starts, frames_back);
      for (int step = 0; step <= steps; step++) begin
        wait_ring_edge(starts[2 * step] - 2);
        core_clock_stopped = 1;
        wait_ring_edge(starts[2 * step]);
        #(offsets[step] * RING_PERIOD);
        core_clock_stopped = 0;
      end
    join

    // refused means unchanged, served means written
    for (int step = 0; step <= steps; step++) begin
      bit [51:0] write_back;
      bit [51:0] read_back;
      bit [31:0] pattern;
      real offset;
      pattern = 32'h5CA70000 + step;
      offset = offsets[step];
      write_back = frames_back[2 * step];
      read_back = frames_back[2 * step + 1];
      if (write_back[51:2] != frames_out[2 * step][51:2] || (write_back[1:0] != 2'b01 && write_back[1:0] != 2'b10)) begin
        fail($sformatf("write of SCRATCH with core_clk started again at S+%0.2f came back as %013h", offset,
                       write_back));
      end else if (read_back[51:34] != frames_out[2 * step + 1][51:34] || read_back[1:0] != 2'b01) begin
        fail($sformatf("read of SCRATCH after core_clk started again at S+%0.2f came back as %013h", offset,
                       read_back));
      end else begin
        if (write_back[1:0] == 2'b01) begin
          served++;
          last_served = offset;
          if (read_back[33:2] != pattern) begin
            fail($sformatf("write of SCRATCH answered 01 with core_clk started again at S+%0.2f, but SCRATCH reads %08h",
                           offset, read_back[33:2]));
          end
        end else begin
          if (first_refused == 0.0) first_refused = offset;
          if (read_back[33:2] != previous) begin
            fail($sformatf("write of SCRATCH refused with core_clk started again at S+%0.2f, but SCRATCH reads %08h, not %08h",
                           offset, read_back[33:2], previous));
          end
        end
        previous = read_back[33:2];
      end
    end
    $display("core_clk started again at %0d points from S+50 to S+62: %0d served up to S+%0.2f, refused from S+%0.2f",
             steps + 1, served, last_served, first_refused);
  endtask

  // Each write of SCRATCH has core_clk stopped after the k-th core edge that follows the decision
  // at S+52, and started again once the frame has left. A refused write may be made only when the
  // clock stopped within the two core cycles before the access, and the access itself is the first
  // stop whose frame is served.
  task automatic ring_stop_in_handshake();
    localparam int STOPS = 9;
    bit [51:0] frames_out[$];
    bit [51:0] frames_back[$];
    longint starts[$];
    bit [1:0] statuses[STOPS];
    bit written[STOPS];
    bit [31:0] previous;
    longint first;
    int first_served;
    string outcomes;
    time_limit += STOPS * 128 * RING_PERIOD;
    read_register(ADDRESS_SCRATCH, previous);
    first = ring_cycle + 4;
    for (int k = 0; k < STOPS; k++) begin
      frames_out.push_back(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h57090000 + k, 2'b00));
      frames_out.push_back(ring_frame(0, 0, ADDRESS_SCRATCH, 0, 2'b00));
      starts.push_back(first + 128 * k);
      starts.push_back(first + 128 * k + 64);
    end
    fork
      ring_sequence(frames_out, starts, frames_back);
      for (int k = 0; k < STOPS; k++) begin
        wait_ring_edge(starts[2 * k] + 52);
        repeat (k) @(posedge core_clk);
        core_clock_stopped = 1;
        wait_ring_edge(starts[2 * k] + 60);
        #(RING_PERIOD / 2.0);
        core_clock_stopped = 0;
      end
    join

    first_served = -1;
    outcomes = "";
    for (int k = 0; k < STOPS; k++) begin
      bit [51:0] write_back;
      bit [51:0] read_back;
      write_back = frames_back[2 * k];
      read_back = frames_back[2 * k + 1];
      statuses[k] = write_back[1:0];
      written[k] = read_back[33:2] == 32'h57090000 + k;
      if (write_back[51:2] != frames_out[2 * k][51:2] || (statuses[k] != 2'b01 && statuses[k] != 2'b10)) begin
        fail($sformatf("write of SCRATCH with core_clk stopped %0d core cycles after S+52 came back as %013h", k,
                       write_back));
      end
      if (read_back[51:34] != frames_out[2 * k + 1][51:34] || read_back[1:0] != 2'b01
          || (!written[k] && read_back[33:2] != previous)) begin
        fail($sformatf("read of SCRATCH after a stop %0d core cycles after S+52 came back as %013h, SCRATCH was %08h",
                       k, read_back, previous));
      end
      if (statuses[k] == 2'b01 && !written[k]) begin
        fail($sformatf("write of SCRATCH answered 01 with core_clk stopped %0d core cycles after S+52 was not made", k));
      end
      if (statuses[k] == 2'b01 && first_served < 0) first_served = k;
      previous = read_back[33:2];
      outcomes = {outcomes, $sformatf(" %b%s", statuses[k], written[k] ? "w" : "")};
    end
    $display("core_clk stopped 0 to %0d core cycles after S+52, status and write:%s", STOPS - 1, outcomes);
    if (first_served < 0) begin
      fail($sformatf("no write was served with core_clk stopped up to %0d core cycles after S+52", STOPS - 1));
    end else begin
      for (int k = 0; k < STOPS; k++) begin
        if (k > first_served && statuses[k] != 2'b01) begin
          fail($sformatf("write with core_clk stopped %0d core cycles after S+52 refused after one stopped at %0d was served",
                         k, first_served));
        end
        if (statuses[k] == 2'b10 && written[k] && k < first_served - 2) begin
          fail($sformatf("write with core_clk stopped %0d core cycles after S+52 refused but made, the access at %0d",
                         k, first_served));
        end
      end
    end
  endtask

  // A write of SCRATCH with core_clk stopped in each core cycle of its handshake, then a ring reset
  // of the minimum length, then a write of 0 to CHANNEL_ENABLE and a read of ID with the clock still
  // stopped. The clock starts again in the read's S+52 to S+59 or just after the read has left,
  // each in turn, so that every stop and every parity sees both. Every case begins with a ring
  // reset with the clock running and 0 or 1 frames served, which sets the parity of the
  // acknowledge when the clock stops.
  task automatic ring_reset_with_core_clock_stopped();
    localparam int STOPS = 6;
    bit [31:0] previous;
    time_limit += 2 * STOPS * 500 * RING_PERIOD;
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF);
    read_register(ADDRESS_SCRATCH, previous);
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < STOPS; k++) begin
        bit [51:0] frames_out[$];
        bit [51:0] frames_back[$];
        longint starts[$];
        bit [51:0] id_first;
        bit [51:0] write_back;
        bit [51:0] enable_back;
        bit [51:0] id_back;
        bit [51:0] scratch_back;
        bit [51:0] enable_after;
        bit [31:0] pattern;
        realtime restart;
        longint first;
        string label;
        bit late;
        late = (k + parity) % 2;
        pattern = 32'hF2000000 + (parity << 8) + (k << 4) + late;
        restart = late ? 60.5 * RING_PERIOD : (52.25 + k) * RING_PERIOD;
        label = $sformatf("%s acknowledge, core_clk stopped %0d core cycles after S+52, started again at S+%0.2f of the read",
                          parity ? "odd" : "even", k, restart / RING_PERIOD);

        ring_reset_assert();
        #(RESET_MINIMUM);
        ring_reset_release();
        first = ring_next_start + 64 * parity;
        if (parity) begin
          frames_out.push_back(ring_frame(0, 0, ADDRESS_ID, 0, 2'b00));
          starts.push_back(first - 64);
        end
        frames_out.push_back(ring_frame(0, 1, ADDRESS_SCRATCH, pattern, 2'b00));
        frames_out.push_back(ring_frame(0, 1, ADDRESS_CHANNEL_ENABLE, 0, 2'b00));
        frames_out.push_back(ring_frame(0, 0, ADDRESS_ID, 0, 2'b00));
        frames_out.push_back(ring_frame(0, 0, ADDRESS_SCRATCH, 0, 2'b00));
        frames_out.push_back(ring_frame(0, 0, ADDRESS_CHANNEL_ENABLE, 0, 2'b00));
        starts.push_back(first);
        starts.push_back(first + 121);
        starts.push_back(first + 185);
        starts.push_back(first + 249);
        starts.push_back(first + 313);
        fork
          ring_sequence(frames_out, starts, frames_back);
          begin
            wait_ring_edge(first + 52);
            repeat (k) @(posedge core_clk);
            core_clock_stopped = 1;

            // the reset waits for the write's answer, which it would cut
            wait_ring_edge(first + 112);
            #(RING_PERIOD / 2.0 + 10.0);
            ring_reset_assert();
            #(RESET_MINIMUM);
            ring_reset_release();
            wait_ring_edge(first + 185);
            #(restart);
            core_clock_stopped = 0;
          end
        join

        if (parity) begin
          id_first = frames_back.pop_front();
          if (id_first != ring_frame(0, 0, ADDRESS_ID, CHIP_ID, 2'b01)) begin
            fail($sformatf("read of ID after a ring reset came back as %013h (%s)", id_first, label));
          end
        end
        write_back = frames_back[0];
        enable_back = frames_back[1];
        id_back = frames_back[2];
        scratch_back = frames_back[3];
        enable_after = frames_back[4];
        if (write_back != ring_frame(0, 1, ADDRESS_SCRATCH, pattern, 2'b01)
            && write_back != ring_frame(0, 1, ADDRESS_SCRATCH, pattern, 2'b10)) begin
          fail($sformatf("write of SCRATCH came back as %013h (%s)", write_back, label));
        end
        if (enable_back != ring_frame(0, 1, ADDRESS_CHANNEL_ENABLE, 0, 2'b10)) begin
          fail($sformatf("write of CHANNEL_ENABLE after the ring reset came back as %013h, not refused (%s)",
                         enable_back, label));
        end
        if (id_back[1:0] == 2'b01 && id_back[33:2] != CHIP_ID) begin
          fail($sformatf("read of ID answered 01 with %08h (%s)", id_back[33:2], label));
        end else if (id_back != ring_frame(0, 0, ADDRESS_ID, 0, 2'b10)
                     && (late || id_back != ring_frame(0, 0, ADDRESS_ID, CHIP_ID, 2'b01))) begin
          fail($sformatf("read of ID came back as %013h (%s)", id_back, label));
        end
        if (scratch_back[51:34] != {1'b1, 8'd0, 1'b0, 8'(ADDRESS_SCRATCH)} || scratch_back[1:0] != 2'b01) begin
          fail($sformatf("read of SCRATCH after core_clk started again came back as %013h (%s)", scratch_back, label));
        end else begin
          if (write_back[1:0] == 2'b10 && scratch_back[33:2] == pattern) begin
            fail($sformatf("write of SCRATCH refused before the ring reset was made (%s)", label));
          end else if (scratch_back[33:2] != (write_back[1:0] == 2'b01 ? pattern : previous)) begin
            fail($sformatf("SCRATCH reads %08h, not %08h (%s)", scratch_back[33:2],
                           write_back[1:0] == 2'b01 ? pattern : previous, label));
          end
          previous = scratch_back[33:2];
        end
        if (enable_after[51:34] != {1'b1, 8'd0, 1'b0, 8'(ADDRESS_CHANNEL_ENABLE)} || enable_after[1:0] != 2'b01) begin
          fail($sformatf("read of CHANNEL_ENABLE after core_clk started again came back as %013h (%s)", enable_after,
                         label));
        end else if (enable_after[33:2] != 32'h0000FFFF) begin
          fail($sformatf("write of CHANNEL_ENABLE refused with core_clk stopped was made, CHANNEL_ENABLE reads %08h (%s)",
                         enable_after[33:2], label));
          write_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF);
        end
      end
    end
  endtask

  // A write for this chip while core_clk is stopped is refused, and must have no effect once the
  // clock runs again, neither with its own fields nor with those of a frame for the next chip
  // that passed through afterwards.
  task automatic ring_with_core_clock_stopped();
    bit [51:0] frame_back;
    bit returned;
    ring_restart_sweep();
    ring_stop_in_handshake();
    ring_reset_with_core_clock_stopped();

    write_register(ADDRESS_SCRATCH, 32'h00001111);
    write_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF);

    // a refused write alone
    core_clock_stopped = 1;
    ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0000BAD0, 2'b00), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0000BAD0, 2'b10)) begin
      fail($sformatf("write with core_clk stopped came back as %013h, not refused", frame_back));
    end
    core_clock_stopped = 0;
    #3000.0;
    expect_register(ADDRESS_SCRATCH, 32'h00001111, "SCRATCH after a write refused with core_clk stopped");

    // a refused write, then a write for the next chip
    write_register(ADDRESS_SCRATCH, 32'h00001111);
    core_clock_stopped = 1;
    ring_transfer(ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0000BAD1, 2'b00), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 1, ADDRESS_SCRATCH, 32'h0000BAD1, 2'b10)) begin
      fail($sformatf("write with core_clk stopped came back as %013h, not refused", frame_back));
    end
    ring_transfer(ring_frame(1, 1, ADDRESS_CHANNEL_ENABLE, 32'h00000000, 2'b00), frame_back, returned);
    if (!returned || frame_back != ring_frame(0, 1, ADDRESS_CHANNEL_ENABLE, 32'h00000000, 2'b00)) begin
      fail($sformatf("write for the next chip with core_clk stopped came back as %013h", frame_back));
    end
    core_clock_stopped = 0;
    #3000.0;
    expect_register(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF,
                    "CHANNEL_ENABLE after a write for the next chip passed with core_clk stopped");
    expect_register(ADDRESS_SCRATCH, 32'h00001111, "SCRATCH after a second write refused with core_clk stopped");
  endtask

endmodule
