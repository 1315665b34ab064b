// Record merge. Each lane's records wait in a skid buffer beside the lane; two
// four-input round-robin arbiters load one group register each, and a
// two-input round-robin arbiter moves the group registers into the output
// stage with the lane index in bits [63:61]. A group register reloads only
// when empty, so the two groups take turns and the output still moves one
// record a cycle. The output stage has the pin register and one hold
// register, so rec_ready only selects between them.
module pcu_record_merge #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    lane_rec_valid,
  input  logic [61*LANES-1:0] lane_rec_data,
  output logic [LANES-1:0]    lane_rec_ready,
  output logic [63:0]         rec_data,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic                empty
);

  localparam int RECORD_BITS = 61;
  localparam int SLOTS = 8;
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  logic [SLOTS-1:0]       skid_valid;
  logic [RECORD_BITS-1:0] skid_data [SLOTS];
  logic [SLOTS-1:0]       skid_grant;
  logic [SLOTS-1:0]       skid_pop;
  logic [SLOTS-1:0]       skid_empty;

  logic [1:0]             group_valid;
  logic [63:0]            group_data [2];
  logic [1:0]             group_load;
  logic [1:0]             group_taken;
  logic [3:0]             group_grant [2];

  logic [1:0]             output_grant;
  logic                   stage_ready;
  logic                   push;
  logic [63:0]            push_data;
  logic                   hold_valid;
  logic [63:0]            hold_data;
  logic                   out_free;
  logic [3:0]             quiet;
  logic                   path_idle;

  // skid buffers beside the lanes
  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_skid
    if (lane < LANES) begin : g_used
      pcu_skid_buffer #(
        .WIDTH (RECORD_BITS),
        .DEPTH (4)
      ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (lane_rec_valid[lane]),
        .in_data   (lane_rec_data[RECORD_BITS*lane +: RECORD_BITS]),
        .in_ready  (lane_rec_ready[lane]),
        .out_valid (skid_valid[lane]),
        .out_data  (skid_data[lane]),
        .out_pop   (skid_pop[lane]),
        .empty     (skid_empty[lane])
      );
    end else begin : g_unused
      assign skid_valid[lane] = 1'b0;
      assign skid_data[lane] = '0;
      assign skid_empty[lane] = 1'b1;
    end
  end

  // first level: lanes 0 to 3 and 4 to 7
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [63:0] selected;

    pcu_rr_arbiter #(
      .INDEX_BITS (2)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (skid_valid[4*group +: 4]),
      .advance (group_load[group]),
      .grant   (group_grant[group])
    );

    assign group_load[group] = ~group_valid[group];
    assign skid_grant[4*group +: 4] = group_grant[group] & {4{group_load[group]}};

    always_comb begin
      selected = '0;
      for (int member = 0; member < 4; member++) begin
        if (group_grant[group][member]) begin
          selected = {3'(4 * group + member), skid_data[4*group + member]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[group] <= 1'b0;
      end else if (group_load[group]) begin
        group_valid[group] <= |skid_valid[4*group +: 4];
      end else if (group_taken[group]) begin
        group_valid[group] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (group_load[group]) begin
        group_data[group] <= selected;
      end
    end
  end

  // The pop reaches the skid buffer one cycle after its record left, to keep
  // the wire to the lane off the arbiter path. The group register is full in
  // that cycle, so the stale head cannot be granted twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_pop <= '0;
    end else begin
      skid_pop <= skid_grant;
    end
  end

  // second level into the output stage
  pcu_rr_arbiter #(
    .INDEX_BITS (1)
  ) u_arbiter_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (group_valid),
    .advance (stage_ready),
    .grant   (output_grant)
  );

  assign stage_ready = ~hold_valid;
  assign push = stage_ready & |group_valid;
  assign group_taken = output_grant & {2{stage_ready}};
  assign push_data = ({64{output_grant[0]}} & group_data[0]) | ({64{output_grant[1]}} & group_data[1]);

  // output stage
  assign out_free = ~rec_valid | rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_free) begin
      rec_valid <= hold_valid | push;
      hold_valid <= 1'b0;
    end else if (push) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      hold_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rec_data <= hold_valid ? hold_data : push_data;
    end
  end

  // A lane can hold records while its rec_valid is low, so the path counts as
  // empty only after eight cycles with every skid buffer empty and ready.
  assign path_idle = (&skid_empty) & ~(|group_valid) & ~hold_valid & ~rec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (!path_idle) begin
      quiet <= '0;
    end else if (quiet != QUIET_CYCLES) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign empty = quiet == QUIET_CYCLES;

endmodule
