// Pixel packer, aggregate scratch and blits
//
// The decoder's pixel stream goes either into the current symbol's words, which
// we pack and hand to the store as masked writes, or after blit_px into the
// scratch bitmap, one masked write of a one per set pixel. A symbol blit reads
// the stored symbol row by row, shifts each word onto the scratch word grid
// and writes ones under the shifted bits, with no read of the scratch. Copy-out
// reads the aggregate box row by row and packs it into the current symbol.
// The register "bits" holds the pixel word being packed, the part of a blit
// word that spills into the next scratch word, or the partly filled copy-out
// word; these never overlap because a symbol's pixels end before the next
// symbol's aggregate starts.
module sdd_blitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        cancel,
  input  logic        scan_en,

  // symbol sink from the allocator
  input  logic        sink_start,
  input  logic [12:0] sink_base,
  input  logic [9:0]  sink_width,
  input  logic [8:0]  sink_height,
  output logic        sink_idle,

  input  logic        px_valid,
  input  logic        px_data,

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

  // index entry read
  output logic        index_request,
  output logic [9:0]  index_entry,
  input  logic        index_grant,
  input  logic        index_valid,
  input  logic [31:0] index_data,

  // store word read, data three cycles after the grant
  output logic        read_request,
  output logic [12:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // store word write; data and mask are held through the cycle after the grant
  output logic        write_request,
  output logic [12:0] write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  input  logic        write_grant,

  // scratch
  output logic        scratch_men,
  output logic        scratch_wen,
  output logic [9:0]  scratch_addr,
  output logic [63:0] scratch_din,
  output logic [63:0] scratch_bm,
  input  logic [63:0] scratch_dout
);

  import sdd_pkg::*;

  localparam logic [63:0] ONES = '1;

  // bits 63 down to 63 - n set
  function automatic logic [63:0] upto(input logic [5:0] n);
    return ~(ONES >> 1 >> n);
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    PIXELS,
    BLIT_INDEX,
    BLIT_WAIT,
    BLIT_SETUP,
    BLIT_ROW,
    BLIT_STEP,
    BLIT_DRAIN,
    COPY_WAIT0,
    COPY_WAIT1,
    COPY_PROCESS,
    COPY_FLUSH
  } state_t;

  typedef struct packed {
    logic       write;
    logic       first;
    logic       last;
    logic [5:0] shift;
    logic [9:0] target;
  } step_t;

  state_t      state;
  logic        stop;

  assign stop = quiesce | cancel;

  // box and shared counters
  logic [7:0]  box_w_last;
  logic [7:0]  box_h_last;
  logic [15:0] column;
  logic [15:0] row;
  logic [15:0] column_first;
  logic [15:0] column_last;
  logic [15:0] row_last;
  logic [1:0]  chunk;
  logic [63:0] bits;

  // symbol sink
  logic        symbol_active;
  logic [5:0]  bit_position;
  logic [12:0] sink_address;

  // blit
  logic [9:0]  entry_hold;
  logic [12:0] blit_base;
  logic [9:0]  blit_width;
  logic        blit_empty;
  logic [18:0] row_origin;
  logic [7:0]  column_low;
  logic [7:0]  column_high;
  logic [2:0]  step;
  logic [2:0]  step_last;
  logic [5:0]  row_shift;
  logic [12:0] step_address;
  logic        step_new_valid;
  step_t       step_new;
  logic [3:1]  step_valid;
  step_t       step_1;
  step_t       step_2;
  step_t       step_3;

  // copy-out
  logic [5:0]  fill;

  // scratch request
  logic        scratch_enable;
  logic        scratch_write;

  // pending store write
  logic        write_valid;
  logic        write_issued;
  logic [5:0]  write_count;

  // The last, partly filled word of a symbol can follow a full word by one
  // cycle, so it waits in "bits" until the pending write is free.
  logic        tail_pending;
  logic        tail_write;

  assign tail_pending = ~symbol_active & (bit_position != '0);
  assign tail_write = tail_pending & ~write_valid & ~stop;

  // commands
  logic        idle;
  logic        take_agg;
  logic        take_blit;
  logic        take_px;
  logic        take_copy;

  // A new symbol sink takes the shared counters, so no command starts with it.
  assign idle = (state == IDLE) & ~stop & ~sink_start & ~tail_pending;
  assign agg_ready = idle;
  assign blit_sym_ready = idle & ~agg_begin;
  assign blit_px_ready = idle & ~agg_begin & ~blit_sym_valid;
  assign copy_out_ready = idle & ~agg_begin & ~blit_sym_valid & ~blit_px_valid;
  assign take_agg = agg_begin & agg_ready;
  assign take_blit = blit_sym_valid & blit_sym_ready;
  assign take_px = blit_px_valid & blit_px_ready;
  assign take_copy = copy_out_valid & copy_out_ready;

  assign agg_idle = (state == IDLE) & (step_valid == '0);
  assign sink_idle = (bit_position == '0) & ~write_valid & (state != PIXELS) & (state != COPY_WAIT0) &
                     (state != COPY_WAIT1) & (state != COPY_PROCESS) & (state != COPY_FLUSH);

  // pixel position
  logic        pixel_to_scratch;
  logic        pixel_to_symbol;
  logic [5:0]  pixel_bit;
  logic [63:0] pixel_onehot;
  logic [63:0] packed_word;
  logic        row_end;
  logic        sink_end;
  logic        pixel_visible;

  assign pixel_to_scratch = px_valid & (state == PIXELS);
  assign pixel_to_symbol = px_valid & (state != PIXELS) & symbol_active;
  assign pixel_bit = (state == PIXELS) ? column[5:0] : bit_position;
  assign pixel_onehot = 64'h8000_0000_0000_0000 >> pixel_bit;
  assign packed_word = px_data ? (bits | pixel_onehot) : (bits & ~pixel_onehot);
  assign row_end = (column == column_last);
  assign sink_end = row_end & (row == row_last);
  assign pixel_visible = (column[15:8] == '0) & (column[7:0] <= box_w_last) &
                         (row[15:8] == '0) & (row[7:0] <= box_h_last);

  // last column and row of a pixel sink or a blit
  logic        size_load;
  logic [15:0] column_base;
  logic [9:0]  column_span;
  logic [15:0] row_base;
  logic [8:0]  row_span;

  assign size_load = take_px | sink_start | ((state == BLIT_WAIT) & index_valid);
  assign column_base = take_px ? blit_px_s : sink_start ? 16'd0 : column_first;
  assign column_span = take_px ? blit_px_w : sink_start ? sink_width : index_data[IDX_WIDTH_MSB:IDX_WIDTH_LSB];
  assign row_base = take_px ? blit_px_t : sink_start ? 16'd0 : row;
  assign row_span = take_px ? blit_px_h : sink_start ? sink_height : index_data[IDX_HEIGHT_MSB:IDX_HEIGHT_LSB];

  // blit geometry
  logic        blit_visible;
  logic        row_beyond;
  logic        row_above;

  // Visible only if the symbol's columns and rows both meet the box. A last
  // column past 32767 wraps negative, but then the first is past the box too.
  assign blit_visible = ~blit_empty & ~column_last[15] & ~row_last[15] &
                        (column_first[15] | (column_first[14:8] == '0 && column_first[7:0] <= box_w_last)) &
                        (row[15] | (row[14:8] == '0 && row[7:0] <= box_h_last));
  assign row_beyond = ~row[15] & ((row[14:8] != '0) | (row[7:0] > box_h_last));
  assign row_above = row[15];

  assign index_request = (state == BLIT_INDEX) & ~stop;
  assign index_entry = entry_hold;

  // Row y of the symbol starts at bit q = y * W, and row_origin holds s - q.
  // Scratch word j takes stored word j - 1 - floor((s - q) / 64) and the one
  // after it, shifted right by (s - q) mod 64.
  logic        step_advance;

  assign read_request = (state == BLIT_STEP) & ~stop;
  assign read_address = step_address;
  assign step_advance = read_request & read_grant;

  assign step_new_valid = step_advance;

  always_comb begin
    step_new.write = (step != 3'd0);
    step_new.first = (step == 3'd1);
    step_new.last = (step == step_last);
    step_new.shift = row_shift;
    step_new.target = {row[7:0], column_low[7:6] + step[1:0] - 2'd1};
  end

  // shared shifter
  logic         copying;
  logic         last_chunk;
  logic [63:0]  shift_in;
  logic [5:0]   shift_amount;
  logic [127:0] shifted;
  logic [63:0]  merged;
  logic [6:0]   fill_sum;
  logic         copy_emit;
  logic         copy_stall;
  logic         copy_last;
  logic [63:0]  blit_mask;

  assign copying = (state == COPY_PROCESS);
  assign last_chunk = (chunk == column_high[7:6]);
  assign shift_in = copying ? (scratch_dout & (last_chunk ? upto(column_high[5:0]) : ONES)) : read_data;
  assign shift_amount = copying ? fill : step_3.shift;
  assign shifted = {shift_in, 64'b0} >> shift_amount;
  assign merged = shifted[127:64] | bits;
  assign fill_sum = {1'b0, fill} + (last_chunk ? {1'b0, column_high[5:0]} + 7'd1 : 7'd64);
  assign copy_emit = fill_sum[6];
  assign copy_stall = copy_emit & write_valid;
  assign copy_last = last_chunk & (row[7:0] == box_h_last);
  assign blit_mask = (step_3.first ? (ONES >> column_low[5:0]) : ONES) &
                     (step_3.last ? upto(column_high[5:0]) : ONES);

  // unit clock
  // The blitter stops only when its blit and its packer are both idle. Every
  // input that can move it out of that state opens the gate in the same cycle.
  logic unit_busy;
  logic unit_wake;
  logic unit_clk;

  assign unit_busy = (state != IDLE) | symbol_active | (bit_position != '0) | write_valid | write_issued |
                     (step_valid != '0) | scratch_enable | scratch_write;
  assign unit_wake = sink_start | px_valid | agg_begin | blit_sym_valid | blit_px_valid | copy_out_valid |
                     index_grant | index_valid | read_grant | write_grant | quiesce | cancel;

  sdd_clock_gate u_idle_gate (
    .clk(clk),
    .enable(~rst_n | unit_busy | unit_wake),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  // sequence
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_agg) begin
            state <= CLEAR;
          end else if (take_blit) begin
            state <= BLIT_INDEX;
          end else if (take_px) begin
            state <= (blit_px_w != '0 && blit_px_h != '0) ? PIXELS : IDLE;
          end else if (take_copy) begin
            state <= COPY_WAIT0;
          end
        end
        CLEAR: begin
          if (last_chunk && row[7:0] == box_h_last) begin
            state <= IDLE;
          end
        end
        PIXELS: begin
          if (px_valid && sink_end) begin
            state <= IDLE;
          end
        end
        BLIT_INDEX: begin
          if (index_grant) begin
            state <= BLIT_WAIT;
          end
        end
        BLIT_WAIT: begin
          if (index_valid) begin
            state <= BLIT_SETUP;
          end
        end
        BLIT_SETUP: begin
          state <= blit_visible ? BLIT_ROW : IDLE;
        end
        BLIT_ROW: begin
          if (row_beyond || (row_above && row == row_last)) begin
            state <= BLIT_DRAIN;
          end else if (!row_above) begin
            state <= BLIT_STEP;
          end
        end
        BLIT_STEP: begin
          if (step_advance && step == step_last) begin
            state <= (row == row_last) ? BLIT_DRAIN : BLIT_ROW;
          end
        end
        BLIT_DRAIN: begin
          if (step_valid == '0) begin
            state <= IDLE;
          end
        end
        COPY_WAIT0: begin
          state <= COPY_WAIT1;
        end
        COPY_WAIT1: begin
          state <= COPY_PROCESS;
        end
        COPY_PROCESS: begin
          if (!copy_stall) begin
            state <= copy_last ? COPY_FLUSH : COPY_WAIT0;
          end
        end
        COPY_FLUSH: begin
          if (fill == '0 || !write_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // box, blit and pixel geometry
  logic box_clk;
  logic entry_clk;
  logic index_clk;
  logic size_clk;
  logic column_high_clk;
  logic setup_clk;
  logic step_clk;
  logic column_first_clk;
  logic column_clk;
  logic index_load;
  logic column_high_load;
  logic step_load;
  logic column_first_load;
  logic column_load;

  assign index_load = (state == BLIT_WAIT) & index_valid;
  assign column_high_load = take_agg | take_copy | (state == BLIT_SETUP);
  assign step_load = (state == BLIT_ROW) | step_advance;
  assign column_first_load = take_blit | take_px | sink_start;
  assign column_load = take_px | sink_start | pixel_to_scratch | pixel_to_symbol;

  sdd_clock_gate u_cg_box (.clk(unit_clk), .enable(take_agg), .scan_en(scan_en), .gclk(box_clk));
  sdd_clock_gate u_cg_entry (.clk(unit_clk), .enable(take_blit), .scan_en(scan_en), .gclk(entry_clk));
  sdd_clock_gate u_cg_index (.clk(unit_clk), .enable(index_load), .scan_en(scan_en), .gclk(index_clk));
  sdd_clock_gate u_cg_size (.clk(unit_clk), .enable(size_load), .scan_en(scan_en), .gclk(size_clk));
  sdd_clock_gate u_cg_column_high (.clk(unit_clk), .enable(column_high_load), .scan_en(scan_en),
                                   .gclk(column_high_clk));
  sdd_clock_gate u_cg_setup (.clk(unit_clk), .enable(state == BLIT_SETUP), .scan_en(scan_en), .gclk(setup_clk));
  sdd_clock_gate u_cg_step (.clk(unit_clk), .enable(step_load), .scan_en(scan_en), .gclk(step_clk));
  sdd_clock_gate u_cg_column_first (.clk(unit_clk), .enable(column_first_load), .scan_en(scan_en),
                                    .gclk(column_first_clk));
  sdd_clock_gate u_cg_column (.clk(unit_clk), .enable(column_load), .scan_en(scan_en), .gclk(column_clk));

  always_ff @(posedge box_clk) begin
    if (take_agg) begin
      box_w_last <= 8'(agg_w - 9'd1);
      box_h_last <= 8'(agg_h - 9'd1);
    end
  end

  always_ff @(posedge entry_clk) begin
    if (take_blit) begin
      entry_hold <= blit_entry;
    end
  end

  always_ff @(posedge index_clk) begin
    if (index_load) begin
      blit_base <= index_data[IDX_BASE_MSB:IDX_BASE_LSB];
      blit_width <= index_data[IDX_WIDTH_MSB:IDX_WIDTH_LSB];
      blit_empty <= (index_data[IDX_WIDTH_MSB:IDX_WIDTH_LSB] == '0) | (index_data[IDX_HEIGHT_MSB:IDX_HEIGHT_LSB] == '0);
    end
  end

  always_ff @(posedge size_clk) begin
    if (size_load) begin
      column_last <= column_base + 16'(column_span) - 16'd1;
      row_last <= row_base + 16'(row_span) - 16'd1;
    end
  end

  always_ff @(posedge column_high_clk) begin
    if (take_agg) begin
      column_high <= 8'(agg_w - 9'd1);
    end else if (take_copy) begin
      column_high <= box_w_last;
    end else if (state == BLIT_SETUP) begin
      column_high <= (column_last[15:8] != '0 || column_last[7:0] > box_w_last) ? box_w_last : column_last[7:0];
    end
  end

  always_ff @(posedge setup_clk) begin
    if (state == BLIT_SETUP) begin
      column_low <= column_first[15] ? 8'd0 : column_first[7:0];
      step_last <= 3'(((column_last[15:8] != '0 || column_last[7:0] > box_w_last) ?
                       {1'b0, box_w_last[7:6]} : {1'b0, column_last[7:6]}) -
                      (column_first[15] ? 3'd0 : {1'b0, column_first[7:6]}) + 3'd1);
    end
  end

  always_ff @(posedge step_clk) begin
    if (state == BLIT_ROW) begin
      row_shift <= row_origin[5:0];
      step <= '0;
      step_address <= blit_base + {11'b0, column_low[7:6]} - 13'd1 - row_origin[18:6];
    end else if (step_advance) begin
      step <= step + 3'd1;
      step_address <= step_address + 13'd1;
    end
  end

  always_ff @(posedge column_first_clk) begin
    if (take_blit) begin
      column_first <= blit_s;
    end else if (take_px) begin
      column_first <= blit_px_s;
    end else if (sink_start) begin
      column_first <= '0;
    end
  end

  always_ff @(posedge column_clk) begin
    if (take_px) begin
      column <= blit_px_s;
    end else if (sink_start) begin
      column <= '0;
    end else if (pixel_to_scratch || pixel_to_symbol) begin
      column <= row_end ? column_first : column + 16'd1;
    end
  end

  // row counter, shared by every mode
  logic row_clk;
  logic row_step;
  logic row_load;

  assign row_step = ((pixel_to_scratch | pixel_to_symbol) & row_end) | ((state == BLIT_ROW) & row_above) |
                    (step_advance & (step == step_last));
  assign row_load = take_agg | take_copy | sink_start | take_blit | take_px | row_step | (state == CLEAR) |
                    (copying & ~copy_stall);

  sdd_clock_gate u_cg_row (.clk(unit_clk), .enable(row_load), .scan_en(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    if (take_agg || take_copy || sink_start) begin
      row <= '0;
      chunk <= '0;
    end else if (take_blit) begin
      row <= blit_t;
      row_origin <= {{3{blit_s[15]}}, blit_s};
    end else if (take_px) begin
      row <= blit_px_t;
    end else if ((pixel_to_scratch || pixel_to_symbol) && row_end) begin
      row <= row + 16'd1;
    end else if ((state == BLIT_ROW && row_above) || (step_advance && step == step_last)) begin
      row <= row + 16'd1;
      row_origin <= row_origin - 19'(blit_width);
    end else if (state == CLEAR || (copying && !copy_stall)) begin
      if (last_chunk) begin
        chunk <= '0;
        row <= row + 16'd1;
      end else begin
        chunk <= chunk + 2'd1;
      end
    end
  end

  // blit pipeline, matching the store's read latency
  // A stage's fields are loaded only with a valid step and read only while valid.
  logic step_1_clk;
  logic step_2_clk;
  logic step_3_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else if (stop) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[2:1], step_new_valid};
    end
  end

  sdd_clock_gate u_cg_step_1 (.clk(unit_clk), .enable(step_new_valid), .scan_en(scan_en), .gclk(step_1_clk));
  sdd_clock_gate u_cg_step_2 (.clk(unit_clk), .enable(step_valid[1]), .scan_en(scan_en), .gclk(step_2_clk));
  sdd_clock_gate u_cg_step_3 (.clk(unit_clk), .enable(step_valid[2]), .scan_en(scan_en), .gclk(step_3_clk));

  always_ff @(posedge step_1_clk) begin
    if (step_new_valid) begin
      step_1 <= step_new;
    end
  end

  always_ff @(posedge step_2_clk) begin
    if (step_valid[1]) begin
      step_2 <= step_1;
    end
  end

  always_ff @(posedge step_3_clk) begin
    if (step_valid[2]) begin
      step_3 <= step_2;
    end
  end

  // symbol sink
  // After the symbol's last pixel, bit_position keeps the count of the last
  // word until that word has been handed to the store.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      bit_position <= '0;
    end else if (stop) begin
      symbol_active <= 1'b0;
      bit_position <= '0;
    end else if (sink_start) begin
      symbol_active <= (sink_width != '0) & (sink_height != '0);
      bit_position <= '0;
    end else if (pixel_to_symbol) begin
      bit_position <= bit_position + 6'd1;
      if (sink_end) begin
        symbol_active <= 1'b0;
      end
    end else if (tail_write) begin
      bit_position <= '0;
    end
  end

  // word being packed, blit spill, copy-out word
  logic bits_clk;

  sdd_clock_gate u_cg_bits (
    .clk(unit_clk),
    .enable(pixel_to_symbol | take_copy | (copying & ~copy_stall) | step_valid[3]),
    .scan_en(scan_en),
    .gclk(bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (pixel_to_symbol) begin
      bits <= packed_word;
    end else if (take_copy) begin
      bits <= '0;
    end else if (copying && !copy_stall) begin
      bits <= copy_emit ? shifted[63:0] : merged;
    end else if (step_valid[3]) begin
      bits <= shifted[63:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_copy) begin
      fill <= '0;
    end else if (copying && !copy_stall) begin
      fill <= fill_sum[5:0];
    end
  end

  // pending store write
  logic symbol_flush;
  logic copy_write;
  logic flush_write;
  logic write_load;
  logic sink_address_clk;
  logic write_clk;

  assign symbol_flush = pixel_to_symbol & (bit_position == 6'd63);
  assign copy_write = copying & copy_emit & ~write_valid;
  assign flush_write = (state == COPY_FLUSH) & (fill != '0) & ~write_valid;
  assign write_load = (symbol_flush & ~write_valid) | tail_write | copy_write | flush_write;
  assign write_request = write_valid & ~write_issued;
  assign write_address = sink_address;
  assign write_mask = (write_count == '0) ? ONES : upto(write_count - 6'd1);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_issued <= 1'b0;
    end else if (stop || write_issued) begin
      write_valid <= 1'b0;
      write_issued <= 1'b0;
    end else if (write_valid) begin
      write_issued <= write_grant;
    end else begin
      write_valid <= symbol_flush | tail_write | copy_write | flush_write;
    end
  end

  sdd_clock_gate u_cg_sink_address (.clk(unit_clk), .enable(sink_start | write_issued), .scan_en(scan_en),
                                    .gclk(sink_address_clk));
  sdd_clock_gate u_cg_write (.clk(unit_clk), .enable(write_load), .scan_en(scan_en), .gclk(write_clk));

  // The address moves on when the write is done, so write_address stays put
  // while a request waits.
  always_ff @(posedge sink_address_clk) begin
    if (sink_start) begin
      sink_address <= sink_base;
    end else if (write_issued) begin
      sink_address <= sink_address + 13'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (symbol_flush && !write_valid) begin
      write_data <= packed_word;
      write_count <= '0;
    end else if (tail_write) begin
      write_data <= bits;
      write_count <= bit_position;
    end else if (copy_write) begin
      write_data <= merged;
      write_count <= '0;
    end else if (flush_write) begin
      write_data <= bits;
      write_count <= fill;
    end
  end

  // The decoder cannot stall its pixels, so a full word must always find the
  // pending write empty.
  always_ff @(posedge clk) begin
    if (rst_n && !stop && symbol_flush) begin
      assert (!write_valid) else $error("sdd_blitter: pixel word lost, store write still pending");
    end
    if (rst_n && !stop && px_valid) begin
      assert (state == PIXELS || symbol_active) else $error("sdd_blitter: pixel without a sink");
    end
  end

  // scratch port
  logic        scratch_set;
  logic        scratch_address_clk;
  logic        scratch_mask_clk;
  logic [9:0]  scratch_address;
  logic        scratch_fill;
  logic [63:0] scratch_mask;

  assign scratch_set = (state == CLEAR) | pixel_to_scratch | step_valid[3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_enable <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_enable <= 1'b0;
      scratch_write <= 1'b0;
      if (stop) begin
        scratch_enable <= 1'b0;
      end else if (state == CLEAR) begin
        scratch_enable <= 1'b1;
        scratch_write <= 1'b1;
      end else if (pixel_to_scratch) begin
        scratch_enable <= px_data & pixel_visible;
        scratch_write <= 1'b1;
      end else if (step_valid[3]) begin
        scratch_enable <= step_3.write;
        scratch_write <= 1'b1;
      end else if (take_copy || (copying && !copy_stall && !copy_last)) begin
        scratch_enable <= 1'b1;
      end
    end
  end

  sdd_clock_gate u_cg_scratch_address (
    .clk(unit_clk),
    .enable(scratch_set | take_copy | (copying & ~copy_stall)),
    .scan_en(scan_en),
    .gclk(scratch_address_clk)
  );

  sdd_clock_gate u_cg_scratch_mask (.clk(unit_clk), .enable(scratch_set), .scan_en(scan_en),
                                    .gclk(scratch_mask_clk));

  always_ff @(posedge scratch_address_clk) begin
    if (state == CLEAR) begin
      scratch_address <= {row[7:0], chunk};
    end else if (pixel_to_scratch) begin
      scratch_address <= {row[7:0], column[7:6]};
    end else if (step_valid[3]) begin
      scratch_address <= step_3.target;
    end else if (take_copy) begin
      scratch_address <= '0;
    end else if (copying && !copy_stall) begin
      scratch_address <= last_chunk ? {8'(row[7:0] + 8'd1), 2'b00} : {row[7:0], 2'(chunk + 2'd1)};
    end
  end

  always_ff @(posedge scratch_mask_clk) begin
    if (state == CLEAR) begin
      scratch_fill <= 1'b0;
      scratch_mask <= ONES;
    end else if (pixel_to_scratch) begin
      scratch_fill <= 1'b1;
      scratch_mask <= pixel_onehot;
    end else if (step_valid[3]) begin
      scratch_fill <= 1'b1;
      scratch_mask <= merged & blit_mask;
    end
  end

  assign scratch_men = scratch_enable;
  assign scratch_wen = scratch_write;
  assign scratch_addr = scratch_address;
  assign scratch_din = {64{scratch_fill}};
  assign scratch_bm = scratch_mask;

endmodule
