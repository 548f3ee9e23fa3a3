module pdec_maskgen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // build request from the controller
  input  logic        start,
  input  logic        buffer,
  input  logic [3:0]  n,
  input  logic [9:0]  k,
  input  logic        pc3,
  input  logic        pc_wm,
  input  logic [1:0]  mode,
  input  logic [13:0] e_block,
  input  logic        abort,
  output logic        busy,
  output logic        done,

  // reliability table
  output logic        tbl_lock,
  input  logic        tbl_grant,
  output logic        tbl_rd_en,
  output logic [7:0]  tbl_rd_addr,
  input  logic [63:0] tbl_rd_data,

  // mask store write port
  output logic        mask_clear,
  output logic        mask_wr_buf,
  output logic        mask_wr_en,
  output logic [9:0]  mask_wr_pos,
  output logic        mask_wr_pc,
  output logic        mask_done
);

  localparam logic [1:0] ModePunct = 2'd1;
  localparam logic [1:0] ModeShort = 2'd2;
  localparam int Depth = 4;

  function automatic logic [4:0] pattern_inverse(input logic [4:0] index);
    logic [4:0] value;
    case (index)
      5'd3:  value = 5'd4;
      5'd4:  value = 5'd3;
      5'd9:  value = 5'd10;
      5'd10: value = 5'd12;
      5'd11: value = 5'd14;
      5'd12: value = 5'd16;
      5'd13: value = 5'd18;
      5'd14: value = 5'd20;
      5'd15: value = 5'd22;
      5'd16: value = 5'd9;
      5'd17: value = 5'd11;
      5'd18: value = 5'd13;
      5'd19: value = 5'd15;
      5'd20: value = 5'd17;
      5'd21: value = 5'd19;
      5'd22: value = 5'd21;
      5'd27: value = 5'd28;
      5'd28: value = 5'd27;
      default: value = index;
    endcase
    return value;
  endfunction

  // position in the rate-matched order of codeword bit q
  function automatic logic [9:0] deinterleave(input logic [9:0] q, input logic [3:0] size);
    logic [9:0] result;
    case (size)
      4'd5:    result = {5'd0, pattern_inverse(q[4:0])};
      4'd6:    result = {4'd0, pattern_inverse(q[5:1]), q[0]};
      4'd7:    result = {3'd0, pattern_inverse(q[6:2]), q[1:0]};
      4'd8:    result = {2'd0, pattern_inverse(q[7:3]), q[2:0]};
      4'd9:    result = {1'd0, pattern_inverse(q[8:4]), q[3:0]};
      default: result = {pattern_inverse(q[9:5]), q[4:0]};
    endcase
    return result;
  endfunction

  function automatic logic [3:0] weight(input logic [9:0] value);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 10; i++) begin
      count = count + {3'd0, value[i]};
    end
    return count;
  endfunction

  typedef enum logic [2:0] {
    Idle,
    Setup,
    Limits,
    Lock,
    Scan,
    Finish,
    Release
  } state_t;

  state_t      state;
  logic [3:0]  cfg_n;
  logic [9:0]  cfg_k;
  logic        cfg_pc3;
  logic        cfg_wm;
  logic [1:0]  cfg_mode;
  logic [13:0] cfg_e;
  logic [10:0] code_length;
  logic [10:0] punct_limit;
  logic [10:0] short_limit;
  logic [10:0] low_limit;
  logic [10:0] target;
  logic [10:0] pc_from;

  assign code_length = 11'd1 << cfg_n;

  // punctured low positions, TS 38.212 section 5.4.1.1
  logic [13:0] three_n;
  logic [13:0] nine_n;
  logic [10:0] low_big;
  logic [10:0] low_small;
  logic [10:0] low_big_q;
  logic [10:0] low_small_q;
  logic        low_big_used;

  assign three_n = {3'd0, code_length} + {2'd0, code_length, 1'b0};
  assign nine_n = {3'd0, code_length} + {code_length, 3'd0};
  assign low_big = 11'((three_n - {cfg_e[12:0], 1'b0} + 14'd3) >> 2);
  assign low_small = 11'((nine_n - {cfg_e[11:0], 2'd0} + 14'd15) >> 4);

  logic config_clk;
  logic limits_clk;

  pdec_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst || start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_n <= n;
    cfg_k <= k;
    cfg_pc3 <= pc3;
    cfg_wm <= pc_wm;
    cfg_mode <= mode;
    cfg_e <= e_block;
  end

  pdec_clock_gate u_limits_gate (
    .clk         (clk),
    .enable      (rst || state == Setup || state == Limits),
    .test_enable (scan_en),
    .gated_clk   (limits_clk)
  );

  always_ff @(posedge limits_clk) begin
    if (state != Limits) begin
      target <= {1'b0, cfg_k} + (cfg_pc3 ? 11'd3 : 11'd0);
      pc_from <= {1'b0, cfg_k} + {10'd0, cfg_wm};
      short_limit <= (cfg_e > 14'd1024) ? 11'd1024 : cfg_e[10:0];
      low_big_q <= low_big;
      low_small_q <= low_small;
      low_big_used <= {cfg_e, 2'd0} >= {2'd0, three_n};
      if (cfg_mode == ModePunct) begin
        punct_limit <= code_length - cfg_e[10:0];
      end else begin
        punct_limit <= '0;
      end
    end else begin
      if (cfg_mode != ModePunct) begin
        low_limit <= '0;
      end else if (low_big_used) begin
        low_limit <= low_big_q;
      end else begin
        low_limit <= low_small_q;
      end
    end
  end

  // table reads, issued from the top word down
  logic [8:0] read_left;
  logic [1:0] read_pipe;
  logic       word_valid;
  logic [63:0] word_data;
  logic       cand_valid;
  logic [39:0] cand_entries;
  logic [3:0] cand_flags;
  logic [3:0] candidate;
  logic       stop;
  logic       issue;
  logic [2:0] fifo_count;
  logic [2:0] in_flight;

  assign in_flight = {2'd0, read_pipe[0]} + {2'd0, read_pipe[1]} + {2'd0, word_valid} + {2'd0, cand_valid};
  assign issue = state == Scan && !stop && read_left != 9'd0
              && {1'b0, in_flight} + {1'b0, fifo_count} + {3'd0, tbl_rd_en} < 4'(Depth);

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_rd_en <= 1'b0;
      tbl_rd_addr <= '0;
      read_pipe <= '0;
      word_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      tbl_rd_en <= issue;
      if (issue) begin
        tbl_rd_addr <= 8'(read_left - 9'd1);
      end
      read_pipe <= {read_pipe[0], tbl_rd_en};
      word_valid <= read_pipe[1];
      cand_valid <= word_valid;
    end
  end

  logic word_clk;
  logic cand_clk;

  pdec_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || read_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= tbl_rd_data;
  end

  pdec_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (rst || word_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_entries <= {word_data[57:48], word_data[41:32], word_data[25:16], word_data[9:0]};
    cand_flags <= candidate;
  end

  // candidates: inside the code and not pre-frozen

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [9:0] q;
      logic [9:0] position;
      logic       frozen;
      q = word_data[16*e +: 10];
      position = deinterleave(q, cfg_n);
      frozen = 1'b0;
      if (cfg_mode == ModePunct) begin
        frozen = {1'b0, position} < punct_limit || {1'b0, q} < low_limit;
      end else if (cfg_mode == ModeShort) begin
        frozen = {1'b0, position} >= short_limit;
      end
      candidate[e] = {1'b0, q} < code_length && !frozen;
    end
  end

  // candidate words wait here, the head is taken one position a cycle
  logic [39:0] fifo_entries [Depth-1:0];
  logic [3:0]  fifo_flags [Depth-1:0];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic        fifo_push;
  logic        fifo_pop;
  logic [3:0]  head_flags;
  logic [39:0] head_entries;
  logic [3:0]  head_taken;
  logic [3:0]  head_left;
  logic [1:0]  pick;
  logic        take;
  logic [10:0] taken;

  assign fifo_push = cand_valid && !stop && cand_flags != 4'd0;
  assign head_entries = fifo_entries[fifo_read];
  assign head_flags = fifo_flags[fifo_read] & ~head_taken;

  always_comb begin
    pick = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (head_flags[e]) begin
        pick = 2'(e);
      end
    end
  end

  always_comb begin
    head_left = head_flags;
    head_left[pick] = 1'b0;
  end

  assign take = state == Scan && !stop && fifo_count != 3'd0;
  assign fifo_pop = take && head_left == 4'd0;

  always_ff @(posedge clk) begin
    if (rst || state == Setup) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      head_taken <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
        head_taken <= '0;
      end else if (take) begin
        head_taken <= head_taken | (4'd1 << pick);
      end
    end
  end

  for (genvar i = 0; i < Depth; i++) begin : g_fifo
    logic        entry_clk;
    logic [39:0] entries;
    logic [3:0]  flags;

    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (fifo_push && fifo_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries <= cand_entries;
      flags <= cand_flags;
    end

    assign fifo_entries[i] = entries;
    assign fifo_flags[i] = flags;
  end

  // stage 1: taken position and its rank
  logic        pick_valid;
  logic [9:0]  pick_position;
  logic [10:0] pick_rank;

  always_ff @(posedge clk) begin
    if (rst || state == Setup) begin
      pick_valid <= 1'b0;
      taken <= '0;
      stop <= 1'b0;
    end else begin
      pick_valid <= take;
      if (take) begin
        taken <= taken + 11'd1;
        stop <= taken + 11'd1 == target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pick_position <= head_entries[10*pick +: 10];
      pick_rank <= taken;
    end
  end

  // stage 2: parity-check selection and mask writes
  logic       held_valid;
  logic [9:0] held_position;
  logic [3:0] held_weight;
  logic [3:0] pick_weight;
  logic       scan_over;

  assign pick_weight = weight(pick_position);
  assign scan_over = (stop || (read_left == 9'd0 && in_flight == 3'd0 && fifo_count == 3'd0))
                  && !pick_valid && !tbl_rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      tbl_lock <= 1'b0;
      mask_clear <= 1'b0;
      mask_wr_en <= 1'b0;
      mask_wr_pos <= '0;
      mask_wr_pc <= 1'b0;
      mask_wr_buf <= 1'b0;
      mask_done <= 1'b0;
      done <= 1'b0;
      held_valid <= 1'b0;
      read_left <= '0;
    end else begin
      mask_clear <= 1'b0;
      mask_wr_en <= 1'b0;
      mask_done <= 1'b0;
      done <= 1'b0;
      if (issue) begin
        read_left <= read_left - 9'd1;
      end
      case (state)
        Idle: begin
          if (start) begin
            mask_wr_buf <= buffer;
            state <= Setup;
          end
        end
        Setup: begin
          held_valid <= 1'b0;
          read_left <= 9'd256;
          tbl_lock <= 1'b1;
          mask_clear <= 1'b1;
          state <= Limits;
        end
        Limits: begin
          state <= Lock;
        end
        Lock: begin
          if (tbl_grant) begin
            state <= Scan;
          end else if (abort) begin
            // the UCI has failed, so its build ends here rather than wait for the table
            mask_done <= 1'b1;
            tbl_lock <= 1'b0;
            done <= 1'b1;
            state <= Idle;
          end
        end
        Scan: begin
          if (pick_valid) begin
            if (pick_rank >= pc_from) begin
              mask_wr_en <= 1'b1;
              mask_wr_pos <= pick_position;
              mask_wr_pc <= 1'b1;
            end else if (cfg_wm && pick_rank < {1'b0, cfg_k}) begin
              if (!held_valid || pick_weight < held_weight) begin
                held_valid <= 1'b1;
                held_position <= pick_position;
                held_weight <= pick_weight;
                mask_wr_en <= held_valid;
                mask_wr_pos <= held_position;
                mask_wr_pc <= 1'b0;
              end else begin
                mask_wr_en <= 1'b1;
                mask_wr_pos <= pick_position;
                mask_wr_pc <= 1'b0;
              end
            end else begin
              mask_wr_en <= 1'b1;
              mask_wr_pos <= pick_position;
              mask_wr_pc <= 1'b0;
            end
          end else if (scan_over) begin
            state <= Finish;
          end
        end
        Finish: begin
          mask_wr_en <= held_valid;
          mask_wr_pos <= held_position;
          mask_wr_pc <= 1'b1;
          held_valid <= 1'b0;
          state <= Release;
        end
        Release: begin
          if (!mask_wr_en && in_flight == 3'd0) begin
            mask_done <= 1'b1;
            tbl_lock <= 1'b0;
            done <= 1'b1;
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign busy = state != Idle;

endmodule
