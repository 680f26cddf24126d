// Runs of the Thrush-SDD testbench, chosen by +test

  bit toggler_stop;
  bit sweep_done;
  bit disturber_done;
  int disturber_resets;

  function automatic int remaining_beats();
    for (int k = exp_index; k < exp_total && k < exp_index + 128; k++)
      if (exp_beat[k][16])
        return k - exp_index + 1;
    return 128;
  endfunction

  // a time just after a rising clk edge, clear of the compositor's sample point
  task automatic to_random_clk_phase();
    @(posedge clk);
    #(0.4 + (period_ns - 1.2) * real'(random_range(0, 99)) / 100.0);
  endtask

  task automatic check_mbist_result(input logic [31:0] status, input string what);
    if (!status[31] || status[30])
      fail($sformatf("MBIST %s: %s", what, status_text(status)));
    if (int'(status[16:0]) < MARCH_CYCLES || int'(status[16:0]) >= MBIST_LIMIT)
      fail($sformatf("MBIST %s took %0d cycles, expected %0d to %0d", what, status[16:0],
                     MARCH_CYCLES, MBIST_LIMIT - 1));
    if (status[28:17] != 12'h0)
      fail($sformatf("MBIST %s reports failing SRAMs: %s", what, status_text(status)));
    if (!status[29])
      fail($sformatf("MBIST %s did not set cleared: %s", what, status_text(status)));
  endtask

  task automatic wait_in_ready(input bit level, input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (in_ready !== level) begin
      @(posedge in_clk);
      if ($realtime > deadline)
        fail($sformatf("in_ready is not %0d %0.0f ns %s", level, limit_ns, what));
    end
  endtask

  task automatic wait_player_started();
    while (!play_running)
      @(posedge clk);
  endtask

  // out_ready toggled at random over the middle third of the stream
  task automatic out_ready_toggler();
    longint progress;
    while (!toggler_stop) begin
      @(posedge clk);
      progress = sent_count - sent_at_play;
      if (play_running && case_bytes > 0 && progress * 3 >= case_bytes
          && progress * 3 < 2 * case_bytes) begin
        repeat (random_range(1, 24)) @(posedge clk);
        #(0.5 + real'(random_range(0, int'(period_ns) - 1)));
        set_out_ready(1'b0);
        repeat (random_range(1, 12)) @(posedge clk);
        #(0.5 + real'(random_range(0, int'(period_ns) - 1)));
        set_out_ready(1'b1);
      end
    end
  endtask

  task automatic run_plain(input string name);
    start_at_reset(200.0, 1.0);
    bench_phase = {"case ", name};
    busy_probe = 1'b1;
    play_case(name, 1'b1);
    busy_probe = 1'b0;
  endtask

  // The sign-off takes twelve runs at most, so the generic run goes on after a reset to the case
  // large_fetch: one symbol of more than 2,048 store words, fetched, a longer response than any other
  // case's.
  task automatic run_generic();
    run_plain("generic");
    bench_phase = "rst_n between generic and large_fetch";
    host_enable = 1'b0;
    repeat (20) @(posedge clk);
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    check_rst_n_recovery();
    host_enable = 1'b1;
    bench_phase = "case large_fetch";
    play_case("large_fetch", 1'b1);
  endtask

  // SEGMENT packets of up to 256 bytes
  task automatic push_segment_bytes(input byte unsigned data [$]);
    int position;
    int size;
    position = 0;
    while (position < data.size()) begin
      size = data.size() - position;
      if (size > 256)
        size = 256;
      push_byte(8'h01);
      push_byte(8'(size - 1));
      for (int k = 0; k < size; k++)
        push_byte(data[position + k]);
      position = position + size;
    end
  endtask

  // The case's first dictionary is sent up to the middle of its data, so that its
  // decode starts and then waits for bytes. A fetch of it waits as well. RESYNC
  // must abandon the decode and answer the fetch with code 4, without an error,
  // and the whole case must then run as from an empty store.
  task automatic resync_mid_decode(input string name);
    byte unsigned segment [$];
    byte unsigned head [$];
    logic [7:0] value;
    logic [7:0] fetch_packet [0:6];
    int kind;
    int left;
    longint header_length;
    longint cut;

    load_case(name);
    segment_reset();
    kind = -1;
    left = 0;
    header_length = 0;
    for (int k = 0; k < case_actions; k++) begin
      if (case_in[k][11:8] != 4'h0)
        continue;
      value = case_in[k][7:0];
      if (kind < 0) begin
        kind = int'(value);
        left = (value == 8'h01) ? -1 : ((value == 8'h02) ? 6 : ((value == 8'h03) ? 2 : 0));
        if (left == 0)
          kind = -1;
      end else if (left == -1) begin
        left = int'(value) + 1;
      end else begin
        if (kind == 1) begin
          segment.push_back(value);
          segment_track(value);
          if (seg_have == 0 && header_length == 0)
            header_length = segment.size();
          if (header_length > 0 && seg_have == 0 && seg_data_left == 0)
            break;
        end
        left = left - 1;
        if (left == 0)
          kind = -1;
      end
    end
    if (header_length == 0 || seg_data_length < 64 || segment[4][5:0] != 6'd0)
      fail($sformatf("%s does not begin with a dictionary of 64 data bytes or more", name));
    cut = header_length + seg_data_length / 2;
    for (int k = 0; k < cut; k++)
      head.push_back(segment[k]);

    expect_clear();
    expect_beat(20'h04000);
    expect_beat(20'h10000);
    mon_mode = MON_STRICT;
    case_name = {name, ", RESYNC mid-decode"};
    frame_reset();
    responses_at_play = got_responses;
    host_enable = 1'b1;
    push_segment_bytes(head);
    fetch_packet[0] = 8'h02;
    for (int k = 0; k < 4; k++)
      fetch_packet[1 + k] = segment[k];
    fetch_packet[5] = 8'h00;
    fetch_packet[6] = 8'h00;
    push_fetch(fetch_packet);
    drain_queue();
    repeat (200) @(posedge in_clk);
    if (stat_busy !== 1'b1 || got_responses != responses_at_play)
      fail($sformatf("%s: with half of its data sent the dictionary is not waiting in decode (%s)",
                     name, host_state()));
    push_byte(8'h03);
    push_byte(8'h00);
    push_byte(8'h04);
    wait_idle("RESYNC mid-decode");
    repeat (50) @(posedge clk);
    if (exp_index != exp_total)
      fail($sformatf("%s: %0d of %0d expected beats arrived", case_name, exp_index, exp_total));
    if (stat_error !== 1'b0)
      fail($sformatf("%s: stat_error is set after RESYNC", case_name));
  endtask

  task automatic run_refine();
    start_at_reset(200.0, 1.0);
    bench_phase = "RESYNC during the decode of refine's first dictionary";
    resync_mid_decode("refine");
    bench_phase = "case refine";
    busy_probe = 1'b1;
    play_case("refine", 1'b1);
    busy_probe = 1'b0;
  endtask

  // errors, then a reset and the sticky flag case
  task automatic run_errors();
    start_at_reset(200.0, 1.0);
    bench_phase = "case errors";
    play_case("errors", 1'b1);
    bench_phase = "rst_n between the error cases";
    host_enable = 1'b0;
    repeat (20) @(posedge clk);
    assert_rst_n();
    #(200.0);
    release_rst_n();
    check_rst_n_recovery();
    host_enable = 1'b1;
    bench_phase = "case errors_sticky";
    play_case("errors_sticky", 1'b1);

    // the sticky flags must fall with rst_n, between clk edges
    bench_phase = "rst_n after errors_sticky";
    host_enable = 1'b0;
    to_random_clk_phase();
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    check_rst_n_recovery();

    overflow_then_test_mode_reset();
  endtask

  // The deaf host overflows the input FIFO while clk stands still, with the
  // first byte of each entry on a rising in_clk edge: 16 entries fill it and the
  // 17th is lost. One loss toggles the overflow flag once, so stat_error must
  // rise when clk runs again. rst_n is then pulsed in test mode, again with clk
  // stopped, which resets every flop straight from the pin and gives the
  // synchronizers no clk edge before they are released. stat_error must stay
  // low after that.
  localparam int OVERFLOW_BYTES = 34;

  task automatic overflow_then_test_mode_reset();
    bench_phase = "input FIFO overflow with clk stopped";
    host_flush();
    expect_clear();
    mon_mode = MON_STRICT;
    case_name = "overflow";
    @(posedge clk);
    clk_hold = 1'b1;
    @(negedge clk);
    @(negedge in_clk);
    host_deaf = 1'b1;
    host_enable = 1'b1;
    for (int k = 0; k < OVERFLOW_BYTES; k++)
      push_byte(8'h00);
    drain_queue();
    repeat (2) @(posedge in_clk);
    host_deaf = 1'b0;
    clk_hold = 1'b0;
    repeat (60) @(posedge clk);
    if (stat_error !== 1'b1)
      fail($sformatf("stat_error is %b after %0d bytes were sent into the input FIFO with clk stopped",
                     stat_error, OVERFLOW_BYTES));

    bench_phase = "rst_n in test mode with clk stopped, after the overflow";
    @(posedge clk);
    clk_hold = 1'b1;
    @(negedge clk);
    #(1.0);
    test_mode = 1'b1;
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    #(RESET_NS);
    clk_hold = 1'b0;
    // the reset synchronizers hold 1 from the second clk edge on
    repeat (4) @(posedge clk);
    #(1.0);
    test_mode = 1'b0;
    repeat (60) @(posedge clk);
    if (stat_error !== 1'b0)
      fail("stat_error is set after rst_n in test mode with clk stopped; an overflow seen before the reset came through it");
    check_rst_n_recovery();
  endtask

  task automatic run_workload();
    start_at_reset(200.0, 1.0);
    host_lazy = 1'b1;
    toggler_stop = 1'b0;
    fork
      out_ready_toggler();
    join_none
    bench_phase = "case workload";
    play_case("workload", 1'b1);
    toggler_stop = 1'b1;
    set_out_ready(1'b1);
    $display("workload: %0d beats in %0d responses, %0d clk cycles; up to %0d bytes sent after in_ready was seen low; up to %0d beats after out_ready fell",
             got_beats, got_responses, clk_cycle, grace_max, skid_max);
    $display("FIGURE fetch_gap_cycles %0d", gap_max);
    if (overlap_seen) begin
      $display("FIGURE workload_start_ns %0d", longint'($ceil(overlap_first_time)));
      $display("FIGURE workload_end_ns %0d", longint'($floor(overlap_last_time)));
    end
  endtask

  // repeated fetches of the fetchlat symbol while out_ready falls at every phase
  task automatic out_ready_sweep();
    int response_length;
    int phases;
    realtime deadline;

    response_length = 0;
    while (response_length < case_beats && !case_out[response_length][16])
      response_length = response_length + 1;
    response_length = response_length + 1;
    if (response_length < 64)
      fail($sformatf("the fetchlat response has %0d beats, too few for the out_ready sweep",
                     response_length));

    expect_clear();
    mon_mode = MON_STRICT;
    case_name = "fetchlat, repeated";
    frame_reset();
    responses_at_play = got_responses;
    sweep_done = 1'b0;
    phases = int'(period_ns);

    fork
      while (!sweep_done) begin
        if (fetches_pushed - (got_responses - responses_at_play) < 2) begin
          push_fetch(first_fetch);
          for (int k = 0; k < response_length; k++)
            expect_beat(case_out[k]);
        end
        @(posedge clk);
      end
    join_none

    for (int drop = 0; drop < 2 * phases; drop++) begin
      deadline = $realtime + 20000.0;
      do begin
        @(posedge clk);
        if ($realtime > deadline)
          fail("no response streams for the out_ready sweep");
      end while (!(in_response && response_beat >= 4 && remaining_beats() >= 30));
      @(posedge clk);
      if (drop % phases != 0)
        #(real'(drop % phases));
      set_out_ready(1'b0);
      repeat (14) @(posedge clk);
      #(0.5);
      set_out_ready(1'b1);
      repeat (8) @(posedge clk);
    end
    sweep_done = 1'b1;
    wait_idle("end of the out_ready sweep");
    repeat (50) @(posedge clk);
    if (exp_index != exp_total)
      fail($sformatf("out_ready sweep: %0d of %0d expected beats arrived", exp_index, exp_total));
  endtask

  task automatic run_fetch();
    start_at_reset(200.0, 1.0);
    bench_phase = "case fetchlat";
    latency_armed = 1'b1;
    play_case("fetchlat", 1'b1);
    latency_armed = 1'b0;
    if (!latency_measured)
      fail("fetchlat has no fetch after a wait, so the latency was not measured");
    $display("FIGURE fetch_latency_cycles %0d", latency_cycles);
    bench_phase = "out_ready sweep";
    out_ready_sweep();
    $display("fetch: up to %0d beats after out_ready fell", skid_max);
    $display("FIGURE fetch_gap_cycles %0d", gap_max);
  endtask

  task automatic measure_rowover();
    longint width;
    longint height;
    longint excess;
    longint overhead;
    bench_phase = "case rowover";
    busy_cycles = 0;
    play_case("rowover", 1'b1);
    width = longint'(case_meta[5]);
    height = longint'(case_meta[6]);
    if (width == 0 || height == 0)
      fail("rowover.meta.hex gives no symbol size");
    excess = busy_cycles - width * height;
    if (excess >= 0)
      overhead = (excess + height - 1) / height;
    else
      overhead = -((-excess) / height);
    $display("rowover: stat_busy high for %0d cycles, symbol %0d x %0d", busy_cycles, width,
             height);
    $display("FIGURE row_overhead_cycles %0d", overhead);
  endtask

  task automatic run_rowover();
    start_at_reset(200.0, 1.0);
    measure_rowover();
  endtask

  // The sign-off takes twelve runs at most, so the fetch run goes on to the row overhead
  // after a reset rather than having a run of its own.
  task automatic run_fetch_rowover();
    run_fetch();
    bench_phase = "rst_n between fetchlat and rowover";
    host_enable = 1'b0;
    repeat (20) @(posedge clk);
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    check_rst_n_recovery();
    host_enable = 1'b1;
    measure_rowover();
  endtask

  // RESYNC at every position around the end of a dictionary header, each attempt
  // checked on its own, then the sweep again with a full index behind it
  task automatic run_resync();
    start_at_reset(200.0, 1.0);
    bench_phase = "case resync_sweep";
    watch_full = 1'b1;
    play_case("resync_sweep", 1'b1);
    watch_full = 1'b0;
    $display("resync: %0d of %0d attempts left index entries allocated", waits_full,
             waits_watched);
    bench_phase = "case resync_fill";
    play_case("resync_fill", 1'b1);
    if (waits_full > 0)
      fail($sformatf("%0d of %0d RESYNC attempts of resync_sweep left index entries allocated",
                     waits_full, waits_watched));
  endtask

  // A dictionary header that claims all 1024 index entries (512 new symbols, 512 exports),
  // with template 2 and its AT pixel at (2, -1). Beside any stored dictionary it is refused
  // for want of space, before decoding, and the parser skips the four bytes behind it.
  task automatic push_claim(input logic [31:0] number);
    byte unsigned segment [$];
    segment = '{number[31:24], number[23:16], number[15:8], number[7:0], 8'h00, 8'h00, 8'h01,
                8'h00, 8'h00, 8'h00, 8'd16,
                8'h08, 8'h00, 8'h02, 8'hff, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00,
                8'h00, 8'h00, 8'h00, 8'h00};
    push_segment_bytes(segment);
  endtask

  task automatic push_ctrl(input logic [7:0] address, input logic [7:0] value);
    push_byte(8'h03);
    push_byte(address);
    push_byte(value);
  endtask

  // The chip may look idle before the last bytes have crossed the FIFO, so the check
  // first lets them arrive and act.
  task automatic check_flags(input bit error, input bit full, input string after);
    drain_queue();
    repeat (24) @(posedge clk);
    wait_idle(after);
    if (stat_error !== error || stat_full !== full)
      fail($sformatf("after %s: stat_error=%b stat_full=%b, expected %0d and %0d", after,
                     stat_error, stat_full, error, full));
  endtask

  // the fetchlat case's first response, to its first fetch
  int kept_length;

  task automatic fetch_kept();
    push_fetch(first_fetch);
    for (int k = 0; k < kept_length; k++)
      expect_beat(case_out[k]);
  endtask

  // CLEAR_FULL beside a stored dictionary. Refused claims set stat_error and stat_full,
  // and each CONFIG value then acts on its own bits only: the flags fall at once, the
  // stored dictionary still answers, and bits 7 to 4 do nothing.
  task automatic run_clear_full();
    start_at_reset(200.0, 1.0);
    bench_phase = "case fetchlat";
    play_case("fetchlat", 1'b1);
    kept_length = 0;
    while (kept_length < case_beats && !case_out[kept_length][16])
      kept_length = kept_length + 1;
    kept_length = kept_length + 1;
    if (kept_length < 64)
      fail($sformatf("the fetchlat response has %0d beats, too few to overlap a CONFIG",
                     kept_length));

    expect_clear();
    mon_mode = MON_STRICT;
    case_name = "clear_full";
    frame_reset();
    responses_at_play = got_responses;

    bench_phase = "first refused claim";
    push_claim(32'd64);
    check_flags(1'b1, 1'b1, "a claim of the whole index beside a stored dictionary");
    push_fetch('{8'h02, 8'h00, 8'h00, 8'h00, 8'd64, 8'h00, 8'h00});
    expect_unknown_dictionary();
    check_flags(1'b1, 1'b1, "a fetch of the refused claim");

    // The CONFIG follows the fetch at once, so it acts while the response streams.
    bench_phase = "CLEAR_ERROR and CLEAR_FULL during a fetch";
    fetch_kept();
    push_ctrl(8'h00, 8'h0a);
    drain_queue();
    repeat (20) @(posedge clk);
    if (stat_fetch !== 1'b1 || stat_error !== 1'b0 || stat_full !== 1'b0)
      fail($sformatf("20 cycles after CONFIG 0x0a, sent behind a fetch of %0d beats: %s",
                     kept_length, host_state()));
    check_flags(1'b0, 1'b0, "CONFIG 0x0a and the fetch ahead of it");

    bench_phase = "second refused claim";
    push_claim(32'd65);
    check_flags(1'b1, 1'b1, "a second claim of the whole index");

    bench_phase = "CONFIG with bits 7 to 4 alone";
    push_ctrl(8'h00, 8'hf0);
    check_flags(1'b1, 1'b1, "CONFIG 0xf0");
    fetch_kept();
    check_flags(1'b1, 1'b1, "a fetch after CONFIG 0xf0");

    bench_phase = "CLEAR_FULL alone";
    push_ctrl(8'h00, 8'h08);
    check_flags(1'b1, 1'b0, "CONFIG 0x08");

    bench_phase = "third refused claim, then CLEAR_ERROR alone";
    push_claim(32'd66);
    check_flags(1'b1, 1'b1, "a third claim of the whole index");
    push_ctrl(8'h00, 8'h02);
    check_flags(1'b0, 1'b1, "CONFIG 0x02");

    bench_phase = "bit 3 to another register";
    push_ctrl(8'h01, 8'h08);
    check_flags(1'b1, 1'b1, "CONFIG 0x08 to register 0x01");

    bench_phase = "CLEAR_ERROR and CLEAR_FULL with bits 7 to 4";
    push_ctrl(8'h00, 8'hfa);
    check_flags(1'b0, 1'b0, "CONFIG 0xfa");
    fetch_kept();
    check_flags(1'b0, 1'b0, "the last fetch");
    repeat (50) @(posedge clk);
    if (exp_index != exp_total)
      fail($sformatf("%s: %0d of %0d expected beats arrived", case_name, exp_index, exp_total));
  endtask

  // TAP reset while MBIST runs, by trst_n or by TMS
  task automatic tap_reset_during_mbist(input bit by_trst);
    logic [31:0] status;
    string how;
    how = by_trst ? "trst_n" : "TMS";
    bench_phase = {"TAP reset by ", how, " during MBIST"};
    mbist_request(1'b0);
    mbist_request(1'b1);
    wait_in_ready(1'b0, 5000.0, "after the MBIST request");
    repeat (3000) @(posedge clk);
    mbist_status(status);
    if (!status[30] || status[31])
      fail($sformatf("MBIST is not running 30 us after its request: %s", status_text(status)));
    if (by_trst) begin
      pulse_trst_n_then_idcode();
    end else begin
      tap_reset_by_tms();
      tap_to_idle();
      check_idcode("in the first tck cycle after the TMS reset");
    end
    mbist_status(status);
    if (status[31] || status[30] || !status[29])
      fail($sformatf("MBIST after the %s reset: %s, expected done=0 running=0 cleared=1", how,
                     status_text(status)));
    wait_in_ready(1'b1, 5000.0, {"after the ", how, " reset aborted MBIST"});
    probe_empty_store({"after the ", how, " reset aborted MBIST"});
    bench_phase = {"case mbist_traffic after the ", how, " reset"};
    play_case("mbist_traffic", 1'b1);
  endtask

  // The idle run starts at the clk edge that sees the synchronized request, no
  // earlier than the rising tck edge into Update-DR and at most MBIST_SYNC_CYCLES
  // after the edge out of it. Quiesce and exit take the length beyond MARCH_CYCLES,
  // so the March covers the printed window, port A up to its middle figure.
  task automatic print_mbist_window(input realtime update_exit, input logic [31:0] status);
    realtime update_entry;
    realtime first;
    update_entry = update_exit - 2.0 * TCK_HALF_NS;
    first = update_exit + real'(MBIST_SYNC_CYCLES + int'(status[16:0]) - MARCH_CYCLES) * period_ns;
    $display("FIGURE mbist_start_ns %0d", longint'($ceil(first)));
    $display("FIGURE mbist_port_a_end_ns %0d",
             longint'($floor(update_entry + real'(MARCH_CYCLES / 2) * period_ns)));
    $display("FIGURE mbist_end_ns %0d",
             longint'($floor(update_entry + real'(MARCH_CYCLES) * period_ns)));
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    realtime deadline;
    realtime update_exit;
    start_at_reset(200.0, 1.0);

    bench_phase = "IDCODE and BYPASS";
    tap_to_idle();
    check_idcode("after reset");
    tap_load_ir(IR_IDCODE);
    check_idcode("after loading IDCODE");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    check_bypass(4'b0000);

    bench_phase = "MBIST with the chip idle";
    mbist_request(1'b1);
    update_exit = $realtime;
    fork
      watch_in_ready_for_mbist();
    join_none
    mbist_wait_done(status);
    check_mbist_result(status, "with the chip idle");
    check_in_ready_over_mbist(status);
    $display("mbist: %s", status_text(status));
    $display("FIGURE mbist_cycles %0d", status[16:0]);
    print_mbist_window(update_exit, status);

    bench_phase = "MBIST started mid-decode and mid-fetch";
    mbist_request(1'b0);
    tap_load_ir(IR_MBIST_CTRL);
    tap_park_dr(1, 64'h1);
    fork
      play_case("mbist_traffic", 1'b0);
    join_none
    wait_player_started();
    deadline = $realtime + WAIT_LIMIT_NS;
    do begin
      @(posedge clk);
      if (!play_running || $realtime > deadline)
        fail("mbist_traffic never has a decode and a long response at once");
    end while (!(stat_busy === 1'b1 && in_response && remaining_beats() >= 80));
    mon_mode = MON_CUT;
    host_enable = 1'b0;
    abort_play();
    tap_unpark_dr();
    fork
      watch_in_ready_for_mbist();
    join_none
    mbist_wait_done(status);
    if (!cut_seen)
      fail("the response in progress did not end with a code 3 trailer");
    check_mbist_result(status, "started mid-traffic");
    check_in_ready_over_mbist(status);
    $display("mbist: response cut after %0d beats; %s", cut_at_beat, status_text(status));

    bench_phase = "store after MBIST";
    probe_empty_store("after MBIST");
    bench_phase = "case mbist_traffic after MBIST";
    play_case("mbist_traffic", 1'b1);

    tap_reset_during_mbist(1'b1);
    tap_reset_during_mbist(1'b0);

    // a whole run after the aborted ones
    bench_phase = "MBIST after the aborted runs";
    mbist_request(1'b1);
    mbist_wait_done(status);
    check_mbist_result(status, "after the aborted runs");
    $display("mbist: after the aborted runs, %s", status_text(status));
  endtask

  // trst_n released in the low phase of tck, then IDCODE from the next edge
  task automatic pulse_trst_n_then_idcode();
    @(negedge tck);
    tms = 1'b0;
    #(real'(random_range(0, 40)));
    trst_n = 1'b0;
    #(RESET_NS);
    trst_n = 1'b1;
    tap_to_idle();
    check_idcode("in the first tck cycle after trst_n");
  endtask

  // rst_n in mid-traffic, then the first access and the checks of what it keeps
  task automatic rst_n_episode(input logic [31:0] kept_status, input string what);
    logic [31:0] status;
    bench_phase = {"rst_n ", what};
    play_abort = 1'b1;
    host_enable = 1'b0;
    host_flush();
    mon_mode = MON_SILENT;
    in_response = 1'b0;
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    wait (!play_running);
    probe_start({"after rst_n ", what});
    check_rst_n_recovery();
    probe_finish();
    // rst_n clears the MBIST status, and the request left at 1 starts no run
    mbist_read(status);
    if ((status & 32'hDFFF_FFFF) !== 32'h0)
      fail($sformatf("MBIST status after rst_n %s: %s, before: %s", what, status_text(status),
                     status_text(kept_status)));
  endtask

  task automatic episode_transfer(input int byte_index, input real offset,
                                  input logic [31:0] kept_status);
    longint sent_before;
    realtime write_edge;
    fork
      play_case("reset_traffic", 1'b0);
    join_none
    wait_player_started();
    forever begin
      sent_before = sent_count;
      @(in_clk);
      #(LAUNCH_NS + 0.1);
      if (sent_count != sent_before && sent_count - sent_at_play >= byte_index && last_capture_rising)
        break;
      if (!play_running)
        fail("reset_traffic ended before the byte chosen for the reset sweep");
    end
    write_edge = last_launch_time + (IN_CLK_HALF_NS - LAUNCH_NS) + 2.0 * IN_CLK_HALF_NS;
    #(write_edge + offset - $realtime);
    rst_n_episode(kept_status, $sformatf("%0.1f ns from the write of byte %0d", offset,
                                         byte_index));
  endtask

  task automatic episode_decode(input logic [31:0] kept_status);
    fork
      play_case("reset_traffic", 1'b0);
    join_none
    wait_player_started();
    while (stat_busy !== 1'b1) begin
      @(posedge clk);
      if (!play_running)
        fail("reset_traffic ended without a decode");
    end
    repeat (random_range(2, 100)) @(posedge clk);
    to_random_clk_phase();
    rst_n_episode(kept_status, "mid-decode");
  endtask

  task automatic episode_response(input logic [31:0] kept_status);
    fork
      play_case("reset_traffic", 1'b0);
    join_none
    wait_player_started();
    while (!(in_response && response_beat >= 2 && remaining_beats() >= 6)) begin
      @(posedge clk);
      if (!play_running)
        fail("reset_traffic ended without a response to cut");
    end
    repeat (random_range(0, 2)) @(posedge clk);
    to_random_clk_phase();
    rst_n_episode(kept_status, "mid-response");
  endtask

  // rst_n clears the MBIST status, which "reads zero from the first Capture-DR after the pin
  // rises" (interface, Resets). The TAP waits in Capture-DR with tck stopped through the reset, so
  // that no tck edge falls inside it and the capture is the first tck edge after it.
  task automatic first_capture_after_rst_n(input logic [31:0] kept_status);
    bit bit_out;
    logic [31:0] status;
    bench_phase = "MBIST status in the first Capture-DR after rst_n";
    tap_load_ir(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tck_hold = 1'b1;
    wait (tck === 1'b0);
    #(real'(random_range(1, 40)));
    host_enable = 1'b0;
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    #(real'(random_range(1, 100)));
    tck_hold = 1'b0;
    // tms stays 0 at the capture edge, so the TAP goes on to Shift-DR
    for (int k = 0; k < 32; k++) begin
      tap_step(k == 31, 1'b0, bit_out);
      status[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (status !== 32'h0)
      fail($sformatf("MBIST status in the first Capture-DR after rst_n: %s, before: %s",
                     status_text(status), status_text(kept_status)));
    check_rst_n_recovery();
    host_enable = 1'b1;
  endtask

  task automatic run_reset_core();
    logic [31:0] kept_status;
    logic [31:0] status;
    int byte_index;

    start_at_reset(RESET_NS, 31.0);
    bench_phase = "MBIST before the resets";
    tap_to_idle();
    mbist_request(1'b1);
    mbist_wait_done(kept_status);
    check_mbist_result(kept_status, "before the resets");
    wait_in_ready(1'b1, 5000.0, "after MBIST");
    first_capture_after_rst_n(kept_status);

    byte_index = random_range(40, 160);
    for (int position = 0; position <= 24; position++)
      episode_transfer(byte_index, -20.0 + 2.5 * position, kept_status);
    for (int k = 0; k < 3; k++) begin
      episode_decode(kept_status);
      episode_response(kept_status);
    end

    bench_phase = "rst_n during MBIST";
    mbist_request(1'b0);
    mbist_request(1'b1);
    wait_in_ready(1'b0, 5000.0, "after the MBIST request");
    repeat (2000) @(posedge clk);
    mbist_status(status);
    if (!status[30])
      fail($sformatf("MBIST is not running 20 us after its request: %s", status_text(status)));
    to_random_clk_phase();
    assert_rst_n();
    #(RESET_NS);
    release_rst_n();
    check_rst_n_recovery();
    mbist_read(status);
    if (status !== 32'h0)
      fail($sformatf("MBIST status after rst_n during a run: %s, expected zero",
                     status_text(status)));

    bench_phase = "case reset_traffic with the MBIST request left at 1";
    play_case("reset_traffic", 1'b1);
    mbist_read(status);
    if (status !== 32'h0)
      fail($sformatf("MBIST status changed after rst_n: %s", status_text(status)));
  endtask

  // TAP resets while the case plays
  task automatic tap_disturber(input logic [31:0] kept_status);
    logic [31:0] status;
    disturber_resets = 0;
    repeat (random_range(10, 40)) @(posedge tck);
    while (play_running || disturber_resets < 2) begin
      if (disturber_resets % 2 == 0) begin
        check_bypass(IR_BYPASS);
        pulse_trst_n_then_idcode();
      end else begin
        mbist_status(status);
        if (status !== kept_status)
          fail($sformatf("MBIST status during traffic: %s, before: %s", status_text(status),
                         status_text(kept_status)));
        tap_reset_by_tms();
        tap_to_idle();
        check_idcode("in the first tck cycle after the TMS reset");
      end
      disturber_resets = disturber_resets + 1;
      repeat (random_range(20, 100)) @(posedge tck);
    end
    disturber_done = 1'b1;
  endtask

  task automatic run_reset_tap();
    logic [31:0] kept_status;
    logic [31:0] status;
    start_at_reset(200.0, 1.0);
    bench_phase = "MBIST before the TAP resets";
    tap_to_idle();
    mbist_request(1'b1);
    mbist_wait_done(kept_status);
    check_mbist_result(kept_status, "before the TAP resets");
    wait_in_ready(1'b1, 5000.0, "after MBIST");

    bench_phase = "case reset_traffic with TAP resets";
    disturber_done = 1'b0;
    fork
      begin
        wait_player_started();
        tap_disturber(kept_status);
      end
    join_none
    play_case("reset_traffic", 1'b1);
    wait (disturber_done);
    $display("reset_tap: %0d TAP resets during the case", disturber_resets);

    mbist_status(status);
    if (status !== kept_status)
      fail($sformatf("MBIST status after the TAP resets: %s, before: %s", status_text(status),
                     status_text(kept_status)));
  endtask

  task automatic pulse_both(input string what);
    bench_phase = {"rst_n and trst_n together ", what};
    play_abort = 1'b1;
    host_enable = 1'b0;
    host_flush();
    mon_mode = MON_SILENT;
    in_response = 1'b0;
    tms = 1'b0;
    assert_rst_n();
    trst_n = 1'b0;
    #(RESET_NS);
    release_rst_n();
    trst_n = 1'b1;
  endtask

  task automatic run_reset_both();
    start_at_reset(RESET_NS, 31.0);
    bench_phase = "first accesses after both resets";
    fork
      tap_to_idle();
      check_rst_n_recovery();
    join
    check_idcode("after both resets");

    bench_phase = "case reset_traffic";
    fork
      play_case("reset_traffic", 1'b0);
    join_none
    wait_player_started();
    while (stat_busy !== 1'b1) begin
      @(posedge clk);
      if (!play_running)
        fail("reset_traffic ended without a decode");
    end
    repeat (random_range(2, 200)) @(posedge clk);
    to_random_clk_phase();
    pulse_both("mid-decode");
    wait (!play_running);
    probe_start("after both resets");
    fork
      begin
        tap_to_idle();
        check_idcode("in the first tck cycle after both resets");
      end
      check_rst_n_recovery();
    join
    probe_finish();

    bench_phase = "case reset_traffic after both resets";
    play_case("reset_traffic", 1'b1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      watchdog_ns = 6.0e6;
      "rowover":       watchdog_ns = 2.0e6;
      "fetch_rowover": watchdog_ns = 3.0e6;
      "fetch":         watchdog_ns = 1.0e6;
      "mbist":         watchdog_ns = 5.0e6;
      "reset_core":    watchdog_ns = 6.0e6;
      "reset_tap":     watchdog_ns = 3.0e6;
      "reset_both":    watchdog_ns = 3.0e6;
      "generic":       watchdog_ns = 4.0e6;
      default:         watchdog_ns = 2.0e6;
    endcase
    fork
      watchdog();
    join_none

    case (test_name)
      "workload":      run_workload();
      "generic":       run_generic();
      "refine":        run_refine();
      "aggregate":     run_plain("aggregate");
      "errors":        run_errors();
      "fetch":         run_fetch();
      "rowover":       run_rowover();
      "fetch_rowover": run_fetch_rowover();
      "clear_full":    run_clear_full();
      "mbist":         run_mbist();
      "reset_core":    run_reset_core();
      "reset_tap":     run_reset_tap();
      "reset_both":    run_reset_both();
      "resync":        run_resync();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    pass();
  endtask
