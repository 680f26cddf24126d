// Thrush-SDD core: input port, parser, decoder, store, TAP and MBIST
module sdd_core #(
  parameter int SYM_MAX_WIDTH = sdd_pkg::SYM_MAX_WIDTH
) (
  input  logic        clk,
  input  logic        in_clk,
  input  logic        tck,
  input  logic        rst_pin_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        stat_busy,
  output logic        stat_fetch,
  output logic        stat_error,
  output logic        stat_full
);

  // resets
  logic rst_n;
  logic rst_in_n;
  logic rst_tck_n;

  sdd_reset_sync u_rst_clk (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  sdd_reset_sync u_rst_in (
    .clk(in_clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n(rst_in_n)
  );

  sdd_reset_sync u_rst_tck (
    .clk(tck),
    .rst_pin_n(trst_n),
    .test_mode(test_mode),
    .rst_n(rst_tck_n)
  );

  // input port
  logic       quiesce;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_ready;
  logic       overflow;

  sdd_in_port u_in_port (
    .in_clk(in_clk),
    .rst_in_n(rst_in_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_ready(byte_ready),
    .overflow(overflow)
  );

  // parser to decoder
  logic              dec_start;
  logic              dec_refagg;
  logic [1:0]        dec_template;
  logic              dec_rtemplate;
  logic signed [7:0] dec_at_x;
  logic signed [7:0] dec_at_y;
  logic signed [7:0] dec_rat_x1;
  logic signed [7:0] dec_rat_y1;
  logic signed [7:0] dec_rat_x2;
  logic signed [7:0] dec_rat_y2;
  logic [11:0]       dec_num_new;
  logic [11:0]       dec_num_ex;
  logic [9:0]        dec_in_first0;
  logic [9:0]        dec_in_first1;
  logic [9:0]        dec_in_first2;
  logic [9:0]        dec_in_first3;
  logic [11:0]       dec_in_count0;
  logic [11:0]       dec_in_count1;
  logic [11:0]       dec_in_count2;
  logic [11:0]       dec_in_count3;
  logic [11:0]       dec_in_total;
  logic              cb_valid;
  logic              cb_ready;
  logic [7:0]        cb_data;
  logic              cb_end;
  logic              dec_abort;
  logic              dec_done;
  logic              dec_ok;
  logic              dec_full;
  logic [9:0]        dec_first_entry;
  logic [11:0]       dec_export_count;
  logic              dec_busy;

  // parser to store
  logic       freq_valid;
  logic [3:0] freq_code;
  logic [9:0] freq_entry;
  logic       freq_ready;
  logic       fetch_busy;
  logic       fetch_pending;
  logic       beat_held;
  logic       store_clear;

  // MBIST
  logic                mbist_clear;
  logic                mbist_request;
  logic                bist_en;
  logic                bist_port;
  logic                bist_men;
  logic                bist_wen;
  logic [9:0]          bist_addr;
  logic                bist_wdata;
  logic                bist_check;
  logic                bist_expect;
  logic                bist_clear;
  logic [3:0]          bist_fail_dict;
  logic [7:0]          bist_fail_store;
  logic [2:0]          status_state;
  logic [sdd_pkg::MEMORIES-1:0] status_fail;
  logic [16:0]         status_length;

  // status sources
  logic parse_busy;
  logic parse_error;
  logic parse_full;

  sdd_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_ready(byte_ready),
    .overflow(overflow),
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
    .freq_valid(freq_valid),
    .freq_code(freq_code),
    .freq_entry(freq_entry),
    .freq_ready(freq_ready),
    .fetch_busy(fetch_busy),
    .fetch_pending(fetch_pending),
    .store_clear(store_clear),
    .quiesce(quiesce),
    .mbist_clear(mbist_clear),
    .parse_busy(parse_busy),
    .stat_error(parse_error),
    .stat_full(parse_full)
  );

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
    .beat_held(beat_held),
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

  // test
  sdd_tap u_tap (
    .tck(tck),
    .rst_n(rst_tck_n),
    .status_rst_n(rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .status_state(status_state),
    .status_fail(status_fail),
    .status_length(status_length)
  );

  sdd_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_request(mbist_request),
    .quiesce(quiesce),
    .mbist_clear(mbist_clear),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail({bist_fail_dict, bist_fail_store}),
    .status_state(status_state),
    .status_fail(status_fail),
    .status_length(status_length)
  );

  // status pin registers, placed next to their pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_fetch <= 1'b0;
      stat_error <= 1'b0;
      stat_full <= 1'b0;
    end else begin
      stat_busy <= parse_busy || dec_busy;
      stat_fetch <= fetch_pending || fetch_busy || beat_held;
      stat_error <= parse_error;
      stat_full <= parse_full;
    end
  end

endmodule
