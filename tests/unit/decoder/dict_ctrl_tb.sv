// Unit testbench of sdd_dict_ctrl with a behavioural symbol store, beside a copy whose idle gate is held open
// and a copy whose scan_en rises at random
`timescale 1ns/1ps

`ifndef DICT_GATED
`define DICT_GATED sdd_dict_ctrl
`endif

module dict_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // vector
  logic [31:0] vec [0:262143];
  int          pos;
  string       path;

  logic        dec_start = 1'b0;
  logic        quiesce = 1'b0;
  logic        inject_begin_done = 1'b0;
  logic        inject_alloc_done = 1'b0;
  logic        inject_commit_done = 1'b0;
  logic        inject_idx_rvalid = 1'b0;
  logic        inject_word_rvalid = 1'b0;
  logic        refuse_begin = 1'b0;
  int          refuse_alloc = -1;
  int          allocations;
  logic        bist_en = 1'b0, bist_men = 1'b0, bist_wen = 1'b0, bist_wdata = 1'b0;
  logic        bist_check = 1'b0, bist_expect = 1'b0, bist_clear = 1'b0;
  logic [9:0]  bist_addr = 10'd0;
  logic        dec_refagg;
  logic [1:0]  dec_template;
  logic        dec_rtemplate;
  logic [7:0]  dec_at_x, dec_at_y, dec_rat_x1, dec_rat_y1, dec_rat_x2, dec_rat_y2;
  logic [11:0] dec_num_new, dec_num_ex, dec_in_total;
  logic        cb_valid = 1'b0;
  logic        cb_ready;
  logic [7:0]  cb_data = 8'h00;
  logic        cb_end = 1'b0;
  logic        dec_abort = 1'b0;
  logic        dec_done, dec_ok, dec_full, dec_busy;
  logic [9:0]  dec_first_entry;
  logic [11:0] dec_export_count;

  logic        seg_begin, seg_begin_done = 1'b0, seg_abort;
  logic [11:0] seg_num_new, seg_num_ex;
  logic [9:0]  seg_entry_base;
  logic        sym_alloc, sym_alloc_done = 1'b0, sym_alloc_ok = 1'b1;
  logic        seg_begin_ok;
  logic [9:0]  sym_w, sym_entry;
  logic [8:0]  sym_h;
  logic        px_valid, px_data;
  logic        idx_rd_valid, idx_rd_rvalid = 1'b0;
  logic [9:0]  idx_rd_entry;
  logic [31:0] idx_rd_data = 32'd0;
  logic        word_rd_valid, word_rd_ready, word_rd_rvalid = 1'b0;
  logic [12:0] word_rd_addr;
  logic [63:0] word_rd_data = 64'd0;
  logic        agg_begin;
  logic [8:0]  agg_w, agg_h;
  logic        blit_sym_valid, blit_px_valid, copy_out_valid, exp_valid, exp_done;
  logic [9:0]  blit_entry, exp_src_entry, blit_px_w;
  logic [15:0] blit_s, blit_t, blit_px_s, blit_px_t;
  logic [8:0]  blit_px_h;
  logic        seg_commit_done = 1'b0;
  logic [3:0]  bist_fail;

  // both copies take the same inputs
  logic        begin_done_in, alloc_done_in, commit_done_in, idx_rvalid_in, word_rvalid_in;
  logic [9:0]  first_entry_in;

  assign seg_begin_ok = !refuse_begin;
  assign begin_done_in = seg_begin_done || inject_begin_done;
  assign alloc_done_in = sym_alloc_done || inject_alloc_done;
  assign commit_done_in = seg_commit_done || inject_commit_done;
  assign idx_rvalid_in = idx_rd_rvalid || inject_idx_rvalid;
  assign word_rvalid_in = word_rd_rvalid || inject_word_rvalid;
  assign first_entry_in = seg_entry_base + 10'(seg_num_new);

