`timescale 1ns/1ps

// Receiver and FIFO under domain resets

module periph_fifo_tb;

  import pll_control_pkg::*;

  logic        refclk = 1'b0;
  logic        pclk_pad = 1'b0;
  logic        rst_n = 1'b0;
  logic        pipe_rst = 1'b0;
  logic        rx_rst = 1'b0;
  logic        lv = 1'b0;
  logic        fv = 1'b0;
  logic [9:0]  d = '0;
  logic        pop_enable = 1'b1;
  wire         pll_clk;
  wire         pll_clk40;
  wire         pll_lock;
  wire         clk;
  wire         pclk;
  wire         clk_core_rst_n;
  wire         pclk_rx_rst_n;
  wire         pclk_fifo_rst_n;
  wire         pclk_count_rst_n;
  wire         push;
  wire [11:0]  word;
  wire [3:0]   overflow_gray;
  wire         read_valid;
  wire [11:0]  read_word;

  baotou_pll u_pll (
    .REF   (refclk),
    .CFG   (12'h406),
    .CLK   (pll_clk),
    .CLK40 (pll_clk40),
    .LOCK  (pll_lock)
  );

  clock_reset u_clkrst (
    .pll_clk          (pll_clk),
    .pll_clk40        (pll_clk40),
    .pll_lock         (pll_lock),
    .pclk_pad         (pclk_pad),
    .sclk_pad         (1'b0),
    .refclk           (refclk),
    .rst_n            (rst_n),
    .cs_n             (1'b1),
    .test_mode        (1'b0),
    .pipe_rst         (pipe_rst),
    .rx_rst           (rx_rst),
    .clk              (clk),
    .clk40            (),
    .pclk             (pclk),
    .sclk             (),
    .clk_core_rst_n   (clk_core_rst_n),
    .clk_port_rst_n   (),
    .clk_count_rst_n  (),
    .clk40_rst_n      (),
    .pclk_rx_rst_n    (pclk_rx_rst_n),
    .pclk_fifo_rst_n  (pclk_fifo_rst_n),
    .pclk_count_rst_n (pclk_count_rst_n),
    .sclk_reg_rst_n   (),
    .sclk_frame_rst_n ()
  );

  sensor_rx u_rx (
    .pclk  (pclk),
    .rst_n (pclk_rx_rst_n),
    .lv    (lv),
    .fv    (fv),
    .d     (d),
    .push  (push),
    .word  (word)
  );

  pixel_fifo u_fifo (
    .write_clk     (pclk),
    .write_rst_n   (pclk_fifo_rst_n),
    .count_rst_n   (pclk_count_rst_n),
    .push          (push),
    .push_word     (word),
    .overflow_gray (overflow_gray),
    .read_clk      (clk),
    .read_rst_n    (clk_core_rst_n),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .pop           (pop_enable)
  );

  always #25.0 refclk = ~refclk;
  always #27.778 pclk_pad = ~pclk_pad;

  int errors = 0;
  logic [11:0] expected [$];
  logic [11:0] received [$];
  logic [9:0]  next_value = 10'd1;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns  FAIL %s", $realtime, message);
  endtask

  // Collect what the FIFO delivers
  always @(posedge clk) begin
    if (read_valid && pop_enable) begin
      received.push_back(read_word);
    end
  end

  // Never more words in flight than the FIFO holds
  always @(posedge clk) begin
    if (((u_fifo.write_bin - u_fifo.read_bin) & 5'h1f) > 5'd16) begin
      fail($sformatf("FIFO holds %0d words", (u_fifo.write_bin - u_fifo.read_bin) & 5'h1f));
    end
  end

  // Sensor frame of WIDTH x HEIGHT with three blank cycles around each line
  task automatic send_frame(input int width, input int height, input bit record);
    @(negedge pclk_pad);
    fv = 1'b1;
    repeat (2) @(negedge pclk_pad);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        lv = 1'b1;
        d = next_value;
        if (record) begin
          expected.push_back({(x == 0) ? ((y == 0) ? 2'd2 : 2'd1) : 2'd0, next_value});
        end
        next_value = next_value + 10'd1;
        @(negedge pclk_pad);
      end
      lv = 1'b0;
      d = '0;
      if (record) begin
        expected.push_back({2'd3, 10'd0});
      end
      repeat (3) @(negedge pclk_pad);
    end
    fv = 1'b0;
    if (record) begin
      expected.push_back({2'd3, 10'd1});
    end
    repeat (3) @(negedge pclk_pad);
  endtask

  task automatic compare(input string name);
    repeat (60) @(posedge clk);
    if (received.size() != expected.size()) begin
      fail($sformatf("%s: %0d words received, %0d expected", name, received.size(), expected.size()));
    end
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] !== expected[i]) begin
        fail($sformatf("%s: word %0d is %h, expected %h", name, i, received[i], expected[i]));
        break;
      end
    end
    $display("%0.3f ns  %s: %0d words compared", $realtime, name, received.size());
    received.delete();
    expected.delete();
  endtask

  // Check that both pointers are back at zero while held
  task automatic check_cleared(input string name);
    if (u_fifo.write_bin !== '0 || u_fifo.read_bin !== '0 || u_fifo.write_gray_synced !== '0 || u_fifo.read_gray_synced !== '0) begin
      fail({name, ": FIFO pointers not cleared"});
    end
    if (read_valid !== 1'b0) begin
      fail({name, ": FIFO shows data while held"});
    end
  endtask

  // Fill the FIFO half way in a frame, reset one domain, then check that the
  // frame is dropped and the next one arrives whole
  task automatic reset_mid_frame(input int which, input string name);
    fork
      send_frame(40, 3, 1'b0);
      begin
        pop_enable = 1'b0;
        wait (((u_fifo.write_bin - u_fifo.read_bin) & 5'h1f) == 5'd8);
        case (which)
          0: pipe_rst = 1'b1;
          1: rx_rst = 1'b1;
          default: unlock_request = 1'b1;
        endcase
        #(400.0);
        check_cleared(name);
        pipe_rst = 1'b0;
        rx_rst = 1'b0;
        unlock_request = 1'b0;
        wait (clk_core_rst_n);
        @(posedge clk);
        if (read_valid !== 1'b0) begin
          fail({name, ": data in the first cycle after release"});
        end
        pop_enable = 1'b1;
      end
    join
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d words of the interrupted frame delivered", name, received.size()));
    end
    received.delete();
    send_frame(24, 3, 1'b1);
    compare({name, ", next frame"});
  endtask

  initial begin
    int lost;
    relock_cycles = 25;
    if ($test$plusargs("bad_write_reset")) begin
      force u_fifo.write_rst_n = pclk_count_rst_n;
    end
    #(300.0);
    rst_n = 1'b1;
    wait (clk_core_rst_n && pclk_fifo_rst_n);
    #(200.0);

    $display("== frames");
    send_frame(20, 4, 1'b1);
    compare("first frame");
    send_frame(16, 8, 1'b1);
    compare("second frame");

    $display("== resets mid-frame with the FIFO half full");
    reset_mid_frame(0, "PIPE_RST");
    reset_mid_frame(1, "RX_RST");
    reset_mid_frame(2, "lock loss");

    $display("== writer waits for a new frame after release");
    fork
      send_frame(30, 3, 1'b0);
      begin
        #(800.0);
        pipe_rst = 1'b1;
        if (received.size() == 0) begin
          fail("nothing received before the pipeline reset");
        end
        received.delete();
        #(200.0);
        pipe_rst = 1'b0;
      end
    join
    if (received.size() != 0) begin
      fail($sformatf("%0d words of the interrupted frame delivered", received.size()));
    end
    send_frame(16, 2, 1'b1);
    compare("frame after a release within a frame");

    $display("== overflow");
    pop_enable = 1'b0;
    send_frame(25, 1, 1'b0);
    lost = 25 + 2 - 16;
    #(200.0);
    if (u_fifo.overflow_gray !== 4'(lost ^ (lost >> 1))) begin
      fail($sformatf("overflow count %b, expected %0d in Gray code", u_fifo.overflow_gray, lost));
    end
    pop_enable = 1'b1;
    #(500.0);
    received.delete();
    send_frame(16, 2, 1'b1);
    compare("frame after an overflow");

    if (errors == 0) begin
      $display("PASS periph_fifo");
    end else begin
      $display("FAIL periph_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("FAIL periph_fifo: watchdog");
    $finish;
  end

endmodule
