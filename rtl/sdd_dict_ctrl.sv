// Symbol dictionary decoder (T.88 6.5 with SDHUFF = 0)
//
// The controller walks height classes, widths and bitmaps, and at the end the
// export runs, starting one integer or bitmap at a time. Integers, generic
// pixels and refinement pixels all feed one request stream into the context
// states and the MQ decoder. Aggregates run the text region procedure with one
// strip, blitting stored symbols into the store's scratch box and streaming
// refined instances into it. Any rejection ends with seg_abort and dec_done
// with dec_ok low.
module sdd_dict_ctrl #(
  parameter int SYM_MAX_WIDTH = sdd_pkg::SYM_MAX_WIDTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,

  // parser
  input  logic        dec_start,
  input  logic        dec_refagg,
  input  logic [1:0]  dec_template,
  input  logic        dec_rtemplate,
  input  logic [7:0]  dec_at_x,
  input  logic [7:0]  dec_at_y,
  input  logic [7:0]  dec_rat_x1,
  input  logic [7:0]  dec_rat_y1,
  input  logic [7:0]  dec_rat_x2,
  input  logic [7:0]  dec_rat_y2,
  input  logic [11:0] dec_num_new,
  input  logic [11:0] dec_num_ex,
  input  logic [9:0]  dec_in_first0,
  input  logic [9:0]  dec_in_first1,
  input  logic [9:0]  dec_in_first2,
  input  logic [9:0]  dec_in_first3,
  input  logic [11:0] dec_in_count0,
  input  logic [11:0] dec_in_count1,
  input  logic [11:0] dec_in_count2,
  input  logic [11:0] dec_in_count3,
  input  logic [11:0] dec_in_total,
  input  logic        cb_valid,
  output logic        cb_ready,
  input  logic [7:0]  cb_data,
  input  logic        cb_end,
  input  logic        dec_abort,
  output logic        dec_done,
  output logic        dec_ok,
  output logic        dec_full,
  output logic [9:0]  dec_first_entry,
  output logic [11:0] dec_export_count,
  output logic        dec_busy,

  // store
  output logic        seg_begin,
  output logic [11:0] seg_num_new,
  output logic [11:0] seg_num_ex,
  input  logic        seg_begin_done,
  input  logic        seg_begin_ok,
  input  logic [9:0]  seg_entry_base,
  output logic        seg_abort,
  output logic        sym_alloc,
  output logic [9:0]  sym_w,
  output logic [8:0]  sym_h,
  output logic [9:0]  sym_entry,
  input  logic        sym_alloc_done,
  input  logic        sym_alloc_ok,
  output logic        px_valid,
  output logic        px_data,
  input  logic        sink_idle,
  output logic        idx_rd_valid,
  output logic [9:0]  idx_rd_entry,
  input  logic        idx_rd_ready,
  input  logic        idx_rd_rvalid,
  input  logic [31:0] idx_rd_data,
  output logic        word_rd_valid,
  output logic [12:0] word_rd_addr,
  input  logic        word_rd_ready,
  input  logic        word_rd_rvalid,
  input  logic [63:0] word_rd_data,
  output logic        agg_begin,
  output logic [8:0]  agg_w,
  output logic [8:0]  agg_h,
  input  logic        agg_ready,
  output logic        blit_sym_valid,
  output logic [9:0]  blit_entry,
  output logic [15:0] blit_s,
  output logic [15:0] blit_t,
  input  logic        blit_sym_ready,
  output logic        blit_px_valid,
  output logic [15:0] blit_px_s,
  output logic [15:0] blit_px_t,
  output logic [9:0]  blit_px_w,
  output logic [8:0]  blit_px_h,
  input  logic        blit_px_ready,
  output logic        copy_out_valid,
  input  logic        copy_out_ready,
  input  logic        agg_idle,
  output logic        exp_valid,
  output logic [9:0]  exp_src_entry,
  input  logic        exp_ready,
  output logic        exp_done,
  input  logic        seg_commit_done,
  input  logic [9:0]  seg_first_entry,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail_dict
);

  localparam int MW = SYM_MAX_WIDTH;

  // integer procedures, in context-memory order
  localparam logic [3:0] IADH = 4'd0;
  localparam logic [3:0] IADW = 4'd1;
  localparam logic [3:0] IAEX = 4'd2;
  localparam logic [3:0] IAAI = 4'd3;
  localparam logic [3:0] IARDX = 4'd4;
  localparam logic [3:0] IARDY = 4'd5;
  localparam logic [3:0] IARDW = 4'd6;
  localparam logic [3:0] IARDH = 4'd7;
  localparam logic [3:0] IADT = 4'd8;
  localparam logic [3:0] IAFS = 4'd9;
  localparam logic [3:0] IADS = 4'd10;
  localparam logic [3:0] IARI = 4'd11;

  typedef enum logic [5:0] {
    S_IDLE,
    S_BEGIN,
    S_INIT,
    S_HEIGHT,
    S_WIDTH,
    S_AGG_COUNT,
    S_ALLOC,
    S_ALLOC_WAIT,
    S_AFTER_ALLOC,
    S_SINGLE_ID,
    S_SINGLE_DX,
    S_SINGLE_DY,
    S_LOOKUP,
    S_LOOKUP_READ,
    S_LOOKUP_DATA,
    S_AFTER_LOOKUP,
    S_BITMAP,
    S_BITMAP_RUN,
    S_SYMBOL_END,
    S_AGG_BEGIN,
    S_STRIP_FIRST,
    S_STRIP,
    S_INSTANCE_S,
    S_INSTANCE_ID,
    S_INSTANCE_RI,
    S_REFINE_DW,
    S_REFINE_DH,
    S_REFINE_DX,
    S_REFINE_DY,
    S_BLIT_SYMBOL,
    S_BLIT_PIXELS,
    S_INSTANCE_END,
    S_AGG_WAIT,
    S_COPY_OUT,
    S_EXPORT_RUN,
    S_EXPORT_OUT,
    S_EXPORT_DONE,
    S_COMMIT,
    S_REJECT
  } ctrl_state_t;

  ctrl_state_t state;
  logic        integer_wait;

  // segment parameters
  logic              refagg;
  logic [1:0]        gen_template;
  logic              ref_template;
  logic signed [7:0] at_x;
  logic signed [7:0] at_y;
  logic signed [7:0] ra1_x;
  logic signed [7:0] ra1_y;
  logic signed [7:0] ra2_x;
  logic signed [7:0] ra2_y;
  logic [11:0]       num_new;
  logic [11:0]       num_ex;
  logic [3:0][9:0]   in_first;
  logic [3:0][11:0]  in_count;
  logic [11:0]       in_total;
  logic [12:0]       all_symbols;
  logic [3:0]        code_length;
  logic [9:0]        entry_base;
  logic              begun;

  // decode state
  logic signed [10:0] class_height;
  logic signed [11:0] symbol_width;
  logic [11:0]        decoded;
  logic [19:0]        instances;
  logic [19:0]        placed;
  logic signed [23:0] strip_t;
  logic signed [23:0] first_s;
  logic signed [23:0] cur_s;
  logic               first_in_strip;
  logic               no_sink;
  logic [12:0]        symbol_id;
  logic [9:0]         ref_entry;
  logic [12:0]        ref_base;
  logic [9:0]         ref_width;
  logic [8:0]         ref_height;
  logic signed [19:0] refine_dw;
  logic signed [18:0] refine_dh;
  logic signed [11:0] bitmap_dx;
  logic signed [11:0] bitmap_dy;
  logic [9:0]         bitmap_w;
  logic [8:0]         bitmap_h;
  logic               bitmap_refine;
  logic               reject_full;
  logic [12:0]        export_index;
  logic [12:0]        export_end;
  logic               export_flag;
  logic [11:0]        exported;

  // integer decoder
  logic               int_start;
  logic               int_iaid;
  logic [3:0]         int_proc;
  logic               int_busy;
  logic               int_done;
  logic signed [19:0] int_value;
  logic               int_oob;
  logic               int_req_valid;
  logic [11:0]        int_req_addr;
  logic [1:0]         int_req_mask;
  logic [1:0]         int_req_force;

  // MQ decoder and context states
  logic        mq_start;
  logic        mq_stop;
  logic        mq_ready;
  logic        mq_idle;
  logic [6:0]  mq_state;
  logic [6:0]  mq_next_state;
  logic        mq_bit;
  logic        mq_bit_q;
  logic        mq_bit_prev_q;
  logic        ctx_ready;
  logic        ctx_idle;
  logic        ctx_quiet;
  logic        ctx_segment;
  logic        ctx_flush;
  logic        req_valid;
  logic [11:0] req_addr;
  logic [1:0]  req_mask;
  logic [1:0]  req_force;
  logic        req_kind;
  logic        req_take;
  logic        fire;
  logic        fire_kind;

  // row buffer and formers
  logic              rb_start;
  logic              rb_pix_valid;
  logic              rb_done;
  logic              rb_idle;
  logic [5:0]        rb_above1;
  logic [3:0]        rb_above2;
  logic              rb_left3;
  logic              rb_left4;
  logic              rb_at_pixel;
  logic [1:0]        rb_lane_ok;
  logic [2:0]        rb_ref_above;
  logic [2:0]        rb_ref_level;
  logic [2:0]        rb_ref_below;
  logic [11:0]       gen_addr;
  logic [1:0]        gen_mask;
  logic [1:0]        gen_force;
  logic [11:0]       ref_addr;
  logic [1:0]        ref_mask;
  logic [1:0]        ref_force;
  logic              abort_now;

  assign abort_now = dec_abort || quiesce;

  // Idle-unit gate. Every register of the decoder runs on unit_clk except the
  // four context memories, which MBIST needs whatever the decoder does. The
  // clock stops when nothing is under way and no input asks for a change.
  logic unit_clk;
  logic unit_enable;
  logic unit_idle;
  logic unit_wake;
  logic pulse_pending;
  logic word_returned;
  logic quiesce_held;

  assign pulse_pending = int_start || mq_start || mq_stop || ctx_segment || ctx_flush || rb_start ||
                         seg_begin || seg_abort || sym_alloc || exp_done || dec_done || dec_ok ||
                         dec_full || px_valid;

  // A returned word is aligned into the reference rows in the next cycle.
  assign unit_idle = (state == S_IDLE) && !integer_wait && !pulse_pending && !int_busy && !int_done &&
                     mq_idle && ctx_quiet && rb_idle && !word_returned;

  // A held quiesce changes nothing after its first cycle, so only its rise wakes the unit.
  assign unit_wake = dec_start || dec_abort || (quiesce && !quiesce_held) ||
                     seg_begin_done || sym_alloc_done || seg_commit_done ||
                     (idx_rd_valid && idx_rd_ready) || idx_rd_rvalid ||
                     (word_rd_valid && word_rd_ready) || word_rd_rvalid;

  assign unit_enable = !rst_n || !unit_idle || unit_wake;

  sdd_clock_gate u_idle_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_returned <= 1'b0;
      quiesce_held <= 1'b0;
    end else begin
      word_returned <= word_rd_rvalid;
      quiesce_held <= quiesce;
    end
  end

  // request stream
  always_comb begin
    if (int_busy) begin
      req_valid = int_req_valid;
      req_addr = int_req_addr;
      req_mask = int_req_mask;
      req_force = int_req_force;
      req_kind = 1'b0;
    end else if (bitmap_refine) begin
      req_valid = rb_pix_valid;
      req_addr = ref_addr;
      req_mask = ref_mask;
      req_force = ref_force;
      req_kind = 1'b1;
    end else begin
      req_valid = rb_pix_valid;
      req_addr = gen_addr;
      req_mask = gen_mask;
      req_force = gen_force;
      req_kind = 1'b1;
    end
  end

  sdd_int_decoder u_int (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(int_start),
    .abort(abort_now || state == S_REJECT),
    .iaid(int_iaid),
    .procedure(int_proc),
    .code_length(code_length),
    .busy(int_busy),
    .done(int_done),
    .value(int_value),
    .oob(int_oob),
    .req_valid(int_req_valid),
    .req_addr(int_req_addr),
    .req_mask(int_req_mask),
    .req_force(int_req_force),
    .req_take(req_take && int_busy),
    .bit_q(mq_bit_q),
    .dec_fire(fire && !fire_kind),
    .dec_bit(mq_bit)
  );

  sdd_mq_decoder u_mq (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mq_start),
    .stop(mq_stop),
    .ready(mq_ready),
    .idle(mq_idle),
    .cb_valid(cb_valid),
    .cb_data(cb_data),
    .cb_end(cb_end),
    .cb_ready(cb_ready),
    .decide(fire),
    .state(mq_state),
    .next_state(mq_next_state),
    .bit_now(mq_bit),
    .bit_q(mq_bit_q),
    .bit_prev_q(mq_bit_prev_q)
  );

  // context memories
  logic [3:0]       mem_a_men;
  logic [3:0]       mem_a_wen;
  logic [3:0]       mem_a_ren;
  logic [9:0]       mem_a_addr;
  logic [31:0]      mem_a_din;
  logic [3:0][31:0] mem_a_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] mem_b_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       mem_b_men;
  logic [3:0]       mem_b_wen;
  logic [9:0]       mem_b_addr;
  logic [31:0]      mem_b_din;

  sdd_ctx_state u_ctx (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .flush(ctx_flush || dec_abort || state == S_REJECT),
    .segment(ctx_segment),
    .ready(ctx_ready),
    .idle(ctx_idle),
    .quiet(ctx_quiet),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_force(req_force),
    .req_kind(req_kind),
    .req_take(req_take),
    .mq_ready(mq_ready),
    .bit_q(mq_bit_q),
    .bit_prev_q(mq_bit_prev_q),
    .fire(fire),
    .fire_kind(fire_kind),
    .state(mq_state),
    .next_state(mq_next_state),
    .mem_a_men(mem_a_men),
    .mem_a_wen(mem_a_wen),
    .mem_a_ren(mem_a_ren),
    .mem_a_addr(mem_a_addr),
    .mem_a_din(mem_a_din),
    .mem_a_dout(mem_a_dout),
    .mem_b_men(mem_b_men),
    .mem_b_wen(mem_b_wen),
    .mem_b_addr(mem_b_addr),
    .mem_b_din(mem_b_din)
  );

  sdd_sram_2p u_rctx0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_men(mem_a_men[0]), .a_wen(mem_a_wen[0]), .a_ren(mem_a_ren[0]), .a_addr(mem_a_addr),
    .a_din(mem_a_din), .a_bm({32{1'b1}}), .a_dout(mem_a_dout[0]),
    .b_men(mem_b_men[0]), .b_wen(mem_b_wen[0]), .b_ren(1'b0), .b_addr(mem_b_addr),
    .b_din(mem_b_din), .b_bm({32{1'b1}}), .b_dout(mem_b_dout[0]),
    .bist_en(bist_en), .bist_port(bist_port), .bist_men(bist_men), .bist_wen(bist_wen),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_check(bist_check),
    .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_fail(bist_fail_dict[0])
  );

  sdd_sram_2p u_rctx1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_men(mem_a_men[1]), .a_wen(mem_a_wen[1]), .a_ren(mem_a_ren[1]), .a_addr(mem_a_addr),
    .a_din(mem_a_din), .a_bm({32{1'b1}}), .a_dout(mem_a_dout[1]),
    .b_men(mem_b_men[1]), .b_wen(mem_b_wen[1]), .b_ren(1'b0), .b_addr(mem_b_addr),
    .b_din(mem_b_din), .b_bm({32{1'b1}}), .b_dout(mem_b_dout[1]),
    .bist_en(bist_en), .bist_port(bist_port), .bist_men(bist_men), .bist_wen(bist_wen),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_check(bist_check),
    .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_fail(bist_fail_dict[1])
  );

  sdd_sram_2p u_ictx0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_men(mem_a_men[2]), .a_wen(mem_a_wen[2]), .a_ren(mem_a_ren[2]), .a_addr(mem_a_addr),
    .a_din(mem_a_din), .a_bm({32{1'b1}}), .a_dout(mem_a_dout[2]),
    .b_men(mem_b_men[2]), .b_wen(mem_b_wen[2]), .b_ren(1'b0), .b_addr(mem_b_addr),
    .b_din(mem_b_din), .b_bm({32{1'b1}}), .b_dout(mem_b_dout[2]),
    .bist_en(bist_en), .bist_port(bist_port), .bist_men(bist_men), .bist_wen(bist_wen),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_check(bist_check),
    .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_fail(bist_fail_dict[2])
  );

  sdd_sram_2p u_ictx1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_men(mem_a_men[3]), .a_wen(mem_a_wen[3]), .a_ren(mem_a_ren[3]), .a_addr(mem_a_addr),
    .a_din(mem_a_din), .a_bm({32{1'b1}}), .a_dout(mem_a_dout[3]),
    .b_men(mem_b_men[3]), .b_wen(mem_b_wen[3]), .b_ren(1'b0), .b_addr(mem_b_addr),
    .b_din(mem_b_din), .b_bm({32{1'b1}}), .b_dout(mem_b_dout[3]),
    .bist_en(bist_en), .bist_port(bist_port), .bist_men(bist_men), .bist_wen(bist_wen),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_check(bist_check),
    .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_fail(bist_fail_dict[3])
  );

  sdd_row_buffer #(
    .SYM_MAX_WIDTH(SYM_MAX_WIDTH)
  ) u_rows (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .abort(dec_abort || state == S_REJECT),
    .start(rb_start),
    .refine(bitmap_refine),
    .width(bitmap_w),
    .height(bitmap_h),
    .at_x(bitmap_refine ? ra1_x : at_x),
    .at_y(bitmap_refine ? ra1_y : at_y),
    .ref_base(ref_base),
    .ref_width(ref_width),
    .ref_height(ref_height),
    .ref_dx(bitmap_dx),
    .ref_dy(bitmap_dy),
    .pix_valid(rb_pix_valid),
    .issue(req_take && !int_busy),
    .dec_pixel(fire && fire_kind),
    .dec_bit(mq_bit),
    .done(rb_done),
    .idle(rb_idle),
    .above1(rb_above1),
    .above2(rb_above2),
    .left3(rb_left3),
    .left4(rb_left4),
    .at_pixel(rb_at_pixel),
    .lane_ok(rb_lane_ok),
    .ref_above(rb_ref_above),
    .ref_level(rb_ref_level),
    .ref_below(rb_ref_below),
    .word_rd_valid(word_rd_valid),
    .word_rd_addr(word_rd_addr),
    .word_rd_ready(word_rd_ready),
    .word_rd_rvalid(word_rd_rvalid),
    .word_rd_data(word_rd_data)
  );

  sdd_ctx_generic u_generic (
    .template_sel(gen_template),
    .above1(rb_above1),
    .above2(rb_above2),
    .left3(rb_left3),
    .left4(rb_left4),
    .at_pixel(rb_at_pixel),
    .lane_ok(rb_lane_ok),
    .req_addr(gen_addr),
    .req_mask(gen_mask),
    .req_force(gen_force)
  );

  sdd_ctx_refine u_refine (
    .template_sel(ref_template),
    .ra1_x(ra1_x),
    .ra1_y(ra1_y),
    .ra2_x(ra2_x),
    .ra2_y(ra2_y),
    .above1(rb_above1[4:2]),
    .at_pixel(rb_at_pixel),
    .lane_ok(rb_lane_ok),
    .ref_above(rb_ref_above),
    .ref_level(rb_ref_level),
    .ref_below(rb_ref_below),
    .req_addr(ref_addr),
    .req_mask(ref_mask),
    .req_force(ref_force)
  );

  // Pixels to the store, one cycle behind the decision. px_data loads only at
  // a decision, because between decisions mq_bit follows the context
  // memories, which keep running while the decoder's clock is stopped.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= 1'b0;
    end else begin
      px_valid <= fire && fire_kind && !no_sink;
      if (fire) begin
        px_data <= mq_bit;
      end
    end
  end

  // symbol number to index entry
  logic [9:0] id_entry;

  always_comb begin
    id_entry = entry_base + 10'(symbol_id - {1'b0, in_total});
    for (int i = 3; i >= 0; i--) begin
      logic [12:0] below;
      below = 13'd0;
      for (int j = 0; j < i; j++) begin
        below = below + {1'b0, in_count[j]};
      end
      if (symbol_id >= below && symbol_id < below + {1'b0, in_count[i]}) begin
        id_entry = in_first[i] + 10'(symbol_id - below);
      end
    end
  end

  // values checked against the limits
  logic signed [20:0] height_sum;
  logic signed [20:0] width_sum;
  logic signed [20:0] refined_w;
  logic signed [20:0] refined_h;
  logic signed [24:0] run_end;

  assign height_sum = 21'(class_height) + 21'(int_value);
  assign width_sum = 21'(symbol_width) + 21'(int_value);
  assign refined_w = $signed({11'd0, ref_width}) + {refine_dw[19], refine_dw};
  assign refined_h = $signed({12'd0, ref_height}) + {int_value[19], int_value};
  assign run_end = $signed({12'd0, export_index}) + 25'(int_value);

  function automatic logic [15:0] clip16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] clip12(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'sd2047;
    end else if (value < -21'sd2047) begin
      return -12'sd2047;
    end
    return value[11:0];
  endfunction

  assign seg_num_new = num_new;
  assign seg_num_ex = num_ex;
  assign sym_w = symbol_width[9:0];
  assign sym_h = class_height[8:0];
  assign sym_entry = entry_base + decoded[9:0];
  assign agg_w = symbol_width[8:0];
  assign agg_h = class_height[8:0];
  assign blit_entry = ref_entry;
  assign blit_s = clip16(cur_s);
  assign blit_t = clip16(strip_t);
  assign blit_px_s = clip16(cur_s);
  assign blit_px_t = clip16(strip_t);
  assign blit_px_w = bitmap_w;
  assign blit_px_h = bitmap_h;
  assign idx_rd_entry = ref_entry;
  assign exp_src_entry = id_entry;
  assign dec_busy = (state != S_IDLE);

  assign agg_begin = (state == S_AGG_BEGIN) && !integer_wait && !no_sink && !abort_now;
  assign blit_sym_valid = (state == S_BLIT_SYMBOL) && !no_sink && !abort_now;
  assign blit_px_valid = (state == S_BLIT_PIXELS) && !no_sink && !abort_now;
  assign copy_out_valid = (state == S_COPY_OUT) && !no_sink && !abort_now;
  assign idx_rd_valid = (state == S_LOOKUP_READ) && !abort_now;
  assign exp_valid = (state == S_EXPORT_OUT) && (export_index != export_end) && (exported != num_ex) && !abort_now;

  // start an integer procedure
  task automatic decode_integer(input logic [3:0] procedure);
    int_start <= 1'b1;
    int_iaid <= 1'b0;
    int_proc <= procedure;
    integer_wait <= 1'b1;
  endtask

  task automatic decode_id();
    int_start <= 1'b1;
    int_iaid <= 1'b1;
    integer_wait <= 1'b1;
  endtask

  // conditions shared by the controller and the register groups
  logic run_step;
  logic height_ok;
  logic width_ok;
  logic export_ok;
  logic export_take;
  logic export_start;

  assign run_step = !abort_now && state != S_REJECT && !integer_wait;
  assign height_ok = !(int_oob || height_sum < 0 || height_sum > 21'sd511);
  assign width_ok = !int_oob && !(decoded == num_new || width_sum < 0 || width_sum > 21'(MW));
  assign export_ok = !(int_oob || int_value < 0 || run_end > $signed({12'd0, all_symbols}));
  assign export_take = (export_index != export_end) && (exported != num_ex) && exp_ready;
  assign export_start = (state == S_INIT && ctx_ready && !ctx_segment && num_new == 12'd0) ||
                        (state == S_WIDTH && int_oob && decoded == num_new);

  // controller
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      integer_wait <= 1'b0;
      int_start <= 1'b0;
      int_iaid <= 1'b0;
      int_proc <= 4'd0;
      mq_start <= 1'b0;
      mq_stop <= 1'b0;
      ctx_segment <= 1'b0;
      ctx_flush <= 1'b0;
      rb_start <= 1'b0;
      seg_begin <= 1'b0;
      seg_abort <= 1'b0;
      sym_alloc <= 1'b0;
      exp_done <= 1'b0;
      dec_done <= 1'b0;
      dec_ok <= 1'b0;
      dec_full <= 1'b0;
      begun <= 1'b0;
      bitmap_refine <= 1'b0;
      no_sink <= 1'b0;
      reject_full <= 1'b0;
    end else begin
      int_start <= 1'b0;
      mq_start <= 1'b0;
      mq_stop <= 1'b0;
      ctx_segment <= 1'b0;
      ctx_flush <= 1'b0;
      rb_start <= 1'b0;
      seg_begin <= 1'b0;
      seg_abort <= 1'b0;
      sym_alloc <= 1'b0;
      exp_done <= 1'b0;
      dec_done <= 1'b0;
      dec_ok <= 1'b0;
      dec_full <= 1'b0;
      if (int_done) begin
        integer_wait <= 1'b0;
      end

      if (abort_now) begin
        if (state != S_IDLE) begin
          // The store takes the entries with seg_begin, before it acknowledges them.
          seg_abort <= begun || state == S_BEGIN;
          mq_stop <= 1'b1;
          ctx_flush <= 1'b1;
        end
        state <= S_IDLE;
        begun <= 1'b0;
        integer_wait <= 1'b0;
        no_sink <= 1'b0;
      end else if (state == S_REJECT) begin
        seg_abort <= begun;
        begun <= 1'b0;
        dec_done <= 1'b1;
        dec_full <= reject_full;
        mq_stop <= 1'b1;
        ctx_flush <= 1'b1;
        no_sink <= 1'b0;
        integer_wait <= 1'b0;
        state <= S_IDLE;
      end else if (!integer_wait) begin
        case (state)
          S_IDLE: begin
            if (dec_start) begin
              seg_begin <= 1'b1;
              reject_full <= 1'b0;
              no_sink <= 1'b0;
              state <= S_BEGIN;
            end
          end

          S_BEGIN: begin
            code_length <= 4'd0;
            for (int i = 1; i <= 11; i++) begin
              if (all_symbols > (13'd1 << (i - 1))) begin
                code_length <= 4'(i);
              end
            end
            if (seg_begin_done) begin
              if (seg_begin_ok) begin
                begun <= 1'b1;
                ctx_segment <= 1'b1;
                mq_start <= 1'b1;
                state <= S_INIT;
              end else begin
                reject_full <= 1'b1;
                state <= S_REJECT;
              end
            end
          end

          S_INIT: begin
            if (ctx_ready && !ctx_segment) begin
              // A dictionary of inputs alone has no height class and goes
              // straight to its export runs. One without inputs either has no
              // export runs at all and goes to the check at their end.
              if (num_new == 12'd0) begin
                export_flag <= 1'b0;
                if (in_total == 12'd0) begin
                  state <= S_EXPORT_DONE;
                end else begin
                  decode_integer(IAEX);
                  state <= S_EXPORT_RUN;
                end
              end else begin
                decode_integer(IADH);
                state <= S_HEIGHT;
              end
            end
          end

          S_HEIGHT: begin
            if (!height_ok) begin
              state <= S_REJECT;
            end else begin
              decode_integer(IADW);
              state <= S_WIDTH;
            end
          end

          S_WIDTH: begin
            if (int_oob) begin
              if (decoded == num_new) begin
                export_flag <= 1'b0;
                decode_integer(IAEX);
                state <= S_EXPORT_RUN;
              end else begin
                decode_integer(IADH);
                state <= S_HEIGHT;
              end
            end else if (!width_ok) begin
              state <= S_REJECT;
            end else if (refagg) begin
              decode_integer(IAAI);
              state <= S_AGG_COUNT;
            end else begin
              bitmap_refine <= 1'b0;
              sym_alloc <= 1'b1;
              state <= S_ALLOC_WAIT;
            end
          end

          S_AGG_COUNT: begin
            if (int_oob || int_value < 20'sd1) begin
              state <= S_REJECT;
            end else if (int_value > 20'sd1 && (symbol_width > 12'sd256 || class_height > 11'sd256)) begin
              state <= S_REJECT;
            end else begin
              sym_alloc <= 1'b1;
              state <= S_ALLOC_WAIT;
            end
          end

          S_ALLOC_WAIT: begin
            if (sym_alloc_done) begin
              if (!sym_alloc_ok) begin
                reject_full <= 1'b1;
                state <= S_REJECT;
              end else begin
                state <= S_AFTER_ALLOC;
              end
            end
          end

          S_AFTER_ALLOC: begin
            if (!refagg) begin
              rb_start <= 1'b1;
              state <= S_BITMAP_RUN;
            end else if (instances == 20'd1) begin
              decode_id();
              state <= S_SINGLE_ID;
            end else begin
              no_sink <= (symbol_width == 12'sd0) || (class_height == 11'sd0);
              decode_integer(IADT);
              state <= S_AGG_BEGIN;
            end
          end

          S_SINGLE_ID: begin
            if ({1'b0, int_value[12:0]} >= {1'b0, in_total} + {2'b00, decoded}) begin
              state <= S_REJECT;
            end else begin
              decode_integer(IARDX);
              state <= S_SINGLE_DX;
            end
          end

          S_SINGLE_DX: begin
            if (int_oob) begin
              state <= S_REJECT;
            end else begin
              decode_integer(IARDY);
              state <= S_SINGLE_DY;
            end
          end

          S_SINGLE_DY: begin
            if (int_oob) begin
              state <= S_REJECT;
            end else begin
              state <= S_LOOKUP;
            end
          end

          S_LOOKUP: begin
            if (symbol_id < {1'b0, in_total} || sink_idle) begin
              state <= S_LOOKUP_READ;
            end
          end

          S_LOOKUP_READ: begin
            if (idx_rd_ready) begin
              state <= S_LOOKUP_DATA;
            end
          end

          S_LOOKUP_DATA: begin
            if (idx_rd_rvalid) begin
              state <= S_AFTER_LOOKUP;
            end
          end

          S_AFTER_LOOKUP: begin
            if (instances == 20'd1) begin
              bitmap_refine <= 1'b1;
              rb_start <= 1'b1;
              state <= S_BITMAP_RUN;
            end else if (!bitmap_refine) begin
              state <= S_BLIT_SYMBOL;
            end else begin
              decode_integer(IARDW);
              state <= S_REFINE_DW;
            end
          end

          S_BITMAP_RUN: begin
            if (rb_done && rb_idle && ctx_idle && !rb_start) begin
              if (instances == 20'd1 || !refagg) begin
                state <= S_SYMBOL_END;
              end else begin
                state <= S_INSTANCE_END;
              end
            end
          end

          S_SYMBOL_END: begin
            decode_integer(IADW);
            state <= S_WIDTH;
          end

          // text region, one strip, corner TOPLEFT
          S_AGG_BEGIN: begin
            if (int_oob) begin
              state <= S_REJECT;
            end else if (no_sink || agg_ready) begin
              state <= S_STRIP;
            end
          end

          S_STRIP: begin
            if (placed == instances) begin
              state <= S_AGG_WAIT;
            end else begin
              first_in_strip <= 1'b1;
              decode_integer(IADT);
              state <= S_STRIP_FIRST;
            end
          end

          S_STRIP_FIRST: begin
            if (int_oob) begin
              state <= S_REJECT;
            end else begin
              decode_integer(IAFS);
              state <= S_INSTANCE_S;
            end
          end

          S_INSTANCE_S: begin
            if (first_in_strip) begin
              if (int_oob) begin
                state <= S_REJECT;
              end else begin
                first_in_strip <= 1'b0;
                decode_id();
                state <= S_INSTANCE_ID;
              end
            end else if (int_oob) begin
              state <= S_STRIP;
            end else begin
              decode_id();
              state <= S_INSTANCE_ID;
            end
            if (!int_oob && placed == instances) begin
              state <= S_REJECT;
            end
          end

          S_INSTANCE_ID: begin
            if ({1'b0, int_value[12:0]} >= {1'b0, in_total} + {2'b00, decoded}) begin
              state <= S_REJECT;
            end else begin
              decode_integer(IARI);
              state <= S_INSTANCE_RI;
            end
          end

          S_INSTANCE_RI: begin
            if (int_oob) begin
              state <= S_REJECT;
            end else begin
              bitmap_refine <= (int_value != 20'sd0);
              state <= S_LOOKUP;
            end
          end

          S_REFINE_DW: begin
            decode_integer(IARDH);
            state <= S_REFINE_DH;
            if (int_oob) begin
              state <= S_REJECT;
            end
          end

          S_REFINE_DH: begin
            decode_integer(IARDX);
            state <= S_REFINE_DX;
            if (int_oob || refined_w < 0 || refined_w > 21'(MW) || refined_h < 0 || refined_h > 21'sd511) begin
              state <= S_REJECT;
            end
          end

          S_REFINE_DX: begin
            decode_integer(IARDY);
            state <= S_REFINE_DY;
            if (int_oob) begin
              state <= S_REJECT;
            end
          end

          S_REFINE_DY: begin
            state <= S_BLIT_PIXELS;
            if (int_oob) begin
              state <= S_REJECT;
            end
          end

          S_BLIT_SYMBOL: begin
            if (no_sink || blit_sym_ready) begin
              state <= S_INSTANCE_END;
            end
          end

          S_BLIT_PIXELS: begin
            if (no_sink || blit_px_ready) begin
              rb_start <= 1'b1;
              state <= S_BITMAP_RUN;
            end
          end

          S_INSTANCE_END: begin
            bitmap_refine <= 1'b0;
            decode_integer(IADS);
            state <= S_INSTANCE_S;
          end

          S_AGG_WAIT: begin
            if (no_sink || agg_idle) begin
              state <= S_COPY_OUT;
            end
          end

          S_COPY_OUT: begin
            if (no_sink || copy_out_ready) begin
              no_sink <= 1'b0;
              state <= S_SYMBOL_END;
            end
          end

          // export runs
          S_EXPORT_RUN: begin
            if (!export_ok) begin
              state <= S_REJECT;
            end else begin
              state <= export_flag ? S_EXPORT_OUT : S_EXPORT_DONE;
            end
          end

          S_EXPORT_OUT: begin
            if (export_index == export_end) begin
              state <= S_EXPORT_DONE;
            end else if (exported == num_ex) begin
              state <= S_REJECT;
            end
          end

          S_EXPORT_DONE: begin
            export_flag <= !export_flag;
            if (export_index != all_symbols) begin
              decode_integer(IAEX);
              state <= S_EXPORT_RUN;
            end else if (exported != num_ex) begin
              state <= S_REJECT;
            end else begin
              exp_done <= 1'b1;
              state <= S_COMMIT;
            end
          end

          S_COMMIT: begin
            if (seg_commit_done) begin
              dec_done <= 1'b1;
              dec_ok <= 1'b1;
              begun <= 1'b0;
              mq_stop <= 1'b1;
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Register groups. Each gate opens in exactly the cycles in which the
  // controller above would load its group, and the group loads at every
  // edge that it sees.
  logic segment_load;
  logic segment_clk;

  assign segment_load = run_step && state == S_IDLE && dec_start;

  sdd_clock_gate u_cg_segment (.clk(unit_clk), .enable(segment_load), .scan_en(scan_en), .gclk(segment_clk));

  always_ff @(posedge segment_clk) begin
    if (segment_load) begin
      refagg <= dec_refagg;
      gen_template <= dec_template;
      ref_template <= dec_rtemplate;
      at_x <= dec_at_x;
      at_y <= dec_at_y;
      ra1_x <= dec_rat_x1;
      ra1_y <= dec_rat_y1;
      ra2_x <= dec_rat_x2;
      ra2_y <= dec_rat_y2;
      num_new <= dec_num_new;
      num_ex <= dec_num_ex;
      in_first <= {dec_in_first3, dec_in_first2, dec_in_first1, dec_in_first0};
      in_count <= {dec_in_count3, dec_in_count2, dec_in_count1, dec_in_count0};
      in_total <= dec_in_total;
      all_symbols <= {1'b0, dec_in_total} + {1'b0, dec_num_new};
    end
  end

  // entry base
  logic entry_base_load;
  logic entry_base_clk;

  assign entry_base_load = run_step && state == S_BEGIN && seg_begin_done && seg_begin_ok;

  sdd_clock_gate u_cg_entry_base (.clk(unit_clk), .enable(entry_base_load), .scan_en(scan_en), .gclk(entry_base_clk));

  always_ff @(posedge entry_base_clk) begin
    if (entry_base_load) begin
      entry_base <= seg_entry_base;
    end
  end

  // class height
  logic height_load;
  logic height_clk;

  assign height_load = run_step && (state == S_INIT || (state == S_HEIGHT && height_ok));

  sdd_clock_gate u_cg_height (.clk(unit_clk), .enable(height_load), .scan_en(scan_en), .gclk(height_clk));

  always_ff @(posedge height_clk) begin
    if (height_load) begin
      class_height <= (state == S_INIT) ? 11'sd0 : height_sum[10:0];
    end
  end

  // decoded symbols
  logic decoded_load;
  logic decoded_clk;

  assign decoded_load = run_step && (state == S_INIT || state == S_SYMBOL_END);

  sdd_clock_gate u_cg_decoded (.clk(unit_clk), .enable(decoded_load), .scan_en(scan_en), .gclk(decoded_clk));

  always_ff @(posedge decoded_clk) begin
    if (decoded_load) begin
      decoded <= (state == S_INIT) ? 12'd0 : decoded + 12'd1;
    end
  end

  // symbol width
  logic width_load;
  logic width_clk;

  assign width_load = run_step && ((state == S_HEIGHT && height_ok) || (state == S_WIDTH && width_ok));

  sdd_clock_gate u_cg_width (.clk(unit_clk), .enable(width_load), .scan_en(scan_en), .gclk(width_clk));

  always_ff @(posedge width_clk) begin
    if (width_load) begin
      symbol_width <= (state == S_HEIGHT) ? 12'sd0 : width_sum[11:0];
    end
  end

  // bitmap size
  logic bitmap_size_load;
  logic bitmap_size_clk;

  assign bitmap_size_load = run_step && ((state == S_WIDTH && width_ok) || state == S_REFINE_DH);

  sdd_clock_gate u_cg_bitmap_size (.clk(unit_clk), .enable(bitmap_size_load), .scan_en(scan_en), .gclk(bitmap_size_clk));

  always_ff @(posedge bitmap_size_clk) begin
    if (bitmap_size_load) begin
      if (state == S_WIDTH) begin
        bitmap_w <= width_sum[9:0];
        bitmap_h <= class_height[8:0];
      end else begin
        bitmap_w <= refined_w[9:0];
        bitmap_h <= refined_h[8:0];
      end
    end
  end

  // aggregate instances
  logic instances_load;
  logic instances_clk;

  assign instances_load = run_step && state == S_AGG_COUNT;

  sdd_clock_gate u_cg_instances (.clk(unit_clk), .enable(instances_load), .scan_en(scan_en), .gclk(instances_clk));

  always_ff @(posedge instances_clk) begin
    if (instances_load) begin
      instances <= int_value;
    end
  end

  // placed instances
  logic placed_load;
  logic placed_clk;

  assign placed_load = run_step && ((state == S_AFTER_ALLOC && refagg && instances != 20'd1) ||
                                    state == S_INSTANCE_END);

  sdd_clock_gate u_cg_placed (.clk(unit_clk), .enable(placed_load), .scan_en(scan_en), .gclk(placed_clk));

  always_ff @(posedge placed_clk) begin
    if (placed_load) begin
      placed <= (state == S_AFTER_ALLOC) ? 20'd0 : placed + 20'd1;
    end
  end

  // strip position
  logic strip_load;
  logic strip_clk;

  assign strip_load = run_step && (state == S_AGG_BEGIN || (state == S_STRIP_FIRST && !int_oob));

  sdd_clock_gate u_cg_strip (.clk(unit_clk), .enable(strip_load), .scan_en(scan_en), .gclk(strip_clk));

  always_ff @(posedge strip_clk) begin
    if (strip_load) begin
      strip_t <= (state == S_AGG_BEGIN) ? -24'(int_value) : strip_t + 24'(int_value);
    end
  end

  // first instance of the strip
  logic first_s_load;
  logic first_s_clk;

  assign first_s_load = run_step && (state == S_AGG_BEGIN ||
                                     (state == S_INSTANCE_S && first_in_strip && !int_oob));

  sdd_clock_gate u_cg_first_s (.clk(unit_clk), .enable(first_s_load), .scan_en(scan_en), .gclk(first_s_clk));

  always_ff @(posedge first_s_clk) begin
    if (first_s_load) begin
      first_s <= (state == S_AGG_BEGIN) ? 24'sd0 : first_s + 24'(int_value);
    end
  end

  // current instance
  logic cur_s_load;
  logic cur_s_clk;

  assign cur_s_load = run_step && ((state == S_INSTANCE_S && !int_oob) || state == S_INSTANCE_END);

  sdd_clock_gate u_cg_cur_s (.clk(unit_clk), .enable(cur_s_load), .scan_en(scan_en), .gclk(cur_s_clk));

  always_ff @(posedge cur_s_clk) begin
    if (cur_s_load) begin
      if (state == S_INSTANCE_END) begin
        cur_s <= cur_s + 24'(bitmap_refine ? {14'd0, bitmap_w} : {14'd0, ref_width}) - 24'sd1;
      end else if (first_in_strip) begin
        cur_s <= first_s + 24'(int_value);
      end else begin
        cur_s <= cur_s + 24'(int_value);
      end
    end
  end

  // symbol number
  logic symbol_id_load;
  logic symbol_id_clk;

  assign symbol_id_load = run_step && (state == S_SINGLE_ID || state == S_INSTANCE_ID ||
                                       (state == S_EXPORT_RUN && export_ok) ||
                                       (state == S_EXPORT_OUT && export_take));

  sdd_clock_gate u_cg_symbol_id (.clk(unit_clk), .enable(symbol_id_load), .scan_en(scan_en), .gclk(symbol_id_clk));

  always_ff @(posedge symbol_id_clk) begin
    if (symbol_id_load) begin
      if (state == S_EXPORT_RUN) begin
        symbol_id <= export_index;
      end else if (state == S_EXPORT_OUT) begin
        symbol_id <= export_index + 13'd1;
      end else begin
        symbol_id <= int_value[12:0];
      end
    end
  end

  // reference entry and its index word
  logic ref_entry_load;
  logic ref_entry_clk;
  logic reference_load;
  logic reference_clk;

  assign ref_entry_load = run_step && state == S_LOOKUP;
  assign reference_load = run_step && state == S_LOOKUP_DATA && idx_rd_rvalid;

  sdd_clock_gate u_cg_ref_entry (.clk(unit_clk), .enable(ref_entry_load), .scan_en(scan_en), .gclk(ref_entry_clk));

  always_ff @(posedge ref_entry_clk) begin
    if (ref_entry_load) begin
      ref_entry <= id_entry;
    end
  end

  sdd_clock_gate u_cg_reference (.clk(unit_clk), .enable(reference_load), .scan_en(scan_en), .gclk(reference_clk));

  always_ff @(posedge reference_clk) begin
    if (reference_load) begin
      ref_base <= idx_rd_data[31:19];
      ref_width <= idx_rd_data[18:9];
      ref_height <= idx_rd_data[8:0];
    end
  end

  // refinement size deltas
  logic refine_dw_load;
  logic refine_dw_clk;
  logic refine_dh_load;
  logic refine_dh_clk;

  assign refine_dw_load = run_step && ((state == S_INSTANCE_RI && !int_oob) || state == S_REFINE_DW);
  assign refine_dh_load = run_step && ((state == S_INSTANCE_RI && !int_oob) || state == S_REFINE_DH);

  sdd_clock_gate u_cg_refine_dw (.clk(unit_clk), .enable(refine_dw_load), .scan_en(scan_en), .gclk(refine_dw_clk));

  always_ff @(posedge refine_dw_clk) begin
    if (refine_dw_load) begin
      refine_dw <= (state == S_INSTANCE_RI) ? 20'sd0 : int_value;
    end
  end

  sdd_clock_gate u_cg_refine_dh (.clk(unit_clk), .enable(refine_dh_load), .scan_en(scan_en), .gclk(refine_dh_clk));

  always_ff @(posedge refine_dh_clk) begin
    if (refine_dh_load) begin
      refine_dh <= (state == S_INSTANCE_RI) ? 19'sd0 : int_value[19:1];
    end
  end

  // reference offsets
  logic offset_x_load;
  logic offset_x_clk;
  logic offset_y_load;
  logic offset_y_clk;

  assign offset_x_load = run_step && ((state == S_SINGLE_DX && !int_oob) || state == S_REFINE_DX);
  assign offset_y_load = run_step && ((state == S_SINGLE_DY && !int_oob) || state == S_REFINE_DY);

  sdd_clock_gate u_cg_offset_x (.clk(unit_clk), .enable(offset_x_load), .scan_en(scan_en), .gclk(offset_x_clk));

  always_ff @(posedge offset_x_clk) begin
    if (offset_x_load) begin
      if (state == S_SINGLE_DX) begin
        bitmap_dx <= clip12({int_value[19], int_value});
      end else begin
        bitmap_dx <= clip12({int_value[19], int_value} + {refine_dw[19], refine_dw[19], refine_dw[19:1]});
      end
    end
  end

  sdd_clock_gate u_cg_offset_y (.clk(unit_clk), .enable(offset_y_load), .scan_en(scan_en), .gclk(offset_y_clk));

  always_ff @(posedge offset_y_clk) begin
    if (offset_y_load) begin
      if (state == S_SINGLE_DY) begin
        bitmap_dy <= clip12({int_value[19], int_value});
      end else begin
        bitmap_dy <= clip12({int_value[19], int_value} + 21'(refine_dh));
      end
    end
  end

  // export counters
  logic export_index_load;
  logic export_index_clk;
  logic export_end_load;
  logic export_end_clk;
  logic exported_load;
  logic exported_clk;

  assign export_index_load = run_step && (export_start || (state == S_EXPORT_RUN && export_ok && !export_flag) ||
                                          (state == S_EXPORT_OUT && export_take));
  assign export_end_load = run_step && state == S_EXPORT_RUN && export_ok;
  assign exported_load = run_step && (export_start || (state == S_EXPORT_OUT && export_take));

  sdd_clock_gate u_cg_export_index (.clk(unit_clk), .enable(export_index_load), .scan_en(scan_en),
                                    .gclk(export_index_clk));

  always_ff @(posedge export_index_clk) begin
    if (export_index_load) begin
      if (state == S_EXPORT_RUN) begin
        export_index <= run_end[12:0];
      end else if (state == S_EXPORT_OUT) begin
        export_index <= export_index + 13'd1;
      end else begin
        export_index <= 13'd0;
      end
    end
  end

  sdd_clock_gate u_cg_export_end (.clk(unit_clk), .enable(export_end_load), .scan_en(scan_en), .gclk(export_end_clk));

  always_ff @(posedge export_end_clk) begin
    if (export_end_load) begin
      export_end <= run_end[12:0];
    end
  end

  sdd_clock_gate u_cg_exported (.clk(unit_clk), .enable(exported_load), .scan_en(scan_en), .gclk(exported_clk));

  always_ff @(posedge exported_clk) begin
    if (exported_load) begin
      exported <= (state == S_EXPORT_OUT) ? exported + 12'd1 : 12'd0;
    end
  end

  // result of a committed dictionary
  logic result_load;
  logic result_clk;

  // The gate is also open during reset, so that a simulation whose reset is
  // low from time zero, with no falling edge, still resets the group.
  assign result_load = !rst_n || (run_step && state == S_COMMIT && seg_commit_done);

  sdd_clock_gate u_cg_result (.clk(unit_clk), .enable(result_load), .scan_en(scan_en), .gclk(result_clk));

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_first_entry <= 10'd0;
      dec_export_count <= 12'd0;
    end else if (result_load) begin
      begin
        dec_first_entry <= seg_first_entry;
        dec_export_count <= num_ex;
      end
    end
  end

endmodule
