// Forward filter of one dye in the log domain
//
// F1 forms the two differences of z plus a transition constant against another
// constant, which the Jacobian logarithms need. F2 evaluates lse for the
// numerator and the denominator. F3 adds this prediction to the dye's
// log-likelihood ratio from the emission scores and saturates the new z.
module pcu_filter (
  input  logic               clk_f1,
  input  logic               clk_f2,
  input  logic               clk_f3,
  input  logic signed [11:0] z,
  input  logic [47:0]        trans,
  input  logic signed [12:0] f2_llr,
  output logic signed [11:0] f3_z
);

  logic signed [11:0] c_sb;
  logic signed [11:0] c_on;
  logic signed [11:0] c_off;
  logic signed [11:0] c_su;

  assign c_sb = trans[11:0];
  assign c_on = trans[23:12];
  assign c_off = trans[35:24];
  assign c_su = trans[47:36];

  // lse operands: index 0 is the numerator, 1 the denominator
  //
  // lse(a, b) is taken as b + max(a - b, 0) + J(|a - b|), so only the difference
  // a - b is registered.
  logic signed [11:0] right [2];
  logic signed [13:0] difference [2];
  logic signed [13:0] f1_difference [2];

  assign right[0] = c_on;
  assign right[1] = c_su;

  assign difference[0] = 14'(z) + 14'(c_sb) - 14'(c_on);
  assign difference[1] = 14'(z) + 14'(c_off) - 14'(c_su);

  always_ff @(posedge clk_f1) begin
    f1_difference[0] <= difference[0];
    f1_difference[1] <= difference[1];
  end

  // Jacobian logarithms
  logic signed [13:0] lse [2];
  logic signed [13:0] f2_lse [2];

  for (genvar term = 0; term < 2; term++) begin : g_lse
    logic               negative;
    logic signed [13:0] excess;
    logic [13:0]        distance;
    logic [4:0]         table_value;
    logic [4:0]         correction;

    assign negative = f1_difference[term][13];
    assign excess = negative ? 14'sd0 : f1_difference[term];
    assign distance = negative ? -f1_difference[term] : f1_difference[term];

    pcu_lse_table u_table (
      .index (distance[6:0]),
      .value (table_value)
    );

    assign correction = (distance[13:7] == '0) ? table_value : 5'd0;
    assign lse[term] = 14'(right[term]) + excess + 14'($signed({1'b0, correction}));
  end

  always_ff @(posedge clk_f2) begin
    f2_lse[0] <= lse[0];
    f2_lse[1] <= lse[1];
  end

  // New log-odds, saturated to 12 bits
  logic signed [15:0] z_sum;
  logic signed [11:0] z_new;

  assign z_sum = 16'(f2_lse[0]) - 16'(f2_lse[1]) + 16'(f2_llr);

  always_comb begin
    if (z_sum > 16'sd2047) begin
      z_new = 12'sd2047;
    end else if (z_sum < -16'sd2048) begin
      z_new = -12'sd2048;
    end else begin
      z_new = z_sum[11:0];
    end
  end

  always_ff @(posedge clk_f3) begin
    f3_z <= z_new;
  end

endmodule
