module pdec_desc_queue (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        c2h_rst,
  input  logic        settling,
  input  logic        push,
  input  logic [24:0] push_data,
  output logic [3:0]  entries_h,
  output logic        full_h,
  output logic        space_h,
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        status_clear,
  input  logic        h2c_rst,
  input  logic        pop,
  input  logic [1:0]  claims,
  input  logic        staged,
  output logic        head_valid,
  output logic [24:0] head_data,
  output logic [3:0]  entries_c,
  output logic        draining
);

  logic [24:0] slot [7:0];
  logic [3:0]  wptr;
  logic [3:0]  wptr_gray;
  logic [3:0]  wptr_next;
  logic [3:0]  wptr_count;
  logic [3:0]  rptr_gray_h;
  logic [3:0]  rptr_h;
  logic [3:0]  reset_wptr;
  logic        drain_h;
  logic [3:0]  used_h;
  logic [3:0]  kept_h;

  logic [3:0]  rptr;
  logic [3:0]  rptr_gray;
  logic [3:0]  rptr_next;
  logic [3:0]  wptr_gray_c;
  logic [3:0]  wptr_c;
  logic [3:0]  target;
  logic        drain_c;
  logic        h2c_rst_q;
  logic        take;
  logic        drain_step;

  // storage, one gated bank per slot
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        slot_clk;
    logic [24:0] value;

    pdec_clock_gate u_gate (
      .clk         (hclk),
      .enable      (c2h_rst || (push && (wptr[2:0] == 3'(i)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (c2h_rst) begin
        value <= 25'd0;
      end else begin
        value <= push_data;
      end
    end

    assign slot[i] = value;
  end

  // write side
  assign wptr_next = wptr + 4'd1;

  always_ff @(posedge hclk) begin
    if (c2h_rst) begin
      wptr      <= 4'd0;
      wptr_gray <= 4'd0;
    end else if (push) begin
      wptr      <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  pdec_sync #(.WIDTH(4)) u_rptr_sync (
    .clk (hclk),
    .d   (rptr_gray),
    .q   (rptr_gray_h)
  );

  assign rptr_h = rptr_gray_h ^ (rptr_gray_h >> 1) ^ (rptr_gray_h >> 2) ^ (rptr_gray_h >> 3);

  // A DESC write counts from the cycle it completes, so that the address phase of a write pipelined behind
  // it sees it in full and space. hresetn discards what was queued before it, so the count restarts at the
  // write pointer.
  assign wptr_count = wptr + {3'd0, push};
  assign used_h     = wptr_count - rptr_h;
  assign kept_h     = wptr_count - reset_wptr;

  always_ff @(posedge hclk) begin
    if (c2h_rst) begin
      drain_h    <= 1'b0;
      reset_wptr <= 4'd0;
    end else if (!hresetn) begin
      drain_h    <= 1'b1;
      reset_wptr <= wptr;
    end else if (drain_h && (used_h <= kept_h)) begin
      drain_h    <= 1'b0;
    end
  end

  // The write pointer clears as soon as the clk reset reaches hclk, and the copy of the read pointer only
  // after the clk side has cleared it and its synchronizer has passed it, so the count reads 0 until both
  // have settled (settling covers that time).
  assign entries_h = settling ? 4'd0 : (drain_h ? kept_h : used_h);
  assign full_h    = entries_h[3];
  assign space_h   = !settling && !used_h[3];

  // read side
  pdec_sync #(.WIDTH(4)) u_wptr_sync (
    .clk (clk),
    .d   (wptr_gray),
    .q   (wptr_gray_c)
  );

  assign wptr_c    = wptr_gray_c ^ (wptr_gray_c >> 1) ^ (wptr_gray_c >> 2) ^ (wptr_gray_c >> 3);
  assign entries_c = wptr_c - rptr;

  // descriptors queued before hresetn are dropped once no started stream still needs them, and no beat waits
  // in the ingress port stage, since such a beat may start a stream in the next cycle
  assign take       = head_valid && pop;
  assign drain_step = drain_c && !clk_reset && !pop && (rptr != target) && (entries_c != 4'd0) && (claims == 2'd0)
                      && !staged;
  assign rptr_next  = rptr + 4'd1;

  // The write pointer and the reset cross in separate synchronizers, so the target follows the pointer for
  // one cycle beyond the reset. A write completed before hresetn fell then reaches the target, and the first
  // write after hresetn rises is stored nearly two hclk cycles later, after the last load.
  always_ff @(posedge clk) begin
    h2c_rst_q <= h2c_rst;
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      target  <= 4'd0;
      drain_c <= 1'b0;
    end else if (h2c_rst || h2c_rst_q) begin
      target  <= wptr_c;
      drain_c <= 1'b1;
    end else if (rptr == target) begin
      drain_c <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      rptr      <= 4'd0;
      rptr_gray <= 4'd0;
    end else if (take || drain_step) begin
      rptr      <= rptr_next;
      rptr_gray <= rptr_next ^ (rptr_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      head_valid <= 1'b0;
      head_data  <= 25'd0;
    end else if (take && (entries_c >= 4'd2)) begin
      head_data  <= slot[rptr_next[2:0]];
    end else if (take || drain_step) begin
      head_valid <= 1'b0;
    end else if (!head_valid && (!drain_c || (claims != 2'd0)) && (entries_c != 4'd0)) begin
      head_valid <= 1'b1;
      head_data  <= slot[rptr[2:0]];
    end
  end

  assign draining = drain_c || h2c_rst;

endmodule
