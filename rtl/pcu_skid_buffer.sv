// Record skid buffer beside one lane. Records from the lane pins land in an
// arrival register and then in a short shifting queue whose head is always
// entry 0, so the head and its valid bit leave straight from registers for
// the long run to the arbiter. The lane answers rec_ready two cycles late, so
// rec_ready stays high only while the queue can take every record that may
// still come for the ready cycles already given.
module pcu_skid_buffer #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             empty
);

  localparam int COUNT_BITS = 4;

  logic                  arrival_valid;
  logic [WIDTH-1:0]      arrival_data;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      occupied;
  logic [DEPTH-1:0]      kept;
  logic [DEPTH-1:0]      landing;
  logic [COUNT_BITS-1:0] count;
  logic                  ready_delay1;
  logic                  ready_delay2;
  logic [COUNT_BITS-1:0] committed;

  // arrival register at the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= in_data;
  end

  // Occupied entries form a run from entry 0. A pop shifts the run down by
  // one, and an arriving record lands just above what is kept.
  assign kept = out_pop ? (occupied >> 1) : occupied;
  assign landing = {DEPTH{arrival_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= kept | landing;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (landing[index]) begin
        entry[index] <= arrival_data;
      end else if (out_pop && index < DEPTH - 1) begin
        entry[index] <= entry[index+1];
      end
    end
  end

  assign out_valid = occupied[0];
  assign out_data = entry[0];
  assign empty = ~occupied[0] & ~arrival_valid;

  // Every ready cycle of the last three may still bring a record, as may the
  // arrival register. Pops of this cycle are not counted, to keep the ready
  // register off the arbiter path.
  always_comb begin
    count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      count = count + COUNT_BITS'(occupied[index]);
    end
  end

  assign committed = count
                   + COUNT_BITS'(arrival_valid)
                   + COUNT_BITS'(in_ready)
                   + COUNT_BITS'(ready_delay1)
                   + COUNT_BITS'(ready_delay2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      ready_delay1 <= 1'b0;
      ready_delay2 <= 1'b0;
    end else begin
      in_ready <= committed < COUNT_BITS'(DEPTH);
      ready_delay1 <= in_ready;
      ready_delay2 <= ready_delay1;
    end
  end

endmodule
