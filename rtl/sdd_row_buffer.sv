// Row buffers for the context formers, with the reference-row loader
//
// The current bitmap runs through a raster delay line: every issued pixel
// request shifts in the pixel three places behind it, so at an issue the line
// always holds the rows above in fixed tap positions, whatever the stalls. The
// two newest decisions are lane bits and never needed here; the third comes
// from a small queue of decided pixels. For refinement, four reference
// buffers hold aligned rows y-1, y, y+1 and a shadow row that is loaded from
// the store while the current row decodes. Active rows rotate with the
// pixels, over W+2 places, and take two extra steps at the row's end, so they
// are back in place for the next row and their roles just move on.
module sdd_row_buffer #(
  parameter int SYM_MAX_WIDTH = sdd_pkg::SYM_MAX_WIDTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               quiesce,
  input  logic               abort,

  input  logic               start,
  input  logic               refine,
  input  logic [9:0]         width,
  input  logic [8:0]         height,
  input  logic signed [7:0]  at_x,
  input  logic signed [7:0]  at_y,
  input  logic [12:0]        ref_base,
  input  logic [9:0]         ref_width,
  input  logic [8:0]         ref_height,
  input  logic signed [11:0] ref_dx,
  input  logic signed [11:0] ref_dy,

  output logic               pix_valid,
  input  logic               issue,
  input  logic               dec_pixel,
  input  logic               dec_bit,
  output logic               done,
  output logic               idle,

  output logic [5:0]         above1,
  output logic [3:0]         above2,
  output logic               left3,
  output logic               left4,
  output logic               at_pixel,
  output logic [1:0]         lane_ok,
  output logic [2:0]         ref_above,
  output logic [2:0]         ref_level,
  output logic [2:0]         ref_below,

  output logic               word_rd_valid,
  output logic [12:0]        word_rd_addr,
  input  logic               word_rd_ready,
  input  logic               word_rd_rvalid,
  input  logic [63:0]        word_rd_data
);

  localparam int MW = SYM_MAX_WIDTH;
  localparam int RL = SYM_MAX_WIDTH + 2;
  localparam int LINE_CHUNKS = (MW + 63) / 64;
  localparam int REF_CHUNKS = (RL + 63) / 64;
  localparam int HISTORY = 128;
  localparam int IW = $clog2(SYM_MAX_WIDTH);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRELOAD,
    ROW,
    ROW_END,
    FINISHED
  } row_state_t;

  row_state_t state;

  logic [9:0]  x;
  logic [8:0]  y;
  logic [1:0]  outstanding;
  logic [2:0]  pending;
  logic [1:0]  pending_count;
  logic        recent;
  logic [1:0]  rotations_left;
  logic [1:0]  role;
  logic [1:0]  preloads;

  // thresholds: insert at W-1, wrap at W+1
  logic [MW-1:0] insert_at;
  logic [RL-1:0] wrap_at;

  always_comb begin
    logic [10:0] bound_insert;
    logic [10:0] bound_wrap;
    bound_insert = {1'b0, width} - 11'd1;
    bound_wrap = {1'b0, width} + 11'd1;
    for (int i = 0; i < MW; i++) begin
      insert_at[i] = (5'(i / 64) > bound_insert[10:6]) ||
                     ((5'(i / 64) == bound_insert[10:6]) && (6'(i % 64) >= bound_insert[5:0]));
    end
    for (int i = 0; i < RL; i++) begin
      wrap_at[i] = (5'(i / 64) > bound_wrap[10:6]) ||
                   ((5'(i / 64) == bound_wrap[10:6]) && (6'(i % 64) >= bound_wrap[5:0]));
    end
  end

  // Pixel entering the delay line, three behind the issued request. The queue
  // starts a bitmap with three blank pixels, so its head is always that pixel.
  logic insert_bit;
  logic pop;

  assign pop = issue;
  assign insert_bit = pending[0];

  // current-bitmap delay line
  logic [MW-1:0]      line1;
  logic [MW-1:0]      line2;
  logic [HISTORY-1:0] history;

  for (genvar c = 0; c < LINE_CHUNKS; c++) begin : g_line
    localparam int LO = 64 * c;
    localparam int HI = (64 * c + 63 < MW) ? 64 * c + 63 : MW - 1;
    logic          gclk;
    logic [HI:LO]  part1;
    logic [HI:LO]  part2;

    sdd_clock_gate u_gate (
      .clk(clk),
      .enable(issue),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = LO; i <= HI; i++) begin
        if (i == MW - 1 || insert_at[i]) begin
          part1[i] <= insert_bit;
          part2[i] <= line1[0];
        end else begin
          part1[i] <= line1[i + 1];
          part2[i] <= line2[i + 1];
        end
      end
    end

    assign line1[HI:LO] = part1;
    assign line2[HI:LO] = part2;
  end

  for (genvar c = 0; c < HISTORY / 64; c++) begin : g_history
    logic                   gclk;
    logic [64*c+63:64*c]    part;

    sdd_clock_gate u_gate (
      .clk(clk),
      .enable(issue),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = 64 * c; i < 64 * c + 64; i++) begin
        if (i == HISTORY - 1) begin
          part[i] <= line2[0];
        end else begin
          part[i] <= history[i + 1];
        end
      end
    end

    assign history[64*c+63:64*c] = part;
  end

  // AT pixel source, fixed for a bitmap
  typedef enum logic [2:0] {
    AT_NONE,
    AT_LEFT3,
    AT_LEFT4,
    AT_LINE1,
    AT_LINE2,
    AT_HISTORY,
    AT_QUEUE
  } at_source_t;

  at_source_t  at_source;
  logic [IW-1:0] at_index;
  at_source_t    at_source_next;
  logic [IW-1:0] at_index_next;

  always_comb begin
    logic signed [11:0] far;
    logic [8:0]         near;
    far = $signed({2'b00, width}) + 12'sd3 + 12'(at_x);
    near = 9'(at_x) + 9'd3;
    at_source_next = AT_NONE;
    at_index_next = '0;
    if (at_y == 8'sd0) begin
      if (at_x == -8'sd3) begin
        at_source_next = AT_LEFT3;
      end else if (at_x == -8'sd4) begin
        at_source_next = AT_LEFT4;
      end else if (at_x < -8'sd4) begin
        at_source_next = AT_LINE1;
        at_index_next = (far < 0) ? '0 : far[IW-1:0];
      end
    end else if (at_y == -8'sd1) begin
      if (at_x >= -8'sd3) begin
        if ({2'b00, near} < {1'b0, width}) begin
          at_source_next = AT_LINE1;
          at_index_next = IW'(near);
        end else if ({2'b00, near} < {1'b0, width} + 11'd3) begin
          at_source_next = AT_QUEUE;
          at_index_next = IW'({2'b00, near} - {1'b0, width});
        end
      end else begin
        at_source_next = AT_LINE2;
        at_index_next = (far < 0) ? '0 : far[IW-1:0];
      end
    end else if (at_y == -8'sd2) begin
      if (at_x >= -8'sd3) begin
        if ({2'b00, near} < {1'b0, width}) begin
          at_source_next = AT_LINE2;
          at_index_next = IW'(near);
        end else if ({2'b00, near} < {width, 1'b0}) begin
          at_source_next = AT_LINE1;
          at_index_next = IW'({2'b00, near} - {1'b0, width});
        end else if ({2'b00, near} < {width, 1'b0} + 11'd3) begin
          at_source_next = AT_QUEUE;
          at_index_next = IW'({2'b00, near} - {width, 1'b0});
        end
      end else begin
        at_source_next = AT_HISTORY;
        at_index_next = IW'(12'sd131 + 12'(at_x));
      end
    end
  end

  // Taps at the issue of pixel (x, y). In rows narrower than six pixels the
  // line ends before the tap, and the tap reads on into the next line or the
  // queue of decided pixels, which continue the same raster stream.
  logic       at_inside;
  logic       at_raw;
  logic [3:0] queue_tap;
  logic [5:0] near1;
  logic [5:0] near2;

  assign queue_tap = {1'b0, pending[2:1], insert_bit};

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      if (10'(t) < width) begin
        near1[t] = line1[t];
        near2[t] = line2[t];
      end else begin
        near1[t] = (10'(t) - width < 10'd3) ? queue_tap[2'(10'(t) - width)] : 1'b0;
        if (10'(t) - width < width) begin
          near2[t] = line1[IW'(10'(t) - width)];
        end else begin
          near2[t] = (10'(t) - {width[8:0], 1'b0} < 10'd3) ? queue_tap[2'(10'(t) - {width[8:0], 1'b0})] : 1'b0;
        end
      end
    end
  end

  always_comb begin
    logic signed [11:0] at_column;
    at_column = $signed({2'b00, x}) + 12'(at_x);
    at_inside = (at_column >= 0) && (at_column < $signed({2'b00, width})) &&
                ($signed({3'b000, y}) + 12'(at_y) >= 0);
    case (at_source)
      AT_LEFT3: at_raw = insert_bit;
      AT_LEFT4: at_raw = recent;
      AT_LINE1: at_raw = line1[at_index];
      AT_LINE2: at_raw = line2[at_index];
      AT_HISTORY: at_raw = history[at_index[6:0]];
      AT_QUEUE: at_raw = queue_tap[at_index[1:0]];
      default: at_raw = 1'b0;
    endcase
    at_pixel = at_raw && at_inside;

    for (int k = 0; k < 6; k++) begin
      above1[k] = near1[k] && (y >= 9'd1) && ({1'b0, x} + 11'(k) >= 11'd3) &&
                  ({1'b0, x} + 11'(k) < {1'b0, width} + 11'd3);
    end
    for (int k = 0; k < 4; k++) begin
      above2[k] = near2[k + 2] && (y >= 9'd2) && ({1'b0, x} + 11'(k) >= 11'd1) &&
                  ({1'b0, x} + 11'(k) < {1'b0, width} + 11'd1);
    end
    left3 = insert_bit && (x >= 10'd3);
    left4 = recent && (x >= 10'd4);
    lane_ok = {x >= 10'd2, x >= 10'd1};
  end

  // reference rows
  logic [3:0][RL-1:0] rows;
  logic               rotate;
  logic [3:0]         rotate_row;
  logic               chunk_write;
  logic [3:0]         chunk_index;
  logic [63:0]        chunk_bits;
  logic [1:0]         load_target;

  assign rotate = refine && (issue || (state == ROW_END && rotations_left != 2'd0));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rotate_row[b] = rotate && (2'(b) != role + 2'd3);
    end
    ref_above = rows[role][2:0];
    ref_level = rows[role + 2'd1][2:0];
    ref_below = rows[role + 2'd2][2:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_row
    for (genvar c = 0; c < REF_CHUNKS; c++) begin : g_chunk
      localparam int LO = 64 * c;
      localparam int HI = (64 * c + 63 < RL) ? 64 * c + 63 : RL - 1;
      logic         gclk;
      logic         load;
      logic [HI:LO] part;

      assign load = chunk_write && (load_target == 2'(b)) && (chunk_index == 4'(c));

      sdd_clock_gate u_gate (
        .clk(clk),
        .enable(rotate_row[b] || load),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        for (int i = LO; i <= HI; i++) begin
          if (!rotate_row[b]) begin
            part[i] <= chunk_bits[i - LO];
          end else if (i == RL - 1 || wrap_at[i]) begin
            part[i] <= rows[b][0];
          end else begin
            part[i] <= rows[b][i + 1];
          end
        end
      end

      assign rows[b][HI:LO] = part;
    end
  end

  // reference loader
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_ZERO,
    LOAD_READ,
    LOAD_LAST
  } load_state_t;

  load_state_t        load_state;
  logic               load_go;
  logic [1:0]         load_buffer;
  logic [1:0]         load_dest;
  logic signed [11:0] load_ry;
  logic signed [23:0] load_bits;
  logic signed [23:0] product;
  logic [21:0]        multiplicand;
  logic [3:0]         multiply_step;
  logic [3:0]         load_chunks;
  logic [3:0]         zero_index;
  logic [3:0]         requested;
  logic [3:0]         received;
  logic signed [17:0] first_word;
  logic [5:0]         bit_offset;
  logic [3:0]         in_flight;
  logic [63:0]        older_word;
  logic               load_idle;
  logic               shift_valid;
  logic               shift_out_valid;
  logic [3:0]         shift_out_chunk;
  logic [63:0]        shift_out_bits;
  logic signed [12:0] shift_column;
  logic signed [17:0] word_index;

  assign load_chunks = 4'(({1'b0, width} + 11'd65) >> 6);
  assign load_idle = (load_state == LOAD_IDLE);

  assign word_index = first_word + 18'(requested);
  assign word_rd_valid = (load_state == LOAD_READ) && (requested <= load_chunks) && !quiesce;
  assign word_rd_addr = (word_index < 0) ? 13'd0 :
                        ((word_index > 18'sd6143) ? 13'd6143 : word_index[12:0]);

  assign shift_valid = (load_state == LOAD_READ) && word_rd_rvalid && (received != 4'd0);
  assign shift_column = 13'(64 * {1'b0, received - 4'd1}) - 13'sd1 - 13'(ref_dx);

  sdd_ref_shifter u_shifter (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(shift_valid),
    .older(older_word),
    .newer(word_rd_data),
    .offset(bit_offset),
    .first_column(shift_column),
    .ref_width(ref_width),
    .in_chunk(received - 4'd1),
    .out_valid(shift_out_valid),
    .out_chunk(shift_out_chunk),
    .out_bits(shift_out_bits)
  );

  assign chunk_write = (load_state == LOAD_ZERO) || shift_out_valid;
  assign chunk_index = (load_state == LOAD_ZERO) ? zero_index : shift_out_chunk;
  assign chunk_bits = (load_state == LOAD_ZERO) ? 64'd0 : shift_out_bits;
  assign load_target = load_dest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, word_rd_valid && word_rd_ready} - {3'd0, word_rd_rvalid};
    end
  end

  always_ff @(posedge clk) begin
    if ((load_state == LOAD_READ) && word_rd_rvalid) begin
      older_word <= word_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_ry <= 12'sd0;
      load_dest <= 2'd0;
      load_bits <= 24'sd0;
      zero_index <= 4'd0;
      requested <= 4'd0;
      received <= 4'd0;
      first_word <= 18'sd0;
      bit_offset <= 6'd0;
    end else if (quiesce || abort || start) begin
      load_state <= LOAD_IDLE;
      if (start) begin
        load_ry <= -12'sd1 - ref_dy;
      end
    end else if (state == SETUP) begin
      load_bits <= $signed({5'd0, ref_base, 6'd0}) + product;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_go) begin
            load_dest <= load_buffer;
            load_ry <= load_ry + 12'sd1;
            load_bits <= load_bits + $signed({14'd0, ref_width});
            zero_index <= 4'd0;
            requested <= 4'd0;
            received <= 4'd0;
            begin
              logic signed [23:0] start_bit;
              start_bit = load_bits - 24'sd1 - 24'(ref_dx);
              first_word <= start_bit[23:6];
              bit_offset <= start_bit[5:0];
            end
            if (load_ry < 0 || load_ry >= $signed({3'b000, ref_height})) begin
              load_state <= LOAD_ZERO;
            end else begin
              load_state <= LOAD_READ;
            end
          end
        end
        LOAD_ZERO: begin
          zero_index <= zero_index + 4'd1;
          if (zero_index + 4'd1 == load_chunks) begin
            load_state <= LOAD_IDLE;
          end
        end
        LOAD_READ: begin
          if (word_rd_valid && word_rd_ready) begin
            requested <= requested + 4'd1;
          end
          if (word_rd_rvalid) begin
            received <= received + 4'd1;
            if (received == load_chunks) begin
              load_state <= LOAD_LAST;
            end
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // signed product ry * RW, one bit a cycle
  logic [15:0] ry_bits;

  assign ry_bits = 16'(load_ry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 24'sd0;
      multiplicand <= 22'd0;
      multiply_step <= 4'd0;
    end else if (start) begin
      product <= 24'sd0;
      multiplicand <= {12'd0, ref_width};
      multiply_step <= 4'd0;
    end else if (state == SETUP && multiply_step != 4'd12) begin
      multiply_step <= multiply_step + 4'd1;
      multiplicand <= {multiplicand[20:0], 1'b0};
      if (ry_bits[multiply_step]) begin
        if (multiply_step == 4'd11) begin
          product <= product - $signed({2'b00, multiplicand});
        end else begin
          product <= product + $signed({2'b00, multiplicand});
        end
      end
    end
  end

  // row sequencing
  logic drained;
  logic last_row;
  logic advance;

  assign drained = (outstanding == 2'd0) || ((outstanding == 2'd1) && dec_pixel);
  assign last_row = ({1'b0, y} + 10'd1 >= {1'b0, height});
  assign advance = (state == ROW_END) && drained && (rotations_left <= 2'd1) &&
                   (!refine || last_row || load_idle);
  assign pix_valid = (state == ROW) && (x < width) && !quiesce;
  assign done = (state == FINISHED);
  assign idle = ((state == IDLE) || (state == FINISHED)) && (load_state == LOAD_IDLE) && (in_flight == 4'd0);

  always_comb begin
    load_go = 1'b0;
    load_buffer = role + 2'd3;
    if (state == PRELOAD) begin
      load_go = (load_state == LOAD_IDLE) && (in_flight == 4'd0) && ((preloads != 2'd3) || (height >= 9'd2));
      load_buffer = (preloads == 2'd3) ? 2'd3 : preloads;
    end else if (advance && !last_row) begin
      load_go = ({1'b0, y} + 10'd3 <= {1'b0, height});
      load_buffer = role;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      x <= 10'd0;
      y <= 9'd0;
      outstanding <= 2'd0;
      pending <= 3'd0;
      pending_count <= 2'd0;
      recent <= 1'b0;
      rotations_left <= 2'd0;
      role <= 2'd0;
      preloads <= 2'd0;
      at_source <= AT_NONE;
      at_index <= '0;
    end else if (quiesce || abort) begin
      state <= IDLE;
      outstanding <= 2'd0;
    end else if (start) begin
      x <= 10'd0;
      y <= 9'd0;
      outstanding <= 2'd0;
      pending <= 3'd0;
      pending_count <= 2'd3;
      role <= 2'd0;
      preloads <= 2'd0;
      at_source <= at_source_next;
      at_index <= at_index_next;
      if (width == 10'd0 || height == 9'd0) begin
        state <= FINISHED;
      end else if (refine) begin
        state <= SETUP;
      end else begin
        state <= ROW;
      end
    end else begin
      outstanding <= outstanding + {1'b0, issue} - {1'b0, dec_pixel};
      if (issue) begin
        recent <= insert_bit;
      end
      begin
        logic [2:0] queue;
        logic [1:0] count;
        queue = pending;
        count = pending_count;
        if (pop) begin
          queue = {1'b0, queue[2:1]};
          count = count - 2'd1;
        end
        if (dec_pixel) begin
          queue[count] = dec_bit;
          count = count + 2'd1;
        end
        pending <= queue;
        pending_count <= count;
      end

      case (state)
        SETUP: begin
          if (multiply_step == 4'd12) begin
            state <= PRELOAD;
          end
        end
        PRELOAD: begin
          if (load_go) begin
            preloads <= preloads + 2'd1;
          end
          if (preloads == 2'd3 && load_idle && in_flight == 4'd0) begin
            state <= ROW;
          end
        end
        ROW: begin
          if (issue) begin
            x <= x + 10'd1;
            if (x + 10'd1 == width) begin
              state <= ROW_END;
              rotations_left <= refine ? 2'd2 : 2'd0;
            end
          end
        end
        ROW_END: begin
          if (rotations_left != 2'd0) begin
            rotations_left <= rotations_left - 2'd1;
          end
          if (advance) begin
            if (last_row) begin
              state <= FINISHED;
            end else begin
              x <= 10'd0;
              y <= y + 9'd1;
              role <= role + 2'd1;
            end
            if (!last_row) begin
              state <= ROW;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the reset only masks the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> (pending_count != 2'd0))
    else $error("sdd_row_buffer: delay line ran ahead of the decisions");
  /* verilator lint_on SYNCASYNCNET */

endmodule
