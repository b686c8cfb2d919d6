// Clipped 4x4 guide

module guide_box
  import isp_pkg::*;
#(
  parameter int SLOT_CYCLES = 6,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [3:0]         phase,
  input  slot_t [DEPTH-1:0]  token,
  input  logic [9:0]         width,
  input  logic [3:0][9:0]    out_rows,
  input  logic [2:0][9:0]    in_rows,
  input  logic [3:0][9:0]    center_rows,
  output logic [9:0]         guide_out,
  output logic [9:0]         raw_out,
  output logic [9:0]         guide_in,
  output logic [9:0]         raw_in,
  output logic [9:0]         guide_center
);

  function automatic logic at(logic [3:0] now, int offset);
    return now == 4'(offset % SLOT_CYCLES);
  endfunction

  // Column sum of up to four rows and the count of rows inside the frame
  typedef struct packed {
    logic [11:0] sum;
    logic [2:0]  count;
  } column_t;

  function automatic column_t column_of(logic [3:0][9:0] rows, logic [3:0] exists);
    column_t result;
    result = '0;
    for (int row = 0; row < 4; row++) begin
      if (exists[row]) begin
        result.sum = result.sum + 12'(rows[row]);
        result.count = result.count + 3'd1;
      end
    end
    return result;
  endfunction

  // Guide table RG[m] = ceil(2^16 / m)
  function automatic logic [16:0] guide_weight(logic [4:0] samples);
    case (samples)
      5'd1: return 17'd65536;
      5'd2: return 17'd32768;
      5'd3: return 17'd21846;
      5'd4: return 17'd16384;
      5'd5: return 17'd13108;
      5'd6: return 17'd10923;
      5'd7: return 17'd9363;
      5'd8: return 17'd8192;
      5'd9: return 17'd7282;
      5'd10: return 17'd6554;
      5'd11: return 17'd5958;
      5'd12: return 17'd5462;
      5'd13: return 17'd5042;
      5'd14: return 17'd4682;
      5'd15: return 17'd4370;
      5'd16: return 17'd4096;
      default: return 17'd0;
    endcase
  endfunction

  // Rows of the three entering columns inside the frame, found a cycle ahead
  slot_t   out_token;
  slot_t   in_token;
  slot_t   center_token;
  slot_t   in_pixel_token;
  place_t  center_place;
  logic [3:0] out_exists;
  logic [3:0] in_exists;
  logic [3:0] center_exists;
  logic       center_start;

  assign out_token = token[(GUIDE_OUT_COLUMN - 1) / SLOT_CYCLES];
  assign in_token = token[(GUIDE_IN_COLUMN - 1) / SLOT_CYCLES];
  assign center_token = token[(GUIDE_CENTER_COLUMN - 1) / SLOT_CYCLES];
  assign in_pixel_token = token[GUIDE_IN_COLUMN / SLOT_CYCLES];
  assign center_place = place(center_token, width, 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_exists <= '0;
      in_exists <= '0;
      center_exists <= '0;
      center_start <= 1'b0;
    end else begin
      for (int row = 0; row < 4; row++) begin
        if (at(phase, GUIDE_OUT_COLUMN - 1)) begin
          out_exists[row] <= row_exists(out_token, 5'(10 - row));
        end
        if (at(phase, GUIDE_IN_COLUMN - 1)) begin
          in_exists[row] <= row_exists(in_token, 5'(3 - row));
        end
        if (at(phase, GUIDE_CENTER_COLUMN - 1)) begin
          center_exists[row] <= row_exists(center_token, 5'(6 - row) + 5'(center_place.old));
        end
      end
      if (at(phase, GUIDE_CENTER_COLUMN - 1)) begin
        center_start <= !center_place.old && (center_place.col == 10'd0);
      end
    end
  end

  column_t out_column;
  column_t in_column;
  column_t center_column;
  logic [3:0][9:0] in_window_rows;

  assign in_window_rows = {in_pixel_token.pixel, in_rows[2], in_rows[1], in_rows[0]};
  assign out_column = column_of(out_rows, out_exists);
  assign in_column = column_of(in_window_rows, in_exists);
  assign center_column = column_of(center_rows, center_exists);

  // Register each entering column with the flag that it starts a new row
  column_t out_entering;
  column_t in_entering;
  column_t center_entering;
  logic    out_first;
  logic    in_first;
  logic    center_first;
  logic    out_load;
  logic    in_load;
  logic    center_load;

  assign out_load = at(phase, GUIDE_OUT_COLUMN) && token[GUIDE_OUT_COLUMN / SLOT_CYCLES].active;
  assign in_load = at(phase, GUIDE_IN_COLUMN) && in_pixel_token.active;
  assign center_load = at(phase, GUIDE_CENTER_COLUMN) && token[GUIDE_CENTER_COLUMN / SLOT_CYCLES].active;

  logic out_load_clk;
  logic in_load_clk;
  logic center_load_clk;

  clock_gate u_out_load_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_enable),
    .gated_clk   (out_load_clk)
  );

  clock_gate u_in_load_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_enable),
    .gated_clk   (in_load_clk)
  );

  clock_gate u_center_load_gate (
    .clk         (clk),
    .enable      (center_load),
    .test_enable (scan_enable),
    .gated_clk   (center_load_clk)
  );

  // Keep the raw pixel of the guide row one column back for the color-pass terms
  logic [9:0] in_middle;
  logic [9:0] out_middle;

  always_ff @(posedge out_load_clk) begin
    out_entering <= out_column;
    out_first <= (token[GUIDE_OUT_COLUMN / SLOT_CYCLES].col == 10'd0);
    out_middle <= out_rows[2];
    raw_out <= out_middle;
  end

  always_ff @(posedge in_load_clk) begin
    in_entering <= in_column;
    in_first <= (in_pixel_token.col == 10'd0);
    in_middle <= in_rows[2];
    raw_in <= in_middle;
  end

  always_ff @(posedge center_load_clk) begin
    center_entering <= center_column;
    center_first <= center_start;
  end

  // Windows of the three columns before the entering one. The first column
  // of a row completes the previous row's last guide without itself, and then
  // starts a window with two empty columns.
  column_t [2:0] out_window;
  column_t [2:0] in_window;
  column_t [2:0] center_window;
  logic [13:0]   out_sum;
  logic [13:0]   in_sum;
  logic [13:0]   center_sum;
  logic [4:0]    out_samples;
  logic [4:0]    in_samples;
  logic [4:0]    center_samples;

  function automatic logic [18:0] window_total(column_t [2:0] window, column_t entering, logic first);
    logic [13:0] sum;
    logic [4:0]  samples;
    sum = 14'(window[0].sum) + 14'(window[1].sum) + 14'(window[2].sum);
    samples = 5'(window[0].count) + 5'(window[1].count) + 5'(window[2].count);
    if (!first) begin
      sum = sum + 14'(entering.sum);
      samples = samples + 5'(entering.count);
    end
    return {sum, samples};
  endfunction

  logic out_step;
  logic in_step;
  logic center_step;
  logic window_clk_out;
  logic window_clk_in;
  logic window_clk_center;

  assign out_step = at(phase, GUIDE_OUT_SUM) && token[GUIDE_OUT_SUM / SLOT_CYCLES].active;
  assign in_step = at(phase, GUIDE_IN_SUM) && token[GUIDE_IN_SUM / SLOT_CYCLES].active;
  assign center_step = at(phase, GUIDE_CENTER_SUM) && token[GUIDE_CENTER_SUM / SLOT_CYCLES].active;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_step),
    .test_enable (scan_enable),
    .gated_clk   (window_clk_out)
  );

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_step),
    .test_enable (scan_enable),
    .gated_clk   (window_clk_in)
  );

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (center_step),
    .test_enable (scan_enable),
    .gated_clk   (window_clk_center)
  );

  always_ff @(posedge window_clk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_window <= '0;
      {out_sum, out_samples} <= '0;
    end else begin
      {out_sum, out_samples} <= window_total(out_window, out_entering, out_first);
      out_window <= out_first ? {out_entering, 30'd0} : {out_entering, out_window[2:1]};
    end
  end

  always_ff @(posedge window_clk_in or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= '0;
      {in_sum, in_samples} <= '0;
    end else begin
      {in_sum, in_samples} <= window_total(in_window, in_entering, in_first);
      in_window <= in_first ? {in_entering, 30'd0} : {in_entering, in_window[2:1]};
    end
  end

  always_ff @(posedge window_clk_center or negedge rst_n) begin
    if (!rst_n) begin
      center_window <= '0;
      {center_sum, center_samples} <= '0;
    end else begin
      {center_sum, center_samples} <= window_total(center_window, center_entering, center_first);
      center_window <= center_first ? {center_entering, 30'd0} : {center_entering, center_window[2:1]};
    end
  end

  // Shared mean: s RG[m] split into two partial products, then the shift and clamp
  logic [13:0] mean_sum;
  logic [4:0]  mean_samples;
  logic [16:0] weight;
  logic [21:0] product_low;
  logic [22:0] product_high;
  logic [30:0] product;
  logic [14:0] mean;

  // Decode the mean's operand a cycle ahead, next to the multiplier. The slot
  // phase comes from across the die and would otherwise start this path.
  logic [3:0] phase_next;
  logic       mean_of_out;
  logic       mean_of_in;

  assign phase_next = (phase == 4'(SLOT_CYCLES - 1)) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_of_out <= at(4'd0, GUIDE_OUT_SUM + 1);
      mean_of_in <= at(4'd0, GUIDE_IN_SUM + 1);
    end else begin
      mean_of_out <= at(phase_next, GUIDE_OUT_SUM + 1);
      mean_of_in <= at(phase_next, GUIDE_IN_SUM + 1);
    end
  end

  // Hold the assertions until the first reset, since every state before it
  // is legal. Only the assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  mean_select_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    mean_of_out == at(phase, GUIDE_OUT_SUM + 1) && mean_of_in == at(phase, GUIDE_IN_SUM + 1));

  always_comb begin
    if (mean_of_out) begin
      mean_sum = out_sum;
      mean_samples = out_samples;
    end else if (mean_of_in) begin
      mean_sum = in_sum;
      mean_samples = in_samples;
    end else begin
      mean_sum = center_sum;
      mean_samples = center_samples;
    end
  end

  assign weight = guide_weight(mean_samples);

  always_ff @(posedge clk) begin
    product_low <= mean_sum * weight[7:0];
    product_high <= mean_sum * weight[16:8];
  end

  assign product = 31'(product_low) + {product_high, 8'd0};
  assign mean = product[30:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guide_out <= '0;
      guide_in <= '0;
      guide_center <= '0;
    end else begin
      if (at(phase, GUIDE_OUT_SUM + 2)) begin
        guide_out <= (mean > 15'd1023) ? 10'd1023 : mean[9:0];
      end
      if (at(phase, GUIDE_IN_SUM + 2)) begin
        guide_in <= (mean > 15'd1023) ? 10'd1023 : mean[9:0];
      end
      if (at(phase, GUIDE_CENTER_SUM + 2)) begin
        guide_center <= (mean > 15'd1023) ? 10'd1023 : mean[9:0];
      end
    end
  end

endmodule
