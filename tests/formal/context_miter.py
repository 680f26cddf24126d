#!/usr/bin/env python3
"""Writes miters that keep the context states and the row buffer's control (mutants 18 and 29)."""
import argparse
import os
import sys

import miter

ROOT = miter.ROOT
HERE = miter.HERE

REFINE_OLD = "req_addr = {4'b0000, ref_above[1], ref_level[0]"
REFINE_INSTANCE = "  sdd_ctx_refine u_refine ("
SEGMENT_LOAD = """      all_symbols <= {1'b0, dec_in_total} + {1'b0, dec_num_new};
    end
"""
AT_Y_CHANGES = {
    "abort": (SEGMENT_LOAD,
              SEGMENT_LOAD.replace("    end\n", "    end else if (abort_now) begin\n"
                                   "      at_y[5] <= !at_y[5];\n    end\n")),
    "bitmap": (SEGMENT_LOAD,
               SEGMENT_LOAD.replace("    end\n", "    end else if (run_step && state == S_BITMAP_RUN) begin\n"
                                    "      at_y[5] <= !at_y[5];\n    end\n")),
}

# Shared blocks: cut out of both copies, or of the mutant only (u_rows), and
# the inputs that each block reads only under a condition.
SHARED = [("u_int", "rtl/sdd_int_decoder.sv"), ("u_mq", "rtl/sdd_mq_decoder.sv"),
          ("u_rows", "rtl/sdd_row_buffer.sv")]
SAMPLED = {("u_int", "dec_bit"): "dec_fire", ("u_mq", "state"): "decide",
           ("u_rows", "dec_bit"): "dec_pixel", ("u_rows", "at_y"): "start"}

CONTEXT_WRAPPERS = ["u_rctx0", "u_rctx1", "u_ictx0", "u_ictx1"]

# Mutant 18 and two controls that must not be proved: the exchange left out
# of the harness, and a change of the same bit that merges two contexts. The
# macro of context memory 0 has the word model there, and the registers that
# hold its addresses and read data are related by the exchange instead.
# Mutant 29 shares all four context macros; its control inverts the same bit
# in every cycle of S_BITMAP_RUN, where a generic bitmap reads it.
EXCHANGED = ["u_ctx.m_addr", "u_ctx.d_addr", "u_ctx.history", "u_ctx.write_addr",
             "u_rctx0.a_dout", "u_rctx0.b_dout", "mem_a_dout", "mem_b_dout", "px_data"]
RUNS = {
    "18": {"refine": "req_addr = {4'b0000, !ref_above[1], ref_level[0]", "exchange": True},
    "18_control": {"refine": "req_addr = {4'b0000, !ref_above[1], ref_level[0]", "exchange": False},
    "18_visible": {"refine": "req_addr = {4'b0000, 1'b0, ref_level[0]", "exchange": True},
    "29": {"at_y": "abort"},
    "29_control": {"at_y": "bitmap"},
}

# the store takes px_data only with px_valid (sdd_blitter)
OUTPUT_WHEN = {"px_data": "gold_px_valid"}


def write_variants(name, out):
    """The decoder with the mutation as sdd_dict_ctrl_mNAME, and its refinement former."""
    run = RUNS[name]
    module = "m" + name.split("_")[0]
    with open(os.path.join(ROOT, "rtl/sdd_dict_ctrl.sv")) as handle:
        decoder = handle.read()
    decoder = decoder.replace("module sdd_dict_ctrl #(", f"module sdd_dict_ctrl_{module} #(", 1)
    files = []
    if "refine" in run:
        with open(os.path.join(ROOT, "rtl/sdd_ctx_refine.sv")) as handle:
            former = handle.read()
        former = miter.replace_once(former, REFINE_OLD, run["refine"], "sdd_ctx_refine.sv")
        former = former.replace("module sdd_ctx_refine (", f"module sdd_ctx_refine_{module} (", 1)
        with open(os.path.join(out, f"sdd_ctx_refine_{module}.sv"), "w") as handle:
            handle.write(former)
        files.append(f"sdd_ctx_refine_{module}.sv")
        decoder = miter.replace_once(decoder, REFINE_INSTANCE, f"  sdd_ctx_refine_{module} u_refine (",
                               "sdd_dict_ctrl.sv")
    if "at_y" in run:
        old, new = AT_Y_CHANGES[run["at_y"]]
        decoder = miter.replace_once(decoder, old, new, "sdd_dict_ctrl.sv")
    with open(os.path.join(out, f"sdd_dict_ctrl_{module}.sv"), "w") as handle:
        handle.write(decoder)
    files.append(f"sdd_dict_ctrl_{module}.sv")
    return files


