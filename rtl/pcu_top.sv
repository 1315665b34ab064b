// Darlington-PCU top level. The sensor stream is captured at the pins and
// staged down the spine to every lane, while the decoder turns packets in the
// spare slots into per-lane configuration writes. Records from the lanes are
// merged onto the 64-bit output, and test access starts MBIST and reads the
// status counters. Idle control gates the lanes and our own logic when the
// stream stops.
module pcu_top #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [24*LANES-1:0] sensor_data,
  input  logic                sensor_frame_start,
  output logic [63:0]         rec_data,
  output logic                rec_valid,
  input  logic                rec_ready,
  input  logic                ta_tck,
  input  logic                ta_trst_n,
  input  logic                ta_tms,
  input  logic                ta_tdi,
  output logic                ta_tdo,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // resets
  logic                reset_sync_n;
  logic                sensor_reset_n;
  logic                frame_reset_n;
  logic                decoder_reset_n;
  logic                merge_reset_n;
  logic                mbist_reset_n;
  logic                status_reset_n;
  logic [LANES-1:0]    lane_reset_n;
  logic                main_in_reset;

  // clocks
  logic                clk_decoder;
  logic                clk_merge;
  logic [LANES-1:0]    lane_clk_en;

  // stream and frames
  logic [24*LANES-1:0] capture_data;
  logic                capture_frame_start;
  logic [47:0]         capture_syndrome;
  logic [24*LANES-1:0] lane_counts;
  logic [LANES-1:0]    lane_frame_start;
  logic                forward_enable;
  logic                window_active;
  logic                frame_accepted;
  logic                frame_error;
  logic                well_slot;
  logic                frame_end;
  logic                spare_slot;
  logic                late_slot;

  // configuration
  logic [LANES-1:0]    cfg_valid;
  logic [2*LANES-1:0]  cfg_op;
  logic [12*LANES-1:0] cfg_addr;
  logic [64*LANES-1:0] cfg_data;
  logic                crc_error;
  logic                op_error;
  logic                dropped_write;
  logic                config_pending;

  // records
  logic [LANES-1:0]    lane_rec_valid;
  logic [61*LANES-1:0] lane_rec_data;
  logic [LANES-1:0]    lane_rec_ready;
  logic [3*LANES-1:0]  lane_rec_dropped;
  logic                record_path_empty;

  // MBIST, status and test access
  logic [LANES-1:0]    lane_mbist_start;
  logic [LANES-1:0]    lane_mbist_done;
  logic [8*LANES-1:0]  lane_mbist_fail;
  logic                mbist_active;
  logic                mbist_done;
  logic [63:0]         mbist_fail;
  logic                mbist_request;
  logic                snapshot_request;
  logic [99:0]         status_snapshot;
  logic [127:0]        drops_snapshot;
  logic                idle;

  // reset synchroniser and registered fan-out
  pcu_sync u_sync_rst_n (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    sensor_reset_n <= reset_sync_n;
    frame_reset_n <= reset_sync_n;
    decoder_reset_n <= reset_sync_n;
    merge_reset_n <= reset_sync_n;
    mbist_reset_n <= reset_sync_n;
    status_reset_n <= reset_sync_n;
    main_in_reset <= ~reset_sync_n;
  end

  // One reset register per lane, kept apart in synthesis
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[lane] <= reset_sync_n;
    end
  end

  // stream
  pcu_sensor_input #(
    .LANES (LANES)
  ) u_sensor_input (
    .clk                 (clk),
    .rst_n               (sensor_reset_n),
    .sensor_data         (sensor_data),
    .sensor_frame_start  (sensor_frame_start),
    .forward_enable      (forward_enable),
    .capture_data        (capture_data),
    .capture_frame_start (capture_frame_start),
    .capture_syndrome    (capture_syndrome),
    .lane_counts         (lane_counts),
    .lane_frame_start    (lane_frame_start)
  );

  pcu_frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (frame_reset_n),
    .capture_frame_start (capture_frame_start),
    .mbist_active        (mbist_active),
    .forward_enable      (forward_enable),
    .window_active       (window_active),
    .frame_accepted      (frame_accepted),
    .frame_error         (frame_error),
    .well_slot           (well_slot),
    .frame_end           (frame_end),
    .spare_slot          (spare_slot),
    .late_slot           (late_slot)
  );

  // configuration
  pcu_cfg_decoder #(
    .LANES (LANES)
  ) u_cfg_decoder (
    .clk             (clk_decoder),
    .rst_n           (decoder_reset_n),
    .packet          (capture_data[143:0]),
    .packet_syndrome (capture_syndrome),
    .spare_slot      (spare_slot),
    .late_slot       (late_slot),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .crc_error       (crc_error),
    .op_error        (op_error),
    .dropped_write   (dropped_write),
    .pending         (config_pending)
  );

  // records
  pcu_record_merge #(
    .LANES (LANES)
  ) u_record_merge (
    .clk            (clk_merge),
    .rst_n          (merge_reset_n),
    .lane_rec_valid (lane_rec_valid),
    .lane_rec_data  (lane_rec_data),
    .lane_rec_ready (lane_rec_ready),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .empty          (record_path_empty)
  );

  // MBIST and test access
  pcu_mbist_sched #(
    .LANES (LANES)
  ) u_mbist_sched (
    .clk           (clk),
    .rst_n         (mbist_reset_n),
    .request       (mbist_request),
    .window_active (window_active),
    .lane_done     (lane_mbist_done),
    .lane_fail     (lane_mbist_fail),
    .lane_start    (lane_mbist_start),
    .active        (mbist_active),
    .done          (mbist_done),
    .fail          (mbist_fail)
  );

  pcu_tap u_tap (
    .ta_tck           (ta_tck),
    .ta_trst_n        (ta_trst_n),
    .ta_tms           (ta_tms),
    .ta_tdi           (ta_tdi),
    .ta_tdo           (ta_tdo),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .main_in_reset    (main_in_reset),
    .status_snapshot  (status_snapshot),
    .drops_snapshot   (drops_snapshot),
    .mbist_request    (mbist_request),
    .snapshot_request (snapshot_request)
  );

  pcu_status #(
    .LANES (LANES)
  ) u_status (
    .clk              (clk),
    .rst_n            (status_reset_n),
    .frame_accepted   (frame_accepted),
    .frame_error      (frame_error),
    .well_slot        (well_slot),
    .frame_end        (frame_end),
    .crc_error        (crc_error),
    .op_error         (op_error),
    .dropped_write    (dropped_write),
    .lane_rec_dropped (lane_rec_dropped),
    .idle             (idle),
    .snapshot_request (snapshot_request),
    .status_snapshot  (status_snapshot),
    .drops_snapshot   (drops_snapshot)
  );

  // Idle control takes the synchronised reset directly, so the enables are
  // forced on one edge earlier than the rest of the logic is reset.
  pcu_idle_ctrl #(
    .LANES (LANES)
  ) u_idle_ctrl (
    .clk                 (clk),
    .rst_n               (reset_sync_n),
    .scan_en             (scan_en),
    .capture_frame_start (capture_frame_start),
    .window_active       (window_active),
    .mbist_active        (mbist_active),
    .config_pending      (config_pending),
    .record_path_empty   (record_path_empty),
    .lane_clk_en         (lane_clk_en),
    .clk_decoder         (clk_decoder),
    .clk_merge           (clk_merge),
    .idle                (idle)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] lane_scan_out;

    pcu_lane u_lane (
      .clk                (clk),
      .rst_n              (lane_reset_n[lane]),
      .clk_en             (lane_clk_en[lane]),
      .stream_counts      (lane_counts[24*lane +: 24]),
      .stream_frame_start (lane_frame_start[lane]),
      .cfg_valid          (cfg_valid[lane]),
      .cfg_op             (cfg_op[2*lane +: 2]),
      .cfg_addr           (cfg_addr[12*lane +: 12]),
      .cfg_data           (cfg_data[64*lane +: 64]),
      .rec_valid          (lane_rec_valid[lane]),
      .rec_ready          (lane_rec_ready[lane]),
      .rec_data           (lane_rec_data[61*lane +: 61]),
      .rec_dropped        (lane_rec_dropped[3*lane +: 3]),
      .mbist_start        (lane_mbist_start[lane]),
      .mbist_done         (lane_mbist_done[lane]),
      .mbist_fail         (lane_mbist_fail[8*lane +: 8]),
      .scan_en            (scan_en),
      .scan_in            (16'd0),
      .scan_out           (lane_scan_out)
    );
  end

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 16'd0;

endmodule
