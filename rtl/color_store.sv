// Color result store

module color_store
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
  input  logic               color_valid,
  input  logic [1:0]         color_tag,
  input  logic [9:0]         color_value,
  output logic [4:0][7:0]    enter_guides,
  output logic [4:0][7:0]    leave_guides,
  output logic [2:0][7:0]    center_guides
);

  localparam int LEAVE_AGE = 9;
  localparam int CENTER_AGE = 4;

  function automatic logic at(logic [3:0] now, int offset);
    return now == 4'(offset % SLOT_CYCLES);
  endfunction

  // Color results of the slot, R, G and B in consecutive cycles
  logic [2:0][9:0] color_result;

  logic [2:0] result_load;
  logic [2:0] result_clk;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      result_load[color] = color_valid && (color_tag == 2'(color));
    end
  end

  clock_gate u_result_gate [2:0] (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  for (genvar color = 0; color < 3; color++) begin : g_result
    always_ff @(posedge result_clk[color]) begin
      color_result[color] <= color_value;
    end
  end

  // Own color and the two others (in the order R, G, B) of the color-pass pixel
  slot_t      bypass_token;
  place_t     bypass_place;
  logic [1:0] own_color;
  logic [7:0] own_guide;
  logic [15:0] other_guides;

  assign bypass_token = token[COLOR_READY / SLOT_CYCLES];
  assign bypass_place = place(bypass_token, width, 4);
  assign own_color = quad_color(row_phase(bypass_token, 5'd4 + 5'(bypass_place.old))[1], bypass_place.col[1]);

  logic bypass_clk;

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (at(phase, COLOR_READY)),
    .test_enable (scan_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    own_guide <= color_result[own_color][9:2];
    case (own_color)
      2'(RED): other_guides <= {color_result[BLUE][9:2], color_result[GREEN][9:2]};
      2'(GREEN): other_guides <= {color_result[BLUE][9:2], color_result[RED][9:2]};
      default: other_guides <= {color_result[GREEN][9:2], color_result[RED][9:2]};
    endcase
  end

  // Requests to u_ram[0] (own color, rows y-2..y+2) and u_ram[1] (other colors, rows y..y+2)
  slot_t  own_read_token;
  slot_t  own_write_token;
  slot_t  other_read_token;
  slot_t  other_write_token;
  place_t own_read_place;
  place_t own_write_place;
  place_t other_read_place;
  place_t other_write_place;
  logic   own_read_step;
  logic [1:0] own_read_row;

  assign own_read_token = token[(STORE_OWN_REQ - 1) / SLOT_CYCLES];
  assign own_write_token = token[(STORE_OWN_WRITE - 1) / SLOT_CYCLES];
  assign other_read_token = token[(STORE_OTHER_READ - 1) / SLOT_CYCLES];
  assign other_write_token = token[(STORE_OTHER_WRITE - 1) / SLOT_CYCLES];
  assign own_read_place = place(own_read_token, width, 4);
  assign own_write_place = place(own_write_token, width, 4);
  assign other_read_place = place(other_read_token, width, 8);
  assign other_write_place = place(other_write_token, width, 4);

  always_comb begin
    own_read_step = 1'b0;
    own_read_row = '0;
    for (int row = 0; row < 4; row++) begin
      if (at(phase, STORE_OWN_REQ - 1 + row)) begin
        own_read_step = own_read_token.active;
        own_read_row = 2'(row);
      end
    end
  end

  function automatic logic [8:0] own_address(slot_t slot, logic [4:0] back, logic [9:0] col);
    return 9'(row_slot5(slot, back) * 7'd80) + 9'(col[9:3]);
  endfunction

  function automatic logic [8:0] other_address(slot_t slot, logic [4:0] back, logic [9:0] col);
    return 9'(row_slot3(slot, back) * 8'd160) + 9'(col[9:2]);
  endfunction

  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][8:0]  ram_address;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][63:0] ram_write_mask;
  logic [1:0]       read_pending;
  logic [2:0]       own_byte;
  logic [1:0]       other_word_pixel;
  logic             own_write_step;
  logic             other_read_step;
  logic             other_write_step;

  assign own_write_step = at(phase, STORE_OWN_WRITE - 1) && own_write_token.active;
  assign other_read_step = at(phase, STORE_OTHER_READ - 1) && other_read_token.active;
  assign other_write_step = at(phase, STORE_OTHER_WRITE - 1) && other_write_token.active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      read_pending <= '0;
      own_byte <= '0;
      other_word_pixel <= '0;
    end else begin
      read_pending <= ram_enable & ~ram_write;
      ram_enable <= '0;
      ram_write <= '0;
      if (own_read_step) begin
        ram_enable[0] <= 1'b1;
        own_byte <= own_read_place.col[2:0];
      end
      if (own_write_step) begin
        ram_enable[0] <= 1'b1;
        ram_write[0] <= 1'b1;
      end
      if (other_read_step) begin
        ram_enable[1] <= 1'b1;
        other_word_pixel <= other_read_place.col[1:0];
      end
      if (other_write_step) begin
        ram_enable[1] <= 1'b1;
        ram_write[1] <= 1'b1;
      end
    end
  end

  // Address and write word of each port, clocked only in its access cycles
  logic [1:0] address_clk;
  logic [1:0] word_clk;

  clock_gate u_address_gate [1:0] (
    .clk         (clk),
    .enable      ({other_read_step | other_write_step, own_read_step | own_write_step}),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  clock_gate u_word_gate [1:0] (
    .clk         (clk),
    .enable      ({other_write_step, own_write_step}),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge address_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ram_address[0] <= '0;
    end else if (own_write_step) begin
      ram_address[0] <= own_address(own_write_token, 5'd4 + 5'(own_write_place.old), own_write_place.col);
    end else begin
      ram_address[0] <= own_address(own_read_token, 5'd8 - 5'(own_read_row) + 5'(own_read_place.old), own_read_place.col);
    end
  end

  always_ff @(posedge address_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ram_address[1] <= '0;
    end else if (other_write_step) begin
      ram_address[1] <= other_address(other_write_token, 5'd4 + 5'(other_write_place.old), other_write_place.col);
    end else begin
      ram_address[1] <= other_address(other_read_token, 5'd6 + 5'(other_read_place.old), other_read_place.col);
    end
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data[0] <= '0;
      ram_write_mask[0] <= '0;
    end else begin
      ram_write_data[0] <= {8{own_guide}};
      ram_write_mask[0] <= 64'hff << (8 * own_write_place.col[2:0]);
    end
  end

  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data[1] <= '0;
      ram_write_mask[1] <= '0;
    end else begin
      ram_write_data[1] <= {4{other_guides}};
      ram_write_mask[1] <= 64'hffff << (16 * other_write_place.col[1:0]);
    end
  end

  // Rows and last columns written into each row slot. Only the checks below
  // read them: every read must find the row it addresses, written up to its column.
  logic [11:0] own_row [8];
  logic [9:0]  own_col [8];
  logic [11:0] other_row [4];
  logic [9:0]  other_col [4];
  logic [11:0] own_write_row;
  logic [11:0] other_write_row;
  logic [11:0] own_read_row_number;
  logic [11:0] other_read_row_number;

  assign own_write_row = own_write_token.row - 12'd4 - 12'(own_write_place.old);
  assign other_write_row = other_write_token.row - 12'd4 - 12'(other_write_place.old);
  assign own_read_row_number = own_read_token.row - 12'd8 + 12'(own_read_row) - 12'(own_read_place.old);
  assign other_read_row_number = other_read_token.row - 12'd6 - 12'(other_read_place.old);

  always_ff @(posedge clk) begin
    if (at(phase, STORE_OWN_WRITE - 1) && own_write_token.active) begin
      own_row[row_slot5(own_write_token, 5'd4 + 5'(own_write_place.old))] <= own_write_row;
      own_col[row_slot5(own_write_token, 5'd4 + 5'(own_write_place.old))] <= own_write_place.col;
    end
    if (at(phase, STORE_OTHER_WRITE - 1) && other_write_token.active) begin
      other_row[row_slot3(other_write_token, 5'd4 + 5'(other_write_place.old))] <= other_write_row;
      other_col[row_slot3(other_write_token, 5'd4 + 5'(other_write_place.old))] <= other_write_place.col;
    end
  end

  // One access per macro and cycle
  logic [1:0] own_requests;
  logic [1:0] other_requests;

  assign own_requests = 2'(own_read_step) + 2'(at(phase, STORE_OWN_WRITE - 1) && own_write_token.active);
  assign other_requests = 2'(at(phase, STORE_OTHER_READ - 1) && other_read_token.active)
                          + 2'(at(phase, STORE_OTHER_WRITE - 1) && other_write_token.active);

  own_single_access : assert property (@(posedge clk) disable iff (!rst_n) own_requests <= 2'd1);
  other_single_access : assert property (@(posedge clk) disable iff (!rst_n) other_requests <= 2'd1);

  // Check each read as the macro sees it: the slot and column come from the
  // address presented, and a pixel past the last column written into its slot
  // still holds the row before.
  logic [11:0] own_expected;
  logic [11:0] other_expected;
  logic        own_checked;
  logic        other_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_checked <= 1'b0;
      other_checked <= 1'b0;
      own_expected <= '0;
      other_expected <= '0;
    end else begin
      own_checked <= own_read_step && row_exists(own_read_token, 5'd8 - 5'(own_read_row) + 5'(own_read_place.old));
      own_expected <= own_read_row_number;
      other_checked <= at(phase, STORE_OTHER_READ - 1) && other_read_token.active
                       && row_exists(other_read_token, 5'd6 + 5'(other_read_place.old));
      other_expected <= other_read_row_number;
    end
  end

  logic [2:0]  own_read_slot;
  logic [9:0]  own_read_col;
  logic [1:0]  other_read_slot;
  logic [9:0]  other_read_col;
  logic [11:0] own_holder;
  logic [11:0] other_holder;

  assign own_read_slot = 3'(ram_address[0] / 9'd80);
  assign own_read_col = {7'(ram_address[0] % 9'd80), 3'd0} + 10'(own_byte);
  assign other_read_slot = 2'(ram_address[1] / 9'd160);
  assign other_read_col = {8'(ram_address[1] % 9'd160), 2'd0} + 10'(other_word_pixel);
  assign own_holder = (own_col[own_read_slot] >= own_read_col) ? own_row[own_read_slot] : own_row[own_read_slot] - 12'd5;
  assign other_holder = (other_col[other_read_slot] >= other_read_col) ? other_row[other_read_slot]
                                                                       : other_row[other_read_slot] - 12'd3;

  // Hold the assertions until the first reset, since every state before it
  // is legal. Only the assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  own_row_found : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_enable)
    (own_checked && ram_enable[0] && !ram_write[0]) |-> (own_holder == own_expected));

  other_row_found : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_enable)
    (other_checked && ram_enable[1] && !ram_write[1]) |-> (other_holder == other_expected));

  logic [1:0][63:0] ram_read_data;
  logic [1:0][63:0] read_data;
  logic [1:0]       read_clk;

  sram_512x64 u_ram [1:0] (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
  );

  clock_gate u_read_gate [1:0] (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  for (genvar ram = 0; ram < 2; ram++) begin : g_read
    always_ff @(posedge read_clk[ram]) begin
      read_data[ram] <= ram_read_data[ram];
    end
  end

  // Own-color rows of the entering column: three staged, the fourth straight from the read register
  logic [7:0] own_read;
  logic [2:0][7:0] staged_guides;

  assign own_read = read_data[0][8*own_byte +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_guides <= '0;
    end else begin
      for (int row = 0; row < 3; row++) begin
        if (at(phase, STORE_OWN_REQ + 2 + row)) begin
          staged_guides[row] <= own_read;
        end
      end
    end
  end

  assign enter_guides = {own_guide, own_read, staged_guides};

  // Entering columns of the last nine slots, one chain for each row of the box.
  // The leaving column and the center pixel are read from the chains instead of the store.
  slot_t      shift_token;
  logic       shift_clk;
  logic [4:0][LEAVE_AGE-1:0][7:0] history;

  assign shift_token = token[ANGLE_LOAD / SLOT_CYCLES];

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (at(phase, ANGLE_LOAD) && shift_token.active),
    .test_enable (scan_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int row = 0; row < 5; row++) begin
      history[row] <= {history[row][LEAVE_AGE-2:0], enter_guides[row]};
    end
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      leave_guides[row] = history[row][LEAVE_AGE-1];
    end
  end

  // Guides of the three colors at the output pixel
  slot_t      center_token;
  place_t     center_place;
  logic [1:0] center_color;
  logic [15:0] center_others;

  assign center_token = token[(STORE_OTHER_READ + 2) / SLOT_CYCLES];
  assign center_place = place(center_token, width, 8);
  assign center_color = quad_color(row_phase(center_token, 5'd6 + 5'(center_place.old))[1], center_place.col[1]);
  assign center_others = read_data[1][16*other_word_pixel +: 16];

  logic center_clk;

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (at(phase, STORE_OTHER_READ + 2)),
    .test_enable (scan_enable),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    case (center_color)
      2'(RED): center_guides <= {center_others[15:8], center_others[7:0], history[2][CENTER_AGE]};
      2'(GREEN): center_guides <= {center_others[15:8], history[2][CENTER_AGE], center_others[7:0]};
      default: center_guides <= {history[2][CENTER_AGE], center_others[15:8], center_others[7:0]};
    endcase
  end

endmodule
