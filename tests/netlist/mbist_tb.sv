// MBIST of every SRAM, started and read back through the TAP
`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real IN_CLK_HALF_NS = 10.0;
  localparam real IN_CLK_OFFSET_NS = 3.3;
  localparam real TCK_HALF_NS = 50.0;
  localparam real TCK_OFFSET_NS = 17.0;
  localparam real RESET_NS = 100.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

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

  // three asynchronous clocks
  longint clk_cycle;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
      if (clk)
        clk_cycle++;
    end
  end

  initial begin
    in_clk = 1'b0;
    #(IN_CLK_OFFSET_NS);
    forever
      #(IN_CLK_HALF_NS) in_clk = ~in_clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever
      #(TCK_HALF_NS) tck = ~tck;
  end

  // TAP, driven at falling tck edges and read at rising ones
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic tap_load_ir(input logic [3:0] code);
    logic bit_out;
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
      $fatal(1, "mbist: the instruction register captured %b, not 0001", captured);
  endtask

  // update_time is the time of the Update-DR edge
  realtime update_time;

  task automatic tap_scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    update_time = $realtime;
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("done=%b running=%b cleared=%b fail=%03h length=%0d", status[31], status[30], status[29],
                     status[28:17], status[16:0]);
  endfunction

  // Stuck cell. +fault=NAME sticks one bit of one SRAM model's array at fault_value, rewritten at
  // every falling clk edge, so that a March write of the other value is lost before the next read.
  // The model's array lies under the macro instance, whose name differs between the RTL and a
  // flat netlist.
`ifdef MBIST_RTL
  `define SDD_BANK0   dut.u_core.u_store.u_bank0.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK1   dut.u_core.u_store.u_bank1.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK2   dut.u_core.u_store.u_bank2.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK3   dut.u_core.u_store.u_bank3.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK4   dut.u_core.u_store.u_bank4.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK5   dut.u_core.u_store.u_bank5.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_SCRATCH dut.u_core.u_store.u_scratch.g_w64.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_INDEX   dut.u_core.u_store.u_index.g_w32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_RCTX0   dut.u_core.u_dict.u_rctx0.u_mem.memory
  `define SDD_RCTX1   dut.u_core.u_dict.u_rctx1.u_mem.memory
  `define SDD_ICTX0   dut.u_core.u_dict.u_ictx0.u_mem.memory
  `define SDD_ICTX1   dut.u_core.u_dict.u_ictx1.u_mem.memory
`else
  `define SDD_BANK0   dut.\u_core.u_store.u_bank0.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK1   dut.\u_core.u_store.u_bank1.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK2   dut.\u_core.u_store.u_bank2.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK3   dut.\u_core.u_store.u_bank3.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK4   dut.\u_core.u_store.u_bank4.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_BANK5   dut.\u_core.u_store.u_bank5.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_SCRATCH dut.\u_core.u_store.u_scratch.g_w64.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_INDEX   dut.\u_core.u_store.u_index.g_w32.u_mem .i_SRAM_1P_behavioral_bm_bist.memory
  `define SDD_RCTX0   dut.\u_core.u_dict.u_rctx0.u_mem .memory
  `define SDD_RCTX1   dut.\u_core.u_dict.u_rctx1.u_mem .memory
  `define SDD_ICTX0   dut.\u_core.u_dict.u_ictx0.u_mem .memory
  `define SDD_ICTX1   dut.\u_core.u_dict.u_ictx1.u_mem .memory
