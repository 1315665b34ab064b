// Background and brightness adaptation
//
// With no dye open after the tracker, each bin's background moves towards 64 times
// its count by 2^-bg_shift of the gap. With exactly one dye open, the brightness
// moves towards the counts above background by 2^-br_shift. The gaps do not depend
// on the tracker, so they are formed in T2 next to it; U1 shifts them and decides,
// and U2 adds, clamps and assembles the new parameter word.
module pcu_adapt (
  input  logic        clk_t2,
  input  logic        clk_u1,
  input  logic        clk_u2,
  input  logic [23:0] counts,
  input  logic [63:0] param,
  input  logic [3:0]  open,
  input  logic [3:0]  bg_shift,
  input  logic [3:0]  br_shift,
  output logic [63:0] u2_param
);

  logic [3:0][11:0] background;
  logic [13:0]      brightness;
  logic [3:0][11:0] target;

  assign background = param[47:0];
  assign brightness = param[61:48];

  for (genvar bin = 0; bin < 4; bin++) begin : g_target
    assign target[bin] = {counts[6*bin +: 6], 6'b0};
  end

  // Gaps
  logic signed [12:0] background_gap [4];
  logic signed [15:0] brightness_gap;
  logic signed [12:0] t2_background_gap [4];
  logic signed [15:0] t2_brightness_gap;
  logic [63:0]        t2_param;

  for (genvar bin = 0; bin < 4; bin++) begin : g_background_gap
    assign background_gap[bin] = $signed({1'b0, target[bin]}) - $signed({1'b0, background[bin]});
  end

  assign brightness_gap = 16'(target[0]) + 16'(target[1]) + 16'(target[2]) + 16'(target[3])
                        - 16'(background[0]) - 16'(background[1]) - 16'(background[2]) - 16'(background[3])
                        - 16'(brightness);

  always_ff @(posedge clk_t2) begin
    t2_background_gap[0] <= background_gap[0];
    t2_background_gap[1] <= background_gap[1];
    t2_background_gap[2] <= background_gap[2];
    t2_background_gap[3] <= background_gap[3];
    t2_brightness_gap <= brightness_gap;
    t2_param <= param;
  end

  // Shifted steps and decision
  logic [2:0]         open_count;
  logic signed [12:0] background_step [4];
  logic signed [12:0] u1_background_step [4];
  logic signed [15:0] u1_brightness_step;
  logic               u1_background_update;
  logic               u1_brightness_update;
  logic [63:0]        u1_param;

  assign open_count = 3'(open[0]) + 3'(open[1]) + 3'(open[2]) + 3'(open[3]);

  for (genvar bin = 0; bin < 4; bin++) begin : g_background_step
    assign background_step[bin] = t2_background_gap[bin] >>> bg_shift;
  end

  always_ff @(posedge clk_u1) begin
    u1_background_step[0] <= background_step[0];
    u1_background_step[1] <= background_step[1];
    u1_background_step[2] <= background_step[2];
    u1_background_step[3] <= background_step[3];
    u1_brightness_step <= t2_brightness_gap >>> br_shift;
    u1_background_update <= open_count == 3'd0 && bg_shift != 4'd0;
    u1_brightness_update <= open_count == 3'd1 && br_shift != 4'd0;
    u1_param <= t2_param;
  end

  // Updates
  logic [3:0][11:0]   u1_background;
  logic [13:0]        u1_brightness;
  logic [3:0][11:0]   background_next;
  logic signed [16:0] brightness_sum;
  logic [13:0]        brightness_next;

  assign u1_background = u1_param[47:0];
  assign u1_brightness = u1_param[61:48];

  // The background needs no clamp, because with a shift of at least 1 the result
  // lies between the old background and 64 k.
  for (genvar bin = 0; bin < 4; bin++) begin : g_background_next
    logic signed [12:0] updated;

    assign updated = $signed({1'b0, u1_background[bin]}) + u1_background_step[bin];
    assign background_next[bin] = u1_background_update ? updated[11:0] : u1_background[bin];
  end

  // The brightness can undershoot zero but never passes 16,383, so only the lower
  // clamp is built.
  assign brightness_sum = $signed({3'b0, u1_brightness}) + 17'(u1_brightness_step);

  always_comb begin
    if (!u1_brightness_update) begin
      brightness_next = u1_brightness;
    end else if (brightness_sum < 0) begin
      brightness_next = '0;
    end else begin
      brightness_next = brightness_sum[13:0];
    end
  end

  always_ff @(posedge clk_u2) begin
    u2_param <= {u1_param[63:62], brightness_next, background_next};
  end

endmodule
