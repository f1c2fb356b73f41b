module heap_stage #(
  parameter int LEVEL = 0,
  parameter int LAST = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        flush,
  input  logic [1:0]  phase,

  input  logic        load_strobe,
  input  logic        load_valid,
  input  logic        load_insert,
  input  logic        load_carry,
  input  logic [43:0] load_record,
  input  logic [8:0]  load_node,
  input  logic [9:0]  load_vacancy,
  input  logic        load_resident_valid,
  input  logic [43:0] load_resident,

  input  logic [63:0] child_data,
  input  logic        child_write_valid,
  input  logic [8:0]  child_write_node,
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
  logic        load_clk;

  logic        compare;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        b_before_a;
  logic        a_before_record;
  logic        b_before_record;
  logic        record_first;
  logic        a_valid;
  logic        b_valid;
  logic        a_first;
  logic        steer_a;
  logic        move_a;
  logic        move_b;
  logic        move;
  logic        proceed;
  logic        take_a;
  logic [43:0] kept_record;
  logic        write_entry_valid;
  logic [43:0] write_record;
  logic [9:0]  write_vacancy;

  // operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (load_strobe) begin
      busy <= load_valid;
    end else if (compare) begin
      busy <= 1'b0;
    end
  end

  // loaded on every strobe, so that the enable does not wait for the compare
  // above; the registers are only read while busy
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_strobe),
    .test_enable (shift_mode),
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

  // children and their compares
  if (HAS_CHILDREN) begin : g_children
    logic        capture_clk;
    logic [63:0] child_a;
    logic        forward_a;
    logic        forward_b;
    logic        b_before_a_stored;
    logic        b_before_forward;
    logic        forward_before_a;
    logic        a_before_record_stored;
    logic        b_before_record_stored;
    logic        forward_before_record;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (busy & (phase == CAPTURE_PHASE)),
      .test_enable (shift_mode),
      .gated_clk   (capture_clk)
    );

    // the operation ahead decides its child write in this cycle, so the match
    // with the write register is registered a cycle before it is used, and so
    // is the insert's own compare
    always_ff @(posedge capture_clk) begin
      child_a <= child_data;
      forward_a <= child_write_valid & (child_write_node == {node[7:0], 1'b0});
      forward_b <= child_write_valid & (child_write_node == {node[7:0], 1'b1});
      record_first <= earlier(record[39:0], resident[39:0]);
    end

    assign word_a = forward_a ? forward_word : child_a;
    assign word_b = forward_b ? forward_word : child_data;
    assign read_valid = busy & (phase == READ_PHASE);

    // every pairing of stored and forwarded children, all in parallel
    assign b_before_a_stored = earlier(child_data[39:0], child_a[39:0]);
    assign b_before_forward = earlier(child_data[39:0], forward_word[39:0]);
    assign forward_before_a = earlier(forward_word[39:0], child_a[39:0]);
    assign a_before_record_stored = earlier(child_a[39:0], record[39:0]);
    assign b_before_record_stored = earlier(child_data[39:0], record[39:0]);
    assign forward_before_record = earlier(forward_word[39:0], record[39:0]);

    // at most one of forward_a and forward_b is set
    assign b_before_a = (forward_a & b_before_forward)
                      | (forward_b & forward_before_a)
                      | (~forward_a & ~forward_b & b_before_a_stored);
    assign a_before_record = (forward_a & forward_before_record)
                           | (~forward_a & a_before_record_stored);
    assign b_before_record = (forward_b & forward_before_record)
                           | (~forward_b & b_before_record_stored);
  end else begin : g_leaf
    assign record_first = earlier(record[39:0], resident[39:0]);
    assign word_a = '0;
    assign word_b = '0;
    assign b_before_a = 1'b0;
    assign a_before_record = 1'b0;
    assign b_before_record = 1'b0;
    assign read_valid = 1'b0;
  end

  assign read_node = node;

  // decision
  assign a_valid = word_a[44];
  assign b_valid = word_b[44];
  assign a_first = a_valid & (~b_valid | ~b_before_a);
  assign steer_a = word_a[54:45] != '0;

  // a sift moves the earlier child up unless the carried record fits here
  assign move_a = ~insert & a_first & ~(carry & ~a_before_record);
  assign move_b = ~insert & ~a_first & b_valid & ~(carry & ~b_before_record);
  assign move = move_a | move_b;
  assign proceed = insert ? resident_valid & HAS_CHILDREN : move;
  assign take_a = insert ? steer_a : a_first;

  // write data
  assign kept_record = (insert & resident_valid & ~record_first) ? resident : record;
  assign write_entry_valid = insert | carry | move;
  assign write_record = ({44{move_a}} & word_a[43:0])
                      | ({44{move_b}} & word_b[43:0])
                      | ({44{~move}} & kept_record);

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

  // operation handed to the level below; only an insert reads the resident
  assign next_valid = compare & proceed;
  assign next_insert = insert;
  assign next_carry = carry;
  assign next_record = (insert & record_first) ? resident : record;
  assign next_node = {node[7:0], ~take_a};
  assign next_vacancy = take_a ? word_a[54:45] : word_b[54:45];
  assign next_resident_valid = steer_a ? word_a[44] : word_b[44];
  assign next_resident = steer_a ? word_a[43:0] : word_b[43:0];

endmodule
