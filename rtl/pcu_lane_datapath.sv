// Arithmetic pipeline of a lane, from the first read-data registers to the write word
//
// One occupied well enters per cycle and leaves ten register stages later with its
// new state word, adapted parameter word and up to four closed pulse records.
// Valid bits run down a free-running shift register, and every stage register
// bank is clocked through its own gate, so bubbles and empty wells cost no data
// clocks. Data registers have no reset.
module pcu_lane_datapath (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [9:0]    in_well,
  input  logic [23:0]   in_counts,
  input  logic [127:0]  in_state,
  input  logic [63:0]   in_param,
  input  logic [23:0]   frame,
  input  logic [127:0]  prof,
  input  logic [191:0]  trans,
  input  logic [95:0]   thresh,
  input  logic [19:0]   adapt,
  output logic          out_valid,
  output logic [9:0]    out_well,
  output logic [127:0]  out_state,
  output logic [63:0]   out_param,
  output logic [3:0]    out_rec_valid,
  output logic [243:0]  out_rec_data
);

  // Valid pipeline
  logic       e1_valid;
  logic       e2_valid;
  logic       e3_valid;
  logic       f1_valid;
  logic       f2_valid;
  logic       f3_valid;
  logic       t1_valid;
  logic       t2_valid;
  logic       u1_valid;
  logic       u2_valid;
  logic [3:0] t2_close;
  logic [3:0] u1_rec_valid;
  logic [3:0] u2_rec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u1_rec_valid <= '0;
      u2_rec_valid <= '0;
    end else begin
      e1_valid <= in_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      f1_valid <= e3_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      t1_valid <= f3_valid;
      t2_valid <= t1_valid;
      u1_valid <= t2_valid;
      u2_valid <= u1_valid;
      u1_rec_valid <= t2_valid ? t2_close : 4'b0;
      u2_rec_valid <= u1_rec_valid;
    end
  end

  // Stage clock gates
  logic clk_e1;
  logic clk_e2;
  logic clk_e3;
  logic clk_f1;
  logic clk_f2;
  logic clk_f3;
  logic clk_t1;
  logic clk_t2;
  logic clk_u1;
  logic clk_u2;

  pcu_clock_gate u_gate_e1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clk_e1));
  pcu_clock_gate u_gate_e2 (.clk(clk), .enable(e1_valid), .test_enable(scan_en), .gated_clk(clk_e2));
  pcu_clock_gate u_gate_e3 (.clk(clk), .enable(e2_valid), .test_enable(scan_en), .gated_clk(clk_e3));
  pcu_clock_gate u_gate_f1 (.clk(clk), .enable(e3_valid), .test_enable(scan_en), .gated_clk(clk_f1));
  pcu_clock_gate u_gate_f2 (.clk(clk), .enable(f1_valid), .test_enable(scan_en), .gated_clk(clk_f2));
  pcu_clock_gate u_gate_f3 (.clk(clk), .enable(f2_valid), .test_enable(scan_en), .gated_clk(clk_f3));
  pcu_clock_gate u_gate_t1 (.clk(clk), .enable(f3_valid), .test_enable(scan_en), .gated_clk(clk_t1));
  pcu_clock_gate u_gate_t2 (.clk(clk), .enable(t1_valid), .test_enable(scan_en), .gated_clk(clk_t2));
  pcu_clock_gate u_gate_u1 (.clk(clk), .enable(t2_valid), .test_enable(scan_en), .gated_clk(clk_u1));
  pcu_clock_gate u_gate_u2 (.clk(clk), .enable(u1_valid), .test_enable(scan_en), .gated_clk(clk_u2));

  // Words carried past the arithmetic
  logic [9:0]   e1_well;
  logic [9:0]   e2_well;
  logic [9:0]   e3_well;
  logic [9:0]   f1_well;
  logic [9:0]   f2_well;
  logic [9:0]   f3_well;
  logic [9:0]   t1_well;
  logic [9:0]   t2_well;
  logic [9:0]   u1_well;
  logic [9:0]   u2_well;
  logic [23:0]  e1_counts;
  logic [23:0]  e2_counts;
  logic [23:0]  e3_counts;
  logic [23:0]  f1_counts;
  logic [23:0]  f2_counts;
  logic [23:0]  f3_counts;
  logic [23:0]  t1_counts;
  logic [63:0]  e1_param;
  logic [63:0]  e2_param;
  logic [63:0]  e3_param;
  logic [63:0]  f1_param;
  logic [63:0]  f2_param;
  logic [63:0]  f3_param;
  logic [63:0]  t1_param;
  logic [127:0] e1_state;
  logic [127:0] e2_state;
  logic [127:0] e3_state;
  logic [3:0][19:0] f1_pulse;
  logic [3:0][19:0] f2_pulse;
  logic [3:0][19:0] f3_pulse;

  always_ff @(posedge clk_e1) begin
    e1_well <= in_well;
    e1_counts <= in_counts;
    e1_param <= in_param;
    e1_state <= in_state;
  end

  always_ff @(posedge clk_e2) begin
    e2_well <= e1_well;
    e2_counts <= e1_counts;
    e2_param <= e1_param;
    e2_state <= e1_state;
  end

  always_ff @(posedge clk_e3) begin
    e3_well <= e2_well;
    e3_counts <= e2_counts;
    e3_param <= e2_param;
    e3_state <= e2_state;
  end

  // Only open, dur and conf of each dye travel on, since z is replaced in F1 to F3
  always_ff @(posedge clk_f1) begin
    f1_well <= e3_well;
    f1_counts <= e3_counts;
    f1_param <= e3_param;
    for (int dye = 0; dye < 4; dye++) begin
      f1_pulse[dye] <= e3_state[32*dye+12 +: 20];
    end
  end

  always_ff @(posedge clk_f2) begin
    f2_well <= f1_well;
    f2_counts <= f1_counts;
    f2_param <= f1_param;
    f2_pulse <= f1_pulse;
  end

  always_ff @(posedge clk_f3) begin
    f3_well <= f2_well;
    f3_counts <= f2_counts;
    f3_param <= f2_param;
    f3_pulse <= f2_pulse;
  end

  always_ff @(posedge clk_t1) begin
    t1_well <= f3_well;
    t1_counts <= f3_counts;
    t1_param <= f3_param;
  end

  always_ff @(posedge clk_t2) begin
    t2_well <= t1_well;
  end

  // Emission
  logic [3:0][12:0] f2_llr;

  pcu_emission u_emission (
    .clk_e1        (clk_e1),
    .clk_e2        (clk_e2),
    .clk_e3        (clk_e3),
    .clk_f1        (clk_f1),
    .clk_f2        (clk_f2),
    .brightness    (in_param[61:48]),
    .prof          (prof),
    .e2_background (e2_param[47:0]),
    .e3_counts     (e3_counts),
    .f2_llr        (f2_llr)
  );

  // Filters and trackers
  logic [3:0][31:0] t2_field;
  logic [3:0][12:0] t2_record_duration;
  logic [3:0][5:0]  t2_record_confidence;
  logic [3:0]       t2_open;

  for (genvar dye = 0; dye < 4; dye++) begin : g_dye
    logic signed [11:0] f3_z;

    pcu_filter u_filter (
      .clk_f1           (clk_f1),
      .clk_f2           (clk_f2),
      .clk_f3           (clk_f3),
      .z                (e3_state[32*dye +: 12]),
      .trans            (trans[48*dye +: 48]),
      .f2_llr           (f2_llr[dye]),
      .f3_z             (f3_z)
    );

    pcu_tracker u_tracker (
      .clk_t1               (clk_t1),
      .clk_t2               (clk_t2),
      .z                    (f3_z),
      .pulse                (f3_pulse[dye]),
      .thresh               (thresh[24*dye +: 24]),
      .conf_level           (adapt[11:0]),
      .t2_field             (t2_field[dye]),
      .t2_close             (t2_close[dye]),
      .t2_record_duration   (t2_record_duration[dye]),
      .t2_record_confidence (t2_record_confidence[dye])
    );

    assign t2_open[dye] = t2_field[dye][12];
  end

  // Adaptation
  pcu_adapt u_adapt (
    .clk_t2   (clk_t2),
    .clk_u1   (clk_u1),
    .clk_u2   (clk_u2),
    .counts   (t1_counts),
    .param    (t1_param),
    .open     (t2_open),
    .bg_shift (adapt[15:12]),
    .br_shift (adapt[19:16]),
    .u2_param (out_param)
  );

  // State words and records
  logic [127:0]     u1_state;
  logic [127:0]     u2_state;
  logic [3:0][12:0] u1_record_duration;
  logic [3:0][5:0]  u1_record_confidence;
  logic [3:0][23:0] u2_record_start;
  logic [3:0][12:0] u2_record_duration;
  logic [3:0][5:0]  u2_record_confidence;
  logic [3:0]       u2_record_flag;

  always_ff @(posedge clk_u1) begin
    u1_well <= t2_well;
    u1_state <= t2_field;
    u1_record_duration <= t2_record_duration;
    u1_record_confidence <= t2_record_confidence;
  end

  // The start frame is formed on the way into U2, so T2 and U1 carry 19 record
  // bits per dye instead of 44.
  always_ff @(posedge clk_u2) begin
    u2_well <= u1_well;
    u2_state <= u1_state;
    for (int dye = 0; dye < 4; dye++) begin
      u2_record_start[dye] <= frame - 24'(u1_record_duration[dye]);
      u2_record_duration[dye] <= u1_record_duration[dye];
      u2_record_confidence[dye] <= u1_record_confidence[dye];
      u2_record_flag[dye] <= u1_record_duration[dye] == 13'h1FFF;
    end
  end

  assign out_valid = u2_valid;
  assign out_well = u2_well;
  assign out_state = u2_state;
  assign out_rec_valid = u2_rec_valid;

  for (genvar dye = 0; dye < 4; dye++) begin : g_record
    assign out_rec_data[61*dye +: 61] = {
      u2_well,
      2'(dye),
      u2_record_start[dye],
      16'(u2_record_duration[dye]),
      8'(u2_record_confidence[dye]),
      u2_record_flag[dye]
    };
  end

endmodule
