module merge_heap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 1023;
  localparam int INIT_CYCLES = 512;
  localparam int CYCLE_LIMIT = 400000;
  localparam int SRAM_LEVELS = 6;
  localparam logic [39:0] START_TIME = 40'hFF_FFFF_C000;

  real         period_ns;
  string       test;
  int          seed;

  logic        clk;
  logic        rst_n;
  logic        init_start;
  logic        init_busy;
  logic        insert_valid;
  logic [39:0] insert_time;
  logic [3:0]  insert_channel;
  logic        insert_ready;
  logic [39:0] watermark;
  logic        watermark_valid;
  logic        release_valid;
  logic [39:0] release_time;
  logic [3:0]  release_channel;
  logic        release_ready;
  logic        drop_late;
  logic        drop_full;
  logic [10:0] occupancy;
  logic        bist_mode;
  logic        bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic [SRAM_LEVELS-1:0] bist_error;

  merge_heap dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .shift_mode      (1'b0),
    .init_start      (init_start),
    .init_busy       (init_busy),
    .insert_valid    (insert_valid),
    .insert_time     (insert_time),
    .insert_channel  (insert_channel),
    .insert_ready    (insert_ready),
    .watermark       (watermark),
    .watermark_valid (watermark_valid),
    .release_valid   (release_valid),
    .release_time    (release_time),
    .release_channel (release_channel),
    .release_ready   (release_ready),
    .drop_late       (drop_late),
    .drop_full       (drop_full),
    .occupancy       (occupancy),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_error      (bist_error)
  );

  // reference queue and counters
  logic [43:0] queue [$];
  int          errors;
  int          cycle;
  int          init_cycle;
  bit          initialized;
  int          last_slot;
  bit          expect_drop_late;
  bit          expect_drop_full;
  logic [39:0] watermark_seen;
  logic        watermark_seen_valid;
  logic [39:0] last_released;
  bit          released_any;
  int          releases;
  int          replaces;
  int          inserts;
  int          late_drops;
  int          full_drops;
  int          first_replace_cycle;
  int          last_replace_cycle;
  int          replace_run;
  int          most_held;

  // stimulus settings, changed by the test sequence
  int          insert_percent;
  int          ready_percent;
  int          late_percent;
  int          spread;
  int          watermark_step;
  bit          watermark_hold;
  bit          fixed_time;
  logic [39:0] insert_base;
  bit          pending;
  logic [39:0] pending_time;
  logic [3:0]  pending_channel;

  function automatic bit earlier(logic [39:0] a, logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  function automatic int least_index();
    int best;
    best = 0;
    for (int i = 1; i < queue.size(); i++) begin
      if (earlier(queue[i][39:0], queue[best][39:0])) begin
        best = i;
      end
    end
    return best;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.474;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // checks at every edge
  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      initialized = 1'b0;
      released_any = 1'b0;
      last_slot = 0;
      expect_drop_late = 1'b0;
      expect_drop_full = 1'b0;
    end else begin
      cycle++;

      if (drop_late !== expect_drop_late) begin
        fail($sformatf("drop_late %b, expected %b", drop_late, expect_drop_late));
      end
      if (drop_full !== expect_drop_full) begin
        fail($sformatf("drop_full %b, expected %b", drop_full, expect_drop_full));
      end
      expect_drop_late = 1'b0;
      expect_drop_full = 1'b0;

      if (init_busy !== ~(initialized && (cycle - init_cycle > INIT_CYCLES))) begin
        fail($sformatf("init_busy %b", init_busy));
      end

      if (init_start) begin
        if (insert_ready || release_valid) begin
          fail("transfer offered in the cycle of init_start");
        end
        queue.delete();
        released_any = 1'b0;
        initialized = 1'b1;
        init_cycle = cycle;
        last_slot = 0;
      end else if (insert_ready) begin
        check_slot();
      end else if (release_valid) begin
        fail("release_valid outside a slot");
      end

      watermark_seen = watermark;
      watermark_seen_valid = watermark_valid;

      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: cycle limit reached");
        finish_bench();
      end
    end
  end

  task automatic check_slot();
    int          index;
    bit          releasable;
    bit          release_taken;
    bit          late;
    logic [43:0] least;

    if (init_busy) begin
      fail("insert_ready during initialization");
    end
    if (last_slot != 0 && cycle - last_slot != 4) begin
      fail($sformatf("slot spacing %0d", cycle - last_slot));
    end
    last_slot = cycle;

    if (queue.size() > most_held) begin
      most_held = queue.size();
    end
    if (occupancy !== 11'(queue.size())) begin
      fail($sformatf("occupancy %0d, expected %0d", occupancy, queue.size()));
    end

    releasable = 1'b0;
    index = 0;
    if (queue.size() > 0) begin
      index = least_index();
      least = queue[index];
      releasable = watermark_seen_valid && earlier(least[39:0], watermark_seen);
    end

    // a ready insert goes alone while the heap holds fewer than 64 records
    if (insert_valid && queue.size() < 64) begin
      releasable = 1'b0;
    end
    if (release_valid !== releasable) begin
      fail($sformatf("release_valid %b, expected %b", release_valid, releasable));
    end

    release_taken = release_valid && release_ready;
    if (release_taken) begin
      if (release_time !== least[39:0]) begin
        fail($sformatf("released %h, least is %h", release_time, least[39:0]));
      end else begin
        index = -1;
        foreach (queue[i]) begin
          if (index < 0 && queue[i] == {release_channel, release_time}) begin
            index = i;
          end
        end
        if (index < 0) begin
          fail($sformatf("released record %h/%h was never inserted", release_channel, release_time));
        end else begin
          queue.delete(index);
        end
      end
      if (released_any && earlier(release_time, last_released)) begin
        fail("released sequence out of order");
      end
      last_released = release_time;
      released_any = 1'b1;
      releases++;
    end

    if (insert_valid) begin
      late = watermark_seen_valid && earlier(insert_time, watermark_seen);
      if (late) begin
        expect_drop_late = 1'b1;
        late_drops++;
      end else if (!release_taken && queue.size() >= CAPACITY) begin
        expect_drop_full = 1'b1;
        full_drops++;
      end else begin
        queue.push_back({insert_channel, insert_time});
        inserts++;
      end
    end

    // back-to-back replaces
    if (release_taken && insert_valid && !late) begin
      replaces++;
      if (replace_run == 0) begin
        first_replace_cycle = cycle;
      end
      replace_run++;
      last_replace_cycle = cycle;
    end
  endtask

  // stimulus, driven after each edge
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      insert_valid <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      if (pending && insert_valid && insert_ready) begin
        pending = 1'b0;
      end
      if (!pending && $urandom_range(99) < insert_percent) begin
        pending = 1'b1;
        pending_channel = 4'($urandom_range(15));
        if (fixed_time) begin
          pending_time = insert_base;
        end else if ($urandom_range(99) < late_percent) begin
          pending_time = watermark - 40'($urandom_range(1, 50));
        end else begin
          pending_time = insert_base + 40'($urandom_range(spread));
        end
      end
      insert_valid <= pending;
      insert_time <= pending_time;
      insert_channel <= pending_channel;
      release_ready <= $urandom_range(99) < ready_percent;

      if (!watermark_hold) begin
        watermark <= watermark + 40'($urandom_range(watermark_step));
        insert_base <= insert_base + 40'($urandom_range(watermark_step));
        if (earlier(insert_base, watermark)) begin
          insert_base <= watermark;
        end
      end
    end
  end

  task automatic finish_bench();
    $display("inserts %0d releases %0d replaces %0d late drops %0d full drops %0d most held %0d",
             inserts, releases, replaces, late_drops, full_drops, most_held);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "merge_heap_tb failed");
    end
  endtask

  // the sequence changes inputs at falling edges only
  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic quiet();
    insert_percent = 0;
    ready_percent = 0;
    late_percent = 0;
    watermark_hold = 1'b1;
    fixed_time = 1'b0;
    settle(40);
  endtask

  task automatic pulse_init();
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
  endtask

  task automatic initialize();
    pulse_init();
    settle(2);
    wait_for_ready();
  endtask

  task automatic wait_for_ready();
    int count;
    count = 0;
    while (init_busy && count < 2 * INIT_CYCLES) begin
      @(negedge clk);
      count++;
    end
    if (init_busy) begin
      fail("initialization did not end");
    end
    settle(8);
  endtask

  task automatic wait_for_size(int size);
    int count;
    count = 0;
    while (queue.size() != size && count < 20 * CAPACITY) begin
      @(negedge clk);
      count++;
    end
    if (queue.size() != size) begin
      fail($sformatf("heap holds %0d records, expected %0d", queue.size(), size));
    end
  endtask

  task automatic drain();
    watermark_valid = 1'b1;
    watermark = insert_base + 40'h10_0000;
    insert_percent = 0;
    ready_percent = 100;
    wait_for_size(0);
    settle(40);
    if (occupancy != 0) begin
      fail($sformatf("occupancy %0d after drain", occupancy));
    end
    quiet();
    insert_base = watermark;
  endtask

  task automatic fill(int count, bit equal);
    watermark_valid = 1'b0;
    watermark_hold = 1'b1;
    fixed_time = equal;
    spread = 4000;
    ready_percent = 0;
    insert_percent = 100;
    wait_for_size(count);
    insert_percent = 0;
    settle(40);
  endtask

  // random inserts and releases, with some late records
  task automatic run_random(int cycles);
    watermark_valid = 1'b1;
    watermark_hold = 1'b0;
    watermark_step = 3;
    spread = 9000;
    late_percent = 5;
    insert_percent = 70;
    ready_percent = 75;
    settle(cycles);
    insert_percent = 100;
    ready_percent = 100;
    settle(cycles / 2);
    insert_percent = 30;
    ready_percent = 40;
    settle(cycles / 2);
    drain();
  endtask

  // back-to-back replaces that each sink a record from the root
  task automatic run_spine();
    real per_segment;

    fill(CAPACITY, 1'b1);
    watermark = insert_base + 40'd1;
    watermark_valid = 1'b1;
    insert_base = insert_base + 40'd1;
    settle(4);
    replace_run = 0;
    ready_percent = 100;
    insert_percent = 100;
    settle(4 * CAPACITY + 8);
    insert_percent = 0;
    per_segment = real'(last_replace_cycle - first_replace_cycle) / real'(replace_run - 1);
    $display("replaces in a row %0d", replace_run);
    $display("FIGURE core_cycles_per_segment %0.3f", per_segment);
    if (replace_run < CAPACITY || per_segment > 4.0) begin
      fail("replace run shorter or slower than one every four cycles");
    end
    drain();

    // distinct times, each new record larger than all others
    fill(600, 1'b0);
    watermark = insert_base + 40'd5000;
    watermark_valid = 1'b1;
    insert_base = insert_base + 40'd6000;
    spread = 0;
    watermark_hold = 1'b1;
    ready_percent = 100;
    insert_percent = 100;
    settle(1200);
    insert_percent = 0;
    drain();
  endtask

  // a full heap drops inserts unless the root can leave
  task automatic run_full();
    fill(CAPACITY, 1'b0);
    if (occupancy != CAPACITY) begin
      fail($sformatf("occupancy %0d when full", occupancy));
    end
    insert_percent = 100;
    settle(40);
    if (full_drops < 5) begin
      fail("no full drops");
    end
    watermark = insert_base + 40'd1000;
    watermark_valid = 1'b1;
    insert_base = insert_base + 40'd5000;
    ready_percent = 60;
    settle(2000);
    insert_percent = 0;
    drain();
  endtask

  // records leave only below a valid watermark
  task automatic run_watermark();
    int before_count;

    fill(300, 1'b0);
    before_count = releases;
    watermark = insert_base + 40'd5000;
    watermark_valid = 1'b0;
    ready_percent = 100;
    insert_percent = 100;
    settle(100);
    insert_percent = 0;
    settle(100);
    if (releases != before_count) begin
      fail("released without a valid watermark");
    end
    watermark = insert_base + 40'd2000;
    watermark_valid = 1'b1;
    settle(2000);
    foreach (queue[i]) begin
      if (earlier(queue[i][39:0], watermark)) begin
        fail("record below the watermark held back");
      end
    end
    before_count = queue.size();
    late_percent = 100;
    insert_percent = 100;
    settle(200);
    insert_percent = 0;
    late_percent = 0;
    if (queue.size() != before_count) begin
      fail("late record inserted");
    end
    drain();
  endtask

  // initialization over a heap in mid-traffic
  task automatic run_init();
    watermark_valid = 1'b1;
    watermark_hold = 1'b0;
    watermark_step = 1;
    spread = 3000;
    for (int offset = 0; offset < 4; offset++) begin
      watermark_hold = 1'b0;
      insert_percent = 100;
      ready_percent = 30;
      settle(600);
      watermark_hold = 1'b1;
      watermark = insert_base + 40'h10_0000;
      @(negedge clk iff insert_ready);
      repeat (offset + 4) @(negedge clk);
      pulse_init();
      settle(2);
      insert_percent = 0;
      wait_for_ready();
      ready_percent = 100;
      settle(40);
      if (occupancy != 0 || release_valid) begin
        fail("heap not empty after initialization");
      end
      insert_base = watermark;
    end
    quiet();
    run_random(1000);

    // core reset in mid-traffic, then initialization
    insert_percent = 100;
    ready_percent = 50;
    watermark_hold = 1'b0;
    settle(800 + $urandom_range(3));
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    settle(20);
    if (!init_busy || insert_ready || release_valid || occupancy !== '0) begin
      fail("heap offered transfers after reset");
    end
    watermark_hold = 1'b1;
    watermark = insert_base + 40'h10_0000;
    initialize();
    settle(40);
    if (occupancy != 0) begin
      fail("heap not empty after reset and initialization");
    end
    quiet();
    insert_base = watermark;
    run_random(600);
  endtask

  // BIST bus reaches every SRAM, level 9 in the top bit
  function automatic logic [SRAM_LEVELS-1:0] bist_mask(int address);
    int level;
    int depth;
    for (int i = 0; i < SRAM_LEVELS; i++) begin
      level = 10 - SRAM_LEVELS + i;
      depth = level <= 6 ? 64 : (level <= 8 ? 256 : 512);
      bist_mask[i] = address < depth;
    end
  endfunction

  task automatic bist_probe(logic [8:0] address);
    logic [SRAM_LEVELS-1:0] expected;
    expected = bist_mask(address);
    bist_enable = 1'b1;
    bist_write = 1'b1;
    bist_data = 1'b0;
    bist_address = address;
    @(negedge clk);
    bist_write = 1'b0;
    @(negedge clk);
    bist_enable = 1'b0;
    @(negedge clk);
    bist_check = 1'b1;
    bist_data = 1'b1;
    @(posedge clk);
    if (bist_error !== expected) begin
      fail($sformatf("bist_error %b at address %0d, expected %b", bist_error, address, expected));
    end
    @(negedge clk);
    bist_check = 1'b0;
  endtask

  task automatic run_bist();
    bist_mode = 1'b1;
    bist_probe(9'd5);
    bist_probe(9'd100);
    bist_probe(9'd300);
    bist_mode = 1'b0;
    initialize();
    run_random(600);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst_n = 1'b1;
    watermark = START_TIME;
    watermark_valid = 1'b0;
    insert_base = START_TIME;
    insert_time = '0;
    insert_channel = '0;
    bist_mode = 1'b0;
    bist_enable = 1'b0;
    bist_write = 1'b0;
    bist_address = '0;
    bist_data = 1'b0;
    bist_check = 1'b0;
    init_start = 1'b0;
    quiet_settings();
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // no transfer before the first initialization
    settle(20);
    if (!init_busy || insert_ready || release_valid || occupancy !== '0) begin
      fail("heap offered transfers before initialization");
    end
    initialize();

    if (test == "random" || test == "all") begin
      run_random(3000);
    end
    if (test == "spine" || test == "all") begin
      run_spine();
    end
    if (test == "full" || test == "all") begin
      run_full();
    end
    if (test == "watermark" || test == "all") begin
      run_watermark();
    end
    if (test == "init" || test == "all") begin
      run_init();
    end
    if (test == "bist" || test == "all") begin
      run_bist();
    end
    finish_bench();
  end

  task automatic quiet_settings();
    insert_percent = 0;
    ready_percent = 0;
    late_percent = 0;
    spread = 1000;
    watermark_step = 2;
    watermark_hold = 1'b1;
    fixed_time = 1'b0;
  endtask

endmodule
