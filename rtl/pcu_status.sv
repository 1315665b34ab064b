// Status counters and the snapshot that test access reads. A rising snapshot
// request from ta_tck copies every counter at once; the copy then stays
// unchanged until the next request, so ta_tck can capture it safely.
module pcu_status #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_accepted,
  input  logic               frame_error,
  input  logic               well_slot,
  input  logic               frame_end,
  input  logic               crc_error,
  input  logic               op_error,
  input  logic               dropped_write,
  input  logic [3*LANES-1:0] lane_rec_dropped,
  input  logic               idle,
  input  logic               snapshot_request,
  output logic [99:0]        status_snapshot,
  output logic [127:0]       drops_snapshot
);

  logic               accepted_event;
  logic               error_event;
  logic               well_event;
  logic               end_event;
  logic [23:0]        frames;
  logic [10:0]        wells_current;
  logic [10:0]        wells_last_frame;
  logic [15:0]        frame_errors;
  logic [15:0]        crc_errors;
  logic [15:0]        op_errors;
  logic [15:0]        dropped_writes;
  logic [3*LANES-1:0] dropped_capture;
  logic [15:0]        lane_drops [LANES];
  logic [127:0]       drops_now;

  logic               request_sync;
  logic               request_last;
  logic               copy;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(amount);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // frame events, registered to keep the counters off the acceptance logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      error_event <= 1'b0;
      well_event <= 1'b0;
      end_event <= 1'b0;
    end else begin
      accepted_event <= frame_accepted;
      error_event <= frame_error;
      well_event <= well_slot;
      end_event <= frame_end;
    end
  end

  // frame counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      wells_current <= '0;
      wells_last_frame <= '0;
    end else begin
      if (accepted_event) begin
        frames <= frames + 24'd1;
      end

      if (end_event) begin
        wells_last_frame <= wells_current;
        wells_current <= 11'(well_event);
      end else if (well_event) begin
        wells_current <= wells_current + 11'd1;
      end
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= '0;
      crc_errors <= '0;
      op_errors <= '0;
      dropped_writes <= '0;
    end else begin
      frame_errors <= saturating_add(frame_errors, 3'(error_event));
      crc_errors <= saturating_add(crc_errors, 3'(crc_error));
      op_errors <= saturating_add(op_errors, 3'(op_error));
      dropped_writes <= saturating_add(dropped_writes, 3'(dropped_write));
    end
  end

  // dropped records, captured beside each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_capture <= '0;
    end else begin
      dropped_capture <= lane_rec_dropped;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_drops[lane] <= '0;
      end else begin
        lane_drops[lane] <= saturating_add(lane_drops[lane], dropped_capture[3*lane +: 3]);
      end
    end
  end

  always_comb begin
    drops_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drops_now[16*lane +: 16] = lane_drops[lane];
    end
  end

  // snapshot on a rising request
  pcu_sync u_sync_snapshot_request (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // The detector and the snapshot have no reset, so rst_n never changes
  // the bits that test access may be capturing. A request while rst_n is
  // low copies the cleared counters.
  always_ff @(posedge clk) begin
    request_last <= request_sync;
  end

  assign copy = request_sync & ~request_last;

  always_ff @(posedge clk) begin
    if (copy) begin
      status_snapshot <= {idle, dropped_writes, op_errors, crc_errors, frame_errors, wells_last_frame, frames};
      drops_snapshot <= drops_now;
    end
  end

endmodule
