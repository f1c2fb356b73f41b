module minorca_core #(
  parameter int HEAP_FLOP_LEVELS = 4
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        ring_rst_n,
  input  logic        link_in_valid,
  input  logic [15:0] link_in_data,
  input  logic        ring_in,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        ring_out,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        link_out_clk,
  output logic        link_out_valid,
  output logic [15:0] link_out_data
);

  localparam int SRAM_LEVELS = 10 - HEAP_FLOP_LEVELS;
  localparam int FLAG_COUNT = 5 + SRAM_LEVELS;

  // resets and test controls
  logic        core_reset_n;
  logic        link_reset_n;
  logic        ring_reset_n;
  logic        shift_mode;

  // input link
  logic        input_open;
  logic [4:0]  input_fill;
  logic        input_write;
  logic [47:0] input_write_data;
  logic        record_valid;
  logic [47:0] record_data;
  logic        record_read;
  logic [15:0] framing_errors_gray;
  logic [15:0] drop_overflow_gray;

  // trigger path to heap
  logic        insert_valid;
  logic [39:0] insert_time;
  logic [3:0]  insert_channel;
  logic        insert_ready;
  logic [39:0] watermark;
  logic        watermark_valid;

  // heap to output link
  logic        release_valid;
  logic [39:0] release_time;
  logic [3:0]  release_channel;
  logic        release_ready;
  logic        output_full;
  logic        segment_taken;
  logic        output_valid;
  logic [43:0] output_data;
  logic        output_read;
  logic [15:0] link_data;

  // initialization and status
  logic        bist_start;
  logic        init_start;
  logic        heap_init_busy;
  logic        trigger_init_busy;
  logic        ready;
  logic        drop_late;
  logic        drop_full;
  logic [10:0] occupancy;
  logic        heap_empty;
  logic [15:0] lock_status;

  // register ring
  logic        request_toggle;
  logic        request_open;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_unknown;
  logic        response_served;
  logic [15:0] channel_enable;
  logic [383:0] dead_time;

  // trigger path events
  logic        count_triggers_in;
  logic        count_drop_unlocked;
  logic        count_drop_late;
  logic        count_drop_pool;
  logic        count_drop_dead_time;
  logic [10:0] count_drop_flush;
  logic [4:0]  count_lock_losses;
  logic        count_master_errors;

  // memory BIST bus
  logic        bist_mode;
  logic        bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic [4:0]  trigger_bist_error;
  logic [SRAM_LEVELS-1:0] heap_bist_error;
  logic        bist_finished;
  logic        bist_failed;
  logic [FLAG_COUNT-1:0] bist_fail_flags;

  // one reset synchronizer a domain
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_reset_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  assign shift_mode = test_mode & scan_en;

  // input link
  link_rx u_link_rx (
    .clk                 (link_clk),
    .rst_n               (link_reset_n),
    .link_in_valid       (link_in_valid),
    .link_in_data        (link_in_data),
    .core_ready          (ready),
    .bist_en             (bist_en),
    .fifo_open           (input_open),
    .fifo_fill           (input_fill),
    .fifo_write          (input_write),
    .fifo_data           (input_write_data),
    .framing_errors_gray (framing_errors_gray),
    .drop_overflow_gray  (drop_overflow_gray)
  );

  async_fifo #(.WIDTH(48)) u_input_fifo (
    .write_clk    (link_clk),
    .write_rst_n  (link_reset_n),
    .write_enable (input_write),
    .write_data   (input_write_data),
    .write_full   (),
    .write_fill   (input_fill),
    .write_open   (input_open),
    .read_clk     (core_clk),
    .read_rst_n   (core_reset_n),
    .read_enable  (record_read),
    .read_valid   (record_valid),
    .read_data    (record_data),
    .read_open    ()
  );

  // core pipeline
  trigger_path u_trigger_path (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .shift_mode           (shift_mode),
    .init_start           (init_start),
    .init_busy            (trigger_init_busy),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .record_read          (record_read),
    .insert_valid         (insert_valid),
    .insert_time          (insert_time),
    .insert_channel       (insert_channel),
    .insert_ready         (insert_ready),
    .heap_empty           (heap_empty),
    .watermark            (watermark),
    .watermark_valid      (watermark_valid),
    .channel_enable       (channel_enable),
    .dead_time            (dead_time),
    .lock_status          (lock_status),
    .count_triggers_in    (count_triggers_in),
    .count_drop_unlocked  (count_drop_unlocked),
    .count_drop_late      (count_drop_late),
    .count_drop_pool      (count_drop_pool),
    .count_drop_dead_time (count_drop_dead_time),
    .count_drop_flush     (count_drop_flush),
    .count_lock_losses    (count_lock_losses),
    .count_master_errors  (count_master_errors),
    .bist_mode            (bist_mode),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_check           (bist_check),
    .bist_error           (trigger_bist_error)
  );

  merge_heap #(.HEAP_FLOP_LEVELS(HEAP_FLOP_LEVELS)) u_heap (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .shift_mode      (shift_mode),
    .init_start      (init_start),
    .init_busy       (heap_init_busy),
    .insert_valid    (insert_valid),
    .insert_time     (insert_time),
    .insert_channel  (insert_channel),
    .insert_ready    (insert_ready),
    .watermark       (watermark),
    .watermark_valid (watermark_valid),
    .release_valid   (release_valid),
    .release_time    (release_time),
    .release_channel (release_channel),
    .release_ready   (release_ready),
    .drop_late       (drop_late),
    .drop_full       (drop_full),
    .occupancy       (occupancy),
    .empty           (heap_empty),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_error      (heap_bist_error)
  );

  // output link
  assign release_ready = ~output_full;
  assign segment_taken = release_valid & release_ready;

  async_fifo #(.WIDTH(44)) u_output_fifo (
    .write_clk    (core_clk),
    .write_rst_n  (core_reset_n),
    .write_enable (release_valid),
    .write_data   ({release_channel, release_time}),
    .write_full   (output_full),
    .write_fill   (),
    .write_open   (),
    .read_clk     (link_clk),
    .read_rst_n   (link_reset_n),
    .read_enable  (output_read),
    .read_valid   (output_valid),
    .read_data    (output_data),
    .read_open    ()
  );

  link_tx u_link_tx (
    .clk            (link_clk),
    .rst_n          (link_reset_n),
    .fifo_valid     (output_valid),
    .fifo_data      (output_data),
    .fifo_read      (output_read),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_data)
  );

  // forwarded clock, a plain wire to its pad
  assign link_out_clk = link_clk;

  // scan outputs share the low data pins
  scan_out_mux u_scan_out_0 (.functional_data(link_data[0]), .shift_enable(shift_mode), .pad_data(link_out_data[0]));
  scan_out_mux u_scan_out_1 (.functional_data(link_data[1]), .shift_enable(shift_mode), .pad_data(link_out_data[1]));
  scan_out_mux u_scan_out_2 (.functional_data(link_data[2]), .shift_enable(shift_mode), .pad_data(link_out_data[2]));
  scan_out_mux u_scan_out_3 (.functional_data(link_data[3]), .shift_enable(shift_mode), .pad_data(link_out_data[3]));
  scan_out_mux u_scan_out_4 (.functional_data(link_data[4]), .shift_enable(shift_mode), .pad_data(link_out_data[4]));
  scan_out_mux u_scan_out_5 (.functional_data(link_data[5]), .shift_enable(shift_mode), .pad_data(link_out_data[5]));
  scan_out_mux u_scan_out_6 (.functional_data(link_data[6]), .shift_enable(shift_mode), .pad_data(link_out_data[6]));
  scan_out_mux u_scan_out_7 (.functional_data(link_data[7]), .shift_enable(shift_mode), .pad_data(link_out_data[7]));

  assign link_out_data[15:8] = link_data[15:8];

  // register ring
  reg_ring u_reg_ring (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .core_rst_n         (core_reset_n),
    .request_toggle     (request_toggle),
    .request_open       (request_open),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_unknown   (response_unknown),
    .response_served    (response_served),
    .bist_done_core     (bist_finished),
    .bist_fail_core     (bist_failed),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  reg_file #(.FLAG_COUNT(FLAG_COUNT)) u_reg_file (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .shift_mode                 (shift_mode),
    .test_mode                  (test_mode),
    .ring_rst_n                 (ring_reset_n),
    .request_toggle             (request_toggle),
    .request_open               (request_open),
    .request_write              (request_write),
    .request_address            (request_address),
    .request_data               (request_data),
    .acknowledge_toggle         (acknowledge_toggle),
    .response_data              (response_data),
    .response_unknown           (response_unknown),
    .response_served            (response_served),
    .ready                      (ready),
    .bist_done                  (bist_finished),
    .bist_fail                  (bist_failed),
    .bist_fail_flags            (bist_fail_flags),
    .lock_status                (lock_status),
    .heap_occupancy             (occupancy),
    .count_segments_out         (segment_taken),
    .count_triggers_in          (count_triggers_in),
    .count_drop_unlocked        (count_drop_unlocked),
    .count_drop_late            (count_drop_late),
    .count_drop_flush           (count_drop_flush),
    .count_drop_pool            (count_drop_pool),
    .count_drop_dead_time       (count_drop_dead_time),
    .count_drop_heap_full       (drop_full),
    .count_drop_below_watermark (drop_late),
    .count_lock_losses          (count_lock_losses),
    .count_master_errors        (count_master_errors),
    .framing_errors_gray        (framing_errors_gray),
    .drop_overflow_gray         (drop_overflow_gray),
    .channel_enable             (channel_enable),
    .dead_time                  (dead_time)
  );

  // memory BIST and start-up
  mbist #(.FLAG_COUNT(FLAG_COUNT)) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .shift_mode   (shift_mode),
    .start        (bist_start),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   ({heap_bist_error, trigger_bist_error}),
    .done         (bist_finished),
    .fail         (bist_failed),
    .fail_flags   (bist_fail_flags)
  );

  core_control u_core_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .bist_en           (bist_en),
    .bist_done         (bist_finished),
    .heap_init_busy    (heap_init_busy),
    .trigger_init_busy (trigger_init_busy),
    .bist_start        (bist_start),
    .init_start        (init_start),
    .ready             (ready)
  );

endmodule
