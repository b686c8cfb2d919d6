// Regression lane

module regress_lane
  import regress_pkg::*;
  import regress_tables_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [5:0]           count,
  input  logic [14:0]          sum_x,
  input  logic [24:0]          sum_xx,
  input  logic [14:0]          sum_y,
  input  logic [24:0]          sum_xy,
  input  logic [9:0]           x0,
  input  logic [15:0]          eps,
  input  logic [9:0]           fallback,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [9:0]           estimate
);

  localparam int LATENCY = REGRESS_LATENCY;

  // Every register below loads in every cycle, as in release 1.1. From
  // stage 2 on, each group of a stage is clocked through a clock gate that
  // opens only when the group's next value differs from the value it holds,
  // so a register that would load its own value is not clocked and keeps
  // its next state. The arithmetic registers of a stage and those that only
  // carry a value to the next stage (with the valid and tag pipeline) have
  // gates of their own, so that the compare of the carried values does not
  // wait on the arithmetic.

  // Valid and tag pipeline
  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];
  logic [LATENCY-1:0]   valid_next;
  logic [TAG_WIDTH-1:0] tag_next [LATENCY];
  logic [LATENCY-1:0]   pass_clk;

  assign valid_next = {valid_pipe[LATENCY-2:0], in_valid};
  assign tag_next[0] = in_tag;
  for (genvar stage = 1; stage < LATENCY; stage++) begin : g_tag_next
    assign tag_next[stage] = tag_pipe[stage-1];
  end

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_tag
    always_ff @(posedge pass_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe[stage] <= 1'b0;
        tag_pipe[stage] <= '0;
      end else begin
        valid_pipe[stage] <= valid_next[stage];
        tag_pipe[stage] <= tag_next[stage];
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

  // The data registers below have no reset. valid_pipe tells which of their
  // contents are a regression.

  // An empty box (count = 0) runs as n = 1 with N forced to 0 and Sy replaced
  // by the fallback. The slope is then 0, so the estimate is the fallback. D
  // is 0 in that case and its reciprocal is meaningless but unused.
  logic [15:0] eps_floor;

  assign eps_floor = (eps == 16'd0) ? 16'd1 : eps;

  // Stage 1: products of the sums, Sx Sy split by bytes of Sy
  // The inputs feed these multipliers directly, so drive them from registers.
  logic               empty_s1;
  logic [5:0]         n_s1;
  logic [30:0]        nxx_s1;
  logic [30:0]        nxy_s1;
  logic [29:0]        square_s1;
  logic [22:0]        cross_low_s1;
  logic [21:0]        cross_high_s1;
  logic [21:0]        eps_n_s1;
  logic signed [16:0] u_s1;
  logic [14:0]        sy_s1;
  // Stage 1 loads on every clock. A gate on its products would take its
  // enable from the multipliers of the lane's inputs, the longest path of
  // all, which the metal fill slowed by 0.69 ns to a miss (make fill-timing).
  always_ff @(posedge clk) begin
    empty_s1 <= (count == 6'd0);
    n_s1 <= (count == 6'd0) ? 6'd1 : count;
    nxx_s1 <= count * sum_xx;
    nxy_s1 <= count * sum_xy;
    square_s1 <= sum_x * sum_x;
    cross_low_s1 <= sum_x * sum_y[7:0];
    cross_high_s1 <= sum_x * sum_y[14:8];
    eps_n_s1 <= eps_floor * count;
    u_s1 <= 17'(count * x0) - {2'd0, sum_x};
    sy_s1 <= (count == 6'd0) ? {5'd0, fallback} : sum_y;
  end

  // Stage 2: D = max(D0, 0) + eps n^2 with its leading zeros, and N
  logic signed [31:0] base_raw;
  logic [30:0]        base;
  logic [27:0]        eps_term;
  logic [31:0]        denominator;
  logic [4:0]         lead_zeros;
  logic signed [31:0] numerator_raw;
  logic [5:0]         n_s2;
  logic [30:0]        denominator_s2;
  logic [4:0]         zeros_s2;
  logic signed [31:0] numerator_s2;
  logic signed [16:0] u_s2;
  logic [14:0]        sy_s2;
  logic [67:0]        stage2_next;
  logic [67:0]        stage2_now;
  logic [37:0]        carry2_next;
  logic [37:0]        carry2_now;
  logic               stage2_clk;

  assign base_raw = {1'b0, nxx_s1} - {2'd0, square_s1};
  assign base = base_raw[31] ? 31'd0 : base_raw[30:0];
  assign eps_term = eps_n_s1 * n_s1;
  assign denominator = {1'b0, base} + {4'd0, eps_term};
  assign numerator_raw = {1'b0, nxy_s1} - {9'd0, cross_low_s1} - {2'd0, cross_high_s1, 8'd0};

  // Count from the top; D = 0 occurs only for an empty box and gives 31
  always_comb begin
    lead_zeros = 5'd31;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (denominator[bit_index]) begin
        lead_zeros = 5'(31 - bit_index);
      end
    end
  end

  assign stage2_next = {denominator[30:0], lead_zeros, empty_s1 ? 32'sd0 : numerator_raw};
  assign stage2_now = {denominator_s2, zeros_s2, numerator_s2};
  assign carry2_next = {n_s1, u_s1, sy_s1};
  assign carry2_now = {n_s2, u_s2, sy_s2};

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_next != stage2_now),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_carry2_gate (
    .clk         (clk),
    .enable      ({carry2_next, valid_next[1], tag_next[1]} != {carry2_now, valid_pipe[1], tag_pipe[1]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[1])
  );

  always_ff @(posedge stage2_clk) begin
    {denominator_s2, zeros_s2, numerator_s2} <= stage2_next;
  end

  always_ff @(posedge pass_clk[1]) begin
    {n_s2, u_s2, sy_s2} <= carry2_next;
  end

  // Stage 3: normalize D to d and look up the seed
  logic [31:0]        normalized;
  logic [7:0]         seed_index;
  logic [5:0]         n_s3;
  logic [7:0]         fraction_low_s3;
  logic [15:0]        seed_s3;
  logic [16:0]        seed_base_s3;
  logic [4:0]         zeros_s3;
  logic signed [31:0] numerator_s3;
  logic signed [16:0] u_s3;
  logic [14:0]        sy_s3;
  logic [40:0]        stage3_next;
  logic [40:0]        stage3_now;
  logic [74:0]        carry3_next;
  logic [74:0]        carry3_now;
  logic               stage3_clk;

  // Bit 31 of D is not kept: when set, it is the leading one and shifts by 0
  assign normalized = {1'b0, denominator_s2} << zeros_s2;
  assign seed_index = normalized[30:23];

  assign stage3_next = {normalized[22:15], SEED_TABLE[seed_index], SEED_BASE_TABLE[seed_index]};
  assign stage3_now = {fraction_low_s3, seed_s3, seed_base_s3};
  assign carry3_next = {n_s2, zeros_s2, numerator_s2, u_s2, sy_s2};
  assign carry3_now = {n_s3, zeros_s3, numerator_s3, u_s3, sy_s3};

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_next != stage3_now),
    .test_enable (scan_enable),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_carry3_gate (
    .clk         (clk),
    .enable      ({carry3_next, valid_next[2], tag_next[2]} != {carry3_now, valid_pipe[2], tag_pipe[2]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[2])
  );

  always_ff @(posedge stage3_clk) begin
    {fraction_low_s3, seed_s3, seed_base_s3} <= stage3_next;
  end

  always_ff @(posedge pass_clk[2]) begin
    {n_s3, zeros_s3, numerator_s3, u_s3, sy_s3} <= carry3_next;
  end

  // Stage 4: Newton step r = t0 + floor(t0 delta / 2^16)
  // delta = floor(f / 2^16) - 2^16 lies from -127 to 128 for every d, so it is
  // formed modulo 2^9 from e - 1 modulo 2^25. The upper byte of d enters e
  // through the seed base table, which leaves an 8 x 16 product.
  logic [24:0]        error_less_one;
  logic signed [8:0]  delta;
  logic signed [25:0] correction;
  logic [5:0]         n_s4;
  logic [15:0]        reciprocal_s4;
  logic [4:0]         zeros_s4;
  logic signed [31:0] numerator_s4;
  logic signed [16:0] u_s4;
  logic [14:0]        sy_s4;
  logic [15:0]        stage4_next;
  logic [74:0]        carry4_next;
  logic [74:0]        carry4_now;
  logic               stage4_clk;

  assign error_less_one = {seed_base_s3, 8'd0} + fraction_low_s3 * seed_s3 + 25'h1ffffff;
  assign delta = ~error_less_one[24:16];
  assign correction = $signed({1'b0, seed_s3}) * delta;

  assign stage4_next = seed_s3 + {{6{correction[25]}}, correction[25:16]};
  assign carry4_next = {n_s3, zeros_s3, numerator_s3, u_s3, sy_s3};
  assign carry4_now = {n_s4, zeros_s4, numerator_s4, u_s4, sy_s4};

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_next != reciprocal_s4),
    .test_enable (scan_enable),
    .gated_clk   (stage4_clk)
  );

  clock_gate u_carry4_gate (
    .clk         (clk),
    .enable      ({carry4_next, valid_next[3], tag_next[3]} != {carry4_now, valid_pipe[3], tag_pipe[3]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[3])
  );

  always_ff @(posedge stage4_clk) begin
    reciprocal_s4 <= stage4_next;
  end

  always_ff @(posedge pass_clk[3]) begin
    {n_s4, zeros_s4, numerator_s4, u_s4, sy_s4} <= carry4_next;
  end

  // Stage 5: N r split by bytes of r
  logic signed [39:0] slope_low;
  logic [5:0]         n_s5;
  logic signed [39:4] slope_low_s5;
  logic signed [39:0] slope_high_s5;
  logic [4:0]         zeros_s5;
  logic signed [16:0] u_s5;
  logic [14:0]        sy_s5;
  logic signed [39:0] slope_high_d5;
  logic [75:0]        stage5_next;
  logic [75:0]        stage5_now;
  logic [42:0]        carry5_next;
  logic [42:0]        carry5_now;
  logic               stage5_clk;

  assign slope_low = numerator_s4 * $signed({1'b0, reciprocal_s4[7:0]});

  assign slope_high_d5 = numerator_s4 * $signed({1'b0, reciprocal_s4[15:8]});
  assign stage5_next = {slope_low[39:4], slope_high_d5};
  assign stage5_now = {slope_low_s5, slope_high_s5};
  assign carry5_next = {n_s4, zeros_s4, u_s4, sy_s4};
  assign carry5_now = {n_s5, zeros_s5, u_s5, sy_s5};

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_next != stage5_now),
    .test_enable (scan_enable),
    .gated_clk   (stage5_clk)
  );

  clock_gate u_carry5_gate (
    .clk         (clk),
    .enable      ({carry5_next, valid_next[4], tag_next[4]} != {carry5_now, valid_pipe[4], tag_pipe[4]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[4])
  );

  always_ff @(posedge stage5_clk) begin
    {slope_low_s5, slope_high_s5} <= stage5_next;
  end

  always_ff @(posedge pass_clk[4]) begin
    {n_s5, zeros_s5, u_s5, sy_s5} <= carry5_next;
  end

  // Stage 6: a = N r / 2^(L + 4), clamped to 18 bits
  logic [47:0]        slope_product;
  logic signed [43:0] slope_scaled;
  logic [4:0]         leading_one;
  logic signed [43:0] slope_shifted;
  logic [43:0]        overflow_mask;
  logic               overflow;
  logic [5:0]         n_s6;
  logic signed [17:0] slope_s6;
  logic signed [16:0] u_s6;
  logic [14:0]        sy_s6;
  logic signed [17:0] stage6_next;
  logic [37:0]        carry6_next;
  logic [37:0]        carry6_now;
  logic               stage6_clk;

  // Drop the four bits that every shift removes
  assign slope_product = {{8{slope_low_s5[39]}}, slope_low_s5, 4'd0} + {slope_high_s5, 8'd0};
  assign slope_scaled = slope_product[47:4];

  // L = 31 - zeros
  assign leading_one = ~zeros_s5;
  assign slope_shifted = slope_scaled >>> leading_one;

  // Saturate when a bit at 17 + L or above differs from the sign
  assign overflow_mask = {27'h7ffffff, 17'd0} << leading_one;
  assign overflow = |((slope_scaled ^ {44{slope_scaled[43]}}) & overflow_mask);

  always_comb begin
    if (overflow) begin
      stage6_next = slope_scaled[43] ? 18'h20000 : 18'h1ffff;
    end else begin
      stage6_next = slope_shifted[17:0];
    end
  end

  assign carry6_next = {n_s5, u_s5, sy_s5};
  assign carry6_now = {n_s6, u_s6, sy_s6};

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_next != slope_s6),
    .test_enable (scan_enable),
    .gated_clk   (stage6_clk)
  );

  clock_gate u_carry6_gate (
    .clk         (clk),
    .enable      ({carry6_next, valid_next[5], tag_next[5]} != {carry6_now, valid_pipe[5], tag_pipe[5]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[5])
  );

  always_ff @(posedge stage6_clk) begin
    slope_s6 <= stage6_next;
  end

  always_ff @(posedge pass_clk[5]) begin
    {n_s6, u_s6, sy_s6} <= carry6_next;
  end

  // Stage 7: a u split by the low nine bits of u
  logic signed [26:0] offset_low;
  logic [5:0]         n_s7;
  logic signed [26:9] offset_low_s7;
  logic signed [25:0] offset_high_s7;
  logic [14:0]        sy_s7;
  logic signed [25:0] offset_high_d7;
  logic [43:0]        stage7_next;
  logic [43:0]        stage7_now;
  logic [20:0]        carry7_next;
  logic [20:0]        carry7_now;
  logic               stage7_clk;

  // Keep only the bits that reach w
  assign offset_low = slope_s6 * $signed({1'b0, u_s6[8:0]});

  assign offset_high_d7 = slope_s6 * $signed(u_s6[16:9]);
  assign stage7_next = {offset_low[26:9], offset_high_d7};
  assign stage7_now = {offset_low_s7, offset_high_s7};
  assign carry7_next = {n_s6, sy_s6};
  assign carry7_now = {n_s7, sy_s7};

  clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_next != stage7_now),
    .test_enable (scan_enable),
    .gated_clk   (stage7_clk)
  );

  clock_gate u_carry7_gate (
    .clk         (clk),
    .enable      ({carry7_next, valid_next[6], tag_next[6]} != {carry7_now, valid_pipe[6], tag_pipe[6]}),
    .test_enable (scan_enable),
    .gated_clk   (pass_clk[6])
  );

  always_ff @(posedge stage7_clk) begin
    {offset_low_s7, offset_high_s7} <= stage7_next;
  end

  always_ff @(posedge pass_clk[6]) begin
    {n_s7, sy_s7} <= carry7_next;
  end

  // Stage 8: w = Sy + floor(a u / 2^12), then w RN[n] split by bytes of w
  // Clamping w to 0 .. 2^16 - 1 loses nothing: w of 2^16 or more gives at
  // least RN[n] - 1, which is above 1023 for every n.
  logic [35:0]        total;
  logic [15:0]        level;
  logic [16:0]        count_reciprocal;
  logic [23:0]        mean_low;
  logic [23:8]        mean_low_s8;
  logic [23:0]        mean_high_s8;
  logic [23:0]        mean_high_d8;
  logic [39:0]        stage8_next;
  logic [39:0]        stage8_now;
  logic               stage8_clk;

  assign total = {9'd0, sy_s7, 12'd0}
               + {{9{offset_low_s7[26]}}, offset_low_s7, 9'd0}
               + {offset_high_s7[25], offset_high_s7, 9'd0};

  always_comb begin
    if (total[35]) begin
      level = 16'd0;
    end else if (|total[34:28]) begin
      level = 16'hffff;
    end else begin
      level = total[27:12];
    end
  end

  assign count_reciprocal = COUNT_TABLE[n_s7];
  assign mean_low = level[7:0] * count_reciprocal;

  assign mean_high_d8 = level[15:8] * count_reciprocal;
  assign stage8_next = {mean_low[23:8], mean_high_d8};
  assign stage8_now = {mean_low_s8, mean_high_s8};

  clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_next != stage8_now),
    .test_enable (scan_enable),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    {mean_low_s8, mean_high_s8} <= stage8_next;
  end

  // Stage 9: estimate clamped to 10 bits
  logic [31:0]        mean;
  logic [9:0]         estimate_s9;
  logic [9:0]         stage9_next;
  logic               stage9_clk;

  assign mean = {8'd0, mean_low_s8, 8'd0} + {mean_high_s8, 8'd0};
  assign stage9_next = (|mean[31:26]) ? 10'h3ff : mean[25:16];

  clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage9_next != estimate_s9),
    .test_enable (scan_enable),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    estimate_s9 <= stage9_next;
  end

  assign estimate = estimate_s9;

  // The valid and tag stages that carry no data values
  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_pass_gate
    if (stage == 0 || stage > 6) begin : g_gate
      clock_gate u_pass_gate (
        .clk         (clk),
        .enable      ({valid_next[stage], tag_next[stage]} != {valid_pipe[stage], tag_pipe[stage]}),
        .test_enable (scan_enable),
        .gated_clk   (pass_clk[stage])
      );
    end
  end

endmodule
