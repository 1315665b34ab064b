// Slot counter and frame acceptance of a lane.
// The counter holds the slot of the word in the slot stage and stops at 1087.
// A frame start is accepted from slot 1037 on, once the counter has stopped, or
// 14 cycles after an early start (and from slot 270, past any init sweep), which
// turns the rest of its frame into bubbles.
module pcu_lane_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        init_pending,
  input  logic        sweep_active,
  input  logic        mbist_active,
  output logic [10:0] slot,
  output logic        slot_read,
  output logic        frame_begin,
  output logic        init_begin,
  output logic [23:0] frame_number,
  output logic        drained
);

  localparam logic [10:0] SLOT_LAST = 11'd1087;
  localparam logic [10:0] SLOT_BEFORE_LATE = 11'd1035;
  localparam logic [10:0] SLOT_BEFORE_SWEPT = 11'd268;
  localparam logic [3:0] ERROR_HOLD = 4'd14;
  localparam logic [3:0] QUIET_FULL = 4'd13;

  logic        frame_live;
  logic        frame_broken;
  logic        reset_sweep;
  logic [3:0]  since_error;
  logic [3:0]  quiet_cycles;
  logic [23:0] frame_count;
  logic        count_clk;

  logic        slot_late;
  logic        slot_swept;
  logic [10:0] next_slot;
  logic        recent_error;
  logic        ignore_start;
  logic        accept;
  logic        early;
  logic        start_live;

  // would-be slot of this cycle
  assign next_slot = (slot == SLOT_LAST) ? SLOT_LAST : slot + 11'd1;
  assign recent_error = (since_error < ERROR_HOLD);

  // The top ignores frame starts while the lanes clear their memories after
  // reset, so we do the same to keep both slot counters in step.
  assign ignore_start = reset_sweep & sweep_active;

  assign accept = frame_start & ~ignore_start & ~recent_error & (slot_late | (frame_broken & slot_swept));
  assign early = frame_start & ~ignore_start & ~accept;

  // A frame reads wells only if it begins with no sweep, lane init or MBIST run.
  assign start_live = ~(init_pending | sweep_active | mbist_active);

  // slot counter and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_LAST;
      slot_late <= 1'b1;
      slot_swept <= 1'b1;
      slot_read <= 1'b0;
      frame_live <= 1'b0;
      frame_broken <= 1'b0;
      frame_begin <= 1'b0;
      init_begin <= 1'b0;
      since_error <= ERROR_HOLD;
    end else begin
      slot_late <= ~accept & (slot >= SLOT_BEFORE_LATE);
      slot_swept <= ~accept & (slot >= SLOT_BEFORE_SWEPT);
      frame_begin <= accept;
      init_begin <= accept & init_pending & ~mbist_active;

      if (accept) begin
        slot <= '0;
        slot_read <= start_live;
        frame_live <= start_live;
        frame_broken <= 1'b0;
      end else if (early) begin
        slot <= next_slot;
        slot_read <= 1'b0;
        frame_live <= 1'b0;
        frame_broken <= 1'b1;
      end else begin
        slot <= next_slot;
        slot_read <= frame_live & ~mbist_active & ~next_slot[10];
        frame_live <= frame_live & ~mbist_active;
      end

      if (early) begin
        since_error <= 4'd1;
      end else if (recent_error) begin
        since_error <= since_error + 4'd1;
      end
    end
  end

  // The frame number advances one cycle after the acceptance and reaches the
  // datapath a cycle later still, while the pipeline is empty. The private
  // counter keeps the incrementer away from the datapath load.
  pcu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_begin),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count <= '1;
    end else begin
      frame_count <= frame_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '1;
    end else begin
      frame_number <= frame_count;
    end
  end

  // reset sweep flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_sweep <= 1'b1;
    end else begin
      reset_sweep <= reset_sweep & sweep_active;
    end
  end

  // Count the cycles since the last read. A per-well write may use the banks
  // only when no read was issued in this or the previous 13 cycles, because a
  // word read in that window would be written back over it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= QUIET_FULL;
    end else if (slot_read) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != QUIET_FULL) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  assign drained = ~slot_read & (quiet_cycles == QUIET_FULL);

endmodule
