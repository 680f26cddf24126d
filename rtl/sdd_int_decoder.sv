// Integer decoding procedures IAx and IAID (T.88 Annex A.2 and A.3)
//
// The request side issues one context a decision, two decisions ahead of the
// MQ decoder. Its word address comes from PREV without the two newest bits,
// which it completes from the decision register at each issue; those two bits
// are the lane. The decision side follows S, the prefix and the value bits.
// The prefix ends at least two decisions before the value does, so the request
// side learns the length in time and never issues past the end.
module sdd_int_decoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               abort,
  input  logic               iaid,
  input  logic [3:0]         procedure,
  input  logic [3:0]         code_length,
  output logic               busy,
  output logic               done,
  output logic signed [19:0] value,
  output logic               oob,

  output logic               req_valid,
  output logic [11:0]        req_addr,
  output logic [1:0]         req_mask,
  output logic [1:0]         req_force,
  input  logic               req_take,
  input  logic               bit_q,

  input  logic               dec_fire,
  input  logic               dec_bit
);

  localparam logic [10:0] IAID_BASE = 11'd1536;

  logic        active;
  logic        mode_iaid;
  logic [3:0]  proc_q;

  // request side
  logic [5:0]  issued;
  logic [10:0] prev_early;
  logic [10:0] prev_now;
  logic        length_known;
  logic [5:0]  length;

  always_comb begin
    if (issued == 6'd2) begin
      prev_now = 11'd1;
    end else if (mode_iaid) begin
      prev_now = {prev_early[9:0], bit_q};
    end else if (prev_early < 11'd256) begin
      prev_now = {prev_early[9:0], bit_q};
    end else begin
      prev_now = {2'b00, 1'b1, prev_early[6:0], bit_q};
    end
  end

  always_comb begin
    logic [6:0] upper;
    if (issued < 6'd2) begin
      upper = 7'd0;
    end else if (prev_now >= 11'd64) begin
      upper = {1'b1, prev_now[5:0]};
    end else begin
      upper = {1'b0, prev_now[5:0]};
    end
    if (mode_iaid) begin
      req_addr = {1'b1, IAID_BASE + ((issued < 6'd2) ? 11'd0 : {2'b00, prev_now[8:0]})};
    end else begin
      req_addr = {1'b1, proc_q, upper};
    end
    if (issued == 6'd0) begin
      req_mask = 2'b00;
      req_force = 2'b01;
    end else if (issued == 6'd1) begin
      req_mask = 2'b01;
      req_force = 2'b10;
    end else begin
      req_mask = 2'b11;
      req_force = 2'b00;
    end
  end

  assign req_valid = active && (!length_known || (issued < length));

  // decision side
  logic [5:0]  decided;
  logic        sign;
  logic [2:0]  prefix_ones;
  logic        in_prefix;
  logic [31:0] bits;
  logic [12:0] offset;
  logic        finish;
  logic [5:0]  new_length;
  logic [12:0] new_offset;

  always_comb begin
    case (prefix_ones)
      3'd0: begin new_length = 6'd4; new_offset = 13'd0; end
      3'd1: begin new_length = 6'd7; new_offset = 13'd4; end
      3'd2: begin new_length = 6'd10; new_offset = 13'd20; end
      3'd3: begin new_length = 6'd13; new_offset = 13'd84; end
      default: begin new_length = 6'd18; new_offset = 13'd340; end
    endcase
  end

  assign finish = active && length_known && (decided == length);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode_iaid <= 1'b0;
      proc_q <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
        mode_iaid <= iaid;
        proc_q <= procedure;
      end else if (finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // request side
  logic request_load;
  logic request_clk;

  // Both gates are also open during reset, so that a simulation whose reset is
  // low from time zero, with no falling edge, still resets the groups.
  assign request_load = !rst_n || (!abort && (start || (!finish && req_take)));

  sdd_clock_gate u_cg_request (
    .clk(clk),
    .enable(request_load),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 6'd0;
      prev_early <= 11'd1;
    end else if (request_load) begin
      if (start) begin
        issued <= 6'd0;
        prev_early <= 11'd1;
      end else begin
        issued <= issued + 6'd1;
        if (issued >= 6'd2) begin
          prev_early <= prev_now;
        end
      end
    end
  end

  // decision side
  logic decision_load;
  logic decision_clk;

  assign decision_load = !rst_n || (!abort && (start || (!finish && dec_fire)));

  sdd_clock_gate u_cg_decision (
    .clk(clk),
    .enable(decision_load),
    .scan_en(scan_en),
    .gclk(decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_known <= 1'b0;
      length <= 6'd0;
      decided <= 6'd0;
      sign <= 1'b0;
      prefix_ones <= 3'd0;
      in_prefix <= 1'b0;
      bits <= 32'd0;
      offset <= 13'd0;
    end else if (decision_load) begin
      if (start) begin
        length_known <= iaid;
        length <= iaid ? {2'b00, code_length} : 6'd0;
        decided <= 6'd0;
        sign <= 1'b0;
        prefix_ones <= 3'd0;
        in_prefix <= 1'b0;
        bits <= 32'd0;
        offset <= 13'd0;
      end else begin
        decided <= decided + 6'd1;
        if (mode_iaid) begin
          bits <= {bits[30:0], dec_bit};
        end else if (decided == 6'd0) begin
          sign <= dec_bit;
          in_prefix <= 1'b1;
        end else if (in_prefix) begin
          if (!dec_bit) begin
            in_prefix <= 1'b0;
            length_known <= 1'b1;
            length <= new_length;
            offset <= new_offset;
          end else if (prefix_ones == 3'd4) begin
            in_prefix <= 1'b0;
            length_known <= 1'b1;
            length <= 6'd38;
            offset <= 13'd4436;
          end else begin
            prefix_ones <= prefix_ones + 3'd1;
          end
        end else begin
          bits <= {bits[30:0], dec_bit};
        end
      end
    end
  end

  // result, saturated to the range that the dictionary procedure checks
  logic [32:0] magnitude;
  logic [18:0] clipped;

  assign magnitude = {1'b0, bits} + {20'd0, offset};
  assign clipped = (magnitude > 33'h7FFFF) ? 19'h7FFFF : magnitude[18:0];
  assign value = (sign && !mode_iaid) ? -$signed({1'b0, clipped}) : $signed({1'b0, clipped});
  assign oob = sign && !mode_iaid && (magnitude == 33'd0);
  assign busy = active;

endmodule
