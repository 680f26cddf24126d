// Unit testbench of sdd_dict_ctrl with a behavioural symbol store
`timescale 1ns/1ps
module dict_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // vector
  logic [31:0] vec [0:262143];
  int          pos;
  string       path;

  logic        dec_start = 1'b0;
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

  logic        seg_begin, seg_begin_done = 1'b0, seg_begin_ok = 1'b1, seg_abort;
  logic [11:0] seg_num_new, seg_num_ex;
  logic [9:0]  seg_entry_base;
  logic        sym_alloc, sym_alloc_done = 1'b0, sym_alloc_ok = 1'b1;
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

  sdd_dict_ctrl dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .quiesce(1'b0),
    .dec_start(dec_start), .dec_refagg(dec_refagg), .dec_template(dec_template),
    .dec_rtemplate(dec_rtemplate), .dec_at_x(dec_at_x), .dec_at_y(dec_at_y),
    .dec_rat_x1(dec_rat_x1), .dec_rat_y1(dec_rat_y1), .dec_rat_x2(dec_rat_x2),
    .dec_rat_y2(dec_rat_y2), .dec_num_new(dec_num_new), .dec_num_ex(dec_num_ex),
    .dec_in_first0(10'd0), .dec_in_first1(10'd0), .dec_in_first2(10'd0), .dec_in_first3(10'd0),
    .dec_in_count0(dec_in_total), .dec_in_count1(12'd0), .dec_in_count2(12'd0),
    .dec_in_count3(12'd0), .dec_in_total(dec_in_total),
    .cb_valid(cb_valid), .cb_ready(cb_ready), .cb_data(cb_data), .cb_end(cb_end),
    .dec_abort(dec_abort), .dec_done(dec_done), .dec_ok(dec_ok), .dec_full(dec_full),
    .dec_first_entry(dec_first_entry), .dec_export_count(dec_export_count), .dec_busy(dec_busy),
    .seg_begin(seg_begin), .seg_num_new(seg_num_new), .seg_num_ex(seg_num_ex),
    .seg_begin_done(seg_begin_done), .seg_begin_ok(seg_begin_ok), .seg_entry_base(seg_entry_base),
    .seg_abort(seg_abort), .sym_alloc(sym_alloc), .sym_w(sym_w), .sym_h(sym_h),
    .sym_entry(sym_entry), .sym_alloc_done(sym_alloc_done), .sym_alloc_ok(sym_alloc_ok),
    .px_valid(px_valid), .px_data(px_data), .sink_idle(1'b1),
    .idx_rd_valid(idx_rd_valid), .idx_rd_entry(idx_rd_entry), .idx_rd_ready(1'b1),
    .idx_rd_rvalid(idx_rd_rvalid), .idx_rd_data(idx_rd_data),
    .word_rd_valid(word_rd_valid), .word_rd_addr(word_rd_addr), .word_rd_ready(word_rd_ready),
    .word_rd_rvalid(word_rd_rvalid), .word_rd_data(word_rd_data),
    .agg_begin(agg_begin), .agg_w(agg_w), .agg_h(agg_h), .agg_ready(1'b1),
    .blit_sym_valid(blit_sym_valid), .blit_entry(blit_entry), .blit_s(blit_s), .blit_t(blit_t),
    .blit_sym_ready(1'b1), .blit_px_valid(blit_px_valid), .blit_px_s(blit_px_s),
    .blit_px_t(blit_px_t), .blit_px_w(blit_px_w), .blit_px_h(blit_px_h), .blit_px_ready(1'b1),
    .copy_out_valid(copy_out_valid), .copy_out_ready(1'b1), .agg_idle(1'b1),
    .exp_valid(exp_valid), .exp_src_entry(exp_src_entry), .exp_ready(1'b1), .exp_done(exp_done),
    .seg_commit_done(seg_commit_done), .seg_first_entry(seg_entry_base + 10'(seg_num_new)),
    .bist_en(1'b0), .bist_port(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_addr(10'd0),
    .bist_wdata(1'b0), .bist_check(1'b0), .bist_expect(1'b0), .bist_clear(1'b0),
    .bist_fail_dict(bist_fail)
  );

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

  always @(posedge clk) begin
    if (dut.state == 6'd38 && last_state != 38) $display("reject from state %0d, value %0d", last_state, dut.int_value);
    last_state <= int'(dut.state);
  end

  initial begin
    int flags, n_in, n_new_expect, n_ex_expect, base_w;
    bit expect_ok;
    if (!$value$plusargs("vec=%s", path)) path = "vec.hex";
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
    entry_count = n_in;
    code_start = pos;
    code_next = 0;
    pos += int'(vec[5]);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);
    code_count = int'(vec[5]);
    @(posedge clk);
    dec_start <= 1'b1;
    @(posedge clk);
    dec_start <= 1'b0;
    cycles = 0;
    timeout = 2000000;
    while (!dec_done && timeout > 0) begin
      @(posedge clk);
      cycles++;
      timeout--;
    end
    if (timeout == 0) begin
      $display("BENCH FAIL %s: time-out in controller state %0d, row state %0d", path, dut.state, dut.u_rows.state);
      $finish;
    end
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
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) $display("BENCH PASS %s", path);
    $finish;
  end

endmodule
