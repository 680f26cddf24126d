// Row buffers for the context formers, with the reference-row loader
//
// The current bitmap is stored in place in three lines, one per row modulo
// three, and each decided pixel is written once at its column, three requests
// after its own, behind a clock gate per 8-bit group. The context taps are
// registers of a short window that is loaded one pixel ahead at each issue and
// at a row's start; taps fewer than four pixels behind the issue read the
// queue of decided pixels instead. The four reference rows also stay in place
// and change roles at a row's end, while the shadow row is loaded from the
// store by 64-bit chunks.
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
  localparam int LINE_GROUPS = (MW + 7) / 8;
  localparam int REF_GROUPS = (RL + 15) / 16;

  // column index widths, with the lines padded to a power of two for the reads
  localparam int LINE_BITS = $clog2(MW);
  localparam int REF_BITS = $clog2(RL);
  localparam int LINE_SPAN = 1 << LINE_BITS;
  localparam int REF_SPAN = 1 << REF_BITS;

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
  logic [1:0]  end_cycles;
  logic [1:0]  role;
  logic [1:0]  preloads;

  // Pixel written into the lines, three behind the issued request. The queue
  // starts a bitmap with three blank pixels, so its head is always that pixel.
  logic insert_bit;
  logic pop;

  assign pop = issue;
  assign insert_bit = pending[0];

  // step events of the window
  logic accept;
  logic step;
  logic next_row;
  logic rows_ready;
  logic advance;
  logic last_row;
  logic load_idle;
  logic [3:0] in_flight;

  assign accept = !quiesce && !abort && !start;
  assign step = accept && (state == ROW) && issue && (x + 10'd1 != width);
  assign next_row = accept && advance && !last_row;
  assign rows_ready = accept && (state == PRELOAD) && (preloads == 2'd3) && load_idle && (in_flight == 4'd0);

  // line of row r is r modulo 3
  function automatic logic [1:0] line_after(logic [1:0] line);
    return (line == 2'd2) ? 2'd0 : line + 2'd1;
  endfunction

  function automatic logic [1:0] line_before(logic [1:0] line);
    return (line == 2'd0) ? 2'd2 : line - 2'd1;
  endfunction

  // write position of the inserted pixel
  logic [1:0] blanks;
  logic [9:0] write_column;
  logic [1:0] write_line;
  logic       write_pixel;
  logic [1:0] line_y;

  assign write_pixel = issue && (blanks == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanks <= 2'd0;
      write_column <= 10'd0;
      write_line <= 2'd0;
      line_y <= 2'd0;
    end else if (quiesce || abort) begin
    end else if (start) begin
      blanks <= 2'd3;
      write_column <= 10'd0;
      write_line <= 2'd0;
      line_y <= 2'd0;
    end else begin
      if (issue && blanks != 2'd0) begin
        blanks <= blanks - 2'd1;
      end
      if (write_pixel) begin
        if (write_column + 10'd1 >= width) begin
          write_column <= 10'd0;
          write_line <= line_after(write_line);
        end else begin
          write_column <= write_column + 10'd1;
        end
      end
      if (next_row) begin
        line_y <= line_after(line_y);
      end
    end
  end

  // current-bitmap lines
  logic [2:0][MW-1:0] lines;

  for (genvar l = 0; l < 3; l++) begin : g_line
    for (genvar g = 0; g < LINE_GROUPS; g++) begin : g_group
      localparam int LO = 8 * g;
      localparam int HI = (8 * g + 7 < MW) ? 8 * g + 7 : MW - 1;
      logic         write_group;
      logic         gclk;
      logic [HI:LO] pixels;

      assign write_group = write_pixel && (write_line == 2'(l)) && (write_column[9:3] == 7'(g));

      sdd_clock_gate u_cg_pixels (
        .clk(clk),
        .enable(write_group),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        for (int i = LO; i <= HI; i++) begin
          if (write_group && write_column[2:0] == 3'(i - LO)) begin
            pixels[i] <= insert_bit;
          end
        end
      end

      assign lines[l][HI:LO] = pixels;
    end
  end

  // Where each tap comes from, fixed for a bitmap by its distance d in pixels
  // behind the issue: the window for d >= 4, the queue for d = 1 to 3 (those
  // pixels are not written yet), nothing for d <= 0. At d = 4 the window takes
  // the pixel being written instead of reading the lines.
  typedef struct packed {
    logic window;
    logic bypass;
    logic [2:0] queue;
  } source_t;

  function automatic source_t source_of(logic signed [11:0] distance, logic near_ok);
    source_t result;
    result = '0;
    if (distance >= 12'sd4) begin
      result.window = 1'b1;
      result.bypass = (distance == 12'sd4);
    end else if (distance == 12'sd3) begin
      result.queue[0] = 1'b1;
    end else if (distance == 12'sd2 && near_ok) begin
      result.queue[1] = 1'b1;
    end else if (distance == 12'sd1 && near_ok) begin
      result.queue[2] = 1'b1;
    end
    return result;
  endfunction

  source_t            source_above1 [6];
  source_t            source_above2 [2:5];
  source_t            source_at;
  logic signed [7:0]  at_column_offset;
  logic [1:0]         at_rows_up;

  logic               setup_load;
  logic               setup_clk;

  assign setup_load = !quiesce && !abort && start;

  sdd_clock_gate u_cg_setup (
    .clk(clk),
    .enable(setup_load),
    .scan_en(scan_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (setup_load) begin
      logic signed [11:0] w;
      logic signed [11:0] at_distance;
      w = $signed({2'b00, width});
      for (int t = 0; t < 6; t++) begin
        source_above1[t] <= source_of(w + 12'sd3 - 12'(t), 1'b1);
      end
      for (int t = 2; t < 6; t++) begin
        source_above2[t] <= source_of(2 * w + 12'sd3 - 12'(t), 1'b1);
      end
      at_column_offset <= at_x;
      if (at_y == 8'sd0 || at_y == -8'sd1 || at_y == -8'sd2) begin
        at_distance = w * 12'(-at_y) - 12'(at_x);
        source_at <= source_of(at_distance, at_y != 8'sd0);
        at_rows_up <= 2'(-at_y);
      end else begin
        source_at <= '0;
        at_rows_up <= 2'd0;
      end
    end
  end

  // Position that the window is loaded for: the next pixel of the row, or in
  // ROW_END the first pixel of the next row. It follows the state alone, not
  // the advance, to keep the decisions off the paths into the window.
  logic [9:0] next_x;
  logic [8:0] next_y;
  logic [1:0] next_line;
  logic [1:0] next_role;

  always_comb begin
    if (state == ROW_END) begin
      next_x = 10'd0;
      next_y = y + 9'd1;
      next_line = line_after(line_y);
      next_role = role + 2'd1;
    end else begin
      next_x = x + 10'd1;
      next_y = y;
      next_line = line_y;
      next_role = role;
    end
  end

  // edge masks of each tap at the next position
  logic [5:0] mask_above1;
  logic [3:0] mask_above2;
  logic       mask_at;
  logic [3:0] mask_left;
  logic [5:0] next_mask_above1;
  logic [3:0] next_mask_above2;
  logic       next_mask_at;
  logic [3:0] next_mask_left;
  logic       mask_load;
  logic       mask_clk;

  always_comb begin
    logic [9:0]         mx;
    logic [8:0]         my;
    logic signed [7:0]  ax;
    logic signed [7:0]  ay;
    logic signed [11:0] at_column;
    if (setup_load) begin
      mx = 10'd0;
      my = 9'd0;
      ax = at_x;
      ay = at_y;
    end else begin
      mx = next_x;
      my = next_y;
      ax = at_column_offset;
      ay = -$signed({6'd0, at_rows_up});
    end
    for (int k = 0; k < 6; k++) begin
      next_mask_above1[k] = (my >= 9'd1) && ({1'b0, mx} + 11'(k) >= 11'd3) &&
                            ({1'b0, mx} + 11'(k) < {1'b0, width} + 11'd3);
    end
    for (int k = 0; k < 4; k++) begin
      next_mask_above2[k] = (my >= 9'd2) && ({1'b0, mx} + 11'(k) >= 11'd1) &&
                            ({1'b0, mx} + 11'(k) < {1'b0, width} + 11'd1);
    end
    at_column = $signed({2'b00, mx}) + 12'(ax);
    next_mask_at = (at_column >= 0) && (at_column < $signed({2'b00, width})) &&
                   ($signed({3'b000, my}) + 12'(ay) >= 0);
    next_mask_left = {mx >= 10'd4, mx >= 10'd3, mx >= 10'd2, mx >= 10'd1};
  end

  assign mask_load = setup_load || step || next_row;

  sdd_clock_gate u_cg_masks (
    .clk(clk),
    .enable(mask_load),
    .scan_en(scan_en),
    .gclk(mask_clk)
  );

  // Reset clears the masks, so that every tap reads 0 until the first start.
  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_above1 <= '0;
      mask_above2 <= '0;
      mask_at <= 1'b0;
      mask_left <= '0;
    end else if (mask_load) begin
      mask_above1 <= next_mask_above1;
      mask_above2 <= next_mask_above2;
      mask_at <= next_mask_at;
      mask_left <= next_mask_left;
    end
  end

  // Line reads one pixel ahead. Each line is read at the window's newest
  // column and at the AT column, and the rows' lines are picked afterwards,
  // which keeps the wide multiplexers to six.
  function automatic logic pixel_at(logic [MW-1:0] line, logic signed [11:0] column);
    logic [LINE_SPAN-1:0] padded;
    padded = LINE_SPAN'(line);
    return (column >= 0) && (column < 12'(MW)) && padded[column[LINE_BITS-1:0]];
  endfunction

  function automatic logic pick_bit(logic [2:0] per_line, logic [1:0] line);
    case (line)
      2'd0: return per_line[0];
      2'd1: return per_line[1];
      default: return per_line[2];
    endcase
  endfunction

  function automatic logic [2:0] pick_first(logic [2:0][2:0] per_line, logic [1:0] line);
    case (line)
      2'd0: return per_line[0];
      2'd1: return per_line[1];
      default: return per_line[2];
    endcase
  endfunction

  logic [1:0]      line_above1;
  logic [1:0]      line_above2;
  logic [1:0]      line_at;
  logic [2:0]      ahead_read;
  logic [2:0]      at_read;
  logic [2:0][2:0] first_read;
  logic            read_above1;
  logic            read_above2;
  logic            read_at;
  logic [2:0]      row_above1;
  logic [2:0]      row_above2;

  always_comb begin
    logic signed [11:0] ahead;
    logic signed [11:0] at_column;
    line_above1 = line_before(next_line);
    line_above2 = line_before(line_above1);
    case (at_rows_up)
      2'd0: line_at = next_line;
      2'd1: line_at = line_above1;
      default: line_at = line_above2;
    endcase
    ahead = $signed({2'b00, next_x}) + 12'sd2;
    at_column = $signed({2'b00, next_x}) + 12'(at_column_offset);
    for (int l = 0; l < 3; l++) begin
      ahead_read[l] = pixel_at(lines[l], ahead);
      at_read[l] = pixel_at(lines[l], at_column);
      first_read[l] = lines[l][2:0];
    end
    read_above1 = pick_bit(ahead_read, line_above1);
    read_above2 = pick_bit(ahead_read, line_above2);
    read_at = pick_bit(at_read, line_at);
    row_above1 = pick_first(first_read, line_above1);
    row_above2 = pick_first(first_read, line_above2);
  end

  // current-bitmap window: columns x-3..x+2 of row y-1, x-1..x+2 of row y-2
  logic [5:0] window_above1;
  logic [5:2] window_above2;
  logic       window_at;
  logic       window_load;
  logic       window_clk;

  assign window_load = step || next_row;

  sdd_clock_gate u_cg_window (
    .clk(clk),
    .enable(window_load),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (step) begin
      for (int t = 0; t < 6; t++) begin
        if (source_above1[t].bypass) begin
          window_above1[t] <= insert_bit;
        end else if (t == 5) begin
          window_above1[t] <= read_above1;
        end else begin
          window_above1[t] <= window_above1[t + 1];
        end
      end
      for (int t = 2; t < 6; t++) begin
        if (source_above2[t].bypass) begin
          window_above2[t] <= insert_bit;
        end else if (t == 5) begin
          window_above2[t] <= read_above2;
        end else begin
          window_above2[t] <= window_above2[t + 1];
        end
      end
      window_at <= source_at.bypass ? insert_bit : read_at;
    end else if (next_row) begin
      // Columns 0 to 2 of the rows above. Every pixel at least four behind
      // is written by now, so nothing is taken from the queue here.
      window_above1[5:3] <= row_above1[2:0];
      window_above2[5:3] <= row_above2[2:0];
      window_at <= read_at;
    end
  end

  // taps
  function automatic logic tap(source_t source, logic window, logic [2:0] queue);
    return (source.window && window) || |(source.queue & queue);
  endfunction

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      above1[k] = mask_above1[k] && tap(source_above1[k], window_above1[k], pending);
    end
    for (int k = 0; k < 4; k++) begin
      above2[k] = mask_above2[k] && tap(source_above2[k + 2], window_above2[k + 2], pending);
    end
    at_pixel = mask_at && tap(source_at, window_at, pending);
    left3 = insert_bit && mask_left[2];
    left4 = recent && mask_left[3];
    lane_ok = mask_left[1:0];
  end

  // reference rows, loaded in place by chunks
  logic [3:0][RL-1:0] rows;
  logic               chunk_write;
  logic [3:0]         chunk_index;
  logic [63:0]        chunk_bits;
  logic [1:0]         load_target;

  for (genvar b = 0; b < 4; b++) begin : g_row
    for (genvar g = 0; g < REF_GROUPS; g++) begin : g_group
      localparam int LO = 16 * g;
      localparam int HI = (16 * g + 15 < RL) ? 16 * g + 15 : RL - 1;
      localparam int CHUNK = LO / 64;
      logic         load;
      logic         gclk;
      logic [HI:LO] part;

      assign load = chunk_write && (load_target == 2'(b)) && (chunk_index == 4'(CHUNK));

      sdd_clock_gate u_cg_bits (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (load) begin
          part <= chunk_bits[HI - 64 * CHUNK:LO - 64 * CHUNK];
        end
      end

      assign rows[b][HI:LO] = part;
    end
  end

  // reference window: positions x..x+2 of the rows above, level and below
  logic [2:0][2:0] window_ref;
  logic [3:0]      read_ref;
  logic            ref_load;
  logic            ref_clk;

  always_comb begin
    logic [10:0]         ahead;
    logic [REF_SPAN-1:0] padded;
    ahead = {1'b0, next_x} + 11'd2;
    for (int b = 0; b < 4; b++) begin
      padded = REF_SPAN'(rows[b]);
      read_ref[b] = (ahead < 11'(RL)) && padded[ahead[REF_BITS-1:0]];
    end
  end

  assign ref_load = refine && (step || next_row || rows_ready);

  sdd_clock_gate u_cg_ref_window (
    .clk(clk),
    .enable(ref_load),
    .scan_en(scan_en),
    .gclk(ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    if (ref_load) begin
      for (int r = 0; r < 3; r++) begin
        if (step) begin
          window_ref[r] <= {read_ref[2'(next_role + 2'(r))], window_ref[r][2:1]};
        end else begin
          window_ref[r] <= rows[2'(next_role + 2'(r))][2:0];
        end
      end
    end
  end

  assign ref_above = window_ref[0];
  assign ref_level = window_ref[1];
  assign ref_below = window_ref[2];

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
  logic [63:0]        older_word;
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
    .scan_en(scan_en),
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

  logic older_load;
  logic older_clk;

  assign older_load = (load_state == LOAD_READ) && word_rd_rvalid;

  sdd_clock_gate u_cg_older_word (
    .clk(clk),
    .enable(older_load),
    .scan_en(scan_en),
    .gclk(older_clk)
  );

  always_ff @(posedge older_clk) begin
    if (older_load) begin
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

  assign drained = (outstanding == 2'd0) || ((outstanding == 2'd1) && dec_pixel);
  assign last_row = ({1'b0, y} + 10'd1 >= {1'b0, height});
  assign advance = (state == ROW_END) && drained && (end_cycles <= 2'd1) &&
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
      load_go = refine && ({1'b0, y} + 10'd3 <= {1'b0, height});
      load_buffer = role;
    end
  end

  // A refinement row still ends with the two cycles that the rotating rows
  // of release 1.3 took, so that every cycle count stays as released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      x <= 10'd0;
      y <= 9'd0;
      outstanding <= 2'd0;
      pending <= 3'd0;
      pending_count <= 2'd0;
      recent <= 1'b0;
      end_cycles <= 2'd0;
      role <= 2'd0;
      preloads <= 2'd0;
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
              end_cycles <= refine ? 2'd2 : 2'd0;
            end
          end
        end
        ROW_END: begin
          if (end_cycles != 2'd0) begin
            end_cycles <= end_cycles - 2'd1;
          end
          if (advance) begin
            if (last_row) begin
              state <= FINISHED;
            end else begin
              x <= 10'd0;
              y <= y + 9'd1;
              role <= role + 2'd1;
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
    else $error("sdd_row_buffer: a request issued before the pixel three behind it was decided");
  /* verilator lint_on SYNCASYNCNET */

endmodule
