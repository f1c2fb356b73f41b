module mbist #(
  parameter int FLAG_COUNT = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  shift_mode,
  input  logic                  start,
  output logic                  bist_mode,
  output logic                  bist_enable,
  output logic                  bist_write,
  output logic [8:0]            bist_address,
  output logic                  bist_data,
  output logic                  bist_check,
  input  logic [FLAG_COUNT-1:0] bist_error,
  output logic                  done,
  output logic                  fail,
  output logic [FLAG_COUNT-1:0] fail_flags
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       in_reset;
  logic       gated_clk;
  logic       running;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [1:0] drain;
  logic       read_issued;

  logic       descending;
  logic       paired;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic [8:0] end_address;
  logic       last_op;
  logic       finishing;
  logic [FLAG_COUNT-1:0] fail_flags_next;

  // the gate is held open during reset, so that a simulation that starts
  // with the reset already low still clears the gated registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | running | in_reset),
    .test_enable (shift_mode),
    .gated_clk   (gated_clk)
  );

  // march C- elements 0 to 5: w0 up, r0 w1 up, r1 w0 up, r0 w1 down,
  // r1 w0 down, r0 up
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign op_read = (element != 3'd0) & ~second_op;
  assign end_address = descending ? 9'd0 : TOP_ADDRESS;
  assign last_op = (address == end_address) & (second_op | ~paired);
  assign finishing = running & (drain == 2'd1) & (element == LAST_ELEMENT);
  assign fail_flags_next = fail_flags | bist_error;

  // sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain <= 2'd0;
    end else if (!running) begin
      running <= start & ~done;
    end else if (drain != 2'd0) begin
      drain <= drain - 1'b1;
      if (drain == 2'd1) begin
        if (finishing) begin
          running <= 1'b0;
          done <= 1'b1;
          fail <= |fail_flags_next;
        end else begin
          element <= element + 1'b1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? TOP_ADDRESS : 9'd0;
        end
      end
    end else if (last_op) begin
      second_op <= 1'b0;
      if (element == 3'd0) begin
        element <= 3'd1;
        address <= 9'd0;
      end else begin
        drain <= DRAIN_CYCLES;
      end
    end else if (paired & ~second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      address <= descending ? address - 1'b1 : address + 1'b1;
    end
  end

  // broadcast bus, one operation a cycle
  // a read issued in cycle T is checked in cycle T+2, when its word is in
  // the wrapper's read data register, and bist_data then still holds the
  // element's read value because the drain keeps it after the last read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 9'd0;
      bist_data <= 1'b0;
      read_issued <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_mode <= (running | (start & ~done)) & ~finishing;
      bist_enable <= running & (drain == 2'd0);
      bist_write <= ~op_read;
      bist_address <= address;
      bist_data <= (op_read | (drain != 2'd0)) ? read_value : write_value;
      read_issued <= bist_enable & ~bist_write;
      bist_check <= read_issued;
    end
  end

  // sticky flags, one a memory
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
    end else if (running) begin
      fail_flags <= fail_flags_next;
    end
  end

endmodule
