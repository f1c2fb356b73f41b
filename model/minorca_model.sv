package minorca_model_pkg;

  localparam longint TIME_MODULUS = 64'd1 << 40;
  localparam longint TIME_MASK = TIME_MODULUS - 1;
  localparam int POOL_ENTRIES = 1024;
  localparam longint PAUSE_LENGTH = 64'd1 << 38;

  // pool entries the closed lists may still hold while the model has drained them; the bench
  // sets the margin to 0 when it knows that every closed list is empty
  localparam int POOL_MARGIN = 400;

  typedef struct {
    int channel;
    longint master;
    bit optional;
  } segment_t;

  typedef struct {
    longint local_time;
    bit optional;
  } trigger_t;

  // signed distance from b to a in the 40-bit field
  function automatic longint time_difference(longint a, longint b);
    longint difference;
    difference = (a - b) & TIME_MASK;
    if (difference[39]) begin
      difference = difference - TIME_MODULUS;
    end
    return difference;
  endfunction

  function automatic bit time_before(longint a, longint b);
    return time_difference(a, b) < 0;
  endfunction

  class minorca_channel;
    bit locked;
    bit acquiring;
    longint first_index;
    longint latest_index;
    longint previous_length;
    longint local_marker[longint];
    longint slope[longint];
    trigger_t open_list[$];
    trigger_t closed_list[$];
    longint closed_index;
    bit last_valid;
    longint last_master;
    bit order_valid;
    longint last_local;
    longint checks;

    // after a lock with M[k0] before the watermark, no late interval until the next marker
    bit late_closed;
    // the lock check may have seen the watermark on either side of M[k0]
    bit late_unknown;

    function new();
      clear();
      last_valid = 0;
      last_master = 0;
      order_valid = 0;
      last_local = 0;
      checks = 0;
    endfunction

    function void clear();
      locked = 0;
      acquiring = 0;
      first_index = 0;
      latest_index = 0;
      previous_length = 0;
      local_marker.delete();
      slope.delete();
      open_list.delete();
      closed_list.delete();
      closed_index = 0;
      late_closed = 0;
      late_unknown = 0;
    endfunction
  endclass

  class minorca_model;
    bit [15:0] enable;
    int dead_time[16];
    minorca_channel channel[16];

    bit master_seen;
    longint master_index;
    longint master_time[longint];

    // upper bound on the watermark
    bit watermark_valid;
    longint watermark;
    int pool_margin;

    // lower bound, from the last point at which the core had caught up with every record
    bit floor_valid;
    longint watermark_floor;

    // pause step, from a master length of 2^38 or more until the heap is empty and nothing waits
    bit pause_open;
    // the heap may already be empty, so a lock check may see the step open or closed
    bit pause_may_close;
    longint master_previous;

    // counters
    longint triggers_in;
    longint optional_in;
    longint accepted;
    longint optional_accepted;
    longint drop_unlocked;
    longint drop_late;
    longint drop_flush;
    longint drop_pool;
    longint drop_dead_time;
    longint lock_losses;
    longint master_errors;

    segment_t segments[$];
    string doubts[$];

    function new();
      for (int c = 0; c < 16; c++) begin
        channel[c] = new();
      end
      pool_margin = POOL_MARGIN;
      reset();
    endfunction

    // core reset
    function void reset();
      enable = 16'hFFFF;
      for (int c = 0; c < 16; c++) begin
        dead_time[c] = 0;
        channel[c].clear();
        channel[c].last_valid = 0;
        channel[c].order_valid = 0;
        channel[c].checks = 0;
      end
      master_seen = 0;
      master_index = 0;
      master_time.delete();
      watermark_valid = 0;
      watermark = 0;
      floor_valid = 0;
      watermark_floor = 0;
      pause_open = 0;
      pause_may_close = 0;
      master_previous = 0;
      triggers_in = 0;
      optional_in = 0;
      accepted = 0;
      optional_accepted = 0;
      drop_unlocked = 0;
      drop_late = 0;
      drop_flush = 0;
      drop_pool = 0;
      drop_dead_time = 0;
      lock_losses = 0;
      master_errors = 0;
      segments.delete();
    endfunction

    function void doubt(string text);
      doubts.push_back(text);
    endfunction

    function bit [15:0] lock_mask();
      bit [15:0] mask;
      mask = 0;
      for (int c = 0; c < 16; c++) begin
        mask[c] = channel[c].locked;
      end
      return mask;
    endfunction

    function int waiting();
      int total;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        total += channel[c].open_list.size() + channel[c].closed_list.size();
      end
      return total;
    endfunction

    // register writes, applied between records
    function void write_enable(bit [15:0] value);
      for (int c = 0; c < 16; c++) begin
        if (enable[c] && !value[c]) begin
          lose_lock(c);
          channel[c].acquiring = 0;
        end
        if (!enable[c] && value[c]) begin
          channel[c].clear();
        end
      end
      enable = value;
      update_watermark();
    endfunction

    // applies to every trigger checked after the write
    function void write_dead_time(int c, int value);
      dead_time[c] = value & 24'hFFFFFF;
    endfunction

    // one record as the core decodes it
    function void record(bit [47:0] value, bit optional = 0);
      case (value[47:46])
        2'b01: trigger(int'(value[45:42]), longint'(value[39:0]), optional);
        2'b10: channel_marker(int'(value[45:42]), int'(value[41:40]), longint'(value[39:0]));
        2'b11: master_marker(int'(value[41:40]), longint'(value[39:0]));
        default: doubt("a reserved record reached the model");
      endcase
      update_watermark();
    endfunction

    // triggers
    function void trigger(int c, longint local_time, bit optional);
      minorca_channel state;
      trigger_t entry;
      longint latest;
      state = channel[c];
      if (optional) begin
        optional_in++;
      end else begin
        triggers_in++;
      end

      if (!enable[c] || !state.locked) begin
        if (optional) begin
          doubt($sformatf("optional trigger on channel %0d is dropped unlocked", c));
        end
        drop_unlocked++;
        return;
      end

      entry.local_time = local_time;
      entry.optional = optional;
      latest = state.latest_index;

      // no late interval
      if (state.late_closed && time_before(local_time, state.local_marker[latest])) begin
        if (optional) begin
          doubt($sformatf("optional trigger on channel %0d is dropped late", c));
        end
        drop_late++;
        return;
      end
      if (state.late_unknown && time_before(local_time, state.local_marker[latest])
          && !time_before(local_time, state.local_marker[latest - 1])) begin
        doubt($sformatf("channel %0d trigger at %010h falls in a late interval that its lock may have closed", c,
                        local_time));
      end

      // each channel's triggers in local-time order
      if (state.order_valid && time_before(local_time, state.last_local)
          && !time_before(local_time, state.local_marker[latest - 1])) begin
        doubt($sformatf("channel %0d trigger at %010h comes after one at %010h", c, local_time, state.last_local));
      end
      if (!time_before(local_time, state.local_marker[latest - 1])) begin
        state.order_valid = 1;
        state.last_local = local_time;
      end

      // open interval
      if (!time_before(local_time, state.local_marker[latest])) begin
        if (waiting() >= POOL_ENTRIES) begin
          if (optional) begin
            doubt($sformatf("optional trigger on channel %0d finds the pool full", c));
          end
          drop_pool++;
          return;
        end
        if (!optional && waiting() >= POOL_ENTRIES - pool_margin) begin
          doubt($sformatf("pool at %0d entries, too close to full to predict", waiting()));
        end
        state.open_list.push_back(entry);
        return;
      end

      // late trigger, within the bound
      if (!time_before(local_time, state.local_marker[latest - 1])) begin
        if (state.closed_list.size() != 0 || !state.slope.exists(latest - 1)) begin
          state.closed_list.push_back(entry);
        end else begin
          interpolate(c, latest - 1, entry);
        end
        return;
      end

      if (optional) begin
        doubt($sformatf("optional trigger on channel %0d is dropped late", c));
      end
      drop_late++;
    endfunction

    function void interpolate(int c, longint index, trigger_t entry);
      minorca_channel state;
      longint distance;
      longint master;
      segment_t segment;
      state = channel[c];
      distance = (entry.local_time - state.local_marker[index]) & TIME_MASK;
      master = master_time[index] + ((distance * state.slope[index]) >>> 22);
      state.checks++;

      // dead time, on the exact difference
      if (state.last_valid && master - state.last_master >= 0 && master - state.last_master < dead_time[c]) begin
        if (entry.optional) begin
          doubt($sformatf("optional trigger on channel %0d falls in the dead time", c));
        end
        drop_dead_time++;
        return;
      end
      state.last_valid = 1;
      state.last_master = master;

      segment.channel = c;
      segment.master = master;
      segment.optional = entry.optional;
      segments.push_back(segment);
      if (entry.optional) begin
        optional_accepted++;
      end else begin
        accepted++;
      end
    endfunction

    function void lose_lock(int c);
      minorca_channel state;
      state = channel[c];
      if (!state.locked) begin
        return;
      end
      lock_losses++;
      foreach (state.open_list[i]) begin
        flush_one(c, state.open_list[i]);
      end
      foreach (state.closed_list[i]) begin
        flush_one(c, state.closed_list[i]);
      end
      state.open_list.delete();
      state.closed_list.delete();
      state.locked = 0;
      state.acquiring = 0;
      state.late_closed = 0;
      state.late_unknown = 0;
    endfunction

    function void flush_one(int c, trigger_t entry);
      if (entry.optional) begin
        doubt($sformatf("optional trigger on channel %0d is flushed", c));
      end
      drop_flush++;
    endfunction

    // interval between two markers of a channel
    function bit interval_valid(int c, longint index, bit check_rate);
      minorca_channel state;
      longint local_length;
      longint master_length;
      longint change;
      state = channel[c];
      local_length = (state.local_marker[index + 1] - state.local_marker[index]) & TIME_MASK;
      master_length = master_time[index + 1] - master_time[index];
      if (local_length < 256 || local_length >= (64'd1 << 24)) return 0;
      if (master_length < 256 || master_length >= (64'd1 << 24)) return 0;
      if (master_length >= 4 * local_length) return 0;
      if (check_rate) begin
        change = local_length - state.previous_length;
        if (change < 0) change = -change;
        if (change > state.previous_length / 16) return 0;
      end
      return 1;
    endfunction

    function void store_slope(int c, longint index);
      minorca_channel state;
      longint local_length;
      longint master_length;
      state = channel[c];
      local_length = (state.local_marker[index + 1] - state.local_marker[index]) & TIME_MASK;
      master_length = master_time[index + 1] - master_time[index];
      state.slope[index] = (master_length << 22) / local_length;
      state.previous_length = local_length;
    endfunction

    // channel markers
    function void channel_marker(int c, int pulse, longint local_time);
      minorca_channel state;
      longint index;
      state = channel[c];
      if (!enable[c] || !master_seen) begin
        return;
      end

      // pairing by pulse number
      if ((master_index & 3) == pulse) begin
        index = master_index;
      end else if (((master_index + 1) & 3) == pulse) begin
        index = master_index + 1;
      end else begin
        // unpairable
        lose_lock(c);
        state.acquiring = 0;
        return;
      end

      if (state.locked) begin
        if (index != state.latest_index + 1) begin
          lose_lock(c);
          start_acquisition(c, index, local_time);
          return;
        end
        state.local_marker[index] = local_time;
        state.late_closed = 0;
        state.late_unknown = 0;
        foreach (state.open_list[i]) begin
          state.closed_list.push_back(state.open_list[i]);
        end
        state.open_list.delete();
        state.closed_index = state.latest_index;
        state.latest_index = index;
        if (master_time.exists(index)) begin
          close_locked(c);
        end
        return;
      end

      if (state.acquiring && index == state.first_index + 1) begin
        state.local_marker[index] = local_time;
        try_lock(c);
        return;
      end
      start_acquisition(c, index, local_time);
    endfunction

    function void start_acquisition(int c, longint index, longint local_time);
      minorca_channel state;
      state = channel[c];
      state.local_marker.delete();
      state.slope.delete();
      state.acquiring = 1;
      state.first_index = index;
      state.local_marker[index] = local_time;
    endfunction

    function void try_lock(int c);
      minorca_channel state;
      longint first;
      int order;
      state = channel[c];
      first = state.first_index;
      if (!state.local_marker.exists(first + 1)) return;
      if (!master_time.exists(first) || !master_time.exists(first + 1)) return;

      if (!interval_valid(c, first, 0)) begin
        start_acquisition(c, first + 1, state.local_marker[first + 1]);
        return;
      end

      // no lock while a pause step is open
      if (pause_open) begin
        if (pause_may_close) begin
          doubt($sformatf("channel %0d lock check meets a pause step that may have closed", c));
        end
        start_acquisition(c, first + 1, state.local_marker[first + 1]);
        return;
      end
      store_slope(c, first);
      state.locked = 1;
      state.acquiring = 0;
      state.latest_index = first + 1;
      state.open_list.delete();
      state.closed_list.delete();

      // the first channel to lock after a core reset is not held back
      state.late_closed = 0;
      state.late_unknown = 0;
      if (watermark_valid) begin
        order = order_at_check(master_time[first]);
        state.late_closed = order == 1;
        state.late_unknown = order < 0;
      end
    endfunction

    // Whether a time is before the watermark that a lock check sees, which lies between the floor and
    // the upper bound: 1 or 0 when both give the same 40-bit order, -1 when the order depends on timing.
    // Differences fall in bands of 2^39 ticks, and the odd bands are before.
    function int order_at_check(longint value);
      longint nearest;
      longint farthest;
      if (!floor_valid) return -1;
      nearest = (value - watermark) >>> 39;
      farthest = (value - watermark_floor) >>> 39;
      if (nearest != farthest) return -1;
      return int'(nearest & 1);
    endfunction

    // a locked channel's interval closed by both markers
    function void close_locked(int c);
      minorca_channel state;
      longint index;
      trigger_t entries[$];
      state = channel[c];
      index = state.closed_index;
      if (!interval_valid(c, index, 1)) begin
        lose_lock(c);
        start_acquisition(c, index + 1, state.local_marker[index + 1]);
        return;
      end
      store_slope(c, index);
      entries = state.closed_list;
      state.closed_list.delete();
      foreach (entries[i]) begin
        interpolate(c, index, entries[i]);
      end
    endfunction

    // master markers
    function void master_marker(int pulse, longint value);
      longint index;
      longint master;
      int steps;
      minorca_channel state;

      if (!master_seen) begin
        index = pulse;
        master = value;
        master_seen = 1;
      end else begin
        steps = (pulse - int'(master_index & 3)) & 3;
        if (steps == 0) steps = 4;
        index = master_index + steps;

        // master time only moves on, so a pause of more than 2^39 ticks stays a pause
        master_previous = master_time[master_index];
        master = master_previous + ((value - master_previous) & TIME_MASK);
        if (steps != 1) begin
          master_errors++;
          for (int c = 0; c < 16; c++) begin
            lose_lock(c);
            channel[c].acquiring = 0;
          end
        end
        if (master - master_previous >= PAUSE_LENGTH) begin
          open_pause();
        end
      end
      master_index = index;
      master_time[index] = master;

      for (int c = 0; c < 16; c++) begin
        state = channel[c];
        if (state.locked && index >= state.latest_index + 2) begin
          lose_lock(c);
        end else if (state.locked && index == state.latest_index && state.closed_index == index - 1
                     && !state.slope.exists(index - 1)) begin
          close_locked(c);
        end else if (!state.locked && state.acquiring) begin
          try_lock(c);
        end
      end
    endfunction

    // Every locked channel loses lock, and the watermark takes the master time before the pause marker
    // when that is after it, so that every record still in the heap can leave.
    function void open_pause();
      for (int c = 0; c < 16; c++) begin
        lose_lock(c);
      end
      pause_open = 1;
      pause_may_close = 0;
      if (watermark_valid && time_difference(master_previous, watermark) > 0) begin
        watermark = master_previous;
      end
    endfunction

    // Called once the heap is surely empty. The step closes when nothing waits, the watermark takes the
    // latest master time and every dead-time flag is cleared.
    function void heap_empty();
      if (!pause_open || waiting() != 0) return;
      pause_open = 0;
      pause_may_close = 0;
      if (watermark_valid) begin
        watermark = master_time[master_index];
        watermark_floor = watermark;
        floor_valid = 1;
      end
      for (int c = 0; c < 16; c++) begin
        channel[c].last_valid = 0;
      end
    endfunction

    // A channel's bound is at most the greater of its last accepted master time and M[K-1], or M[K]
    // when its open list holds a trigger or its lock may have closed the late interval, because the
    // heap can only have taken records that the model has accepted.
    function void update_watermark();
      bit any;
      longint least;
      longint bound;
      bit first;
      any = 0;
      least = 0;
      first = !watermark_valid;
      if (pause_open) return;
      for (int c = 0; c < 16; c++) begin
        if (enable[c] && channel[c].locked) begin
          bound = channel_bound(c, 1);
          if (channel[c].last_valid && channel[c].last_master > bound) begin
            bound = channel[c].last_master;
          end
          if (!any || bound < least) begin
            least = bound;
          end
          any = 1;
        end
      end

      // with no channel locked, W follows M[Km-1] or a channel that still drains
      if (!any && watermark_valid && master_time.exists(master_index - 1)) begin
        least = master_time[master_index - 1];
        for (int c = 0; c < 16; c++) begin
          if (channel[c].last_valid && channel[c].last_master > least) begin
            least = channel[c].last_master;
          end
        end
        any = 1;
      end
      if (any && (!watermark_valid || least > watermark)) begin
        watermark = least;
        watermark_valid = 1;
      end

      // the watermark starts at or above the first channel's M[k0]
      if (first && watermark_valid) begin
        watermark_floor = watermark;
        floor_valid = 1;
      end
    endfunction

    // M[k] of a locked channel with nothing in a closed list or in flight, at the most or the least
    function longint channel_bound(int c, bit most);
      minorca_channel state;
      longint latest;
      state = channel[c];
      latest = state.latest_index;
      if (master_time.exists(latest)
          && (state.open_list.size() != 0 || state.late_closed || (most && state.late_unknown))) begin
        return master_time[latest];
      end
      return master_time[latest - 1];
    endfunction

    // Called when the core has caught up with every record so far, drains and the watermark's lag
    // included: the watermark is then the least bound over the locked channels, or M[Km-1].
    function void settle();
      bit any;
      longint least;
      longint bound;
      if (!watermark_valid || pause_open) return;
      any = 0;
      least = 0;
      for (int c = 0; c < 16; c++) begin
        if (enable[c] && channel[c].locked) begin
          bound = channel_bound(c, 0);
          if (channel[c].last_valid && channel[c].last_master > bound) begin
            bound = channel[c].last_master;
          end
          if (!any || bound < least) begin
            least = bound;
          end
          any = 1;
        end
      end

      // an idle watermark follows M[Km-1]
      if (!any) begin
        if (!master_time.exists(master_index - 1)) return;
        least = master_time[master_index - 1];
      end
      if (!floor_valid || least > watermark_floor) begin
        watermark_floor = least;
        floor_valid = 1;
      end
    endfunction

  endclass

endpackage
