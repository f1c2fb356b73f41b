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
    expect_value("acquisitions restart", model.channel[4].acquiring | model.channel[6].acquiring, 0);
    model.record(master(0, 5040000));
    expect_value("bound follows M[Km-1] with no channel locked", model.watermark, 5030000);

    // channel markers that pair with neither Km nor Km + 1
    model.reset();
    model.doubts.delete();
    lock_channel(0, 6000000, 0);
    model.record(marker(5, 1, 50000));
    model.record(trigger(0, 12000));
    model.record(marker(0, 3, 20000));
    expect_value("unpairable marker ends the lock", model.lock_mask(), 16'h0000);
    expect_value("its open list is flushed", model.drop_flush, 1);
    model.record(marker(5, 3, 60000));
    expect_value("unpairable marker ends the acquisition", model.channel[5].acquiring, 0);
    model.record(master(2, 6020000));
    model.record(marker(0, 2, 20000));
    model.record(marker(5, 2, 60000));
    model.record(master(3, 6030000));
    model.record(marker(0, 3, 30000));
    model.record(marker(5, 3, 70000));
    expect_value("both lock on the next two markers", model.lock_mask(), 16'h0021);
    expect_value("no doubt on unpairable markers", model.doubts.size(), 0);

    // channel marker ahead of a master marker that makes the interval invalid
    model.reset();
    lock_channel(1, 7000000, 0);
    model.record(trigger(1, 12000));
    model.record(marker(1, 2, 20000));
    model.record(trigger(1, 19000));
    model.record(trigger(1, 21000));
    expect_no_segment();
    model.record(master(2, 7000000 + (64'd1 << 30)));
    expect_value("invalid interval ends the lock", model.lock_mask(), 16'h0000);
    expect_value("waiting triggers of both lists flushed", model.drop_flush, 3);
    expect_no_segment();

    // dead time is read at the check, so a write reaches triggers already waiting
    model.reset();
    lock_channel(2, 8000000, 0);
    model.record(trigger(2, 12000));
    model.record(trigger(2, 12100));
    model.write_dead_time(2, 500);
    model.record(master(2, 8020000));
    model.record(marker(2, 2, 20000));
    expect_segment(2, 8012000);
    expect_no_segment();
    expect_value("dead time written while waiting", model.drop_dead_time, 1);

    // triggers of a channel out of local-time order are outside a conforming stimulus
    model.record(trigger(2, 25000));
    model.record(trigger(2, 24000));
    expect_value("order doubt", model.doubts.size(), 1);
    model.doubts.delete();

    // the bound on the watermark follows accepted records as well as M[K-1]
    model.reset();
    lock_channel(3, 9000000, 0);
    model.record(marker(4, 1, 0));
    model.record(trigger(3, 15000));
    model.record(master(2, 9020000));
    model.record(marker(3, 2, 20000));
    expect_segment(3, 9015000);
    expect_value("bound from the accepted record", model.watermark, 9015000);
    model.record(marker(4, 2, 10000));
    expect_value("late channel locks below the bound", model.lock_mask(), 16'h0018);
    expect_value("no doubt at a lock below the bound", model.doubts.size(), 0);

    // pause step: one quiet channel holds a record of the last interval, and every lock ends at the
    // first master marker after the pause
    model.reset();
    model.write_dead_time(0, 1000);
    model.record(master(0, 0));
    model.record(marker(0, 0, 0));
    model.record(marker(1, 0, 70000));
    model.record(master(1, 10000));
    model.record(marker(0, 1, 10000));
    model.record(marker(1, 1, 80000));
    model.record(trigger(0, 15000));
    model.record(master(2, 20000));
    model.record(marker(0, 2, 20000));
    model.record(marker(1, 2, 90000));
    expect_segment(0, 15000);
    expect_value("quiet channel holds the watermark", model.watermark, 10000);
    begin
      longint pause;
      pause = (64'd1 << 39) + (64'd1 << 36);
      model.record(master(3, 30000 + pause));
      expect_value("pause ends every lock", model.lock_mask(), 16'h0000);
      expect_value("lock losses at the pause", model.lock_losses, 2);
      expect_value("no master error in sequence", model.master_errors, 0);
      expect_value("pause step open", model.pause_open, 1);
      expect_value("watermark at the master time before the pause", model.watermark, 20000);

      // the lock check fails while the step is open
      model.record(marker(0, 3, 30000));
      model.record(marker(1, 3, 100000));
      model.record(master(0, 40000 + pause));
      model.record(marker(0, 0, 40000));
      expect_value("no lock while the step is open", model.lock_mask(), 16'h0000);
      expect_value("failed check starts again", model.channel[0].first_index, 4);
      expect_value("watermark held in the step", model.watermark, 20000);

      // a second pause keeps the step open and does not move the watermark back
      model.record(master(1, 50000 + 2 * pause));
      model.record(marker(0, 1, 50000));
      model.record(marker(1, 1, 110000));
      expect_value("second pause keeps the step open", model.pause_open, 1);
      expect_value("watermark after a second pause", model.watermark, 20000);

      model.heap_empty();
      expect_value("step closes once the heap is empty", model.pause_open, 0);
      expect_value("watermark takes the latest master time", model.watermark, 50000 + 2 * pause);
      expect_value("dead-time flag cleared", model.channel[0].last_valid, 0);
      model.record(master(2, 60000 + 2 * pause));
      model.record(marker(0, 2, 60000));
      model.record(marker(1, 2, 120000));
      expect_value("lock once the step has closed", model.lock_mask(), 16'h0003);
      expect_value("late interval kept", model.channel[0].late_closed, 0);
    end

    // a pause marker out of sequence also counts a master error
    model.reset();
    lock_channel(4, 0, 0);
    model.record(master(3, 20000 + (64'd1 << 39)));
    expect_value("master error at the pause", model.master_errors, 1);
    expect_value("lock loss at the pause", model.lock_losses, 1);
    expect_value("step open out of sequence", model.pause_open, 1);
    expect_value("watermark at the master time before the skip", model.watermark, 10000);

    // a master length of 2^38 opens the step, one tick less does not
    model.reset();
    lock_channel(6, 0, 0);
    model.record(master(2, 10000 + (64'd1 << 38) - 1));
    expect_value("no step below 2^38", model.pause_open, 0);
    model.record(master(3, 10000 + (64'd1 << 39) - 1));
    expect_value("step at 2^38", model.pause_open, 1);

    // dead time after a pause of 2^39 + 2^36 ticks and two jumps under 2^38, 2^40 + 500 ticks in all
    model.reset();
    model.write_dead_time(9, 1000);
    lock_channel(9, 0, 0);
    model.record(trigger(9, 15000));
    model.record(master(2, 20000));
    model.record(marker(9, 2, 20000));
    expect_segment(9, 15000);
    begin
      longint index;
      longint master_now;
      longint local_now;
      index = 3;
      master_now = 30000 + (64'd1 << 39) + (64'd1 << 36);
      local_now = 30000;
      model.record(master(3, master_now));
      model.record(marker(9, 3, local_now));
      model.heap_empty();
      for (int jump = 0; jump < 3; jump++) begin
        for (int step = 0; step < 3; step++) begin
          if (jump == 0 && step == 0) continue;
          index++;
          master_now += (step == 0) ? (7 * (64'd1 << 35) - 39750) : 10000;
          local_now += 10000;
          model.record(master(int'(index & 3), master_now));
          model.record(marker(9, int'(index & 3), local_now));
        end
      end
      expect_value("no step under 2^38", model.pause_open, 0);
      expect_value("lock losses at the pause and the jumps", model.lock_losses, 3);
      expect_value("locked after the jumps", model.lock_mask(), 16'h0200);
      model.record(trigger(9, local_now + 5000));
      index++;
      model.record(master(int'(index & 3), master_now + 10000));
      model.record(marker(9, int'(index & 3), local_now + 10000));
      expect_value("trigger after the pause is not dropped", model.drop_dead_time, 0);
      expect_segment(9, 15500);
    end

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
