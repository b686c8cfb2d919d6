// Pad models for equivalence

// The checker reads the pads' Liberty views as boxes, because their pad pins
// are inout, and a mode pin behind a box cannot be held. These models pass
// each signal straight through, so that SCAN_EN and TEST_MODE can be held
// at their ports.

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
