// Emission scores and log-likelihood ratios of the four dyes
//
// E1 forms three times the brightness, E2 multiplies the brightness by the 16
// profile bytes, and E3 adds the background to form the 20 Poisson rates and takes
// their logarithms and the rate sum of each model. F1 weights each logarithm by
// its count and adds the rate term in carry-save form. F2 subtracts the
// background score from each dye score while both are still in carry-save form,
// so each ratio needs one carry-propagate adder before its shift and saturation.
module pcu_emission (
  input  logic                    clk_e1,
  input  logic                    clk_e2,
  input  logic                    clk_e3,
  input  logic                    clk_f1,
  input  logic                    clk_f2,
  input  logic [13:0]             brightness,
  input  logic [127:0]            prof,
  input  logic [47:0]             e2_background,
  input  logic [23:0]             e3_counts,
  output logic [3:0][12:0]        f2_llr
);

  // Brightness and its triple, one copy per dye
  //
  // The products need both at the start of their cycle. A single register would
  // drive 64 multiplexers through a buffer tree that costs the E2 stage about
  // 40 ps, so each dye's four products get their own copy, kept apart from the
  // others in synthesis.
  logic [3:0][13:0] e1_brightness;
  logic [3:0][15:0] e1_brightness_triple;

  for (genvar dye = 0; dye < 4; dye++) begin : g_brightness
    (* keep *)
    always_ff @(posedge clk_e1) begin
      e1_brightness[dye] <= brightness;
      e1_brightness_triple[dye] <= 16'(brightness) + 16'({brightness, 1'b0});
    end
  end

  // Brightness products
  //
  // Each product takes radix-4 digits of the profile byte, selecting 0, 1, 2 or 3
  // times the brightness.
  logic [3:0][3:0][13:0] product;
  logic [3:0][3:0][13:0] e2_product;

  for (genvar dye = 0; dye < 4; dye++) begin : g_dye
    for (genvar bin = 0; bin < 4; bin++) begin : g_bin
      logic [7:0]       profile;
      logic [3:0][21:0] rows;
      logic [21:0]      row_sum;
      logic [21:0]      row_carry;
      logic [21:0]      scaled;

      assign profile = prof[32*dye+8*bin +: 8];

      for (genvar digit = 0; digit < 4; digit++) begin : g_digit
        logic [15:0] multiple;

        always_comb begin
          case (profile[2*digit +: 2])
            2'd0: multiple = '0;
            2'd1: multiple = 16'(e1_brightness[dye]);
            2'd2: multiple = 16'({e1_brightness[dye], 1'b0});
            default: multiple = e1_brightness_triple[dye];
          endcase
        end

        assign rows[digit] = 22'(multiple) << (2 * digit);
      end

      pcu_csa_tree #(
        .OPERANDS (4),
        .WIDTH    (22)
      ) u_tree (
        .operands (rows),
        .sum      (row_sum),
        .carry    (row_carry)
      );

      assign scaled = row_sum + row_carry;
      assign product[dye][bin] = scaled[21:8];
    end
  end

  always_ff @(posedge clk_e2) begin
    e2_product <= product;
  end

  // Rates, logarithms and rate sums
  //
  // Model 0 is the background, model d + 1 is dye d. The floor of 1 is needed only
  // in the sums, because lg(0) already equals lg(1). A dye rate is zero only when
  // both its background and its product are, so the floor sets bit 0 of that
  // product in the sum. The background sum is shared by the dye models in
  // carry-save form.
  logic [3:0][11:0]      background;
  logic [3:0][11:0]      background_floored;
  logic [16:0]           background_sum;
  logic [16:0]           background_carry;
  logic [4:0][3:0][14:0] rate;
  logic [4:0][3:0][9:0]  log;
  logic [4:0][16:0]      total;
  logic [4:0][3:0][9:0]  e3_log;
  logic [4:0][16:0]      e3_total;

  assign background = e2_background;

  for (genvar bin = 0; bin < 4; bin++) begin : g_background_rate
    assign rate[0][bin] = 15'(background[bin]);
    assign background_floored[bin] = {background[bin][11:1], background[bin][0] || background[bin] == '0};
  end

  assign total[0] = 17'(background_floored[0]) + 17'(background_floored[1]) + 17'(background_floored[2]) + 17'(background_floored[3]);

  pcu_csa_tree #(
    .OPERANDS (4),
    .WIDTH    (17)
  ) u_background_tree (
    .operands ({17'(background[3]), 17'(background[2]), 17'(background[1]), 17'(background[0])}),
    .sum      (background_sum),
    .carry    (background_carry)
  );

  for (genvar dye = 0; dye < 4; dye++) begin : g_dye_rate
    logic [5:0][16:0] operands;
    logic [16:0]      total_sum;
    logic [16:0]      total_carry;

    for (genvar bin = 0; bin < 4; bin++) begin : g_bin
      logic [13:0] share;

      assign rate[dye+1][bin] = 15'(background[bin]) + 15'(e2_product[dye][bin]);
      assign share = {e2_product[dye][bin][13:1], e2_product[dye][bin][0] || (background[bin] == '0 && e2_product[dye][bin] == '0)};
      assign operands[bin] = 17'(share);
    end

    assign operands[4] = background_sum;
    assign operands[5] = background_carry;

    pcu_csa_tree #(
      .OPERANDS (6),
      .WIDTH    (17)
    ) u_total_tree (
      .operands (operands),
      .sum      (total_sum),
      .carry    (total_carry)
    );

    assign total[dye+1] = total_sum + total_carry;
  end

  for (genvar model = 0; model < 5; model++) begin : g_log_model
    for (genvar bin = 0; bin < 4; bin++) begin : g_log_bin
      pcu_log2 u_log2 (
        .rate (rate[model][bin]),
        .log  (log[model][bin])
      );
    end
  end

  always_ff @(posedge clk_e3) begin
    e3_log <= log;
    e3_total <= total;
  end

  // Carry-save scores
  //
  // The counts enter as three radix-4 digits per bin. The rate term is taken as
  // (255 - 369 * LAM) / 256 rounded down, with 369 as 512 - 128 - 16 + 1, so LAM
  // enters as four rows shifted by 1, -1, -4 and -8 bits, two of them inverted.
  // The bits shifted out, the 255 and the +1 of both inversions depend on
  // LAM[7:0] alone, so we add them apart into a carry of 2 to 4 that rides in the
  // free low bits of one product row. The tree then holds the score itself.
  logic [4:0][19:0]  score_sum;
  logic [4:0][19:0]  score_carry;
  logic [4:0][19:0]  f1_sum;
  logic [4:0][19:0]  f1_carry;

  for (genvar model = 0; model < 5; model++) begin : g_score
    logic [9:0]        fraction_sum;
    logic [2:0]        fraction_carry;
    logic [15:0][19:0] operands;

    // Carry out of the fractional bits
    assign fraction_sum = 10'd511 + 10'({e3_total[model][0], 7'b0}) + 10'({e3_total[model][3:0], 4'b0}) - 10'(e3_total[model][7:0]);
    assign fraction_carry = 3'(fraction_sum[9:8]) + 3'd1;

    for (genvar bin = 0; bin < 4; bin++) begin : g_product
      logic [11:0] log_triple;

      assign log_triple = 12'(e3_log[model][bin]) + 12'({e3_log[model][bin], 1'b0});

      for (genvar digit = 0; digit < 3; digit++) begin : g_digit
        logic [11:0] multiple;
        logic [19:0] row;

        always_comb begin
          case (e3_counts[6*bin+2*digit +: 2])
            2'd0: multiple = '0;
            2'd1: multiple = 12'(e3_log[model][bin]);
            2'd2: multiple = 12'({e3_log[model][bin], 1'b0});
            default: multiple = log_triple;
          endcase
        end

        assign row = 20'(multiple) << (2 * digit);

        if (bin == 0 && digit == 2) begin : g_constant
          assign operands[4*digit+bin] = row | 20'(fraction_carry);
        end else begin : g_plain
          assign operands[4*digit+bin] = row;
        end
      end
    end

    assign operands[12] = ~(20'(e3_total[model]) << 1);
    assign operands[13] = 20'(e3_total[model][16:1]);
    assign operands[14] = 20'(e3_total[model][16:4]);
    assign operands[15] = ~20'(e3_total[model][16:8]);

    pcu_csa_tree #(
      .OPERANDS (16),
      .WIDTH    (20)
    ) u_tree (
      .operands (operands),
      .sum      (score_sum[model]),
      .carry    (score_carry[model])
    );
  end

  always_ff @(posedge clk_f1) begin
    f1_sum <= score_sum;
    f1_carry <= score_carry;
  end

  // Ratio saturation
  function automatic logic [12:0] saturate(logic [5:0] upper, logic [11:0] lower);
    if (&upper || !(|upper)) begin
      return {upper[0], lower};
    end else if (upper[5]) begin
      return 13'h1000;
    end else begin
      return 13'h0fff;
    end
  endfunction

  // Score differences
  //
  // S_d - S_0 is taken from the vectors directly. A 4:2 compressor adds the
  // inverted background vectors, and the +2 of the inversions fills bit 0 of both
  // carry vectors. Scores fit in 19 bits, so 20 bits give the difference exactly.
  // The adder is split at bit 14, and both outcomes of the upper six bits are
  // saturated ahead of the carry into bit 14, which then only picks one ratio.
  logic [3:0][12:0] llr;

  for (genvar dye = 0; dye < 4; dye++) begin : g_difference
    logic [19:0] first_sum;
    logic [19:0] first_carry;
    logic [19:0] second_sum;
    logic [19:0] second_carry;
    logic [19:0] addend;
    logic [14:0] lower;
    logic [5:0]  upper;
    logic [6:0]  upper_next;
    logic [12:0] ratio;
    logic [12:0] ratio_next;

    pcu_csa #(.WIDTH(20)) u_first (
      .a     (f1_sum[dye+1]),
      .b     (f1_carry[dye+1]),
      .c     (~f1_sum[0]),
      .sum   (first_sum),
      .carry (first_carry)
    );

    pcu_csa #(.WIDTH(20)) u_second (
      .a     (first_sum),
      .b     ({first_carry[19:1], 1'b1}),
      .c     (~f1_carry[0]),
      .sum   (second_sum),
      .carry (second_carry)
    );

    assign addend = {second_carry[19:1], 1'b1};

    // Split adder
    assign lower = 15'(second_sum[13:0]) + 15'(addend[13:0]);
    assign upper = second_sum[19:14] + addend[19:14];
    assign upper_next = {second_sum[19:14], 1'b1} + {addend[19:14], 1'b1};

    // Saturation of both outcomes
    assign ratio = saturate(upper, lower[13:2]);
    assign ratio_next = saturate(upper_next[6:1], lower[13:2]);

    assign llr[dye] = lower[14] ? ratio_next : ratio;
  end

  always_ff @(posedge clk_f2) begin
    f2_llr <= llr;
  end

endmodule
