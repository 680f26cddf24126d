// Wake-up testbench of the blitter's idle gate: the gated blitter, a copy with every gate open
// and copies that each leave one term out of the idle gate's enable, all on the same inputs
`timescale 1ns / 1ps

module wake_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // inputs
  logic        quiesce = 1'b0;
  logic        cancel = 1'b0;
  logic        sink_start = 1'b0;
  logic [12:0] sink_base = '0;
  logic [9:0]  sink_width = '0;
  logic [8:0]  sink_height = '0;
  logic        px_valid = 1'b0;
  logic        px_data = 1'b0;
  logic        agg_begin = 1'b0;
  logic [8:0]  agg_w = '0;
  logic [8:0]  agg_h = '0;
  logic        blit_sym_valid = 1'b0;
  logic [9:0]  blit_entry = '0;
  logic [15:0] blit_s = '0;
  logic [15:0] blit_t = '0;
  logic        blit_px_valid = 1'b0;
  logic [15:0] blit_px_s = '0;
  logic [15:0] blit_px_t = '0;
  logic [9:0]  blit_px_w = '0;
  logic [8:0]  blit_px_h = '0;
  logic        copy_out_valid = 1'b0;
  logic        index_grant = 1'b0;
  logic        index_valid = 1'b0;
  logic [31:0] index_data = '0;
  logic        read_grant = 1'b0;
  logic [63:0] read_data = '0;
  logic        write_grant = 1'b0;
  logic [63:0] scratch_dout = '0;

  typedef struct packed {
    logic        sink_idle;
    logic        agg_ready;
    logic        blit_sym_ready;
    logic        blit_px_ready;
    logic        copy_out_ready;
    logic        agg_idle;
    logic        index_request;
    logic [9:0]  index_entry;
    logic        read_request;
    logic [12:0] read_address;
    logic        write_request;
    logic [12:0] write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        scratch_men;
    logic        scratch_wen;
    logic [9:0]  scratch_addr;
    logic [63:0] scratch_din;
    logic [63:0] scratch_bm;
  } blitter_out_t;

`define BLITTER(module_name, instance, bundle) \
  module_name instance ( \
    .clk(clk), .rst_n(rst_n), .quiesce(quiesce), .cancel(cancel), .scan_en(1'b0), \
    .sink_start(sink_start), .sink_base(sink_base), .sink_width(sink_width), .sink_height(sink_height), \
    .sink_idle(bundle.sink_idle), .px_valid(px_valid), .px_data(px_data), \
    .agg_begin(agg_begin), .agg_w(agg_w), .agg_h(agg_h), .agg_ready(bundle.agg_ready), \
    .blit_sym_valid(blit_sym_valid), .blit_entry(blit_entry), .blit_s(blit_s), .blit_t(blit_t), \
    .blit_sym_ready(bundle.blit_sym_ready), .blit_px_valid(blit_px_valid), .blit_px_s(blit_px_s), \
    .blit_px_t(blit_px_t), .blit_px_w(blit_px_w), .blit_px_h(blit_px_h), .blit_px_ready(bundle.blit_px_ready), \
    .copy_out_valid(copy_out_valid), .copy_out_ready(bundle.copy_out_ready), .agg_idle(bundle.agg_idle), \
    .index_request(bundle.index_request), .index_entry(bundle.index_entry), .index_grant(index_grant), \
    .index_valid(index_valid), .index_data(index_data), \
    .read_request(bundle.read_request), .read_address(bundle.read_address), .read_grant(read_grant), \
    .read_data(read_data), \
    .write_request(bundle.write_request), .write_address(bundle.write_address), \
    .write_data(bundle.write_data), .write_mask(bundle.write_mask), .write_grant(write_grant), \
    .scratch_men(bundle.scratch_men), .scratch_wen(bundle.scratch_wen), .scratch_addr(bundle.scratch_addr), \
    .scratch_din(bundle.scratch_din), .scratch_bm(bundle.scratch_bm), .scratch_dout(scratch_dout) \
  );

  blitter_out_t dut_out;
  blitter_out_t open_out;

  `BLITTER(sdd_blitter, dut, dut_out)
  `BLITTER(sdd_blitter_open, open, open_out)

  `include "variants.svh"

  // checks
  int errors = 0;
  int variant_first [VARIANTS];
  int stopped_cycles = 0;

  initial foreach (variant_first[i]) variant_first[i] = -1;

  always @(negedge clk) begin
    if (dut_out !== open_out) begin
      errors++;
      if (errors <= 10)
        $display("BENCH ERROR at cycle %0d: gated blitter %h, ungated %h", cycle, dut_out, open_out);
    end
    for (int i = 0; i < VARIANTS; i++)
      if (variant_first[i] < 0 && variant_out[i] !== open_out) variant_first[i] = cycle;
    if (rst_n && !dut.u_idle_gate.enable) stopped_cycles++;
  end

  // stimulus
  localparam int WAKE_INPUTS = 13;
  int woken [WAKE_INPUTS];
  string wake_name [WAKE_INPUTS] = '{"sink_start", "px_valid", "agg_begin", "blit_sym_valid", "blit_px_valid",
                                      "copy_out_valid", "index_grant", "index_valid", "read_grant", "write_grant",
                                      "quiesce", "cancel", "rst_n"};

  function automatic bit chance(input int per_mille);
    return $urandom_range(999) < per_mille;
  endfunction

  task automatic random_data();
    sink_base = 13'($urandom);
    sink_width = 10'($urandom_range(0, 90));
    sink_height = 9'($urandom_range(0, 20));
    px_data = chance(500);
    agg_w = 9'($urandom_range(1, 70));
    agg_h = 9'($urandom_range(1, 30));
    blit_entry = 10'($urandom);
    blit_s = 16'($urandom_range(0, 200) - 100);
    blit_t = 16'($urandom_range(0, 60) - 30);
    blit_px_s = 16'($urandom_range(0, 100) - 20);
    blit_px_t = 16'($urandom_range(0, 40) - 10);
    blit_px_w = 10'($urandom_range(0, 20));
    blit_px_h = 9'($urandom_range(0, 12));
    index_data = {13'($urandom), 10'($urandom_range(0, 100)), 9'($urandom_range(0, 25))};
    read_data = {$urandom, $urandom};
    scratch_dout = {$urandom, $urandom};
  endtask

  task automatic clear_wake();
    sink_start = 1'b0;
    px_valid = 1'b0;
    agg_begin = 1'b0;
    blit_sym_valid = 1'b0;
    blit_px_valid = 1'b0;
    copy_out_valid = 1'b0;
    index_grant = 1'b0;
    index_valid = 1'b0;
    read_grant = 1'b0;
    write_grant = 1'b0;
    quiesce = 1'b0;
    cancel = 1'b0;
  endtask

  task automatic random_wake();
    sink_start = chance(25);
    px_valid = chance(600);
    agg_begin = chance(20);
    blit_sym_valid = chance(40);
    blit_px_valid = chance(20);
    copy_out_valid = chance(15);
    index_grant = chance(500);
    index_valid = chance(300);
    read_grant = chance(600);
    write_grant = chance(500);
    quiesce = chance(4);
    cancel = chance(4);
  endtask

  task automatic set_wake(input int which);
    case (which)
      0: sink_start = 1'b1;
      1: px_valid = 1'b1;
      2: agg_begin = 1'b1;
      3: blit_sym_valid = 1'b1;
      4: blit_px_valid = 1'b1;
      5: copy_out_valid = 1'b1;
      6: index_grant = 1'b1;
      7: index_valid = 1'b1;
      8: read_grant = 1'b1;
      9: write_grant = 1'b1;
      10: quiesce = 1'b1;
      11: cancel = 1'b1;
      default: rst_n = 1'b0;
    endcase
  endtask

  initial begin
    int cycles = 200000;
    int seed = 1;
    int next_wake = 0;
    bit was_busy = 1'b0;
    bit missed = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    // Inputs change 1 ns after a rising edge. In the first cycle after the blitter's last
    // busy one, exactly one input that can wake it is raised. Two cycles in five of the others
    // raise none, so that the gate closes often.
    for (int i = 0; i < cycles; i++) begin
      bit busy;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      busy = dut.unit_busy;
      random_data();
      if (was_busy && !busy) begin
        clear_wake();
        set_wake(next_wake);
        woken[next_wake]++;
        next_wake = (next_wake + 1) % WAKE_INPUTS;
      end else if (chance(400)) begin
        clear_wake();
      end else begin
        random_wake();
        if (chance(1)) rst_n = 1'b0;
      end
      was_busy = busy;
    end
    @(negedge clk);

    $display("%0d cycles, blitter stopped in %0d", cycles, stopped_cycles);
    for (int i = 0; i < WAKE_INPUTS; i++) begin
      $display("- %-15s raised in %0d first stopped cycles", wake_name[i], woken[i]);
      if (woken[i] < 50) begin
        $display("BENCH ERROR: %s raised in too few first stopped cycles", wake_name[i]);
        errors++;
      end
    end
    for (int i = 0; i < VARIANTS; i++) begin
      bit caught;
      caught = variant_first[i] >= 0;
      if (caught) $display("- without %-15s differs from cycle %0d", variant_name[i], variant_first[i]);
      else $display("- without %-15s never differs", variant_name[i]);
      if (caught != variant_caught[i]) $display("BENCH ERROR: without %s, expected %s", variant_name[i],
                                                variant_caught[i] ? "a difference" : "none");
      if (caught != variant_caught[i]) missed = 1'b1;
    end
    if (missed) begin
      $display("BENCH ERROR: a copy without one term of the enable did not behave as expected");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
