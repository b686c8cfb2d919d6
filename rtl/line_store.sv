// Raw line store

module line_store
  import isp_pkg::*;
#(
  parameter int SLOT_CYCLES = 6,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic [3:0]           phase,
  input  slot_t [DEPTH-1:0]    token,
  input  logic [9:0]           width,
  output logic [4:0][9:0]      rows
);

  localparam int BANKS = 6;

  // Cycles in which each request is prepared, one before the macro sees it
  localparam int OUT_PREP = LINE_OUT_REQ - 1;
  localparam int IN_PREP = LINE_IN_REQ - 1;
  localparam int CENTER_PREP = LINE_CENTER_REQ - 1;
  localparam int ENTER_PREP = LINE_ENTER_REQ - 1;
  localparam int LEAVE_PREP = LINE_LEAVE_REQ - 1;

  function automatic logic at(logic [3:0] now, int offset);
    return now == 4'(offset % SLOT_CYCLES);
  endfunction

  // Rows read by each stream, counted back from the slot's row
  typedef struct packed {
    logic [3:0] slot;
    logic [7:0] word;
    logic [1:0] pixel;
  } access_t;

  function automatic access_t access(slot_t slot, logic [4:0] back, logic [9:0] col);
    access_t result;
    result.slot = line_slot(slot, back);
    result.word = third(col);
    result.pixel = third_pixel(col);
    return result;
  endfunction

  function automatic logic [2:0] bank_of(logic [3:0] slot12);
    return (slot12 >= 4'd6) ? 3'(slot12 - 4'd6) : slot12[2:0];
  endfunction

  function automatic logic [8:0] address_of(access_t request);
    return {(request.slot >= 4'd6), request.word};
  endfunction

  // Stream positions
  slot_t  now_token;
  slot_t  center_token;
  slot_t  enter_token;
  slot_t  leave_token;
  place_t center_place;
  place_t enter_place;
  place_t leave_place;

  assign now_token = token[0];
  assign center_token = token[CENTER_PREP / SLOT_CYCLES];
  assign enter_token = token[ENTER_PREP / SLOT_CYCLES];
  assign leave_token = token[LEAVE_PREP / SLOT_CYCLES];
  assign center_place = place(center_token, width, 3);
  assign enter_place = place(enter_token, width, 4);
  assign leave_place = place(leave_token, width, 8);

  // Requests of the next cycle
  logic [BANKS-1:0]      next_enable;
  logic [BANKS-1:0]      next_write;
  logic [BANKS-1:0][8:0] next_address;
  logic [2:0]            bank_requests [8];
  logic [4:0][2:0]       next_banks;
  logic [1:0]            next_pixel;
  logic [29:0]           line_word;
  logic [19:0]           held_pixels;
  access_t               request;

  always_comb begin
    next_enable = '0;
    next_write = '0;
    next_address = '0;
    request = '0;
    next_banks = '0;
    next_pixel = '0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_requests[bank] = '0;
    end
    if (at(phase, OUT_PREP) && now_token.active) begin
      for (int row = 0; row < 4; row++) begin
        request = access(now_token, 5'(10 - row), now_token.col);
        next_banks[row] = bank_of(request.slot);
        next_pixel = request.pixel;
        next_enable[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
      if (now_token.store) begin
        request = access(now_token, 5'd0, now_token.col);
        next_enable[bank_of(request.slot)] = 1'b1;
        next_write[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
    end
    if (at(phase, IN_PREP) && now_token.active) begin
      for (int row = 0; row < 3; row++) begin
        request = access(now_token, 5'(3 - row), now_token.col);
        next_banks[row] = bank_of(request.slot);
        next_pixel = request.pixel;
        next_enable[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
    end
    if (at(phase, CENTER_PREP) && center_token.active) begin
      for (int row = 0; row < 4; row++) begin
        request = access(center_token, 5'(6 - row) + 5'(center_place.old), center_place.col);
        next_banks[row] = bank_of(request.slot);
        next_pixel = request.pixel;
        next_enable[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
    end
    if (at(phase, ENTER_PREP) && enter_token.active) begin
      for (int row = 0; row < 5; row++) begin
        request = access(enter_token, 5'(8 - row) + 5'(enter_place.old), enter_place.col);
        next_banks[row] = bank_of(request.slot);
        next_pixel = request.pixel;
        next_enable[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
    end
    if (at(phase, LEAVE_PREP) && leave_token.active && (leave_place.col >= 10'd5)) begin
      for (int row = 0; row < 5; row++) begin
        request = access(leave_token, 5'(8 - row) + 5'(leave_place.old), leave_place.col - 10'd5);
        next_banks[row] = bank_of(request.slot);
        next_pixel = request.pixel;
        next_enable[bank_of(request.slot)] = 1'b1;
        next_address[bank_of(request.slot)] = address_of(request);
        bank_requests[bank_of(request.slot)] = bank_requests[bank_of(request.slot)] + 3'd1;
      end
    end
  end

  // Write the whole word on every pixel, with the pixels of the word so far
  always_comb begin
    case (third_pixel(now_token.col))
      2'd0: line_word = {20'd0, now_token.pixel};
      2'd1: line_word = {10'd0, now_token.pixel, held_pixels[9:0]};
      default: line_word = {now_token.pixel, held_pixels};
    endcase
  end

  // Clock the held pixels and the write word only in a stored slot's preparation cycle
  logic store_step;
  logic word_clk;

  assign store_step = at(phase, OUT_PREP) && now_token.store;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (store_step),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pixels <= '0;
    end else begin
      if (third_pixel(now_token.col) == 2'd0) begin
        held_pixels[9:0] <= now_token.pixel;
      end
      if (third_pixel(now_token.col) == 2'd1) begin
        held_pixels[19:10] <= now_token.pixel;
      end
    end
  end

  // Request registers in front of the macros
  logic [BANKS-1:0]      ram_enable;
  logic [BANKS-1:0]      ram_write;
  logic [BANKS-1:0][8:0] ram_address;
  logic [31:0]           ram_write_data;
  logic [BANKS-1:0]      read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      ram_address <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= ram_enable & ~ram_write;
      ram_enable <= next_enable;
      ram_write <= next_write;
      ram_address <= next_address;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else begin
      ram_write_data <= {2'b00, line_word};
    end
  end

  logic [BANKS-1:0][31:0] ram_read_data;
  logic [BANKS-1:0][31:0] read_data;
  logic [BANKS-1:0]       read_clk;

  sram_512x32 u_ram [BANKS-1:0] (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Read registers load only in the cycle after a read
  clock_gate u_read_gate [BANKS-1:0] (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    always_ff @(posedge read_clk[bank]) begin
      read_data[bank] <= ram_read_data[bank];
    end
  end

  // Pixels of the stream whose data sit in the read registers, two cycles
  // after its request: the macro and pixel of each row travel beside it
  logic [4:0][2:0] present_banks;
  logic [4:0][2:0] output_banks;
  logic [4:0][2:0] data_banks;
  logic [1:0]      present_pixel;
  logic [1:0]      output_pixel;
  logic [1:0]      data_pixel;
  logic [7:0][9:0] bank_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_banks <= '0;
      output_banks <= '0;
      data_banks <= '0;
      present_pixel <= '0;
      output_pixel <= '0;
      data_pixel <= '0;
    end else begin
      present_banks <= next_banks;
      present_pixel <= next_pixel;
      output_banks <= present_banks;
      output_pixel <= present_pixel;
      data_banks <= output_banks;
      data_pixel <= output_pixel;
    end
  end

  always_comb begin
    bank_pixels = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      case (data_pixel)
        2'd0: bank_pixels[bank] = read_data[bank][9:0];
        2'd1: bank_pixels[bank] = read_data[bank][19:10];
        default: bank_pixels[bank] = read_data[bank][29:20];
      endcase
    end
    for (int row = 0; row < 5; row++) begin
      rows[row] = bank_pixels[data_banks[row]];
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

  // One access per macro and cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    single_access : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_requests[bank] <= 3'd1);
  end

endmodule
