--- a/tb/minorca_model_tb.sv
+++ b/tb/minorca_model_tb.sv
@@ -88,6 +88,7 @@
     model.record(master(1, 1060000));
     expect_value("lost channel marker", model.lock_mask(), 16'h0000);
     expect_value("lock losses", model.lock_losses, 1);
+    expect_value("lock lost flag", model.lock_lost, 16'h0001);
     expect_value("flushed", model.drop_flush, 1);
     model.record(trigger(0, 56000));
     expect_value("unlocked drops", model.drop_unlocked, 1);
@@ -97,9 +98,11 @@
     model.record(master(2, 1070000));
     model.record(marker(0, 2, 65000));
     expect_value("relock", model.lock_mask(), 16'h0001);
+    expect_value("flag held over a relock", model.lock_lost, 16'h0001);
 
     // non-integer slope, 10007 master ticks over 7919 local ticks
     model.reset();
+    expect_value("flags after a core reset", model.lock_lost, 0);
     model.record(master(2, 1990000));
     model.record(marker(3, 2, 100000));
     model.record(master(3, 2000000));
@@ -147,6 +150,7 @@
     model.record(marker(2, 3, 31915));
     expect_value("change beyond 1/16", model.lock_mask(), 16'h0000);
     expect_value("lock loss on rate", model.lock_losses, 1);
+    expect_value("flag on rate", model.lock_lost, 16'h0004);
 
     // master marker out of sequence
     model.reset();
@@ -159,6 +163,9 @@
     model.record(master(3, 5030000));
     expect_value("master errors", model.master_errors, 1);
     expect_value("every locked channel loses lock", model.lock_losses, 2);
+    expect_value("a flag for each locked channel", model.lock_lost, 16'h0050);
+    model.write_lock_lost(32'hFFFF0010);
+    expect_value("bits written 1 cleared, 0 kept", model.lock_lost, 16'h0040);
     expect_value("index two steps on", model.master_index, 3);
     expect_value("acquisitions restart", model.channel[4].acquiring | model.channel[6].acquiring, 0);
     model.record(master(0, 5040000));
@@ -175,6 +182,7 @@
     expect_value("its open list is flushed", model.drop_flush, 1);
     model.record(marker(5, 3, 60000));
     expect_value("unpairable marker ends the acquisition", model.channel[5].acquiring, 0);
+    expect_value("no flag for an acquiring channel", model.lock_lost, 16'h0001);
     model.record(master(2, 6020000));
     model.record(marker(0, 2, 20000));
     model.record(marker(5, 2, 60000));
@@ -371,6 +379,15 @@
       expect_segment(9, 15050);
     end
 
+    // disabled while locked, and while not locked
+    model.reset();
+    lock_channel(6, 10000000, 0);
+    model.write_enable(16'hFFBF);
+    model.write_enable(16'hFF3F);
+    expect_value("flag of the channel disabled while locked", model.lock_lost, 16'h0040);
+    model.write_lock_lost(0);
+    expect_value("a write of 0 clears nothing", model.lock_lost, 16'h0040);
+
     foreach (model.doubts[i]) begin
       $display("note: %s", model.doubts[i]);
     end
--- a/tb/minorca_tb.sv
+++ b/tb/minorca_tb.sv
@@ -12,6 +12,7 @@
   localparam int ADDRESS_BIST_FAIL_FLAGS = 8'h04;
   localparam int ADDRESS_HEAP_OCCUPANCY = 8'h05;
   localparam int ADDRESS_SCRATCH = 8'h06;
+  localparam int ADDRESS_LOCK_LOST = 8'h07;
   localparam int ADDRESS_SEGMENTS_OUT = 8'h10;
   localparam int ADDRESS_TRIGGERS_IN = 8'h11;
   localparam int ADDRESS_DROP_UNLOCKED = 8'h12;
@@ -27,7 +28,7 @@
   localparam int ADDRESS_DROP_OVERFLOW = 8'h1C;
   localparam int ADDRESS_DEAD_TIME = 8'h20;
 
-  localparam bit [31:0] CHIP_ID = 32'h4D540001;
+  localparam bit [31:0] CHIP_ID = 32'h4D540002;
   localparam int READY_CYCLES = 520;
   localparam realtime RESET_MINIMUM = 500.0;
   localparam realtime LINK_PERIOD = 10.0;
@@ -985,6 +986,7 @@
                   ADDRESS_DROP_FLUSH, ADDRESS_DROP_POOL, ADDRESS_DROP_DEAD_TIME, ADDRESS_DROP_HEAP_FULL,
                   ADDRESS_DROP_BELOW_WATERMARK, ADDRESS_LOCK_LOSSES, ADDRESS_MASTER_ERRORS,
                   ADDRESS_FRAMING_ERRORS, ADDRESS_DROP_OVERFLOW, ADDRESS_LOCK_STATUS, ADDRESS_HEAP_OCCUPANCY};
+    addresses.push_back(ADDRESS_LOCK_LOST);
     foreach (addresses[i]) begin
       bit [31:0] read_value;
       read_register(addresses[i], read_value);
@@ -1013,6 +1015,7 @@
     compare_counter(label, "DROP_DEAD_TIME", value[ADDRESS_DROP_DEAD_TIME], model.drop_dead_time);
     compare_counter(label, "DROP_BELOW_WATERMARK", value[ADDRESS_DROP_BELOW_WATERMARK], 0);
     compare_counter(label, "LOCK_LOSSES", value[ADDRESS_LOCK_LOSSES], model.lock_losses);
+    compare_counter(label, "LOCK_LOST", value[ADDRESS_LOCK_LOST], model.lock_lost);
     compare_counter(label, "MASTER_ERRORS", value[ADDRESS_MASTER_ERRORS], model.master_errors);
     compare_counter(label, "LOCK_STATUS", value[ADDRESS_LOCK_STATUS], model.lock_mask());
     compare_counter(label, "HEAP_OCCUPANCY", value[ADDRESS_HEAP_OCCUPANCY], board.waiting());
@@ -1142,6 +1145,7 @@
       "rates": run_rates();
       "dead_time": run_dead_time();
       "ring": run_ring();
+      "lock_lost": run_lock_lost();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
@@ -2873,15 +2877,22 @@
     expect_register(ADDRESS_TRIGGERS_IN, 0, "TRIGGERS_IN after a write");
 
     // addresses outside the map
-    unmapped = '{8'h07, 8'h0F, 8'h1D, 8'h1F, 8'h30, 8'h80, 8'hFF};
+    unmapped = '{8'h08, 8'h0F, 8'h1D, 8'h1F, 8'h30, 8'h80, 8'hFF};
     foreach (unmapped[i]) begin
       ring_access(0, unmapped[i], 32'hDEADBEEF, value, status);
       if (status !== 2'b11 || value !== 0) begin
         fail($sformatf("read of unmapped %02h: status %b data %08h", unmapped[i], status, value));
       end
     end
-    ring_access(1, 8'h07, 32'hDEADBEEF, value, status);
-    if (status !== 2'b11) fail($sformatf("write of unmapped 07: status %b", status));
+    ring_access(1, 8'h08, 32'hDEADBEEF, value, status);
+    if (status !== 2'b11) fail($sformatf("write of unmapped 08: status %b", status));
+
+    // LOCK_LOST is mapped at 07
+    ring_access(0, ADDRESS_LOCK_LOST, 32'hDEADBEEF, value, status);
+    if (status !== 2'b01 || value !== 0) fail($sformatf("read of LOCK_LOST: status %b data %08h", status, value));
+    ring_access(1, ADDRESS_LOCK_LOST, 32'hDEADBEEF, value, status);
+    if (status !== 2'b01) fail($sformatf("write of LOCK_LOST: status %b", status));
+    model.write_lock_lost(32'hDEADBEEF);
 
     // frames for other chips and frames already served pass unchanged
     ring_transfer(ring_frame(3, 1, ADDRESS_SCRATCH, 32'h11112222, 0), frame_back, returned);
@@ -3392,4 +3403,295 @@
     expect_register(ADDRESS_SCRATCH, 32'h00001111, "SCRATCH after a second write refused with core_clk stopped");
   endtask
 
+  // the flags and lock mask that the stimulus is meant to leave in the model, once the link is quiet
+  task automatic settle_model(string label, bit [15:0] flags, bit [15:0] locked);
+    wait_link_idle();
+    #1000.0;
+    commit(0.0);
+    if (model.lock_lost != flags || model.lock_mask() != locked) begin
+      fail($sformatf("bench: %s leaves flags %04h and lock mask %04h in the model, not %04h and %04h", label,
+                     model.lock_lost, model.lock_mask(), flags, locked));
+    end
+  endtask
+
+  task automatic check_lock_lost(string label, bit [15:0] flags, bit [15:0] locked);
+    int addresses[$];
+    longint want[$];
+    bit [31:0] value;
+    settle_model(label, flags, locked);
+    addresses = '{ADDRESS_LOCK_LOST, ADDRESS_LOCK_LOSSES};
+    want = '{model.lock_lost, model.lock_losses};
+    foreach (addresses[i]) begin
+      read_register(addresses[i], value);
+      compare_counter(label, addresses[i] == ADDRESS_LOCK_LOST ? "LOCK_LOST" : "LOCK_LOSSES", value, want[i]);
+    end
+  endtask
+
+  // a clear that no loss can meet, with the link quiet
+  task automatic clear_lock_lost(bit [31:0] value);
+    write_register(ADDRESS_LOCK_LOST, value);
+    model.write_lock_lost(value);
+  endtask
+
+  // clusters first to last, the relocking channels leading
+  task automatic send_clusters(longint first, longint last, bit [15:0] lead = 0);
+    for (longint k = first; k <= last; k++) send_cluster(k, 16'hFFFF, 0, 1, lead);
+  endtask
+
+  task automatic run_lock_lost();
+    longint next;
+    realtime start;
+    bit [31:0] value;
+    bit [1:0] status;
+    bit [51:0] frame_back;
+    bit returned;
+    time_limit = 2000000.0;
+    bring_up(0);
+
+    // reset value and identifier
+    expect_register(ADDRESS_ID, CHIP_ID, "ID");
+    expect_register(ADDRESS_LOCK_LOST, 0, "LOCK_LOST at reset");
+    clear_lock_lost(32'hFFFFFFFF);
+    expect_register(ADDRESS_LOCK_LOST, 0, "LOCK_LOST after a write of ones");
+    wait_core_ready();
+    wait_link_open();
+    send_clusters(0, 1);
+    settle_model("first lock", 16'h0000, 16'hFFFF);
+    next = 2;
+
+    // unpairable channel marker, for channel 5 locked and then unlocked
+    send_cluster(next, 16'hFFFF);
+    send(marker_record(5, next + 2, frame.local_inside(5, next, 400000)));
+    check_lock_lost("unpairable marker", 16'h0020, 16'hFFDF);
+    clear_lock_lost(32'h00000020);
+    send(marker_record(5, next + 2, frame.local_inside(5, next, 600000)));
+    check_lock_lost("unpairable marker while unlocked", 16'h0000, 16'hFFDF);
+    send_clusters(next + 1, next + 2, 16'h0020);
+    settle_model("relock of channel 5", 16'h0000, 16'hFFFF);
+    next += 3;
+
+    // master marker K + 2 before the channel's marker K + 1, on channel 6
+    send_cluster(next, 16'hFFBF);
+    send_cluster(next + 1, 16'hFFFF, 0, 1, 16'h0040);
+    check_lock_lost("master marker K + 2 first", 16'h0040, 16'hFFBF);
+    clear_lock_lost(32'h00000040);
+    send_cluster(next + 2, 16'hFFFF, 0, 1, 16'h0040);
+    settle_model("relock of channel 6", 16'h0000, 16'hFFFF);
+    next += 3;
+
+    // channel marker K + 2 while the channel waits for K + 1, on channel 7
+    send_cluster(next, 16'hFF7F);
+    send(marker_record(7, next + 1, frame.local_at(7, next + 1)));
+    check_lock_lost("channel marker K + 2", 16'h0080, 16'hFF7F);
+    clear_lock_lost(32'h00000080);
+    send_cluster(next + 1, 16'hFF7F);
+    send_cluster(next + 2, 16'hFFFF, 0, 1, 16'h0080);
+    settle_model("relock of channel 7", 16'h0000, 16'hFFFF);
+    next += 3;
+
+    // Channel 8 closes an interval a quarter shorter than the one before. Its acquisition interval
+    // would then be as much longer and the next one would fail the rate test again, so channel 8
+    // skips a marker and acquires on the interval after.
+    send_cluster(next, 16'hFEFF);
+    send(marker_record(8, next, frame.local_at(8, next) - frame.length(8, next - 1) / 4));
+    check_lock_lost("interval of another rate", 16'h0100, 16'hFEFF);
+    clear_lock_lost(32'h00000100);
+    send_cluster(next + 1, 16'hFEFF);
+    send_clusters(next + 2, next + 3, 16'h0100);
+    settle_model("relock of channel 8", 16'h0000, 16'hFFFF);
+    next += 4;
+
+    // channel markers ahead of a master marker out of range
+    frame.jump(next, 64'd1 << 36);
+    send_cluster(next, 16'hFFFF, 0, 0);
+    check_lock_lost("master marker out of range", 16'hFFFF, 16'h0000);
+    clear_lock_lost(32'h0000FFFF);
+    send_clusters(next + 1, next + 2);
+    settle_model("relock after the master marker out of range", 16'h0000, 16'hFFFF);
+    next += 3;
+
+    // channel 11 disabled while locked, then a whole cluster lost while it is disabled
+    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000F7FF, 16'h0800);
+    check_lock_lost("channel disabled", 16'h0800, 16'hF7FF);
+    clear_lock_lost(32'h00000800);
+    send_cluster(next + 1, 16'hFFFF);
+    check_lock_lost("master marker out of sequence", 16'hF7FF, 16'h0000);
+    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FFFF, 16'h0800);
+    send_clusters(next + 2, next + 3);
+    settle_model("relock after the master marker out of sequence", 16'hF7FF, 16'hFFFF);
+    next += 4;
+
+    // bits written 0 keep their flags
+    clear_lock_lost(32'hFFFF0F0F);
+    expect_register(ADDRESS_LOCK_LOST, 32'h0000F0F0, "LOCK_LOST after a clear of bits 11:8 and 3:0");
+    clear_lock_lost(32'h00000000);
+    expect_register(ADDRESS_LOCK_LOST, 32'h0000F0F0, "LOCK_LOST after a write of 0");
+    clear_lock_lost(32'h0000AAAA);
+    expect_register(ADDRESS_LOCK_LOST, 32'h00005050, "LOCK_LOST after a clear of the odd bits");
+
+    clear_against_loss(next);
+    check_lock_lost("after the clears against losses", model.lock_lost, 16'hFFFF);
+
+    // ring and link resets leave the flags
+    ring_reset_assert();
+    #(RESET_MINIMUM);
+    ring_reset_release();
+    link_reset_assert();
+    #(RESET_MINIMUM);
+    link_reset_release();
+    reopen_after_link_reset();
+    check_lock_lost("after a ring reset and a link reset", model.lock_lost, 16'hFFFF);
+
+    // core reset in mid-traffic with a flag set, and a write refused while it is low
+    start = $realtime;
+    for (longint k = next; k < next + 3; k++) begin
+      storm_interval(k, 150, 16'hFFFF, start + (k - next) * INTERVAL, INTERVAL, 0,
+                     k == next + 2 ? 16'h0008 : 16'h0000);
+      if (k == next) send(marker_record(3, next + 2, frame.local_inside(3, next, 990000)));
+    end
+    wait_until(start + INTERVAL + 300.0);
+    read_register(ADDRESS_LOCK_LOST, value);
+    commit(0.0);
+    if (!model.lock_lost[3]) fail("bench: channel 3 has no flag in mid-traffic");
+    compare_counter("mid-traffic", "LOCK_LOST", value, model.lock_lost);
+    fork
+      ring_transfer(ring_frame(0, 1, ADDRESS_LOCK_LOST, 32'h0000FFFF, 0), frame_back, returned);
+      begin
+        #(4500.0);
+        core_reset_assert();
+        #(2000.0);
+        core_reset_release();
+      end
+    join
+    if (!returned || frame_back != ring_frame(0, 1, ADDRESS_LOCK_LOST, 32'h0000FFFF, 2'b10)) begin
+      fail($sformatf("LOCK_LOST write during a core reset came back as %013h, not refused", frame_back));
+    end
+
+    // the first frame after the release sees the flags cleared
+    ring_access(0, ADDRESS_LOCK_LOST, 0, value, status);
+    if (status !== 2'b01 || value !== 0) begin
+      fail($sformatf("first LOCK_LOST read after a core reset: status %b value %08h", status, value));
+    end
+    expect_register(ADDRESS_ID, CHIP_ID, "ID after a core reset");
+    reopen_after_core_reset();
+
+    // new markers, and channel 9 disabled in mid-storm
+    link_queue.delete();
+    next += 5;
+    start = $realtime;
+    send_cluster(next, 16'hFFFF, start);
+    for (longint k = next + 1; k < next + 3; k++) storm_interval(k, 150, 16'hFFFF, start + (k - next) * INTERVAL);
+    wait_until(start + INTERVAL + 1500.0);
+    write_between_records(ADDRESS_CHANNEL_ENABLE, 32'h0000FDFF, 16'h0200);
+    drain(next + 3);
+    next += 5;
+    check_counters("flags after a core reset");
+    if (model.lock_lost != 16'h0200) fail($sformatf("bench: flags %04h after the disable, not 0200", model.lock_lost));
+
+    // a core reset that ends less than seven ring cycles before the last bit of a LOCK_LOST read:
+    // the read may be refused, and if it is served it sees the flags cleared
+    fork
+      ring_transfer(ring_frame(0, 0, ADDRESS_LOCK_LOST, 0, 0), frame_back, returned);
+      begin
+        while (!ring_busy || ring_in !== 1'b1) @(posedge ring_clk);
+        repeat (int'(random.range(39, 45))) @(posedge ring_clk);
+        #(random.range(1, 99) * 1.0);
+        core_reset_assert();
+        #(RESET_MINIMUM);
+        core_reset_release();
+      end
+    join
+    if (!returned || (frame_back[1:0] != 2'b01 && frame_back[1:0] != 2'b10)
+        || (frame_back[1:0] == 2'b01 && frame_back[33:2] != 0)) begin
+      fail($sformatf("LOCK_LOST read across the end of a core reset came back as %013h", frame_back));
+    end
+    $display("LOCK_LOST read across the end of a core reset: status %b", frame_back[1:0]);
+    expect_register(ADDRESS_LOCK_LOST, 0, "LOCK_LOST after a core reset");
+
+    // flags work again after the reset
+    reopen_after_core_reset();
+    send_clusters(next, next + 2);
+    send(marker_record(12, next + 4, frame.local_inside(12, next + 2, 500000)));
+    check_lock_lost("loss after a core reset", 16'h1000, 16'hEFFF);
+  endtask
+
+  // A write of LOCK_LOST while an unpairable marker ends the lock of channel c, at offsets swept across
+  // the write. The pins show neither core cycle. With bit c written 1 the flag is checked only where
+  // the order is sure, and the reads place the offset at which it turns from cleared to set. A coarse
+  // sweep and a bisection find that point, and the marker then steps one link cycle at a time across
+  // it with bit c written 0, where the flag must read set at every offset.
+
+  // a generous bound on the time from a loss record's last beat to its flag
+  localparam realtime LOSS_DECODE = 1000.0;
+
+  task automatic clear_against_loss(inout longint next);
+    string outcomes;
+    int c;
+    int step;
+    realtime cleared;
+    realtime kept;
+    outcomes = "";
+    c = 3;
+    cleared = -LOSS_DECODE;
+    kept = 8 * RING_PERIOD;
+    step = 0;
+    while (step < 20) begin
+      bit [31:0] value;
+      bit [31:0] value_back;
+      bit [47:0] loss;
+      bit [15:0] want;
+      bit clear_c;
+      realtime offset;
+      realtime last_bit;
+      realtime beat;
+      c = (c + 5) % 16;
+      clear_c = step < 12;
+      if (step < 8) offset = -1200.0 + 300.0 * step + random.range(0, 299);
+      else if (step < 12) offset = (cleared + kept) / 2.0;
+      else offset = cleared - 20.0 + 10.0 * (step - 12);
+      value = 32'(random.next()) & ~32'(model.lock_lost) & ~(32'(1) << c);
+      if (clear_c) value[c] = 1;
+      loss = marker_record(c, next + 1, frame.local_inside(c, next - 1, 500000));
+      fork
+        write_register(ADDRESS_LOCK_LOST, value);
+        begin
+          do @(posedge ring_clk); while (ring_in !== 1'b1);
+          last_bit = $realtime + 51 * RING_PERIOD;
+          send(loss, last_bit + offset - 3 * LINK_PERIOD);
+          beat = 0;
+          while (beat == 0) begin
+            @(negedge link_clk);
+            foreach (rx_pending[i]) begin
+              if (rx_pending[i].value == loss) beat = rx_pending[i].done;
+            end
+          end
+        end
+      join
+      commit(0.0);
+      model.write_lock_lost(value);
+      send_clusters(next, next + 1, 16'(1) << c);
+      next += 2;
+
+      // sure orders: decoded before the last bit, or after the write has surely landed
+      read_register(ADDRESS_LOCK_LOST, value_back);
+      want = model.lock_lost;
+      if (clear_c) begin
+        if (beat > last_bit + 8 * RING_PERIOD) want[c] = 1;
+        else if (beat < last_bit - LOSS_DECODE) want[c] = 0;
+        else want[c] = value_back[c];
+        if (value_back[c] && beat - last_bit < kept) kept = beat - last_bit;
+        if (!value_back[c] && beat - last_bit > cleared) cleared = beat - last_bit;
+      end
+      compare_counter($sformatf("write of %08h against a loss of channel %0d %0.0f ns from the last bit", value, c,
+                                beat - last_bit), "LOCK_LOST", value_back, want);
+      model.lock_lost = want;
+      outcomes = {outcomes, clear_c ? " " : " kept ", $sformatf("%0.0f:%0d", beat - last_bit, value_back[c])};
+      step++;
+    end
+    $display("LOCK_LOST against a loss, offset of the loss record from the write's last bit (ns) and flag read:%s",
+             outcomes);
+    $display("LOCK_LOST cleared by a loss record up to %0.0f ns from the write's last bit, set from %0.0f ns",
+             cleared, kept);
+  endtask
+
 endmodule
