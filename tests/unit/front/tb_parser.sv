// Unit testbench of the parser on hand-made packets, with small models of the decoder and the store
`timescale 1ns/1ps
module tb_parser;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic              byte_valid = 1'b0;
  logic [7:0]        byte_data = '0;
  logic              byte_ready;
  logic              overflow = 1'b0;
  logic              dec_start;
  logic              dec_refagg;
  logic [1:0]        dec_template;
  logic              dec_rtemplate;
  logic signed [7:0] dec_at_x;
  logic signed [7:0] dec_at_y;
  logic signed [7:0] dec_rat_x1;
  logic signed [7:0] dec_rat_y1;
  logic signed [7:0] dec_rat_x2;
  logic signed [7:0] dec_rat_y2;
  logic [11:0]       dec_num_new;
  logic [11:0]       dec_num_ex;
  logic [9:0]        dec_in_first0;
  logic [9:0]        dec_in_first1;
  logic [9:0]        dec_in_first2;
  logic [9:0]        dec_in_first3;
  logic [11:0]       dec_in_count0;
  logic [11:0]       dec_in_count1;
  logic [11:0]       dec_in_count2;
  logic [11:0]       dec_in_count3;
  logic [11:0]       dec_in_total;
  logic              cb_valid;
  logic              cb_ready = 1'b1;
  logic [7:0]        cb_data;
  logic              cb_end;
  logic              dec_abort;
  logic              dec_done = 1'b0;
  logic              dec_ok = 1'b0;
  logic              dec_full = 1'b0;
  logic [9:0]        dec_first_entry = '0;
  logic [11:0]       dec_export_count = '0;
  logic              dec_busy = 1'b0;
  logic              freq_valid;
  logic [3:0]        freq_code;
  logic [9:0]        freq_entry;
  logic              freq_ready = 1'b1;
  logic              fetch_busy = 1'b0;
  logic              fetch_pending;
  logic              store_clear;
  logic              quiesce = 1'b0;
  logic              mbist_clear = 1'b0;
  logic              scan_en = 1'b0;
  logic              parse_busy;
  logic              stat_error;
  logic              stat_full;

  sdd_parser dut (.*);

  // every output before each edge, for the comparison with open clock gates (+trace=FILE)
  int trace = 0;
  string trace_path;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
    end
  end

  always @(posedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%0t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              $time, byte_ready, dec_start, dec_refagg, dec_template, dec_rtemplate, dec_at_x, dec_at_y,
              dec_rat_x1, dec_rat_y1, dec_rat_x2, dec_rat_y2, dec_num_new, dec_num_ex, dec_in_first0,
              dec_in_first1, dec_in_first2, dec_in_first3, dec_in_count0, dec_in_count1, dec_in_count2,
              dec_in_count3, dec_in_total, cb_valid, cb_data, cb_end, dec_abort, freq_valid, freq_code,
              freq_entry, store_clear, parse_busy, stat_error, stat_full);
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // byte feeder and edge counter
  byte unsigned feed[$];
  int unsigned edge_count = 0;
  int unsigned last_take_edge = 0;
  bit feed_gaps = 1'b0;

  // store model state, updated in the same process as the edge counter
  int unsigned freq_seen_edge[$];
  logic [3:0]  freq_codes[$];
  logic [9:0]  freq_entries[$];
  int          store_clears = 0;
  bit          freq_pending_seen = 1'b0;

  // edges at which the parser sees a refusal for want of space
  int unsigned done_edge = 0;
  int unsigned seg_full_edge = 0;

  always @(posedge clk) begin
    edge_count++;
    if (byte_valid && byte_ready) begin
      void'(feed.pop_front());
      last_take_edge = edge_count;
    end
    if (dec_done && dec_full) begin
      done_edge = edge_count;
    end
    if (dut.seg_full_error) begin
      seg_full_edge = edge_count;
    end
    if (freq_valid && !freq_pending_seen) begin
      freq_seen_edge.push_back(edge_count);
      freq_pending_seen = 1'b1;
    end
    if (freq_valid && freq_ready) begin
      freq_codes.push_back(freq_code);
      freq_entries.push_back(freq_entry);
      freq_pending_seen = 1'b0;
    end
    if (store_clear) begin
      store_clears++;
    end
  end

  always @(negedge clk) begin
    byte_valid = (feed.size() != 0) && (!feed_gaps || ($urandom_range(0, 3) != 0));
    byte_data = (feed.size() != 0) ? feed[0] : 8'h00;
  end

  // decoder model: takes code bytes until cb_end, or until done_after bytes when that is set
  bit          decoding = 1'b0;
  byte unsigned code_bytes[$];
  int          done_after = -1;
  bit          model_ok = 1'b1;
  bit          model_full = 1'b0;
  bit          hold_done = 1'b0;
  int          starts = 0;
  int          aborts = 0;
  int unsigned next_entry = 0;
  int          cb_got_at_end = 0;

  always @(posedge clk) begin
    dec_done <= 1'b0;
    if (dec_start) begin
      decoding <= 1'b1;
      starts++;
      code_bytes.delete();
    end
    if (decoding && cb_valid && cb_ready) begin
      code_bytes.push_back(cb_data);
    end
    if (decoding && !dec_done && !hold_done && (cb_end || ((done_after >= 0) && (code_bytes.size() >= done_after)))) begin
      decoding <= 1'b0;
      dec_done <= 1'b1;
      dec_ok <= model_ok;
      dec_full <= model_full;
      cb_got_at_end = code_bytes.size();
      done_after = -1;
      if (model_ok) begin
        dec_first_entry <= 10'(next_entry + dec_num_new);
        dec_export_count <= dec_num_ex;
        next_entry = next_entry + dec_num_new + dec_num_ex;
      end
    end
    if (dec_abort) begin
      decoding <= 1'b0;
      aborts++;
    end
  end

  // busy_hold stands for the decoder's context clear after reset, which holds a segment at its check
  bit busy_hold = 1'b0;
  assign dec_busy = decoding || busy_hold;


  // packet builders
  task automatic push32(ref byte unsigned q[$], input int unsigned value);
    q.push_back(value[31:24]);
    q.push_back(value[23:16]);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endtask

  task automatic segment_header(ref byte unsigned q[$], input int unsigned number, input int unsigned seg_type,
                                input bit page_long, input int unsigned refs[$], input bit long_form,
                                input int unsigned data_length);
    int size;
    push32(q, number);
    q.push_back({1'b0, page_long, seg_type[5:0]});
    if (!long_form) begin
      q.push_back({refs.size()[2:0], 5'b10101});
    end else begin
      push32(q, {3'b111, 29'(refs.size())});
      for (int i = 0; i < (refs.size() + 8) / 8; i++) q.push_back(8'hFF);
    end
    size = (number <= 256) ? 1 : (number <= 65536) ? 2 : 4;
    foreach (refs[i]) begin
      if (size == 4) q.push_back(refs[i][31:24]);
      if (size == 4) q.push_back(refs[i][23:16]);
      if (size >= 2) q.push_back(refs[i][15:8]);
      q.push_back(refs[i][7:0]);
    end
    if (page_long) push32(q, 1);
    else q.push_back(8'd1);
    push32(q, data_length);
  endtask

  // symbol dictionary data header with its flags word and optional refinement AT bytes
  task automatic dict_header(ref byte unsigned q[$], input int unsigned flags, input int at_x, input int at_y,
                             input int rat[4], input int unsigned num_ex, input int unsigned num_new);
    q.push_back(flags[15:8]);
    q.push_back(flags[7:0]);
    if (flags[0] == 1'b0) begin
      q.push_back(8'(at_x));
      q.push_back(8'(at_y));
      if (flags[11:10] == 2'd0) begin
        for (int i = 0; i < 6; i++) q.push_back(8'h00);
      end
    end
    if (flags[1] && !flags[12]) begin
      for (int i = 0; i < 4; i++) q.push_back(8'(rat[i]));
    end
    push32(q, num_ex);
    push32(q, num_new);
  endtask

  // SEGMENT packets of at most chunk payload bytes
  task automatic send_stream(input byte unsigned stream[$], input int chunk);
    int position = 0;
    while (position < stream.size()) begin
      int n = stream.size() - position;
      if (n > chunk) n = chunk;
      feed.push_back(8'h01);
      feed.push_back(8'(n - 1));
      for (int i = 0; i < n; i++) feed.push_back(stream[position + i]);
      position += n;
    end
  endtask

  task automatic send_fetch(input int unsigned number, input int unsigned index);
    feed.push_back(8'h02);
    push32(feed, number);
    feed.push_back(index[15:8]);
    feed.push_back(index[7:0]);
  endtask

  task automatic send_config(input byte unsigned address, input byte unsigned value);
    feed.push_back(8'h03);
    feed.push_back(address);
    feed.push_back(value);
  endtask

  task automatic drain(input int cycles = 2000);
    int n = 0;
    while ((feed.size() != 0) && (n < cycles)) begin
      @(posedge clk);
      n++;
    end
    repeat (12) @(posedge clk);
  endtask

  // A rejected dictionary never pulses dec_start, so the wait is bounded to
  // report it as a failure rather than run into the watchdog.
  task automatic wait_start(input string name);
    fork
      wait (dec_start);
      repeat (2000) @(posedge clk);
    join_any
    disable fork;
    check(dec_start, {name, ": dec_start"});
  endtask

  task automatic clear_error();
    send_config(8'h00, 8'h02);
    drain();
  endtask

  // a generic dictionary: template 1, AT (3,-1), no refinement
  localparam int unsigned PLAIN_FLAGS = 16'h0400;
  int no_rat[4] = '{0, 0, 0, 0};

  task automatic plain_dict(input int unsigned number, input int unsigned refs[$], input int unsigned num_ex,
                            input int unsigned num_new, input int data_bytes);
    byte unsigned s[$];
    byte unsigned body[$];
    dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, num_ex, num_new);
    for (int i = 0; i < data_bytes; i++) body.push_back(8'($urandom));
    segment_header(s, number, 0, 1'b0, refs, 1'b0, body.size());
    s = {s, body};
    send_stream(s, 200);
  endtask

  // one rejected dictionary: error set, no decode, next segment still parsed
  task automatic expect_reject(input string name, input byte unsigned body[$], input int unsigned refs[$],
                               input bit full_expected);
    byte unsigned s[$];
    int starts_before = starts;
    int unsigned marker = 900 + starts;
    segment_header(s, 500, 0, 1'b0, refs, 1'b0, body.size() + 3);
    s = {s, body};
    s.push_back(8'hAA);
    s.push_back(8'hBB);
    s.push_back(8'hCC);
    send_stream(s, 17);
    drain();
    check(stat_error, {name, ": stat_error set"});
    check(starts == starts_before, {name, ": no decode started"});
    check(stat_full == full_expected, {name, ": stat_full as expected"});
    clear_error();
    check(!stat_error, {name, ": CLEAR_ERROR clears stat_error"});
    // a following non-dictionary segment parses cleanly
    s.delete();
    segment_header(s, marker, 48, 1'b0, '{}, 1'b0, 2);
    s.push_back(8'h11);
    s.push_back(8'h22);
    send_stream(s, 256);
    drain();
    check(!stat_error && !parse_busy, {name, ": stream in step after the skip"});
  endtask

  // A CLEAR_FULL value byte taken in the same edge as a refusal must leave stat_full set;
  // one taken before the refusal is overridden by it, one taken after clears the flag.
  int clear_full_met = 0;

  task automatic judge_clear_full(input string name, input int unsigned refusal_edge);
    bit expected;
    expected = (last_take_edge <= refusal_edge);
    if (last_take_edge == refusal_edge) clear_full_met++;
    $display("%s: CLEAR_FULL %0d edges after the refusal, stat_full=%b", name,
             int'(last_take_edge) - int'(refusal_edge), stat_full);
    check(stat_full == expected,
          $sformatf("%s: CLEAR_FULL at edge %0d, refusal at edge %0d: stat_full=%b, expected %b", name,
                    last_take_edge, refusal_edge, stat_full, expected));
    send_config(8'h00, 8'h0A);
    drain();
    check(!stat_full && !stat_error, {name, ": CONFIG 0x0A clears both flags"});
  endtask

  // the decoder ends a dictionary with dec_full; offset moves the CONFIG value byte
  // against dec_done, from three edges early to three edges late
  task automatic clear_full_against_decode(input int offset, input int unsigned number);
    int unsigned refusal_before;
    refusal_before = done_edge;
    model_ok = 1'b0;
    model_full = 1'b1;
    hold_done = 1'b1;
    plain_dict(number, '{}, 1, 1, 2);
    wait_start($sformatf("dictionary %0d", number));
    feed.push_back(8'h03);
    feed.push_back(8'h00);
    drain();
    @(negedge clk);
    // one step after the edge, clear of the byte feeder's update
    #1;
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(negedge clk);
          #1;
        end
        hold_done = 1'b0;
      end
      begin
        if (offset > 0) begin
          repeat (offset) @(negedge clk);
          #1;
        end
        feed.push_back(8'h08);
      end
    join
    drain();
    model_ok = 1'b1;
    model_full = 1'b0;
    check(done_edge != refusal_before, $sformatf("dictionary %0d ends with dec_full", number));
    judge_clear_full($sformatf("decode refusal, offset %0d", offset), done_edge);
  endtask

  // a header that claims every index entry waits at its check while the decoder is busy, and is
  // refused once it is idle; offset moves the CONFIG value byte against that release
  task automatic clear_full_against_check(input int offset, input int unsigned number);
    byte unsigned s[$];
    byte unsigned b[$];
    int unsigned refusal_before;
    refusal_before = seg_full_edge;
    busy_hold = 1'b1;
    dict_header(b, PLAIN_FLAGS, 3, -1, no_rat, 512, 512);
    segment_header(s, number, 0, 1'b0, '{}, 1'b0, b.size());
    s = {s, b};
    send_stream(s, 256);
    feed.push_back(8'h03);
    feed.push_back(8'h00);
    drain();
    check(seg_full_edge == refusal_before, $sformatf("claim %0d waits while the decoder is busy", number));
    @(negedge clk);
    #1;
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(negedge clk);
          #1;
        end
        busy_hold = 1'b0;
      end
      begin
        if (offset > 0) begin
          repeat (offset) @(negedge clk);
          #1;
        end
        feed.push_back(8'h08);
      end
    join
    drain();
    check(seg_full_edge != refusal_before, $sformatf("claim %0d refused for want of space", number));
    judge_clear_full($sformatf("check refusal, offset %0d", offset), seg_full_edge);
  endtask

  // a dictionary split after its segment header and after head_data bytes of its data
  task automatic split_dict(input int unsigned number, input int unsigned refs[$], input int unsigned flags,
                            input int unsigned num_ex, input int unsigned num_new, input int data_bytes,
                            input int head_data, output byte unsigned header[$], output byte unsigned head[$],
                            output byte unsigned tail[$], input int at_y = -1);
    byte unsigned b[$];
    header.delete();
    head.delete();
    tail.delete();
    dict_header(b, flags, 3, at_y, no_rat, num_ex, num_new);
    for (int i = 0; i < data_bytes; i++) b.push_back(8'($urandom));
    segment_header(header, number, 0, 1'b0, refs, 1'b0, b.size());
    foreach (b[i]) begin
      if (i < head_data) head.push_back(b[i]);
      else tail.push_back(b[i]);
    end
  endtask

  function automatic logic [3:0] last_code();
    return (freq_codes.size() != 0) ? freq_codes[freq_codes.size() - 1] : 4'hF;
  endfunction

  // A CLEAR_ERROR placed at byte clear_at of a rejected data header of header_length bytes must
  // leave stat_error set when it comes before the header's end and clear it when it comes after.
  task automatic reject_at_header_end(input string name, input int unsigned flags, input int header_length,
                                      input int at_y = -1);
    byte unsigned header[$];
    byte unsigned head[$];
    byte unsigned tail[$];
    int starts_before;
    for (int clear_at = header_length - 1; clear_at <= header_length; clear_at++) begin
      starts_before = starts;
      split_dict(610, '{}, flags, 1, 1, 6, clear_at, header, head, tail, at_y);
      send_stream({header, head}, 256);
      send_config(8'h00, 8'h02);
      send_stream(tail, 256);
      drain();
      check(stat_error == (clear_at < header_length) && starts == starts_before,
            $sformatf("%s: CLEAR_ERROR after %0d of %0d data header bytes leaves stat_error=%b", name, clear_at,
                      header_length, stat_error));
      clear_error();
    end
  endtask

  byte unsigned stream[$];
  byte unsigned body[$];
  int unsigned refs[$];
  int rat[4];
  int met_by_decode;

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // --- other segment types are skipped by length: short form, long form, 4-byte page
    stream.delete();
    segment_header(stream, 7, 48, 1'b0, '{3, 4}, 1'b0, 5);
    for (int i = 0; i < 5; i++) stream.push_back(8'h00);
    segment_header(stream, 8, 50, 1'b1, '{1, 2, 3, 4, 5, 6, 7, 8, 9}, 1'b1, 3);
    for (int i = 0; i < 3; i++) stream.push_back(8'h00);
    send_stream(stream, 7);
    drain();
    check(!stat_error && starts == 0 && !parse_busy, "non-dictionary segments skipped without error");

    // --- dictionary 1: no referred-to segments, one byte a packet for its header
    stream.delete();
    body.delete();
    dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 2, 3);
    for (int i = 0; i < 10; i++) body.push_back(8'(i + 16));
    segment_header(stream, 1, 0, 1'b0, '{}, 1'b0, body.size());
    stream = {stream, body};
    send_stream(stream, 1);
    fork
      begin
        wait_start("dictionary 1");
        @(negedge clk);
        check(dec_template == 2'd1 && dec_at_x == 8'sd3 && dec_at_y == -8'sd1 && !dec_refagg,
              "dictionary 1: template and AT fields");
        check(dec_num_ex == 12'd2 && dec_num_new == 12'd3 && dec_in_total == 12'd0 && dec_in_count0 == 12'd0,
              "dictionary 1: symbol counts");
        check(parse_busy, "parse_busy during a dictionary");
      end
    join
    drain();
    check(starts == 1, "dictionary 1 decoded");
    check(code_bytes.size() == 10 && code_bytes[0] == 8'd16 && code_bytes[9] == 8'd25,
          "dictionary 1: every code byte delivered in order");
    check(!stat_error && !parse_busy, "dictionary 1: clean end");

    // --- fetches with the decoder idle; freq_valid one edge after the last byte is taken
    send_fetch(1, 0);
    drain();
    check(freq_codes.size() == 1 && freq_codes[0] == 4'd0 && freq_entries[0] == 10'd3, "fetch (1,0): code 0, entry 3");
    check(freq_seen_edge[0] == last_take_edge + 2, $sformatf("fetch latency: freq_valid registered at edge %0d after the last byte",
                                                               freq_seen_edge[0] - last_take_edge - 1));
    send_fetch(1, 1);
    send_fetch(1, 2);
    send_fetch(99, 0);
    drain();
    check(freq_codes.size() == 4 && freq_codes[1] == 4'd0 && freq_entries[1] == 10'd4, "fetch (1,1): code 0, entry 4");
    check(freq_codes[2] == 4'd2, "fetch (1,2): code 2");
    check(freq_codes[3] == 4'd1, "fetch (99,0): code 1");

    // --- dictionary 2 refers to 1 in the long form, with refinement AT pixels and a 4-byte page
    stream.delete();
    body.delete();
    rat = '{-2, -1, 1, 0};
    dict_header(body, 16'h0802 | 16'h0000, 2, -2, rat, 4, 2);
    for (int i = 0; i < 6; i++) body.push_back(8'(i));
    segment_header(stream, 2, 0, 1'b1, '{1}, 1'b1, body.size());
    stream = {stream, body};
    send_stream(stream, 5);
    wait_start("dictionary 2");
    @(negedge clk);
    check(dec_refagg && !dec_rtemplate && dec_template == 2'd2, "dictionary 2: flags");
    check(dec_rat_x1 == -8'sd2 && dec_rat_y1 == -8'sd1 && dec_rat_x2 == 8'sd1 && dec_rat_y2 == 8'sd0, "dictionary 2: refinement AT");
    check(dec_in_first0 == 10'd3 && dec_in_count0 == 12'd2 && dec_in_total == 12'd2, "dictionary 2: input symbols of dictionary 1");
    drain();

    // --- dictionaries with 2-byte and 4-byte referred-to numbers
    plain_dict(300, '{2, 1}, 1, 1, 4);
    wait_start("dictionary 300");
    @(negedge clk);
    check(dec_in_first0 == 10'd7 && dec_in_count0 == 12'd4 && dec_in_first1 == 10'd3 && dec_in_count1 == 12'd2
          && dec_in_total == 12'd6, "dictionary 300: two referred dictionaries with 2-byte numbers");
    drain();
    plain_dict(70000, '{300, 1, 2, 300}, 1, 1, 4);
    wait_start("dictionary 70000");
    @(negedge clk);
    check(dec_in_count0 == 12'd1 && dec_in_count1 == 12'd2 && dec_in_count2 == 12'd4 && dec_in_count3 == 12'd1
          && dec_in_total == 12'd8, "dictionary 70000: four referred dictionaries with 4-byte numbers");
    drain();
    check(!stat_error, "no error so far");

    // --- each rejection before decoding
    body.delete(); dict_header(body, 16'h0401, 3, -1, no_rat, 1, 1);
    expect_reject("SDHUFF", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0000, 3, -1, no_rat, 1, 1);
    expect_reject("SDTEMPLATE 0", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0500, 3, -1, no_rat, 1, 1);
    expect_reject("context used", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -3, no_rat, 1, 1);
    expect_reject("A1Y -3", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, -3, 1, no_rat, 1, 1);
    expect_reject("A1Y 1", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 0, 0, no_rat, 1, 1);
    expect_reject("A1Y 0 A1X 0", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, -2, 0, 0}, 1, 1);
    expect_reject("RA1Y -2", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, 1, 0, 0}, 1, 1);
    expect_reject("RA1Y 1", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{1, 0, 0, 0}, 1, 1);
    expect_reject("RA1Y 0 RA1X 1", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, -1, 0, 2}, 1, 1);
    expect_reject("RA2Y 2", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, -1, 0, -2}, 1, 1);
    expect_reject("RA2Y -2", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, -1, 2, 0}, 1, 1);
    expect_reject("RA2X 2", body, '{}, 0);
    body.delete(); dict_header(body, 16'h0402, 3, -1, '{0, -1, -2, 0}, 1, 1);
    expect_reject("RA2X -2", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1, 1);
    expect_reject("referred-to segment not stored", body, '{77}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1, 1);
    refs = '{1, 2, 300, 70000, 1};
    begin
      byte unsigned s[$];
      int starts_before;
      starts_before = starts;
      segment_header(s, 501, 0, 1'b0, refs, 1'b1, body.size());
      s = {s, body};
      send_stream(s, 256);
      drain();
      check(stat_error && starts == starts_before, "five referred-to segments: rejected");
      clear_error();
    end
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1, 2047);
    expect_reject("input plus new over 2048", body, '{1}, 0);
    send_config(8'h00, 8'h03);
    drain();
    check(!stat_full && !stat_error, "CLEAR_STORE clears stat_full");
    check(store_clears == 1, "CLEAR_STORE pulses store_clear");
    send_fetch(1, 0);
    drain();
    check(freq_codes[freq_codes.size() - 1] == 4'd1, "after CLEAR_STORE a fetch finds nothing");
    next_entry = 0;

    // accepted on the edges of the ranges
    plain_dict(10, '{}, 1, 1, 2);
    drain();
    body.delete(); dict_header(body, 16'h0402, 0, -1, '{-1, 0, -1, -1}, 1, 1);
    body.push_back(8'h00);
    stream.delete();
    segment_header(stream, 11, 0, 1'b0, '{}, 1'b0, body.size());
    stream = {stream, body};
    send_stream(stream, 256);
    drain();
    body.delete(); dict_header(body, PLAIN_FLAGS, -1, 0, no_rat, 1, 1);
    body.push_back(8'h00);
    stream.delete();
    segment_header(stream, 12, 0, 1'b0, '{}, 1'b0, body.size());
    stream = {stream, body};
    send_stream(stream, 256);
    drain();
    check(!stat_error && starts == 7, "AT pixels on the edges of their ranges are accepted");

    // index entries: 6 used, 1018 free; 1019 does not fit
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 19, 1000);
    expect_reject("index entries exhausted", body, '{}, 1);
    send_config(8'h00, 8'h02);
    drain();
    check(stat_full && !stat_error, "CLEAR_ERROR leaves stat_full");

    // dictionary slots: 3 used, 13 more fit, the 17th is refused
    for (int i = 0; i < 13; i++) begin
      plain_dict(20 + i, '{}, 1, 1, 1);
      drain();
    end
    check(!stat_error, "sixteen dictionaries stored");
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1, 1);
    expect_reject("no dictionary slot", body, '{}, 1);
    send_config(8'h00, 8'h01);
    drain();
    next_entry = 0;

    // --- truncated data header
    stream.delete();
    segment_header(stream, 40, 0, 1'b0, '{}, 1'b0, 4);
    stream.push_back(8'h04);
    stream.push_back(8'h00);
    stream.push_back(8'h03);
    stream.push_back(8'hFF);
    send_stream(stream, 256);
    plain_dict(41, '{}, 1, 1, 2);
    drain();
    check(stat_error, "truncated data header sets stat_error");
    check(starts == 21, "the next dictionary after a truncated header decodes");
    clear_error();

    // --- unskippable segments drop the stream until RESYNC
    stream.delete();
    segment_header(stream, 42, 48, 1'b0, '{}, 1'b0, 32'hFFFF_FFFF);
    send_stream(stream, 256);
    plain_dict(43, '{}, 1, 1, 2);
    drain();
    check(stat_error && starts == 21, "data length 0xFFFFFFFF: error, stream dropped");
    send_config(8'h00, 8'h06);
    plain_dict(44, '{}, 1, 1, 2);
    drain();
    check(!stat_error && starts == 22, "RESYNC restarts the segment stream");
    stream.delete();
    push32(stream, 45);
    stream.push_back(8'd48);
    stream.push_back(8'hA0);
    send_stream(stream, 256);
    plain_dict(46, '{}, 1, 1, 2);
    drain();
    check(stat_error && starts == 22, "referred-to count field 5: error, stream dropped");
    send_config(8'h00, 8'h06);
    drain();
    clear_error();

    // --- packet errors
    feed.push_back(8'h07);
    send_fetch(44, 0);
    drain();
    check(stat_error && freq_codes[freq_codes.size() - 1] == 4'd0, "unknown type dropped alone with an error");
    clear_error();
    send_config(8'h01, 8'h00);
    drain();
    check(stat_error, "CONFIG to another register sets stat_error");
    clear_error();

    // --- a fetch of the dictionary being decoded waits for its end, while segment bytes go on
    begin
      byte unsigned head[$];
      byte unsigned rest[$];
      int count_before;
      body.delete();
      dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 3, 2);
      segment_header(head, 50, 0, 1'b0, '{}, 1'b0, body.size() + 8);
      head = {head, body};
      for (int i = 0; i < 4; i++) head.push_back(8'(i));
      for (int i = 0; i < 4; i++) rest.push_back(8'(i + 4));
      count_before = freq_codes.size();
      send_stream(head, 256);
      send_fetch(50, 2);
      send_stream(rest, 256);
      drain();
      check(freq_codes.size() == count_before + 1 && freq_codes[count_before] == 4'd0,
            "fetch of the dictionary being decoded: code 0 after its end");
      check(code_bytes.size() == 8, "its segment bytes behind the fetch were delivered");

      // the same, rejected by the decoder: code 4
      model_ok = 1'b0;
      head.delete();
      segment_header(head, 51, 0, 1'b0, '{}, 1'b0, body.size() + 8);
      head = {head, body};
      for (int i = 0; i < 4; i++) head.push_back(8'(i));
      send_stream(head, 256);
      send_fetch(51, 0);
      send_stream(rest, 256);
      drain();
      check(freq_codes[freq_codes.size() - 1] == 4'd4, "fetch of a dictionary rejected during decode: code 4");
      check(stat_error, "rejected decode sets stat_error");
      model_ok = 1'b1;
      clear_error();

      // RESYNC abandons the decode: dec_abort, and the waiting fetch gets code 4
      head.delete();
      segment_header(head, 52, 0, 1'b0, '{}, 1'b0, body.size() + 8);
      head = {head, body};
      for (int i = 0; i < 4; i++) head.push_back(8'(i));
      count_before = aborts;
      send_stream(head, 256);
      send_fetch(52, 0);
      send_config(8'h00, 8'h04);
      drain();
      check(aborts == count_before + 1, "RESYNC during a decode pulses dec_abort");
      check(freq_codes[freq_codes.size() - 1] == 4'd4, "fetch waiting on an abandoned decode: code 4");
      plain_dict(53, '{}, 1, 1, 2);
      drain();
      check(!stat_error && !decoding, "next segment after RESYNC decodes");
    end

    // --- decode ending before its data: the rest is skipped by length
    done_after = 2;
    plain_dict(54, '{}, 1, 1, 9);
    plain_dict(55, '{}, 1, 1, 3);
    drain();
    check(!stat_error && code_bytes.size() == 3, "bytes after dec_done skipped, next dictionary decoded");

    // --- CLEAR_STORE waits for the decode and for the fetch port
    begin
      byte unsigned head[$];
      int clears_before;
      clears_before = store_clears;
      hold_done = 1'b1;
      plain_dict(56, '{}, 1, 1, 2);
      send_config(8'h00, 8'h01);
      drain();
      check(store_clears == clears_before && parse_busy, "CLEAR_STORE waits for a running decode");
      @(negedge clk);
      fetch_busy = 1'b1;
      hold_done = 1'b0;
      repeat (20) @(posedge clk);
      check(store_clears == clears_before && parse_busy, "CLEAR_STORE waits while the fetch port is busy");
      @(negedge clk);
      fetch_busy = 1'b0;
      repeat (5) @(posedge clk);
      check(store_clears == clears_before + 1 && !parse_busy, "CLEAR_STORE done once both are idle");
      send_fetch(56, 0);
      drain();
      check(freq_codes[freq_codes.size() - 1] == 4'd1, "the cleared dictionary is gone");
      next_entry = 0;
    end

    // --- the fetch queue full: the parser stalls, nothing is lost
    begin
      int count_before;
      count_before = freq_codes.size();
      plain_dict(60, '{}, 4, 1, 2);
      drain();
      @(negedge clk);
      freq_ready = 1'b0;
      for (int i = 0; i < 3; i++) send_fetch(60, i);
      repeat (60) @(posedge clk);
      check(feed.size() > 0, "fetches stall while the store takes none");
      @(negedge clk);
      freq_ready = 1'b1;
      drain();
      check(freq_codes.size() == count_before + 3 && freq_entries[count_before + 2] == 10'(1 + 2),
            "stalled fetches delivered in order");
    end

    // --- random gaps in the byte stream
    feed_gaps = 1'b1;
    plain_dict(61, '{60}, 1, 1, 20);
    send_fetch(61, 0);
    drain();
    check(!stat_error && code_bytes.size() == 20 && freq_codes[freq_codes.size() - 1] == 4'd0, "gappy stream parsed");
    feed_gaps = 1'b0;

    // --- overflow from the input port sets stat_error
    @(negedge clk);
    overflow = 1'b1;
    @(negedge clk);
    overflow = 1'b0;
    check(stat_error, "input overflow sets stat_error");
    clear_error();

    // --- quiesce: dec_abort, bytes discarded; mbist_clear empties the table
    begin
      byte unsigned head[$];
      int count_before;
      int starts_before;
      count_before = aborts;
      starts_before = starts;
      body.delete();
      dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1, 1);
      segment_header(head, 70, 0, 1'b0, '{}, 1'b0, body.size() + 40);
      head = {head, body};
      for (int i = 0; i < 4; i++) head.push_back(8'(i));
      send_stream(head, 256);
      drain();
      check(decoding, "decode running before quiesce");
      @(negedge clk);
      quiesce = 1'b1;
      for (int i = 0; i < 30; i++) feed.push_back(8'h01);
      repeat (40) @(posedge clk);
      check(aborts == count_before + 1 && !decoding, "quiesce pulses dec_abort once");
      check(feed.size() == 0, "bytes are discarded during quiesce");
      @(negedge clk);
      mbist_clear = 1'b1;
      @(negedge clk);
      mbist_clear = 1'b0;
      quiesce = 1'b0;
      repeat (3) @(posedge clk);
      send_fetch(60, 0);
      plain_dict(71, '{}, 1, 1, 2);
      drain();
      check(freq_codes[freq_codes.size() - 1] == 4'd1, "table empty after mbist_clear");
      check(starts == starts_before + 2 && !stat_error, "parser restarts cleanly after quiesce");
    end

    // --- CLEAR_FULL in the edge of a refusal for want of space, and around it
    clear_error();
    send_config(8'h00, 8'h08);
    drain();
    check(!stat_full && !stat_error, "flags clear before the CLEAR_FULL sweeps");
    for (int offset = -3; offset <= 3; offset++) clear_full_against_decode(offset, 90 + offset);
    check(clear_full_met > 0, "CLEAR_FULL met a decode refusal in the same edge");
    met_by_decode = clear_full_met;
    for (int offset = -3; offset <= 3; offset++) clear_full_against_check(offset, 100 + offset);
    check(clear_full_met > met_by_decode, "CLEAR_FULL met a check refusal in the same edge");

    // --- reset in mid-segment
    plain_dict(80, '{}, 1, 1, 200);
    repeat (50) @(posedge clk);
    #2;
    rst_n = 1'b0;
    feed.delete();
    #30;
    @(negedge clk);
    rst_n = 1'b1;
    check(!stat_error && !stat_full && !parse_busy && !freq_valid && !cb_valid, "reset clears the status");
    decoding = 1'b0;
    send_fetch(71, 0);
    plain_dict(81, '{}, 1, 1, 2);
    drain();
    check(freq_codes[freq_codes.size() - 1] == 4'd1 && !stat_error, "after reset the table is empty and parsing restarts");

    // --- checks in their order: the first failure decides, and only want of space sets stat_full
    send_config(8'h00, 8'h01);
    drain();
    next_entry = 0;
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 0, 2049);
    expect_reject("2049 new symbols on an empty store", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 0, 32'hFFFF_FFFF);
    expect_reject("SDNUMNEWSYMS 0xFFFFFFFF", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1100, 1);
    expect_reject("unknown referred-to segment with 1100 exports", body, '{77}, 0);
    body.delete(); dict_header(body, 16'h0500, 3, -1, no_rat, 1100, 1);
    expect_reject("context used with 1100 exports", body, '{}, 0);
    body.delete(); dict_header(body, PLAIN_FLAGS, 3, -1, no_rat, 1100, 1);
    begin
      byte unsigned s[$];
      int starts_before;
      starts_before = starts;
      segment_header(s, 502, 0, 1'b0, '{1, 2, 3, 4, 5}, 1'b1, body.size());
      s = {s, body};
      send_stream(s, 256);
      drain();
      check(stat_error && !stat_full && starts == starts_before, "five referred-to segments with 1100 exports: stat_error alone");
      clear_error();
    end

    // --- flags, AT and RT checks act at the end of the data header
    reject_at_header_end("bit 8 of the flags", 16'h0D00, 12);
    reject_at_header_end("SDHUFF", 16'h0401, 10);
    reject_at_header_end("SDHUFF with refinement AT", 16'h0403, 14);
    reject_at_header_end("SDTEMPLATE 0", 16'h0000, 18);
    reject_at_header_end("SDTEMPLATE 0 with refinement AT", 16'h0002, 22);
    reject_at_header_end("A1Y -3", PLAIN_FLAGS, 12, -3);
    reject_at_header_end("RA1Y 0 RA1X 0", 16'h0402, 16);
    begin
      byte unsigned header[$];
      byte unsigned head[$];
      byte unsigned tail[$];
      int count_before;
      count_before = freq_codes.size();
      split_dict(611, '{}, 16'h0D00, 1, 1, 20, 3, header, head, tail);
      send_stream({header, head}, 256);
      send_fetch(611, 0);
      send_config(8'h00, 8'h02);
      send_stream(tail, 256);
      drain();
      check(stat_error && freq_codes.size() == count_before + 1 && last_code() == 4'd4,
            $sformatf("bit 8 of the flags: a fetch from inside the data header gets code %0d, stat_error=%b", last_code(),
                      stat_error));
      clear_error();
    end

    // --- fetches behind a waiting CLEAR_STORE
    begin
      byte unsigned header[$];
      byte unsigned head[$];
      byte unsigned tail[$];
      int count_before;
      int starts_before;
      int clears_before;
      plain_dict(130, '{}, 2, 1, 2);
      drain();
      count_before = freq_codes.size();
      starts_before = starts;
      clears_before = store_clears;
      @(negedge clk);
      fetch_busy = 1'b1;
      send_fetch(130, 0);
      send_fetch(130, 1);
      send_fetch(130, 0);
      send_config(8'h00, 8'h01);
      send_fetch(130, 1);
      split_dict(131, '{}, PLAIN_FLAGS, 2, 1, 4, 5, header, head, tail);
      send_stream({header, head}, 256);
      send_fetch(131, 0);
      send_stream(tail, 256);
      send_fetch(131, 1);
      drain(300);
      check(store_clears == clears_before && starts == starts_before, "the clear and the dictionary behind it wait");
      @(negedge clk);
      fetch_busy = 1'b0;
      next_entry = 0;
      drain();
      check(store_clears == clears_before + 1 && starts == starts_before + 1, "the clear acts, then the dictionary decodes");
      check(freq_codes.size() == count_before + 6, $sformatf("six answers, %0d given", freq_codes.size() - count_before));
      if (freq_codes.size() == count_before + 6) begin
        check(freq_codes[count_before] == 4'd0 && freq_codes[count_before + 1] == 4'd0
              && freq_codes[count_before + 2] == 4'd0 && freq_codes[count_before + 3] == 4'd1,
              "fetches ahead of the clear answered from the table, the one behind it with code 1");
        check(freq_codes[count_before + 4] == 4'd0 && freq_entries[count_before + 4] == 10'd1
              && freq_codes[count_before + 5] == 4'd0 && freq_entries[count_before + 5] == 10'd2,
              $sformatf("fetches of the dictionary behind the clear: codes %0d and %0d, entries %0d and %0d",
                        freq_codes[count_before + 4], freq_codes[count_before + 5], freq_entries[count_before + 4],
                        freq_entries[count_before + 5]));
      end

      // behind a clear that waits for the dictionary in progress: code 4, and the dictionary is dropped
      count_before = freq_codes.size();
      starts_before = starts;
      split_dict(132, '{}, PLAIN_FLAGS, 1, 1, 4, 2, header, head, tail);
      send_stream({header, head}, 256);
      send_config(8'h00, 8'h01);
      send_fetch(132, 0);
      send_stream(tail, 256);
      send_fetch(131, 0);
      drain();
      send_fetch(132, 0);
      drain();
      check(starts == starts_before + 1 && store_clears == clears_before + 2 && freq_codes.size() == count_before + 3
            && freq_codes[count_before] == 4'd4 && freq_codes[count_before + 1] == 4'd1 && last_code() == 4'd1,
            $sformatf("fetches behind a clear that waits for dictionary 132: %0d answers, codes %0d, %0d and %0d",
                      freq_codes.size() - count_before, freq_codes[count_before], freq_codes[count_before + 1],
                      last_code()));
      next_entry = 0;
    end

    // --- a segment number that a stored dictionary already has
    begin
      byte unsigned header[$];
      byte unsigned head[$];
      byte unsigned tail[$];
      int starts_before;
      int count_before;
      plain_dict(1, '{}, 2, 1, 2);
      drain();
      starts_before = starts;
      count_before = freq_codes.size();
      split_dict(1, '{}, PLAIN_FLAGS, 3, 1, 4, 5, header, head, tail);

      // a fetch in the page field is answered at once from the stored dictionary
      send_stream(header[0:header.size() - 6], 256);
      send_fetch(1, 1);
      drain();
      check(freq_codes.size() == count_before + 1 && last_code() == 4'd0 && freq_entries[count_before] == 10'd2,
            $sformatf("duplicate: a fetch of 1 in its page field gets %0d answers, code %0d",
                      freq_codes.size() - count_before, last_code()));
      send_stream({header[header.size() - 5:header.size() - 1], head, tail}, 256);
      send_fetch(1, 1);
      drain();
      check(stat_error && !stat_full && starts == starts_before, "duplicate segment number: rejected with stat_error alone");
      check(freq_codes.size() == count_before + 2 && last_code() == 4'd0 && freq_entries[count_before + 1] == 10'd2,
            $sformatf("duplicate: a fetch of 1 after it gets code %0d from the stored one", last_code()));
      clear_error();

      // a fetch in its data header waits for it and gets code 4
      count_before = freq_codes.size();
      send_stream({header, head}, 256);
      send_fetch(1, 0);
      send_stream(tail, 256);
      drain();
      check(stat_error && starts == starts_before && freq_codes.size() == count_before + 1 && last_code() == 4'd4,
            $sformatf("duplicate: a fetch of 1 in its data header gets code %0d", last_code()));
      clear_error();
      for (int i = 2; i <= 16; i++) begin
        plain_dict(i, '{}, 1, 1, 1);
        drain();
      end
      check(!stat_error && !stat_full && starts == starts_before + 15, "sixteen dictionaries stored beside a duplicate");
      plain_dict(17, '{}, 1, 1, 1);
      drain();
      check(stat_error && stat_full, "the seventeenth is refused");
      send_config(8'h00, 8'h03);
      drain();
      next_entry = 0;
    end

    // --- CLEAR_STORE against a dictionary in progress
    begin
      byte unsigned header[$];
      byte unsigned head[$];
      byte unsigned tail[$];
      int starts_before;
      int clears_before;
      int count_before;

      // between the segment header and the coded data, no fetch: decoded, then dropped
      clears_before = store_clears;
      starts_before = starts;
      split_dict(122, '{}, PLAIN_FLAGS, 1, 1, 4, 6, header, head, tail);
      send_stream({header, head}, 256);
      send_config(8'h00, 8'h01);
      send_stream(tail, 256);
      send_fetch(122, 0);
      drain();
      check(starts == starts_before + 1 && last_code() == 4'd1 && store_clears == clears_before + 1,
            $sformatf("clear inside the data header: the dictionary decodes and is dropped (fetch code %0d)", last_code()));
      next_entry = 0;

      // one clear held in the segment header, another after it: the dictionary decodes between them
      starts_before = starts;
      @(negedge clk);
      fetch_busy = 1'b1;
      split_dict(126, '{}, PLAIN_FLAGS, 1, 1, 4, 0, header, head, tail);
      send_stream(header[0:header.size() - 4], 256);
      send_config(8'h00, 8'h01);
      send_stream(header[header.size() - 3:header.size() - 1], 256);
      send_config(8'h00, 8'h01);
      send_stream(tail, 256);
      drain();
      check(starts == starts_before && store_clears == clears_before + 1, "both clears wait for the fetch port");
      @(negedge clk);
      fetch_busy = 1'b0;
      drain();
      send_fetch(126, 0);
      drain();
      check(starts == starts_before + 1 && store_clears == clears_before + 3 && last_code() == 4'd1 && !parse_busy,
            $sformatf("two clears around a segment header: %0d clears, %0d decodes, fetch code %0d",
                      store_clears - clears_before - 1, starts - starts_before, last_code()));
      next_entry = 0;

      // after the segment header, with a fetch of the dictionary waiting: decoded, answered, dropped
      plain_dict(120, '{}, 2, 1, 2);
      drain();
      starts_before = starts;
      clears_before = store_clears;
      count_before = freq_codes.size();
      split_dict(121, '{120}, PLAIN_FLAGS, 1, 1, 4, 0, header, head, tail);
      send_stream(header, 256);
      send_fetch(121, 0);
      send_config(8'h00, 8'h01);
      send_stream(tail, 256);
      drain();
      check(starts == starts_before + 1 && freq_codes.size() == count_before + 1 && last_code() == 4'd0
            && freq_entries[count_before] == 10'(next_entry - 1),
            $sformatf("clear after a segment header with a fetch waiting: %0d decodes, %0d answers, code %0d",
                      starts - starts_before, freq_codes.size() - count_before, last_code()));
      check(store_clears == clears_before + 1 && !parse_busy, "the clear acts after that dictionary");
      send_fetch(120, 0);
      send_fetch(121, 0);
      drain();
      check(freq_codes.size() == count_before + 3 && freq_codes[count_before + 1] == 4'd1 && last_code() == 4'd1,
            "the clear drops both dictionaries");
      next_entry = 0;

      // inside the segment header, with a fetch of the dictionary ahead of the clear: the clear comes first
      plain_dict(123, '{}, 1, 1, 2);
      drain();
      starts_before = starts;
      count_before = freq_codes.size();
      split_dict(124, '{123}, PLAIN_FLAGS, 1, 1, 4, 0, header, head, tail);
      send_stream(header[0:header.size() - 4], 256);
      send_fetch(124, 0);
      send_config(8'h00, 8'h01);
      send_stream({header[header.size() - 3:header.size() - 1], tail}, 256);
      drain();
      check(store_clears == clears_before + 2 && starts == starts_before && stat_error && last_code() == 4'd4,
            $sformatf("clear inside a segment header: its referred-to dictionary is gone (fetch code %0d)", last_code()));
      clear_error();
      next_entry = 0;
      split_dict(125, '{}, PLAIN_FLAGS, 1, 1, 4, 0, header, head, tail);
      send_stream(header[0:header.size() - 4], 256);
      send_fetch(125, 0);
      send_config(8'h00, 8'h01);
      send_stream({header[header.size() - 3:header.size() - 1], tail}, 256);
      send_fetch(125, 0);
      drain();
      check(store_clears == clears_before + 3 && starts == starts_before + 1 && !stat_error
            && freq_codes.size() == count_before + 3 && freq_codes[count_before + 1] == 4'd0 && last_code() == 4'd0,
            "clear inside a segment header acts first, and the dictionary is stored after it");
      next_entry = 0;
    end

    // --- one FETCH and one CLEAR_STORE at random places in a dictionary segment: never a hang
    begin
      byte unsigned header[$];
      byte unsigned head[$];
      byte unsigned tail[$];
      byte unsigned whole[$];
      int fetch_at;
      int clear_at;
      int count_before;
      int clears_before;
      int starts_before;
      bit early;
      logic [3:0] expected;
      int misses = 0;
      for (int trial = 0; trial < 80; trial++) begin
        split_dict(140, '{}, PLAIN_FLAGS, 1, 1, 6, 0, header, head, tail);
        whole = {header, tail};
        fetch_at = $urandom_range(0, whole.size() - 1);
        clear_at = $urandom_range(0, whole.size());
        early = (clear_at < header.size());
        if (fetch_at < 6) expected = 4'd1;
        else if (!early && (fetch_at > clear_at)) expected = 4'd4;
        else expected = 4'd0;
        count_before = freq_codes.size();
        clears_before = store_clears;
        starts_before = starts;
        for (int i = 0; i <= whole.size(); i++) begin
          if (i == fetch_at) send_fetch(140, 0);
          if (i == clear_at) send_config(8'h00, 8'h01);
          if (i < whole.size()) begin
            feed.push_back(8'h01);
            feed.push_back(8'h00);
            feed.push_back(whole[i]);
          end
        end
        drain(4000);
        send_fetch(140, 0);
        drain();
        if (feed.size() != 0 || parse_busy || store_clears != clears_before + 1 || starts != starts_before + 1
            || freq_codes.size() != count_before + 2 || freq_codes[count_before] != expected
            || last_code() != (early ? 4'd0 : 4'd1)) begin
          misses++;
          $display("trial %0d: fetch after %0d, clear after %0d of %0d bytes (header %0d): %0d bytes left, %0d clears, %0d answers, codes %0d and %0d",
                   trial, fetch_at, clear_at, whole.size(), header.size(), feed.size(), store_clears - clears_before,
                   freq_codes.size() - count_before, freq_codes[count_before], last_code());
          if (feed.size() != 0) break;
        end
        if (early) begin
          send_config(8'h00, 8'h01);
          drain();
        end
        next_entry = 0;
      end
      check(misses == 0, $sformatf("FETCH and CLEAR_STORE at random places: %0d of the trials missed", misses));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
