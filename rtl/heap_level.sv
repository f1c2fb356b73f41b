module heap_level #(
  parameter int LEVEL = 4,
  parameter int HEAP_FLOP_LEVELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  input  logic        init_valid,
  input  logic [8:0]  init_address,

  input  logic        read_a_valid,
  input  logic [8:0]  read_a_node,
  input  logic        read_b_valid,
  input  logic [8:0]  read_b_node,
  input  logic        write_valid,
  input  logic [8:0]  write_node,
  input  logic [63:0] write_word,

  output logic [63:0] read_data,
  output logic [63:0] forward_word,

  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        bist_error
);

  localparam logic [9:0] SUBTREE = 10'((1 << (10 - LEVEL)) - 1);
  localparam logic [63:0] EMPTY_WORD = {9'b0, SUBTREE, 45'b0};

  logic        forward_valid;
  logic [8:0]  forward_node;
  logic        enable;
  logic        write;
  logic [8:0]  address;
  logic [63:0] write_data;
  logic        write_clk;

  // write register, also the forwarded entry for the level above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= write_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (shift_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    forward_node <= write_node;
    forward_word <= write_word;
  end

  // port use in every four cycles is read A, read B, idle, write; the
  // initialization sweeps all 512 addresses, so smaller levels are written
  // more than once
  assign enable = init_valid | forward_valid | read_a_valid | read_b_valid;
  assign write = init_valid | forward_valid;

  always_comb begin
    if (init_valid) begin
      address = init_address;
    end else if (forward_valid) begin
      address = forward_node;
    end else if (read_a_valid) begin
      address = {read_a_node[7:0], 1'b0};
    end else begin
      address = {read_b_node[7:0], 1'b1};
    end
  end

  assign write_data = init_valid ? EMPTY_WORD : forward_word;

  // storage
  if (LEVEL < HEAP_FLOP_LEVELS) begin : g_flops
    heap_flop_level #(
      .LEVEL (LEVEL)
    ) u_storage (
      .clk        (clk),
      .rst_n      (rst_n),
      .shift_mode (shift_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign bist_error = 1'b0;
  end else begin : g_ram
    case (LEVEL)
      3: begin : g_level3
        sram_64x64 u_level3_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[5:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      4: begin : g_level4
        sram_64x64 u_level4_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[5:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      5: begin : g_level5
        sram_64x64 u_level5_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[5:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      6: begin : g_level6
        sram_64x64 u_level6_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[5:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      7: begin : g_level7
        sram_256x64 u_level7_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[7:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      8: begin : g_level8
        sram_256x64 u_level8_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address[7:0]),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
      default: begin : g_level9
        sram_512x64 u_level9_ram (
          .clk          (clk),
          .shift_mode   (shift_mode),
          .enable       (enable),
          .write        (write),
          .address      (address),
          .write_data   (write_data),
          .read_data    (read_data),
          .bist_mode    (bist_mode),
          .bist_enable  (bist_enable),
          .bist_write   (bist_write),
          .bist_address (bist_address),
          .bist_data    (bist_data),
          .bist_check   (bist_check),
          .bist_error   (bist_error)
        );
      end
    endcase
  end

endmodule
