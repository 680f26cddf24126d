// Packet and segment parser
//
// A packet state machine splits the byte stream into NOP, SEGMENT, FETCH and
// CONFIG packets and feeds SEGMENT payloads to a segment state machine, which
// reads each T.88 segment header, skips other segment types by their length,
// checks a symbol dictionary's data header and then streams its code bytes to
// the decoder. A table of the stored dictionaries answers both the referred-to
// segments of a new dictionary and FETCH requests through one comparator, whose
// result is registered every cycle. A fetch of the dictionary still being
// decoded waits in its own state while later packets go on, so that the rest of
// that segment can still arrive.
module sdd_parser
  import sdd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // bytes from the input port
  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  output logic              byte_ready,
  input  logic              overflow,

  // decoder
  output logic              dec_start,
  output logic              dec_refagg,
  output logic [1:0]        dec_template,
  output logic              dec_rtemplate,
  output logic signed [7:0] dec_at_x,
  output logic signed [7:0] dec_at_y,
  output logic signed [7:0] dec_rat_x1,
  output logic signed [7:0] dec_rat_y1,
  output logic signed [7:0] dec_rat_x2,
  output logic signed [7:0] dec_rat_y2,
  output logic [11:0]       dec_num_new,
  output logic [11:0]       dec_num_ex,
  output logic [9:0]        dec_in_first0,
  output logic [9:0]        dec_in_first1,
  output logic [9:0]        dec_in_first2,
  output logic [9:0]        dec_in_first3,
  output logic [11:0]       dec_in_count0,
  output logic [11:0]       dec_in_count1,
  output logic [11:0]       dec_in_count2,
  output logic [11:0]       dec_in_count3,
  output logic [11:0]       dec_in_total,
  output logic              cb_valid,
  input  logic              cb_ready,
  output logic [7:0]        cb_data,
  output logic              cb_end,
  output logic              dec_abort,
  input  logic              dec_done,
  input  logic              dec_ok,
  input  logic              dec_full,
  input  logic [9:0]        dec_first_entry,
  input  logic [11:0]       dec_export_count,
  input  logic              dec_busy,

  // store
  output logic              freq_valid,
  output logic [3:0]        freq_code,
  output logic [9:0]        freq_entry,
  input  logic              freq_ready,
  input  logic              fetch_busy,
  output logic              fetch_pending,
  output logic              store_clear,

  // MBIST
  input  logic              quiesce,
  input  logic              mbist_clear,

  // status
  output logic              parse_busy,
  output logic              stat_error,
  output logic              stat_full
);

  typedef enum logic [2:0] {
    P_TYPE,
    P_SEG_LEN,
    P_SEG_DATA,
    P_FETCH,
    P_CFG_ADDR,
    P_CFG_VALUE
  } packet_state_t;

  typedef enum logic [4:0] {
    S_NUM,
    S_FLAGS,
    S_REF,
    S_REF_LONG,
    S_RETAIN,
    S_REF_NUM,
    S_PAGE,
    S_LENGTH,
    S_SKIP,
    S_DFLAGS,
    S_DAT,
    S_DRAT,
    S_DEX,
    S_DNEW,
    S_DREST,
    S_CHECK,
    S_DATA,
    S_DEAD
  } segment_state_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_RESOLVE,
    F_WAIT
  } fetch_state_t;

  packet_state_t  packet_state;
  segment_state_t seg_state;
  fetch_state_t   fetch_state;

  logic take;
  logic seg_take;
  logic seg_ready;
  logic clear_pending;
  logic clear_after_dict;

  // ---------------------------------------------------------------------------
  // dictionary table

  logic [31:0] table_num   [DICT_SLOTS];
  logic [9:0]  table_first [DICT_SLOTS];
  logic [11:0] table_count [DICT_SLOTS];
  logic [4:0]  dict_count;
  logic [10:0] entries_used;

  logic        table_insert;
  logic        table_clear;

  // one comparator for fetch keys and referred-to segment numbers
  logic                  fetch_key_select;
  logic [31:0]           fetch_key;
  logic [15:0]           fetch_index;
  logic [31:0]           field;
  logic [31:0]           lookup_key;
  logic [DICT_SLOTS-1:0] lookup_match;
  logic                  lookup_hit;
  logic [3:0]            lookup_slot;
  logic                  lookup_live;
  logic                  seg_live;
  logic [31:0]           seg_num;
  logic                  seg_duplicate;

  logic                  found_hit;
  logic [3:0]            found_slot;
  logic                  found_live;
  logic [9:0]            found_first;
  logic [11:0]           found_count;

  assign lookup_key = fetch_key_select ? fetch_key : field;

  for (genvar i = 0; i < DICT_SLOTS; i++) begin : g_match
    assign lookup_match[i] = (5'(i) < dict_count) && (table_num[i] == lookup_key);
  end

  always_comb begin
    lookup_hit = 1'b0;
    lookup_slot = '0;
    for (int i = DICT_SLOTS - 1; i >= 0; i--) begin
      if (lookup_match[i]) begin
        lookup_hit = 1'b1;
        lookup_slot = 4'(i);
      end
    end
  end

  assign lookup_live = seg_live && (seg_num == lookup_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_hit <= 1'b0;
      found_slot <= '0;
      found_live <= 1'b0;
    end else begin
      found_hit <= lookup_hit;
      found_slot <= lookup_slot;
      found_live <= lookup_live;
    end
  end

  assign found_first = table_first[found_slot];
  assign found_count = table_count[found_slot];

  // table contents, one gate a slot
  for (genvar i = 0; i < DICT_SLOTS; i++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [31:0] number;
    logic [9:0]  first;
    logic [11:0] count;

    assign slot_load = table_insert && (dict_count[3:0] == 4'(i));

    sdd_clock_gate u_cg_slot (
      .clk(clk),
      .enable(slot_load),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        number <= seg_num;
        first <= dec_first_entry;
        count <= dec_export_count;
      end
    end

    assign table_num[i] = number;
    assign table_first[i] = first;
    assign table_count[i] = count;
  end

  // ---------------------------------------------------------------------------
  // byte acceptance

  always_comb begin
    if (quiesce) begin
      byte_ready = 1'b1;
    end else if (fetch_state == F_RESOLVE) begin
      byte_ready = 1'b0;
    end else begin
      case (packet_state)
        P_SEG_DATA: byte_ready = seg_ready;
        P_FETCH: byte_ready = (fetch_state == F_IDLE);
        default: byte_ready = 1'b1;
      endcase
    end
  end

  assign take = byte_valid && byte_ready && !quiesce;
  assign seg_take = take && (packet_state == P_SEG_DATA);

  // ---------------------------------------------------------------------------
  // packet framing

  logic [7:0] packet_left;
  logic [2:0] fetch_bytes;
  logic       config_address_ok;
  logic       config_act;
  logic       resync;
  logic       clear_error;
  logic       clear_full;
  logic       packet_error;
  logic       fetch_received;

  assign config_act = take && (packet_state == P_CFG_VALUE) && config_address_ok;
  assign resync = config_act && byte_data[2];
  assign clear_error = config_act && byte_data[1];
  assign clear_full = config_act && byte_data[3];
  assign fetch_received = take && (packet_state == P_FETCH) && (fetch_bytes == 3'd5);

  always_comb begin
    packet_error = 1'b0;
    if (take && (packet_state == P_TYPE) && (byte_data > PKT_CONFIG)) begin
      packet_error = 1'b1;
    end
    if (take && (packet_state == P_CFG_VALUE) && !config_address_ok) begin
      packet_error = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= P_TYPE;
      fetch_bytes <= '0;
      config_address_ok <= 1'b0;
    end else if (quiesce) begin
      packet_state <= P_TYPE;
      fetch_bytes <= '0;
    end else if (take) begin
      case (packet_state)
        P_TYPE: begin
          fetch_bytes <= '0;
          case (byte_data)
            PKT_SEGMENT: packet_state <= P_SEG_LEN;
            PKT_FETCH: packet_state <= P_FETCH;
            PKT_CONFIG: packet_state <= P_CFG_ADDR;
            default: packet_state <= P_TYPE;
          endcase
        end
        P_SEG_LEN: begin
          packet_state <= P_SEG_DATA;
        end
        P_SEG_DATA: begin
          if (packet_left == 8'd0) begin
            packet_state <= P_TYPE;
          end
        end
        P_FETCH: begin
          fetch_bytes <= fetch_bytes + 1'b1;
          if (fetch_bytes == 3'd5) begin
            packet_state <= P_TYPE;
          end
        end
        P_CFG_ADDR: begin
          config_address_ok <= (byte_data == 8'h00);
          packet_state <= P_CFG_VALUE;
        end
        default: begin
          packet_state <= P_TYPE;
        end
      endcase
    end
  end

  // payload byte count
  logic packet_left_load;
  logic packet_left_clk;

  assign packet_left_load = take && ((packet_state == P_SEG_LEN) || (packet_state == P_SEG_DATA));

  sdd_clock_gate u_cg_packet_left (
    .clk(clk),
    .enable(packet_left_load),
    .scan_en(scan_en),
    .gclk(packet_left_clk)
  );

  always_ff @(posedge packet_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_left <= '0;
    end else if (packet_left_load) begin
      packet_left <= (packet_state == P_SEG_LEN) ? byte_data : packet_left - 1'b1;
    end
  end

  // fetch key and index
  logic fetch_key_load;
  logic fetch_index_load;
  logic fetch_key_clk;
  logic fetch_index_clk;

  assign fetch_key_load = take && (packet_state == P_FETCH) && !fetch_bytes[2];
  assign fetch_index_load = take && (packet_state == P_FETCH) && fetch_bytes[2];

  sdd_clock_gate u_cg_fetch_key (
    .clk(clk),
    .enable(fetch_key_load),
    .scan_en(scan_en),
    .gclk(fetch_key_clk)
  );

  sdd_clock_gate u_cg_fetch_index (
    .clk(clk),
    .enable(fetch_index_load),
    .scan_en(scan_en),
    .gclk(fetch_index_clk)
  );

  always_ff @(posedge fetch_key_clk) begin
    if (fetch_key_load) begin
      fetch_key <= {fetch_key[23:0], byte_data};
    end
  end

  always_ff @(posedge fetch_index_clk) begin
    if (fetch_index_load) begin
      fetch_index <= {fetch_index[7:0], byte_data};
    end
  end

  // ---------------------------------------------------------------------------
  // fetch resolution

  logic       fetch_waited;
  logic       fetch_behind_clear;
  logic       fetch_behind_drop;
  logic       fetch_hit;
  logic       fetch_live;
  logic       freq_issue;
  logic [3:0] resolved_code;
  logic       freq_accepted;

  assign fetch_key_select = (fetch_state != F_IDLE) || ((packet_state == P_FETCH) && fetch_bytes[2]);
  // A fetch that arrives behind a waiting CLEAR_STORE sees the store as already
  // empty, and one that names the dictionary the clear waits for gets code 4 at
  // once, because the clear drops that dictionary. A fetch of a dictionary whose
  // segment header ends after the clear waits for it as usual, and the clear
  // acts meanwhile. The clear is noted at the fetch's last byte, so a fetch that
  // was already waiting when it came is answered from the table. A fetch that
  // waited on a duplicate gets code 4 although its number is stored.
  assign fetch_hit = found_hit && !fetch_behind_clear && !(fetch_waited && seg_duplicate);
  assign fetch_live = found_live && !fetch_behind_drop;
  assign freq_issue = (fetch_state == F_RESOLVE) && !fetch_live && (!freq_valid || freq_ready);
  assign fetch_pending = (fetch_state != F_IDLE) || freq_valid;

  always_comb begin
    if (!fetch_hit) begin
      resolved_code = (fetch_waited || found_live) ? RESP_REJECTED : RESP_NO_DICT;
    end else if (fetch_index < {4'd0, found_count}) begin
      resolved_code = RESP_OK;
    end else begin
      resolved_code = RESP_RANGE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      fetch_waited <= 1'b0;
      fetch_behind_clear <= 1'b0;
      fetch_behind_drop <= 1'b0;
      freq_valid <= 1'b0;
      freq_accepted <= 1'b0;
    end else if (quiesce) begin
      fetch_state <= F_IDLE;
      fetch_waited <= 1'b0;
      fetch_behind_clear <= 1'b0;
      fetch_behind_drop <= 1'b0;
      freq_valid <= 1'b0;
      freq_accepted <= 1'b0;
    end else begin
      freq_accepted <= freq_valid && freq_ready;
      if (freq_valid && freq_ready) begin
        freq_valid <= 1'b0;
      end
      case (fetch_state)
        F_IDLE: begin
          fetch_waited <= 1'b0;
          if (fetch_received) begin
            fetch_state <= F_RESOLVE;
            fetch_behind_clear <= clear_pending || clear_after_dict;
            fetch_behind_drop <= clear_after_dict;
          end
        end
        F_RESOLVE: begin
          // keeps code 4 for a fetch of a dropped dictionary while the store holds it back
          if (found_live) begin
            fetch_waited <= 1'b1;
          end
          if (fetch_live) begin
            fetch_state <= F_WAIT;
            fetch_waited <= 1'b1;
          end else if (freq_issue) begin
            fetch_state <= F_IDLE;
            freq_valid <= 1'b1;
          end
        end
        default: begin
          if (!clear_pending) begin
            fetch_behind_clear <= 1'b0;
          end
          if (!fetch_live) begin
            fetch_state <= F_RESOLVE;
          end
        end
      endcase
    end
  end

  // fetch response
  logic response_load;
  logic response_clk;

  assign response_load = freq_issue && !quiesce;

  sdd_clock_gate u_cg_response (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_code <= '0;
      freq_entry <= '0;
    end else if (response_load) begin
      freq_code <= resolved_code;
      freq_entry <= found_first + fetch_index[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // segment stream

  logic [31:0] remaining;
  logic [1:0]  field_left;
  logic        field_first;
  logic        field_last;
  logic [31:0] field_value;
  logic        is_dict;
  logic        page_long;
  logic [2:0]  ref_index;
  logic        ref_over;
  logic        ref_missing;
  logic        cleared_in_header;
  logic        number_tag_valid;
  logic        number_found_valid;
  logic        header_reject;
  logic [4:0]  rest_left;
  logic [1:0]  ref_size_left;
  logic        ref_tag_valid;
  logic [1:0]  ref_tag_index;
  logic        ref_found_valid;
  logic [1:0]  ref_found_index;
  logic [13:0] in_total;
  logic [12:0] num_ex;
  logic [12:0] num_new;
  logic        dec_outstanding;
  logic        cb_full;
  logic        quiesce_seen;

  assign field_last = (field_left == 2'd0);
  assign field_value = field_first ? {24'd0, byte_data} : {field[23:0], byte_data};
  assign ref_size_left = (seg_num <= 32'd256) ? 2'd0 : (seg_num <= 32'd65536) ? 2'd1 : 2'd3;

  // dictionary header checks
  logic        flags_reject;
  logic        at_reject;
  logic        rat_reject;
  logic        check_ready;
  logic        check_full;
  logic        check_error;
  logic        check_reject;
  logic [14:0] symbols_in_new;
  logic [14:0] entries_needed;
  logic        data_header_state;
  logic        data_truncated;
  logic        live_state;

  assign flags_reject = field_value[0] || (field_value[11:10] == 2'd0) || field_value[8];
  assign at_reject = ($signed(byte_data) < -8'sd2) || ($signed(byte_data) > 8'sd0)
                     || ((byte_data == 8'd0) && !field[7]);
  assign rat_reject = ($signed(field[15:8]) < -8'sd1) || ($signed(field[15:8]) > 8'sd0)
                      || ((field[15:8] == 8'd0) && !field[23])
                      || ($signed(byte_data) < -8'sd1) || ($signed(byte_data) > 8'sd1)
                      || ($signed(field[7:0]) < -8'sd1) || ($signed(field[7:0]) > 8'sd1);

  assign symbols_in_new = {1'b0, in_total} + {2'd0, num_new};
  assign entries_needed = {2'd0, num_ex} + {2'd0, num_new} + {4'd0, entries_used};
  assign check_ready = !clear_pending && !dec_busy && !dec_outstanding && !ref_tag_valid && !ref_found_valid;
  assign check_full = (entries_needed > 15'(INDEX_ENTRIES)) || (dict_count == 5'(DICT_SLOTS));
  assign check_error = header_reject || ref_over || ref_missing || (cleared_in_header && (ref_index != 3'd0))
                       || seg_duplicate || (symbols_in_new > 15'(MAX_SYMBOLS));
  assign check_reject = check_error || check_full;

  assign data_header_state = (seg_state == S_DFLAGS) || (seg_state == S_DAT) || (seg_state == S_DRAT)
                             || (seg_state == S_DEX) || (seg_state == S_DNEW) || (seg_state == S_DREST);
  assign data_truncated = data_header_state && (remaining == 32'd0) && !quiesce;
  assign cb_full = cb_valid && !cb_ready;

  always_comb begin
    case (seg_state)
      S_CHECK: seg_ready = 1'b0;
      S_DATA: seg_ready = (remaining != 32'd0) && !cb_full;
      S_SKIP: seg_ready = (remaining != 32'd0);
      S_DFLAGS, S_DAT, S_DRAT, S_DEX, S_DNEW, S_DREST: seg_ready = (remaining != 32'd0);
      default: seg_ready = 1'b1;
    endcase
  end

  // The dictionary in progress can be named by a fetch once its referred-to segments are read.
  // A duplicate number waits for the end of the segment header, and until then the stored
  // dictionary answers.
  always_comb begin
    case (seg_state)
      S_PAGE, S_LENGTH: live_state = !seg_duplicate;
      S_DFLAGS, S_DAT, S_DRAT, S_DEX, S_DNEW, S_DREST, S_CHECK, S_DATA: live_state = 1'b1;
      default: live_state = 1'b0;
    endcase
  end

  assign seg_live = is_dict && live_state;

  logic seg_error;
  logic seg_full_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_state <= S_NUM;
      field_left <= 2'd3;
      field_first <= 1'b1;
      is_dict <= 1'b0;
      page_long <= 1'b0;
      ref_index <= '0;
      ref_over <= 1'b0;
      ref_tag_valid <= 1'b0;
      ref_tag_index <= '0;
      header_reject <= 1'b0;
      seg_error <= 1'b0;
      seg_full_error <= 1'b0;
      dec_start <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      seg_error <= 1'b0;
      seg_full_error <= 1'b0;
      dec_start <= 1'b0;
      ref_tag_valid <= 1'b0;
      if (cb_valid && cb_ready) begin
        cb_valid <= 1'b0;
      end

      if (quiesce || resync) begin
        seg_state <= S_NUM;
        field_left <= 2'd3;
        field_first <= 1'b1;
        cb_valid <= 1'b0;
      end else begin
        if (seg_take && (seg_state != S_RETAIN) && (seg_state != S_SKIP) && (seg_state != S_DATA)
            && (seg_state != S_DEAD)) begin
          field_left <= field_left - 1'b1;
          field_first <= 1'b0;
        end

        case (seg_state)
          S_NUM: begin
            if (seg_take && field_last) begin
              seg_state <= S_FLAGS;
              field_left <= 2'd0;
              field_first <= 1'b1;
              ref_index <= '0;
              ref_over <= 1'b0;
              header_reject <= 1'b0;
            end
          end

          S_FLAGS: begin
            if (seg_take) begin
              is_dict <= (byte_data[5:0] == 6'd0);
              page_long <= byte_data[6];
              seg_state <= S_REF;
              field_left <= 2'd0;
              field_first <= 1'b1;
            end
          end

          S_REF: begin
            if (seg_take) begin
              field_first <= 1'b0;
              if (byte_data[7:5] == 3'd7) begin
                seg_state <= S_REF_LONG;
                field_left <= 2'd2;
              end else if ((byte_data[7:5] == 3'd5) || (byte_data[7:5] == 3'd6)) begin
                seg_state <= S_DEAD;
                seg_error <= 1'b1;
              end else if (byte_data[7:5] == 3'd0) begin
                seg_state <= S_PAGE;
                field_left <= page_long ? 2'd3 : 2'd0;
                field_first <= 1'b1;
              end else begin
                seg_state <= S_REF_NUM;
                field_left <= ref_size_left;
                field_first <= 1'b1;
              end
            end
          end

          S_REF_LONG: begin
            if (seg_take && field_last) begin
              seg_state <= S_RETAIN;
              ref_over <= (field_value[28:0] > 29'd4);
            end
          end

          S_RETAIN: begin
            if (seg_take) begin
              if (remaining == 32'd0) begin
                field_first <= 1'b1;
                if (field[28:0] == 29'd0) begin
                  seg_state <= S_PAGE;
                  field_left <= page_long ? 2'd3 : 2'd0;
                end else begin
                  seg_state <= S_REF_NUM;
                  field_left <= ref_size_left;
                end
              end
            end
          end

          S_REF_NUM: begin
            if (seg_take && field_last) begin
              field_first <= 1'b1;
              ref_tag_valid <= is_dict && (ref_index < 3'd4);
              ref_tag_index <= ref_index[1:0];
              if (ref_index < 3'd4) begin
                ref_index <= ref_index + 1'b1;
              end
              if (remaining == 32'd1) begin
                seg_state <= S_PAGE;
                field_left <= page_long ? 2'd3 : 2'd0;
              end else begin
                field_left <= ref_size_left;
              end
            end
          end

          S_PAGE: begin
            if (seg_take && field_last) begin
              seg_state <= S_LENGTH;
              field_left <= 2'd3;
              field_first <= 1'b1;
            end
          end

          S_LENGTH: begin
            if (seg_take && field_last) begin
              field_first <= 1'b1;
              if (field_value == 32'hFFFF_FFFF) begin
                seg_state <= S_DEAD;
                seg_error <= 1'b1;
              end else if (is_dict) begin
                seg_state <= S_DFLAGS;
                field_left <= 2'd1;
              end else begin
                seg_state <= S_SKIP;
              end
            end
          end

          S_SKIP: begin
            if (remaining == 32'd0) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
            end
          end

          S_DFLAGS: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && field_last) begin
              field_first <= 1'b1;
              field_left <= 2'd1;
              if (flags_reject) begin
                seg_state <= S_DREST;
                header_reject <= 1'b1;
              end else begin
                seg_state <= S_DAT;
              end
            end
          end

          S_DAT: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && field_last) begin
              field_first <= 1'b1;
              field_left <= 2'd3;
              if (at_reject) begin
                header_reject <= 1'b1;
              end
              if (dec_refagg && !dec_rtemplate) begin
                seg_state <= S_DRAT;
              end else begin
                seg_state <= S_DEX;
              end
            end
          end

          S_DRAT: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && field_last) begin
              field_first <= 1'b1;
              field_left <= 2'd3;
              if (rat_reject) begin
                header_reject <= 1'b1;
              end
              seg_state <= S_DEX;
            end
          end

          S_DEX: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && field_last) begin
              field_first <= 1'b1;
              field_left <= 2'd3;
              seg_state <= S_DNEW;
            end
          end

          S_DNEW: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && field_last) begin
              field_first <= 1'b1;
              seg_state <= S_CHECK;
            end
          end

          S_DREST: begin
            if (data_truncated) begin
              seg_state <= S_NUM;
              field_left <= 2'd3;
              field_first <= 1'b1;
              seg_error <= 1'b1;
            end else if (seg_take && (rest_left == 5'd0)) begin
              field_first <= 1'b1;
              seg_state <= S_CHECK;
            end
          end

          // the first failing check decides, and only the last one sets stat_full
          S_CHECK: begin
            if (check_ready) begin
              if (check_reject) begin
                seg_state <= S_SKIP;
                seg_error <= 1'b1;
                seg_full_error <= !check_error;
              end else begin
                seg_state <= S_DATA;
                dec_start <= 1'b1;
              end
            end
          end

          S_DATA: begin
            if (seg_take) begin
              cb_valid <= 1'b1;
            end
            if (dec_done) begin
              seg_state <= S_SKIP;
              cb_valid <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Bytes left in the segment or in a list of the header. Every load is on a taken segment
  // byte, so the gate opens on seg_take and the header states that hold it reload their value.
  logic remaining_clk;

  sdd_clock_gate u_cg_remaining (
    .clk(clk),
    .enable(seg_take),
    .scan_en(scan_en),
    .gclk(remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (seg_take) begin
      case (seg_state)
        S_REF: begin
          if ((byte_data[7:5] != 3'd0) && (byte_data[7:5] < 3'd5)) begin
            remaining <= {29'd0, byte_data[7:5]};
          end
        end
        S_REF_LONG: begin
          // Retention bits, one for this segment and one per referred-to
          // segment, take count / 8 + 1 bytes. The count is loaded without
          // the + 1, which stays off the byte path, and S_RETAIN ends on
          // the byte taken at zero.
          if (field_last) begin
            remaining <= {6'd0, field_value[28:3]};
          end
        end
        S_RETAIN: begin
          remaining <= (remaining == 32'd0) ? {3'd0, field[28:0]} : remaining - 1'b1;
        end
        S_REF_NUM: begin
          if (field_last) begin
            remaining <= remaining - 1'b1;
          end
        end
        S_LENGTH: begin
          if (field_last) begin
            remaining <= field_value;
          end
        end
        S_SKIP, S_DATA, S_DFLAGS, S_DAT, S_DRAT, S_DEX, S_DNEW, S_DREST: begin
          remaining <= remaining - 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // field accumulator and code byte register
  logic field_load;
  logic field_clk;
  logic code_byte_clk;

  assign field_load = seg_take && (seg_state != S_RETAIN);

  sdd_clock_gate u_cg_field (
    .clk(clk),
    .enable(field_load),
    .scan_en(scan_en),
    .gclk(field_clk)
  );

  sdd_clock_gate u_cg_code_byte (
    .clk(clk),
    .enable(seg_take),
    .scan_en(scan_en),
    .gclk(code_byte_clk)
  );

  always_ff @(posedge field_clk) begin
    if (field_load) begin
      field <= (seg_state == S_REF) ? {27'd0, byte_data[4:0]} : field_value;
    end
  end

  always_ff @(posedge code_byte_clk) begin
    if (seg_take) begin
      cb_data <= byte_data;
    end
  end

  assign cb_end = (seg_state == S_DATA) && (remaining == 32'd0) && !cb_valid;

  // segment and dictionary header fields, a gate for each field of 8 bits or more
  logic field_done;
  logic seg_num_load;
  logic at_load;
  logic rat_load;
  logic num_ex_load;
  logic num_new_load;
  logic seg_num_clk;
  logic at_clk;
  logic rat_clk;
  logic num_ex_clk;
  logic num_new_clk;

  assign field_done = seg_take && field_last;
  assign seg_num_load = field_done && (seg_state == S_NUM);
  assign at_load = field_done && (seg_state == S_DAT);
  assign rat_load = field_done && (seg_state == S_DRAT);
  assign num_ex_load = field_done && (seg_state == S_DEX);
  assign num_new_load = field_done && (seg_state == S_DNEW);

  sdd_clock_gate u_cg_seg_num (
    .clk(clk),
    .enable(seg_num_load),
    .scan_en(scan_en),
    .gclk(seg_num_clk)
  );

  sdd_clock_gate u_cg_at (
    .clk(clk),
    .enable(at_load),
    .scan_en(scan_en),
    .gclk(at_clk)
  );

  sdd_clock_gate u_cg_rat (
    .clk(clk),
    .enable(rat_load),
    .scan_en(scan_en),
    .gclk(rat_clk)
  );

  sdd_clock_gate u_cg_num_ex (
    .clk(clk),
    .enable(num_ex_load),
    .scan_en(scan_en),
    .gclk(num_ex_clk)
  );

  sdd_clock_gate u_cg_num_new (
    .clk(clk),
    .enable(num_new_load),
    .scan_en(scan_en),
    .gclk(num_new_clk)
  );

  always_ff @(posedge seg_num_clk) begin
    if (seg_num_load) begin
      seg_num <= field_value;
    end
  end

  always_ff @(posedge clk) begin
    if (field_done && (seg_state == S_DFLAGS)) begin
      dec_refagg <= field_value[1];
      dec_template <= field_value[11:10];
      dec_rtemplate <= field_value[12];
    end
  end

  // Rejected flags leave the AT fields unchecked, but the data header still ends where T.88
  // puts it (no AT bytes with SDHUFF, eight with SDTEMPLATE 0), because the checks act there.
  logic [4:0] rest_at;
  logic [4:0] rest_rat;

  assign rest_at = field_value[0] ? 5'd0 : (field_value[11:10] == 2'd0) ? 5'd8 : 5'd2;
  assign rest_rat = (field_value[1] && !field_value[12]) ? 5'd4 : 5'd0;

  always_ff @(posedge clk) begin
    if (field_done && (seg_state == S_DFLAGS)) begin
      rest_left <= rest_at + rest_rat + 5'd7;
    end else if (seg_take && (seg_state == S_DREST)) begin
      rest_left <= rest_left - 1'b1;
    end
  end

  always_ff @(posedge at_clk) begin
    if (at_load) begin
      dec_at_x <= field[7:0];
      dec_at_y <= byte_data;
    end
  end

  always_ff @(posedge rat_clk) begin
    if (rat_load) begin
      dec_rat_x1 <= field[23:16];
      dec_rat_y1 <= field[15:8];
      dec_rat_x2 <= field[7:0];
      dec_rat_y2 <= byte_data;
    end
  end

  always_ff @(posedge num_ex_clk) begin
    if (num_ex_load) begin
      num_ex <= (field_value[31:13] != '0) ? 13'h1FFF : field_value[12:0];
    end
  end

  always_ff @(posedge num_new_clk) begin
    if (num_new_load) begin
      num_new <= (field_value[31:13] != '0) ? 13'h1FFF : field_value[12:0];
    end
  end

  assign dec_num_new = num_new[11:0];
  assign dec_num_ex = num_ex[11:0];
  assign dec_in_total = in_total[11:0];

  // referred-to dictionaries, one cycle after the comparator
  logic        header_start;
  logic        total_load;
  logic        total_clk;
  logic [9:0]  ref_first [4];
  logic [11:0] ref_count [4];

  assign header_start = seg_take && (seg_state == S_NUM) && (field_left == 2'd3);
  assign total_load = header_start || (ref_found_valid && found_hit);

  // The segment number goes through the comparator on the edge after its last byte, as a
  // referred-to number does, and a clear after that lookup undoes a duplicate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_found_valid <= 1'b0;
      ref_found_index <= '0;
      ref_missing <= 1'b0;
      cleared_in_header <= 1'b0;
      number_tag_valid <= 1'b0;
      number_found_valid <= 1'b0;
      seg_duplicate <= 1'b0;
    end else begin
      ref_found_valid <= ref_tag_valid;
      ref_found_index <= ref_tag_index;
      number_tag_valid <= seg_num_load;
      number_found_valid <= number_tag_valid && !table_clear;
      if (table_clear) begin
        seg_duplicate <= 1'b0;
      end else if (number_found_valid) begin
        seg_duplicate <= found_hit;
      end
      if (header_start) begin
        ref_missing <= 1'b0;
        cleared_in_header <= 1'b0;
      end else begin
        if (table_clear) begin
          cleared_in_header <= 1'b1;
        end
        if (ref_found_valid && !found_hit) begin
          ref_missing <= 1'b1;
        end
      end
    end
  end

  // The segment's own lookups share the comparator with fetches, which cannot be
  // resolving or waiting while segment header bytes are taken.
  always_ff @(posedge clk) begin
    if (rst_n && (number_tag_valid || ref_tag_valid)) begin
      assert (!fetch_key_select) else $error("sdd_parser: segment lookup while a fetch holds the comparator");
    end
  end

  sdd_clock_gate u_cg_in_total (
    .clk(clk),
    .enable(total_load),
    .scan_en(scan_en),
    .gclk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_total <= '0;
    end else if (total_load) begin
      in_total <= header_start ? '0 : in_total + {2'd0, found_count};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ref
    logic        first_load;
    logic        count_load;
    logic        first_clk;
    logic        count_clk;
    logic [9:0]  first;
    logic [11:0] count;

    assign first_load = ref_found_valid && (ref_found_index == 2'(i));
    assign count_load = header_start || (first_load && found_hit);

    sdd_clock_gate u_cg_first (
      .clk(clk),
      .enable(first_load),
      .scan_en(scan_en),
      .gclk(first_clk)
    );

    sdd_clock_gate u_cg_count (
      .clk(clk),
      .enable(count_load),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge first_clk) begin
      if (first_load) begin
        first <= found_first;
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_load) begin
        count <= header_start ? '0 : found_count;
      end
    end

    assign ref_first[i] = first;
    assign ref_count[i] = count;
  end

  assign dec_in_first0 = ref_first[0];
  assign dec_in_first1 = ref_first[1];
  assign dec_in_first2 = ref_first[2];
  assign dec_in_first3 = ref_first[3];
  assign dec_in_count0 = ref_count[0];
  assign dec_in_count1 = ref_count[1];
  assign dec_in_count2 = ref_count[2];
  assign dec_in_count3 = ref_count[3];

  // ---------------------------------------------------------------------------
  // decode ownership, table updates, clears and status

  logic clear_now;
  logic clear_store;
  logic clear_late;
  logic dict_after_header;
  logic quiesce_rise;

  assign quiesce_rise = quiesce && !quiesce_seen;
  assign table_insert = dec_done && dec_ok && dec_outstanding;
  // A CLEAR_STORE after a dictionary's segment header waits in clear_after_dict until that
  // dictionary ends, then becomes pending. A pending clear comes before the dictionary in
  // progress, so it need not wait for a fetch that waits on that dictionary.
  assign dict_after_header = is_dict && (data_header_state || (seg_state == S_CHECK) || (seg_state == S_DATA));
  assign clear_store = config_act && byte_data[0];
  assign clear_late = clear_store && dict_after_header && !resync;
  assign clear_now = clear_pending && !dec_start && !dec_busy && !dec_outstanding && !fetch_busy
                     && ((fetch_state == F_IDLE) || ((fetch_state == F_WAIT) && found_live && seg_live))
                     && !freq_valid && !freq_accepted;
  assign table_clear = clear_now || mbist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce_seen <= 1'b0;
      dec_outstanding <= 1'b0;
      dec_abort <= 1'b0;
      clear_pending <= 1'b0;
      clear_after_dict <= 1'b0;
      store_clear <= 1'b0;
      stat_error <= 1'b0;
      stat_full <= 1'b0;
    end else begin
      quiesce_seen <= quiesce;
      dec_abort <= quiesce_rise || (resync && dec_outstanding && !dec_done && !quiesce);
      store_clear <= table_clear;

      if (quiesce) begin
        dec_outstanding <= 1'b0;
      end else if (dec_start) begin
        dec_outstanding <= 1'b1;
      end else if (dec_done || dec_abort) begin
        dec_outstanding <= 1'b0;
      end

      if (quiesce) begin
        clear_pending <= 1'b0;
      end else if ((clear_store && !clear_late) || (clear_after_dict && !dict_after_header)) begin
        clear_pending <= 1'b1;
      end else if (clear_now) begin
        clear_pending <= 1'b0;
      end

      if (quiesce) begin
        clear_after_dict <= 1'b0;
      end else if (clear_late) begin
        clear_after_dict <= 1'b1;
      end else if (!dict_after_header) begin
        clear_after_dict <= 1'b0;
      end

      if (packet_error || seg_error || overflow || (dec_done && dec_outstanding && !dec_ok)) begin
        stat_error <= 1'b1;
      end else if (clear_error) begin
        stat_error <= 1'b0;
      end

      // A refusal for want of space in the same cycle wins over CLEAR_FULL, as a new error does
      // over CLEAR_ERROR: the clear acts only on the flag's hold term.
      if (seg_full_error || (dec_done && dec_outstanding && dec_full)) begin
        stat_full <= 1'b1;
      end else if (table_clear || clear_full) begin
        stat_full <= 1'b0;
      end
    end
  end

  // table fill
  logic fill_load;
  logic fill_clk;

  assign fill_load = table_clear || table_insert;

  sdd_clock_gate u_cg_fill (
    .clk(clk),
    .enable(fill_load),
    .scan_en(scan_en),
    .gclk(fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      dict_count <= '0;
      entries_used <= '0;
    end else if (table_clear) begin
      dict_count <= '0;
      entries_used <= '0;
    end else if (table_insert) begin
      dict_count <= dict_count + 1'b1;
      entries_used <= entries_used + 11'(num_new) + 11'(num_ex);
    end
  end

  always_comb begin
    case (seg_state)
      S_NUM, S_FLAGS, S_SKIP, S_DEAD: parse_busy = clear_pending || clear_after_dict;
      default: parse_busy = is_dict || clear_pending || clear_after_dict;
    endcase
  end

endmodule
