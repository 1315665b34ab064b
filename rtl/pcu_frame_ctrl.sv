// Top slot counter. It follows the same frame rules as the lanes, one slot at
// a time on the captured frame start, and tells the decoder which captured
// slots hold packets. After reset it ignores frame starts for a fixed window
// while the lanes clear their memories, counts them as errors and keeps them
// away from the lanes.
module pcu_frame_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic capture_frame_start,
  input  logic mbist_active,
  output logic forward_enable,
  output logic window_active,
  output logic frame_accepted,
  output logic frame_error,
  output logic well_slot,
  output logic frame_end,
  output logic spare_slot,
  output logic late_slot
);

  localparam logic [10:0] SLOT_FIRST_SPARE = 11'd1024;
  localparam logic [10:0] SLOT_FIRST_ACCEPT = 11'd1037;
  localparam logic [10:0] SLOT_SWEEP_DONE = 11'd270;
  localparam logic [10:0] SLOT_FIRST_LATE = 11'd1075;
  localparam logic [10:0] SLOT_LAST = 11'd1087;
  localparam logic [3:0] RESTART_GAP = 4'd14;

  // The window counts from our own reset release, two edges after the first
  // edge that samples rst_n high. Counting 298 ignores exactly the frame starts
  // sampled at the first 300 edges, so the window is 300 cycles at the pins.
  localparam logic [8:0] WINDOW_CYCLES = 9'd298;

  logic [8:0]  window_count;
  logic [10:0] slot;
  logic        stopped;
  logic        cut;
  logic        live;
  logic [3:0]  since_error;

  logic        start_seen;
  logic        restart_hold;
  logic        accept_ready;
  logic        early_start;
  logic        bubble;

  // acceptance of the captured frame start
  assign forward_enable = ~window_active;
  assign start_seen = capture_frame_start & ~window_active;
  assign restart_hold = since_error < RESTART_GAP;
  // A cut frame may hold a lane init sweep in slots 0 to 255, so the restart
  // also waits for slot 270.
  assign accept_ready = ~restart_hold & (stopped | (slot >= (cut ? SLOT_SWEEP_DONE : SLOT_FIRST_ACCEPT)));
  assign frame_accepted = start_seen & accept_ready;
  assign early_start = start_seen & ~accept_ready;
  assign frame_error = capture_frame_start & (window_active | ~accept_ready);

  // slot classes of the captured slot
  assign bubble = cut | early_start;
  assign well_slot = frame_accepted | (~stopped & ~bubble & (slot < SLOT_FIRST_SPARE));
  assign spare_slot = ~stopped & ~bubble & ~frame_accepted & live & ~mbist_active & (slot >= SLOT_FIRST_SPARE);
  assign late_slot = slot >= SLOT_FIRST_LATE;
  assign frame_end = ~stopped & (frame_accepted | (slot == SLOT_LAST));

  // post-reset window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= WINDOW_CYCLES;
      window_active <= 1'b1;
    end else if (window_active) begin
      window_count <= window_count - 9'd1;
      window_active <= window_count != 9'd1;
    end
  end

  // slot counter, held at the last slot when no frame start comes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_LAST;
      stopped <= 1'b1;
    end else if (frame_accepted) begin
      slot <= 11'd1;
      stopped <= 1'b0;
    end else if (stopped || slot == SLOT_LAST) begin
      stopped <= 1'b1;
    end else begin
      slot <= slot + 11'd1;
    end
  end

  // cut frames and the restart gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut <= 1'b0;
      since_error <= RESTART_GAP;
    end else begin
      if (frame_accepted) begin
        cut <= 1'b0;
      end else if (early_start) begin
        cut <= 1'b1;
      end

      if (early_start) begin
        since_error <= 4'd1;
      end else if (restart_hold) begin
        since_error <= since_error + 4'd1;
      end
    end
  end

  // A frame that starts during an MBIST run, or in which one begins, carries
  // no packets, so decoding resumes with the next frame accepted after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (frame_accepted) begin
      live <= ~mbist_active;
    end else if (mbist_active) begin
      live <= 1'b0;
    end
  end

endmodule
