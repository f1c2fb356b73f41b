`timescale 1ns/1ps

module bist_gate_tb;

  localparam realtime CORE_PERIOD = 8.474;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_MINIMUM = 500.0;
  localparam realtime DONE_DEADLINE = 150000.0;
  localparam int MIN_CYCLES = 4700;
  localparam int MAX_CYCLES = 6300;
  localparam int INIT_CYCLES = 600;

  localparam bit [7:0] ADDRESS_STATUS = 8'h01;
  localparam bit [7:0] ADDRESS_BIST_FAIL_FLAGS = 8'h04;

  logic core_clk = 0;
  logic link_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic ring_rst_n = 0;
  logic bist_en = 1;
  logic ring_in = 0;
  wire [15:0] link_out_data;
  wire link_out_valid;
  wire link_out_clk;
  wire ring_out;
  wire bist_done;
  wire bist_fail;

  minorca_chip dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .bist_en        (bist_en),
    .link_in_valid  (1'b0),
    .link_in_data   (16'h0000),
    .ring_in        (ring_in),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_clk   (link_out_clk),
    .ring_out       (ring_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #3.7;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end
  initial begin
    #21.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 10) $display("report: %s at %0.1f ns", text, $realtime);
  endfunction

  // ring pins, sampled on the falling edge once the ring is out of reset
  bit ring_judged = 0;
  always @(negedge ring_clk) begin
    if (ring_judged && $isunknown({ring_out, bist_done, bist_fail})) begin
      fault($sformatf("ring_out %b bist_done %b bist_fail %b", ring_out, bist_done, bist_fail));
    end
  end

  // one read through the ring, hop 0, answered 60 cycles after the start bit
  task automatic read_register(input bit [7:0] address, output logic [31:0] value, output logic [1:0] status);
    logic [51:0] frame;
    bit returned;
    frame = {1'b1, 8'd0, 1'b0, address, 32'd0, 2'b00};
    @(posedge ring_clk);
    #20.0;
    for (int index = 51; index >= 0; index--) begin
      ring_in = frame[index];
      @(posedge ring_clk);
      #20.0;
    end
    ring_in = 0;

    returned = 0;
    for (int cycle = 0; cycle < 120 && !returned; cycle++) begin
      @(negedge ring_clk);
      returned = ring_out === 1'b1;
    end
    value = 'x;
    status = 'x;
    if (!returned) return;
    for (int index = 50; index >= 0; index--) begin
      @(negedge ring_clk);
      frame[index] = ring_out;
    end
    value = frame[33:2];
    status = frame[1:0];
  endtask

  task automatic expect_register(input string name, input bit [7:0] address, input bit [31:0] want);
    logic [31:0] value;
    logic [1:0] status;
    read_register(address, value, status);
    if (status !== 2'b01) begin
      fault($sformatf("%s read answered with status %b", name, status));
    end else if (value !== want) begin
      fault($sformatf("%s reads %h, not %h", name, value, want));
    end else begin
      $display("report: %s reads %h", name, value);
    end
  endtask

  initial begin
    realtime release_time;
    realtime done_time;
    int cycles;

    // memory BIST from reset release
    #(RESET_MINIMUM);
    core_rst_n = 1;
    link_rst_n = 1;
    ring_rst_n = 1;
    release_time = $realtime;
    #(8 * RING_PERIOD);
    ring_judged = 1;

    while (bist_done !== 1'b1 && $realtime < release_time + DONE_DEADLINE) begin
      @(negedge ring_clk);
    end
    if (bist_done !== 1'b1) begin
      $display("report: bist_done is %b %0.0f ns after release", bist_done, DONE_DEADLINE);
      $display("RESULT FAIL");
      $error("no bist_done");
      $finish;
    end
    done_time = $realtime;
    cycles = int'((done_time - release_time) / CORE_PERIOD);
    $display("report: bist_done after %0d core cycles, bist_fail %b", cycles, bist_fail);
    if (cycles < MIN_CYCLES || cycles > MAX_CYCLES) begin
      fault($sformatf("BIST took %0d core cycles, outside %0d to %0d", cycles, MIN_CYCLES, MAX_CYCLES));
    end
    if (bist_fail !== 1'b0) fault($sformatf("bist_fail is %b at bist_done", bist_fail));

    // result in the registers once the initialization is over
    #(INIT_CYCLES * CORE_PERIOD);
    expect_register("STATUS", ADDRESS_STATUS, 32'h3);
    expect_register("BIST_FAIL_FLAGS", ADDRESS_BIST_FAIL_FLAGS, 32'h0);

    // the pins and STATUS hold once bist_en is low
    bist_en = 0;
    #(20 * RING_PERIOD);
    expect_register("STATUS after bist_en fell", ADDRESS_STATUS, 32'h3);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      fault($sformatf("bist_done %b bist_fail %b after bist_en fell", bist_done, bist_fail));
    end

    $display("report: ran to %0.0f ns", $realtime);
    if (faults > 0) begin
      $display("RESULT FAIL");
      $error("memory BIST failed");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
