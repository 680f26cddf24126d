// Thrush-SDD shared constants
package sdd_pkg;

  // row-buffer width, 384 to 768
  localparam int SYM_MAX_WIDTH = 384;

  // store geometry
  localparam int BANKS = 6;
  localparam int WORD_BITS = 64;
  localparam int WORD_ADDR_BITS = 13;
  localparam int STORE_WORDS = 6144;
  localparam int INDEX_ENTRIES = 1024;
  localparam int ENTRY_BITS = 10;
  localparam int DICT_SLOTS = 16;
  localparam int MAX_SYMBOLS = 2048;

  // index entry fields
  localparam int IDX_BASE_MSB = 31;
  localparam int IDX_BASE_LSB = 19;
  localparam int IDX_WIDTH_MSB = 18;
  localparam int IDX_WIDTH_LSB = 9;
  localparam int IDX_HEIGHT_MSB = 8;
  localparam int IDX_HEIGHT_LSB = 0;

  // scratch bitmap for aggregates
  localparam int AGG_MAX = 256;

  // fetch response codes
  localparam logic [3:0] RESP_OK = 4'd0;
  localparam logic [3:0] RESP_NO_DICT = 4'd1;
  localparam logic [3:0] RESP_RANGE = 4'd2;
  localparam logic [3:0] RESP_ABORTED = 4'd3;
  localparam logic [3:0] RESP_REJECTED = 4'd4;

  // packet types
  localparam logic [7:0] PKT_NOP = 8'h00;
  localparam logic [7:0] PKT_SEGMENT = 8'h01;
  localparam logic [7:0] PKT_FETCH = 8'h02;
  localparam logic [7:0] PKT_CONFIG = 8'h03;

  // MBIST fail-bit order
  localparam int MEM_BANK0 = 0;
  localparam int MEM_SCRATCH = 6;
  localparam int MEM_INDEX = 7;
  localparam int MEM_RCTX0 = 8;
  localparam int MEM_RCTX1 = 9;
  localparam int MEM_ICTX0 = 10;
  localparam int MEM_ICTX1 = 11;
  localparam int MEMORIES = 12;

  // MBIST status as it crosses into tck. Every step between these codes changes one bit, so a
  // capture in the tck domain reads either the old state or the new one.
  //   code  done running cleared
  //   000   0    0       0        nothing since reset
  //   001   0    1       0        first run since reset
  //   111   0    1       1        a later run
  //   011   1    0       1        run ended
  //   101   0    0       1        run aborted
  localparam logic [2:0] MBIST_STATUS_ZERO = 3'b000;
  localparam logic [2:0] MBIST_STATUS_RUNNING = 3'b001;
  localparam logic [2:0] MBIST_STATUS_RERUN = 3'b111;
  localparam logic [2:0] MBIST_STATUS_DONE = 3'b011;
  localparam logic [2:0] MBIST_STATUS_ABORTED = 3'b101;

  // TAP: IDCODE version in bits 31..28, set in metal by sdd_revision
  localparam logic [3:0] REVISION = 4'h4;
  localparam logic [27:0] IDCODE_PART = 28'h5DD0001;
  localparam logic [31:0] IDCODE_VALUE = {REVISION, IDCODE_PART};

endpackage
