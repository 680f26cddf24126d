// Symbol store: allocation, index table, bank arbitration and the fetch port
//
// Words and index entries are handed out by two bump pointers, which a segment
// commits at its end or rolls back on abort. Every SRAM input is driven from a
// register loaded by the arbiter one cycle ahead, except the fetch's index read,
// which comes straight from the request to keep the fetch latency. The fetch
// goes first, then the pending symbol write in any other bank, then one read
// for the decoder or the blitter, taking turns. All reads share one return
// path, so a store read waits while the fetch reads; data returns three
// cycles after the grant, in order.
module sdd_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,

  // segment
  input  logic        seg_begin,
  input  logic [11:0] seg_num_new,
  input  logic [11:0] seg_num_ex,
  output logic        seg_begin_done,
  output logic        seg_begin_ok,
  output logic [9:0]  seg_entry_base,
  input  logic        seg_abort,

  // symbol allocation and pixels
  input  logic        sym_alloc,
  input  logic [9:0]  sym_w,
  input  logic [8:0]  sym_h,
  input  logic [9:0]  sym_entry,
  output logic        sym_alloc_done,
  output logic        sym_alloc_ok,
  input  logic        px_valid,
  input  logic        px_data,
  output logic        sink_idle,

  // reads for the decoder
  input  logic        idx_rd_valid,
  input  logic [9:0]  idx_rd_entry,
  output logic        idx_rd_ready,
  output logic        idx_rd_rvalid,
  output logic [31:0] idx_rd_data,
  input  logic        word_rd_valid,
  input  logic [12:0] word_rd_addr,
  output logic        word_rd_ready,
  output logic        word_rd_rvalid,
  output logic [63:0] word_rd_data,

  // aggregates
  input  logic        agg_begin,
  input  logic [8:0]  agg_w,
  input  logic [8:0]  agg_h,
  output logic        agg_ready,
  input  logic        blit_sym_valid,
  input  logic [9:0]  blit_entry,
  input  logic [15:0] blit_s,
  input  logic [15:0] blit_t,
  output logic        blit_sym_ready,
  input  logic        blit_px_valid,
  input  logic [15:0] blit_px_s,
  input  logic [15:0] blit_px_t,
  input  logic [9:0]  blit_px_w,
  input  logic [8:0]  blit_px_h,
  output logic        blit_px_ready,
  input  logic        copy_out_valid,
  output logic        copy_out_ready,
  output logic        agg_idle,

  // exports and commit
  input  logic        exp_valid,
  input  logic [9:0]  exp_src_entry,
  output logic        exp_ready,
  input  logic        exp_done,
  output logic        seg_commit_done,
  output logic [9:0]  seg_first_entry,

  // parser
  input  logic        freq_valid,
  input  logic [3:0]  freq_code,
  input  logic [9:0]  freq_entry,
  output logic        freq_ready,
  output logic        fetch_busy,
  output logic        beat_held,
  input  logic        store_clear,

  // output port
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  // BIST
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail_store
);

  import sdd_pkg::*;

  logic stop;

  assign stop = quiesce | seg_abort;

  // fetch port
  logic        fetch_index_request;
  logic [9:0]  fetch_index_entry;
  logic        fetch_word_request;
  logic [12:0] fetch_word_address;
  logic [63:0] fetch_word_data;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic [31:0] index_dout;

  sdd_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .freq_valid(freq_valid),
    .freq_code(freq_code),
    .freq_entry(freq_entry),
    .freq_ready(freq_ready),
    .fetch_busy(fetch_busy),
    .index_request(fetch_index_request),
    .index_entry(fetch_index_entry),
    .index_data(index_dout),
    .word_request(fetch_word_request),
    .word_address(fetch_word_address),
    .word_data(fetch_word_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready)
  );

  sdd_out_port u_out_port (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .beat_held(beat_held),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last)
  );

  // blitter
  logic        sink_start;
  logic [9:0]  alloc_width;
  logic [8:0]  alloc_height;
  logic [12:0] word_pointer;
  logic        blit_index_request;
  logic [9:0]  blit_index_entry;
  logic        blit_index_grant;
  logic        blit_index_valid;
  logic        blit_read_request;
  logic [12:0] blit_read_address;
  logic        blit_read_grant;
  logic [63:0] read_data;
  logic        write_request;
  logic [12:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_grant;
  logic        scratch_men;
  logic        scratch_wen;
  logic [9:0]  scratch_addr;
  logic [63:0] scratch_din;
  logic [63:0] scratch_bm;
  logic [63:0] scratch_dout;

  sdd_blitter u_blitter (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .cancel(seg_abort),
    .scan_en(scan_en),
    .sink_start(sink_start),
    .sink_base(word_pointer),
    .sink_width(alloc_width),
    .sink_height(alloc_height),
    .sink_idle(sink_idle),
    .px_valid(px_valid),
    .px_data(px_data),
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
    .index_request(blit_index_request),
    .index_entry(blit_index_entry),
    .index_grant(blit_index_grant),
    .index_valid(blit_index_valid),
    .index_data(index_dout),
    .read_request(blit_read_request),
    .read_address(blit_read_address),
    .read_grant(blit_read_grant),
    .read_data(read_data),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_grant(write_grant),
    .scratch_men(scratch_men),
    .scratch_wen(scratch_wen),
    .scratch_addr(scratch_addr),
    .scratch_din(scratch_din),
    .scratch_bm(scratch_bm),
    .scratch_dout(scratch_dout)
  );

  // index entries
  logic [10:0] entry_pointer;
  logic [10:0] entry_mark;
  logic [12:0] word_mark;
  logic [12:0] entries_needed;
  logic        entries_fit;

  assign entries_needed = {1'b0, seg_num_new} + {1'b0, seg_num_ex};
  assign entries_fit = entries_needed <= {2'b0, 11'd1024 - entry_pointer};

  // symbol allocation
  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_MULTIPLY,
    ALLOC_CHECK,
    ALLOC_WRITE
  } alloc_state_t;

  alloc_state_t alloc_state;
  logic [9:0]   alloc_entry;
  logic [18:0]  alloc_pixels;
  logic [3:0]   alloc_bit;
  logic [12:0]  alloc_words;
  logic         alloc_fits;
  logic         alloc_grant;

  logic [15:0]  height_bits;

  assign height_bits = 16'(alloc_height);
  assign alloc_words = 13'((alloc_pixels + 19'd63) >> 6);
  assign alloc_fits = ({1'b0, word_pointer} + {1'b0, alloc_words}) <= 14'(STORE_WORDS);

  // exports
  typedef enum logic [1:0] {
    EXPORT_IDLE,
    EXPORT_READ,
    EXPORT_WAIT
  } export_state_t;

  export_state_t export_state;
  logic [9:0]    export_source;
  logic [9:0]    export_entry;
  logic          export_grant;
  logic          export_valid;
  logic          commit_pending;
  logic          commit;

  assign exp_ready = (export_state == EXPORT_IDLE) & ~stop;

  // index port
  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_DECODER,
    TAG_BLITTER,
    TAG_EXPORT
  } tag_t;

  logic        index_valid;
  logic        index_write;
  logic [9:0]  index_address;
  logic [31:0] index_din;
  tag_t        index_tag;
  tag_t        tag_1;
  tag_t        tag_2;
  logic        index_issue;
  logic        index_free;
  logic        decoder_index_grant;

  // The fetch's index read bypasses the request register; a request already
  // waiting there is held for a cycle.
  assign index_issue = index_valid & ~fetch_index_request;
  assign index_free = (~index_valid | index_issue) & ~stop & (export_state != EXPORT_WAIT);
  assign alloc_grant = (alloc_state == ALLOC_WRITE) & sink_idle & agg_idle & index_free;
  assign export_grant = (export_state == EXPORT_READ) & index_free & ~alloc_grant;
  assign blit_index_grant = blit_index_request & index_free & ~alloc_grant & (export_state != EXPORT_READ);
  assign decoder_index_grant = idx_rd_valid & index_free & ~alloc_grant & (export_state != EXPORT_READ) &
                               ~blit_index_request;
  assign idx_rd_ready = decoder_index_grant;
  assign export_valid = (tag_2 == TAG_EXPORT) & (export_state == EXPORT_WAIT);
  assign blit_index_valid = (tag_2 == TAG_BLITTER);
  assign idx_rd_rvalid = (tag_2 == TAG_DECODER);
  assign idx_rd_data = index_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      tag_1 <= TAG_NONE;
      tag_2 <= TAG_NONE;
    end else if (stop) begin
      index_valid <= 1'b0;
      tag_1 <= TAG_NONE;
      tag_2 <= TAG_NONE;
    end else begin
      index_valid <= (index_valid & ~index_issue) | alloc_grant | export_grant | blit_index_grant |
                     decoder_index_grant | export_valid;
      tag_1 <= (index_issue && !index_write) ? index_tag : TAG_NONE;
      tag_2 <= tag_1;
    end
  end

  logic index_request_clk;
  logic index_din_clk;

  sdd_clock_gate u_cg_index_request (
    .clk(clk),
    .enable(alloc_grant | export_valid | export_grant | blit_index_grant | decoder_index_grant),
    .scan_en(scan_en),
    .gclk(index_request_clk)
  );

  sdd_clock_gate u_cg_index_din (
    .clk(clk),
    .enable(alloc_grant | export_valid),
    .scan_en(scan_en),
    .gclk(index_din_clk)
  );

  always_ff @(posedge index_request_clk) begin
    if (alloc_grant) begin
      index_write <= 1'b1;
      index_address <= alloc_entry;
      index_tag <= TAG_NONE;
    end else if (export_valid) begin
      index_write <= 1'b1;
      index_address <= export_entry;
      index_tag <= TAG_NONE;
    end else if (export_grant) begin
      index_write <= 1'b0;
      index_address <= export_source;
      index_tag <= TAG_EXPORT;
    end else if (blit_index_grant) begin
      index_write <= 1'b0;
      index_address <= blit_index_entry;
      index_tag <= TAG_BLITTER;
    end else if (decoder_index_grant) begin
      index_write <= 1'b0;
      index_address <= idx_rd_entry;
      index_tag <= TAG_DECODER;
    end
  end

  always_ff @(posedge index_din_clk) begin
    if (alloc_grant) begin
      index_din <= {word_pointer, alloc_width, alloc_height};
    end else if (export_valid) begin
      index_din <= index_dout;
    end
  end

  // segment begin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_begin_done <= 1'b0;
      seg_begin_ok <= 1'b0;
    end else begin
      seg_begin_done <= seg_begin & ~stop;
      if (seg_begin) begin
        seg_begin_ok <= entries_fit;
      end
    end
  end

  logic segment_clk;

  sdd_clock_gate u_cg_segment (.clk(clk), .enable(seg_begin), .scan_en(scan_en), .gclk(segment_clk));

  always_ff @(posedge segment_clk) begin
    if (seg_begin) begin
      seg_entry_base <= entry_pointer[9:0];
      seg_first_entry <= 10'(entry_pointer + {1'b0, seg_num_new[9:0]});
    end
  end

  // pointers
  logic pointers_clk;
  logic marks_clk;

  sdd_clock_gate u_cg_pointers (
    .clk(clk),
    .enable(store_clear | seg_abort | seg_begin | alloc_grant),
    .scan_en(scan_en),
    .gclk(pointers_clk)
  );

  sdd_clock_gate u_cg_marks (.clk(clk), .enable(store_clear | commit), .scan_en(scan_en), .gclk(marks_clk));

  always_ff @(posedge pointers_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pointer <= '0;
      entry_pointer <= '0;
    end else if (store_clear) begin
      word_pointer <= '0;
      entry_pointer <= '0;
    end else if (seg_abort) begin
      word_pointer <= word_mark;
      entry_pointer <= entry_mark;
    end else begin
      if (seg_begin && entries_fit && !quiesce) begin
        entry_pointer <= entry_pointer + entries_needed[10:0];
      end
      if (alloc_grant) begin
        word_pointer <= word_pointer + alloc_words;
      end
    end
  end

  always_ff @(posedge marks_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_mark <= '0;
      entry_mark <= '0;
    end else if (store_clear) begin
      word_mark <= '0;
      entry_mark <= '0;
    end else if (commit) begin
      word_mark <= word_pointer;
      entry_mark <= entry_pointer;
    end
  end

  // Width times height, one bit of the height a cycle from the top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_state <= ALLOC_IDLE;
      sym_alloc_done <= 1'b0;
      sym_alloc_ok <= 1'b0;
    end else if (stop) begin
      alloc_state <= ALLOC_IDLE;
      sym_alloc_done <= 1'b0;
    end else begin
      sym_alloc_done <= 1'b0;
      case (alloc_state)
        ALLOC_IDLE: begin
          if (sym_alloc) begin
            alloc_state <= ALLOC_MULTIPLY;
          end
        end
        ALLOC_MULTIPLY: begin
          if (alloc_bit == 4'd0) begin
            alloc_state <= ALLOC_CHECK;
          end
        end
        ALLOC_CHECK: begin
          if (!alloc_fits) begin
            alloc_state <= ALLOC_IDLE;
            sym_alloc_done <= 1'b1;
            sym_alloc_ok <= 1'b0;
          end else begin
            alloc_state <= ALLOC_WRITE;
          end
        end
        ALLOC_WRITE: begin
          if (alloc_grant) begin
            alloc_state <= ALLOC_IDLE;
            sym_alloc_done <= 1'b1;
            sym_alloc_ok <= 1'b1;
          end
        end
        default: alloc_state <= ALLOC_IDLE;
      endcase
    end
  end

  logic alloc_take;
  logic alloc_clk;
  logic multiply_clk;

  assign alloc_take = (alloc_state == ALLOC_IDLE) & sym_alloc;

  sdd_clock_gate u_cg_alloc (.clk(clk), .enable(alloc_take), .scan_en(scan_en), .gclk(alloc_clk));
  sdd_clock_gate u_cg_multiply (
    .clk(clk),
    .enable(alloc_take | (alloc_state == ALLOC_MULTIPLY)),
    .scan_en(scan_en),
    .gclk(multiply_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (alloc_take) begin
      alloc_width <= sym_w;
      alloc_height <= sym_h;
      alloc_entry <= sym_entry;
    end
  end

  always_ff @(posedge multiply_clk) begin
    if (alloc_take) begin
      alloc_pixels <= '0;
      alloc_bit <= 4'd8;
    end else if (alloc_state == ALLOC_MULTIPLY) begin
      alloc_pixels <= {alloc_pixels[17:0], 1'b0} + (height_bits[alloc_bit] ? {9'b0, alloc_width} : 19'd0);
      alloc_bit <= alloc_bit - 4'd1;
    end
  end

  assign sink_start = alloc_grant;

  // A new request while one is still being served is an error of the decoder.
  always_ff @(posedge clk) begin
    if (rst_n && !stop && sym_alloc) begin
      assert (alloc_state == ALLOC_IDLE) else $error("sdd_store: sym_alloc while busy");
    end
  end

  // exports and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_state <= EXPORT_IDLE;
      commit_pending <= 1'b0;
      seg_commit_done <= 1'b0;
    end else if (stop) begin
      export_state <= EXPORT_IDLE;
      commit_pending <= 1'b0;
      seg_commit_done <= 1'b0;
    end else begin
      seg_commit_done <= commit;
      if (exp_done) begin
        commit_pending <= 1'b1;
      end else if (commit) begin
        commit_pending <= 1'b0;
      end
      case (export_state)
        EXPORT_IDLE: begin
          if (exp_valid) begin
            export_state <= EXPORT_READ;
          end
        end
        EXPORT_READ: begin
          if (export_grant) begin
            export_state <= EXPORT_WAIT;
          end
        end
        EXPORT_WAIT: begin
          if (export_valid) begin
            export_state <= EXPORT_IDLE;
          end
        end
        default: export_state <= EXPORT_IDLE;
      endcase
    end
  end

  // The last export write and the blitter's last symbol word must have reached
  // the macros before the parser can list the dictionary and a fetch read them.
  assign commit = commit_pending & (export_state == EXPORT_IDLE) & ~index_valid & sink_idle & ~stop;

  always_ff @(posedge clk) begin
    if (rst_n && export_valid) begin
      assert (!index_valid) else $error("sdd_store: export write finds the index request register full");
    end
  end

  logic export_source_clk;
  logic export_entry_clk;

  sdd_clock_gate u_cg_export_source (
    .clk(clk),
    .enable((export_state == EXPORT_IDLE) & exp_valid),
    .scan_en(scan_en),
    .gclk(export_source_clk)
  );

  sdd_clock_gate u_cg_export_entry (
    .clk(clk),
    .enable(seg_begin | export_valid),
    .scan_en(scan_en),
    .gclk(export_entry_clk)
  );

  always_ff @(posedge export_source_clk) begin
    if (export_state == EXPORT_IDLE && exp_valid) begin
      export_source <= exp_src_entry;
    end
  end

  always_ff @(posedge export_entry_clk) begin
    if (seg_begin) begin
      export_entry <= 10'(entry_pointer + {1'b0, seg_num_new[9:0]});
    end else if (export_valid) begin
      export_entry <= export_entry + 10'd1;
    end
  end

  // bank arbitration
  logic [2:0]  fetch_bank;
  logic [2:0]  write_bank;
  logic [2:0]  decoder_bank;
  logic [2:0]  blit_bank;
  logic        decoder_free;
  logic        blit_free;
  logic        decoder_grant;
  logic        prefer_blit;
  logic        read_grant;
  logic [12:0] read_address;

  assign fetch_bank = fetch_word_address[12:10];
  assign write_bank = write_address[12:10];
  assign decoder_bank = word_rd_addr[12:10];
  assign blit_bank = blit_read_address[12:10];

  assign write_grant = write_request & ~stop & ~(fetch_word_request & (fetch_bank == write_bank));
  assign decoder_free = word_rd_valid & ~stop & ~fetch_word_request & ~(write_grant & (write_bank == decoder_bank));
  assign blit_free = blit_read_request & ~stop & ~fetch_word_request & ~(write_grant & (write_bank == blit_bank));
  assign decoder_grant = decoder_free & (~blit_free | ~prefer_blit);
  assign blit_read_grant = blit_free & (~decoder_free | prefer_blit);
  assign read_grant = decoder_grant | blit_read_grant;
  assign read_address = decoder_grant ? word_rd_addr : blit_read_address;
  assign word_rd_ready = decoder_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_blit <= 1'b0;
    end else if (decoder_grant) begin
      prefer_blit <= 1'b1;
    end else if (blit_read_grant) begin
      prefer_blit <= 1'b0;
    end
  end

  // bank input registers
  logic [BANKS-1:0] bank_men;
  logic [BANKS-1:0] bank_wen;
  logic [9:0]       bank_addr [BANKS];
  logic [63:0]      bank_dout [BANKS];

  logic [BANKS-1:0] bank_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = (fetch_word_request & (fetch_bank == 3'(b))) |
                       (write_grant & (write_bank == 3'(b))) |
                       (read_grant & (read_address[12:10] == 3'(b)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_men[b] <= bank_select[b];
        bank_wen[b] <= write_grant & (write_bank == 3'(b));
      end
    end
  end

  // A bank's address is loaded only for an access to it; the macro ignores it otherwise.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_address
    logic       address_clk;
    logic [9:0] address;

    sdd_clock_gate u_cg_bank_address (
      .clk(clk),
      .enable(bank_select[b]),
      .scan_en(scan_en),
      .gclk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (fetch_word_request && fetch_bank == 3'(b)) begin
        address <= fetch_word_address[9:0];
      end else if (write_grant && write_bank == 3'(b)) begin
        address <= write_address[9:0];
      end else if (read_grant && read_address[12:10] == 3'(b)) begin
        address <= read_address[9:0];
      end
    end

    assign bank_addr[b] = address;
  end

  // read returns
  logic [2:0] read_bank_1;
  logic [2:0] read_bank_2;
  logic [2:0] read_bank_3;
  logic [2:0] decoder_read;

  always_ff @(posedge clk) begin
    read_bank_1 <= fetch_word_request ? fetch_bank : read_address[12:10];
    read_bank_2 <= read_bank_1;
    read_bank_3 <= read_bank_2;
  end

  // Reads granted before a stop still return, because the row buffer counts
  // every grant until its word comes back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_read <= '0;
    end else begin
      decoder_read <= {decoder_read[1:0], decoder_grant};
    end
  end

  assign word_rd_rvalid = decoder_read[2];
  assign read_data = (read_bank_3 < 3'(BANKS)) ? bank_dout[read_bank_3] : '0;
  assign fetch_word_data = read_data;
  assign word_rd_data = read_data;

  // memories
  logic [BANKS-1:0] bank_fail;
  logic             scratch_fail;
  logic             index_fail;

  sdd_sram_1p #(.WIDTH(64)) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(~bank_wen[0]),
    .addr(bank_addr[0]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[0]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[0])
  );

  sdd_sram_1p #(.WIDTH(64)) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(~bank_wen[1]),
    .addr(bank_addr[1]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[1]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[1])
  );

  sdd_sram_1p #(.WIDTH(64)) u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(~bank_wen[2]),
    .addr(bank_addr[2]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[2]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[2])
  );

  sdd_sram_1p #(.WIDTH(64)) u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(~bank_wen[3]),
    .addr(bank_addr[3]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[3]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[3])
  );

  sdd_sram_1p #(.WIDTH(64)) u_bank4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(~bank_wen[4]),
    .addr(bank_addr[4]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[4]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[4])
  );

  sdd_sram_1p #(.WIDTH(64)) u_bank5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .ren(~bank_wen[5]),
    .addr(bank_addr[5]),
    .din(write_data),
    .bm(write_mask),
    .dout(bank_dout[5]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[5])
  );

  sdd_sram_1p #(.WIDTH(64)) u_scratch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(scratch_men),
    .wen(scratch_wen),
    .ren(~scratch_wen),
    .addr(scratch_addr),
    .din(scratch_din),
    .bm(scratch_bm),
    .dout(scratch_dout),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(scratch_fail)
  );

  logic index_men;
  logic index_wen;

  assign index_men = fetch_index_request | (index_valid & ~quiesce);
  assign index_wen = ~fetch_index_request & index_write;

  sdd_sram_1p #(.WIDTH(32)) u_index (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(index_men),
    .wen(index_wen),
    .ren(~index_wen),
    .addr(fetch_index_request ? fetch_index_entry : index_address),
    .din(index_din),
    .bm('1),
    .dout(index_dout),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(index_fail)
  );

  assign bist_fail_store = {index_fail, scratch_fail, bank_fail};

endmodule
