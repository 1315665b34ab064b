// Configuration decoder. In every spare slot that the frame control marks, the
// captured fields of lanes 0 to 5 are checked for the marker, the CRC and a
// known operation and loaded into the decoder register. The next stage applies
// the lane mask and the drop rules for per-well writes and loads one
// configuration register per lane, which sits beside that lane's pins.
module pcu_cfg_decoder #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [143:0]        packet,
  input  logic [47:0]         packet_syndrome,
  input  logic                spare_slot,
  input  logic                late_slot,
  output logic [LANES-1:0]    cfg_valid,
  output logic [2*LANES-1:0]  cfg_op,
  output logic [12*LANES-1:0] cfg_addr,
  output logic [64*LANES-1:0] cfg_data,
  output logic                crc_error,
  output logic                op_error,
  output logic                dropped_write,
  output logic                pending
);

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [1:0] OP_LANE_INIT = 2'd3;

  logic [7:0]       syndrome;
  logic             marker_match;
  logic             crc_match;
  logic             op_known;

  // decoder register
  logic             packet_window;
  logic             packet_valid;
  logic             packet_late;
  logic [1:0]       packet_op;
  logic [LANES-1:0] packet_lanes;
  logic [11:0]      packet_addr;
  logic [63:0]      packet_data;

  logic             per_well;
  logic [LANES-1:0] init_seen;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] lane_valid;

  // marker, CRC and operation
  // The capture stage gives the CRC syndrome of each lane's field, and the
  // packet's syndrome is their XOR.
  always_comb begin
    syndrome = '0;
    for (int field = 0; field < 6; field++) begin
      syndrome = syndrome ^ packet_syndrome[8*field +: 8];
    end
  end

  assign marker_match = packet[143:136] == MARKER;
  assign crc_match = syndrome == 8'd0;
  assign op_known = (packet[135:132] != 4'd0) && (packet[135:132] <= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_window <= 1'b0;
      packet_valid <= 1'b0;
      crc_error <= 1'b0;
      op_error <= 1'b0;
    end else begin
      packet_window <= spare_slot;
      packet_valid <= spare_slot & marker_match & crc_match & op_known;
      crc_error <= spare_slot & marker_match & ~crc_match;
      op_error <= spare_slot & marker_match & crc_match & ~op_known;
    end
  end

  // Packet fields change only on a marked slot, so the lane registers behind
  // them stay quiet while the stream carries counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_late <= 1'b0;
      packet_op <= '0;
      packet_lanes <= '0;
      packet_addr <= '0;
      packet_data <= '0;
    end else if (spare_slot && marker_match) begin
      packet_late <= late_slot;
      packet_op <= packet[133:132] - 2'd1;
      packet_lanes <= packet[124 +: LANES];
      packet_addr <= packet[123:112];
      packet_data <= packet[71:8];
    end
  end

  // drop rules for per-well writes
  assign per_well = ~packet_op[1];
  assign blocked = {LANES{per_well}} & ({LANES{packet_late}} | init_seen);
  assign lane_valid = {LANES{packet_valid}} & packet_lanes & ~blocked;

  // Spare slots of one frame are contiguous, so any other slot ends the frame
  // for the lane init rule.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= '0;
    end else if (!packet_window) begin
      init_seen <= '0;
    end else if (packet_valid && packet_op == OP_LANE_INIT) begin
      init_seen <= init_seen | packet_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_write <= 1'b0;
    end else begin
      dropped_write <= packet_valid & |(packet_lanes & blocked);
    end
  end

  // per-lane configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= lane_valid;
    end
  end

  // Each lane keeps its own copy, which is placed beside it. Without keep,
  // synthesis merges the six into one register that drives every lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cfg
    (* keep *)
    always_ff @(posedge clk) begin
      cfg_op[2*lane +: 2] <= packet_op;
      cfg_addr[12*lane +: 12] <= packet_addr;
      cfg_data[64*lane +: 64] <= packet_data;
    end
  end

  assign pending = packet_valid | (|cfg_valid);

endmodule
