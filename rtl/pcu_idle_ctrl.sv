// Idle control. A watchdog counts the cycles since the last captured frame
// start; once the stream has stopped and nothing is left to finish, the lane
// clock enables and the top's own clock gates are turned off. A captured frame
// start turns them on again in time for slot 0 and wins over a gate-off in the
// same cycle. Reset, the post-reset window and MBIST hold every enable on.
module pcu_idle_ctrl #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             capture_frame_start,
  input  logic             window_active,
  input  logic             mbist_active,
  input  logic             config_pending,
  input  logic             record_path_empty,
  output logic [LANES-1:0] lane_clk_en,
  output logic             clk_decoder,
  output logic             clk_merge,
  output logic             idle
);

  localparam logic [12:0] STOP_CYCLES = 13'd4352;

  logic [12:0] watchdog;
  logic        stream_stopped;
  logic        gate_off;
  logic        clock_on;
  logic        decoder_enable;
  logic        merge_enable;

  // watchdog
  assign stream_stopped = watchdog == STOP_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n || capture_frame_start || mbist_active) begin
      watchdog <= '0;
    end else if (!stream_stopped) begin
      watchdog <= watchdog + 13'd1;
    end
  end

  // gate decision
  assign gate_off = stream_stopped & ~window_active & ~mbist_active & ~config_pending & record_path_empty;
  assign clock_on = capture_frame_start | ~gate_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clk_en <= '1;
      decoder_enable <= 1'b1;
      merge_enable <= 1'b1;
    end else begin
      lane_clk_en <= {LANES{clock_on}};
      decoder_enable <= clock_on;
      merge_enable <= clock_on;
    end
  end

  assign idle = ~lane_clk_en[0];

  // top clock gates
  pcu_clock_gate u_gate_decoder (
    .clk         (clk),
    .enable      (decoder_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_decoder)
  );

  pcu_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

endmodule
