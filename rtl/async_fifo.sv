module async_fifo #(
  parameter int WIDTH = 48,
  parameter int ADDRESS_BITS = 4
) (
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_enable,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    write_full,
  output logic [ADDRESS_BITS:0]   write_fill,
  output logic                    write_open,
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_enable,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data,
  output logic                    read_open
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam logic [ADDRESS_BITS:0] FULL_FILL = (ADDRESS_BITS + 1)'(DEPTH);

  logic [WIDTH-1:0]        memory [DEPTH];

  logic [ADDRESS_BITS:0]   write_binary;
  logic [ADDRESS_BITS:0]   write_binary_next;
  logic [ADDRESS_BITS:0]   write_gray;
  logic [ADDRESS_BITS:0]   read_gray_at_write;
  logic [ADDRESS_BITS:0]   read_gray_late;
  logic [ADDRESS_BITS:0]   read_binary_late;
  logic [ADDRESS_BITS:0]   fill;
  logic                    write_running;
  logic                    write_take;

  logic [ADDRESS_BITS:0]   read_binary;
  logic [ADDRESS_BITS:0]   read_binary_next;
  logic [ADDRESS_BITS:0]   read_gray;
  logic [ADDRESS_BITS:0]   write_gray_at_read;
  logic [ADDRESS_BITS:0]   write_gray_late;
  logic                    read_take;

  // other side's reset state, with no reset of its own so that a side
  // leaving its reset already knows whether the other side is running
  sync_bit u_read_reset_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_rst_n),
    .q     (write_open)
  );

  sync_bit u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_rst_n),
    .q     (read_open)
  );

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_pointer_sync
    sync_bit u_read_pointer_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_at_write[bit_index])
    );

    sync_bit u_write_pointer_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_at_read[bit_index])
    );
  end

  // write side
  // the synchronized pointer is registered once more, so that after a reset
  // of the other side the block (two stages) always comes before the
  // cleared pointer (three stages)
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_late <= '0;
    end else begin
      read_gray_late <= read_gray_at_write;
    end
  end

  always_comb begin
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      read_binary_late[i] = ^(read_gray_late >> i);
    end
  end

  // the memory is never written while this side is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_running <= 1'b0;
    end else begin
      write_running <= 1'b1;
    end
  end

  assign fill = write_binary - read_binary_late;
  assign write_fill = (write_open & write_running) ? fill : FULL_FILL;
  assign write_full = write_fill[ADDRESS_BITS];
  assign write_take = write_enable & ~write_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_open) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_at_read;
    end
  end

  assign read_valid = read_open & (read_gray != write_gray_late);
  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];
  assign read_take = read_enable & read_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_open) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
