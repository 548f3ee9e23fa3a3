// Bench model of the decoder partition for the top-level unit tests. It frames streams back to
// back, reads four table words per UCI and returns results that depend on the descriptor, the stream and the table,
// so that the bench can tell which stream and which table each result came from.
module pdec_core (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out,
  input  logic        desc_valid,
  input  logic [10:0] desc_a,
  input  logic [13:0] desc_e,
  output logic        desc_pop,
  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic        llr_first,
  input  logic        llr_last,
  output logic        llr_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        res_crc_ok,
  input  logic        res_ready,
  output logic        tbl_lock,
  input  logic        tbl_grant,
  output logic        tbl_rd_en,
  output logic [7:0]  tbl_rd_addr,
  input  logic [63:0] tbl_rd_data,
  output logic        core_busy,
  output logic [12:0] dec_cycles,
  output logic        dec_cycles_valid,
  output logic        uci_reject
);

  // bench controls
  logic        garbage = 1'b0;
  logic [3:0]  stall_mask = 4'd0;
  logic        hold_ready = 1'b0;
  int          decode_time = 40;
  int          frame_errors = 0;

  // descriptor seen by each stream start, as {e, a}
  logic [24:0] paired [$];

  typedef enum logic [1:0] {TABLE, DECODE, RESULT, WAIT} state_t;

  typedef struct {
    logic [10:0] a;
    logic [13:0] e;
    logic [12:0] beats;
    logic        bad;
    logic [31:0] sum;
  } uci_t;

  // front end: frames streams back to back, one pending UCI at most
  logic        in_stream;
  logic        last_was_start;
  uci_t        cur;
  uci_t        pend [$];

  // back end: table, decode, result
  state_t      state;
  uci_t        job;
  logic [31:0] sig;
  logic [2:0]  issued;
  logic [2:0]  received;
  logic        rd_q1;
  logic        rd_q2;
  int          wait_count;
  logic [5:0]  beat;
  logic [5:0]  nbeats;
  logic [3:0]  tick;
  logic        ready_q;
  logic        pop_q;
  logic        lock_q;
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        busy_q;
  logic [12:0] cycles_q;
  logic        cycles_valid_q;
  logic        reject_q;
  logic        rv_q;
  logic [31:0] rd_q;
  logic        rl_q;
  logic        rc_q;

  function automatic logic [31:0] fold(input logic [31:0] acc, input logic [47:0] d);
    return {acc[30:0], acc[31]} ^ d[31:0] ^ {16'd0, d[47:32]};
  endfunction

  function automatic logic range_bad(input logic [10:0] aa, input logic [13:0] ee);
    return (aa < 11'd12) || (aa > 11'd1066) || (ee < 14'd1) || (ee > 14'd8192);
  endfunction

  function automatic logic length_bad(input logic [12:0] n, input logic [13:0] ee);
    return ({n, 3'd0} < {2'd0, ee}) || ({n, 3'd0} >= {2'd0, ee} + 16'd8);
  endfunction

  wire take = llr_valid && llr_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_stream      <= 1'b0;
      last_was_start <= 1'b0;
      pend.delete();
      state          <= WAIT;
      tick           <= 4'd0;
      ready_q        <= 1'b0;
      pop_q          <= 1'b0;
      lock_q         <= 1'b0;
      rd_en_q        <= 1'b0;
      rd_addr_q      <= 8'd0;
      busy_q         <= 1'b0;
      cycles_q       <= 13'd0;
      cycles_valid_q <= 1'b0;
      reject_q       <= 1'b0;
      rv_q           <= 1'b0;
      rd_q           <= 32'd0;
      rl_q           <= 1'b0;
      rc_q           <= 1'b0;
      rd_q1          <= 1'b0;
      rd_q2          <= 1'b0;
      issued         <= 3'd0;
      received       <= 3'd0;
    end else begin
      uci_t u;
      logic start_now;
      logic done_now;
      tick           <= tick + 4'd1;
      pop_q          <= 1'b0;
      cycles_valid_q <= 1'b0;
      reject_q       <= 1'b0;
      rd_q1          <= rd_en_q && tbl_grant;
      rd_q2          <= rd_q1;

      // front end
      u         = cur;
      start_now = take && !in_stream;
      done_now  = take && llr_last;
      if (start_now) begin
        if (!desc_valid) begin
          frame_errors <= frame_errors + 1;
        end
        pop_q   <= 1'b1;
        paired.push_back({desc_e, desc_a});
        u.a     = desc_a;
        u.e     = desc_e;
        u.beats = 13'd1;
        u.bad   = range_bad(desc_a, desc_e) || !llr_first;
        u.sum   = fold(32'd0, llr_data);
      end else if (take) begin
        u.beats = u.beats + 13'd1;
        u.sum   = fold(u.sum, llr_data);
        if (llr_first) begin
          u.bad = 1'b1;
        end
      end
      if (done_now) begin
        u.bad = u.bad || length_bad(u.beats, u.e);
        pend.push_back(u);
      end
      cur            <= u;
      in_stream      <= (in_stream || take) && !done_now;
      last_was_start <= start_now;
      // the descriptor behind a popped one is presented two cycles after the first beat
      ready_q <= (pend.size() + (done_now ? 1 : 0) < 2) && !(start_now && done_now)
              && ((stall_mask & tick) == 4'd0) && !hold_ready;

      // back end
      case (state)
        WAIT: begin
          if (pend.size() != 0) begin
            job   <= pend.pop_front();
            state <= TABLE;
          end
        end
        TABLE: begin
          lock_q <= 1'b1;
          if (tbl_grant && issued != 3'd4) begin
            rd_en_q   <= 1'b1;
            rd_addr_q <= job.a[7:0] + {6'd0, issued[1:0]};
            issued    <= issued + 3'd1;
          end else begin
            rd_en_q <= 1'b0;
          end
          if (rd_q2) begin
            sig      <= (received == 3'd0 ? 32'd0 : sig) ^ tbl_rd_data[31:0] ^ {tbl_rd_data[62:32], tbl_rd_data[63]};
            received <= received + 3'd1;
          end
          if (received == 3'd4) begin
            lock_q     <= 1'b0;
            issued     <= 3'd0;
            received   <= 3'd0;
            wait_count <= decode_time;
            state      <= DECODE;
          end
        end
        DECODE: begin
          wait_count <= wait_count - 1;
          if (wait_count == 0) begin
            beat <= 6'd0;
            if (job.bad) begin
              nbeats   <= 6'd1;
              reject_q <= 1'b1;
            end else begin
              nbeats         <= 6'((job.a + 11'd31) >> 5);
              cycles_q       <= 13'(job.a) + 13'(job.e);
              cycles_valid_q <= 1'b1;
            end
            state <= RESULT;
          end
        end
        default: begin
          if (!rv_q || res_ready) begin
            if (beat == nbeats) begin
              rv_q  <= 1'b0;
              state <= WAIT;
            end else begin
              rv_q <= 1'b1;
              rd_q <= job.bad ? 32'd0 : (job.sum ^ sig ^ {beat[4:0], 16'd0, job.a});
              rl_q <= beat == nbeats - 6'd1;
              rc_q <= !job.bad && (beat == nbeats - 6'd1);
              beat <= beat + 6'd1;
            end
          end
        end
      endcase
      busy_q <= in_stream || take || (pend.size() != 0) || (state != WAIT) || rv_q;
    end
  end

  assign scan_out         = garbage ? '1 : (scan_mode ? scan_in : 14'd0);
  assign desc_pop         = garbage ? 1'b1 : pop_q;
  assign llr_ready        = garbage ? 1'b1 : ready_q;
  assign res_valid        = garbage ? 1'b1 : rv_q;
  assign res_data         = garbage ? '1 : rd_q;
  assign res_last         = garbage ? 1'b1 : rl_q;
  assign res_crc_ok       = garbage ? 1'b1 : rc_q;
  assign tbl_lock         = garbage ? 1'b1 : lock_q;
  assign tbl_rd_en        = garbage ? 1'b1 : rd_en_q;
  assign tbl_rd_addr      = garbage ? '1 : rd_addr_q;
  assign core_busy        = garbage ? 1'b1 : busy_q;
  assign dec_cycles       = garbage ? '1 : cycles_q;
  assign dec_cycles_valid = garbage ? 1'b1 : cycles_valid_q;
  assign uci_reject       = garbage ? 1'b1 : reject_q;


endmodule