`endif

  string fault_name = "none";
  int fault_memory = -1;
  int fault_address;
  int fault_bit;
  bit fault_value;

  task automatic choose_fault();
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "none";
    if (!$value$plusargs("fault_address=%d", fault_address))
      fault_address = 677;
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 21;
    if (!$value$plusargs("fault_value=%d", fault_value))
      fault_value = 1'b0;
    case (fault_name)
      "none":    fault_memory = -1;
      "bank0":   fault_memory = sdd_pkg::MEM_BANK0;
      "bank1":   fault_memory = sdd_pkg::MEM_BANK0 + 1;
      "bank2":   fault_memory = sdd_pkg::MEM_BANK0 + 2;
      "bank3":   fault_memory = sdd_pkg::MEM_BANK0 + 3;
      "bank4":   fault_memory = sdd_pkg::MEM_BANK0 + 4;
      "bank5":   fault_memory = sdd_pkg::MEM_BANK0 + 5;
      "scratch": fault_memory = sdd_pkg::MEM_SCRATCH;
      "index":   fault_memory = sdd_pkg::MEM_INDEX;
      "rctx0":   fault_memory = sdd_pkg::MEM_RCTX0;
      "rctx1":   fault_memory = sdd_pkg::MEM_RCTX1;
      "ictx0":   fault_memory = sdd_pkg::MEM_ICTX0;
      "ictx1":   fault_memory = sdd_pkg::MEM_ICTX1;
      default:   $fatal(1, "mbist: unknown +fault=%s", fault_name);
    endcase
    if (fault_address < 0 || fault_address > 1023 || fault_bit < 0 || fault_bit > 31)
      $fatal(1, "mbist: fault cell %0d bit %0d is outside every SRAM", fault_address, fault_bit);
    expected_fail = '0;
    if (fault_memory >= 0)
      expected_fail[fault_memory] = 1'b1;
  endtask

  function automatic string fault_text();
    if (fault_memory < 0)
      return "none";
    return $sformatf("%s (fail bit %0d), word %0d bit %0d stuck at %0d", fault_name, fault_memory, fault_address,
                     fault_bit, fault_value);
  endfunction

  always @(negedge clk) begin
    case (fault_memory)
      sdd_pkg::MEM_BANK0:     `SDD_BANK0[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_BANK0 + 1: `SDD_BANK1[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_BANK0 + 2: `SDD_BANK2[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_BANK0 + 3: `SDD_BANK3[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_BANK0 + 4: `SDD_BANK4[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_BANK0 + 5: `SDD_BANK5[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_SCRATCH:   `SDD_SCRATCH[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_INDEX:     `SDD_INDEX[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_RCTX0:     `SDD_RCTX0[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_RCTX1:     `SDD_RCTX1[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_ICTX0:     `SDD_ICTX0[fault_address][fault_bit] = fault_value;
      sdd_pkg::MEM_ICTX1:     `SDD_ICTX1[fault_address][fault_bit] = fault_value;
      default: ;
    endcase
  end

  string result_path;
  string netlist_path;
  int result_file;
  int limit;
  int polls;
  longint request_cycle;
  longint done_cycle;
  logic [31:0] data_out;
  logic [31:0] status;
  logic [31:0] idcode;
  logic [11:0] expected_fail;
  bit failed;

  initial begin
    if (!$value$plusargs("result=%s", result_path))
      $fatal(1, "mbist: no +result=FILE given");
    if (!$value$plusargs("netlist=%s", netlist_path))
      netlist_path = "(not given)";
    if (!$value$plusargs("limit=%d", limit))
      limit = 40000;
    // a netlist of an earlier release reads its own version
    if (!$value$plusargs("idcode=%h", idcode))
      idcode = sdd_pkg::IDCODE_VALUE;
    choose_fault();

    // both resets for their minimum, with every clock running
    rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_data = 8'h00;
    out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();

    // IDCODE first, which shows that the TAP shifts
    tap_scan_dr(32, '0, data_out);
    if (data_out !== idcode)
      $fatal(1, "mbist: IDCODE reads %h, not %h", data_out, idcode);

    tap_load_ir(IR_MBIST_STATUS);
    tap_scan_dr(32, '0, status);
    if (status !== 32'h0)
      $fatal(1, "mbist: status before the run is not zero (%s)", status_text(status));

    tap_load_ir(IR_MBIST_CTRL);
    tap_scan_dr(1, 32'h1, data_out);
    request_cycle = clk_cycle;
    $display("mbist: request written at %0.1f ns", update_time);

    // poll until done, for at most twice the limit
    tap_load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_scan_dr(32, '0, status);
      polls++;
      if ($isunknown(status))
        $fatal(1, "mbist: status has unknown bits: %b", status);
      if (!status[31] && clk_cycle - request_cycle > 2 * limit)
        $fatal(1, "mbist: not done %0d clk cycles after the request (%s)", clk_cycle - request_cycle,
               status_text(status));
    end while (!status[31]);
    done_cycle = clk_cycle;
    $display("mbist: %s after %0d polls", status_text(status), polls);

    // The length counts from the clk edge that sees the synchronized request, so it
    // must be shorter than the time between the request's Update-DR and the poll.
    failed = 1'b0;
    if (status[28:17] !== expected_fail) begin
      $display("mbist: fail bits %012b, expected %012b (bit 0 is bank 0, bit 11 integer contexts 1)",
               status[28:17], expected_fail);
      failed = 1'b1;
    end
    if (status[16:0] == 0 || status[16:0] >= limit) begin
      $display("mbist: length %0d clk cycles is not between 1 and %0d", status[16:0], limit - 1);
      failed = 1'b1;
    end
    if (status[16:0] > done_cycle - request_cycle) begin
      $display("mbist: length %0d exceeds the %0d clk cycles seen by the testbench", status[16:0],
               done_cycle - request_cycle);
      failed = 1'b1;
    end
    if (status[30] !== 1'b0 || status[29] !== 1'b1) begin
      $display("mbist: running and cleared read %b and %b after the run, not 0 and 1", status[30], status[29]);
      failed = 1'b1;
    end

    // the fields must hold while done is set
    tap_scan_dr(32, '0, data_out);
    if (data_out !== status) begin
      $display("mbist: status changed after done: %s", status_text(data_out));
      failed = 1'b1;
    end

    result_file = $fopen(result_path, "w");
    if (result_file == 0)
      $fatal(1, "mbist: cannot write %s", result_path);
    $fdisplay(result_file, "MBIST through the TAP on %s", netlist_path);
    $fdisplay(result_file, "clk 100 MHz, in_clk 50 MHz, tck 10 MHz; rst_n and trst_n low for %0.0f ns", RESET_NS);
    $fdisplay(result_file, "");
    $fdisplay(result_file, "MBIST_STATUS  0x%08h", status);
    $fdisplay(result_file, "done          %b", status[31]);
    $fdisplay(result_file, "running       %b", status[30]);
    $fdisplay(result_file, "cleared       %b", status[29]);
    $fdisplay(result_file, "fault         %s", fault_text());
    $fdisplay(result_file, "fail          %012b  (SRAMs 11 to 0)", status[28:17]);
    $fdisplay(result_file, "expected      %012b", expected_fail);
    $fdisplay(result_file, "length        %0d clk cycles  (limit %0d)", status[16:0], limit);
    $fdisplay(result_file, "seen          %0d clk cycles from Update-DR to the poll that read done", done_cycle - request_cycle);
    $fdisplay(result_file, "");
    $fdisplay(result_file, "MBIST %s", failed ? "FAIL" : "PASS");
    $fclose(result_file);

    $display("mbist: length %0d clk cycles, limit %0d", status[16:0], limit);
    if (failed)
      $error("MBIST FAIL");
    else
      $display("MBIST PASS");
    $finish;
  end

endmodule
