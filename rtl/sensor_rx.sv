// Sensor port receiver

module sensor_rx (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        lv,
  input  logic        fv,
  input  logic [9:0]  d,
  output logic        push,
  output logic [11:0] word
);

  localparam logic [1:0] TagPixel = 2'd0;
  localparam logic [1:0] TagLineFirst = 2'd1;
  localparam logic [1:0] TagFrameFirst = 2'd2;
  localparam logic [1:0] TagMarker = 2'd3;

  logic       lv_q;
  logic       fv_q;
  logic [9:0] d_q;
  logic       lv_prev;
  logic       fv_prev;
  logic       in_frame;
  logic       frame_first;
  logic       line_active;
  logic       eof_pending;
  logic       fv_rise;
  logic       fv_fall;
  logic       lv_fall;
  logic       pixel;
  logic       end_of_line;
  logic       end_of_frame;

  // Input registers. FV resets high, so a frame already running when the
  // receiver leaves reset is skipped until FV falls and rises again.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      lv_q <= 1'b0;
      fv_q <= 1'b1;
      d_q <= '0;
    end else begin
      lv_q <= lv;
      fv_q <= fv;
      d_q <= d;
    end
  end

  // Edges
  assign fv_rise = fv_q & ~fv_prev;
  assign fv_fall = ~fv_q & in_frame;
  assign lv_fall = ~lv_q & lv_prev;

  assign pixel = fv_q & lv_q & (in_frame | fv_rise) & ~eof_pending;
  assign end_of_line = line_active & (lv_fall | fv_fall);
  assign end_of_frame = eof_pending | (fv_fall & ~line_active);

  // Frame and line state
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      lv_prev <= 1'b0;
      fv_prev <= 1'b1;
      in_frame <= 1'b0;
      frame_first <= 1'b0;
      line_active <= 1'b0;
      eof_pending <= 1'b0;
    end else begin
      lv_prev <= lv_q;
      fv_prev <= fv_q;
      if (fv_rise) begin
        in_frame <= 1'b1;
      end else if (fv_fall) begin
        in_frame <= 1'b0;
      end
      if (fv_rise & ~pixel) begin
        frame_first <= 1'b1;
      end else if (pixel) begin
        frame_first <= 1'b0;
      end
      if (pixel) begin
        line_active <= 1'b1;
      end else if (end_of_line) begin
        line_active <= 1'b0;
      end
      eof_pending <= fv_fall & line_active;
    end
  end

  // Tagged words to the FIFO
  always_comb begin
    push = 1'b0;
    word = {TagPixel, d_q};
    if (end_of_frame) begin
      push = 1'b1;
      word = {TagMarker, 10'd1};
    end else if (end_of_line) begin
      push = 1'b1;
      word = {TagMarker, 10'd0};
    end else if (pixel) begin
      push = 1'b1;
      if (frame_first | fv_rise) begin
        word = {TagFrameFirst, d_q};
      end else if (!line_active) begin
        word = {TagLineFirst, d_q};
      end
    end
  end

endmodule
