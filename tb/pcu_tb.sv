// Top-level testbench of pcu_top; the run is chosen with +test=NAME
`timescale 1ns / 1ps

module pcu_tb;

  localparam int LANES = 6;
  localparam int DATA_BITS = 24 * LANES;
  localparam int MAX_LINES = 40960;
  localparam int MAX_RECORDS = 32768;
  localparam int FRAME_SLOTS = 1088;
  localparam int WATCHDOG_CYCLES = 4 * FRAME_SLOTS;
  localparam int MIN_RESET_CYCLES = 131;
  localparam int MARCH_CYCLES = 10240;
  localparam real TCK_PERIOD_NS = 40.013;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_STATUS = 4'b0110;
  localparam logic [3:0] IR_DROPS = 4'b0111;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DA7_C001;

  // MBIST_RESULT fields
  localparam int REFUSED = 64;
  localparam int ABORTED = 65;
  localparam int DONE = 66;
  localparam int RUNNING = 67;

  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int SUBSEQUENCE = 2;

  // Pins
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [DATA_BITS-1:0] sensor_data = '0;
  logic                 sensor_frame_start = 1'b0;
  logic [63:0]          rec_data;
  logic                 rec_valid;
  logic                 rec_ready = 1'b1;
  logic                 ta_tck = 1'b0;
  logic                 ta_trst_n = 1'b0;
  logic                 ta_tms = 1'b1;
  logic                 ta_tdi = 1'b0;
  logic                 ta_tdo;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;

  pcu_top dut (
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
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Failure reporting

  int    errors = 0;
  string first_error = "";
  bit    stopped = 1'b0;

  // After $finish the simulation runs on to the end of the time step, so nothing more is printed
  // once a run has stopped and its verdict stays the last line.
  function automatic void note(string message);
    if (!stopped) $display("%s", message);
  endfunction

  function automatic void error(string message);
    if (stopped) return;
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fatal(string message);
    if (stopped) return;
    stopped = 1'b1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 0) $display("(%0d checks had failed before, the first: %s)", errors, first_error);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  task automatic finish_run();
    if (stopped) return;
    stopped = 1'b1;
    if (errors > 0) $display("BENCH FAIL: %0d checks failed, the first: %s", errors, first_error);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Clocks

  real clk_period_ns = 0.919;
  real clk_high_ns = 0.460;
  real clk_low_ns = 0.459;
  real tck_phase_ns = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns < 0.1 || clk_period_ns > 100.0) fatal($sformatf("+period_ns=%f is out of range", clk_period_ns));
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
  end

  always begin
    #(clk_low_ns);
    clk = 1'b1;
    #(clk_high_ns);
    clk = 1'b0;
  end

  // The test clock is asynchronous to clk, with a phase taken from the case files.
  initial begin
    ta_tck = 1'b0;
    wait (tck_phase_ns > 0.0);
    #(tck_phase_ns);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      ta_tck = ~ta_tck;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Case files

  string                test_name;
  string                case_name;
  string                case_dir;
  logic [63:0]          expect_values [string];
  logic [DATA_BITS:0]   stream [MAX_LINES];
  logic [63:0]          expected_records [MAX_RECORDS];

  function automatic logic [63:0] value(string key);
    if (!expect_values.exists(key)) fatal($sformatf("%s/expect.txt has no value %s", case_dir, key));
    return expect_values[key];
  endfunction

  function automatic bit has_value(string key);
    return expect_values.exists(key);
  endfunction

  task automatic open_or_fail(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) fatal($sformatf("cannot read %s (run tests/gen_cases.py)", name));
    $fclose(fd);
  endtask

  task automatic load_case();
    int          fd;
    string       line;
    string       key;
    logic [63:0] number;

    open_or_fail({case_dir, "/stream.hex"});
    open_or_fail({case_dir, "/records.hex"});
    if (stopped) return;
    fd = $fopen({case_dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot read %s/expect.txt (run tests/gen_cases.py)", case_dir));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %h", key, number) != 2) fatal($sformatf("unreadable line in expect.txt: %s", line));
      expect_values[key] = number;
    end
    $fclose(fd);
    if (expect_values.num() == 0) begin
      fatal($sformatf("%s/expect.txt holds no values", case_dir));
      return;
    end

    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/records.hex"}, expected_records);
  endtask

  // Sensor stream

  int      main_resets = 0;
  string   playing = "";
  event    play_started;
  longint  segment_first_cycle [string];

  // Design assertions hold only once the first main reset has reached every
  // register, so they stay off from a random start until then.
  initial begin
    $assertoff;
    wait (main_resets > 0);
    repeat (16) @(posedge clk);
    $asserton;
  end

  // Drives the segment's lines on consecutive cycles, until a main reset ends. The last line stays
  // on the pins, so that a following segment continues without a gap; stop_stream() ends the stream.
  task automatic play(string key);
    int first;
    int count;
    int resets_at_start;

    first = int'(value({"stream.", key, ".first"}));
    count = int'(value({"stream.", key, ".count"}));
    if (first + count > MAX_LINES) fatal($sformatf("segment %s runs past the stream memory", key));
    resets_at_start = main_resets;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (main_resets != resets_at_start) break;
      {sensor_frame_start, sensor_data} = stream[first + i];
      if (i == 0) begin
        playing = key;
        segment_first_cycle[key] = cycle;
        -> play_started;
      end
    end
  endtask

  task automatic stop_stream();
    @(negedge clk);
    sensor_frame_start = 1'b0;
    sensor_data = '0;
    playing = "";
  endtask

  task automatic idle_cycles(longint cycles);
    stop_stream();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_segment(string key);
    while (playing != key) @(play_started);
  endtask

  // Frame starts at the pins

  longint frame_start_cycles [$];
  realtime frame_start_times [$];
  longint last_frame_start = 0;

  always @(posedge clk) begin
    if (sensor_frame_start) begin
      frame_start_cycles.push_back(cycle);
      frame_start_times.push_back($realtime);
      last_frame_start = cycle;
    end
  end

  // Pulse records at the pins

  // Indexed by the record's 3-bit lane field, so it has all eight entries
  // whatever LANES is. Beside each record goes the number of transfers before it.
  logic [63:0] received [8][$];
  longint      received_order [8][$];
  longint      transfer_cycles [$];
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  // rec_valid is low from the fourth rising edge with rst_n low (two synchroniser stages, the
  // registered fan-out, then the output register), so the check starts at the fifth.
  logic reset_seen = 1'b0;
  int   reset_edges = 0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    reset_edges <= rst_n ? 0 : (reset_edges < 4 ? reset_edges + 1 : 4);
    if (!rst_n && reset_edges >= 4 && rec_valid === 1'b1) error("rec_valid is high while rst_n is low");
    if (rst_n && held_valid && (rec_valid !== 1'b1 || rec_data !== held_data))
      error($sformatf("rec_valid fell or rec_data changed before its transfer (held %h)", held_data));
    if ((rst_n || !reset_seen) && rec_valid === 1'b1 && rec_ready) begin
      received[rec_data[63:61]].push_back(rec_data);
      received_order[rec_data[63:61]].push_back(transfer_cycles.size());
      transfer_cycles.push_back(cycle);
    end
    held_valid <= rst_n && rec_valid === 1'b1 && !rec_ready;
    held_data <= rec_data;
  end

  function automatic int pending_records();
    int total;

    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += received[lane].size();
    return total;
  endfunction

  task automatic clear_received();
    for (int lane = 0; lane < LANES; lane++) begin
      received[lane].delete();
      received_order[lane].delete();
    end
  endtask

  // Waits until rec_valid has stayed low for a while.
  task automatic wait_drain();
    int quiet;
    longint limit;

    quiet = 0;
    limit = cycle + 200000;
    while (quiet < 256) begin
      @(posedge clk);
      quiet = rec_valid === 1'b1 ? 0 : quiet + 1;
      if (cycle > limit) fatal("records keep coming 200,000 cycles after the stream stopped");
    end
  endtask

  function automatic string describe(logic [63:0] record);
    return $sformatf("%h (lane %0d well %0d dye %0d start %0d duration %0d confidence %0d flag %0d)", record,
                     record[63:61], record[60:51], record[50:49], record[48:25], record[24:9], record[8:1],
                     record[0]);
  endfunction

  // Compares each lane's records since the last check with the checkpoint's list and clears them.
  // Returns the number of records received in each lane.
  task automatic check_records(string key, int mode, output int got [LANES]);
    int first;
    int count;
    int match;

    for (int lane = 0; lane < LANES; lane++) begin
      first = int'(value($sformatf("records.%s.%0d.first", key, lane)));
      count = int'(value($sformatf("records.%s.%0d.count", key, lane)));
      got[lane] = received[lane].size();

      case (mode)
        EXACT, PREFIX: begin
          for (int i = 0; i < got[lane] && i < count; i++) begin
            if (received[lane][i] !== expected_records[first + i]) begin
              error($sformatf("%s: lane %0d record %0d is %s, the model gives %s", key, lane, i,
                              describe(received[lane][i]), describe(expected_records[first + i])));
              break;
            end
          end
          if (got[lane] > count)
            error($sformatf("%s: lane %0d sent %0d records, the model only %0d; the first extra is %s", key, lane,
                            got[lane], count, describe(received[lane][count])));
          else if (mode == EXACT && got[lane] < count)
            error($sformatf("%s: lane %0d sent %0d records, the model %0d; the first missing is %s", key, lane,
                            got[lane], count, describe(expected_records[first + got[lane]])));
        end
        default: begin
          match = 0;
          for (int i = 0; i < count && match < got[lane]; i++) begin
            if (received[lane][match] === expected_records[first + i]) match++;
          end
          if (match < got[lane])
            error($sformatf("%s: lane %0d record %0d (%s) is out of order, repeated or not in the model's list",
                            key, lane, match, describe(received[lane][match])));
        end
      endcase
    end
    clear_received();
  endtask

  // Test access port

  event    update_ir;
  event    update_dr;
  longint  update_ir_cycle = 0;
  longint  update_dr_cycle = 0;
  longint  capture_dr_cycle = 0;
  bit      tap_abort = 1'b0;

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tdo = 1'b0;
    if (tap_abort) return;
    @(negedge ta_tck);
    if (tap_abort) return;
    ta_tms = tms;
    ta_tdi = tdi;
    @(posedge ta_tck);
    tdo = ta_tdo;
  endtask

  // Shifts an instruction or data register, LSB first, starting in Run-Test/Idle or, with
  // from_select, in Select-DR-Scan. Ends in Run-Test/Idle or, with to_select, in Select-DR-Scan.
  task automatic tap_scan(input bit instruction, input int width, input logic [127:0] data_in,
                          output logic [127:0] data_out, input bit from_select = 1'b0,
                          input bit to_select = 1'b0);
    logic tdo;

    data_out = '0;
    if (!from_select) tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (!instruction) capture_dr_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);

    // 1149.1 updates on the falling edge in Update-xR.
    if (tap_abort) return;
    @(negedge ta_tck);
    if (tap_abort) return;
    if (instruction) begin
      update_ir_cycle = cycle;
      -> update_ir;
    end else begin
      update_dr_cycle = cycle;
      -> update_dr;
    end
    ta_tms = to_select;
    @(posedge ta_tck);
  endtask

  // Loads an instruction and goes straight on to its data register, so that Capture-DR comes two
  // TCK cycles after Update-IR.
  task automatic tap_read(input logic [3:0] code, input int width, output logic [127:0] data_out,
                          input logic [127:0] data_in = '0);
    logic [127:0] captured;

    tap_scan(1'b1, 4, {124'b0, code}, captured, 1'b0, 1'b1);
    if (!tap_abort && captured[3:0] !== IR_CAPTURE)
      error($sformatf("instruction register captured %b, not %b", captured[3:0], IR_CAPTURE));
    tap_scan(1'b0, width, data_in, data_out, 1'b1, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;

    tap_scan(1'b1, 4, {124'b0, code}, captured);
    if (!tap_abort && captured[3:0] !== IR_CAPTURE)
      error($sformatf("instruction register captured %b, not %b", captured[3:0], IR_CAPTURE));
  endtask

  // After Test-Logic-Reset the TAP selects IDCODE, so a plain data scan reads it.
  task automatic check_idcode(string context_name);
    logic [127:0] data;

    tap_scan(1'b0, 32, '0, data);
    if (data[31:0] !== IDCODE_VALUE)
      error($sformatf("%s: IDCODE reads %h, not %h", context_name, data[31:0], IDCODE_VALUE));
  endtask

  // An IR scan that leaves Capture-IR straight for Exit1-IR and passes Pause-IR and Exit2-IR twice,
  // then a DR scan that leaves Capture-DR for Exit1-DR and goes back to Shift-DR through Pause-DR.
  // BYPASS is selected first, so the IDCODE read shows that the paused scan loaded its code.
  task automatic check_pause_paths();
    logic [31:0] data;
    logic        tdo;

    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_IDCODE[i], tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      data[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (data !== IDCODE_VALUE) error($sformatf("IDCODE through the Pause states reads %h, not %h", data, IDCODE_VALUE));
  endtask

  // The release holds TMS high for exactly the two TCK edges that the synchroniser keeps the TAP in
  // Test-Logic-Reset, then goes to Run-Test/Idle.
  task automatic release_test_reset();
    @(negedge ta_tck);
    ta_trst_n = 1'b1;
    ta_tms = 1'b1;
    tap_abort = 1'b0;
    repeat (2) @(posedge ta_tck);
    @(negedge ta_tck);
    ta_tms = 1'b0;
    @(posedge ta_tck);
  endtask

  task automatic test_reset(input int tck_cycles);
    tap_abort = 1'b1;
    ta_trst_n = 1'b0;
    repeat (tck_cycles) @(posedge ta_tck);
    release_test_reset();
    check_idcode("first scan after ta_trst_n");
  endtask

  // Resets

  realtime main_release_time = 0.0;
  longint  main_release_cycle = 0;

  task automatic main_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_release_time = $realtime;
    main_release_cycle = cycle;
    main_resets++;
    sensor_frame_start = 1'b0;
    sensor_data = '0;
  endtask

  // The model's gap after a main reset: the bench waits at least that long before the stream goes on.
  task automatic settle(string key);
    stop_stream();
    wait_cycle(main_release_cycle + value({"gap.", key}));
  endtask

  // A frame start in the first cycle after the main reset ends; the window ignores it.
  task automatic poke_after_release();
    sensor_frame_start = 1'b1;
    sensor_data = {DATA_BITS{1'b1}};
    @(negedge clk);
    sensor_frame_start = 1'b0;
    sensor_data = '0;
  endtask

  // Both resets in the same instant, for the main reset's minimum length.
  task automatic both_resets(input bit poke = 1'b0);
    @(negedge clk);
    tap_abort = 1'b1;
    rst_n = 1'b0;
    ta_trst_n = 1'b0;
    repeat (MIN_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ta_trst_n = 1'b1;
    ta_tms = 1'b1;
    main_release_time = $realtime;
    main_release_cycle = cycle;
    main_resets++;
    sensor_frame_start = 1'b0;
    sensor_data = '0;
    if (poke) poke_after_release();
    tap_abort = 1'b0;
    repeat (2) @(posedge ta_tck);
    @(negedge ta_tck);
    ta_tms = 1'b0;
    @(posedge ta_tck);
    check_idcode("first scan after both resets");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ta_trst_n = 1'b0;
    ta_tms = 1'b1;
    repeat (MIN_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_release_time = $realtime;
    main_release_cycle = cycle;
    release_test_reset();
    check_idcode("first scan after power-on");
    repeat (400) @(posedge clk);
    clear_received();
  endtask

  // Status snapshot

  typedef struct {
    longint frames;
    longint wells_last_frame;
    longint frame_errors;
    longint crc_errors;
    longint op_errors;
    longint dropped_writes;
    longint idle;
  } status_t;

  // A shorter read leaves the upper counters at zero.
  task automatic read_status(output status_t status, input int width = 100);
    logic [127:0] data;

    tap_read(IR_STATUS, width, data);
    status.frames = data[23:0];
    status.wells_last_frame = data[34:24];
    status.frame_errors = data[50:35];
    status.crc_errors = data[66:51];
    status.op_errors = data[82:67];
    status.dropped_writes = data[98:83];
    status.idle = data[99];
  endtask

  task automatic compare_count(string key, string name, longint got, longint slack = 0);
    longint want;

    if (!has_value({"status.", key, ".", name})) return;
    want = longint'(value({"status.", key, ".", name}));
    if (got < want || got > want + slack)
      error($sformatf("%s: STATUS %s reads %0d, the model gives %0d", key, name, got, want));
  endtask

  // A frame start in the first cycle after a main reset may be ignored or counted, so the
  // frame_errors slack covers it.
  task automatic check_status(string key, output status_t status, input longint error_slack = 0);
    read_status(status);
    compare_count(key, "frames", status.frames);
    compare_count(key, "wells_last_frame", status.wells_last_frame);
    compare_count(key, "frame_errors", status.frame_errors, error_slack);
    compare_count(key, "crc_errors", status.crc_errors);
    compare_count(key, "op_errors", status.op_errors);
    compare_count(key, "dropped_writes", status.dropped_writes);
    compare_count(key, "idle", status.idle);
    check_idle_timing(status);
  endtask

  // The snapshot follows Update-IR within a few clk cycles; 40 leaves room for an update on the
  // rising edge.
  function automatic void check_idle_timing(status_t status);
    if (status.idle == 1 && update_ir_cycle + 40 < last_frame_start + WATCHDOG_CYCLES)
      error($sformatf("STATUS shows idle %0d cycles after the last frame start, before the 4-frame watchdog",
                      update_ir_cycle - last_frame_start));
  endfunction

  task automatic wait_idle(output status_t status);
    longint limit;

    limit = cycle + 60000;
    read_status(status);
    check_idle_timing(status);
    while (status.idle != 1) begin
      if (cycle > limit) fatal("the design does not go idle with the stream stopped");
      read_status(status);
      check_idle_timing(status);
    end
  endtask

  task automatic read_drops(output logic [15:0] drops [LANES]);
    logic [127:0] data;

    tap_read(IR_DROPS, 128, data);
    for (int lane = 0; lane < LANES; lane++) drops[lane] = data[16*lane +: 16];
  endtask

  // A data scan, after an instruction load if load is set, whose Capture-DR falls while rst_n is low.
  task automatic scan_in_reset(input logic [3:0] code, input int width, input int reset_cycles, input bit load,
                               output logic [127:0] data);
    longint captured;

    fork
      main_reset(reset_cycles);
      begin
        repeat (60) @(posedge clk);
        if (load) tap_read(code, width, data);
        else tap_scan(1'b0, width, '0, data);
        captured = capture_dr_cycle;
      end
    join
    if (captured + 50 > main_release_cycle)
      fatal($sformatf("the %b scan captured %0d cycles before the main reset ended, too late", code,
                      main_release_cycle - captured));
  endtask

  // rst_n leaves the snapshot as it is, so data scans in reset and after it read what the last load
  // copied. A load while rst_n is low copies the cleared counters.
  task automatic check_snapshot_in_reset(input logic [3:0] code, input int width);
    logic [127:0] held;
    logic [127:0] data;

    tap_instruction(code);
    tap_scan(1'b0, width, '0, held);
    if (code == IR_STATUS && held == '0) fatal("STATUS reads zero before the reset, so the hold shows nothing");
    scan_in_reset(code, width, 400, 1'b0, data);
    if (data != held) error($sformatf("instruction %b read %h while rst_n was low, not %h as loaded before it", code,
                                      data, held));
    tap_scan(1'b0, width, '0, data);
    if (data != held) error($sformatf("instruction %b read %h after rst_n, not %h as loaded before it", code, data,
                                      held));

    scan_in_reset(code, width, 1500, 1'b1, data);
    // tap_scan leaves the bits above the width at zero.
    if (data != '0) error($sformatf("instruction %b loaded while rst_n was low read %h, not zero", code, data));
  endtask

  task automatic check_no_drops(string key);
    logic [15:0] drops [LANES];

    read_drops(drops);
    for (int lane = 0; lane < LANES; lane++) begin
      if (drops[lane] != 0) error($sformatf("%s: DROPS shows %0d records dropped in lane %0d", key, drops[lane], lane));
    end
  endtask

  // MBIST

  longint mbist_update_cycle = 0;

  task automatic mbist_start(output logic refused);
    logic [127:0] data;

    tap_read(IR_MBIST_START, 1, data, 128'd1);
    refused = data[0];
    mbist_update_cycle = update_dr_cycle;
  endtask

  task automatic mbist_result(output logic [67:0] result);
    logic [127:0] data;

    tap_read(IR_MBIST_RESULT, 68, data);
    result = data[67:0];
  endtask

  function automatic string failing_macros(logic [63:0] fails);
    string text;
    string group;

    text = "";
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      group = bit_index % 8 < 4 ? "state" : "parameter";
      if (fails[bit_index]) text = {text, $sformatf(" lane %0d %s bank %0d;", bit_index / 8, group, bit_index % 4)};
    end
    return text;
  endfunction

  function automatic void check_mbist_done(string context_name, logic [67:0] result, logic [63:0] expected);
    if ((result[63:0] & ~expected) != 0)
      error($sformatf("%s: MBIST fails on%s", context_name, failing_macros(result[63:0] & ~expected)));
    if ((expected & ~result[63:0]) != 0)
      error($sformatf("%s: MBIST does not report the faulty macros%s", context_name,
                      failing_macros(expected & ~result[63:0])));
    if (result[RUNNING] || !result[DONE] || result[ABORTED] || result[REFUSED])
      error($sformatf("%s: MBIST_RESULT shows running %0d done %0d aborted %0d refused %0d, not a completed run",
                      context_name, result[RUNNING], result[DONE], result[ABORTED], result[REFUSED]));
  endfunction

  function automatic void check_mbist_pass(string context_name, logic [67:0] result);
    check_mbist_done(context_name, result, '0);
  endfunction

  function automatic void check_mbist_clear(string context_name, logic [67:0] result);
    if (result != 0) error($sformatf("%s: MBIST_RESULT reads %h, not zero", context_name, result));
  endfunction

  // Polls MBIST_RESULT until running falls; a run that claims done before March C- can have
  // finished is an error.
  task automatic mbist_wait(string context_name, output logic [67:0] result);
    longint limit;

    limit = mbist_update_cycle + 40000;
    do begin
      mbist_result(result);
      if (result[DONE] && capture_dr_cycle < mbist_update_cycle + MARCH_CYCLES)
        error($sformatf("%s: MBIST done %0d cycles after its start, March C- alone takes %0d", context_name,
                        capture_dr_cycle - mbist_update_cycle, MARCH_CYCLES));
      if (cycle > limit) fatal($sformatf("%s: MBIST still running 40,000 cycles after its start", context_name));
    end while (result[RUNNING]);
  endtask

  // Figures

  task automatic print_frame_cycles(int first, int last);
    longint longest;

    longest = 0;
    for (int i = first; i < last; i++) begin
      if (frame_start_cycles[i + 1] - frame_start_cycles[i] > longest)
        longest = frame_start_cycles[i + 1] - frame_start_cycles[i];
    end
    note($sformatf("FIGURE frame_cycles %0d", longest));
  endtask

  // Runs

  task automatic run_workload();
    status_t     status;
    int          got [LANES];
    int          first_frame;
    int          last_frame;
    realtime     idle_start;
    realtime     idle_end;

    power_on();
    play("load");
    idle_cycles(value("gap.drain"));
    wait_drain();
    check_records("load", EXACT, got);
    check_status("load", status);
    check_no_drops("load");
    note($sformatf("FIGURE wells_per_frame %0d", status.wells_last_frame));

    // Frames 0 and 1 are the setup and sweep frames.
    first_frame = int'(value("window.full_first"));
    last_frame = int'(value("window.full_last"));
    if (frame_start_cycles.size() != last_frame + 1)
      fatal($sformatf("expected %0d frame starts in the load, saw %0d", last_frame + 1, frame_start_cycles.size()));
    print_frame_cycles(2, last_frame);
    note($sformatf("FIGURE window_full_start_ns %0d", longint'($ceil(frame_start_times[first_frame]))));
    note($sformatf("FIGURE window_full_end_ns %0d", longint'($floor(frame_start_times[last_frame]))));

    // Idle window: stream stopped, configuration kept, no test access
    wait_idle(status);
    idle_start = $realtime;
    idle_cycles(3000);
    idle_end = $realtime;
    read_status(status);
    if (status.idle != 1) error("the design left idle with the stream stopped");
    if (pending_records() != 0) error("records appeared after the design went idle");
    note($sformatf("FIGURE window_idle_start_ns %0d", longint'($ceil(idle_start))));
    note($sformatf("FIGURE window_idle_end_ns %0d", longint'($floor(idle_end))));
  endtask

  task automatic run_config();
    status_t status;
    int      got [LANES];

    power_on();
    play("setup");
    play("mixed");
    play("inits");
    play("short");
    play("after");
    idle_cycles(value("gap.drain"));
    wait_drain();
    check_records("all", EXACT, got);
    check_status("all", status);
    check_no_drops("all");
  endtask

  bit ready_pattern_on = 1'b0;

  // rec_ready low for 600 to 3,000 cycles at a time, high for 50 to 750
  task automatic ready_pattern(logic [31:0] seed);
    logic [31:0] state;
    int          low;
    int          high;

    state = seed;
    while (ready_pattern_on) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      low = 600 + int'(state % 2400);
      high = 50 + int'((state >> 12) % 700);
      @(negedge clk);
      rec_ready = 1'b0;
      for (int i = 0; i < low && ready_pattern_on; i++) @(negedge clk);
      if (!ready_pattern_on) break;
      rec_ready = 1'b1;
      for (int i = 0; i < high && ready_pattern_on; i++) @(negedge clk);
    end
  endtask

  // A lane with a record waiting gets one in every eight transfers. A record waits from 64 cycles
  // after its well's slot at the pins, or from its lane's previous transfer; the limit of 11 adds
  // the records already in the group and output registers to the seven. Frame numbers are taken
  // from the frame starts at the pins, so the run must have one reset and no frame error.
  localparam int FAIR_START_CYCLES = 64;
  localparam int FAIR_MAX_OTHERS = 11;

  task automatic check_fairness(string key);
    longint ready_from;
    longint first_after;
    longint closing;
    longint others;
    longint worst;
    int     worst_lane;

    worst = 0;
    worst_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < received[lane].size(); i++) begin
        if (received[lane][i][0]) continue;
        closing = longint'(received[lane][i][48:25]) + longint'(received[lane][i][24:9]);
        if (closing >= frame_start_cycles.size()) begin
          error($sformatf("%s: lane %0d record %0d closes in frame %0d, but only %0d frames started", key, lane,
                          i, closing, frame_start_cycles.size()));
          continue;
        end
        ready_from = frame_start_cycles[closing] + longint'(received[lane][i][60:51]) + FAIR_START_CYCLES;
        if (i > 0 && transfer_cycles[received_order[lane][i-1]] > ready_from)
          ready_from = transfer_cycles[received_order[lane][i-1]];
        first_after = received_order[lane][i];
        while (first_after > 0 && transfer_cycles[first_after-1] > ready_from) first_after--;
        others = received_order[lane][i] - first_after;
        if (others > worst) begin
          worst = others;
          worst_lane = lane;
        end
        if (others > FAIR_MAX_OTHERS)
          error($sformatf("%s: lane %0d waited %0d transfers of other lanes for %s", key, lane, others,
                          describe(received[lane][i])));
      end
    end
    note($sformatf("%s: at most %0d transfers of other lanes while a record waited (lane %0d)", key, worst,
                   worst_lane));
  endtask

  // Merge order under saturation
  // A burst starts when rec_ready rises with the stream stopped and every record built, so each lane
  // has a record waiting until its last transfer in the burst, and the merge is saturated until the
  // first lane runs out. A lane of a group with n lanes then gets one record in every 2n cycles.
  task automatic check_saturated_order(string key, int burst_first, longint burst_cycle);
    int     lane_of [];
    int     first [LANES];
    int     last [LANES];
    int     window_end;
    int     group_lanes;
    int     previous;
    longint gap;
    longint limit;
    longint widest [LANES];
    string  text;

    lane_of = new[transfer_cycles.size()];
    foreach (lane_of[i]) lane_of[i] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = -1;
      last[lane] = -1;
      foreach (received_order[lane][i]) begin
        if (received_order[lane][i] < burst_first) continue;
        lane_of[received_order[lane][i]] = lane;
        if (first[lane] < 0) first[lane] = int'(received_order[lane][i]);
        last[lane] = int'(received_order[lane][i]);
      end
    end

    window_end = transfer_cycles.size();
    for (int lane = 0; lane < LANES; lane++) begin
      if (last[lane] < 0) begin
        error($sformatf("%s: lane %0d sent nothing in the burst, so the merge was never saturated", key, lane));
        return;
      end
      if (last[lane] < window_end) window_end = last[lane];
    end
    if (window_end - burst_first < 32)
      error($sformatf("%s: the burst is saturated for %0d transfers only, too few to show the merge order", key,
                      window_end - burst_first));

    for (int lane = 0; lane < LANES; lane++) begin
      group_lanes = LANES - 4 * (lane / 4) < 4 ? LANES - 4 * (lane / 4) : 4;
      limit = 2 * group_lanes;
      widest[lane] = 0;
      previous = first[lane];
      for (int i = first[lane] + 1; i <= window_end; i++) begin
        if (lane_of[i] != lane) continue;
        gap = transfer_cycles[i] - transfer_cycles[previous];
        if (gap > widest[lane]) widest[lane] = gap;
        if (gap > limit)
          error($sformatf("%s: saturated, lane %0d waited %0d cycles between burst transfers %0d and %0d, not %0d",
                          key, lane, gap, previous - burst_first, i - burst_first, limit));
        previous = i;
      end
    end
    text = "";
    for (int lane = 0; lane < LANES; lane++) text = {text, $sformatf(" %0d", widest[lane])};
    note($sformatf("%s: saturated for %0d transfers from cycle %0d; widest gaps by lane%s cycles", key,
                   window_end - burst_first, burst_cycle, text));
  endtask

  task automatic run_backpressure();
    status_t     status;
    int          got [LANES];
    logic [15:0] drops [LANES];
    longint      expected;
    longint      dropped_total;
    int          burst_first;
    longint      burst_cycle;

    power_on();
    ready_pattern_on = 1'b1;
    fork
      ready_pattern(value("ready.seed"));
    join_none
    play("load");

    // Stream stopped with records pending and rec_ready low past the watchdog
    ready_pattern_on = 1'b0;
    @(negedge clk);
    rec_ready = 1'b0;
    stop_stream();
    repeat (8) @(posedge clk);
    if (rec_valid !== 1'b1) fatal("no record is pending when the stream stops; the backpressure case is too light");
    wait_cycle(last_frame_start + WATCHDOG_CYCLES + 1000);
    read_status(status);
    if (status.idle != 0) error("STATUS shows idle with records pending and rec_ready low");
    if (rec_valid !== 1'b1) error("rec_valid fell with rec_ready low");
    wait_cycle(last_frame_start + value("gap.hold"));
    @(negedge clk);
    rec_ready = 1'b1;
    burst_first = transfer_cycles.size();
    burst_cycle = cycle;
    wait_drain();

    check_fairness("load");
    check_saturated_order("load", burst_first, burst_cycle);
    check_records("load", SUBSEQUENCE, got);
    read_drops(drops);
    dropped_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      expected = longint'(value($sformatf("records.load.%0d.count", lane)));
      dropped_total += drops[lane];
      if (got[lane] + drops[lane] != expected)
        error($sformatf("lane %0d: %0d records received and %0d dropped, the model built %0d", lane, got[lane],
                        drops[lane], expected));
    end
    if (dropped_total == 0) error("no record was dropped; the backpressure case does not fill the FIFOs");
    check_status("load", status);

    // Once idle, nothing may come out again.
    wait_idle(status);
    repeat (2000) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (received[lane].size() != 0)
        error($sformatf("lane %0d sent %0d records again after the path had drained, the first %s", lane,
                        received[lane].size(), describe(received[lane][0])));
    end
  endtask

  task automatic run_frame_errors();
    status_t status;
    int      got [LANES];

    power_on();
    play("setup");
    play("errors");
    idle_cycles(value("gap.drain"));
    wait_drain();
    check_records("errors", EXACT, got);
    check_status("errors", status);

    // A frame start while rst_n is low is ignored; those in the window after it are counted.
    fork
      main_reset(MIN_RESET_CYCLES);
      begin
        repeat (60) @(negedge clk);
        sensor_frame_start = 1'b1;
        @(negedge clk);
        sensor_frame_start = 1'b0;
      end
    join
    play("window");
    stop_stream();
    check_status("window", status);
  endtask

  task automatic run_idle_wake();
    status_t status;
    int      got [LANES];
    bit      found;

    power_on();
    play("before");
    stop_stream();
    wait_drain();
    wait_idle(status);
    if (cycle < last_frame_start + value("gap.sleep")) wait_cycle(last_frame_start + value("gap.sleep"));
    check_status("sleep", status);
    check_records("before", EXACT, got);

    // Wake with counts in slot 0; well 0 of every lane must be processed in this frame.
    play("wake");
    stop_stream();
    fork
      check_status("pause", status);
      begin
        wait_cycle(cycle + value("gap.pause"));
        play("resume");
      end
    join
    stop_stream();
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      found = 1'b0;
      foreach (received[lane][i]) if (received[lane][i] === value($sformatf("wake.%0d", lane))) found = 1'b1;
      if (!found)
        error($sformatf("lane %0d lost well 0 of the wake frame: no record %s", lane,
                        describe(value($sformatf("wake.%0d", lane)))));
    end
    check_records("wake", EXACT, got);
    wait_idle(status);
    check_status("final", status);
  endtask

  task automatic run_mbist();
    status_t     status;
    int          got [LANES];
    logic        refused;
    logic [67:0] result;
    longint      busy_start;

    // First run with the stream stopped since reset, after idle entry
    power_on();
    wait_idle(status);
    if ($realtime - main_release_time < 2200.0) fatal("MBIST must start more than 2.2 us after reset");
    mbist_start(refused);
    if (refused) error("MBIST_START captured refused before the first start");
    mbist_result(result);
    if (!result[RUNNING] || result[DONE]) error($sformatf("MBIST_RESULT reads %h just after the start", result));
    mbist_wait("stopped stream", result);
    check_mbist_pass("stopped stream", result);
    note($sformatf("MBIST done seen %0d cycles after the start's update", capture_dr_cycle - mbist_update_cycle));

    // Configuration again and processing
    play("first");
    idle_cycles(value("gap.drain"));
    wait_drain();
    check_records("first", EXACT, got);
    check_status("first", status);

    // Second run in mid-stream; the start request updates near slot 850 of the first busy frame.
    tap_instruction(IR_MBIST_START);
    fork
      begin
        play("quiet");
        play("busy");
        for (int i = 0; i + 1 < int'(value("busy.frames")); i++) play($sformatf("busy.%0d", i));
        play("restart");
      end
      begin
        logic [127:0] data;

        wait_segment("busy");
        busy_start = segment_first_cycle["busy"];
        wait_cycle(busy_start + value("busy.start_slot") - 250);
        tap_scan(1'b0, 1, 128'd1, data);
        mbist_update_cycle = update_dr_cycle;
        if (update_dr_cycle < busy_start + 700 || update_dr_cycle > busy_start + 1000)
          fatal($sformatf("the busy MBIST start updated at slot %0d, outside 700 to 1000",
                          update_dr_cycle - busy_start));
        mbist_wait("mid-stream", result);
        check_mbist_pass("mid-stream", result);
      end
    join
    idle_cycles(value("gap.end"));
    wait_drain();
    check_records("restart", EXACT, got);
    check_status("restart", status);
  endtask

  // The macro models hold a coupling fault in the banks that +state_coupling and +param_coupling
  // name, in every lane. Each one's aggressor is the word above its victim, so only the descending
  // elements of March C- find them.
  task automatic run_mbist_faults();
    int          state_bank;
    int          param_bank;
    logic [63:0] expected;
    logic        refused;
    logic [67:0] result;

    if (!$value$plusargs("state_coupling=%d", state_bank) || !$value$plusargs("param_coupling=%d", param_bank)
        || state_bank < 0 || state_bank > 3 || param_bank < 0 || param_bank > 3)
      fatal("mbist_faults needs +state_coupling=BANK and +param_coupling=BANK, banks 0 to 3");
    expected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[8 * lane + state_bank] = 1'b1;
      expected[8 * lane + 4 + param_bank] = 1'b1;
    end

    power_on();
    mbist_start(refused);
    if (refused) error("MBIST_START captured refused before the first start");
    mbist_wait("coupling faults", result);
    check_mbist_done("coupling faults", result, expected);

    // A main reset keeps the fail bits, ta_trst_n clears them
    main_reset(MIN_RESET_CYCLES);
    mbist_result(result);
    check_mbist_done("main reset after the faulty run", result, expected);
    test_reset(2);
    mbist_result(result);
    check_mbist_clear("ta_trst_n after the faulty run", result);
  endtask

  task automatic run_resets();
    status_t      status;
    int           got [LANES];
    logic [127:0] data;
    logic [67:0]  result;
    logic         refused;

    power_on();

    // Bypass, and TDO high while no register shifts
    tap_instruction(IR_BYPASS);
    tap_scan(1'b0, 16, 128'hB38F, data);
    if (data[15:0] !== 16'h671E) error($sformatf("BYPASS shifts %h for B38F, not 671E", data[15:0]));
    tap_instruction(4'b0010);
    tap_scan(1'b0, 8, 128'h81, data);
    if (data[7:0] !== 8'h02) error($sformatf("unused instruction 0010 shifts %h for 81, not bypass", data[7:0]));
    repeat (3) begin
      @(posedge ta_tck);
      if (ta_tdo !== 1'b1) error("TDO is not high in Run-Test/Idle");
    end
    tap_read(IR_IDCODE, 32, data);
    if (data[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE instruction reads %h, not %h", data[31:0], IDCODE_VALUE));
    check_pause_paths();

    // One run first, so that the request crossing has toggled before the resets below
    mbist_start(refused);
    mbist_wait("before the resets", result);
    check_mbist_pass("before the resets", result);

    // Main reset alone in mid-traffic
    fork
      play("first");
      begin
        wait_segment("first");
        wait_cycle(segment_first_cycle["first"] + value("reset.first.cycle"));
        main_reset(MIN_RESET_CYCLES);
        poke_after_release();
      end
    join
    check_records("first", PREFIX, got);
    settle("first_window");
    check_status("first_window", status, 1);
    check_no_drops("first_window");

    // Test reset alone in mid-traffic, in the middle of a status scan
    fork
      play("second");
      begin
        status_t scratch;

        wait_segment("second");
        wait_cycle(segment_first_cycle["second"] + value("reset.second.cycle"));
        fork
          read_status(scratch);
          begin
            repeat (40) @(posedge ta_tck);
            #(TCK_PERIOD_NS * 0.37);
            test_reset(2);
          end
        join
        mbist_result(result);
        check_mbist_clear("after ta_trst_n in mid-traffic", result);
      end
    join
    idle_cycles(value("gap.second_drain"));
    wait_drain();
    check_records("second", EXACT, got);
    check_status("second", status);

    // Both resets together in mid-traffic
    fork
      play("third");
      begin
        wait_segment("third");
        wait_cycle(segment_first_cycle["third"] + value("reset.third.cycle"));
        both_resets(1'b1);
      end
    join
    check_records("third", PREFIX, got);
    settle("third_window");
    check_status("third_window", status, 1);
    mbist_result(result);
    check_mbist_clear("after both resets", result);
    play("bare");
    play("fourth");
    idle_cycles(value("gap.fourth_drain"));
    wait_drain();
    check_records("fourth", EXACT, got);
    check_status("fourth", status);

    check_snapshot_in_reset(IR_STATUS, 100);
    check_snapshot_in_reset(IR_DROPS, 128);
  endtask

  // Setup and traffic soon after a reset: a stray MBIST run would stop them.
  task automatic recover(string key);
    status_t status;
    int      got [LANES];

    play(key);
    idle_cycles(value({"gap.", key, "_drain"}));
    wait_drain();
    check_records(key, EXACT, got);
    check_status(key, status);
  endtask

  // A short frame with a bad-CRC packet: the decoder counts it only when no MBIST run is going.
  task automatic play_probe();
    wait_cycle(main_release_cycle + 400);
    play("probe");
    stop_stream();
  endtask

  task automatic check_probe(string context_name);
    status_t status;

    read_status(status, 67);
    if (status.frames != value("status.probe.frames") || status.crc_errors != value("status.probe.crc_errors")
        || status.frame_errors != value("status.probe.frame_errors"))
      error($sformatf("%s: the probe frame gives frames %0d, crc_errors %0d, frame_errors %0d, so the decoder is not running",
                      context_name, status.frames, status.crc_errors, status.frame_errors));
  endtask

  // A start whose update comes about the given number of cycles after the last one's. MBIST_RESULT
  // must not show done before the new run can have ended.
  task automatic close_start(string context_name, input longint target);
    logic [127:0] data;
    logic [67:0]  result;
    longint       offset;

    tap_instruction(IR_MBIST_START);
    wait_cycle(mbist_update_cycle + target - 5 * 44);
    tap_scan(1'b0, 1, 128'd1, data);
    offset = update_dr_cycle - mbist_update_cycle;
    mbist_update_cycle = update_dr_cycle;
    mbist_result(result);
    note($sformatf("start %0d cycles after %s: MBIST_RESULT reads %h", offset, context_name, result[67:64]));
    if (result[DONE])
      error($sformatf("start %0d cycles after %s: MBIST_RESULT reads done %0d cycles after it", offset, context_name,
                      capture_dr_cycle - mbist_update_cycle));
  endtask

  task automatic run_reset_crossings();
    logic         refused;
    logic [67:0]  result;
    logic [127:0] data;
    longint       offset;
    logic         tdo;
    status_t      first_status;
    status_t      last_status;

    power_on();

    // Main reset in mid-MBIST
    mbist_start(refused);
    repeat (3000) @(posedge clk);
    main_reset(MIN_RESET_CYCLES);
    mbist_result(result);
    if (result[RUNNING] || !result[ABORTED] || result[DONE] || result[REFUSED])
      error($sformatf("main reset in mid-MBIST: MBIST_RESULT reads %h, not aborted", result));
    settle("abort_window");
    recover("abort");

    // A clean run, then a main reset after its done keeps the result
    mbist_start(refused);
    mbist_wait("clean run", result);
    check_mbist_pass("clean run", result);
    main_reset(MIN_RESET_CYCLES);
    mbist_result(result);
    check_mbist_pass("main reset after done", result);
    settle("kept_window");

    // A start is refused while rst_n is low
    fork
      main_reset(2000);
      begin
        repeat (600) @(posedge clk);
        mbist_start(refused);
        mbist_result(result);
        if (!result[REFUSED] || result[RUNNING] || !result[DONE] || result[ABORTED] || result[63:0] != 0)
          error($sformatf("start in reset: MBIST_RESULT reads %h, not refused with the last result kept", result));
      end
    join
    mbist_result(result);
    if (!result[REFUSED] || !result[DONE])
      error($sformatf("after the refused start: MBIST_RESULT reads %h, refused and done must stay set", result));

    // A start whose update falls in the first TCK cycle after a main reset: refused or run, never both
    tap_instruction(IR_MBIST_START);
    fork
      main_reset(1500);
      begin
        // Shift the request and wait in Pause-DR for the release.
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b0, 1'b0, tdo);
        while (rst_n !== 1'b1) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        @(negedge ta_tck);
        mbist_update_cycle = cycle;
        ta_tms = 1'b0;
        @(posedge ta_tck);
      end
    join
    mbist_result(result);
    if (result[RUNNING]) begin
      mbist_wait("start just after reset", result);
      check_mbist_pass("start just after reset", result);
    end else if (!result[REFUSED]) begin
      error($sformatf("start just after reset: MBIST_RESULT reads %h, neither refused nor running", result));
    end
    play_probe();
    check_probe("start just after a main reset");

    // Test reset in mid-MBIST: the run goes on but its result is not copied
    mbist_start(refused);
    repeat (3000) @(posedge clk);
    test_reset(3);
    mbist_result(result);
    check_mbist_clear("ta_trst_n in mid-MBIST", result);
    idle_cycles(value("gap.orphan_wait"));
    mbist_result(result);
    check_mbist_clear("after the orphaned run", result);
    recover("orphan");

    // Both resets in mid-MBIST
    mbist_start(refused);
    repeat (3000) @(posedge clk);
    both_resets();
    fork
      mbist_result(result);
      play_probe();
    join
    check_mbist_clear("both resets in mid-MBIST", result);
    check_probe("both resets in mid-MBIST");

    // Main reset, then both, in each cycle of the start request's crossing
    for (int kind = 0; kind < 2; kind++) begin
      string name;

      name = kind == 0 ? "main" : "both";
      for (int i = 0; i < int'(value({"sweep.", name, ".count"})); i++) begin
        offset = longint'(value($sformatf("sweep.%s.%0d", name, i)));
        tap_instruction(IR_MBIST_START);
        fork
          tap_scan(1'b0, 1, 128'd1, data);
          begin
            @(update_dr);
            repeat (offset) @(posedge clk);
            if (kind == 0) main_reset(MIN_RESET_CYCLES);
            else both_resets();
          end
        join
        fork
          mbist_result(result);
          play_probe();
        join
        if (kind == 0 && (result[RUNNING] || result[DONE] || result[ABORTED] == result[REFUSED]))
          error($sformatf("main reset %0d cycles after the start's update: MBIST_RESULT reads %h", offset, result));
        if (kind == 1) check_mbist_clear($sformatf("both resets %0d cycles after the start's update", offset), result);
        check_probe($sformatf("%s reset %0d cycles after the start's update", name, offset));
      end
    end

    // Test reset in the same crossing; a run that got through must end without a copied result.
    // Each is left 11,000 cycles to finish before the next start.
    for (int i = 0; i < int'(value("sweep.test.count")); i++) begin
      offset = longint'(value($sformatf("sweep.test.%0d", i)));
      tap_instruction(IR_MBIST_START);
      fork
        tap_scan(1'b0, 1, 128'd1, data);
        begin
          @(update_dr);
          repeat (offset) @(posedge clk);
          test_reset(1);
        end
      join
      mbist_result(result);
      check_mbist_clear($sformatf("ta_trst_n %0d cycles after the start's update", offset), result);
      repeat (11000) @(posedge clk);
    end
    mbist_result(result);
    check_mbist_clear("after the runs that ta_trst_n orphaned", result);

    // Main reset around the end of a run: done with its result, or aborted, never both
    for (int i = 0; i < int'(value("sweep.done.count")); i++) begin
      offset = longint'(value($sformatf("sweep.done.%0d", i)));
      mbist_start(refused);
      wait_cycle(mbist_update_cycle + offset);
      main_reset(MIN_RESET_CYCLES);
      fork
        mbist_result(result);
        play_probe();
      join
      if (result[RUNNING] || result[REFUSED] || result[DONE] == result[ABORTED])
        error($sformatf("main reset %0d cycles into a run: MBIST_RESULT reads %h", offset, result));
      else if (result[DONE]) check_mbist_pass($sformatf("main reset %0d cycles into a run", offset), result);
      if (offset < MARCH_CYCLES && !result[ABORTED])
        error($sformatf("a main reset %0d cycles into a run did not abort it", offset));
      check_probe($sformatf("main reset %0d cycles into a run", offset));
    end

    // Starts while the last run's done crosses back to test access. Each start updates about the
    // given number of cycles after the one before, when the old done may still be in the TAP's
    // synchroniser; done may be read only once the new run has had time to end.
    mbist_start(refused);
    for (int i = 0; i < int'(value("sweep.restart.count")); i++)
      close_start("the last", longint'(value($sformatf("sweep.restart.%0d", i))));
    mbist_wait("the last of the close starts", result);
    check_mbist_pass("the last of the close starts", result);

    // The same after ta_trst_n in mid-run, with the next start just as the orphaned run ends
    mbist_start(refused);
    repeat (3000) @(posedge clk);
    test_reset(2);
    close_start("an orphaned one", longint'(value("sweep.restart.0")));
    mbist_wait("the start after an orphaned run", result);
    check_mbist_pass("the start after an orphaned run", result);
    read_status(first_status, 67);
    play("probe");
    stop_stream();
    read_status(last_status, 67);
    if (last_status.frames - first_status.frames != value("status.probe.frames")
        || last_status.crc_errors - first_status.crc_errors != value("status.probe.crc_errors"))
      error($sformatf("the probe frame after the close starts adds %0d frames and %0d CRC errors, so the decoder is not running",
                      last_status.frames - first_status.frames, last_status.crc_errors - first_status.crc_errors));
  endtask

  // Pulses longer than 1,024 frames. Every frame is cut by an early frame start, so the next one is
  // accepted at slot 270 and the run takes a quarter of the cycles that whole frames would.
  task automatic run_long_pulses();
    status_t status;
    int      got [LANES];

    power_on();
    play("setup");
    for (int i = 0; i < int'(value("lit.repeats")); i++) play("lit");
    for (int i = 0; i < int'(value("close.count")); i++) play($sformatf("close.%0d", i));
    idle_cycles(value("gap.drain"));
    wait_drain();
    check_records("all", EXACT, got);
    check_status("all", status);
    check_no_drops("all");
  endtask

  // Status snapshot between loads

  function automatic logic [99:0] pack_status(status_t status);
    return {status.idle[0], status.dropped_writes[15:0], status.op_errors[15:0], status.crc_errors[15:0],
            status.frame_errors[15:0], status.wells_last_frame[10:0], status.frames[23:0]};
  endfunction

  function automatic string status_text(logic [99:0] data);
    return $sformatf("frames %0d, wells_last_frame %0d, frame_errors %0d, crc_errors %0d, op_errors %0d, dropped_writes %0d, idle %0d",
                     data[23:0], data[34:24], data[50:35], data[66:51], data[82:67], data[98:83], data[99]);
  endfunction

  function automatic string drops_text(logic [127:0] data);
    string text;

    text = "";
    for (int lane = 0; lane < LANES; lane++) text = {text, $sformatf(" %0d", data[16*lane +: 16])};
    return text;
  endfunction

  // A data scan with no instruction load in front must read the snapshot of the last load.
  task automatic check_held(string context_name, input logic [3:0] code, input logic [127:0] held);
    logic [127:0] data;

    tap_scan(1'b0, code == IR_STATUS ? 100 : 128, '0, data);
    if (code == IR_STATUS && data[99:0] !== held[99:0])
      error($sformatf("%s: STATUS scanned again reads %s; its load gave %s", context_name, status_text(data[99:0]),
                      status_text(held[99:0])));
    if (code == IR_DROPS && data !== held)
      error($sformatf("%s: DROPS scanned again reads%s; its load gave%s", context_name, drops_text(data),
                      drops_text(held)));
  endtask

  // Records received and dropped since power-on must add up to those the model built.
  int built [LANES];
  int taken [LANES];

  task automatic tally_records(string key);
    int got [LANES];

    check_records(key, SUBSEQUENCE, got);
    for (int lane = 0; lane < LANES; lane++) begin
      built[lane] += int'(value($sformatf("records.%s.%0d.count", key, lane)));
      taken[lane] += got[lane];
    end
  endtask

  task automatic check_drops(string key, output logic [127:0] data);
    tally_records(key);
    tap_read(IR_DROPS, 128, data);
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane] + int'(data[16*lane +: 16]) != built[lane])
        error($sformatf("%s: lane %0d received %0d records and DROPS shows %0d dropped, the model built %0d", key,
                        lane, taken[lane], data[16*lane +: 16], built[lane]));
    end
  endtask

  // Plays a segment with rec_ready low; a data scan with no load starts after the given number of
  // cycles, so that it captures while the counters move.
  task automatic squeeze(string key, input longint scan_after, input logic [3:0] code, input logic [127:0] held);
    @(negedge clk);
    rec_ready = 1'b0;
    fork
      begin
        play(key);
        stop_stream();
      end
      if (scan_after > 0) begin
        wait_segment(key);
        wait_cycle(segment_first_cycle[key] + scan_after);
        check_held({key, ", mid-traffic"}, code, held);
        if (capture_dr_cycle >= segment_first_cycle[key] + value({"stream.", key, ".count"}))
          fatal($sformatf("%s: the mid-traffic scan captured after the segment ended", key));
      end
    join
    @(negedge clk);
    rec_ready = 1'b1;
    idle_cycles(value({"gap.", key, "_drain"}));
    wait_drain();
  endtask

  task automatic run_snapshot_hold();
    status_t      status;
    logic [127:0] held;
    logic [127:0] drops;

    power_on();
    squeeze("first", 0, IR_STATUS, '0);
    tally_records("first");
    check_status("first", status);
    held = 128'(pack_status(status));

    // STATUS held while every counter moves
    squeeze("second", FRAME_SLOTS + 100, IR_STATUS, held);
    check_held("second, drained", IR_STATUS, held);
    check_status("second", status);
    check_drops("second", drops);
    held = drops;

    // DROPS held while the lanes drop more records
    squeeze("third", FRAME_SLOTS, IR_DROPS, held);
    check_held("third, drained", IR_DROPS, held);
    check_drops("third", drops);
    if (drops == held) fatal("no record was dropped in the third segment, so the DROPS hold shows nothing");
    check_status("third", status);
  endtask

  // Run selection and watchdog

  task automatic run();
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    load_case();
    if (stopped) return;
    tck_phase_ns = real'(value("tck.phase_ps")) / 1000.0;

    // Simulated time limits, about twice what each run takes
    case (test_name)
      "workload":        limit_us = 80.0;
      "config":          limit_us = 100.0;
      "backpressure":    limit_us = 70.0;
      "frame_errors":    limit_us = 60.0;
      "idle_wake":       limit_us = 90.0;
      "mbist":           limit_us = 120.0;
      "mbist_faults":    limit_us = 50.0;
      "resets":          limit_us = 160.0;
      "reset_crossings": limit_us = 1000.0;
      "long_pulses":     limit_us = 600.0;
      "snapshot_hold":   limit_us = 120.0;
      default: begin
        fatal($sformatf("unknown test %s", test_name));
        return;
      end
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));

    fork
      begin
        #(limit_us * 1000.0);
        fatal($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
      end
    join_none

    note($sformatf("run %s from %s, clk %0.3f ns, ta_tck %0.3f ns", test_name, case_dir, clk_period_ns,
                   TCK_PERIOD_NS));
    case (test_name)
      "workload":        run_workload();
      "config":          run_config();
      "backpressure":    run_backpressure();
      "frame_errors":    run_frame_errors();
      "idle_wake":       run_idle_wake();
      "mbist":           run_mbist();
      "mbist_faults":    run_mbist_faults();
      "resets":          run_resets();
      "reset_crossings": run_reset_crossings();
      "long_pulses":     run_long_pulses();
      "snapshot_hold":   run_snapshot_hold();
      default:           ;
    endcase
    finish_run();
  endtask

  initial run();

endmodule
