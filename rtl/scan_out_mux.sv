module scan_out_mux (
  input  logic functional_data,
  input  logic shift_enable,
  output logic pad_data
);

  logic scan_data;

  // the chain's last flop replaces this tie when the chains are stitched
  sg13g2_tielo u_scan_tie (
    .L_LO (scan_data)
  );

  sg13g2_mux2_2 u_mux (
    .A0 (functional_data),
    .A1 (scan_data),
    .S  (shift_enable),
    .X  (pad_data)
  );

endmodule
