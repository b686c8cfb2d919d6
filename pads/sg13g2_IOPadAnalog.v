// Analog pad model

// The pad carries an analog supply or signal to the core with no logic
// function, so the model joins nothing.
module sg13g2_IOPadAnalog (
  inout pad,
  inout padres
);
endmodule
