// Core logic of the chip

module baotou_core (
  input  logic        pclk,
  input  logic        lv,
  input  logic        fv,
  input  logic [9:0]  d,
  input  logic        pll_clk,
  input  logic        pll_clk40,
  input  logic        pll_lock,
  output logic [11:0] pll_cfg,
  input  logic        refclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        oclk,
  output logic        ovalid,
  output logic        osync,
  output logic [17:0] oq
);

  logic        clk;
  logic        clk40;
  logic        pclk_root;
  logic        sclk_root;
  logic        clk_core_rst_n;
  logic        clk_port_rst_n;
  logic        clk_count_rst_n;
  logic        clk40_rst_n;
  logic        pclk_rx_rst_n;
  logic        pclk_fifo_rst_n;
  logic        pclk_count_rst_n;
  logic        sclk_reg_rst_n;
  logic        sclk_frame_rst_n;
  logic        pipe_rst;
  logic        rx_rst;
  logic        rx_push;
  logic [11:0] rx_word;
  logic [3:0]  overflow_gray;
  logic        fifo_valid;
  logic [11:0] fifo_word;
  logic        fifo_pop;
  logic [7:0]  angle_order;
  logic [15:0] eps_color;
  logic [15:0] eps_angle;
  logic        pixel_valid;
  logic [71:0] pixel;
  logic        row_start;
  logic        frame_start;
  logic        frame_active;
  logic        frame_done;
  logic        frame_dropped;
  logic        phase_mismatch;
  logic [9:0]  scan_out;
  logic        spi_write;
  logic [6:0]  spi_write_address;
  logic [15:0] spi_write_data;
  logic [6:0]  spi_read_address;
  logic [15:0] spi_read_data;

  // Clocks and resets
  clock_reset u_clkrst (
    .pll_clk          (pll_clk),
    .pll_clk40        (pll_clk40),
    .pll_lock         (pll_lock),
    .pclk_pad         (pclk),
    .sclk_pad         (sclk),
    .refclk           (refclk),
    .rst_n            (rst_n),
    .cs_n             (cs_n),
    .test_mode        (test_mode),
    .pipe_rst         (pipe_rst),
    .rx_rst           (rx_rst),
    .clk              (clk),
    .clk40            (clk40),
    .pclk             (pclk_root),
    .sclk             (sclk_root),
    .clk_core_rst_n   (clk_core_rst_n),
    .clk_port_rst_n   (clk_port_rst_n),
    .clk_count_rst_n  (clk_count_rst_n),
    .clk40_rst_n      (clk40_rst_n),
    .pclk_rx_rst_n    (pclk_rx_rst_n),
    .pclk_fifo_rst_n  (pclk_fifo_rst_n),
    .pclk_count_rst_n (pclk_count_rst_n),
    .sclk_reg_rst_n   (sclk_reg_rst_n),
    .sclk_frame_rst_n (sclk_frame_rst_n)
  );

  // Sensor receiver and FIFO
  sensor_rx u_rx (
    .pclk  (pclk_root),
    .rst_n (pclk_rx_rst_n),
    .lv    (lv),
    .fv    (fv),
    .d     (d),
    .push  (rx_push),
    .word  (rx_word)
  );

  pixel_fifo u_rxfifo (
    .write_clk     (pclk_root),
    .write_rst_n   (pclk_fifo_rst_n),
    .count_rst_n   (pclk_count_rst_n),
    .push          (rx_push),
    .push_word     (rx_word),
    .overflow_gray (overflow_gray),
    .read_clk      (clk),
    .read_rst_n    (clk_core_rst_n),
    .read_valid    (fifo_valid),
    .read_word     (fifo_word),
    .pop           (fifo_pop)
  );

  // Processing
  isp_core u_isp (
    .clk             (clk),
    .rst_n           (clk_core_rst_n),
    .scan_enable     (scan_en),
    .in_valid        (fifo_valid),
    .in_data         (fifo_word),
    .in_ready        (fifo_pop),
    .angle_order     (angle_order),
    .eps_color       (eps_color),
    .eps_angle       (eps_angle),
    .out_valid       (pixel_valid),
    .out_pixel       (pixel),
    .out_row_start   (row_start),
    .out_frame_start (frame_start),
    .frame_active    (frame_active),
    .frame_done      (frame_done),
    .frame_dropped   (frame_dropped)
  );

  // Output port
  scan_tap u_scan_tap (
    .scan_out (scan_out)
  );

  out_port u_out (
    .clk            (clk),
    .clk40          (clk40),
    .rst_n          (clk_port_rst_n),
    .clk40_rst_n    (clk40_rst_n),
    .core_rst_n     (clk_core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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

  // SPI and registers
  spi_slave u_spi (
    .sclk          (sclk_root),
    .frame_rst_n   (sclk_frame_rst_n),
    .mosi          (mosi),
    .miso          (miso),
    .write         (spi_write),
    .write_address (spi_write_address),
    .write_data    (spi_write_data),
    .read_address  (spi_read_address),
    .read_data     (spi_read_data)
  );

  reg_file u_regs (
    .sclk               (sclk_root),
    .sclk_rst_n         (sclk_reg_rst_n),
    .write              (spi_write),
    .write_address      (spi_write_address),
    .write_data         (spi_write_data),
    .read_address       (spi_read_address),
    .read_data          (spi_read_data),
    .pipe_rst           (pipe_rst),
    .rx_rst             (rx_rst),
    .pll_cfg            (pll_cfg),
    .clk                (clk),
    .clk_core_rst_n     (clk_core_rst_n),
    .scan_enable        (scan_en),
    .clk_count_rst_n    (clk_count_rst_n),
    .angle_order_shadow (angle_order),
    .eps_color_shadow   (eps_color),
    .eps_angle_shadow   (eps_angle),
    .frame_done         (frame_done),
    .frame_dropped      (frame_dropped),
    .frame_active       (frame_active),
    .phase_mismatch     (phase_mismatch),
    .pll_lock           (pll_lock),
    .overflow_gray      (overflow_gray)
  );

endmodule
