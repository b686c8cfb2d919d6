// SPI slave, mode 0, 24-bit frames

module spi_slave (
  input  logic        sclk,
  input  logic        frame_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        write,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data
);

  logic [4:0]  bit_count;
  logic [22:0] shift;
  logic        is_read;
  logic [15:0] read_shift;
  logic        sclk_n;
  logic        read_phase;

  // Count rising edges up to 24; later edges change nothing until CS_N rises
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 5'd24) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // Shift in command, address and data
  always_ff @(posedge sclk) begin
    if (bit_count < 5'd23) begin
      shift <= {shift[21:0], mosi};
    end
  end

  // Remember the direction from the first bit
  always_ff @(posedge sclk) begin
    if (bit_count == 5'd0) begin
      is_read <= ~mosi;
    end
  end

  // Write at the 24th rising edge
  assign write = (bit_count == 5'd23) & shift[22];
  assign write_address = shift[21:15];
  assign write_data = {shift[14:0], mosi};

  // Sample the register at the 8th rising edge, then shift one bit a cycle
  assign read_address = {shift[5:0], mosi};

  always_ff @(posedge sclk) begin
    if (bit_count == 5'd7) begin
      read_shift <= read_data;
    end else begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  // Drive MISO from the falling edge, 0 outside the data bits of a read
  assign read_phase = is_read & (bit_count >= 5'd8) & (bit_count <= 5'd23);

  clock_inverter u_sclk_inverter (
    .clk   (sclk),
    .clk_n (sclk_n)
  );

  always_ff @(posedge sclk_n or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_phase & read_shift[15];
    end
  end

endmodule
