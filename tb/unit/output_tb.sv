`timescale 1ns/1ps

module output_tb;

  logic        link_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_pin_n = 1'b1;
  logic        core_pin_n = 1'b1;
  logic        link_rst_n;
  logic        core_rst_n;

  logic        release_valid = 1'b0;
  logic [43:0] release_record = 44'd0;
  logic        release_full;
  logic        fifo_valid;
  logic [43:0] fifo_data;
  logic        fifo_read;
  logic        link_out_valid;
  logic [15:0] link_out_data;

  logic [47:0] expected [$];
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          run_beats = 0;
  int          full_runs = 0;
  int          offer_chance = 100;
  bit          lost_allowed = 1'b0;
  logic [47:0] assembling;

  reset_sync u_link_reset (.clk(link_clk), .rst_n(link_pin_n), .test_mode(1'b0), .rst_n_sync(link_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(core_pin_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));

  async_fifo #(.WIDTH(44)) u_fifo (
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_enable (release_valid),
    .write_data   (release_record),
    .write_full   (release_full),
    .write_fill   (),
    .write_open   (),
    .read_clk     (link_clk),
    .read_rst_n   (link_rst_n),
    .read_enable  (fifo_read),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data),
    .read_open    ()
  );

  link_tx dut (
    .clk            (link_clk),
    .rst_n          (link_rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data)
  );

  initial forever #5.0 link_clk = ~link_clk;
  initial begin
    #2.2;
    forever #4.237 core_clk = ~core_clk;
  end

  // core side: releases taken while the FIFO has room
  always @(posedge core_clk) begin
    if (core_rst_n && release_valid && !release_full) begin
      expected.push_back({2'b01, release_record[43:40], 2'b00, release_record[39:0]});
      sent++;
    end
    #0.5;
    if (!(release_valid && release_full)) begin
      release_valid = ($urandom % 100) < offer_chance;
      release_record = {$urandom, $urandom};
    end
  end

  // link side: three beats a record, a gap after at most eight records
  always @(posedge link_clk) begin
    if (link_rst_n) begin
      if (!link_out_valid) begin
        if (link_out_data !== 16'd0) begin
          $display("BENCH FAIL: data %h while valid is low", link_out_data);
          errors++;
        end
        if (run_beats % 3 != 0) begin
          $display("BENCH FAIL: gap after %0d beats", run_beats);
          errors++;
        end
        if (run_beats == 24) begin
          full_runs++;
        end
        run_beats = 0;
      end else begin
        assembling = {assembling[31:0], link_out_data};
        run_beats++;
        if (run_beats > 24) begin
          $display("BENCH FAIL: more than eight records without a gap");
          errors++;
        end
        if (run_beats % 3 == 0) begin
          received++;
          while (lost_allowed && expected.size() > 0 && expected[0] != assembling) begin
            void'(expected.pop_front());
          end
          if (expected.size() == 0 || expected[0] != assembling) begin
            $display("BENCH FAIL: record %h, expected %h", assembling, expected.size() ? expected[0] : 48'd0);
            errors++;
          end else begin
            void'(expected.pop_front());
          end
          lost_allowed = 1'b0;
        end
      end
    end else begin
      run_beats = 0;
      if ($time > 100 && (link_out_valid !== 1'b0 || link_out_data !== 16'd0)) begin
        $display("BENCH FAIL: output not idle in link reset at %0t", $time);
        errors++;
      end
    end
  end

  initial begin
    #1;
    link_pin_n = 1'b0;
    core_pin_n = 1'b0;
    #600;
    link_pin_n = 1'b1;
    core_pin_n = 1'b1;

    // saturated: exactly eight records between gaps
    #20000;
    if (full_runs < 50) begin
      $display("BENCH FAIL: only %0d full runs of eight records", full_runs);
      errors++;
    end

    // sparse traffic
    offer_chance = 10;
    #20000;

    // link reset: the core side reads full, records in the FIFO are lost
    offer_chance = 100;
    #2000;
    link_pin_n = 1'b0;
    #100;
    if (!release_full) begin
      $display("BENCH FAIL: output FIFO not full during a link reset");
      errors++;
    end
    #500;
    expected.delete();
    lost_allowed = 1'b1;
    link_pin_n = 1'b1;
    #10000;

    // core reset: the output idles
    core_pin_n = 1'b0;
    #600;
    expected.delete();
    if (link_out_valid !== 1'b0) begin
      $display("BENCH FAIL: output not idle in core reset");
      errors++;
    end
    core_pin_n = 1'b1;
    #10000;

    offer_chance = 0;
    #1000;
    if (expected.size() != 0) begin
      $display("BENCH FAIL: %0d records not sent", expected.size());
      errors++;
    end
    $display("output_tb: %0d records released, %0d sent, %0d full runs", sent, received, full_runs);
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
