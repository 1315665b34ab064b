// Sensor capture and the stream stages from the spine to each lane
module pcu_sensor_input #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [24*LANES-1:0] sensor_data,
  input  logic                sensor_frame_start,
  input  logic                forward_enable,
  output logic [24*LANES-1:0] capture_data,
  output logic                capture_frame_start,
  output logic [47:0]         capture_syndrome,
  output logic [24*LANES-1:0] lane_counts,
  output logic [LANES-1:0]    lane_frame_start
);

  logic [24*LANES-1:0] spine1_data;
  logic [24*LANES-1:0] spine2_data;
  logic                spine1_frame_start;
  logic                spine2_frame_start;
  logic [47:0]         field_syndrome;

  // capture at the pins
  always_ff @(posedge clk) begin
    capture_data <= sensor_data;
    capture_frame_start <= sensor_frame_start;
  end

  // Packet CRC, one syndrome per field of lanes 0 to 5
  // Each field's share is computed from the pins and captured beside the
  // field, inside the input delay's spare time. The decoder then only XORs
  // six shares, and the wires from the north edge stay off the CRC tree.
  for (genvar field = 0; field < 6; field++) begin : g_field
    pcu_crc8 #(
      .PACKET       (144),
      .LSB          (24 * field),
      .WIDTH        (24),
      .HOLDS_PRESET (field == 0)
    ) u_crc (
      .data     (sensor_data[24*field +: 24]),
      .syndrome (field_syndrome[8*field +: 8])
    );
  end

  always_ff @(posedge clk) begin
    capture_syndrome <= field_syndrome;
  end

  // spine stages and per-lane stream registers
  always_ff @(posedge clk) begin
    spine1_data <= capture_data;
    spine2_data <= spine1_data;
    lane_counts <= spine2_data;
  end

  // Frame starts that the frame control ignores never reach the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine1_frame_start <= 1'b0;
      spine2_frame_start <= 1'b0;
    end else begin
      spine1_frame_start <= capture_frame_start & forward_enable;
      spine2_frame_start <= spine1_frame_start;
    end
  end

  // One frame start register per lane, kept apart in synthesis
  for (genvar lane = 0; lane < LANES; lane++) begin : g_frame_start
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_frame_start[lane] <= 1'b0;
      end else begin
        lane_frame_start[lane] <= spine2_frame_start;
      end
    end
  end

endmodule
