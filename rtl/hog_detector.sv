// Pedestrian detector top level with the ring stop, the core units and the seven SRAM banks.
module hog_detector
  import hog_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL STREAM
  input  logic [7:0]  pix_tdata,
  input  logic [4:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  // DETECTION STREAM
  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the chains, so the scan ports stand here unconnected.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic stop_rst_n;

  // Both resets assert and release at edges of their own clock. No SRAM pin
  // then moves between clk edges, and no clock-gate enable of a kept ring
  // register or ring output moves between ring_clk edges.
  hog_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  hog_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (stop_rst_n)
  );

  // RING STOP AND CONFIGURATION
  logic                    ring_enable;
  logic                    ring_level_marker;
  logic                    table_request;
  logic [19:0]             held_threshold;
  logic [LEVELS-1:0][10:0] held_geometry_width;
  logic [LEVELS-1:0][9:0]  held_geometry_height;
  logic [63:0]             held_table_word;
  logic [10:0]             held_table_address;
  logic                    held_table_valid;
  logic                    table_acknowledge;
  logic                    status_idle;
  logic                    status_core_ready;
  logic [3:0]              status_errors;
  logic [3:0]              status_queue_flags;
  logic [4:0]              status_queue_level_gray;

  logic                    core_enable;
  logic [19:0]             threshold;
  logic [3:0]              geometry_level;
  logic [10:0]             geometry_width;
  logic [9:0]              geometry_height;
  logic                    table_write;
  logic [10:0]             table_addr;
  logic [63:0]             table_data;
  logic                    front_idle;
  logic                    scorer_idle;
  logic                    error_line;
  logic                    error_start;
  logic                    error_orphan;
  logic                    error_geometry;

  hog_ring_stop u_ring_stop (
    .ring_clk                (ring_clk),
    .ring_rst_n              (stop_rst_n),
    .scan_en                 (scan_en),
    .ring_in_data            (ring_in_data),
    .ring_in_valid           (ring_in_valid),
    .ring_out_data           (ring_out_data),
    .ring_out_valid          (ring_out_valid),
    .ring_enable             (ring_enable),
    .ring_level_marker       (ring_level_marker),
    .table_request           (table_request),
    .held_threshold          (held_threshold),
    .held_geometry_width     (held_geometry_width),
    .held_geometry_height    (held_geometry_height),
    .held_table_word         (held_table_word),
    .held_table_address      (held_table_address),
    .held_table_valid        (held_table_valid),
    .table_acknowledge       (table_acknowledge),
    .status_idle             (status_idle),
    .status_core_ready       (status_core_ready),
    .status_errors           (status_errors),
    .status_queue_flags      (status_queue_flags),
    .status_queue_level_gray (status_queue_level_gray)
  );

  // DETECTION QUEUE
  logic        record_push;
  logic [63:0] record_data;
  logic        marker_select;
  logic [63:0] marker_record;
  logic        marker_taken;
  logic [4:0]  queue_level;
  logic        queue_empty;
  logic        queue_almost_empty;
  logic        queue_almost_full;
  logic        queue_full;

  hog_config u_config (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .ring_enable             (ring_enable),
    .table_request           (table_request),
    .held_threshold          (held_threshold),
    .held_geometry_width     (held_geometry_width),
    .held_geometry_height    (held_geometry_height),
    .held_table_word         (held_table_word),
    .held_table_address      (held_table_address),
    .held_table_valid        (held_table_valid),
    .table_acknowledge       (table_acknowledge),
    .status_idle             (status_idle),
    .status_core_ready       (status_core_ready),
    .status_errors           (status_errors),
    .status_queue_flags      (status_queue_flags),
    .status_queue_level_gray (status_queue_level_gray),
    .front_idle              (front_idle),
    .scorer_idle             (scorer_idle),
    .error_line              (error_line),
    .error_start             (error_start),
    .error_orphan            (error_orphan),
    .error_geometry          (error_geometry),
    .queue_level             (queue_level),
    .queue_empty             (queue_empty),
    .queue_almost_empty      (queue_almost_empty),
    .queue_almost_full       (queue_almost_full),
    .queue_full              (queue_full),
    .core_enable             (core_enable),
    .threshold               (threshold),
    .geometry_level          (geometry_level),
    .geometry_width          (geometry_width),
    .geometry_height         (geometry_height),
    .table_write             (table_write),
    .table_addr              (table_addr),
    .table_data              (table_data)
  );

  hog_det_queue u_det_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .record_push        (record_push),
    .record_data        (record_data),
    .marker_select      (marker_select),
    .marker_record      (marker_record),
    .marker_taken       (marker_taken),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tready         (det_tready),
    .queue_level        (queue_level),
    .queue_empty        (queue_empty),
    .queue_almost_empty (queue_almost_empty),
    .queue_almost_full  (queue_almost_full),
    .queue_full         (queue_full)
  );

  // GRADIENT AND LINE BUFFER
  logic        lb_read_en;
  logic        lb_write_en;
  logic [8:0]  lb_addr;
  logic [63:0] lb_write_data;
  logic [63:0] lb_read_data;
  logic [6:0]  cell_row_limit;
  logic        level_start;
  logic [3:0]  level_index;
  logic [7:0]  level_cell_cols;
  logic [6:0]  level_cell_rows;
  logic        gradient_busy;
  logic        sample_valid;
  logic [3:0]  sample_bin;
  logic [7:0]  sample_magnitude;

  hog_gradient u_gradient (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .pix_tvalid       (pix_tvalid),
    .pix_tready       (pix_tready),
    .core_enable      (core_enable),
    .scorer_idle      (scorer_idle),
    .front_idle       (front_idle),
    .geometry_level   (geometry_level),
    .geometry_width   (geometry_width),
    .geometry_height  (geometry_height),
    .error_line       (error_line),
    .error_start      (error_start),
    .error_orphan     (error_orphan),
    .error_geometry   (error_geometry),
    .lb_read_en       (lb_read_en),
    .lb_write_en      (lb_write_en),
    .lb_addr          (lb_addr),
    .lb_write_data    (lb_write_data),
    .lb_read_data     (lb_read_data),
    .cell_row_limit   (cell_row_limit),
    .level_start      (level_start),
    .level_index      (level_index),
    .level_cell_cols  (level_cell_cols),
    .level_cell_rows  (level_cell_rows),
    .gradient_busy    (gradient_busy),
    .sample_valid     (sample_valid),
    .sample_bin       (sample_bin),
    .sample_magnitude (sample_magnitude)
  );

  hog_sram_512x64 u_lb (
    .clk        (clk),
    .read_en    (lb_read_en),
    .write_en   (lb_write_en),
    .addr       (lb_addr),
    .write_data (lb_write_data),
    .read_data  (lb_read_data)
  );

  // LEVEL-END MARKER
  // The core is idle for a new level only once a due marker is in the queue.
  logic sequencer_idle;
  logic marker_due;

  assign scorer_idle = sequencer_idle & ~marker_due;

  hog_level_marker u_level_marker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_level_marker (ring_level_marker),
    .level_start       (level_start),
    .error_geometry    (error_geometry),
    .level_index       (level_index),
    .record_push       (record_push),
    .front_idle        (front_idle),
    .sequencer_idle    (sequencer_idle),
    .marker_taken      (marker_taken),
    .marker_due        (marker_due),
    .marker_select     (marker_select),
    .marker_record     (marker_record)
  );

  // CELL HISTOGRAMS
  logic [6:0]   block_rows_done;
  logic [6:0]   cell_rows_done;
  logic         cell_read_request;
  logic         cell_read_tag;
  logic [8:0]   cell_read_addr;
  logic         cell_read_grant;
  logic         cell_read_valid;
  logic         cell_read_valid_tag;
  logic [125:0] cell_read_data;
  logic         ch_read_en;
  logic         ch_write_en;
  logic [8:0]   ch_addr;
  logic [127:0] ch_write_data;
  logic [127:0] ch_read_data;

  hog_cell_hist u_cell_hist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .level_start         (level_start),
    .level_cell_cols     (level_cell_cols),
    .sample_valid        (sample_valid),
    .sample_bin          (sample_bin),
    .sample_magnitude    (sample_magnitude),
    .cell_row_limit      (cell_row_limit),
    .block_rows_done     (block_rows_done),
    .cell_rows_done      (cell_rows_done),
    .cell_read_request   (cell_read_request),
    .cell_read_tag       (cell_read_tag),
    .cell_read_addr      (cell_read_addr),
    .cell_read_grant     (cell_read_grant),
    .cell_read_valid     (cell_read_valid),
    .cell_read_valid_tag (cell_read_valid_tag),
    .cell_read_data      (cell_read_data),
    .ch_read_en          (ch_read_en),
    .ch_write_en         (ch_write_en),
    .ch_addr             (ch_addr),
    .ch_write_data       (ch_write_data),
    .ch_read_data        (ch_read_data)
  );

  hog_sram_512x64 u_ch0 (
    .clk        (clk),
    .read_en    (ch_read_en),
    .write_en   (ch_write_en),
    .addr       (ch_addr),
    .write_data (ch_write_data[63:0]),
    .read_data  (ch_read_data[63:0])
  );

  hog_sram_512x64 u_ch1 (
    .clk        (clk),
    .read_en    (ch_read_en),
    .write_en   (ch_write_en),
    .addr       (ch_addr),
    .write_data (ch_write_data[127:64]),
    .read_data  (ch_read_data[127:64])
  );

  // NORMALIZER
  logic [LANES-1:0] shadow_shift;
  logic [7:0]       shadow_byte;
  logic             strip_valid;
  logic [3:0]       strip_level;
  logic [6:0]       strip_row;
  logic [7:0]       strip_col;
  logic [7:0]       strip_block_cols;
  logic [6:0]       strip_block_rows;
  logic             strip_last;
  logic             strip_take;

  hog_normalizer u_normalizer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .level_start         (level_start),
    .level_index         (level_index),
    .level_cell_cols     (level_cell_cols),
    .level_cell_rows     (level_cell_rows),
    .gradient_busy       (gradient_busy),
    .front_idle          (front_idle),
    .cell_rows_done      (cell_rows_done),
    .block_rows_done     (block_rows_done),
    .cell_read_request   (cell_read_request),
    .cell_read_tag       (cell_read_tag),
    .cell_read_addr      (cell_read_addr),
    .cell_read_grant     (cell_read_grant),
    .cell_read_valid     (cell_read_valid),
    .cell_read_valid_tag (cell_read_valid_tag),
    .cell_read_data      (cell_read_data),
    .shadow_shift        (shadow_shift),
    .shadow_byte         (shadow_byte),
    .strip_valid         (strip_valid),
    .strip_level         (strip_level),
    .strip_row           (strip_row),
    .strip_col           (strip_col),
    .strip_block_cols    (strip_block_cols),
    .strip_block_rows    (strip_block_rows),
    .strip_last          (strip_last),
    .strip_take          (strip_take)
  );

  // SEQUENCER AND TABLE BANKS
  logic        tb_read_en;
  logic        tb0_write_en;
  logic        tb1_write_en;
  logic [9:0]  tb_addr;
  logic [63:0] tb_write_data;
  logic [63:0] tb0_read_data;
  logic [63:0] tb1_read_data;
  logic        feature_rotate;
  logic        stage_enable;
  logic        sum_enable;
  logic        sum_first;
  logic        sum_copy;
  logic        update_valid;
  logic [3:0]  update_wr;
  logic [2:0]  update_wc;
  logic [3:0]  update_level;
  logic [6:0]  update_row;
  logic [7:0]  update_col;
  logic [7:0]  update_block_cols;
  logic [6:0]  update_block_rows;
  logic        acc_busy;

  hog_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .strip_valid       (strip_valid),
    .strip_level       (strip_level),
    .strip_row         (strip_row),
    .strip_col         (strip_col),
    .strip_block_cols  (strip_block_cols),
    .strip_block_rows  (strip_block_rows),
    .strip_last        (strip_last),
    .strip_take        (strip_take),
    .queue_level       (queue_level),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .tb_read_en        (tb_read_en),
    .tb0_write_en      (tb0_write_en),
    .tb1_write_en      (tb1_write_en),
    .tb_addr           (tb_addr),
    .tb_write_data     (tb_write_data),
    .feature_rotate    (feature_rotate),
    .stage_enable      (stage_enable),
    .sum_enable        (sum_enable),
    .sum_first         (sum_first),
    .sum_copy          (sum_copy),
    .update_valid      (update_valid),
    .update_wr         (update_wr),
    .update_wc         (update_wc),
    .update_level      (update_level),
    .update_row        (update_row),
    .update_col        (update_col),
    .update_block_cols (update_block_cols),
    .update_block_rows (update_block_rows),
    .acc_busy          (acc_busy),
    .scorer_idle       (sequencer_idle)
  );

  hog_sram_1024x64 u_tb0 (
    .clk        (clk),
    .read_en    (tb_read_en),
    .write_en   (tb0_write_en),
    .addr       (tb_addr),
    .write_data (tb_write_data),
    .read_data  (tb0_read_data)
  );

  hog_sram_1024x64 u_tb1 (
    .clk        (clk),
    .read_en    (tb_read_en),
    .write_en   (tb1_write_en),
    .addr       (tb_addr),
    .write_data (tb_write_data),
    .read_data  (tb1_read_data)
  );

  // LANES
  logic [LANES*LANE_SUM_BITS-1:0] lane_sums;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hog_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .shadow_shift   (shadow_shift[i]),
      .shadow_byte    (shadow_byte),
      .strip_take     (strip_take),
      .tb0_read_data  (tb0_read_data),
      .tb1_read_data  (tb1_read_data),
      .feature_rotate (feature_rotate),
      .stage_enable   (stage_enable),
      .sum_enable     (sum_enable),
      .sum_first      (sum_first),
      .lane_sum       (lane_sums[i * LANE_SUM_BITS +: LANE_SUM_BITS])
    );
  end

  // SHIFT NETWORK AND WINDOW ACCUMULATORS
  logic         wa_read_en;
  logic         wa_write_en;
  logic [8:0]   wa_addr;
  logic [127:0] wa_write_data;
  logic [127:0] wa_read_data;

  hog_window_acc u_window_acc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane_sums         (lane_sums),
    .sum_copy          (sum_copy),
    .update_valid      (update_valid),
    .update_wr         (update_wr),
    .update_wc         (update_wc),
    .update_level      (update_level),
    .update_row        (update_row),
    .update_col        (update_col),
    .update_block_cols (update_block_cols),
    .update_block_rows (update_block_rows),
    .threshold         (threshold),
    .acc_busy          (acc_busy),
    .wa_read_en        (wa_read_en),
    .wa_write_en       (wa_write_en),
    .wa_addr           (wa_addr),
    .wa_write_data     (wa_write_data),
    .wa_read_data      (wa_read_data),
    .record_push       (record_push),
    .record_data       (record_data)
  );

  hog_sram_512x64 u_wa0 (
    .clk        (clk),
    .read_en    (wa_read_en),
    .write_en   (wa_write_en),
    .addr       (wa_addr),
    .write_data (wa_write_data[63:0]),
    .read_data  (wa_read_data[63:0])
  );

  hog_sram_512x64 u_wa1 (
    .clk        (clk),
    .read_en    (wa_read_en),
    .write_en   (wa_write_en),
    .addr       (wa_addr),
    .write_data (wa_write_data[127:64]),
    .read_data  (wa_read_data[127:64])
  );

endmodule
