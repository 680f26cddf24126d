// Output port: pad registers, out_ready synchronizer and one-beat skid buffer
//
// The synchronizer's second stage enables the output register directly, so at
// most four beats follow a fall of out_ready at the pin. While the synchronized
// ready is low the register is loaded with out_valid = 0, and a beat offered in
// that time waits in the skid buffer. Nothing stands between these registers
// and the pads.
module sdd_out_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [15:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,
  output logic        beat_held,

  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_last
);

  logic        ready_synced;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_last;

  sdd_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(out_ready),
    .q(ready_synced)
  );

  assign beat_ready = ~skid_valid;
  assign beat_held = skid_valid;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else if (!ready_synced) begin
      out_valid <= 1'b0;
    end else if (skid_valid) begin
      out_valid <= 1'b1;
      out_last <= skid_last;
      out_data <= skid_data;
    end else begin
      out_valid <= beat_valid;
      out_last <= beat_valid & beat_last;
      out_data <= beat_data;
    end
  end

  // skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (ready_synced) begin
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_synced && !skid_valid && beat_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
