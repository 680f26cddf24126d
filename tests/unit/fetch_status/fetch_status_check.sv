// Pin checks of stat_fetch and of gaps in a response, bound into sdd_core beside the chip testbench
module fetch_status_check #(
  parameter int READY_WINDOW = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic        fetch_received,
  input logic        quiesce,
  input logic        out_valid,
  input logic        out_last,
  input logic [15:0] out_data,
  input logic        out_ready,
  input logic        stat_fetch
);

  int   open_fetches;
  bit   received_before;
  bit   settling;
  bit   in_response;
  bit   gap_before;
  bit   code_beat;
  bit   [READY_WINDOW-1:0] ready_history;
  bit   ready_dropped;

  int   status_errors;
  int   gap_errors;
  int   status_cycles;
  int   responses;
  int   held_last;
  int   cut_responses;
  int   wait_run;
  int   longest_wait;
  bit   reported;

  function automatic void complain(string text);
    if (status_errors + gap_errors <= 10)
      $display("FETCH STATUS ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // A pulse of out_ready between two samples still reaches the synchronizer.
  always @(negedge out_ready) ready_dropped = 1'b1;

  // A request counts from the edge that takes its last byte, and the registered pin follows one
  // cycle later. It ends with the edge that transfers out_last, at which the pin falls.
  always @(negedge clk) begin
    if (!rst_n) begin
      open_fetches = 0;
      received_before = 1'b0;
      settling = 1'b0;
      in_response = 1'b0;
      gap_before = 1'b0;
      ready_history = '1;
      wait_run = 0;
    end else begin
      bit expected;
      bit transfer_last;

      transfer_last = out_valid && out_last;
      expected = (open_fetches - int'(received_before)) > 0;

      // quiesce drops queued fetches without a response
      if (quiesce) begin
        open_fetches = 0;
        settling = 1'b1;
      end else if (settling && !stat_fetch && !out_valid && open_fetches == 0) begin
        settling = 1'b0;
      end

      if (!quiesce && !settling) begin
        status_cycles++;
        if (stat_fetch !== expected) begin
          status_errors++;
          complain($sformatf("stat_fetch=%b, expected %b with %0d fetches open", stat_fetch, expected,
                             open_fetches - int'(received_before)));
        end
      end

      // Between a response's first and last beat, out_valid is low only while out_ready holds the port.
      if (in_response && !out_valid && out_ready === 1'b1 && !ready_dropped && ready_history == '1) begin
        gap_errors++;
        complain($sformatf("out_valid low inside a response with out_ready high for %0d cycles",
                           READY_WINDOW + 1));
      end

      if (expected && !in_response && !out_valid) begin
        wait_run++;
        if (wait_run > longest_wait)
          longest_wait = wait_run;
      end else begin
        wait_run = 0;
      end

      if (out_valid) begin
        if (transfer_last) begin
          responses++;
          if (gap_before)
            held_last++;
          if (code_beat)
            cut_responses++;
        end
        code_beat = !out_last && out_data[15:12] == 4'd3;
      end
      gap_before = in_response && !out_valid;
      if (out_valid)
        in_response = !out_last;

      if (transfer_last) begin
        if (open_fetches > 0)
          open_fetches--;
        else if (!settling) begin
          status_errors++;
          complain("a response ended with no fetch open");
        end
      end
      if (fetch_received)
        open_fetches++;
      received_before = fetch_received;
      ready_history = {ready_history[READY_WINDOW-2:0], out_ready === 1'b1 && !ready_dropped};
      ready_dropped = 1'b0;
    end
  end

  final begin
    $display("FETCH STATUS %s: %0d status errors in %0d cycles, %0d gap errors, %0d responses, %0d cut, %0d with the last beat held, longest wait %0d cycles",
             (status_errors + gap_errors == 0) ? "PASS" : "FAIL", status_errors, status_cycles, gap_errors,
             responses, cut_responses, held_last, longest_wait);
  end

endmodule

bind sdd_core fetch_status_check u_fetch_status_check (
  .clk(clk),
  .rst_n(rst_n),
  .fetch_received(u_parser.fetch_received),
  .quiesce(quiesce),
  .out_valid(out_valid),
  .out_last(out_last),
  .out_data(out_data),
  .out_ready(out_ready),
  .stat_fetch(stat_fetch)
);
