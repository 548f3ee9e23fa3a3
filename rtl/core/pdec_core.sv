module pdec_core #(
  parameter int LIST_SIZE = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out,

  // descriptors
  input  logic        desc_valid,
  input  logic [10:0] desc_a,
  input  logic [13:0] desc_e,
  output logic        desc_pop,

  // ingress
  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic        llr_first,
  input  logic        llr_last,
  output logic        llr_ready,

  // results
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        res_crc_ok,
  input  logic        res_ready,

  // reliability table
  output logic        tbl_lock,
  input  logic        tbl_grant,
  output logic        tbl_rd_en,
  output logic [7:0]  tbl_rd_addr,
  input  logic [63:0] tbl_rd_data,

  // status
  output logic        core_busy,
  output logic [12:0] dec_cycles,
  output logic        dec_cycles_valid,
  output logic        uci_reject
);

  // scan chains are stitched by the flow after placement
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_mode};
  assign scan_out = '0;

  // controller to matcher
  logic        mt_start;
  logic        mt_discard;
  logic        mt_two_blocks;
  logic [13:0] mt_e_total;
  logic [13:0] mt_e_block;
  logic [3:0]  mt_n;
  logic [1:0]  mt_mode;
  logic        mt_slot_id;
  logic        mt_slot_ready;
  logic        mt_slot_claim;
  logic        mt_done;
  logic        mt_error;
  logic        mt_busy;

  // controller to mask generator
  logic        mg_start;
  logic        mg_buffer;
  logic [3:0]  mg_n;
  logic [9:0]  mg_k;
  logic        mg_pc3;
  logic        mg_pc_wm;
  logic [1:0]  mg_mode;
  logic [13:0] mg_e_block;
  logic        mg_done;
  logic        mg_busy;
  logic        mg_abort;

  // mask store
  logic        mask_clear;
  logic        mask_wr_buf;
  logic        mask_wr_en;
  logic [9:0]  mask_wr_pos;
  logic        mask_wr_pc;
  logic        mask_done;
  logic [1:0]  mask_ready;
  logic [1:0]  mask_release;

  // codeword control
  logic        cw_start;
  logic [3:0]  cw_n;
  logic [9:0]  cw_k;
  logic        cw_crc11;
  logic        cw_ch_slot;
  logic        cw_mask_buf;
  logic        cw_hist_half;
  logic        cw_idle;
  logic        cw_ch_release;

  // channel memory
  logic        ch_rd_en;
  logic        ch_rd_slot;
  logic [6:0]  ch_rd_word;
  logic [63:0] ch_rd_data;
  logic        m_req;
  logic        m_we;
  logic        m_slot;
  logic [6:0]  m_word;
  logic [63:0] m_wdata;
  logic        m_gnt;
  logic [63:0] m_rdata;

  // codeword hand-off
  logic        cw_done;
  logic        cw_crc_ok;
  logic [23:0] cw_row_ptr;
  logic [71:0] cw_tail;
  logic [6:0]  cw_tail_count;
  logic [3:0]  cw_rows;
  logic [12:0] cw_cycles;
  logic        hist_rd_en;
  logic [6:0]  hist_rd_addr;
  logic [63:0] hist_rd_data;

  // result jobs
  logic        job_valid;
  logic        job_failed;
  logic        job_two_blocks;
  logic        job_filler;
  logic [9:0]  job_payload;
  logic        job_pop;
  logic [1:0]  half_free;
  logic        result_busy;

  pdec_uci_ctrl u_ctrl (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_a           (desc_a),
    .desc_e           (desc_e),
    .desc_pop         (desc_pop),
    .llr_valid        (llr_valid),
    .mt_start         (mt_start),
    .mt_discard       (mt_discard),
    .mt_two_blocks    (mt_two_blocks),
    .mt_e_total       (mt_e_total),
    .mt_e_block       (mt_e_block),
    .mt_n             (mt_n),
    .mt_mode          (mt_mode),
    .mt_slot_id       (mt_slot_id),
    .mt_slot_ready    (mt_slot_ready),
    .mt_slot_claim    (mt_slot_claim),
    .mt_done          (mt_done),
    .mt_error         (mt_error),
    .mt_busy          (mt_busy),
    .mg_start         (mg_start),
    .mg_buffer        (mg_buffer),
    .mg_n             (mg_n),
    .mg_k             (mg_k),
    .mg_pc3           (mg_pc3),
    .mg_pc_wm         (mg_pc_wm),
    .mg_mode          (mg_mode),
    .mg_e_block       (mg_e_block),
    .mg_done          (mg_done),
    .mg_abort         (mg_abort),
    .mg_busy          (mg_busy),
    .mask_ready       (mask_ready),
    .mask_release     (mask_release),
    .cw_start         (cw_start),
    .cw_n             (cw_n),
    .cw_k             (cw_k),
    .cw_crc11         (cw_crc11),
    .cw_ch_slot       (cw_ch_slot),
    .cw_mask_buf      (cw_mask_buf),
    .cw_hist_half     (cw_hist_half),
    .cw_idle          (cw_idle),
    .cw_ch_release    (cw_ch_release),
    .cw_done          (cw_done),
    .cw_cycles        (cw_cycles),
    .job_valid        (job_valid),
    .job_failed       (job_failed),
    .job_two_blocks   (job_two_blocks),
    .job_filler       (job_filler),
    .job_payload      (job_payload),
    .job_pop          (job_pop),
    .half_free        (half_free),
    .result_busy      (result_busy),
    .core_busy        (core_busy),
    .dec_cycles       (dec_cycles),
    .dec_cycles_valid (dec_cycles_valid),
    .uci_reject       (uci_reject)
  );

  pdec_matcher u_matcher (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (mt_start),
    .discard      (mt_discard),
    .two_blocks   (mt_two_blocks),
    .e_total      (mt_e_total),
    .e_block      (mt_e_block),
    .n            (mt_n),
    .mode         (mt_mode),
    .slot_id      (mt_slot_id),
    .slot_ready   (mt_slot_ready),
    .slot_claim   (mt_slot_claim),
    .done         (mt_done),
    .length_error (mt_error),
    .busy         (mt_busy),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_first    (llr_first),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .m_req        (m_req),
    .m_we         (m_we),
    .m_slot       (m_slot),
    .m_word       (m_word),
    .m_wdata      (m_wdata),
    .m_gnt        (m_gnt),
    .m_rdata      (m_rdata)
  );

  pdec_channel_mem u_channel_mem (
    .clk        (clk),
    .rst        (core_rst),
    .ch_rd_en   (ch_rd_en),
    .ch_rd_slot (ch_rd_slot),
    .ch_rd_word (ch_rd_word),
    .ch_rd_data (ch_rd_data),
    .m_req      (m_req),
    .m_we       (m_we),
    .m_slot     (m_slot),
    .m_word     (m_word),
    .m_wdata    (m_wdata),
    .m_gnt      (m_gnt),
    .m_rdata    (m_rdata)
  );

  pdec_maskgen u_maskgen (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (mg_start),
    .buffer      (mg_buffer),
    .n           (mg_n),
    .k           (mg_k),
    .pc3         (mg_pc3),
    .pc_wm       (mg_pc_wm),
    .mode        (mg_mode),
    .e_block     (mg_e_block),
    .abort       (mg_abort),
    .busy        (mg_busy),
    .done        (mg_done),
    .tbl_lock    (tbl_lock),
    .tbl_grant   (tbl_grant),
    .tbl_rd_en   (tbl_rd_en),
    .tbl_rd_addr (tbl_rd_addr),
    .tbl_rd_data (tbl_rd_data),
    .mask_clear  (mask_clear),
    .mask_wr_buf (mask_wr_buf),
    .mask_wr_en  (mask_wr_en),
    .mask_wr_pos (mask_wr_pos),
    .mask_wr_pc  (mask_wr_pc),
    .mask_done   (mask_done)
  );

  pdec_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_decoder (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .mask_clear    (mask_clear),
    .mask_wr_buf   (mask_wr_buf),
    .mask_wr_en    (mask_wr_en),
    .mask_wr_pos   (mask_wr_pos),
    .mask_wr_pc    (mask_wr_pc),
    .mask_done     (mask_done),
    .mask_ready    (mask_ready),
    .mask_release  (mask_release),
    .cw_start      (cw_start),
    .cw_n          (cw_n),
    .cw_k          (cw_k),
    .cw_crc11      (cw_crc11),
    .cw_ch_slot    (cw_ch_slot),
    .cw_mask_buf   (cw_mask_buf),
    .cw_hist_half  (cw_hist_half),
    .cw_idle       (cw_idle),
    .cw_ch_release (cw_ch_release),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_slot    (ch_rd_slot),
    .ch_rd_word    (ch_rd_word),
    .ch_rd_data    (ch_rd_data),
    .cw_done       (cw_done),
    .cw_crc_ok     (cw_crc_ok),
    .cw_row_ptr    (cw_row_ptr),
    .cw_tail       (cw_tail),
    .cw_tail_count (cw_tail_count),
    .cw_rows       (cw_rows),
    .dec_cycles    (cw_cycles),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data)
  );

  pdec_result u_result (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_failed     (job_failed),
    .job_two_blocks (job_two_blocks),
    .job_filler     (job_filler),
    .job_payload    (job_payload),
    .job_pop        (job_pop),
    .half_free      (half_free),
    .busy           (result_busy),
    .cw_done        (cw_done),
    .cw_crc_ok      (cw_crc_ok),
    .cw_row_ptr     (cw_row_ptr),
    .cw_tail        (cw_tail),
    .cw_tail_count  (cw_tail_count),
    .cw_rows        (cw_rows),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_data   (hist_rd_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_crc_ok     (res_crc_ok),
    .res_ready      (res_ready)
  );

endmodule
