module slope_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        start,
  input  logic        fail,
  input  logic [23:0] master_delta,
  input  logic [23:0] local_delta,
  input  logic [39:0] end_count,
  input  logic [7:0]  interval,
  input  logic        taken,
  output logic        busy,
  output logic        full,
  output logic        ready,
  output logic        result_fail,
  output logic [7:0]  result_interval,
  output logic [39:0] result_count,
  output logic [23:0] result_length,
  output logic [23:0] slope
);

  // interval waiting for the divider
  logic        queued;
  logic        queued_fail;
  logic        fail_behind;
  logic [23:0] queued_master;
  logic [23:0] queued_local;
  logic [39:0] queued_count;
  logic [7:0]  queued_interval;

  // interval in the divider or waiting for its table write
  logic        current;
  logic        dividing;

  logic        failing;
  logic        promote;
  logic        accept;
  logic        requeue;
  logic        divide;
  logic        queue_clk;
  logic        current_clk;
  logic        divider_clk;

  logic [4:0]  steps_left;
  logic [24:0] remainder;
  logic [23:0] divisor;
  logic [23:0] quotient;
  logic [1:0]  dividend_low;
  logic        next_bit;
  logic [25:0] trial;

  // a close and a failure of one channel in the same cycle keep the close
  assign failing = fail & ~start;

  // the divider takes the next interval once its result has gone to the table
  assign promote = queued & (~current | taken);
  assign divide = promote & ~queued_fail;
  assign accept = (start | failing) & (~queued | promote);

  // A failure of a pending close found with the queue taken, which a disable can
  // cause at any time, is kept as a flag. It belongs to the interval after the
  // queued one, because a locked channel's earlier closes all started a division.
  assign requeue = promote & fail_behind;

  assign busy = queued | current;
  assign full = queued | start | fail;
  assign ready = current & ~dividing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_fail <= 1'b0;
      fail_behind <= 1'b0;
      current <= 1'b0;
      result_fail <= 1'b0;
    end else begin
      if (accept) begin
        queued <= 1'b1;
        queued_fail <= failing;
      end else if (requeue) begin
        queued <= 1'b1;
        queued_fail <= 1'b1;
      end else if (promote) begin
        queued <= 1'b0;
      end
      if (failing && !accept) begin
        fail_behind <= 1'b1;
      end else if (requeue) begin
        fail_behind <= 1'b0;
      end
      if (promote) begin
        current <= 1'b1;
        result_fail <= queued_fail;
      end else if (taken) begin
        current <= 1'b0;
      end
    end
  end

  // operands are held in clock-gated flops
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (accept | requeue),
    .test_enable (shift_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queued_master <= master_delta;
    queued_local <= local_delta;
    queued_count <= end_count;
    queued_interval <= requeue ? queued_interval + 8'd1 : interval;
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (shift_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    result_count <= queued_count;
    result_interval <= queued_interval;
  end

  // divider
  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divide | dividing),
    .test_enable (shift_mode),
    .gated_clk   (divider_clk)
  );

  // the quotient fits in 24 bits because master_delta < 4 * local_delta, so
  // the upper 22 steps of the long division are skipped: the partial
  // remainder after them is master_delta / 4
  always_comb begin
    case (steps_left)
      5'd24: next_bit = dividend_low[1];
      5'd23: next_bit = dividend_low[0];
      default: next_bit = 1'b0;
    endcase
  end

  assign trial = {remainder, next_bit} - {2'b00, divisor};

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      steps_left <= '0;
    end else if (divide) begin
      dividing <= 1'b1;
      steps_left <= 5'd24;
    end else if (dividing) begin
      dividing <= steps_left != 5'd1;
      steps_left <= steps_left - 5'd1;
    end
  end

  always_ff @(posedge divider_clk) begin
    if (divide) begin
      remainder <= {3'b000, queued_master[23:2]};
      dividend_low <= queued_master[1:0];
      divisor <= queued_local;
      quotient <= '0;
    end else if (dividing) begin
      if (!trial[25]) begin
        remainder <= trial[24:0];
      end else begin
        remainder <= {remainder[23:0], next_bit};
      end
      quotient <= {quotient[22:0], ~trial[25]};
    end
  end

  assign result_length = divisor;
  assign slope = quotient;

  // the decode holds every close that would find the queue taken
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> (!queued || promote));

endmodule
