// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int WALK = 24;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_BITS = 4 * WALK + 2 + MAX_LENGTH + 256;
  localparam int MAX_CYCLES = MAX_BITS + MAX_LENGTH + 8;

  // Chip ports
  logic refclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic pclk = 1'b0;
  logic lv = 1'b0;
  logic fv = 1'b0;
  logic [9:0] d = '0;
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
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

  int length [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;
  logic pattern [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_CYCLES];

  // Build each chain's pattern: a walking 1, a walking 0, then a 16-bit LFSR
  // seeded by the chain number, so that crossed chains differ. The random part
  // is longer than the longest chain, so that every element carries pattern
  // bits while every other chain does too.
  task automatic make_patterns();
    pattern_bits = 4 * WALK + 2 + longest + 256;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      int bit_index;
      bit_index = 0;
      for (int k = 0; k < 2 * WALK + 1; k++) pattern[chain][bit_index++] = (k == WALK);
      for (int k = 0; k < 2 * WALK + 1; k++) pattern[chain][bit_index++] = (k != WALK);
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      while (bit_index < pattern_bits) begin
        pattern[chain][bit_index++] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // Count the bits of OQ[chain] that differ from the pattern of D[source]
  // delayed by lag cycles
  function automatic int mismatches(int chain, int source, int lag, bit inverted);
    int count = 0;
    for (int k = 0; k < pattern_bits; k++) begin
      if (observed[chain][k + lag] !== (pattern[source][k] ^ inverted)) count++;
    end
    return count;
  endfunction

  initial begin
    int failures;
    failures = 0;
    longest = 0;

    // Take the expected chain lengths in shift cycles
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    make_patterns();
    cycles = pattern_bits + longest + 4;

    // Reset in mode shift, then release RST_N between clock edges
    $display("shift mode: TEST_MODE 1, SCAN_EN 1, REFCLK 50 ns, RST_N low for 8 cycles");
    repeat (8) begin
      #25 refclk = 1'b1;
      #25 refclk = 1'b0;
    end
    #10 rst_n = 1'b1;
    #40;

    // Shift: each cycle starts on a rising edge, D changes 10 ns after it
    // and OQ is strobed 40 ns after it, past the falling edge
    $display("shifting %0d pattern bits through %0d chains over %0d cycles", pattern_bits, CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      refclk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        d[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
      end
      #15 refclk = 1'b0;
      #15;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = oq[chain];
      #10;
      if (cycle % 500 == 0) $display("cycle %0d of %0d", cycle, cycles);
    end

    // Compare OQ[i] with D[i] delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int shown;
      errors = mismatches(chain, chain, length[chain], 1'b0);
      if (errors == 0) begin
        $display("chain %0d: PASS, %0d bits back on OQ[%0d] after %0d shift cycles",
                 chain, pattern_bits, chain, length[chain]);
        continue;
      end
      failures++;
      $display("chain %0d: FAIL, %0d of %0d bits differ after %0d shift cycles",
               chain, errors, pattern_bits, length[chain]);

      // Show the first differing bits, then any lag, polarity or chain that matches
      shown = 0;
      for (int k = 0; k < pattern_bits && shown < 4; k++) begin
        if (observed[chain][k + length[chain]] !== pattern[chain][k]) begin
          $display("chain %0d: pattern bit %0d is %b on OQ[%0d] in cycle %0d, driven %b",
                   chain, k, observed[chain][k + length[chain]], chain, k + length[chain], pattern[chain][k]);
          shown++;
        end
      end
      for (int lag = 0; lag + pattern_bits <= cycles; lag++) begin
        if (mismatches(chain, chain, lag, 1'b0) == 0) begin
          $display("chain %0d: the pattern returns after %0d cycles", chain, lag);
        end
        if (mismatches(chain, chain, lag, 1'b1) == 0) begin
          $display("chain %0d: the pattern returns inverted after %0d cycles", chain, lag);
        end
      end
      for (int other = 0; other < CHAINS; other++) begin
        if (other != chain && mismatches(chain, other, length[chain], 1'b0) == 0) begin
          $display("chain %0d: OQ[%0d] carries the pattern of D[%0d]", chain, chain, other);
        end
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $error("%0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