def related(instance, name):
    same = f"gold.{instance}.{name} == mut.{instance}.{name}"
    condition = SAMPLED.get((instance, name))
    if condition:
        return f"(!gold.{instance}.{condition} || {same})"
    return same


ROW_FACTS = """
  // row requests come only from S_BITMAP_RUN, whose bitmaps are all
  // refinements in an aggregate segment and all generic ones otherwise
  check_assert u_rows_run (
    .clk(clk),
    .ok((gold.u_rows.state == 3'd0 || gold.u_rows.state == 3'd5) || gold.state == 6'd17)
  );
  check_assert u_rows_start (.clk(clk), .ok(!gold.rb_start || gold.state == 6'd17));
  check_assert u_aggregate_states (
    .clk(clk),
    .ok(gold.refagg || !(gold.state == 6'd5 || (gold.state >= 6'd9 && gold.state <= 6'd15)
                         || (gold.state >= 6'd19 && gold.state <= 6'd33)))
  );
  check_assert u_run_refine (.clk(clk), .ok(gold.state != 6'd17 || gold.bitmap_refine == gold.refagg));
  check_assert u_alloc_generic (
    .clk(clk),
    .ok(gold.refagg || (gold.state != 6'd7 && gold.state != 6'd8) || !gold.bitmap_refine)
  );
  check_assert u_instance_refine (
    .clk(clk),
    .ok((!(gold.state >= 6'd25 && gold.state <= 6'd28) && gold.state != 6'd30) || gold.bitmap_refine)
  );
"""

