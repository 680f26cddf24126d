// Testbench of the MBIST status crossing through the chip pins, over tck periods and phases
//
// It is built with sdd_sync_random.sv in place of sdd_sync.sv. The word that a Capture-DR
// of MBIST_STATUS would load is checked at every rising tck edge. Near the end of each run
// tck is held low and released at a set delay after the clk edge of the run's end, so
// that the synchronizers sample the change at that phase.
`timescale 1ns/1ps
module tb_mbist_status;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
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

  // tck with a settable period, which stays low while tck_hold is set and rises at its release
  realtime tck_half = 50.0;
  bit      tck_hold = 1'b0;

  initial begin
    #17;
    forever begin
      #(tck_half);
      if (tck_hold) begin
        wait (!tck_hold);
      end
      tck = 1'b1;
      #(tck_half) tck = 1'b0;
    end
  end

  thrush_sdd dut (
    .clk(clk), .rst_n(rst_n), .in_clk(in_clk), .in_data(8'd0), .in_valid(1'b0), .in_ready(in_ready),
    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(1'b1),
    .stat_busy(stat_busy), .stat_fetch(stat_fetch), .stat_error(stat_error), .stat_full(stat_full),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n), .test_mode(1'b0), .scan_en(1'b0)
  );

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

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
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

  task automatic read_status(output logic [31:0] value);
    shift_ir(4'b1001);
    shift_dr('0, 32, value);
  endtask

  task automatic write_request(input bit value);
    logic [31:0] unused;
    shift_ir(4'b1000);
    shift_dr({31'd0, value}, 1, unused);
  endtask

  // Status at every tck edge. Each step must be one that the sequencer takes (a run's start,
  // end or abort) or a reset to zero; a mix of two states, such as done with running, or an
  // abort seen on the way from running to done, fails.
  localparam logic [2:0] ZERO = 3'b000;
  localparam logic [2:0] RUNNING = 3'b010;
  localparam logic [2:0] RERUN = 3'b011;
  localparam logic [2:0] DONE = 3'b101;
  localparam logic [2:0] ABORTED = 3'b001;

  function automatic bit legal_step(input logic [2:0] from, input logic [2:0] to);
    if (from == to) return 1'b1;
    case (from)
      ZERO: return to == RUNNING;
      RUNNING: return to == DONE || to == ABORTED;
      RERUN: return to == DONE || to == ABORTED;
      DONE: return to == RERUN;
      ABORTED: return to == RERUN;
      default: return 1'b0;
    endcase
  endfunction

  logic [2:0] last_flags = ZERO;
  bit         reset_seen = 1'b0;
  int         steps = 0;
  int         bad_steps = 0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge tck) begin
    logic [31:0] word;
    logic [2:0]  flags;
    word = dut.u_core.u_tap.status_word;
    flags = word[31:29];
    if (reset_seen && flags == ZERO) begin
      reset_seen = 1'b0;
    end else if (flags != last_flags) begin
      steps++;
      if (!legal_step(last_flags, flags) || (flags != DONE && word[28:0] != '0)) begin
        bad_steps++;
        if (bad_steps <= 20) begin
          $display("FAIL at %0t: status %03b to %03b (word %08x), tck half period %0.2f ns", $realtime,
                   last_flags, flags, word, tck_half);
        end
      end
    end
    last_flags = flags;
  end

  int quiesce_rises = 0;
  logic quiesce_seen = 1'b0;
  always @(posedge clk) begin
    if (dut.u_core.u_mbist.quiesce && !quiesce_seen) quiesce_rises++;
    quiesce_seen <= dut.u_core.u_mbist.quiesce;
  end

  // poll until the status leaves running, or give up after limit_us
  task automatic wait_end(output logic [31:0] value, input int limit_us);
    int polls = 0;
    do begin
      #5us;
      read_status(value);
      polls++;
    end while (value[30] && polls < limit_us / 5);
  endtask

  // periods of tck in ns, from 10 MHz down to 1 MHz, and delays in ns from the clk edge of a
  // run's end to the rising tck edge after it, inside and outside the window of 1.5 ns
  localparam int PERIODS = 5;
  localparam int DELAYS = 7;
  realtime periods[PERIODS] = '{100.0, 97.5, 133.3, 250.0, 1000.0};
  realtime delays[DELAYS] = '{0.1, 0.4, 0.7, 1.0, 1.3, 2.0, 5.0};

  logic [31:0] status;

  initial begin
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #500;
    begin
      bit out;
      repeat (5) tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end

    for (int p = 0; p < PERIODS; p++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        int rises;
        tck_half = periods[p] / 2.0;
        @(posedge tck);

        // every trial from zero: rst_n, then a request left at 0
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        write_request(1'b0);
        #1us;
        rises = quiesce_rises;

        // a run and an abort, in turn first and second, so that every step occurs
        for (int part = 0; part < 2; part++) begin
          write_request(1'b0);
          if ((part == 0) == (delay % 2 == 0)) begin
            write_request(1'b1);
            wait (dut.u_core.u_mbist.quiesce);
            #200us;
            tck_hold = 1'b1;
            @(negedge dut.u_core.u_mbist.quiesce);
            #(delays[delay]);
            tck_hold = 1'b0;
            wait_end(status, 400);
            check(status[31:29] == 3'b101 && status[28:17] == '0 && status[16:0] == 17'd20493,
                  $sformatf("run ends done with length 20493, read %08x", status));
          end else begin
            write_request(1'b1);
            #(3us + delay * 1us);
            write_request(1'b0);
            wait_end(status, 40);
            check(status == 32'h2000_0000, $sformatf("abort ends cleared only, read %08x", status));
          end
        end
        check(quiesce_rises == rises + 2, "one run for each write of 1");
      end
      $display("tck period %0.1f ns: %0d status steps, %0d wrong", periods[p], steps, bad_steps);
    end

    $display("synchronizer edges inside the random window: %0d, of which %0d in the TAP",
             sync_random_pkg::near_edges, sync_random_pkg::tap_near_edges);
    check(sync_random_pkg::tap_near_edges >= 25, "the status changes inside the random window at 25 TAP edges or more");
    check(bad_steps == 0, "every status step is a state of the sequencer");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
