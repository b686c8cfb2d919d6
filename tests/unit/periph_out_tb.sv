`timescale 1ns/1ps

// Output port timing and order

module periph_out_tb;

  import pll_control_pkg::*;

  localparam realtime RefHalf = 25.0;
  localparam realtime EdgeToChange = 25.0 / 6.0;

  logic        refclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pipe_rst = 1'b0;
  logic        pixel_valid = 1'b0;
  logic [71:0] pixel = '0;
  logic        row_start = 1'b0;
  logic        frame_start = 1'b0;
  wire         pll_clk;
  wire         pll_clk40;
  wire         pll_lock;
  wire [11:0]  pll_cfg = 12'h406;
  wire         clk;
  wire         clk40;
  wire         clk_core_rst_n;
  wire         clk_port_rst_n;
  wire         clk40_rst_n;
  wire         oclk;
  wire         ovalid;
  wire         osync;
  wire [17:0]  oq;
  wire         phase_mismatch;
  wire [9:0]   scan_out;

  baotou_pll u_pll (
    .REF   (refclk),
    .CFG   (pll_cfg),
    .CLK   (pll_clk),
    .CLK40 (pll_clk40),
    .LOCK  (pll_lock)
  );

  clock_reset u_clkrst (
    .pll_clk          (pll_clk),
    .pll_clk40        (pll_clk40),
    .pll_lock         (pll_lock),
    .pclk_pad         (1'b0),
    .sclk_pad         (1'b0),
    .refclk           (refclk),
    .rst_n            (rst_n),
    .cs_n             (1'b1),
    .test_mode        (1'b0),
    .pipe_rst         (pipe_rst),
    .rx_rst           (1'b0),
    .clk              (clk),
    .clk40            (clk40),
    .pclk             (),
    .sclk             (),
    .clk_core_rst_n   (clk_core_rst_n),
    .clk_port_rst_n   (clk_port_rst_n),
    .clk_count_rst_n  (),
    .clk40_rst_n      (clk40_rst_n),
    .pclk_rx_rst_n    (),
    .pclk_fifo_rst_n  (),
    .pclk_count_rst_n (),
    .sclk_reg_rst_n   (),
    .sclk_frame_rst_n ()
  );

  scan_tap u_scan_tap (
    .scan_out (scan_out)
  );

  out_port u_out (
    .clk            (clk),
    .clk40          (clk40),
    .rst_n          (clk_port_rst_n),
    .clk40_rst_n    (clk40_rst_n),
    .core_rst_n     (clk_core_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_out       (scan_out),
    .pixel_valid    (pixel_valid),
    .pixel          (pixel),
    .row_start      (row_start),
    .frame_start    (frame_start),
    .oclk           (oclk),
    .ovalid         (ovalid),
    .osync          (osync),
    .oq             (oq),
    .phase_mismatch (phase_mismatch)
  );

  always #(RefHalf) refclk = ~refclk;

  int errors = 0;
  int pixels_sent = 0;
  int pixels_seen = 0;
  int changes_checked = 0;
  bit checking = 1'b0;
  logic [73:0] expected [$];
  logic [73:0] current;
  int half_word = 0;
  realtime last_oclk_edge = 0.0;
  realtime last_oclk_rise = 0.0;
  realtime last_oclk_fall = 0.0;
  realtime last_clk40_rise = 0.0;
  int release_phase = 0;
  bit [2:0] reset_phases = '0;
  bit [2:0] relock_phases = '0;

  // Note on which CLK edge of the CLK40 period the port leaves reset
  always @(posedge clk40) begin
    last_clk40_rise = $realtime;
  end

  always @(posedge clk_port_rst_n) begin
    release_phase = int'(($realtime - last_clk40_rise) / (25.0 / 3.0) + 0.5) % 3;
  end

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns  FAIL %s", $realtime, message);
  endtask

  // Record the accepted pixels in order
  always @(posedge clk) begin
    if (u_out.accept) begin
      expected.push_back({row_start, frame_start, pixel});
      pixels_sent++;
    end
  end

  // From each release on, OCLK starts with a rising edge and keeps 12.5 ns half periods
  bit oclk_watch = 1'b0;
  int oclk_edges = 0;
  realtime oclk_last = 0.0;
  realtime oclk_release = 0.0;

  always @(posedge clk_port_rst_n) begin
    if (oclk !== 1'b0) begin
      fail("OCLK high at release");
    end
    oclk_watch = 1'b1;
    oclk_edges = 0;
    oclk_release = $realtime;
  end

  always @(negedge clk_port_rst_n) begin
    oclk_watch = 1'b0;
  end

  always @(oclk) begin
    if (oclk_watch) begin
      if (oclk_edges == 0 && !oclk) begin
        fail("OCLK starts with a falling edge");
      end
      if (oclk_edges == 0) begin
        $display("%0.3f ns  OCLK starts %0.1f CLK cycles after the port reset is released", $realtime,
                 ($realtime - oclk_release) / (25.0 / 3.0));
      end
      if (oclk_edges > 0 && ($realtime - oclk_last < 12.49 || $realtime - oclk_last > 12.51)) begin
        fail($sformatf("OCLK half period %0.3f ns after release", $realtime - oclk_last));
      end
      oclk_edges++;
      oclk_last = $realtime;
    end
  end

  // Every data change must come 4.17 ns after an OCLK edge
  always @(oclk) begin
    if (checking && oclk) begin
      if ($realtime - last_oclk_rise < 24.99 || $realtime - last_oclk_rise > 25.01) begin
        fail($sformatf("OCLK period %0.3f ns", $realtime - last_oclk_rise));
      end
      if ($realtime - last_oclk_fall < 12.49 || $realtime - last_oclk_fall > 12.51) begin
        fail($sformatf("OCLK low time %0.3f ns", $realtime - last_oclk_fall));
      end
    end
    if (oclk) begin
      last_oclk_rise = $realtime;
    end else begin
      last_oclk_fall = $realtime;
    end
    last_oclk_edge = $realtime;
  end

  always @(oq or ovalid or osync) begin
    if (checking) begin
      changes_checked++;
      if ($realtime - last_oclk_edge < EdgeToChange - 0.01 || $realtime - last_oclk_edge > EdgeToChange + 0.01) begin
        fail($sformatf("data changed %0.3f ns after an OCLK edge", $realtime - last_oclk_edge));
      end
    end
  end

  // Half-word order and idle values, captured on the OCLK edge they belong to
  always @(posedge oclk) begin
    if (checking) begin
      if (half_word == 2) begin
        if (!ovalid || osync || oq != current[35:18]) begin
          fail($sformatf("half-word 2 is %h, expected %h", oq, current[35:18]));
        end
        half_word = 3;
      end else if (ovalid) begin
        if (half_word != 0) begin
          fail("pixel started on a falling edge");
        end
        if (expected.size() == 0) begin
          fail("pixel on the pins that was never sent");
        end else begin
          current = expected.pop_front();
          pixels_seen++;
          if (oq != current[71:54] || osync != (current[73] | current[72])) begin
            fail($sformatf("half-word 0 is %h sync %b, expected %h", oq, osync, current[71:54]));
          end
        end
        half_word = 1;
      end else if (osync || oq != '0) begin
        fail("idle pins not zero");
      end
    end
  end

  always @(negedge oclk) begin
    if (checking) begin
      if (half_word == 1) begin
        if (!ovalid || osync != current[72] || oq != current[53:36]) begin
          fail($sformatf("half-word 1 is %h, expected %h", oq, current[53:36]));
        end
        half_word = 2;
      end else if (half_word == 3) begin
        if (!ovalid || osync || oq != current[17:0]) begin
          fail($sformatf("half-word 3 is %h, expected %h", oq, current[17:0]));
        end
        half_word = 0;
      end else if (ovalid || osync || oq != '0) begin
        fail("falling-edge half-word outside a pixel");
      end
    end
  end

  // Send pixels with gaps of at least six CLK cycles
  task automatic send_pixels(input int count, input int width, input int max_gap);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      pixel_valid <= 1'b1;
      pixel <= {$urandom, $urandom, $urandom};
      row_start <= (i % width) == 0;
      frame_start <= i == 0;
      @(posedge clk);
      pixel_valid <= 1'b0;
      repeat (4 + $urandom_range(0, max_gap - 6)) @(posedge clk);
    end
  endtask

  task automatic drain();
    repeat (40) @(posedge clk);
    if (expected.size() != 0 || half_word != 0) begin
      fail($sformatf("%0d pixels never left", expected.size()));
    end
  endtask

  task automatic settle(input string name, output int phase);
    wait (clk_port_rst_n && clk40_rst_n);
    repeat (12) @(posedge clk);
    if (!u_out.aligned) begin
      fail({name, ": sequencer not aligned"});
    end
    checking = 1'b1;
    phase = release_phase;
    $display("%0.3f ns  %s: port released on CLK edge %0d of the CLK40 period", $realtime, name, phase);
  endtask

  initial begin
    int bad_gate;
    int phase;
    if (!$value$plusargs("bad_gate=%d", bad_gate)) begin
      bad_gate = 0;
    end
    relock_cycles = 20;

    // Release RST_N on each of the three CLK edges of a CLK40 period
    for (int k = 0; k < 3; k++) begin
      checking = 1'b0;
      rst_n = 1'b0;
      #(200.0);
      wait (pll_lock);
      @(posedge pll_clk40);
      #(2.0 + k * 25.0 / 3.0);
      rst_n = 1'b1;
      settle($sformatf("RST_N release %0d", k), phase);
      reset_phases[phase] = 1'b1;
      if (bad_gate == 1) begin
        force u_out.fall_enable = 1'b1;
      end
      if (bad_gate == 2) begin
        @(posedge clk40);
        #(1.0);
        force u_out.oclk_fall_q = ~u_out.oclk_fall_q;
      end
      if (bad_gate == 3) begin
        force u_out.u_gate_rise.u_cell.GATE = 1'b1;
      end
      send_pixels(40, 16, 6);
      send_pixels(20, 7, 11);
      drain();
    end

    // Relock on each of the three CLK edges
    for (int k = 0; k < 3; k++) begin
      checking = 1'b0;
      relock_cycles = 30 + k;
      unlock_request = 1'b1;
      #(100.0);
      @(posedge pll_clk40);
      #(2.0);
      unlock_request = 1'b0;
      #(50.0);
      settle($sformatf("relock %0d", k), phase);
      relock_phases[phase] = 1'b1;
      send_pixels(30, 10, 8);
      drain();
    end

    // Pipeline reset mid-pixel: the pixel on the pins finishes, buffered ones are dropped
    checking = 1'b1;
    send_pixels(3, 3, 6);
    wait (ovalid);
    pipe_rst = 1'b1;
    #(100.0);
    pipe_rst = 1'b0;
    repeat (20) @(posedge clk);
    if (half_word != 0) begin
      fail("pixel cut by the pipeline reset");
    end
    if (clk_port_rst_n !== 1'b1) begin
      fail("port reset by the pipeline reset");
    end
    expected.delete();
    send_pixels(10, 5, 6);
    drain();

    if (reset_phases != 3'b111 || relock_phases != 3'b111) begin
      fail($sformatf("release edges covered: RST_N %b, relock %b", reset_phases, relock_phases));
    end
    if (phase_mismatch) begin
      fail("phase mismatch flagged");
    end
    $display("pixels sent %0d, seen %0d, data changes checked %0d", pixels_sent, pixels_seen, changes_checked);
    if (errors == 0) begin
      $display("PASS periph_out");
    end else begin
      $display("FAIL periph_out: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("FAIL periph_out: watchdog");
    $finish;
  end

endmodule
