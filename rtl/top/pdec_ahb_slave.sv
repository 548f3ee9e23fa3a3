module pdec_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are decoded alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk_busy_h,
  input  logic [3:0]  status_c,
  input  logic [3:0]  entries,
  input  logic        full,
  input  logic        space,
  output logic        push,
  output logic [24:0] push_data,
  input  logic        table_busy,
  input  logic [31:0] table_rdata,
  output logic        table_issue,
  output logic [1:0]  table_op,
  output logic [8:0]  table_index,
  output logic [31:0] table_wdata,
  input  logic [31:0] dec_cycles_reg,
  input  logic [15:0] rejects_reg
);

  localparam logic [31:0] ID_VALUE = 32'h5044_4543;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CTRL  = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_1,
    ERROR_2,
    DESC_WAIT,
    DESC_PUSH,
    TABLE_ISSUE,
    TABLE_WAIT
  } state_t;

  state_t      state;
  logic [3:0]  status_h;
  logic        start;
  logic        size_ok;
  logic        is_id;
  logic        is_status;
  logic        is_desc;
  logic        is_ctrl;
  logic        is_cycles;
  logic        is_rejects;
  logic        is_table;
  logic        read_only;
  logic        needs_clk;
  logic        bad;
  logic [31:0] read_value;
  logic        ctrl_q;
  logic        write_q;
  logic [8:0]  index_q;

  pdec_sync #(.WIDTH(4)) u_status_sync (
    .clk (hclk),
    .d   (status_c),
    .q   (status_h)
  );

  // address phase decode
  assign start      = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok    = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign is_id      = ahb_haddr[11:2] == 10'h000;
  assign is_status  = ahb_haddr[11:2] == 10'h001;
  assign is_desc    = ahb_haddr[11:2] == 10'h002;
  assign is_ctrl    = ahb_haddr[11:2] == 10'h003;
  assign is_cycles  = ahb_haddr[11:2] == 10'h004;
  assign is_rejects = ahb_haddr[11:2] == 10'h005;
  assign is_table   = (ahb_haddr[11:10] == 2'b01) || (ahb_haddr[11:10] == 2'b10);
  assign read_only  = is_id || is_status || is_cycles || is_rejects;
  assign needs_clk  = is_desc || is_ctrl || is_table;

  assign bad = !size_ok
            || !(read_only || is_desc || is_ctrl || is_table)
            || (ahb_hwrite && read_only)
            || (!ahb_hwrite && (is_desc || is_ctrl))
            || (needs_clk && clk_busy_h)
            || (is_desc && full);

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value = {19'd0, full, entries, 3'd0, clk_busy_h, status_h};
    end
    if (is_cycles) begin
      read_value = dec_cycles_reg;
    end
    if (is_rejects) begin
      read_value = {16'd0, rejects_reg};
    end
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      ctrl_q        <= 1'b0;
      write_q       <= 1'b0;
      index_q       <= 9'd0;
    end else begin
      case (state)
        ERROR_1: begin
          state         <= ERROR_2;
          ahb_hreadyout <= 1'b1;
        end
        DESC_WAIT: begin
          if (clk_busy_h) begin
            state     <= ERROR_1;
            ahb_hresp <= 1'b1;
          end else if (space) begin
            state         <= DESC_PUSH;
            ahb_hreadyout <= 1'b1;
          end
        end
        TABLE_ISSUE: begin
          if (clk_busy_h) begin
            state     <= ERROR_1;
            ahb_hresp <= 1'b1;
          end else if (!table_busy) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (clk_busy_h) begin
            state     <= ERROR_1;
            ahb_hresp <= 1'b1;
          end else if (!table_busy) begin
            // status bits changed with the acknowledge, so they are through their synchronizer
            // by the time a following transfer samples them
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= write_q ? 32'd0 : table_rdata;
          end
        end
        default: begin
          ahb_hresp  <= 1'b0;
          ahb_hrdata <= 32'd0;
          state      <= IDLE;
          if (start) begin
            if (bad) begin
              state         <= ERROR_1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (is_desc && space) begin
              state         <= DESC_PUSH;
            end else if (is_desc) begin
              state         <= DESC_WAIT;
              ahb_hreadyout <= 1'b0;
            end else if (needs_clk) begin
              state         <= TABLE_ISSUE;
              ahb_hreadyout <= 1'b0;
              ctrl_q        <= is_ctrl;
              write_q       <= ahb_hwrite;
              index_q       <= ahb_haddr[10:2] ^ 9'h100;
            end else begin
              ahb_hrdata <= read_value;
            end
          end
        end
      endcase
    end
  end

  // transfers towards the clk side
  // a DESC write whose data phase meets hresetn low is abandoned, not stored
  assign push        = (state == DESC_PUSH) && ahb_hreadyout && hresetn;
  assign push_data   = {ahb_hwdata[29:16], ahb_hwdata[10:0]};
  assign table_issue = (state == TABLE_ISSUE) && !clk_busy_h && !table_busy;
  assign table_op    = ctrl_q ? OP_CTRL : (write_q ? OP_WRITE : OP_READ);
  assign table_index = index_q;
  assign table_wdata = (ctrl_q || write_q) ? ahb_hwdata : 32'd0;

endmodule
