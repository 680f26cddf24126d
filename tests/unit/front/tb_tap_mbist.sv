// Testbench of the TAP and MBIST through the chip pins: IDCODE, BYPASS, MBIST runs, aborts and resets
`timescale 1ns/1ps
module tb_tap_mbist;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [7:0] in_data = '0;
  logic in_valid = 1'b0;
  logic out_ready = 1'b1;
  wire in_ready;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_last;
  wire stat_busy;
  wire stat_fetch;
  wire stat_error;
  wire stat_full;
  wire tdo;

  always #5 clk = ~clk;
  initial begin
    #3;
    forever #10 in_clk = ~in_clk;
  end
  // tck may be stopped, as a tester may stop it; while it is, the bench may drive it by hand
  bit tck_stopped = 1'b0;
  event tck_tick;
  initial begin
    #17;
    forever begin
      #50;
      -> tck_tick;
      if (!tck_stopped) tck = ~tck;
    end
  end

  thrush_sdd dut (
    .clk(clk), .rst_n(rst_n), .in_clk(in_clk), .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready),
    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(out_ready),
    .stat_busy(stat_busy), .stat_fetch(stat_fetch), .stat_error(stat_error), .stat_full(stat_full),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n), .test_mode(1'b0), .scan_en(1'b0)
  );

  // every pin before each clk and tck edge, for the comparison with open clock gates (+trace=FILE)
  int trace = 0;
  string trace_path;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
    end
  end

  always @(posedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%0t clk %b %h %b %b %b %b %b %b %b\n", $time, in_ready, out_data, out_valid, out_last,
              stat_busy, stat_fetch, stat_error, stat_full, tdo);
    end
  end

  always @(posedge tck) begin
    if (trace != 0) begin
      $fwrite(trace, "%0t tck %b\n", $time, tdo);
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // TAP access: TMS and TDI change after the falling edge, TDO is read at the rising edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  logic [3:0]  ir_out;
  logic [63:0] dr_out;
  logic [31:0] status;
  logic [16:0] first_length;

  task automatic read_status(output logic [31:0] value);
    shift_ir(4'b1001, ir_out);
    shift_dr('0, 32, dr_out);
    value = dr_out[31:0];
  endtask

  // from the edge after Capture-DR: 32 bits shifted out, then Update-DR and Run-Test/Idle
  task automatic shift_captured(output logic [31:0] value);
    bit out;
    tap_step(1'b0, 1'b0, out);
    shift_out(value);
  endtask

  // from Shift-DR, 32 bits out, back to Run-Test/Idle
  task automatic shift_out(output logic [31:0] value);
    bit out;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic write_request(input bit value);
    shift_ir(4'b1000, ir_out);
    shift_dr({63'd0, value}, 1, dr_out);
  endtask

  // watch for any MBIST activity on the clk side
  //
  // PINS_ONLY leaves out every look inside the chip, for a build that has no hierarchy (the
  // sign-off's mutants); the checks at the pins stay.
  int quiesce_rises = 0;
  int in_ready_high_in_run = 0;
`ifndef PINS_ONLY
  logic quiesce_seen = 1'b0;
  always @(posedge clk) begin
    if (dut.u_core.u_mbist.quiesce && !quiesce_seen) quiesce_rises++;
    quiesce_seen <= dut.u_core.u_mbist.quiesce;
  end

  always @(posedge in_clk) begin
    if (dut.u_core.u_mbist.bist_en && in_ready) in_ready_high_in_run++;
  end
`endif

  task automatic wait_done(output logic [31:0] value, input int limit_us);
    int polls = 0;
    do begin
      #10us;
      read_status(value);
      polls++;
    end while (!value[31] && value[30] && polls < limit_us / 10);
  endtask

  initial begin
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #500;

    // IDCODE is selected after reset: straight to Shift-DR
    begin
      bit out;
      tap_step(1'b0, 1'b0, out);
      shift_dr('0, 32, dr_out);
      $display("IDCODE read after reset: %08x", dr_out[31:0]);
      check(dr_out[31:0] == sdd_pkg::IDCODE_VALUE, "IDCODE after reset");
    end

    // IR captures 0001
    shift_ir(4'b1111, ir_out);
    check(ir_out == 4'b0001, "IR captures 0001");

    // BYPASS: one-bit delay, captures 0
    shift_dr(64'h0000_0000_DEAD_BEEF, 33, dr_out);
    check(dr_out[0] == 1'b0 && dr_out[32:1] == 32'hDEAD_BEEF, "BYPASS is one bit and captures 0");
    shift_ir(4'b0110, ir_out);
    shift_dr(64'h0000_0000_0000_00A5, 9, dr_out);
    check(dr_out[8:1] == 8'hA5, "unused instruction selects BYPASS");
    shift_ir(4'b0001, ir_out);
    shift_dr('0, 32, dr_out);
    check(dr_out[31:0] == sdd_pkg::IDCODE_VALUE, "IDCODE by instruction");

    // status before any run
    read_status(status);
    check(status == 32'd0, "status zero after reset");

    // one MBIST run
    write_request(1'b1);
    shift_ir(4'b1000, ir_out);
    shift_dr(64'd1, 1, dr_out);
    check(dr_out[0] == 1'b1, "MBIST_CTRL captures its own value");
    wait_done(status, 400);
    $display("MBIST status %08x: done %0d running %0d cleared %0d fail %03x length %0d",
             status, status[31], status[30], status[29], status[28:17], status[16:0]);
    $display("FIGURE mbist_cycles %0d", status[16:0]);
    first_length = status[16:0];
    check(status[31] && !status[30] && status[29], "MBIST done, not running, store cleared");
    check(status[28:17] == 12'd0, "no SRAM fails");
    check(status[16:0] > 17'd20480 && status[16:0] < 17'd40000, "MBIST length within the limit");
`ifndef PINS_ONLY
    check(quiesce_rises == 1, "exactly one run");
    check(in_ready_high_in_run == 0, "in_ready low during the run");
