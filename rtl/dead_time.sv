module dead_time (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          shift_mode,
  input  logic [3:0]    ahead_channel,
  input  logic          in_valid,
  input  logic [3:0]    in_channel,
  input  logic [39:0]   in_time,
  input  logic [383:0]  dead_time,
  input  logic [39:0]   watermark,
  input  logic          watermark_valid,
  input  logic          flags_clear,
  output logic          accept,
  output logic          drop
);

  logic [39:0] last [16];
  logic [23:0] length [16];
  logic [15:0] armed;
  logic [39:0] since;
  logic [39:0] last_pick;
  logic [23:0] window_pick;
  logic        in_window;
  logic        gated_clk;

  // flag sweep, one channel a cycle
  logic [3:0]  sweep_channel;
  logic [3:0]  sweep_pick;
  logic [39:0] sweep_last;
  logic        sweep_stale;
  logic [24:0] sweep_low;
  logic [15:0] sweep_high;
  logic [3:0]  sweep_test;
  logic        sweep_test_stale;
  logic [15:0] sweep_margin;
  logic        sweep_clear;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      length[c] = dead_time[24*c +: 24];
    end
  end

  // the channel's last time and window are picked a cycle ahead, with the
  // record checked in that cycle passed on when it is of the same channel
  always_ff @(posedge clk) begin
    last_pick <= (accept && (in_channel == ahead_channel)) ? in_time : last[ahead_channel];
    window_pick <= length[ahead_channel];
  end

  // the exact difference decides while the flag is set
  assign since = in_time - last_pick;
  assign in_window = (since[39:24] == '0) & (since[23:0] < window_pick);
  assign drop = in_valid & armed[in_channel] & in_window;
  assign accept = in_valid & ~drop;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (shift_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (in_channel == c[3:0]) begin
        last[c] <= in_time;
      end
    end
  end

  // a flag is cleared once the watermark is 2^24 ticks past the channel's
  // last record, which is past every dead time and far short of the wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_channel <= '0;
    end else begin
      sweep_channel <= sweep_channel + 4'd1;
    end
  end

  // the channel's last time is picked two cycles before the test, and the
  // difference to the watermark is formed in halves in between; a record of
  // that channel accepted meanwhile makes the test stale
  always_ff @(posedge clk) begin
    sweep_pick <= sweep_channel;
    sweep_last <= last[sweep_channel];
    sweep_test <= sweep_pick;
    sweep_low <= {1'b0, watermark[23:0]} - {1'b0, sweep_last[23:0]};
    sweep_high <= watermark[39:24] - sweep_last[39:24];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_stale <= 1'b1;
      sweep_test_stale <= 1'b1;
    end else begin
      sweep_stale <= accept & (in_channel == sweep_channel);
      sweep_test_stale <= sweep_stale | (accept & (in_channel == sweep_pick));
    end
  end

  assign sweep_margin = sweep_low[24] ? sweep_high - 16'd1 : sweep_high;
  assign sweep_clear = watermark_valid & ~sweep_test_stale & ~sweep_margin[15] & (sweep_margin[14:0] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (accept && (in_channel == c[3:0])) begin
          armed[c] <= 1'b1;
        end else if (flags_clear || (sweep_clear && (sweep_test == c[3:0]))) begin
          armed[c] <= 1'b0;
        end
      end
    end
  end

endmodule
