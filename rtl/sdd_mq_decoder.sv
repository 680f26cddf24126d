// MQ arithmetic decoder (T.88 Annex E.3), one decision a cycle
//
// A decision takes the context state from the context-state unit, and in the
// same cycle updates A, C and CT, renormalizes and takes in up to two code
// bytes. Byte-ins are laid out ahead of the decision from CT and the two next
// bytes, so the decision only picks a shift count; the stuffed-byte borrow is
// applied only when its byte-in falls inside this decision's shift, as the
// standard's lazy BYTEIN does. Bytes come from a three-entry lookahead; past
// cb_end every byte reads 0xFF.
module sdd_mq_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       stop,
  output logic       ready,
  output logic       idle,

  input  logic       cb_valid,
  input  logic [7:0] cb_data,
  input  logic       cb_end,
  output logic       cb_ready,

  input  logic       decide,
  input  logic [6:0] state,
  output logic [6:0] next_state,
  output logic       bit_now,
  output logic       bit_q,
  output logic       bit_prev_q
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ALIGN,
    RUN
  } phase_t;

  phase_t      phase;
  logic [15:0] a_reg;
  logic [31:0] c_reg;
  logic [3:0]  ct_reg;
  logic        last_ff;
  logic [7:0]  fifo [3];
  logic [1:0]  count;

  // lookahead
  logic       bytes_ok;
  logic [7:0] next1;
  logic [7:0] next2;

  assign bytes_ok = (count >= 2'd2) || cb_end;
  assign next1 = (count >= 2'd1) ? fifo[0] : 8'hFF;
  assign next2 = (count >= 2'd2) ? fifo[1] : 8'hFF;
  assign ready = (phase == RUN) && bytes_ok;
  assign idle = (phase == IDLE);
  assign cb_ready = (phase != IDLE) && (count != 2'd3) && !cb_end;

  // byte-in plan
  logic        marker1;
  logic        stuffed1;
  logic [15:0] add1;
  logic [3:0]  ct1;
  logic        take1;
  logic        ff1;
  logic [7:0]  byte2;
  logic        marker2;
  logic        stuffed2;
  logic [15:0] add2;
  logic [3:0]  ct2;
  logic        take2;
  logic        ff2;

  always_comb begin
    marker1 = last_ff && (next1 > 8'h8F);
    stuffed1 = last_ff && !marker1;
    take1 = !marker1;
    ct1 = stuffed1 ? 4'd7 : 4'd8;
    if (marker1) begin
      add1 = 16'h0000;
    end else if (stuffed1) begin
      add1 = {~next1[6:0], 9'd0};
    end else begin
      add1 = {~next1, 8'd0};
    end
    ff1 = marker1 || (!stuffed1 && (next1 == 8'hFF));

    byte2 = take1 ? next2 : next1;
    marker2 = ff1 && (byte2 > 8'h8F);
    stuffed2 = ff1 && !marker2;
    take2 = !marker2;
    ct2 = stuffed2 ? 4'd7 : 4'd8;
    if (marker2) begin
      add2 = 16'h0000;
    end else if (stuffed2) begin
      add2 = {~byte2[6:0], 9'd0};
    end else begin
      add2 = {~byte2, 8'd0};
    end
    ff2 = marker2 || (!stuffed2 && (byte2 == 8'hFF));
  end

  // Byte-in fields in pre-shift bit positions, 16 fraction bits below C.
  // Bits that are not yet due land below bit 16 of C and are ORed in again at
  // the same place by the decision that takes their byte, so no mask is needed.
  logic [47:0] fields;
  logic [4:0]  due1;
  logic [4:0]  due2;

  assign due1 = {1'b0, ct_reg} + 5'd1;
  assign due2 = {1'b0, ct_reg} + {1'b0, ct1} + 5'd1;
  assign fields = ({16'd0, add1, 16'd0} >> ct_reg) | ({16'd0, add2, 16'd0} >> ({1'b0, ct_reg} + {1'b0, ct1}));

  // stuffed-byte borrow
  logic        borrow_any;
  logic [4:0]  borrow_due;
  logic [4:0]  borrow_pos;
  logic [16:0] low_borrowed;
  logic        borrow_out;

  always_comb begin
    borrow_any = (stuffed1 && next1[7]) || (stuffed2 && byte2[7] && take1);
    if (stuffed1 && next1[7]) begin
      borrow_due = due1;
      borrow_pos = 5'd16 - {1'b0, ct_reg};
    end else begin
      borrow_due = due2;
      borrow_pos = 5'd8 - {1'b0, ct_reg};
    end
    low_borrowed = {1'b1, c_reg[15:0]} - (17'd1 << borrow_pos);
    borrow_out = !low_borrowed[16];
  end

  // values ahead of the decision
  logic signed [17:0] diff;
  logic signed [17:0] diff_borrowed;
  logic [15:0]        high_borrowed;

  assign diff = $signed({2'b00, c_reg[31:16]}) - $signed({2'b00, a_reg});
  assign diff_borrowed = diff - $signed({17'd0, borrow_out});
  assign high_borrowed = c_reg[31:16] - {15'd0, borrow_out};

  // probability estimate
  logic [5:0]  index;
  logic        mps;
  logic [15:0] qe;
  logic [15:0] qe_norm;
  logic [3:0]  qe_shift;
  logic [5:0]  nmps;
  logic [5:0]  nlps;
  logic        switch_mps;

  assign index = state[6:1];
  assign mps = state[0];

  always_comb begin
    qe = 16'h5601;
    nmps = 6'd1;
    nlps = 6'd1;
    switch_mps = 1'b0;
    case (index)
      6'd0: begin qe = 16'h5601; nmps = 6'd1; nlps = 6'd1; switch_mps = 1'b1; end
      6'd1: begin qe = 16'h3401; nmps = 6'd2; nlps = 6'd6; end
      6'd2: begin qe = 16'h1801; nmps = 6'd3; nlps = 6'd9; end
      6'd3: begin qe = 16'h0AC1; nmps = 6'd4; nlps = 6'd12; end
      6'd4: begin qe = 16'h0521; nmps = 6'd5; nlps = 6'd29; end
      6'd5: begin qe = 16'h0221; nmps = 6'd38; nlps = 6'd33; end
      6'd6: begin qe = 16'h5601; nmps = 6'd7; nlps = 6'd6; switch_mps = 1'b1; end
      6'd7: begin qe = 16'h5401; nmps = 6'd8; nlps = 6'd14; end
      6'd8: begin qe = 16'h4801; nmps = 6'd9; nlps = 6'd14; end
      6'd9: begin qe = 16'h3801; nmps = 6'd10; nlps = 6'd14; end
      6'd10: begin qe = 16'h3001; nmps = 6'd11; nlps = 6'd17; end
      6'd11: begin qe = 16'h2401; nmps = 6'd12; nlps = 6'd18; end
      6'd12: begin qe = 16'h1C01; nmps = 6'd13; nlps = 6'd20; end
      6'd13: begin qe = 16'h1601; nmps = 6'd29; nlps = 6'd21; end
      6'd14: begin qe = 16'h5601; nmps = 6'd15; nlps = 6'd14; switch_mps = 1'b1; end
      6'd15: begin qe = 16'h5401; nmps = 6'd16; nlps = 6'd14; end
      6'd16: begin qe = 16'h5101; nmps = 6'd17; nlps = 6'd15; end
      6'd17: begin qe = 16'h4801; nmps = 6'd18; nlps = 6'd16; end
      6'd18: begin qe = 16'h3801; nmps = 6'd19; nlps = 6'd17; end
      6'd19: begin qe = 16'h3401; nmps = 6'd20; nlps = 6'd18; end
      6'd20: begin qe = 16'h3001; nmps = 6'd21; nlps = 6'd19; end
      6'd21: begin qe = 16'h2801; nmps = 6'd22; nlps = 6'd19; end
      6'd22: begin qe = 16'h2401; nmps = 6'd23; nlps = 6'd20; end
      6'd23: begin qe = 16'h2201; nmps = 6'd24; nlps = 6'd21; end
      6'd24: begin qe = 16'h1C01; nmps = 6'd25; nlps = 6'd22; end
      6'd25: begin qe = 16'h1801; nmps = 6'd26; nlps = 6'd23; end
      6'd26: begin qe = 16'h1601; nmps = 6'd27; nlps = 6'd24; end
      6'd27: begin qe = 16'h1401; nmps = 6'd28; nlps = 6'd25; end
      6'd28: begin qe = 16'h1201; nmps = 6'd29; nlps = 6'd26; end
      6'd29: begin qe = 16'h1101; nmps = 6'd30; nlps = 6'd27; end
      6'd30: begin qe = 16'h0AC1; nmps = 6'd31; nlps = 6'd28; end
      6'd31: begin qe = 16'h09C1; nmps = 6'd32; nlps = 6'd29; end
      6'd32: begin qe = 16'h08A1; nmps = 6'd33; nlps = 6'd30; end
      6'd33: begin qe = 16'h0521; nmps = 6'd34; nlps = 6'd31; end
      6'd34: begin qe = 16'h0441; nmps = 6'd35; nlps = 6'd32; end
      6'd35: begin qe = 16'h02A1; nmps = 6'd36; nlps = 6'd33; end
      6'd36: begin qe = 16'h0221; nmps = 6'd37; nlps = 6'd34; end
      6'd37: begin qe = 16'h0141; nmps = 6'd38; nlps = 6'd35; end
      6'd38: begin qe = 16'h0111; nmps = 6'd39; nlps = 6'd36; end
      6'd39: begin qe = 16'h0085; nmps = 6'd40; nlps = 6'd37; end
      6'd40: begin qe = 16'h0049; nmps = 6'd41; nlps = 6'd38; end
      6'd41: begin qe = 16'h0025; nmps = 6'd42; nlps = 6'd39; end
      6'd42: begin qe = 16'h0015; nmps = 6'd43; nlps = 6'd40; end
      6'd43: begin qe = 16'h0009; nmps = 6'd44; nlps = 6'd41; end
      6'd44: begin qe = 16'h0005; nmps = 6'd45; nlps = 6'd42; end
      6'd45: begin qe = 16'h0001; nmps = 6'd45; nlps = 6'd43; end
      6'd46: begin qe = 16'h5601; nmps = 6'd46; nlps = 6'd46; end
      default: begin qe = 16'h5601; nmps = 6'd46; nlps = 6'd46; end
    endcase
  end

  // normalized Qe and its shift, a constant function of Qe
  always_comb begin
    qe_shift = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (qe[i]) begin
        qe_shift = 4'(15 - i);
      end
    end
    qe_norm = qe << qe_shift;
  end

  // decision
  logic [15:0]        a_less;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] high_lps;
  logic signed [17:0] high_lps_borrowed;
  logic signed [17:0] twice_check;
  logic [47:0]        fields_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               mps_side;
  logic               exchange;
  logic               renorm;
  logic               decision;
  logic               to_lps_state;
  logic [3:0]         shift;

  assign a_less = a_reg - qe;
  assign high_lps = diff + $signed({2'b00, qe});
  assign high_lps_borrowed = diff_borrowed + $signed({2'b00, qe});
  assign twice_check = $signed({2'b00, a_reg}) - $signed({1'b0, qe, 1'b0});
  assign mps_side = high_lps[17];
  assign exchange = twice_check[17];
  assign renorm = !mps_side || !a_less[15];

  always_comb begin
    if (mps_side) begin
      to_lps_state = renorm && exchange;
    end else begin
      to_lps_state = !exchange;
    end
    decision = mps ^ to_lps_state;
    if (to_lps_state) begin
      next_state = {nlps, mps ^ switch_mps};
    end else if (renorm) begin
      next_state = {nmps, mps};
    end else begin
      next_state = state;
    end

    if (phase == ALIGN) begin
      shift = 4'd7;
    end else if (!mps_side) begin
      shift = qe_shift;
    end else if (!renorm) begin
      shift = 4'd0;
    end else if (a_less[14]) begin
      shift = 4'd1;
    end else begin
      shift = 4'd2;
    end
  end

  assign bit_now = decision;

  // register update
  logic        borrow_now;
  logic [31:0] c_source;
  logic [31:0] c_next;
  logic [15:0] a_next;
  logic [3:0]  ct_next;
  logic [1:0]  used;
  logic        ff_next;

  always_comb begin
    borrow_now = borrow_any && ({1'b0, shift} >= borrow_due);
    if (phase != ALIGN && !mps_side) begin
      if (borrow_now) begin
        c_source = {high_lps_borrowed[15:0], low_borrowed[15:0]};
      end else begin
        c_source = {high_lps[15:0], c_reg[15:0]};
      end
    end else begin
      if (borrow_now) begin
        c_source = {high_borrowed, low_borrowed[15:0]};
      end else begin
        c_source = c_reg;
      end
    end
    fields_shifted = fields << shift;
    c_next = (c_source << shift) | fields_shifted[47:16];

    if (phase == ALIGN) begin
      a_next = a_reg;
    end else if (!mps_side) begin
      a_next = qe_norm;
    end else begin
      a_next = a_less << shift;
    end

    if ({1'b0, shift} < due1) begin
      ct_next = ct_reg - shift;
      used = 2'd0;
      ff_next = last_ff;
    end else if ({1'b0, shift} < due2) begin
      ct_next = ct_reg + ct1 - shift;
      used = {1'b0, take1};
      ff_next = ff1;
    end else begin
      ct_next = ct_reg + ct1 + ct2 - shift;
      used = {1'b0, take1} + {1'b0, take2};
      ff_next = ff2;
    end
  end

  // lookahead bytes
  logic       step;
  logic       push;
  logic [1:0] pop;

  assign step = (phase == ALIGN && bytes_ok) || (phase == RUN && decide);
  assign push = cb_valid && cb_ready;

  always_comb begin
    pop = 2'd0;
    if (phase == LOAD && (count != 2'd0 || cb_end)) begin
      pop = (count != 2'd0) ? 2'd1 : 2'd0;
    end else if (step) begin
      pop = (used > count) ? count : used;
    end
  end

  // The gate opens at every step instead of only when bytes are used, since
  // the count of used bytes comes out of the decision at the end of the
  // context loop.
  logic lookahead_load;
  logic lookahead_clk;

  assign lookahead_load = push || step || (phase == LOAD);

  sdd_clock_gate u_cg_lookahead (
    .clk(clk),
    .enable(lookahead_load),
    .scan_en(scan_en),
    .gclk(lookahead_clk)
  );

  always_ff @(posedge lookahead_clk) begin
    if (lookahead_load) begin
      logic [7:0] shifted [3];
      for (int i = 0; i < 3; i++) begin
        shifted[i] = fifo[i];
      end
      if (pop == 2'd1) begin
        shifted[0] = fifo[1];
        shifted[1] = fifo[2];
      end else if (pop == 2'd2) begin
        shifted[0] = fifo[2];
      end
      if (push) begin
        shifted[count - pop] = cb_data;
      end
      for (int i = 0; i < 3; i++) begin
        fifo[i] <= shifted[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (stop || start) begin
      count <= 2'd0;
    end else begin
      count <= count - pop + {1'b0, push};
    end
  end

  // phase
  logic code_in;
  logic align_done;

  assign code_in = (phase == LOAD) && (count != 2'd0 || cb_end);
  assign align_done = (phase == ALIGN) && bytes_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (stop) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= LOAD;
    end else if (code_in) begin
      phase <= ALIGN;
    end else if (align_done) begin
      phase <= RUN;
    end
  end

  // interval registers
  logic interval_load;
  logic interval_clk;

  // The gate is also open during reset, so that a simulation whose reset is
  // low from time zero, with no falling edge, still resets the group.
  assign interval_load = !rst_n || (!stop && (start || code_in || align_done || (phase == RUN && decide)));

  sdd_clock_gate u_cg_interval (
    .clk(clk),
    .enable(interval_load),
    .scan_en(scan_en),
    .gclk(interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= 16'h8000;
      c_reg <= 32'd0;
      ct_reg <= 4'd0;
      last_ff <= 1'b0;
      bit_q <= 1'b0;
      bit_prev_q <= 1'b0;
    end else if (interval_load) begin
      if (start) begin
        a_reg <= 16'h8000;
        ct_reg <= 4'd0;
      end else begin
        case (phase)
          LOAD: begin
            if (count != 2'd0 || cb_end) begin
              c_reg <= {8'd0, ~next1, 16'd0};
              last_ff <= (next1 == 8'hFF);
            end
          end
          ALIGN: begin
            if (bytes_ok) begin
              c_reg <= c_next;
              ct_reg <= ct_next;
              last_ff <= ff_next;
            end
          end
          RUN: begin
            if (decide) begin
              c_reg <= c_next;
              a_reg <= a_next;
              ct_reg <= ct_next;
              last_ff <= ff_next;
              bit_q <= decision;
              bit_prev_q <= bit_q;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the reset only masks the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) decide |-> (phase == RUN && bytes_ok))
    else $error("sdd_mq_decoder: decision without lookahead");
  /* verilator lint_on SYNCASYNCNET */

endmodule
