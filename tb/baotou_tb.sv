// Baotou-ISP chip testbench

module baotou_tb;

  import bench_pkg::*;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] ANGLE_ORDER = 7'h02;
  localparam logic [6:0] EPS_COLOR = 7'h03;
  localparam logic [6:0] EPS_ANGLE = 7'h04;
  localparam logic [6:0] PLL_CFG = 7'h05;
  localparam logic [6:0] STATUS = 7'h06;
  localparam logic [6:0] COUNTS = 7'h07;

  localparam logic [15:0] CHIP_ID = 16'hB702;
  localparam logic [15:0] PIPE_RST = 16'h0001;
  localparam logic [15:0] RX_RST = 16'h0002;

  // Chip ports
  logic refclk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire pclk;
  wire lv;
  wire fv;
  wire [9:0] d;
  wire oclk;
  wire ovalid;
  wire osync;
  wire [17:0] oq;
  wire sclk;
  wire cs_n;
  wire mosi;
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

  sensor_port u_sensor (
    .pclk (pclk),
    .lv   (lv),
    .fv   (fv),
    .d    (d)
  );

  spi_host u_spi (
    .sclk (sclk),
    .cs_n (cs_n),
    .mosi (mosi),
    .miso (miso)
  );

  output_monitor u_monitor (
    .oclk   (oclk),
    .ovalid (ovalid),
    .osync  (osync),
    .oq     (oq)
  );

  string test = "workload";
  real refclk_ns = 50.0;
  realtime watchdog_ns = 4.0e6;
  realtime rst_rise = 0.0;

  // COUNTS at the last baseline, and the frames received then
  logic [15:0] counts_base = '0;
  int frames_base = 0;

  realtime lock_time = 0.0;
  int landed = 0;
  logic [15:0] scratch = '0;

  // REFCLK
  initial begin
    if (!$value$plusargs("period_ns=%f", refclk_ns)) refclk_ns = 50.0;
    clk_ns = refclk_ns / 6.0;
    forever begin
      #(refclk_ns / 2.0);
      refclk = ~refclk;
    end
  end

  // Watchdog and error limit
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns && errors < error_limit) #(5000.0);
    if (errors < error_limit) fail($sformatf("watchdog: run %s still going at %0.1f us", test, $realtime / 1000.0));
    else note("too many errors, stopping");
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d frames and %0d pixels received, %0d mismatching words, %0d output changes checked",
                   u_monitor.frames_received, u_monitor.pixels_received, u_monitor.mismatches,
                   u_monitor.changes_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test);
    $finish;
  endtask

  // SPI access
  task automatic spi_write(logic [6:0] address, logic [15:0] data, int edges = 24);
    logic [15:0] ignored;
    u_spi.transfer(1'b1, address, data, ignored, edges);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    u_spi.transfer(1'b0, address, 16'($urandom_range(0, 65535)), data);
  endtask

  task automatic spi_expect(logic [6:0] address, logic [15:0] want, logic [15:0] mask, string what);
    logic [15:0] got;
    spi_read(address, got);
    if ((got & mask) !== (want & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h (mask %04h)", what, address, got, want, mask));
    end
  endtask

  task automatic check_reset_values(string when, bit counts = 1'b1);
    if (counts) spi_expect(COUNTS, 16'h0000, 16'hFFFF, when);
    spi_expect(ID, CHIP_ID, 16'hFFFF, when);
    spi_expect(CONTROL, 16'h0000, 16'hFFFF, when);
    spi_expect(ANGLE_ORDER, 16'h0036, 16'hFFFF, when);
    spi_expect(EPS_COLOR, 16'h0040, 16'hFFFF, when);
    spi_expect(EPS_ANGLE, 16'h0010, 16'hFFFF, when);
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, when);
    spi_expect(STATUS, 16'h0001, 16'hFFFD, when);
  endtask

  // Reset and lock
  function automatic void set_quiet(bit value);
    u_monitor.quiet = value;
  endfunction

  task automatic wait_lock(string when);
    logic [15:0] status;
    status = '0;
    for (int k = 0; k < 40 && !status[0]; k++) spi_read(STATUS, status);
    if (!status[0]) fail($sformatf("%s: STATUS shows no PLL lock", when));
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    rst_rise = $realtime;
    set_quiet(1'b0);

    // The host keeps CS_N high for exactly 100 ns after RST_N rises
    u_spi.select_rise = $realtime;
  endtask

  // An event-driven simulator applies an asynchronous reset only on its edge, and flops
  // on a stopped clock keep their start values until then. RST_N is therefore high and
  // CS_N low for the first nanosecond, and RST_N is pulsed again once the PLL has locked,
  // because the resets that a lock loss also asserts are held from time 0.
  task automatic power_up();
    set_quiet(1'b1);
    #(1.0);
    rst_n = 1'b0;
    u_spi.cs_n = 1'b1;
    #(2000.0);
    rst_n = 1'b1;
    #(100.0);
    rst_n = 1'b0;
    #(1000.0);
    release_rst_n();
    u_spi.checking = 1'b1;
    wait_lock("power-up");
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "power-up");
    note("power-up done");
  endtask

  // Start a frame as soon as a reset released at the given time allows. The CLK side is
  // taken as out of reset six CLK cycles later, and the receiver two PCLK edges after that;
  // FV is then low on the third edge and high on the fourth, the first edge at which a rise
  // of FV can be seen.
  task automatic start_after(realtime released, int sent, int blank_lines);
    realtime reference;
    reference = released + 6.0 * clk_ns;
    if ($realtime < reference) #(reference - $realtime);
    @(posedge pclk);
    @(posedge pclk);
    u_sensor.send_frame(sent, blank_lines);
  endtask

  // Frames
  function automatic int plan(int case_frame, bit values = 1'b1, bit partial = 1'b0);
    int sent;
    sent = new_sent_frame(case_frame);
    u_monitor.expect_frame(sent, values, partial);
    return sent;
  endfunction

  task automatic play(int case_frame, int blank_lines = 7);
    u_sensor.send_frame(plan(case_frame), blank_lines);
  endtask

  task automatic wait_output(realtime limit_ns, string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!u_monitor.all_received() && $realtime < deadline) #(250.0);
    if (!u_monitor.all_received()) begin
      fail($sformatf("%s: output stalled with %0d of %0d frames started, %0d pixels into the last",
                     what, u_monitor.head, u_monitor.expected_count, u_monitor.pixels));
    end
  endtask

  task automatic wait_line(int sent, int line, int column = -1);
    wait (u_sensor.sending == sent && u_sensor.line == line && u_sensor.column >= column);
  endtask

  task automatic wait_sensor_idle();
    wait (u_sensor.sending == -1);
  endtask

  // COUNTS against the frames received since the last baseline
  task automatic counts_baseline();
    frames_base = u_monitor.frames_received;
    spi_read(COUNTS, counts_base);
  endtask

  task automatic check_counts(int drops, bit overflow, string what);
    logic [15:0] counts;
    int sent;
    spi_read(COUNTS, counts);
    sent = (u_monitor.frames_received - frames_base) % 256;
    if (counts[7:0] !== 8'(counts_base[7:0] + sent)) begin
      fail($sformatf("%s: COUNTS frames sent %0d, expected %0d", what, counts[7:0], 8'(counts_base[7:0] + sent)));
    end
    if (counts[11:8] !== 4'(counts_base[11:8] + drops)) begin
      fail($sformatf("%s: COUNTS frames dropped %0d, expected %0d", what, counts[11:8], 4'(counts_base[11:8] + drops)));
    end
    if (!overflow && counts[15:12] !== counts_base[15:12]) begin
      fail($sformatf("%s: COUNTS FIFO overflows %0d, expected none", what, counts[15:12] - counts_base[15:12]));
    end
    if (overflow && counts[15:12] === counts_base[15:12]) begin
      fail($sformatf("%s: COUNTS shows no FIFO overflow", what));
    end
    note($sformatf("%s: COUNTS %04h", what, counts));
  endtask

  task automatic write_settings(logic [7:0] angle_order, logic [15:0] eps_color, logic [15:0] eps_angle);
    spi_write(ANGLE_ORDER, {8'h00, angle_order});
    spi_write(EPS_COLOR, eps_color);
    spi_write(EPS_ANGLE, eps_angle);
  endtask

  // Write each setting twice, so that every toggle count is even
  task automatic write_settings_twice(logic [7:0] angle_order, logic [15:0] eps_color, logic [15:0] eps_angle);
    write_settings(~angle_order, ~eps_color, ~eps_angle);
    write_settings(angle_order, eps_color, eps_angle);
  endtask

  task automatic check_settings(logic [7:0] angle_order, logic [15:0] eps_color, logic [15:0] eps_angle, string what);
    spi_expect(ANGLE_ORDER, {8'h00, angle_order}, 16'hFFFF, what);
    spi_expect(EPS_COLOR, eps_color, 16'hFFFF, what);
    spi_expect(EPS_ANGLE, eps_angle, 16'hFFFF, what);
  endtask

  // Drop lock now and return it after hold_ns, relock_cycles CLK cycles after the request
  // clears; lock_time is when the port runs again, once OCLK has restarted
  task automatic lose_lock(realtime hold_ns, int relock_cycles);
    realtime deadline;
    set_quiet(1'b1);
    pll_control_pkg::relock_cycles = relock_cycles;
    pll_control_pkg::unlock_request = 1'b1;
    #(hold_ns);
    pll_control_pkg::unlock_request = 1'b0;
    #(relock_cycles * clk_ns);
    set_quiet(1'b0);
    deadline = $realtime + 2000.0;
    while (u_monitor.edges_awake == 0 && $realtime < deadline) #(1.0);
    if (u_monitor.edges_awake == 0) fail("OCLK did not restart after relock");
    lock_time = $realtime;
  endtask

  //--------------------------------------------------------------------------
  // Sustained frames of 640 pixels, with the figures for throughput and latency

  task automatic run_workload();
    int first;
    real pixel_cycles;
    real line_cycles;

    first = load_case("sustained_640x12", 640, 12, 2);
    counts_baseline();
    play(first);
    play(first + 1);
    wait_output(100_000.0, "workload");
    check_counts(0, 1'b0, "workload");

    pixel_cycles = 3.0 * real'(u_monitor.flush_rises) / real'(u_monitor.flush_intervals);
    line_cycles = sent_line_ns[0] / clk_ns;
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE line_cycles %0d", int'($floor(line_cycles)));
    $display("FIGURE latency_cycles %0d", int'($ceil(u_monitor.worst_latency)));
  endtask

  //--------------------------------------------------------------------------
  // Each reset alone in mid-frame, then a frame that starts right after it ends

  task automatic run_resets();
    int first;
    int sent;

    first = load_case("resets_32x10", 32, 10, 10);
    counts_baseline();
    play(first);

    // RST_N in mid-frame after a setting was changed
    note("RST_N in mid-frame");
    sent = plan(first + 1, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 1);
    spi_write(EPS_COLOR, 16'h0123);
    wait_line(sent, 7);
    u_monitor.cut_frame(sent);
    set_quiet(1'b1);
    rst_n = 1'b0;
    wait_sensor_idle();
    @(posedge pclk);
    #(10.0);
    release_rst_n();
    sent = plan(first + 2);
    fork
      start_after(rst_rise, sent, 7);
    join_none
    check_reset_values("after RST_N");
    counts_baseline();
    #(1000.0);
    wait_sensor_idle();

    // Lock loss in mid-frame, relocking while the frame still runs
    note("PLL lock loss in mid-frame");
    spi_write(PLL_CFG, 16'h0306);
    sent = plan(first + 3, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 5);
    u_monitor.cut_frame(sent);
    fork
      lose_lock(2500.0, 64);
    join_none
    #(100.0);
    spi_expect(STATUS, 16'h0000, 16'h0001, "during lock loss");
    wait_sensor_idle();
    spi_expect(STATUS, 16'h0001, 16'h0001, "after lock loss");
    spi_expect(PLL_CFG, 16'h0306, 16'hFFFF, "after lock loss");
    spi_write(PLL_CFG, 16'h0406);
    play(first + 4);

    // Pipeline reset in mid-frame; the next frame starts as soon as it is released
    note("PIPE_RST in mid-frame");
    sent = plan(first + 5, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 7);
    spi_write(CONTROL, PIPE_RST);
    u_monitor.cut_frame(sent);
    spi_expect(CONTROL, PIPE_RST, 16'hFFFF, "pipeline reset");
    wait_sensor_idle();
    landed = u_spi.writes_landed;
    fork
      spi_write(CONTROL, 16'h0000);
    join_none
    wait (u_spi.writes_landed != landed);
    sent = plan(first + 6);
    start_after(u_spi.last_write, sent, 7);

    // Receiver reset in mid-frame, likewise
    note("RX_RST in mid-frame");
    sent = plan(first + 7, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 7);
    spi_write(CONTROL, RX_RST);
    u_monitor.cut_frame(sent);
    wait_sensor_idle();
    landed = u_spi.writes_landed;
    fork
      spi_write(CONTROL, 16'h0000);
    join_none
    wait (u_spi.writes_landed != landed);
    sent = plan(first + 8);
    start_after(u_spi.last_write, sent, 7);

    // SPI frames cut by CS_N during a frame; none may write, and the next frame works
    note("SPI frames cut by CS_N");
    fork
      play(first + 9);
    join_none
    #(2000.0);
    spi_write(CONTROL, PIPE_RST, 23);
    spi_expect(CONTROL, 16'h0000, 16'hFFFF, "after a write of 23 edges");
    spi_write(EPS_COLOR, 16'h0777, 16);
    spi_write(EPS_ANGLE, 16'h0777, 1);
    u_spi.transfer(1'b0, ID, 16'h0000, scratch, 12);
    spi_expect(ID, CHIP_ID, 16'hFFFF, "after a read of 12 edges");
    spi_write(ANGLE_ORDER, 16'h00E4, 8);
    check_settings(8'h36, 16'h0040, 16'h0010, "after cut frames");
    spi_write(PLL_CFG, 16'h0406, 32);
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "after a write of 32 edges");
    wait_sensor_idle();

    wait_output(50_000.0, "resets");
    check_counts(0, 1'b0, "resets");
  endtask

  //--------------------------------------------------------------------------
  // Shadow reload after an even number of writes, and resets with the FIFO half full

  // Time of the capture of pixel (y, x) of the frame now on the sensor port
  function automatic realtime pixel_time(int width, int y, int x);
    return u_sensor.frame_start + (1 + y * (width + u_sensor.hblank) + x) * u_sensor.period();
  endfunction

  // Land an SPI write at the given time
  task automatic write_at(realtime target, logic [6:0] address, logic [15:0] data);
    realtime lead;
    lead = u_spi.select_setup + 23.0 * 2.0 * u_spi.half_period;
    if (target - lead < $realtime) fail("write_at: target too close");
    else #(target - lead - $realtime);
    spi_write(address, data);
  endtask

  // Send a frame at 30 MHz and reset the chip when about 8 words wait in the receive FIFO
  task automatic half_full_reset(int case_frame, int kind, int next_frame);
    int sent;
    int width;
    realtime target;

    width = frame_width[case_frame];
    u_sensor.set_rate_mhz(30.0);
    u_sensor.hblank = 24;
    sent = plan(case_frame, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 0);
    #(100.0);

    // Input at 30 MHz against a slot of 50 ns leaves a third of each pixel in the FIFO
    target = pixel_time(width, 3, 24);
    case (kind)
      0: begin
        note("RST_N with the FIFO half full");
        #(target - $realtime);
        u_monitor.cut_frame(sent);
        set_quiet(1'b1);
        rst_n = 1'b0;
        #(300.0);
        release_rst_n();
        spi_expect(COUNTS, 16'h0000, 16'hFFFF, "after RST_N");
        counts_baseline();
      end
      1: begin
        note("lock loss with the FIFO half full");
        #(target - $realtime);
        u_monitor.cut_frame(sent);
        lose_lock(1000.0, 64);
      end
      2: begin
        note("PIPE_RST with the FIFO half full");
        write_at(target, CONTROL, PIPE_RST);
        u_monitor.cut_frame(sent);
        spi_write(CONTROL, 16'h0000);
      end
      default: begin
        note("RX_RST with the FIFO half full");
        write_at(target, CONTROL, RX_RST);
        u_monitor.cut_frame(sent);
        spi_write(CONTROL, 16'h0000);
      end
    endcase
    wait_sensor_idle();
    u_sensor.set_rate_mhz(18.0);
    u_sensor.hblank = 1;
    play(next_frame);
  endtask

  task automatic run_fifo();
    int plain;
    int alternate;
    int sent;

    plain = load_case("fifo_40x8", 40, 8, 6);
    alternate = load_case("reload_32x10", 32, 10, 2);
    counts_baseline();
    play(plain);

    // Even number of writes, then a lock loss; the next frame needs the written settings
    note("lock loss after an even number of writes");
    write_settings_twice(8'h1B, 16'd200, 16'd5);
    #(2000.0);
    lose_lock(1000.0, 64);
    sent = plan(alternate);
    start_after(lock_time, sent, 7);
    check_settings(8'h1B, 16'd200, 16'd5, "after lock loss");

    // Even number of writes, then a pipeline reset; again the next frame needs them
    note("PIPE_RST after an even number of writes");
    write_settings_twice(8'h8D, 16'd1000, 16'd40);
    #(2000.0);
    spi_write(CONTROL, PIPE_RST);
    landed = u_spi.writes_landed;
    fork
      spi_write(CONTROL, 16'h0000);
    join_none
    wait (u_spi.writes_landed != landed);
    sent = plan(alternate + 1);
    start_after(u_spi.last_write, sent, 7);

    // Each reset with the FIFO half full, from default settings
    write_settings(8'h36, 16'h0040, 16'h0010);
    counts_baseline();
    half_full_reset(plain + 1, 0, plain + 2);
    check_reset_values("after RST_N", 1'b0);
    half_full_reset(plain + 2, 1, plain + 3);
    half_full_reset(plain + 3, 2, plain + 4);
    half_full_reset(plain + 4, 3, plain + 5);
    wait_output(50_000.0, "half-full resets");
    check_counts(0, 1'b0, "half-full resets");

    // One line at 40 MHz overflows the FIFO; the frame keeps its shape and the next is exact
    note("FIFO overflow");
    sent = plan(plain + 5, 1'b0);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 3);
    u_sensor.set_rate_mhz(40.0);
    wait_line(sent, 4);
    u_sensor.set_rate_mhz(18.0);
    wait_sensor_idle();
    play(plain);
    wait_output(50_000.0, "overflow");
    check_counts(0, 1'b1, "overflow");
  endtask

  //--------------------------------------------------------------------------
  // Registers over SPI

  task automatic run_spi();
    int first;
    logic [15:0] patterns[4];
    logic [15:0] masks[8];
    logic [15:0] value;
    logic [6:0] alias_address;

    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    masks = '{16'h0000, 16'h0003, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'h0FFF, 16'h0000, 16'h0000};

    // The first frame after RST_N writes, the second reads back
    set_quiet(1'b1);
    rst_n = 1'b0;
    #(2000.0);
    release_rst_n();
    u_spi.checking = 1'b1;
    spi_write(EPS_ANGLE, 16'hC3A5);
    spi_expect(EPS_ANGLE, 16'hC3A5, 16'hFFFF, "first frames after RST_N");
    wait_lock("power-up");
    spi_write(EPS_ANGLE, 16'h0010);
    check_reset_values("power-up");

    // Every writable bit both ways, and read-only registers ignore writes
    note("read and write every register");
    for (int address = 0; address < 8; address++) begin
      for (int k = 0; k < 4; k++) begin
        value = patterns[k];
        if (address == PLL_CFG) value = {value[15:8], 8'h06};
        spi_write(7'(address), value);
        spi_expect(7'(address), (address == ID) ? CHIP_ID : value & masks[address],
                   (address >= STATUS) ? 16'h0000 : 16'hFFFF, "read back");
      end
    end
    spi_write(CONTROL, 16'h0000);
    spi_write(PLL_CFG, 16'h0406);
    write_settings(8'h36, 16'h0040, 16'h0010);
    check_reset_values("after read-back");

    // A feedback divider other than 6 is refused, and the PLL keeps its lock
    note("PLL feedback divider");
    spi_write(PLL_CFG, 16'h04F9);
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider refused");
    spi_expect(STATUS, 16'h0001, 16'h0001, "divider refused");

    // Addresses outside the map read 0 and take no write
    note("unmapped addresses");
    for (int address = 0; address < 8; address++) begin
      for (int bit_index = 3; bit_index < 7; bit_index++) begin
        alias_address = 7'(address) | (7'd1 << bit_index);
        spi_write(alias_address, 16'hFFFF);
        spi_expect(alias_address, 16'h0000, 16'hFFFF, "unmapped address");
      end
    end
    spi_expect(7'h7F, 16'h0000, 16'hFFFF, "unmapped address");
    check_reset_values("after unmapped writes");

    // STATUS while the lock is lost
    note("STATUS during lock loss");
    fork
      lose_lock(6000.0, 64);
    join_none
    #(200.0);
    spi_expect(STATUS, 16'h0000, 16'h0001, "lock lost");
    wait (pll_control_pkg::unlock_request == 1'b0);
    #(2000.0);
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "lock back");
    check_reset_values("after lock loss");

    // STATUS during a frame and COUNTS after frames
    note("STATUS and COUNTS with frames");
    first = load_case("spi_16x8", 16, 8, 2);
    counts_baseline();
    fork
      play(first);
    join_none
    wait_line(0, 3);
    spi_expect(STATUS, 16'h0003, 16'hFFFF, "frame in progress");
    wait_sensor_idle();
    play(first + 1);
    wait_output(20_000.0, "spi");
    #(2000.0);
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "idle");
    check_counts(0, 1'b0, "spi");
  endtask

  //--------------------------------------------------------------------------
  // Settings from the first pixel of a frame

  task automatic run_settings();
    int first;

    first = load_case("settings_32x10", 32, 10, 5);
    counts_baseline();

    // Written during the input of frame 0
    fork
      play(first);
    join_none
    wait_line(0, 4);
    write_settings(8'h1B, 16'd300, 16'd3);
    wait_sensor_idle();
    check_settings(8'h1B, 16'd300, 16'd3, "written in frame 0");

    // Written during the flush of frame 1
    fork
      play(first + 1);
    join_none
    wait_line(1, 10);
    write_settings(8'h55, 16'd0, 16'd0);
    wait_sensor_idle();

    // Written in the blanking after frame 2 has left
    play(first + 2, 14);
    spi_expect(EPS_COLOR, 16'h0000, 16'hFFFF, "eps 0");
    spi_expect(EPS_ANGLE, 16'h0000, 16'hFFFF, "eps 0");
    write_settings(8'h36, 16'd64, 16'd16);

    // Written during the input of frame 3
    fork
      play(first + 3);
    join_none
    wait_line(3, 2);
    write_settings(8'hE4, 16'hFFFF, 16'hFFFF);
    wait_sensor_idle();
    play(first + 4);
    wait_output(20_000.0, "settings");
    check_counts(0, 1'b0, "settings");
  endtask

  //--------------------------------------------------------------------------
  // Frame edges: each width and height residue, step edges, long and short lines

  function automatic void shape_padded();
    u_sensor.shape_line(2, 20);
    u_sensor.shape_line(5, 1);
    u_sensor.shape_line(7, 23);
  endfunction

  task automatic run_edges();
    int frames[10];
    int step_frames;
    int padded;
    int long_frame;
    int tall_frame;
    int wide_frame;

    frames[0] = load_case("edge_16x8", 16, 8, 1);
    frames[1] = load_case("edge_17x9", 17, 9, 1);
    frames[2] = load_case("edge_18x10", 18, 10, 1);
    frames[3] = load_case("edge_19x11", 19, 11, 1);
    frames[4] = load_case("vstep_16x11", 16, 11, 1);
    frames[5] = load_case("hstep_17x10", 17, 10, 1);
    frames[6] = load_case("vstep_18x9", 18, 9, 1);
    frames[7] = load_case("hstep_19x8", 19, 8, 1);
    step_frames = load_case("steps_64x12", 64, 12, 2);
    padded = load_case("padded_24x8", 24, 8, 1);
    long_frame = load_case("long_20x8", 20, 8, 1);
    tall_frame = load_case("tall_16x67", 16, 67, 1);
    wide_frame = load_case("wide_640x8", 640, 8, 1);
    counts_baseline();

    for (int k = 0; k < 8; k++) play(frames[k]);
    play(step_frames);
    play(step_frames + 1);
    play(tall_frame);

    // Lines longer than the first are cut at its width
    note("long lines");
    u_sensor.shape_line(1, 25);
    u_sensor.shape_line(4, 21);
    u_sensor.shape_line(7, 40);
    play(long_frame);
    wait_output(20_000.0, "long lines");
    check_counts(0, 1'b0, "long lines");

    // A first line past 640 pixels sets W to 640
    note("first line of 650 pixels");
    u_sensor.shape_line(0, 650);
    u_sensor.shape_line(3, 700);
    play(wide_frame);
    wait_output(20_000.0, "first line past 640");
    check_counts(0, 1'b0, "first line past 640");

    // Lines cut short are completed with zeros, first with the line time kept
    note("short lines, line time kept");
    u_sensor.keep_line_time = 1'b1;
    shape_padded();
    play(padded);
    wait_output(20_000.0, "short lines");
    check_counts(0, 1'b0, "short lines, line time kept");

    // Then with one PCLK of blanking after each, which breaks the line time the sensor port asks for:
    // the FIFO must count its overflows and the frame must still end, though its values are not defined
    note("short lines, one PCLK of blanking");
    counts_baseline();
    shape_padded();
    u_sensor.send_frame(plan(padded, 1'b0), 7);
    wait_output(20_000.0, "short lines, one PCLK of blanking");
    check_counts(0, 1'b1, "short lines, one PCLK of blanking");

    // Check that the next frame is exact again
    counts_baseline();
    play(frames[0]);
    wait_output(20_000.0, "frame after the overflow");
    check_counts(0, 1'b0, "frame after the overflow");
  endtask

  //--------------------------------------------------------------------------
  // Short lines at 18 MHz with exactly seven blank lines

  task automatic run_short();
    int wide;
    int narrow;

    wide = load_case("short_480x8", 480, 8, 2);
    narrow = load_case("short_16x8", 16, 8, 2);
    counts_baseline();
    play(wide);
    play(wide + 1);
    play(narrow);
    play(narrow + 1);

    // The slowest sensor in this run, 6 MHz
    u_sensor.set_rate_mhz(6.0);
    play(narrow);
    u_sensor.set_rate_mhz(18.0);
    wait_output(20_000.0, "short lines");
    check_counts(0, 1'b0, "short lines");
  endtask

  //--------------------------------------------------------------------------
  // Frames back to back, and frames that start during the flush

  task automatic run_drop();
    int first;
    int narrow;
    int sent;
    int drops;

    first = load_case("drop_64x10", 64, 10, 3);
    narrow = load_case("edge_16x8", 16, 8, 1);
    counts_baseline();

    // Different content back to back, the second followed by one blank line only
    play(first);
    play(first + 1, 1);

    // This frame starts during the flush and is dropped whole
    note("frame during the flush");
    sent = new_sent_frame(narrow);
    fork
      u_sensor.send_frame(sent, 30);
    join_none
    wait_output(40_000.0, "first drop");
    check_counts(1, 1'b0, "first drop");
    wait_sensor_idle();
    play(first + 2, 4);

    // Dropped again, four lines into the flush
    sent = new_sent_frame(first);
    u_sensor.send_frame(sent, 7);
    play(first + 1);
    wait_output(20_000.0, "drop");
    check_counts(2, 1'b0, "drop");

    // Narrow frames with one blank line, each followed by a frame that starts in its flush,
    // until the dropped count has passed bit 3 and wrapped
    note("dropped count past its width");
    drops = 2;
    while (drops < 17) begin
      play(narrow, 1);
      u_sensor.send_frame(new_sent_frame(narrow), 2);
      drops++;
      wait_output(20_000.0, "repeated drops");
      check_counts(drops, 1'b0, $sformatf("drop %0d", drops));
    end
  endtask

  //--------------------------------------------------------------------------
  // PIPE_RST and RST_N at each CLK cycle over the last slots of a frame

  // Wait for the last row of a sent frame to reach the port, and give the OCLK edge
  // of its last pixel, six CLK cycles a pixel later
  task automatic last_pixel_time(int sent, output realtime when);
    int source;
    source = sent_case[sent];
    wait (u_monitor.row_sent == sent && u_monitor.row_started == frame_height[source] - 1);
    when = u_monitor.row_start_time + 6.0 * real'(frame_width[source] - 1) * clk_ns;
  endtask

  task automatic run_cuts();
    int frame;
    int sent;
    realtime released;
    realtime last_time;
    realtime target;

    frame = load_case("edge_16x8", 16, 8, 1);
    counts_baseline();
    play(frame);
    released = 0.0;

    // Land the write 0.4 CLK cycles into a cycle, 10 to 70 cycles ahead of the last pixel
    for (int offset = 10; offset <= 70; offset += 5) begin
      note($sformatf("PIPE_RST %0d CLK cycles before the last pixel of a frame", offset));
      sent = plan(frame, 1'b1, 1'b1);
      fork
        start_after(released, sent, 7);
      join_none
      landed = u_spi.writes_landed;
      u_spi.hold_last_edge = 1'b1;
      fork
        spi_write(CONTROL, PIPE_RST);
      join_none
      last_pixel_time(sent, last_time);
      u_spi.last_edge_time = last_time - (real'(offset) - 0.4) * clk_ns;
      wait (u_spi.writes_landed != landed);
      u_monitor.cut_frame(sent);
      wait_sensor_idle();
      spi_write(CONTROL, 16'h0000);
      released = u_spi.last_write;
    end
    start_after(released, plan(frame), 7);
    wait_output(20_000.0, "pipeline resets");
    check_counts(0, 1'b0, "pipeline resets at the end of a frame");

    // Likewise RST_N; COUNTS must read 0 during the next frame
    for (int offset = 10; offset <= 70; offset += 5) begin
      note($sformatf("RST_N %0d CLK cycles before the last pixel of a frame", offset));
      sent = plan(frame, 1'b1, 1'b1);
      fork
        start_after(released, sent, 7);
      join_none
      if (offset > 10) begin
        wait_line(sent, 1);
        check_counts(0, 1'b0, "frame after RST_N");
      end
      last_pixel_time(sent, last_time);
      target = last_time - (real'(offset) - 0.4) * clk_ns;
      #(target - $realtime);
      u_monitor.cut_frame(sent);
      set_quiet(1'b1);
      rst_n = 1'b0;
      #(200.0);
      release_rst_n();
      released = rst_rise;
      counts_base = '0;
      frames_base = u_monitor.frames_received;
      wait_sensor_idle();
    end
    start_after(released, plan(frame), 7);
    wait_output(20_000.0, "RST_N");
    check_counts(0, 1'b0, "RST_N at the end of a frame");
  endtask

  //--------------------------------------------------------------------------
  // Reset release and relock on each CLK edge of a CLK40 period

  task automatic run_window();
    int frame;
    realtime edge_time;

    frame = load_case("edge_16x8", 16, 8, 1);
    play(frame);

    for (int phase = 0; phase < 3; phase++) begin
      note($sformatf("RST_N released on CLK edge %0d of the CLK40 period", phase));
      @(posedge oclk);
      edge_time = $realtime;
      set_quiet(1'b1);
      rst_n = 1'b0;
      #(edge_time + 20.0 * 25.0 + phase * clk_ns + 2.0 - $realtime);
      release_rst_n();
      start_after(rst_rise, plan(frame), 7);
      wait_output(20_000.0, "window");
      spi_expect(STATUS, 16'h0001, 16'hFFFF, "after RST_N release");
    end

    for (int phase = 0; phase < 3; phase++) begin
      note($sformatf("relock %0d CLK cycles after the request clears", 64 + phase));
      @(posedge oclk);
      #(2.0);
      lose_lock(20.0 * 25.0, 64 + phase);
      start_after(lock_time, plan(frame), 7);
      wait_output(20_000.0, "window");
      spi_expect(STATUS, 16'h0001, 16'hFFFF, "after relock");
    end
    wait_output(20_000.0, "window");
  endtask

  //--------------------------------------------------------------------------
  // Scan mode: the east pins, shift and capture in mid-frame, and the resets taken straight from RST_N

  realtime pclk_fall = 0.0;

  always @(negedge pclk) pclk_fall = $realtime;

  // Shift cycles that a zero flush allows for the longest chain, with a margin over its 917 flops
  localparam int CHAIN_LIMIT = 1200;

  // OCLK, OVALID, OSYNC and OQ[17:10] must not move while the test multiplexers select 0
  bit scan_watch = 1'b0;

  always @(oclk or ovalid or osync or oq[17:10]) begin
    if (scan_watch) begin
      fail($sformatf("scan mode: OCLK %b OVALID %b OSYNC %b OQ[17:10] %02h moved", oclk, ovalid, osync, oq[17:10]));
    end
  end

  task automatic enter_test_mode();
    @(negedge refclk);
    #(0.3 * refclk_ns);
    test_mode = 1'b1;
    #(1.0);
    scan_watch = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge refclk);
    #(0.3 * refclk_ns);
    scan_watch = 1'b0;
    test_mode = 1'b0;
  endtask

  // One REFCLK cycle of scan: SCAN_EN and D change 10 ns after the rising edge and the pins
  // are strobed 40 ns after it. OQ[9:0] is judged only where the chains must hold zeros,
  // because the RTL and the synthesized netlist tie the scan outputs low, and MISO only
  // while its flop is held in reset.
  task automatic scan_cycle(bit enable, logic [9:0] data, bit chains_zero, bit miso_zero, string what);
    @(posedge refclk);
    #(0.2 * refclk_ns);
    scan_en = enable;
    u_sensor.drive(u_sensor.fv, u_sensor.lv, data);
    #(0.6 * refclk_ns);
    if ({oclk, ovalid, osync, oq[17:10]} !== '0) begin
      fail($sformatf("%s: OCLK %b OVALID %b OSYNC %b OQ[17:10] %02h", what, oclk, ovalid, osync, oq[17:10]));
    end
    if (chains_zero && oq[9:0] !== '0) fail($sformatf("%s: OQ[9:0] %03h, expected 0", what, oq[9:0]));
    if (miso_zero && miso !== 1'b0) fail($sformatf("%s: MISO %b, expected 0", what, miso));
  endtask

  task automatic run_scan();
    int frame;
    int cut;
    int after;
    int sent;
    int base;

    frame = load_case("edge_16x8", 16, 8, 1);
    cut = load_case("random_32x12", 32, 12, 1);
    after = load_case("polar_64x16", 64, 16, 2);
    play(frame);
    wait_output(20_000.0, "before scan mode");

    // With SCAN_EN at 0, RST_N high and then low
    note("scan mode at the pins");
    set_quiet(1'b1);
    u_spi.checking = 1'b0;
    enter_test_mode();
    for (int k = 0; k < 60; k++) begin
      rst_n = !(k >= 20 && k < 40);
      scan_cycle(1'b0, d, k >= 22 && k < 40, k >= 21 && k < 40, "scan mode, SCAN_EN 0");
    end

    // Leave scan mode under RST_N and run a frame
    rst_n = 1'b0;
    #(500.0);
    leave_test_mode();
    #(500.0);
    release_rst_n();
    u_spi.checking = 1'b1;
    check_reset_values("after scan mode");
    play(frame);
    wait_output(20_000.0, "after scan mode");
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "after scan mode");

    // Enter scan mode while a lock loss holds the core and the FIFO write side, with the first
    // pixel of a frame on the first REFCLK edge. Resets then come straight from RST_N, so the
    // frame must be taken. The lock returns during the two REFCLK edges spent in scan mode, and
    // the frame goes on at PCLK from its third pixel.
    note("scan mode entered during a lock loss, with a frame starting");
    counts_baseline();
    set_quiet(1'b1);
    pll_control_pkg::relock_cycles = 4;
    pll_control_pkg::unlock_request = 1'b1;
    #(1000.0);

    // Switch 15 ns after a falling REFCLK edge, where PCLK is low now and 100 ns later
    do begin
      @(negedge refclk);
      #(15.0);
    end while (pclk !== 1'b0 || $realtime - pclk_fall < 14.0 || $realtime - pclk_fall > 24.0);
    sent = plan(frame);
    base = frame_raw[frame];
    u_spi.checking = 1'b0;
    test_mode = 1'b1;
    #(1.0);
    scan_watch = 1'b1;
    pll_control_pkg::unlock_request = 1'b0;
    #(2.0);
    u_sensor.drive(1'b1, 1'b1, raw_pixels[base][9:0]);
    @(posedge refclk);
    capture_time[sent_time[sent]] = $realtime;
    #(5.0);
    u_sensor.drive(1'b1, 1'b1, raw_pixels[base + 1][9:0]);
    u_sensor.skip_pixels = 2;
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    @(posedge refclk);
    capture_time[sent_time[sent] + 1] = $realtime;
    @(negedge refclk);
    #(15.0);
    if (pclk !== 1'b0) fail("PCLK high when leaving scan mode");
    scan_watch = 1'b0;
    test_mode = 1'b0;
    #(2000.0);
    set_quiet(1'b0);
    u_spi.checking = 1'b1;
    wait_output(30_000.0, "frame begun in scan mode");
    check_counts(0, 1'b0, "frame begun in scan mode");
    spi_expect(STATUS, 16'h0001, 16'h0003, "frame begun in scan mode");
    pll_control_pkg::relock_cycles = 64;

    // STATUS[2] may have seen CLK40 equal to CLK in scan mode; RST_N clears it
    set_quiet(1'b1);
    rst_n = 1'b0;
    #(1000.0);
    release_rst_n();
    check_reset_values("after the scan mode runs");
    play(frame);
    wait_output(20_000.0, "after the scan mode runs");

    // Stop PCLK in the middle of line 7 of a frame, so that REFCLK is the only clock
    note("scan shift and capture in mid-frame");
    sent = plan(cut, 1'b1, 1'b1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 7, 12);
    u_monitor.cut_frame(sent);
    set_quiet(1'b1);
    u_spi.checking = 1'b0;
    u_sensor.stopped = 1'b1;
    wait (pclk == 1'b0);
    if (u_monitor.row_sent == sent) note($sformatf("output of frame %0d is at row %0d", sent, u_monitor.row_started));
    enter_test_mode();

    // Capture, then shift random data with a capture every 40 cycles and one of two cycles
    for (int k = 0; k < 4; k++) scan_cycle(1'b0, 10'($urandom), 1'b0, 1'b0, "capture before shift");
    for (int k = 0; k < 240; k++) begin
      scan_cycle(k % 40 != 39 && k != 100 && k != 101, 10'($urandom), 1'b0, 1'b0, "shift and capture");
    end

    // Flush every chain with zeros; OQ[9:0] must then read 0 in the RTL and in both netlists
    for (int k = 0; k < CHAIN_LIMIT + 40; k++) scan_cycle(1'b1, '0, k >= CHAIN_LIMIT, 1'b0, "zero flush");

    // RST_N in scan mode holds the last flop of each chain and the MISO flop at 0. Each chain
    // may end on a lockup latch, which passes that 0 within a REFCLK cycle.
    rst_n = 1'b0;
    for (int k = 0; k < 8; k++) scan_cycle(k < 4, 10'($urandom), k >= 2, k >= 1, "RST_N in scan mode");

    // Return to mode func under RST_N, with PCLK running again before the release
    leave_test_mode();
    u_sensor.stopped = 1'b0;
    #(1000.0);
    release_rst_n();
    counts_base = '0;
    frames_base = u_monitor.frames_received;
    if (u_sensor.sending != sent || u_sensor.line >= frame_height[cut]) fail("the frame cut by scan mode ended before RST_N rose");
    u_spi.checking = 1'b1;
    wait_lock("after scan shift");
    check_reset_values("after scan shift");

    // The rest of the cut frame is ignored, and the next frame is exact
    wait_sensor_idle();
    play(after);
    wait_output(30_000.0, "after scan shift");
    check_counts(0, 1'b0, "after scan shift");
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "after scan shift");
  endtask

  //--------------------------------------------------------------------------
  // PLL_CFG writes with a feedback divider other than 6, which the chip refuses

  // OCLK stops while the PLL is unlocked, so a gap in it shows a lock loss between STATUS reads
  bit lock_watch = 1'b0;

  task automatic watch_lock();
    lock_watch = 1'b1;
    while (lock_watch) begin
      #(25.0);
      if (lock_watch && $realtime - u_monitor.last_edge > 25.0) begin
        fail($sformatf("OCLK stopped at %0.1f ns: the PLL lost lock", u_monitor.last_edge));
        lock_watch = 1'b0;
      end
    end
  endtask

  task automatic refused_write(logic [15:0] value, logic [15:0] kept, string what);
    spi_write(PLL_CFG, value);
    spi_expect(PLL_CFG, kept, 16'hFFFF, what);
    spi_expect(STATUS, 16'h0001, 16'h0001, what);
  endtask

  task automatic run_pll_guard();
    int frame;
    int sent;
    int frames_done;
    logic [7:0] dividers[9];

    frame = load_case("spi_16x8", 16, 8, 2);

    // Divider 7 in the first SPI frame after RST_N rises
    note("PLL_CFG divider 7 in the first SPI frame after RST_N");
    set_quiet(1'b1);
    rst_n = 1'b0;
    #(2000.0);
    frames_done = u_spi.frames;
    release_rst_n();
    fork
      spi_write(PLL_CFG, 16'h0F07);
    join_none
    wait (u_monitor.edges_awake > 2);
    fork
      watch_lock();
    join_none
    wait (u_spi.frames != frames_done);
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider 7 after RST_N");
    check_reset_values("divider 7 after RST_N");
    counts_baseline();
    play(frame);
    wait_output(20_000.0, "divider 7 after RST_N");

    // Divider 0 while a frame is received and processed
    note("PLL_CFG divider 0 in mid-frame");
    sent = plan(frame + 1);
    fork
      u_sensor.send_frame(sent, 7);
    join_none
    wait_line(sent, 5);
    spi_write(PLL_CFG, 16'h0000);
    if (u_sensor.sending != sent) fail("divider 0 landed after the frame");
    note($sformatf("divider 0 landed on input line %0d, output row %0d", u_sensor.line,
                   u_monitor.row_sent == sent ? u_monitor.row_started : -1));
    spi_expect(STATUS, 16'h0003, 16'h0003, "divider 0 in mid-frame");
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider 0 in mid-frame");
    wait_sensor_idle();
    play(frame);
    wait_output(20_000.0, "divider 0 in mid-frame");

    // Each divider one bit away from 6, and the complement of 6
    note("PLL_CFG dividers one bit away from 6");
    dividers = '{8'h07, 8'h04, 8'h02, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h86, 8'hF9};
    for (int k = 0; k < 9; k++) begin
      refused_write({4'(k), 4'(15 - k), dividers[k]}, 16'h0406, $sformatf("divider %02h", dividers[k]));
    end

    // A new charge-pump setting with divider 6 is taken, and a refused write keeps it
    note("PLL_CFG charge-pump setting 5");
    spi_write(PLL_CFG, 16'h0506);
    spi_expect(PLL_CFG, 16'h0506, 16'hFFFF, "charge pump 5");
    spi_expect(STATUS, 16'h0001, 16'h0001, "charge pump 5");
    refused_write(16'h0407, 16'h0506, "divider 7 after charge pump 5");
    play(frame + 1);
    wait_output(20_000.0, "charge pump 5");
    spi_write(PLL_CFG, 16'h0406);
    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "charge pump 4");

    note("ID of the revision");
    spi_expect(ID, CHIP_ID, 16'hFFFF, "revision");
    spi_expect(STATUS, 16'h0001, 16'hFFFF, "end of PLL_CFG writes");
    lock_watch = 1'b0;
    check_counts(0, 1'b0, "pll_guard");
  endtask

  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    case (test)
      "workload": watchdog_ns = 2.5e6;
      "short": watchdog_ns = 1.5e6;
      "edges": watchdog_ns = 2.0e6;
      default: watchdog_ns = 1.0e6;
    endcase
    note($sformatf("run %s, REFCLK %0.3f ns, CLK %0.4f ns", test, refclk_ns, clk_ns));
    power_up();
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "fifo": run_fifo();
      "spi": run_spi();
      "settings": run_settings();
      "edges": run_edges();
      "short": run_short();
      "drop": run_drop();
      "cuts": run_cuts();
      "scan": run_scan();
      "window": run_window();
      "pll_guard": run_pll_guard();
      default: fail($sformatf("no run named %s", test));
    endcase
    if (u_monitor.expected_count == 0 && test != "spi") fail("run expected no frame");
    finish_run();
  end

endmodule