`define DICT_CTRL_PORTS(SUFFIX) \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en``SUFFIX), .quiesce(quiesce), \
    .dec_start(dec_start), .dec_refagg(dec_refagg), .dec_template(dec_template), \
    .dec_rtemplate(dec_rtemplate), .dec_at_x(dec_at_x), .dec_at_y(dec_at_y), \
    .dec_rat_x1(dec_rat_x1), .dec_rat_y1(dec_rat_y1), .dec_rat_x2(dec_rat_x2), \
    .dec_rat_y2(dec_rat_y2), .dec_num_new(dec_num_new), .dec_num_ex(dec_num_ex), \
    .dec_in_first0(10'd0), .dec_in_first1(10'd0), .dec_in_first2(10'd0), .dec_in_first3(10'd0), \
    .dec_in_count0(dec_in_total), .dec_in_count1(12'd0), .dec_in_count2(12'd0), \
    .dec_in_count3(12'd0), .dec_in_total(dec_in_total), \
    .cb_valid(cb_valid), .cb_ready(cb_ready``SUFFIX), .cb_data(cb_data), .cb_end(cb_end), \
    .dec_abort(dec_abort), .dec_done(dec_done``SUFFIX), .dec_ok(dec_ok``SUFFIX), .dec_full(dec_full``SUFFIX), \
    .dec_first_entry(dec_first_entry``SUFFIX), .dec_export_count(dec_export_count``SUFFIX), \
    .dec_busy(dec_busy``SUFFIX), \
    .seg_begin(seg_begin``SUFFIX), .seg_num_new(seg_num_new``SUFFIX), .seg_num_ex(seg_num_ex``SUFFIX), \
    .seg_begin_done(begin_done_in), .seg_begin_ok(seg_begin_ok), .seg_entry_base(seg_entry_base), \
    .seg_abort(seg_abort``SUFFIX), .sym_alloc(sym_alloc``SUFFIX), .sym_w(sym_w``SUFFIX), .sym_h(sym_h``SUFFIX), \
    .sym_entry(sym_entry``SUFFIX), .sym_alloc_done(alloc_done_in), .sym_alloc_ok(sym_alloc_ok), \
    .px_valid(px_valid``SUFFIX), .px_data(px_data``SUFFIX), .sink_idle(1'b1), \
    .idx_rd_valid(idx_rd_valid``SUFFIX), .idx_rd_entry(idx_rd_entry``SUFFIX), .idx_rd_ready(1'b1), \
    .idx_rd_rvalid(idx_rvalid_in), .idx_rd_data(idx_rd_data), \
    .word_rd_valid(word_rd_valid``SUFFIX), .word_rd_addr(word_rd_addr``SUFFIX), .word_rd_ready(word_rd_ready), \
    .word_rd_rvalid(word_rvalid_in), .word_rd_data(word_rd_data), \
    .agg_begin(agg_begin``SUFFIX), .agg_w(agg_w``SUFFIX), .agg_h(agg_h``SUFFIX), .agg_ready(1'b1), \
    .blit_sym_valid(blit_sym_valid``SUFFIX), .blit_entry(blit_entry``SUFFIX), .blit_s(blit_s``SUFFIX), \
    .blit_t(blit_t``SUFFIX), .blit_sym_ready(1'b1), .blit_px_valid(blit_px_valid``SUFFIX), \
    .blit_px_s(blit_px_s``SUFFIX), .blit_px_t(blit_px_t``SUFFIX), .blit_px_w(blit_px_w``SUFFIX), \
    .blit_px_h(blit_px_h``SUFFIX), .blit_px_ready(1'b1), \
    .copy_out_valid(copy_out_valid``SUFFIX), .copy_out_ready(1'b1), .agg_idle(1'b1), \
    .exp_valid(exp_valid``SUFFIX), .exp_src_entry(exp_src_entry``SUFFIX), .exp_ready(1'b1), \
    .exp_done(exp_done``SUFFIX), .seg_commit_done(commit_done_in), .seg_first_entry(first_entry_in), \
    .bist_en(bist_en), .bist_port(1'b0), .bist_men(bist_men), .bist_wen(bist_wen), .bist_addr(bist_addr), \
    .bist_wdata(bist_wdata), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear), \
    .bist_fail_dict(bist_fail``SUFFIX)

  logic scan_en = 1'b0;
  logic scan_en_open = 1'b0;

  `DICT_GATED dut (`DICT_CTRL_PORTS());

  // the copy with its idle gate held open
  logic        cb_ready_open, dec_done_open, dec_ok_open, dec_full_open, dec_busy_open;
  logic [9:0]  dec_first_entry_open;
  logic [11:0] dec_export_count_open, seg_num_new_open, seg_num_ex_open;
  logic        seg_begin_open, seg_abort_open, sym_alloc_open, px_valid_open, px_data_open;
  logic [9:0]  sym_w_open, sym_entry_open, idx_rd_entry_open, blit_entry_open, blit_px_w_open, exp_src_entry_open;
  logic [8:0]  sym_h_open, agg_w_open, agg_h_open, blit_px_h_open;
  logic        idx_rd_valid_open, word_rd_valid_open, agg_begin_open, blit_sym_valid_open, blit_px_valid_open;
  logic [12:0] word_rd_addr_open;
  logic [15:0] blit_s_open, blit_t_open, blit_px_s_open, blit_px_t_open;
  logic        copy_out_valid_open, exp_valid_open, exp_done_open;
  logic [3:0]  bist_fail_open;

  sdd_dict_ctrl_open twin (`DICT_CTRL_PORTS(_open));

  // The same RTL with scan_en high in random cycles, which opens every clock gate.
  // Each gated group keeps its value unless it loads, so nothing may change.
  logic        cb_ready_scanned, dec_done_scanned, dec_ok_scanned, dec_full_scanned, dec_busy_scanned;
  logic [9:0]  dec_first_entry_scanned;
  logic [11:0] dec_export_count_scanned, seg_num_new_scanned, seg_num_ex_scanned;
  logic        seg_begin_scanned, seg_abort_scanned, sym_alloc_scanned, px_valid_scanned, px_data_scanned;
  logic [9:0]  sym_w_scanned, sym_entry_scanned, idx_rd_entry_scanned, blit_entry_scanned, blit_px_w_scanned, exp_src_entry_scanned;
  logic [8:0]  sym_h_scanned, agg_w_scanned, agg_h_scanned, blit_px_h_scanned;
  logic        idx_rd_valid_scanned, word_rd_valid_scanned, agg_begin_scanned, blit_sym_valid_scanned, blit_px_valid_scanned;
  logic [12:0] word_rd_addr_scanned;
  logic [15:0] blit_s_scanned, blit_t_scanned, blit_px_s_scanned, blit_px_t_scanned;
  logic        copy_out_valid_scanned, exp_valid_scanned, exp_done_scanned;
  logic [3:0]  bist_fail_scanned;

  logic        scan_en_scanned = 1'b0;

  `DICT_GATED scanned (`DICT_CTRL_PORTS(_scanned));

  // scan_en in bursts of 1 to 8 cycles, changed at the falling edge
  int scan_left = 0;

  always @(negedge clk) begin
    if (scan_left > 0) begin
      scan_left--;
    end else if ($urandom % 8 == 0) begin
      scan_left = 1 + $urandom % 8;
    end
    scan_en_scanned = scan_left > 0;
  end

  // every output, every cycle
  logic [255:0] outputs_gated, outputs_open, outputs_scanned;

  assign outputs_gated = {cb_ready, dec_done, dec_ok, dec_full, dec_first_entry, dec_export_count, dec_busy,
                          seg_begin, seg_num_new, seg_num_ex, seg_abort, sym_alloc, sym_w, sym_h, sym_entry,
                          px_valid, px_data, idx_rd_valid, idx_rd_entry, word_rd_valid, word_rd_addr,
                          agg_begin, agg_w, agg_h, blit_sym_valid, blit_entry, blit_s, blit_t, blit_px_valid,
                          blit_px_s, blit_px_t, blit_px_w, blit_px_h, copy_out_valid, exp_valid,
                          exp_src_entry, exp_done, bist_fail};
  assign outputs_open = {cb_ready_open, dec_done_open, dec_ok_open, dec_full_open, dec_first_entry_open,
                         dec_export_count_open, dec_busy_open, seg_begin_open, seg_num_new_open,
                         seg_num_ex_open, seg_abort_open, sym_alloc_open, sym_w_open, sym_h_open,
                         sym_entry_open, px_valid_open, px_data_open, idx_rd_valid_open, idx_rd_entry_open,
                         word_rd_valid_open, word_rd_addr_open, agg_begin_open, agg_w_open, agg_h_open,
                         blit_sym_valid_open, blit_entry_open, blit_s_open, blit_t_open, blit_px_valid_open,
                         blit_px_s_open, blit_px_t_open, blit_px_w_open, blit_px_h_open,
                         copy_out_valid_open, exp_valid_open, exp_src_entry_open, exp_done_open,
                         bist_fail_open};
  assign outputs_scanned = {cb_ready_scanned, dec_done_scanned, dec_ok_scanned, dec_full_scanned, dec_first_entry_scanned,
                         dec_export_count_scanned, dec_busy_scanned, seg_begin_scanned, seg_num_new_scanned,
                         seg_num_ex_scanned, seg_abort_scanned, sym_alloc_scanned, sym_w_scanned, sym_h_scanned,
                         sym_entry_scanned, px_valid_scanned, px_data_scanned, idx_rd_valid_scanned, idx_rd_entry_scanned,
                         word_rd_valid_scanned, word_rd_addr_scanned, agg_begin_scanned, agg_w_scanned, agg_h_scanned,
                         blit_sym_valid_scanned, blit_entry_scanned, blit_s_scanned, blit_t_scanned, blit_px_valid_scanned,
                         blit_px_s_scanned, blit_px_t_scanned, blit_px_w_scanned, blit_px_h_scanned,
                         copy_out_valid_scanned, exp_valid_scanned, exp_src_entry_scanned, exp_done_scanned,
                         bist_fail_scanned};

  always @(negedge clk) begin
    if (outputs_gated !== outputs_open) begin
      $display("BENCH FAIL %s: outputs differ from the open copy at %0t ns: %h against %h", path, $time / 1000,
               outputs_gated, outputs_open);
      $finish;
    end
    if (outputs_gated !== outputs_scanned) begin
      $display("BENCH FAIL %s: outputs differ from the copy with scan_en at %0t ns: %h against %h", path,
               $time / 1000, outputs_gated, outputs_scanned);
      $finish;
    end
  end

  // Registers of the copy with scan_en against the gated copy's, after every edge
  // at which the gated copy's unit clock ran. While that clock is stopped, scan_en
  // also runs the other copy's unit, whose ungated registers (quiesce_held, for
  // example) may then move; the next edge of the unit clock sets them again.
  bit unit_ran = 1'b0;

  always @(posedge dut.unit_clk) unit_ran = 1'b1;

  task automatic register_differs(string name);
    $display("BENCH FAIL %s: register %s differs from the copy with scan_en at %0t ns", path, name, $time / 1000);
    $finish;
  endtask