EXCHANGE = """
  // Exchange of refinement template 1: bit 7 of a context address below 256
  // flips in the mutant. mode is the template of the segment that owns the
  // context epoch, taken with each segment pulse to the context states.
  localparam logic EXCHANGE = 1'bEXCHANGE_VALUE;
  logic mode;
  always_ff @(posedge clk) begin
    if (gold.ctx_segment) begin
      mode <= gold.refagg && gold.ref_template;
    end
  end

  function automatic logic [11:0] exchanged(input logic [11:0] address, input logic swap);
    return (EXCHANGE && swap && address[11:8] == 4'd0) ? address ^ 12'h080 : address;
  endfunction

  function automatic logic [31:0] fresh(input logic [31:0] word, input logic [3:0] epoch);
    return (word[31:28] == epoch) ? word : {epoch, 28'd0};
  endfunction

  logic [3:0] epoch;
  logic       ready;
  assign epoch = gold.u_ctx.epoch;
  assign ready = gold.u_ctx.ready;

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  check_assert u_mode (
    .clk(clk),
    .ok(gold.state == 6'd0 || gold.state == 6'd1 || gold.state == 6'd38 || gold.ctx_segment
        || mode == (gold.refagg && gold.ref_template))
  );

  // every request reaches the mutant at the exchanged address
  check_assert u_request (
    .clk(clk),
    .ok(!gold.u_ctx.req_take || mut.u_ctx.req_addr == exchanged(gold.u_ctx.req_addr, mode))
  );

  // addresses in flight: equal but for bit 7, and exchanged while valid
  check_assert u_m_bits (.clk(clk), .ok(((gold.u_ctx.m_addr ^ mut.u_ctx.m_addr) & ~12'h080) == 12'd0));
  check_assert u_d_bits (.clk(clk), .ok(((gold.u_ctx.d_addr ^ mut.u_ctx.d_addr) & ~12'h080) == 12'd0));
  check_assert u_w_bits (.clk(clk), .ok(((gold.u_ctx.write_addr ^ mut.u_ctx.write_addr) & ~12'h080) == 12'd0));
  check_initial u_m_start (.clk(clk), .ok(gold.u_ctx.m_addr == mut.u_ctx.m_addr));
  check_initial u_d_start (.clk(clk), .ok(gold.u_ctx.d_addr == mut.u_ctx.d_addr));
  check_initial u_w_start (.clk(clk), .ok(gold.u_ctx.write_addr == mut.u_ctx.write_addr));
  check_initial u_h_start (.clk(clk), .ok(gold.u_ctx.history == mut.u_ctx.history));
  check_assert u_m_addr (
    .clk(clk),
    .ok(!gold.u_ctx.m_valid || mut.u_ctx.m_addr == exchanged(gold.u_ctx.m_addr, mode))
  );
  check_assert u_d_addr (
    .clk(clk),
    .ok(!gold.u_ctx.d_valid || mut.u_ctx.d_addr == exchanged(gold.u_ctx.d_addr, mode))
  );
  for (genvar i = 0; i < 3; i++) begin : g_history
    check_assert u_bits (
      .clk(clk),
      .ok(((gold.u_ctx.history[i] ^ mut.u_ctx.history[i]) & ~12'h080) == 12'd0)
    );
    check_assert u_addr (
      .clk(clk),
      .ok(!gold.u_ctx.history_valid[i]
          || mut.u_ctx.history[i] == exchanged(gold.u_ctx.history[i], mode))
    );
  end
  // a write still in flight after a segment pulse carries the old epoch
  check_assert u_w_addr (
    .clk(clk),
    .ok(!ready || !gold.u_ctx.write_valid || gold.u_ctx.written[0][31:28] != epoch
        || mut.u_ctx.write_addr == exchanged(gold.u_ctx.write_addr, mode))
  );
  check_assert u_w_epoch (
    .clk(clk),
    .ok(!ready || !gold.u_ctx.write_valid || gold.u_ctx.written[0][31:28] <= epoch)
  );
  check_assert u_flushed (
    .clk(clk),
    .ok(ready || (!gold.u_ctx.m_valid && !gold.u_ctx.d_valid))
  );

  // word model of context memory 0: the tracked word key and its partner
  logic [9:0] key;
  logic [9:0] pair;
  logic       swap;
  always_ff @(posedge clk) key <= key;
  assign pair = key ^ 10'h080;
  assign swap = EXCHANGE && mode && key[9:8] == 2'd0;

WORD_MODELS

  // a macro read returns the word at the edge, and the output holds until the next read
WORD_READS

  // reads of other words: related as every word is related to its exchanged
  // one (the invariants of key below, for every key)
  logic [3:0]  epoch_q;
  logic        ready_q;
  logic        mapped_q;
  logic [11:0] gold_read_word;
  assign gold_read_word = exchanged({2'b00, gold_a_op.a_word}, mode);
  always_ff @(posedge clk) begin
    epoch_q <= epoch;
    ready_q <= ready;
    mapped_q <= mut_a_op.a_word == gold_read_word[9:0];
  end
  check_assume u_read_pair (
    .clk(clk),
    .ok(!(started && ready_q && mapped_q && gold_a_port.clean_q && mut_a_port.clean_q
          && !gold_a_port.bist_q && !mut_a_port.bist_q && !gold_a_port.tracked_q)
        || fresh(gold.u_rctx0.macro_a_dout, epoch_q) == fresh(mut.u_rctx0.macro_a_dout, epoch_q))
  );
  check_assume u_bist_pair_a (
    .clk(clk),
    .ok(!(started && gold_a_port.clean_q && mut_a_port.clean_q && gold_a_port.bist_q
          && mut_a_port.bist_q && !gold_a_port.tracked_q && gold_a_port.word_q == mut_a_port.word_q)
        || gold.u_rctx0.macro_a_dout == mut.u_rctx0.macro_a_dout)
  );
  check_assume u_bist_pair_b (
    .clk(clk),
    .ok(!(started && gold_b_port.clean_q && mut_b_port.clean_q && gold_b_port.bist_q
          && mut_b_port.bist_q && !gold_b_port.tracked_q && gold_b_port.word_q == mut_b_port.word_q)
        || gold.u_rctx0.macro_b_dout == mut.u_rctx0.macro_b_dout)
  );

  // the two tracked words: epochs, the exchange, and the clearing sweep
  check_assert u_epoch_set (.clk(clk), .ok(!ready || epoch != 4'd0));
  check_assert u_tags (
    .clk(clk),
    .ok(!ready || (gold_a_op.key_word[31:28] <= epoch && gold_a_op.pair_word[31:28] <= epoch
                   && mut_a_op.key_word[31:28] <= epoch && mut_a_op.pair_word[31:28] <= epoch))
  );
  check_assert u_key (
    .clk(clk),
    .ok(!ready || fresh(gold_a_op.key_word, epoch)
                  == fresh(swap ? mut_a_op.pair_word : mut_a_op.key_word, epoch))
  );
  check_assert u_pair (
    .clk(clk),
    .ok(!ready || fresh(gold_a_op.pair_word, epoch)
                  == fresh(swap ? mut_a_op.key_word : mut_a_op.pair_word, epoch))
  );
  check_assert u_new_epoch (
    .clk(clk),
    .ok(!ready || !gold.u_ctx.write_valid || gold.u_ctx.written[0][31:28] == epoch
        || (gold_a_op.key_word[31:28] != epoch && gold_a_op.pair_word[31:28] != epoch
            && mut_a_op.key_word[31:28] != epoch && mut_a_op.pair_word[31:28] != epoch))
  );
  check_assert u_cleared (
    .clk(clk),
    .ok(!gold.u_ctx.clearing
        || ((key[8:0] >= gold.u_ctx.clear_count || (gold_a_op.key_word == 32'd0 && mut_a_op.key_word == 32'd0))
            && (pair[8:0] >= gold.u_ctx.clear_count
                || (gold_a_op.pair_word == 32'd0 && mut_a_op.pair_word == 32'd0))))
  );

  // no write of both ports to one word, and no write-through
  check_assert u_no_through (.clk(clk), .ok(!gold_a_op.write_through && !mut_a_op.write_through));
  check_assert u_one_writer_gold (
    .clk(clk), .ok(!(gold_a_op.a_write && gold_a_op.b_write && gold_a_op.a_word == gold_a_op.b_word))
  );
  check_assert u_one_writer_mut (
    .clk(clk), .ok(!(mut_a_op.a_write && mut_a_op.b_write && mut_a_op.a_word == mut_a_op.b_word))
  );

  // read data of the request in the m and d stages; a read that collided
  // with a write must be replaced by a newer word
  logic gold_m_collided;
  logic mut_m_collided;
  logic gold_d_collided;
  logic mut_d_collided;
  always_ff @(posedge clk) begin
    if (gold.u_ctx.req_take) begin
      gold_m_collided <= gold_a_op.a_collides;
      mut_m_collided <= mut_a_op.a_collides;
    end
    if (gold.u_ctx.m_move) begin
      gold_d_collided <= gold_m_collided;
      mut_d_collided <= mut_m_collided;
    end
  end
  check_assert u_m_history (
    .clk(clk),
    .ok(!gold.u_ctx.m_valid || (gold.u_ctx.history_valid[0] && gold.u_ctx.history[0] == gold.u_ctx.m_addr))
  );
  check_assert u_d_history (
    .clk(clk),
    .ok(!gold.u_ctx.d_valid
        || (gold.u_ctx.m_valid ? gold.u_ctx.history_valid[1] && gold.u_ctx.history[1] == gold.u_ctx.d_addr
                               : gold.u_ctx.history_valid[0] && gold.u_ctx.history[0] == gold.u_ctx.d_addr))
  );
  check_assert u_w_history (
    .clk(clk),
    .ok(!gold.u_ctx.write_valid || gold.u_ctx.history_valid == 3'd0
        || (gold.u_ctx.history_valid[0] && gold.u_ctx.history[0] == gold.u_ctx.write_addr)
        || (gold.u_ctx.history_valid[1] && gold.u_ctx.history[1] == gold.u_ctx.write_addr)
        || (gold.u_ctx.history_valid[2] && gold.u_ctx.history[2] == gold.u_ctx.write_addr))
  );
  check_assert u_w_flushed (
    .clk(clk),
    .ok(!gold.u_ctx.write_valid || gold.u_ctx.history_valid != 3'd0 || gold.u_rows.state != 3'd3)
  );
  check_assert u_flush_rows (.clk(clk), .ok(!gold.ctx_flush || gold.u_rows.state == 3'd0));
  check_assert u_m_collided (
    .clk(clk),
    .ok(!gold.u_ctx.m_valid || gold.u_ctx.m_addr[11:10] != 2'd0 || gold.u_ctx.m_hit != 3'd0
        || (!gold_m_collided && !mut_m_collided))
  );
  check_assert u_d_collided (
    .clk(clk),
    .ok(!gold.u_ctx.d_valid || gold.u_ctx.d_held || gold.u_ctx.d_addr[11:10] != 2'd0
        || gold.u_ctx.d_hit != 3'd0 || (!gold_d_collided && !mut_d_collided))
  );
  check_assert u_m_word (
    .clk(clk),
    .ok(!gold.u_ctx.m_valid || gold.u_ctx.m_addr[11:10] != 2'd0 || gold.u_ctx.m_hit != 3'd0
        || fresh(gold.u_rctx0.macro_a_dout, epoch) == fresh(mut.u_rctx0.macro_a_dout, epoch))
  );
  check_assert u_d_word (
    .clk(clk),
    .ok(!gold.u_ctx.d_valid || gold.u_ctx.d_held || gold.u_ctx.d_addr[11:10] != 2'd0
        || gold.u_ctx.d_hit != 3'd0
        || fresh(gold.u_rctx0.a_dout, epoch) == fresh(mut.u_rctx0.a_dout, epoch))
  );

  // MBIST. The wrapper registers every BIST input, so its BIST stage shows the
  // decoder's BIST port one cycle late. What sdd_mbist drives there is assumed:
  // quiesce while BIST_EN is near, a compare only with a read, and a read only
  // of a word that the run has written.
  logic key_bist = 1'b0;
  logic pair_bist = 1'b0;
  logic bist_read;
  assign bist_read = gold.u_rctx0.bist_en_q && (gold.u_rctx0.bist_a_men_q || gold.u_rctx0.bist_b_men_q)
                     && !gold.u_rctx0.bist_wen_q;
  always_ff @(posedge clk) begin
    key_bist <= gold.u_rctx0.bist_en_q
                && (key_bist || ((gold_a_op.a_write && gold_a_op.a_word == key)
                                 || (gold_a_op.b_write && gold_a_op.b_word == key)));
    pair_bist <= gold.u_rctx0.bist_en_q
                 && (pair_bist || ((gold_a_op.a_write && gold_a_op.a_word == pair)
                                   || (gold_a_op.b_write && gold_a_op.b_word == pair)));
  end
  check_assume u_bist_quiesce (
    .clk(clk),
    .ok(!(bist_en || gold.u_rctx0.bist_en_q || gold.u_rctx0.bist_en_qq) || quiesce)
  );
  check_assume u_bist_check (
    .clk(clk),
    .ok(!gold.u_rctx0.check_q
        || (bist_read && (gold.u_rctx0.port_q ? gold.u_rctx0.bist_b_men_q : gold.u_rctx0.bist_a_men_q)))
  );
  check_assume u_bist_key (.clk(clk), .ok(!(bist_read && gold.u_rctx0.bist_addr_q == key) || key_bist));
  check_assume u_bist_pair (.clk(clk), .ok(!(bist_read && gold.u_rctx0.bist_addr_q == pair) || pair_bist));
  check_assert u_key_same (.clk(clk), .ok(!key_bist || gold_a_op.key_word == mut_a_op.key_word));
  check_assert u_pair_same (.clk(clk), .ok(!pair_bist || gold_a_op.pair_word == mut_a_op.pair_word));
  check_assert u_check_read (
    .clk(clk),
    .ok(!gold.u_rctx0.check_qq || (gold.u_rctx0.port_qq ? gold.u_rctx0.macro_b_dout == mut.u_rctx0.macro_b_dout
                                                        : gold.u_rctx0.macro_a_dout == mut.u_rctx0.macro_a_dout))
  );
  check_assert u_check_data (
    .clk(clk),
    .ok(!gold.u_rctx0.check_qqq || (gold.u_rctx0.port_qqq ? gold.u_rctx0.b_dout == mut.u_rctx0.b_dout
                                                          : gold.u_rctx0.a_dout == mut.u_rctx0.a_dout))
  );
"""


