// Unit testbench of the symbol store, fetch port and output port
`timescale 1ns / 1ps

module store_tb;

  import sdd_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // decoder side
  logic        quiesce = 1'b0;
  logic        seg_begin = 1'b0;
  logic [11:0] seg_num_new = '0;
  logic [11:0] seg_num_ex = '0;
  logic        seg_begin_done;
  logic        seg_begin_ok;
  logic [9:0]  seg_entry_base;
  logic        seg_abort = 1'b0;
  logic        sym_alloc = 1'b0;
  logic [9:0]  sym_w = '0;
  logic [8:0]  sym_h = '0;
  logic [9:0]  sym_entry = '0;
  logic        sym_alloc_done;
  logic        sym_alloc_ok;
  logic        px_valid = 1'b0;
  logic        px_data = 1'b0;
  logic        sink_idle;
  logic        idx_rd_valid = 1'b0;
  logic [9:0]  idx_rd_entry = '0;
  logic        idx_rd_ready;
  logic        idx_rd_rvalid;
  logic [31:0] idx_rd_data;
  logic        word_rd_valid = 1'b0;
  logic [12:0] word_rd_addr = '0;
  logic        word_rd_ready;
  logic        word_rd_rvalid;
  logic [63:0] word_rd_data;
  logic        agg_begin = 1'b0;
  logic [8:0]  agg_w = '0;
  logic [8:0]  agg_h = '0;
  logic        agg_ready;
  logic        blit_sym_valid = 1'b0;
  logic [9:0]  blit_entry = '0;
  logic [15:0] blit_s = '0;
  logic [15:0] blit_t = '0;
  logic        blit_sym_ready;
  logic        blit_px_valid = 1'b0;
  logic [15:0] blit_px_s = '0;
  logic [15:0] blit_px_t = '0;
  logic [9:0]  blit_px_w = '0;
  logic [8:0]  blit_px_h = '0;
  logic        blit_px_ready;
  logic        copy_out_valid = 1'b0;
  logic        copy_out_ready;
  logic        agg_idle;
  logic        exp_valid = 1'b0;
  logic [9:0]  exp_src_entry = '0;
  logic        exp_ready;
  logic        exp_done = 1'b0;
  logic        seg_commit_done;
  logic [9:0]  seg_first_entry;

  // parser side
  logic        freq_valid = 1'b0;
  logic [3:0]  freq_code = '0;
  logic [9:0]  freq_entry = '0;
  logic        freq_ready;
  logic        fetch_busy;
  logic        beat_held;
  logic        store_clear = 1'b0;

  // output port
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready = 1'b1;

  // BIST idle
  logic [7:0]  bist_fail_store;

  sdd_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(1'b0),
    .seg_begin(seg_begin),
    .seg_num_new(seg_num_new),
    .seg_num_ex(seg_num_ex),
    .seg_begin_done(seg_begin_done),
    .seg_begin_ok(seg_begin_ok),
    .seg_entry_base(seg_entry_base),
    .seg_abort(seg_abort),
    .sym_alloc(sym_alloc),
    .sym_w(sym_w),
    .sym_h(sym_h),
    .sym_entry(sym_entry),
    .sym_alloc_done(sym_alloc_done),
    .sym_alloc_ok(sym_alloc_ok),
    .px_valid(px_valid),
    .px_data(px_data),
    .sink_idle(sink_idle),
    .idx_rd_valid(idx_rd_valid),
    .idx_rd_entry(idx_rd_entry),
    .idx_rd_ready(idx_rd_ready),
    .idx_rd_rvalid(idx_rd_rvalid),
    .idx_rd_data(idx_rd_data),
    .word_rd_valid(word_rd_valid),
    .word_rd_addr(word_rd_addr),
    .word_rd_ready(word_rd_ready),
    .word_rd_rvalid(word_rd_rvalid),
    .word_rd_data(word_rd_data),
    .agg_begin(agg_begin),
    .agg_w(agg_w),
    .agg_h(agg_h),
    .agg_ready(agg_ready),
    .blit_sym_valid(blit_sym_valid),
    .blit_entry(blit_entry),
    .blit_s(blit_s),
    .blit_t(blit_t),
    .blit_sym_ready(blit_sym_ready),
    .blit_px_valid(blit_px_valid),
    .blit_px_s(blit_px_s),
    .blit_px_t(blit_px_t),
    .blit_px_w(blit_px_w),
    .blit_px_h(blit_px_h),
    .blit_px_ready(blit_px_ready),
    .copy_out_valid(copy_out_valid),
    .copy_out_ready(copy_out_ready),
    .agg_idle(agg_idle),
    .exp_valid(exp_valid),
    .exp_src_entry(exp_src_entry),
    .exp_ready(exp_ready),
    .exp_done(exp_done),
    .seg_commit_done(seg_commit_done),
    .seg_first_entry(seg_first_entry),
    .freq_valid(freq_valid),
    .freq_code(freq_code),
    .freq_entry(freq_entry),
    .freq_ready(freq_ready),
    .fetch_busy(fetch_busy),
    .beat_held(beat_held),
    .store_clear(store_clear),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .bist_en(1'b0),
    .bist_port(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_addr(10'd0),
    .bist_wdata(1'b0),
    .bist_check(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail_store(bist_fail_store)
  );

`ifdef UNGATED_REFERENCE
  // ungated copy of the store on the same inputs, compared at every falling edge
  logic        open_seg_begin_done;
  logic        open_seg_begin_ok;
  logic [9:0]  open_seg_entry_base;
  logic        open_sym_alloc_done;
  logic        open_sym_alloc_ok;
  logic        open_sink_idle;
  logic        open_idx_rd_ready;
  logic        open_idx_rd_rvalid;
  logic [31:0] open_idx_rd_data;
  logic        open_word_rd_ready;
  logic        open_word_rd_rvalid;
  logic [63:0] open_word_rd_data;
  logic        open_agg_ready;
  logic        open_blit_sym_ready;
  logic        open_blit_px_ready;
  logic        open_copy_out_ready;
  logic        open_agg_idle;
  logic        open_exp_ready;
  logic        open_seg_commit_done;
  logic [9:0]  open_seg_first_entry;
  logic        open_freq_ready;
  logic        open_fetch_busy;
  logic        open_beat_held;
  logic [15:0] open_out_data;
  logic        open_out_valid;
  logic        open_out_last;
  logic [7:0]  open_bist_fail_store;

  sdd_store_open open (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(1'b0),
    .seg_begin(seg_begin),
    .seg_num_new(seg_num_new),
    .seg_num_ex(seg_num_ex),
    .seg_begin_done(open_seg_begin_done),
    .seg_begin_ok(open_seg_begin_ok),
    .seg_entry_base(open_seg_entry_base),
    .seg_abort(seg_abort),
    .sym_alloc(sym_alloc),
    .sym_w(sym_w),
    .sym_h(sym_h),
    .sym_entry(sym_entry),
    .sym_alloc_done(open_sym_alloc_done),
    .sym_alloc_ok(open_sym_alloc_ok),
    .px_valid(px_valid),
    .px_data(px_data),
    .sink_idle(open_sink_idle),
    .idx_rd_valid(idx_rd_valid),
    .idx_rd_entry(idx_rd_entry),
    .idx_rd_ready(open_idx_rd_ready),
    .idx_rd_rvalid(open_idx_rd_rvalid),
    .idx_rd_data(open_idx_rd_data),
    .word_rd_valid(word_rd_valid),
    .word_rd_addr(word_rd_addr),
    .word_rd_ready(open_word_rd_ready),
    .word_rd_rvalid(open_word_rd_rvalid),
    .word_rd_data(open_word_rd_data),
    .agg_begin(agg_begin),
    .agg_w(agg_w),
    .agg_h(agg_h),
    .agg_ready(open_agg_ready),
    .blit_sym_valid(blit_sym_valid),
    .blit_entry(blit_entry),
    .blit_s(blit_s),
    .blit_t(blit_t),
    .blit_sym_ready(open_blit_sym_ready),
    .blit_px_valid(blit_px_valid),
    .blit_px_s(blit_px_s),
    .blit_px_t(blit_px_t),
    .blit_px_w(blit_px_w),
    .blit_px_h(blit_px_h),
    .blit_px_ready(open_blit_px_ready),
    .copy_out_valid(copy_out_valid),
    .copy_out_ready(open_copy_out_ready),
    .agg_idle(open_agg_idle),
    .exp_valid(exp_valid),
    .exp_src_entry(exp_src_entry),
    .exp_ready(open_exp_ready),
    .exp_done(exp_done),
    .seg_commit_done(open_seg_commit_done),
    .seg_first_entry(open_seg_first_entry),
    .freq_valid(freq_valid),
    .freq_code(freq_code),
    .freq_entry(freq_entry),
    .freq_ready(open_freq_ready),
    .fetch_busy(open_fetch_busy),
    .beat_held(open_beat_held),
    .store_clear(store_clear),
    .out_data(open_out_data),
    .out_valid(open_out_valid),
    .out_last(open_out_last),
    .out_ready(out_ready),
    .bist_en(1'b0),
    .bist_port(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_addr(10'd0),
    .bist_wdata(1'b0),
    .bist_check(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail_store(open_bist_fail_store)
  );

  // Ports, and the SRAM inputs where the macro takes them. A bank's address is compared only
  // with its enable, because the gated store holds it between accesses.
  int mismatches = 0;
  int stopped_cycles = 0;
  int first_stopped = 0;
  int first_stopped_woken = 0;
  bit blitter_was_busy = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ({seg_begin_done, seg_begin_ok, seg_entry_base, sym_alloc_done, sym_alloc_ok, sink_idle, idx_rd_ready,
           idx_rd_rvalid, idx_rd_data, word_rd_ready, word_rd_rvalid, word_rd_data, agg_ready, blit_sym_ready,
           blit_px_ready, copy_out_ready, agg_idle, exp_ready, seg_commit_done, seg_first_entry, freq_ready,
           fetch_busy, beat_held, out_data, out_valid, out_last, bist_fail_store} !==
          {open_seg_begin_done, open_seg_begin_ok, open_seg_entry_base, open_sym_alloc_done, open_sym_alloc_ok,
           open_sink_idle, open_idx_rd_ready, open_idx_rd_rvalid, open_idx_rd_data, open_word_rd_ready,
           open_word_rd_rvalid, open_word_rd_data, open_agg_ready, open_blit_sym_ready, open_blit_px_ready,
           open_copy_out_ready, open_agg_idle, open_exp_ready, open_seg_commit_done, open_seg_first_entry,
           open_freq_ready, open_fetch_busy, open_beat_held, open_out_data, open_out_valid, open_out_last,
           open_bist_fail_store}) begin
        mismatches++;
        if (mismatches <= 5) fail("ports differ from the ungated store");
      end
      if ({dut.bank_men, dut.bank_wen, dut.scratch_men, dut.scratch_wen, dut.scratch_addr, dut.scratch_din,
           dut.scratch_bm, dut.index_men} !==
          {open.bank_men, open.bank_wen, open.scratch_men, open.scratch_wen, open.scratch_addr, open.scratch_din,
           open.scratch_bm, open.index_men}) begin
        mismatches++;
        if (mismatches <= 5) fail("SRAM enables or scratch inputs differ from the ungated store");
      end
      for (int b = 0; b < BANKS; b++) begin
        if (dut.bank_men[b] && dut.bank_addr[b] !== open.bank_addr[b]) begin
          mismatches++;
          if (mismatches <= 5) fail($sformatf("bank %0d address differs from the ungated store", b));
        end
      end
      if ((dut.bank_wen != '0) && {dut.write_data, dut.write_mask} !== {open.write_data, open.write_mask}) begin
        mismatches++;
        if (mismatches <= 5) fail("bank write data differs from the ungated store");
      end
      if (dut.index_men && {dut.index_wen, dut.u_index.addr, dut.index_din & {32{dut.index_wen}}} !==
                           {open.index_wen, open.u_index.addr, open.index_din & {32{open.index_wen}}}) begin
        mismatches++;
        if (mismatches <= 5) fail("index request differs from the ungated store");
      end
      if (!dut.u_blitter.u_idle_gate.enable) stopped_cycles++;
      if (blitter_was_busy && !dut.u_blitter.unit_busy) begin
        first_stopped++;
        if (dut.u_blitter.unit_wake) first_stopped_woken++;
      end
      blitter_was_busy = dut.u_blitter.unit_busy;
    end
  end

  final begin
    $display("compared with the ungated store in %0d cycles, %0d differed", cycle, mismatches);
    $display("blitter stopped in %0d cycles; %0d first stopped cycles, %0d of them with a wake input",
             stopped_cycles, first_stopped, first_stopped_woken);
  end
`endif

  // ------------------------------------------------------------------
  // reference model
  int          errors = 0;
  logic [63:0] model_word [STORE_WORDS];
  logic [63:0] model_known [STORE_WORDS];
  logic [31:0] model_index [INDEX_ENTRIES];
  bit          model_index_known [INDEX_ENTRIES];
  bit          scratch [256][256];
  int          box_w = 1;
  int          box_h = 1;
  int          model_word_pointer = 0;
  int          model_entry_pointer = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic bit stored_bit(input int base, input int k);
    return model_word[base + k / 64][63 - k % 64];
  endfunction

  function automatic void store_bit(input int base, input int k, input bit value);
    model_word[base + k / 64][63 - k % 64] = value;
    model_known[base + k / 64][63 - k % 64] = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // output monitor
  logic [16:0] beats [$];
  int          beats_after_fall = 0;
  int          worst_after_fall = 0;
  bit          ready_low = 1'b0;
  int          gap_cycles = 0;
  bit          in_response = 1'b0;
  int          ready_high_cycles = 0;
  int          first_beat_cycle = -1;

  always @(negedge out_ready) begin
    ready_low = 1'b1;
    beats_after_fall = 0;
  end

  always @(posedge out_ready) ready_low = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        beats.push_back({out_last, out_data});
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        if (ready_low) begin
          beats_after_fall++;
          if (beats_after_fall > worst_after_fall) worst_after_fall = beats_after_fall;
        end
      end
      // Gaps count only where out_ready has been high long enough to reach
      // the output register through the synchronizer.
      if (in_response && !out_valid && ready_high_cycles > 3) gap_cycles++;
      if (out_valid) in_response = !out_last;
      ready_high_cycles = out_ready ? ready_high_cycles + 1 : 0;
    end
  end

  // ------------------------------------------------------------------
  // fetch status
  // The store's share of stat_fetch, fetch_busy or beat_held, must be high from the edge that
  // pushes a request until the cycle before its out_last is on the port, so that the registered
  // pin falls at the edge that transfers the last beat. Quiesce drops queued requests, so the
  // count starts again once the port is empty after it.
  int status_open = 0;
  int status_errors = 0;
  int status_held_cycles = 0;
  bit status_settling = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      status_open = 0;
      status_settling = 1'b0;
    end else begin
      bit expected;
      expected = (status_open - int'(out_valid && out_last)) > 0;
      if (quiesce) begin
        status_open = 0;
        status_settling = 1'b1;
      end else if (status_settling && !fetch_busy && !beat_held && !out_valid && !freq_valid) begin
        status_settling = 1'b0;
      end
      if (!quiesce && !status_settling && (fetch_busy || beat_held) !== expected) begin
        status_errors++;
        if (status_errors <= 5)
          fail($sformatf("fetch_busy=%b beat_held=%b with %0d responses open", fetch_busy, beat_held, status_open));
      end
      if (beat_held && !fetch_busy) status_held_cycles++;
      if (out_valid && out_last && status_open > 0) status_open--;
      if (freq_valid && freq_ready) status_open++;
    end
  end

  // ------------------------------------------------------------------
  // SRAM access during quiesce
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (quiesce) quiet_cycles++;
    else quiet_cycles = 0;
    if (quiet_cycles > 2) begin
      if (dut.u_bank0.macro_men || dut.u_bank1.macro_men || dut.u_bank2.macro_men ||
          dut.u_bank3.macro_men || dut.u_bank4.macro_men || dut.u_bank5.macro_men ||
          dut.u_scratch.macro_men || dut.u_index.macro_men)
        fail("SRAM access while quiesce is high");
    end
  end

  // ------------------------------------------------------------------
  // drivers
  // Inputs change 1 ns after a rising edge. A handshake samples ready at the
  // falling edge before the rising edge that transfers.
  task automatic step(input int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic do_seg_begin(input int new_count, input int ex_count, output bit ok, output int base);
    seg_begin = 1'b1;
    seg_num_new = 12'(new_count);
    seg_num_ex = 12'(ex_count);
    step();
    seg_begin = 1'b0;
    while (!seg_begin_done) step();
    ok = seg_begin_ok;
    base = seg_entry_base;
    if (ok != (model_entry_pointer + new_count + ex_count <= 1024))
      fail($sformatf("seg_begin ok=%0d for %0d+%0d at %0d", ok, new_count, ex_count, model_entry_pointer));
    if (ok && base != model_entry_pointer % 1024) fail($sformatf("entry base %0d, model %0d", base, model_entry_pointer));
    if (ok) model_entry_pointer += new_count + ex_count;
  endtask

  task automatic do_alloc(input int width, input int height, input int entry, output bit ok);
    int words;
    int start;
    sym_alloc = 1'b1;
    sym_w = 10'(width);
    sym_h = 9'(height);
    sym_entry = 10'(entry);
    start = cycle;
    step();
    sym_alloc = 1'b0;
    while (!sym_alloc_done) begin
      step();
      if (cycle - start > 200) begin
        fail("sym_alloc never done");
        return;
      end
    end
    ok = sym_alloc_ok;
    words = (width * height + 63) / 64;
    if (ok != (model_word_pointer + words <= STORE_WORDS))
      fail($sformatf("sym_alloc ok=%0d for %0d words at %0d", ok, words, model_word_pointer));
    if (ok) begin
      model_index[entry] = {13'(model_word_pointer), 10'(width), 9'(height)};
      model_index_known[entry] = 1'b1;
      model_word_pointer += words;
    end
  endtask

  function automatic int entry_base(input int entry);
    return int'(model_index[entry][31:19]);
  endfunction

  // One pixel a cycle with random gaps; gap_percent 0 sends at full rate.
  task automatic send_pixels(input bit pixels[$], input int gap_percent);
    foreach (pixels[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        px_valid = 1'b0;
        step();
      end
      px_valid = 1'b1;
      px_data = pixels[i];
      step();
    end
    px_valid = 1'b0;
  endtask

  task automatic make_symbol(input int width, input int height, input int entry, input int density,
                             input int gap_percent, output bit ok);
    bit pixels[$];
    do_alloc(width, height, entry, ok);
    if (!ok) return;
    for (int k = 0; k < width * height; k++) begin
      pixels.push_back($urandom_range(99) < density);
      store_bit(entry_base(entry), k, pixels[k]);
    end
    send_pixels(pixels, gap_percent);
  endtask

  task automatic wait_sink_idle();
    step();
    while (!sink_idle) step();
  endtask

  task automatic wait_agg_idle();
    step();
    while (!agg_idle) step();
  endtask

  task automatic do_agg_begin(input int width, input int height);
    agg_begin = 1'b1;
    agg_w = 9'(width);
    agg_h = 9'(height);
    do @(negedge clk); while (!agg_ready);
    step();
    agg_begin = 1'b0;
    box_w = width;
    box_h = height;
    for (int r = 0; r < height; r++)
      for (int c = 0; c < width; c++) scratch[r][c] = 1'b0;
  endtask

  function automatic void model_or(input int column, input int row);
    if (column >= 0 && column < box_w && row >= 0 && row < box_h) scratch[row][column] = 1'b1;
  endfunction

  task automatic do_blit_sym(input int entry, input int s, input int t);
    int width;
    int height;
    int base;
    blit_sym_valid = 1'b1;
    blit_entry = 10'(entry);
    blit_s = 16'(s);
    blit_t = 16'(t);
    do @(negedge clk); while (!blit_sym_ready);
    step();
    blit_sym_valid = 1'b0;
    width = int'(model_index[entry][18:9]);
    height = int'(model_index[entry][8:0]);
    base = entry_base(entry);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        if (stored_bit(base, y * width + x)) model_or(s + x, t + y);
  endtask

  task automatic do_blit_px(input int s, input int t, input int width, input int height, input int density,
                            input int gap_percent);
    bit pixels[$];
    blit_px_valid = 1'b1;
    blit_px_s = 16'(s);
    blit_px_t = 16'(t);
    blit_px_w = 10'(width);
    blit_px_h = 9'(height);
    do @(negedge clk); while (!blit_px_ready);
    step();
    blit_px_valid = 1'b0;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        pixels.push_back($urandom_range(99) < density);
        if (pixels[$]) model_or(s + x, t + y);
      end
    send_pixels(pixels, gap_percent);
  endtask

  task automatic do_copy_out(input int entry);
    copy_out_valid = 1'b1;
    do @(negedge clk); while (!copy_out_ready);
    step();
    copy_out_valid = 1'b0;
    for (int r = 0; r < box_h; r++)
      for (int c = 0; c < box_w; c++) store_bit(entry_base(entry), r * box_w + c, scratch[r][c]);
  endtask

  task automatic do_exports(input int sources[$], input int first, output int committed_first);
    foreach (sources[i]) begin
      exp_valid = 1'b1;
      exp_src_entry = 10'(sources[i]);
      do @(negedge clk); while (!exp_ready);
      step();
      exp_valid = 1'b0;
      model_index[first + i] = model_index[sources[i]];
      model_index_known[first + i] = 1'b1;
      step($urandom_range(2));
    end
    exp_done = 1'b1;
    step();
    exp_done = 1'b0;
    while (!seg_commit_done) step();
    committed_first = seg_first_entry;
  endtask

  // ------------------------------------------------------------------
  // fetch requests and expected responses
  logic [16:0] expected [$];

  function automatic void expect_response(input int code, input int entry);
    int width = 0;
    int height = 0;
    int base;
    int pixels;
    if (code == 0) begin
      width = int'(model_index[entry][18:9]);
      height = int'(model_index[entry][8:0]);
      base = entry_base(entry);
      pixels = width * height;
      for (int b = 0; b < (pixels + 15) / 16; b++) begin
        logic [15:0] beat = '0;
        for (int i = 0; i < 16; i++)
          if (16 * b + i < pixels) beat[15 - i] = stored_bit(base, 16 * b + i);
        expected.push_back({1'b0, beat});
      end
    end
    expected.push_back({1'b0, 4'(code), 2'b00, 10'(width)});
    expected.push_back({1'b1, 7'b0, 9'(height)});
  endfunction

  task automatic request_fetch(input int code, input int entry);
    freq_valid = 1'b1;
    freq_code = 4'(code);
    freq_entry = 10'(entry);
    do @(negedge clk); while (!freq_ready);
    step();
    freq_valid = 1'b0;
  endtask

  task automatic fetch(input int code, input int entry);
    expect_response(code, entry);
    request_fetch(code, entry);
  endtask

  // Compares every beat seen so far against the expected stream.
  int beats_checked = 0;

  task automatic check_beats(input string name);
    while (beats.size() != 0 && expected.size() != 0) begin
      logic [16:0] seen = beats.pop_front();
      logic [16:0] want = expected.pop_front();
      beats_checked++;
      if (seen !== want) fail($sformatf("%s: beat %h, expected %h", name, seen, want));
    end
  endtask

  task automatic drain(input string name, input int limit = 20000);
    int start = cycle;
    step();
    while ((expected.size() != beats.size() || fetch_busy) && cycle - start < limit) step();
    if (expected.size() != beats.size())
      fail($sformatf("%s: %0d beats seen, %0d expected", name, beats.size(), expected.size()));
    check_beats(name);
    beats.delete();
    expected.delete();
  endtask

  // decoder reads checked against the model
  int reads_checked = 0;

  task automatic check_word_reads(input int count);
    int addresses[$];
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int address;
          do address = $urandom_range(model_word_pointer - 1); while (model_known[address] == '0);
          word_rd_valid = 1'b1;
          word_rd_addr = 13'(address);
          addresses.push_back(address);
          do @(negedge clk); while (!word_rd_ready);
          step();
          word_rd_valid = 1'b0;
          if ($urandom_range(1)) step();
        end
      end
      begin
        int done = 0;
        while (done < count) begin
          @(posedge clk);
          if (word_rd_rvalid) begin
            int address = addresses.pop_front();
            if (((word_rd_data ^ model_word[address]) & model_known[address]) != '0)
              fail($sformatf("word read %0d: %h, expected %h under %h", address, word_rd_data,
                             model_word[address], model_known[address]));
            done++;
            reads_checked++;
          end
        end
      end
    join
    step();
  endtask

  task automatic check_index_reads(input int entries[$]);
    int pending[$];
    fork
      begin
        foreach (entries[i]) begin
          idx_rd_valid = 1'b1;
          idx_rd_entry = 10'(entries[i]);
          pending.push_back(entries[i]);
          do @(negedge clk); while (!idx_rd_ready);
          step();
          idx_rd_valid = 1'b0;
        end
      end
      begin
        int done = 0;
        while (done < entries.size()) begin
          @(posedge clk);
          if (idx_rd_rvalid) begin
            int entry = pending.pop_front();
            if (idx_rd_data !== model_index[entry])
              fail($sformatf("index read %0d: %h, expected %h", entry, idx_rd_data, model_index[entry]));
            done++;
            reads_checked++;
          end
        end
      end
    join
    step();
  endtask

  // ------------------------------------------------------------------
  // tests
  int symbols[$];
  int export_first;

  task automatic reset_all();
    rst_n = 1'b0;
    step(5);
    rst_n = 1'b1;
    step(5);
    model_word_pointer = 0;
    model_entry_pointer = 0;
    for (int i = 0; i < STORE_WORDS; i++) model_known[i] = '0;
    for (int i = 0; i < INDEX_ENTRIES; i++) model_index_known[i] = 1'b0;
  endtask

  // Fills words with ones and releases them again, so that a symbol written
  // there later finds old data beyond its own bits. The abort returns both
  // pointers to where the segment began, which is not 0 behind stored symbols.
  task automatic dirty_store(input int height);
    bit ok;
    int base;
    bit pixels[$];
    int words_before;
    int entries_before;
    words_before = model_word_pointer;
    entries_before = model_entry_pointer;
    do_seg_begin(1, 0, ok, base);
    do_alloc(512, height, base, ok);
    for (int k = 0; k < 512 * height; k++) pixels.push_back(1'b1);
    send_pixels(pixels, 0);
    wait_sink_idle();
    seg_abort = 1'b1;
    step();
    seg_abort = 1'b0;
    model_word_pointer = words_before;
    model_entry_pointer = entries_before;
  endtask

  // A dictionary of assorted sizes, exported in reverse order.
  task automatic build_dictionary(input int count, input int max_width, input int max_height,
                                  input int gap_percent);
    bit ok;
    int base;
    int sources[$];
    do_seg_begin(count, count, ok, base);
    for (int j = 0; j < count; j++) begin
      int width = $urandom_range(max_width);
      int height = $urandom_range(max_height);
      if (j == 0) begin width = 1; height = 1; end
      if (j == 1) begin width = 64; height = 1; end
      if (j == 2) begin width = 1; height = 64; end
      if (j == 3) begin width = 0; height = 5; end
      if (j == 4) begin width = 17; height = 3; end
      if (j == 5) begin width = 65; height = 1; end
      if (j == 6) begin width = 13; height = 10; end
      make_symbol(width, height, base + j, $urandom_range(100), (j < 8) ? 0 : gap_percent, ok);
      if (!ok) fail("allocation refused");
    end
    wait_sink_idle();
    for (int j = count - 1; j >= 0; j--) sources.push_back(base + j);
    do_exports(sources, base + count, export_first);
    if (export_first != base + count) fail("seg_first_entry");
    symbols.delete();
    for (int j = 0; j < count; j++) symbols.push_back(base + count + j);
  endtask

  task automatic test_basic();
    dirty_store(200);
    build_dictionary(24, 120, 40, 30);
    foreach (symbols[i]) begin
      fetch(0, symbols[i]);
      drain($sformatf("symbol %0d", symbols[i]));
    end
    fetch(1, 0);
    fetch(2, 0);
    fetch(4, 0);
    drain("trailer codes");
    check_word_reads(200);
    check_index_reads(symbols);
  endtask

  // back-to-back requests with a full queue
  task automatic test_queue();
    build_dictionary(12, 80, 20, 0);
    for (int i = 0; i < 12; i++) fetch(i % 5 == 4 ? 2 : 0, symbols[$urandom_range(symbols.size() - 1)]);
    drain("queue");
  endtask

  // First beat after the request, counted as the interface does: edge 0 is
  // the edge before freq_valid rises.
  int latency = 0;

  task automatic test_latency();
    build_dictionary(6, 40, 10, 0);
    step(10);
    for (int i = 0; i < symbols.size(); i++) begin
      int request_edge;
      first_beat_cycle = -1;
      expect_response(0, symbols[i]);
      @(posedge clk);
      request_edge = cycle;
      #1;
      freq_valid = 1'b1;
      freq_code = 4'd0;
      freq_entry = 10'(symbols[i]);
      step();
      freq_valid = 1'b0;
      while (first_beat_cycle < 0) step();
      // first_beat_cycle is the edge after the launching edge
      latency = (first_beat_cycle - 1) - (request_edge - 1);
      if (i == 0) $display("FIGURE fetch_latency_cycles %0d", latency);
      if (latency > 7) fail($sformatf("fetch latency %0d", latency));
      drain("latency");
      step(5);
    end
  endtask

  // Fetches from bank 0 while the decoder blits from it, copies out into it
  // and reads reference words; the stream must have no gap.
  task automatic test_busy_bank();
    bit ok;
    int base;
    int sources[$];
    int parts[$];
    int aggregate;
    bit busy;
    do_seg_begin(6, 1, ok, base);
    make_symbol(100, 300, base, 50, 0, ok);
    for (int j = 1; j < 5; j++) begin
      make_symbol(64, 64, base + j, 40, 0, ok);
      parts.push_back(base + j);
    end
    wait_sink_idle();
    sources.push_back(base);
    do_exports(sources, base + 6, export_first);
    aggregate = base + 5;
    gap_cycles = 0;
    do_alloc(128, 130, aggregate, ok);
    if (entry_base(aggregate) + 260 > 1024) fail("aggregate not in bank 0");
    busy = 1'b1;
    fork
      begin
        while (busy) begin
          fetch(0, export_first);
          while (fetch_busy && busy) step();
        end
      end
      begin
        do_agg_begin(128, 130);
        for (int i = 0; i < 30; i++)
          do_blit_sym(parts[$urandom_range(parts.size() - 1)], $urandom_range(150) - 30, $urandom_range(150) - 30);
        wait_agg_idle();
        do_copy_out(aggregate);
        wait_sink_idle();
        busy = 1'b0;
      end
      check_word_reads(150);
    join
    drain("busy bank", 100000);
    $display("FIGURE fetch_gap_cycles %0d", gap_cycles);
    if (gap_cycles != 0) fail($sformatf("%0d gap cycles in a response", gap_cycles));
    fetch(0, aggregate);
    drain("aggregate in bank 0");
    check_word_reads(300);
  endtask

  // Blits with clipping on every side, pixel blits and copy-out of assorted
  // boxes, each checked by fetching the aggregate symbol.
  task automatic test_aggregates(input int rounds);
    bit ok;
    int base;
    int parts[$];
    int sources[$];
    dirty_store(300);
    do_seg_begin(16 + rounds, rounds, ok, base);
    for (int j = 0; j < 16; j++) begin
      make_symbol($urandom_range(1, 150), $urandom_range(1, 70), base + j, $urandom_range(20, 90), 10, ok);
      parts.push_back(base + j);
    end
    wait_sink_idle();
    for (int round = 0; round < rounds; round++) begin
      int width = $urandom_range(1, 256);
      int height = $urandom_range(1, 256);
      int entry = base + 16 + round;
      if (round == 0) begin width = 256; height = 256; end
      if (round == 1) begin width = 1; height = 1; end
      if (round == 2) begin width = 64; height = 3; end
      if (round == 3) begin width = 65; height = 2; end
      do_alloc(width, height, entry, ok);
      do_agg_begin(width, height);
      for (int i = 0; i < 12; i++) begin
        int s = $urandom_range(width + 200) - 180;
        int t = $urandom_range(height + 100) - 80;
        if (i == 0) begin s = -20000; t = 3; end
        if (i == 1) begin s = 3; t = 30000; end
        if (i == 2) do_blit_px(width - 5, height - 3, 10, 10, 100, 0);
        else if (i == 3) do_blit_px(-4, -2, 9, 7, 100, 0);
        else if (i == 4) do_blit_sym(parts[0], width - 7, height - 5);
        else if ($urandom_range(3) == 0) do_blit_px(s, t, $urandom_range(40), $urandom_range(30), 50, 20);
        else do_blit_sym(parts[$urandom_range(parts.size() - 1)], s, t);
      end
      wait_agg_idle();
      do_copy_out(entry);
      wait_sink_idle();
      sources.push_back(entry);
    end
    do_exports(sources, base + 16 + rounds, export_first);
    for (int round = 0; round < rounds; round++) begin
      fetch(0, export_first + round);
      drain($sformatf("aggregate %0d", round));
    end
    check_word_reads(200);
  endtask

  // out_ready toggled at random times, asynchronous to clk
  bit toggling = 1'b0;

  task automatic test_out_ready();
    int largest;
    build_dictionary(10, 30, 30, 0);
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          #($urandom_range(1, 400) * 0.137);
          out_ready = ~out_ready;
        end
        out_ready = 1'b1;
      end
      begin
        for (int i = 0; i < 40; i++) fetch(0, symbols[$urandom_range(symbols.size() - 1)]);
        drain("out_ready", 200000);
        toggling = 1'b0;
      end
    join
    // back onto the 1 ns grid after a rising edge
    step();
    // one drop of out_ready at each cycle of a response, at shifting phases
    largest = symbols[0];
    foreach (symbols[i])
      if (model_index[symbols[i]][18:9] * model_index[symbols[i]][8:0] > model_index[largest][18:9] * model_index[largest][8:0])
        largest = symbols[i];
    for (int offset = 0; offset < 72; offset++) begin
      fetch(0, largest);
      #(offset * 10.0 + (offset % 10) * 0.97);
      out_ready = 1'b0;
      #((1 + offset % 6) * 10.0 + 3.1);
      out_ready = 1'b1;
      drain($sformatf("out_ready drop at %0d", offset));
    end
    $display("beats after a fall of out_ready: at most %0d", worst_after_fall);
    if (worst_after_fall > 6) fail($sformatf("%0d beats after out_ready fell", worst_after_fall));
    $display("cycles with a last beat held in the skid buffer after the queue emptied: %0d", status_held_cycles);
    if (status_held_cycles == 0) fail("no last beat waited in the skid buffer");
  endtask

  // Quiesce at many points of a response: the beats seen must be a prefix of
  // the bitmap followed by a code-3 trailer with no gap before it, and the
  // queue must be empty.
  task automatic test_quiesce();
    bit ok;
    int base;
    int sources[$];
    int entry;
    int width;
    int height;
    do_seg_begin(1, 1, ok, base);
    make_symbol(200, 40, base, 50, 0, ok);
    wait_sink_idle();
    sources.push_back(base);
    do_exports(sources, base + 1, export_first);
    entry = export_first;
    width = 200;
    height = 40;
    gap_cycles = 0;
    for (int delay = 0; delay < 80; delay++) begin
      logic [16:0] full [$];
      expect_response(0, entry);
      full = expected;
      expected.delete();
      beats.delete();
      request_fetch(0, entry);
      request_fetch(0, entry);
      request_fetch(1, 0);
      out_ready = (delay % 7 != 3);
      step(delay);
      quiesce = 1'b1;
      step(3);
      out_ready = 1'b1;
      step(40);
      if (fetch_busy) fail("fetch busy after quiesce");
      if (beats.size() < 2) fail("no trailer after quiesce");
      else begin
        logic [16:0] last = beats.pop_back();
        logic [16:0] code = beats.pop_back();
        if (last !== {1'b1, 7'b0, 9'(height)}) fail($sformatf("quiesce %0d: last beat %h", delay, last));
        if (code !== {1'b0, 4'd3, 2'b00, 10'(width)}) fail($sformatf("quiesce %0d: trailer %h", delay, code));
        if (beats.size() >= full.size() - 2) fail($sformatf("quiesce %0d: %0d data beats", delay, beats.size()));
        foreach (beats[i])
          if (beats[i] !== full[i]) fail($sformatf("quiesce %0d: beat %0d %h, expected %h", delay, i, beats[i], full[i]));
      end
      beats.delete();
      quiesce = 1'b0;
      step(3);
    end
    $display("gap cycles in responses cut by quiesce: %0d", gap_cycles);
    if (gap_cycles != 0) fail($sformatf("%0d gap cycles in responses cut by quiesce", gap_cycles));
    // the store works again afterwards
    fetch(0, entry);
    drain("after quiesce");
  endtask

  // Abort rolls both pointers back, a full store refuses the next symbol and
  // clear frees everything.
  task automatic test_limits();
    bit ok;
    int base;
    int first_base;
    int saved_words;
    do_seg_begin(3, 0, ok, first_base);
    saved_words = model_word_pointer;
    make_symbol(30, 30, first_base, 50, 0, ok);
    seg_abort = 1'b1;
    step();
    seg_abort = 1'b0;
    model_word_pointer = saved_words;
    model_entry_pointer -= 3;
    do_seg_begin(4, 1, ok, base);
    if (base != first_base) fail("abort did not roll back the entries");
    make_symbol(30, 30, base, 50, 0, ok);
    if (entry_base(base) != saved_words) fail("abort did not roll back the words");
    check_index_reads('{base});
    make_symbol(511, 511, base + 1, 50, 0, ok);
    if (!ok) fail("first large symbol refused");
    // 4,081 words, so the fetch's word count runs through all of its bits
    fetch(0, base + 1);
    drain("large symbol", 40000);
    do_alloc(511, 511, base + 2, ok);
    if (ok) fail("second large symbol accepted");
    do_alloc(0, 0, base + 2, ok);
    if (!ok) fail("empty symbol refused");
    // exactly the remaining words, then one word too many
    if ((STORE_WORDS - model_word_pointer) % 8 != 0) fail("test setup: remaining words not a multiple of 8");
    do_alloc(512, (STORE_WORDS - model_word_pointer) / 8, base + 2, ok);
    if (!ok) fail("symbol filling the store exactly refused");
    do_alloc(1, 1, base + 3, ok);
    if (ok) fail("symbol beyond a full store accepted");
    check_index_reads('{base, base + 1, base + 2});
    seg_abort = 1'b1;
    step();
    seg_abort = 1'b0;
    model_word_pointer = saved_words;
    model_entry_pointer -= 5;
    do_seg_begin(1100, 0, ok, base);
    if (ok) fail("1100 entries accepted");
    store_clear = 1'b1;
    step();
    store_clear = 1'b0;
    model_word_pointer = 0;
    model_entry_pointer = 0;
    do_seg_begin(1024, 0, ok, base);
    if (!ok || base != 0) fail("clear did not free the entries");
  endtask

  // watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string test_name;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    reset_all();
    if (test_name == "basic" || test_name == "all") test_basic();
    if (test_name == "queue" || test_name == "all") test_queue();
    if (test_name == "latency" || test_name == "all") test_latency();
    if (test_name == "aggregates" || test_name == "all") test_aggregates(12);
    if (test_name == "busy" || test_name == "all") begin reset_all(); test_busy_bank(); end
    if (test_name == "out_ready" || test_name == "all") begin reset_all(); test_out_ready(); end
    if (test_name == "quiesce" || test_name == "all") begin reset_all(); test_quiesce(); end
    if (test_name == "limits" || test_name == "all") begin reset_all(); test_limits(); end
    $display("checked %0d beats and %0d decoder reads in %0d cycles", beats_checked, reads_checked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
