// Smoke bench of the top level
`timescale 1ps / 1ps

module pcu_top_smoke;

  localparam int LANES = 8;
  localparam int CLK_PERIOD = 919;
  localparam int TCK_HALF = 20013;
  localparam int SLOTS = 1088;
  localparam int MERGE_RECORDS = 40;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_STATUS = 4'b0110;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [24*LANES-1:0] sensor_data = '0;
  logic                sensor_frame_start = 1'b0;
  logic [63:0]         rec_data;
  logic                rec_valid;
  logic                rec_ready = 1'b1;
  logic                ta_tck = 1'b0;
  logic                ta_trst_n = 1'b0;
  logic                ta_tms = 1'b1;
  logic                ta_tdi = 1'b0;
  logic                ta_tdo;
  logic [15:0]         scan_out;

  int                  cycle = 0;
  int                  errors = 0;
  bit                  corrupt_packet;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ta_tck runs freely and out of step with clk
  initial begin
    #(7_777);
    forever begin
      #(TCK_HALF) ta_tck = ~ta_tck;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pcu_top #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sensor_data        (sensor_data),
    .sensor_frame_start (sensor_frame_start),
    .rec_data           (rec_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .ta_tck             (ta_tck),
    .ta_trst_n          (ta_trst_n),
    .ta_tms             (ta_tms),
    .ta_tdi             (ta_tdi),
    .ta_tdo             (ta_tdo),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  task automatic fail(input string message);
    $display("SMOKE ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // watchdog
  initial begin
    #(400_000_000);
    $display("SMOKE FAIL: watchdog expired");
    $finish;
  end

  // packets
  function automatic logic [7:0] crc8(input logic [135:0] data);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int index = 135; index >= 0; index--) begin
      if (crc[7] ^ data[index]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [143:0] make_packet(input logic [3:0] op, input logic [7:0] lanes,
                                                input logic [11:0] addr, input logic [63:0] data);
    logic [143:0] packet;
    packet = '0;
    packet[143:136] = 8'hA5;
    packet[135:132] = op;
    packet[131:124] = lanes;
    packet[123:112] = addr;
    packet[71:8] = data;
    packet[7:0] = crc8(packet[143:8]);
    return packet;
  endfunction

  // stream driver, one slot per cycle
  task automatic drive_slot(input logic frame_start, input logic [24*LANES-1:0] data);
    @(negedge clk);
    sensor_frame_start = frame_start;
    sensor_data = data;
  endtask

  task automatic idle_cycles(input int count);
    for (int index = 0; index < count; index++) begin
      drive_slot(1'b0, '0);
    end
  endtask

  logic [143:0] good_packet;
  logic [143:0] bad_packet;

  task automatic send_frame(input bit with_packets);
    logic [24*LANES-1:0] data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      data = '0;
      if (slot < 1024) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data[24*lane +: 24] = 24'(slot * 7 + lane);
        end
      end else if (with_packets && slot == 1030) begin
        data[143:0] = good_packet;
      end else if (with_packets && slot == 1040) begin
        data[143:0] = bad_packet;
      end
      drive_slot(slot == 0, data);
    end
  endtask

  // TAP driver
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge ta_tck);
    ta_tms = tms;
    ta_tdi = tdi;
    @(posedge ta_tck);
    tdo = ta_tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    @(negedge ta_tck);
    ta_trst_n = 1'b0;
    repeat (2) @(negedge ta_tck);
    ta_trst_n = 1'b1;
    for (int index = 0; index < 5; index++) begin
      tap_cycle(1'b1, 1'b0, unused);
    end
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  logic [3:0] ir_captured;

  task automatic ir_scan(input logic [3:0] value);
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, value[index], ir_captured[index]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(input logic [127:0] value, input int length, output logic [127:0] result);
    logic unused;
    result = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, value[index], result[index]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic [99:0] status);
    logic [127:0] result;
    ir_scan(IR_STATUS);
    dr_scan('0, 100, result);
    status = result[99:0];
  endtask

  // lane pin monitors, sampled at the falling edge for the next rising edge
  int cfg_events = 0;
  int cfg_edge = -1;
  int lane_start_edge = -1;
  int lane_starts = 0;
  int lane_start_edges [$];
  int enable_edge = -1;
  logic [LANES-1:0] cfg_lanes_seen = '0;
  logic [LANES-1:0] enable_last = '1;
  logic [24*LANES-1:0] start_counts;

  always @(negedge clk) begin
    if (dut.cfg_valid != '0) begin
      cfg_events++;
      cfg_edge = cycle;
      cfg_lanes_seen = cfg_lanes_seen | dut.cfg_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.cfg_valid[lane]) begin
          if (dut.cfg_op[2*lane +: 2] != 2'd0 || dut.cfg_addr[12*lane +: 12] != 12'h123
              || dut.cfg_data[64*lane +: 64] != 64'h0012_3456_789A_BCDE) begin
            fail($sformatf("lane %0d configuration fields are wrong", lane));
          end
        end
      end
    end

    if (dut.lane_frame_start[0]) begin
      lane_starts++;
      lane_start_edge = cycle;
      lane_start_edges.push_back(cycle);
      start_counts = dut.lane_counts;
    end

    if (dut.lane_clk_en[0] && !enable_last[0]) begin
      enable_edge = cycle;
    end
    enable_last = dut.lane_clk_en;
  end

  // output side of the top: records are not expected, but any must be taken once
  always @(negedge clk) begin
    if (rec_valid) begin
      fail("the top produced a record without occupied wells");
    end
  end

  // merge under saturation, with lanes that answer rec_ready two cycles late
  logic                merge_reset_n = 1'b0;
  logic [LANES-1:0]    merge_lane_valid = '0;
  logic [61*LANES-1:0] merge_lane_data = '0;
  logic [LANES-1:0]    merge_lane_ready;
  logic [63:0]         merge_data;
  logic                merge_valid;
  logic                merge_ready = 1'b0;
  logic                merge_empty;

  pcu_record_merge #(
    .LANES (LANES)
  ) merge (
    .clk            (clk),
    .rst_n          (merge_reset_n),
    .lane_rec_valid (merge_lane_valid),
    .lane_rec_data  (merge_lane_data),
    .lane_rec_ready (merge_lane_ready),
    .rec_data       (merge_data),
    .rec_valid      (merge_valid),
    .rec_ready      (merge_ready),
    .empty          (merge_empty)
  );

  int          merge_sent [LANES];
  int          merge_received [LANES];
  int          merge_order [$];
  logic [LANES-1:0] ready_delay1 = '0;
  logic [LANES-1:0] ready_delay2 = '0;
  logic [31:0] random_state = 32'h1234_5678;
  bit          merge_running = 1'b0;
  bit          merge_stall = 1'b0;
  logic        stalled_valid = 1'b0;
  logic [63:0] stalled_data;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      merge_sent[lane] = 0;
      merge_received[lane] = 0;
    end
  end

  always @(negedge clk) begin
    logic [2:0] lane_index;
    int sequence_number;

    if (merge_running) begin
      // output: a transfer happens at the next edge when both are high
      if (stalled_valid && (!merge_valid || merge_data != stalled_data)) begin
        fail("merge output changed before its transfer");
      end

      random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
      merge_ready = !merge_stall && (random_state[2:0] != 3'd0);

      if (merge_valid && merge_ready) begin
        lane_index = merge_data[63:61];
        sequence_number = int'(merge_data[15:0]);
        if (merge_data[18:16] != lane_index) begin
          fail("lane index does not match the record");
        end
        if (sequence_number != merge_received[lane_index]) begin
          fail($sformatf("lane %0d record %0d arrived out of order", lane_index, sequence_number));
        end
        merge_received[lane_index]++;
        merge_order.push_back(int'(lane_index));
      end
      stalled_valid = merge_valid && !merge_ready;
      stalled_data = merge_data;

      // lanes: a record may go only two cycles after a ready cycle
      for (int lane = 0; lane < LANES; lane++) begin
        merge_lane_valid[lane] = ready_delay2[lane] && merge_sent[lane] < MERGE_RECORDS;
        merge_lane_data[61*lane +: 61] = {42'h2A5_A5A5_A5A5, 3'(lane), 16'(merge_sent[lane])};
        if (merge_lane_valid[lane]) begin
          merge_sent[lane]++;
        end
      end
      ready_delay2 = ready_delay1;
      ready_delay1 = merge_lane_ready;
    end
  end

  task automatic check_merge();
    int window_lanes;
    int saturated;
    int last_seen [LANES];
    int worst_gap;

    merge_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    merge_reset_n = 1'b1;
    merge_running = 1'b1;

    // a long stall fills every skid buffer, then the output runs freely
    merge_stall = 1'b1;
    repeat (40) @(negedge clk);
    merge_stall = 1'b0;
    repeat (MERGE_RECORDS * LANES * 3) @(negedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      if (merge_received[lane] != MERGE_RECORDS) begin
        fail($sformatf("merge delivered %0d of %0d records of lane %0d", merge_received[lane], MERGE_RECORDS, lane));
      end
    end
    if (!merge_empty) begin
      fail("merge does not report an empty record path");
    end

    // Every lane still has records until the last round, so every window of
    // eight transfers before it must hold each lane once.
    saturated = MERGE_RECORDS * LANES - LANES;
    for (int start = 0; start + 8 <= saturated; start++) begin
      window_lanes = 0;
      for (int offset = 0; offset < 8; offset++) begin
        window_lanes = window_lanes | (1 << merge_order[start + offset]);
      end
      if (window_lanes != 8'hFF) begin
        fail($sformatf("transfers %0d to %0d miss a lane (mask %02h)", start, start + 7, window_lanes));
        break;
      end
    end

    worst_gap = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_seen[lane] = -1;
    end
    for (int index = 0; index < merge_order.size(); index++) begin
      if (index - last_seen[merge_order[index]] > worst_gap) begin
        worst_gap = index - last_seen[merge_order[index]];
      end
      last_seen[merge_order[index]] = index;
    end
    $display("merge: %0d transfers, longest wait %0d transfers", merge_order.size(), worst_gap);
    merge_running = 1'b0;
  endtask

  // main sequence
  logic [127:0] result;
  logic [99:0]  status;
  logic [24*LANES-1:0] wake_counts;
  int           start_seen_before;

  initial begin
    corrupt_packet = $test$plusargs("corrupt_packet");
    good_packet = make_packet(4'd1, 8'h05, 12'h123, 64'h0012_3456_789A_BCDE);
    bad_packet = make_packet(4'd1, 8'h0A, 12'h123, 64'h0012_3456_789A_BCDE);
    bad_packet[7:0] = bad_packet[7:0] ^ 8'h01;
    if (corrupt_packet) begin
      good_packet[7:0] = good_packet[7:0] ^ 8'h80;
    end

    // both resets, rst_n for the specified 131 cycles
    fork
      tap_reset();
    join_none
    idle_cycles(131);
    @(negedge clk);
    rst_n = 1'b1;

    // Edge 0 is the first to sample rst_n high. A frame start sampled at edge
    // 299 is the last one in the window and is an error; edge 300 is accepted.
    idle_cycles(298);
    drive_slot(1'b1, '0);
    send_frame(1'b0);
    send_frame(1'b1);
    send_frame(1'b0);
    idle_cycles(20);

    if (lane_starts != 3) begin
      fail($sformatf("lanes saw %0d frame starts, expected 3", lane_starts));
    end
    if (cfg_events != 1 || cfg_lanes_seen != 8'h05) begin
      fail($sformatf("decoder gave %0d writes to lanes %02h, expected one to lanes 05", cfg_events, cfg_lanes_seen));
    end
    $display("window: first forwarded start, decoder: %0d writes", cfg_events);

    // configuration reaches the lane one cycle before its slot
    if (lane_start_edges.size() >= 2 && cfg_edge != lane_start_edges[1] + 1030 - 1) begin
      fail($sformatf("configuration of slot 1030 reached the lane pins at slot %0d",
                     cfg_edge - lane_start_edges[1] + 1));
    end

    // IDCODE after Test-Logic-Reset
    dr_scan('0, 32, result);
    if (result[31:0] != 32'h0DA7_C001) begin
      fail($sformatf("IDCODE read %08h", result[31:0]));
    end

    read_status(status);
    if (ir_captured != 4'b0101) begin
      fail($sformatf("instruction register captured %04b", ir_captured));
    end
    $display("status: frames %0d wells %0d frame errors %0d crc errors %0d op errors %0d idle %0d",
             status[23:0], status[34:24], status[50:35], status[66:51], status[82:67], status[99]);
    if (status[23:0] != 24'd3 || status[34:24] != 11'd1024 || status[50:35] != 16'd1
        || status[66:51] != 16'd1 || status[82:67] != 16'd0) begin
      fail("status counters after three frames are wrong");
    end

    // stop the stream past the watchdog, then wake with slot 0
    idle_cycles(4 * SLOTS + 200);
    if (dut.lane_clk_en != '0) begin
      fail("lane clocks still enabled after the stream stopped");
    end
    read_status(status);
    if (!status[99]) begin
      fail("status does not report idle");
    end

    for (int lane = 0; lane < LANES; lane++) begin
      wake_counts[24*lane +: 24] = 24'hA00000 | 24'(lane + 1);
    end
    start_seen_before = lane_starts;
    drive_slot(1'b1, wake_counts);
    idle_cycles(8);
    if (lane_starts != start_seen_before + 1) begin
      fail("the wake frame start did not reach lane 0");
    end else begin
      $display("wake: enable at lane pin edge %0d, slot 0 at lane pin edge %0d", enable_edge, lane_start_edge);
      // The lane's enable register samples clk_en one edge after the pin
      // rises and the gate passes the edge after that. Slot 0 must come one
      // edge later still, as the wake path table gives it.
      if (lane_start_edge != enable_edge + 2) begin
        fail("slot 0 does not reach the lane one edge after its first gated edge");
      end
      if (start_counts != wake_counts) begin
        fail("slot 0 counts at the lane pins are wrong");
      end
    end
    idle_cycles(SLOTS);

    // MBIST through test access with the stream stopped
    ir_scan(IR_MBIST_START);
    dr_scan(128'd1, 1, result);
    ir_scan(IR_MBIST_RESULT);
    result = '0;
    for (int poll = 0; poll < 40 && !result[66]; poll++) begin
      #(1_000_000);
      dr_scan('0, 68, result);
    end
    $display("mbist: running %0d done %0d aborted %0d refused %0d fail %016h",
             result[67], result[66], result[65], result[64], result[63:0]);
    if (!result[66] || result[67] || result[65] || result[64] || result[63:0] != '0) begin
      fail("MBIST did not finish with every macro passing");
    end

    check_merge();

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
