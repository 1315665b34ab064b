// CRC-8 syndrome of one slice of a configuration packet, whose low byte
// carries the CRC (polynomial 0x07, preset 0xFF, MSB first) of the bits above
// it. The syndrome is the computed CRC XOR the carried one and is zero exactly
// when they match. Because it is linear, a packet's syndrome is the XOR of its
// slices' syndromes, with the preset's constant taken by one slice.
module pcu_crc8 #(
  parameter int PACKET = 144,
  parameter int LSB = 0,
  parameter int WIDTH = 144,
  parameter bit HOLDS_PRESET = 1'b1
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       syndrome
);

  localparam logic [7:0] POLYNOMIAL = 8'h07;
  localparam logic [7:0] PRESET = 8'hFF;

  // Each syndrome bit is the parity of a fixed set of packet bits plus a
  // constant. We work the sets out from the bit-serial register at
  // elaboration, because written as the serial loop the XORs synthesise as
  // one long chain. Bit PACKET of a set stands for the preset's constant.
  function automatic logic [PACKET:0] syndrome_parity(input int syndrome_bit);
    logic [7:0][PACKET:0] state;
    logic [PACKET:0]      feedback;
    for (int position = 0; position < 8; position++) begin
      state[position] = (PACKET + 1)'(PRESET[position]) << PACKET;
    end
    for (int index = PACKET - 1; index >= 8; index--) begin
      feedback = state[7] ^ ((PACKET + 1)'(1) << index);
      for (int position = 7; position > 0; position--) begin
        state[position] = POLYNOMIAL[position] ? (state[position-1] ^ feedback) : state[position-1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state[syndrome_bit] ^ ((PACKET + 1)'(1) << syndrome_bit);
  endfunction

  for (genvar syndrome_bit = 0; syndrome_bit < 8; syndrome_bit++) begin : g_bit
    localparam logic [PACKET:0] PARITY = syndrome_parity(syndrome_bit);
    localparam logic [WIDTH-1:0] MASK = PARITY[LSB +: WIDTH];
    localparam logic CONSTANT = HOLDS_PRESET & PARITY[PACKET];

    assign syndrome[syndrome_bit] = ^(data & MASK) ^ CONSTANT;
  end

endmodule
