module merge_heap #(
  parameter int HEAP_FLOP_LEVELS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        shift_mode,

  input  logic                        init_start,
  output logic                        init_busy,

  input  logic                        insert_valid,
  input  logic [39:0]                 insert_time,
  input  logic [3:0]                  insert_channel,
  output logic                        insert_ready,

  input  logic [39:0]                 watermark,
  input  logic                        watermark_valid,

  output logic                        release_valid,
  output logic [39:0]                 release_time,
  output logic [3:0]                  release_channel,
  input  logic                        release_ready,

  output logic                        drop_late,
  output logic                        drop_full,
  output logic [10:0]                 occupancy,
  output logic                        empty,

  input  logic                        bist_mode,
  input  logic                        bist_enable,
  input  logic                        bist_write,
  input  logic [8:0]                  bist_address,
  input  logic                        bist_data,
  input  logic                        bist_check,
  output logic [9-HEAP_FLOP_LEVELS:0] bist_error
);

  localparam int LEVELS = 10;
  localparam logic [9:0] STOCK = 10'd64;

  function automatic logic earlier(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  logic [1:0]  phase;
  logic        init_done;
  logic        init_running;
  logic [8:0]  init_count;
  logic        flush;

  logic [39:0] watermark_held;
  logic        watermark_held_valid;

  logic        root_valid;
  logic [43:0] root_record;
  logic [9:0]  root_vacancy;
  logic        root_clk;

  logic        slot;
  logic        releasable;
  logic        stock_low;
  logic        release_taken;
  logic        insert_taken;
  logic        late;
  logic        full;
  logic        insert_accepted;

  // operation entering each level, and the level's compare outputs
  logic        load_strobe [LEVELS];
  logic        load_valid [LEVELS];
  logic        load_insert [LEVELS];
  logic        load_carry [LEVELS];
  logic [43:0] load_record [LEVELS];
  logic [8:0]  load_node [LEVELS];
  logic [9:0]  load_vacancy [LEVELS];
  logic        load_resident_valid [LEVELS];
  logic [43:0] load_resident [LEVELS];

  logic        next_valid [LEVELS];
  logic        next_insert [LEVELS];
  logic        next_carry [LEVELS];
  logic [43:0] next_record [LEVELS];
  logic [8:0]  next_node [LEVELS];
  logic [9:0]  next_vacancy [LEVELS];
  logic        next_resident_valid [LEVELS];
  logic [43:0] next_resident [LEVELS];

  logic        read_a_valid [LEVELS];
  logic        read_valid [LEVELS];
  logic [8:0]  read_node [LEVELS];
  logic        write_valid [LEVELS + 1];
  logic [8:0]  write_node [LEVELS + 1];
  logic [63:0] write_word [LEVELS];

  // storage outputs; index 0 (the root) and LEVELS stay unused
  logic [63:0] read_data [LEVELS + 1];
  logic [63:0] forward_word [LEVELS + 1];
  logic        level_bist_error [LEVELS];

  // slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // initialization
  assign flush = init_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_running <= 1'b0;
      init_count <= 9'd0;
    end else if (init_start) begin
      init_done <= 1'b0;
      init_running <= 1'b1;
      init_count <= 9'd0;
    end else if (init_running) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd511) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_busy = ~init_done;

  // watermark, taken one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_held_valid <= 1'b0;
    end else begin
      watermark_held_valid <= watermark_valid;
    end
  end

  always_ff @(posedge clk) begin
    watermark_held <= watermark;
  end

  // root slot
  assign slot = (phase == 2'd0) & init_done & ~init_start;
  assign releasable = root_valid & watermark_held_valid & earlier(root_record[39:0], watermark_held);
  assign full = root_vacancy == '0;
  assign late = watermark_held_valid & earlier(insert_time, watermark_held);

  // A ready insert goes alone while the heap holds fewer than STOCK records, which
  // keeps releasable records in hand for the start of each marker interval, where the
  // watermark waits for a record of every channel.
  assign stock_low = root_vacancy > (10'd1023 - STOCK);
  assign insert_ready = slot;
  assign release_valid = slot & releasable & ~(insert_valid & stock_low);
  assign release_time = root_record[39:0];
  assign release_channel = root_record[43:40];
  assign release_taken = release_valid & release_ready;
  assign insert_taken = insert_valid & insert_ready;
  assign insert_accepted = insert_taken & ~late & (release_taken | ~full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_late <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      drop_late <= insert_taken & late;
      drop_full <= insert_taken & ~late & full & ~release_taken;
    end
  end

  assign occupancy = {1'b0, ~root_vacancy};

  // in a slot every earlier operation has passed the root
  assign empty = (phase == 2'd0) & (root_vacancy == 10'd1023);

  // operation entering the root
  assign load_strobe[0] = slot;
  assign load_valid[0] = insert_accepted | release_taken;
  assign load_insert[0] = ~release_taken;
  assign load_carry[0] = insert_accepted;
  assign load_record[0] = {insert_channel, insert_time};
  assign load_node[0] = 9'd0;
  assign load_vacancy[0] = root_vacancy;
  assign load_resident_valid[0] = root_valid;
  assign load_resident[0] = root_record;

  // root register
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (write_valid[0] | init_start),
    .test_enable (shift_mode),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_vacancy <= 10'd1023;
    end else if (init_start) begin
      root_valid <= 1'b0;
      root_vacancy <= 10'd1023;
    end else begin
      root_valid <= write_word[0][44];
      root_vacancy <= write_word[0][54:45];
    end
  end

  always_ff @(posedge root_clk) begin
    root_record <= write_word[0][43:0];
  end

  // level stages
  for (genvar k = 0; k < LEVELS; k++) begin : g_stages
    heap_stage #(
      .LEVEL (k),
      .LAST  (LEVELS - 1)
    ) u_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .shift_mode          (shift_mode),
      .flush               (flush),
      .phase               (phase),
      .load_strobe         (load_strobe[k]),
      .load_valid          (load_valid[k]),
      .load_insert         (load_insert[k]),
      .load_carry          (load_carry[k]),
      .load_record         (load_record[k]),
      .load_node           (load_node[k]),
      .load_vacancy        (load_vacancy[k]),
      .load_resident_valid (load_resident_valid[k]),
      .load_resident       (load_resident[k]),
      .child_data          (read_data[k + 1]),
      .child_write_valid   (write_valid[k + 1]),
      .child_write_node    (write_node[k + 1]),
      .forward_word        (forward_word[k + 1]),
      .read_valid          (read_valid[k]),
      .read_node           (read_node[k]),
      .write_valid         (write_valid[k]),
      .write_node          (write_node[k]),
      .write_word          (write_word[k]),
      .next_valid          (next_valid[k]),
      .next_insert         (next_insert[k]),
      .next_carry          (next_carry[k]),
      .next_record         (next_record[k]),
      .next_node           (next_node[k]),
      .next_vacancy        (next_vacancy[k]),
      .next_resident_valid (next_resident_valid[k]),
      .next_resident       (next_resident[k])
    );

    if (k > 0) begin : g_load
      assign load_strobe[k] = write_valid[k - 1];
      assign load_valid[k] = next_valid[k - 1];
      assign load_insert[k] = next_insert[k - 1];
      assign load_carry[k] = next_carry[k - 1];
      assign load_record[k] = next_record[k - 1];
      assign load_node[k] = next_node[k - 1];
      assign load_vacancy[k] = next_vacancy[k - 1];
      assign load_resident_valid[k] = next_resident_valid[k - 1];
      assign load_resident[k] = next_resident[k - 1];
    end
  end

  assign read_data[0] = '0;
  assign forward_word[0] = '0;
  assign read_data[LEVELS] = '0;
  assign forward_word[LEVELS] = '0;
  assign write_valid[LEVELS] = 1'b0;
  assign write_node[LEVELS] = '0;
  assign read_a_valid[0] = 1'b0;
  assign level_bist_error[0] = 1'b0;

  // each level is read for child A in the cycle its parent is decided, so
  // the address comes from the compare two levels above; to keep the enables
  // out of the compares, that read follows the compare's strobe alone and
  // level 1 is read in every slot, and the data is dropped when nothing goes on
  assign read_a_valid[1] = slot;

  for (genvar k = 1; k < LEVELS; k++) begin : g_levels
    if (k > 1) begin : g_read_a
      assign read_a_valid[k] = write_valid[k - 2];
    end

    heap_level #(
      .LEVEL            (k),
      .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
    ) u_level (
      .clk           (clk),
      .rst_n         (rst_n),
      .shift_mode    (shift_mode),
      .init_valid    (init_running),
      .init_address  (init_count),
      .read_a_valid  (read_a_valid[k]),
      .read_a_node   (load_node[k - 1]),
      .read_b_valid  (read_valid[k - 1]),
      .read_b_node   (read_node[k - 1]),
      .write_valid   (write_valid[k]),
      .write_node    (write_node[k]),
      .write_word    (write_word[k]),
      .read_data     (read_data[k]),
      .forward_word  (forward_word[k]),
      .bist_mode     (bist_mode),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_check    (bist_check),
      .bist_error    (level_bist_error[k])
    );
  end

  // level 9 in the top bit
  for (genvar k = HEAP_FLOP_LEVELS; k < LEVELS; k++) begin : g_bist_errors
    assign bist_error[k - HEAP_FLOP_LEVELS] = level_bist_error[k];
  end

endmodule
