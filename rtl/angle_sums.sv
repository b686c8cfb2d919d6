// Angle-pass plane sums

module angle_sums
  import isp_pkg::*;
#(
  parameter int SLOT_CYCLES = 6,
  parameter int DEPTH = 8,
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic [3:0]              phase,
  input  slot_t [DEPTH-1:0]       token,
  input  logic [9:0]              width,
  input  logic [15:0]             eps_angle,
  input  logic [4:0][9:0]         enter_rows,
  input  logic [4:0][9:0]         leave_rows,
  input  logic [4:0][7:0]         enter_guides,
  input  logic [4:0][7:0]         leave_guides,
  input  logic [2:0][7:0]         center_guides,
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][6:0]   lane_tag,
  output logic [LANES-1:0][5:0]   lane_count,
  output logic [LANES-1:0][14:0]  lane_sum_x,
  output logic [LANES-1:0][24:0]  lane_sum_xx,
  output logic [LANES-1:0][14:0]  lane_sum_y,
  output logic [LANES-1:0][24:0]  lane_sum_xy,
  output logic [LANES-1:0][9:0]   lane_x0,
  output logic [LANES-1:0][15:0]  lane_eps,
  output logic [LANES-1:0][9:0]   lane_fallback
);

  localparam int PLANES = 12;
  localparam int STEPS = PLANES / LANES;

  function automatic logic at(logic [3:0] now, int offset);
    return now == 4'(offset % SLOT_CYCLES);
  endfunction

  // Stage the entering raw rows until the slot's pixels are loaded
  logic [4:0][9:0] staged_rows;
  logic            staged_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (at(phase, LINE_ENTER_REQ + 2)),
    .test_enable (scan_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_rows <= '0;
    end else begin
      staged_rows <= enter_rows;
    end
  end

  // Slot pixels and control, held while the planes are processed
  slot_t  load_token;
  place_t enter_place;
  place_t out_place;
  logic   load_step;

  assign load_token = token[ANGLE_LOAD / SLOT_CYCLES];
  assign enter_place = place(load_token, width, 4);
  assign out_place = place(load_token, width, 8);
  assign load_step = at(phase, ANGLE_LOAD) && load_token.active;

  logic [4:0][9:0]  enter_raw;
  logic [4:0][9:0]  leave_raw;
  logic [4:0][7:0]  enter_guide;
  logic [4:0][7:0]  leave_guide;
  logic [4:0]       enter_exists;
  logic [4:0]       leave_exists;
  logic [1:0]       enter_type;
  logic [1:0]       leave_type;
  logic [1:0]       enter_phase;
  logic [1:0]       leave_phase;
  logic             out_bank;
  logic             enter_bank;
  logic             enter_init;
  logic             row_start;
  logic             frame_start;
  logic             frame_last;
  logic [3:0][1:0]  row_counts;
  logic [3:0][1:0]  col_counts;
  logic             pixel_clk;

  logic [4:0]  next_enter_exists;
  logic [4:0]  next_leave_exists;
  logic [4:0]  out_back;
  logic [3:0][1:0] next_row_counts;
  logic [1:0]  row_type;
  logic [11:0] next_col_counts;
  logic        leave_inside;

  assign out_back = 5'd6 + 5'(out_place.old);
  assign leave_inside = (out_place.col >= 10'd5);
  assign next_col_counts = phase_counts(out_place.col, 4, 4, width);

  always_comb begin
    next_row_counts = '0;
    for (int row = 0; row < 5; row++) begin
      next_enter_exists[row] = row_exists(load_token, 5'd8 + 5'(enter_place.old) - 5'(row));
      next_leave_exists[row] = leave_inside && row_exists(load_token, 5'd8 + 5'(out_place.old) - 5'(row));
      row_type = row_phase(load_token, 5'd8 + 5'(out_place.old) - 5'(row));
      if (row_exists(load_token, 5'd8 + 5'(out_place.old) - 5'(row))) begin
        next_row_counts[row_type] = next_row_counts[row_type] + 2'd1;
      end
    end
  end

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (load_step),
    .test_enable (scan_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    enter_raw <= staged_rows;
    leave_raw <= leave_rows;
    enter_guide <= enter_guides;
    leave_guide <= leave_guides;
    enter_exists <= next_enter_exists;
    leave_exists <= next_leave_exists;
    enter_type <= enter_place.col[1:0];
    leave_type <= 2'(out_place.col - 10'd5);
    enter_phase <= row_phase(load_token, 5'd8 + 5'(enter_place.old));
    leave_phase <= row_phase(load_token, 5'd8 + 5'(out_place.old));
    enter_bank <= load_token.row_mod12[0] ^ enter_place.old;
    out_bank <= load_token.row_mod12[0] ^ out_place.old;
    enter_init <= !enter_place.old && (enter_place.col == 10'd0);
    row_start <= (out_place.col == 10'd0);
    frame_start <= (out_place.col == 10'd0) && (load_token.row_low == 4'(out_back));
    frame_last <= load_token.last;
    row_counts <= next_row_counts;
    for (int col = 0; col < 4; col++) begin
      col_counts[col] <= next_col_counts[3*col +: 2];
    end
  end

  // Output flag of the slot; cleared by every slot so a bubble sends nothing
  logic out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (at(phase, ANGLE_LOAD)) begin
      out_valid <= load_token.active && row_exists(load_token, out_back);
    end
  end

  // Step through the planes, LANES at a time
  logic [3:0] step;
  logic       stepping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      stepping <= 1'b0;
    end else if (load_step) begin
      step <= '0;
      stepping <= 1'b1;
    end else if (stepping) begin
      if (step == 4'(STEPS - 1)) begin
        stepping <= 1'b0;
      end else begin
        step <= step + 4'd1;
      end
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

  steps_fit : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load_step |-> !stepping || step == 4'(STEPS - 1));

  // Plane sums
  typedef struct packed {
    logic [11:0] sx;
    logic [19:0] sxx;
    logic [13:0] sy;
    logic [21:0] sxy;
  } plane_t;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Select the pixels of the plane: rows of one type in the entering or the leaving column
    logic [3:0] plane;
    logic [1:0] color;
    logic [1:0] position;
    logic       enter_match;
    logic       leave_match;
    logic [1:0] enter_first;
    logic [1:0] leave_first;
    logic [1:0] row_type_enter;
    logic [1:0] row_type_leave;
    logic [5:0] plane_count;

    assign plane = 4'(step * 4'(LANES) + 4'(lane));
    assign color = plane[3:2];
    assign position = plane[1:0];

    function automatic logic [1:0] needed_type(logic [1:0] plane_color, logic column_right, logic row_odd);
      logic qy;
      qy = (plane_color == 2'(RED)) ? 1'b0 : (plane_color == 2'(BLUE)) ? 1'b1 : !column_right;
      return {qy, row_odd};
    endfunction

    function automatic logic color_fits(logic [1:0] plane_color, logic column_right);
      return (plane_color == 2'(GREEN)) || ((plane_color == 2'(RED)) && !column_right)
             || ((plane_color == 2'(BLUE)) && column_right);
    endfunction

    assign enter_match = (enter_type[0] == position[0]) && color_fits(color, enter_type[1]);
    assign leave_match = (leave_type[0] == position[0]) && color_fits(color, leave_type[1]);
    assign row_type_enter = needed_type(color, enter_type[1], position[1]);
    assign row_type_leave = needed_type(color, leave_type[1], position[1]);
    assign enter_first = row_type_enter - enter_phase;
    assign leave_first = row_type_leave - leave_phase;

    always_comb begin
      case (color)
        2'(RED): plane_count = 6'(row_counts[{1'b0, position[1]}] * col_counts[{1'b0, position[0]}]);
        2'(BLUE): plane_count = 6'(row_counts[{1'b1, position[1]}] * col_counts[{1'b1, position[0]}]);
        default: plane_count = 6'(row_counts[{1'b0, position[1]}] * col_counts[{1'b1, position[0]}])
                               + 6'(row_counts[{1'b1, position[1]}] * col_counts[{1'b0, position[0]}]);
      endcase
    end

    // Up to two pixels of the plane in each column, rows i and i+4 of one row type
    typedef struct packed {
      logic [7:0] first_guide;
      logic [9:0] first_raw;
      logic [7:0] second_guide;
      logic [9:0] second_raw;
    } pair_t;

    function automatic pair_t pair_of(logic match, logic [1:0] first, logic [4:0][7:0] guides,
                                      logic [4:0][9:0] raws, logic [4:0] exists);
      pair_t result;
      result = '0;
      if (match && exists[3'(first)]) begin
        result.first_guide = guides[3'(first)];
        result.first_raw = raws[3'(first)];
      end
      if (match && first == 2'd0 && exists[4]) begin
        result.second_guide = guides[4];
        result.second_raw = raws[4];
      end
      return result;
    endfunction

    function automatic plane_t terms_of(pair_t pair);
      plane_t result;
      result.sx = 12'(pair.first_guide) + 12'(pair.second_guide);
      result.sxx = 20'(16'(pair.first_guide) * 16'(pair.first_guide))
                   + 20'(16'(pair.second_guide) * 16'(pair.second_guide));
      result.sy = 14'(pair.first_raw) + 14'(pair.second_raw);
      result.sxy = 22'(18'(pair.first_guide) * 18'(pair.first_raw))
                   + 22'(18'(pair.second_guide) * 18'(pair.second_raw));
      return result;
    endfunction

    // Slot flags travel with the plane: output valid, banks, first column, row and frame marks
    logic [6:0] slot_flags;

    assign slot_flags = {out_valid, out_bank, enter_bank, enter_init, row_start, frame_start, frame_last};

    pair_t      pick_enter;
    pair_t      pick_leave;
    logic [3:0] pick_plane;
    logic [5:0] pick_count;
    logic       pick_valid;
    logic [6:0] pick_slot;

    logic pick_clk;

    clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (stepping),
      .test_enable (scan_enable),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
      end else begin
        pick_valid <= stepping;
      end
    end

    always_ff @(posedge pick_clk) begin
      pick_enter <= pair_of(enter_match, enter_first, enter_guide, enter_raw, enter_exists);
      pick_leave <= pair_of(leave_match, leave_first, leave_guide, leave_raw, leave_exists);
      pick_plane <= plane;
      pick_count <= plane_count;
      pick_slot <= slot_flags;
    end

    // Products of the picked pixels, entering and leaving apart. They touch
    // the same plane only in the row overlap of an odd width, where the
    // entering column belongs to the next row's bank.
    plane_t     enter_delta;
    plane_t     leave_delta;
    logic [3:0] delta_plane;
    logic [5:0] delta_count;
    logic       delta_valid;
    logic [6:0] delta_slot;

    logic delta_clk;

    clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (pick_valid),
      .test_enable (scan_enable),
      .gated_clk   (delta_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delta_valid <= 1'b0;
      end else begin
        delta_valid <= pick_valid;
      end
    end

    always_ff @(posedge delta_clk) begin
      enter_delta <= terms_of(pick_enter);
      leave_delta <= terms_of(pick_leave);
      delta_plane <= pick_plane;
      delta_count <= pick_count;
      delta_slot <= pick_slot;
    end

    logic delta_out_valid;
    logic delta_out_bank;
    logic delta_enter_bank;
    logic delta_init;
    logic delta_row_start;
    logic delta_frame_start;
    logic delta_last;
    logic delta_same;

    assign {delta_out_valid, delta_out_bank, delta_enter_bank, delta_init, delta_row_start, delta_frame_start, delta_last} = delta_slot;
    assign delta_same = (delta_out_bank == delta_enter_bank);

    // Running sums of this lane's planes in both banks. Each bank is a ring
    // that turns once a cycle while the planes are stepped, so the plane at
    // its head is the one being updated. The output bank loses the leaving
    // column, and the entering column goes to its own row's bank.
    plane_t ring [2][STEPS];
    plane_t out_base;
    plane_t enter_base;
    plane_t out_sums;
    plane_t enter_sums;
    logic   ring_clk;

    assign out_base = ring[delta_out_bank][0];
    assign enter_base = delta_init ? '0 : ring[delta_enter_bank][0];

    always_comb begin
      out_sums.sx = out_base.sx - leave_delta.sx;
      out_sums.sxx = out_base.sxx - leave_delta.sxx;
      out_sums.sy = out_base.sy - leave_delta.sy;
      out_sums.sxy = out_base.sxy - leave_delta.sxy;
      if (delta_same) begin
        out_sums.sx = out_sums.sx + enter_delta.sx;
        out_sums.sxx = out_sums.sxx + enter_delta.sxx;
        out_sums.sy = out_sums.sy + enter_delta.sy;
        out_sums.sxy = out_sums.sxy + enter_delta.sxy;
      end
      enter_sums.sx = enter_base.sx + enter_delta.sx;
      enter_sums.sxx = enter_base.sxx + enter_delta.sxx;
      enter_sums.sy = enter_base.sy + enter_delta.sy;
      enter_sums.sxy = enter_base.sxy + enter_delta.sxy;
    end

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (delta_valid),
      .test_enable (scan_enable),
      .gated_clk   (ring_clk)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      always_ff @(posedge ring_clk) begin
        for (int index = 0; index < STEPS - 1; index++) begin
          ring[bank][index] <= ring[bank][index + 1];
        end
        if (delta_out_bank == 1'(bank)) begin
          ring[bank][STEPS-1] <= out_sums;
        end else if (!delta_same) begin
          ring[bank][STEPS-1] <= enter_sums;
        end else begin
          ring[bank][STEPS-1] <= ring[bank][0];
        end
      end
    end

    // Regression inputs
    logic        issue_valid;
    logic [6:0]  issue_tag;
    logic [5:0]  issue_count;
    plane_t      issue_sums;
    logic [7:0]  issue_guide;

    logic issue_clk;

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (delta_valid && delta_out_valid),
      .test_enable (scan_enable),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= delta_valid && delta_out_valid;
      end
    end

    always_ff @(posedge issue_clk) begin
      issue_tag <= {delta_last, delta_frame_start, delta_row_start, delta_plane};
      issue_count <= delta_count;
      issue_sums <= out_sums;
      case (delta_plane[3:2])
        2'(RED): issue_guide <= center_guides[RED];
        2'(GREEN): issue_guide <= center_guides[GREEN];
        default: issue_guide <= center_guides[BLUE];
      endcase
    end

    assign lane_valid[lane] = issue_valid;
    assign lane_tag[lane] = issue_tag;
    assign lane_count[lane] = issue_count;
    assign lane_sum_x[lane] = 15'(issue_sums.sx);
    assign lane_sum_xx[lane] = 25'(issue_sums.sxx);
    assign lane_sum_y[lane] = 15'(issue_sums.sy);
    assign lane_sum_xy[lane] = 25'(issue_sums.sxy);
    assign lane_x0[lane] = 10'(issue_guide);
    assign lane_eps[lane] = eps_angle;
    assign lane_fallback[lane] = {issue_guide, 2'b00};

  end

endmodule
