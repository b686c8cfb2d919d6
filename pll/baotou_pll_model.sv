`timescale 1ns/1ps

// PLL simulation model

module baotou_pll (
  input  wire        REF,
  input  wire [11:0] CFG,
  output logic       CLK,
  output logic       CLK40,
  output logic       LOCK
);

  import pll_control_pkg::*;

  realtime     ref_last;
  realtime     ref_period;
  int unsigned ref_edges;
  int unsigned clk_phase;
  int unsigned locked_cycles;

  initial begin
    CLK = 1'b0;
    CLK40 = 1'b0;
    LOCK = 1'b0;
    ref_last = 0.0;
    ref_period = 0.0;
    ref_edges = 0;
    clk_phase = 0;
    locked_cycles = 0;
  end

  // Measure the reference period
  always @(posedge REF) begin
    if (ref_edges > 0) begin
      ref_period = $realtime - ref_last;
    end
    ref_last = $realtime;
    if (ref_edges < 2) begin
      ref_edges = ref_edges + 1;
    end
  end

  // Run CLK at six times REF. CLK40 rises with every third CLK rising edge and
  // falls with the CLK falling edge half way through its period, in the same
  // time step as CLK, so the two stay phase-aligned.
  initial begin
    wait (ref_edges >= 2);
    forever begin
      CLK = 1'b1;
      if (clk_phase == 0) begin
        CLK40 = 1'b1;
      end
      #(ref_period / 12.0);
      CLK = 1'b0;
      if (clk_phase == 1) begin
        CLK40 = 1'b0;
      end
      #(ref_period / 12.0);
      clk_phase = (clk_phase + 1) % 3;
    end
  end

  // Lock after relock_cycles CLK cycles with the feedback divider at 6; drop it
  // while the testbench asks. LOCK moves on falling edges so that it never
  // races the rising-edge reset synchronizers.
  always @(negedge CLK) begin
    if (unlock_request || (CFG[7:0] != 8'd6)) begin
      LOCK <= 1'b0;
      locked_cycles <= 0;
    end else begin
      if (locked_cycles + 1 >= relock_cycles) begin
        LOCK <= 1'b1;
      end
      if (locked_cycles < relock_cycles) begin
        locked_cycles <= locked_cycles + 1;
      end
    end
  end

endmodule
