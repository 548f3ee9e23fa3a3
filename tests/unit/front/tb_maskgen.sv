`timescale 1ns / 1ps

module tb_maskgen;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic        start;
  logic        buffer;
  logic [3:0]  n;
  logic [9:0]  k;
  logic        pc3;
  logic        pc_wm;
  logic [1:0]  mode;
  logic [13:0] e_block;
  logic        abort = 1'b0;
  logic        busy;
  logic        done;
  logic        tbl_lock;
  logic        tbl_grant;
  logic        tbl_rd_en;
  logic [7:0]  tbl_rd_addr;
  logic [63:0] tbl_rd_data;
  logic        mask_clear;
  logic        mask_wr_buf;
  logic        mask_wr_en;
  logic [9:0]  mask_wr_pos;
  logic        mask_wr_pc;
  logic        mask_done;

  pdec_maskgen dut (.*);

  int stress;
  int verbose;
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic [63:0] table_words [256];
  logic [63:0] table_stage;

  always @(posedge clk) cycle <= cycle + 1;

  // table with a read latency of two cycles
  always @(posedge clk) begin
    if (tbl_rd_en) begin
      if (!tbl_lock || !tbl_grant) begin
        $display("table read without the lock");
        failed++;
      end
      table_stage <= table_words[tbl_rd_addr];
    end else begin
      table_stage <= {$urandom, $urandom};
    end
    tbl_rd_data <= table_stage;
  end

  always @(negedge clk) begin
    if (!tbl_lock) begin
      tbl_grant <= 1'b0;
    end else if (stress == 0 || ($urandom % 8) == 0) begin
      tbl_grant <= 1'b1;
    end
  end

  // mask store: 0 frozen, 1 information, 2 parity check
  int store [2][1024];
  int writes;
  int rewrites;
  logic cleared [2];

  always @(posedge clk) begin
    if (mask_clear) begin
      for (int i = 0; i < 1024; i++) begin
        store[mask_wr_buf][i] = 0;
      end
      cleared[mask_wr_buf] = 1'b1;
    end
    if (mask_wr_en) begin
      if (store[mask_wr_buf][mask_wr_pos] != 0) begin
        rewrites++;
      end
      store[mask_wr_buf][mask_wr_pos] = mask_wr_pc ? 2 : 1;
      writes++;
    end
  end

  int fd;
  int r;
  int A, E, valid, C, filler, K, Er, nn, mode_code, crc11, npc3, wm, info_count, pc_count;
  int expect_kind [1024];
  int total_cycles;
  int longest;
  int longest_case;

  task automatic run_case(input int index, input logic target);
    int bad;
    int position;
    int begin_cycle;
    r = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                A, E, valid, C, filler, K, Er, nn, mode_code, crc11, npc3, wm, info_count, pc_count);
    for (int i = 0; i < 1024; i++) begin
      expect_kind[i] = 0;
    end
    for (int i = 0; i < info_count; i++) begin
      r = $fscanf(fd, "%d", position);
      expect_kind[position] = 1;
    end
    for (int i = 0; i < pc_count; i++) begin
      r = $fscanf(fd, "%d", position);
      expect_kind[position] = 2;
    end

    // leave stale marks in the target buffer to check the clear
    for (int i = 0; i < 1024; i++) begin
      store[target][i] = (i % 3);
    end
    cleared[target] = 1'b0;
    writes = 0;
    rewrites = 0;

    @(negedge clk);
    start <= 1'b1;
    buffer <= target;
    n <= 4'(nn);
    k <= 10'(K);
    pc3 <= npc3 != 0;
    pc_wm <= wm != 0;
    mode <= 2'(mode_code);
    e_block <= 14'(Er);
    @(negedge clk);
    start <= 1'b0;
    begin_cycle = cycle;
    while (!mask_done) begin
      @(negedge clk);
    end
    total_cycles += cycle - begin_cycle;
    if (verbose != 0) begin
      $display("mask A=%0d E=%0d N=%0d K=%0d: %0d cycles", A, E, 1 << nn, K, cycle - begin_cycle);
    end
    if (cycle - begin_cycle > longest) begin
      longest = cycle - begin_cycle;
      longest_case = index;
    end
    while (!done) begin
      @(negedge clk);
    end
    @(negedge clk);

    bad = 0;
    if (!cleared[target]) begin
      $display("case %0d: buffer not cleared", index);
      bad++;
    end
    if (rewrites != 0 || writes != K + 3 * npc3) begin
      $display("case %0d: %0d writes (%0d repeated), expected %0d", index, writes, rewrites, K + 3 * npc3);
      bad++;
    end
    for (int i = 0; i < 1024; i++) begin
      if (store[target][i] != expect_kind[i]) begin
        if (bad < 4) begin
          $display("case %0d A=%0d E=%0d N=%0d: position %0d kind %0d, expected %0d",
                   index, A, E, 1 << nn, i, store[target][i], expect_kind[i]);
        end
        bad++;
      end
    end
    if (bad == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    string path;
    string table_path;
    int count;
    if (!$value$plusargs("stress=%d", stress)) begin
      stress = 0;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "mask.txt";
    end
    if (!$value$plusargs("table=%s", table_path)) begin
      table_path = "table.hex";
    end
    $readmemh(table_path, table_words);
    start = 1'b0;
    tbl_grant = 1'b0;
    total_cycles = 0;
    longest = 0;
    longest_case = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    r = $fscanf(fd, "%d", count);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < count; i++) begin
      run_case(i, 1'(i));
    end
    $display("maskgen stress=%0d: %0d masks, %0d cycles in all, longest %0d (case %0d)",
             stress, count, total_cycles, longest, longest_case);
    $display("maskgen stress=%0d: %0d passed, %0d failed", stress, passed, failed);
    $finish;
  end

endmodule
