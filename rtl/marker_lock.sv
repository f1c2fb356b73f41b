module marker_lock (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          shift_mode,
  input  logic          bist_mode,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic          bist_data,
  input  logic          bist_check,
  output logic [2:0]    bist_error,
  input  logic [15:0]   divider_start,
  input  logic [23:0]   master_delta,
  input  logic [15:0]   fail_request,
  input  logic [639:0]  marker_count,
  input  logic [383:0]  interval_length,
  input  logic [255:0]  marker_index,
  input  logic          master_write,
  input  logic [15:0]   master_write_index,
  input  logic [39:0]   master_write_time,
  output logic [15:0]   queue_full,
  output logic [15:0]   late_ready,
  output logic [127:0]  resolved_index,
  output logic [15:0]   resolved_valid,
  output logic [15:0]   resolved_event,
  input  logic          read_valid,
  input  logic [3:0]    read_channel,
  input  logic [39:0]   read_time,
  input  logic [7:0]    read_index,
  output logic          interp_valid,
  output logic [3:0]    interp_channel,
  output logic [23:0]   interp_offset,
  output logic [23:0]   interp_slope,
  output logic [39:0]   interp_base,
  output logic          drop_late,
  output logic          drop_flush,
  output logic [3:0]    drop_channel
);

  // dividers and their queues
  logic [15:0] job_busy;
  logic [15:0] job_ready;
  logic [15:0] job_fail;
  logic [15:0] job_taken;
  logic [7:0]  job_interval [16];
  logic [39:0] job_count [16];
  logic [23:0] job_length [16];
  logic [23:0] divider_slope [16];

  // resolution
  logic [7:0]  resolved [16];
  logic [15:0] resolved_slope;
  logic [15:0] outstanding;

  // write stage of each table, 0 for A and 1 for B
  logic        stage_valid [2];
  logic [2:0]  stage_channel [2];
  logic [7:0]  stage_interval [2];
  logic [63:0] stage_word [2];
  logic [23:0] stage_length [2];
  logic [63:0] stage_data [2];
  logic        stage_write [2];
  logic        select_valid [2];
  logic [2:0]  select_channel [2];
  logic [3:0]  select_full [2];

  // read pipeline, cycles 3 and 4
  logic        read_valid_3;
  logic [3:0]  read_channel_3;
  logic [39:0] read_time_3;
  logic        read_valid_4;
  logic [3:0]  read_channel_4;
  logic [39:0] read_time_4;

  // table ports
  logic        table_enable [2];
  logic [8:0]  table_address [2];
  logic [63:0] table_read [2];
  logic        master_enable;
  logic [7:0]  master_address;
  logic [63:0] master_read;

  logic [23:0] marker_slope;
  logic [24:0] offset_low [2];
  logic [15:0] offset_high [2];
  logic [15:0] offset_high_less [2];
  logic        offset_wide [2];
  logic        offset_negative [2];
  logic [23:0] offset;
  logic        wide;
  logic        failed;
  logic        too_old;

  // per-channel views of the decode's state
  logic [15:0] index_of [16];
  logic [39:0] count_of [16];
  logic [23:0] length_of [16];

  genvar g;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      index_of[c] = marker_index[16*c +: 16];
      count_of[c] = marker_count[40*c +: 40];
      length_of[c] = interval_length[24*c +: 24];
    end
  end

  generate
    for (g = 0; g < 16; g++) begin : g_divider
      slope_div u_slope_div (
        .clk             (clk),
        .rst_n           (rst_n),
        .shift_mode      (shift_mode),
        .start           (divider_start[g]),
        .fail            (fail_request[g]),
        .master_delta    (master_delta),
        .local_delta     (length_of[g]),
        .end_count       (count_of[g]),
        .interval        (index_of[g][7:0] - 8'd1),
        .taken           (job_taken[g]),
        .busy            (job_busy[g]),
        .full            (queue_full[g]),
        .ready           (job_ready[g]),
        .result_fail     (job_fail[g]),
        .result_interval (job_interval[g]),
        .result_count    (job_count[g]),
        .result_length   (job_length[g]),
        .slope           (divider_slope[g])
      );
    end
  endgenerate

  // pick the lowest waiting channel of each table
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      select_valid[t] = 1'b0;
      select_channel[t] = '0;
      for (int c = 7; c >= 0; c--) begin
        if (job_ready[8*t + c]) begin
          select_valid[t] = 1'b1;
          select_channel[t] = c[2:0];
        end
      end
      select_full[t] = {t[0], select_channel[t]};
    end
  end

  // a word waits in the stage until its table has no read
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      stage_write[t] = stage_valid[t] & ~(read_valid & (read_channel[3] == t[0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        stage_valid[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (stage_write[t] || !stage_valid[t]) begin
          stage_valid[t] <= select_valid[t];
        end
      end
    end
  end

  // interval k is written as {slope, L[k]}, with L[k] rebuilt from L[k+1]
  // and the divisor. A failed interval has no division, so its count is
  // meaningless, and the check never uses it.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (stage_write[t] || !stage_valid[t]) begin
        stage_channel[t] <= select_channel[t];
        stage_interval[t] <= job_interval[select_full[t]];
        stage_word[t][39:0] <= job_count[select_full[t]];
        stage_word[t][63:40] <= job_fail[select_full[t]] ? 24'd0 : divider_slope[select_full[t]];
        stage_length[t] <= job_length[select_full[t]];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      job_taken[c] = 1'b0;
      for (int t = 0; t < 2; t++) begin
        if ((stage_write[t] || !stage_valid[t]) && select_valid[t] && (select_full[t] == c[3:0])) begin
          job_taken[c] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      stage_data[t] = {stage_word[t][63:40], stage_word[t][39:0] - {16'b0, stage_length[t]}};
    end
  end

  // resolution of each channel's latest closed interval
  // An interval queued while the channel has nothing outstanding moves the
  // resolved index to the interval before it, so that an index left from an
  // earlier lock, however old, never passes triggers of the new one.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      outstanding[c] = job_busy[c] | (stage_valid[c / 8] & (stage_channel[c / 8] == c[2:0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved_valid <= '0;
      resolved_slope <= '0;
      resolved_event <= '0;
      for (int c = 0; c < 16; c++) begin
        resolved[c] <= '0;
      end
    end else begin
      resolved_event <= '0;
      for (int c = 0; c < 16; c++) begin
        if ((divider_start[c] || fail_request[c]) && !outstanding[c]) begin
          resolved[c] <= index_of[c][7:0] - 8'd2;
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (stage_write[t]) begin
          resolved[{t[0], stage_channel[t]}] <= stage_interval[t];
          resolved_valid[{t[0], stage_channel[t]}] <= 1'b1;
          resolved_slope[{t[0], stage_channel[t]}] <= stage_word[t][63:40] != '0;
          resolved_event[{t[0], stage_channel[t]}] <= 1'b1;
        end
      end
    end
  end

  // the resolved index is moved a cycle after a queued interval, which a
  // trigger decoded in that cycle must not see as resolved
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      late_ready[c] = resolved_valid[c] & resolved_slope[c] & ~divider_start[c] & ~fail_request[c]
                    & (resolved[c] == index_of[c][7:0] - 8'd1);
      resolved_index[8*c +: 8] = resolved[c];
    end
  end

  // table ports, trigger reads first
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (read_valid && (read_channel[3] == t[0])) begin
        table_enable[t] = 1'b1;
        table_address[t] = {read_channel[2:0], read_index[5:0]};
      end else begin
        table_enable[t] = stage_valid[t];
        table_address[t] = {stage_channel[t], stage_interval[t][5:0]};
      end
    end
  end

  // the decode writes a master time in a cycle without trigger reads
  assign master_enable = read_valid | master_write;
  assign master_address = master_write ? master_write_index[7:0] : read_index;

  sram_512x64 u_marker_a (
    .clk          (clk),
    .shift_mode   (shift_mode),
    .enable       (table_enable[0]),
    .write        (stage_write[0]),
    .address      (table_address[0]),
    .write_data   (stage_data[0]),
    .read_data    (table_read[0]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error[0])
  );

  sram_512x64 u_marker_b (
    .clk          (clk),
    .shift_mode   (shift_mode),
    .enable       (table_enable[1]),
    .write        (stage_write[1]),
    .address      (table_address[1]),
    .write_data   (stage_data[1]),
    .read_data    (table_read[1]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error[1])
  );

  sram_256x64 u_master (
    .clk          (clk),
    .shift_mode   (shift_mode),
    .enable       (master_enable),
    .write        (master_write),
    .address      (master_address),
    .write_data   ({8'b0, master_write_index, master_write_time}),
    .read_data    (master_read),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error[2])
  );

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_3 <= 1'b0;
      read_valid_4 <= 1'b0;
    end else begin
      read_valid_3 <= read_valid;
      read_valid_4 <= read_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    read_channel_3 <= read_channel;
    read_time_3 <= read_time;
    read_channel_4 <= read_channel_3;
    read_time_4 <= read_time_3;
  end

  // check against the interval start; the same difference is the offset.
  // It is formed for both tables in two halves, and the table and the
  // borrow into the upper half are chosen last.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      offset_low[t] = {1'b0, read_time_4[23:0]} - {1'b0, table_read[t][23:0]};
      offset_high[t] = read_time_4[39:24] - table_read[t][39:24];
      offset_high_less[t] = offset_high[t] - 16'd1;
      offset_wide[t] = offset_low[t][24] ? (offset_high_less[t] != '0) : (offset_high[t] != '0);
      offset_negative[t] = offset_low[t][24] ? offset_high_less[t][15] : offset_high[t][15];
    end
  end

  assign marker_slope = read_channel_4[3] ? table_read[1][63:40] : table_read[0][63:40];
  assign offset = read_channel_4[3] ? offset_low[1][23:0] : offset_low[0][23:0];
  assign wide = read_channel_4[3] ? offset_wide[1] : offset_wide[0];
  assign too_old = read_channel_4[3] ? offset_negative[1] : offset_negative[0];
  assign failed = marker_slope == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      drop_late <= 1'b0;
      drop_flush <= 1'b0;
    end else begin
      interp_valid <= read_valid_4 & ~failed & ~too_old;
      drop_late <= read_valid_4 & ~failed & too_old;
      drop_flush <= read_valid_4 & failed;
    end
  end

  // an offset past the 24-bit range only comes from a sender out of order,
  // and is held at the range's end
  always_ff @(posedge clk) begin
    interp_channel <= read_channel_4;
    interp_offset <= wide ? 24'hFFFFFF : offset;
    interp_slope <= marker_slope;
    interp_base <= master_read[39:0];
  end

  assign drop_channel = interp_channel;

endmodule
