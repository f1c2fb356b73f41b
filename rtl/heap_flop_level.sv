module heap_flop_level #(
  parameter int LEVEL = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  localparam int ENTRIES = 1 << LEVEL;
  localparam logic [9:0] SUBTREE = 10'((1 << (10 - LEVEL)) - 1);

  logic [54:0] entry [ENTRIES];
  logic        read_pending;
  logic [8:0]  read_address;
  logic        read_clk;

  // one gated clock an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entries
    logic        entry_clk;
    logic [10:0] flags;
    logic [43:0] record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable & write & (address == 9'(i))),
      .test_enable (shift_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= {SUBTREE, 1'b0};
      end else begin
        flags <= write_data[54:44];
      end
    end

    always_ff @(posedge entry_clk) begin
      record <= write_data[43:0];
    end

    assign entry[i] = {flags, record};
  end

  // read data comes two cycles after the address, as from an SRAM wrapper;
  // the entry is taken a cycle later than a macro would take it, which is
  // safe because no write reaches a level in the cycle after one of its reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & ~write) begin
      read_address <= address;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (shift_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {9'b0, entry[read_address[LEVEL-1:0]]};
  end

endmodule
