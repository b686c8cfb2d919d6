// Output pad driver for a double data rate pin

module ddr_merge (
  input  logic rise_q,
  input  logic fall_q,
  input  logic test_mode,
  input  logic scan_out,
  output logic pad_out
);

  logic merged;

  // Keep both cells as instances so that every output pin sees the same two stages
  sg13g2_xor2_1 u_xor (
    .A (rise_q),
    .B (fall_q),
    .X (merged)
  );

  sg13g2_mux2_2 u_mux (
    .A0 (merged),
    .A1 (scan_out),
    .S  (test_mode),
    .X  (pad_out)
  );

endmodule
