module interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_channel,
  input  logic [23:0] in_offset,
  input  logic [23:0] in_slope,
  input  logic [39:0] in_base,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [3:0]  out_channel,
  output logic [39:0] out_time,
  output logic [7:0]  out_tag
);

  logic [2:0]  valid_pipe;
  logic [3:0]  channel_pipe [3];
  logic [7:0]  tag_pipe [3];
  logic [39:0] base_pipe [3];

  logic [31:0] partial_low;
  logic [31:0] partial_middle;
  logic [31:0] partial_high;
  logic [31:0] partial_high_late;
  logic [39:0] sum_low;
  logic [47:0] product;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      out_valid <= valid_pipe[2];
    end
  end

  // record fields alongside the multiplier
  always_ff @(posedge clk) begin
    channel_pipe[0] <= in_channel;
    channel_pipe[1] <= channel_pipe[0];
    channel_pipe[2] <= channel_pipe[1];
    tag_pipe[0] <= in_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    base_pipe[0] <= in_base;
    base_pipe[1] <= base_pipe[0];
    base_pipe[2] <= base_pipe[1];
  end

  // multiply, one byte of the slope per partial product
  always_ff @(posedge clk) begin
    partial_low <= in_offset * in_slope[7:0];
    partial_middle <= in_offset * in_slope[15:8];
    partial_high <= in_offset * in_slope[23:16];
  end

  always_ff @(posedge clk) begin
    sum_low <= {8'b0, partial_low} + {partial_middle, 8'b0};
    partial_high_late <= partial_high;
  end

  always_ff @(posedge clk) begin
    product <= {8'b0, sum_low} + {partial_high_late, 16'b0};
  end

  // add the bracketing marker's master time
  always_ff @(posedge clk) begin
    out_time <= base_pipe[2] + {14'b0, product[47:22]};
    out_channel <= channel_pipe[2];
    out_tag <= tag_pipe[2];
  end

endmodule
