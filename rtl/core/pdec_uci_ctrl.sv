module pdec_uci_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // descriptor queue
  input  logic        desc_valid,
  input  logic [10:0] desc_a,
  input  logic [13:0] desc_e,
  output logic        desc_pop,
  input  logic        llr_valid,

  // matcher
  output logic        mt_start,
  output logic        mt_discard,
  output logic        mt_two_blocks,
  output logic [13:0] mt_e_total,
  output logic [13:0] mt_e_block,
  output logic [3:0]  mt_n,
  output logic [1:0]  mt_mode,
  output logic        mt_slot_id,
  output logic        mt_slot_ready,
  input  logic        mt_slot_claim,
  input  logic        mt_done,
  input  logic        mt_error,
  input  logic        mt_busy,

  // mask generator
  output logic        mg_start,
  output logic        mg_buffer,
  output logic [3:0]  mg_n,
  output logic [9:0]  mg_k,
  output logic        mg_pc3,
  output logic        mg_pc_wm,
  output logic [1:0]  mg_mode,
  output logic [13:0] mg_e_block,
  input  logic        mg_done,
  output logic        mg_abort,
  input  logic        mg_busy,

  // decoder
  input  logic [1:0]  mask_ready,
  output logic [1:0]  mask_release,
  output logic        cw_start,
  output logic [3:0]  cw_n,
  output logic [9:0]  cw_k,
  output logic        cw_crc11,
  output logic        cw_ch_slot,
  output logic        cw_mask_buf,
  output logic        cw_hist_half,
  input  logic        cw_idle,
  input  logic        cw_ch_release,
  input  logic        cw_done,
  input  logic [12:0] cw_cycles,

  // result assembly
  output logic        job_valid,
  output logic        job_failed,
  output logic        job_two_blocks,
  output logic        job_filler,
  output logic [9:0]  job_payload,
  input  logic        job_pop,
  input  logic [1:0]  half_free,
  input  logic        result_busy,

  // status
  output logic        core_busy,
  output logic [12:0] dec_cycles,
  output logic        dec_cycles_valid,
  output logic        uci_reject
);

  localparam int Jobs = 4;

  // parameter derivation
  logic [10:0] uci_a;
  logic [13:0] uci_e;
  logic        params_start;
  logic        params_done;
  logic        p_valid;
  logic        p_two_blocks;
  logic        p_filler;
  logic [9:0]  p_payload;
  logic [9:0]  p_k;
  logic [13:0] p_e_block;
  logic [3:0]  p_n;
  logic [1:0]  p_mode;
  logic        p_crc11;
  logic        p_pc3;
  logic        p_pc_wm;

  pdec_uci_params u_params (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (params_start),
    .a_in       (uci_a),
    .e_in       (uci_e),
    .done       (params_done),
    .valid      (p_valid),
    .two_blocks (p_two_blocks),
    .filler     (p_filler),
    .payload    (p_payload),
    .k          (p_k),
    .e_block    (p_e_block),
    .n          (p_n),
    .mode       (p_mode),
    .crc11      (p_crc11),
    .pc3        (p_pc3),
    .pc_wm      (p_pc_wm)
  );

  // mask buffers
  typedef enum logic [1:0] {
    BufferFree,
    BufferBuilding,
    BufferBuilt,
    BufferReleased
  } buffer_state_t;

  buffer_state_t buffer_state [1:0];
  logic [1:0]    buffer_abort;
  logic [1:0]    release_due;
  logic          free_buffer;
  logic          buffer_available;

  assign buffer_available = buffer_state[0] == BufferFree || buffer_state[1] == BufferFree;
  assign free_buffer = buffer_state[0] != BufferFree;

  // result jobs, one per UCI in descriptor order
  typedef struct packed {
    logic       failed;
    logic       two_blocks;
    logic       filler;
    logic [9:0] payload;
  } job_t;

  job_t       jobs [Jobs-1:0];
  job_t       job_in;
  logic [1:0] job_write;
  logic [1:0] job_read;
  logic [2:0] job_count;
  logic       job_push;

  assign job_valid = job_count != 3'd0;
  assign job_failed = jobs[job_read].failed;
  assign job_two_blocks = jobs[job_read].two_blocks;
  assign job_filler = jobs[job_read].filler;
  assign job_payload = jobs[job_read].payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
      job_write <= '0;
      job_read <= '0;
    end else begin
      job_count <= job_count + {2'd0, job_push} - {2'd0, job_pop};
      if (job_push) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < Jobs; i++) begin : g_job
    logic job_clk;
    job_t entry;

    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (job_push && job_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      entry <= job_in;
    end

    assign jobs[i] = entry;
  end

  // codewords waiting for the decoder, one entry per matched UCI
  typedef struct packed {
    logic       two_blocks;
    logic [3:0] n;
    logic [9:0] k;
    logic       crc11;
    logic       mask_buf;
    logic       slot0;
    logic       slot1;
  } uci_t;

  uci_t       queue [1:0];
  uci_t       current;
  uci_t       head;
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic queue_clk;
    uci_t entry;

    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (queue_push && queue_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= current;
    end

    assign queue[i] = entry;
  end

  // intake: one UCI from descriptor to the end of its stream
  typedef enum logic [2:0] {
    Idle,
    Derive,
    Wait,
    Match
  } intake_t;

  intake_t    intake;
  logic       uci_valid;
  logic       uci_two_blocks;
  logic [3:0] uci_n;
  logic [9:0] uci_k;
  logic       uci_crc11;
  logic       uci_mask_buf;
  logic       uci_slot0;
  logic       uci_slot1;
  logic [1:0] claims;
  logic [1:0] slot_busy;
  logic       next_slot;
  logic       decode_slot;

  assign mt_slot_id = next_slot;
  assign mt_slot_ready = !slot_busy[next_slot];

  assign current.two_blocks = uci_two_blocks;
  assign current.n = uci_n;
  assign current.k = uci_k;
  assign current.crc11 = uci_crc11;
  assign current.mask_buf = uci_mask_buf;
  assign current.slot0 = uci_slot0;
  assign current.slot1 = uci_slot1;

  always_comb begin
    job_in.failed = !uci_valid || mt_error;
    job_in.two_blocks = current.two_blocks;
    job_in.filler = p_filler;
    job_in.payload = p_payload;
  end

  assign job_push = intake == Match && mt_done;
  assign queue_push = job_push && uci_valid && !mt_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake <= Idle;
      desc_pop <= 1'b0;
      params_start <= 1'b0;
      mt_start <= 1'b0;
      mg_start <= 1'b0;
      uci_reject <= 1'b0;
      uci_valid <= 1'b0;
      claims <= '0;
    end else begin
      desc_pop <= 1'b0;
      params_start <= 1'b0;
      mt_start <= 1'b0;
      mg_start <= 1'b0;
      uci_reject <= 1'b0;
      case (intake)
        Idle: begin
          if (desc_valid && llr_valid && job_count != 3'(Jobs)) begin
            desc_pop <= 1'b1;
            params_start <= 1'b1;
            intake <= Derive;
          end
        end
        Derive: begin
          if (params_done) begin
            uci_valid <= p_valid;
            claims <= '0;
            if (p_valid) begin
              intake <= Wait;
            end else begin
              mt_start <= 1'b1;
              intake <= Match;
            end
          end
        end
        Wait: begin
          if (buffer_available && !mg_busy && !mg_start && queue_count != 2'd2) begin
            mg_start <= 1'b1;
            mg_buffer <= free_buffer;
            uci_mask_buf <= free_buffer;
            mt_start <= 1'b1;
            intake <= Match;
          end
        end
        Match: begin
          if (mt_slot_claim) begin
            claims <= {claims[0], 1'b1};
            if (claims[0]) begin
              uci_slot1 <= next_slot;
            end else begin
              uci_slot0 <= next_slot;
            end
          end
          if (mt_done) begin
            uci_reject <= job_in.failed;
            intake <= Idle;
          end
        end
        default: begin
          intake <= Idle;
        end
      endcase
    end
  end

  // descriptor and unit settings of the UCI in intake
  logic desc_clk;
  logic settings_clk;
  logic settings_load;

  pdec_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (rst || (intake == Idle && desc_valid && llr_valid && job_count != 3'(Jobs))),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    uci_a <= desc_a;
    uci_e <= desc_e;
  end

  assign settings_load = intake == Derive && params_done;

  pdec_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst || settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    uci_two_blocks <= p_two_blocks;
    uci_n <= p_n;
    uci_k <= p_k;
    uci_crc11 <= p_crc11;
    mt_discard <= !p_valid;
    mt_two_blocks <= p_two_blocks;
    mt_e_total <= uci_e;
    mt_e_block <= p_e_block;
    mt_n <= p_n;
    mt_mode <= p_mode;
    mg_n <= p_n;
    mg_k <= p_k;
    mg_pc3 <= p_pc3;
    mg_pc_wm <= p_pc_wm;
    mg_mode <= p_mode;
    mg_e_block <= p_e_block;
  end

  // channel slots: claimed by the matcher, freed when the decoder has read them or the UCI failed
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      next_slot <= 1'b0;
    end else begin
      if (mt_slot_claim) begin
        next_slot <= !next_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (mt_slot_claim && next_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (cw_ch_release && decode_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end else if (job_push && job_in.failed) begin
          if ((claims[0] && current.slot0 == 1'(s)) || (claims[1] && current.slot1 == 1'(s))) begin
            slot_busy[s] <= 1'b0;
          end
        end
      end
    end
  end

  // decoder starts, one codeword at a time in queue order
  logic       block;
  logic [1:0] half_busy;
  logic       next_half;
  logic [1:0] start_guard;
  logic       start_ok;
  logic       last_block;

  assign last_block = block || !head.two_blocks;
  assign start_ok = queue_count != 2'd0 && cw_idle && start_guard == 2'd0
                 && buffer_state[head.mask_buf] == BufferBuilt && mask_ready[head.mask_buf]
                 && !half_busy[next_half];
  assign queue_pop = start_ok && last_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_start <= 1'b0;
      block <= 1'b0;
      half_busy <= '0;
      next_half <= 1'b0;
      start_guard <= '0;
      decode_slot <= 1'b0;
    end else begin
      cw_start <= start_ok;
      start_guard <= start_ok ? 2'd3 : {1'b0, start_guard[1]};
      if (start_ok) begin
        decode_slot <= block ? head.slot1 : head.slot0;
        next_half <= !next_half;
        block <= !last_block;
      end
      for (int h = 0; h < 2; h++) begin
        if (start_ok && next_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end else if (half_free[h]) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  logic codeword_clk;

  pdec_clock_gate u_codeword_gate (
    .clk         (clk),
    .enable      (rst || start_ok),
    .test_enable (scan_en),
    .gated_clk   (codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    cw_n <= head.n;
    cw_k <= head.k;
    cw_crc11 <= head.crc11;
    cw_ch_slot <= block ? head.slot1 : head.slot0;
    cw_mask_buf <= head.mask_buf;
    cw_hist_half <= next_half;
  end

  // mask buffer life: build, decode, release, wait until the store lets it go
  // the release waits for the start guard to expire, so that the decoder has left idle: the store
  // drops mask_ready at once for a buffer that it does not see in use, and the next build would
  // then overwrite the buffer being decoded
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state[0] <= BufferFree;
      buffer_state[1] <= BufferFree;
      buffer_abort <= '0;
      release_due <= '0;
      mask_release <= '0;
    end else begin
      mask_release <= '0;
      for (int b = 0; b < 2; b++) begin
        case (buffer_state[b])
          BufferFree: begin
            buffer_abort[b] <= 1'b0;
            if (mg_start && mg_buffer == 1'(b)) begin
              buffer_state[b] <= BufferBuilding;
            end
          end
          BufferBuilding: begin
            if (mg_done) begin
              buffer_state[b] <= BufferBuilt;
            end
          end
          BufferBuilt: begin
            if (queue_pop && head.mask_buf == 1'(b)) begin
              release_due[b] <= 1'b1;
            end
            if (buffer_abort[b] || (release_due[b] && start_guard == 2'd0)) begin
              mask_release[b] <= 1'b1;
              release_due[b] <= 1'b0;
              buffer_state[b] <= BufferReleased;
            end
          end
          default: begin
            if (!mask_release[b] && !mask_ready[b]) begin
              buffer_state[b] <= BufferFree;
            end
          end
        endcase
        if (job_push && uci_valid && mt_error && current.mask_buf == 1'(b)) begin
          buffer_abort[b] <= 1'b1;
        end
      end
    end
  end

  // a build for a UCI that has failed need not finish
  assign mg_abort = buffer_state[mg_buffer] == BufferBuilding && buffer_abort[mg_buffer];

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_cycles <= '0;
      dec_cycles_valid <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      dec_cycles_valid <= cw_done;
      if (cw_done) begin
        dec_cycles <= cw_cycles;
      end
      core_busy <= intake != Idle || desc_pop || queue_count != 2'd0 || !cw_idle || cw_start
                || start_guard != 2'd0 || job_count != 3'd0 || result_busy || mg_busy || mt_busy;
    end
  end

endmodule
