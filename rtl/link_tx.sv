module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [43:0] fifo_data,
  output logic        fifo_read,
  output logic        link_out_valid,
  output logic [15:0] link_out_data
);

  localparam logic [3:0] RECORDS_PER_GAP = 4'd8;

  logic [1:0]  beat;
  logic [3:0]  record_count;
  logic [31:0] hold;
  logic        record_start;

  assign record_start = (beat == 2'd0) & (record_count != RECORDS_PER_GAP) & fifo_valid;
  assign fifo_read = record_start;

  // segment record {01, channel, 00, master time}, most significant beat first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      record_count <= 4'd0;
      link_out_valid <= 1'b0;
      link_out_data <= 16'd0;
    end else if (beat == 2'd1) begin
      beat <= 2'd2;
      link_out_valid <= 1'b1;
      link_out_data <= hold[31:16];
    end else if (beat == 2'd2) begin
      beat <= 2'd0;
      record_count <= record_count + 1'b1;
      link_out_valid <= 1'b1;
      link_out_data <= hold[15:0];
    end else if (record_start) begin
      beat <= 2'd1;
      link_out_valid <= 1'b1;
      link_out_data <= {2'b01, fifo_data[43:40], 2'b00, fifo_data[39:32]};
    end else begin
      beat <= 2'd0;
      record_count <= 4'd0;
      link_out_valid <= 1'b0;
      link_out_data <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      hold <= fifo_data[31:0];
    end
  end

endmodule
