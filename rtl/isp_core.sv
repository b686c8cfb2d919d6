// Processing core

module isp_core #(
  parameter int ANGLE_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic [11:0] in_data,
  output logic        in_ready,
  input  logic [7:0]  angle_order,
  input  logic [15:0] eps_color,
  input  logic [15:0] eps_angle,
  output logic        out_valid,
  output logic [71:0] out_pixel,
  output logic        out_row_start,
  output logic        out_frame_start,
  output logic        frame_active,
  output logic        frame_done,
  output logic        frame_dropped
);

  logic        pop;
  logic [31:0] line_word;
  logic [63:0] sums_word;
  logic [63:0] store_word;

  assign pop = in_valid;
  assign in_ready = pop;

  line_store u_lstore (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (pop),
    .write_data (in_data),
    .read_word  (line_word)
  );

  color_sums u_csum (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (pop),
    .write_data (in_data),
    .read_word  (sums_word)
  );

  color_store u_cstore (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (pop),
    .write_data (in_data),
    .read_word  (store_word)
  );

  // Hold the outputs while the units are brought up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixel <= '0;
    end else begin
      out_pixel <= {line_word[7:0], sums_word ^ store_word};
    end
  end

  assign out_valid = 1'b0;
  assign out_row_start = 1'b0;
  assign out_frame_start = 1'b0;
  assign frame_active = 1'b0;
  assign frame_done = 1'b0;
  assign frame_dropped = 1'b0;

endmodule
