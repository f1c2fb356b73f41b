module watermark (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [639:0]  marker_bound,
  input  logic [15:0]   bound_update,
  input  logic [39:0]   master_previous,
  input  logic          master_previous_valid,
  input  logic [15:0]   lock_status,
  input  logic [15:0]   channel_enable,
  input  logic [15:0]   closed_pending,
  input  logic [15:0]   open_pending,
  input  logic [31:0]   marker_pulse,
  input  logic          master_write,
  input  logic          master_pause,
  input  logic [1:0]    master_write_pulse,
  input  logic [39:0]   master_write_time,
  input  logic          lock_event,
  input  logic          marker_wait,
  input  logic          direct_enter,
  input  logic [3:0]    direct_channel,
  input  logic          drain_enter,
  input  logic [3:0]    drain_channel,
  input  logic          early_exit,
  input  logic [3:0]    early_channel,
  input  logic          late_exit,
  input  logic [3:0]    late_channel,
  input  logic          take,
  input  logic [3:0]    take_channel,
  input  logic [39:0]   take_time,
  input  logic          heap_empty,
  output logic [39:0]   watermark,
  output logic          watermark_valid,
  output logic [639:0]  channel_bound,
  output logic [15:0]   flight_one,
  output logic [15:0]   flight_two,
  output logic          pause_open,
  output logic          flags_clear
);

  logic [3:0]  flight [16];
  logic [15:0] busy;
  logic [15:0] counting;
  logic [15:0] older;
  logic [15:0] older_next;
  logic [39:0] bound [16];
  logic [39:0] marker [16];

  // M[K] of a channel whose open list already holds a trigger
  logic [39:0] master_latest;
  logic [39:0] master_earlier;
  logic [1:0]  master_pulse;
  logic [15:0] ahead;
  logic [15:0] ahead_earlier;
  logic [1:0]  pulse_after [16];

  // last record taken, applied a cycle later
  logic [15:0] taken;
  logic [39:0] taken_time;
  logic [39:0] raise_margin;
  logic        raise;

  // scan over the channels
  logic [3:0]  scan_channel;
  logic        scan_clean;
  logic        scan_counted;
  logic [39:0] pick_bound;
  logic [39:0] pick_marker;
  logic        pick_ahead;
  logic [3:0]  pick_channel;
  logic        pick_stale;
  logic        pick_counted;
  logic        pick_first;
  logic        pick_last;
  logic [39:0] least;
  logic        least_valid;
  logic [39:0] scan_margin;
  logic        scan_lower;
  logic [39:0] least_next;
  logic        least_next_valid;
  logic [39:0] result;
  logic        result_valid;
  logic        result_idle;
  logic [39:0] advance;
  logic        result_take;

  // pause step
  logic        settled;
  logic        pause_end;

  // records in flight per channel, from leaving the pool or the decode to
  // the heap or a drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        flight[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        flight[c] <= flight[c]
                   + {3'b0, direct_enter && (direct_channel == c[3:0])}
                   + {3'b0, drain_enter && (drain_channel == c[3:0])}
                   - {3'b0, early_exit && (early_channel == c[3:0])}
                   - {3'b0, late_exit && (late_channel == c[3:0])}
                   - {3'b0, take && (take_channel == c[3:0])};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      flight_one[c] = flight[c] != '0;
      flight_two[c] = flight[c] > 4'd1;
      channel_bound[40*c +: 40] = bound[c];
      busy[c] = closed_pending[c] | (flight[c] != '0);
      counting[c] = (lock_status[c] & channel_enable[c]) | busy[c];
      marker[c] = marker_bound[40*c +: 40];
      pulse_after[c] = marker_pulse[2*c +: 2] + 2'd1;
      ahead_earlier[c] = pulse_after[c] == master_pulse;
      ahead[c] = lock_status[c] & channel_enable[c] & open_pending[c] & ~busy[c]
               & ((marker_pulse[2*c +: 2] == master_pulse) | ahead_earlier[c]);
    end
  end

  // the last two master times, to name M[K] of a channel at K or K+1
  // While a pause step is open no channel is locked, so the earlier time is
  // kept as the last master time before the pause marker and serves as the
  // idle result. The first master write after the step puts it right again.
  always_ff @(posedge clk) begin
    if (master_write) begin
      master_latest <= master_write_time;
      master_pulse <= master_write_pulse;
    end
    if (master_write && (!pause_open || master_pause)) begin
      master_earlier <= master_latest;
    end
  end

  // a channel holds a trigger older than K-1 from a close that finds it
  // busy until it has nothing left in its closed list or in flight
  assign older_next = busy & (older | bound_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
      taken <= '0;
    end else begin
      older <= older_next;
      for (int c = 0; c < 16; c++) begin
        taken[c] <= take & (take_channel == c[3:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_time <= take_time;
  end

  // bound per channel, the later of the last record taken and M[K-1]
  // A record taken is written as it is, because it is never before the
  // bound. The scan raises the bound to M[K-1] once no older trigger waits,
  // unless the bound it read has been written since. A channel with nothing
  // left before interval K but a trigger in its open list is raised to M[K]
  // instead, because its later triggers arrive in local-time order.
  assign raise_margin = pick_bound - pick_marker;
  assign raise = pick_counted & ~pick_stale & ~older_next[pick_channel] & raise_margin[39]
               & (~pick_ahead | ~busy[pick_channel]);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!counting[c] || (bound_update[c] && !busy[c])) begin
        bound[c] <= marker[c];
      end else if (taken[c]) begin
        bound[c] <= taken_time;
      end else if (raise && (pick_channel == c[3:0])) begin
        bound[c] <= pick_marker;
      end
    end
  end

  // least over the counted channels: one channel is picked a cycle, the
  // least is formed a cycle later, and the result is compared with the
  // watermark in the cycle after the scan
  assign scan_counted = counting[scan_channel];
  assign scan_margin = pick_bound - least;
  assign scan_lower = ~least_valid | scan_margin[39];
  assign least_next = (pick_counted & (pick_first | scan_lower)) ? pick_bound : least;
  assign least_next_valid = pick_counted | (least_valid & ~pick_first);
  assign advance = result - watermark;

  // with no channel counted, the result is M[Km-1], or in a pause step the
  // last master time before the pause
  always_ff @(posedge clk) begin
    pick_bound <= bound[scan_channel];
    pick_marker <= !ahead[scan_channel] ? marker[scan_channel]
                 : ahead_earlier[scan_channel] ? master_earlier : master_latest;
    pick_ahead <= ahead[scan_channel];
    pick_channel <= scan_channel;
    pick_stale <= taken[scan_channel] | !counting[scan_channel] | bound_update[scan_channel];
    least <= least_next;
    if (pick_last) begin
      result <= least_next_valid ? least_next
              : pause_open ? master_earlier : master_previous;
    end
  end

  assign result_take = (result_valid | result_idle) & ~lock_event & ~marker_wait
                     & (~watermark_valid | ~advance[39]);

  // The step ends in a slot in which the heap is empty and nothing waits or
  // is in flight, sampled together because a record taken by the heap is
  // counted in its occupancy only by the next slot. Nothing can enter while
  // no channel is locked, so the state holds until the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= heap_empty & (busy == '0) & (open_pending == '0);
    end
  end

  assign pause_end = pause_open & settled & ~marker_wait & ~master_write;
  assign flags_clear = pause_open & settled;

  // a channel that locks during a scan may already have been passed, so
  // that scan is discarded, as is one that spans the end of a pause step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_channel <= '0;
      scan_clean <= 1'b0;
      pick_counted <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
      least_valid <= 1'b0;
      result_valid <= 1'b0;
      result_idle <= 1'b0;
      pause_open <= 1'b0;
      watermark <= '0;
      watermark_valid <= 1'b0;
    end else begin
      scan_channel <= scan_channel + 4'd1;
      pick_counted <= scan_counted;
      pick_first <= scan_channel == 4'd0;
      pick_last <= scan_channel == 4'd15;
      if (scan_channel == 4'd0) begin
        scan_clean <= ~lock_event & ~pause_end;
      end else begin
        scan_clean <= scan_clean & ~lock_event & ~pause_end;
      end
      least_valid <= least_next_valid;
      result_valid <= pick_last & least_next_valid & scan_clean & ~lock_event & ~pause_end;
      result_idle <= pick_last & ~least_next_valid & scan_clean & ~lock_event & ~pause_end
                   & (master_previous_valid | pause_open) & watermark_valid;
      pause_open <= master_pause | (pause_open & ~pause_end);
      if (pause_end) begin
        watermark <= master_latest;
      end else if (result_take) begin
        watermark <= result;
        watermark_valid <= 1'b1;
      end
    end
  end

endmodule