`include "registers.svh"

  always @(negedge clk) begin
    if (unit_ran && rst_n) compare_registers();
    unit_ran = 1'b0;
  end

  // stopped cycles of the gated copy
  int stopped_cycles = 0;

  always @(negedge clk) begin
    if (!dut.unit_enable) stopped_cycles++;
  end

  // store model
  logic [63:0] words [0:6143];
  logic [31:0] index [0:1023];
  logic        scratch [0:255][0:255];
  int          next_word;
  int          entry_count;
  int          sink_scratch;
  int          sink_base;
  int          sink_k;
  int          px_s, px_t, px_w, px_k;
  int          box_w, box_h;
  int          exports [$];
  int          stall;
  int          errors = 0;

  assign seg_entry_base = 10'(entry_count);

  function automatic bit stored_pixel(int entry, int x, int y);
    int w, base, k;
    w = int'(index[entry][18:9]);
    base = int'(index[entry][31:19]);
    k = y * w + x;
    return words[base + k / 64][63 - k % 64];
  endfunction

  // read queues
  logic [63:0] word_queue [$];
  int          word_delay [$];
  logic [31:0] idx_queue [$];

  assign word_rd_ready = (stall == 0) ? 1'b1 : ($urandom % 4 != 0);

  always @(posedge clk) begin
    seg_begin_done <= 1'b0;
    sym_alloc_done <= 1'b0;
    seg_commit_done <= 1'b0;
    idx_rd_rvalid <= 1'b0;
    word_rd_rvalid <= 1'b0;
    if (seg_begin) begin
      seg_begin_done <= 1'b1;
    end
    if (sym_alloc) begin
      index[entry_count + int'(sym_entry) - entry_count] <= {13'(next_word), sym_w, sym_h};
      sink_scratch = 0;
      sink_base = next_word;
      sink_k = 0;
      next_word = next_word + (int'(sym_w) * int'(sym_h) + 63) / 64;
      for (int i = sink_base; i < next_word; i++) words[i] = 64'd0;
      sym_alloc_done <= 1'b1;
      sym_alloc_ok <= (allocations != refuse_alloc);
      allocations++;
    end
    if (px_valid) begin
      if (sink_scratch != 0) begin
        int x, y;
        x = px_s + px_k % px_w;
        y = px_t + px_k / px_w;
        if (x >= 0 && x < box_w && y >= 0 && y < box_h && px_data) scratch[y][x] = 1'b1;
        px_k = px_k + 1;
      end else begin
        words[sink_base + sink_k / 64][63 - sink_k % 64] = px_data;
        sink_k = sink_k + 1;
      end
    end
    if (agg_begin) begin
      box_w = int'(agg_w);
      box_h = int'(agg_h);
      for (int y = 0; y < 256; y++) for (int x = 0; x < 256; x++) scratch[y][x] = 1'b0;
    end
    if (blit_sym_valid) begin
      int w, h, s, t;
      w = int'(index[blit_entry][18:9]);
      h = int'(index[blit_entry][8:0]);
      s = int'($signed(blit_s));
      t = int'($signed(blit_t));
      for (int y = 0; y < h; y++) for (int x = 0; x < w; x++) begin
        if (s + x >= 0 && s + x < box_w && t + y >= 0 && t + y < box_h && stored_pixel(int'(blit_entry), x, y))
          scratch[t + y][s + x] = 1'b1;
      end
    end
    if (blit_px_valid) begin
      sink_scratch = 1;
      px_s = int'($signed(blit_px_s));
      px_t = int'($signed(blit_px_t));
      px_w = int'(blit_px_w);
      px_k = 0;
    end
    if (copy_out_valid) begin
      for (int k = 0; k < box_w * box_h; k++) begin
        words[sink_base + k / 64][63 - k % 64] = scratch[k / box_w][k % box_w];
      end
      sink_scratch = 0;
    end
    if (exp_valid) begin
      exports.push_back(int'(exp_src_entry));
    end
    if (exp_done) begin
      seg_commit_done <= 1'b1;
    end
    if (idx_rd_valid) begin
      idx_queue.push_back(index[idx_rd_entry]);
    end else if (idx_queue.size() != 0) begin
      idx_rd_rvalid <= 1'b1;
      idx_rd_data <= idx_queue.pop_front();
    end
    if (word_rd_valid && word_rd_ready) begin
      word_queue.push_back(words[word_rd_addr]);
      word_delay.push_back(2 + ((stall != 0) ? int'($urandom % 3) : 0));
    end
    if (word_delay.size() != 0) begin
      if (word_delay[0] <= 0) begin
        void'(word_delay.pop_front());
        word_rd_rvalid <= 1'b1;
        word_rd_data <= word_queue.pop_front();
      end else begin
        foreach (word_delay[i]) word_delay[i] = word_delay[i] - 1;
      end
    end
  end

  // code bytes
  int code_start, code_count, code_next;

  always @(posedge clk) begin
    if (cb_valid && cb_ready) begin
      code_next = code_next + 1;
    end
    if (code_next < code_count && (stall < 2 || ($urandom % 3 == 0))) begin
      cb_valid <= 1'b1;
      cb_data <= 8'(vec[code_start + code_next + ((cb_valid && cb_ready) ? 0 : 0)]);
    end else begin
      cb_valid <= 1'b0;
    end
    cb_end <= (code_next >= code_count) && (code_count > 0);
  end

  int cycles;
  int timeout;
  int last_state;
  int result_pos;
  int n_in;
  int inputs_end;
  bit expect_ok;

  always @(posedge clk) begin
    if (dut.state == 6'd38 && last_state != 38 && verbose) begin
      $display("reject from state %0d, value %0d", last_state, dut.int_value);
    end
    last_state <= int'(dut.state);
  end

  bit verbose = 1'b1;

  // Nothing decided from the cycle of an abort, a quiesce or a rejection on,
  // and no pixel or context write-back from the next cycle on, until the next
  // dec_start. We look just before each rising edge, after the inputs that the
  // bench changes at the falling edge.
  int       since_cancel = -1;
  int       cancels = 0;
  int       cancels_in_flight = 0;
  int       cancels_followed [3];
  bit [2:0] cancel_seen;
  string    activity [3] = '{"a decision", "a pixel", "a context write-back"};

  task automatic cancel_fail(int kind);
    if (cancel_seen == 3'd0 && cancels_followed[0] + cancels_followed[1] + cancels_followed[2] < 5) begin
      $display("BENCH FAIL %s: %s %0d cycles after an abort or a rejection at %0t ns", path, activity[kind],
               since_cancel, $time / 1000);
    end
    if (!cancel_seen[kind]) cancels_followed[kind]++;
    cancel_seen[kind] = 1'b1;
    errors++;
  endtask

  always begin
    @(negedge clk);
    #4;
    if (!rst_n || dec_start) begin
      since_cancel = -1;
    end else begin
      if (since_cancel < 0 && dec_busy && (dec_abort || quiesce || dut.state == 6'd38)) begin
        since_cancel = 0;
        cancel_seen = 3'd0;
        cancels++;
        if (dut.u_ctx.m_valid || dut.u_ctx.d_valid) cancels_in_flight++;
      end
      if (since_cancel >= 0) begin
        if (dut.fire) cancel_fail(0);
        if (since_cancel >= 1 && px_valid) cancel_fail(1);
        if (since_cancel >= 1 && dut.mem_b_men != 4'd0 && !dut.u_ctx.clearing) cancel_fail(2);
        since_cancel++;
      end
    end
  end

  // Inputs change at the falling edge: the gated registers sample their
  // inputs through the gate's latch, and a change made by the bench at the
  // rising edge would race with them.
  task automatic start_decode();
    next_word = inputs_end;
    exports.delete();
    allocations = 0;
    code_next = 0;
    code_count = int'(vec[5]);
    @(negedge clk);
    dec_start = 1'b1;
    @(negedge clk);
    dec_start = 1'b0;
  endtask

  task automatic wait_done(output bit finished);
    cycles = 0;
    timeout = 2000000;
    while (!dec_done && timeout > 0) begin
      @(posedge clk);
      cycles++;
      timeout--;
    end
    finished = (timeout != 0);
  endtask

  task automatic wait_quiet();
    while (dec_busy || dec_busy_open) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  task automatic pulse(ref logic signal, input int length);
    signal = 1'b1;
    repeat (length) @(negedge clk);
    signal = 1'b0;
  endtask

  // the cycle after the rising edge at which the gated copy's enable falls
  task automatic wait_first_stop();
    bit was_open;
    int wait_cycles;
    was_open = 1'b1;
    for (wait_cycles = 0; wait_cycles < 100000; wait_cycles++) begin
      @(posedge clk);
      #1;
      if (!dut.unit_enable && was_open) break;
      was_open = dut.unit_enable;
    end
    if (wait_cycles == 100000) begin
      $display("BENCH FAIL %s: the decoder's clock never stops", path);
      $finish;
    end
  endtask

  task automatic check_result();
    int pos;
    pos = result_pos;
    if (dec_ok != expect_ok) begin
      $display("BENCH FAIL %s: dec_ok %0d, expected %0d", path, dec_ok, expect_ok);
      errors++;
    end
    if (expect_ok) begin
      int n_sym, k;
      n_sym = int'(vec[pos]);
      pos++;
      for (int j = 0; j < n_sym; j++) begin
        int w, h, n, base;
        w = int'(vec[pos][15:0]);
        h = int'(vec[pos][31:16]);
        pos++;
        n = (w * h + 63) / 64;
        base = int'(index[n_in + j][31:19]);
        if (int'(index[n_in + j][18:9]) != w || int'(index[n_in + j][8:0]) != h) begin
          $display("BENCH FAIL %s: symbol %0d size %0d x %0d, expected %0d x %0d", path, j,
                   index[n_in + j][18:9], index[n_in + j][8:0], w, h);
          errors++;
        end
        for (int i = 0; i < n; i++) begin
          if (words[base + i] !== {vec[pos], vec[pos + 1]}) begin
            $display("BENCH FAIL %s: symbol %0d (%0d x %0d) word %0d is %h, expected %h", path, j, w, h, i,
                     words[base + i], {vec[pos], vec[pos + 1]});
            errors++;
          end
          pos += 2;
        end
      end
      k = int'(vec[pos]);
      pos++;
      if (k != exports.size()) begin
        $display("BENCH FAIL %s: %0d exports, expected %0d", path, exports.size(), k);
        errors++;
      end
      for (int i = 0; i < k && i < exports.size(); i++) begin
        if (exports[i] != int'(vec[pos + i])) begin
          $display("BENCH FAIL %s: export %0d is entry %0d, expected %0d", path, i, exports[i], vec[pos + i]);
          errors++;
        end
      end
    end
  endtask

  task automatic full_decode(input string what);
    bit finished;
    start_decode();
    wait_done(finished);
    if (!finished) begin
      $display("BENCH FAIL %s: time-out %s in controller state %0d, row state %0d", path, what, dut.state,
               dut.u_rows.state);
      errors++;
    end else begin
      check_result();
    end
    wait_quiet();
  endtask

  // An abort, quiesce or refusal at cycle k of a decode, then the whole
  // dictionary again, which must decode correctly.
  task automatic interrupted_decode(input string kind, input int k);
    bit finished;
    if (kind == "refuse_begin") begin
      refuse_begin = 1'b1;
    end else if (kind == "refuse_alloc") begin
      refuse_alloc = k;
    end
    start_decode();
    if (kind == "abort") begin
      repeat (k) @(negedge clk);
      pulse(dec_abort, 1);
    end else if (kind == "quiesce") begin
      repeat (k) @(negedge clk);
      pulse(quiesce, 40);
    end else begin
      wait_done(finished);
    end
    wait_quiet();
    refuse_begin = 1'b0;
    refuse_alloc = -1;
    full_decode($sformatf("after %s at %0d", kind, k));
  endtask

  // Each input that changes the decoder's state, applied in the first cycle
  // in which the gated copy would be stopped.
  task automatic wake_sequence();
    // start
    wait_first_stop();
    full_decode("started in a stopped cycle");

    // abort and responses that only a busy decoder expects
    wait_first_stop();
    @(negedge clk);
    pulse(dec_abort, 1);
    wait_first_stop();
    @(negedge clk);
    pulse(inject_begin_done, 1);
    wait_first_stop();
    @(negedge clk);
    pulse(inject_alloc_done, 1);
    wait_first_stop();
    @(negedge clk);
    pulse(inject_commit_done, 1);
    wait_first_stop();
    @(negedge clk);
    pulse(inject_idx_rvalid, 1);
    full_decode("after stray responses");

    // a quiesce of one cycle starts a sweep, a long one stops the unit
    wait_first_stop();
    @(negedge clk);
    pulse(quiesce, 1);
    full_decode("after a one-cycle quiesce");
    wait_first_stop();
    @(negedge clk);
    quiesce = 1'b1;
    repeat (50) @(negedge clk);
    if (dut.unit_enable) begin
      $display("BENCH FAIL %s: decoder clock still running during a held quiesce", path);
      errors++;
    end
    bist_sequence();
    quiesce = 1'b0;
    full_decode("after a held quiesce");

    // A stray returning word leaves the row buffer owing a read, in both
    // copies, and the next bitmap waits for it for ever.
    wait_first_stop();
    @(negedge clk);
    pulse(inject_word_rvalid, 1);
    start_decode();
    repeat (3000) @(negedge clk);

    // reset in a stopped cycle
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (600) @(negedge clk);
    full_decode("after a reset");
  endtask

  // The context memories keep their clock while the decoder's is stopped:
  // one word written and read back through the BIST port of every wrapper.
  task automatic bist_sequence();
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    bist_addr = 10'd5;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_wdata = 1'b1;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_check = 1'b1;
    bist_expect = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_check = 1'b0;
    repeat (6) @(negedge clk);
    if (bist_fail != 4'd0) begin
      $display("BENCH FAIL %s: BIST read of a written word fails (%b)", path, bist_fail);
      errors++;
    end
    bist_men = 1'b1;
    bist_check = 1'b1;
    bist_expect = 1'b0;
    @(negedge clk);
    bist_men = 1'b0;
    bist_check = 1'b0;
    repeat (6) @(negedge clk);
    if (bist_fail != 4'hF || dut.unit_enable) begin
      $display("BENCH FAIL %s: BIST mismatch not seen with the decoder stopped (%b, enable %b)", path, bist_fail,
               dut.unit_enable);
      errors++;
    end
    pulse(bist_clear, 1);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int flags, pos, from, to;
    string mode, kind;
    bit finished;
    if (!$value$plusargs("vec=%s", path)) path = "vec.hex";
    if (!$value$plusargs("mode=%s", mode)) mode = "vector";
    if (!$value$plusargs("kind=%s", kind)) kind = "abort";
    if (!$value$plusargs("from=%d", from)) from = 0;
    if (!$value$plusargs("to=%d", to)) to = 0;
    $readmemh(path, vec);
    flags = int'(vec[0]);
    stall = (flags >> 8) & 3;
    dec_refagg = flags[0];
    dec_template = 2'((flags >> 1) & 3);
    dec_rtemplate = flags[3];
    expect_ok = flags[4];
    dec_at_x = vec[1][7:0];
    dec_at_y = vec[1][15:8];
    dec_rat_x1 = vec[1][23:16];
    dec_rat_y1 = vec[1][31:24];
    dec_rat_x2 = vec[2][7:0];
    dec_rat_y2 = vec[2][15:8];
    dec_num_new = vec[3][11:0];
    dec_num_ex = vec[3][27:16];
    n_in = int'(vec[4]);
    dec_in_total = 12'(n_in);
    code_count = 0;
    pos = 6;
    next_word = 0;
    for (int i = 0; i < n_in; i++) begin
      int w, h, n;
      w = int'(vec[pos][15:0]);
      h = int'(vec[pos][31:16]);
      pos++;
      n = (w * h + 63) / 64;
      index[i] = {13'(next_word), 10'(w), 9'(h)};
      for (int j = 0; j < n; j++) begin
        words[next_word + j] = {vec[pos], vec[pos + 1]};
        pos += 2;
      end
      next_word += n;
    end
    inputs_end = next_word;
    entry_count = n_in;
    code_start = pos;
    code_next = 0;
    result_pos = pos + int'(vec[5]);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (600) @(negedge clk);
    if (mode == "vector") begin
      start_decode();
      wait_done(finished);
      if (!finished) begin
        $display("BENCH FAIL %s: time-out in controller state %0d, row state %0d", path, dut.state, dut.u_rows.state);
        $finish;
      end
      check_result();
      $display("FIGURE cycles %0d", cycles);
      wait_quiet();
    end else if (mode == "interrupt") begin
      verbose = 1'b0;
      // +to=-1 sweeps every cycle of a clean decode
      if (to < 0) begin
        full_decode("before the sweep");
        to = cycles;
      end
      for (int k = from; k <= to; k++) begin
        interrupted_decode(kind, k);
      end
      $display("FIGURE interrupted %s %0d to %0d", kind, from, to);
    end else if (mode == "wake") begin
      verbose = 1'b0;
      wake_sequence();
    end
    $display("FIGURE stopped_cycles %0d", stopped_cycles);
    $display("FIGURE cancels %0d with requests in flight %0d, then decisions %0d pixels %0d write-backs %0d", cancels,
             cancels_in_flight, cancels_followed[0], cancels_followed[1], cancels_followed[2]);
    if (errors == 0) $display("BENCH PASS %s", path);
    $finish;
  end

endmodule