`endif
    check(in_ready, "in_ready back after the run");

    // a second write of 1 with no 0 between starts another run, and no read shows the old result
    shift_ir(4'b1000, ir_out);
    shift_dr(64'd1, 1, dr_out);
    check(dr_out[0] == 1'b0, "the request falls at done");
    read_status(status);
    $display("status read right after the second write of 1: %08x", status);
    check(!status[31] && status[30], "second run running, the first run's done not read again");
    #2us;
`ifndef PINS_ONLY
    check(quiesce_rises == 2, "second write of 1 starts a run");
`endif
    wait_done(status, 400);
    check(status[31] && !status[30] && status[29] && status[28:17] == 12'd0 && status[16:0] == first_length,
          "second run done, with the first run's length");

    // writing 0 after done changes nothing
    write_request(1'b0);
    read_status(status);
    check(status[31] && status[16:0] > 17'd20480, "request dropped after done: status held");

    // rst_n in the tck cycle before Capture-DR: that capture already reads zero
    for (int trial = 0; trial < 3; trial++) begin
      bit out;
      int rises;
      rises = quiesce_rises;
      write_request(1'b0);
      write_request(1'b1);
      wait_done(status, 400);
`ifndef PINS_ONLY
      check(status[31] && quiesce_rises == rises + 1, "run before rst_n");
