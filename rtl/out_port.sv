// Output port, four DDR half-words a pixel

module out_port (
  input  logic        clk,
  input  logic        clk40,
  input  logic        rst_n,
  input  logic        clk40_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_out,
  input  logic        pixel_valid,
  input  logic [71:0] pixel,
  input  logic        row_start,
  input  logic        frame_start,
  output logic        oclk,
  output logic        ovalid,
  output logic        osync,
  output logic [17:0] oq,
  output logic        phase_mismatch
);

  logic        phase_toggle;
  logic        oclk_rise_q;
  logic        oclk_fall_q;
  logic        toggle_sample;
  logic        toggle_prev;
  logic [1:0]  primed;
  logic        toggle_seen;
  logic [1:0]  phase;
  logic        aligned;
  logic        rise_enable;
  logic        fall_enable;
  logic        clk_n;
  logic        rise_clk;
  logic        fall_clk;
  logic        oclk_fall_clk;
  logic        core_live;
  logic [71:0] entry_pixel [2];
  logic [1:0]  entry_row;
  logic [1:0]  entry_frame;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        accept;
  logic        pop;
  logic        second_half;
  logic [35:0] lower_half;
  logic [19:0] odd_word;
  logic [19:0] rise_bank;
  logic [19:0] fall_bank;
  logic [71:0] head_pixel;
  logic        head_row;
  logic        head_frame;

  // Phase toggle on CLK40
  always_ff @(posedge clk40 or negedge clk40_rst_n) begin
    if (!clk40_rst_n) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  // OCLK rising edges come from CLK40. The flop waits for the sequencer, so
  // that OCLK starts with a whole period after every reset.
  always_ff @(posedge clk40 or negedge clk40_rst_n) begin
    if (!clk40_rst_n) begin
      oclk_rise_q <= 1'b0;
    end else if (aligned) begin
      oclk_rise_q <= ~oclk_rise_q;
    end
  end

  // Learn the CLK40 phase. The toggle is sampled one CLK period after it
  // changes, so a change between two samples marks the second CLK cycle of a
  // CLK40 period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_prev <= 1'b0;
      primed <= '0;
    end else begin
      toggle_sample <= phase_toggle;
      toggle_prev <= toggle_sample;
      primed <= {primed[0], 1'b1};
    end
  end

  assign toggle_seen = primed[1] & (toggle_sample ^ toggle_prev);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      aligned <= 1'b0;
      phase_mismatch <= 1'b0;
    end else begin
      if (toggle_seen) begin
        phase <= 2'd2;
        aligned <= 1'b1;
      end else if (phase == 2'd2) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
      if (toggle_seen & aligned & (phase != 2'd1)) begin
        phase_mismatch <= 1'b1;
      end
    end
  end

  // Update edges: the rising bank on the third CLK rising edge of a CLK40
  // period, the falling bank on the first falling edge, OCLK's falling toggle
  // on the second falling edge.
  assign rise_enable = aligned & (phase == 2'd1);
  assign fall_enable = aligned & (phase == 2'd0);

  clock_gate u_gate_rise (
    .clk         (clk),
    .enable      (rise_enable),
    .test_enable (scan_en),
    .gated_clk   (rise_clk)
  );

  clock_inverter u_clk_inverter (
    .clk   (clk),
    .clk_n (clk_n)
  );

  clock_gate u_gate_fall (
    .clk         (clk_n),
    .enable      (fall_enable),
    .test_enable (scan_en),
    .gated_clk   (fall_clk)
  );

  clock_gate u_gate_oclk (
    .clk         (clk_n),
    .enable      (rise_enable),
    .test_enable (scan_en),
    .gated_clk   (oclk_fall_clk)
  );

  // Drop buffered pixels while the pipeline is held, but finish the one on the pins
  sync_2ff u_core_live_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (core_rst_n),
    .q       (core_live)
  );

  // Two-pixel buffer
  assign pop = rise_enable & ~second_half & (count != 2'd0);
  assign accept = pixel_valid & core_live & ((count != 2'd2) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else if (!core_live) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      count <= count + {1'b0, accept} - {1'b0, pop};
    end
  end

  // Clock the buffer only when it takes a pixel
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_pixel[write_slot] <= pixel;
    entry_row[write_slot] <= row_start;
    entry_frame[write_slot] <= frame_start;
  end

  assign head_pixel = entry_pixel[read_slot];
  assign head_row = entry_row[read_slot];
  assign head_frame = entry_frame[read_slot];

  // Rising bank and the half-words that follow it. Each bank holds the pin
  // value XOR the other bank, so the XOR at the pin shows the half-word.
  always_ff @(posedge rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_bank <= '0;
      odd_word <= '0;
      second_half <= 1'b0;
    end else if (second_half) begin
      rise_bank <= {2'b01, lower_half[35:18]} ^ fall_bank;
      odd_word <= {2'b01, lower_half[17:0]};
      second_half <= 1'b0;
    end else if (count != 2'd0) begin
      rise_bank <= {head_row | head_frame, 1'b1, head_pixel[71:54]} ^ fall_bank;
      odd_word <= {head_frame, 1'b1, head_pixel[53:36]};
      second_half <= 1'b1;
    end else begin
      rise_bank <= fall_bank;
      odd_word <= '0;
    end
  end

  always_ff @(posedge rise_clk) begin
    if (!second_half) begin
      lower_half <= head_pixel[35:0];
    end
  end

  // Falling banks
  always_ff @(posedge fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_bank <= '0;
    end else begin
      fall_bank <= odd_word ^ rise_bank;
    end
  end

  // OCLK's falling edge leaves from CLK, not CLK40, so that the duty cycle of
  // CLK40 does not move it against the data.
  always_ff @(posedge oclk_fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      oclk_fall_q <= 1'b0;
    end else begin
      oclk_fall_q <= oclk_rise_q;
    end
  end

  // Pin drivers
  ddr_merge u_merge_oclk (.rise_q(oclk_rise_q), .fall_q(oclk_fall_q), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oclk));
  ddr_merge u_merge_osync (.rise_q(rise_bank[19]), .fall_q(fall_bank[19]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(osync));
  ddr_merge u_merge_ovalid (.rise_q(rise_bank[18]), .fall_q(fall_bank[18]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(ovalid));
  ddr_merge u_merge_oq_0 (.rise_q(rise_bank[0]), .fall_q(fall_bank[0]), .test_mode(test_mode), .scan_out(scan_out[0]), .pad_out(oq[0]));
  ddr_merge u_merge_oq_1 (.rise_q(rise_bank[1]), .fall_q(fall_bank[1]), .test_mode(test_mode), .scan_out(scan_out[1]), .pad_out(oq[1]));
  ddr_merge u_merge_oq_2 (.rise_q(rise_bank[2]), .fall_q(fall_bank[2]), .test_mode(test_mode), .scan_out(scan_out[2]), .pad_out(oq[2]));
  ddr_merge u_merge_oq_3 (.rise_q(rise_bank[3]), .fall_q(fall_bank[3]), .test_mode(test_mode), .scan_out(scan_out[3]), .pad_out(oq[3]));
  ddr_merge u_merge_oq_4 (.rise_q(rise_bank[4]), .fall_q(fall_bank[4]), .test_mode(test_mode), .scan_out(scan_out[4]), .pad_out(oq[4]));
  ddr_merge u_merge_oq_5 (.rise_q(rise_bank[5]), .fall_q(fall_bank[5]), .test_mode(test_mode), .scan_out(scan_out[5]), .pad_out(oq[5]));
  ddr_merge u_merge_oq_6 (.rise_q(rise_bank[6]), .fall_q(fall_bank[6]), .test_mode(test_mode), .scan_out(scan_out[6]), .pad_out(oq[6]));
  ddr_merge u_merge_oq_7 (.rise_q(rise_bank[7]), .fall_q(fall_bank[7]), .test_mode(test_mode), .scan_out(scan_out[7]), .pad_out(oq[7]));
  ddr_merge u_merge_oq_8 (.rise_q(rise_bank[8]), .fall_q(fall_bank[8]), .test_mode(test_mode), .scan_out(scan_out[8]), .pad_out(oq[8]));
  ddr_merge u_merge_oq_9 (.rise_q(rise_bank[9]), .fall_q(fall_bank[9]), .test_mode(test_mode), .scan_out(scan_out[9]), .pad_out(oq[9]));
  ddr_merge u_merge_oq_10 (.rise_q(rise_bank[10]), .fall_q(fall_bank[10]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[10]));
  ddr_merge u_merge_oq_11 (.rise_q(rise_bank[11]), .fall_q(fall_bank[11]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[11]));
  ddr_merge u_merge_oq_12 (.rise_q(rise_bank[12]), .fall_q(fall_bank[12]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[12]));
  ddr_merge u_merge_oq_13 (.rise_q(rise_bank[13]), .fall_q(fall_bank[13]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[13]));
  ddr_merge u_merge_oq_14 (.rise_q(rise_bank[14]), .fall_q(fall_bank[14]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[14]));
  ddr_merge u_merge_oq_15 (.rise_q(rise_bank[15]), .fall_q(fall_bank[15]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[15]));
  ddr_merge u_merge_oq_16 (.rise_q(rise_bank[16]), .fall_q(fall_bank[16]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[16]));
  ddr_merge u_merge_oq_17 (.rise_q(rise_bank[17]), .fall_q(fall_bank[17]), .test_mode(test_mode), .scan_out(1'b0), .pad_out(oq[17]));

  // Hold the assertions until the first reset, since every state before it
  // is legal. Only the assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Update pattern: a change seen at a CLK edge was made at the edge before, and
  // the CLK40 toggle is first seen changed at the second rising edge of its period.
  // Scan mode opens every gate, so the checks rest there.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $changed(rise_bank) |-> $past(phase_toggle, 2) != $past(phase_toggle, 3));
  assert property (@(negedge clk) disable iff (!rst_n || !reset_seen || test_mode) $changed(fall_bank) |-> $past(phase_toggle, 1) != $past(phase_toggle, 2));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $changed(oclk_rise_q) |-> $changed(phase_toggle));
  assert property (@(negedge clk) disable iff (!rst_n || !reset_seen || test_mode) $changed(oclk_fall_q) |-> $past(phase_toggle, 2) != $past(phase_toggle, 3));

  // The pipeline sends at most one pixel per six cycles, so the buffer never
  // overflows. Scan mode runs CLK40 at the CLK rate, which stops the sequencer.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) !(pixel_valid & core_live & ~accept));

endmodule
