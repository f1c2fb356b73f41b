`timescale 1ns/1ps

module framing_tb;

  logic        link_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_pin_n = 1'b1;
  logic        core_pin_n = 1'b1;
  logic        link_rst_n;
  logic        core_rst_n;
  logic        link_in_valid = 1'b0;
  logic [15:0] link_in_data = 16'd0;
  logic        core_ready = 1'b0;
  logic        bist_en = 1'b0;

  logic        fifo_open;
  logic [4:0]  fifo_fill;
  logic        fifo_write;
  logic [47:0] fifo_data;
  logic [15:0] framing_errors_gray;
  logic [15:0] drop_overflow_gray;
  logic        record_valid;
  logic [47:0] record_data;
  logic        record_read;

  // reference model of the framing
  bit          model_in_step = 1'b0;
  int          model_beat = 0;
  int          model_run = 0;
  logic [15:0] model_beats [3];
  int          model_framing = 0;
  int          model_overflow = 0;
  int          model_fill = 0;
  bit          model_stalled = 1'b0;
  bit          model_blocked = 1'b1;
  int          edges_since_release = 0;
  bit          link_in_reset = 1'b1;

  logic [47:0] expected [$];
  bit          optional [$];
  int          errors = 0;
  int          delivered = 0;
  bit          reading = 1'b1;
  logic [15:0] previous_framing = 16'd0;
  logic [15:0] previous_overflow = 16'd0;

  reset_sync u_link_reset (.clk(link_clk), .rst_n(link_pin_n), .test_mode(1'b0), .rst_n_sync(link_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(core_pin_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));

  link_rx dut (
    .clk                 (link_clk),
    .rst_n               (link_rst_n),
    .link_in_valid       (link_in_valid),
    .link_in_data        (link_in_data),
    .core_ready          (core_ready),
    .bist_en             (bist_en),
    .fifo_open           (fifo_open),
    .fifo_fill           (fifo_fill),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_data),
    .framing_errors_gray (framing_errors_gray),
    .drop_overflow_gray  (drop_overflow_gray)
  );

  async_fifo #(.WIDTH(48)) u_fifo (
    .write_clk    (link_clk),
    .write_rst_n  (link_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_data),
    .write_full   (),
    .write_fill   (fifo_fill),
    .write_open   (fifo_open),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (record_read),
    .read_valid   (record_valid),
    .read_data    (record_data),
    .read_open    ()
  );

  initial forever #5.0 link_clk = ~link_clk;
  initial begin
    #1.3;
    forever #4.237 core_clk = ~core_clk;
  end

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // core side reader
  assign record_read = reading;

  always @(posedge core_clk) begin
    if (core_rst_n && record_valid && record_read) begin
      delivered++;
      while (expected.size() > 0 && expected[0] != record_data && optional[0]) begin
        void'(expected.pop_front());
        void'(optional.pop_front());
      end
      if (expected.size() == 0) begin
        $display("BENCH FAIL: unexpected record %h at %0t", record_data, $time);
        errors++;
      end else if (expected[0] != record_data) begin
        $display("BENCH FAIL: record %h, expected %h at %0t", record_data, expected[0], $time);
        errors++;
        void'(expected.pop_front());
        void'(optional.pop_front());
      end else begin
        void'(expected.pop_front());
        void'(optional.pop_front());
      end
    end
  end

  // one pin sample as the specification's framing sees it
  task automatic model_sample(bit valid, logic [15:0] data);
    logic [47:0] record;
    bit          trigger;
    if (link_in_reset || edges_since_release < 3 || model_blocked) begin
      model_in_step = 1'b0;
      model_beat = 0;
      model_run = 0;
      return;
    end
    if (!valid) begin
      if (model_in_step && model_beat != 0) begin
        model_framing++;
      end
      model_in_step = 1'b1;
      model_beat = 0;
      model_run = 0;
    end else if (!model_in_step) begin
      model_beat = 0;
    end else if (model_beat == 0 && model_run == 8) begin
      model_framing++;
      model_in_step = 1'b0;
    end else begin
      model_beats[model_beat] = data;
      if (model_beat < 2) begin
        model_beat++;
      end else begin
        model_beat = 0;
        model_run++;
        record = {model_beats[0], model_beats[1], data};
        trigger = record[47:46] == 2'b01;
        if (record[47:46] == 2'b00) begin
          model_framing++;
        end else if (model_stalled && (trigger ? model_fill >= 14 : model_fill >= 16)) begin
          model_overflow++;
        end else begin
          expected.push_back(record);
          optional.push_back(1'b0);
          model_fill++;
        end
      end
    end
  endtask

  // drive one beat, or a gap when valid is low
  task automatic drive(bit valid, logic [15:0] data);
    link_in_valid = valid;
    link_in_data = valid ? data : 16'($urandom);
    @(posedge link_clk);
    if (!link_in_reset) begin
      edges_since_release++;
    end
    model_sample(valid, data);
    #1;
  endtask

  function automatic logic [47:0] random_record(bit reserved);
    logic [47:0] record;
    record = {$urandom, $urandom};
    if (reserved) begin
      record[47:46] = 2'b00;
    end else if (record[47:46] == 2'b00) begin
      record[47:46] = 2'b01;
    end
    return record;
  endfunction

  task automatic send_record(logic [47:0] record);
    drive(1'b1, record[47:32]);
    drive(1'b1, record[31:16]);
    drive(1'b1, record[15:0]);
  endtask

  task automatic gap(int cycles);
    repeat (cycles) drive(1'b0, 16'd0);
  endtask

  // random traffic: bursts of records, short and long gaps, partial
  // records, overruns and reserved types
  task automatic random_traffic(int bursts);
    int length;
    repeat (bursts) begin
      length = 1 + $urandom % 8;
      if ($urandom % 8 == 0) begin
        length = 9 + $urandom % 3;
      end
      repeat (length) begin
        send_record(random_record($urandom % 20 == 0));
      end
      if ($urandom % 6 == 0) begin
        repeat (1 + $urandom % 2) drive(1'b1, 16'($urandom));
      end
      gap(1 + $urandom % 3);
    end
  endtask

  task automatic check_counters(string phase);
    gap(8);
    while (optional.size() > 0 && optional[optional.size() - 1]) begin
      void'(expected.pop_back());
      void'(optional.pop_back());
    end
    if (gray_to_binary(framing_errors_gray) != 16'(model_framing)) begin
      $display("BENCH FAIL: %s: FRAMING_ERRORS %0d, expected %0d", phase, gray_to_binary(framing_errors_gray), model_framing);
      errors++;
    end
    if (gray_to_binary(drop_overflow_gray) != 16'(model_overflow)) begin
      $display("BENCH FAIL: %s: DROP_OVERFLOW %0d, expected %0d", phase, gray_to_binary(drop_overflow_gray), model_overflow);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("BENCH FAIL: %s: %0d records not delivered", phase, expected.size());
      errors++;
      expected.delete();
      optional.delete();
    end
    $display("framing_tb: %s done, %0d records, %0d framing errors, %0d overflows", phase, delivered, model_framing, model_overflow);
  endtask

  // the counters change one bit at a time
  always @(posedge link_clk) begin
    if (link_rst_n) begin
      if ($countones(framing_errors_gray ^ previous_framing) > 1 || $countones(drop_overflow_gray ^ previous_overflow) > 1) begin
        $display("BENCH FAIL: a link counter moved by more than one Gray step");
        errors++;
      end
    end
    previous_framing <= framing_errors_gray;
    previous_overflow <= drop_overflow_gray;
  end

  // link reset released with the stream at any beat position, then the
  // first gap placed at a chosen edge after the release
  task automatic link_reset_in_traffic(int gap_edge);
    int position;
    position = $urandom % 3;
    send_record(random_record(1'b0));
    repeat (position) drive(1'b1, 16'($urandom));
    for (int i = expected.size() - 1; i >= 0 && i >= expected.size() - 2; i--) begin
      optional[i] = 1'b1;
    end
    link_pin_n = 1'b0;
    link_in_reset = 1'b1;
    model_framing = 0;
    model_overflow = 0;
    repeat (55) drive(1'b1, 16'($urandom));
    link_pin_n = 1'b1;
    link_in_reset = 1'b0;
    edges_since_release = 0;
    repeat (gap_edge - 1) drive(1'b1, 16'($urandom));
    gap(1);
    repeat (5) send_record(random_record(1'b0));
    gap(1);
    check_counters($sformatf("link reset, gap at edge %0d", gap_edge));
  endtask

  initial begin
    #1;
    core_pin_n = 1'b0;
    link_pin_n = 1'b0;
    #700;
    core_pin_n = 1'b1;
    link_pin_n = 1'b1;
    link_in_reset = 1'b0;
    edges_since_release = 0;
    gap(3);
    @(posedge core_clk);
    #1;
    core_ready = 1'b1;
    model_blocked = 1'b0;
    gap(8);

    // normal traffic
    random_traffic(300);
    check_counters("random traffic");

    // a stalled reader fills the input FIFO, triggers stop at 14 entries
    gap(10);
    reading = 1'b0;
    model_stalled = 1'b1;
    model_fill = 0;
    for (int index = 0; index < 24; index++) begin
      logic [47:0] record;
      record = random_record(1'b0);
      record[47:46] = (index < 15 || index == 16 || index == 19 || index > 20) ? 2'b01 : 2'b10 + 2'(index % 2);
      send_record(record);
      if (index % 8 == 7) begin
        gap(1);
      end
    end
    reading = 1'b1;
    gap(30);
    model_stalled = 1'b0;
    check_counters("overflow");
    if (model_overflow != 8) begin
      $display("BENCH FAIL: the overflow sequence gave %0d drops in the model", model_overflow);
      errors++;
    end

    // link reset with the first gap before, at and after the third edge
    for (int gap_edge = 1; gap_edge <= 5; gap_edge++) begin
      link_reset_in_traffic(gap_edge);
      random_traffic(20);
      check_counters("traffic after link reset");
    end

    // memory BIST request and a core that is not ready
    bist_en = 1'b1;
    gap(6);
    model_blocked = 1'b1;
    random_traffic(30);
    gap(2);
    bist_en = 1'b0;
    model_blocked = 1'b0;
    gap(6);
    random_traffic(30);
    check_counters("bist_en");

    core_ready = 1'b0;
    gap(6);
    model_blocked = 1'b1;
    random_traffic(30);
    gap(2);
    core_ready = 1'b1;
    model_blocked = 1'b0;
    gap(6);
    random_traffic(30);
    check_counters("not ready");

    // core reset in a gap, traffic during it is discarded
    gap(10);
    core_pin_n = 1'b0;
    core_ready = 1'b0;
    gap(6);
    model_blocked = 1'b1;
    random_traffic(20);
    core_pin_n = 1'b1;
    random_traffic(5);
    gap(2);
    core_ready = 1'b1;
    model_blocked = 1'b0;
    gap(6);
    random_traffic(40);
    check_counters("core reset");

    if (delivered < 500) begin
      $display("BENCH FAIL: only %0d records delivered", delivered);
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
    #5_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
