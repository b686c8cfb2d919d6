// Four-state reset check

module xcheck_tb;

  // Chip ports; every input starts unknown, as at power-up
  logic refclk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic pclk = 1'b0;
  logic lv;
  logic fv;
  logic [9:0] d;
  logic sclk;
  logic cs_n;
  logic mosi;
  wire oclk;
  wire ovalid;
  wire osync;
  wire [17:0] oq;
  wire miso;

  baotou dut (
    .PCLK      (pclk),
    .LV        (lv),
    .FV        (fv),
    .D         (d),
    .OCLK      (oclk),
    .OVALID    (ovalid),
    .OSYNC     (osync),
    .OQ        (oq),
    .REFCLK    (refclk),
    .RST_N     (rst_n),
    .TEST_MODE (test_mode),
    .SCAN_EN   (scan_en),
    .SCLK      (sclk),
    .CS_N      (cs_n),
    .MOSI      (mosi),
    .MISO      (miso)
  );

  always #25.0 refclk = ~refclk;
  always #27.778 pclk = ~pclk;

  string inject = "";
  int unknown = 0;
  int samples = 0;
  int oclk_edges = 0;

  always @(posedge oclk) oclk_edges++;

  task automatic sample(string when);
    samples++;
    if ($isunknown({oclk, ovalid, osync, oq, miso})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("unknown output %s at %0.1f ns: OCLK %b OVALID %b OSYNC %b OQ %b MISO %b",
                 when, $realtime, oclk, ovalid, osync, oq, miso);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("inject=%s", inject));

    // Hold reset with the functional inputs settled; only the flops start unknown
    #1.0;
    rst_n = 1'b0;
    test_mode = (inject == "test_mode") ? 1'bx : 1'b0;
    scan_en = 1'b0;
    lv = 1'b0;
    fv = 1'b0;
    d = '0;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    $display("reset held from X, injected fault: %s", (inject == "") ? "none" : inject);
    #3000.0;
    rst_n = 1'b1;

    // Let the PLL lock and OCLK start, then watch every output for 2 us
    #3000.0;
    repeat (400) begin
      #5.0;
      sample("after reset");
    end

    // One SPI read of ID, with MISO watched on every edge
    cs_n = 1'b0;
    for (int i = 0; i < 24; i++) begin
      #50.0;
      sample("during an SPI read");
      sclk = 1'b1;
      #50.0;
      sclk = 1'b0;
    end
    #50.0;
    cs_n = 1'b1;
    #100.0;
    sample("after the SPI read");

    $display("%0d samples, %0d with an unknown output, %0d OCLK rising edges", samples, unknown, oclk_edges);
    if (oclk_edges == 0) $error("OCLK did not start after reset");
    if (unknown > 0) $error("%0d samples after reset had an unknown output", unknown);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
