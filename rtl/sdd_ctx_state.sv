// Context states: read two cycles ahead, merged with recent writes, written back
//
// A request names a full word address (memory, macro, word) and how its lane
// is formed. It reads port A when issued, the wrapper registers the word, and
// in the decision stage the word is replaced whole by the newest of the last
// three written words at the same address, since their writes can still be in
// flight or land on the read's own edge. Port B writes the whole updated word
// in the cycle after the decision. Each word carries the segment's epoch in
// its top four bits; a word of another epoch reads as four fresh states, so
// the memories are cleared only after reset, after a quiesce and when the
// epoch wraps.
module sdd_ctx_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        quiesce,
  input  logic        flush,
  input  logic        segment,
  output logic        ready,
  output logic        idle,
  output logic        quiet,

  input  logic        req_valid,
  input  logic [11:0] req_addr,
  input  logic [1:0]  req_mask,
  input  logic [1:0]  req_force,
  input  logic        req_kind,
  output logic        req_take,

  input  logic        mq_ready,
  input  logic        bit_q,
  input  logic        bit_prev_q,
  output logic        fire,
  output logic        fire_kind,
  output logic [6:0]  state,
  input  logic [6:0]  next_state,

  output logic [3:0]       mem_a_men,
  output logic [3:0]       mem_a_wen,
  output logic [3:0]       mem_a_ren,
  output logic [9:0]       mem_a_addr,
  output logic [31:0]      mem_a_din,
  input  logic [3:0][31:0] mem_a_dout,
  output logic [3:0]       mem_b_men,
  output logic [3:0]       mem_b_wen,
  output logic [9:0]       mem_b_addr,
  output logic [31:0]      mem_b_din
);

  // epoch and clearing
  logic [3:0] epoch;
  logic       dirty;
  logic       clearing;
  logic [8:0] clear_count;
  logic       sweep_load;
  logic       sweep_clk;

  // The gate is also open during reset, so that a simulation whose reset is
  // low from time zero, with no falling edge, still resets the group.
  assign sweep_load = !rst_n || quiesce || clearing || dirty || segment;

  sdd_clock_gate u_cg_sweep (
    .clk(clk),
    .enable(sweep_load),
    .scan_en(scan_en),
    .gclk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 4'd0;
      dirty <= 1'b1;
      clearing <= 1'b0;
      clear_count <= 9'd0;
    end else if (sweep_load) begin
      if (quiesce) begin
        dirty <= 1'b1;
        clearing <= 1'b0;
      end else if (clearing) begin
        clear_count <= clear_count + 9'd1;
        if (clear_count == 9'd511) begin
          clearing <= 1'b0;
          dirty <= 1'b0;
          epoch <= 4'd1;
        end
      end else if (dirty) begin
        clearing <= 1'b1;
        clear_count <= 9'd0;
      end else if (segment) begin
        if (epoch == 4'd15) begin
          clearing <= 1'b1;
          clear_count <= 9'd0;
        end else begin
          epoch <= epoch + 4'd1;
        end
      end
    end
  end

  assign ready = !clearing && !dirty;

  // pipeline stages
  logic        m_valid;
  logic [11:0] m_addr;
  logic [1:0]  m_mask;
  logic [1:0]  m_force;
  logic        m_kind;
  logic [2:0]  m_hit;
  logic        d_valid;
  logic [11:0] d_addr;
  logic [1:0]  d_mask;
  logic [1:0]  d_force;
  logic        d_kind;
  logic [2:0]  d_hit;
  logic        d_held;
  logic [31:0] d_hold;
  logic        m_move;

  // addresses of the last three requests
  logic [2:0]       history_valid;
  logic [2:0][11:0] history;
  logic [2:0]       hit_new;

  // A flush also holds back the decision of its own cycle, so that no pixel
  // or write-back follows an abort.
  assign fire = d_valid && mq_ready && !quiesce && !flush;
  assign m_move = m_valid && (!d_valid || fire);
  assign req_take = req_valid && ready && !quiesce && (!m_valid || m_move);
  assign idle = !m_valid && !d_valid;
  assign fire_kind = d_kind;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hit_new[i] = history_valid[i] && (history[i] == req_addr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      d_valid <= 1'b0;
      d_held <= 1'b0;
      history_valid <= 3'd0;
    end else if (flush || quiesce || segment) begin
      m_valid <= 1'b0;
      d_valid <= 1'b0;
      d_held <= 1'b0;
      history_valid <= 3'd0;
    end else begin
      if (req_take) begin
        m_valid <= 1'b1;
        history_valid <= {history_valid[1:0], 1'b1};
      end else if (m_move) begin
        m_valid <= 1'b0;
      end
      if (m_move) begin
        d_valid <= 1'b1;
        d_held <= 1'b0;
      end else if (fire) begin
        d_valid <= 1'b0;
        d_held <= 1'b0;
      end else if (d_valid) begin
        d_held <= 1'b1;
      end
    end
  end

  logic request_clk;
  logic decision_clk;

  sdd_clock_gate u_cg_request (
    .clk(clk),
    .enable(req_take),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (req_take) begin
      m_addr <= req_addr;
      m_mask <= req_mask;
      m_force <= req_force;
      m_kind <= req_kind;
      m_hit <= hit_new;
      history <= {history[1:0], req_addr};
    end
  end

  sdd_clock_gate u_cg_decision (
    .clk(clk),
    .enable(m_move),
    .scan_en(scan_en),
    .gclk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (m_move) begin
      d_addr <= m_addr;
      d_mask <= m_mask;
      d_force <= m_force;
      d_kind <= m_kind;
      d_hit <= m_hit;
    end
  end

  // written words, newest first
  logic [2:0][31:0] written;
  logic [11:0]      write_addr;
  logic             write_valid;

  // decision-stage word
  logic [31:0] read_word;
  logic [31:0] fresh_word;
  logic [31:0] word;
  logic [1:0]  lane;
  logic [31:0] updated;

  assign read_word = mem_a_dout[d_addr[11:10]];
  assign fresh_word = (read_word[31:28] == epoch) ? read_word : {epoch, 28'd0};

  always_comb begin
    if (d_held) begin
      word = d_hold;
    end else if (d_hit[0]) begin
      word = written[0];
    end else if (d_hit[1]) begin
      word = written[1];
    end else if (d_hit[2]) begin
      word = written[2];
    end else begin
      word = fresh_word;
    end
    lane[0] = d_mask[0] ? bit_q : d_force[0];
    lane[1] = d_mask[1] ? bit_prev_q : d_force[1];
    state = word[7 * lane +: 7];
  end

  always_comb begin
    updated = word;
    updated[31:28] = epoch;

    // We write the lane through constant selects. Synthesis turns a variable
    // part-select write into a shift by a negative amount, and its Verilog
    // output of that shift is read differently by the simulator.
    case (lane)
      2'd0: updated[6:0] = next_state;
      2'd1: updated[13:7] = next_state;
      2'd2: updated[20:14] = next_state;
      default: updated[27:21] = next_state;
    endcase
  end

  logic hold_load;
  logic hold_clk;
  logic written_clk;

  assign hold_load = d_valid && !fire && !d_held;

  sdd_clock_gate u_cg_hold (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      d_hold <= word;
    end
  end

  sdd_clock_gate u_cg_written (
    .clk(clk),
    .enable(fire),
    .scan_en(scan_en),
    .gclk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (fire) begin
      written <= {written[1:0], updated};
      write_addr <= d_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fire;
    end
  end

  // Nothing left to do: no stage valid, no write pending and no sweep running
  // or due. A sweep that a quiesce holds back starts when the quiesce falls.
  assign quiet = idle && !write_valid && !clearing && !(dirty && !quiesce);

  // memory ports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (clearing) begin
        mem_a_men[i] = !quiesce;
        mem_a_wen[i] = 1'b1;
        mem_a_ren[i] = 1'b0;
        mem_b_men[i] = !quiesce;
        mem_b_wen[i] = 1'b1;
      end else begin
        mem_a_men[i] = req_take && (req_addr[11:10] == 2'(i));
        mem_a_wen[i] = 1'b0;
        mem_a_ren[i] = 1'b1;
        mem_b_men[i] = write_valid && !quiesce && (write_addr[11:10] == 2'(i));
        mem_b_wen[i] = 1'b1;
      end
    end
    if (clearing) begin
      mem_a_addr = {1'b0, clear_count};
      mem_a_din = 32'd0;
      mem_b_addr = {1'b1, clear_count};
      mem_b_din = 32'd0;
    end else begin
      mem_a_addr = req_addr[9:0];
      mem_a_din = 32'd0;
      mem_b_addr = write_addr[9:0];
      mem_b_din = written[0];
    end
  end

endmodule
