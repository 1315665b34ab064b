// Round-robin arbiter; the pointer moves past the granted input when the grant is taken
module pcu_rr_arbiter #(
  parameter int INDEX_BITS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [(1 << INDEX_BITS)-1:0] request,
  input  logic                       advance,
  output logic [(1 << INDEX_BITS)-1:0] grant
);

  localparam int INPUTS = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] granted_index;
  logic [INDEX_BITS-1:0] candidate;

  // first request at or after the pointer
  always_comb begin
    grant = '0;
    granted_index = pointer;
    for (int offset = INPUTS - 1; offset >= 0; offset--) begin
      candidate = pointer + INDEX_BITS'(offset);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        granted_index = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance && request != '0) begin
      pointer <= granted_index + INDEX_BITS'(1);
    end
  end

endmodule
