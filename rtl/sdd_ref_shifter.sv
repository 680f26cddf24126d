// Reference row alignment: one 64-pixel chunk from two stored words
//
// A chunk is the 64 bits that start s bits into the older of two consecutive
// words, first pixel in the MSB. Pixels whose reference column falls outside
// the reference bitmap are cleared, so the row buffers hold an aligned row with
// zeros around it.
module sdd_ref_shifter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [63:0]        older,
  input  logic [63:0]        newer,
  input  logic [5:0]         offset,
  input  logic signed [12:0] first_column,
  input  logic [9:0]         ref_width,
  input  logic [3:0]         in_chunk,

  output logic               out_valid,
  output logic [3:0]         out_chunk,
  output logic [63:0]        out_bits
);

  logic [127:0] joined;
  logic [127:0] moved;
  logic [63:0]  aligned;
  logic [63:0]  in_range;

  assign joined = {older, newer};
  assign moved = joined << offset;

  // columns lo..hi-1 of the chunk lie in_range the reference
  logic signed [13:0] lead;
  logic signed [13:0] tail;
  logic [6:0]         lo;
  logic [6:0]         hi;

  assign lead = -{first_column[12], first_column};
  assign tail = $signed({4'd0, ref_width}) - {first_column[12], first_column};
  assign lo = (lead <= 0) ? 7'd0 : ((lead >= 64) ? 7'd64 : lead[6:0]);
  assign hi = (tail <= 0) ? 7'd0 : ((tail >= 64) ? 7'd64 : tail[6:0]);

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      in_range[j] = (7'(j) >= lo) && (7'(j) < hi);
      aligned[j] = moved[127 - j] && in_range[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  logic out_clk;

  sdd_clock_gate u_cg_out (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (in_valid) begin
      out_chunk <= in_chunk;
      out_bits <= aligned;
    end
  end

endmodule
