module sram_256x64 (
  input  logic        clk,
  input  logic        shift_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        bist_error
);

  logic [63:0] macro_dout;
  logic        macro_enable;
  logic        macro_read;
  logic        macro_bist_enable;
  logic        macro_bist_read;
  logic        bist_in_range;
  logic [1:0]  bist_range_pipe;

  assign macro_enable = enable & ~shift_mode;
  assign macro_read = ~write;
  // march addresses run to 511, so words past this depth are skipped
  assign bist_in_range = bist_address[8:8] == '0;
  assign macro_bist_enable = bist_enable & bist_in_range & ~shift_mode;
  assign macro_bist_read = ~bist_write;

  // A_BIST_CLK shares the functional clock net because the Liberty times
  // A_DOUT from A_CLK only; A_DLY is tied high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (macro_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (macro_bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (macro_bist_read),
    .A_BIST_ADDR (bist_address[7:0]),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register, placed beside the macro's pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  always_ff @(posedge clk) begin
    bist_range_pipe <= {bist_range_pipe[0], bist_in_range};
  end

  assign bist_error = bist_check & bist_range_pipe[1] & (read_data != {64{bist_data}});

endmodule
