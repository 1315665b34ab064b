// 64 * log2 of a 15-bit rate: leading-one position and a 64-entry mantissa table
module pcu_log2 (
  input  logic [14:0] rate,
  output logic [9:0]  log
);

  logic [20:0] padded;
  logic [3:0]  exponent;
  logic [5:0]  fraction;
  logic [5:0]  mantissa;

  // Six zeros below the rate give every leading-one position a full window
  assign padded = {rate, 6'b0};

  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int i = 0; i < 15; i++) begin
      if (rate[i]) begin
        exponent = 4'(i);
        fraction = padded[i +: 6];
      end
    end
  end

  pcu_log_table u_table (
    .index (fraction),
    .value (mantissa)
  );

  assign log = {exponent, mantissa};

endmodule
