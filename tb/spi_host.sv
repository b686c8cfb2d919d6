// SPI host, mode 0

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import bench_pkg::*;

  // 10 MHz; CS_N falls 55 ns before the first rising edge, the 45 ns input delay before it
  realtime half_period = 50.0;
  realtime select_setup = 55.0;
  realtime select_high = 100.0;

  // With hold_last_edge set, SCLK stays low before the 24th rising edge until a test
  // sets last_edge_time, so that a write can land at a chosen CLK cycle
  bit hold_last_edge = 1'b0;
  realtime last_edge_time = 0.0;

  bit checking = 1'b0;
  realtime select_rise = -1.0e6;
  realtime last_fall = -1.0e6;
  realtime last_write = 0.0;
  int writes_landed = 0;
  int frames = 0;
  int miso_faults = 0;

  // CS_N starts low; the testbench raises it with the first fall of RST_N
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
  end

  // Check that MISO moves only within 20 ns of a falling edge, and rests at 0 while CS_N is high
  always @(miso) begin
    if (checking) begin
      if (!cs_n && $realtime - last_fall > 20.0) begin
        miso_faults++;
        fail($sformatf("MISO changed %0.1f ns after the last falling edge of SCLK", $realtime - last_fall));
      end
      if (cs_n && $realtime - select_rise > 20.0) begin
        miso_faults++;
        fail("MISO changed while CS_N was high");
      end
    end
  end

  // One frame of the given number of rising edges (24 for a whole frame)
  task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] data,
                          output logic [15:0] read_data, input int edges = 24);
    logic [23:0] frame;
    logic [39:0] seen;

    frame = {write, address, data};
    seen = '0;
    if ($realtime - select_rise < select_high) #(select_high - ($realtime - select_rise));
    if (checking && miso !== 1'b0) fail("MISO not 0 before the frame");

    cs_n = 1'b0;
    mosi = frame[23];
    #(select_setup);
    for (int i = 0; i < edges; i++) begin
      if (i == 23 && hold_last_edge) begin
        wait (last_edge_time > 0.0);
        if (last_edge_time > $realtime) #(last_edge_time - $realtime);
        hold_last_edge = 1'b0;
        last_edge_time = 0.0;
      end
      if (i < 40) seen[i] = miso;
      sclk = 1'b1;
      if (i == 23 && write) begin
        last_write = $realtime;
        writes_landed++;
      end
      #(half_period);
      sclk = 1'b0;
      last_fall = $realtime;
      mosi = (i < 23) ? frame[22 - i] : 1'b0;
      #(half_period);
    end
    if (checking && edges >= 24 && miso !== 1'b0) fail("MISO not 0 after the data bits");
    cs_n = 1'b1;
    select_rise = $realtime;
    frames++;

    // Bit 15 is sampled on the 9th rising edge
    for (int k = 0; k < 16; k++) begin
      read_data[15 - k] = seen[8 + k];
    end
    if (checking) begin
      for (int i = 0; i < edges && i < 40; i++) begin
        if (seen[i] !== 1'b0 && (i < 8 || i >= 24 || write)) begin
          fail($sformatf("MISO high at rising edge %0d of a %s frame to 0x%02h", i + 1,
                         write ? "write" : "read", address));
          break;
        end
      end
    end
  endtask

endmodule