AT_Y = """
  // at_y may differ only while the decoder is idle, and a new segment loads it
  check_initial u_at_y_start (.clk(clk), .ok(gold.at_y == mut.at_y));
  check_assert u_at_y (.clk(clk), .ok(gold.state == 6'd0 || gold.at_y == mut.at_y));
"""


def word_models():
    lines = []
    for copy in ("gold", "mut"):
        w = f"{copy}.u_rctx0"
        pins = {
            "bist_en": f"{w}.bist_en_q", "bist_a_men": f"{w}.bist_a_men_q",
            "bist_b_men": f"{w}.bist_b_men_q", "bist_wen": f"{w}.bist_wen_q",
            "bist_addr": f"{w}.bist_addr_q", "bist_wdata": f"{w}.bist_wdata_q",
            "a_men": f"{w}.macro_a_men", "a_wen": f"{w}.a_wen", "a_ren": f"{w}.a_ren",
            "a_addr": f"{w}.a_addr", "a_din": f"{w}.a_din",
            "b_men": f"{w}.macro_b_men", "b_wen": f"{w}.b_wen", "b_ren": f"{w}.b_ren",
            "b_addr": f"{w}.b_addr", "b_din": f"{w}.b_din",
        }
        outs = ["a_write", "a_read", "a_word", "b_write", "b_read", "b_word", "a_collides",
                "b_collides", "write_through", "key_word", "pair_word"]
        decl = {"a_word": "[9:0] ", "b_word": "[9:0] ", "key_word": "[31:0] ", "pair_word": "[31:0] "}
        for name in outs:
            lines.append(f"  logic {decl.get(name, '')}{copy}_{name};")
        connections = [".clk(clk)", ".key(key)", ".pair(pair)"]
        connections += [f".{p}({s})" for p, s in pins.items()]
        connections += [f".{n}({copy}_{n})" for n in outs]
        lines.append(f"  ctx_word_model {copy}_words (\n    " + ",\n    ".join(connections) + "\n  );")
    return "\n".join(lines)


