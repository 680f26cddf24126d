// Thrush-SDD top-level testbench, driven and checked at the pins
`timescale 1ns/1ps

module thrush_sdd_tb;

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

  // host and compositor timing
  localparam real IN_CLK_OFFSET_NS = 3.3;
  localparam real IN_CLK_HALF_NS = 10.0;
  localparam real TCK_OFFSET_NS = 17.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam real LAUNCH_NS = 2.0;
  localparam real RESET_NS = 100.0;

  // Outputs are sampled 0.2 ns before each rising clk edge, which is what the
  // compositor sees at the next rising out_clk edge. Sampling at the edge itself
  // would race with the output registers in a zero-delay simulation.
  localparam real SAMPLE_LEAD_NS = 0.2;

  // interface limits
  localparam int SKID_MAX = 6;
  localparam int GAP_WINDOW = 6;
  localparam int HOST_GRACE_BYTES = 8;
  localparam int IN_READY_RISE_CYCLES = 4;
  localparam int MBIST_LIMIT = 40000;
  // March C- is 10 operations a word: 1024 words, port A and then port B
  localparam int MARCH_CYCLES = 2 * 10 * 1024;
  // two-flop request synchronizer and its edge detect, one edge of slack
  localparam int MBIST_SYNC_CYCLES = 4;
  localparam logic [31:0] IDCODE = sdd_pkg::IDCODE_VALUE;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int ARRAY_SIZE = 1 << 20;
  localparam real WAIT_LIMIT_NS = 3.0e6;

  // monitor modes
  localparam int MON_STRICT = 0;
  localparam int MON_CUT = 1;
  localparam int MON_SILENT = 2;

  // run settings
  real    period_ns;
  string  test_name;
  int     seed;
  string  bench_phase;
  bit     bench_over;
  real    watchdog_ns;

  // pseudo-random numbers of the run, independent of the simulator's own
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(input string reason);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("time %0.1f ns, step: %s", $realtime, bench_phase);
      $display("BENCH FAIL test=%s: %s", test_name, reason);
    end
    $finish;
    // the caller must not go on and print after the verdict
    forever
      #(1.0e6);
  endtask

  task automatic pass();
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks; clk_hold stops clk at its next falling edge
  longint clk_cycle;
  bit     clk_hold;

  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) begin
        clk = ~clk;
        if (clk)
          clk_cycle = clk_cycle + 1;
      end
    end
  endtask

  task automatic run_in_clk();
    #(IN_CLK_OFFSET_NS);
    forever begin
      in_clk = ~in_clk;
      #(IN_CLK_HALF_NS);
    end
  endtask

  // tck_hold stops tck low at its next falling edge
  bit tck_hold;

  task automatic run_tck();
    #(TCK_OFFSET_NS);
    forever begin
      if (tck || !tck_hold)
        tck = ~tck;
      #(TCK_HALF_NS);
    end
  endtask

  // resets
  realtime rst_fall_time;
  realtime rst_rise_time;

  task automatic assert_rst_n();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  // rst_n acts asynchronously, so the status pins and out_valid are low before
  // the next clk edge
  always @(negedge rst_n) begin
    #(0.1);
    if (rst_n === 1'b0 && {stat_busy, stat_fetch, stat_error, stat_full, out_valid} !== 5'b0)
      fail($sformatf("0.1 ns after rst_n fell: busy=%b fetch=%b error=%b full=%b out_valid=%b",
                     stat_busy, stat_fetch, stat_error, stat_full, out_valid));
  end

  // host: one byte at each in_clk edge, launched LAUNCH_NS after the edge before
  byte unsigned byte_q[$];
  bit      host_enable;
  bit      host_lazy;
  bit      host_eager;
  bit      host_view;
  bit      host_next_view;
  bit      host_deaf;
  int      host_grace;
  int      grace_run;
  int      grace_max;
  longint  sent_count;
  realtime last_launch_time;
  bit      last_capture_rising;
  logic [7:0] idle_pattern;

  // The lazy host goes on for HOST_GRACE_BYTES bytes after it sees in_ready low,
  // the most that the interface allows. The eager host sends as soon as in_ready
  // is high, which is the first access after a reset. The deaf host ignores
  // in_ready, to overflow the input FIFO.
  function automatic bit host_may_send();
    if (host_deaf)
      return 1'b1;
    if (host_eager)
      return in_ready === 1'b1;
    if (host_view)
      return 1'b1;
    if (host_grace > 0) begin
      host_grace = host_grace - 1;
      grace_run = grace_run + 1;
      if (grace_run > grace_max)
        grace_max = grace_run;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic host_driver();
    bit rising;
    forever begin
      @(in_clk);
      rising = (in_clk === 1'b1);
      #(LAUNCH_NS);

      // in_ready as sampled at the last rising edge
      if (rising) begin
        host_view = host_next_view;
        if (host_view) begin
          host_grace = host_lazy ? HOST_GRACE_BYTES : 0;
          grace_run = 0;
        end
      end else begin
        host_next_view = (in_ready === 1'b1);
      end

      if (!rst_n && in_ready !== 1'b0)
        fail("in_ready is not low during rst_n");

      if (host_enable && byte_q.size() > 0 && host_may_send()) begin
        in_data = byte_q.pop_front();
        in_valid = 1'b1;
        sent_count = sent_count + 1;
        last_launch_time = $realtime;
        last_capture_rising = !rising;
      end else begin
        in_valid = 1'b0;
        idle_pattern = idle_pattern + 8'h3b;
        in_data = idle_pattern;
      end
    end
  endtask

  // test cases
  logic [11:0] case_in [0:ARRAY_SIZE-1];
  logic [19:0] case_out [0:ARRAY_SIZE-1];
  logic [31:0] case_meta [0:15];
  string       case_name;
  int          case_actions;
  int          case_beats;
  int          case_bytes;

  // expected beats: bit 16 is out_last
  logic [19:0] exp_beat [0:ARRAY_SIZE-1];
  int          exp_total;
  int          exp_index;
  int          exp_response;
  int          exp_response_beat;

  // monitor
  bit          monitor_on;
  int          mon_mode;
  longint      got_beats;
  int          got_responses;
  int          response_starts;
  bit          in_response;
  int          response_beat;
  int          response_gaps;
  int          gap_max;
  longint      response_first_cycle;
  logic [19:0] last_beat;
  realtime     last_beat_time;
  bit          cut_pending;
  bit          cut_seen;
  int          cut_at_beat;
  int          skid_count;
  int          skid_max;
  realtime     ready_rise_time;
  realtime     ready_fall_time;
  longint      busy_cycles;
  int          idle_run;

  // first and last beat sent while a dictionary decodes
  bit          overlap_seen;
  realtime     overlap_first_time;
  realtime     overlap_last_time;

  function automatic string beat_text(input logic [19:0] beat);
    return $sformatf("out_last=%0d out_data=0x%04h", beat[16], beat[15:0]);
  endfunction

  task automatic set_out_ready(input bit value);
    if (value && !out_ready)
      ready_rise_time = $realtime;
    if (!value && out_ready) begin
      ready_fall_time = $realtime;
      skid_count = 0;
    end
    out_ready = value;
  endtask

  task automatic expect_clear();
    exp_total = 0;
    exp_index = 0;
    exp_response = 0;
    exp_response_beat = 0;
    cut_pending = 1'b0;
    cut_seen = 1'b0;
  endtask

  task automatic expect_beat(input logic [19:0] beat);
    if (exp_total >= ARRAY_SIZE)
      fail("expected-beat array is full");
    exp_beat[exp_total] = beat;
    exp_total = exp_total + 1;
  endtask

  // code 1 response: no bitmap, W = H = 0
  task automatic expect_unknown_dictionary();
    expect_beat(20'h01000);
    expect_beat(20'h10000);
  endtask

  function automatic string response_text(input int response);
    if (response < fetch_names.size())
      return $sformatf("response %0d, to the fetch of segment %0d export %0d",
                       response, fetch_names[response][47:16], fetch_names[response][15:0]);
    return $sformatf("response %0d", response);
  endfunction

  task automatic check_expected(input logic [19:0] beat);
    if (exp_index >= exp_total)
      fail($sformatf("unexpected beat %s: all %0d expected beats of %s have arrived",
                     beat_text(beat), exp_total, case_name));
    if (beat !== exp_beat[exp_index])
      fail($sformatf("%s beat %0d (%s, beat %0d of it): expected %s, got %s; stat_error=%b stat_full=%b",
                     case_name, exp_index, response_text(exp_response), exp_response_beat,
                     beat_text(exp_beat[exp_index]), beat_text(beat), stat_error, stat_full));
    exp_index = exp_index + 1;
    exp_response_beat = exp_response_beat + 1;
    if (beat[16]) begin
      exp_response = exp_response + 1;
      exp_response_beat = 0;
    end
  endtask

  function automatic bit is_cut_t1(input logic [19:0] beat);
    return !beat[16] && beat[15:12] == 4'd3 && beat[11:10] == 2'd0;
  endfunction

  function automatic bit is_t2(input logic [19:0] beat);
    return beat[16] && beat[15:9] == 7'd0;
  endfunction

  // A response that MBIST cuts short is the expected prefix and a code 3 trailer.
  task automatic check_cut(input logic [19:0] beat);
    if (cut_pending) begin
      if (!is_t2(beat))
        fail($sformatf("%s response %0d: a code 3 beat is followed by %s, not by the second trailer beat",
                       case_name, exp_response, beat_text(beat)));
      cut_pending = 1'b0;
      cut_seen = 1'b1;
      cut_at_beat = exp_response_beat;
      mon_mode = MON_SILENT;
    end else if (exp_index < exp_total && beat === exp_beat[exp_index]) begin
      check_expected(beat);
    end else if (is_cut_t1(beat)) begin
      cut_pending = 1'b1;
    end else if (is_t2(beat) && is_cut_t1(last_beat)) begin
      cut_seen = 1'b1;
      cut_at_beat = exp_response_beat - 1;
      mon_mode = MON_SILENT;
    end else begin
      fail($sformatf("%s beat %0d (%s, beat %0d of it) during MBIST start: expected %s or a code 3 trailer, got %s",
                     case_name, exp_index, response_text(exp_response), exp_response_beat,
                     beat_text(exp_beat[exp_index]), beat_text(beat)));
    end
  endtask

  task automatic take_beat(input logic [19:0] beat);
    got_beats = got_beats + 1;
    if (!in_response) begin
      in_response = 1'b1;
      response_beat = 0;
      response_gaps = 0;
      response_first_cycle = clk_cycle;
      response_starts = response_starts + 1;
    end
    response_beat = response_beat + 1;

    if (out_ready === 1'b0) begin
      skid_count = skid_count + 1;
      if (skid_count > skid_max)
        skid_max = skid_count;
      if (skid_count > SKID_MAX)
        fail($sformatf("%0d beats transferred after out_ready fell at %0.1f ns", skid_count,
                       ready_fall_time));
    end

    case (mon_mode)
      MON_STRICT: check_expected(beat);
      MON_CUT: check_cut(beat);
      default: fail($sformatf("beat %s while no response may be sent", beat_text(beat)));
    endcase

    if (beat[16]) begin
      in_response = 1'b0;
      got_responses = got_responses + 1;
      if (response_gaps > gap_max)
        gap_max = response_gaps;
    end
    last_beat = beat;
    last_beat_time = $realtime;
  endtask

  // one compositor sample, just before the rising out_clk edge that transfers it
  task automatic sample_cycle();
    realtime edge_time;
    edge_time = $realtime + SAMPLE_LEAD_NS;
    if (!monitor_on)
      return;

    if (stat_busy === 1'b1)
      busy_cycles = busy_cycles + 1;
    if (stat_busy === 1'b0 && stat_fetch === 1'b0)
      idle_run = idle_run + 1;
    else
      idle_run = 0;

    if (!rst_n) begin
      if (out_valid !== 1'b0)
        fail("out_valid is not low during rst_n");
      if ({stat_busy, stat_fetch, stat_error, stat_full} !== 4'b0)
        fail($sformatf("status pins during rst_n: busy=%b fetch=%b error=%b full=%b", stat_busy,
                       stat_fetch, stat_error, stat_full));
      return;
    end
    if ($isunknown({out_valid, out_last, stat_busy, stat_fetch, stat_error, stat_full}))
      fail("an output pin is unknown after reset");

    if (out_valid === 1'b1) begin
      if ($isunknown(out_data))
        fail("out_data is unknown in a beat");
      if (stat_busy === 1'b1) begin
        if (!overlap_seen)
          overlap_first_time = $realtime;
        overlap_seen = 1'b1;
        overlap_last_time = $realtime;
      end
      take_beat({3'b000, out_last, out_data});
    end else if (in_response && out_ready === 1'b1
                 && edge_time - ready_rise_time >= GAP_WINDOW * period_ns) begin
      response_gaps = response_gaps + 1;
    end
  endtask

  task automatic sampler();
    forever begin
      @(posedge clk);
      #(period_ns - SAMPLE_LEAD_NS);
      sample_cycle();
    end
  endtask

  // player of a case's host actions
  bit     play_abort;
  bit     play_running;
  bit     latency_armed;
  int     fetches_pushed;
  int     responses_at_play;
  longint sent_at_play;
  int     frame_left;
  int     frame_type;
  int     frame_position;
  logic [7:0] fetch_bytes [0:6];
  bit     first_fetch_known;
  logic [7:0] first_fetch [0:6];
  int     latency_cycles;
  bit     latency_measured;
  logic [47:0] fetch_names [$];

  // stat_full at every wait action, counted in the RESYNC sweep
  bit     watch_full;
  int     waits_watched;
  int     waits_full;

  // segment-stream position of the pushed bytes (T.88, 7.2)
  logic [7:0] seg_header [0:1023];
  int         seg_have;
  longint     seg_data_left;
  longint     seg_data_length;
  bit         seg_flags_dict;
  bit         busy_probe;

  task automatic segment_reset();
    seg_have = 0;
    seg_data_left = 0;
    seg_data_length = 0;
    seg_flags_dict = 1'b0;
  endtask

  // header length as far as the bytes so far tell it
  function automatic int segment_header_length();
    int count;
    int position;
    int ref_size;
    logic [31:0] number;
    if (seg_have < 6)
      return 6;
    count = int'(seg_header[5][7:5]);
    position = 6;
    if (count == 7) begin
      if (seg_have < 9)
        return 9;
      count = int'({seg_header[5][4:0], seg_header[6], seg_header[7], seg_header[8]});
      if (count > 256)
        count = 256;
      position = 9 + (count + 8) / 8;
    end
    number = {seg_header[0], seg_header[1], seg_header[2], seg_header[3]};
    ref_size = (number <= 256) ? 1 : ((number <= 65536) ? 2 : 4);
    return position + count * ref_size + (seg_header[4][6] ? 4 : 1) + 4;
  endfunction

  task automatic segment_track(input logic [7:0] value);
    seg_flags_dict = 1'b0;
    if (seg_data_left > 0) begin
      seg_data_left = seg_data_left - 1;
      return;
    end
    if (seg_have < 1024)
      seg_header[seg_have] = value;
    seg_have = seg_have + 1;
    if (seg_have == 5 && value[5:0] == 6'd0)
      seg_flags_dict = 1'b1;
    if (seg_have >= 6 && seg_have == segment_header_length()) begin
      seg_data_length = longint'({seg_header[seg_have - 4], seg_header[seg_have - 3],
                                  seg_header[seg_have - 2], seg_header[seg_have - 1]});
      seg_data_left = seg_data_length;
      seg_have = 0;
    end
  endtask

  task automatic frame_reset();
    segment_reset();
    fetch_names.delete();
    frame_left = 0;
    frame_type = 0;
    frame_position = 0;
    fetches_pushed = 0;
  endtask

  // packet framing of the pushed bytes, to know how many responses are due
  task automatic frame_byte(input logic [7:0] value);
    if (frame_left == 0) begin
      frame_type = value;
      frame_position = 0;
      fetch_bytes[0] = value;
      case (value)
        8'h01: frame_left = -1;
        8'h02: frame_left = 6;
        8'h03: frame_left = 2;
        default: frame_left = 0;
      endcase
    end else if (frame_left == -1) begin
      frame_left = int'(value) + 1;
    end else begin
      frame_position = frame_position + 1;
      if (frame_type == 1)
        segment_track(value);
      if (frame_type == 2 || frame_type == 3)
        fetch_bytes[frame_position] = value;
      if (frame_type == 3 && frame_position == 2 && fetch_bytes[1] == 8'h00 && value[2])
        segment_reset();
      frame_left = frame_left - 1;
      if (frame_left == 0 && frame_type == 2) begin
        fetches_pushed = fetches_pushed + 1;
        fetch_names.push_back({fetch_bytes[1], fetch_bytes[2], fetch_bytes[3], fetch_bytes[4],
                               fetch_bytes[5], fetch_bytes[6]});
      end
    end
  endtask

  task automatic push_byte(input logic [7:0] value);
    byte_q.push_back(value);
    frame_byte(value);
  endtask

  task automatic push_fetch(input logic [7:0] packet [0:6]);
    for (int k = 0; k < 7; k++)
      push_byte(packet[k]);
  endtask

  task automatic host_flush();
    byte_q.delete();
    frame_left = 0;
  endtask

  task automatic drain_queue();
    while (byte_q.size() > 0 && !play_abort)
      @(posedge in_clk);
  endtask

  function automatic string host_state();
    return $sformatf("stat_busy=%b stat_fetch=%b stat_error=%b stat_full=%b in_ready=%b, %0d of %0d responses, %0d bytes queued",
                     stat_busy, stat_fetch, stat_error, stat_full, in_ready,
                     got_responses - responses_at_play, fetches_pushed, byte_q.size());
  endfunction

  // wait action: the chip idle for 16 cycles and every response due so far in
  task automatic wait_idle(input string where);
    realtime deadline;
    drain_queue();
    deadline = $realtime + WAIT_LIMIT_NS;
    while (!play_abort
           && !(idle_run >= 16 && got_responses - responses_at_play >= fetches_pushed)) begin
      @(posedge clk);
      if ($realtime > deadline)
        fail($sformatf("%s: %s never became idle (%s)", where, case_name, host_state()));
    end
  endtask

  string fd_names [0:2] = '{".in.hex", ".out.hex", ".meta.hex"};

  task automatic load_case(input string name);
    int fd;
    string base;
    base = {"tests/cases/", name};
    foreach (fd_names[k]) begin
      fd = $fopen({base, fd_names[k]}, "r");
      if (fd == 0)
        fail($sformatf("case file %s%s is missing", base, fd_names[k]));
      $fclose(fd);
    end
    for (int k = 0; k < 16; k++)
      case_meta[k] = 32'h0;
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".meta.hex"}, case_meta);
    case_name = name;
    case_actions = int'(case_meta[0]);
    case_beats = int'(case_meta[1]);
    if (case_actions <= 0 || case_actions >= ARRAY_SIZE || case_in[case_actions] !== 12'h3ff)
      fail($sformatf("%s.in.hex does not end with 3ff at line %0d", name, case_actions));
    if (case_beats < 0 || case_beats >= ARRAY_SIZE || case_out[case_beats] !== 20'hfffff)
      fail($sformatf("%s.out.hex does not end with fffff at line %0d", name, case_beats));
    case_bytes = 0;
    for (int k = 0; k < case_actions; k++)
      if (case_in[k][11:8] == 4'h0)
        case_bytes = case_bytes + 1;
    find_first_fetch();
  endtask

  // the case's first FETCH packet, named by the probes after a reset or MBIST
  task automatic find_first_fetch();
    logic [7:0] value;
    first_fetch_known = 1'b0;
    frame_reset();
    for (int k = 0; k < case_actions && !first_fetch_known; k++) begin
      if (case_in[k][11:8] == 4'h0) begin
        value = case_in[k][7:0];
        frame_byte(value);
        if (frame_type == 2 && frame_left == 0 && fetches_pushed == 1) begin
          first_fetch = fetch_bytes;
          first_fetch_known = 1'b1;
        end
      end
    end
    frame_reset();
  endtask

  // fetch latency: the request is sent so that its last byte is the first byte
  // of an entry, which leaves the FIFO at the third rising clk edge after the
  // entry's write edge
  task automatic measure_latency(input int first_action);
    longint target;
    longint leave_cycle;
    int starts;
    realtime write_edge;

    drain_queue();
    @(negedge in_clk);
    #(LAUNCH_NS / 2.0);
    for (int k = 0; k < 7; k++)
      push_byte(case_in[first_action + k][7:0]);
    target = sent_count + 7;
    starts = response_starts;
    wait (sent_count >= target);
    if (!last_capture_rising)
      fail("the fetch for the latency figure did not end on a rising in_clk edge");
    write_edge = last_launch_time + (IN_CLK_HALF_NS - LAUNCH_NS) + 2.0 * IN_CLK_HALF_NS;
    #(write_edge - $realtime + 1.0);
    leave_cycle = clk_cycle + 3;
    wait (response_starts > starts);
    latency_cycles = int'(response_first_cycle - leave_cycle);
    latency_measured = 1'b1;
  endtask

  task automatic finish_case();
    wait_idle("end of case");
    repeat (50) @(posedge clk);
    if (exp_index != exp_total)
      fail($sformatf("%s: %0d of %0d expected beats arrived", case_name, exp_index, exp_total));
    if (stat_error !== case_meta[2][0])
      fail($sformatf("%s: stat_error is %b at the end, expected %0d", case_name, stat_error,
                     case_meta[2][0]));
    if (stat_full !== case_meta[3][0])
      fail($sformatf("%s: stat_full is %b at the end, expected %0d", case_name, stat_full,
                     case_meta[3][0]));
  endtask

  // With the header probe on, every segment starts with the chip idle, and the
  // host stops after the flags byte of a symbol-dictionary segment. The parser
  // then holds a partial header, so stat_busy must be high.
  task automatic probe_header_busy(input string name, input int line);
    drain_queue();
    repeat (16) @(posedge in_clk);
    if (stat_busy !== 1'b1)
      fail($sformatf("%s line %0d: stat_busy is %b while a dictionary segment header waits for its bytes after the flags",
                     name, line, stat_busy));
  endtask

  // Plays a case from the chip's present state, which must have an empty store.
  task automatic play_case(input string name, input bit check_end);
    logic [11:0] action;
    bit after_wait;
    play_running = 1'b1;
    play_abort = 1'b0;
    load_case(name);
    expect_clear();
    for (int k = 0; k < case_beats; k++)
      expect_beat(case_out[k]);
    mon_mode = MON_STRICT;
    frame_reset();
    responses_at_play = got_responses;
    sent_at_play = sent_count;
    after_wait = 1'b0;
    host_enable = 1'b1;

    for (int k = 0; k < case_actions && !play_abort; k++) begin
      action = case_in[k];
      case (action[11:8])
        4'h0: begin
          if (latency_armed && after_wait && action[7:0] == 8'h02 && k + 7 <= case_actions) begin
            measure_latency(k);
            k = k + 6;
          end else begin
            if (busy_probe && frame_type == 1 && frame_left > 0 && seg_have == 0
                && seg_data_left == 0)
              wait_idle($sformatf("%s line %0d, before a segment", name, k + 1));
            push_byte(action[7:0]);
            if (busy_probe && seg_flags_dict)
              probe_header_busy(name, k + 1);
          end
          after_wait = 1'b0;
        end
        4'h1: begin
          drain_queue();
          for (int n = 0; n < int'(action[7:0]) && !play_abort; n++)
            @(posedge in_clk);
        end
        4'h2: begin
          wait_idle($sformatf("%s line %0d", name, k + 1));
          after_wait = 1'b1;
          if (watch_full) begin
            waits_watched = waits_watched + 1;
            if (stat_full === 1'b1) begin
              waits_full = waits_full + 1;
              $display("%s: stat_full is high at the wait of line %0d", name, k + 1);
            end
          end
        end
        default:
          fail($sformatf("%s.in.hex line %0d: unknown action %03h", name, k + 1, action));
      endcase
    end
    if (!play_abort && check_end)
      finish_case();
    if (!play_abort)
      drain_queue();
    play_running = 1'b0;
  endtask

  task automatic abort_play();
    play_abort = 1'b1;
    host_flush();
    wait (!play_running);
  endtask

  // The TAP leaves Test-Logic-Reset only from the third rising tck edge after
  // trst_n rises, so the host holds TMS high until then.
  int tck_edges_after_trst = 2;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tck_edges_after_trst <= 0;
    else if (tck_edges_after_trst < 2)
      tck_edges_after_trst <= tck_edges_after_trst + 1;
  end

  // TAP, driven at falling tck edges and read at rising ones
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    while (tck_edges_after_trst < 2) begin
      @(negedge tck);
      tms = 1'b1;
      @(posedge tck);
    end
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if ($isunknown(tdo))
      fail("tdo is unknown while it is read");
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    bit bit_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], bit_out);
      captured[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== 4'b0001)
      fail($sformatf("the instruction register captured %04b, not 0001", captured));
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out);
    bit bit_out;
    data_out = 64'h0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // shift a data register and stop in Pause-DR, so that Update-DR can come later
  task automatic tap_park_dr(input int length, input logic [63:0] data_in);
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < length; k++)
      tap_step(k == length - 1, data_in[k], bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_unpark_dr();
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data_out;
    tap_scan_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s reads 0x%08h, not 0x%08h", when, data_out[31:0], IDCODE));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data_out;
    logic [15:0] pattern;
    pattern = 16'hb38d ^ 16'(random_next());
    tap_load_ir(code);
    tap_scan_dr(17, {47'h0, 1'b0, pattern}, data_out);
    if (data_out[0] !== 1'b0 || data_out[16:1] !== pattern)
      fail($sformatf("instruction %04b: bypass shifted out 0x%05h for 0x%04h", code,
                     data_out[16:0], pattern));
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("done=%b running=%b cleared=%b fail=%03h length=%0d", status[31], status[30],
                     status[29], status[28:17], status[16:0]);
  endfunction

  task automatic mbist_request(input bit value);
    logic [63:0] data_out;
    tap_load_ir(IR_MBIST_CTRL);
    tap_scan_dr(1, {63'h0, value}, data_out);
  endtask

  // assumes the instruction register holds MBIST_STATUS
  task automatic mbist_read(output logic [31:0] status);
    logic [63:0] data_out;
    tap_scan_dr(32, 64'h0, data_out);
    status = data_out[31:0];
  endtask

  task automatic mbist_status(output logic [31:0] status);
    tap_load_ir(IR_MBIST_STATUS);
    mbist_read(status);
  endtask

  task automatic mbist_wait_done(output logic [31:0] status);
    realtime start;
    start = $realtime;
    tap_load_ir(IR_MBIST_STATUS);
    do begin
      mbist_read(status);
      if (!status[31] && $realtime - start > 1.5 * MBIST_LIMIT * period_ns + 20000.0)
        fail($sformatf("MBIST is not done %0.0f ns after the request (%s)", $realtime - start,
                       status_text(status)));
    end while (!status[31]);
  endtask

  // in_ready through an MBIST run, watched from the request's Update-DR on
  realtime mbist_request_time;
  realtime mbist_ready_rise;
  bit      mbist_ready_rose;

  task automatic watch_in_ready_for_mbist();
    mbist_request_time = $realtime;
    mbist_ready_rose = 1'b0;
    #(1000.0);
    if (in_ready !== 1'b0)
      fail("in_ready is not low 1 us after the MBIST request");
    while (in_ready !== 1'b1) begin
      @(posedge in_clk);
      #(LAUNCH_NS);
    end
    mbist_ready_rise = $realtime;
    mbist_ready_rose = 1'b1;
  endtask

  // The run starts after the request, so in_ready must stay low for at least
  // its length; the margin covers the Update-DR edge and the synchronizer.
  task automatic check_in_ready_over_mbist(input logic [31:0] status);
    realtime deadline;
    int low_cycles;
    deadline = $realtime + 5000.0;
    while (!mbist_ready_rose) begin
      @(posedge clk);
      if ($realtime > deadline)
        fail("in_ready is still low 5 us after MBIST reported done");
    end
    low_cycles = int'((mbist_ready_rise - mbist_request_time) / period_ns);
    if (low_cycles + 16 < int'(status[16:0]))
      fail($sformatf("in_ready rose %0d cycles after the MBIST request, during a run of %0d cycles",
                     low_cycles, status[16:0]));
  endtask

  // After rst_n rises: in_ready within four in_clk cycles, no status left over.
  task automatic check_rst_n_recovery();
    int edges;
    edges = 0;
    while (in_ready !== 1'b1) begin
      @(posedge in_clk);
      #(LAUNCH_NS);
      edges = edges + 1;
      if (edges > IN_READY_RISE_CYCLES)
        fail($sformatf("in_ready is still low %0d in_clk cycles after rst_n rose", edges));
    end
    if (stat_busy !== 1'b0 || stat_fetch !== 1'b0 || stat_error !== 1'b0 || stat_full !== 1'b0)
      fail($sformatf("status pins after rst_n: busy=%b fetch=%b error=%b full=%b", stat_busy,
                     stat_fetch, stat_error, stat_full));
  endtask

  // First access after a reset: a fetch sent at the first edge with in_ready
  // high, which must find the store empty.
  int probe_responses;
  string probe_when;

  task automatic probe_start(input string when);
    if (!first_fetch_known)
      fail("the case sent no fetch before the probe");
    host_flush();
    expect_clear();
    expect_unknown_dictionary();
    mon_mode = MON_STRICT;
    case_name = {"probe ", when};
    probe_when = when;
    probe_responses = got_responses;
    host_eager = 1'b1;
    host_enable = 1'b1;
    push_fetch(first_fetch);
  endtask

  task automatic probe_finish();
    realtime deadline;
    deadline = $realtime + 5000.0;
    while (got_responses == probe_responses) begin
      @(posedge clk);
      if ($realtime > deadline)
        fail($sformatf("no response to the fetch sent %s (first byte lost, or store not empty?)",
                       probe_when));
    end
    host_eager = 1'b0;
    repeat (20) @(posedge clk);
    if (exp_index != exp_total)
      fail($sformatf("the fetch sent %s got a response of %0d beats", probe_when, exp_index));
  endtask

  task automatic probe_empty_store(input string when);
    probe_start(when);
    probe_finish();
  endtask

  // watchdog
  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: the run is not over after %0.0f ns; %0d of %0d beats of %s, the last at %0.0f ns; %0d bytes sent, the last at %0.0f ns (%s)",
                   watchdog_ns, exp_index, exp_total, case_name, last_beat_time,
                   sent_count - sent_at_play, last_launch_time, host_state()));
  endtask

  task automatic start_at_reset(input real length_ns, input real start_ns);
    #(start_ns);
    assert_rst_n();
    trst_n = 1'b0;
    #(length_ns);
    release_rst_n();
    trst_n = 1'b1;
    monitor_on = 1'b1;
    host_enable = 1'b1;
  endtask

  `include "thrush_sdd_runs.svh"

  initial begin : main
    clk = 1'b0;
    in_clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_data = 8'h00;
    in_valid = 1'b0;
    out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    bench_over = 1'b0;
    bench_phase = "start";
    clk_cycle = 0;
    rst_fall_time = 0.0;
    rst_rise_time = 0.0;
    byte_q.delete();
    host_enable = 1'b0;
    host_lazy = 1'b0;
    host_eager = 1'b0;
    host_view = 1'b0;
    host_next_view = 1'b0;
    host_deaf = 1'b0;
    clk_hold = 1'b0;
    host_grace = 0;
    grace_run = 0;
    grace_max = 0;
    sent_count = 0;
    last_launch_time = 0.0;
    last_capture_rising = 1'b0;
    idle_pattern = 8'h5a;
    case_name = "none";
    case_actions = 0;
    case_beats = 0;
    case_bytes = 0;
    exp_total = 0;
    exp_index = 0;
    exp_response = 0;
    exp_response_beat = 0;
    monitor_on = 1'b0;
    mon_mode = MON_SILENT;
    got_beats = 0;
    got_responses = 0;
    response_starts = 0;
    in_response = 1'b0;
    response_beat = 0;
    response_gaps = 0;
    gap_max = 0;
    response_first_cycle = 0;
    last_beat = 20'h0;
    last_beat_time = 0.0;
    cut_pending = 1'b0;
    cut_seen = 1'b0;
    cut_at_beat = 0;
    skid_count = 0;
    skid_max = 0;
    ready_rise_time = -1.0e9;
    ready_fall_time = -1.0e9;
    busy_cycles = 0;
    idle_run = 0;
    overlap_seen = 1'b0;
    overlap_first_time = 0.0;
    overlap_last_time = 0.0;
    play_abort = 1'b0;
    play_running = 1'b0;
    latency_armed = 1'b0;
    fetches_pushed = 0;
    responses_at_play = 0;
    sent_at_play = 0;
    frame_left = 0;
    frame_type = 0;
    frame_position = 0;
    first_fetch_known = 1'b0;
    latency_cycles = 0;
    latency_measured = 1'b0;
    mbist_request_time = 0.0;
    mbist_ready_rise = 0.0;
    mbist_ready_rose = 1'b0;
    probe_responses = 0;
    probe_when = "";
    busy_probe = 1'b0;
    watch_full = 1'b0;
    waits_watched = 0;
    waits_full = 0;
    segment_reset();

    period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h01000193);
    if (random_state == 0)
      random_state = 32'h1;

    fork
      run_clk();
      run_in_clk();
      run_tck();
      host_driver();
      sampler();
    join_none

    run_test();
  end

endmodule
