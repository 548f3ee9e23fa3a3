`timescale 1ns / 1ps

module tb_core_abort;

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #5 clk = ~clk;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;
  logic        desc_valid;
  logic [10:0] desc_a;
  logic [13:0] desc_e;
  logic        desc_pop;
  logic        llr_valid;
  logic [47:0] llr_data;
  logic        llr_first;
  logic        llr_last;
  logic        llr_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_crc_ok;
  logic        res_ready = 1'b1;
  logic        tbl_lock;
  logic        tbl_grant;
  logic        tbl_rd_en;
  logic [7:0]  tbl_rd_addr;
  logic [63:0] tbl_rd_data;
  logic        core_busy;
  logic [12:0] dec_cycles;
  logic        dec_cycles_valid;
  logic        uci_reject;

  pdec_core dut (.*);

  // with the grant held the build gives up before the failed beat leaves, and core_busy falls one cycle
  // after the beat is taken. the bound leaves room for the status path and is still far short of the
  // thousands of cycles that a software table load takes.
  localparam int BusyBound = 32;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // vectors: the first word of every file is its entry count
  logic [31:0] table_half [513];
  logic [31:0] descs [16];
  logic [49:0] beats [256];
  logic [33:0] results [64];
  logic [15:0] cycles [16];

  // reliability table, granted only once the bench opens it
  logic        table_open = 1'b0;
  logic [63:0] table_stage;
  int          stray_reads = 0;

  always @(posedge clk) begin
    table_stage <= {table_half[2 * tbl_rd_addr + 2], table_half[2 * tbl_rd_addr + 1]};
    tbl_rd_data <= table_stage;
    tbl_grant <= #1 tbl_lock && table_open;
    if (!core_rst && tbl_rd_en && !tbl_grant) begin
      stray_reads++;
    end
  end

  // descriptor queue and ingress, released by the bench one UCI at a time
  int desc_index = 1;
  int desc_limit = 0;
  int beat_index = 1;
  int beat_limit = 0;

  always @(posedge clk) begin
    if (desc_pop) begin
      desc_index <= desc_index + 1;
    end
    if (llr_valid && llr_ready) begin
      beat_index <= beat_index + 1;
    end
  end

  assign desc_valid = !core_rst && desc_index <= desc_limit;
  assign desc_a = descs[desc_index][10:0];
  assign desc_e = descs[desc_index][29:16];

  always @(posedge clk) begin
    if (core_rst) begin
      llr_valid <= #1 1'b0;
    end else if (!(llr_valid && !llr_ready)) begin
      llr_valid <= #1 (beat_index + int'(llr_valid && llr_ready)) <= beat_limit;
    end
  end

  assign llr_data = beats[beat_index][47:0];
  assign llr_last = beats[beat_index][48];
  assign llr_first = beats[beat_index][49];

  // results
  int result_index = 1;
  int cycle_index = 1;
  int rejects = 0;
  int mismatches = 0;
  int taken_cycle = 0;

  always @(posedge clk) begin
    if (!core_rst && res_valid && res_ready) begin
      if (result_index > int'(results[0])) begin
        $display("unexpected result beat %h", res_data);
        mismatches++;
      end else if ({res_crc_ok, res_last, res_data} !== results[result_index]) begin
        $display("result beat %0d: data %h last %0d crc_ok %0d, expected data %h last %0d crc_ok %0d",
                 result_index, res_data, res_last, res_crc_ok, results[result_index][31:0],
                 results[result_index][32], results[result_index][33]);
        mismatches++;
      end
      result_index <= result_index + 1;
      taken_cycle <= cycle;
    end
    if (!core_rst && dec_cycles_valid) begin
      if (cycle_index > int'(cycles[0]) || {3'd0, dec_cycles} !== cycles[cycle_index]) begin
        $display("codeword %0d: %0d decoder cycles, expected %0d", cycle_index, dec_cycles,
                 cycles[cycle_index]);
        mismatches++;
      end
      cycle_index <= cycle_index + 1;
    end
    if (!core_rst && uci_reject) begin
      rejects++;
    end
    if (!core_rst && res_valid && !core_busy) begin
      $display("core_busy 0 with result beat %0d still in the partition", result_index);
      mismatches++;
    end
  end

  task automatic wait_results(input int count, input int limit);
    int start;
    start = cycle;
    while (result_index <= count && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  task automatic score(input string name, input int bad);
    $display("%s: %s", name, bad == 0 ? "pass" : "FAIL");
    if (bad == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    string prefix;
    string table_path;
    int first_beats;
    int lag;
    int bad;
    if (!$value$plusargs("vectors=%s", prefix) || !$value$plusargs("table=%s", table_path)) begin
      $display("usage: +vectors=<prefix> +table=<table.hex>");
      $display("tb_core_abort: 0 passed, 1 failed");
      $finish;
    end
    table_half[0] = '0;
    $readmemh(table_path, table_half, 1);
    $readmemh({prefix, "_desc.hex"}, descs);
    $readmemh({prefix, "_llr.hex"}, beats);
    $readmemh({prefix, "_res.hex"}, results);
    $readmemh({prefix, "_cyc.hex"}, cycles);
    first_beats = 1;
    while (!beats[first_beats][48]) begin
      first_beats++;
    end

    repeat (5) @(posedge clk);
    core_rst <= #1 1'b0;

    // first UCI ends early with the table never granted
    bad = 0;
    desc_limit = 1;
    beat_limit = first_beats;
    wait_results(1, 5000);
    if (result_index <= 1) begin
      $display("failed UCI: no result beat, %0d of %0d stream beats taken", beat_index - 1, first_beats);
      bad++;
    end else begin
      lag = 0;
      while (core_busy && lag <= BusyBound) begin
        @(negedge clk);
        lag = cycle - 1 - taken_cycle;
      end
      if (core_busy) begin
        $display("failed UCI: core_busy still 1 %0d cycles after its result beat, tbl_lock %0d", lag, tbl_lock);
        bad++;
      end else begin
        $display("failed UCI: result beat taken at edge %0d, core_busy 0 from edge %0d", taken_cycle,
                 taken_cycle + lag);
      end
      if (tbl_lock) begin
        $display("failed UCI: tbl_lock still requested");
        bad++;
      end

      // nothing may wake up while the table stays held
      repeat (500) begin
        @(negedge clk);
        if (!bad && (core_busy || tbl_lock)) begin
          $display("failed UCI: core_busy %0d tbl_lock %0d at cycle %0d", core_busy, tbl_lock, cycle);
          bad++;
        end
      end
    end
    if (rejects != 1 || cycle_index != 1) begin
      $display("failed UCI: %0d rejects, %0d codewords", rejects, cycle_index - 1);
      bad++;
    end
    if (mismatches != 0 || stray_reads != 0) begin
      bad++;
    end
    score("failed UCI with the table held", bad);

    // table granted, the next UCI decodes
    bad = 0;
    mismatches = 0;
    table_open = 1'b1;
    desc_limit = int'(descs[0]);
    beat_limit = int'(beats[0]);
    wait_results(int'(results[0]), 20000);
    repeat (BusyBound) @(negedge clk);
    if (result_index <= int'(results[0])) begin
      $display("decoded UCI: %0d of %0d result beats, %0d of %0d stream beats taken",
               result_index - 1, results[0], beat_index - 1, beats[0]);
      bad++;
    end
    if (cycle_index <= int'(cycles[0]) || rejects != 1) begin
      $display("decoded UCI: %0d of %0d codewords, %0d rejects", cycle_index - 1, cycles[0], rejects);
      bad++;
    end
    if (core_busy || tbl_lock) begin
      $display("decoded UCI: core_busy %0d tbl_lock %0d at the end", core_busy, tbl_lock);
      bad++;
    end
    if (mismatches != 0 || stray_reads != 0) begin
      bad++;
    end
    score("decoded UCI after the table opens", bad);

    if (stray_reads != 0) begin
      $display("%0d table reads without the grant", stray_reads);
    end
    $display("tb_core_abort: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
