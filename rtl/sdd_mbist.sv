// MBIST sequencer: March C- on every SRAM port at once
//
// A rise of the TAP's request quiesces the chip, clears the wrappers' fail
// flags, raises bist_en eight cycles later and then issues one March operation
// a cycle, first to the single-port macros and port A of the two-port macros,
// then to port B. Afterwards bist_en falls, the store is cleared and quiesce
// drops four cycles after bist_en. A fall of the request aborts a run. The
// status leaves as one Gray-coded state (sdd_pkg), whose fail bits and length
// are loaded at the end and held while the state is done, so the TAP can sample
// them on its synchronized copy.
module sdd_mbist
  import sdd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mbist_request,

  output logic                quiesce,
  output logic                mbist_clear,

  output logic                bist_en,
  output logic                bist_port,
  output logic                bist_men,
  output logic                bist_wen,
  output logic [9:0]          bist_addr,
  output logic                bist_wdata,
  output logic                bist_check,
  output logic                bist_expect,
  output logic                bist_clear,
  input  logic [MEMORIES-1:0] bist_fail,

  output logic [2:0]          status_state,
  output logic [MEMORIES-1:0] status_fail,
  output logic [16:0]         status_length
);

  typedef enum logic [1:0] {
    M_IDLE,
    M_QUIESCE,
    M_MARCH,
    M_EXIT
  } mbist_state_t;

  // Request edge detector. This domain's reset clears the TAP's request as
  // well, so the synchronizer and the last-seen flop reset to 0, the value the
  // request holds through that reset: a write of 1 at any time after the reset
  // ends is a rise, and a reset of either domain alone is none.
  logic request;
  logic request_seen;
  logic request_rise;
  logic request_fall;

  sdd_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_request),
    .q(request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  assign request_rise = request && !request_seen;
  assign request_fall = !request && request_seen;

  // March position
  mbist_state_t state;
  logic [2:0]   wait_count;
  logic         port;
  logic [2:0]   element;
  logic [9:0]   address;
  logic         second_op;
  logic         aborted;
  logic [16:0]  cycles;

  logic two_op;
  logic down;
  logic last_op;

  // elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_op = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_op = port && (element == 3'd5) && (address == 10'h3FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= M_IDLE;
      wait_count <= '0;
      aborted <= 1'b0;
      quiesce <= 1'b0;
      mbist_clear <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      status_state <= MBIST_STATUS_ZERO;
    end else begin
      bist_clear <= 1'b0;
      mbist_clear <= 1'b0;
      bist_men <= 1'b0;
      bist_check <= 1'b0;

      case (state)
        M_IDLE: begin
          if (request_rise) begin
            state <= M_QUIESCE;
            quiesce <= 1'b1;
            bist_clear <= 1'b1;
            status_state <= (status_state == MBIST_STATUS_ZERO) ? MBIST_STATUS_RUNNING
                                                                 : MBIST_STATUS_RERUN;
            wait_count <= '0;
            aborted <= 1'b0;
          end
        end

        M_QUIESCE: begin
          wait_count <= wait_count + 1'b1;
          if (request_fall) begin
            state <= M_EXIT;
            aborted <= 1'b1;
            wait_count <= '0;
          end else if (wait_count == 3'd7) begin
            bist_en <= 1'b1;
            state <= M_MARCH;
          end
        end

        M_MARCH: begin
          if (request_fall) begin
            state <= M_EXIT;
            aborted <= 1'b1;
            wait_count <= '0;
          end else begin
            bist_men <= 1'b1;
            bist_check <= !((element == 3'd0) || (two_op && second_op));
            if (last_op) begin
              state <= M_EXIT;
              wait_count <= '0;
            end
          end
        end

        default: begin
          // bist_en falls one cycle after the last operation, which the
          // wrappers still hand to the macros with BIST_EN high
          bist_en <= 1'b0;
          wait_count <= wait_count + 1'b1;
          if (request_fall) begin
            aborted <= 1'b1;
          end
          if (wait_count == 3'd2) begin
            mbist_clear <= 1'b1;
          end
          if (wait_count == 3'd4) begin
            state <= M_IDLE;
            quiesce <= 1'b0;
            status_state <= (aborted || request_fall) ? MBIST_STATUS_ABORTED : MBIST_STATUS_DONE;
          end
        end
      endcase
    end
  end

  // Register groups, each on a gate that opens exactly at its own load
  logic run_start;
  logic march_step;
  logic result_load;
  logic count_load;
  logic position_load;
  logic position_clk;
  logic operation_clk;
  logic cycles_clk;
  logic result_clk;

  assign run_start = (state == M_IDLE) && request_rise;
  assign march_step = (state == M_MARCH) && !request_fall;
  assign result_load = (state == M_EXIT) && (wait_count == 3'd4) && !aborted && !request_fall;
  assign count_load = run_start || (state != M_IDLE);
  assign position_load = run_start || march_step;

  sdd_clock_gate u_cg_position (
    .clk(clk),
    .enable(position_load),
    .scan_en(scan_en),
    .gclk(position_clk)
  );

  sdd_clock_gate u_cg_operation (
    .clk(clk),
    .enable(march_step),
    .scan_en(scan_en),
    .gclk(operation_clk)
  );

  sdd_clock_gate u_cg_cycles (
    .clk(clk),
    .enable(count_load),
    .scan_en(scan_en),
    .gclk(cycles_clk)
  );

  sdd_clock_gate u_cg_result (
    .clk(clk),
    .enable(result_load),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  // March position
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (run_start) begin
      port <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (march_step) begin
      if (two_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        address <= address + 1'b1;
        if (address == 10'h3FF) begin
          if (element == 3'd5) begin
            element <= '0;
            port <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // operation to the wrappers
  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_port <= 1'b0;
      bist_wen <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
    end else if (march_step) begin
      bist_port <= port;
      bist_wen <= (element == 3'd0) || (two_op && second_op);
      bist_addr <= down ? ~address : address;
      bist_wdata <= element[0];
      bist_expect <= !element[0];
    end
  end

  // run length
  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (run_start) begin
      cycles <= '0;
    end else if (count_load) begin
      cycles <= cycles + 1'b1;
    end
  end

  // result, held while done is set
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fail <= '0;
      status_length <= '0;
    end else if (result_load) begin
      status_fail <= bist_fail;
      status_length <= cycles + 1'b1;
    end
  end

endmodule
