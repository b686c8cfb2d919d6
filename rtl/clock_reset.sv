// Clock roots and resets

module clock_reset (
  input  logic pll_clk,
  input  logic pll_clk40,
  input  logic pll_lock,
  input  logic pclk_pad,
  input  logic sclk_pad,
  input  logic refclk,
  input  logic rst_n,
  input  logic cs_n,
  input  logic test_mode,
  input  logic pipe_rst,
  input  logic rx_rst,
  output logic clk,
  output logic clk40,
  output logic pclk,
  output logic sclk,
  output logic clk_core_rst_n,
  output logic clk_port_rst_n,
  output logic clk_count_rst_n,
  output logic clk40_rst_n,
  output logic pclk_rx_rst_n,
  output logic pclk_fifo_rst_n,
  output logic pclk_count_rst_n,
  output logic sclk_reg_rst_n,
  output logic sclk_frame_rst_n
);

  logic core_reset_n;
  logic port_reset_n;
  logic rx_reset_n;
  logic frame_reset_n;

  // Clock roots, all on REFCLK in scan mode
  clock_mux u_mux_clk (
    .select  (test_mode),
    .clk_0   (pll_clk),
    .clk_1   (refclk),
    .clk_out (clk)
  );

  clock_mux u_mux_clk40 (
    .select  (test_mode),
    .clk_0   (pll_clk40),
    .clk_1   (refclk),
    .clk_out (clk40)
  );

  clock_mux u_mux_pclk (
    .select  (test_mode),
    .clk_0   (pclk_pad),
    .clk_1   (refclk),
    .clk_out (pclk)
  );

  clock_mux u_mux_sclk (
    .select  (test_mode),
    .clk_0   (sclk_pad),
    .clk_1   (refclk),
    .clk_out (sclk)
  );

  // Reset causes
  assign port_reset_n = rst_n & pll_lock;
  assign core_reset_n = port_reset_n & ~pipe_rst & ~rx_rst;
  assign rx_reset_n = rst_n & ~rx_rst;

  // CLK domain: pipeline, output port and event counters
  reset_sync u_sync_core (
    .clk          (clk),
    .reset_in_n   (core_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (clk_core_rst_n)
  );

  reset_sync u_sync_port (
    .clk          (clk),
    .reset_in_n   (port_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (clk_port_rst_n)
  );

  reset_sync u_sync_count (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (clk_count_rst_n)
  );

  // CLK40 domain
  reset_sync u_sync_clk40 (
    .clk          (clk40),
    .reset_in_n   (port_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (clk40_rst_n)
  );

  // PCLK domain: receiver, FIFO write side and overflow counter
  reset_sync u_sync_rx (
    .clk          (pclk),
    .reset_in_n   (rx_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (pclk_rx_rst_n)
  );

  // Chain the write side behind the read side, so that any reset of either side
  // resets both pointers and the writer starts only after both have been released.
  reset_sync u_sync_fifo (
    .clk          (pclk),
    .reset_in_n   (clk_core_rst_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (pclk_fifo_rst_n)
  );

  reset_sync u_sync_pcount (
    .clk          (pclk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (pclk_count_rst_n)
  );

  // SCLK domain
  // SCLK stops while CS_N is high, so both resets release asynchronously. The host
  // keeps CS_N high for 100 ns after RST_N rises, which covers the release by RST_N.
  assign sclk_reg_rst_n = rst_n;

  // Keep the CS_N path to the frame flops down to these two cells, because its
  // release is timed against the first SCLK rising edge.
  assign frame_reset_n = rst_n & ~cs_n;

  clock_mux u_frame_reset_mux (
    .select  (test_mode),
    .clk_0   (frame_reset_n),
    .clk_1   (rst_n),
    .clk_out (sclk_frame_rst_n)
  );

endmodule
