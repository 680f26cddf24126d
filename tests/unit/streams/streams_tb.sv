// Core driven with long byte streams, every response beat compared with the model's
`timescale 1ns/1ps
module streams_tb #(
  parameter int SYM_MAX_WIDTH = sdd_pkg::SYM_MAX_WIDTH
);

  localparam int WAIT_LIMIT = 200000;
  localparam int QUIET_CYCLES = 32;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  in_data = 8'h00;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        stat_busy, stat_fetch, stat_error, stat_full;

  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;
  initial begin
    #3.3;
    forever #10 in_clk = ~in_clk;
  end

  // CHIP_TOP takes the chip with its pads, for the sign-off's extra bench
`ifdef CHIP_TOP
  wire out_clk;

  thrush_sdd dut (
    .clk(clk), .rst_n(rst_n), .in_clk(in_clk), .in_data(in_data), .in_valid(in_valid),
    .in_ready(in_ready), .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid),
    .out_last(out_last), .out_ready(1'b1), .stat_busy(stat_busy), .stat_fetch(stat_fetch),
    .stat_error(stat_error), .stat_full(stat_full), .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo),
    .trst_n(trst_n), .test_mode(1'b0), .scan_en(1'b0)
  );
`else
  sdd_core #(
    .SYM_MAX_WIDTH(SYM_MAX_WIDTH)
  ) dut (
    .clk(clk), .in_clk(in_clk), .tck(tck), .rst_pin_n(rst_n), .trst_n(trst_n), .test_mode(1'b0),
    .scan_en(1'b0), .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(1'b1),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .stat_busy(stat_busy), .stat_fetch(stat_fetch), .stat_error(stat_error), .stat_full(stat_full)
  );
`endif

  // case files of gen_streams.py
  logic [11:0] actions [0:1048575];
  logic [19:0] beats [0:1048575];
  logic [31:0] meta [0:15];

  int   expected_beats;
  int   received = 0;
  int   waits_done = 0;
  bit   failed = 1'b0;
  string case_name;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL at wait %0d: %s", waits_done, reason);
    failed = 1'b1;
    $finish;
  endtask

  // compositor, always ready
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= expected_beats) begin
        fail($sformatf("beat %0d (%05h) beyond the %0d expected", received, {out_last, out_data}, expected_beats));
      end else if ({out_last, out_data} !== beats[received]) begin
        fail($sformatf("beat %0d is %05h, expected %05h", received, {out_last, out_data}, beats[received]));
      end
      received <= received + 1;
    end
  end

  // first rise of the error flag, for the log
  logic error_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n && stat_error && !error_seen) begin
      $display("- stat_error rose at cycle %0d, after wait %0d", cycle, waits_done);
      error_seen <= 1'b1;
    end
  end

  // host: a byte at an in_clk edge while in_ready is high
  task automatic send_byte(logic [7:0] value);
    int stalled;
    stalled = 0;
    forever begin
      @(in_clk);
      #2;
      if (in_ready === 1'b1) break;
      in_valid = 1'b0;
      stalled++;
      if (stalled == WAIT_LIMIT) begin
        fail($sformatf("in_ready low for %0d in_clk edges (busy %b, %0d of %0d beats)",
                       stalled, stat_busy, received, expected_beats));
      end
    end
    in_data = value;
    in_valid = 1'b1;
  endtask

  task automatic idle_host();
    @(in_clk);
    #2;
    in_valid = 1'b0;
  endtask

  // TAP, with tck only while it is driven, so that an MBIST request can be placed at
  // any clk cycle
  task automatic tap_cycle(bit tms_value, bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #50 tck = 1'b1;
    #50 tck = 1'b0;
  endtask

  task automatic tap_reset();
    trst_n = 1'b1;
    repeat (8) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // MBIST_CTRL from Run-Test/Idle back to it, the instruction loaded first if asked
  task automatic mbist_write(bit value, bit load_ir);
    if (load_ir) begin
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
      tap_cycle(1'b0, 1'b0);
      for (int k = 0; k < 4; k++) tap_cycle(k == 3, k == 3);
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, value);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // an MBIST run started a given number of clk cycles after the last byte, then aborted
  task automatic mbist_abort(int delay);
    idle_host();
    repeat (delay) @(posedge clk);
    mbist_write(1'b1, 1'b1);
    mbist_write(1'b0, 1'b0);
  endtask

  // until stat_busy, stat_fetch and out_valid have stayed low for QUIET_CYCLES
  task automatic wait_idle(int line);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    idle_host();
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (!stat_busy && !stat_fetch && !out_valid && !in_valid) quiet++;
      else quiet = 0;
      if (cycles == WAIT_LIMIT) begin
        fail($sformatf("the chip is still busy %0d cycles into the wait at line %0d (busy %b fetch %b, in_ready %b, %0d of %0d beats)",
                       cycles, line, stat_busy, stat_fetch, in_ready, received, expected_beats));
      end
    end
    waits_done++;
  endtask

  initial begin
    int line;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case=PATH");
      $finish;
    end
    for (int i = 0; i < 16; i++) meta[i] = 'x;
    beats[0] = 'x;
    $readmemh({case_name, ".in.hex"}, actions);
    $readmemh({case_name, ".out.hex"}, beats);
    $readmemh({case_name, ".meta.hex"}, meta);
    if ($isunknown(meta[1]) || $isunknown(beats[0])) begin
      $display("BENCH FAIL: case files of %s not read", case_name);
      $finish;
    end
    expected_beats = int'(meta[1]);

    #100;
    rst_n = 1'b1;
    tap_reset();
    line = 0;
    forever begin
      logic [11:0] action;
      action = actions[line];
      if ($isunknown(action)) fail($sformatf("line %0d of the case is not a word", line));
      if (action == 12'h3ff) break;
      case (action[11:8])
        4'h0: send_byte(action[7:0]);
        4'h1: begin
          repeat (2 * int'(action[7:0])) idle_host();
        end
        4'h2: begin
          if (action[7:0] == 8'h00) wait_idle(line);
          else mbist_abort(int'(action[7:0]) - 1);
        end
        default: fail($sformatf("line %0d: unknown action %03h", line, action));
      endcase
      line++;
    end
    wait_idle(line);
    if (received != expected_beats) fail($sformatf("%0d beats received, %0d expected", received, expected_beats));
    if (stat_error !== meta[2][0] || stat_full !== meta[3][0]) begin
      fail($sformatf("stat_error %b stat_full %b at the end, expected %0d %0d", stat_error, stat_full,
                     meta[2], meta[3]));
    end
    $display("FIGURE lines %0d waits %0d beats %0d cycles %0d", line, waits_done, received, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
