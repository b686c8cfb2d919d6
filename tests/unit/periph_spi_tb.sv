`timescale 1ns/1ps

// SPI frames and registers at the chip pins

module periph_spi_tb;

  import pll_control_pkg::*;

  localparam realtime SclkHalf = 50.0;

  realtime lead = SclkHalf;

  logic        refclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sclk = 1'b0;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
  logic        pclk = 1'b0;
  logic        test_mode = 1'b0;
  wire         miso;
  wire         oclk;
  wire         ovalid;
  wire         osync;
  wire [17:0]  oq;

  baotou dut (
    .PCLK      (pclk),
    .LV        (1'b0),
    .FV        (1'b0),
    .D         (10'd0),
    .OCLK      (oclk),
    .OVALID    (ovalid),
    .OSYNC     (osync),
    .OQ        (oq),
    .REFCLK    (refclk),
    .RST_N     (rst_n),
    .TEST_MODE (test_mode),
    .SCAN_EN   (1'b0),
    .SCLK      (sclk),
    .CS_N      (cs_n),
    .MOSI      (mosi),
    .MISO      (miso)
  );

  always #25.0 refclk = ~refclk;
  always #27.778 pclk = ~pclk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns  FAIL %s", $realtime, message);
  endtask

  // One frame of EDGES rising edges; MISO is sampled on every rising edge
  task automatic frame(input logic [23:0] command, input int edges, output logic [23:0] sampled);
    sampled = '0;
    cs_n = 1'b0;
    mosi = command[23];
    #(lead);
    for (int i = 0; i < edges; i++) begin
      sclk = 1'b1;
      if (i < 24) begin
        sampled[23 - i] = miso;
      end
      #(SclkHalf);
      sclk = 1'b0;
      if (i < 23) begin
        mosi = command[22 - i];
      end
      #(SclkHalf);
    end
    cs_n = 1'b1;
    #(2 * SclkHalf);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] sampled;
    frame({1'b1, address, data}, 24, sampled);
    if (sampled != '0) begin
      fail($sformatf("MISO %h during a write", sampled));
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    logic [23:0] sampled;
    frame({1'b0, address, 16'd0}, 24, sampled);
    if (sampled[23:16] != '0) begin
      fail($sformatf("MISO %h before the data bits", sampled[23:16]));
    end
    data = sampled[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  function automatic logic OQ_all_zero();
    return oq == '0 && oclk == 1'b0 && ovalid == 1'b0 && osync == 1'b0;
  endfunction

  task automatic chip_reset();
    cs_n = 1'b1;
    rst_n = 1'b0;
    #(500.0);
    rst_n = 1'b1;
    #(100.0);
  endtask

  initial begin
    logic [15:0] data;
    logic [23:0] sampled;
    relock_cycles = 40;
    if ($test$plusargs("bad_frame_reset")) begin
      force dut.u_core.sclk_frame_rst_n = 1'b1;
    end

    // First frame after RST_N, 100 ns after it rises
    $display("== first frame after reset");
    chip_reset();
    write_register(7'h02, 16'h00e4);
    expect_register(7'h02, 16'h00e4, "ANGLE_ORDER after the first write");

    // Reset values
    $display("== reset values");
    chip_reset();
    expect_register(7'h00, 16'hb702, "ID");
    expect_register(7'h01, 16'h0000, "CONTROL");
    expect_register(7'h02, 16'h0036, "ANGLE_ORDER");
    expect_register(7'h03, 16'h0040, "EPS_COLOR");
    expect_register(7'h04, 16'h0010, "EPS_ANGLE");
    expect_register(7'h05, 16'h0406, "PLL_CFG");
    expect_register(7'h07, 16'h0000, "COUNTS");
    expect_register(7'h08, 16'h0000, "unlisted address 0x08");
    expect_register(7'h7f, 16'h0000, "unlisted address 0x7f");
    wait (dut.pll_lock);
    #(1000.0);
    expect_register(7'h06, 16'h0001, "STATUS with the PLL locked");

    // Writes, unused bits and read-only registers
    $display("== writes");
    write_register(7'h02, 16'hff1b);
    write_register(7'h03, 16'h1234);
    write_register(7'h04, 16'h0000);
    write_register(7'h00, 16'h5555);
    write_register(7'h06, 16'hffff);
    write_register(7'h07, 16'hffff);
    write_register(7'h09, 16'hffff);
    expect_register(7'h02, 16'h001b, "ANGLE_ORDER with unused bits written");
    expect_register(7'h03, 16'h1234, "EPS_COLOR");
    expect_register(7'h04, 16'h0000, "EPS_ANGLE written 0");
    expect_register(7'h00, 16'hb702, "ID after a write");
    expect_register(7'h07, 16'h0000, "COUNTS after a write");
    expect_register(7'h09, 16'h0000, "unlisted address after a write");
    if (dut.u_core.u_regs.angle_order_shadow !== 8'h1b || dut.u_core.u_regs.eps_color_shadow !== 16'h1234
        || dut.u_core.u_regs.eps_angle_shadow !== 16'h0000) begin
      fail("shadow copies do not follow the writes");
    end

    // First rising edge 10 ns after CS_N falls
    $display("== early first edge");
    lead = 10.0;
    write_register(7'h04, 16'h0321);
    expect_register(7'h04, 16'h0321, "EPS_ANGLE written with an early first edge");
    lead = SclkHalf;

    // A frame cut before the 24th edge writes nothing, edges after it change nothing
    $display("== short and long frames");
    frame({1'b1, 7'h03, 16'h4321}, 23, sampled);
    expect_register(7'h03, 16'h1234, "EPS_COLOR after a 23-edge frame");
    frame({1'b1, 7'h03, 16'h4321}, 30, sampled);
    expect_register(7'h03, 16'h4321, "EPS_COLOR after a 30-edge frame");
    frame({1'b0, 7'h03, 16'h0000}, 30, sampled);
    if (sampled[15:0] !== 16'h4321 || sampled[23:16] !== 8'h00) begin
      fail($sformatf("30-edge read gives %h", sampled));
    end
    frame({1'b0, 7'h02, 16'h0000}, 5, sampled);
    if (sampled !== '0) begin
      fail("MISO driven in a read cut before its data");
    end

    // The write lands on the 24th rising edge itself
    $display("== write edge");
    fork
      write_register(7'h04, 16'h0abc);
      begin
        repeat (24) @(posedge sclk);
        #(1.0);
        if (dut.u_core.u_regs.eps_angle !== 16'h0abc) begin
          fail("write not in place after the 24th rising edge");
        end
      end
    join

    // Lock loss after an even number of writes reloads the shadows
    $display("== lock loss after two writes");
    unlock_request = 1'b1;
    #(200.0);
    write_register(7'h03, 16'h0777);
    write_register(7'h03, 16'h0555);
    if (dut.u_core.clk_core_rst_n !== 1'b0) begin
      fail("CLK domain not held while unlocked");
    end
    expect_register(7'h06, 16'h0000, "STATUS while unlocked");
    unlock_request = 1'b0;
    #(1000.0);
    if (dut.u_core.u_regs.eps_color_shadow !== 16'h0555) begin
      fail($sformatf("EPS_COLOR shadow %h after relock", dut.u_core.u_regs.eps_color_shadow));
    end
    expect_register(7'h03, 16'h0555, "EPS_COLOR kept through lock loss");

    // PLL setting
    $display("== PLL setting");
    write_register(7'h05, 16'hf405);
    if (dut.u_pll.CFG !== 12'h406) begin
      fail("PLL CFG pins took a write with divider 5");
    end
    #(500.0);
    expect_register(7'h06, 16'h0001, "STATUS after a refused write");
    expect_register(7'h05, 16'h0406, "PLL_CFG after a refused write");
    write_register(7'h05, 16'hf306);
    if (dut.u_pll.CFG !== 12'h306) begin
      fail("PLL CFG pins do not follow PLL_CFG");
    end
    #(500.0);
    expect_register(7'h06, 16'h0001, "STATUS with charge pump 3");
    expect_register(7'h05, 16'h0306, "PLL_CFG");
    write_register(7'h05, 16'h0406);
    #(500.0);
    expect_register(7'h05, 16'h0406, "PLL_CFG restored");

    // Pipeline and receiver resets
    $display("== CONTROL");
    write_register(7'h01, 16'h0001);
    #(100.0);
    if (dut.u_core.clk_core_rst_n !== 1'b0 || dut.u_core.pclk_rx_rst_n !== 1'b1 || dut.u_core.clk_port_rst_n !== 1'b1) begin
      fail("PIPE_RST reaches the wrong domains");
    end
    expect_register(7'h01, 16'h0001, "CONTROL with PIPE_RST");
    write_register(7'h01, 16'h0002);
    #(200.0);
    if (dut.u_core.clk_core_rst_n !== 1'b0 || dut.u_core.pclk_rx_rst_n !== 1'b0 || dut.u_core.pclk_fifo_rst_n !== 1'b0) begin
      fail("RX_RST does not hold the receiver, the FIFO and the pipeline");
    end
    write_register(7'h01, 16'h0000);
    #(300.0);
    if (dut.u_core.clk_core_rst_n !== 1'b1 || dut.u_core.pclk_rx_rst_n !== 1'b1 || dut.u_core.pclk_fifo_rst_n !== 1'b1) begin
      fail("resets not released");
    end

    // Counts from pulses of the pipeline
    $display("== COUNTS");
    expect_register(7'h07, 16'h0000, "COUNTS before any frame");
    // Force each pulse for one rising edge, then force it low for one more
    // edge so that the register behind it is rewritten before the release.
    repeat (3) begin
      @(negedge dut.u_core.clk);
      force dut.u_core.frame_done = 1'b1;
      @(negedge dut.u_core.clk);
      force dut.u_core.frame_done = 1'b0;
      @(negedge dut.u_core.clk);
      release dut.u_core.frame_done;
    end
    @(negedge dut.u_core.clk);
    force dut.u_core.frame_dropped = 1'b1;
    @(negedge dut.u_core.clk);
    force dut.u_core.frame_dropped = 1'b0;
    @(negedge dut.u_core.clk);
    release dut.u_core.frame_dropped;
    #(200.0);
    if (dut.u_core.u_regs.u_sent_count.count !== 8'd3 || dut.u_core.u_regs.u_dropped_count.count !== 4'd1) begin
      fail($sformatf("counters hold %0d and %0d", dut.u_core.u_regs.u_sent_count.count, dut.u_core.u_regs.u_dropped_count.count));
    end
    expect_register(7'h07, 16'h0103, "COUNTS after three frames and one drop");
    write_register(7'h01, 16'h0001);
    write_register(7'h01, 16'h0000);
    expect_register(7'h07, 16'h0103, "COUNTS kept through PIPE_RST");

    // RST_N returns every register to its reset value
    $display("== RST_N");
    chip_reset();
    expect_register(7'h03, 16'h0040, "EPS_COLOR after RST_N");
    expect_register(7'h07, 16'h0000, "COUNTS after RST_N");

    // Scan mode: every root on REFCLK, resets from RST_N, quiet east pins
    $display("== scan mode");
    test_mode = 1'b1;
    repeat (8) begin
      #(7.0);
      if (dut.u_core.clk !== refclk || dut.u_core.clk40 !== refclk || dut.u_core.pclk_root !== refclk
          || dut.u_core.sclk_root !== refclk) begin
        fail("clock roots do not follow REFCLK");
      end
      if (OQ_all_zero() !== 1'b1) begin
        fail("east pins not quiet in scan mode");
      end
    end
    rst_n = 1'b0;
    #(1.0);
    if (dut.u_core.clk_core_rst_n !== 1'b0 || dut.u_core.clk40_rst_n !== 1'b0 || dut.u_core.pclk_fifo_rst_n !== 1'b0
        || dut.u_core.sclk_frame_rst_n !== 1'b0) begin
      fail("resets do not follow RST_N at once in scan mode");
    end
    rst_n = 1'b1;
    test_mode = 1'b0;
    #(1000.0);

    if (errors == 0) begin
      $display("PASS periph_spi");
    end else begin
      $display("FAIL periph_spi: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL periph_spi: watchdog");
    $finish;
  end

endmodule
