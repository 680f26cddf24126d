// What the MBIST sequencer drives at the decoder's BIST port
module mbist_env (
  input logic        clk,
  input logic        rst_n,
  input logic        mbist_request,
  input logic [11:0] bist_fail
);

  logic        quiesce;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [9:0]  bist_addr;
  logic        bist_check;
  logic [2:0]  status_state;

  sdd_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_request(mbist_request),
    .quiesce(quiesce),
    .mbist_clear(),
    .bist_en(bist_en),
    .bist_port(),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(),
    .bist_check(bist_check),
    .bist_expect(),
    .bist_clear(),
    .bist_fail(bist_fail),
    .status_state(status_state),
    .status_fail(),
    .status_length()
  );

  check_initial u_reset (.clk(clk), .ok(!rst_n));

  // bist_en of the last two cycles, as the SRAM wrappers register it
  logic bist_en_q;
  logic bist_en_qq;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_qq <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_qq <= bist_en_q;
    end
  end

  // words written since bist_en rose, followed for one free address
  logic [9:0] key;
  logic       written;
  always_ff @(posedge clk) key <= key;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= bist_en && (written || (bist_men && bist_wen && bist_addr == key));
    end
  end

  // properties that the context-memory proof of mutant 18 assumes
  check_assert u_quiesce (.clk(clk), .ok(!(bist_en || bist_en_q || bist_en_qq) || quiesce));
  check_assert u_check (.clk(clk), .ok(!bist_check || (bist_en && bist_men && !bist_wen)));
  check_assert u_read (
    .clk(clk), .ok(!(bist_en && bist_men && !bist_wen && bist_addr == key) || written)
  );

  // sequencer states: M_IDLE 0, M_QUIESCE 1, M_MARCH 2, M_EXIT 3
  check_assert u_idle (.clk(clk), .ok(bist_en || !bist_men));
  check_assert u_quiet (.clk(clk), .ok((u_mbist.state == 2'd0) == !quiesce));
  check_assert u_enabled (
    .clk(clk),
    .ok(!bist_en || u_mbist.state == 2'd2 || (u_mbist.state == 2'd3 && u_mbist.wait_count == 3'd0))
  );
  check_assert u_start (
    .clk(clk),
    .ok(u_mbist.state != 2'd1 || (!u_mbist.port && u_mbist.element == 3'd0 && u_mbist.address == 10'd0
                                  && !u_mbist.second_op && !bist_men))
  );
  check_assert u_element (.clk(clk), .ok(u_mbist.element <= 3'd5));
  check_assert u_march (.clk(clk), .ok(u_mbist.state != 2'd2 || bist_en));
  check_assert u_enabled_q (
    .clk(clk),
    .ok(!bist_en_q || u_mbist.state == 2'd2 || (u_mbist.state == 2'd3 && u_mbist.wait_count <= 3'd1))
  );
  check_assert u_enabled_qq (
    .clk(clk),
    .ok(!bist_en_qq || u_mbist.state == 2'd2 || (u_mbist.state == 2'd3 && u_mbist.wait_count <= 3'd2))
  );

  // element 0 of port A writes every word upwards, one a cycle; the output
  // shows the operation chosen in the cycle before
  logic [10:0] next_word;
  assign next_word = {1'b0, u_mbist.address};
  check_assert u_first_pass (
    .clk(clk),
    .ok(u_mbist.state != 2'd2 || u_mbist.port || u_mbist.element != 3'd0
        || written == ({1'b0, key} + 11'd2 <= next_word))
  );
  check_assert u_first_write (
    .clk(clk),
    .ok(!(bist_men && u_mbist.state == 2'd2 && !u_mbist.port && u_mbist.element == 3'd0)
        || (bist_wen && {1'b0, bist_addr} + 11'd1 == next_word))
  );
  check_assert u_first_turn (
    .clk(clk),
    .ok(u_mbist.state != 2'd2 || u_mbist.port || u_mbist.element != 3'd1 || u_mbist.address != 10'd0
        || u_mbist.second_op || (written == (key != 10'h3FF) && bist_men && bist_wen && bist_addr == 10'h3FF))
  );
  check_assert u_later (
    .clk(clk),
    .ok(!bist_en || (!u_mbist.port && u_mbist.element == 3'd0)
        || (!u_mbist.port && u_mbist.element == 3'd1 && u_mbist.address == 10'd0 && !u_mbist.second_op)
        || written)
  );

  // The status crosses into tck one bit a synchronizer, so it must hold one of
  // its five codes and change at most one bit at an edge.
  logic [2:0] status_q;
  logic [2:0] status_change;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= sdd_pkg::MBIST_STATUS_ZERO;
    end else begin
      status_q <= status_state;
    end
  end
  assign status_change = status_q ^ status_state;

  check_assert u_status_code (
    .clk(clk),
    .ok(status_state inside {sdd_pkg::MBIST_STATUS_ZERO, sdd_pkg::MBIST_STATUS_RUNNING, sdd_pkg::MBIST_STATUS_RERUN,
                             sdd_pkg::MBIST_STATUS_DONE, sdd_pkg::MBIST_STATUS_ABORTED})
  );
  check_assert u_status_running (
    .clk(clk),
    .ok((u_mbist.state != 2'd0)
        == (status_state == sdd_pkg::MBIST_STATUS_RUNNING || status_state == sdd_pkg::MBIST_STATUS_RERUN))
  );
  check_assert u_status_step (.clk(clk), .ok((status_change & (status_change - 3'd1)) == 3'd0));

endmodule
