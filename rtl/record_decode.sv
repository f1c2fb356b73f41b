module record_decode (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          shift_mode,
  input  logic          record_valid,
  input  logic [47:0]   record_data,
  output logic          record_taken,
  output logic          direct_now,
  input  logic [15:0]   channel_enable,
  input  logic [39:0]   watermark,
  input  logic          watermark_valid,
  input  logic          pause_open,
  input  logic          pool_hold,
  input  logic          pool_busy,
  input  logic [15:0]   drain_busy,
  input  logic          pool_full,
  input  logic [15:0]   closed_busy,
  output logic          marker_present,
  output logic [3:0]    marker_channel,
  output logic          append_valid,
  output logic          append_closed,
  output logic [3:0]    append_channel,
  output logic [39:0]   append_time,
  output logic [7:0]    append_index,
  output logic          concat_valid,
  output logic [3:0]    concat_channel,
  output logic [15:0]   flush_request,
  input  logic          direct_credit,
  output logic          direct_valid,
  output logic [3:0]    direct_channel,
  output logic [39:0]   direct_time,
  output logic [7:0]    direct_index,
  input  logic [15:0]   queue_full,
  input  logic [15:0]   late_ready,
  output logic [15:0]   divider_start,
  output logic [23:0]   master_delta,
  output logic [15:0]   fail_request,
  output logic [639:0]  marker_count,
  output logic [383:0]  interval_length,
  output logic [255:0]  marker_index,
  output logic          master_write,
  output logic          master_pause,
  output logic [15:0]   master_write_index,
  output logic [39:0]   master_write_time,
  output logic [639:0]  marker_bound,
  output logic [15:0]   bound_update,
  output logic [39:0]   master_previous,
  output logic          master_previous_valid,
  output logic [15:0]   lock_status,
  output logic          lock_event,
  output logic          marker_wait,
  output logic          count_triggers_in,
  output logic          count_drop_unlocked,
  output logic          count_drop_pool,
  output logic [4:0]    count_lock_losses,
  output logic          count_master_errors
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  localparam logic [1:0] TYPE_TRIGGER = 2'b01;
  localparam logic [1:0] TYPE_CHANNEL_MARKER = 2'b10;
  localparam logic [1:0] TYPE_MASTER_MARKER = 2'b11;

  // per-channel state
  logic [1:0]  state [16];
  logic        pending [16];
  logic [15:0] index [16];
  logic [39:0] count [16];
  logic [23:0] length [16];
  logic [39:0] bound [16];

  logic        steady [16];
  logic        late_closed [16];

  logic [1:0]  state_next [16];
  logic        pending_next [16];
  logic        steady_next [16];
  logic        late_closed_next [16];
  logic [15:0] bound_raise;

  // master history
  logic        master_seen;
  logic [15:0] master_index;
  logic [39:0] master_time;
  logic [39:0] master_time_previous;

  // record fields
  logic [1:0]  record_type;
  logic [3:0]  channel;
  logic [1:0]  pulse;
  logic [39:0] stamp;
  logic        is_trigger;
  logic        is_channel_marker;
  logic        is_master_marker;

  // pairing
  logic [15:0] index_after;
  logic        paired;
  logic [15:0] paired_index;
  logic        master_has_index;

  // channel marker checks
  logic [39:0] local_length;
  logic        local_length_ok;
  logic        length_steady;
  logic [39:0] master_length;
  logic        master_length_now_ok;
  logic        bound_ok_now;
  logic [39:0] previous_minus_watermark;
  logic [39:0] latest_minus_watermark;
  logic        closes_interval;

  // master marker checks
  logic [1:0]  master_step;
  logic [2:0]  master_steps;
  logic        master_error;
  logic [15:0] master_index_next;
  logic [15:0] master_index_before;
  logic        master_length_new_range;
  logic        bound_ok_new;
  logic        master_fits [16];

  // a marker's interval lengths and checks, registered in its first two
  // cycles at decode
  logic [1:0]  check_step;
  logic [39:0] marker_local;
  logic [20:0] master_new_low;
  logic [19:0] master_new_high;
  logic [19:0] master_new_high_less;
  logic [39:0] marker_master;
  logic [24:0] marker_length_high;
  logic [24:0] marker_length_low;
  logic        check_closes;
  logic        check_local_ok;
  logic [23:0] check_local_length;
  logic        check_steady;
  logic        check_master_now_ok;
  logic        check_bound_now;
  logic        check_master_error;
  logic        check_pause;
  logic        check_master_range;
  logic [23:0] check_master_length;
  logic        check_bound_new;
  logic [15:0] check_master_fits;
  logic [15:0] check_master_skip;

  // trigger judgement
  logic        trigger_open;
  logic        trigger_locked;
  logic        trigger_closed_late;
  logic [39:0] trigger_time;

  // decisions
  logic        hold;
  logic        retry;
  logic        take;
  logic [15:0] loss;
  logic [15:0] fail_next;
  logic [15:0] start_next;
  logic [23:0] master_delta_next;
  logic        update_channel;
  logic [15:0] update_index;
  logic [39:0] update_count;
  logic [23:0] update_length;
  logic [39:0] update_bound;
  logic        concat_next;
  logic        append_next;
  logic        direct_next;
  logic        drop_unlocked_next;
  logic        drop_pool_next;
  logic        gated_clk;
  logic        marker_enable;
  logic [4:0]  loss_total;
  logic [15:0] locked_previous;

  assign record_type = record_data[47:46];
  assign channel = record_data[45:42];
  assign pulse = record_data[41:40];
  assign stamp = record_data[39:0];
  assign is_trigger = record_valid & (record_type == TYPE_TRIGGER);
  assign is_channel_marker = record_valid & (record_type == TYPE_CHANNEL_MARKER);
  assign is_master_marker = record_valid & (record_type == TYPE_MASTER_MARKER);
  assign marker_present = is_channel_marker;
  assign marker_channel = channel;

  // pairing by pulse number
  assign index_after = master_index + 16'd1;
  assign paired = master_seen & ((master_index[1:0] == pulse) | (index_after[1:0] == pulse));
  assign paired_index = (master_index[1:0] == pulse) ? master_index : index_after;
  assign master_has_index = master_index[1:0] == pulse;
  assign closes_interval = paired & (paired_index == index[channel] + 16'd1);

  // interval checks for a channel marker
  assign local_length = stamp - count[channel];
  assign local_length_ok = (marker_local[39:24] == '0) & (marker_local[23:8] != '0);
  assign length_steady = ({1'b0, marker_local[23:0]} <= marker_length_high)
                       & ({1'b0, marker_local[23:0]} >= marker_length_low);
  assign master_length_now_ok = master_previous_valid
                              & (master_length[39:24] == '0)
                              & (master_length[23:8] != '0)
                              & ({2'b0, master_length[23:0]} < {marker_local[23:0], 2'b00});
  assign previous_minus_watermark = master_time_previous - watermark;
  assign bound_ok_now = ~watermark_valid | ~previous_minus_watermark[39];

  // master marker sequence
  assign master_step = pulse - master_index[1:0];
  assign master_error = master_seen & (master_step != 2'd1);
  assign master_steps = (master_step == 2'd0) ? 3'd4 : {1'b0, master_step};
  assign master_index_next = master_seen ? master_index + {13'b0, master_steps} : {14'b0, pulse};
  assign master_index_before = master_index_next - 16'd2;
  assign marker_master = {master_new_low[20] ? master_new_high_less : master_new_high, master_new_low[19:0]};
  assign master_length_new_range = (marker_master[39:24] == '0) & (marker_master[23:8] != '0);

  assign latest_minus_watermark = master_time - watermark;
  assign bound_ok_new = ~watermark_valid | ~latest_minus_watermark[39];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      master_fits[c] = {2'b0, marker_master[23:0]} < {length[c], 2'b00};
    end
  end

  // trigger judgement
  assign trigger_open = ~local_length[39];
  assign trigger_locked = channel_enable[channel] & (state[channel] == LOCKED);

  // a trigger before L[K] of a channel locked without a late interval is
  // sent on with L[K] - 2^39 as its time, so that the check at cycle 4 finds
  // it older than L[K-1] and counts it in DROP_LATE
  assign trigger_closed_late = late_closed[channel] & ~trigger_open;
  assign trigger_time = trigger_closed_late ? {~count[channel][39], count[channel][38:0]} : stamp;

  // hold the record while a unit it needs is busy
  // A marker that may start or fail an interval waits only while that
  // channel's divider queue is taken. Only a pending channel can have its
  // interval started or failed by a master marker.
  always_comb begin
    logic [15:0] master_affected;
    for (int c = 0; c < 16; c++) begin
      master_affected[c] = pending[c];
    end
    hold = 1'b0;
    if (is_trigger) begin
      hold = pool_hold;
    end
    if (is_channel_marker) begin
      hold = ~check_step[1] | pool_busy | drain_busy[channel]
           | (queue_full[channel] & (master_has_index | pending[channel]));
    end
    if (is_master_marker) begin
      hold = ~check_step[1] | pool_busy | ((queue_full & master_affected) != '0);
    end
  end

  // a marker spends two cycles at decode on its lengths and checks, which
  // keeps the interval arithmetic out of the lock state logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_step <= '0;
    end else if (take || retry) begin
      check_step <= '0;
    end else if ((is_channel_marker || is_master_marker) && !check_step[1]) begin
      check_step <= check_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_step == 2'd0) begin
      marker_local <= local_length;
      master_new_low <= {1'b0, stamp[19:0]} - {1'b0, master_time[19:0]};
      master_new_high <= stamp[39:20] - master_time[39:20];
      master_new_high_less <= stamp[39:20] + ~master_time[39:20];
      marker_length_high <= {1'b0, length[channel]} + {5'b0, length[channel][23:4]};
      marker_length_low <= {1'b0, length[channel]} - {5'b0, length[channel][23:4]};
    end
    if (check_step == 2'd1) begin
      check_closes <= closes_interval;
      check_local_ok <= local_length_ok;
      check_local_length <= marker_local[23:0];
      check_steady <= length_steady;
      check_master_now_ok <= master_length_now_ok;
      check_bound_now <= bound_ok_now;
      check_master_error <= master_error;
      // a master length of 2^38 or more ends a pause of the markers
      check_pause <= master_seen & (marker_master[39:38] != 2'b00);
      check_master_range <= master_length_new_range;
      check_master_length <= marker_master[23:0];
      check_bound_new <= bound_ok_new;
      for (int c = 0; c < 16; c++) begin
        check_master_fits[c] <= master_fits[c];
        check_master_skip[c] <= master_index_before == index[c];
      end
    end
  end

  // a locked channel whose close is still open for the master gives up its
  // interval first and sees the marker again after its two check cycles
  assign retry = is_channel_marker & ~hold & channel_enable[channel]
               & (state[channel] == LOCKED) & pending[channel];
  assign take = record_valid & ~hold & ~retry;
  assign record_taken = take;

  // next state of every channel
  always_comb begin
    loss = '0;
    fail_next = '0;
    start_next = '0;
    master_delta_next = master_length[23:0];
    update_channel = 1'b0;
    update_index = paired_index;
    update_count = stamp;
    update_length = length[channel];
    // M[K] for a lock without a late interval, and for an acquiring channel,
    // whose bound counts only from its lock
    update_bound = is_master_marker ? stamp
                 : (master_has_index & (check_bound_now | (state[channel] != ACQUIRE))) ? master_time_previous
                 : master_time;
    concat_next = 1'b0;
    append_next = 1'b0;
    direct_next = 1'b0;
    drop_unlocked_next = 1'b0;
    drop_pool_next = 1'b0;

    bound_raise = '0;

    for (int c = 0; c < 16; c++) begin
      state_next[c] = state[c];
      pending_next[c] = pending[c];
      steady_next[c] = steady[c];
      late_closed_next[c] = late_closed[c];
    end

    // master marker
    if (is_master_marker & take) begin
      master_delta_next = check_master_length;
      for (int c = 0; c < 16; c++) begin
        if (state[c] == LOCKED) begin
          if (check_master_error | check_pause) begin
            loss[c] = 1'b1;
            fail_next[c] = pending[c];
            state_next[c] = IDLE;
            pending_next[c] = 1'b0;
          end else if (pending[c]) begin
            pending_next[c] = 1'b0;
            if (steady[c] & check_master_range & check_master_fits[c]) begin
              start_next[c] = 1'b1;
            end else begin
              loss[c] = 1'b1;
              fail_next[c] = 1'b1;
              state_next[c] = ACQUIRE;
            end
          end else if (check_master_skip[c]) begin
            loss[c] = 1'b1;
            state_next[c] = IDLE;
          end
        end else if ((state[c] == ACQUIRE) & check_master_error) begin
          state_next[c] = IDLE;
          pending_next[c] = 1'b0;
        end else if ((state[c] == ACQUIRE) & pending[c]) begin
          pending_next[c] = 1'b0;
          if (check_master_range & check_master_fits[c] & ~pause_open) begin
            start_next[c] = 1'b1;
            state_next[c] = LOCKED;
            late_closed_next[c] = ~check_bound_new;
            bound_raise[c] = ~check_bound_new;
          end
        end
      end
    end

    // channel marker
    if (is_channel_marker & ~hold & channel_enable[channel] & master_seen) begin
      case (state[channel])
        ACQUIRE: begin
          pending_next[channel] = 1'b0;
          if (~paired) begin
            state_next[channel] = IDLE;
          end else begin
            update_channel = 1'b1;
            if (check_closes & check_local_ok & ~pending[channel]) begin
              update_length = check_local_length;
              if (~master_has_index) begin
                pending_next[channel] = 1'b1;
              end else if (check_master_now_ok & ~pause_open) begin
                start_next[channel] = 1'b1;
                state_next[channel] = LOCKED;
                late_closed_next[channel] = ~check_bound_now;
              end
            end
          end
        end
        LOCKED: begin
          late_closed_next[channel] = 1'b0;
          if (pending[channel]) begin
            loss[channel] = 1'b1;
            fail_next[channel] = 1'b1;
            state_next[channel] = IDLE;
            pending_next[channel] = 1'b0;
          end else if (check_closes
                       & (~master_has_index | (check_local_ok & check_steady & check_master_now_ok))) begin
            // ahead of its master marker the whole interval is judged there
            update_channel = 1'b1;
            update_length = check_local_length;
            concat_next = 1'b1;
            if (master_has_index) begin
              start_next[channel] = 1'b1;
            end else begin
              pending_next[channel] = 1'b1;
              steady_next[channel] = check_local_ok & check_steady;
            end
          end else begin
            loss[channel] = 1'b1;
            update_channel = paired;
            state_next[channel] = paired ? ACQUIRE : IDLE;
          end
        end
        default: begin
          if (paired) begin
            update_channel = 1'b1;
            state_next[channel] = ACQUIRE;
          end
        end
      endcase
    end

    // trigger
    if (is_trigger & take) begin
      if (~trigger_locked) begin
        drop_unlocked_next = 1'b1;
      end else if (trigger_open | ~late_ready[channel] | closed_busy[channel] | ~direct_credit) begin
        if (pool_full) begin
          drop_pool_next = 1'b1;
        end else begin
          append_next = 1'b1;
        end
      end else begin
        direct_next = 1'b1;
      end
    end

    // disabled channels drop out at once
    for (int c = 0; c < 16; c++) begin
      if (~channel_enable[c]) begin
        if (state[c] == LOCKED) begin
          loss[c] = 1'b1;
          fail_next[c] = pending[c];
        end
        state_next[c] = IDLE;
        pending_next[c] = 1'b0;
      end
      if (state_next[c] != LOCKED) begin
        late_closed_next[c] = 1'b0;
      end
    end
  end

  assign direct_now = direct_next;

  // lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        state[c] <= IDLE;
        pending[c] <= 1'b0;
        steady[c] <= 1'b0;
        late_closed[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        state[c] <= state_next[c];
        pending[c] <= pending_next[c];
        steady[c] <= steady_next[c];
        late_closed[c] <= late_closed_next[c];
      end
    end
  end

  // marker history of each channel, clocked only at channel markers and at
  // a master marker that locks channels without a late interval
  assign marker_enable = update_channel | (bound_raise != '0);

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_enable),
    .test_enable (shift_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (update_channel && (channel == c[3:0])) begin
        index[c] <= update_index;
        count[c] <= update_count;
        length[c] <= update_length;
      end
      if ((update_channel && (channel == c[3:0])) || bound_raise[c]) begin
        bound[c] <= update_bound;
      end
    end
  end

  // master history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_seen <= 1'b0;
      master_index <= '0;
      master_previous_valid <= 1'b0;
    end else if (is_master_marker && take) begin
      master_seen <= 1'b1;
      master_index <= master_index_next;
      master_previous_valid <= master_seen & ~check_master_error & ~check_pause;
    end
  end

  // the latest master interval is the new length of the marker that ends it
  always_ff @(posedge clk) begin
    if (is_master_marker && take) begin
      master_time <= stamp;
      master_time_previous <= master_time;
      master_length <= marker_master;
    end
  end

  // requests to the other units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      concat_valid <= 1'b0;
      direct_valid <= 1'b0;
      flush_request <= '0;
      divider_start <= '0;
      fail_request <= '0;
      master_write <= 1'b0;
      master_pause <= 1'b0;
      bound_update <= '0;
    end else begin
      append_valid <= append_next;
      concat_valid <= concat_next;
      direct_valid <= direct_next;
      flush_request <= loss;
      divider_start <= start_next;
      fail_request <= fail_next;
      master_write <= is_master_marker & take;
      master_pause <= is_master_marker & take & check_pause;
      for (int c = 0; c < 16; c++) begin
        bound_update[c] <= (update_channel & (channel == c[3:0])) | bound_raise[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    append_closed <= ~trigger_open;
    append_channel <= channel;
    append_time <= trigger_time;
    append_index <= trigger_open ? index[channel][7:0] : index[channel][7:0] - 8'd1;
    concat_channel <= channel;
    direct_channel <= channel;
    direct_time <= trigger_time;
    direct_index <= index[channel][7:0] - 8'd1;
    master_delta <= master_delta_next;
    master_write_index <= master_index_next;
    master_write_time <= stamp;
  end

  // a new lock is seen from the registered state, and the watermark takes
  // no result while a marker that may lock a channel is at decode, so that
  // it cannot pass the M[k0] that the lock is judged against
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_previous <= '0;
    end else begin
      locked_previous <= lock_status;
    end
  end

  assign lock_event = (lock_status & ~locked_previous) != '0;
  always_comb begin
    logic [15:0] waiting_lock;
    for (int c = 0; c < 16; c++) begin
      waiting_lock[c] = (state[c] == ACQUIRE) & pending[c];
    end
    marker_wait = (is_channel_marker & (state[channel] == ACQUIRE))
                | (is_master_marker & (waiting_lock != '0));
  end

  // counters; losses are added up from the registered flush requests
  always_comb begin
    loss_total = '0;
    for (int c = 0; c < 16; c++) begin
      loss_total = loss_total + {4'b0, flush_request[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_triggers_in <= 1'b0;
      count_drop_unlocked <= 1'b0;
      count_drop_pool <= 1'b0;
      count_lock_losses <= '0;
      count_master_errors <= 1'b0;
    end else begin
      count_triggers_in <= is_trigger & take;
      count_drop_unlocked <= drop_unlocked_next;
      count_drop_pool <= drop_pool_next;
      count_lock_losses <= loss_total;
      count_master_errors <= is_master_marker & take & check_master_error;
    end
  end

  // flattened views
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      marker_count[40*c +: 40] = count[c];
      interval_length[24*c +: 24] = length[c];
      marker_index[16*c +: 16] = index[c];
      marker_bound[40*c +: 40] = bound[c];
      lock_status[c] = state[c] == LOCKED;
    end
  end

  assign master_previous = master_time_previous;

endmodule
