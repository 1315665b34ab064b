// Emission scores and log-likelihood ratios of the four dyes
//
// E1 forms three times the brightness, E2 multiplies the brightness by the 16
// profile bytes, and E3 adds the background to form the 20 Poisson rates and takes
// their logarithms and the rate sum of each model. F1 weights each logarithm by
// its count and adds the rate term in carry-save form, and F2 resolves the five
// scores and turns them into the dyes' ratios against the background.
module pcu_emission (
  input  logic                    clk_e1,
  input  logic                    clk_e2,
  input  logic                    clk_e3,
  input  logic                    clk_f1,
  input  logic                    clk_f2,
  input  logic [13:0]             brightness,
  input  logic [13:0]             e1_brightness,
  input  logic [127:0]            prof,
  input  logic [47:0]             e2_background,
  input  logic [23:0]             e3_counts,
  output logic [3:0][12:0]        f2_llr
);

  // Brightness triple
  //
  // The products need it at the start of their cycle, and it has 64 loads, so it
  // gets a stage of its own.
  logic [15:0] e1_brightness_triple;

  always_ff @(posedge clk_e1) begin
    e1_brightness_triple <= 16'(brightness) + 16'({brightness, 1'b0});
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
            2'd1: multiple = 16'(e1_brightness);
            2'd2: multiple = 16'({e1_brightness, 1'b0});
            default: multiple = e1_brightness_triple;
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
  // Each model sums 256 * k_b * lg_b plus 255 - 369 * LAM. The counts enter as
  // three radix-4 digits per bin. 369 is taken as 512 - 128 - 16 + 1, so LAM
  // enters as four shifted rows, two of them inverted. The total shifted right by
  // 8 is the score with the rate term rounded down, as the score definition asks.
  logic [4:0][26:0]  score_sum;
  logic [4:0][26:0]  score_carry;
  logic [4:0][26:0]  f1_sum;
  logic [4:0][26:0]  f1_carry;

  for (genvar model = 0; model < 5; model++) begin : g_score
    logic [15:0][26:0] operands;

    for (genvar bin = 0; bin < 4; bin++) begin : g_product
      logic [11:0] log_triple;

      assign log_triple = 12'(e3_log[model][bin]) + 12'({e3_log[model][bin], 1'b0});

      for (genvar digit = 0; digit < 3; digit++) begin : g_digit
        logic [11:0] multiple;
        logic [26:0] row;

        always_comb begin
          case (e3_counts[6*bin+2*digit +: 2])
            2'd0: multiple = '0;
            2'd1: multiple = 12'(e3_log[model][bin]);
            2'd2: multiple = 12'({e3_log[model][bin], 1'b0});
            default: multiple = log_triple;
          endcase
        end

        assign row = 27'(multiple) << (2 * digit + 8);

        // The rounding constant 255 and the +1 of both inverted rows ride in the
        // free low bits of one product row.
        if (bin == 0 && digit == 1) begin : g_constant
          assign operands[4*digit+bin] = row | 27'd257;
        end else begin : g_plain
          assign operands[4*digit+bin] = row;
        end
      end
    end

    assign operands[12] = ~(27'(e3_total[model]) << 9);
    assign operands[13] = 27'(e3_total[model]) << 7;
    assign operands[14] = 27'(e3_total[model]) << 4;
    assign operands[15] = ~27'(e3_total[model]);

    pcu_csa_tree #(
      .OPERANDS (16),
      .WIDTH    (27)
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

  // Scores and log-likelihood ratios, saturated to 13 bits
  logic [4:0][18:0] score;
  logic [3:0][12:0] llr;

  for (genvar model = 0; model < 5; model++) begin : g_resolve
    logic [26:0] resolved;

    assign resolved = f1_sum[model] + f1_carry[model];
    assign score[model] = resolved[26:8];
  end

  for (genvar dye = 0; dye < 4; dye++) begin : g_llr
    logic signed [19:0] difference;
    logic signed [17:0] scaled;

    assign difference = 20'($signed(score[dye+1])) - 20'($signed(score[0]));
    assign scaled = difference[19:2];

    always_comb begin
      if (scaled > 18'sd4095) begin
        llr[dye] = 13'sd4095;
      end else if (scaled < -18'sd4096) begin
        llr[dye] = -13'sd4096;
      end else begin
        llr[dye] = scaled[12:0];
      end
    end
  end

  always_ff @(posedge clk_f2) begin
    f2_llr <= llr;
  end

endmodule
