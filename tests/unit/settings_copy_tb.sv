// Settings copy across the SCLK to CLK crossing

module settings_copy_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint ClockPeriod = 8333;
  localparam longint ClockPhase = 3217;
  localparam longint SclkPeriod = 100000;
  localparam longint ReleaseDelay = 200;
  localparam longint CsHigh = 100000;

  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrControl = 7'h01;
  localparam logic [6:0] AddrAngleOrder = 7'h02;
  localparam logic [6:0] AddrEpsColor = 7'h03;
  localparam logic [6:0] AddrEpsAngle = 7'h04;
  localparam logic [6:0] AddrPllCfg = 7'h05;

  typedef struct packed {
    logic [7:0]  angle_order;
    logic [15:0] eps_color;
    logic [15:0] eps_angle;
  } settings_t;

  typedef struct {
    longint    at;
    settings_t value;
  } copy_t;

  localparam settings_t ResetSettings = '{8'h36, 16'h0040, 16'h0010};

  logic        sclk = 1'b0;
  logic        sclk_rst_n = 1'b1;
  logic        write = 1'b0;
  logic [6:0]  write_address = '0;
  logic [15:0] write_data = '0;
  logic [6:0]  read_address = '0;
  logic [15:0] read_data;
  logic        pipe_rst;
  logic        rx_rst;
  logic [11:0] pll_cfg;
  logic        clk = 1'b0;
  logic        clk_core_rst_n = 1'b1;
  logic        clk_count_rst_n = 1'b1;
  logic [7:0]  angle_order_shadow;
  logic [15:0] eps_color_shadow;
  logic [15:0] eps_angle_shadow;

  reg_file dut (
    .sclk               (sclk),
    .sclk_rst_n         (sclk_rst_n),
    .write              (write),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_address       (read_address),
    .read_data          (read_data),
    .pipe_rst           (pipe_rst),
    .rx_rst             (rx_rst),
    .pll_cfg            (pll_cfg),
    .clk                (clk),
    .clk_core_rst_n     (clk_core_rst_n),
    .scan_enable        (1'b0),
    .clk_count_rst_n    (clk_count_rst_n),
    .angle_order_shadow (angle_order_shadow),
    .eps_color_shadow   (eps_color_shadow),
    .eps_angle_shadow   (eps_angle_shadow),
    .frame_done         (1'b0),
    .frame_dropped      (1'b0),
    .frame_active       (1'b0),
    .phase_mismatch     (1'b0),
    .pll_lock           (1'b1),
    .overflow_gray      (4'b0)
  );

  // CLK at 120 MHz, rising at ClockPhase + n * ClockPeriod
  initial begin
    #ClockPhase;
    forever begin
      clk = 1'b1;
      #(ClockPeriod / 2 + 1);
      clk = 1'b0;
      #(ClockPeriod / 2);
    end
  end

  longint last_clock_edge = -1;
  always @(posedge clk) last_clock_edge = $time;

  function automatic longint clock_edge_after(longint at);
    longint cycles;
    cycles = (at - ClockPhase + ClockPeriod - 1) / ClockPeriod;
    return ClockPhase + cycles * ClockPeriod;
  endfunction

  function automatic settings_t shadows();
    return '{angle_order_shadow, eps_color_shadow, eps_angle_shadow};
  endfunction

  function automatic string show(settings_t value);
    return $sformatf("ANGLE_ORDER 0x%02h EPS_COLOR 0x%04h EPS_ANGLE 0x%04h",
                     value.angle_order, value.eps_color, value.eps_angle);
  endfunction

  function automatic string ns(longint at);
    return $sformatf("%0.3f ns", real'(at) / 1000.0);
  endfunction

  // The pipeline reads an eps of 0 as 1, so a shadow may hold either
  function automatic bit eps_matches(logic [15:0] shadow, logic [15:0] expected);
    return shadow == expected || (expected == 16'h0000 && shadow == 16'h0001);
  endfunction

  function automatic bit settings_match(settings_t value, settings_t expected);
    return value.angle_order == expected.angle_order
        && eps_matches(value.eps_color, expected.eps_color)
        && eps_matches(value.eps_angle, expected.eps_angle);
  endfunction

  // Failure log
  int errors = 0;
  int trial_errors = 0;
  int trials = 0;
  int failed_trials = 0;
  int shown = 0;
  string trial_label = "";

  // Print the first failure of each trial, up to a limit
  task automatic fail(string message);
    errors++;
    trial_errors++;
    if (trial_errors == 1 && shown < 60) begin
      shown++;
      $display("FAIL %s: %s", trial_label, message);
    end
  endtask

  // Record every load of the shadow bank
  copy_t copies[$];
  longint last_copy_at = -1;
  copy_t copy;

  always @(posedge dut.u_shadow_gate.gated_clk) begin
    if (clk_core_rst_n) begin
      last_copy_at = $time;
      #1;
      copy.at = last_copy_at;
      copy.value = shadows();
      copies.push_back(copy);
    end
  end

  always @(angle_order_shadow or eps_color_shadow or eps_angle_shadow) begin
    if (clk_core_rst_n === 1'b1 && $time != last_copy_at)
      fail($sformatf("shadows changed at %s with no edge of the shadow clock", ns($time)));
  end

  // Count CLK edges that see a mix of old and new EPS_COLOR bits
  logic        skew_active = 1'b0;
  logic [15:0] skew_old;
  logic [15:0] skew_new;
  logic [15:0] skewed_eps_color;
  int          mixed_edges = 0;

  always @(posedge clk) begin
    if (skew_active && dut.eps_color != skew_old && dut.eps_color != skew_new)
      mixed_edges++;
  end

  // Register contents as written
  settings_t written = ResetSettings;

  task automatic note_write(logic [6:0] address, logic [15:0] data);
    case (address)
      AddrAngleOrder: written.angle_order = data[7:0];
      AddrEpsColor: written.eps_color = data;
      AddrEpsAngle: written.eps_angle = data;
      default: ;
    endcase
  endtask

  // Send one SPI write frame whose 24th SCLK rising edge lands at last_edge_at.
  // A skew above 0 holds the EPS_COLOR register's old bits at the CLK domain
  // for up to that long after the edge, which stands for a longer route on
  // those bits than on the toggle. Spread bits arrive one by one.
  task automatic spi_write(logic [6:0] address, logic [15:0] data, longint last_edge_at,
                           longint skew = 0, bit spread = 1'b0);
    longint start_at;
    longint elapsed;
    longint arrival;
    bit skewed;
    start_at = last_edge_at - 23 * SclkPeriod - SclkPeriod / 2;
    skewed = skew > 0 && address == AddrEpsColor;
    if (start_at < $time) begin
      fail($sformatf("testbench: frame for %s starts in the past", ns(last_edge_at)));
      return;
    end
    #(start_at - $time);
    write_address = address;
    write_data = data;

    for (int edge_number = 1; edge_number <= 24; edge_number++) begin
      if (edge_number == 24 && skewed) begin
        #(SclkPeriod / 2 - 1);
        skewed_eps_color = dut.eps_color;
        skew_old = dut.eps_color;
        skew_new = data;
        skew_active = 1'b1;
        force dut.eps_color = skewed_eps_color;
        #1;
      end else begin
        #(SclkPeriod / 2);
      end
      sclk = 1'b1;
      elapsed = 0;

      // Let the held bits arrive
      if (edge_number == 24 && skewed) begin
        for (int step = 1; step <= 16; step++) begin
          arrival = skew * step / 16;
          #(arrival - elapsed);
          elapsed = arrival;
          if (step == 16)
            skewed_eps_color = data;
          else if (spread)
            skewed_eps_color[(step - 1) * 7 % 16] = data[(step - 1) * 7 % 16];
        end
        release dut.eps_color;
        skew_active = 1'b0;
      end

      #(SclkPeriod / 2 - elapsed);
      sclk = 1'b0;
      if (edge_number == 23) write = 1'b1;
      if (edge_number == 24) write = 1'b0;
    end
    note_write(address, data);
    #CsHigh;
  endtask

  // RST_N low, then high with the PLL still unlocked. The resets start high
  // so that this gives the first falling edge, which the flops' reset needs.
  task automatic chip_reset();
    sclk_rst_n = 1'b0;
    clk_core_rst_n = 1'b0;
    clk_count_rst_n = 1'b0;
    #200000;
    written = ResetSettings;
    sclk_rst_n = 1'b1;
    @(posedge clk);
    #ReleaseDelay;
    clk_count_rst_n = 1'b1;
  endtask

  // Release clk_core_rst_n just after the CLK edge at edge_at
  task automatic release_core(longint edge_at);
    #(edge_at + ReleaseDelay - $time);
    if (last_clock_edge != edge_at)
      fail($sformatf("testbench: no CLK edge at %s", ns(edge_at)));
    clk_core_rst_n = 1'b1;
  endtask

  task automatic check_read_back(settings_t expected);
    logic [15:0] angle_order_read;
    read_address = AddrAngleOrder;
    #1000;
    angle_order_read = read_data;
    read_address = AddrEpsColor;
    #1000;
    if (angle_order_read != {8'h00, expected.angle_order} || read_data != expected.eps_color)
      fail($sformatf("read back ANGLE_ORDER 0x%04h EPS_COLOR 0x%04h, expected 0x%04h and 0x%04h",
                     angle_order_read, read_data, {8'h00, expected.angle_order}, expected.eps_color));
    read_address = AddrEpsAngle;
    #1000;
    if (read_data != expected.eps_angle)
      fail($sformatf("read back EPS_ANGLE 0x%04h, expected 0x%04h", read_data, expected.eps_angle));
  endtask

  bit wrong_value = 1'b0;

  // Check the copies from first_index on against one write at write_at.
  // A copy under two CLK cycles after the write may hold anything, but a
  // later copy must follow it, and every copy from two cycles on must hold
  // all of the write. Returns the number of copies after the write.
  task automatic check_copies(longint write_at, bit after_release, settings_t old_settings,
                              settings_t new_settings, int first_index, output int count);
    longint distance;
    longint last_at;
    string times;
    count = 0;
    last_at = -1;
    times = "";
    if (wrong_value) new_settings.eps_color = new_settings.eps_color ^ 16'h0001;

    for (int index = first_index; index < copies.size(); index++) begin
      distance = copies[index].at - write_at;
      times = {times, " ", ns(distance)};
      if (distance < 0) begin
        if (!settings_match(copies[index].value, old_settings))
          fail($sformatf("copy at %s before the write took %s, expected %s",
                         ns(copies[index].at), show(copies[index].value), show(old_settings)));
      end else begin
        count++;
        last_at = copies[index].at;
        if (distance >= 2 * ClockPeriod && !settings_match(copies[index].value, new_settings))
          fail($sformatf("copy %s after the write took %s, expected %s",
                         ns(distance), show(copies[index].value), show(new_settings)));
      end
    end

    if (count == 0) begin
      fail($sformatf("no copy after the write (copies at%s from the write)", times));
    end else begin
      if (last_at - write_at < 2 * ClockPeriod)
        fail($sformatf("last copy %s after the write, under two CLK cycles (copies at%s)",
                       ns(last_at - write_at), times));
      if (after_release && last_at - write_at > 3 * ClockPeriod)
        fail($sformatf("last copy %s after the write, over three CLK cycles (copies at%s)",
                       ns(last_at - write_at), times));
    end

    if (!settings_match(shadows(), new_settings))
      fail($sformatf("shadows hold %s, expected %s (copies at%s)", show(shadows()), show(new_settings), times));
    check_read_back(written);
  endtask

  // The reload comes on the third CLK edge after the release, and a write
  // that lands before it is copied by the sixth edge at the latest
  task automatic check_release_copies(longint e0, longint write_at, int first_index);
    longint first_at = -1;
    longint last_at = -1;
    for (int index = first_index; index < copies.size(); index++) begin
      if (copies[index].at > e0) begin
        if (first_at < 0) first_at = copies[index].at;
        last_at = copies[index].at;
      end
    end
    if (first_at != e0 + 3 * ClockPeriod)
      fail($sformatf("first copy after the release at %s from e0, expected the third CLK edge", ns(first_at - e0)));
    if (write_at < e0 + 3 * ClockPeriod && last_at > e0 + 6 * ClockPeriod)
      fail($sformatf("last copy at %s from e0, after the sixth CLK edge", ns(last_at - e0)));
  endtask

  // One write at an offset from e1, the first CLK edge after the release
  task automatic release_trial(bit falling, longint offset, longint skew, bit spread, bit timing);
    longint first_write_at;
    longint e0;
    longint write_at;
    settings_t old_settings;
    settings_t new_settings;
    int first_index;
    int count;
    string spread_name;
    string toggle_name;
    spread_name = spread ? string'("spread") : string'("uniform");
    toggle_name = falling ? string'("1 to 0") : string'("0 to 1");
    trial_label = $sformatf("toggle %s, skew %s %s, write %s from e1", toggle_name, ns(skew), spread_name, ns(offset));
    trial_errors = 0;

    // Power-up with an ANGLE_ORDER write while the PLL locks
    chip_reset();
    first_write_at = $time + CsHigh + 23 * SclkPeriod + SclkPeriod / 2;
    if (falling) spi_write(AddrAngleOrder, 16'h001b, first_write_at);

    // Release after e0 and land the EPS_COLOR write around it
    e0 = clock_edge_after(first_write_at + 3000000);
    write_at = e0 + ClockPeriod + offset;
    old_settings = written;
    new_settings = written;
    new_settings.eps_color = 16'h1234;
    first_index = copies.size();
    fork
      release_core(e0);
      spi_write(AddrEpsColor, 16'h1234, write_at, skew, spread);
    join
    #(30 * ClockPeriod);
    if (timing)
      check_release_copies(e0, write_at, first_index);
    else
      check_copies(write_at, write_at > e0 + ReleaseDelay, old_settings, new_settings, first_index, count);

    // Trace the position of the reported fault
    if (offset == -1000 && !timing) begin
      string times = "";
      for (int index = first_index; index < copies.size(); index++)
        times = {times, $sformatf(" %s (EPS_COLOR 0x%04h)", ns(copies[index].at - write_at), copies[index].value.eps_color)};
      $display("TRACE %s: %s, copies at%s from the write, shadow EPS_COLOR 0x%04h", trial_label,
               trial_errors > 0 ? string'("fails") : string'("passes"), times, eps_color_shadow);
    end

    trials++;
    if (trial_errors > 0) failed_trials++;
  endtask

  // Sweep the write from e0 - 2 cycles to e1 + 3 cycles, noting failing spans
  task automatic release_sweep(bit falling, bit timing);
    longint skews[5] = '{0, 3000, 3000, 8000, 8000};
    bit spreads[5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    int failed_before;
    int mixed_before;
    longint range_start;
    longint range_end;
    bit in_range;
    string ranges;

    for (int variant = 0; variant < 5; variant++) begin
      if (timing && variant != 0 && variant != 4) continue;
      failed_before = failed_trials;
      mixed_before = mixed_edges;
      in_range = 1'b0;
      ranges = "";
      for (longint offset = -25000; offset <= 25000; offset += 500) begin
        int failed_now = failed_trials;
        release_trial(falling, offset, skews[variant], spreads[variant], timing);
        if (failed_trials != failed_now) begin
          if (!in_range) range_start = offset;
          range_end = offset;
          in_range = 1'b1;
        end
        if (in_range && (failed_trials == failed_now || offset == 25000)) begin
          ranges = {ranges, ranges == "" ? string'(" ") : string'(", "), ns(range_start), " to ", ns(range_end)};
          in_range = 1'b0;
        end
      end
      if (ranges == "") ranges = " none";
      $display("settings_copy_tb: %stoggle %s, skew %s %s: %0d of 101 positions failed (from e1:%s), %0d CLK edges saw mixed EPS_COLOR bits",
               timing ? string'("release timing, ") : string'(""), falling ? string'("1 to 0") : string'("0 to 1"),
               ns(skews[variant]), spreads[variant] ? string'("spread") : string'("uniform"),
               failed_trials - failed_before, ranges, mixed_edges - mixed_before);
      if (spreads[variant] && mixed_edges == mixed_before) begin
        trial_label = "skew model";
        fail("no CLK edge saw a mix of old and new bits");
      end
    end
  endtask

  // Copies after a release with no write near it
  task automatic check_reload(longint e0, settings_t expected, int first_index);
    int count = 0;
    string times = "";
    for (int index = first_index; index < copies.size(); index++) begin
      if (copies[index].at > e0) begin
        count++;
        times = {times, $sformatf(" %s", ns(copies[index].at - e0))};
        if (!settings_match(copies[index].value, expected))
          fail($sformatf("reload took %s, expected %s", show(copies[index].value), show(expected)));
      end
    end
    if (count == 0)
      fail("no copy after the release");
    if (!settings_match(shadows(), expected))
      fail($sformatf("shadows hold %s, expected %s", show(shadows()), show(expected)));
    $display("settings_copy_tb: %s: reload at%s from e0", trial_label, times);
  endtask

  // Reload timing at a release with and without a write near it
  task automatic release_timing();
    longint e0;
    int first_index;
    release_sweep(1'b1, 1'b1);
    release_sweep(1'b0, 1'b1);

    trial_label = "release timing with no write near";
    trial_errors = 0;
    chip_reset();
    spi_write(AddrEpsAngle, 16'h0321, $time + CsHigh + 23 * SclkPeriod + SclkPeriod / 2);
    e0 = clock_edge_after($time + 1000000);
    first_index = copies.size();
    release_core(e0);
    #(30 * ClockPeriod);
    check_release_copies(e0, e0, first_index);
    trials++;
    if (trial_errors > 0) failed_trials++;
  endtask

  task automatic lock_loss_reload();
    longint at;
    longint e0;
    int first_index;

    // Two writes before the first lock leave the toggle at 0
    trial_label = "two writes before the first lock";
    trial_errors = 0;
    chip_reset();
    at = $time + CsHigh + 23 * SclkPeriod + SclkPeriod / 2;
    spi_write(AddrAngleOrder, 16'h001b, at);
    spi_write(AddrEpsColor, 16'h1234, $time + 23 * SclkPeriod + SclkPeriod / 2);
    e0 = clock_edge_after($time + 1000000);
    first_index = copies.size();
    release_core(e0);
    #(30 * ClockPeriod);
    check_reload(e0, written, first_index);
    check_read_back(written);
    trials++;
    if (trial_errors > 0) failed_trials++;

    // Lock loss with two writes while the CLK domain is held
    trial_label = "lock loss with two writes";
    trial_errors = 0;
    #1234567;
    clk_core_rst_n = 1'b0;
    spi_write(AddrEpsAngle, 16'h0123, $time + 500000 + 23 * SclkPeriod);
    spi_write(AddrEpsAngle, 16'h0456, $time + 23 * SclkPeriod + SclkPeriod / 2);
    e0 = clock_edge_after($time + 777000);
    first_index = copies.size();
    release_core(e0);
    #(30 * ClockPeriod);
    check_reload(e0, written, first_index);
    check_read_back(written);
    trials++;
    if (trial_errors > 0) failed_trials++;

    // Lock loss with no write
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      trial_label = $sformatf("lock loss with no write, %0d", repeat_index);
      trial_errors = 0;
      #(3333 + 1000 * repeat_index);
      clk_core_rst_n = 1'b0;
      e0 = clock_edge_after($time + 400000 + 2100 * repeat_index);
      first_index = copies.size();
      release_core(e0);
      #(30 * ClockPeriod);
      check_reload(e0, written, first_index);
      trials++;
      if (trial_errors > 0) failed_trials++;
    end
  endtask

  // Writes long after the release, one per SPI frame
  task automatic ordinary_writes();
    logic [6:0] addresses[3] = '{AddrAngleOrder, AddrEpsColor, AddrEpsAngle};
    logic [15:0] data;
    longint write_at;
    longint skew;
    settings_t old_settings;
    int first_index;
    int count;

    trial_label = "ordinary writes";
    chip_reset();
    release_core(clock_edge_after($time + 1000000));
    #1000000;

    for (int phase = 0; phase <= 17; phase++) begin
      for (int register_index = 0; register_index < 3; register_index++) begin
        trial_label = $sformatf("ordinary write to 0x%02h at %s after a CLK edge",
                                addresses[register_index], ns(phase * 500));
        trial_errors = 0;
        data = 16'($urandom);
        if (phase == 17) data = 16'h0000;
        skew = (phase % 2 == 1) ? 8000 : 0;
        write_at = clock_edge_after($time + 2500000) + phase * 500;
        old_settings = written;
        first_index = copies.size();
        spi_write(addresses[register_index], data, write_at, skew, 1'b1);
        check_copies(write_at, 1'b1, old_settings, written, first_index, count);
        if (count != 1)
          fail($sformatf("%0d copies after the write, expected one", count));
        trials++;
        if (trial_errors > 0) failed_trials++;
      end
    end
  endtask

  // Writes that must start no copy
  task automatic other_writes();
    logic [6:0] addresses[8] = '{AddrControl, AddrControl, AddrPllCfg, AddrPllCfg, AddrPllCfg, AddrId, 7'h08, 7'h7f};
    logic [15:0] values[8] = '{16'h0003, 16'h0000, 16'h0405, 16'h1306, 16'h0406, 16'hffff, 16'hffff, 16'h5a5a};
    logic [11:0] pll_after[8] = '{12'h406, 12'h406, 12'h406, 12'h306, 12'h406, 12'h406, 12'h406, 12'h406};
    logic [1:0] control_after[8] = '{2'b11, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
    settings_t held;
    int first_index;
    int count;

    chip_reset();
    spi_write(AddrEpsColor, 16'h0777, $time + CsHigh + 23 * SclkPeriod + SclkPeriod / 2);
    release_core(clock_edge_after($time + 1000000));
    #1000000;

    for (int index = 0; index < 8; index++) begin
      trial_label = $sformatf("write 0x%04h to 0x%02h", values[index], addresses[index]);
      trial_errors = 0;
      held = shadows();
      first_index = copies.size();
      spi_write(addresses[index], values[index], $time + 23 * SclkPeriod + SclkPeriod / 2 + 1234 * index);
      if (copies.size() != first_index)
        fail($sformatf("%0d copies, expected none", copies.size() - first_index));
      if (shadows() != held)
        fail($sformatf("shadows changed from %s to %s", show(held), show(shadows())));
      if (pll_cfg != pll_after[index])
        fail($sformatf("PLL_CFG 0x%03h, expected 0x%03h", pll_cfg, pll_after[index]));
      if ({rx_rst, pipe_rst} != control_after[index])
        fail($sformatf("RX_RST %b PIPE_RST %b, expected %b", rx_rst, pipe_rst, control_after[index]));
      check_read_back(written);
      trials++;
      if (trial_errors > 0) failed_trials++;
    end

    // A settings write after them is still copied
    trial_label = "settings write after the others";
    trial_errors = 0;
    begin
      settings_t old_settings = written;
      longint write_at = clock_edge_after($time + 2500000) + 4100;
      first_index = copies.size();
      spi_write(AddrEpsAngle, 16'h0222, write_at);
      check_copies(write_at, 1'b1, old_settings, written, first_index, count);
      if (count != 1)
        fail($sformatf("%0d copies after the write, expected one", count));
    end
    trials++;
    if (trial_errors > 0) failed_trials++;
  endtask

  // Lock loss asserted at each point between a write and its copy
  task automatic reset_mid_copy();
    longint write_at;
    longint e0;
    settings_t old_settings;
    int first_index;
    int count;

    chip_reset();
    release_core(clock_edge_after($time + 1000000));
    #1000000;

    for (int step = 0; step <= 26; step++) begin
      trial_label = $sformatf("lock loss %s after a write", ns(step * 1000 + 100));
      trial_errors = 0;
      old_settings = written;
      write_at = clock_edge_after($time + 2500000) + 1700 * (step % 5);
      first_index = copies.size();
      fork
        spi_write(AddrEpsColor, 16'(16'h2000 + step), write_at);
        begin
          #(write_at + step * 1000 + 100 - $time);
          clk_core_rst_n = 1'b0;
        end
      join
      e0 = clock_edge_after($time + 200000);
      release_core(e0);
      #(30 * ClockPeriod);
      check_copies(write_at, 1'b0, old_settings, written, first_index, count);
      begin
        int reloads = 0;
        for (int index = first_index; index < copies.size(); index++)
          if (copies[index].at > e0) reloads++;
        if (reloads == 0)
          fail("no copy after the release");
      end
      trials++;
      if (trial_errors > 0) failed_trials++;
    end
  endtask

  // RST_N returns every register and shadow to its reset value
  task automatic chip_reset_values();
    longint at;
    longint e0;
    int first_index;

    for (int step = 0; step < 3; step++) begin
      trial_label = $sformatf("RST_N %0d", step);
      trial_errors = 0;
      chip_reset();
      release_core(clock_edge_after($time + 1000000));
      at = clock_edge_after($time + 2500000) + 3000;
      spi_write(AddrAngleOrder, 16'h00e4, at);
      at = clock_edge_after($time + 2500000) + 3000;
      spi_write(AddrEpsAngle, 16'h0999, at);
      at = clock_edge_after($time + 2500000) + 3000;
      fork
        spi_write(AddrEpsColor, 16'h0abc, at);
        begin
          // Assert RST_N long after, 5 ns after or 20 ns after the last write
          #(at + (step == 0 ? 500000 : step == 1 ? 5000 : 20000) - $time);
          sclk_rst_n = 1'b0;
          clk_core_rst_n = 1'b0;
          clk_count_rst_n = 1'b0;
        end
      join
      #200000;
      written = ResetSettings;
      sclk_rst_n = 1'b1;
      e0 = clock_edge_after($time + 1000000);
      first_index = copies.size();
      release_core(e0);
      #(30 * ClockPeriod);
      check_reload(e0, ResetSettings, first_index);
      check_read_back(ResetSettings);
      trials++;
      if (trial_errors > 0) failed_trials++;
    end
  endtask

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "release_falling";
    wrong_value = $test$plusargs("wrong_value");
    if (wrong_value)
      $display("settings_copy_tb: case %s, expecting a wrong EPS_COLOR", case_name);
    else
      $display("settings_copy_tb: case %s", case_name);

    case (case_name)
      "release_falling": release_sweep(1'b1, 1'b0);
      "release_rising": release_sweep(1'b0, 1'b0);
      "release_timing": release_timing();
      "lock_loss_reload": lock_loss_reload();
      "ordinary_writes": ordinary_writes();
      "other_writes": other_writes();
      "reset_mid_copy": reset_mid_copy();
      "chip_reset": chip_reset_values();
      default: begin
        trial_label = "bench";
        fail($sformatf("unknown case %s", case_name));
      end
    endcase

    $display("settings_copy_tb: %0d trials, %0d failed, %0d errors", trials, failed_trials, errors);
    if (errors == 0 && trials > 0)
      $display("PASS %s", case_name);
    else
      $display("FAIL %s", case_name);
    $finish;
  end

endmodule
