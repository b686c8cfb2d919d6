// Color-pass column and box sums

module color_sums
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
  input  logic [15:0]        eps_color,
  input  logic [9:0]         guide_out,
  input  logic [9:0]         raw_out,
  input  logic [9:0]         guide_in,
  input  logic [9:0]         raw_in,
  input  logic [9:0]         guide_center,
  output logic               lane_valid,
  output logic [1:0]         lane_color,
  output logic [5:0]         lane_count,
  output logic [14:0]        lane_sum_x,
  output logic [24:0]        lane_sum_xx,
  output logic [14:0]        lane_sum_y,
  output logic [24:0]        lane_sum_xy,
  output logic [9:0]         lane_x0,
  output logic [15:0]        lane_eps
);

  localparam int RAMS = 4;

  // Low words of the column sums, sixteen columns a word, above the main words
  localparam logic [8:0] LOW_BASE = 9'd320;

  function automatic logic at(logic [3:0] now, int offset);
    return now == 4'(offset % SLOT_CYCLES);
  endfunction

  // Decode the slot phase a cycle ahead. The phase comes from across the die,
  // so the term and color selects start from these local registers instead.
  logic [3:0] phase_next;
  logic       term_of_out;
  logic       term_of_in;
  logic [1:0] color_now;
  logic       color_step;

  function automatic logic [2:0] color_select(logic [3:0] now);
    logic [2:0] select;
    select = {2'(RED), 1'b0};
    for (int color = 0; color < 3; color++) begin
      if (at(now, COLOR_ISSUE + color)) begin
        select = {2'(color), 1'b1};
      end
    end
    return select;
  endfunction

  assign phase_next = (phase == 4'(SLOT_CYCLES - 1)) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_of_out <= at(4'd0, GUIDE_OUT_READY);
      term_of_in <= at(4'd0, GUIDE_IN_READY);
      {color_now, color_step} <= color_select(4'd0);
    end else begin
      term_of_out <= at(phase_next, GUIDE_OUT_READY);
      term_of_in <= at(phase_next, GUIDE_IN_READY);
      {color_now, color_step} <= color_select(phase_next);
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

  selects_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    term_of_out == at(phase, GUIDE_OUT_READY) && term_of_in == at(phase, GUIDE_IN_READY)
    && {color_now, color_step} == color_select(phase));

  // Terms of the leaving and entering guide rows: g^2 and g r split into
  // their upper bits and the low bits that the low words sum. The low bits of
  // g^2 are g mod 2, because bit 1 of a square is always 0.
  typedef struct packed {
    logic [9:0]  guide;
    logic [17:0] square;
    logic [9:0]  raw;
    logic [17:0] product;
    logic [1:0]  product_low;
  } term_t;

  logic [9:0]  term_guide;
  logic [9:0]  term_raw;
  logic [19:0] term_square;
  logic [19:0] term_product;
  term_t       leave_term;
  term_t       enter_term;

  assign term_guide = term_of_out ? guide_out : guide_in;
  assign term_raw = term_of_out ? raw_out : raw_in;
  assign term_square = term_guide * term_guide;
  assign term_product = term_guide * term_raw;

  logic leave_clk;
  logic enter_clk;

  clock_gate u_leave_gate (
    .clk         (clk),
    .enable      (term_of_out),
    .test_enable (scan_enable),
    .gated_clk   (leave_clk)
  );

  clock_gate u_enter_gate (
    .clk         (clk),
    .enable      (term_of_in),
    .test_enable (scan_enable),
    .gated_clk   (enter_clk)
  );

  always_ff @(posedge leave_clk) begin
    leave_term <= {term_guide, term_square[19:2], term_raw, term_product[19:2], term_product[1:0]};
  end

  always_ff @(posedge enter_clk) begin
    enter_term <= {term_guide, term_square[19:2], term_raw, term_product[19:2], term_product[1:0]};
  end

  // Column requests: entering read, leaving read, entering write-back, each
  // for the low word of the column first and then for its main word
  slot_t  enter_token;
  slot_t  leave_token;
  slot_t  update_token;
  slot_t  prepare_token;
  place_t enter_place;
  place_t leave_place;
  place_t update_enter;
  place_t update_out;
  place_t prepare_enter;

  assign enter_token = token[(SUMS_ENTER_REQ - 1) / SLOT_CYCLES];
  assign leave_token = token[(SUMS_LEAVE_REQ - 1) / SLOT_CYCLES];
  assign update_token = token[SUMS_UPDATE / SLOT_CYCLES];
  assign enter_place = place(enter_token, width, 1);
  assign leave_place = place(leave_token, width, 4);
  assign update_enter = place(update_token, width, 1);
  assign update_out = place(update_token, width, 4);
  assign prepare_token = token[(SUMS_UPDATE - 1) / SLOT_CYCLES];
  assign prepare_enter = place(prepare_token, width, 1);

  logic [31:0]           column_new [RAMS];
  logic [3:0]            low_new [RAMS];
  logic                  ram_enable;
  logic                  ram_write;
  logic [8:0]            ram_address;
  logic                  ram_upper;
  logic                  ram_low;
  logic [3:0]            ram_nibble;
  logic                  read_pending;
  logic                  update_step;
  logic                  low_update_step;
  logic [9:0]            leave_col;

  assign update_step = at(phase, SUMS_UPDATE) && update_token.active;
  assign low_update_step = at(phase, SUMS_LOW_UPDATE) && prepare_token.active;
  assign leave_col = leave_place.col - 10'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_upper <= 1'b0;
      ram_low <= 1'b0;
      ram_nibble <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_enable && !ram_write;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_low <= 1'b0;
      if (at(phase, SUMS_LOW_ENTER_REQ - 1) && enter_token.active) begin
        ram_enable <= 1'b1;
        ram_address <= LOW_BASE + 9'(enter_place.col[9:4]);
      end
      if (at(phase, SUMS_LOW_LEAVE_REQ - 1) && leave_token.active && leave_place.col >= 10'd4) begin
        ram_enable <= 1'b1;
        ram_address <= LOW_BASE + 9'(leave_col[9:4]);
      end
      if (at(phase, SUMS_ENTER_REQ - 1) && enter_token.active) begin
        ram_enable <= 1'b1;
        ram_address <= enter_place.col[9:1];
      end
      if (at(phase, SUMS_LEAVE_REQ - 1) && leave_token.active && leave_place.col >= 10'd4) begin
        ram_enable <= 1'b1;
        ram_address <= leave_col[9:1];
      end
      if (low_update_step) begin
        ram_enable <= 1'b1;
        ram_write <= 1'b1;
        ram_low <= 1'b1;
        ram_address <= LOW_BASE + 9'(prepare_enter.col[9:4]);
        ram_nibble <= prepare_enter.col[3:0];
      end
      if (update_step) begin
        ram_enable <= 1'b1;
        ram_write <= 1'b1;
        ram_address <= update_enter.col[9:1];
        ram_upper <= update_enter.col[0];
      end
    end
  end

  // One access per macro and cycle
  logic [2:0] requests;

  assign requests = 3'(at(phase, SUMS_LOW_ENTER_REQ - 1) && enter_token.active)
                    + 3'(at(phase, SUMS_LOW_LEAVE_REQ - 1) && leave_token.active && leave_place.col >= 10'd4)
                    + 3'(at(phase, SUMS_ENTER_REQ - 1) && enter_token.active)
                    + 3'(at(phase, SUMS_LEAVE_REQ - 1) && leave_token.active && leave_place.col >= 10'd4)
                    + 3'(low_update_step)
                    + 3'(update_step);

  single_access : assert property (@(posedge clk) disable iff (!rst_n) requests <= 3'd1);

  logic [RAMS-1:0][63:0] ram_read_data;
  logic [RAMS-1:0][63:0] read_data;
  logic                  read_clk;
  logic [RAMS-1:0][63:0] ram_write_data;

  logic [63:0]           ram_write_mask;

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      ram_write_data[ram] = ram_low ? {16{low_new[ram]}} : {column_new[ram], column_new[ram]};
    end
    ram_write_mask = ram_low ? (64'hF << {ram_nibble, 2'b00}) : {{32{ram_upper}}, {32{!ram_upper}}};
  end

  sram_512x64 u_ram [RAMS-1:0] (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({RAMS{ram_write_mask}}),
    .read_data  (ram_read_data)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read_data;
  end

  // Take the column's nibble of each low word as it passes the read flop
  logic [3:0] low_enter [RAMS];
  logic [3:0] low_leave [RAMS];

  logic low_enter_clk;
  logic low_leave_clk;

  clock_gate u_low_enter_gate (
    .clk         (clk),
    .enable      (at(phase, SUMS_LOW_ENTER_REQ + 2)),
    .test_enable (scan_enable),
    .gated_clk   (low_enter_clk)
  );

  clock_gate u_low_leave_gate (
    .clk         (clk),
    .enable      (at(phase, SUMS_LOW_LEAVE_REQ + 2)),
    .test_enable (scan_enable),
    .gated_clk   (low_leave_clk)
  );

  always_ff @(posedge low_enter_clk) begin
    for (int ram = 0; ram < RAMS; ram++) begin
      low_enter[ram] <= 4'(read_data[ram] >> {enter_place.col[3:0], 2'b00});
    end
  end

  always_ff @(posedge low_leave_clk) begin
    for (int ram = 0; ram < RAMS; ram++) begin
      low_leave[ram] <= 4'(read_data[ram] >> {leave_col[3:0], 2'b00});
    end
  end

  // Form each column's change a cycle before the update, from the same slot's
  // token and terms, so that only the read and one add remain in the update cycle
  logic [4:0]  enter_back;
  logic [4:0]  leave_back;
  logic        enter_exists;
  logic        leave_exists;
  logic        enter_upper;
  logic        leave_upper;
  logic        first_update;
  logic [31:0] column_change [RAMS];

  assign enter_back = 5'd1 + 5'(prepare_enter.old);
  assign leave_back = 5'd8 + 5'(prepare_enter.old);
  assign enter_exists = row_exists(prepare_token, enter_back);
  assign leave_exists = row_exists(prepare_token, leave_back);
  assign enter_upper = !row_phase(prepare_token, enter_back)[1];
  assign leave_upper = !row_phase(prepare_token, leave_back)[1];

  // u_ram[0] and [2] hold Sx and Sq, [1] and [3] Sy and Sp
  always_ff @(posedge clk) begin
    first_update <= (prepare_token.row_low == 4'(enter_back));
    for (int ram = 0; ram < RAMS; ram++) begin
      logic [11:0] low;
      logic [19:0] high;
      logic        upper;
      logic        sums_of_raw;
      upper = (ram < 2);
      sums_of_raw = (ram % 2) == 1;
      low = '0;
      high = '0;
      if (enter_exists && enter_upper == upper) begin
        low = low + (sums_of_raw ? 12'(enter_term.raw) : 12'(enter_term.guide));
        high = high + (sums_of_raw ? 20'(enter_term.product) : 20'(enter_term.square));
      end
      if (leave_exists && leave_upper == upper) begin
        low = low - (sums_of_raw ? 12'(leave_term.raw) : 12'(leave_term.guide));
        high = high - (sums_of_raw ? 20'(leave_term.product) : 20'(leave_term.square));
      end
      column_change[ram] <= {high, low};
    end
  end

  // Update the low word of the entering column a cycle ahead of its main word
  logic [3:0] low_next [RAMS];
  logic       low_first;

  assign low_first = (prepare_token.row_low == 4'(enter_back));

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      logic upper;
      logic sums_of_raw;
      upper = (ram < 2);
      sums_of_raw = (ram % 2) == 1;
      low_next[ram] = low_first ? 4'd0 : low_enter[ram];
      if (enter_exists && enter_upper == upper) begin
        low_next[ram] = low_next[ram] + (sums_of_raw ? 4'(enter_term.product_low) : 4'(enter_term.guide[0]));
      end
      if (leave_exists && leave_upper == upper) begin
        low_next[ram] = low_next[ram] - (sums_of_raw ? 4'(leave_term.product_low) : 4'(leave_term.guide[0]));
      end
    end
  end

  logic low_new_clk;

  clock_gate u_low_new_gate (
    .clk         (clk),
    .enable      (at(phase, SUMS_LOW_UPDATE)),
    .test_enable (scan_enable),
    .gated_clk   (low_new_clk)
  );

  always_ff @(posedge low_new_clk) begin
    for (int ram = 0; ram < RAMS; ram++) begin
      low_new[ram] <= low_next[ram];
    end
  end

  // Rest while scan holds the term gates open, and in the cycle after, whose
  // terms were loaded through the open gates
  change_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_enable)
    at(phase, SUMS_UPDATE) && !$past(scan_enable) |-> update_token == $past(prepare_token) && $stable(enter_term) && $stable(leave_term));

  // Update the entering column. The low and high fields wrap on their own.
  logic [31:0] column_next [RAMS];

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      logic [31:0] base;
      base = update_enter.col[0] ? read_data[ram][63:32] : read_data[ram][31:0];
      if (first_update) begin
        base = '0;
      end
      column_next[ram] = {base[31:12] + column_change[ram][31:12], base[11:0] + column_change[ram][11:0]};
    end
  end

  logic column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (update_step),
    .test_enable (scan_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int ram = 0; ram < RAMS; ram++) begin
      column_new[ram] <= column_next[ram];
    end
  end

  // Box control of the slot's output, held for the three colors
  logic       box_active;
  logic       box_valid;
  logic       box_same;
  logic       box_init;
  logic       box_out_bank;
  logic       box_enter_bank;
  logic       box_enter_right;
  logic       box_leave_right;
  logic       box_leave_upper_half;
  logic       box_leave_exists;
  logic [5:0] box_count [3];

  logic [4:0]  out_back;
  logic [2:0]  rows_upper;
  logic [2:0]  rows_lower;
  logic [11:0] col_phases;
  logic [2:0]  cols_left;
  logic [2:0]  cols_right;

  assign out_back = 5'd4 + 5'(update_out.old);
  assign col_phases = phase_counts(update_out.col, 3, 3, width);
  assign cols_left = col_phases[2:0] + col_phases[5:3];
  assign cols_right = col_phases[8:6] + col_phases[11:9];

  always_comb begin
    rows_upper = '0;
    rows_lower = '0;
    for (int row = -3; row <= 3; row++) begin
      if (row_exists(update_token, out_back - 5'(row))) begin
        if (row_phase(update_token, out_back - 5'(row))[1]) begin
          rows_lower = rows_lower + 3'd1;
        end else begin
          rows_upper = rows_upper + 3'd1;
        end
      end
    end
  end

  logic box_clk;

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      (at(phase, SUMS_UPDATE)),
    .test_enable (scan_enable),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_active <= 1'b0;
      box_valid <= 1'b0;
      box_same <= 1'b0;
      box_init <= 1'b0;
      box_out_bank <= 1'b0;
      box_enter_bank <= 1'b0;
      box_enter_right <= 1'b0;
      box_leave_right <= 1'b0;
      box_leave_upper_half <= 1'b0;
      box_leave_exists <= 1'b0;
      for (int color = 0; color < 3; color++) begin
        box_count[color] <= '0;
      end
    end else begin
      box_active <= update_token.active;
      box_valid <= update_token.active && row_exists(update_token, out_back);
      box_same <= (update_enter.old == update_out.old);
      box_init <= !update_enter.old && (update_enter.col == 10'd0);
      box_out_bank <= update_token.row_mod12[0] ^ update_out.old;
      box_enter_bank <= update_token.row_mod12[0] ^ update_enter.old;
      box_enter_right <= update_enter.col[1];
      box_leave_right <= update_out.col[1];
      box_leave_upper_half <= update_out.col[0];
      box_leave_exists <= (update_out.col >= 10'd4);
      box_count[RED] <= 6'(rows_upper * cols_left);
      box_count[GREEN] <= 6'(rows_upper * cols_right) + 6'(rows_lower * cols_left);
      box_count[BLUE] <= 6'(rows_lower * cols_right);
    end
  end

  // Box sums of each color, two banks for the row overlap
  typedef struct packed {
    logic [14:0] sx;
    logic [24:0] sq;
    logic [14:0] sy;
    logic [24:0] sp;
  } box_t;

  // Join a column's main and low words into its whole sums
  function automatic box_t half_of(logic [31:0] guide_half, logic [31:0] raw_half,
                                   logic [3:0] guide_low, logic [3:0] raw_low);
    box_t result;
    result.sx = 15'(guide_half[11:0]);
    result.sq = {3'b000, guide_half[31:12], 2'b00} + 25'(guide_low);
    result.sy = 15'(raw_half[11:0]);
    result.sp = {3'b000, raw_half[31:12], 2'b00} + 25'(raw_low);
    return result;
  endfunction

  // Halves of a column that hold a color, as {lower, upper}
  function automatic logic [1:0] color_halves(logic right, logic [1:0] color);
    return {quad_color(1'b1, right) == color, quad_color(1'b0, right) == color};
  endfunction

  function automatic box_t column_color(box_t upper_sums, box_t lower_sums, logic [1:0] halves);
    return ({$bits(box_t){halves[0]}} & upper_sums) | ({$bits(box_t){halves[1]}} & lower_sums);
  endfunction

  // Decode the halves of the next color step into local registers, from the
  // box control that loads in the same cycle. The color select would
  // otherwise start a path through the column muxes and both box adders.
  logic [1:0] color_next;
  logic       enter_right_next;
  logic       leave_right_next;
  logic       leave_exists_next;
  logic [1:0] enter_halves;
  logic [1:0] leave_halves;

  assign color_next = color_select(phase_next)[2:1];
  assign enter_right_next = at(phase, SUMS_UPDATE) ? update_enter.col[1] : box_enter_right;
  assign leave_right_next = at(phase, SUMS_UPDATE) ? update_out.col[1] : box_leave_right;
  assign leave_exists_next = at(phase, SUMS_UPDATE) ? (update_out.col >= 10'd4) : box_leave_exists;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enter_halves <= color_halves(1'b0, color_select(4'd0)[2:1]);
      leave_halves <= 2'b00;
    end else begin
      enter_halves <= color_halves(enter_right_next, color_next);
      leave_halves <= leave_exists_next ? color_halves(leave_right_next, color_next) : 2'b00;
    end
  end

  halves_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_enable)
    enter_halves == color_halves(box_enter_right, color_now)
    && leave_halves == (box_leave_exists ? color_halves(box_leave_right, color_now) : 2'b00));

  box_t       enter_upper_sums;
  box_t       enter_lower_sums;
  box_t       leave_upper_sums;
  box_t       leave_lower_sums;
  box_t       enter_color;
  box_t       leave_color;
  box_t       out_sums;
  box_t       enter_sums;

  assign enter_upper_sums = half_of(column_new[0], column_new[1], low_new[0], low_new[1]);
  assign enter_lower_sums = half_of(column_new[2], column_new[3], low_new[2], low_new[3]);
  assign leave_upper_sums = box_leave_upper_half
                            ? half_of(read_data[0][63:32], read_data[1][63:32], low_leave[0], low_leave[1])
                            : half_of(read_data[0][31:0], read_data[1][31:0], low_leave[0], low_leave[1]);
  assign leave_lower_sums = box_leave_upper_half
                            ? half_of(read_data[2][63:32], read_data[3][63:32], low_leave[2], low_leave[3])
                            : half_of(read_data[2][31:0], read_data[3][31:0], low_leave[2], low_leave[3]);

  assign enter_color = column_color(enter_upper_sums, enter_lower_sums, enter_halves);
  assign leave_color = column_color(leave_upper_sums, leave_lower_sums, leave_halves);

  // Each bank is a ring of the three colors that turns once a color cycle,
  // so the color being updated is always at its head
  box_t ring [2][3];
  logic ring_clk;

  // Write each output sum as one three-operand expression, so that it
  // takes a single carry chain
  always_comb begin
    box_t current;
    box_t same_color;
    current = ring[box_out_bank][0];
    same_color = box_same ? enter_color : '0;
    out_sums.sx = current.sx + same_color.sx - leave_color.sx;
    out_sums.sq = current.sq + same_color.sq - leave_color.sq;
    out_sums.sy = current.sy + same_color.sy - leave_color.sy;
    out_sums.sp = current.sp + same_color.sp - leave_color.sp;
    current = box_init ? '0 : ring[box_enter_bank][0];
    enter_sums.sx = current.sx + enter_color.sx;
    enter_sums.sq = current.sq + enter_color.sq;
    enter_sums.sy = current.sy + enter_color.sy;
    enter_sums.sp = current.sp + enter_color.sp;
  end

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (box_active && color_step),
    .test_enable (scan_enable),
    .gated_clk   (ring_clk)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge ring_clk) begin
      ring[bank][0] <= ring[bank][1];
      ring[bank][1] <= ring[bank][2];
      if (box_out_bank == 1'(bank)) begin
        ring[bank][2] <= out_sums;
      end else if (!box_same) begin
        ring[bank][2] <= enter_sums;
      end else begin
        ring[bank][2] <= ring[bank][0];
      end
    end
  end

  // Regression inputs, one color a cycle
  logic lane_clk;
  logic lane_load;

  assign lane_load = color_step && box_valid;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_color <= color_now;
    lane_count <= box_count[color_now];
    lane_sum_x <= out_sums.sx;
    lane_sum_xx <= out_sums.sq;
    lane_sum_y <= out_sums.sy;
    lane_sum_xy <= out_sums.sp;
    lane_x0 <= guide_center;
    lane_eps <= eps_color;
  end

endmodule
