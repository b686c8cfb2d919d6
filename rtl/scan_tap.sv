// Scan output taps

module scan_tap (
  output logic [9:0] scan_out
);

  logic [9:0] tie;

  // The stitching script moves each buffer input from its tie cell to the end of chain i.
  sg13g2_tielo u_tie_0 (.L_LO(tie[0]));
  sg13g2_tielo u_tie_1 (.L_LO(tie[1]));
  sg13g2_tielo u_tie_2 (.L_LO(tie[2]));
  sg13g2_tielo u_tie_3 (.L_LO(tie[3]));
  sg13g2_tielo u_tie_4 (.L_LO(tie[4]));
  sg13g2_tielo u_tie_5 (.L_LO(tie[5]));
  sg13g2_tielo u_tie_6 (.L_LO(tie[6]));
  sg13g2_tielo u_tie_7 (.L_LO(tie[7]));
  sg13g2_tielo u_tie_8 (.L_LO(tie[8]));
  sg13g2_tielo u_tie_9 (.L_LO(tie[9]));

  // Drive the long route to the east pads
  sg13g2_buf_2 u_scan_out_0 (.A(tie[0]), .X(scan_out[0]));
  sg13g2_buf_2 u_scan_out_1 (.A(tie[1]), .X(scan_out[1]));
  sg13g2_buf_2 u_scan_out_2 (.A(tie[2]), .X(scan_out[2]));
  sg13g2_buf_2 u_scan_out_3 (.A(tie[3]), .X(scan_out[3]));
  sg13g2_buf_2 u_scan_out_4 (.A(tie[4]), .X(scan_out[4]));
  sg13g2_buf_2 u_scan_out_5 (.A(tie[5]), .X(scan_out[5]));
  sg13g2_buf_2 u_scan_out_6 (.A(tie[6]), .X(scan_out[6]));
  sg13g2_buf_2 u_scan_out_7 (.A(tie[7]), .X(scan_out[7]));
  sg13g2_buf_2 u_scan_out_8 (.A(tie[8]), .X(scan_out[8]));
  sg13g2_buf_2 u_scan_out_9 (.A(tie[9]), .X(scan_out[9]));

endmodule
