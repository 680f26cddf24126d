// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // Scan-in changes in the low phase, after the falling edge, so that a chain that
  // starts with falling-edge flops takes exactly one cycle a flop, as the others do.
  localparam real DRIVE_NS = 25.0;
  localparam real SAMPLE_NS = 38.0;

  // pins
  logic        clk;
  logic        rst_n;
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

  // the tester drives clk and in_clk with one waveform
  thrush_sdd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_clk     (clk),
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

  wire [CHAINS-1:0] scan_out = {out_data[3:0], stat_full, stat_error, stat_fetch, stat_busy};

  string scan_in_names [CHAINS] = '{"in_data[0]", "in_data[1]", "in_data[2]", "in_data[3]",
                                    "in_data[4]", "in_data[5]", "in_data[6]", "in_data[7]"};
  string scan_out_names [CHAINS] = '{"stat_busy", "stat_fetch", "stat_error", "stat_full",
                                     "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]"};

  initial begin
    clk = 1'b0;
    forever
      #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // chain lengths that the stitching step reports
  int flow_length [CHAINS];

  task automatic read_flow_report(input string path);
    int file;
    int chain;
    int flops;
    int found;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read the stitching report %s", path);
    foreach (flow_length[c])
      flow_length[c] = -1;
    found = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "scan: chain %d %d flops", chain, flops) == 2 && chain >= 0 && chain < CHAINS) begin
        // the flow stitches again after the final placement; its last report counts
        if (chain == 0) begin
          foreach (flow_length[c])
            flow_length[c] = -1;
          found = 0;
        end
        flow_length[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    foreach (flow_length[c])
      if (flow_length[c] < 1)
        $fatal(1, "scan: the stitching report %s gives no length for chain %0d", path, c);
    if (found != CHAINS)
      $fatal(1, "scan: the stitching report %s has %0d chain lines, not %0d", path, found, CHAINS);
  endtask

  // stimulus and response, one bit a chain a cycle
  bit   stimulus [CHAINS][$];
  logic response [CHAINS][$];

  task automatic shift(input int cycles, input int kind);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        case (kind)
          0: value = 1'b0;
          1: value = (k == c);
          2: value = prbs_next(c);
          3: value = ((k + c) % 4) >= 2;
        endcase
        in_data[c] = value;
        stimulus[c].push_back(value);
      end
      #(SAMPLE_NS - DRIVE_NS);
      for (int c = 0; c < CHAINS; c++)
        response[c].push_back(scan_out[c]);
    end
  endtask

  // PRBS-15, seeded differently for each chain
  bit [14:0] prbs_state [CHAINS];

  function automatic bit prbs_next(input int chain);
    bit feedback;
    feedback = prbs_state[chain][14] ^ prbs_state[chain][13];
    prbs_state[chain] = {prbs_state[chain][13:0], feedback};
    return feedback;
  endfunction

  // pattern windows in stimulus cycles
  int marker_at;
  int prbs_from;
  int toggle_from;
  int toggle_to;

  int xflush_length [CHAINS];
  int marker_length [CHAINS];
  int prbs_errors [CHAINS];
  int toggle_errors [CHAINS];
  int other_errors [CHAINS];
  bit chain_pass [CHAINS];

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic int first_known(input int chain);
    for (int k = 0; k < response[chain].size(); k++)
      if (!$isunknown(response[chain][k]))
        return k;
    return -1;
  endfunction

  // each chain's marker one cycle after the previous chain's
  function automatic int find_marker(input int chain, input int window);
    for (int k = marker_at + chain; k < marker_at + chain + window && k < response[chain].size(); k++)
      if (response[chain][k] === 1'b1)
        return k - marker_at - chain;
    return -1;
  endfunction

  // every bit from the marker on, against the stimulus that many cycles earlier
  task automatic compare_chain(input int chain, input int length);
    int shown;
    shown = 0;
    for (int k = marker_at + length; k < response[chain].size(); k++) begin
      int source;
      source = k - length;
      if (response[chain][k] !== stimulus[chain][source]) begin
        if (source >= prbs_from && source < toggle_from)
          prbs_errors[chain]++;
        else if (source >= toggle_from && source < toggle_to)
          toggle_errors[chain]++;
        else
          other_errors[chain]++;
        if (shown < 5)
          $display("scan: chain %0d cycle %0d: %s is %b, expected %b (scan-in cycle %0d)", chain, k,
                   scan_out_names[chain], response[chain][k], stimulus[chain][source], source);
        shown++;
      end
    end
  endtask

  string result_path;
  string report_path;
  string netlist_path;
  int result_file;
  int window;
  int longest;
  int shortest;
  int failures;
  bit lengths_even;

  initial begin
    if (!$value$plusargs("scan_report=%s", report_path))
      $fatal(1, "scan: no +scan_report=FILE given");
    if (!$value$plusargs("result=%s", result_path))
      $fatal(1, "scan: no +result=FILE given");
    if (!$value$plusargs("netlist=%s", netlist_path))
      netlist_path = "(not given)";
    read_flow_report(report_path);

    // Test pins first, so that clock gates are open and reset synchronizers bypassed
    // from the first edge on. rst_n stays high, because in test mode it reaches every
    // flop directly.
    test_mode = 1'b1;
    scan_en = 1'b1;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = 8'hxx;
    foreach (prbs_state[c])
      prbs_state[c] = 15'h1 + 15'(c * 977);

    // The window gives room for twice the longest reported chain, so that a chain
    // of the wrong length is still found.
    window = 0;
    foreach (flow_length[c])
      if (flow_length[c] > window)
        window = flow_length[c];
    window = window * 2 + 16;

    // flush from X, marker, PRBS, 0011, flush
    shift(window, 0);
    marker_at = stimulus[0].size();
    shift(window, 1);
    prbs_from = stimulus[0].size();
    shift(window, 2);
    toggle_from = stimulus[0].size();
    shift(window, 3);
    toggle_to = stimulus[0].size();
    shift(window, 0);

    failures = 0;
    longest = 0;
    shortest = 1 << 30;
    for (int c = 0; c < CHAINS; c++) begin
      xflush_length[c] = first_known(c);
      marker_length[c] = find_marker(c, window);
      chain_pass[c] = 1'b0;
      if (marker_length[c] < 1) begin
        $display("scan: chain %0d: no marker at %s within %0d cycles", c, scan_out_names[c], window);
        prbs_errors[c] = -1;
        toggle_errors[c] = -1;
        other_errors[c] = -1;
      end else begin
        compare_chain(c, marker_length[c]);
        chain_pass[c] = prbs_errors[c] == 0 && toggle_errors[c] == 0 && other_errors[c] == 0
                        && marker_length[c] == flow_length[c] && xflush_length[c] == marker_length[c];
        if (marker_length[c] > longest)
          longest = marker_length[c];
        if (marker_length[c] < shortest)
          shortest = marker_length[c];
      end
      if (!chain_pass[c])
        failures++;
    end
    lengths_even = longest >= shortest && longest - shortest <= 1;

    // result file
    result_file = $fopen(result_path, "w");
    if (result_file == 0)
      $fatal(1, "scan: cannot write %s", result_path);
    $fdisplay(result_file, "Scan shift on %s, chain lengths reported in %s", netlist_path, report_path);
    $fdisplay(result_file, "shift clock %0.0f MHz, clk and in_clk from one waveform, test_mode=1 scan_en=1 tck=0 trst_n=0",
              1000.0 / PERIOD_NS);
    $fdisplay(result_file, "patterns: flush from X, walking one (chain N one cycle after chain N-1), PRBS-15 seeded by chain, 0011 shifted by chain, each %0d cycles",
              window);
    $fdisplay(result_file, "lengths in shift cycles; -1 where no marker came out, and the chain was not compared");
    $fdisplay(result_file, "");
    $fdisplay(result_file, "chain  scan-in     scan-out     report  x-flush  marker  prbs-errors  0011-errors  other-errors  result");
    for (int c = 0; c < CHAINS; c++)
      $fdisplay(result_file, "%5d  %s  %s  %6d  %7d  %6d  %11d  %11d  %12d  %s", c, padded(scan_in_names[c], 10),
                padded(scan_out_names[c], 11), flow_length[c], xflush_length[c], marker_length[c], prbs_errors[c],
                toggle_errors[c], other_errors[c], chain_pass[c] ? "pass" : "FAIL");
    $fdisplay(result_file, "");
    $fdisplay(result_file, "marker lengths %0d to %0d, within one flop: %s", shortest, longest, lengths_even ? "yes" : "no");
    $fdisplay(result_file, "SCAN %s", (failures == 0 && lengths_even) ? "PASS" : "FAIL");
    $fclose(result_file);

    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %0d  %s -> %s  report %4d  x-flush %4d  marker %4d  errors %0d/%0d/%0d  %s", c,
               padded(scan_in_names[c], 10), padded(scan_out_names[c], 11), flow_length[c], xflush_length[c], marker_length[c],
               prbs_errors[c], toggle_errors[c], other_errors[c], chain_pass[c] ? "pass" : "FAIL");
    $display("scan: marker lengths %0d to %0d, within one flop: %s", shortest, longest, lengths_even ? "yes" : "no");
    if (failures != 0 || !lengths_even)
      $error("SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
