// Stand-in for sdd_sync whose first stage resolves at random when its input has just changed
//
// An input that changed less than +sync_window_ps before the clock edge is taken
// as either its old or its new value, independently in every instance. This is
// how a real synchronizer, with the skew of the wires that feed it, sees a change
// close to its edge, so signals that cross on separate synchronizers can arrive
// one edge apart.
`timescale 1ns/1ps
package sync_random_pkg;
  // edges inside the window: all, and those of the synchronizers in the TAP
  int near_edges = 0;
  int tap_near_edges = 0;
endpackage

module sdd_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic    meta;
  realtime changed_at = -1.0e9;
  realtime window = 1.5;
  int      window_ps;

  bit      in_tap = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_tap") in_tap = 1'b1;
    end
    if ($value$plusargs("sync_window_ps=%d", window_ps)) begin
      window = window_ps / 1000.0;
    end
  end

  always @(posedge d or negedge d) begin
    changed_at = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      if ($realtime - changed_at < window) begin
        sync_random_pkg::near_edges = sync_random_pkg::near_edges + 1;
        if (in_tap) begin
          sync_random_pkg::tap_near_edges = sync_random_pkg::tap_near_edges + 1;
        end
        meta <= ($urandom_range(1, 0) == 1) ? !d : d;
      end else begin
        meta <= d;
      end
      q <= meta;
    end
  end

endmodule
