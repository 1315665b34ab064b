// MBIST scheduler. A rising request from test access wakes every lane clock,
// waits for the post-reset window to end and then starts every lane together.
// Once every lane has dropped its old done and raised it again, the 64 fail
// bits are copied and held, and done is raised for test access to read.
module pcu_mbist_sched #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,
  input  logic               window_active,
  input  logic [LANES-1:0]   lane_done,
  input  logic [8*LANES-1:0] lane_fail,
  output logic [LANES-1:0]   lane_start,
  output logic               active,
  output logic               done,
  output logic [63:0]        fail
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_WAKE = 2'd1;
  localparam logic [1:0] PHASE_CLEAR = 2'd2;
  localparam logic [1:0] PHASE_RUN = 2'd3;

  // The lane's start port sits behind its entry gate, and the enable takes
  // four edges to open it, so the start pulse waits eight cycles.
  localparam logic [3:0] WAKE_CYCLES = 4'd8;

  logic               request_sync;
  logic               request_last;
  logic               request_rise;
  logic [LANES-1:0]   done_capture;
  logic [8*LANES-1:0] fail_capture;
  logic [1:0]         phase;
  logic [3:0]         wake_count;

  // request from ta_tck
  pcu_sync u_sync_mbist_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // While in reset the detector follows the request, so a request that is
  // high across the reset never starts a run.
  always_ff @(posedge clk) begin
    request_last <= request_sync;
  end

  assign request_rise = rst_n & request_sync & ~request_last;

  // lane outputs, captured beside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_capture <= '0;
    end else begin
      done_capture <= lane_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_capture <= lane_fail;
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wake_count <= '0;
      active <= 1'b0;
      lane_start <= '0;
    end else begin
      lane_start <= '0;

      if (request_rise) begin
        phase <= PHASE_WAKE;
        wake_count <= '0;
        active <= 1'b1;
      end else begin
        case (phase)
          PHASE_WAKE: begin
            if (wake_count != WAKE_CYCLES) begin
              wake_count <= wake_count + 4'd1;
            end else if (!window_active) begin
              lane_start <= '1;
              phase <= PHASE_CLEAR;
            end
          end
          PHASE_CLEAR: begin
            if (done_capture == '0) begin
              phase <= PHASE_RUN;
            end
          end
          PHASE_RUN: begin
            if (&done_capture) begin
              phase <= PHASE_IDLE;
              active <= 1'b0;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // Done and the fail bits keep their value through rst_n, so a result that
  // test access has not yet read survives a main reset. Only a start clears them.
  always_ff @(posedge clk) begin
    if (request_rise) begin
      done <= 1'b0;
      fail <= '0;
    end else if (phase == PHASE_RUN && (&done_capture)) begin
      done <= 1'b1;
      fail <= 64'(fail_capture);
    end
  end

endmodule
