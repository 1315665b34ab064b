// Behavioural model of the 256x128 macro with plain writes
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  // Coupling fault for the MBIST tests, off unless +state_coupling=B names this
  // macro's state bank B. Writing 1 over 0 in bit COUPLED_BIT of the word above
  // COUPLED_ADDRESS also sets that bit of COUPLED_ADDRESS, which only a
  // descending read-0 element of March C- finds.
  parameter COUPLED_ADDRESS = 8'h3C;
  parameter COUPLED_BIT = 45;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;
  integer bank;
  integer position;
  reg     coupled;
  string  path;
  string  name;

  // The bank is found in the instance path, which keeps its text in netlists too.
  initial begin
    coupled = 1'b0;
    if ($value$plusargs("state_coupling=%d", bank)) begin
      path = $sformatf("%m");
      name = $sformatf("state_bank%0d", bank);
      for (position = 0; position + name.len() <= path.len(); position = position + 1) begin
        if (path.substr(position, position + name.len() - 1) == name) begin
          coupled = 1'b1;
        end
      end
    end
  end

  // An unknown address or write enable spoils the whole array, as on silicon
  // it could hit any word.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
          if (coupled && addr_in == COUPLED_ADDRESS + 1 && wd_in[COUPLED_BIT] && !mem[addr_in][COUPLED_BIT]) begin
            mem[COUPLED_ADDRESS][COUPLED_BIT] <= 1'b1;
          end
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
