// Slot sequencer

module frame_ctrl
  import isp_pkg::*;
#(
  parameter int SLOT_CYCLES = 6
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
  input  logic        last_sent,
  output logic [3:0]  phase,
  output slot_t       token,
  output logic [9:0]  width,
  output logic [7:0]  frame_angle_order,
  output logic [15:0] frame_eps_color,
  output logic [15:0] frame_eps_angle,
  output logic        frame_active,
  output logic        frame_done,
  output logic        frame_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH
  } state_t;

  localparam logic [1:0] TAG_PIXEL = 2'd0;
  localparam logic [1:0] TAG_LINE = 2'd1;
  localparam logic [1:0] TAG_FRAME = 2'd2;
  localparam logic [1:0] TAG_MARKER = 2'd3;

  state_t      state;
  logic [11:0] row;
  logic [9:0]  col;
  logic [3:0]  row_low;
  logic [2:0]  flush;
  logic [3:0]  row_mod12;
  logic [2:0]  row_mod5;
  logic        first_line;
  logic [7:0]  pending_angle_order;
  logic [15:0] pending_eps_color;
  logic [15:0] pending_eps_angle;

  // Head of the receive FIFO
  logic [1:0] head_tag;
  logic       head_pixel;
  logic       head_line;
  logic       head_frame;
  logic       head_end_line;
  logic       head_end_frame;

  assign head_tag = in_data[11:10];
  assign head_pixel = in_valid && (head_tag == TAG_PIXEL);
  assign head_line = in_valid && (head_tag == TAG_LINE);
  assign head_frame = in_valid && (head_tag == TAG_FRAME);
  assign head_end_line = in_valid && (head_tag == TAG_MARKER) && !in_data[0];
  assign head_end_frame = in_valid && (head_tag == TAG_MARKER) && in_data[0];

  // Free-running slot phase
  logic slot_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (slot_edge) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign slot_edge = (phase == 4'(SLOT_CYCLES - 1));

  // Decide the next slot and the entries to pop
  logic run_slot;
  logic take_pixel;
  logic discard;
  logic start_frame;
  logic end_first_line;
  logic start_flush;
  logic end_row;
  logic end_flush;

  always_comb begin
    run_slot = 1'b0;
    take_pixel = 1'b0;
    discard = 1'b0;
    start_frame = 1'b0;
    end_first_line = 1'b0;
    start_flush = 1'b0;
    case (state)
      IDLE: begin
        discard = in_valid && !head_frame;
        start_frame = head_frame && slot_edge;
        run_slot = start_frame;
        take_pixel = start_frame;
      end
      RUN: begin
        if (first_line) begin
          // Measure the line; pixels past the widest line are dropped
          if (head_pixel) begin
            discard = (col == 10'(MAX_WIDTH));
            run_slot = slot_edge && !discard;
            take_pixel = run_slot;
          end else if (head_end_line || head_line) begin
            end_first_line = 1'b1;
            discard = head_end_line;
          end else if (head_end_frame || head_frame) begin
            end_first_line = 1'b1;
            start_flush = 1'b1;
            discard = head_end_frame;
          end
        end else if (col == 10'd0) begin
          // Skip the rest of a long line and its marker
          if (head_pixel || head_end_line) begin
            discard = 1'b1;
          end else if (head_line) begin
            run_slot = slot_edge;
            take_pixel = slot_edge;
          end else if (head_end_frame || head_frame) begin
            start_flush = 1'b1;
            discard = head_end_frame;
          end
        end else begin
          // Complete a short line with zeros
          run_slot = slot_edge && in_valid;
          take_pixel = run_slot && head_pixel;
        end
      end
      default: begin
        discard = in_valid;
        run_slot = slot_edge;
      end
    endcase
  end

  assign in_ready = take_pixel || discard;
  assign end_row = !first_line && (col == width - 10'd1);
  assign end_flush = (flush == 3'd7) && (col == 10'd7);

  // Row and column of the next slot
  logic advance_row;

  assign advance_row = (run_slot && ((state == RUN && end_row) || (state == FLUSH && end_row && !end_flush)))
                       || end_first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      col <= '0;
      row_low <= '0;
      flush <= '0;
      row_mod12 <= '0;
      row_mod5 <= '0;
      first_line <= 1'b0;
      width <= 10'(MAX_WIDTH);
    end else begin
      if (start_frame) begin
        state <= RUN;
        first_line <= 1'b1;
        row <= '0;
        col <= 10'd1;
        row_low <= '0;
        flush <= '0;
        row_mod12 <= '0;
        row_mod5 <= '0;
      end else begin
        if (end_first_line) begin
          width <= col;
          first_line <= 1'b0;
        end
        if (start_flush) begin
          state <= FLUSH;
          flush <= 3'd1;
        end else if (state == FLUSH && run_slot && end_flush) begin
          state <= IDLE;
        end else if (advance_row && state == FLUSH) begin
          flush <= flush + 3'd1;
        end
        if (advance_row) begin
          row <= row + 12'd1;
          col <= '0;
          if (row_low != 4'd15) begin
            row_low <= row_low + 4'd1;
          end
          row_mod12 <= (row_mod12 == 4'd11) ? 4'd0 : row_mod12 + 4'd1;
          row_mod5 <= (row_mod5 == 3'd4) ? 3'd0 : row_mod5 + 3'd1;
        end else if (run_slot) begin
          col <= col + 10'd1;
        end
      end
    end
  end

  // Slot token
  logic token_clk;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (slot_edge),
    .test_enable (scan_enable),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token.active <= run_slot;
      token.store <= run_slot && (state != FLUSH);
      token.last <= (state == FLUSH) && end_flush;
      token.row <= start_frame ? 12'd0 : row;
      token.row_low <= start_frame ? 4'd0 : row_low;
      token.flush <= (state == FLUSH) ? flush : 3'd0;
      token.row_mod12 <= start_frame ? 4'd0 : row_mod12;
      token.row_mod5 <= start_frame ? 3'd0 : row_mod5;
      token.col <= start_frame ? 10'd0 : col;
      token.pixel <= take_pixel ? in_data[9:0] : 10'd0;
    end
  end

  // Settings of a frame, taken at its first pixel and used from its second row
  logic pending_clk;
  logic settings_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start_frame),
    .test_enable (scan_enable),
    .gated_clk   (pending_clk)
  );

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (end_first_line),
    .test_enable (scan_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_angle_order <= '0;
      pending_eps_color <= '0;
      pending_eps_angle <= '0;
    end else begin
      pending_angle_order <= angle_order;
      pending_eps_color <= eps_color;
      pending_eps_angle <= eps_angle;
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_angle_order <= '0;
      frame_eps_color <= '0;
      frame_eps_angle <= '0;
    end else begin
      frame_angle_order <= pending_angle_order;
      frame_eps_color <= pending_eps_color;
      frame_eps_angle <= pending_eps_angle;
    end
  end

  // Frame status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_done <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_done <= last_sent;
      frame_dropped <= (state == FLUSH) && head_frame;
      if (start_frame) begin
        frame_active <= 1'b1;
      end else if (last_sent && state == IDLE) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Slots start only on the slot edge and never closer than a slot apart
  logic [3:0] slot_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_spacing <= 4'(SLOT_CYCLES);
    end else if (run_slot) begin
      slot_spacing <= '0;
    end else if (slot_spacing != 4'(SLOT_CYCLES)) begin
      slot_spacing <= slot_spacing + 4'd1;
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

  slot_rate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) run_slot |-> (slot_edge && slot_spacing >= 4'(SLOT_CYCLES - 1)));

endmodule
