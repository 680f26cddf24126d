// Control outputs known after both resets, starting from an unknown state
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real IN_CLK_HALF_NS = 10.0;
  localparam real IN_CLK_OFFSET_NS = 3.3;
  localparam real TCK_HALF_NS = 50.0;
  localparam real TCK_OFFSET_NS = 17.0;
  localparam real RESET_NS = 100.0;
  localparam int IDLE_CYCLES = 500;
  localparam int OUTPUTS = 9;

  // pins
  logic        clk;
  logic        rst_n;
  logic        in_clk;
  logic [7:0]  in_data;
  logic        in_valid;
  wire         in_ready;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready;
  wire         stat_busy;
  wire         stat_fetch;
  wire         stat_error;
  wire         stat_full;
  logic        tck;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;

  thrush_sdd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_clk     (in_clk),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .stat_busy  (stat_busy),
    .stat_fetch (stat_fetch),
    .stat_error (stat_error),
    .stat_full  (stat_full),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  wire [OUTPUTS-1:0] controls = {tdo, stat_full, stat_error, stat_fetch, stat_busy, out_clk, out_last,
                                 out_valid, in_ready};
  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_last", "out_clk", "stat_busy", "stat_fetch",
                             "stat_error", "stat_full", "tdo"};

  // every clock runs from time 0, through the reset
  longint clk_cycle;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
      if (clk)
        clk_cycle++;
    end
  end

  initial begin
    in_clk = 1'b0;
    #(IN_CLK_OFFSET_NS);
    forever
      #(IN_CLK_HALF_NS) in_clk = ~in_clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever
      #(TCK_HALF_NS) tck = ~tck;
  end

  // Outputs are sampled every nanosecond, half a nanosecond away from any clock edge.
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic last_value [OUTPUTS];
  bit checking;
  int samples;

  initial begin
    checking = 1'b0;
    samples = 0;
    foreach (unknown_count[k]) begin
      unknown_count[k] = 0;
      first_unknown[k] = -1.0;
    end
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        for (int k = 0; k < OUTPUTS; k++) begin
          last_value[k] = controls[k];
          if ($isunknown(controls[k])) begin
            if (unknown_count[k] == 0) begin
              first_unknown[k] = $realtime;
              $display("xcheck: %s is %b at %0.1f ns", names[k], controls[k], $realtime);
            end
            unknown_count[k]++;
          end
        end
      end
      #1.0;
    end
  end

  string result_path;
  string design_name;
  int result_file;
  int failures;

  initial begin
    if (!$value$plusargs("result=%s", result_path))
      $fatal(1, "xcheck: no +result=FILE given");
    if (!$value$plusargs("design=%s", design_name))
      design_name = "(not given)";

    // both resets for their minimum length, functional mode, host and TAP idle
    rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_data = 8'h00;
    out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    checking = 1'b0;

    failures = 0;
    for (int k = 0; k < OUTPUTS; k++)
      if (unknown_count[k] != 0)
        failures++;

    result_file = $fopen(result_path, "w");
    if (result_file == 0)
      $fatal(1, "xcheck: cannot write %s", result_path);
    $fdisplay(result_file, "Reset from an unknown state on %s", design_name);
    $fdisplay(result_file, "rst_n and trst_n low for %0.0f ns with clk, in_clk and tck running, then %0d idle clk cycles",
              RESET_NS, IDLE_CYCLES);
    $fdisplay(result_file, "%0d samples from the release of both resets, one each nanosecond", samples);
    $fdisplay(result_file, "");
    $fdisplay(result_file, "output      unknown samples  first unknown (ns)  last value");
    for (int k = 0; k < OUTPUTS; k++)
      $fdisplay(result_file, "%s  %15d  %18s  %b", padded(names[k], 10), unknown_count[k],
                unknown_count[k] == 0 ? "none" : $sformatf("%0.1f", first_unknown[k]), last_value[k]);
    $fdisplay(result_file, "");
    $fdisplay(result_file, "XCHECK %s", failures == 0 ? "PASS" : "FAIL");
    $fclose(result_file);

    if (failures != 0)
      $error("XCHECK FAIL: %0d control outputs were unknown after reset", failures);
    else
      $display("XCHECK PASS: no control output unknown in %0d samples after reset", samples);
    $finish;
  end

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

endmodule
