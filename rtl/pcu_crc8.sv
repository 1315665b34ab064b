// CRC-8 of a packet, polynomial 0x07, preset 0xFF, most significant bit first
module pcu_crc8 #(
  parameter int WIDTH = 136
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       crc
);

  localparam logic [7:0] POLYNOMIAL = 8'h07;
  localparam logic [7:0] PRESET = 8'hFF;

  // Each CRC bit is the parity of a fixed set of data bits plus a constant.
  // We work the sets out from the bit-serial register at elaboration, because
  // written as the serial loop the XORs synthesise as one long chain.
  function automatic logic [WIDTH:0] crc_parity(input int crc_bit);
    logic [7:0][WIDTH:0] state;
    logic [WIDTH:0]      feedback;
    for (int position = 0; position < 8; position++) begin
      state[position] = (WIDTH + 1)'(PRESET[position]) << WIDTH;
    end
    for (int index = WIDTH - 1; index >= 0; index--) begin
      feedback = state[7] ^ ((WIDTH + 1)'(1) << index);
      for (int position = 7; position > 0; position--) begin
        state[position] = POLYNOMIAL[position] ? (state[position-1] ^ feedback) : state[position-1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state[crc_bit];
  endfunction

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_bit
    localparam logic [WIDTH:0] PARITY = crc_parity(crc_bit);

    assign crc[crc_bit] = ^(data & PARITY[WIDTH-1:0]) ^ PARITY[WIDTH];
  end

endmodule
