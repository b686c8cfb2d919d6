// Stokes values of the three colors

module stokes #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic [7:0]             angle_order,
  input  logic [LANES-1:0]       plane_valid,
  input  logic [LANES-1:0][6:0]  plane_tag,
  input  logic [LANES-1:0][9:0]  plane_value,
  output logic                   out_valid,
  output logic [71:0]            out_pixel,
  output logic                   out_row_start,
  output logic                   out_frame_start,
  output logic                   out_last
);

  localparam int PLANES = 12;

  // Collect the twelve plane values of a pixel
  logic [PLANES-1:0]      plane_load;
  logic [PLANES-1:0]      plane_clk;
  logic [PLANES-1:0][9:0] planes;
  logic [PLANES-1:0][9:0] plane_next;

  always_comb begin
    plane_load = '0;
    plane_next = planes;
    for (int lane = 0; lane < LANES; lane++) begin
      if (plane_valid[lane] && plane_tag[lane][3:0] < 4'(PLANES)) begin
        plane_load[plane_tag[lane][3:0]] = 1'b1;
        plane_next[plane_tag[lane][3:0]] = plane_value[lane];
      end
    end
  end

  clock_gate u_plane_gate [PLANES-1:0] (
    .clk         (clk),
    .enable      (plane_load),
    .test_enable (scan_enable),
    .gated_clk   (plane_clk)
  );

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    always_ff @(posedge plane_clk[plane]) begin
      planes[plane] <= plane_next[plane];
    end
  end

  // The last plane of a pixel comes from the last lane and carries the pixel's marks
  logic       complete;
  logic [2:0] marks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      marks <= '0;
    end else begin
      complete <= plane_valid[LANES-1] && (plane_tag[LANES-1][3:0] == 4'(PLANES - 1));
      marks <= plane_tag[LANES-1][6:4];
    end
  end

  // S0, S1 and S2 of each color
  function automatic logic [7:0] saturate(logic signed [12:0] value);
    logic signed [12:0] shifted;
    shifted = value >>> 3;
    if (shifted > 13'sd127) begin
      return 8'h7f;
    end
    if (shifted < -13'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  logic [71:0] pixel_next;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      logic [11:0]        total;
      logic signed [12:0] linear;
      logic signed [12:0] diagonal;
      total = '0;
      linear = '0;
      diagonal = '0;
      for (int position = 0; position < 4; position++) begin
        total = total + 12'(planes[4*color + position]);
        case (angle_order[2*position +: 2])
          2'd0: linear = linear + 13'(planes[4*color + position]);
          2'd1: diagonal = diagonal + 13'(planes[4*color + position]);
          2'd2: linear = linear - 13'(planes[4*color + position]);
          default: diagonal = diagonal - 13'(planes[4*color + position]);
        endcase
      end
      pixel_next[71 - 24*color -: 8] = total[11:4];
      pixel_next[63 - 24*color -: 8] = saturate(linear);
      pixel_next[55 - 24*color -: 8] = saturate(diagonal);
    end
  end

  logic pixel_clk;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixel <= '0;
    end else begin
      out_pixel <= pixel_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_row_start <= 1'b0;
      out_frame_start <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= complete;
      out_row_start <= complete && marks[0];
      out_frame_start <= complete && marks[1];
      out_last <= complete && marks[2];
    end
  end

endmodule
