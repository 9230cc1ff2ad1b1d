// ----------------------------------------------------------------------------
// tcon_core.sv -- core logic under the pad ring
// ----------------------------------------------------------------------------

module tcon_core #(
  parameter int SEARCH_RANGE = 64
) (
  input  logic        core_clk,
  input  logic        hl_clk,
  input  logic        pix_clk,
  input  logic        rr_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        hl_valid,
  input  logic [11:0] hl_data,
  output logic        hl_credit,

  output logic        pnl_clk,
  output logic [47:0] pnl_data,
  output logic        pnl_hs,
  output logic        pnl_vs,
  output logic        pnl_de,

  input  logic        rr_din,
  output logic        rr_dout
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic hl_clk_root;
  logic pix_clk_root;
  logic rr_clk_root;
  logic rst_rr_n;
  logic rst_hl_chip_n;
  logic rst_hl_link_n;
  logic rst_core_chip_n;
  logic rst_core_stream_n;
  logic rst_core_dec_n;
  logic rst_pix_chip_n;
  logic rst_pix_n;
  logic ctrl_link_rst;
  logic ctrl_dec_rst;
  logic ctrl_pix_rst;

  clk_rst u_clk_rst (
    .core_clk          (core_clk),
    .hl_clk_pad        (hl_clk),
    .pix_clk_pad       (pix_clk),
    .rr_clk_pad        (rr_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ctrl_link_rst     (ctrl_link_rst),
    .ctrl_dec_rst      (ctrl_dec_rst),
    .ctrl_pix_rst      (ctrl_pix_rst),
    .hl_clk            (hl_clk_root),
    .pix_clk           (pix_clk_root),
    .rr_clk            (rr_clk_root),
    .rst_rr_n          (rst_rr_n),
    .rst_hl_chip_n     (rst_hl_chip_n),
    .rst_hl_link_n     (rst_hl_link_n),
    .rst_core_chip_n   (rst_core_chip_n),
    .rst_core_stream_n (rst_core_stream_n),
    .rst_core_dec_n    (rst_core_dec_n),
    .rst_pix_chip_n    (rst_pix_chip_n),
    .rst_pix_n         (rst_pix_n)
  );

  // the flow splices both scan chains in front of these gates
  assign scan_out = {2{test_mode}} & scan_in;

  // ----------------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------------

  logic        commit_req;
  logic        commit_ack_pix;
  logic        commit_ack_core;
  logic [10:0] bank_h_active;
  logic [9:0]  bank_h_front;
  logic [9:0]  bank_h_sync;
  logic [9:0]  bank_h_back;
  logic [10:0] bank_v_active;
  logic [9:0]  bank_v_front;
  logic [9:0]  bank_v_sync;
  logic [9:0]  bank_v_back;
  logic [1:0]  bank_sync_pol;
  logic        snap_req;
  logic        snap_ack_core;
  logic        snap_ack_hl;
  logic        snap_ack_pix;
  logic [31:0] snap_blocks;
  logic [31:0] snap_busy;
  logic [15:0] snap_frames;
  logic [15:0] snap_errors;
  logic [15:0] snap_short;
  logic [15:0] snap_long;
  logic [15:0] snap_late;
  logic [15:0] snap_underrun;
  logic [15:0] snap_dropped;

  reg_ring u_reg_ring (
    .rr_clk          (rr_clk_root),
    .rst_rr_n        (rst_rr_n),
    .scan_en         (scan_en),
    .rr_din          (rr_din),
    .rr_dout         (rr_dout),
    .ctrl_link_rst   (ctrl_link_rst),
    .ctrl_dec_rst    (ctrl_dec_rst),
    .ctrl_pix_rst    (ctrl_pix_rst),
    .commit_req      (commit_req),
    .bank_h_active   (bank_h_active),
    .bank_h_front    (bank_h_front),
    .bank_h_sync     (bank_h_sync),
    .bank_h_back     (bank_h_back),
    .bank_v_active   (bank_v_active),
    .bank_v_front    (bank_v_front),
    .bank_v_sync     (bank_v_sync),
    .bank_v_back     (bank_v_back),
    .bank_sync_pol   (bank_sync_pol),
    .commit_ack_pix  (commit_ack_pix),
    .commit_ack_core (commit_ack_core),
    .snap_req        (snap_req),
    .snap_ack_core   (snap_ack_core),
    .snap_ack_hl     (snap_ack_hl),
    .snap_ack_pix    (snap_ack_pix),
    .snap_blocks     (snap_blocks),
    .snap_busy       (snap_busy),
    .snap_frames     (snap_frames),
    .snap_errors     (snap_errors),
    .snap_short      (snap_short),
    .snap_long       (snap_long),
    .snap_late       (snap_late),
    .snap_underrun   (snap_underrun),
    .snap_dropped    (snap_dropped)
  );

  // ----------------------------------------------------------------------------
  // Host link and FIFO
  // ----------------------------------------------------------------------------

  logic        fifo_wr_en;
  logic [11:0] fifo_wr_data;
  logic [5:0]  fifo_rd_count;
  logic        fifo_rd_ready;
  logic        fifo_rd_valid;
  logic [11:0] fifo_rd_data;
  logic        fifo_rd_pop;
  logic [1:0]  stream_count;
  logic [11:0] stream_first;
  logic [11:0] stream_second;
  logic [1:0]  stream_pop;

  hl_rx u_hl_rx (
    .hl_clk        (hl_clk_root),
    .rst_hl_chip_n (rst_hl_chip_n),
    .rst_hl_link_n (rst_hl_link_n),
    .scan_en       (scan_en),
    .hl_valid      (hl_valid),
    .hl_data       (hl_data),
    .hl_credit     (hl_credit),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_rd_count (fifo_rd_count),
    .fifo_rd_ready (fifo_rd_ready),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack_hl),
    .snap_dropped  (snap_dropped)
  );

  hl_fifo u_hl_fifo (
    .hl_clk            (hl_clk_root),
    .rst_hl_link_n     (rst_hl_link_n),
    .scan_en           (scan_en),
    .wr_en             (fifo_wr_en),
    .wr_data           (fifo_wr_data),
    .rd_count_hl       (fifo_rd_count),
    .rd_ready_hl       (fifo_rd_ready),
    .core_clk          (core_clk),
    .rst_core_stream_n (rst_core_stream_n),
    .rd_valid          (fifo_rd_valid),
    .rd_data           (fifo_rd_data),
    .rd_pop            (fifo_rd_pop)
  );

  stream_buf u_stream_buf (
    .core_clk          (core_clk),
    .rst_core_stream_n (rst_core_stream_n),
    .scan_en           (scan_en),
    .in_valid          (fifo_rd_valid),
    .in_data           (fifo_rd_data),
    .in_pop            (fifo_rd_pop),
    .out_count         (stream_count),
    .out_first         (stream_first),
    .out_second        (stream_second),
    .out_pop           (stream_pop)
  );

  // ----------------------------------------------------------------------------
  // Decoder front end
  // ----------------------------------------------------------------------------

  logic        frame_start;
  logic        frame_join;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [17:0] panel_done;

  logic        up_valid;
  logic        up_first;
  logic        up_row_start;
  logic [10:0] up_x;
  logic [9:0]  up_row;
  logic [1:0]  up_mode;
  logic        up_dy;
  logic [5:0]  up_dx;
  logic [3:0]  up_q;
  logic [3:0]  up_width;
  logic [1:0]  up_count;
  logic [3:0]  up_literal;
  logic [95:0] up_entries;
  logic [47:0] up_bits;

  unpacker #(
    .SEARCH_RANGE (SEARCH_RANGE)
  ) u_unpacker (
    .core_clk          (core_clk),
    .rst_core_stream_n (rst_core_stream_n),
    .rst_core_chip_n   (rst_core_chip_n),
    .scan_en           (scan_en),
    .rd_count          (stream_count),
    .rd_first          (stream_first),
    .rd_second         (stream_second),
    .rd_pop            (stream_pop),
    .frame_start       (frame_start),
    .frame_join        (frame_join),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .panel_done        (panel_done),
    .up_valid          (up_valid),
    .up_first          (up_first),
    .up_row_start      (up_row_start),
    .up_x              (up_x),
    .up_row            (up_row),
    .up_mode           (up_mode),
    .up_dy             (up_dy),
    .up_dx             (up_dx),
    .up_q              (up_q),
    .up_width          (up_width),
    .up_count          (up_count),
    .up_literal        (up_literal),
    .up_entries        (up_entries),
    .up_bits           (up_bits),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack_core),
    .snap_blocks       (snap_blocks),
    .snap_busy         (snap_busy),
    .snap_frames       (snap_frames),
    .snap_errors       (snap_errors),
    .snap_short        (snap_short),
    .snap_long         (snap_long),
    .snap_late         (snap_late)
  );

  logic [3:0][4:0]  history_index;
  logic [3:0][23:0] history_colour;
  logic             history_clear;
  logic             history_mark_load;
  logic [31:0]      history_marks;
  logic             history_insert;
  logic [23:0]      history_insert_colour;
  logic [3:0][23:0] palette;

  blk_setup u_blk_setup (
    .core_clk              (core_clk),
    .rst_core_dec_n        (rst_core_dec_n),
    .scan_en               (scan_en),
    .up_valid              (up_valid),
    .up_first              (up_first),
    .up_row_start          (up_row_start),
    .up_mode               (up_mode),
    .up_count              (up_count),
    .up_literal            (up_literal),
    .up_entries            (up_entries),
    .history_index         (history_index),
    .history_colour        (history_colour),
    .history_clear         (history_clear),
    .history_mark_load     (history_mark_load),
    .history_marks         (history_marks),
    .history_insert        (history_insert),
    .history_insert_colour (history_insert_colour),
    .palette               (palette)
  );

  color_hist u_color_hist (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .read_index    (history_index),
    .read_colour   (history_colour),
    .clear         (history_clear),
    .mark_load     (history_mark_load),
    .mark_mask     (history_marks),
    .insert        (history_insert),
    .insert_colour (history_insert_colour)
  );

  logic              col_valid;
  logic [10:0]       col_x;
  logic [9:0]        col_row;
  logic              col_pred;
  logic              col_dy;
  logic signed [6:0] col_dx;
  logic [59:0]       col_res;

  col_decode u_col_decode (
    .core_clk       (core_clk),
    .rst_core_dec_n (rst_core_dec_n),
    .scan_en        (scan_en),
    .up_valid       (up_valid),
    .up_x           (up_x),
    .up_row         (up_row),
    .up_mode        (up_mode),
    .up_dy          (up_dy),
    .up_dx          (up_dx),
    .up_q           (up_q),
    .up_width       (up_width),
    .up_bits        (up_bits),
    .palette        (palette),
    .col_valid      (col_valid),
    .col_x          (col_x),
    .col_row        (col_row),
    .col_pred       (col_pred),
    .col_dy         (col_dy),
    .col_dx         (col_dx),
    .col_res        (col_res)
  );

  // ----------------------------------------------------------------------------
  // Decoder back end
  // ----------------------------------------------------------------------------

  logic [5:0]  window_history_index;
  logic [5:0]  window_above_index;
  logic [47:0] window_history_column;
  logic [23:0] window_above_column;
  logic [71:0] recent_bottom;
  logic        above_read_request;
  logic [8:0]  above_read_addr;
  logic [95:0] above_read_data;

  logic        pred_valid;
  logic [10:0] pred_x;
  logic [9:0]  pred_row;
  logic [47:0] pred_data;
  logic [59:0] pred_res;
  logic        pred_loop;
  logic        pred_loop_above;

  logic        rec_valid;
  logic [10:0] rec_x;
  logic [9:0]  rec_row;
  logic [47:0] rec_data;

  pred_window #(
    .SEARCH_RANGE (SEARCH_RANGE)
  ) u_pred_window (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .cfg_width      (cfg_width),
    .col_valid      (col_valid),
    .col_x          (col_x),
    .history_shift  (pred_valid),
    .rec_data       (rec_data),
    .history_index  (window_history_index),
    .above_index    (window_above_index),
    .history_column (window_history_column),
    .above_column   (window_above_column),
    .recent_bottom  (recent_bottom),
    .read_request   (above_read_request),
    .read_addr      (above_read_addr),
    .read_data      (above_read_data)
  );

  conflict #(
    .SEARCH_RANGE (SEARCH_RANGE)
  ) u_conflict (
    .clk             (core_clk),
    .rst_n           (rst_core_dec_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .col_valid       (col_valid),
    .col_x           (col_x),
    .col_row         (col_row),
    .col_pred        (col_pred),
    .col_dy          (col_dy),
    .col_dx          (col_dx),
    .col_res         (col_res),
    .rec_data        (rec_data),
    .history_column  (window_history_column),
    .above_column    (window_above_column),
    .history_index   (window_history_index),
    .above_index     (window_above_index),
    .pred_valid      (pred_valid),
    .pred_x          (pred_x),
    .pred_row        (pred_row),
    .pred_data       (pred_data),
    .pred_res        (pred_res),
    .pred_loop       (pred_loop),
    .pred_loop_above (pred_loop_above)
  );

  recon u_recon (
    .clk             (core_clk),
    .rst_n           (rst_core_dec_n),
    .scan_en         (scan_en),
    .pred_valid      (pred_valid),
    .pred_x          (pred_x),
    .pred_row        (pred_row),
    .pred_data       (pred_data),
    .pred_res        (pred_res),
    .pred_loop       (pred_loop),
    .pred_loop_above (pred_loop_above),
    .rec_valid       (rec_valid),
    .rec_x           (rec_x),
    .rec_row         (rec_row),
    .rec_data        (rec_data)
  );

  above_buf u_above_buf (
    .clk           (core_clk),
    .rst_n         (rst_core_dec_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_x         (rec_x),
    .rec_bottom    (rec_data[47:24]),
    .recent_bottom (recent_bottom),
    .read_request  (above_read_request),
    .read_addr     (above_read_addr),
    .read_data     (above_read_data)
  );

  // ----------------------------------------------------------------------------
  // Line slots and panel timing
  // ----------------------------------------------------------------------------

  logic        frame_toggle;
  logic        frame_apply;
  logic        frame_begin;
  logic        fetch_valid;
  logic [9:0]  fetch_pair;
  logic [1:0]  fetch_slot;
  logic [17:0] fetch_row_base;
  logic [47:0] read_pair;
  logic        underrun;

  line_slots u_line_slots (
    .core_clk        (core_clk),
    .rst_core_chip_n (rst_core_chip_n),
    .rst_core_dec_n  (rst_core_dec_n),
    .pix_clk         (pix_clk_root),
    .rst_pix_chip_n  (rst_pix_chip_n),
    .rst_pix_n       (rst_pix_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_x           (rec_x),
    .rec_row         (rec_row),
    .rec_data        (rec_data),
    .frame_join      (frame_join),
    .frame_start     (frame_start),
    .panel_done      (panel_done),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .commit_ack_core (commit_ack_core),
    .bank_h_active   (bank_h_active),
    .bank_v_active   (bank_v_active),
    .frame_toggle    (frame_toggle),
    .frame_apply     (frame_apply),
    .frame_begin     (frame_begin),
    .fetch_valid     (fetch_valid),
    .fetch_pair      (fetch_pair),
    .fetch_slot      (fetch_slot),
    .fetch_row_base  (fetch_row_base),
    .read_pair       (read_pair),
    .underrun        (underrun)
  );

  timing_gen u_timing_gen (
    .pix_clk        (pix_clk_root),
    .rst_pix_chip_n (rst_pix_chip_n),
    .rst_pix_n      (rst_pix_n),
    .scan_en        (scan_en),
    .commit_req     (commit_req),
    .bank_h_active  (bank_h_active),
    .bank_h_front   (bank_h_front),
    .bank_h_sync    (bank_h_sync),
    .bank_h_back    (bank_h_back),
    .bank_v_active  (bank_v_active),
    .bank_v_front   (bank_v_front),
    .bank_v_sync    (bank_v_sync),
    .bank_v_back    (bank_v_back),
    .bank_sync_pol  (bank_sync_pol),
    .commit_ack_pix (commit_ack_pix),
    .frame_toggle   (frame_toggle),
    .frame_apply    (frame_apply),
    .frame_begin    (frame_begin),
    .fetch_valid    (fetch_valid),
    .fetch_pair     (fetch_pair),
    .fetch_slot     (fetch_slot),
    .fetch_row_base (fetch_row_base),
    .read_pair      (read_pair),
    .underrun       (underrun),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack_pix),
    .snap_underrun  (snap_underrun),
    .pnl_clk        (pnl_clk),
    .pnl_data       (pnl_data),
    .pnl_hs         (pnl_hs),
    .pnl_vs         (pnl_vs),
    .pnl_de         (pnl_de)
  );

endmodule
