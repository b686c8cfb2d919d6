// Output port receiver and window check

module output_monitor (
  input logic        oclk,
  input logic        ovalid,
  input logic        osync,
  input logic [17:0] oq
);

  import bench_pkg::*;

  // Set while RST_N or a lock loss may cut the port at any time
  bit quiet = 1'b1;

  // Output of a discarded frame must stop within this time of its reset
  realtime cut_grace = 1000.0;

  // Window and OCLK
  realtime last_edge = 0.0;
  int edges_awake = 0;
  int rises = 0;
  int window_faults = 0;
  int clock_faults = 0;
  int idle_faults = 0;
  int changes_checked = 0;

  // Frames the port must send, in order
  int expected_count = 0;
  int expected_sent[FRAME_LIMIT];
  bit expected_values[FRAME_LIMIT];
  bit expected_partial[FRAME_LIMIT];
  realtime expected_cut[FRAME_LIMIT];
  int head = 0;

  // Frame being received
  bit active = 1'b0;
  int current = 0;
  int width = 0;
  int height = 0;
  int next_y = 0;
  int next_x = 0;
  int pixels = 0;
  real frame_worst = 0.0;
  int flush_first_rise = 0;
  int last_rise = 0;

  // Sent frame, row and OCLK edge of the last row start seen
  int row_sent = -1;
  int row_started = -1;
  realtime row_start_time = 0.0;

  // Run totals
  int frames_received = 0;
  int pixels_received = 0;
  int mismatches = 0;
  int framing_faults = 0;
  real worst_latency = 0.0;
  longint flush_rises = 0;
  longint flush_intervals = 0;

  // Half-word assembly
  int half = 0;
  logic [17:0] part[4];
  bit marker[4];
  realtime start_time = 0.0;
  int start_rise = 0;

  function automatic void expect_frame(int sent, bit values = 1'b1, bit partial = 1'b0);
    expected_sent[expected_count] = sent;
    expected_values[expected_count] = values;
    expected_partial[expected_count] = partial;
    expected_cut[expected_count] = 1.0e12;
    expected_count++;
  endfunction

  // Note the time at which a reset discarded a sent frame
  function automatic void cut_frame(int sent);
    for (int k = 0; k < expected_count; k++) begin
      if (expected_sent[k] == sent) begin
        if (!expected_partial[k]) fail($sformatf("frame %0d cut but not marked as discarded", sent));
        expected_cut[k] = $realtime;
      end
    end
  endfunction

  function automatic bit all_received();
    return head == expected_count && !active;
  endfunction

  function automatic void framing_fault(string message);
    framing_faults++;
    if (framing_faults <= 8) fail(message);
  endfunction

  // Start the frame that a frame marker belongs to
  function automatic void begin_frame();
    int source;

    if (active) begin
      if (!expected_partial[current]) begin
        framing_fault($sformatf("frame %0d ended after %0d of %0d pixels", expected_sent[current],
                                pixels, width * height));
      end else begin
        note($sformatf("receiver: discarded frame %0d stopped after %0d pixels", expected_sent[current],
                       pixels));
      end
      active = 1'b0;
    end

    // A discarded frame that sent nothing before its reset is skipped
    while (head < expected_count && expected_partial[head] && $realtime > expected_cut[head] + cut_grace) begin
      note($sformatf("receiver: discarded frame %0d sent no pixel", expected_sent[head]));
      head++;
    end
    if (head >= expected_count) begin
      framing_fault("frame marker with no frame expected");
      return;
    end

    current = head;
    head++;
    source = sent_case[expected_sent[current]];
    width = frame_width[source];
    height = frame_height[source];
    next_y = 0;
    next_x = 0;
    pixels = 0;
    frame_worst = 0.0;
    active = 1'b1;
  endfunction

  function automatic void end_frame();
    int sent;
    real line_cycles;
    real bound;

    sent = expected_sent[current];
    active = 1'b0;
    frames_received++;
    line_cycles = sent_line_ns[sent] / clk_ns;
    bound = 7.0 * line_cycles + 150.0;
    note($sformatf("receiver: frame %0d complete, %0d pixels, latency %0.1f cycles (limit %0.1f)",
                   sent, pixels, frame_worst, bound));
    if (expected_values[current] && frame_worst > bound) begin
      fail($sformatf("frame %0d: latency %0.1f cycles exceeds 7 line times plus 150 cycles (%0.1f)",
                     sent, frame_worst, bound));
    end
  endfunction

  function automatic void take_pixel();
    logic [71:0] word;
    logic [71:0] want;
    bit frame_marker;
    bit row_marker;
    int sent;
    int source;
    int index;
    realtime captured;
    real latency;

    word = {part[0], part[1], part[2], part[3]};
    frame_marker = marker[0] && marker[1];
    row_marker = marker[0];
    if (marker[2] || marker[3] || (marker[1] && !marker[0])) begin
      framing_fault($sformatf("OSYNC high on half-words %b of a pixel", {marker[0], marker[1], marker[2], marker[3]}));
    end

    // Place the pixel
    if (frame_marker) begin
      begin_frame();
      if (!active) return;
    end else begin
      if (!active) begin
        framing_fault("pixel outside a frame");
        return;
      end
      if (row_marker && next_x != 0) begin
        framing_fault($sformatf("frame %0d row %0d ended after %0d of %0d pixels", expected_sent[current],
                                next_y, next_x, width));
        next_y++;
        next_x = 0;
        if (next_y >= height) begin
          active = 1'b0;
          return;
        end
      end else if (!row_marker && next_x == 0) begin
        framing_fault($sformatf("frame %0d row %0d has no row marker", expected_sent[current], next_y));
      end
    end

    sent = expected_sent[current];
    source = sent_case[sent];
    index = next_y * width + next_x;
    pixels++;
    if (next_x == 0) begin
      row_sent = sent;
      row_started = next_y;
      row_start_time = start_time;
    end
    pixels_received++;

    if (expected_partial[current] && $realtime > expected_cut[current] + cut_grace) begin
      framing_fault($sformatf("discarded frame %0d still sends pixel (%0d, %0d)", sent, next_y, next_x));
    end

    // Compare with the model
    want = out_words[frame_out[source] + index][71:0];
    if (expected_values[current] && word !== want) begin
      mismatches++;
      if (mismatches <= 6) begin
        fail($sformatf("frame %0d (%s) pixel (%0d, %0d): got %018h, model %018h:%s", sent,
                       frame_name[source], next_y, next_x, word, want, word_fields(word, want)));
      end
    end

    // Latency from the capturing PCLK edge to the OCLK edge of half-word 0
    captured = capture_time[sent_time[sent] + index];
    if (expected_values[current] && captured >= 0.0) begin
      latency = (start_time - captured) / clk_ns;
      if (latency > frame_worst) frame_worst = latency;
      if (latency > worst_latency) worst_latency = latency;
    end

    // Pace in the six flush rows: one pixel every two OCLK periods within a row
    if (next_y >= height - 6) begin
      if (next_y == height - 6 && next_x == 0) flush_first_rise = start_rise;
      if (next_x > 0 && start_rise - last_rise != 2) begin
        framing_fault($sformatf("frame %0d flush row %0d: pixel %0d follows the previous one after %0d CLK cycles",
                                sent, next_y, next_x, 3 * (start_rise - last_rise)));
      end
    end
    last_rise = start_rise;

    next_x++;
    if (next_x == width) begin
      next_x = 0;
      next_y++;
    end
    if (next_y == height) begin
      flush_rises += start_rise - flush_first_rise;
      flush_intervals += 6 * width - 1;
      end_frame();
    end
  endfunction

  // Capture a half-word on each OCLK edge
  function automatic void receive(bit rising);
    if (!ovalid) begin
      if (oq != '0 || osync) begin
        idle_faults++;
        if (idle_faults <= 4) fail($sformatf("OQ %05h, OSYNC %b while OVALID is low", oq, osync));
      end
      if (half != 0) framing_fault($sformatf("pixel stopped after %0d half-words", half));
      half = 0;
      return;
    end
    if (half == 0 && !rising) begin
      framing_fault("pixel starts on a falling OCLK edge");
      return;
    end
    part[half] = oq;
    marker[half] = osync;
    if (half == 0) begin
      start_time = $realtime;
      start_rise = rises;
    end
    half++;
    if (half == 4) begin
      half = 0;
      take_pixel();
    end
  endfunction

  always @(posedge quiet) begin
    edges_awake = 0;
    half = 0;
  end

  always @(oclk) begin
    if (oclk) rises++;
    if (quiet) begin
      edges_awake = 0;
      half = 0;
    end else begin
      if (edges_awake > 1 && ($realtime - last_edge < 12.4 || $realtime - last_edge > 12.6)) begin
        clock_faults++;
        if (clock_faults <= 4) fail($sformatf("OCLK half period %0.3f ns", $realtime - last_edge));
      end
      edges_awake++;
      if (edges_awake > 2) receive(oclk);
    end
    last_edge = $realtime;
  end

  // Every change of the port lands 1.5 to 7.0 ns after an OCLK edge
  always @(oq or ovalid or osync) begin
    if (!quiet && edges_awake >= 2) begin
      changes_checked++;
      if ($realtime - last_edge < 1.5 || $realtime - last_edge > 7.0) begin
        window_faults++;
        if (window_faults <= 6) begin
          fail($sformatf("output changed %0.3f ns after the OCLK edge (OVALID %b OSYNC %b OQ %05h)",
                         $realtime - last_edge, ovalid, osync, oq));
        end
      end
    end
  end

endmodule
