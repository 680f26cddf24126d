// Thrush-SDD chip: pad ring and core
module thrush_sdd #(
  parameter int SYM_MAX_WIDTH = 384
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_clk,
  input  wire [7:0]  in_data,
  input  wire        in_valid,
  output wire        in_ready,
  output wire        out_clk,
  output wire [15:0] out_data,
  output wire        out_valid,
  output wire        out_last,
  input  wire        out_ready,
  output wire        stat_busy,
  output wire        stat_fetch,
  output wire        stat_error,
  output wire        stat_full,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // The pad model's pad pin is inout, so each input port reaches its pad
  // through a net of its own. Wired straight to the port, the pin would be
  // taken as driving an input.
  wire pin_clk;
  wire pin_rst_n;
  wire pin_in_clk;
  wire pin_in_valid;
  wire pin_out_ready;
  wire pin_tck;
  wire pin_tms;
  wire pin_tdi;
  wire pin_trst_n;
  wire pin_test_mode;
  wire pin_scan_en;
  wire pin_in_data0;
  wire pin_in_data1;
  wire pin_in_data2;
  wire pin_in_data3;
  wire pin_in_data4;
  wire pin_in_data5;
  wire pin_in_data6;
  wire pin_in_data7;

  assign pin_clk = clk;
  assign pin_rst_n = rst_n;
  assign pin_in_clk = in_clk;
  assign pin_in_valid = in_valid;
  assign pin_out_ready = out_ready;
  assign pin_tck = tck;
  assign pin_tms = tms;
  assign pin_tdi = tdi;
  assign pin_trst_n = trst_n;
  assign pin_test_mode = test_mode;
  assign pin_scan_en = scan_en;
  assign pin_in_data0 = in_data[0];
  assign pin_in_data1 = in_data[1];
  assign pin_in_data2 = in_data[2];
  assign pin_in_data3 = in_data[3];
  assign pin_in_data4 = in_data[4];
  assign pin_in_data5 = in_data[5];
  assign pin_in_data6 = in_data[6];
  assign pin_in_data7 = in_data[7];

  // core side of the pads
  logic core_clk;
  logic core_rst_n;
  logic core_in_clk;
  logic core_in_valid;
  logic core_out_ready;
  logic core_tck;
  logic core_tms;
  logic core_tdi;
  logic core_trst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic [7:0]  core_in_data;
  logic core_in_ready;
  logic core_out_valid;
  logic core_out_last;
  logic core_stat_busy;
  logic core_stat_fetch;
  logic core_stat_error;
  logic core_stat_full;
  logic core_tdo;
  logic [15:0] core_out_data;

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad(pin_clk),
    .p2c(core_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad(pin_rst_n),
    .p2c(core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_clk (
    .pad(pin_in_clk),
    .p2c(core_in_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_valid (
    .pad(pin_in_valid),
    .p2c(core_in_valid)
  );

  (* keep *) sg13g2_IOPadIn u_pad_out_ready (
    .pad(pin_out_ready),
    .p2c(core_out_ready)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tck (
    .pad(pin_tck),
    .p2c(core_tck)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tms (
    .pad(pin_tms),
    .p2c(core_tms)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdi (
    .pad(pin_tdi),
    .p2c(core_tdi)
  );

  (* keep *) sg13g2_IOPadIn u_pad_trst_n (
    .pad(pin_trst_n),
    .p2c(core_trst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad(pin_test_mode),
    .p2c(core_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad(pin_scan_en),
    .p2c(core_scan_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data0 (
    .pad(pin_in_data0),
    .p2c(core_in_data[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data1 (
    .pad(pin_in_data1),
    .p2c(core_in_data[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data2 (
    .pad(pin_in_data2),
    .p2c(core_in_data[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data3 (
    .pad(pin_in_data3),
    .p2c(core_in_data[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data4 (
    .pad(pin_in_data4),
    .p2c(core_in_data[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data5 (
    .pad(pin_in_data5),
    .p2c(core_in_data[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data6 (
    .pad(pin_in_data6),
    .p2c(core_in_data[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_data7 (
    .pad(pin_in_data7),
    .p2c(core_in_data[7])
  );

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_in_ready (
    .pad(in_ready),
    .c2p(core_in_ready)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(core_out_valid)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_last (
    .pad(out_last),
    .c2p(core_out_last)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_stat_busy (
    .pad(stat_busy),
    .c2p(core_stat_busy)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_stat_fetch (
    .pad(stat_fetch),
    .c2p(core_stat_fetch)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_stat_error (
    .pad(stat_error),
    .c2p(core_stat_error)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_stat_full (
    .pad(stat_full),
    .c2p(core_stat_full)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_tdo (
    .pad(tdo),
    .c2p(core_tdo)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data0 (
    .pad(out_data[0]),
    .c2p(core_out_data[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data1 (
    .pad(out_data[1]),
    .c2p(core_out_data[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data2 (
    .pad(out_data[2]),
    .c2p(core_out_data[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data3 (
    .pad(out_data[3]),
    .c2p(core_out_data[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data4 (
    .pad(out_data[4]),
    .c2p(core_out_data[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data5 (
    .pad(out_data[5]),
    .c2p(core_out_data[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data6 (
    .pad(out_data[6]),
    .c2p(core_out_data[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data7 (
    .pad(out_data[7]),
    .c2p(core_out_data[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data8 (
    .pad(out_data[8]),
    .c2p(core_out_data[8])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data9 (
    .pad(out_data[9]),
    .c2p(core_out_data[9])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data10 (
    .pad(out_data[10]),
    .c2p(core_out_data[10])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data11 (
    .pad(out_data[11]),
    .c2p(core_out_data[11])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data12 (
    .pad(out_data[12]),
    .c2p(core_out_data[12])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data13 (
    .pad(out_data[13]),
    .c2p(core_out_data[13])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data14 (
    .pad(out_data[14]),
    .c2p(core_out_data[14])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data15 (
    .pad(out_data[15]),
    .c2p(core_out_data[15])
  );

  // The forwarded clock is the core clock net itself, so that out_clk
  // leaves from the clock tree near the output registers.
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(core_clk)
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 (
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 (
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 (
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 (
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 (
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd5 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss0 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss1 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss2 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss3 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss4 (
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss5 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd4 (
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd5 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss4 (
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss5 (
  );

  sdd_core #(
    .SYM_MAX_WIDTH(SYM_MAX_WIDTH)
  ) u_core (
    .clk(core_clk),
    .in_clk(core_in_clk),
    .tck(core_tck),
    .rst_pin_n(core_rst_n),
    .trst_n(core_trst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .in_data(core_in_data),
    .in_valid(core_in_valid),
    .in_ready(core_in_ready),
    .out_data(core_out_data),
    .out_valid(core_out_valid),
    .out_last(core_out_last),
    .out_ready(core_out_ready),
    .tms(core_tms),
    .tdi(core_tdi),
    .tdo(core_tdo),
    .stat_busy(core_stat_busy),
    .stat_fetch(core_stat_fetch),
    .stat_error(core_stat_error),
    .stat_full(core_stat_full)
  );

endmodule
