// Sensor port driver

module sensor_port (
  output logic       pclk,
  output logic       lv,
  output logic       fv,
  output logic [9:0] d
);

  import bench_pkg::*;

  // 18 MHz unless a test changes it between frames
  realtime half_period = 250.0 / 9.0;
  realtime launch_delay = 12.0;
  int hblank = 1;

  // Progress of the frame on the port
  int sending = -1;
  int line = -1;
  int column = -1;
  realtime frame_start = 0.0;
  int frames_sent = 0;

  // Lines that leave the nominal width, for the next frame only. With keep_line_time a
  // short line is followed by blanking for its missing pixels, as a sensor that ends LV
  // early but keeps its line timing would do.
  bit keep_line_time = 1'b0;
  int shaped_lines = 0;
  int shaped_line[8];
  int shaped_length[8];

  // Pixels of line 0 that a test has already driven, with FV and LV high
  int skip_pixels = 0;

  // PCLK stops low while set; a frame in progress waits for it
  bit stopped = 1'b0;

  int pending = -1;
  bit mark_start = 1'b0;

  initial begin
    pclk = 1'b0;
    lv = 1'b0;
    fv = 1'b0;
    d = '0;
    forever begin
      #(half_period);
      if (!stopped || pclk) pclk = ~pclk;
    end
  end

  function automatic void set_rate_mhz(real mhz);
    half_period = 500.0 / mhz;
  endfunction

  function automatic realtime period();
    return 2.0 * half_period;
  endfunction

  function automatic void shape_line(int y, int length);
    shaped_line[shaped_lines] = y;
    shaped_length[shaped_lines] = length;
    shaped_lines++;
  endfunction

  function automatic int line_length(int y, int width);
    for (int k = 0; k < shaped_lines; k++) begin
      if (shaped_line[k] == y) return shaped_length[k];
    end
    return width;
  endfunction

  // Drive one PCLK cycle; the values are captured on the next rising edge
  task automatic step(bit frame_valid, bit line_valid, logic [9:0] value, int tag);
    @(posedge pclk);
    if (pending >= 0) capture_time[pending] = $realtime;
    if (mark_start) frame_start = $realtime;
    pending = tag;
    mark_start = frame_valid && !fv;
    #(launch_delay);
    fv = frame_valid;
    lv = line_valid;
    d = value;
  endtask

  // Drive the port outside the PCLK steps, for a test that clocks the chip from elsewhere
  task automatic drive(bit frame_valid, bit line_valid, logic [9:0] value);
    fv = frame_valid;
    lv = line_valid;
    d = value;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 1'b0, 10'($urandom_range(0, 1023)), -1);
  endtask

  // Send a frame, then hold FV low for the given number of line times
  task automatic send_frame(int sent, int blank_lines);
    int source;
    int width;
    int height;
    int length;
    int base;
    int times;

    source = sent_case[sent];
    width = frame_width[source];
    height = frame_height[source];
    base = frame_raw[source];
    times = sent_time[sent];
    length = width;
    for (int y = 0; y < height; y++) begin
      if (line_length(y, width) > length) length = line_length(y, width);
    end
    sent_line_ns[sent] = (length + hblank) * period();
    sending = sent;
    line = -1;
    column = -1;
    note($sformatf("sensor: frame %0d (%s, %0dx%0d) at %0.3f MHz", sent, frame_name[source],
                   width, height, 1000.0 / period()));

    // Raise FV one cycle ahead of the first line
    if (skip_pixels == 0) step(1'b1, 1'b0, 10'($urandom_range(0, 1023)), -1);
    for (int y = 0; y < height; y++) begin
      line = y;
      length = line_length(y, width);
      for (int x = (y == 0) ? skip_pixels : 0; x < length; x++) begin
        column = x;
        if (x < width) begin
          step(1'b1, 1'b1, raw_pixels[base + y * width + x][9:0], times + y * width + x);
        end else begin
          step(1'b1, 1'b1, 10'($urandom_range(0, 1023)), -1);
        end
      end
      column = -1;
      repeat (hblank) step(1'b1, 1'b0, 10'($urandom_range(0, 1023)), -1);
      if (keep_line_time && length < width) begin
        repeat (width - length) step(1'b1, 1'b0, 10'($urandom_range(0, 1023)), -1);
      end
    end

    // Vertical blanking
    line = height;
    shaped_lines = 0;
    skip_pixels = 0;
    keep_line_time = 1'b0;
    idle(blank_lines * (width + hblank));
    sending = -1;
    frames_sent++;
  endtask

endmodule
