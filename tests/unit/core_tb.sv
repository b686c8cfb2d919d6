// Processing core unit testbench

`timescale 1ns / 1ps

module core_tb #(
  parameter int ANGLE_LANES = 2
);

  localparam int MAX_PIXELS = 1 << 20;
  localparam int MAX_FRAMES = 32;
  localparam int FIFO_DEPTH = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_enable = 1'b0;
  logic        in_valid;
  logic [11:0] in_data;
  logic        in_ready;
  logic [7:0]  angle_order;
  logic [15:0] eps_color;
  logic [15:0] eps_angle;
  logic        out_valid;
  logic [71:0] out_pixel;
  logic        out_row_start;
  logic        out_frame_start;
  logic        frame_active;
  logic        frame_done;
  logic        frame_dropped;

  isp_core #(
    .ANGLE_LANES (ANGLE_LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .angle_order     (angle_order),
    .eps_color       (eps_color),
    .eps_angle       (eps_angle),
    .out_valid       (out_valid),
    .out_pixel       (out_pixel),
    .out_row_start   (out_row_start),
    .out_frame_start (out_frame_start),
    .frame_active    (frame_active),
    .frame_done      (frame_done),
    .frame_dropped   (frame_dropped)
  );

  // CLK at 120 MHz, or REFCLK at 20 MHz in test mode. Each half period is
  // chosen at the edge that starts it, so a switch never cuts a pulse short.
  bit test_mode = 1'b0;

  always begin
    clk = 1'b0;
    #(test_mode ? 25.0 : 4.1665);
    clk = 1'b1;
    #(test_mode ? 25.0 : 4.1665);
  end

  // Case files: every frame of every case, played one after another
  int          frames = 0;
  int          frame_width [MAX_FRAMES];
  int          frame_height [MAX_FRAMES];
  int          frame_order [MAX_FRAMES];
  int          frame_eps_color [MAX_FRAMES];
  int          frame_eps_angle [MAX_FRAMES];
  int          frame_first_raw [MAX_FRAMES];
  int          frame_first_out [MAX_FRAMES];
  logic [11:0] raw [MAX_PIXELS];
  logic [71:0] expected [MAX_PIXELS];
  int          raw_total = 0;
  int          out_total = 0;
  int          errors = 0;
  logic [11:0] raw_part [MAX_PIXELS];
  logic [71:0] out_part [MAX_PIXELS];

  task automatic load_case(string name);
    int          file;
    int          width;
    int          height;
    int          count;
    int          order;
    int          color_eps;
    int          angle_eps;
    int          raw_count;
    int          out_count;
    int          index;
    string       pattern;
    file = $fopen({name, ".txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s.txt", name);
      $finish;
    end
    void'($fscanf(file, "width %d height %d frames %d angle_order %d eps_color %d eps_angle %d\n",
                  width, height, count, order, color_eps, angle_eps));
    void'($fscanf(file, "raw_pixels %d out_pixels %d\n", raw_count, out_count));
    $readmemh({name, "_raw.hex"}, raw_part);
    $readmemh({name, "_out.hex"}, out_part);
    for (int frame = 0; frame < count; frame++) begin
      void'($fscanf(file, "frame %d pattern %s angle_order %d eps_color %d eps_angle %d\n",
                    index, pattern, order, color_eps, angle_eps));
      frame_width[frames] = width;
      frame_height[frames] = height;
      frame_order[frames] = order;
      frame_eps_color[frames] = color_eps;
      frame_eps_angle[frames] = angle_eps;
      frame_first_raw[frames] = raw_total + frame * width * height;
      frame_first_out[frames] = out_total + frame * width * height;
      frames++;
    end
    $fclose(file);
    for (int pixel = 0; pixel < raw_count; pixel++) begin
      raw[raw_total + pixel] = raw_part[pixel];
    end
    for (int pixel = 0; pixel < out_count; pixel++) begin
      expected[out_total + pixel] = out_part[pixel];
    end
    raw_total += raw_count;
    out_total += out_count;
    $display("core_tb: loaded %s, %0d frames of %0d x %0d", name, count, width, height);
  endtask

  // Receive FIFO model
  int          frames_started = 0;
  logic [11:0] fifo [FIFO_DEPTH];
  int          fifo_pixel [FIFO_DEPTH];
  int          pop_cycle [MAX_PIXELS];
  int          fifo_count = 0;
  int          fifo_read = 0;
  int          fifo_write = 0;
  bit          fifo_hunting = 1'b0;
  bit          scan_busy = 1'b0;
  bit          scan_drive = 1'b0;
  logic        scan_valid = 1'b0;
  logic [11:0] scan_data = '0;

  // Random words stand in for the FIFO while the chip is in test mode
  assign in_valid = scan_drive ? scan_valid : (fifo_count > 0);
  assign in_data = scan_drive ? scan_data : fifo[fifo_read];

  // After a return from scan mode the writer drops every word until the first pixel of a frame
  task automatic push(logic [11:0] entry, int pixel);
    if (fifo_hunting && entry[11:10] != 2'd2) begin
      return;
    end
    fifo_hunting = 1'b0;
    if (fifo_count == FIFO_DEPTH) begin
      $display("BENCH FAIL: receive FIFO overflow at %0t", $time);
      errors++;
    end else begin
      fifo[fifo_write] = entry;
      fifo_pixel[fifo_write] = pixel;
      fifo_write = (fifo_write + 1) % FIFO_DEPTH;
      fifo_count++;
    end
  endtask

  // Pop after the edge, so that the core samples the head it was shown
  always @(posedge clk) begin
    logic pop;
    pop = in_ready && !scan_busy;
    #1;
    if (!rst_n) begin
      fifo_count = 0;
      fifo_read = 0;
      fifo_write = 0;
    end else if (pop) begin
      if (fifo_count == 0) begin
        $display("BENCH FAIL: pop from an empty FIFO at %0t", $time);
        errors++;
      end else begin
        if (fifo_pixel[fifo_read] >= 0) begin
          pop_cycle[fifo_pixel[fifo_read]] = cycle;
        end
        if (fifo[fifo_read][11:10] == 2'd2) begin
          frames_started <= frames_started + 1;
        end
        fifo_read = (fifo_read + 1) % FIFO_DEPTH;
        fifo_count--;
      end
    end
  end

  // Sensor: one pixel per PCLK, PCLK given in MHz against the 120 MHz CLK
  int pclk_mhz = 18;
  int hblank = 1;
  int vblank_lines = 7;
  int cut_row = -1;
  int cut_length = 0;
  int long_row = -1;
  int long_extra = 0;
  int pclk_phase = 0;
  int frames_sent = 0;
  int drop_frame = -1;
  int reset_frame = -1;
  int reset_row = 0;
  bit reset_pending = 1'b0;
  int scan_frame = -1;
  int scan_row = -1;
  int scan_col = 0;
  int scan_after_cycles = -1;
  int scan_mark_cycle = -1;
  int scan_cycles = 1300;
  int scan_seed = 1;
  string scan_expect = "";
  bit scan_pending = 1'b0;
  logic [31:0] random_state = 32'h2545f491;

  // Push after the edge as well, away from the core's sampling. PCLK stops in scan mode.
  task automatic pclk_tick();
    do begin
      @(posedge clk);
      if (!scan_busy) begin
        pclk_phase += pclk_mhz;
      end
    end while (pclk_phase < 120);
    pclk_phase -= 120;
    #2;
  endtask

  task automatic send_frame(int frame);
    int width;
    int height;
    int first;
    int length;
    width = frame_width[frame];
    height = frame_height[frame];
    first = frame_first_raw[frame];
    for (int row = 0; row < height; row++) begin
      if (frame == reset_frame && row == reset_row) begin
        reset_pending = 1'b1;
        wait (!reset_pending);
        frames_sent++;
        return;
      end
      length = width;
      if (frame == 0 && row == cut_row) begin
        length = cut_length;
      end
      if (frame == 0 && row == long_row) begin
        length = width + long_extra;
      end
      for (int col = 0; col < length; col++) begin
        logic [1:0] tag;
        logic [9:0] value;
        tag = (col != 0) ? 2'd0 : (row == 0) ? 2'd2 : 2'd1;
        value = (col < width) ? raw[first + row * width + col][9:0] : 10'(col * 37);
        if (frame == scan_frame && row == scan_row && col == scan_col) begin
          scan_pending = 1'b1;
          wait (!scan_pending && !scan_busy);
          frames_sent++;
          return;
        end
        pclk_tick();
        push({tag, value}, (col < width) ? first + row * width + col : -1);
        if (frame == scan_frame && row == height - 1 && col == width - 1) begin
          scan_mark_cycle = cycle;
        end
      end
      pclk_tick();
      push({2'd3, 10'd0}, -1);
      if (row != height - 1) begin
        repeat (hblank - 1) pclk_tick();
      end
    end
    pclk_tick();
    push({2'd3, 10'd1}, -1);
    frames_sent++;
  endtask

  // Settings: the next frame's values until its first pixel is taken

  always_comb begin
    if (frames_started < frames) begin
      angle_order = 8'(frame_order[frames_started]);
      eps_color = 16'(frame_eps_color[frames_started]);
      eps_angle = 16'(frame_eps_angle[frames_started]);
    end else begin
      angle_order = 8'h1b;
      eps_color = 16'd3;
      eps_angle = 16'd900;
    end
  end

  // Output checks
  int  out_count = 0;
  int  done_count = 0;
  int  dropped_count = 0;
  int  out_frame = 0;
  int  last_out_time = -1;
  int  cycle = 0;
  real flush_cycles = 0.0;
  int  core_cycles = 0;
  int  flush_pixels = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Skip the outputs from a scan entry until the reset is released
  always @(posedge clk) begin
    if (rst_n && !scan_busy && out_valid) begin
      int frame_pixel;
      int width;
      int row;
      int col;
      int index;
      index = out_count;
      if (drop_frame >= 0 && index == frame_first_out[drop_frame]) begin
        index = frame_first_out[drop_frame + 1];
      end
      while (out_frame < frames - 1 && index >= frame_first_out[out_frame + 1]) begin
        out_frame++;
      end

      width = frame_width[out_frame];
      frame_pixel = index - frame_first_out[out_frame];
      row = frame_pixel / width;
      col = frame_pixel % width;
      if (index >= out_total) begin
        $display("BENCH FAIL: extra output pixel at %0t", $time);
        errors++;
      end else if (out_pixel !== expected[index]) begin
        if (errors < 20) begin
          $display("BENCH FAIL: frame %0d pixel (%0d, %0d) got %018h expected %018h", out_frame, row, col,
                   out_pixel, expected[index]);
        end
        errors++;
      end
      if (out_row_start !== (col == 0)) begin
        $display("BENCH FAIL: row start %0b at (%0d, %0d)", out_row_start, row, col);
        errors++;
      end
      if (out_frame_start !== (col == 0 && row == 0)) begin
        $display("BENCH FAIL: frame start %0b at (%0d, %0d)", out_frame_start, row, col);
        errors++;
      end
      if (last_out_time >= 0 && cycle - last_out_time < ((ANGLE_LANES == 1) ? 12 : 6)) begin
        $display("BENCH FAIL: pixels %0d cycles apart at (%0d, %0d)", cycle - last_out_time, row, col);
        errors++;
      end
      if (out_frame == frames - 1 && row >= frame_height[out_frame] - 6 && last_out_time >= 0
          && !(row == frame_height[out_frame] - 6 && col == 0)) begin
        flush_cycles += real'(cycle - last_out_time);
        flush_pixels++;
      end
      if (row + 6 < frame_height[out_frame] && col + 8 < width
          && pop_cycle[frame_first_raw[out_frame] + (row + 6) * width + col + 8] >= 0) begin
        int waited;
        waited = cycle - pop_cycle[frame_first_raw[out_frame] + (row + 6) * width + col + 8];
        if (waited > core_cycles) begin
          core_cycles = waited;
        end
      end
      last_out_time <= cycle;
      out_count <= index + 1;
    end
    if (rst_n && !scan_busy && frame_done) begin
      done_count <= done_count + 1;
    end

    if (rst_n && !scan_busy && frame_dropped) begin
      dropped_count <= dropped_count + 1;
    end
  end

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (rst_n && !scan_busy
        && ^{in_ready, out_valid, out_row_start, out_frame_start, frame_active, frame_done, frame_dropped} === 1'bx) begin
      $display("BENCH FAIL: unknown control output at %0t", $time);
      errors++;
    end
    if (rst_n && !scan_busy && out_valid && ^out_pixel === 1'bx) begin
      $display("BENCH FAIL: unknown output pixel at %0t", $time);
      errors++;
    end
  end

  // Run
  string case_name;
  string second_case;
  int    timeout_cycles;

  // Assert the reset after time 0, because a simulator applies an asynchronous
  // clear only on its edge, and a bank behind a closed clock gate keeps its start
  // value until then
  initial begin
    #(1.0);
    rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/random_32x12";
    end
    load_case(case_name);
    for (int index = 1; index < 10; index++) begin
      if ($value$plusargs($sformatf("case%0d=%%s", index), second_case)) begin
        load_case(second_case);
      end
    end
    void'($value$plusargs("pclk_mhz=%d", pclk_mhz));
    void'($value$plusargs("hblank=%d", hblank));
    void'($value$plusargs("vblank=%d", vblank_lines));
    void'($value$plusargs("cut_row=%d", cut_row));
    void'($value$plusargs("cut_length=%d", cut_length));
    void'($value$plusargs("long_row=%d", long_row));
    void'($value$plusargs("long_extra=%d", long_extra));
    void'($value$plusargs("drop_frame=%d", drop_frame));
    for (int pixel = 0; pixel < raw_total; pixel++) begin
      pop_cycle[pixel] = -1;
    end
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("reset_row=%d", reset_row));
    void'($value$plusargs("scan_frame=%d", scan_frame));
    void'($value$plusargs("scan_row=%d", scan_row));
    void'($value$plusargs("scan_col=%d", scan_col));
    void'($value$plusargs("scan_after_cycles=%d", scan_after_cycles));
    void'($value$plusargs("scan_cycles=%d", scan_cycles));
    void'($value$plusargs("scan_expect=%s", scan_expect));
    if ($value$plusargs("scan_seed=%d", scan_seed)) begin
      random_state = 32'(scan_seed) * 32'h9e3779b9 + 32'h1;
    end
    if (scan_frame >= frames - 1) begin
      $display("BENCH FAIL: scan frame %0d leaves no frame to check", scan_frame);
      $finish;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      $display("core_tb: sending frame %0d at cycle %0d", frame, cycle);
      send_frame(frame);
      if (frame + 1 == drop_frame) begin
        repeat (frame_width[frame] + hblank) pclk_tick();
      end else begin
        repeat (vblank_lines * (frame_width[frame] + hblank)) pclk_tick();
      end
    end
  end

  // Reset the core in the middle of a frame, then skip that frame's outputs
  always @(posedge clk) begin
    if (reset_pending) begin
      $display("core_tb: reset in frame %0d at cycle %0d", reset_frame, cycle);
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      out_count <= frame_first_out[reset_frame + 1];
      last_out_time <= -1;
      done_count <= done_count + 1;
      reset_pending <= 1'b0;
    end
  end

  // Scan mode in the middle of a frame, then skip that frame's outputs
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_ns(int low, int high);
    return real'(low) + real'(next_random() % 32'((high - low) * 1000 + 1)) / 1000.0;
  endfunction

  always @(posedge clk) begin
    if (scan_after_cycles >= 0 && scan_mark_cycle >= 0 && cycle == scan_mark_cycle + scan_after_cycles) begin
      scan_pending = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (scan_drive) begin
      logic [31:0] word;
      #1;
      word = next_random();
      scan_valid = word[31];
      scan_data = word[11:0];
    end
  end

  always @(posedge clk) begin
    if (scan_pending) begin
      string where;
      scan_busy = 1'b1;
      scan_pending = 1'b0;

      // Name the pipeline's position at the entry
      if (frames_started <= scan_frame) begin
        where = "idle";
      end else if (u_dut.u_frame.state == 2'd1 && u_dut.u_frame.first_line) begin
        where = "line";
      end else if (u_dut.u_frame.state == 2'd1) begin
        where = "middle";
      end else if (u_dut.u_frame.state == 2'd2) begin
        where = "flush";
      end else if (out_count < frame_first_out[scan_frame + 1]) begin
        where = "drain";
      end else begin
        where = "idle";
      end
      $display("core_tb: scan mode in frame %0d at cycle %0d (%s), %0d of its pixels sent", scan_frame, cycle,
               where, out_count - frame_first_out[scan_frame]);
      if (scan_expect != "" && where != scan_expect) begin
        $display("BENCH FAIL: scan entry in the %s, expected in the %s", where, scan_expect);
        errors++;
      end
      if (out_count < frame_first_out[scan_frame] || done_count < scan_frame) begin
        $display("BENCH FAIL: frames before frame %0d incomplete at the scan entry", scan_frame);
        errors++;
      end

      // Switch to REFCLK, then raise SCAN_EN and shift
      test_mode = 1'b1;
      scan_drive = 1'b1;
      #(random_ns(10, 60));
      scan_enable = 1'b1;
      $display("core_tb: scan enable high at %0t", $realtime);
      repeat (scan_cycles) @(posedge clk);

      // Leave scan mode with the reset low. The release follows a CLK edge, as
      // it does at the output of the reset synchronizer.
      #(random_ns(5, 40));
      rst_n = 1'b0;
      scan_drive = 1'b0;
      #(random_ns(10, 60));
      scan_enable = 1'b0;
      $display("core_tb: scan enable low at %0t", $realtime);
      #(random_ns(10, 60));
      test_mode = 1'b0;
      #(1000.0);
      @(posedge clk);
      $display("core_tb: back in mode func at cycle %0d, %0t", cycle, $realtime);
      rst_n <= 1'b1;
      out_count <= frame_first_out[scan_frame + 1];
      last_out_time <= -1;
      done_count <= scan_frame + 1;
      frames_started <= scan_frame + 1;
      fifo_hunting = 1'b1;
      scan_busy = 1'b0;
    end
  end

  initial begin
    timeout_cycles = 4000000;
    void'($value$plusargs("timeout=%d", timeout_cycles));
    forever begin
      @(posedge clk);
      if (out_count == out_total && frames_sent == frames
          && done_count == frames - ((drop_frame >= 0) ? 1 : 0)) begin
        repeat (20) @(posedge clk);
        $display("core_tb: %0d pixels, %0d frames done, %0d dropped", out_count, done_count, dropped_count);
        $display("FIGURE core_cycles %0d", core_cycles);
        if (flush_pixels > 0) begin
          $display("FIGURE pixel_cycles %0.3f", flush_cycles / real'(flush_pixels));
        end
        if (dropped_count != ((drop_frame >= 0) ? 1 : 0)) begin
          $display("BENCH FAIL: %0d frames dropped", dropped_count);
          errors++;
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
      if (cycle > timeout_cycles) begin
        $display("BENCH FAIL: timeout with %0d of %0d pixels, %0d frames done", out_count, out_total, done_count);
        $finish;
      end
    end
  end

endmodule
