module slope_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        start,
  input  logic [23:0] master_delta,
  input  logic [23:0] local_delta,
  output logic        busy,
  output logic        done,
  output logic [23:0] slope
);

  logic        gated_clk;
  logic [4:0]  steps_left;
  logic [24:0] remainder;
  logic [23:0] divisor;
  logic [23:0] quotient;
  logic [1:0]  dividend_low;
  logic        next_bit;
  logic [25:0] trial;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (shift_mode),
    .gated_clk   (gated_clk)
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= 5'd24;
    end else if (busy) begin
      busy <= steps_left != 5'd1;
      steps_left <= steps_left - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= {3'b000, master_delta[23:2]};
      dividend_low <= master_delta[1:0];
      divisor <= local_delta;
      quotient <= '0;
    end else if (busy) begin
      if (!trial[25]) begin
        remainder <= trial[24:0];
      end else begin
        remainder <= {remainder[23:0], next_bit};
      end
      quotient <= {quotient[22:0], ~trial[25]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy & (steps_left == 5'd1);
    end
  end

  assign slope = quotient;

endmodule
