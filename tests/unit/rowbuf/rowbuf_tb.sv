// Row buffer against release 1.3's, side by side on one random stimulus
`timescale 1ns/1ps

module rowbuf_tb;

  localparam int MW = sdd_pkg::SYM_MAX_WIDTH;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               quiesce = 1'b0;
  logic               abort = 1'b0;
  logic               start = 1'b0;
  logic               refine = 1'b0;
  logic [9:0]         width = 10'd1;
  logic [8:0]         height = 9'd1;
  logic signed [7:0]  at_x = 8'sd0;
  logic signed [7:0]  at_y = 8'sd0;
  logic [12:0]        ref_base = 13'd0;
  logic [9:0]         ref_width = 10'd1;
  logic [8:0]         ref_height = 9'd1;
  logic signed [11:0] ref_dx = 12'sd0;
  logic signed [11:0] ref_dy = 12'sd0;
  logic               issue = 1'b0;
  logic               dec_pixel = 1'b0;
  logic               dec_bit = 1'b0;
  logic               word_rd_ready = 1'b0;
  logic               word_rd_rvalid = 1'b0;
  logic [63:0]        word_rd_data = 64'd0;

  // outputs of the new buffer (new_) and of release 1.3's (old_)
  logic       new_pix_valid, old_pix_valid;
  logic       new_done, old_done;
  logic       new_idle, old_idle;
  logic [5:0] new_above1, old_above1;
  logic [3:0] new_above2, old_above2;
  logic       new_left3, old_left3;
  logic       new_left4, old_left4;
  logic       new_at_pixel, old_at_pixel;
  logic [1:0] new_lane_ok, old_lane_ok;
  logic [2:0] new_ref_above, old_ref_above;
  logic [2:0] new_ref_level, old_ref_level;
  logic [2:0] new_ref_below, old_ref_below;
  logic       new_word_rd_valid, old_word_rd_valid;
  logic [12:0] new_word_rd_addr, old_word_rd_addr;

  sdd_row_buffer u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .quiesce(quiesce), .abort(abort),
    .start(start), .refine(refine), .width(width), .height(height), .at_x(at_x), .at_y(at_y),
    .ref_base(ref_base), .ref_width(ref_width), .ref_height(ref_height), .ref_dx(ref_dx), .ref_dy(ref_dy),
    .pix_valid(new_pix_valid), .issue(issue), .dec_pixel(dec_pixel), .dec_bit(dec_bit),
    .done(new_done), .idle(new_idle), .above1(new_above1), .above2(new_above2), .left3(new_left3),
    .left4(new_left4), .at_pixel(new_at_pixel), .lane_ok(new_lane_ok), .ref_above(new_ref_above),
    .ref_level(new_ref_level), .ref_below(new_ref_below), .word_rd_valid(new_word_rd_valid),
    .word_rd_addr(new_word_rd_addr), .word_rd_ready(word_rd_ready), .word_rd_rvalid(word_rd_rvalid),
    .word_rd_data(word_rd_data)
  );

  sdd_row_buffer_r13 u_old (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .quiesce(quiesce), .abort(abort),
    .start(start), .refine(refine), .width(width), .height(height), .at_x(at_x), .at_y(at_y),
    .ref_base(ref_base), .ref_width(ref_width), .ref_height(ref_height), .ref_dx(ref_dx), .ref_dy(ref_dy),
    .pix_valid(old_pix_valid), .issue(issue), .dec_pixel(dec_pixel), .dec_bit(dec_bit),
    .done(old_done), .idle(old_idle), .above1(old_above1), .above2(old_above2), .left3(old_left3),
    .left4(old_left4), .at_pixel(old_at_pixel), .lane_ok(old_lane_ok), .ref_above(old_ref_above),
    .ref_level(old_ref_level), .ref_below(old_ref_below), .word_rd_valid(old_word_rd_valid),
    .word_rd_addr(old_word_rd_addr), .word_rd_ready(word_rd_ready), .word_rd_rvalid(word_rd_rvalid),
    .word_rd_data(word_rd_data)
  );

  always #5 clk = ~clk;

  // store contents, random
  logic [63:0] store [6144];

  // reads granted and not yet returned, oldest first
  int          read_due [$];
  logic [12:0] read_addr [$];

  // pixels issued and not yet decided: the cycle each may be decided in
  int pixel_due [$];

  int cycle = 0;
  int issues = 0;
  int checked_refine = 0;
  int mismatches = 0;
  int bitmaps = 0;
  int finished = 0;

  // stimulus settings of the present phase
  int stall_percent = 30;
  int ready_percent = 60;
  int upset_per_mille = 0;

  // coverage
  int abort_in [8][4];
  int quiesce_in [8][4];
  int at_seen [int];
  int narrower = 0;
  int wider = 0;
  int widths_generic [MW + 1];
  int widths_refine [MW + 1];
  int issue_in_zero_load = 0;
  int issue_in_read_load = 0;
  int generic_cycles = 0;

  // ---------------------------------------------------------------------------
  // checks

  int max_mismatches = 0;

  task automatic report(string what, int expected, int got);
    mismatches++;
    if (mismatches <= 50) begin
      $display("FAIL cycle %0d: %s is %0h, release 1.3 gives %0h (bitmap %0d: W %0d H %0d refine %0d AT (%0d, %0d), x %0d y %0d)",
               cycle, what, got, expected, bitmaps, width, height, refine, at_x, at_y, u_old.x, u_old.y);
    end
    if (max_mismatches != 0 && mismatches >= max_mismatches) begin
      $display("BENCH FAIL: stopped at %0d mismatches", mismatches);
      $finish;
    end
  endtask

  task automatic compare_handshake();
    if (new_pix_valid !== old_pix_valid) report("pix_valid", old_pix_valid, new_pix_valid);
    if (new_done !== old_done) report("done", old_done, new_done);
    if (new_idle !== old_idle) report("idle", old_idle, new_idle);
    if (new_word_rd_valid !== old_word_rd_valid) report("word_rd_valid", old_word_rd_valid, new_word_rd_valid);
    if (new_word_rd_addr !== old_word_rd_addr) report("word_rd_addr", old_word_rd_addr, new_word_rd_addr);
  endtask

  // A generic bitmap has no reference, so its loader must stay idle.
  task automatic check_generic_loader();
    if (refine) return;
    generic_cycles++;
    if (u_new.load_state != 2'd0 || new_word_rd_valid) begin
      mismatches++;
      if (mismatches <= 50) begin
        $display("FAIL cycle %0d: the reference loader runs in a generic bitmap, load state %0d, word_rd_valid %b (bitmap %0d: W %0d H %0d, x %0d y %0d)",
                 cycle, u_new.load_state, new_word_rd_valid, bitmaps, width, height, u_new.x, u_new.y);
      end
    end
  endtask

  task automatic compare_taps();
    if (new_above1 !== old_above1) report("above1", old_above1, new_above1);
    if (new_above2 !== old_above2) report("above2", old_above2, new_above2);
    if (new_left3 !== old_left3) report("left3", old_left3, new_left3);
    if (new_left4 !== old_left4) report("left4", old_left4, new_left4);
    if (new_at_pixel !== old_at_pixel) report("at_pixel", old_at_pixel, new_at_pixel);
    if (new_lane_ok !== old_lane_ok) report("lane_ok", old_lane_ok, new_lane_ok);
    // the decoder reads the reference taps only in a refinement
    if (refine) begin
      checked_refine++;
      if (new_ref_above !== old_ref_above) report("ref_above", old_ref_above, new_ref_above);
      if (new_ref_level !== old_ref_level) report("ref_level", old_ref_level, new_ref_level);
      if (new_ref_below !== old_ref_below) report("ref_below", old_ref_below, new_ref_below);
    end
  endtask

  // ---------------------------------------------------------------------------
  // one clock cycle: inputs after the falling edge, checks before the rising one

  task automatic clear_pipelines();
    pixel_due.delete();
  endtask

  // states in which few upsets have landed yet get more of them
  function automatic bit rare(int s, int l);
    return abort_in[s][l] < 4 || quiesce_in[s][l] < 4;
  endfunction

  task automatic tick(bit allow_upset);
    int roll;
    @(negedge clk);
    cycle++;
    start = 1'b0;
    abort = 1'b0;
    issue = 1'b0;

    // store: returns in order, one a cycle, at their due cycle
    word_rd_rvalid = 1'b0;
    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      void'(read_due.pop_front());
      word_rd_rvalid = 1'b1;
      word_rd_data = store[read_addr.pop_front()];
    end else begin
      word_rd_data = {$urandom, $urandom};
    end
    word_rd_ready = (read_due.size() < 3) && ($urandom_range(99) < ready_percent);

    // decisions, oldest first
    dec_pixel = 1'b0;
    dec_bit = $urandom_range(1);
    if (pixel_due.size() > 0 && pixel_due[0] <= cycle) begin
      void'(pixel_due.pop_front());
      dec_pixel = 1'b1;
    end

    // abort or quiesce in any state
    if (quiesce && $urandom_range(3) == 0) begin
      quiesce = 1'b0;
    end else if (allow_upset && !quiesce &&
                 $urandom_range(999) < (rare(u_old.state, u_old.load_state) ? 400 : upset_per_mille)) begin
      roll = $urandom_range(1);
      if (abort_in[u_old.state][u_old.load_state] < 4 && quiesce_in[u_old.state][u_old.load_state] >= 4) roll = 0;
      if (quiesce_in[u_old.state][u_old.load_state] < 4 && abort_in[u_old.state][u_old.load_state] >= 4) roll = 1;
      if (roll == 0) begin
        abort = 1'b1;
        abort_in[u_old.state][u_old.load_state]++;
      end else begin
        quiesce = 1'b1;
        quiesce_in[u_old.state][u_old.load_state]++;
      end
    end
    if (abort || quiesce) begin
      clear_pipelines();
      dec_pixel = 1'b0;
    end

    #1;
    // issue while the request is valid, unless stalled or three pixels are undecided
    if (old_pix_valid && pixel_due.size() < 3 && u_old.outstanding < 2'd3 &&
        $urandom_range(99) >= stall_percent) begin
      issue = 1'b1;
    end
    #1;
    compare_handshake();
    check_generic_loader();
    if (issue) begin
      issues++;
      compare_taps();
      if (refine && u_old.load_state == 2'd1) issue_in_zero_load++;
      if (refine && u_old.load_state == 2'd2) issue_in_read_load++;
      pixel_due.push_back(cycle + 1 + ($urandom_range(3) == 0 ? $urandom_range(5) : $urandom_range(1)));
    end
    if (old_word_rd_valid && word_rd_ready) begin
      read_due.push_back(cycle + 1 + $urandom_range(3));
      read_addr.push_back(old_word_rd_addr);
    end
  endtask

  // ---------------------------------------------------------------------------
  // bitmaps

  int abandoned = 0;

  // Runs one bitmap from its start; returns when it is done and the buffer
  // idle, or when an abort or quiesce ends it.
  task automatic run_bitmap(bit is_refine, int w, int h, int ax, int ay, bit upsets);
    int gap;
    int limit;
    // the decoder sets the bitmap's fields while the buffer is idle or done
    gap = $urandom_range(3);
    repeat (gap) begin
      tick(upsets);
      if (abort || quiesce) begin
        while (quiesce) tick(1'b0);
      end
    end
    tick(1'b0);
    refine = is_refine;
    width = 10'(w);
    height = 9'(h);
    at_x = 8'(ax);
    at_y = 8'(ay);
    if (is_refine) begin
      ref_width = 10'($urandom_range(3) == 0 ? $urandom_range(MW, 1) : $urandom_range(w + 8 > MW ? MW : w + 8, w > 8 ? w - 8 : 1));
      ref_height = 9'($urandom_range(3) == 0 ? $urandom_range(40, 1) : $urandom_range(h + 2, h > 2 ? h - 2 : 1));
      ref_base = 13'($urandom_range(6143));
      ref_dx = 12'($urandom_range(4) == 0 ? $signed($urandom_range(900)) - 450 : $signed($urandom_range(10)) - 5);
      ref_dy = 12'($urandom_range(4) == 0 ? $signed($urandom_range(60)) - 30 : $signed($urandom_range(4)) - 2);
      if (ref_width < width) narrower++;
      if (ref_width > width) wider++;
      widths_refine[w]++;
    end else begin
      widths_generic[w]++;
    end
    at_seen[(is_refine ? 1000 : 0) + 256 * (ay + 2) + ax + 128]++;
    tick_with_start();
    bitmaps++;
    limit = 40 * w * h + 500;
    do begin
      tick(upsets);
      limit--;
      if (abort || quiesce) begin
        abandoned++;
        while (quiesce) tick(1'b0);
        return;
      end
      if (limit == 0) begin
        $display("FAIL: bitmap %0d (W %0d H %0d refine %0d) did not finish: state %0d x %0d y %0d outstanding %0d, %0d undecided",
                 bitmaps, w, h, is_refine, u_old.state, u_old.x, u_old.y, u_old.outstanding, pixel_due.size());
        mismatches++;
        return;
      end
    end while (!(old_done && old_idle));
    finished++;
  endtask

  task automatic tick_with_start();
    @(negedge clk);
    cycle++;
    issue = 1'b0;
    abort = 1'b0;
    dec_pixel = 1'b0;
    word_rd_rvalid = 1'b0;
    word_rd_ready = 1'b0;
    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      void'(read_due.pop_front());
      word_rd_rvalid = 1'b1;
      word_rd_data = store[read_addr.pop_front()];
    end
    start = 1'b1;
    #2;
    compare_handshake();
  endtask

  // AT offsets that the templates allow
  function automatic void at_pick(bit is_refine, output int ax, output int ay);
    ay = is_refine ? -$urandom_range(1) : -$urandom_range(2);
    ax = (ay == 0) ? -$urandom_range(128, 1) : $signed($urandom_range(255)) - 128;
  endfunction

  int seed;
  int ax;
  int ay;
  int h;
  int missing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("max_mismatches=%d", max_mismatches));
    void'($urandom(seed));
    for (int i = 0; i < 6144; i++) store[i] = {$urandom, $urandom};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) tick(1'b0);

    // every width, generic and refinement, with stalls
    for (int w = 1; w <= MW; w++) begin
      stall_percent = $urandom_range(60);
      ready_percent = 20 + $urandom_range(80);
      h = (w < 8) ? $urandom_range(24, 1) : $urandom_range(5, 1);
      at_pick(1'b0, ax, ay);
      run_bitmap(1'b0, w, h, ax, ay, 1'b0);
      h = (w < 8) ? $urandom_range(24, 1) : $urandom_range(5, 1);
      at_pick(1'b1, ax, ay);
      run_bitmap(1'b1, w, h, ax, ay, 1'b0);
    end
    $display("- widths 1 to %0d done at cycle %0d, %0d issues", MW, cycle, issues);

    // every AT offset, on a width that puts the pixel inside the bitmap
    for (int y = -2; y <= 0; y++) begin
      for (int x = -128; x <= 127; x++) begin
        if (y == 0 && x >= 0) continue;
        for (int r = 0; r < 2; r++) begin
          int lo;
          if (r == 1 && y == -2) continue;
          lo = (x < 0 ? -x : x) + 1;
          stall_percent = $urandom_range(40);
          run_bitmap(1'(r), $urandom_range(lo + 24 > MW ? MW : lo + 24, lo), $urandom_range(4, 3), x, y, 1'b0);
        end
      end
    end
    $display("- AT offsets done at cycle %0d, %0d issues", cycle, issues);

    // aborts and quiesces in every state, with random bitmaps
    upset_per_mille = 15;
    for (int n = 0; n < 1500; n++) begin
      bit r;
      int w;
      r = $urandom_range(1);
      w = ($urandom_range(3) == 0) ? $urandom_range(MW, 1) : $urandom_range(70, 1);
      stall_percent = $urandom_range(70);
      ready_percent = 10 + $urandom_range(90);
      at_pick(r, ax, ay);
      run_bitmap(r, w, $urandom_range(6, 1), ax, ay, 1'b1);
    end
    upset_per_mille = 0;
    // drain and one clean bitmap after the last upset
    while (read_due.size() > 0) tick(1'b0);
    at_pick(1'b1, ax, ay);
    run_bitmap(1'b1, 100, 4, ax, ay, 1'b0);
    $display("- aborts done at cycle %0d, %0d issues, %0d bitmaps, %0d finished, %0d abandoned",
             cycle, issues, bitmaps, finished, abandoned);

    // coverage of the stimulus
    missing = 0;
    for (int s = 0; s < 6; s++) begin
      for (int l = 0; l < 4; l++) begin
        // The loader runs only in PRELOAD, ROW and ROW_END. A zero load never
        // reaches ROW_END, because it takes ceil((W + 2) / 64) cycles from the
        // row's first cycle, which is never more than W.
        if (l != 0 && !(s >= 2 && s <= 4)) continue;
        if (s == 4 && l == 1) continue;
        if (abort_in[s][l] == 0 || quiesce_in[s][l] == 0) begin
          $display("FAIL coverage: no %s in row state %0d, load state %0d",
                   abort_in[s][l] == 0 ? "abort" : "quiesce", s, l);
          missing++;
        end
      end
    end
    for (int w = 1; w <= MW; w++) begin
      if (widths_generic[w] == 0 || widths_refine[w] == 0) begin
        $display("FAIL coverage: width %0d not run", w);
        missing++;
      end
    end
    for (int y = -2; y <= 0; y++) begin
      for (int x = -128; x <= 127; x++) begin
        if (y == 0 && x >= 0) continue;
        if (!at_seen.exists(256 * (y + 2) + x + 128) || (y > -2 && !at_seen.exists(1000 + 256 * (y + 2) + x + 128))) begin
          $display("FAIL coverage: AT offset (%0d, %0d) not run", x, y);
          missing++;
        end
      end
    end
    if (narrower == 0 || wider == 0 || issue_in_read_load == 0 || issue_in_zero_load == 0) begin
      $display("FAIL coverage: references narrower %0d, wider %0d, issues during a read load %0d, a zero load %0d",
               narrower, wider, issue_in_read_load, issue_in_zero_load);
      missing++;
    end
    $display("FIGURE cycles %0d issues %0d refinement_issues %0d bitmaps %0d abandoned %0d", cycle, issues,
             checked_refine, bitmaps, abandoned);
    $display("FIGURE references narrower %0d wider %0d", narrower, wider);
    $display("FIGURE generic cycles with the loader checked idle %0d", generic_cycles);
    if (mismatches == 0 && missing == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d coverage holes", mismatches, missing);
    end
    $finish;
  end

endmodule
