module trigger_path_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLE_LIMIT = 200000;
  localparam logic [39:0] MASTER_START = 40'hFF_FFFF_A000;
  localparam int MASTER_LENGTH = 10000;

  logic          clk;
  logic          rst_n;
  logic          init_start;
  logic          init_busy;
  logic          record_valid;
  logic [47:0]   record_data;
  logic          record_read;
  logic          insert_valid;
  logic [39:0]   insert_time;
  logic [3:0]    insert_channel;
  logic          insert_ready;
  logic [39:0]   watermark;
  logic          watermark_valid;
  logic [15:0]   channel_enable;
  logic [383:0]  dead_time;
  logic [15:0]   lock_status;
  logic          count_triggers_in;
  logic          count_drop_unlocked;
  logic          count_drop_late;
  logic          count_drop_pool;
  logic          count_drop_dead_time;
  logic [10:0]   count_drop_flush;
  logic [4:0]    count_lock_losses;
  logic          count_master_errors;
  logic [4:0]    bist_error;

  trigger_path dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .shift_mode           (1'b0),
    .init_start           (init_start),
    .init_busy            (init_busy),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .record_read          (record_read),
    .insert_valid         (insert_valid),
    .insert_time          (insert_time),
    .insert_channel       (insert_channel),
    .insert_ready         (insert_ready),
    .heap_empty           (1'b1),
    .watermark            (watermark),
    .watermark_valid      (watermark_valid),
    .channel_enable       (channel_enable),
    .dead_time            (dead_time),
    .lock_status          (lock_status),
    .count_triggers_in    (count_triggers_in),
    .count_drop_unlocked  (count_drop_unlocked),
    .count_drop_late      (count_drop_late),
    .count_drop_pool      (count_drop_pool),
    .count_drop_dead_time (count_drop_dead_time),
    .count_drop_flush     (count_drop_flush),
    .count_lock_losses    (count_lock_losses),
    .count_master_errors  (count_master_errors),
    .bist_mode            (1'b0),
    .bist_enable          (1'b0),
    .bist_write           (1'b0),
    .bist_address         (9'd0),
    .bist_data            (1'b0),
    .bist_check           (1'b0),
    .bist_error           (bist_error)
  );

  // stimulus and reference state
  logic [47:0] input_queue [$];
  logic [39:0] expected [16][$];
  logic [39:0] master_time [int];
  logic [39:0] local_count [16][int];
  int          cycle;
  int          errors;
  int          heap_every;
  int          read_cycle [$];
  int          latency;

  // counter totals
  int          triggers_in;
  int          drop_unlocked;
  int          drop_late;
  int          drop_pool;
  int          drop_dead_time;
  int          drop_flush;
  int          lock_losses;
  int          master_errors;
  int          inserted;

  logic [39:0] last_watermark;
  logic        seen_watermark;

  initial begin
    clk = 1'b0;
    forever #4.237 clk = ~clk;
  end

  // input FIFO read side, refreshed away from the rising edge
  always @(negedge clk) begin
    record_valid = input_queue.size() != 0;
    record_data = record_valid ? input_queue[0] : 48'd0;
  end

  assign insert_ready = (heap_every == 1) || ((heap_every != 0) && ((cycle % heap_every) == 0));

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      observe();
    end
  end

  // outputs are judged only once reset has acted
  task automatic observe();
    if (record_read) begin
      void'(input_queue.pop_front());
      read_cycle.push_back(cycle);
    end
    triggers_in += int'(count_triggers_in);
    drop_unlocked += int'(count_drop_unlocked);
    drop_late += int'(count_drop_late);
    drop_pool += int'(count_drop_pool);
    drop_dead_time += int'(count_drop_dead_time);
    drop_flush += int'(count_drop_flush);
    lock_losses += int'(count_lock_losses);
    master_errors += int'(count_master_errors);
    if (watermark_valid) begin
      if (seen_watermark && ((watermark - last_watermark) >= 40'h80_0000_0000)) begin
        $display("ERROR watermark moved back from %h to %h", last_watermark, watermark);
        errors++;
      end
      last_watermark <= watermark;
      seen_watermark <= 1'b1;
    end
    if (insert_valid && insert_ready) begin
      inserted++;
      latency = cycle;
      if (watermark_valid && ((insert_time - watermark) >= 40'h80_0000_0000)) begin
        $display("ERROR insert %h of channel %0d below the watermark %h", insert_time, insert_channel, watermark);
        errors++;
      end
      if (expected[insert_channel].size() == 0) begin
        $display("ERROR unexpected insert %h on channel %0d", insert_time, insert_channel);
        errors++;
      end else begin
        if (expected[insert_channel][0] !== insert_time) begin
          $display("ERROR channel %0d inserted %h, expected %h", insert_channel, insert_time,
                   expected[insert_channel][0]);
          errors++;
        end
        void'(expected[insert_channel].pop_front());
      end
    end
  endtask

  initial begin
    #(CYCLE_LIMIT * 8.474);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // records
  task automatic master_marker(input int index, input logic [39:0] stamp);
    master_time[index] = stamp;
    input_queue.push_back({2'b11, 4'd0, index[1:0], stamp});
  endtask

  task automatic channel_marker(input int channel, input int index, input logic [39:0] stamp);
    local_count[channel][index] = stamp;
    input_queue.push_back({2'b10, channel[3:0], index[1:0], stamp});
  endtask

  task automatic trigger(input int channel, input logic [39:0] stamp);
    input_queue.push_back({2'b01, channel[3:0], 2'b00, stamp});
  endtask

  // master time of a trigger in interval k of a channel
  function automatic logic [39:0] master_of(input int channel, input int index, input logic [39:0] stamp);
    logic [39:0] master_length;
    logic [39:0] local_length;
    logic [63:0] slope;
    logic [63:0] offset;
    master_length = master_time[index + 1] - master_time[index];
    local_length = local_count[channel][index + 1] - local_count[channel][index];
    slope = ({24'd0, master_length} << 22) / {24'd0, local_length};
    offset = {24'd0, stamp - local_count[channel][index]};
    return master_time[index] + 40'((offset * slope) >> 22);
  endfunction

  task automatic expect_trigger(input int channel, input int index, input logic [39:0] stamp);
    expected[channel].push_back(master_of(channel, index, stamp));
  endtask

  task automatic settle(input int cycles);
    while (input_queue.size() != 0) begin
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check(input string name, input int value, input int wanted);
    if (value != wanted) begin
      $display("ERROR %s is %0d, expected %0d", name, value, wanted);
      errors++;
    end else begin
      $display("ok    %s = %0d", name, value);
    end
  endtask

  task automatic check_drained(input string name);
    for (int c = 0; c < 16; c++) begin
      if (expected[c].size() != 0) begin
        $display("ERROR %s: channel %0d still expects %0d inserts", name, c, expected[c].size());
        errors++;
        expected[c].delete();
      end
    end
  endtask

  function automatic logic [39:0] local_start(input int channel);
    return 40'hFF_FFFF_F000 - 40'(channel * 40'd3000);
  endfunction

  function automatic logic [39:0] local_at(input int channel, input int index);
    return local_start(channel) + 40'(index * (10000 + 13 * channel));
  endfunction

  logic [39:0] stamp;
  int          read_at;

  // random traffic on all channels: markers within an interval of the
  // master's, triggers late by up to half an interval, dead time on channel 5
  localparam int RANDOM_INTERVALS = 20;
  localparam int INTERVAL_TICKS = 10000;
  localparam int INTERVAL_CYCLES = 1180;

  function automatic logic [39:0] random_master(input int index);
    return MASTER_START + 40'(index * INTERVAL_TICKS + (index % 5) * 3);
  endfunction

  function automatic logic [39:0] random_local(input int channel, input longint tick);
    return local_start(channel) + 40'((tick * longint'(INTERVAL_TICKS + 37 * channel)) / INTERVAL_TICKS);
  endfunction

  task automatic random_run();
    logic [47:0] schedule [longint];
    longint      key;
    longint      arrival;
    longint      tick;
    longint      last_arrival [16];
    longint      marker_arrival [16];
    int          sequence_number;
    int          skew [16];
    int          dead_channel;
    logic [39:0] dead_last;
    logic        dead_armed;
    logic [39:0] master;
    int          expected_total;
    int          offset;
    int          step;

    if (!$value$plusargs("step=%d", step)) begin
      step = 1300;
    end
    dead_channel = 5;
    dead_time[24*dead_channel +: 24] = 24'd400;
    dead_armed = 1'b0;
    dead_last = '0;
    expected_total = 0;
    sequence_number = 0;
    heap_every = 4;
    for (int c = 0; c < 16; c++) begin
      skew[c] = int'($urandom_range(8000)) - 4000;
      last_arrival[c] = 0;
    end

    for (int k = 0; k <= RANDOM_INTERVALS + 1; k++) begin
      master_time[k] = random_master(k);
      key = (longint'(k) * INTERVAL_TICKS) * 1048576 + sequence_number;
      sequence_number++;
      schedule[key] = {2'b11, 4'd0, k[1:0], master_time[k]};
      for (int c = 0; c < 16; c++) begin
        local_count[c][k] = random_local(c, longint'(k) * INTERVAL_TICKS);
        marker_arrival[c] = longint'(k) * INTERVAL_TICKS + skew[c] + 5000;
        key = marker_arrival[c] * 1048576 + sequence_number;
        sequence_number++;
        schedule[key] = {2'b10, c[3:0], k[1:0], local_count[c][k]};
      end
    end

    // triggers from interval 3 on, in local-time order per channel, each
    // arriving after its own interval's marker
    for (int k = 3; k < RANDOM_INTERVALS; k++) begin
      for (int c = 0; c < 16; c++) begin
        marker_arrival[c] = longint'(k) * INTERVAL_TICKS + skew[c] + 5000;
        offset = int'($urandom_range(600));
        while (offset < INTERVAL_TICKS) begin
          tick = longint'(k) * INTERVAL_TICKS + offset;
          arrival = tick + 5000 + longint'($urandom_range(5000));
          if (arrival <= marker_arrival[c]) arrival = marker_arrival[c] + 1;
          if (arrival <= last_arrival[c]) arrival = last_arrival[c] + 1;
          last_arrival[c] = arrival;
          stamp = random_local(c, tick);
          key = arrival * 1048576 + sequence_number;
          sequence_number++;
          schedule[key] = {2'b01, c[3:0], 2'b00, stamp};
          master = master_of(c, k, stamp);
          if ((c == dead_channel) && dead_armed && ((master - dead_last) < 40'd400)) begin
            offset += 1 + int'($urandom_range(step));
            continue;
          end
          if (c == dead_channel) begin
            dead_armed = 1'b1;
            dead_last = master;
          end
          expected[c].push_back(master);
          expected_total++;
          offset += 1 + int'($urandom_range(step));
        end
      end
    end

    // feed the schedule at the link's pace
    if (schedule.first(key)) begin
      do begin
        arrival = (key / 1048576) * INTERVAL_CYCLES / INTERVAL_TICKS;
        while (longint'(cycle) < arrival) @(posedge clk);
        input_queue.push_back(schedule[key]);
      end while (schedule.next(key));
    end
    settle(0);
    for (int i = 0; i < 20000; i++) begin
      if ((inserted == expected_total) || (errors > 20)) break;
      @(posedge clk);
    end
    settle(100);
    check_drained("random traffic");
    check("random inserts", inserted, expected_total);
    check("random dead-time drops", drop_dead_time, triggers_in - expected_total);
    check("random drop_unlocked", drop_unlocked, 0);
    check("random drop_late", drop_late, 0);
    check("random drop_pool", drop_pool, 0);
    check("random drop_flush", drop_flush, 0);
    check("random lock losses", lock_losses, 0);
  endtask


  initial begin
    rst_n = 1'b0;
    init_start = 1'b0;
    channel_enable = 16'hFFFF;
    dead_time = '0;
    cycle = 0;
    errors = 0;
    heap_every = 1;
    seen_watermark = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    init_start <= 1'b1;
    @(posedge clk);
    init_start <= 1'b0;
    @(posedge clk);
    while (init_busy) @(posedge clk);

    if ($test$plusargs("random")) begin
      random_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end

    // lock: channel 1 runs ahead of the master, 0 and 3 behind it
    master_marker(0, MASTER_START);
    channel_marker(0, 0, local_at(0, 0));
    channel_marker(1, 0, local_at(1, 0));
    channel_marker(3, 0, local_at(3, 0));
    channel_marker(1, 1, local_at(1, 1));
    master_marker(1, MASTER_START + MASTER_LENGTH);
    channel_marker(0, 1, local_at(0, 1));
    channel_marker(3, 1, local_at(3, 1));
    settle(60);
    check("lock_status after pairing", int'(lock_status), 32'h000B);

    // direct path: a late trigger with its slope stored
    stamp = local_at(0, 0) + 40'd1234;
    expect_trigger(0, 0, stamp);
    read_cycle.delete();
    trigger(0, stamp);
    settle(20);
    read_at = read_cycle[0];
    check("direct trigger latency in cycles", latency - read_at + 1, 11);

    // lateness bound: exactly at L[K-1] is taken, one tick before is dropped
    expect_trigger(0, 0, local_at(0, 0));
    trigger(0, local_at(0, 0));
    trigger(0, local_at(0, 0) - 40'd1);
    settle(20);
    check("drop_late at the bound", drop_late, 1);
    check_drained("direct path");

    // open interval: triggers wait for marker 2, one with the marker's own count
    heap_every = 4;
    for (int i = 0; i < 3; i++) begin
      trigger(0, local_at(0, 1) + 40'(100 + 4000 * i));
    end
    trigger(0, local_at(0, 2));
    settle(10);
    check("inserts while the interval is open", inserted, 2);
    master_marker(2, MASTER_START + 2 * MASTER_LENGTH + 7);
    channel_marker(0, 2, local_at(0, 2));
    channel_marker(1, 2, local_at(1, 2));
    channel_marker(3, 2, local_at(3, 2));
    for (int i = 0; i < 3; i++) begin
      expect_trigger(0, 1, local_at(0, 1) + 40'(100 + 4000 * i));
    end
    expect_trigger(0, 1, local_at(0, 2));
    settle(100);
    check_drained("open interval");
    check("inserts after the close", inserted, 6);
    check("watermark at the least M[K-1]", int'(watermark == master_time[1]), 1);

    // dead time on channel 1: 100 ticks apart is dropped, 1000 apart is not
    dead_time[24*1 +: 24] = 24'd300;
    stamp = local_at(1, 2) + 40'd1000;
    trigger(1, stamp);
    trigger(1, stamp + 40'd100);
    trigger(1, stamp + 40'd1100);
    master_marker(3, MASTER_START + 3 * MASTER_LENGTH - 5);
    channel_marker(1, 3, local_at(1, 3));
    // late trigger behind the waiting ones, before the slope is stored
    trigger(1, stamp + 40'd2000);
    channel_marker(3, 3, local_at(3, 3));
    expect_trigger(1, 2, stamp);
    expect_trigger(1, 2, stamp + 40'd1100);
    expect_trigger(1, 2, stamp + 40'd2000);
    settle(100);
    check_drained("dead time");
    check("drop_dead_time", drop_dead_time, 1);

    // loss of lock: channel 0 misses marker 3, its waiting triggers are flushed
    for (int i = 0; i < 3; i++) begin
      trigger(0, local_at(0, 2) + 40'(500 * (i + 1)));
    end
    settle(10);
    master_marker(4, MASTER_START + 4 * MASTER_LENGTH);
    settle(20);
    check("drop_flush at the loss", drop_flush, 3);
    check("lock_losses", lock_losses, 1);
    check("lock_status after the loss", int'(lock_status), 32'h000A);
    trigger(0, local_at(0, 3) + 40'd10);
    settle(10);
    check("drop_unlocked", drop_unlocked, 1);

    // pool: 1,025 waiting triggers on channel 3, the last is dropped
    for (int i = 0; i < 1025; i++) begin
      trigger(3, local_at(3, 3) + 40'(5 * i));
    end
    settle(20);
    check("drop_pool", drop_pool, 1);
    channel_marker(1, 4, local_at(1, 4));
    channel_marker(3, 4, local_at(3, 4));
    for (int i = 0; i < 1024; i++) begin
      expect_trigger(3, 3, local_at(3, 3) + 40'(5 * i));
    end
    read_at = cycle;
    while (expected[3].size() != 0 && errors < 20) @(posedge clk);
    $display("note  1024 waiting triggers drained in %0d cycles", cycle - read_at);
    settle(50);
    check_drained("pool drain");

    // master out of sequence: every locked channel loses lock
    master_marker(6, MASTER_START + 5 * MASTER_LENGTH);
    settle(20);
    check("master_errors", master_errors, 1);
    check("lock_losses after the master error", lock_losses, 3);
    check("lock_status after the master error", int'(lock_status), 0);

    // relock channel 0 and hold the heap, so that the closed list is still
    // full when the next interval is appended to it
    master_marker(7, MASTER_START + 6 * MASTER_LENGTH);
    channel_marker(0, 7, local_at(0, 7));
    master_marker(8, MASTER_START + 7 * MASTER_LENGTH);
    channel_marker(0, 8, local_at(0, 8));
    settle(60);
    check("lock_status after relock", int'(lock_status), 32'h0001);
    heap_every = 0;
    for (int i = 1; i <= 10; i++) begin
      trigger(0, local_at(0, 8) + 40'(500 * i));
    end
    master_marker(9, MASTER_START + 8 * MASTER_LENGTH + 3);
    channel_marker(0, 9, local_at(0, 9));
    settle(60);
    trigger(0, local_at(0, 8) + 40'd5500);
    for (int i = 1; i <= 5; i++) begin
      trigger(0, local_at(0, 9) + 40'(300 * i));
    end
    master_marker(10, MASTER_START + 9 * MASTER_LENGTH);
    channel_marker(0, 10, local_at(0, 10));
    for (int i = 1; i <= 10; i++) begin
      expect_trigger(0, 8, local_at(0, 8) + 40'(500 * i));
    end
    expect_trigger(0, 8, local_at(0, 8) + 40'd5500);
    for (int i = 1; i <= 5; i++) begin
      expect_trigger(0, 9, local_at(0, 9) + 40'(300 * i));
    end
    settle(60);
    heap_every = 1;
    settle(100);
    check_drained("appended closed list");

    // the master fails an interval that channel 0 closed ahead of it: the
    // waiting triggers of both intervals are flushed
    trigger(0, local_at(0, 10) + 40'd1000);
    trigger(0, local_at(0, 10) + 40'd2000);
    channel_marker(0, 11, local_at(0, 11));
    trigger(0, local_at(0, 10) + 40'd3000);
    trigger(0, local_at(0, 11) + 40'd100);
    trigger(0, local_at(0, 11) + 40'd200);
    settle(10);
    master_marker(11, MASTER_START + 14 * MASTER_LENGTH);
    settle(100);
    check("drop_flush after a failed interval", drop_flush, 8);
    check("lock_losses after a failed interval", lock_losses, 4);

    // a second marker while the close waits for the master
    master_marker(12, MASTER_START + 15 * MASTER_LENGTH);
    channel_marker(0, 12, local_at(0, 12));
    settle(60);
    check("lock_status after acquisition", int'(lock_status), 32'h0001);
    channel_marker(0, 13, local_at(0, 13));
    channel_marker(0, 13, local_at(0, 13));
    settle(60);
    check("lock_losses after a repeated marker", lock_losses, 5);

    // lock at the master marker, then a disable flushes the open list
    master_marker(13, MASTER_START + 16 * MASTER_LENGTH);
    channel_marker(0, 14, local_at(0, 14));
    master_marker(14, MASTER_START + 17 * MASTER_LENGTH);
    settle(60);
    check("lock_status after a lock at the master", int'(lock_status), 32'h0001);
    trigger(0, local_at(0, 14) + 40'd100);
    trigger(0, local_at(0, 14) + 40'd200);
    settle(10);
    channel_enable[0] = 1'b0;
    settle(10);
    channel_enable[0] = 1'b1;
    settle(10);
    check("drop_flush after a disable", drop_flush, 10);
    check("lock_losses after a disable", lock_losses, 6);

    // channel 2: a short interval restarts the acquisition, an unsteady one
    // ends the lock, and an unpaired marker is ignored
    channel_marker(2, 14, local_at(2, 14));
    master_marker(15, MASTER_START + 18 * MASTER_LENGTH);
    channel_marker(2, 15, local_at(2, 14) + 40'd100);
    master_marker(16, MASTER_START + 19 * MASTER_LENGTH);
    channel_marker(2, 16, local_at(2, 16));
    settle(60);
    check("lock_status after a restarted acquisition", int'(lock_status), 32'h0004);
    master_marker(17, MASTER_START + 20 * MASTER_LENGTH);
    channel_marker(2, 17, local_at(2, 17));
    settle(60);
    check("lock_losses after an unsteady interval", lock_losses, 7);
    channel_marker(2, 19, local_at(2, 18));
    settle(10);
    check("lock_status after an unpaired marker", int'(lock_status), 0);

    // channel 9, in the second marker table, locked and closing ahead of the master
    channel_marker(9, 17, local_at(9, 17));
    master_marker(18, MASTER_START + 21 * MASTER_LENGTH);
    channel_marker(9, 18, local_at(9, 18));
    settle(60);
    check("lock_status of channel 9", int'(lock_status), 32'h0200);
    trigger(9, local_at(9, 18) + 40'd700);
    channel_marker(9, 19, local_at(9, 19));
    trigger(9, local_at(9, 18) + 40'd800);
    master_marker(19, MASTER_START + 22 * MASTER_LENGTH + 11);
    expect_trigger(9, 18, local_at(9, 18) + 40'd700);
    expect_trigger(9, 18, local_at(9, 18) + 40'd800);
    settle(100);
    check_drained("channel 9");

    // intervals of 9,000,000 ticks: channel 9 misses marker 20 and loses
    // lock, channel 10 locks, and the watermark passes its dead-time window
    for (int k = 20; k <= 23; k++) begin
      master_time[k] = master_time[19] + 40'((k - 19) * 9000000);
      local_count[10][k] = local_start(10) + 40'((k - 20) * 9000100);
    end
    channel_marker(10, 20, local_count[10][20]);
    master_marker(20, master_time[20]);
    master_marker(21, master_time[21]);
    channel_marker(10, 21, local_count[10][21]);
    settle(60);
    check("lock_status on long intervals", int'(lock_status), 32'h0400);
    dead_time[24*10 +: 24] = 24'd100;
    expect_trigger(10, 20, local_count[10][20] + 40'd1000);
    trigger(10, local_count[10][20] + 40'd1000);
    master_marker(22, master_time[22]);
    channel_marker(10, 22, local_count[10][22]);
    master_marker(23, master_time[23]);
    channel_marker(10, 23, local_count[10][23]);
    settle(60);
    check_drained("long intervals");
    check("lock_losses at the end", lock_losses, 8);

    // a close ahead of the master with an unsteady length is judged at the
    // master marker, so the triggers in between wait and are then flushed
    stamp = local_count[10][23] + 40'd11000100;
    channel_marker(10, 24, stamp);
    trigger(10, local_count[10][23] + 40'd5000);
    trigger(10, stamp + 40'd10);
    trigger(10, stamp + 40'd20);
    settle(10);
    check("lock_status while the close waits", int'(lock_status), 32'h0400);
    master_marker(24, master_time[23] + 40'd9000000);
    settle(60);
    check("lock_losses after an unsteady close", lock_losses, 9);
    check("drop_flush after an unsteady close", drop_flush, 13);

    // totals
    check("trigger balance", triggers_in,
          inserted + drop_unlocked + drop_late + drop_pool + drop_dead_time + drop_flush);
    check("triggers_in", triggers_in, 1069);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
