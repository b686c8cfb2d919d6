// Receive FIFO from PCLK to CLK

module pixel_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 12
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             count_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic [3:0]       overflow_gray,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word,
  input  logic             pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      write_bin;
  logic [AW:0]      write_gray;
  logic [AW:0]      write_bin_next;
  logic [AW:0]      read_bin;
  logic [AW:0]      read_gray;
  logic [AW:0]      read_bin_next;
  logic [AW:0]      read_gray_synced;
  logic [AW:0]      write_gray_synced;
  logic             armed;
  logic             frame_first;
  logic             accept;
  logic             full;
  logic             store;
  logic             overflow;
  logic             take;

  // Write side
  assign frame_first = push_word[WIDTH-1 -: 2] == 2'd2;
  assign accept = push & (armed | frame_first);
  assign full = write_gray == {~read_gray_synced[AW -: 2], read_gray_synced[AW-2:0]};
  assign store = accept & ~full;
  assign overflow = accept & full;
  assign write_bin_next = write_bin + 1'b1;

  // Take nothing until a frame starts after both sides have left reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      armed <= 1'b0;
    end else if (push & frame_first) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (store) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (store) begin
      storage[write_bin[AW-1:0]] <= push_word;
    end
  end

  sync_2ff #(
    .WIDTH (AW + 1)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_rst_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  gray_counter #(
    .WIDTH (4)
  ) u_overflow_count (
    .clk       (write_clk),
    .rst_n     (count_rst_n),
    .increment (overflow),
    .gray      (overflow_gray)
  );

  // Read side
  assign read_valid = read_gray != write_gray_synced;
  assign read_word = storage[read_bin[AW-1:0]];
  assign take = pop & read_valid;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (AW + 1)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .reset_n (read_rst_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

endmodule
