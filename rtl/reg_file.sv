// Configuration and status registers

module reg_file (
  input  logic        sclk,
  input  logic        sclk_rst_n,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,
  output logic        pipe_rst,
  output logic        rx_rst,
  output logic [11:0] pll_cfg,
  input  logic        clk,
  input  logic        clk_core_rst_n,
  input  logic        scan_enable,
  input  logic        clk_count_rst_n,
  output logic [7:0]  angle_order_shadow,
  output logic [15:0] eps_color_shadow,
  output logic [15:0] eps_angle_shadow,
  input  logic        frame_done,
  input  logic        frame_dropped,
  input  logic        frame_active,
  input  logic        phase_mismatch,
  input  logic        pll_lock,
  input  logic [3:0]  overflow_gray
);

  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrControl = 7'h01;
  localparam logic [6:0] AddrAngleOrder = 7'h02;
  localparam logic [6:0] AddrEpsColor = 7'h03;
  localparam logic [6:0] AddrEpsAngle = 7'h04;
  localparam logic [6:0] AddrPllCfg = 7'h05;
  localparam logic [6:0] AddrStatus = 7'h06;
  localparam logic [6:0] AddrCounts = 7'h07;

  localparam logic [15:0] ChipId = 16'hB702;
  localparam logic [7:0] AngleOrderReset = 8'h36;
  localparam logic [15:0] EpsColorReset = 16'h0040;
  localparam logic [15:0] EpsAngleReset = 16'h0010;
  localparam logic [11:0] PllCfgReset = 12'h406;
  localparam logic [7:0] PllDivider = 8'd6;

  logic [7:0]  angle_order;
  logic [15:0] eps_color;
  logic [15:0] eps_angle;
  logic        settings_toggle;
  logic        settings_write;
  logic        toggle_synced;
  logic        toggle_seen;
  logic [1:0]  warm_up;
  logic        load;
  logic [7:0]  sent_gray;
  logic [3:0]  dropped_gray;
  logic [7:0]  sent_gray_synced;
  logic [3:0]  dropped_gray_synced;
  logic [3:0]  overflow_gray_synced;
  logic [2:0]  status_synced;
  logic [7:0]  sent_count;
  logic [3:0]  dropped_count;
  logic [3:0]  overflow_count;

  // SCLK-domain registers
  assign settings_write = write & (write_address inside {AddrAngleOrder, AddrEpsColor, AddrEpsAngle});

  always_ff @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      pipe_rst <= 1'b0;
      rx_rst <= 1'b0;
      angle_order <= AngleOrderReset;
      eps_color <= EpsColorReset;
      eps_angle <= EpsAngleReset;
      pll_cfg <= PllCfgReset;
      settings_toggle <= 1'b0;
    end else begin
      if (write & (write_address == AddrControl)) begin
        pipe_rst <= write_data[0];
        rx_rst <= write_data[1];
      end
      if (write & (write_address == AddrAngleOrder)) begin
        angle_order <= write_data[7:0];
      end
      if (write & (write_address == AddrEpsColor)) begin
        eps_color <= write_data;
      end
      if (write & (write_address == AddrEpsAngle)) begin
        eps_angle <= write_data;
      end
      // Refuse a feedback divider on which the PLL cannot lock
      if (write & (write_address == AddrPllCfg) & (write_data[7:0] == PllDivider)) begin
        pll_cfg <= write_data[11:0];
      end
      if (settings_write) begin
        settings_toggle <= ~settings_toggle;
      end
    end
  end

  // Shadow copies in the CLK domain. After every release of the pipeline
  // reset, the first copy waits until the toggle synchronizer has been clocked
  // twice, and is taken then whatever the toggle, since a toggle may have
  // been missed while the domain was held. That copy also takes the
  // synchronized toggle as seen, so a write that it catches half way still
  // reads as a change and is copied again.
  sync_2ff u_toggle_sync (
    .clk     (clk),
    .reset_n (clk_core_rst_n),
    .d       (settings_toggle),
    .q       (toggle_synced)
  );

  assign load = (warm_up == 2'd2) | ((warm_up == 2'd3) & (toggle_synced ^ toggle_seen));

  always_ff @(posedge clk or negedge clk_core_rst_n) begin
    if (!clk_core_rst_n) begin
      warm_up <= 2'd0;
      toggle_seen <= 1'b0;
    end else begin
      if (warm_up != 2'd3) begin
        warm_up <= warm_up + 2'd1;
      end
      toggle_seen <= toggle_synced;
    end
  end

  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge clk_core_rst_n) begin
    if (!clk_core_rst_n) begin
      angle_order_shadow <= AngleOrderReset;
      eps_color_shadow <= EpsColorReset;
      eps_angle_shadow <= EpsAngleReset;
    end else begin
      angle_order_shadow <= angle_order;
      eps_color_shadow <= eps_color;
      eps_angle_shadow <= eps_angle;
    end
  end

  // Event counters, cleared by RST_N alone
  gray_counter #(
    .WIDTH (8)
  ) u_sent_count (
    .clk       (clk),
    .rst_n     (clk_count_rst_n),
    .increment (frame_done),
    .gray      (sent_gray)
  );

  gray_counter #(
    .WIDTH (4)
  ) u_dropped_count (
    .clk       (clk),
    .rst_n     (clk_count_rst_n),
    .increment (frame_dropped),
    .gray      (dropped_gray)
  );

  // Status into the SCLK domain
  sync_2ff #(
    .WIDTH (8)
  ) u_sent_sync (
    .clk     (sclk),
    .reset_n (sclk_rst_n),
    .d       (sent_gray),
    .q       (sent_gray_synced)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_dropped_sync (
    .clk     (sclk),
    .reset_n (sclk_rst_n),
    .d       (dropped_gray),
    .q       (dropped_gray_synced)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_overflow_sync (
    .clk     (sclk),
    .reset_n (sclk_rst_n),
    .d       (overflow_gray),
    .q       (overflow_gray_synced)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk     (sclk),
    .reset_n (sclk_rst_n),
    .d       ({phase_mismatch, frame_active, pll_lock}),
    .q       (status_synced)
  );

  // Convert the counts back to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sent_count[i] = ^(sent_gray_synced >> i);
    end
    for (int i = 0; i < 4; i++) begin
      dropped_count[i] = ^(dropped_gray_synced >> i);
      overflow_count[i] = ^(overflow_gray_synced >> i);
    end
  end

  // Read multiplexer
  always_comb begin
    case (read_address)
      AddrId: read_data = ChipId;
      AddrControl: read_data = {14'd0, rx_rst, pipe_rst};
      AddrAngleOrder: read_data = {8'd0, angle_order};
      AddrEpsColor: read_data = eps_color;
      AddrEpsAngle: read_data = eps_angle;
      AddrPllCfg: read_data = {4'd0, pll_cfg};
      AddrStatus: read_data = {13'd0, status_synced};
      AddrCounts: read_data = {overflow_count, dropped_count, sent_count};
      default: read_data = 16'd0;
    endcase
  end

endmodule