def word_reads():
    lines = []
    for copy in ("gold", "mut"):
        for port in ("a", "b"):
            dout = f"{copy}.u_rctx0.macro_{port}_dout"
            lines.append(f"  ctx_read_port {copy}_{port}_port (\n"
                         f"    .clk(clk), .read({copy}_{port}_read), .collides({copy}_{port}_collides),\n"
                         f"    .bist({copy}.u_rctx0.bist_en_q), .word({copy}_{port}_word), .key(key), .pair(pair),\n"
                         f"    .key_word({copy}_key_word), .pair_word({copy}_pair_word), .dout({dout})\n"
                         f"  );")
    return "\n".join(lines)


def write_harness(name, out, registers):
    run = RUNS[name]
    word_model = "refine" in run
    exempt = EXCHANGED if word_model else ["at_y"]
    shared_macros = CONTEXT_WRAPPERS[1:] if word_model else CONTEXT_WRAPPERS
    lines, outputs = miter.miter_head("context_miter.py", name, "sdd_dict_ctrl_m" + name.split("_")[0])
    lines.append("\n  // outputs")
    for _, _, n in outputs:
        same = f"gold_{n} == mut_{n}"
        if n in OUTPUT_WHEN:
            same = f"!({OUTPUT_WHEN[n]}) || {same}"
        lines.append(f"  check_assert u_out_{n} (.clk(clk), .ok({same}));")

    lines.append("\n  // Shared blocks: outputs the same in both copies for as long as the inputs")
    lines.append("  // have been. An input that a block samples only under a condition is")
    lines.append("  // compared only then. Only the row buffer of the frozen copy is kept.")
    for instance, path in SHARED:
        ins = [n for d, _, n in miter.ports(path) if d == "input"]
        same_in = " && ".join(related(instance, n) for n in ins)
        lines.append(f"  logic history_{instance} = 1'b1;")
        lines.append(f"  logic inputs_{instance};")
        lines.append(f"  assign inputs_{instance} = {same_in};")
        lines.append(f"  always_ff @(posedge clk) history_{instance} <= history_{instance} && inputs_{instance};")
        lines.append(f"  check_assert u_inputs_{instance} (.clk(clk), .ok(history_{instance} && inputs_{instance}));")
        for name, cone in miter.comb_inputs(path, out).items():
            same_cone = " && ".join(f"gold.{instance}.{n} == mut.{instance}.{n}" for n in cone) or "1'b1"
            lines.append(f"  check_assume u_{instance}_{name} (\n    .clk(clk),\n"
                         f"    .ok(!(history_{instance} && {same_cone})\n"
                         f"        || gold.{instance}.{name} == mut.{instance}.{name})\n  );")

    lines.append("\n  // SRAM macros of the context memories, shared: with MEN low a macro")
    lines.append("  // ignores its other functional pins")
    for instance in shared_macros:
        for port in ("a", "b"):
            gold = f"gold.{instance}"
            mut = f"mut.{instance}"
            pins = ", ".join(f"{{copy}}.{port}_{p}" for p in ("wen", "ren", "addr", "din", "bm"))
            lines.append(f"  check_assert u_men_{port}_{instance} (.clk(clk), "
                         f".ok({gold}.macro_{port}_men == {mut}.macro_{port}_men));")
            lines.append(f"  check_assert u_pins_{port}_{instance} (.clk(clk), .ok(!{gold}.macro_{port}_men "
                         f"|| {{{pins.format(copy=gold)}}} == {{{pins.format(copy=mut)}}}));")

    lines.append("\n  // registers outside the shared blocks")
    count = 0
    for register in registers:
        if register in exempt:
            continue
        lines.append(f"  check_equal u_same_{count} (.clk(clk), .same(gold.{register} == mut.{register}));")
        count += 1
    if word_model:
        lines.append("  check_equal u_same_dout (.clk(clk), .same(gold.mem_a_dout[3:1] == mut.mem_a_dout[3:1]));")
        lines.append("  check_assert u_px_data (.clk(clk), .ok(!gold.px_valid || gold.px_data == mut.px_data));")

    lines.append("\n  // decoder states that are never entered, and a clean start of each segment")
    lines.append("  check_assert u_state_known (.clk(clk), .ok(gold.state != 6'd6 && gold.state != 6'd16 "
                 "&& gold.state <= 6'd38));")
    lines.append("  check_assert u_idle_clean (.clk(clk), .ok(gold.state > 6'd1 || (!gold.begun && !gold.integer_wait)));")
    lines.append(ROW_FACTS)
    if word_model:
        text = EXCHANGE.replace("EXCHANGE_VALUE", "1" if run["exchange"] else "0")
        text = text.replace("WORD_MODELS", word_models()).replace("WORD_READS", word_reads())
        lines.append(text.replace("gold_a_op.", "gold_").replace("mut_a_op.", "mut_"))
    else:
        lines.append(AT_Y)
    lines.append("endmodule")
    with open(os.path.join(out, "dict_miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return count


def cuts(shared_macros):
    commands = []
    for instance, path in SHARED:
        keep = [n for d, _, n in miter.ports(path) if d == "input"]
        if instance == "u_int":
            keep.append("req_addr")  # its bit 11 marks the integer contexts
        copies = ("mut",) if instance == "u_rows" else ("gold", "mut")
        for copy in copies:
            kept = " ".join(f"w:{copy}.{instance}.{n} %d" for n in keep)
            commands.append(f"cutpoint w:{copy}.{instance}.* {kept}")
    # the row buffer's gated-clock lines carry data only
    commands.append("cutpoint w:gold.u_rows.g_*")
    commands.append("cd dict_miter")
    for instance in shared_macros:
        commands.append(f"delete mut.{instance}.u_mem")
        for port in ("a", "b"):
            commands.append(f"connect -set mut.{instance}.macro_{port}_dout gold.{instance}.macro_{port}_dout")
    commands.append("cd ..")
    return commands


def write_sby(name, out, variants, depth):
    shared_macros = CONTEXT_WRAPPERS[1:] if "refine" in RUNS[name] else CONTEXT_WRAPPERS
    harness = [os.path.join(out, v) for v in variants]
    harness += [os.path.join(HERE, "ctx_word_model.sv"), os.path.join(out, "dict_miter.sv")]
    return miter.write_sby(os.path.join(out, f"mutant_{name}.sby"), "dict_miter", depth, harness,
                           "\n".join(cuts(shared_macros) + ["cutpoint -blackbox"]))


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(RUNS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args(argv)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    variants = write_variants(args.mutant, out)
    registers, words, missing = miter.list_registers(out, [i for i, _ in SHARED])
    if missing or words:
        sys.exit("the decoder has state bits without a register name, or memories")
    count = write_harness(args.mutant, out, registers)
    path = write_sby(args.mutant, out, variants, args.depth)
    print(f"mutant {args.mutant}: {count} registers compared; {path}")


if __name__ == "__main__":
    main()
