// Two words of a context SRAM macro, followed through every write at its pins
module ctx_word_model (
  input  logic        clk,
  input  logic [9:0]  key,
  input  logic [9:0]  pair,

  // macro pins, functional and BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,

  // the operation of each port as the macro performs it
  output logic        a_write,
  output logic        a_read,
  output logic [9:0]  a_word,
  output logic        b_write,
  output logic        b_read,
  output logic [9:0]  b_word,
  output logic        a_collides,
  output logic        b_collides,
  output logic        write_through,

  output logic [31:0] key_word,
  output logic [31:0] pair_word
);

  logic [31:0] a_data;
  logic [31:0] b_data;

  // BIST_EN selects the BIST pins of both ports
  always_comb begin
    if (bist_en) begin
      a_write = bist_a_men && bist_wen;
      a_read = bist_a_men && !bist_wen;
      a_word = bist_addr;
      a_data = {32{bist_wdata}};
      b_write = bist_b_men && bist_wen;
      b_read = bist_b_men && !bist_wen;
      b_word = bist_addr;
      b_data = {32{bist_wdata}};
    end else begin
      a_write = a_men && a_wen;
      a_read = a_men && !a_wen && a_ren;
      a_word = a_addr;
      a_data = a_din;
      b_write = b_men && b_wen;
      b_read = b_men && !b_wen && b_ren;
      b_word = b_addr;
      b_data = b_din;
    end
  end

  // a write with REN high also loads the port's output, which the context memories never use
  assign write_through = bist_en ? 1'b0 : ((a_men && a_wen && a_ren) || (b_men && b_wen && b_ren));

  // a read of the word that the other port writes at the same edge is undefined
  assign a_collides = a_read && b_write && (b_word == a_word);
  assign b_collides = b_read && a_write && (a_word == b_word);

  always_ff @(posedge clk) begin
    if (a_write && a_word == key) begin
      key_word <= a_data;
    end
    if (b_write && b_word == key) begin
      key_word <= b_data;
    end
    if (a_write && a_word == pair) begin
      pair_word <= a_data;
    end
    if (b_write && b_word == pair) begin
      pair_word <= b_data;
    end
  end

endmodule

// One port's read data: the tracked words where they are read, held between reads
module ctx_read_port (
  input  logic        clk,
  input  logic        read,
  input  logic        collides,
  input  logic        bist,
  input  logic [9:0]  word,
  input  logic [9:0]  key,
  input  logic [9:0]  pair,
  input  logic [31:0] key_word,
  input  logic [31:0] pair_word,
  input  logic [31:0] dout,
  output logic        read_q,
  output logic        clean_q,
  output logic        bist_q,
  output logic [9:0]  word_q,
  output logic        tracked_q
);

  logic        started = 1'b0;
  logic [31:0] dout_q;
  logic [31:0] expect_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_q <= read;
    clean_q <= read && !collides;
    bist_q <= bist;
    word_q <= word;
    tracked_q <= (word == key) || (word == pair);
    expect_q <= (word == key) ? key_word : pair_word;
    dout_q <= dout;
  end

  check_assume u_hold (.clk(clk), .ok(!started || read_q || dout == dout_q));
  check_assume u_tracked (.clk(clk), .ok(!started || !(clean_q && tracked_q) || dout == expect_q));

endmodule
