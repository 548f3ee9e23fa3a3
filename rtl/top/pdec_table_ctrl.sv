module pdec_table_ctrl (
  input  logic        hclk,
  input  logic        scan_en,
  input  logic        c2h_rst,
  input  logic        issue,
  input  logic [1:0]  issue_op,
  input  logic [8:0]  issue_index,
  input  logic [31:0] issue_wdata,
  output logic        busy_h,
  output logic [31:0] rdata_h,
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        status_clear,
  input  logic        h2c_rst,
  input  logic        tbl_lock,
  output logic        tbl_grant,
  input  logic        tbl_rd_en,
  input  logic [7:0]  tbl_rd_addr,
  output logic [63:0] tbl_rd_data,
  output logic        table_valid,
  output logic        load_active
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CTRL  = 2'd2;

  localparam logic [31:0] ENTRY_BITS = 32'h03FF_03FF;

  typedef enum logic [1:0] {
    IDLE,
    GRANT,
    READ,
    MERGE
  } state_t;

  logic        req_toggle;
  logic        ack_toggle_h;
  logic        hold_clk;
  logic [1:0]  hold_op;
  logic [8:0]  hold_index;
  logic [31:0] hold_wdata;

  logic        req_toggle_c;
  logic        ack_toggle;
  logic        pending;
  logic        ctrl_now;
  logic        load_start;
  logic        load_done;
  state_t      state;
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [31:0] new_half;
  logic        core_read_q;
  logic        rd_data_clk;
  logic        rd_hold_clk;
  logic        rd_hold_en;
  logic [31:0] rd_hold;

  // request side, data held until the acknowledge returns
  pdec_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (issue || c2h_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (c2h_rst) begin
      hold_op    <= OP_READ;
      hold_index <= 9'd0;
      hold_wdata <= 32'd0;
    end else begin
      hold_op    <= issue_op;
      hold_index <= issue_index;
      hold_wdata <= issue_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (c2h_rst) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  pdec_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_toggle_h)
  );

  assign busy_h  = req_toggle != ack_toggle_h;
  assign rdata_h = rd_hold;

  // clk side
  pdec_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_toggle_c)
  );

  assign pending  = (req_toggle_c != ack_toggle) && !clk_reset;
  assign ctrl_now = pending && (hold_op == OP_CTRL) && ((state == IDLE) || (state == GRANT));

  always_ff @(posedge clk) begin
    if (status_clear) begin
      ack_toggle <= 1'b0;
    end else if (ctrl_now || (state == MERGE)) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pending && (hold_op != OP_CTRL)) begin
            state <= READ;
          end else if (tbl_lock && table_valid && !pending) begin
            state <= GRANT;
          end
        end
        GRANT: begin
          if (!tbl_lock) begin
            state <= IDLE;
          end
        end
        READ: begin
          state <= MERGE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign tbl_grant = state == GRANT;

  // valid flag
  assign load_start = ctrl_now && hold_wdata[0];
  assign load_done  = ctrl_now && hold_wdata[1];

  always_ff @(posedge clk) begin
    if (clk_reset || h2c_rst) begin
      table_valid <= 1'b0;
      load_active <= 1'b0;
    end else if (load_done) begin
      table_valid <= table_valid || load_active || load_start;
      load_active <= 1'b0;
    end else if (load_start) begin
      table_valid <= 1'b0;
      load_active <= 1'b1;
    end
  end

  // table memory
  assign new_half  = hold_wdata & ENTRY_BITS;
  assign ram_wdata = hold_index[0] ? {new_half, ram_rdata[31:0]} : {ram_rdata[63:32], new_half};

  always_comb begin
    if (tbl_grant) begin
      ram_en   = tbl_rd_en;
      ram_we   = 1'b0;
      ram_addr = tbl_rd_addr;
    end else begin
      ram_en   = (state == READ) || ((state == MERGE) && (hold_op == OP_WRITE));
      ram_we   = (state == MERGE) && (hold_op == OP_WRITE);
      ram_addr = hold_index[8:1];
    end
  end

  pdec_ram_256x64 u_table (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read data for the mask generator, two cycles after its request
  always_ff @(posedge clk) begin
    core_read_q <= tbl_grant && tbl_rd_en && !clk_reset;
  end

  pdec_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (core_read_q || clk_reset),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    if (clk_reset) begin
      tbl_rd_data <= 64'd0;
    end else begin
      tbl_rd_data <= ram_rdata;
    end
  end

  // read data for AHB, held until the next request
  assign rd_hold_en = ((state == MERGE) && (hold_op == OP_READ)) || status_clear;

  pdec_clock_gate u_rd_hold_gate (
    .clk         (clk),
    .enable      (rd_hold_en),
    .test_enable (scan_en),
    .gated_clk   (rd_hold_clk)
  );

  always_ff @(posedge rd_hold_clk) begin
    if (status_clear) begin
      rd_hold <= 32'd0;
    end else begin
      rd_hold <= (hold_index[0] ? ram_rdata[63:32] : ram_rdata[31:0]) & ENTRY_BITS;
    end
  end

endmodule
