// Aborts of sdd_dict_ctrl in every cycle of a dictionary, each followed by a full decode of another one
`timescale 1ns/1ps
module abort_tb;

  localparam int QUIESCE_CYCLES = 40;
  localparam int RESTART_GAP = 16;
  localparam int IDLE_LIMIT = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // vectors of tests/unit/decoder/gen_vectors.py
  logic [31:0] victim [0:262143];
  logic [31:0] check [0:262143];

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
  logic        quiesce = 1'b0;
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
  logic        idx_rd_valid, idx_rd_ready, idx_rd_rvalid = 1'b0;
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
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .quiesce(quiesce),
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
    .idx_rd_valid(idx_rd_valid), .idx_rd_entry(idx_rd_entry), .idx_rd_ready(idx_rd_ready),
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

  // Store model. As in sdd_store, a quiesce or a seg_abort stops grants, allocations and the
  // segment's acknowledge, and drops index reads on their way, while word reads that were
  // granted still return.
  logic [63:0] words [0:6143];
  logic [31:0] index [0:1023];
  logic        scratch [0:255][0:255];
  int          base_words;
  int          base_entries;
  int          next_word;
  int          entry_count;
  int          sink_scratch;
  int          sink_base;
  int          sink_k;
  int          px_s, px_t, px_w, px_k;
  int          box_w, box_h;
  int          exports [$];
  int          stall;
  int          allocs;
  int          refuse_alloc = -2;
  bit          segment_open;
  logic        stop;

  assign stop = quiesce || seg_abort;
  assign seg_entry_base = 10'(entry_count);
  assign idx_rd_ready = !stop;

  function automatic bit stored_pixel(int entry, int x, int y);
    int w, base, k;
    w = int'(index[entry][18:9]);
    base = int'(index[entry][31:19]);
    k = y * w + x;
    return words[base + k / 64][63 - k % 64];
  endfunction

  logic [63:0] word_queue [$];
  int          word_delay [$];
  logic [31:0] idx_queue [$];
  int          random_ready;

  always @(posedge clk) random_ready <= $urandom % 4;
  assign word_rd_ready = !stop && ((stall == 0) ? 1'b1 : (random_ready != 0));

  always @(posedge clk) begin
    seg_begin_done <= 1'b0;
    sym_alloc_done <= 1'b0;
    seg_commit_done <= 1'b0;
    idx_rd_rvalid <= 1'b0;
    word_rd_rvalid <= 1'b0;
    if (seg_begin) begin
      segment_open = (refuse_alloc != -1);
      if (!stop) begin
        seg_begin_done <= 1'b1;
        seg_begin_ok <= (refuse_alloc != -1);
      end
    end
    if (seg_abort) begin
      segment_open = 1'b0;
    end
    if (sym_alloc && !stop) begin
      if (allocs == refuse_alloc) begin
        sym_alloc_ok <= 1'b0;
      end else begin
        index[int'(sym_entry)] <= {13'(next_word), sym_w, sym_h};
        sink_scratch = 0;
        sink_base = next_word;
        sink_k = 0;
        next_word = next_word + (int'(sym_w) * int'(sym_h) + 63) / 64;
        for (int i = sink_base; i < next_word; i++) words[i] = 64'd0;
        sym_alloc_ok <= 1'b1;
      end
      allocs++;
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
      segment_open = 1'b0;
    end
    if (stop) begin
      idx_queue.delete();
    end else if (idx_rd_valid && idx_rd_ready) begin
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

  // Code bytes of the running dictionary. An abort ends them, as the parser drops the rest of
  // the segment after a RESYNC, a quiesce or a refusal.
  bit          code_from_check;
  int          code_start, code_count, code_next;

  always @(posedge clk) begin
    if (cb_valid && cb_ready) begin
      code_next = code_next + 1;
    end
    if (code_next < code_count && (stall < 2 || ($urandom % 3 == 0))) begin
      cb_valid <= 1'b1;
      cb_data <= 8'(code_from_check ? check[code_start + code_next] : victim[code_start + code_next]);
    end else begin
      cb_valid <= 1'b0;
    end
    cb_end <= (code_next >= code_count) && (code_count > 0);
  end

  // After an abort the decoder owes the store nothing. It is idle within four cycles and gives no
  // dec_done (the plan's decoder ports). A request inside those four cycles is counted, since
  // the store, which has seen seg_abort, drops it.
  bit watch;
  int errors = 0;
  int offset;
  int late_requests;
  string kind;
  int after_abort;
  logic any_request;

  assign any_request = seg_begin || sym_alloc || px_valid || idx_rd_valid || word_rd_valid || agg_begin
                       || blit_sym_valid || blit_px_valid || copy_out_valid || exp_valid || exp_done;

  always @(posedge clk) after_abort <= watch ? after_abort + 1 : 1;

  always @(posedge clk) begin
    if (watch && !quiesce && any_request) begin
      if (after_abort > 4) begin
        $display("BENCH FAIL %s at offset %0d: a store request %0d cycles after the abort (seg_begin %0b sym_alloc %0b px %0b idx %0b word %0b agg %0b blit %0b%0b copy %0b exp %0b%0b)",
                 kind, offset, after_abort, seg_begin, sym_alloc, px_valid, idx_rd_valid, word_rd_valid, agg_begin,
                 blit_sym_valid, blit_px_valid, copy_out_valid, exp_valid, exp_done);
        errors++;
      end else begin
        late_requests++;
      end
    end
    if (watch && dec_done) begin
      $display("BENCH FAIL %s at offset %0d: dec_done %0d cycles after the abort", kind, offset, after_abort);
      errors++;
    end
  end

  // vector fields
  int victim_code, victim_symbols_at, check_code, check_symbols_at;

  function automatic int inputs_end(input bit from_check);
    int p, n;
    p = 6;
    n = from_check ? int'(check[4]) : int'(victim[4]);
    for (int i = 0; i < n; i++) begin
      int w, h;
      w = int'(from_check ? check[p][15:0] : victim[p][15:0]);
      h = int'(from_check ? check[p][31:16] : victim[p][31:16]);
      p += 1 + 2 * ((w * h + 63) / 64);
    end
    return p;
  endfunction

  task automatic set_parameters(input bit from_check);
    logic [31:0] flags, at, rat, count;
    flags = from_check ? check[0] : victim[0];
    at = from_check ? check[1] : victim[1];
    rat = from_check ? check[2] : victim[2];
    count = from_check ? check[3] : victim[3];
    stall = int'(flags[9:8]);
    dec_refagg = flags[0];
    dec_template = flags[2:1];
    dec_rtemplate = flags[3];
    dec_at_x = at[7:0];
    dec_at_y = at[15:8];
    dec_rat_x1 = at[23:16];
    dec_rat_y1 = at[31:24];
    dec_rat_x2 = rat[7:0];
    dec_rat_y2 = rat[15:8];
    dec_num_new = count[11:0];
    dec_num_ex = count[27:16];
    code_from_check = from_check;
    code_start = from_check ? check_code : victim_code;
    code_next = 0;
    code_count = int'(from_check ? check[5] : victim[5]);
  endtask

  // store back to the input symbols alone
  task automatic reset_store();
    next_word = base_words;
    entry_count = base_entries;
    exports.delete();
    allocs = 0;
    segment_open = 1'b0;
  endtask

  task automatic stop_code();
    code_count = 0;
    code_next = 0;
  endtask

  // The check dictionary's new symbols and exports against its vector
  task automatic compare_check(input string label);
    int p, n_sym, k;
    p = check_symbols_at;
    n_sym = int'(check[p]);
    p++;
    for (int j = 0; j < n_sym; j++) begin
      int w, h, n, base;
      w = int'(check[p][15:0]);
      h = int'(check[p][31:16]);
      p++;
      n = (w * h + 63) / 64;
      base = int'(index[base_entries + j][31:19]);
      if (int'(index[base_entries + j][18:9]) != w || int'(index[base_entries + j][8:0]) != h) begin
        $display("BENCH FAIL %s: symbol %0d is %0d x %0d, expected %0d x %0d", label, j,
                 index[base_entries + j][18:9], index[base_entries + j][8:0], w, h);
        errors++;
      end
      for (int i = 0; i < n; i++) begin
        if (words[base + i] !== {check[p], check[p + 1]}) begin
          $display("BENCH FAIL %s: symbol %0d word %0d is %h, expected %h", label, j, i, words[base + i],
                   {check[p], check[p + 1]});
          errors++;
        end
        p += 2;
      end
    end
    k = int'(check[p]);
    p++;
    if (k != exports.size()) begin
      $display("BENCH FAIL %s: %0d exports, expected %0d", label, exports.size(), k);
      errors++;
    end
    for (int i = 0; i < k && i < exports.size(); i++) begin
      if (exports[i] != int'(check[p + i])) begin
        $display("BENCH FAIL %s: export %0d is entry %0d, expected %0d", label, i, exports[i], check[p + i]);
        errors++;
      end
    end
  endtask

  // One full decode of the check dictionary; returns its cycles, or -1 on a time-out
  task automatic decode_check(input string label, input int limit, output int cycles);
    reset_store();
    set_parameters(1'b1);
    @(negedge clk);
    dec_start <= 1'b1;
    @(negedge clk);
    dec_start <= 1'b0;
    cycles = 0;
    while (!dec_done && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (!dec_done) begin
      $display("BENCH FAIL %s: the check dictionary did not finish in %0d cycles (busy %0b)", label, limit, dec_busy);
      errors++;
      cycles = -1;
      return;
    end
    if (!dec_ok) begin
      $display("BENCH FAIL %s: the check dictionary ended without dec_ok (full %0b)", label, dec_full);
      errors++;
    end
    compare_check(label);
    stop_code();
  endtask

  // the decoder idle and the store's reads drained
  task automatic settle(input string label);
    int waited;
    waited = 0;
    while ((dec_busy || quiesce || word_queue.size() != 0 || idx_queue.size() != 0) && waited < IDLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (dec_busy) begin
      $display("BENCH FAIL %s: still busy %0d cycles after the abort", label, waited);
      errors++;
    end
  endtask

  int victim_cycles, check_cycles, cycles, iterations, finished, gap;
  int first_error_offset = -1;
  int stride;
  bit aborted;

  // The stimulus changes at the falling edge. A write that a process makes on waking at a rising
  // edge is taken by the registers at that same edge in the simulator, while a clock gate's latch
  // took its enable before the edge, so the gated decoder would lose a dec_start written there.
  initial begin
    string victim_path, check_path;
    int stop_offset;
    if (!$value$plusargs("victim=%s", victim_path)) $fatal(1, "abort_tb: no +victim=FILE");
    if (!$value$plusargs("check=%s", check_path)) $fatal(1, "abort_tb: no +check=FILE");
    if (!$value$plusargs("kind=%s", kind)) $fatal(1, "abort_tb: no +kind=resync|quiesce|refusal");
    if (kind != "resync" && kind != "quiesce" && kind != "refusal") $fatal(1, "abort_tb: unknown +kind=%s", kind);
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    $readmemh(victim_path, victim);
    $readmemh(check_path, check);

    // both dictionaries refer to the same input symbols
    victim_code = inputs_end(1'b0);
    check_code = inputs_end(1'b1);
    if (victim_code != check_code || victim[4] !== check[4])
      $fatal(1, "abort_tb: %s and %s have different input symbols", victim_path, check_path);
    for (int p = 6; p < victim_code; p++) begin
      if (victim[p] !== check[p]) $fatal(1, "abort_tb: %s and %s have different input symbols", victim_path, check_path);
    end
    victim_symbols_at = victim_code + int'(victim[5]);
    check_symbols_at = check_code + int'(check[5]);
    if (victim[0][4] == 1'b0) $fatal(1, "abort_tb: the victim %s is a rejected dictionary", victim_path);

    // input symbols
    base_entries = int'(victim[4]);
    dec_in_total = 12'(base_entries);
    base_words = 0;
    begin
      int p;
      p = 6;
      for (int i = 0; i < base_entries; i++) begin
        int w, h, n;
        w = int'(victim[p][15:0]);
        h = int'(victim[p][31:16]);
        p++;
        n = (w * h + 63) / 64;
        index[i] = {13'(base_words), 10'(w), 9'(h)};
        for (int j = 0; j < n; j++) begin
          words[base_words + j] = {victim[p], victim[p + 1]};
          p += 2;
        end
        base_words += n;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (600) @(negedge clk);

    // clean decodes: the check dictionary, and the victim for the length of the sweep
    decode_check("clean check", 100000, check_cycles);
    reset_store();
    set_parameters(1'b0);
    @(negedge clk);
    dec_start <= 1'b1;
    @(negedge clk);
    dec_start <= 1'b0;
    victim_cycles = 0;
    while (!dec_done && victim_cycles < 100000) begin
      @(negedge clk);
      victim_cycles++;
    end
    if (!dec_done || !dec_ok) $fatal(1, "abort_tb: the victim %s does not decode cleanly", victim_path);
    stop_code();
    settle("clean victim");

    // the sweep
    iterations = 0;
    finished = 0;
    stop_offset = (kind == "refusal") ? int'(victim[3][11:0]) : victim_cycles + 1;
    for (offset = (kind == "refusal") ? -1 : 1; offset <= stop_offset; offset += (kind == "refusal") ? 1 : stride) begin
      string label;
      int errors_before;
      errors_before = errors;
      label = $sformatf("%s at offset %0d", kind, offset);
      reset_store();
      set_parameters(1'b0);
      refuse_alloc = (kind == "refusal") ? offset : -2;
      aborted = 1'b0;
      @(negedge clk);
      dec_start <= 1'b1;
      @(negedge clk);
      dec_start <= 1'b0;

      if (kind == "refusal") begin
        // the store refuses the segment (offset -1) or the allocation of symbol number offset
        cycles = 0;
        while (!dec_done && cycles < 4 * victim_cycles + 1000) begin
          @(negedge clk);
          cycles++;
        end
        if (!dec_done) begin
          $display("BENCH FAIL %s: no end after the refusal", label);
          errors++;
        end else if (dec_ok || !dec_full) begin
          if (offset < int'(victim[3][11:0])) begin
            $display("BENCH FAIL %s: ended with dec_ok %0b dec_full %0b, not refused for space", label, dec_ok, dec_full);
            errors++;
          end
        end else begin
          aborted = 1'b1;
        end
        stop_code();
        refuse_alloc = -2;
        @(negedge clk);
        watch <= aborted;
      end else begin
        // the abort reaches the decoder at the edge offset cycles after the one that took dec_start
        for (int c = 1; c <= offset && !dec_done; c++) begin
          if (c == offset) begin
            if (kind == "resync") begin
              dec_abort <= 1'b1;
            end else begin
              quiesce <= 1'b1;
            end
            stop_code();
          end
          @(negedge clk);
          dec_abort <= 1'b0;
          if (c == offset) aborted = 1'b1;
        end
        if (aborted && kind == "quiesce") begin
          // the parser's dec_abort follows the quiesce by one cycle
          dec_abort <= 1'b1;
          @(negedge clk);
          dec_abort <= 1'b0;
          watch <= 1'b1;
          repeat (QUIESCE_CYCLES - 1) @(negedge clk);
          quiesce <= 1'b0;
        end else begin
          watch <= aborted;
        end
      end

      if (!aborted) begin
        // the victim ended before the abort could reach it: the sweep is complete
        stop_code();
        watch <= 1'b0;
        settle(label);
        break;
      end
      iterations++;
      gap = RESTART_GAP + int'($urandom % 16);
      repeat (gap) @(negedge clk);
      settle(label);
      watch <= 1'b0;
      if (segment_open) begin
        $display("BENCH FAIL %s: the store's segment is still open after the abort", label);
        errors++;
      end
      decode_check(label, 4 * check_cycles + 4000, cycles);
      settle(label);
      if (errors != errors_before && first_error_offset < 0) first_error_offset = offset;
      if (errors > 20) begin
        $display("BENCH FAIL: more than 20 errors, the sweep stops at offset %0d", offset);
        break;
      end
    end

    $display("FIGURE kind %s victim %0d cycles check %0d cycles aborts %0d requests in the four cycles %0d", kind,
             victim_cycles, check_cycles, iterations, late_requests);
    if (kind != "refusal" && iterations < victim_cycles / stride / 2 && errors <= 20) begin
      $display("BENCH FAIL: only %0d aborts for a victim of %0d cycles", iterations, victim_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS %s %s", kind, victim_path);
    end else begin
      $display("BENCH FAIL %0d errors, the first at offset %0d", errors, first_error_offset);
    end
    $finish;
  end

endmodule
