module minorca_chip (
  input  wire link_clk,
  input  wire link_in_valid,
  input  wire [15:0] link_in_data,
  input  wire core_clk,
  input  wire ring_clk,
  input  wire core_rst_n,
  input  wire link_rst_n,
  input  wire ring_rst_n,
  input  wire ring_in,
  output wire ring_out,
  input  wire test_mode,
  input  wire scan_en,
  input  wire bist_en,
  output wire bist_done,
  output wire bist_fail,
  output wire link_out_clk,
  output wire link_out_valid,
  output wire [15:0] link_out_data
);

  // core side of the pads
  logic link_clk_core;
  logic link_in_valid_core;
  logic core_clk_core;
  logic ring_clk_core;
  logic core_rst_n_core;
  logic link_rst_n_core;
  logic ring_rst_n_core;
  logic ring_in_core;
  logic test_mode_core;
  logic scan_en_core;
  logic bist_en_core;
  logic ring_out_core;
  logic bist_done_core;
  logic bist_fail_core;
  logic link_out_clk_core;
  logic link_out_valid_core;
  logic [15:0] link_in_data_core;
  logic [15:0] link_out_data_core;

  minorca_core u_core (
    .core_clk       (core_clk_core),
    .link_clk       (link_clk_core),
    .ring_clk       (ring_clk_core),
    .core_rst_n     (core_rst_n_core),
    .link_rst_n     (link_rst_n_core),
    .ring_rst_n     (ring_rst_n_core),
    .link_in_valid  (link_in_valid_core),
    .link_in_data   (link_in_data_core),
    .ring_in        (ring_in_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .bist_en        (bist_en_core),
    .ring_out       (ring_out_core),
    .bist_done      (bist_done_core),
    .bist_fail      (bist_fail_core),
    .link_out_clk   (link_out_clk_core),
    .link_out_valid (link_out_valid_core),
    .link_out_data  (link_out_data_core)
  );

  // west: input link
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_core));
  sg13g2_IOPadIn u_pad_link_in_valid (.pad(link_in_valid), .p2c(link_in_valid_core));

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_link_in
    sg13g2_IOPadIn u_pad (.pad(link_in_data[bit_index]), .p2c(link_in_data_core[bit_index]));
  end

  // north: clocks, resets, ring and test
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));
  sg13g2_IOPadIn u_pad_link_rst_n (.pad(link_rst_n), .p2c(link_rst_n_core));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(bist_en_core));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  // east and south: output link
  sg13g2_IOPadOut30mA u_pad_link_out_clk (.pad(link_out_clk), .c2p(link_out_clk_core));
  sg13g2_IOPadOut30mA u_pad_link_out_valid (.pad(link_out_valid), .c2p(link_out_valid_core));

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_link_out
    sg13g2_IOPadOut30mA u_pad (.pad(link_out_data[bit_index]), .c2p(link_out_data_core[bit_index]));
  end

  // supply pads, placed by edge in the floorplan
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

endmodule
