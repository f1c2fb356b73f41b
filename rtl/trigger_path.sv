module trigger_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          shift_mode,
  input  logic          init_start,
  output logic          init_busy,
  input  logic          record_valid,
  input  logic [47:0]   record_data,
  output logic          record_read,
  output logic          insert_valid,
  output logic [39:0]   insert_time,
  output logic [3:0]    insert_channel,
  input  logic          insert_ready,
  input  logic          heap_empty,
  output logic [39:0]   watermark,
  output logic          watermark_valid,
  input  logic [15:0]   channel_enable,
  input  logic [383:0]  dead_time,
  output logic [15:0]   lock_status,
  output logic          count_triggers_in,
  output logic          count_drop_unlocked,
  output logic          count_drop_late,
  output logic          count_drop_pool,
  output logic          count_drop_dead_time,
  output logic [10:0]   count_drop_flush,
  output logic [4:0]    count_lock_losses,
  output logic          count_master_errors,
  input  logic          bist_mode,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic          bist_data,
  input  logic          bist_check,
  output logic [4:0]    bist_error
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  // record register, cycle 1
  logic         held_valid;
  logic [47:0]  held_data;
  logic         record_taken;
  logic         direct_now;

  // decode outputs
  logic         marker_present;
  logic [3:0]   marker_channel;
  logic [15:0]  drain_busy;
  logic         append_valid;
  logic         append_closed;
  logic [3:0]   append_channel;
  logic [39:0]  append_time;
  logic [7:0]   append_index;
  logic         concat_valid;
  logic [3:0]   concat_channel;
  logic [15:0]  flush_request;
  logic         direct_valid;
  logic [3:0]   direct_channel;
  logic [39:0]  direct_time;
  logic [7:0]   direct_index;
  logic [15:0]  divider_start;
  logic [23:0]  master_delta;
  logic [15:0]  fail_request;
  logic [639:0] marker_count;
  logic [383:0] interval_length;
  logic [255:0] marker_index;
  logic         master_write;
  logic [15:0]  master_write_index;
  logic [39:0]  master_write_time;
  logic [639:0] marker_bound;
  logic [15:0]  bound_update;
  logic [39:0]  master_previous;
  logic         master_previous_valid;
  logic         lock_event;
  logic         marker_wait;
  logic         master_pause;
  logic         pause_open;
  logic         flags_clear;

  // pool status
  logic         pool_hold;
  logic         pool_busy;
  logic         pool_full;
  logic [15:0]  closed_busy;
  logic [15:0]  closed_pending;
  logic         drain_valid;
  logic [3:0]   drain_channel;
  logic [39:0]  drain_time;
  logic [7:0]   drain_index;
  logic         drain_enter;
  logic [3:0]   drain_enter_channel;
  logic [10:0]  count_flush;
  logic [639:0] channel_bound;
  logic [15:0]  flight_one;
  logic [15:0]  flight_two;
  logic [15:0]  open_pending;
  logic [31:0]  marker_pulse;

  // marker history status
  logic [15:0]  queue_full;
  logic [15:0]  late_ready;
  logic [127:0] resolved_index;
  logic [15:0]  resolved_valid;
  logic [15:0]  resolved_event;

  // entry at cycle 2
  logic         drain_admit;
  logic         admit;
  logic         read_valid;
  logic [3:0]   read_channel;
  logic [39:0]  read_time;
  logic [7:0]   read_index;
  logic [2:0]   credits_used;
  logic         direct_credit;
  logic [1:0]   exits;

  // cycle 5 onwards
  logic         interp_in_valid;
  logic [3:0]   interp_in_channel;
  logic [23:0]  interp_in_offset;
  logic [23:0]  interp_in_slope;
  logic [39:0]  interp_in_base;
  logic         drop_late;
  logic         drop_flush;
  logic [3:0]   drop_channel;
  logic         interp_out_valid;
  logic [3:0]   interp_out_channel;
  logic [39:0]  interp_out_time;
  logic [3:0]   ahead_channel [3];
  logic         dead_accept;
  logic         dead_drop;

  // holding queue for the heap
  logic [39:0]  queue_time [4];
  logic [3:0]   queue_channel [4];
  logic [2:0]   queue_count;
  logic         take;
  logic [2:0]   queue_after_pop;

  // record register
  assign record_read = record_valid & (~held_valid | record_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (record_read) begin
      held_valid <= 1'b1;
    end else if (record_taken) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_read) begin
      held_data <= record_data;
    end
  end

  record_decode u_record_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .shift_mode          (shift_mode),
    .record_valid        (held_valid),
    .record_data         (held_data),
    .record_taken        (record_taken),
    .direct_now          (direct_now),
    .channel_enable      (channel_enable),
    .watermark           (watermark),
    .watermark_valid     (watermark_valid),
    .pause_open          (pause_open),
    .pool_hold           (pool_hold),
    .pool_busy           (pool_busy),
    .drain_busy          (drain_busy),
    .pool_full           (pool_full),
    .closed_busy         (closed_busy),
    .marker_present      (marker_present),
    .marker_channel      (marker_channel),
    .append_valid        (append_valid),
    .append_closed       (append_closed),
    .append_channel      (append_channel),
    .append_time         (append_time),
    .append_index        (append_index),
    .concat_valid        (concat_valid),
    .concat_channel      (concat_channel),
    .flush_request       (flush_request),
    .direct_credit       (direct_credit),
    .direct_valid        (direct_valid),
    .direct_channel      (direct_channel),
    .direct_time         (direct_time),
    .direct_index        (direct_index),
    .queue_full          (queue_full),
    .late_ready          (late_ready),
    .divider_start       (divider_start),
    .master_delta        (master_delta),
    .fail_request        (fail_request),
    .marker_count        (marker_count),
    .interval_length     (interval_length),
    .marker_index        (marker_index),
    .master_write        (master_write),
    .master_pause        (master_pause),
    .master_write_index  (master_write_index),
    .master_write_time   (master_write_time),
    .marker_bound        (marker_bound),
    .bound_update        (bound_update),
    .master_previous     (master_previous),
    .master_previous_valid (master_previous_valid),
    .lock_status         (lock_status),
    .lock_event          (lock_event),
    .marker_wait         (marker_wait),
    .count_triggers_in   (count_triggers_in),
    .count_drop_unlocked (count_drop_unlocked),
    .count_drop_pool     (count_drop_pool),
    .count_lock_losses   (count_lock_losses),
    .count_master_errors (count_master_errors)
  );

  trigger_wait u_trigger_wait (
    .clk            (clk),
    .rst_n          (rst_n),
    .shift_mode     (shift_mode),
    .init_start     (init_start),
    .init_busy      (init_busy),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_error     (bist_error[4:3]),
    .marker_present (marker_present),
    .marker_channel (marker_channel),
    .append_valid   (append_valid),
    .append_closed  (append_closed),
    .append_channel (append_channel),
    .append_time    (append_time),
    .append_index   (append_index),
    .concat_valid   (concat_valid),
    .concat_channel (concat_channel),
    .flush_request  (flush_request),
    .pool_hold      (pool_hold),
    .pool_busy      (pool_busy),
    .drain_busy     (drain_busy),
    .pool_full      (pool_full),
    .closed_busy    (closed_busy),
    .closed_pending (closed_pending),
    .open_pending   (open_pending),
    .resolved_index (resolved_index),
    .resolved_valid (resolved_valid),
    .resolved_event (resolved_event),
    .drain_valid    (drain_valid),
    .drain_channel  (drain_channel),
    .drain_time     (drain_time),
    .drain_index    (drain_index),
    .drain_taken    (drain_admit),
    .drain_enter    (drain_enter),
    .drain_enter_channel (drain_enter_channel),
    .count_flush    (count_flush),
    .channel_bound  (channel_bound),
    .flight_one     (flight_one),
    .flight_two     (flight_two)
  );

  // a direct trigger had its credit checked at decode; a waiting one enters
  // only in a cycle that the master-time write leaves free
  assign drain_admit = drain_valid & ~direct_valid & ~master_write & (credits_used < QUEUE_DEPTH);
  assign admit = direct_valid | drain_admit;
  assign read_valid = admit;
  assign read_channel = direct_valid ? direct_channel : drain_channel;
  assign read_time = direct_valid ? direct_time : drain_time;
  assign read_index = direct_valid ? direct_index : drain_index;
  assign direct_credit = ({1'b0, credits_used} + {3'b0, admit}) < {1'b0, QUEUE_DEPTH};

  marker_lock u_marker_lock (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_mode         (shift_mode),
    .bist_mode          (bist_mode),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_error         (bist_error[2:0]),
    .divider_start      (divider_start),
    .master_delta       (master_delta),
    .fail_request       (fail_request),
    .marker_count       (marker_count),
    .interval_length    (interval_length),
    .marker_index       (marker_index),
    .master_write       (master_write),
    .master_write_index (master_write_index),
    .master_write_time  (master_write_time),
    .queue_full         (queue_full),
    .late_ready         (late_ready),
    .resolved_index     (resolved_index),
    .resolved_valid     (resolved_valid),
    .resolved_event     (resolved_event),
    .read_valid         (read_valid),
    .read_channel       (read_channel),
    .read_time          (read_time),
    .read_index         (read_index),
    .interp_valid       (interp_in_valid),
    .interp_channel     (interp_in_channel),
    .interp_offset      (interp_in_offset),
    .interp_slope       (interp_in_slope),
    .interp_base        (interp_in_base),
    .drop_late          (drop_late),
    .drop_flush         (drop_flush),
    .drop_channel       (drop_channel)
  );

  interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (interp_in_valid),
    .in_channel  (interp_in_channel),
    .in_offset   (interp_in_offset),
    .in_slope    (interp_in_slope),
    .in_base     (interp_in_base),
    .in_tag      (8'd0),
    .out_valid   (interp_out_valid),
    .out_channel (interp_out_channel),
    .out_time    (interp_out_time),
    .out_tag     ()
  );

  // channel of the record that reaches the dead-time check a cycle later
  always_ff @(posedge clk) begin
    ahead_channel[0] <= interp_in_channel;
    ahead_channel[1] <= ahead_channel[0];
    ahead_channel[2] <= ahead_channel[1];
  end

  dead_time u_dead_time (
    .clk             (clk),
    .rst_n           (rst_n),
    .shift_mode      (shift_mode),
    .ahead_channel   (ahead_channel[2]),
    .in_valid        (interp_out_valid),
    .in_channel      (interp_out_channel),
    .in_time         (interp_out_time),
    .dead_time       (dead_time),
    .watermark       (watermark),
    .watermark_valid (watermark_valid),
    .flags_clear     (flags_clear),
    .accept          (dead_accept),
    .drop            (dead_drop)
  );

  // holding queue, never full because entry into cycle 2 needs a credit
  assign take = insert_valid & insert_ready;
  assign queue_after_pop = queue_count - {2'b0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_after_pop + {2'b0, dead_accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dead_accept && (queue_after_pop == i[2:0])) begin
        queue_time[i] <= interp_out_time;
        queue_channel[i] <= interp_out_channel;
      end else if (take && (i < 3)) begin
        queue_time[i] <= queue_time[i + 1];
        queue_channel[i] <= queue_channel[i + 1];
      end
    end
  end

  assign insert_valid = queue_count != '0;
  assign insert_time = queue_time[0];
  assign insert_channel = queue_channel[0];

  // credits, from entry at cycle 2 until the heap takes the record or it is dropped
  assign exits = {1'b0, drop_late | drop_flush} + {1'b0, dead_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + {2'b0, admit} - {1'b0, exits} - {2'b0, take};
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      marker_pulse[2*c +: 2] = marker_index[16*c +: 2];
    end
  end

  watermark u_watermark (
    .clk             (clk),
    .rst_n           (rst_n),
    .marker_bound    (marker_bound),
    .bound_update    (bound_update),
    .master_previous (master_previous),
    .master_previous_valid (master_previous_valid),
    .lock_status     (lock_status),
    .channel_enable  (channel_enable),
    .closed_pending  (closed_pending),
    .open_pending    (open_pending),
    .marker_pulse    (marker_pulse),
    .master_write    (master_write),
    .master_pause    (master_pause),
    .master_write_pulse (master_write_index[1:0]),
    .master_write_time (master_write_time),
    .lock_event      (lock_event),
    .marker_wait     (marker_wait),
    .direct_enter    (direct_valid),
    .direct_channel  (direct_channel),
    .drain_enter     (drain_enter),
    .drain_channel   (drain_enter_channel),
    .early_exit      (drop_late | drop_flush),
    .early_channel   (drop_channel),
    .late_exit       (dead_drop),
    .late_channel    (interp_out_channel),
    .take            (take),
    .take_channel    (insert_channel),
    .take_time       (insert_time),
    .heap_empty      (heap_empty),
    .watermark       (watermark),
    .watermark_valid (watermark_valid),
    .channel_bound   (channel_bound),
    .flight_one      (flight_one),
    .flight_two      (flight_two),
    .pause_open      (pause_open),
    .flags_clear     (flags_clear)
  );

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_drop_dead_time <= 1'b0;
    end else begin
      count_drop_dead_time <= dead_drop;
    end
  end

  assign count_drop_late = drop_late;
  assign count_drop_flush = count_flush + {10'b0, drop_flush};

  // a trigger whose slope is stored, decoded with nothing else in flight,
  // is offered to the heap in cycle 10 unless it is dropped on the way
  direct_latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past($past(record_read) && direct_now && (credits_used == '0) && !drain_admit, 9)
    |-> (insert_valid || count_drop_dead_time || $past(drop_late || drop_flush, 5)));

endmodule
