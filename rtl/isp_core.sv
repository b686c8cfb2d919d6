// Processing core

module isp_core
  import isp_pkg::*;
#(
  parameter int ANGLE_LANES = 2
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
  output logic        out_valid,
  output logic [71:0] out_pixel,
  output logic        out_row_start,
  output logic        out_frame_start,
  output logic        frame_active,
  output logic        frame_done,
  output logic        frame_dropped
);

  localparam int SLOT_CYCLES = (ANGLE_LANES == 1) ? 12 : 6;
  localparam int DEPTH = (STORE_OWN_WRITE - 1) / SLOT_CYCLES + 1;

  // Slot sequencer and the tokens of the slots still in flight
  logic [3:0]  phase;
  slot_t       token_now;
  slot_t [DEPTH-1:0] token;
  logic [9:0]  width;
  logic [7:0]  frame_angle_order;
  logic [15:0] frame_eps_color;
  logic [15:0] frame_eps_angle;
  logic        last_sent;

  frame_ctrl #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_frame (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_ready          (in_ready),
    .angle_order       (angle_order),
    .eps_color         (eps_color),
    .eps_angle         (eps_angle),
    .last_sent         (last_sent),
    .phase             (phase),
    .token             (token_now),
    .width             (width),
    .frame_angle_order (frame_angle_order),
    .frame_eps_color   (frame_eps_color),
    .frame_eps_angle   (frame_eps_angle),
    .frame_active      (frame_active),
    .frame_done        (frame_done),
    .frame_dropped     (frame_dropped)
  );

  slot_t [DEPTH-1:1] token_delay;
  logic              token_clk;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (phase == 4'(SLOT_CYCLES - 1)),
    .test_enable (scan_enable),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[DEPTH-2:1], token_now};
    end
  end

  assign token = {token_delay, token_now};

  // Line window and guide
  logic [4:0][9:0] line_rows;

  line_store #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DEPTH       (DEPTH)
  ) u_lstore (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .phase       (phase),
    .token       (token),
    .width       (width),
    .rows        (line_rows)
  );

  logic [9:0] guide_out;
  logic [9:0] raw_out;
  logic [9:0] guide_in;
  logic [9:0] raw_in;
  logic [9:0] guide_center;

  guide_box #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DEPTH       (DEPTH)
  ) u_guide (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .phase        (phase),
    .token        (token),
    .width        (width),
    .out_rows     (line_rows[3:0]),
    .in_rows      (line_rows[2:0]),
    .center_rows  (line_rows[3:0]),
    .guide_out    (guide_out),
    .raw_out      (raw_out),
    .guide_in     (guide_in),
    .raw_in       (raw_in),
    .guide_center (guide_center)
  );

  // Color pass
  logic        color_issue;
  logic [1:0]  color_issue_tag;
  logic [5:0]  color_count;
  logic [14:0] color_sum_x;
  logic [24:0] color_sum_xx;
  logic [14:0] color_sum_y;
  logic [24:0] color_sum_xy;
  logic [9:0]  color_x0;
  logic [15:0] color_eps;
  logic        color_valid;
  logic [1:0]  color_tag;
  logic [9:0]  color_value;

  color_sums #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DEPTH       (DEPTH)
  ) u_csum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .phase        (phase),
    .token        (token),
    .width        (width),
    .eps_color    (frame_eps_color),
    .guide_out    (guide_out),
    .raw_out      (raw_out),
    .guide_in     (guide_in),
    .raw_in       (raw_in),
    .guide_center (guide_center),
    .lane_valid   (color_issue),
    .lane_color   (color_issue_tag),
    .lane_count   (color_count),
    .lane_sum_x   (color_sum_x),
    .lane_sum_xx  (color_sum_xx),
    .lane_sum_y   (color_sum_y),
    .lane_sum_xy  (color_sum_xy),
    .lane_x0      (color_x0),
    .lane_eps     (color_eps)
  );

  regress_lane #(
    .TAG_WIDTH (2)
  ) u_creg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (color_issue),
    .in_tag      (color_issue_tag),
    .count       (color_count),
    .sum_x       (color_sum_x),
    .sum_xx      (color_sum_xx),
    .sum_y       (color_sum_y),
    .sum_xy      (color_sum_xy),
    .x0          (color_x0),
    .eps         (color_eps),
    .fallback    (10'd0),
    .out_valid   (color_valid),
    .out_tag     (color_tag),
    .estimate    (color_value)
  );

  // Angle pass
  logic [4:0][7:0] enter_guides;
  logic [4:0][7:0] leave_guides;
  logic [2:0][7:0] center_guides;

  color_store #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DEPTH       (DEPTH)
  ) u_cstore (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .phase         (phase),
    .token         (token),
    .width         (width),
    .color_valid   (color_valid),
    .color_tag     (color_tag),
    .color_value   (color_value),
    .enter_guides  (enter_guides),
    .leave_guides  (leave_guides),
    .center_guides (center_guides)
  );

  logic [ANGLE_LANES-1:0]        angle_issue;
  logic [ANGLE_LANES-1:0][6:0]   angle_issue_tag;
  logic [ANGLE_LANES-1:0][5:0]   angle_count;
  logic [ANGLE_LANES-1:0][14:0]  angle_sum_x;
  logic [ANGLE_LANES-1:0][24:0]  angle_sum_xx;
  logic [ANGLE_LANES-1:0][14:0]  angle_sum_y;
  logic [ANGLE_LANES-1:0][24:0]  angle_sum_xy;
  logic [ANGLE_LANES-1:0][9:0]   angle_x0;
  logic [ANGLE_LANES-1:0][15:0]  angle_eps;
  logic [ANGLE_LANES-1:0][9:0]   angle_fallback;
  logic [ANGLE_LANES-1:0]        plane_valid;
  logic [ANGLE_LANES-1:0][6:0]   plane_tag;
  logic [ANGLE_LANES-1:0][9:0]   plane_value;

  angle_sums #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DEPTH       (DEPTH),
    .LANES       (ANGLE_LANES)
  ) u_asum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .phase         (phase),
    .token         (token),
    .width         (width),
    .eps_angle     (frame_eps_angle),
    .enter_rows    (line_rows),
    .leave_rows    (line_rows),
    .enter_guides  (enter_guides),
    .leave_guides  (leave_guides),
    .center_guides (center_guides),
    .lane_valid    (angle_issue),
    .lane_tag      (angle_issue_tag),
    .lane_count    (angle_count),
    .lane_sum_x    (angle_sum_x),
    .lane_sum_xx   (angle_sum_xx),
    .lane_sum_y    (angle_sum_y),
    .lane_sum_xy   (angle_sum_xy),
    .lane_x0       (angle_x0),
    .lane_eps      (angle_eps),
    .lane_fallback (angle_fallback)
  );

  regress_lane #(
    .TAG_WIDTH (7)
  ) u_areg [ANGLE_LANES-1:0] (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (angle_issue),
    .in_tag      (angle_issue_tag),
    .count       (angle_count),
    .sum_x       (angle_sum_x),
    .sum_xx      (angle_sum_xx),
    .sum_y       (angle_sum_y),
    .sum_xy      (angle_sum_xy),
    .x0          (angle_x0),
    .eps         (angle_eps),
    .fallback    (angle_fallback),
    .out_valid   (plane_valid),
    .out_tag     (plane_tag),
    .estimate    (plane_value)
  );

  // Stokes values and the output pixel
  stokes #(
    .LANES (ANGLE_LANES)
  ) u_stokes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .angle_order     (frame_angle_order),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_value     (plane_value),
    .out_valid       (out_valid),
    .out_pixel       (out_pixel),
    .out_row_start   (out_row_start),
    .out_frame_start (out_frame_start),
    .out_last        (last_sent)
  );

endmodule
