module minorca_model_tb;
  import minorca_model_pkg::*;

  localparam longint WRAP = 64'd1 << 40;

  minorca_model model;
  int errors;

  function automatic bit [47:0] master(int pulse, longint value);
    return {2'b11, 4'd0, pulse[1:0], value[39:0]};
  endfunction

  function automatic bit [47:0] marker(int c, int pulse, longint value);
    return {2'b10, c[3:0], pulse[1:0], value[39:0]};
  endfunction

  function automatic bit [47:0] trigger(int c, longint value);
    return {2'b01, c[3:0], 2'b00, value[39:0]};
  endfunction

  task automatic expect_value(string name, longint got, longint want);
    if (got !== want) begin
      $display("ERROR %s: got %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  task automatic expect_segment(int c, longint want);
    segment_t segment;
    if (model.segments.size() == 0) begin
      $display("ERROR no segment, expected channel %0d at %0d", c, want);
      errors++;
      return;
    end
    segment = model.segments.pop_front();
    expect_value("segment channel", segment.channel, c);
    expect_value("segment time", segment.master & (WRAP - 1), want & (WRAP - 1));
  endtask

  task automatic expect_no_segment();
    expect_value("segments left", model.segments.size(), 0);
  endtask

  // two intervals of 10,000 ticks on each side, starting at the given times
  task automatic lock_channel(int c, longint master_start, longint local_start);
    model.record(master(0, master_start));
    model.record(marker(c, 0, local_start));
    model.record(master(1, master_start + 10000));
    model.record(marker(c, 1, local_start + 10000));
  endtask

  initial begin
    errors = 0;
    model = new();

    // lock and interpolation, slope 2.0 in the second interval
    lock_channel(0, 1000000, 5000);
    expect_value("lock after two markers", model.lock_mask(), 16'h0001);
    model.record(trigger(0, 17500));
    expect_no_segment();
    model.record(master(2, 1030000));
    model.record(marker(0, 2, 25000));
    expect_segment(0, 1015000);

    // lateness bound: L[K-1] is accepted, one tick earlier is late
    model.record(trigger(0, 15000));
    expect_segment(0, 1010000);
    model.record(trigger(0, 14999));
    expect_no_segment();
    expect_value("late drops", model.drop_late, 1);

    // dead time of 3,000 ticks, slope 1.0
    model.write_dead_time(0, 3000);
    model.record(trigger(0, 26000));
    model.record(trigger(0, 27000));
    model.record(trigger(0, 29000));
    model.record(master(3, 1040000));
    model.record(marker(0, 3, 35000));
    expect_segment(0, 1031000);
    expect_segment(0, 1034000);
    expect_no_segment();
    expect_value("dead-time drops", model.drop_dead_time, 1);
    expect_value("triggers in", model.triggers_in, 6);

    // master marker K+2 before the channel's K+1 flushes the open list
    model.record(trigger(0, 36000));
    model.record(master(0, 1050000));
    model.record(master(1, 1060000));
    expect_value("lost channel marker", model.lock_mask(), 16'h0000);
    expect_value("lock losses", model.lock_losses, 1);
    expect_value("flushed", model.drop_flush, 1);
    model.record(trigger(0, 56000));
    expect_value("unlocked drops", model.drop_unlocked, 1);

    // relock on markers 5 and 6 of the channel
    model.record(marker(0, 1, 55000));
    model.record(master(2, 1070000));
    model.record(marker(0, 2, 65000));
    expect_value("relock", model.lock_mask(), 16'h0001);

    // non-integer slope, 10007 master ticks over 7919 local ticks
    model.reset();
    model.record(master(2, 1990000));
    model.record(marker(3, 2, 100000));
    model.record(master(3, 2000000));
    model.record(marker(3, 3, 107919));
    model.record(master(0, 2010007));
    model.record(marker(3, 0, 115838));
    model.record(trigger(3, 110919));
    model.record(master(1, 2020014));
    model.record(marker(3, 1, 123757));
    expect_segment(3, 2003791);

    // the wrap of both counters inside an interval
    model.reset();
    model.record(master(0, WRAP - 13000));
    model.record(marker(5, 0, WRAP - 11000));
    model.record(master(1, WRAP - 3000));
    model.record(marker(5, 1, WRAP - 1000));
    model.record(trigger(5, 4000));
    model.record(master(2, 7000));
    model.record(marker(5, 2, 9000));
    expect_segment(5, 2000);

    // channel marker ahead of its master marker, and one before any master
    model.reset();
    model.record(marker(7, 1, 500000));
    model.record(master(1, 3000000));
    expect_value("marker before any master is ignored", model.channel[7].acquiring, 0);
    model.record(marker(7, 2, 510000));
    expect_value("pairs with Km + 1", model.channel[7].first_index, 2);
    model.record(master(2, 3010000));
    model.record(marker(7, 3, 520000));
    model.record(trigger(7, 521000));
    expect_value("locks once master 3 is decoded", model.lock_mask(), 16'h0000);
    model.record(master(3, 3020000));
    expect_value("lock at the later marker", model.lock_mask(), 16'h0080);
    expect_value("unlocked before lock", model.drop_unlocked, 1);

    // local length may change by 1/16 of the last one, not more
    model.reset();
    lock_channel(2, 4000000, 0);
    model.record(master(2, 4020000));
    model.record(marker(2, 2, 20625));
    expect_value("change of 1/16", model.lock_mask(), 16'h0004);
    model.record(master(3, 4030000));
    model.record(marker(2, 3, 31915));
    expect_value("change beyond 1/16", model.lock_mask(), 16'h0000);
    expect_value("lock loss on rate", model.lock_losses, 1);

    // master marker out of sequence
    model.reset();
    model.record(master(0, 5000000));
    model.record(marker(4, 0, 0));
    model.record(marker(6, 0, 70000));
    model.record(master(1, 5010000));
    model.record(marker(4, 1, 10000));
    model.record(marker(6, 1, 80000));
    model.record(master(3, 5030000));
    expect_value("master errors", model.master_errors, 1);
    expect_value("every locked channel loses lock", model.lock_losses, 2);
    expect_value("index two steps on", model.master_index, 3);

    // dead time after a quiet time of 2^40 + 50 ticks, reached in four jumps
    model.reset();
    model.write_dead_time(9, 100);
    lock_channel(9, 0, 0);
    model.record(trigger(9, 15000));
    model.record(master(2, 20000));
    model.record(marker(9, 2, 20000));
    expect_segment(9, 15000);
    begin
      longint index;
      longint master_now;
      longint local_now;
      index = 2;
      master_now = 20000;
      local_now = 20000;
      for (int jump = 0; jump < 4; jump++) begin
        for (int step = 0; step < 3; step++) begin
          index++;
          master_now += (step == 0) ? (WRAP / 4 - 22500) : 10000;
          local_now += 10000;
          model.record(master(int'(index & 3), master_now));
          model.record(marker(9, int'(index & 3), local_now));
        end
      end
      expect_value("lock losses at the jumps", model.lock_losses, 4);
      expect_value("locked after the jumps", model.lock_mask(), 16'h0200);
      model.record(trigger(9, local_now + 5050));
      index++;
      model.record(master(int'(index & 3), master_now + 10000));
      model.record(marker(9, int'(index & 3), local_now + 10000));
      expect_value("quiet channel is not dropped", model.drop_dead_time, 0);
      expect_segment(9, 15050);
    end

    foreach (model.doubts[i]) begin
      $display("note: %s", model.doubts[i]);
    end
    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
