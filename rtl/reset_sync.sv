// Reset synchronizer with scan bypass

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic flop_reset_n;
  logic meta;
  logic held;

  // Reset the synchronizer from the pad in scan mode too, because its other sources are scan flops or the PLL
  clock_mux u_flop_reset (
    .select    (test_mode),
    .clk_0     (reset_in_n),
    .clk_1     (test_reset_n),
    .clk_out   (flop_reset_n)
  );

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge flop_reset_n) begin
    if (!flop_reset_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Take the reset straight from the pad in scan mode, so that scan controls every flop
  clock_mux u_bypass (
    .select    (test_mode),
    .clk_0     (held),
    .clk_1     (test_reset_n),
    .clk_out   (reset_out_n)
  );

endmodule
