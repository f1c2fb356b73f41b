`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.474;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_MINIMUM = 500.0;
  localparam realtime RUN_TIME = 12000.0;
  localparam realtime ALONE_TIME = 3000.0;

  // outputs are judged from this many cycles of their clock after release
  localparam int SETTLE_CYCLES = 8;

  logic core_clk = 0;
  logic link_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic ring_rst_n = 0;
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
    .bist_en        (1'b0),
    .link_in_valid  (1'b0),
    .link_in_data   (16'h0000),
    .ring_in        (1'b0),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_clk   (link_out_clk),
    .ring_out       (ring_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // clocks with unrelated phases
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

  bit link_judged = 0;
  bit ring_judged = 0;
  int link_faults = 0;
  int ring_faults = 0;

  task automatic note_fault(string name, string value);
    if (link_faults + ring_faults < 10) begin
      $display("report: %s %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // every change is judged once its time step has settled
  always @(link_out_valid or link_out_clk) begin
    #0.001;
    if (link_judged) begin
      if ($isunknown(link_out_valid)) begin
        note_fault("link_out_valid", $sformatf("%b", link_out_valid));
        link_faults++;
      end
      if ($isunknown(link_out_clk)) begin
        note_fault("link_out_clk", $sformatf("%b", link_out_clk));
        link_faults++;
      end
    end
  end

  always @(ring_out or bist_done or bist_fail) begin
    #0.001;
    if (ring_judged) begin
      if ($isunknown(ring_out)) begin
        note_fault("ring_out", $sformatf("%b", ring_out));
        ring_faults++;
      end
      if ($isunknown(bist_done)) begin
        note_fault("bist_done", $sformatf("%b", bist_done));
        ring_faults++;
      end
      if ($isunknown(bist_fail)) begin
        note_fault("bist_fail", $sformatf("%b", bist_fail));
        ring_faults++;
      end
    end
  end

  initial begin
    realtime release_time;

    #(RESET_MINIMUM);
    core_rst_n = 1;
    link_rst_n = 1;
    ring_rst_n = 1;
    release_time = $realtime;

    // the link outputs settle first, then the ring outputs
    #(SETTLE_CYCLES * LINK_PERIOD);
    link_judged = 1;
    if ($isunknown({link_out_valid, link_out_clk})) begin
      note_fault("link_out_valid, link_out_clk", $sformatf("%b", {link_out_valid, link_out_clk}));
      link_faults++;
    end
    #(SETTLE_CYCLES * RING_PERIOD - SETTLE_CYCLES * LINK_PERIOD);
    ring_judged = 1;
    if ($isunknown({ring_out, bist_done, bist_fail})) begin
      note_fault("ring_out, bist_done, bist_fail", $sformatf("%b", {ring_out, bist_done, bist_fail}));
      ring_faults++;
    end

    #(RUN_TIME);

    // each reset alone, the outputs still judged
    core_rst_n = 0;
    #(RESET_MINIMUM);
    core_rst_n = 1;
    #(ALONE_TIME);
    link_rst_n = 0;
    #(RESET_MINIMUM);
    link_rst_n = 1;
    #(ALONE_TIME);
    ring_rst_n = 0;
    #(RESET_MINIMUM);
    ring_rst_n = 1;
    #(ALONE_TIME);

    $display("report: resets low for %0.0f ns, released together at %0.3f ns", RESET_MINIMUM, release_time);
    $display("report: then core, link and ring reset alone, each low for %0.0f ns and followed by %0.0f ns",
             RESET_MINIMUM, ALONE_TIME);
    $display("report: link_out_valid, link_out_clk judged from %0.0f ns on, %0d unknown",
             release_time + SETTLE_CYCLES * LINK_PERIOD, link_faults);
    $display("report: ring_out, bist_done, bist_fail judged from %0.0f ns on, %0d unknown",
             release_time + SETTLE_CYCLES * RING_PERIOD, ring_faults);
    $display("report: ran to %0.0f ns, pins at the end: valid %b clk %b ring_out %b done %b fail %b",
             $realtime, link_out_valid, link_out_clk, ring_out, bist_done, bist_fail);
    if (link_faults + ring_faults > 0) begin
      $display("RESULT FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
