module heap_stage #(
  parameter int LEVEL = 0,
  parameter int LAST = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic [1:0]  phase,

  input  logic        load_valid,
  input  logic        load_insert,
  input  logic        load_carry,
  input  logic [43:0] load_record,
  input  logic [8:0]  load_node,
  input  logic [9:0]  load_vacancy,
  input  logic        load_resident_valid,
  input  logic [43:0] load_resident,

  input  logic [63:0] child_data,
  input  logic        forward_valid,
  input  logic [8:0]  forward_node,
  input  logic [63:0] forward_word,

  output logic        read_valid,
  output logic [8:0]  read_node,

  output logic        write_valid,
  output logic [8:0]  write_node,
  output logic [63:0] write_word,

  output logic        next_valid,
  output logic        next_insert,
  output logic        next_carry,
  output logic [43:0] next_record,
  output logic [8:0]  next_node,
  output logic [9:0]  next_vacancy,
  output logic        next_resident_valid,
  output logic [43:0] next_resident
);

  localparam logic [1:0] READ_PHASE = 2'((3 * LEVEL + 1) % 4);
  localparam logic [1:0] CAPTURE_PHASE = 2'((3 * LEVEL + 2) % 4);
  localparam logic [1:0] COMPARE_PHASE = 2'((3 * LEVEL + 3) % 4);
  localparam bit HAS_CHILDREN = LEVEL < LAST;

  // a before b in the 40-bit wrapping order
  function automatic logic earlier(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  logic        busy;
  logic        insert;
  logic        carry;
  logic [43:0] record;
  logic [8:0]  node;
  logic [9:0]  vacancy;
  logic        resident_valid;
  logic [43:0] resident;
  logic [63:0] child_a;
  logic        load_clk;

  logic        compare;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        a_valid;
  logic        b_valid;
  logic        a_first;
  logic        carry_fits_a;
  logic        carry_fits_b;
  logic        carry_fits;
  logic        steer_a;
  logic        record_first;
  logic        settle;
  logic        take_a;
  logic [63:0] follow;
  logic [43:0] lower_record;
  logic        write_entry_valid;
  logic [43:0] write_record;
  logic [9:0]  write_vacancy;

  // operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (load_valid) begin
      busy <= 1'b1;
    end else if (compare) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    insert <= load_insert;
    carry <= load_carry;
    record <= load_record;
    node <= load_node;
    vacancy <= load_vacancy;
    resident_valid <= load_resident_valid;
    resident <= load_resident;
  end

  assign compare = busy & (phase == COMPARE_PHASE);

  // children, with the entry that the operation ahead is about to write
  if (HAS_CHILDREN) begin : g_children
    logic forward_a;
    logic forward_b;
    logic capture_clk;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (busy & (phase == CAPTURE_PHASE)),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      child_a <= child_data;
    end

    assign forward_a = forward_valid & (forward_node == {node[7:0], 1'b0});
    assign forward_b = forward_valid & (forward_node == {node[7:0], 1'b1});
    assign word_a = forward_a ? forward_word : child_a;
    assign word_b = forward_b ? forward_word : child_data;
    assign read_valid = busy & (phase == READ_PHASE);
  end else begin : g_leaf
    assign child_a = '0;
    assign word_a = '0;
    assign word_b = '0;
    assign read_valid = 1'b0;
  end

  assign read_node = node;

  // compares
  assign a_valid = word_a[44];
  assign b_valid = word_b[44];
  assign a_first = a_valid & (~b_valid | ~earlier(word_b[39:0], word_a[39:0]));
  assign carry_fits_a = ~earlier(word_a[39:0], record[39:0]);
  assign carry_fits_b = ~earlier(word_b[39:0], record[39:0]);
  assign carry_fits = a_first ? carry_fits_a : carry_fits_b;
  assign record_first = earlier(record[39:0], resident[39:0]);
  assign steer_a = word_a[54:45] != '0;

  // an insert settles on an empty node, a sift when no child is lower
  always_comb begin
    if (insert) begin
      settle = ~resident_valid | ~HAS_CHILDREN;
    end else begin
      settle = ~(a_valid | b_valid) | (carry & carry_fits);
    end
  end

  assign take_a = insert ? steer_a : a_first;
  assign follow = take_a ? word_a : word_b;
  assign lower_record = follow[43:0];

  // write data
  always_comb begin
    if (insert) begin
      write_entry_valid = 1'b1;
      if (resident_valid & ~record_first) begin
        write_record = resident;
      end else begin
        write_record = record;
      end
    end else if (settle) begin
      write_entry_valid = carry;
      write_record = record;
    end else begin
      write_entry_valid = 1'b1;
      write_record = lower_record;
    end
  end

  always_comb begin
    if (insert) begin
      write_vacancy = vacancy - 10'd1;
    end else if (carry) begin
      write_vacancy = vacancy;
    end else begin
      write_vacancy = vacancy + 10'd1;
    end
  end

  assign write_valid = compare;
  assign write_node = node;
  assign write_word = {9'b0, write_vacancy, write_entry_valid, write_record};

  // operation handed to the level below
  assign next_valid = compare & ~settle;
  assign next_insert = insert;
  assign next_carry = carry;
  assign next_record = (insert & record_first) ? resident : record;
  assign next_node = {node[7:0], ~take_a};
  assign next_vacancy = follow[54:45];
  assign next_resident_valid = follow[44];
  assign next_resident = follow[43:0];

endmodule
