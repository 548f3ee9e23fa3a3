module dory_pdec (
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_llr,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // burst, protection and lock carry nothing this slave acts on
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr_req,
  input  logic        pwr_good,
  output logic        pwr_ack,
  input  logic        scan_en,
  input  logic        scan_mode,
  // chains 14 and 15 are stitched by the scan insertion script
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        res_crc_ok
);

  localparam int CLAMP_WIDTH = 77;

  logic        clk_reset;
  logic        status_clear;
  logic        h2c_rst;
  logic        c2h_rst;
  logic        clk_busy_h;

  logic        push;
  logic [24:0] push_data;
  logic [3:0]  entries_h;
  logic        full_h;
  logic        space_h;
  logic        head_valid;
  logic [24:0] head_data;
  logic [3:0]  entries_c;
  logic        draining;
  logic        queue_pop;

  logic        table_issue;
  logic [1:0]  table_op;
  logic [8:0]  table_index;
  logic [31:0] table_wdata;
  logic        table_busy;
  logic [31:0] table_rdata;
  logic        table_valid;
  logic        load_active;

  logic [31:0] dec_cycles_reg;
  logic [15:0] rejects_reg;

  logic        core_rst;
  logic        clamp_en;
  logic        allow_new;
  logic        allow_open;
  logic        power_lost;
  logic        ingress_idle;

  logic        desc_valid;
  logic        discard_pop;
  logic [1:0]  claims;
  logic        ingress_staged;
  logic        llr_valid;
  logic [47:0] llr_data;
  logic        llr_first;
  logic        llr_last;
  logic        core_res_ready;
  logic        tbl_grant;
  logic [63:0] tbl_rd_data;

  // partition outputs before and after the clamps
  logic [13:0] core_scan_out;
  logic        core_desc_pop;
  logic        core_llr_ready;
  logic        core_res_valid;
  logic [31:0] core_res_data;
  logic        core_res_last;
  logic        core_res_crc_ok;
  logic        core_tbl_lock;
  logic        core_tbl_rd_en;
  logic [7:0]  core_tbl_rd_addr;
  logic        core_busy;
  logic [12:0] core_dec_cycles;
  logic        core_dec_cycles_valid;
  logic        core_uci_reject;

  logic [13:0] iso_scan_out;
  logic        iso_desc_pop;
  logic        iso_llr_ready;
  logic        iso_res_valid;
  logic [31:0] iso_res_data;
  logic        iso_res_last;
  logic        iso_res_crc_ok;
  logic        iso_tbl_lock;
  logic        iso_tbl_rd_en;
  logic [7:0]  iso_tbl_rd_addr;
  logic        iso_busy;
  logic [12:0] iso_dec_cycles;
  logic        iso_dec_cycles_valid;
  logic        iso_uci_reject;

  // resets
  pdec_reset_ctrl u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk_reset    (clk_reset),
    .status_clear (status_clear),
    .h2c_rst      (h2c_rst),
    .c2h_rst      (c2h_rst),
    .clk_busy_h   (clk_busy_h)
  );

  // bus slave and registers
  pdec_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_busy_h     (clk_busy_h),
    .status_c       ({iso_busy, pwr_ack, load_active, table_valid}),
    .entries        (entries_h),
    .full           (full_h),
    .space          (space_h),
    .push           (push),
    .push_data      (push_data),
    .table_busy     (table_busy),
    .table_rdata    (table_rdata),
    .table_issue    (table_issue),
    .table_op       (table_op),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .dec_cycles_reg (dec_cycles_reg),
    .rejects_reg    (rejects_reg)
  );

  pdec_status_sync u_status (
    .clk              (clk),
    .clk_reset        (clk_reset),
    .status_clear     (status_clear),
    .dec_cycles_valid (iso_dec_cycles_valid),
    .dec_cycles       (iso_dec_cycles),
    .uci_reject       (iso_uci_reject),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk_busy_h       (clk_busy_h),
    .dec_cycles_reg   (dec_cycles_reg),
    .rejects_reg      (rejects_reg)
  );

  // descriptor queue
  assign queue_pop = (iso_desc_pop && desc_valid) || discard_pop;

  pdec_desc_queue u_queue (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .c2h_rst      (c2h_rst),
    .settling     (clk_busy_h),
    .push         (push),
    .push_data    (push_data),
    .entries_h    (entries_h),
    .full_h       (full_h),
    .space_h      (space_h),
    .clk          (clk),
    .clk_reset    (clk_reset),
    .status_clear (status_clear),
    .h2c_rst      (h2c_rst),
    .pop          (queue_pop),
    .claims       (claims),
    .staged       (ingress_staged),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .entries_c    (entries_c),
    .draining     (draining)
  );

  // reliability table
  pdec_table_ctrl u_table (
    .hclk         (hclk),
    .scan_en      (scan_en),
    .c2h_rst      (c2h_rst),
    .issue        (table_issue),
    .issue_op     (table_op),
    .issue_index  (table_index),
    .issue_wdata  (table_wdata),
    .busy_h       (table_busy),
    .rdata_h      (table_rdata),
    .clk          (clk),
    .clk_reset    (clk_reset),
    .status_clear (status_clear),
    .h2c_rst      (h2c_rst),
    .tbl_lock     (iso_tbl_lock),
    .tbl_grant    (tbl_grant),
    .tbl_rd_en    (iso_tbl_rd_en),
    .tbl_rd_addr  (iso_tbl_rd_addr),
    .tbl_rd_data  (tbl_rd_data),
    .table_valid  (table_valid),
    .load_active  (load_active)
  );

  // port stages
  pdec_ingress u_ingress (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_llr      (in_llr),
    .in_first    (in_first),
    .in_last     (in_last),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_ready   (iso_llr_ready),
    .desc_pop    (iso_desc_pop),
    .head_valid  (head_valid),
    .entries     (entries_c),
    .draining    (draining),
    .desc_valid  (desc_valid),
    .discard_pop (discard_pop),
    .claims      (claims),
    .allow_new   (allow_new),
    .allow_open  (allow_open),
    .power_lost  (power_lost),
    .stage_busy  (ingress_staged),
    .idle        (ingress_idle)
  );

  pdec_result_stage u_result (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .core_valid  (iso_res_valid),
    .core_ready  (core_res_ready),
    .core_data   (iso_res_data),
    .core_last   (iso_res_last),
    .core_crc_ok (iso_res_crc_ok),
    .power_lost  (power_lost),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_crc_ok  (res_crc_ok)
  );

  // power
  pdec_power_ctrl u_power (
    .clk          (clk),
    .clk_reset    (clk_reset),
    .pwr_req      (pwr_req),
    .pwr_good     (pwr_good),
    .pwr_ack      (pwr_ack),
    .ingress_idle (ingress_idle),
    .core_busy    (iso_busy),
    .core_rst     (core_rst),
    .clamp_en     (clamp_en),
    .allow_new    (allow_new),
    .allow_open   (allow_open),
    .power_lost   (power_lost)
  );

  pdec_clamps #(.WIDTH(CLAMP_WIDTH)) u_clamps (
    .clamp_en  (clamp_en),
    .scan_mode (scan_mode),
    .core_out  ({core_scan_out, core_desc_pop, core_llr_ready, core_res_valid, core_res_data,
                 core_res_last, core_res_crc_ok, core_tbl_lock, core_tbl_rd_en, core_tbl_rd_addr,
                 core_busy, core_dec_cycles, core_dec_cycles_valid, core_uci_reject}),
    .clamped   ({iso_scan_out, iso_desc_pop, iso_llr_ready, iso_res_valid, iso_res_data,
                 iso_res_last, iso_res_crc_ok, iso_tbl_lock, iso_tbl_rd_en, iso_tbl_rd_addr,
                 iso_busy, iso_dec_cycles, iso_dec_cycles_valid, iso_uci_reject})
  );

  // decoder partition
  pdec_core u_core (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[13:0]),
    .scan_out         (core_scan_out),
    .desc_valid       (desc_valid),
    .desc_a           (head_data[10:0]),
    .desc_e           (head_data[24:11]),
    .desc_pop         (core_desc_pop),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_first        (llr_first),
    .llr_last         (llr_last),
    .llr_ready        (core_llr_ready),
    .res_valid        (core_res_valid),
    .res_data         (core_res_data),
    .res_last         (core_res_last),
    .res_crc_ok       (core_res_crc_ok),
    .res_ready        (core_res_ready),
    .tbl_lock         (core_tbl_lock),
    .tbl_grant        (tbl_grant),
    .tbl_rd_en        (core_tbl_rd_en),
    .tbl_rd_addr      (core_tbl_rd_addr),
    .tbl_rd_data      (tbl_rd_data),
    .core_busy        (core_busy),
    .dec_cycles       (core_dec_cycles),
    .dec_cycles_valid (core_dec_cycles_valid),
    .uci_reject       (core_uci_reject)
  );

  // The partition's scan outputs reach the ports only in scan mode. Its chains end on flops without reset, so
  // with the clamps open in functional mode the ports would follow those flops (unknown after power-up in the
  // gate-level four-state run). Gated after the clamps, which stay the partition outputs' only loads.
  assign scan_out = {2'b00, iso_scan_out & {14{scan_mode}}};

endmodule
