module core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic bist_done,
  input  logic heap_init_busy,
  input  logic trigger_init_busy,
  output logic bist_start,
  output logic init_start,
  output logic ready
);

  typedef enum logic [2:0] {
    STATE_FIRST,
    STATE_BIST,
    STATE_INIT_SETTLE,
    STATE_INIT,
    STATE_READY
  } state_t;

  state_t state;
  logic   bist_requested;

  // no reset, so that bist_en is settled when the core reset is released
  sync_bit u_bist_en_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_en),
    .q     (bist_requested)
  );

  // starts straight from the state, a cycle off the ready time
  assign bist_start = (state == STATE_FIRST) & bist_requested;
  assign init_start = ((state == STATE_FIRST) & ~bist_requested) | ((state == STATE_BIST) & bist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_FIRST;
      ready <= 1'b0;
    end else begin
      case (state)
        STATE_FIRST: state <= bist_requested ? STATE_BIST : STATE_INIT_SETTLE;
        STATE_BIST: state <= bist_done ? STATE_INIT_SETTLE : STATE_BIST;
        STATE_INIT_SETTLE: state <= STATE_INIT;
        STATE_INIT: state <= (heap_init_busy | trigger_init_busy) ? STATE_INIT : STATE_READY;
        default: state <= STATE_READY;
      endcase
      ready <= (state == STATE_READY) | ((state == STATE_INIT) & ~heap_init_busy & ~trigger_init_busy);
    end
  end

endmodule
