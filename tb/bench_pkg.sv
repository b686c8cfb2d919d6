// Testbench shared state

package bench_pkg;

  localparam int PIXEL_LIMIT = 1 << 17;
  localparam int FRAME_LIMIT = 64;

  // CLK period, set from the REFCLK period at the start of a run
  realtime clk_ns = 50.0 / 6.0;

  // Error log
  int errors = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.1f ns] %s", $realtime, message);
  endfunction

  // Case frames as loaded from tests/cases
  int case_frames = 0;
  int frame_width[FRAME_LIMIT];
  int frame_height[FRAME_LIMIT];
  int frame_raw[FRAME_LIMIT];
  int frame_out[FRAME_LIMIT];
  string frame_name[FRAME_LIMIT];

  // Loaded words carry a high marker bit, so that a short file leaves the marker behind
  logic [15:0] raw_pixels[PIXEL_LIMIT];
  logic [75:0] out_words[PIXEL_LIMIT];
  int pixels_loaded = 0;

  // Frames that the sensor sent, with the PCLK edge that captured each pixel
  int sent_frames = 0;
  int sent_case[FRAME_LIMIT];
  int sent_time[FRAME_LIMIT];
  realtime sent_line_ns[FRAME_LIMIT];
  realtime capture_time[PIXEL_LIMIT];
  int times_used = 0;

  // Load a case and return the index of its first frame
  function automatic int load_case(string name, int width, int height, int frames);
    string raw_file;
    string out_file;
    int pixels;
    int first;
    int base;

    raw_file = {"tests/cases/", name, "_raw.hex"};
    out_file = {"tests/cases/", name, "_out.hex"};
    pixels = width * height * frames;
    base = pixels_loaded;
    if (base + pixels + 1 > PIXEL_LIMIT || case_frames + frames > FRAME_LIMIT) begin
      $fatal(1, "case %s does not fit the bench's tables", name);
    end

    for (int i = base; i <= base + pixels; i++) begin
      raw_pixels[i] = 16'hFFFF;
      out_words[i] = {4'hF, 72'h0};
    end
    $readmemh(raw_file, raw_pixels, base);
    $readmemh(out_file, out_words, base);

    // Check the file lengths against the case's size
    if (raw_pixels[base + pixels - 1][15:12] != 4'h0 || raw_pixels[base + pixels] != 16'hFFFF) begin
      $fatal(1, "%s does not hold exactly %0d pixels", raw_file, pixels);
    end
    if (out_words[base + pixels - 1][75:72] != 4'h0 || out_words[base + pixels][75:72] != 4'hF) begin
      $fatal(1, "%s does not hold exactly %0d words", out_file, pixels);
    end
    for (int i = base; i < base + pixels; i++) begin
      if (raw_pixels[i] > 16'h03FF) begin
        $fatal(1, "%s holds a value above 10 bits at line %0d", raw_file, i - base + 1);
      end
    end

    first = case_frames;
    for (int k = 0; k < frames; k++) begin
      frame_width[first + k] = width;
      frame_height[first + k] = height;
      frame_raw[first + k] = base + k * width * height;
      frame_out[first + k] = base + k * width * height;
      frame_name[first + k] = $sformatf("%s frame %0d", name, k);
    end
    case_frames += frames;
    pixels_loaded += pixels;
    note($sformatf("loaded %s: %0d frames of %0dx%0d", name, frames, width, height));
    return first;
  endfunction

  // Give a sent frame its own table of capture times
  function automatic int new_sent_frame(int case_frame);
    int sent;
    int pixels;

    sent = sent_frames;
    pixels = frame_width[case_frame] * frame_height[case_frame];
    if (sent >= FRAME_LIMIT || times_used + pixels > PIXEL_LIMIT) begin
      $fatal(1, "too many frames sent in one run");
    end
    sent_case[sent] = case_frame;
    sent_time[sent] = times_used;
    sent_line_ns[sent] = 0.0;
    for (int i = 0; i < pixels; i++) begin
      capture_time[times_used + i] = -1.0;
    end
    times_used += pixels;
    sent_frames++;
    return sent;
  endfunction

  // Name the fields of a pixel word that differ
  function automatic string word_fields(logic [71:0] got, logic [71:0] want);
    string text;
    string names[9];

    names = '{"R S0", "R S1", "R S2", "G S0", "G S1", "G S2", "B S0", "B S1", "B S2"};
    text = "";
    for (int k = 0; k < 9; k++) begin
      if (got[71 - 8 * k -: 8] != want[71 - 8 * k -: 8]) begin
        text = {text, $sformatf(" %s %02h/%02h", names[k], got[71 - 8 * k -: 8], want[71 - 8 * k -: 8])};
      end
    end
    return text;
  endfunction

endpackage
