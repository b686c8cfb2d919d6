// Processing core types and slot timeline

package isp_pkg;

  import regress_pkg::*;

  localparam int MAX_WIDTH = 640;
  localparam int RED = 0;
  localparam int GREEN = 1;
  localparam int BLUE = 2;

  // Slot token, valid from the first cycle of its slot
  typedef struct packed {
    logic        active;
    logic        store;
    logic        last;
    logic [11:0] row;
    logic [3:0]  row_low;
    logic [2:0]  flush;
    logic [3:0]  row_mod12;
    logic [2:0]  row_mod5;
    logic [9:0]  col;
    logic [9:0]  pixel;
  } slot_t;

  // Column of a unit that trails the entering column by a fixed lag
  typedef struct packed {
    logic       old;
    logic [9:0] col;
  } place_t;

  // Offsets in cycles from the start of a slot. Each SRAM is used at offsets
  // that differ modulo 6, so slots of 6 or 12 cycles never collide on a port.
  localparam int LINE_OUT_REQ = 1;
  localparam int LINE_IN_REQ = 2;
  localparam int LINE_CENTER_REQ = 3;
  localparam int GUIDE_OUT_COLUMN = LINE_OUT_REQ + 2;
  localparam int GUIDE_IN_COLUMN = LINE_IN_REQ + 2;
  localparam int GUIDE_CENTER_COLUMN = LINE_CENTER_REQ + 2;
  localparam int GUIDE_OUT_SUM = GUIDE_OUT_COLUMN + 1;
  localparam int GUIDE_IN_SUM = GUIDE_IN_COLUMN + 1;
  localparam int GUIDE_CENTER_SUM = GUIDE_CENTER_COLUMN + 1;
  localparam int GUIDE_OUT_READY = GUIDE_OUT_SUM + 3;
  localparam int GUIDE_IN_READY = GUIDE_IN_SUM + 3;
  localparam int SUMS_ENTER_REQ = GUIDE_IN_READY + 1;
  localparam int SUMS_LEAVE_REQ = SUMS_ENTER_REQ + 1;
  localparam int SUMS_UPDATE = SUMS_ENTER_REQ + 2;
  localparam int SUMS_LOW_ENTER_REQ = SUMS_ENTER_REQ - 2;
  localparam int SUMS_LOW_LEAVE_REQ = SUMS_ENTER_REQ - 1;
  localparam int SUMS_LOW_UPDATE = SUMS_UPDATE - 1;
  localparam int COLOR_ISSUE = SUMS_UPDATE + 1;
  localparam int COLOR_READY = COLOR_ISSUE + 4 + REGRESS_LATENCY;

  function automatic int angle_start();
    int start;
    start = COLOR_READY + 2;
    while (((start - 3) % 6) inside {1, 2, 3}) begin
      start++;
    end
    return start;
  endfunction

  localparam int ANGLE_START = angle_start();
  localparam int LINE_LEAVE_REQ = ANGLE_START - 3;

  function automatic int line_enter_req();
    int offset;
    offset = ANGLE_START - 9;
    while (((offset % 6) inside {1, 2, 3}) || ((offset % 6) == (LINE_LEAVE_REQ % 6))) begin
      offset++;
    end
    return offset;
  endfunction

  localparam int LINE_ENTER_REQ = line_enter_req();
  localparam int STORE_OWN_REQ = ANGLE_START - 6;
  localparam int STORE_OWN_WRITE = ANGLE_START + 4;
  localparam int STORE_OTHER_READ = ANGLE_START - 1;
  localparam int STORE_OTHER_WRITE = ANGLE_START;
  localparam int ANGLE_LOAD = ANGLE_START - 1;

  // Slot position of a unit that lags the entering column
  function automatic place_t place(slot_t slot, logic [9:0] width, int lag);
    place_t result;
    result.old = (slot.col < 10'(lag));
    result.col = result.old ? 10'(width + slot.col - 10'(lag)) : 10'(slot.col - 10'(lag));
    return result;
  endfunction

  // Row R - back of a slot lies inside the frame
  function automatic logic row_exists(slot_t slot, logic [4:0] back);
    return (back <= {1'b0, slot.row_low}) && (back >= {2'b00, slot.flush});
  endfunction

  // Row R - back modulo 4, 12 and 5
  function automatic logic [1:0] row_phase(slot_t slot, logic [4:0] back);
    return 2'(slot.row_mod12[1:0] - back[1:0]);
  endfunction

  function automatic logic [3:0] line_slot(slot_t slot, logic [4:0] back);
    logic [5:0] diff;
    diff = {2'b00, slot.row_mod12} - {1'b0, back};
    if (diff[5]) begin
      diff = diff + 6'd12;
    end
    if (diff[5]) begin
      diff = diff + 6'd12;
    end
    return diff[3:0];
  endfunction

  function automatic logic [2:0] row_slot5(slot_t slot, logic [4:0] back);
    logic [5:0] diff;
    diff = {3'b000, slot.row_mod5} - {1'b0, back};
    if (diff[5]) begin
      diff = diff + 6'd5;
    end
    if (diff[5]) begin
      diff = diff + 6'd5;
    end
    if (diff[5]) begin
      diff = diff + 6'd5;
    end
    return diff[2:0];
  endfunction

  function automatic logic [1:0] row_slot3(slot_t slot, logic [4:0] back);
    logic [3:0] slot12;
    slot12 = line_slot(slot, back);
    return 2'(slot12 % 4'd3);
  endfunction

  // Color of the quad (qy, qx)
  function automatic logic [1:0] quad_color(logic qy, logic qx);
    if (qy != qx) begin
      return 2'(GREEN);
    end
    return qy ? 2'(BLUE) : 2'(RED);
  endfunction

  // Word and pixel of a column in a line-store word of 3 pixels
  function automatic logic [7:0] third(logic [9:0] col);
    logic [20:0] product;
    product = 21'(col) * 21'd683;
    return product[18:11];
  endfunction

  function automatic logic [1:0] third_pixel(logic [9:0] col);
    logic [9:0] rest;
    rest = col - 10'(third(col)) * 10'd3;
    return rest[1:0];
  endfunction

  // Columns of each phase (column mod 4) within center-left..center+right, clipped to the line.
  // Each phase has its own loop so that every count is written at a constant offset. A write
  // at a variable offset comes out of the synthesis reading as a part-select that starts
  // below bit 0, and the simulator reads such a select wrongly.
  function automatic logic [11:0] phase_counts(logic [9:0] center, int left, int right, logic [9:0] width);
    logic [11:0] counts;
    logic [11:0] column;
    counts = '0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -left; offset <= right; offset++) begin
        column = {2'b00, center} + 12'(offset);
        if ((column[1:0] == 2'(phase)) && !column[11] && (column[10:0] < {1'b0, width})) begin
          counts[3*phase +: 3] = counts[3*phase +: 3] + 3'd1;
        end
      end
    end
    return counts;
  endfunction

endpackage
