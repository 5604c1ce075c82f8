// Correlator partition
//
// The partition scores LANES adjacent positions of one template row pass:
// the template bank sends one pixel a cycle to every lane, and the window
// gives each lane its region pixel. The top schedules every pass and unload,
// and broadcasts the region words of each row one row ahead, so no ready
// crosses the edge. Every functional port is registered here, and the
// partition clock runs only while it writes, runs a pass or unloads.

module ncc_correlator #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tpl_wr_en,
  input  logic [9:0]       tpl_wr_addr,
  input  logic [63:0]      tpl_wr_data,
  input  logic             roi_valid,
  input  logic             roi_first,
  input  logic [63:0]      roi_data,
  input  logic             cmd_start,
  input  logic             cmd_level,
  input  logic [2:0]       cmd_angle,
  input  logic [LANES-1:0] cmd_lanes,
  input  logic [2:0]       cmd_offset,
  input  logic             cmd_unload,
  output logic             score_valid,
  output logic             score_last,
  output logic [43:0]      score_data,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out
);

  localparam int BEAT_BITS = $clog2(LANES + 1);

  logic                 tpl_wr_en_q;
  logic [9:0]           tpl_wr_addr_q;
  logic [63:0]          tpl_wr_data_q;
  logic                 roi_valid_q;
  logic                 roi_first_q;
  logic [63:0]          roi_data_q;
  logic                 cmd_start_q;
  logic                 cmd_level_q;
  logic [2:0]           cmd_angle_q;
  logic [LANES-1:0]     cmd_lanes_q;
  logic [2:0]           cmd_offset_q;
  logic                 cmd_unload_q;
  logic                 gate_enable;
  logic                 part_clk;
  logic                 read_en;
  logic                 read_sums;
  logic [9:0]           read_addr;
  logic                 pixel_bank;
  logic [2:0]           pixel_byte;
  logic [7:0]           template_pixel;
  logic [17:0]          template_sum;
  logic [25:0]          template_sumsq;
  logic                 window_load;
  logic                 window_shift;
  logic                 offset_load;
  logic [2:0]           offset;
  logic [8*LANES-1:0]   region_pixels;
  logic [LANES-1:0]     lane_enable;
  logic                 acc_first;
  logic                 acc_last;
  logic [25:0]          lane_score [LANES];
  logic                 beat_valid;
  logic                 beat_last;
  logic [BEAT_BITS-1:0] beat;
  logic                 ctrl_busy;
  logic [43:0]          beat_data;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_wr_en_q <= 1'b0;
      roi_valid_q <= 1'b0;
      roi_first_q <= 1'b0;
      cmd_start_q <= 1'b0;
      cmd_unload_q <= 1'b0;
    end else begin
      tpl_wr_en_q <= tpl_wr_en;
      roi_valid_q <= roi_valid;
      roi_first_q <= roi_valid & roi_first;
      cmd_start_q <= cmd_start;
      cmd_unload_q <= cmd_unload;
    end
  end

  always_ff @(posedge clk) begin
    if (tpl_wr_en) begin
      tpl_wr_addr_q <= tpl_wr_addr;
      tpl_wr_data_q <= tpl_wr_data;
    end
    if (roi_valid) begin
      roi_data_q <= roi_data;
    end
    if (cmd_start) begin
      cmd_level_q <= cmd_level;
      cmd_angle_q <= cmd_angle;
      cmd_lanes_q <= cmd_lanes;
      cmd_offset_q <= cmd_offset;
    end
  end

  // Partition clock gate
  assign gate_enable = tpl_wr_en_q | roi_valid_q | cmd_start_q | cmd_unload_q | ctrl_busy | score_valid;

  ncc_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (part_clk)
  );

  // Pass control
  ncc_corr_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk         (part_clk),
    .rst_n       (rst_n),
    .cmd_start   (cmd_start_q),
    .cmd_level   (cmd_level_q),
    .cmd_angle   (cmd_angle_q),
    .cmd_lanes   (cmd_lanes_q),
    .cmd_offset  (cmd_offset_q),
    .cmd_unload  (cmd_unload_q),
    .read_en     (read_en),
    .read_sums   (read_sums),
    .read_addr   (read_addr),
    .pixel_bank  (pixel_bank),
    .pixel_byte  (pixel_byte),
    .window_load (window_load),
    .window_shift(window_shift),
    .offset_load (offset_load),
    .offset      (offset),
    .lane_enable (lane_enable),
    .acc_first   (acc_first),
    .acc_last    (acc_last),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat        (beat),
    .busy        (ctrl_busy)
  );

  // Template store
  ncc_template_bank u_bank (
    .clk       (part_clk),
    .rst_n     (rst_n),
    .wr_en     (tpl_wr_en_q),
    .wr_addr   (tpl_wr_addr_q),
    .wr_data   (tpl_wr_data_q),
    .read_en   (read_en),
    .read_sums (read_sums),
    .read_addr (read_addr),
    .pixel_bank(pixel_bank),
    .pixel_byte(pixel_byte),
    .pixel     (template_pixel),
    .sum       (template_sum),
    .sumsq     (template_sumsq)
  );

  // Region window
  ncc_window #(
    .LANES(LANES)
  ) u_window (
    .clk        (part_clk),
    .rst_n      (rst_n),
    .word_valid (roi_valid_q),
    .word_first (roi_first_q),
    .word_data  (roi_data_q),
    .load       (window_load),
    .shift      (window_shift),
    .offset_load(offset_load),
    .offset     (offset),
    .pixels     (region_pixels)
  );

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ncc_lane u_lane (
      .clk           (part_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (lane_enable[j]),
      .template_pixel(template_pixel),
      .region_pixel  (region_pixels[8 * j +: 8]),
      .acc_first     (acc_first),
      .acc_last      (acc_last),
      .score         (lane_score[j])
    );
  end

  // Unload beats
  always_comb begin
    if (beat == '0) begin
      beat_data = {template_sumsq, template_sum};
    end else begin
      beat_data = {18'd0, lane_score[32'(beat) - 1]};
    end
  end

  // Output registers
  // Idle beats are driven as zeros, so the top can OR the four partitions.
  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_last <= 1'b0;
      score_data <= '0;
    end else begin
      score_valid <= beat_valid;
      score_last <= beat_last;
      score_data <= beat_valid ? beat_data : '0;
    end
  end

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

endmodule
