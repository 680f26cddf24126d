// Unit testbench of the input port: crossing rule, in_ready room, overflow, resets
`timescale 1ns/1ps
module tb_in_port;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic [7:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic quiesce = 1'b0;
  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_ready = 1'b1;
  logic overflow;
  logic rst_n;
  logic rst_in_n;

  int errors = 0;

  // clocks: in_clk phase can be moved by one extra delay
  real in_shift = 0.0;

  always #5 clk = ~clk;

  initial begin
    #3.0;
    forever begin
      #(10.0 + in_shift);
      in_shift = 0.0;
      in_clk = ~in_clk;
    end
  end

  sdd_reset_sync u_rst_clk (.clk(clk), .rst_pin_n(rst_pin_n), .test_mode(1'b0), .rst_n(rst_n));
  sdd_reset_sync u_rst_in (.clk(in_clk), .rst_pin_n(rst_pin_n), .test_mode(1'b0), .rst_n(rst_in_n));

  sdd_in_port dut (
    .in_clk(in_clk),
    .rst_in_n(rst_in_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .quiesce(quiesce),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_ready(byte_ready),
    .overflow(overflow)
  );

  // every output before each edge of its clock, for the comparison with open clock gates (+trace=FILE)
  int trace = 0;
  string trace_path;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
    end
  end

  always @(posedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%0t clk %b %h %b\n", $time, byte_valid, byte_data, overflow);
    end
  end

  always @(posedge in_clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%0t in_clk %b\n", $time, in_ready);
    end
  end

  // received bytes and the clk edge count at which each was taken
  int unsigned clk_edges = 0;
  byte unsigned received[$];
  int unsigned taken_edge[$];
  real taken_time[$];
  int overflows = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (byte_valid && byte_ready) begin
      received.push_back(byte_data);
      taken_edge.push_back(clk_edges);
      taken_time.push_back($realtime);
    end
    if (overflow) begin
      overflows++;
    end
  end

  // host: a queue of {valid, byte} per edge, launched 2 ns after each in_clk edge
  logic [8:0] host_queue[$];
  bit host_obeys = 1'b1;
  int host_allowance = 1000000;
  bit ready_seen = 1'b0;
  real fall_capture_time[$];
  int bytes_after_low = 0;

  always @(posedge in_clk) begin
    ready_seen <= in_ready;
    if (host_obeys) begin
      if (in_ready) begin
        host_allowance = 1000000;
      end else if (host_allowance > 8) begin
        host_allowance = 8;
      end
    end
  end

  always @(in_clk) begin
    logic [8:0] next;
    #2.0;
    if (host_queue.size() != 0 && host_allowance > 0) begin
      next = host_queue.pop_front();
      in_valid = next[8];
      in_data = next[7:0];
      if (next[8] && host_allowance <= 8) begin
        bytes_after_low++;
      end
      if (next[8]) begin
        host_allowance--;
      end
    end else begin
      in_valid = 1'b0;
      in_data = 8'hxx;
    end
  end

  task automatic wait_in_rise();
    @(posedge in_clk);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  // One entry into an empty FIFO: returns the clk edges after the write edge at which
  // its two bytes were taken. The host launches a rising-edge byte after a falling edge.
  task automatic crossing_case(input real shift, input bit first_valid, output int first_edge, output int second_edge);
    real write_time;
    int start_count;
    int k;
    wait (in_clk == 1'b1);
    @(negedge in_clk);
    in_shift = shift;
    repeat (4) @(posedge in_clk);
    @(negedge in_clk);
    start_count = received.size();
    host_queue.push_back({first_valid, 8'hA5});
    host_queue.push_back({1'b1, 8'h5A});
    // rising capture edge, then the write edge after the falling capture
    @(posedge in_clk);
    @(posedge in_clk);
    write_time = $realtime;
    repeat (10) @(posedge clk);
    first_edge = -1;
    second_edge = -1;
    k = 0;
    for (int i = start_count; i < received.size(); i++) begin
      // edges of clk after the write edge: clk edges lie on multiples of 10 ns
      int edges_after;
      edges_after = int'((taken_time[i] - write_time) / 10.0 + 0.999);
      if (k == 0) first_edge = edges_after;
      else second_edge = edges_after;
      k++;
    end
  endtask

  int first_edge;
  int second_edge;
  int stream_sent[$];
  int expected[$];

  initial begin
    // reset and the first in_ready
    #100;
    @(negedge clk);
    rst_pin_n = 1'b1;
    begin
      int rises = 0;
      while (!in_ready) begin
        @(posedge in_clk);
        #0.1;
        rises++;
        if (rises > 10) break;
      end
      $display("in_ready high after %0d rising in_clk edges from rst_n", rises);
      check(rises <= 4, "in_ready must rise within four in_clk cycles of rst_n");
    end

    // crossing rule at several phases between the clocks
    for (int p = 0; p < 7; p++) begin
      real shifts[7] = '{0.0, 1.5, 2.0, 3.7, 4.6, 6.1, 7.9};
      crossing_case(shifts[p], 1'b1, first_edge, second_edge);
      $display("phase step %0.1f ns: first byte at clk edge %0d, second at %0d after the write edge", shifts[p], first_edge, second_edge);
      check(first_edge == 3, "first byte of an entry must leave at the third clk edge");
      check(second_edge == 4, "second byte of an entry must leave at the fourth clk edge");
    end
    crossing_case(1.0, 1'b0, first_edge, second_edge);
    $display("entry with only its falling-edge byte valid: taken at clk edge %0d", first_edge);
    check(first_edge == 3 && second_edge == -1, "single falling-edge byte leaves at the third clk edge");
    received.delete();

    // in_ready room: parser stalled, host goes on for four in_clk cycles after seeing in_ready low
    @(negedge clk);
    byte_ready = 1'b0;
    bytes_after_low = 0;
    for (int i = 0; i < 64; i++) begin
      host_queue.push_back({1'b1, 8'(i)});
      expected.push_back(i);
    end
    repeat (60) @(posedge in_clk);
    $display("room: %0d bytes sent after in_ready was seen low, %0d left unsent, overflows %0d",
             bytes_after_low, host_queue.size(), overflows);
    check(overflows == 0, "no byte lost while the host stops within four cycles");
    check(bytes_after_low == 8, "host sent eight bytes after seeing in_ready low");
    @(negedge clk);
    byte_ready = 1'b1;
    repeat (200) @(posedge in_clk);
    check(host_queue.size() == 0, "host queue drained after the parser resumed");
    check(received.size() == expected.size(), $sformatf("received %0d of %0d bytes", received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] != 8'(expected[i])) begin
        check(0, $sformatf("byte %0d: got %02x expected %02x", i, received[i], expected[i]));
        break;
      end
    end
    received.delete();
    expected.delete();

    // random valid pattern and random parser stalls, in_ready obeyed
    for (int i = 0; i < 600; i++) begin
      bit v;
      v = ($urandom_range(0, 3) != 0);
      host_queue.push_back({v, 8'($urandom)});
      if (v) expected.push_back(host_queue[host_queue.size() - 1][7:0]);
    end
    fork
      begin
        repeat (1500) begin
          @(negedge clk);
          byte_ready = ($urandom_range(0, 2) != 0);
        end
        byte_ready = 1'b1;
      end
    join
    repeat (50) @(posedge in_clk);
    check(received.size() == expected.size(), $sformatf("random: received %0d of %0d bytes", received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] != 8'(expected[i])) begin
        check(0, $sformatf("random byte %0d: got %02x expected %02x", i, received[i], expected[i]));
        break;
      end
    end
    check(overflows == 0, "no overflow with in_ready obeyed");
    received.delete();
    expected.delete();

    // overflow: host ignores in_ready while the parser is stalled
    @(negedge clk);
    byte_ready = 1'b0;
    host_obeys = 1'b0;
    host_allowance = 1000000;
    @(negedge in_clk);
    for (int i = 0; i < 48; i++) host_queue.push_back({1'b1, 8'(i)});
    repeat (40) @(posedge in_clk);
    repeat (10) @(posedge clk);
    $display("overflow: %0d entries dropped", overflows);
    check(overflows == 24 - 16, "each entry that meets a full FIFO gives one overflow pulse");
    @(negedge clk);
    byte_ready = 1'b1;
    host_obeys = 1'b1;
    repeat (40) @(posedge in_clk);
    check(received.size() == 32, $sformatf("after overflow %0d bytes delivered, 32 expected", received.size()));
    received.delete();
    overflows = 0;

    // quiesce drops in_ready
    @(negedge clk);
    quiesce = 1'b1;
    repeat (4) @(posedge in_clk);
    #0.1;
    check(!in_ready, "in_ready low while quiesce is high");
    @(negedge clk);
    quiesce = 1'b0;
    repeat (4) @(posedge in_clk);
    #0.1;
    check(in_ready, "in_ready back after quiesce");

    // reset in mid-traffic, the parser stalled so that the FIFO holds data
    @(negedge clk);
    byte_ready = 1'b0;
    for (int i = 0; i < 12; i++) host_queue.push_back({1'b1, 8'(i)});
    repeat (3) @(posedge in_clk);
    #7;
    rst_pin_n = 1'b0;
    #1;
    check(!in_ready, "in_ready low at once in reset");
    host_queue.delete();
    #100;
    @(negedge clk);
    byte_ready = 1'b1;
    repeat (5) @(posedge clk);
    check(received.size() == 0, "nothing leaves the FIFO in reset");
    @(negedge clk);
    rst_pin_n = 1'b1;
    begin
      int rises = 0;
      while (!in_ready) begin
        @(posedge in_clk);
        #0.1;
        rises++;
        if (rises > 10) break;
      end
      check(rises <= 4, "in_ready rises within four in_clk cycles after a reset in traffic");
    end
    // the first byte sent at the edge where in_ready is seen high is taken
    host_queue.push_back({1'b0, 8'h00});
    host_queue.push_back({1'b1, 8'hC3});
    host_queue.push_back({1'b1, 8'h3C});
    repeat (8) @(posedge in_clk);
    check(received.size() == 2 && received[0] == 8'hC3 && received[1] == 8'h3C,
          "bytes sent right after reset are delivered, and only those");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
