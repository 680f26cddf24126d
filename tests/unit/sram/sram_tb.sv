// SRAM wrappers with gated read data registers against ungated copies, cycle by cycle
module sram_tb;

  int unsigned cycles = 200000;
  int unsigned reported = 0;
  int unsigned failures = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // shared BIST request
  logic       bist_en = 1'b0;
  logic       bist_port = 1'b0;
  logic       bist_men = 1'b0;
  logic       bist_wen = 1'b0;
  logic [9:0] bist_addr = '0;
  logic       bist_wdata = 1'b0;
  logic       bist_check = 1'b0;
  logic       bist_expect = 1'b0;
  logic       bist_clear = 1'b0;

  // functional requests
  logic        w64_men = 1'b0, w64_wen = 1'b0, w64_ren = 1'b0;
  logic [9:0]  w64_addr = '0;
  logic [63:0] w64_din = '0, w64_bm = '0;
  logic        w32_men = 1'b0, w32_wen = 1'b0, w32_ren = 1'b0;
  logic [9:0]  w32_addr = '0;
  logic [31:0] w32_din = '0, w32_bm = '0;
  logic        a_men = 1'b0, a_wen = 1'b0, a_ren = 1'b0;
  logic [9:0]  a_addr = '0;
  logic [31:0] a_din = '0, a_bm = '0;
  logic        b_men = 1'b0, b_wen = 1'b0, b_ren = 1'b0;
  logic [9:0]  b_addr = '0;
  logic [31:0] b_din = '0, b_bm = '0;

  // outputs
  logic [63:0] w64_dout, w64_ref_dout;
  logic [31:0] w32_dout, w32_ref_dout;
  logic [31:0] a_dout, a_ref_dout, b_dout, b_ref_dout;
  logic        w64_fail, w64_ref_fail, w32_fail, w32_ref_fail, p2_fail, p2_ref_fail;

  // wrappers under test and their ungated copies
  sdd_sram_1p #(.WIDTH(64)) dut_w64 (
    .clk, .rst_n, .scan_en,
    .men(w64_men), .wen(w64_wen), .ren(w64_ren), .addr(w64_addr), .din(w64_din), .bm(w64_bm),
    .dout(w64_dout),
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(w64_fail)
  );

  sdd_sram_1p_ungated #(.WIDTH(64)) ref_w64 (
    .clk, .rst_n, .scan_en,
    .men(w64_men), .wen(w64_wen), .ren(w64_ren), .addr(w64_addr), .din(w64_din), .bm(w64_bm),
    .dout(w64_ref_dout),
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(w64_ref_fail)
  );

  sdd_sram_1p #(.WIDTH(32)) dut_w32 (
    .clk, .rst_n, .scan_en,
    .men(w32_men), .wen(w32_wen), .ren(w32_ren), .addr(w32_addr), .din(w32_din), .bm(w32_bm),
    .dout(w32_dout),
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(w32_fail)
  );

  sdd_sram_1p_ungated #(.WIDTH(32)) ref_w32 (
    .clk, .rst_n, .scan_en,
    .men(w32_men), .wen(w32_wen), .ren(w32_ren), .addr(w32_addr), .din(w32_din), .bm(w32_bm),
    .dout(w32_ref_dout),
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(w32_ref_fail)
  );

  sdd_sram_2p dut_2p (
    .clk, .rst_n, .scan_en,
    .a_men, .a_wen, .a_ren, .a_addr, .a_din, .a_bm, .a_dout,
    .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_bm, .b_dout,
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(p2_fail)
  );

  sdd_sram_2p_ungated ref_2p (
    .clk, .rst_n, .scan_en,
    .a_men, .a_wen, .a_ren, .a_addr, .a_din, .a_bm, .a_dout(a_ref_dout),
    .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_bm, .b_dout(b_ref_dout),
    .bist_en, .bist_port, .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check,
    .bist_expect, .bist_clear, .bist_fail(p2_ref_fail)
  );

  // macro outputs, as the read data registers see them
  wire [63:0] w64_macro = dut_w64.g_w64.u_mem.A_DOUT;
  wire [31:0] w32_macro = dut_w32.g_w32.u_mem.A_DOUT;
  wire [31:0] a_macro = dut_2p.u_mem.A_DOUT;
  wire [31:0] b_macro = dut_2p.u_mem.B_DOUT;

  // stimulus
  int unsigned address_span = 8;
  int unsigned access_percent = 50;
  int unsigned bist_percent = 60;

  function automatic logic [9:0] pick_address();
    return 10'($urandom_range(address_span - 1));
  endfunction

  function automatic logic chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic drive();
    w64_men = chance(access_percent);
    w64_wen = chance(40);
    w64_ren = chance(70);
    w64_addr = pick_address();
    w64_din = {$urandom, $urandom};
    w64_bm = chance(50) ? '1 : {$urandom, $urandom};

    w32_men = chance(access_percent);
    w32_wen = chance(40);
    w32_ren = chance(70);
    w32_addr = pick_address();
    w32_din = $urandom;
    w32_bm = chance(50) ? '1 : $urandom;

    a_men = chance(access_percent);
    a_wen = chance(40);
    a_ren = chance(70);
    a_addr = pick_address();
    a_din = $urandom;
    a_bm = chance(50) ? '1 : $urandom;

    b_men = chance(access_percent);
    b_wen = chance(40);
    b_ren = chance(70);
    b_addr = pick_address();
    b_din = $urandom;
    b_bm = chance(50) ? '1 : $urandom;

    if (chance(2)) begin
      bist_en = ~bist_en;
    end
    if (chance(5)) begin
      bist_port = ~bist_port;
    end
    bist_men = chance(bist_percent);
    bist_wen = chance(40);
    bist_addr = pick_address();
    bist_wdata = chance(50);
    bist_check = chance(50);
    bist_expect = chance(50);
    bist_clear = chance(3);
  endtask

  // New traffic settings every 500 cycles: address span, access rates and scan_en
  task automatic new_phase();
    address_span = chance(70) ? 2 ** $urandom_range(1, 4) : 1024;
    access_percent = $urandom_range(5, 95);
    bist_percent = $urandom_range(5, 95);
    scan_en = chance(10);
  endtask

  // coverage
  int unsigned cover_reads = 0;
  int unsigned cover_write_through = 0;
  int unsigned cover_write_no_read = 0;
  int unsigned cover_bist_reads = 0;
  int unsigned cover_bist_b_reads = 0;
  int unsigned cover_bist_en_changes = 0;
  int unsigned cover_collisions_a = 0;
  int unsigned cover_collisions_b = 0;
  int unsigned cover_resets = 0;
  int unsigned cover_resets_no_edge = 0;
  int unsigned cover_bist_changes = 0;
  int unsigned cover_closed = 0;
  int unsigned cover_scan = 0;

  logic bist_en_seen = 1'b0;

  // One sample a cycle, at the falling edge: the macro access of the last
  // rising edge, as seen at the macro pins
  always @(negedge clk) begin
    if (rst_n) begin
      if (dut_w64.macro_men && dut_w64.ren && !dut_w64.wen) cover_reads++;
      if (dut_w64.macro_men && dut_w64.ren && dut_w64.wen) cover_write_through++;
      if (dut_w64.macro_men && !dut_w64.ren && dut_w64.wen) cover_write_no_read++;
      if (dut_w32.macro_men && !dut_w32.ren && dut_w32.wen) cover_write_no_read++;
      if (dut_w64.bist_en_q && dut_w64.bist_men_q && !dut_w64.bist_wen_q) cover_bist_reads++;
      if (dut_2p.bist_en_q && dut_2p.bist_b_men_q && !dut_2p.bist_wen_q) cover_bist_b_reads++;
      if (dut_2p.macro_a_men && a_wen && dut_2p.macro_b_men && b_ren && !b_wen && a_addr == b_addr) cover_collisions_b++;
      if (dut_2p.macro_b_men && b_wen && dut_2p.macro_a_men && a_ren && !a_wen && a_addr == b_addr) cover_collisions_a++;
      if (dut_w64.bist_en_q != bist_en_seen) cover_bist_en_changes++;
      if (!dut_w64.access_q && !dut_w32.access_q && !dut_2p.a_access_q && !dut_2p.b_access_q) cover_closed++;
      if (scan_en) cover_scan++;
    end
    bist_en_seen = dut_w64.bist_en_q;
  end

  // A register loaded after a BIST access with a new value, so that a gate
  // that misses the BIST port is seen
  logic [63:0] w64_last;
  logic [31:0] b_last;

  always @(posedge clk) begin
    w64_last <= w64_ref_dout;
    b_last <= b_ref_dout;
  end

  always @(negedge clk) begin
    if (rst_n && dut_w64.bist_en_qq && w64_ref_dout != w64_last) cover_bist_changes++;
    if (rst_n && dut_2p.bist_en_qq && b_ref_dout != b_last) cover_bist_changes++;
  end

  // checks
  logic        checking = 1'b0;
  logic [63:0] w64_macro_before;
  logic [31:0] w32_macro_before;
  logic [31:0] a_macro_before;
  logic [31:0] b_macro_before;

  int unsigned mismatches [string];

  task automatic compare(string group, logic [63:0] got, logic [63:0] expected, string against);
    if (got !== expected) begin
      mismatches[group] = mismatches.exists(group) ? mismatches[group] + 1 : 1;
      failures++;
      if (reported < 20) begin
        reported++;
        $display("FAIL at %0t: %s is %h, %s %h", $time, group, got, against, expected);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compare("w64.dout", w64_dout, w64_ref_dout, "ungated copy");
      compare("w32.dout", {32'd0, w32_dout}, {32'd0, w32_ref_dout}, "ungated copy");
      compare("2p.a_dout", {32'd0, a_dout}, {32'd0, a_ref_dout}, "ungated copy");
      compare("2p.b_dout", {32'd0, b_dout}, {32'd0, b_ref_dout}, "ungated copy");
      compare("w64.bist_fail", {63'd0, w64_fail}, {63'd0, w64_ref_fail}, "ungated copy");
      compare("w32.bist_fail", {63'd0, w32_fail}, {63'd0, w32_ref_fail}, "ungated copy");
      compare("2p.bist_fail", {63'd0, p2_fail}, {63'd0, p2_ref_fail}, "ungated copy");
      compare("w64.dout", w64_dout, w64_macro_before, "macro output one cycle before");
      compare("w32.dout", {32'd0, w32_dout}, {32'd0, w32_macro_before}, "macro output one cycle before");
      compare("2p.a_dout", {32'd0, a_dout}, {32'd0, a_macro_before}, "macro output one cycle before");
      compare("2p.b_dout", {32'd0, b_dout}, {32'd0, b_macro_before}, "macro output one cycle before");
    end
    w64_macro_before = w64_macro;
    w32_macro_before = w32_macro;
    a_macro_before = a_macro;
    b_macro_before = b_macro;
  end

  task automatic require(string name, int unsigned count);
    $display("cover %-30s %0d", name, count);
    if (count == 0) begin
      failures++;
      $display("FAIL: no %s in the run", name);
    end
  endtask

  // share of edges at which each gate opens
  int unsigned open_w64 = 0, open_w32 = 0, open_a = 0, open_b = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (dut_w64.dout_load) open_w64++;
      if (dut_w32.dout_load) open_w32++;
      if (dut_2p.a_dout_load) open_a++;
      if (dut_2p.b_dout_load) open_b++;
    end
  end

  // Both macros of a pair start with the same random contents and output
  task automatic fill_macros();
    logic [63:0] word;
    for (int address = 0; address < 1024; address++) begin
      word = {$urandom, $urandom};
      dut_w64.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      ref_w64.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      dut_w32.g_w32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[31:0];
      ref_w32.g_w32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[31:0];
      dut_2p.u_mem.memory[address] = word[63:32];
      ref_2p.u_mem.memory[address] = word[63:32];
    end
    word = {$urandom, $urandom};
    dut_w64.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.dr_r = word;
    ref_w64.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.dr_r = word;
    dut_w32.g_w32.u_mem.i_SRAM_1P_behavioral_bm_bist.dr_r = word[31:0];
    ref_w32.g_w32.u_mem.i_SRAM_1P_behavioral_bm_bist.dr_r = word[31:0];
    dut_2p.u_mem.a_dout_r = word[31:0];
    ref_2p.u_mem.a_dout_r = word[31:0];
    dut_2p.u_mem.b_dout_r = word[63:32];
    ref_2p.u_mem.b_dout_r = word[63:32];
  endtask

  // sequence
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 0, " ns", 0);
    fill_macros();

    // The reset falls before the first clk edge, so that the BIST stage's
    // random start values never reach the macros. The checks start after the
    // first reset, because the registers start from random values too.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle % 500 == 0) new_phase();
      drive();

      // Asynchronous resets, some over clk edges and some between two edges
      if (chance(1) && $urandom_range(19) == 0) begin
        cover_resets++;
        #2 rst_n = 1'b0;
        if (chance(50)) begin
          cover_resets_no_edge++;
          #1 rst_n = 1'b1;
        end else begin
          repeat ($urandom_range(1, 3)) @(posedge clk);
          #3 rst_n = 1'b1;
        end
      end
    end

    foreach (mismatches[group]) $display("MISMATCH %s %0d", group, mismatches[group]);
    require("functional reads", cover_reads);
    require("write-through writes", cover_write_through);
    require("writes with REN low", cover_write_no_read);
    require("BIST reads on port A", cover_bist_reads);
    require("BIST reads on port B", cover_bist_b_reads);
    require("BIST_EN changes at the macro", cover_bist_en_changes);
    require("collisions, port A read", cover_collisions_a);
    require("collisions, port B read", cover_collisions_b);
    require("new values after BIST reads", cover_bist_changes);
    require("resets", cover_resets);
    require("resets between edges", cover_resets_no_edge);
    require("cycles with every gate closed", cover_closed);
    require("cycles with scan_en high", cover_scan);
    $display("FIGURE sram_dout_gate_open_percent w64=%0d w32=%0d a=%0d b=%0d", open_w64 * 100 / cycles,
             open_w32 * 100 / cycles, open_a * 100 / cycles, open_b * 100 / cycles);
    if (failures == 0) $display("BENCH PASS %0d cycles", cycles);
    else $display("BENCH FAIL %0d failures in %0d cycles", failures, cycles);
    $finish;
  end

endmodule