`else
      check(status[31], "run before rst_n");
`endif
      shift_ir(4'b1001, ir_out);
      tap_step(1'b1, 1'b0, out);
      fork
        begin
          #(5 + 45 * trial);
          rst_n = 1'b0;
          #100;
          rst_n = 1'b1;
        end
      join_none
      tap_step(1'b0, 1'b0, out);
      shift_captured(dr_out[31:0]);
      $display("status captured at the first tck edge after rst_n (trial %0d): %08x", trial, dr_out[31:0]);
      check(dr_out[31:0] == 32'd0, "rst_n clears the MBIST status before the next Capture-DR");
      read_status(status);
      check(status == 32'd0, "rst_n clears the MBIST status");
    end

    // rst_n while tck is stopped, so that no tck edge falls inside it: the capture at the next
    // rising edge is the first after rst_n
    begin
      bit out;
      write_request(1'b0);
      write_request(1'b1);
      wait_done(status, 400);
      check(status[31], "run before rst_n with tck stopped");
      shift_ir(4'b1001, ir_out);
      tap_step(1'b1, 1'b0, out);
      @(negedge tck);
      tms = 1'b0;
      tck_stopped = 1'b1;
      #30;
      rst_n = 1'b0;
      #100;
      rst_n = 1'b1;
      #100;
      tck_stopped = 1'b0;
      @(posedge tck);
      shift_captured(dr_out[31:0]);
      $display("status captured at the first tck edge after rst_n, tck stopped through it: %08x", dr_out[31:0]);
      check(dr_out[31:0] == 32'd0, "rst_n with tck stopped clears the MBIST status before the next Capture-DR");
    end

    // rst_n while the TAP waits in Capture-DR with tck stopped: the capture edge is the first tck
    // edge after rst_n, with no edge before it that could pass a cleared status through a
    // synchronizer
    begin
      bit out;
      write_request(1'b0);
      write_request(1'b1);
      wait_done(status, 400);
      check(status[31], "run before rst_n in Capture-DR");
      shift_ir(4'b1001, ir_out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      @(negedge tck);
      tms = 1'b0;
      tck_stopped = 1'b1;
      #30;
      rst_n = 1'b0;
      #100;
      rst_n = 1'b1;
      #100;
      tck_stopped = 1'b0;
      @(posedge tck);
      shift_out(dr_out[31:0]);
      $display("status captured at the first tck edge after rst_n, in Capture-DR through it: %08x", dr_out[31:0]);
      check(dr_out[31:0] == 32'd0, "rst_n in Capture-DR clears the MBIST status before the capture edge");
    end

    // request left high, then rst_n alone: the run is aborted and no other starts
    write_request(1'b1);
    #40us;
`ifndef PINS_ONLY
    check(dut.u_core.u_mbist.bist_en, "run in progress before rst_n");
`endif
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #20us;
    read_status(status);
`ifndef PINS_ONLY
    check(quiesce_rises == 8, "rst_n alone with the request high starts no run");
`endif
    check(status == 32'd0, "rst_n during a run clears the MBIST status");
    shift_ir(4'b1000, ir_out);
    shift_dr('0, 1, dr_out);
    check(dr_out[0] == 1'b0, "rst_n clears the request");

    // trst_n alone clears the request: no run
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #20us;
`ifndef PINS_ONLY
    check(quiesce_rises == 8, "trst_n alone starts no run");
`endif
    tap_reset();
    shift_ir(4'b1000, ir_out);
    shift_dr('0, 1, dr_out);
    check(dr_out[0] == 1'b0, "TAP reset clears the request");

    // trst_n during a run aborts it: store cleared, not done
    write_request(1'b1);
    #50us;
    read_status(status);
    check(status[30] && !status[31], "run in progress");
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #10us;
    tap_reset();
    read_status(status);
    check(!status[31] && !status[30] && status[29], "trst_n during a run: aborted, cleared set");
`ifndef PINS_ONLY
    check(!dut.u_core.u_mbist.bist_en && !dut.u_core.u_mbist.quiesce, "abort leaves BIST off and the chip running");
`endif

    // TAP reset through TMS during a run aborts it too
    write_request(1'b1);
    #30us;
    tap_reset();
    #10us;
    read_status(status);
    check(!status[31] && !status[30], "TMS reset during a run: aborted");

`ifndef PINS_ONLY
    // a fail flag reaches its status bit
    write_request(1'b1);
    #20us;
    force dut.u_core.bist_fail_store[2] = 1'b1;
    wait_done(status, 400);
    release dut.u_core.bist_fail_store[2];
    check(status[31] && status[28:17] == 12'h004, "fail of bank 2 in status bit 19");
    write_request(1'b0);
`endif

    // rst_n during a run: aborted, status zero
    write_request(1'b1);
    #40us;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #10us;
    read_status(status);
    check(status == 32'd0, "rst_n during a run: status zero");
`ifndef PINS_ONLY
    check(!dut.u_core.u_mbist.quiesce, "rst_n during a run: chip running");
`endif
    write_request(1'b0);

    // rst_n cuts a run, and the next write of 1, with nothing written between, starts a run
    for (int trial = 0; trial < 3; trial++) begin
      int rises;
      rises = quiesce_rises;
      write_request(1'b1);
      repeat ($urandom_range(100, 15000)) @(posedge clk);
      read_status(status);
      check(status[30] && !status[31], "run in progress before the rst_n that cuts it");
      rst_n = 1'b0;
      #100;
      rst_n = 1'b1;
      repeat (3000) @(posedge clk);
      read_status(status);
      check(status == 32'd0 && in_ready, "rst_n cut the run: status zero and in_ready high");
      write_request(1'b1);
      repeat (200) @(posedge clk);
      read_status(status);
      $display("status 200 clk cycles after a write of 1 that follows a run cut by rst_n (trial %0d): %08x",
               trial, status);
      check(status[30] && !status[31] && !in_ready, "a write of 1 after a run cut by rst_n starts a run");
      wait_done(status, 400);
      check(status[31] && !status[30] && status[28:17] == 12'd0 && status[16:0] == first_length,
            "the run after a run cut by rst_n ends done, with the first run's length");
`ifndef PINS_ONLY
      check(quiesce_rises == rises + 2, "two runs: the one cut by rst_n and the next");
`endif
    end

    // a write of 1 whose Update-DR edge falls in the first clk cycles after rst_n's reset ends
    // (the second rising clk edge after the pin rises) starts a run
    for (int offset = 1; offset <= 13; offset += 2) begin
      bit out;
      write_request(1'b0);
      shift_ir(4'b1000, ir_out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b1, out);
      tap_step(1'b1, 1'b0, out);
      // in Update-DR: stop tck low, so that the bench gives the edge that loads the request
      @(negedge tck);
      tms = 1'b0;
      tck_stopped = 1'b1;
      #20;
      rst_n = 1'b0;
      #100;
      @(negedge clk);
      #1;
      rst_n = 1'b1;
      // the reset ends at the second rising clk edge, 14 ns from here; the edge comes offset ns after it
      #(14 + offset);
      tck = 1'b1;
      #50;
      tck = 1'b0;
      @(tck_tick);
      #1;
      tck_stopped = 1'b0;
      repeat (200) @(posedge clk);
      read_status(status);
      $display("status 200 clk cycles after a write of 1 at %0d ns after rst_n's reset ends: %08x",
               offset, status);
      check(status[30] && !status[31],
            $sformatf("a write of 1 %0d ns after rst_n's reset ends starts a run", offset));
      write_request(1'b0);
      #10us;
      read_status(status);
      check(!status[30] && !status[31] && status[29], "the run is aborted by a write of 0");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #8ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
