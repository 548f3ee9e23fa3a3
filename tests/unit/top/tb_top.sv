`timescale 1ps / 1ps

module tb_top;

  localparam int CLK_HALF  = 588;
  localparam int HCLK_HALF = 1250;
  localparam int DRIVE     = 100;

  localparam logic [11:0] ID_ADDR      = 12'h000;
  localparam logic [11:0] STATUS_ADDR  = 12'h004;
  localparam logic [11:0] DESC_ADDR    = 12'h008;
  localparam logic [11:0] CTRL_ADDR    = 12'h00C;
  localparam logic [11:0] CYCLES_ADDR  = 12'h010;
  localparam logic [11:0] REJECTS_ADDR = 12'h014;
  localparam logic [11:0] TABLE_ADDR   = 12'h400;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_llr = 48'd0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        pwr_req = 1'b0;
  logic        pwr_good = 1'b0;
  logic        pwr_ack;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_crc_ok;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  dory_pdec dut (
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_llr        (in_llr),
    .in_first      (in_first),
    .in_last       (in_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .pwr_req       (pwr_req),
    .pwr_good      (pwr_good),
    .pwr_ack       (pwr_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_crc_ok    (res_crc_ok)
  );

  // checks
  int passed = 0;
  int failed = 0;
  string group = "";

  task automatic check(input string name, input logic ok);
    if ($test$plusargs("list")) begin
      $display("CHECK %s: %s", group, name);
    end
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", group, name);
    end
  endtask

  // bus master
  logic [31:0] xfer_rdata;
  logic        xfer_err;
  int          xfer_waits;
  int          xfer_err_waits;

  // called at hclk posedge + DRIVE; the address phase ends at the next edge
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size = 3'd2);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    ahb_hwdata     = write ? wdata : 32'hDEAD_BEEF;
    xfer_waits     = 0;
    xfer_err_waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        xfer_rdata = ahb_hrdata;
        xfer_err   = ahb_hresp;
        break;
      end
      xfer_waits++;
      if (ahb_hresp) begin
        xfer_err_waits++;
      end
      if (xfer_waits > 5000) begin
        xfer_rdata = 32'hFFFF_FFFF;
        xfer_err   = 1'bx;
        break;
      end
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    ahb(1'b1, addr, wdata);
  endtask

  task automatic ahb_read(input logic [11:0] addr);
    ahb(1'b0, addr, 32'd0);
  endtask

  task automatic expect_error(input string name);
    check({name, " gives ERROR"}, xfer_err);
    check({name, " ERROR takes two cycles"}, (xfer_waits == 1) && (xfer_err_waits == 1));
  endtask

  // transfers to one address with no idle cycle between them, write i carrying burst_wdata[i]
  logic [31:0] burst_wdata [$];
  logic [31:0] burst_rdata [$];
  logic        burst_err [$];
  int          burst_waits [$];
  int          burst_err_waits [$];

  task automatic ahb_back_to_back(input logic write, input logic [11:0] addr, input int count);
    burst_rdata.delete();
    burst_err.delete();
    burst_waits.delete();
    burst_err_waits.delete();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    for (int i = 0; i < count; i++) begin
      int waits = 0;
      int err_waits = 0;
      @(posedge hclk);
      #(DRIVE);
      ahb_hwdata = write ? burst_wdata[i] : 32'hDEAD_BEEF;
      if (i == count - 1) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
      forever begin
        @(negedge hclk);
        if (ahb_hreadyout || waits > 5000) begin
          break;
        end
        waits++;
        if (ahb_hresp) begin
          err_waits++;
        end
      end
      burst_rdata.push_back(ahb_hrdata);
      burst_err.push_back(ahb_hresp);
      burst_waits.push_back(waits);
      burst_err_waits.push_back(err_waits);
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic hwait(input int n);
    repeat (n) @(posedge hclk);
    #(DRIVE);
  endtask

  // table image kept by the bench
  logic [63:0] table_image [256];
  int          table_waits_min = 1000;
  int          table_waits_max = 0;

  task automatic table_write(input int index, input logic [31:0] value);
    ahb_write(TABLE_ADDR + 12'(index * 4), value);
    if (!xfer_err) begin
      if (index[0]) begin
        table_image[index / 2][63:32] = value & 32'h03FF_03FF;
      end else begin
        table_image[index / 2][31:0] = value & 32'h03FF_03FF;
      end
      table_waits_min = xfer_waits < table_waits_min ? xfer_waits : table_waits_min;
      table_waits_max = xfer_waits > table_waits_max ? xfer_waits : table_waits_max;
    end
  endtask

  task automatic load_table(input int seed);
    ahb_write(CTRL_ADDR, 32'd1);
    for (int i = 0; i < 512; i++) begin
      table_write(i, 32'($urandom(seed + i)));
    end
    ahb_write(CTRL_ADDR, 32'd2);
  endtask

  // ingress source
  typedef struct {
    logic [47:0] data;
    logic        first;
    logic        last;
  } beat_t;

  beat_t source [$];
  int    beats_taken = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(source.pop_front());
      beats_taken <= beats_taken + 1;
    end
    #(DRIVE);
    if (source.size() != 0) begin
      in_valid = 1'b1;
      in_llr   = source[0].data;
      in_first = source[0].first;
      in_last  = source[0].last;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last  = 1'b0;
    end
  end

  // a stream of n beats, returning its signature as the core model folds it
  function automatic logic [31:0] fold(input logic [31:0] acc, input logic [47:0] d);
    return {acc[30:0], acc[31]} ^ d[31:0] ^ {16'd0, d[47:32]};
  endfunction

  function automatic logic [31:0] add_stream(input int beats, input int seed,
                                             input logic first_ok = 1'b1,
                                             input int first_at = -1,
                                             input logic close = 1'b1);
    logic [31:0] sum = 32'd0;
    for (int b = 0; b < beats; b++) begin
      beat_t x;
      x.data  = {16'($urandom(seed * 977 + b)), 32'($urandom(seed * 131 + b))};
      x.first = (b == 0) ? first_ok : (b == first_at);
      x.last  = close && (b == beats - 1);
      sum     = fold(sum, x.data);
      source.push_back(x);
    end
    return sum;
  endfunction

  // expected results
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic        crc_ok;
  } result_t;

  result_t expected [$];
  result_t received [$];

  function automatic logic [31:0] table_signature(input logic [10:0] a);
    logic [31:0] sig = 32'd0;
    for (int k = 0; k < 4; k++) begin
      logic [63:0] w = table_image[8'(a[7:0] + 8'(k))];
      sig = sig ^ w[31:0] ^ {w[62:32], w[63]};
    end
    return sig;
  endfunction

  task automatic expect_uci(input logic [10:0] a, input logic [31:0] sum, input logic bad);
    result_t r;
    if (bad) begin
      r.data   = 32'd0;
      r.last   = 1'b1;
      r.crc_ok = 1'b0;
      expected.push_back(r);
    end else begin
      int n = (int'(a) + 31) / 32;
      for (int b = 0; b < n; b++) begin
        r.data   = sum ^ table_signature(a) ^ {5'(b), 16'd0, a};
        r.last   = b == n - 1;
        r.crc_ok = b == n - 1;
        expected.push_back(r);
      end
    end
  endtask

  // result sink
  logic [3:0] res_stall_mask = 4'd0;
  logic       res_hold = 1'b0;
  int         res_tick = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      result_t r;
      r.data   = res_data;
      r.last   = res_last;
      r.crc_ok = res_crc_ok;
      received.push_back(r);
    end
    res_tick <= res_tick + 1;
    #(DRIVE);
    res_ready = !res_hold && ((4'(res_tick) & res_stall_mask) == 4'd0);
  end

  task automatic wait_results(input int limit = 20000);
    int n = 0;
    while ((received.size() < expected.size()) && (n < limit)) begin
      @(posedge clk);
      n++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic compare_results(input string name);
    logic ok = received.size() == expected.size();
    for (int i = 0; i < expected.size() && i < received.size(); i++) begin
      if ((received[i].data !== expected[i].data) || (received[i].last !== expected[i].last)
          || (received[i].crc_ok !== expected[i].crc_ok)) begin
        ok = 1'b0;
      end
    end
    check(name, ok);
    if (!ok) begin
      $display("  expected %0d beats, received %0d", expected.size(), received.size());
    end
    expected.delete();
    received.delete();
  endtask

  // resets and power
  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  task automatic wait_clk_side(output int busy_cycles);
    busy_cycles = 0;
    @(posedge hclk);
    #(DRIVE);
    while (dut.clk_busy_h !== 1'b1 && busy_cycles < 50) begin
      hwait(1);
      busy_cycles++;
    end
    busy_cycles = 0;
    while (dut.clk_busy_h !== 1'b0) begin
      hwait(1);
      busy_cycles++;
    end
  endtask

  task automatic power_on();
    pwr_req  = 1'b1;
    pwr_good = 1'b1;
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_read(STATUS_ADDR);
    value = xfer_rdata;
  endtask

  task automatic push_desc(input logic [10:0] a, input logic [13:0] e);
    ahb_write(DESC_ADDR, {2'd0, e, 5'd0, a});
  endtask

  // in_ready only while the partition is powered
  int ready_while_off = 0;

  always @(negedge clk) begin
    if (in_ready === 1'b1 && pwr_ack !== 1'b1) begin
      ready_while_off <= ready_while_off + 1;
    end
  end

  // staged first beat during a drain
  int staged_drains = 0;

  always @(negedge clk) begin
    if (dut.u_queue.drain_c === 1'b1 && dut.u_ingress.port_valid === 1'b1 && dut.u_ingress.port_beat[49] === 1'b1
        && dut.claims === 2'd0 && dut.u_queue.rptr !== dut.u_queue.target) begin
      staged_drains <= staged_drains + 1;
    end
  end

  // descriptors handed to the decoder
  logic [10:0] desc_taken [$];

  always @(negedge clk) begin
    if (dut.u_queue.take === 1'b1) begin
      desc_taken.push_back(dut.u_queue.head_data[10:0]);
    end
  end

  // measurements reported for the interface description
  int rst_busy_cycles = 0;
  int ctrl_waits = 0;
  int first_push_waits = 0;
  longint release_time = 0;

  // tests
  task automatic test_registers();
    logic [31:0] status;
    group = "registers";
    ahb_read(ID_ADDR);
    check("ID value", (xfer_rdata == 32'h5044_4543) && !xfer_err && (xfer_waits == 0));
    read_status(status);
    check("STATUS after reset", status == 32'd0);
    ahb_read(CYCLES_ADDR);
    check("DEC_CYCLES after reset", (xfer_rdata == 32'd0) && !xfer_err);
    ahb_read(REJECTS_ADDR);
    check("REJECTS after reset", (xfer_rdata == 32'd0) && !xfer_err);
  endtask

  task automatic test_errors();
    group = "errors";
    ahb(1'b0, ID_ADDR, 32'd0, 3'd1);
    expect_error("halfword read");
    ahb(1'b0, 12'h001, 32'd0);
    expect_error("misaligned read");
    ahb_read(12'h018);
    expect_error("unmapped 0x018");
    ahb_read(12'h3FC);
    expect_error("unmapped 0x3FC");
    ahb_read(12'hC00);
    expect_error("unmapped 0xC00");
    ahb_write(ID_ADDR, 32'd1);
    expect_error("write ID");
    ahb_write(STATUS_ADDR, 32'd1);
    expect_error("write STATUS");
    ahb_write(CYCLES_ADDR, 32'd1);
    expect_error("write DEC_CYCLES");
    ahb_write(REJECTS_ADDR, 32'd1);
    expect_error("write REJECTS");
    ahb_read(DESC_ADDR);
    expect_error("read DESC");
    ahb_read(CTRL_ADDR);
    expect_error("read TBL_CTRL");
    ahb(1'b1, TABLE_ADDR, 32'd0, 3'd0);
    expect_error("byte write TABLE");
    ahb_read(STATUS_ADDR);
    check("OKAY after errors", !xfer_err && (xfer_waits == 0));
  endtask

  task automatic test_table();
    logic [31:0] status;
    group = "table";
    ahb_write(CTRL_ADDR, 32'd1);
    ctrl_waits = xfer_waits;
    read_status(status);
    check("load_start sets load_active", status[1:0] == 2'b10);
    for (int i = 0; i < 512; i++) begin
      table_write(i, 32'($urandom(i + 7)));
    end
    table_write(5, 32'hFFFF_FFFF);
    ahb_read(TABLE_ADDR + 12'd20);
    check("unused bits read 0", xfer_rdata == 32'h03FF_03FF);
    begin
      logic ok = 1'b1;
      for (int i = 0; i < 512; i += 37) begin
        logic [63:0] w = table_image[i / 2];
        ahb_read(TABLE_ADDR + 12'(i * 4));
        if (xfer_err || (xfer_rdata != (i[0] ? w[63:32] : w[31:0]))) begin
          ok = 1'b0;
        end
      end
      ahb_read(TABLE_ADDR + 12'h7FC);
      if (xfer_rdata != table_image[255][63:32]) begin
        ok = 1'b0;
      end
      check("readback", ok);
    end
    ahb_write(CTRL_ADDR, 32'd2);
    read_status(status);
    check("load_done sets valid", status[1:0] == 2'b01);
    ahb_write(CTRL_ADDR, 32'd2);
    read_status(status);
    check("second load_done keeps valid", status[1:0] == 2'b01);
  endtask

  task automatic test_valid_reset();
    logic [31:0] status;
    int          busy;
    group = "valid flag";
    ahb_write(CTRL_ADDR, 32'd1);
    for (int i = 0; i < 10; i++) begin
      table_write(i, 32'($urandom(i + 99)));
    end
    fork
      pulse_rst_n(3);
      wait_clk_side(busy);
    join
    rst_busy_cycles = busy;
    ahb_write(CTRL_ADDR, 32'd2);
    check("load_done after rst_n", !xfer_err);
    read_status(status);
    check("rst_n in a load leaves valid 0", status[1:0] == 2'b00);

    ahb_write(CTRL_ADDR, 32'd1);
    table_write(3, 32'h1234_5678);
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b0;
    hwait(2);
    hresetn = 1'b1;
    ahb_write(CTRL_ADDR, 32'd2);
    read_status(status);
    check("hresetn in a load leaves valid 0", status[1:0] == 2'b00);

    ahb_write(CTRL_ADDR, 32'd3);
    read_status(status);
    check("start and done in one write", status[1:0] == 2'b01);
  endtask

  task automatic test_reset_errors();
    group = "clk reset errors";
    fork
      pulse_rst_n(40);
      begin
        while (dut.clk_busy_h !== 1'b1) begin
          hwait(1);
        end
        push_desc(11'd20, 14'd8);
        expect_error("DESC during rst_n");
        table_write(0, 32'd1);
        expect_error("TABLE during rst_n");
        ahb_write(CTRL_ADDR, 32'd1);
        expect_error("TBL_CTRL during rst_n");
        ahb_read(STATUS_ADDR);
        check("STATUS read during rst_n", !xfer_err && xfer_rdata[4]);
      end
    join
    while (dut.clk_busy_h !== 1'b0) begin
      hwait(1);
    end
  endtask

  logic [31:0] last_cycles;

  task automatic test_flow();
    logic [31:0] sum;
    logic [31:0] status;
    int          a_list [8] = '{20, 100, 533, 12, 5, 40, 1066, 300};
    int          e_list [8] = '{64, 9, 1087, 1, 16, 24, 8, 972};
    group = "queue and flow";
    for (int i = 0; i < 8; i++) begin
      push_desc(11'(a_list[i]), 14'(e_list[i]));
      check($sformatf("push %0d", i), !xfer_err && (xfer_waits == 0));
    end
    read_status(status);
    check("8 entries and full", (status[11:8] == 4'd8) && status[12]);
    push_desc(11'd20, 14'd8);
    expect_error("ninth push");
    read_status(status);
    check("still 8 entries", status[11:8] == 4'd8);

    dut.u_core.stall_mask = 4'b0101;
    res_stall_mask        = 4'b0011;
    for (int i = 0; i < 8; i++) begin
      int beats = (e_list[i] + 7) / 8;
      if (i == 5) begin
        sum = add_stream(beats - 1, 500 + i);
        expect_uci(11'(a_list[i]), sum, 1'b1);
      end else begin
        sum = add_stream(beats, 500 + i);
        expect_uci(11'(a_list[i]), sum, a_list[i] < 12);
      end
    end
    power_on();
    wait_results();
    compare_results("results in descriptor order");
    hwait(40);
    ahb_read(REJECTS_ADDR);
    check("REJECTS counts two failures", xfer_rdata == 32'd2);
    ahb_read(CYCLES_ADDR);
    check("DEC_CYCLES holds the last codeword", xfer_rdata[12:0] == 13'(300 + 972));
    last_cycles = xfer_rdata;
    read_status(status);
    check("queue empty", status[12:8] == 5'd0);
    dut.u_core.stall_mask = 4'd0;
    res_stall_mask        = 4'd0;

    push_desc(11'd64, 14'd64);
    sum = add_stream(8, 900);
    expect_uci(11'd64, sum, 1'b0);
    wait_results();
    compare_results("single UCI");
    hwait(40);
    ahb_read(CYCLES_ADDR);
    check("DEC_CYCLES bit 31 inverts", (xfer_rdata[31] != last_cycles[31]) && (xfer_rdata[12:0] == 13'd128));

    push_desc(11'd64, 14'd64);
    sum = add_stream(8, 901, 1'b1, 4);
    expect_uci(11'd64, sum, 1'b1);
    push_desc(11'd64, 14'd64);
    sum = add_stream(8, 902, 1'b0);
    expect_uci(11'd64, sum, 1'b1);
    push_desc(11'd64, 14'd64);
    sum = add_stream(8, 903);
    expect_uci(11'd64, sum, 1'b0);
    wait_results();
    compare_results("first flag errors fail their own UCI only");

    for (int i = 0; i < 6; i++) begin
      push_desc(11'(12 + i * 40), 14'(1 + i));
    end
    hwait(10);
    for (int i = 0; i < 6; i++) begin
      sum = add_stream(1, 950 + i);
      expect_uci(11'(12 + i * 40), sum, 1'b0);
    end
    wait_results();
    compare_results("back-to-back single-beat streams");
    check("no pop without a descriptor", dut.u_core.frame_errors == 0);
  endtask

  task automatic test_power();
    int  edge_count;
    logic ok;
    logic [31:0] sum;
    logic [31:0] status;
    group = "power";

    // power-down with a stream in progress
    push_desc(11'd200, 14'd800);
    push_desc(11'd40, 14'd64);
    sum = add_stream(100, 1000);
    expect_uci(11'd200, sum, 1'b0);
    while (source.size() > 90) begin
      @(posedge clk);
    end
    #(DRIVE);
    pwr_req = 1'b0;
    while (dut.u_power.clamp_en !== 1'b1) begin
      @(posedge clk);
      #(DRIVE);
    end
    check("clamps close after the stream", source.size() == 0);
    check("pwr_ack still high at the clamp edge", pwr_ack && !dut.core_rst);
    @(posedge clk);
    #(DRIVE);
    check("reset and pwr_ack one edge after the clamp", !pwr_ack && dut.core_rst);
    wait_results();
    compare_results("stream finished before power-down");
    read_status(status);
    check("unstarted descriptor kept", status[11:8] == 4'd1);

    // power-up with exact edges, and clamps against an unpowered partition
    dut.u_core.garbage = 1'b1;
    sum = add_stream(8, 1001);
    expect_uci(11'd40, sum, 1'b0);
    pwr_good = 1'b0;
    repeat (5) @(posedge clk);
    #(DRIVE);
    pwr_req = 1'b1;
    repeat (5) @(posedge clk);
    check("clamps hold outputs at 0 while off", (dut.u_clamps.clamped == '0) && (scan_out == 16'd0));
    check("no ingress while off", ready_while_off == 0);
    #(DRIVE);
    pwr_good = 1'b1;
    ok = 1'b1;
    for (edge_count = 0; edge_count <= 19; edge_count++) begin
      @(posedge clk);
      #(DRIVE);
      if (edge_count == 16) begin
        dut.u_core.garbage = 1'b0;
      end
      if ((dut.u_power.clamp_en !== (edge_count < 17)) || (dut.core_rst !== (edge_count < 18))
          || (pwr_ack !== (edge_count >= 18)) || (in_ready !== (edge_count >= 18))) begin
        ok = 1'b0;
        $display("  edge %0d clamp %b reset %b ack %b ready %b", edge_count, dut.u_power.clamp_en,
                 dut.core_rst, pwr_ack, in_ready);
      end
      if ((edge_count >= 1) && (edge_count < 16) && (dut.u_clamps.clamped != '0)) begin
        ok = 1'b0;
      end
    end
    check("power-up edges 17 and 18", ok);
    wait_results();
    compare_results("queued descriptor decoded after power-up");

    // loss of pwr_good
    #(DRIVE);
    pwr_good = 1'b0;
    @(posedge clk);
    #(DRIVE);
    check("edge 0 unchanged", pwr_ack && !dut.u_power.clamp_en);
    @(posedge clk);
    #(DRIVE);
    check("edge 1 clamps, resets, lowers ack", !pwr_ack && dut.u_power.clamp_en && dut.core_rst);
    pwr_good = 1'b1;
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic test_scan_clamps();
    group = "scan";
    pwr_req = 1'b0;
    while (pwr_ack !== 1'b0) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    dut.u_core.garbage = 1'b1;
    #(DRIVE);
    check("clamped in functional mode", scan_out == 16'd0);
    scan_mode = 1'b1;
    #(DRIVE);
    check("scan_mode opens the clamps", scan_out == 16'h3FFF);
    scan_mode = 1'b0;
    dut.u_core.garbage = 1'b0;
    #(DRIVE);
    power_on();
    // with the partition on and its clamps open, its scan outputs reach the ports only in scan mode
    force dut.core_scan_out = 14'h3FFF;
    #(DRIVE);
    check("scan outputs at 0 in functional mode with the clamps open",
          !dut.u_power.clamp_en && (scan_out == 16'd0));
    scan_mode = 1'b1;
    #(DRIVE);
    check("scan outputs follow the partition in scan mode with the clamps open", scan_out == 16'h3FFF);
    scan_mode = 1'b0;
    release dut.core_scan_out;
    #(DRIVE);
  endtask

  task automatic test_resync();
    logic [31:0] sum;
    group = "resync after rst_n";
    push_desc(11'd64, 14'd256);
    sum = add_stream(32, 2000);
    while (source.size() > 22) begin
      @(posedge clk);
    end
    pulse_rst_n(4);
    while (dut.clk_busy_h !== 1'b0 || dut.u_reset.clk_reset !== 1'b0) begin
      @(posedge hclk);
    end
    #(DRIVE);
    check("stream held during reset", source.size() > 0);
    load_table(3000);
    push_desc(11'd96, 14'd40);
    sum = add_stream(5, 2001);
    expect_uci(11'd96, sum, 1'b0);
    wait_results();
    compare_results("old stream discarded, new one decoded");
  endtask

  task automatic test_first_after_hresetn();
    logic [31:0] sum;
    logic [31:0] status;
    logic        first_ok;
    group = "first cycle after hresetn";
    for (int i = 0; i < 3; i++) begin
      push_desc(11'd500, 14'd4000);
    end
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b0;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    push_desc(11'd33, 14'd17);
    first_ok = !xfer_err && (xfer_waits == 0);
    read_status(status);
    check("push in the first cycle is accepted and queued", first_ok && (status[12:8] == 5'd1));
    load_table(4000);
    sum = add_stream(3, 4001);
    expect_uci(11'd33, sum, 1'b0);
    wait_results();
    compare_results("pushed descriptor decoded");

    for (int i = 0; i < 8; i++) begin
      push_desc(11'd500, 14'd4000);
    end
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b0;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    push_desc(11'd34, 14'd16);
    first_push_waits = xfer_waits;
    first_ok = xfer_err === 1'b0;
    read_status(status);
    check("push into a full stale queue is accepted and queued", first_ok && (status[12:8] == 5'd1));
    load_table(4100);
    sum = add_stream(2, 4101);
    expect_uci(11'd34, sum, 1'b0);
    wait_results();
    compare_results("descriptor after a full stale queue decoded");
  endtask

  task automatic wait_first_cycle_after_rst_n(output logic ack_dropped);
    ack_dropped = 1'b0;
    pulse_rst_n(3);
    release_time = $time;
    while (dut.clk_busy_h !== 1'b1) begin
      hwait(1);
      ack_dropped = ack_dropped || !pwr_ack;
    end
    while (dut.clk_busy_h !== 1'b0) begin
      hwait(1);
      ack_dropped = ack_dropped || !pwr_ack;
    end
    release_time = ($time - release_time) / (2 * HCLK_HALF);
  endtask

  task automatic test_first_after_rst_n();
    logic [31:0] sum;
    logic [31:0] status;
    logic        first_ok;
    logic        ack_dropped;
    group = "first cycle after rst_n";
    push_desc(11'd500, 14'd4000);
    wait_first_cycle_after_rst_n(ack_dropped);
    push_desc(11'd50, 14'd30);
    first_ok = !xfer_err && (xfer_waits == 0);
    read_status(status);
    check("push in the first cycle is accepted, old queue emptied", first_ok && (status[12:8] == 5'd1));
    repeat (200) @(posedge clk);
    check("power-up restarts after rst_n", ack_dropped && pwr_ack);
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
    load_table(5000);
    sum = add_stream(4, 5001);
    expect_uci(11'd50, sum, 1'b0);
    wait_results();
    compare_results("descriptor pushed after rst_n decoded");

    wait_first_cycle_after_rst_n(ack_dropped);
    table_write(9, 32'h0123_0321);
    first_ok = !xfer_err;
    ahb_read(TABLE_ADDR + 12'd36);
    check("TABLE write in the first cycle", first_ok && !xfer_err && (xfer_rdata == 32'h0123_0321));
    wait_first_cycle_after_rst_n(ack_dropped);
    ahb_write(CTRL_ADDR, 32'd3);
    first_ok = !xfer_err;
    read_status(status);
    check("TBL_CTRL in the first cycle", first_ok && (status[1:0] == 2'b01));
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic test_power_loss();
    logic [31:0] sum;
    logic [31:0] status;
    result_t     r;
    group = "power loss";
    res_hold = 1'b1;
    push_desc(11'd100, 14'd64);
    sum = add_stream(8, 6000);
    push_desc(11'd30, 14'd400);
    void'(add_stream(20, 6001, 1'b1, -1, 1'b0));
    push_desc(11'd60, 14'd24);
    while (source.size() > 20) begin
      @(posedge clk);
    end
    // the first stream's last beat passes the ingress port stage and its buffer before the core holds off
    while (dut.u_core.pend.size() == 0 && dut.u_core.state == 2'd3) begin
      @(posedge clk);
    end
    dut.u_core.hold_ready = 1'b1;
    while (dut.u_result.skid_valid !== 1'b1 || dut.claims == 2'd0) begin
      @(posedge clk);
    end
    #(DRIVE);
    pwr_good = 1'b0;
    dut.u_core.hold_ready = 1'b0;
    repeat (4) @(posedge clk);
    #(DRIVE);
    res_hold = 1'b0;
    source.delete();
    sum = add_stream(10, 6002, 1'b0);
    begin
      logic [31:0] s3;
      s3 = add_stream(3, 6003);
      repeat (50) @(posedge clk);
      check("two beats then a failed closing beat", (received.size() == 3) && !received[0].last
            && !received[1].last && received[2].last && !received[2].crc_ok && (received[2].data == 0));
      received.delete();
      read_status(status);
      check("unclaimed descriptor kept", status[11:8] == 4'd1);
      pwr_good = 1'b1;
      expect_uci(11'd60, s3, 1'b0);
      wait_results();
      compare_results("stream after power loss resynchronized");
    end
  endtask


  task automatic test_hresetn_traffic();
    logic [31:0] sum;
    logic [31:0] status;
    group = "hresetn in traffic";
    push_desc(11'd64, 14'd400);
    push_desc(11'd500, 14'd4000);
    push_desc(11'd500, 14'd4000);
    sum = add_stream(50, 7000);
    for (int n = 0; (n < 5000) && (source.size() > 40); n++) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
    fork
      ahb_write(TABLE_ADDR + 12'h010, 32'h0155_0233);
      begin
        hwait(2);
        hresetn = 1'b0;
        hwait(1);
        hresetn = 1'b1;
      end
    join
    table_image[2][31:0] = 32'h0155_0233;
    ahb_read(TABLE_ADDR + 12'h010);
    check("cut TABLE write still lands", !xfer_err && (xfer_rdata == 32'h0155_0233));
    read_status(status);
    check("queue emptied and valid cleared", (status[12:8] == 5'd0) && (status[1:0] == 2'b00));
    load_table(7100);
    expect_uci(11'd64, sum, 1'b0);
    push_desc(11'd40, 14'd16);
    sum = add_stream(2, 7001);
    expect_uci(11'd40, sum, 1'b0);
    wait_results();
    compare_results("started UCI and new UCI decoded, others dropped");
  endtask

  task automatic test_full_rate();
    logic [31:0] sum;
    int          base;
    int          cycles = 0;
    int          beats = 0;
    group = "full rate";
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
    dut.u_core.stall_mask = 4'd0;
    res_stall_mask        = 4'd0;
    push_desc(11'd64, 14'd4000);
    push_desc(11'd100, 14'd800);
    base = beats_taken;
    sum = add_stream(500, 8000);
    expect_uci(11'd64, sum, 1'b0);
    sum = add_stream(100, 8001);
    expect_uci(11'd100, sum, 1'b0);

    // window over beats 100 to 399 of the first stream
    for (int n = 0; (n < 5000) && (beats_taken - base < 100); n++) begin
      @(negedge clk);
    end
    for (cycles = 0; cycles < 300; cycles++) begin
      @(negedge clk);
      if (in_valid && in_ready) begin
        beats++;
      end
    end
    check("one beat every cycle in a long stream", (beats == cycles) && (beats_taken - base < 500));
    if (beats != cycles) begin
      $display("  %0d beats in %0d cycles", beats, cycles);
    end
    wait_results();
    compare_results("full-rate streams decoded");
  endtask

  task automatic test_staged_hresetn();
    logic [31:0] sum;
    logic [31:0] status;
    int          hits = 0;
    int          errors = dut.u_core.frame_errors;
    group = "first beat and hresetn";
    for (int offset = 0; offset < 10; offset++) begin
      int   seen = staged_drains;
      int   base;
      logic started;

      // three descriptors, then a stream offered across the hresetn
      desc_taken.delete();
      push_desc(11'd64, 14'd64);
      push_desc(11'd96, 14'd64);
      push_desc(11'd128, 14'd64);
      @(posedge hclk);
      #(DRIVE);
      base = beats_taken;
      fork
        begin
          repeat (offset) @(negedge clk);
          sum = add_stream(8, 8100 + offset);
        end
        begin
          hwait(2);
          hresetn = 1'b0;
          hwait(1);
          hresetn = 1'b1;
        end
      join
      for (int n = 0; (n < 200) && (dut.u_reset.h2c_rst !== 1'b0 || dut.u_queue.drain_c !== 1'b0); n++) begin
        @(posedge clk);
      end
      repeat (10) @(posedge clk);
      started = beats_taken != base;
      hits += (staged_drains != seen) ? 1 : 0;

      // a stream that began before the reset keeps the oldest descriptor, the rest are dropped
      read_status(status);
      check($sformatf("offset %0d queue emptied", offset), status[12:8] == 5'd0);
      ahb_write(CTRL_ADDR, 32'd3);
      push_desc(11'd40, 14'd64);
      if (started) begin
        expect_uci(11'd64, sum, 1'b0);
        sum = add_stream(8, 8200 + offset);
      end
      expect_uci(11'd40, sum, 1'b0);
      wait_results();
      compare_results($sformatf("offset %0d decoded with the expected descriptors", offset));
      check($sformatf("offset %0d descriptors handed over", offset),
            started ? ((desc_taken.size() == 2) && (desc_taken[0] == 11'd64) && (desc_taken[1] == 11'd40))
                    : ((desc_taken.size() == 1) && (desc_taken[0] == 11'd40)));
    end
    check("sweep hits a staged first beat", hits > 0);
    check("no pop without a descriptor", dut.u_core.frame_errors == errors);
  endtask

  task automatic wait_power_on();
    while (pwr_ack !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge hclk);
    #(DRIVE);
  endtask

  // empty queue and cleared pointers, decoder powered
  task automatic restart_clk_side();
    int busy;
    fork
      pulse_rst_n(4);
      wait_clk_side(busy);
    join
    wait_power_on();
  endtask

  // a stream started by the beat taken at edge 1 of a pwr_good loss loses its descriptor (Power handshake)
  task automatic test_loss_first_at_edge_1();
    logic [31:0] sum;
    logic [31:0] status;
    logic        offered;
    group = "first beat at edge 1 of a pwr_good loss";
    restart_clk_side();
    load_table(9000);
    push_desc(11'd28, 14'd157);
    push_desc(11'd40, 14'd200);
    hwait(4);
    dut.u_core.paired.delete();

    // pwr_good = 0 captured at edge 0, D1's first beat offered from edge 0
    @(negedge clk);
    pwr_good = 1'b0;
    void'(add_stream(20, 9001));
    sum = add_stream(25, 9002);
    @(posedge clk);
    @(negedge clk);
    offered = in_valid && in_first && in_ready && pwr_ack;
    @(posedge clk);
    @(negedge clk);
    check("first beat taken at edge 1", offered && !pwr_ack && (source.size() == 44));

    fork
      begin
        repeat (49) @(posedge clk);
        #(DRIVE);
        pwr_good = 1'b1;
      end
      begin
        repeat (30) @(posedge clk);
        @(posedge hclk);
        #(DRIVE);
        read_status(status);
      end
    join
    check("started stream's descriptor removed, the other kept", status[12:8] == 5'd1);

    wait_power_on();
    expect_uci(11'd40, sum, 1'b0);
    wait_results(3000);
    compare_results("next stream decoded with its own descriptor");
    check("each stream paired with its own descriptor",
          (dut.u_core.paired.size() == 1) && (dut.u_core.paired[0] == {14'd200, 11'd40}));
    hwait(10);
    read_status(status);
    check("queue empty and in_ready 0 afterwards", (status[12:8] == 5'd0) && (in_ready === 1'b0));
  endtask

  // a DESC write whose data phase meets a one-cycle hresetn is discarded (Requests that meet, Descriptor queue)
  task automatic test_desc_cut_by_hresetn();
    logic [31:0] sum;
    logic [31:0] status;
    group = "DESC write cut by hresetn";
    load_table(9100);
    for (int phase = 0; phase < 8; phase++) begin
      restart_clk_side();
      ahb_write(CTRL_ADDR, 32'd3);

      // H0 placed in the eighth of the clk period given by phase, counted from a clk edge
      do begin
        @(posedge hclk);
      end while (((($time + 2 * HCLK_HALF) % (2 * CLK_HALF)) * 8 / (2 * CLK_HALF)) != phase);
      #(DRIVE);
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = DESC_ADDR;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(posedge hclk);
      #(DRIVE);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = {2'd0, 14'd200, 5'd0, 11'd40};
      hresetn    = 1'b0;
      @(posedge hclk);
      #(DRIVE);
      hresetn = 1'b1;

      hwait(20);
      read_status(status);
      check($sformatf("phase %0d cut write not queued", phase), (status[12:8] == 5'd0) && (in_ready === 1'b0));
      if ((status[12:8] != 5'd0) || (in_ready !== 1'b0)) begin
        $display("  entries %0d in_ready %b", status[11:8], in_ready);
      end

      ahb_write(CTRL_ADDR, 32'd3);
      dut.u_core.paired.delete();
      push_desc(11'd100, 14'd300);
      sum = add_stream(38, 9200 + phase);
      expect_uci(11'd100, sum, 1'b0);
      wait_results(3000);
      compare_results($sformatf("phase %0d next DESC decoded", phase));
      check($sformatf("phase %0d stream paired with its own descriptor", phase),
            (dut.u_core.paired.size() == 1) && (dut.u_core.paired[0] == {14'd300, 11'd100}));
      hwait(10);
      read_status(status);
      check($sformatf("phase %0d queue empty and in_ready 0 afterwards", phase),
            (status[12:8] == 5'd0) && (in_ready === 1'b0));
      if ((status[12:8] != 5'd0) || (in_ready !== 1'b0)) begin
        $display("  entries %0d in_ready %b", status[11:8], in_ready);
      end
    end
  endtask

  // a DESC write pipelined behind the eighth finds the queue full (Registers, AHB-Lite behaviour)
  task automatic test_desc_back_to_back();
    logic [31:0] sum;
    logic [31:0] status;
    logic        ok = 1'b1;
    group = "back-to-back DESC writes";
    restart_clk_side();
    load_table(9300);
    read_status(status);
    check("queue empty before", status[12:8] == 5'd0);
    burst_wdata.delete();
    for (int i = 0; i < 9; i++) begin
      burst_wdata.push_back({2'd0, 14'(8 * (i + 1)), 5'd0, 11'(20 + 30 * i)});
    end
    ahb_back_to_back(1'b1, DESC_ADDR, 9);
    for (int i = 0; i < 8; i++) begin
      ok = ok && (burst_err[i] === 1'b0) && (burst_waits[i] == 0);
    end
    check("eight writes OKAY with no wait state", ok);
    check("ninth write gives ERROR", burst_err[8] === 1'b1);
    check("ninth ERROR takes two cycles", (burst_waits[8] == 1) && (burst_err_waits[8] == 1));
    read_status(status);
    check("8 entries and full", status[12:8] == 5'h18);
    if (status[12:8] != 5'h18) begin
      $display("  STATUS %08h", status);
    end

    dut.u_core.paired.delete();
    for (int i = 0; i < 8; i++) begin
      sum = add_stream(i + 1, 9310 + i);
      expect_uci(11'(20 + 30 * i), sum, 1'b0);
    end
    wait_results(3000);
    compare_results("eight UCIs decoded");
    ok = dut.u_core.paired.size() == 8;
    for (int i = 0; i < 8 && i < dut.u_core.paired.size(); i++) begin
      ok = ok && (dut.u_core.paired[i] == {burst_wdata[i][29:16], burst_wdata[i][10:0]});
    end
    check("streams paired with the eight descriptors in order", ok);
    hwait(10);
    read_status(status);
    check("ninth descriptor dropped", (status[12:8] == 5'd0) && (in_ready === 1'b0));
  endtask

  // entries and full of an empty queue read through rst_n (Registers)
  task automatic test_status_through_rst_n();
    logic [31:0] sum;
    logic [31:0] status;
    logic        in_reset_seen = 1'b0;
    logic        entries_ok = 1'b1;
    logic        full_ok = 1'b1;
    logic        okay = 1'b1;
    group = "STATUS through rst_n";

    restart_clk_side();
    load_table(9400);
    for (int i = 0; i < 3; i++) begin
      push_desc(11'(64 + 32 * i), 14'd16);
      sum = add_stream(2, 9401 + i);
      expect_uci(11'(64 + 32 * i), sum, 1'b0);
    end
    wait_results(3000);
    compare_results("three UCIs decoded");
    hwait(10);
    read_status(status);
    check("queue empty before rst_n", status[12:8] == 5'd0);

    fork
      ahb_back_to_back(1'b0, STATUS_ADDR, 40);
      begin
        hwait(4);
        pulse_rst_n(4);
      end
    join
    foreach (burst_rdata[i]) begin
      in_reset_seen = in_reset_seen || burst_rdata[i][4];
      okay          = okay && (burst_err[i] === 1'b0) && (burst_waits[i] == 0);
      if ((burst_rdata[i][12:8] != 5'd0) && entries_ok && full_ok) begin
        $display("  read %0d of %0d STATUS %08h", i, burst_rdata.size(), burst_rdata[i]);
      end
      entries_ok = entries_ok && (burst_rdata[i][11:8] == 4'd0);
      full_ok    = full_ok && !burst_rdata[i][12];
    end
    check("reads OKAY with no wait state, spanning clk_in_reset", okay && in_reset_seen && !burst_rdata[$][4]);
    check("entries 0 in every read", entries_ok);
    check("full 0 in every read", full_ok);
    wait_power_on();
  endtask

  initial begin
    repeat (4) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    while (dut.clk_busy_h !== 1'b0 || dut.u_reset.clk_reset !== 1'b0) begin
      @(posedge hclk);
    end
    #(DRIVE);

    test_registers();
    test_errors();
    test_table();
    test_valid_reset();
    test_reset_errors();
    test_table();
    test_flow();
    test_power();
    test_scan_clamps();
    test_resync();
    test_first_after_hresetn();
    test_hresetn_traffic();
    test_first_after_rst_n();
    test_power_loss();
    test_full_rate();
    test_staged_hresetn();
    test_loss_first_at_edge_1();
    test_desc_cut_by_hresetn();
    test_desc_back_to_back();
    test_status_through_rst_n();

    $display("measured: clk_in_reset falls %0d hclk cycles after rst_n rises", release_time);
    $display("measured: rst_n clk_in_reset %0d hclk cycles, TABLE waits %0d..%0d, TBL_CTRL waits %0d, first push waits %0d",
             rst_busy_cycles, table_waits_min, table_waits_max, ctrl_waits, first_push_waits);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL %s: timeout", group);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
