// Fetch port: request queue, index lookup, prefetch buffer and beat stream
//
// Requests wait in a four-entry queue whose head is the response being sent.
// When the queue is empty the index entry is read straight from the parser's
// request register, which keeps the first beat at seven cycles after the
// request's last byte. The symbol's words then come through a prefetch buffer:
// the fetch has first claim on its bank and asks for a word whenever the
// buffer has room for it. A word gives four beats, the last beat is cleared
// beyond the symbol's last pixel, and two trailer beats end the response.
//
// Two words are enough for a stream without gaps: a word takes four cycles to
// send, and the next one arrives three cycles after it is asked for.
module sdd_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,

  input  logic        freq_valid,
  input  logic [3:0]  freq_code,
  input  logic [9:0]  freq_entry,
  output logic        freq_ready,
  output logic        fetch_busy,

  // index read, data two cycles later
  output logic        index_request,
  output logic [9:0]  index_entry,
  input  logic [31:0] index_data,

  // word read, always granted, data three cycles later
  output logic        word_request,
  output logic [12:0] word_address,
  input  logic [63:0] word_data,

  output logic        beat_valid,
  output logic [15:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready
);

  import sdd_pkg::*;

  localparam int BUFFER_WORDS = 2;
  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
  localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 1);

  typedef enum logic [2:0] {
    IDLE,
    INDEX_WAIT,
    INDEX_DATA,
    DATA,
    TRAILER_CODE,
    TRAILER_HEIGHT
  } state_t;

  state_t state;

  // request queue
  logic [3:0]  queue_code [4];
  logic [9:0]  queue_entry [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;
  logic [3:0]  head_code;
  logic [9:0]  head_entry;
  logic        start;

  assign freq_ready = ~quiesce & (queue_count != 3'd4);
  assign push = freq_valid & freq_ready;
  assign fetch_busy = (queue_count != 3'd0);

  // An empty queue passes the request through in the cycle it arrives.
  assign head_code = (queue_count == 3'd0) ? freq_code : queue_code[queue_read];
  assign head_entry = (queue_count == 3'd0) ? freq_entry : queue_entry[queue_read];
  assign start = (state == IDLE) & ~quiesce & ((queue_count != 3'd0) | push);

  assign index_request = start & (head_code == RESP_OK);
  assign index_entry = head_entry;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic       entry_clk;
    logic [3:0] code;
    logic [9:0] entry;

    sdd_clock_gate u_cg_queue (
      .clk(clk),
      .enable(push & (queue_write == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && queue_write == 2'(i)) begin
        code <= freq_code;
        entry <= freq_entry;
      end
    end

    assign queue_code[i] = code;
    assign queue_entry[i] = entry;
  end

  // Quiesce drops every queued request but the one being sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (quiesce) begin
      queue_write <= queue_read + {1'b0, state != IDLE};
      queue_count <= {2'b0, state != IDLE};
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // symbol size
  logic [9:0]  width;
  logic [8:0]  height;
  logic [18:0] pixels;
  logic        empty_symbol;
  logic [12:0] words_total;
  logic [14:0] beats_total;
  logic        cut;

  // The first word is asked for straight from the index entry. The size is
  // worked out from the registered width and height in the next cycle, which
  // keeps the multiplier off the index read path; the beat counters are first
  // needed two cycles later.
  logic        sized;

  assign pixels = 19'(width * height);
  assign empty_symbol = (index_data[IDX_WIDTH_MSB:IDX_WIDTH_LSB] == '0) | (index_data[IDX_HEIGHT_MSB:IDX_HEIGHT_LSB] == '0);
  assign words_total = 13'((pixels + 19'd63) >> 6);
  assign beats_total = 15'((pixels + 19'd15) >> 4);

  // word requests
  logic [12:0] next_address;
  logic [12:0] words_left;
  logic [COUNT_BITS-1:0] reserved;
  logic        first_request;
  logic        next_request;
  logic [2:0]  returning;

  assign first_request = (state == INDEX_DATA) & ~quiesce & ~cut & ~empty_symbol;
  assign next_request = (state == DATA) & sized & ~quiesce & (words_left != '0) & (reserved != COUNT_BITS'(BUFFER_WORDS));
  assign word_request = first_request | next_request;
  assign word_address = first_request ? index_data[IDX_BASE_MSB:IDX_BASE_LSB] : next_address;

  // beats
  logic [63:0] buffer [BUFFER_WORDS];
  logic [POINTER_BITS-1:0] buffer_write;
  logic [POINTER_BITS-1:0] buffer_read;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [14:0] beats_left;
  logic [1:0]  beat_index;
  logic [3:0]  tail;
  logic [63:0] head_word;
  logic [15:0] beat_word;
  logic        data_beat;
  logic        data_take;
  logic        last_data_beat;
  logic        word_done;
  logic        take;

  assign head_word = (buffer_count == '0) ? word_data : buffer[buffer_read];
  assign beat_word = head_word[63 - 16 * beat_index -: 16];
  assign last_data_beat = (beats_left == 15'd1);
  assign data_beat = (state == DATA) & ~quiesce & ((buffer_count != '0) | returning[2]);
  assign take = beat_valid & beat_ready;
  assign data_take = data_beat & beat_ready;
  assign word_done = data_take & ((beat_index == 2'd3) | last_data_beat);

  always_comb begin
    beat_valid = 1'b0;
    beat_data = '0;
    beat_last = 1'b0;
    case (state)
      // A cut offers its code beat in the cycle quiesce is seen, so that no
      // idle cycle comes between the last data beat and the trailer.
      DATA: begin
        if (quiesce) begin
          beat_valid = 1'b1;
          beat_data = {RESP_ABORTED, 2'b00, width};
        end else begin
          beat_valid = data_beat;
          beat_data = beat_word;
          if (last_data_beat && tail != 4'd0) begin
            beat_data = beat_word & ~(16'hffff >> tail);
          end
        end
      end
      TRAILER_CODE: begin
        beat_valid = 1'b1;
        beat_data = {cut ? RESP_ABORTED : head_code, 2'b00, width};
      end
      TRAILER_HEIGHT: begin
        beat_valid = 1'b1;
        beat_data = {7'b0, height};
        beat_last = 1'b1;
      end
      default: ;
    endcase
  end

  assign pop = (state == TRAILER_HEIGHT) & take;

  // response sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cut <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          cut <= 1'b0;
          if (start) begin
            state <= (head_code == RESP_OK) ? INDEX_WAIT : TRAILER_CODE;
          end
        end
        INDEX_WAIT: begin
          state <= INDEX_DATA;
          cut <= cut | quiesce;
        end
        INDEX_DATA: begin
          state <= (first_request) ? DATA : TRAILER_CODE;
          cut <= cut | quiesce;
        end
        DATA: begin
          if (quiesce) begin
            state <= take ? TRAILER_HEIGHT : TRAILER_CODE;
            cut <= 1'b1;
          end else if (data_take && last_data_beat) begin
            state <= TRAILER_CODE;
          end
        end
        TRAILER_CODE: begin
          if (take) begin
            state <= TRAILER_HEIGHT;
          end
        end
        TRAILER_HEIGHT: begin
          if (take) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // size and counters
  logic size_clk;

  sdd_clock_gate u_cg_size (
    .clk(clk),
    .enable(start | (state == INDEX_DATA)),
    .scan_en(scan_en),
    .gclk(size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (state == INDEX_DATA) begin
      width <= index_data[IDX_WIDTH_MSB:IDX_WIDTH_LSB];
      height <= index_data[IDX_HEIGHT_MSB:IDX_HEIGHT_LSB];
    end else if (start) begin
      width <= '0;
      height <= '0;
    end
  end

  // address and counters
  logic words_clk;
  logic beats_clk;

  sdd_clock_gate u_cg_words (
    .clk(clk),
    .enable((state == INDEX_DATA) | ((state == DATA) & ~sized) | next_request),
    .scan_en(scan_en),
    .gclk(words_clk)
  );

  sdd_clock_gate u_cg_beats (
    .clk(clk),
    .enable((state == INDEX_DATA) | ((state == DATA) & ~sized) | data_take),
    .scan_en(scan_en),
    .gclk(beats_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= '0;
      words_left <= '0;
    end else if (state == INDEX_DATA) begin
      next_address <= index_data[IDX_BASE_MSB:IDX_BASE_LSB] + 13'd1;
    end else if (state == DATA && !sized) begin
      words_left <= words_total - 13'd1;
    end else if (next_request) begin
      next_address <= next_address + 13'd1;
      words_left <= words_left - 13'd1;
    end
  end

  always_ff @(posedge beats_clk or negedge rst_n) begin
    if (!rst_n) begin
      sized <= 1'b0;
      beats_left <= '0;
      beat_index <= '0;
    end else if (state == INDEX_DATA) begin
      sized <= 1'b0;
      beat_index <= '0;
    end else if (state == DATA && !sized) begin
      sized <= 1'b1;
      beats_left <= beats_total;
    end else if (data_take) begin
      beats_left <= beats_left - 15'd1;
      beat_index <= word_done ? 2'd0 : beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA && !sized) begin
      tail <= pixels[3:0];
    end
  end

  // prefetch buffer
  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_buffer
    logic        word_clk;
    logic [63:0] word;

    sdd_clock_gate u_cg_buffer (
      .clk(clk),
      .enable(returning[2] & (buffer_write == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (returning[2] && buffer_write == POINTER_BITS'(i)) begin
        word <= word_data;
      end
    end

    assign buffer[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
      reserved <= '0;
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else if (state != DATA || quiesce) begin
      returning <= {returning[1:0], first_request};
      reserved <= COUNT_BITS'(first_request);
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      returning <= {returning[1:0], next_request};
      reserved <= reserved + COUNT_BITS'(next_request) - COUNT_BITS'(word_done);
      buffer_count <= buffer_count + COUNT_BITS'(returning[2]) - COUNT_BITS'(word_done);
      if (returning[2]) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (word_done) begin
        buffer_read <= buffer_read + 1'b1;
      end
    end
  end

  // A returning word always finds room, because it was reserved.
  always_ff @(posedge clk) begin
    if (rst_n && state == DATA && returning[2]) begin
      assert (buffer_count != COUNT_BITS'(BUFFER_WORDS) || word_done) else $error("sdd_fetch: prefetch buffer overflow");
    end
  end

endmodule
