module gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] count_binary;
  logic [WIDTH-1:0] count_binary_next;

  assign count_binary_next = count_binary + 1'b1;

  // the Gray code is registered, so that its bits change one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_binary <= '0;
      count_gray <= '0;
    end else if (increment) begin
      count_binary <= count_binary_next;
      count_gray <= count_binary_next ^ (count_binary_next >> 1);
    end
  end

endmodule
