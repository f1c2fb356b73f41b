module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_in_valid,
  input  logic [15:0] link_in_data,
  input  logic        core_ready,
  input  logic        bist_en,
  input  logic        fifo_open,
  input  logic [4:0]  fifo_fill,
  output logic        fifo_write,
  output logic [47:0] fifo_data,
  output logic [15:0] framing_errors_gray,
  output logic [15:0] drop_overflow_gray
);

  localparam logic [1:0] TYPE_RESERVED = 2'b00;
  localparam logic [1:0] TYPE_TRIGGER = 2'b01;
  localparam logic [4:0] TRIGGER_LIMIT = 5'd14;
  localparam logic [4:0] FULL_FILL = 5'd16;
  localparam logic [3:0] RECORDS_PER_GAP = 4'd8;

  logic        ready_sync;
  logic        bist_sync;
  logic        accept;

  logic        valid_q;
  logic [15:0] data_q;

  logic        in_step;
  logic [1:0]  beat;
  logic [3:0]  record_count;
  logic [15:0] beat0_q;
  logic [15:0] beat1_q;
  logic        record_done;

  logic        gap_partial;
  logic        beat_overrun;
  logic        record_reserved;
  logic        framing_error;
  logic        record_is_trigger;
  logic        room;
  logic        overflow;

  // core state, not reset by the link reset so that both are settled by the
  // third edge after its release
  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_bit u_bist_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_en),
    .q     (bist_sync)
  );

  assign accept = ready_sync & ~bist_sync & fifo_open;

  // input registers
  // valid resets high, so that no gap is seen before the first sample taken
  // after the reset synchronizer has released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b1;
    end else begin
      valid_q <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= link_in_data;
  end

  // framing
  assign gap_partial = in_step & ~valid_q & (beat != 2'd0);
  assign beat_overrun = in_step & valid_q & (beat == 2'd0) & (record_count == RECORDS_PER_GAP);
  assign record_reserved = in_step & valid_q & (beat == 2'd2) & (beat0_q[15:14] == TYPE_RESERVED);
  assign framing_error = accept & (gap_partial | beat_overrun | record_reserved);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      beat <= 2'd0;
      record_count <= 4'd0;
      record_done <= 1'b0;
    end else begin
      record_done <= 1'b0;
      if (!accept) begin
        in_step <= 1'b0;
        beat <= 2'd0;
        record_count <= 4'd0;
      end else if (!valid_q) begin
        in_step <= 1'b1;
        beat <= 2'd0;
        record_count <= 4'd0;
      end else if (!in_step) begin
        beat <= 2'd0;
      end else if (beat_overrun) begin
        in_step <= 1'b0;
      end else if (beat == 2'd2) begin
        beat <= 2'd0;
        record_count <= record_count + 1'b1;
        record_done <= ~record_reserved;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_step & valid_q & (beat == 2'd0)) begin
      beat0_q <= data_q;
    end
    if (in_step & valid_q & (beat == 2'd1)) begin
      beat1_q <= data_q;
    end
    if (in_step & valid_q & (beat == 2'd2)) begin
      fifo_data <= {beat0_q, beat1_q, data_q};
    end
  end

  // input FIFO write, last two entries kept for markers
  assign record_is_trigger = fifo_data[47:46] == TYPE_TRIGGER;
  assign room = record_is_trigger ? (fifo_fill < TRIGGER_LIMIT) : (fifo_fill != FULL_FILL);
  assign fifo_write = record_done & accept & room;
  assign overflow = record_done & accept & ~room;

  // link counters, Gray coded for the core
  gray_counter #(.WIDTH(16)) u_framing_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .increment  (framing_error),
    .count_gray (framing_errors_gray)
  );

  gray_counter #(.WIDTH(16)) u_drop_overflow (
    .clk        (clk),
    .rst_n      (rst_n),
    .increment  (overflow),
    .count_gray (drop_overflow_gray)
  );

endmodule
