// Rotifer-NCC matcher, top level

module ncc_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LANES = 16;

  logic        core_rst_n;
  logic        ring_core_rst_n;

  logic [15:0] cfg_threshold;
  logic        cfg_valid;

  logic        tpl_wr_en;
  logic [1:0]  tpl_wr_part;
  logic [9:0]  tpl_wr_addr;
  logic [63:0] tpl_wr_data;
  logic [23:0] tpl_valid;
  logic [3:0]  part_wr_en;
  logic [9:0]  part_wr_addr;
  logic [63:0] part_wr_data;

  logic        roi_start;
  logic        roi_start_bank;
  logic        roi_wr_en;
  logic        roi_wr_bank;
  logic [8:0]  roi_wr_addr;
  logic [63:0] roi_wr_data;
  logic        hres_wr_en;
  logic        hres_wr_half;
  logic [6:0]  hres_wr_addr;
  logic [63:0] hres_wr_data;
  logic        hres_wr_ready;
  logic [7:0]  hres_words0;
  logic [7:0]  hres_words1;

  logic        comp_valid;
  logic        comp_stored;
  logic [15:0] comp_tag;
  logic        comp_bank;
  logic [1:0]  comp_error;
  logic        comp_take;
  logic        comp_release;
  logic        ev_error_stream;

  logic        build_start;
  logic        build_half;
  logic [7:0]  build_words;
  logic [5:0]  build_rows;
  logic        ib_rd_en;
  logic        ib_rd_half;
  logic [6:0]  ib_rd_addr;
  logic        ib_rd_grant;
  logic        ib_rd_valid;
  logic [63:0] ib_rd_data;
  logic        ws_req;
  logic [3:0]  ws_cx;
  logic [3:0]  ws_cy;
  logic [17:0] ws_sum;
  logic [25:0] ws_sumsq;

  logic        bcast_req;
  logic        bcast_full;
  logic        bcast_bank;
  logic [8:0]  bcast_addr;
  logic        bcast_first;
  logic [3:0]  bcast_parts;
  logic [3:0]  roi_valid;
  logic        roi_first;
  logic [63:0] roi_data;

  logic [3:0]  cmd_start;
  logic        cmd_level;
  logic [2:0]  cmd_angle;
  logic [15:0] cmd_lanes;
  logic [2:0]  cmd_offset;
  logic [3:0]  cmd_unload;
  logic [3:0]  part_score_valid;
  logic [3:0]  part_score_last;
  logic [43:0] part_score_data [4];
  logic        score_valid;
  logic        score_last;
  logic [43:0] score_data;

  logic        norm_template;
  logic        norm_valid;
  logic        norm_fine;
  logic [17:0] norm_sum;
  logic [25:0] norm_sumsq;
  logic [25:0] norm_swt;
  logic        norm_out_valid;
  logic [15:0] norm_out_score;

  logic        top4_clk;
  logic        top4_clear;
  logic        top4_valid;
  logic [15:0] top4_score;
  logic [12:0] top4_tag;
  logic [51:0] ent_tag;

  logic        res_push;
  logic        res_ready;
  logic [15:0] res_tag;
  logic [1:0]  res_error;
  logic [15:0] res_score;
  logic [4:0]  res_x;
  logic [4:0]  res_y;
  logic [4:0]  res_angle;
  logic        ev_result;
  logic        ev_error_result;

  // Resets
  ncc_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ncc_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_core_rst_n)
  );

  // Ring node
  ncc_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_valid      (cfg_valid),
    .st_valid       (tpl_valid),
    .ev_result      (ev_result),
    .ev_error_stream(ev_error_stream),
    .ev_error_result(ev_error_result)
  );

  // Stream input
  ncc_stream_in u_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .cfg_valid     (cfg_valid),
    .tpl_wr_en     (tpl_wr_en),
    .tpl_wr_part   (tpl_wr_part),
    .tpl_wr_addr   (tpl_wr_addr),
    .tpl_wr_data   (tpl_wr_data),
    .tpl_valid     (tpl_valid),
    .roi_start     (roi_start),
    .roi_start_bank(roi_start_bank),
    .roi_wr_en     (roi_wr_en),
    .roi_wr_bank   (roi_wr_bank),
    .roi_wr_addr   (roi_wr_addr),
    .roi_wr_data   (roi_wr_data),
    .hres_wr_en    (hres_wr_en),
    .hres_wr_half  (hres_wr_half),
    .hres_wr_addr  (hres_wr_addr),
    .hres_wr_data  (hres_wr_data),
    .hres_wr_ready (hres_wr_ready),
    .comp_valid    (comp_valid),
    .comp_stored   (comp_stored),
    .comp_tag      (comp_tag),
    .comp_bank     (comp_bank),
    .comp_error    (comp_error),
    .comp_take     (comp_take),
    .comp_release  (comp_release),
    .ev_error      (ev_error_stream)
  );

  // Template writes to the partitions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_wr_en <= '0;
    end else begin
      part_wr_en <= tpl_wr_en ? 4'(1 << tpl_wr_part) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (tpl_wr_en) begin
      part_wr_addr <= tpl_wr_addr;
      part_wr_data <= tpl_wr_data;
    end
  end

  // Region memories
  ncc_region_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .roi_start     (roi_start),
    .roi_start_bank(roi_start_bank),
    .roi_wr_en     (roi_wr_en),
    .roi_wr_bank   (roi_wr_bank),
    .roi_wr_addr   (roi_wr_addr),
    .roi_wr_data   (roi_wr_data),
    .hres_wr_en    (hres_wr_en),
    .hres_wr_half  (hres_wr_half),
    .hres_wr_addr  (hres_wr_addr),
    .hres_wr_data  (hres_wr_data),
    .hres_wr_ready (hres_wr_ready),
    .hres_words0   (hres_words0),
    .hres_words1   (hres_words1),
    .bcast_req     (bcast_req),
    .bcast_full    (bcast_full),
    .bcast_bank    (bcast_bank),
    .bcast_addr    (bcast_addr),
    .bcast_first   (bcast_first),
    .bcast_parts   (bcast_parts),
    .ib_rd_en      (ib_rd_en),
    .ib_rd_half    (ib_rd_half),
    .ib_rd_addr    (ib_rd_addr),
    .ib_rd_grant   (ib_rd_grant),
    .ib_rd_valid   (ib_rd_valid),
    .ib_rd_data    (ib_rd_data),
    .roi_valid     (roi_valid),
    .roi_first     (roi_first),
    .roi_data      (roi_data)
  );

  // Integral image
  assign build_words = build_half ? hres_words1 : hres_words0;

  ncc_integral u_integral (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .build_start(build_start),
    .build_half (build_half),
    .hres_words (build_words),
    .build_rows (build_rows),
    .ib_rd_en   (ib_rd_en),
    .ib_rd_half (ib_rd_half),
    .ib_rd_addr (ib_rd_addr),
    .ib_rd_grant(ib_rd_grant),
    .ib_rd_valid(ib_rd_valid),
    .ib_rd_data (ib_rd_data),
    .ws_req     (ws_req),
    .ws_cx      (ws_cx),
    .ws_cy      (ws_cy),
    .ws_valid   (),
    .ws_sum     (ws_sum),
    .ws_sumsq   (ws_sumsq)
  );

  // Sequencer
  ncc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .comp_valid    (comp_valid),
    .comp_stored   (comp_stored),
    .comp_tag      (comp_tag),
    .comp_bank     (comp_bank),
    .comp_error    (comp_error),
    .comp_take     (comp_take),
    .comp_release  (comp_release),
    .build_start   (build_start),
    .build_half    (build_half),
    .build_rows    (build_rows),
    .ws_req        (ws_req),
    .ws_cx         (ws_cx),
    .ws_cy         (ws_cy),
    .ws_sum        (ws_sum),
    .ws_sumsq      (ws_sumsq),
    .bcast_req     (bcast_req),
    .bcast_full    (bcast_full),
    .bcast_bank    (bcast_bank),
    .bcast_addr    (bcast_addr),
    .bcast_first   (bcast_first),
    .bcast_parts   (bcast_parts),
    .roi_data      (roi_data),
    .cmd_start     (cmd_start),
    .cmd_level     (cmd_level),
    .cmd_angle     (cmd_angle),
    .cmd_lanes     (cmd_lanes),
    .cmd_offset    (cmd_offset),
    .cmd_unload    (cmd_unload),
    .score_valid   (score_valid),
    .score_last    (score_last),
    .score_data    (score_data),
    .norm_template (norm_template),
    .norm_valid    (norm_valid),
    .norm_fine     (norm_fine),
    .norm_sum      (norm_sum),
    .norm_sumsq    (norm_sumsq),
    .norm_swt      (norm_swt),
    .norm_out_valid(norm_out_valid),
    .norm_out_score(norm_out_score),
    .top4_clear    (top4_clear),
    .top4_valid    (top4_valid),
    .top4_score    (top4_score),
    .top4_tag      (top4_tag),
    .ent_tag       (ent_tag),
    .res_push      (res_push),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_error     (res_error),
    .res_score     (res_score),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_angle     (res_angle)
  );

  // Correlator partitions
  ncc_correlator u_corr0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tpl_wr_en  (part_wr_en[0]),
    .tpl_wr_addr(part_wr_addr),
    .tpl_wr_data(part_wr_data),
    .roi_valid  (roi_valid[0]),
    .roi_first  (roi_first),
    .roi_data   (roi_data),
    .cmd_start  (cmd_start[0]),
    .cmd_level  (cmd_level),
    .cmd_angle  (cmd_angle),
    .cmd_lanes  (cmd_lanes),
    .cmd_offset (cmd_offset),
    .cmd_unload (cmd_unload[0]),
    .score_valid(part_score_valid[0]),
    .score_last (part_score_last[0]),
    .score_data (part_score_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  ncc_correlator u_corr1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tpl_wr_en  (part_wr_en[1]),
    .tpl_wr_addr(part_wr_addr),
    .tpl_wr_data(part_wr_data),
    .roi_valid  (roi_valid[1]),
    .roi_first  (roi_first),
    .roi_data   (roi_data),
    .cmd_start  (cmd_start[1]),
    .cmd_level  (cmd_level),
    .cmd_angle  (cmd_angle),
    .cmd_lanes  (cmd_lanes),
    .cmd_offset (cmd_offset),
    .cmd_unload (cmd_unload[1]),
    .score_valid(part_score_valid[1]),
    .score_last (part_score_last[1]),
    .score_data (part_score_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  ncc_correlator u_corr2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tpl_wr_en  (part_wr_en[2]),
    .tpl_wr_addr(part_wr_addr),
    .tpl_wr_data(part_wr_data),
    .roi_valid  (roi_valid[2]),
    .roi_first  (roi_first),
    .roi_data   (roi_data),
    .cmd_start  (cmd_start[2]),
    .cmd_level  (cmd_level),
    .cmd_angle  (cmd_angle),
    .cmd_lanes  (cmd_lanes),
    .cmd_offset (cmd_offset),
    .cmd_unload (cmd_unload[2]),
    .score_valid(part_score_valid[2]),
    .score_last (part_score_last[2]),
    .score_data (part_score_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  ncc_correlator u_corr3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tpl_wr_en  (part_wr_en[3]),
    .tpl_wr_addr(part_wr_addr),
    .tpl_wr_data(part_wr_data),
    .roi_valid  (roi_valid[3]),
    .roi_first  (roi_first),
    .roi_data   (roi_data),
    .cmd_start  (cmd_start[3]),
    .cmd_level  (cmd_level),
    .cmd_angle  (cmd_angle),
    .cmd_lanes  (cmd_lanes),
    .cmd_offset (cmd_offset),
    .cmd_unload (cmd_unload[3]),
    .score_valid(part_score_valid[3]),
    .score_last (part_score_last[3]),
    .score_data (part_score_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Chain 8 holds the ring flops and is stitched in layout
  assign scan_out[8] = 1'b0;

  // Score return
  // Only one partition unloads at a time and idle ones drive zeros, so the
  // sequencer's input register takes the OR of the four.
  assign score_valid = |part_score_valid;
  assign score_last = |part_score_last;
  assign score_data = part_score_data[0] | part_score_data[1] | part_score_data[2] | part_score_data[3];

  // Normalizer
  ncc_normalizer u_normalizer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_template(norm_template),
    .in_valid   (norm_valid),
    .in_fine    (norm_fine),
    .in_sum     (norm_sum),
    .in_sumsq   (norm_sumsq),
    .in_swt     (norm_swt),
    .out_valid  (norm_out_valid),
    .out_score  (norm_out_score)
  );

  // Top-4 list, clocked only when it takes a score or is cleared
  // The sequencer reads only the entries' tags, since the list is always
  // full after a coarse phase.
  ncc_clock_gate u_top4_gate (
    .clk        (clk),
    .enable     (top4_clear | top4_valid),
    .test_enable(scan_en),
    .gclk       (top4_clk)
  );

  ncc_top4 u_top4 (
    .clk      (top4_clk),
    .rst_n    (core_rst_n),
    .clear    (top4_clear),
    .in_valid (top4_valid),
    .in_score (top4_score),
    .in_tag   (top4_tag),
    .ent_valid(),
    .ent_score(),
    .ent_tag  (ent_tag)
  );

  // Result stream
  ncc_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .push         (res_push),
    .ready        (res_ready),
    .res_tag      (res_tag),
    .res_error    (res_error),
    .res_score    (res_score),
    .res_x        (res_x),
    .res_y        (res_y),
    .res_angle    (res_angle),
    .cfg_threshold(cfg_threshold),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ev_result    (ev_result),
    .ev_error     (ev_error_result)
  );

endmodule
