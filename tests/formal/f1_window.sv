// Decoder and store of the core, with the parser, MBIST and fetch side as free inputs
module f1_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              quiesce,
  input  logic              dec_start,
  input  logic              dec_refagg,
  input  logic [1:0]        dec_template,
  input  logic              dec_rtemplate,
  input  logic signed [7:0] dec_at_x,
  input  logic signed [7:0] dec_at_y,
  input  logic signed [7:0] dec_rat_x1,
  input  logic signed [7:0] dec_rat_y1,
  input  logic signed [7:0] dec_rat_x2,
  input  logic signed [7:0] dec_rat_y2,
  input  logic [11:0]       dec_num_new,
  input  logic [11:0]       dec_num_ex,
  input  logic [9:0]        dec_in_first0,
  input  logic [9:0]        dec_in_first1,
  input  logic [9:0]        dec_in_first2,
  input  logic [9:0]        dec_in_first3,
  input  logic [11:0]       dec_in_count0,
  input  logic [11:0]       dec_in_count1,
  input  logic [11:0]       dec_in_count2,
  input  logic [11:0]       dec_in_count3,
  input  logic [11:0]       dec_in_total,
  input  logic              cb_valid,
  input  logic [7:0]        cb_data,
  input  logic              cb_end,
  input  logic              dec_abort,
  input  logic              freq_valid,
  input  logic [3:0]        freq_code,
  input  logic [9:0]        freq_entry,
  input  logic              store_clear,
  input  logic              out_ready,
  input  logic              bist_en,
  input  logic              bist_port,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic [9:0]        bist_addr,
  input  logic              bist_wdata,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear
);

  localparam int SYM_MAX_WIDTH = sdd_pkg::SYM_MAX_WIDTH;

  logic        cb_ready;
  logic        dec_done;
  logic        dec_ok;
  logic        dec_full;
  logic [9:0]  dec_first_entry;
  logic [11:0] dec_export_count;
  logic        dec_busy;
  logic        freq_ready;
  logic        fetch_busy;
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic [3:0]  bist_fail_dict;
  logic [7:0]  bist_fail_store;

  // decoder to store
  logic        seg_begin;
  logic [11:0] seg_num_new;
  logic [11:0] seg_num_ex;
  logic        seg_begin_done;
  logic        seg_begin_ok;
  logic [9:0]  seg_entry_base;
  logic        seg_abort;
  logic        sym_alloc;
  logic [9:0]  sym_w;
  logic [8:0]  sym_h;
  logic [9:0]  sym_entry;
  logic        sym_alloc_done;
  logic        sym_alloc_ok;
  logic        px_valid;
  logic        px_data;
  logic        sink_idle;
  logic        idx_rd_valid;
  logic [9:0]  idx_rd_entry;
  logic        idx_rd_ready;
  logic        idx_rd_rvalid;
  logic [31:0] idx_rd_data;
  logic        word_rd_valid;
  logic [12:0] word_rd_addr;
  logic        word_rd_ready;
  logic        word_rd_rvalid;
  logic [63:0] word_rd_data;
  logic        agg_begin;
  logic [8:0]  agg_w;
  logic [8:0]  agg_h;
  logic        agg_ready;
  logic        blit_sym_valid;
  logic [9:0]  blit_entry;
  logic [15:0] blit_s;
  logic [15:0] blit_t;
  logic        blit_sym_ready;
  logic        blit_px_valid;
  logic [15:0] blit_px_s;
  logic [15:0] blit_px_t;
  logic [9:0]  blit_px_w;
  logic [8:0]  blit_px_h;
  logic        blit_px_ready;
  logic        copy_out_valid;
  logic        copy_out_ready;
  logic        agg_idle;
  logic        exp_valid;
  logic [9:0]  exp_src_entry;
  logic        exp_ready;
  logic        exp_done;
  logic        seg_commit_done;
  logic [9:0]  seg_first_entry;

  sdd_dict_ctrl #(
    .SYM_MAX_WIDTH(SYM_MAX_WIDTH)
  ) u_dict (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .dec_start(dec_start),
    .dec_refagg(dec_refagg),
    .dec_template(dec_template),
    .dec_rtemplate(dec_rtemplate),
    .dec_at_x(dec_at_x),
    .dec_at_y(dec_at_y),
    .dec_rat_x1(dec_rat_x1),
    .dec_rat_y1(dec_rat_y1),
    .dec_rat_x2(dec_rat_x2),
    .dec_rat_y2(dec_rat_y2),
    .dec_num_new(dec_num_new),
    .dec_num_ex(dec_num_ex),
    .dec_in_first0(dec_in_first0),
    .dec_in_first1(dec_in_first1),
    .dec_in_first2(dec_in_first2),
    .dec_in_first3(dec_in_first3),
    .dec_in_count0(dec_in_count0),
    .dec_in_count1(dec_in_count1),
    .dec_in_count2(dec_in_count2),
    .dec_in_count3(dec_in_count3),
    .dec_in_total(dec_in_total),
    .cb_valid(cb_valid),
    .cb_ready(cb_ready),
    .cb_data(cb_data),
    .cb_end(cb_end),
    .dec_abort(dec_abort),
    .dec_done(dec_done),
    .dec_ok(dec_ok),
    .dec_full(dec_full),
    .dec_first_entry(dec_first_entry),
    .dec_export_count(dec_export_count),
    .dec_busy(dec_busy),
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
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_dict(bist_fail_dict)
  );

  sdd_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(scan_en),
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
    .store_clear(store_clear),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_store(bist_fail_store)
  );

  // properties
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // rst_n is low in the first cycle and high from then on
  check_assume u_reset (.clk(clk), .ok(started ? rst_n : !rst_n));

  // state codes of sdd_dict_ctrl, from its enum
  localparam logic [5:0] S_IDLE = 6'd0;
  localparam logic [5:0] S_BEGIN = 6'd1;
  localparam logic [5:0] S_ALLOC = 6'd6;
  localparam logic [5:0] S_BITMAP = 6'd16;
  localparam logic [5:0] S_COMMIT = 6'd37;
  localparam logic [5:0] S_REJECT = 6'd38;

  logic decoder_idle;
  logic decoder_begin;
  logic decoder_commit;
  logic decoder_reject;
  logic entries_kept;

  assign decoder_idle = (u_dict.state == S_IDLE);
  assign decoder_begin = (u_dict.state == S_BEGIN);
  assign decoder_commit = (u_dict.state == S_COMMIT);
  assign decoder_reject = (u_dict.state == S_REJECT);
  assign entries_kept = (u_store.entry_pointer == u_store.entry_mark);

  // no index entry stays allocated once the decoder is idle and its abort is through
  check_assert u_no_leak (
    .clk(clk),
    .ok(!started || !decoder_idle || seg_abort || entries_kept)
  );

  // Invariants that carry the induction. Each is a property of the decoder's
  // handshake with the store and is proved along with the one above.
  //
  // S_ALLOC and S_BITMAP are never entered, and the default arm of the state
  // machine goes to S_IDLE without an abort
  check_assert u_state_known (
    .clk(clk),
    .ok(!started || (u_dict.state != S_ALLOC && u_dict.state != S_BITMAP && u_dict.state <= S_REJECT))
  );
  check_assert u_begin_state (
    .clk(clk),
    .ok(!started || !seg_begin || decoder_begin)
  );
  check_assert u_begun_late (
    .clk(clk),
    .ok(!started || !(decoder_idle || decoder_begin) || !u_dict.begun)
  );
  check_assert u_begun_early (
    .clk(clk),
    .ok(!started || decoder_idle || decoder_begin || decoder_reject || u_dict.begun)
  );
  check_assert u_begin_done (
    .clk(clk),
    .ok(!started || !seg_begin_done || decoder_begin || seg_abort)
  );
  check_assert u_begin_clean (
    .clk(clk),
    .ok(!started || !(decoder_begin && seg_begin) || entries_kept)
  );
  check_assert u_begin_refused (
    .clk(clk),
    .ok(!started || !(decoder_begin && !seg_begin && !seg_begin_ok) || entries_kept)
  );
  check_assert u_reject_clean (
    .clk(clk),
    .ok(!started || !(decoder_reject && !u_dict.begun) || entries_kept)
  );
  check_assert u_commit_state (
    .clk(clk),
    .ok(!started || !(u_store.commit_pending || exp_done || seg_commit_done) || decoder_commit
        || seg_abort)
  );
  check_assert u_commit_done (
    .clk(clk),
    .ok(!started || !seg_commit_done || entries_kept)
  );

  // both cycles of the window, each with the entries taken
  check_cover u_first_cycle (
    .clk(clk),
    .hit(started && decoder_begin && seg_begin && u_store.entries_fit && dec_abort && !quiesce)
  );
  check_cover u_second_cycle (
    .clk(clk),
    .hit(started && decoder_begin && seg_begin_done && seg_begin_ok && dec_abort && !quiesce)
  );
  check_cover u_second_cycle_mbist (
    .clk(clk),
    .hit(started && decoder_begin && seg_begin_done && seg_begin_ok && quiesce)
  );

endmodule
