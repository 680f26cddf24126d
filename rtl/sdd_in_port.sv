// Input port: DDR capture on in_clk and an asynchronous FIFO into clk
//
// Both bytes of one in_clk cycle are captured (the falling-edge byte in a
// negedge flop) and written together as one FIFO entry at the next rising
// edge. Pointers cross in Gray code through two-flop synchronizers. The clk
// side hands the parser one byte a cycle straight from the entry that the read
// pointer selects, so with the FIFO empty an entry's first byte leaves at the
// third clk edge after its write edge and its second byte at the fourth.
module sdd_in_port (
  input  logic       in_clk,
  input  logic       rst_in_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic       in_ready,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       quiesce,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  input  logic       byte_ready,
  output logic       overflow
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;

  // in_ready stays high only while at least this many entries are free: the
  // entry being written, the pair in capture, one more pair sent before the
  // host sees the fall, and four cycles of host reaction (seven entries).
  localparam int READY_MAX_USED = 8;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // DDR capture
  logic [7:0] rise_data;
  logic       rise_valid;
  logic [7:0] fall_data;
  logic       fall_valid;

  always_ff @(posedge in_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rise_valid <= 1'b0;
    end else begin
      rise_valid <= in_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    rise_data <= in_data;
  end

  always_ff @(negedge in_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      fall_valid <= 1'b0;
    end else begin
      fall_valid <= in_valid;
    end
  end

  always_ff @(negedge in_clk) begin
    fall_data <= in_data;
  end

  // FIFO storage, written on in_clk: {first valid, first byte, second valid, second byte}
  logic [17:0] entry_words [DEPTH];

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_in;
  logic [PTR_BITS-1:0] used;
  logic                write_entry;
  logic                full;
  logic                overflow_toggle;
  logic                quiesce_in;

  logic                write_load;
  logic                write_clk;

  assign used = write_ptr - from_gray(read_gray_in);
  assign full = used[PTR_BITS-1];
  assign write_entry = rise_valid | fall_valid;
  assign write_load = write_entry && !full;

  // FIFO entries, one in_clk gate each. Each entry is a register of its own, so that no reader
  // takes the sixteen entries for one memory written on sixteen clocks.
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic        entry_load;
    logic        entry_clk;
    logic [17:0] word;

    assign entry_load = write_load && (write_ptr[PTR_BITS-2:0] == (PTR_BITS-1)'(i));

    sdd_clock_gate u_cg_entry (
      .clk(in_clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        word <= {rise_valid, rise_data, fall_valid, fall_data};
      end
    end

    assign entry_words[i] = word;
  end

  // write pointer
  sdd_clock_gate u_cg_write_ptr (
    .clk(in_clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_load) begin
      write_ptr <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  always_ff @(posedge in_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      overflow_toggle <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (write_entry && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
      in_ready <= !quiesce_in && (used <= PTR_BITS'(READY_MAX_USED));
    end
  end

  // clk to in_clk
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_sync
    sdd_sync u_sync (
      .clk(in_clk),
      .rst_n(rst_in_n),
      .d(read_gray[i]),
      .q(read_gray_in[i])
    );
  end

  sdd_sync u_quiesce_sync (
    .clk(in_clk),
    .rst_n(rst_in_n),
    .d(quiesce),
    .q(quiesce_in)
  );

  // in_clk to clk
  logic [PTR_BITS-1:0] write_gray_clk;
  logic                overflow_toggle_clk;
  logic                overflow_toggle_seen;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_sync
    sdd_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_gray[i]),
      .q(write_gray_clk[i])
    );
  end

  sdd_sync u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overflow_toggle),
    .q(overflow_toggle_clk)
  );

  // read side
  logic [PTR_BITS-1:0] read_ptr;
  logic                second_half;
  logic [17:0]         head;
  logic                use_second;
  logic                take;
  logic                advance;

  assign head = entry_words[read_ptr[PTR_BITS-2:0]];
  assign use_second = second_half || !head[17];
  assign byte_valid = (write_gray_clk != read_gray);
  assign byte_data = use_second ? head[7:0] : head[16:9];
  assign take = byte_valid && byte_ready;
  assign advance = take && (use_second || !head[8]);

  // read pointer
  logic read_clk;

  sdd_clock_gate u_cg_read_ptr (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      overflow_toggle_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (advance) begin
        second_half <= 1'b0;
      end else if (take) begin
        second_half <= 1'b1;
      end
      overflow_toggle_seen <= overflow_toggle_clk;
      overflow <= overflow_toggle_clk ^ overflow_toggle_seen;
    end
  end

endmodule
