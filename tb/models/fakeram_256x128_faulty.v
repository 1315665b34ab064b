// 256x128 macro model with one stuck-at bit in state bank 2, for MBIST fault tests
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
  parameter STUCK_INSTANCE = "u_state_bank2.u_ram";
  parameter STUCK_ADDRESS = 8'h5A;
  parameter STUCK_BIT = 77;
  parameter STUCK_VALUE = 1'b1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] stored;
  reg            stuck_here;
  string         path;
  string         tail;

  integer word;

  // Only the instance whose path ends in STUCK_INSTANCE is faulty, so the
  // test can tell which fail bit it expects.
  initial begin
    path = $sformatf("%m");
    tail = STUCK_INSTANCE;
    stuck_here = path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  end

  // stored word with the stuck cell
  always @(*) begin
    stored = wd_in;
    if (stuck_here && addr_in == STUCK_ADDRESS) begin
      stored[STUCK_BIT] = STUCK_VALUE;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= stored;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
