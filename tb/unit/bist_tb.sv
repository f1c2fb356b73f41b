`timescale 1ns/1ps

module bist_tb;

  logic        clk = 1'b0;
  logic        pin_n = 1'b1;
  logic        rst_n;
  logic        bist_en = 1'b0;
  logic        bist_start;
  logic        init_start;
  logic        ready;
  logic        heap_init_busy = 1'b0;
  logic        trigger_init_busy = 1'b0;

  logic        bist_mode;
  logic        bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic [2:0]  bist_error;
  logic        done;
  logic        fail;
  logic [2:0]  fail_flags;
  logic [63:0] unused_read [3];

  int          cycle = 0;
  int          release_cycle = 0;
  int          ready_cycle = 0;
  int          init_cycle = 0;
  int          init_starts = 0;
  int          bist_cycles = 0;
  int          errors = 0;
  int          init_remaining = 0;

  reset_sync u_reset (.clk(clk), .rst_n(pin_n), .test_mode(1'b0), .rst_n_sync(rst_n));

  core_control u_core_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_en           (bist_en),
    .bist_done         (done),
    .heap_init_busy    (heap_init_busy),
    .trigger_init_busy (trigger_init_busy),
    .bist_start        (bist_start),
    .init_start        (init_start),
    .ready             (ready)
  );

  mbist #(.FLAG_COUNT(3)) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_mode   (1'b0),
    .start        (bist_start),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error),
    .done         (done),
    .fail         (fail),
    .fail_flags   (fail_flags)
  );

  sram_512x64 u_sram_512 (
    .clk (clk), .shift_mode (1'b0), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (64'd0),
    .read_data (unused_read[0]), .bist_mode (bist_mode), .bist_enable (bist_enable), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_check (bist_check), .bist_error (bist_error[0])
  );

  sram_256x64 u_sram_256 (
    .clk (clk), .shift_mode (1'b0), .enable (1'b0), .write (1'b0), .address (8'd0), .write_data (64'd0),
    .read_data (unused_read[1]), .bist_mode (bist_mode), .bist_enable (bist_enable), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_check (bist_check), .bist_error (bist_error[1])
  );

  sram_64x64 u_sram_64 (
    .clk (clk), .shift_mode (1'b0), .enable (1'b0), .write (1'b0), .address (6'd0), .write_data (64'd0),
    .read_data (unused_read[2]), .bist_mode (bist_mode), .bist_enable (bist_enable), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_check (bist_check), .bist_error (bist_error[2])
  );

  initial forever #4.237 clk = ~clk;

  // initialization of the heap and the trigger path, 512 cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && bist_mode) begin
      bist_cycles <= bist_cycles + 1;
    end
    if (rst_n && init_start) begin
      init_starts <= init_starts + 1;
      init_cycle <= cycle;
      init_remaining <= 512;
      heap_init_busy <= 1'b1;
      trigger_init_busy <= 1'b1;
    end else if (init_remaining > 1) begin
      init_remaining <= init_remaining - 1;
    end else if (init_remaining == 1) begin
      init_remaining <= 0;
      heap_init_busy <= 1'b0;
      trigger_init_busy <= 1'b0;
    end
    if (rst_n && ready && ready_cycle == 0) begin
      ready_cycle <= cycle;
    end
    if (rst_n && init_start && bist_mode) begin
      $display("BENCH FAIL: initialization started during BIST");
      errors++;
    end
  end

  task automatic run(bit with_bist, int stuck_memory, int limit, string what);
    pin_n = 1'b0;
    bist_en = with_bist;
    ready_cycle = 0;
    init_starts = 0;
    bist_cycles = 0;
    if (stuck_memory == 0) force u_sram_512.read_data[17] = 1'b0;
    if (stuck_memory == 1) force u_sram_256.read_data[63] = 1'b1;
    if (stuck_memory == 2) force u_sram_64.read_data[0] = 1'b1;
    repeat (60) @(posedge clk);
    #1;
    pin_n = 1'b1;
    release_cycle = cycle;
    repeat (limit + 20) @(posedge clk);
    #1;
    if (ready_cycle == 0 || ready_cycle - release_cycle > limit) begin
      $display("BENCH FAIL: %s: not ready within %0d cycles", what, limit);
      errors++;
    end
    if (init_starts != 1) begin
      $display("BENCH FAIL: %s: %0d initialization starts", what, init_starts);
      errors++;
    end
    if (with_bist && (!done || fail != (stuck_memory >= 0) || fail_flags != (stuck_memory >= 0 ? 3'(1 << stuck_memory) : 3'd0))) begin
      $display("BENCH FAIL: %s: done %b, fail %b, flags %b", what, done, fail, fail_flags);
      errors++;
    end
    if (!with_bist && (done || fail || bist_cycles != 0)) begin
      $display("BENCH FAIL: %s: BIST ran without bist_en", what);
      errors++;
    end
    $display("bist_tb: %s: ready %0d cycles after the reset pin, %0d cycles in BIST, flags %b", what, ready_cycle - release_cycle, bist_cycles, fail_flags);
    release u_sram_512.read_data[17];
    release u_sram_256.read_data[63];
    release u_sram_64.read_data[0];
    pin_n = 1'b0;
    @(posedge clk);
    #1;
  endtask

  initial begin
    #1;
    run(1'b0, -1, 520, "no BIST");
    run(1'b1, -1, 5800, "BIST, good memories");
    run(1'b1, 0, 5800, "BIST, 512x64 bit stuck at 0");
    run(1'b1, 1, 5800, "BIST, 256x64 bit stuck at 1");
    run(1'b1, 2, 5800, "BIST, 64x64 bit stuck at 1");
    run(1'b0, -1, 520, "no BIST after BIST");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
