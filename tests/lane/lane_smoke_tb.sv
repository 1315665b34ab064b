// Smoke test of one lane with behavioural macros
`timescale 1ns / 1ps

module lane_smoke_tb;

  localparam logic [63:0] OCCUPIED = 64'h4000_0000_0000_0000;
  localparam logic [63:0] INIT_WORD = 64'h8000_0000_0000_0123;
  localparam int TIME_LIMIT_NS = 200000;

  typedef struct {
    int          bank;
    logic [7:0]  address;
    logic        write;
    logic        value;
  } march_op_t;

  typedef struct {
    logic [1:0]  op;
    logic [9:0]  well;
    logic [63:0] data;
  } well_write_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_en = 1'b1;
  logic [23:0]  stream_counts = '0;
  logic         stream_frame_start = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [1:0]   cfg_op = '0;
  logic [11:0]  cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [60:0]  rec_data;
  logic [2:0]   rec_dropped;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [7:0]   mbist_fail;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;

  pcu_lane dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .clk_en             (clk_en),
    .stream_counts      (stream_counts),
    .stream_frame_start (stream_frame_start),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_dropped        (rec_dropped),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

`ifdef FAULTY_MACRO
  // the faulty model has its stuck cell in state bank 2
  localparam logic [7:0] EXPECTED_FAIL = 8'b0000_0100;
`else
  localparam logic [7:0] EXPECTED_FAIL = 8'b0000_0000;
`endif

  // macro pins
  logic [3:0]        state_ce;
  logic [3:0]        state_we;
  logic [3:0][7:0]   state_addr;
  logic [3:0][127:0] state_wd;
  logic [3:0]        param_ce;
  logic [3:0]        param_we;
  logic [3:0][7:0]   param_addr;
  logic [3:0][63:0]  param_wd;
  logic [3:0][63:0]  param_rd;

  assign state_ce = {dut.u_state_bank3.u_ram.ce_in, dut.u_state_bank2.u_ram.ce_in,
                     dut.u_state_bank1.u_ram.ce_in, dut.u_state_bank0.u_ram.ce_in};
  assign state_we = {dut.u_state_bank3.u_ram.we_in, dut.u_state_bank2.u_ram.we_in,
                     dut.u_state_bank1.u_ram.we_in, dut.u_state_bank0.u_ram.we_in};
  assign state_addr = {dut.u_state_bank3.u_ram.addr_in, dut.u_state_bank2.u_ram.addr_in,
                       dut.u_state_bank1.u_ram.addr_in, dut.u_state_bank0.u_ram.addr_in};
  assign state_wd = {dut.u_state_bank3.u_ram.wd_in, dut.u_state_bank2.u_ram.wd_in,
                     dut.u_state_bank1.u_ram.wd_in, dut.u_state_bank0.u_ram.wd_in};
  assign param_ce = {dut.u_param_bank3.u_ram.ce_in, dut.u_param_bank2.u_ram.ce_in,
                     dut.u_param_bank1.u_ram.ce_in, dut.u_param_bank0.u_ram.ce_in};
  assign param_we = {dut.u_param_bank3.u_ram.we_in, dut.u_param_bank2.u_ram.we_in,
                     dut.u_param_bank1.u_ram.we_in, dut.u_param_bank0.u_ram.we_in};
  assign param_addr = {dut.u_param_bank3.u_ram.addr_in, dut.u_param_bank2.u_ram.addr_in,
                       dut.u_param_bank1.u_ram.addr_in, dut.u_param_bank0.u_ram.addr_in};
  assign param_wd = {dut.u_param_bank3.u_ram.wd_in, dut.u_param_bank2.u_ram.wd_in,
                     dut.u_param_bank1.u_ram.wd_in, dut.u_param_bank0.u_ram.wd_in};
  assign param_rd = {dut.u_param_bank3.u_ram.rd_out, dut.u_param_bank2.u_ram.rd_out,
                     dut.u_param_bank1.u_ram.rd_out, dut.u_param_bank0.u_ram.rd_out};

  // sources requested of each bank in the cycle before its macro edge
  logic [3:0][3:0] bank_sources;

  assign bank_sources = {dut.u_bank_ctrl.g_bank[3].sources, dut.u_bank_ctrl.g_bank[2].sources,
                         dut.u_bank_ctrl.g_bank[1].sources, dut.u_bank_ctrl.g_bank[0].sources};

  int errors = 0;
  int edge_count = 0;

  // expected macro traffic, by macro edge
  int           read_plan [int];
  int           writeback_plan [int];
  int           sweep_plan [int];
  logic [63:0]  sweep_fill_plan [int];
  int           empty_queue_check [int];
  well_write_t  pending [$];
  int           last_read_edge = -1000;
  int           last_writeback_edge = -1000;
  bit           ignore_macros = 1'b0;
  int           test_ops [8];
  march_op_t    march_plan [$];
  int           reads_seen = 0;
  int           writebacks_seen = 0;
  int           well_writes_seen = 0;
  int           sweep_words_seen = 0;

  // record accounting
  logic [60:0]  expected_records [$];
  logic [3:0]   produced_valid = '0;
  logic [243:0] produced_data = '0;
  logic [3:0]   incoming_valid = '0;
  logic [243:0] incoming_data = '0;
  int           fifo_count = 0;
  bit           ready_seen [int];
  int           records_produced = 0;
  int           records_dropped = 0;
  int           records_delivered = 0;
  int           drop_cycles = 0;
  int           record_edge = 0;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic int count_ones(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // macro monitor
  always @(posedge clk) begin
    int now;
    now = edge_count;

    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && dut.rst_n_q && count_ones(bank_sources[bank]) > 1) begin
        fail_check($sformatf("bank %0d has two sources in one cycle", bank));
      end
    end

    // a reset ends every planned access from the next edge on
    if (!dut.rst_n_q) begin
      cancel_plans(now + 1);
    end

    if (ignore_macros) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (dut.collar_select && state_ce[bank]) test_ops[bank]++;
        if (dut.collar_select && param_ce[bank]) test_ops[4 + bank]++;
        if (dut.collar_select && (state_ce[bank] || param_ce[bank])) begin
          march_op_t expected;
          if (march_plan.size() == 0) begin
            fail_check("test operation beyond March C-");
          end else begin
            expected = march_plan.pop_front();
            if (expected.bank != bank || !state_ce[bank] || !param_ce[bank] ||
                state_addr[bank] != expected.address || param_addr[bank] != expected.address ||
                state_we[bank] != expected.write || param_we[bank] != expected.write ||
                (expected.write && (state_wd[bank] != {128{expected.value}} ||
                                    param_wd[bank] != {64{expected.value}}))) begin
              fail_check($sformatf("March C- operation on bank %0d address %0d out of order", bank, state_addr[bank]));
            end
          end
        end
      end
    end else begin
      bit [3:0] claimed_state;
      bit [3:0] claimed_param;
      claimed_state = '0;
      claimed_param = '0;

      // write-back decided by the occupancy bit read one edge ago
      if (read_plan.exists(now - 1)) begin
        int well;
        well = read_plan[now - 1];
        if (dut.rst_n_q && param_rd[well % 4][62]) begin
          writeback_plan[now + 12] = well;
        end
      end

      if (read_plan.exists(now)) begin
        int well;
        int bank;
        well = read_plan[now];
        bank = well % 4;
        if (empty_queue_check.exists(now) && pending.size() != 0) begin
          fail_check($sformatf("%0d per-well writes still queued at the first read", pending.size()));
        end
        if (!(state_ce[bank] && !state_we[bank] && state_addr[bank] == well[9:2] &&
              param_ce[bank] && !param_we[bank] && param_addr[bank] == well[9:2])) begin
          fail_check($sformatf("missing read of well %0d", well));
        end
        claimed_state[bank] = 1'b1;
        claimed_param[bank] = 1'b1;
        last_read_edge = now;
        reads_seen++;
      end

      if (writeback_plan.exists(now)) begin
        int well;
        int bank;
        well = writeback_plan[now];
        bank = well % 4;
        if (claimed_state[bank]) begin
          fail_check($sformatf("write-back of well %0d meets a read of bank %0d", well, bank));
        end
        if (!(state_ce[bank] && state_we[bank] && state_addr[bank] == well[9:2] &&
              param_ce[bank] && param_we[bank] && param_addr[bank] == well[9:2])) begin
          fail_check($sformatf("missing write-back of well %0d", well));
        end
        claimed_state[bank] = 1'b1;
        claimed_param[bank] = 1'b1;
        last_writeback_edge = now;
        writebacks_seen++;
      end

      if (sweep_plan.exists(now)) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (claimed_state[bank]) begin
            fail_check("sweep meets a read or write-back");
          end
          if (!(state_ce[bank] && state_we[bank] && state_addr[bank] == sweep_plan[now][7:0] &&
                state_wd[bank] == '0 && param_ce[bank] && param_we[bank] &&
                param_addr[bank] == sweep_plan[now][7:0] && param_wd[bank] == sweep_fill_plan[now])) begin
            fail_check($sformatf("missing sweep write of address %0d in bank %0d", sweep_plan[now], bank));
          end
        end
        claimed_state = '1;
        claimed_param = '1;
        sweep_words_seen++;
      end

      // anything else must be the next per-well write, in a drained cycle
      for (int bank = 0; bank < 4; bank++) begin
        for (int group = 0; group < 2; group++) begin
          bit active;
          active = group == 0 ? (state_ce[bank] && !claimed_state[bank]) : (param_ce[bank] && !claimed_param[bank]);
          if (active) begin
            well_write_t expected;
            if (pending.size() == 0) begin
              fail_check($sformatf("unexpected access to %s bank %0d", group == 0 ? "state" : "param", bank));
            end else begin
              expected = pending.pop_front();
              well_writes_seen++;
              if (expected.well % 4 != bank || (expected.op == 2'd0) != (group == 1)) begin
                fail_check($sformatf("per-well write of well %0d to the wrong macro", expected.well));
              end else if (group == 0 && !(state_we[bank] && state_addr[bank] == expected.well[9:2] &&
                                           state_wd[bank] == '0)) begin
                fail_check($sformatf("bad state clear of well %0d", expected.well));
              end else if (group == 1 && !(param_we[bank] && param_addr[bank] == expected.well[9:2] &&
                                           param_wd[bank] == expected.data)) begin
                fail_check($sformatf("bad parameter write of well %0d", expected.well));
              end
              if (now - last_read_edge <= 13 || now - last_writeback_edge <= 0 || read_plan.exists(now)) begin
                fail_check($sformatf("per-well write of well %0d while words are in flight", expected.well));
              end
            end
          end
        end
      end
    end

    edge_count = edge_count + 1;
  end

  // record monitor
  always @(posedge clk) begin
    int now;
    int room;
    int offered;
    int taken;
    bit popped;
    now = record_edge;
    record_edge = record_edge + 1;
    ready_seen[now] = rec_ready;

    // rec_valid in this cycle was registered at the last edge from the pop
    // decided in the cycle before, so it needs rec_ready two edges back
    popped = rec_valid;
    if (rec_valid) begin
      if (!(ready_seen.exists(now - 2) && ready_seen[now - 2])) begin
        fail_check("rec_valid without rec_ready two cycles earlier");
      end
      if (expected_records.size() == 0) begin
        fail_check("record delivered from an empty FIFO");
      end else if (rec_data != expected_records.pop_front()) begin
        fail_check("record out of order or corrupted");
      end
      records_delivered++;
    end

    // records offered to the FIFO stage at the last edge
    offered = count_ones(produced_valid);
    room = 8 - fifo_count + (popped ? 1 : 0);
    taken = offered < room ? offered : room;
    if (rst_n && dut.rst_n_q && int'(rec_dropped) != offered - taken) begin
      fail_check($sformatf("rec_dropped %0d, expected %0d", rec_dropped, offered - taken));
    end
    begin
      int placed;
      placed = 0;
      for (int dye = 0; dye < 4; dye++) begin
        if (produced_valid[dye] && placed < taken) begin
          expected_records.push_back(produced_data[61*dye +: 61]);
          placed++;
        end
      end
    end
    fifo_count = fifo_count + taken - (popped ? 1 : 0);
    records_produced += offered;
    records_dropped += offered - taken;
    if (offered != taken) drop_cycles++;

    if (dut.mbist_active && dut.u_record_fifo.push_valid != 4'd0) begin
      fail_check("record pushed during MBIST");
    end
    // records pushed at an edge reach the FIFO stage one edge later
    if (!dut.rst_n_q) begin
      produced_valid = '0;
      incoming_valid = '0;
      fifo_count = 0;
      expected_records.delete();
    end else begin
      produced_valid = incoming_valid;
      produced_data = incoming_data;
      incoming_valid = dut.u_record_fifo.push_valid;
      incoming_data = dut.u_record_fifo.push_data;
    end
  end

  // stimulus helpers
  int   wells [11] = '{0, 1, 2, 3, 5, 6, 7, 100, 511, 512, 1023};
  int   ready_mode = 0;
  int   seed = 7;
  well_write_t spare_writes [int];

  task automatic next_cycle();
    @(negedge clk);
    stream_frame_start = 1'b0;
    cfg_valid = 1'b0;
    mbist_start = 1'b0;
    case (ready_mode)
      0: rec_ready = 1'b0;
      1: rec_ready = 1'b1;
      default: rec_ready = ($urandom(seed) % 3) != 0;
    endcase
    seed = seed + 1;
  endtask

  task automatic send_write(input well_write_t request);
    cfg_valid = 1'b1;
    cfg_op = request.op;
    cfg_addr = {2'b00, request.well};
    cfg_data = request.data;
    if (request.op < 2'd2) begin
      pending.push_back(request);
    end
  endtask

  task automatic send_register(input logic [7:0] address, input logic [63:0] data);
    cfg_valid = 1'b1;
    cfg_op = 2'd2;
    cfg_addr = {4'h0, address};
    cfg_data = data;
  endtask

  // plan the reads of an accepted frame whose start is sampled at edge first
  task automatic plan_frame(input int first, input bit live, input logic [63:0] fill, input bit init);
    if (live) begin
      for (int well = 0; well < 1024; well++) begin
        read_plan[first + 3 + well] = well;
      end
      empty_queue_check[first + 3] = 1;
    end
    if (init) begin
      for (int address = 0; address < 256; address++) begin
        sweep_plan[first + 3 + address] = address;
        sweep_fill_plan[first + 3 + address] = fill;
      end
    end
  endtask

  // drop every plan from edge first on
  task automatic cancel_plans(input int first);
    int stale [$];
    foreach (read_plan[edge_index]) begin
      if (edge_index >= first) stale.push_back(edge_index);
    end
    foreach (stale[index]) read_plan.delete(stale[index]);
    stale.delete();
    foreach (writeback_plan[edge_index]) begin
      if (edge_index >= first) stale.push_back(edge_index);
    end
    foreach (stale[index]) writeback_plan.delete(stale[index]);
    stale.delete();
    foreach (sweep_plan[edge_index]) begin
      if (edge_index >= first) stale.push_back(edge_index);
    end
    foreach (stale[index]) sweep_plan.delete(stale[index]);
  endtask

  function automatic logic [23:0] counts_of(input int slot);
    logic [11:0] value;
    value = slot[11:0];
    return {value[5:0], ~value[5:0], value[11:6], 6'h15};
  endfunction

  // one frame of the given length; cfg for spare slot c rides in slot c - 1
  task automatic run_frame(input int length, input bit live, input bit init, input logic [63:0] fill);
    for (int slot = 0; slot < length; slot++) begin
      if (slot == 0) begin
        stream_frame_start = 1'b1;
        plan_frame(edge_count, live, fill, init);
      end
      stream_counts = counts_of(slot);
      if (spare_writes.exists(slot + 1)) begin
        send_write(spare_writes[slot + 1]);
      end
      next_cycle();
    end
    spare_writes.delete();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic check_memories(input logic [63:0] param_word, input string phase);
    for (int address = 0; address < 256; address++) begin
      if (dut.u_state_bank0.u_ram.mem[address] != '0 || dut.u_state_bank1.u_ram.mem[address] != '0 ||
          dut.u_state_bank2.u_ram.mem[address] != '0 || dut.u_state_bank3.u_ram.mem[address] != '0) begin
        fail_check($sformatf("%s: state word at address %0d not cleared", phase, address));
      end
      if (dut.u_param_bank0.u_ram.mem[address] != param_word || dut.u_param_bank1.u_ram.mem[address] != param_word ||
          dut.u_param_bank2.u_ram.mem[address] != param_word || dut.u_param_bank3.u_ram.mem[address] != param_word) begin
        fail_check($sformatf("%s: parameter word at address %0d wrong", phase, address));
      end
    end
  endtask

  task automatic fill_memories_with_junk();
    for (int address = 0; address < 256; address++) begin
      dut.u_state_bank0.u_ram.mem[address] = {4{32'hA5A5_0000 | address}};
      dut.u_state_bank1.u_ram.mem[address] = {4{32'h5A5A_0000 | address}};
      dut.u_state_bank2.u_ram.mem[address] = {4{32'h3C3C_0000 | address}};
      dut.u_state_bank3.u_ram.mem[address] = {4{32'hC3C3_0000 | address}};
      dut.u_param_bank0.u_ram.mem[address] = {2{32'h0F0F_0000 | address}};
      dut.u_param_bank1.u_ram.mem[address] = {2{32'hF0F0_0000 | address}};
      dut.u_param_bank2.u_ram.mem[address] = {2{32'h6666_0000 | address}};
      dut.u_param_bank3.u_ram.mem[address] = {2{32'h9999_0000 | address}};
    end
  endtask

  // reset released at the next edge; the sweep reaches the macros two edges later
  task automatic release_reset();
    int release_edge;
    rst_n = 1'b1;
    release_edge = edge_count;
    next_cycle();
    for (int address = 0; address < 256; address++) begin
      sweep_plan[release_edge + 2 + address] = address;
      sweep_fill_plan[release_edge + 2 + address] = '0;
    end
  endtask

  // March C-: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
  task automatic plan_march();
    march_plan.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          logic [7:0] address;
          address = (element == 3 || element == 4) ? 8'(255 - step) : 8'(step);
          if (element == 0) begin
            march_plan.push_back('{bank, address, 1'b1, 1'b0});
          end else if (element == 5) begin
            march_plan.push_back('{bank, address, 1'b0, 1'b0});
          end else begin
            march_plan.push_back('{bank, address, 1'b0, 1'b0});
            march_plan.push_back('{bank, address, 1'b1, element == 1 || element == 3});
          end
        end
      end
    end
  endtask

  task automatic run_mbist(input int frames_alongside);
    int start_edge;
    int waited;
    mbist_start = 1'b1;
    start_edge = edge_count;
    plan_march();
    cancel_plans(start_edge + 1);
    pending.delete();
    next_cycle();
    ignore_macros = 1'b1;
    foreach (test_ops[index]) test_ops[index] = 0;
    repeat (4) next_cycle();
    if (mbist_fail != 8'h00) fail_check("fail bits not cleared by the start");
    if (mbist_done) fail_check("done still high after a start");
    waited = 0;
    while (!mbist_done && waited < 12000) begin
      if (frames_alongside != 0 && waited % 1088 == 0) begin
        stream_frame_start = 1'b1;
      end
      next_cycle();
      waited++;
    end
    if (!mbist_done) fail_check("MBIST never finished");
    if (march_plan.size() != 0) fail_check("March C- incomplete");
    ignore_macros = 1'b0;
    foreach (test_ops[index]) begin
      if (test_ops[index] != 2560) begin
        fail_check($sformatf("macro %0d saw %0d test operations", index, test_ops[index]));
      end
    end
    if (mbist_fail != EXPECTED_FAIL) begin
      fail_check($sformatf("fail bits %b, expected %b", mbist_fail, EXPECTED_FAIL));
    end
    $display("MBIST done after %0d cycles, fail bits %b", waited + 5, mbist_fail);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("FAIL: time limit");
    $fatal(1);
  end

  initial begin
    fill_memories_with_junk();
    idle_cycles(30);
    release_reset();
    idle_cycles(300);
`ifndef FAULTY_MACRO
    check_memories('0, "reset sweep");
    if (sweep_words_seen != 256) fail_check("reset sweep length");

    // configuration while the counter is stopped
    for (int dye = 0; dye < 4; dye++) begin
      // dye 2 never opens, so every burst has a gap to pack
      send_register(8'h08 + dye[7:0], dye == 2 ? 64'h7FF7FF : 64'h7FF800);
      next_cycle();
    end
    for (int index = 0; index < 11; index++) begin
      send_write('{op: 2'd0, well: wells[index][9:0], data: OCCUPIED | 64'(wells[index] * 3)});
      next_cycle();
    end
    idle_cycles(40);
    if (pending.size() != 0) fail_check("writes not applied while stopped");

    // frames 0 and 1 with records held back, then drained and random
    ready_mode = 0;
    run_frame(1088, 1, 0, '0);
    for (int index = 0; index <= 50; index++) begin
      well_write_t request;
      request = '{op: 2'd0, well: 10'(700 + index), data: 64'(index + 1)};
      if (index == 10) request = '{op: 2'd1, well: 10'd6, data: '0};
      if (index == 20) request = '{op: 2'd0, well: 10'd1000, data: OCCUPIED | 64'h77};
      spare_writes[1024 + index] = request;
    end
    run_frame(1088, 1, 0, '0);
    if (records_dropped == 0) fail_check("no drops with rec_ready low");
    ready_mode = 1;
    run_frame(1088, 1, 0, '0);
    ready_mode = 2;
    run_frame(1088, 1, 0, '0);

    // early starts at slots 500 and 505, the next one accepted 14 cycles on
    ready_mode = 1;
    begin
      int first;
      first = edge_count;
      run_frame(500, 1, 0, '0);
      cancel_plans(first + 3 + 500);
      stream_frame_start = 1'b1;
      next_cycle();
      idle_cycles(4);
      stream_frame_start = 1'b1;
      next_cycle();
      idle_cycles(13);
    end

    // short frame, lane init in a spare slot, the init frame, then plain frames
    run_frame(1037, 1, 0, '0);
    spare_writes[1030] = '{op: 2'd3, well: 10'd0, data: INIT_WORD};
    run_frame(1088, 1, 0, '0);
    run_frame(1088, 0, 1, INIT_WORD);
    check_memories(INIT_WORD, "lane init");
    run_frame(1088, 1, 0, '0);

    // stopped stream, then MBIST in the middle of a frame
    idle_cycles(1500);
    run_frame(300, 1, 0, '0);
    if (dut.frame_number != 24'd9) fail_check($sformatf("frame number %0d after ten frames", dut.frame_number));
    run_mbist(1);
    check_memories('0, "MBIST clear");
    idle_cycles(1100);
    run_frame(1088, 1, 0, '0);
    run_frame(1088, 1, 0, '0);

    // reset in the middle of a frame
    begin
      int first;
      first = edge_count;
      run_frame(600, 1, 0, '0);
      rst_n = 1'b0;
      idle_cycles(140);
      release_reset();
      idle_cycles(300);
      check_memories('0, "second reset sweep");
      run_frame(1088, 1, 0, '0);
      if (dut.frame_number != 24'd0) fail_check("first frame after reset is not frame 0");
    end
    idle_cycles(200);

    if (fifo_count != 0) fail_check("records left in the FIFO");
    if (records_produced != records_delivered + records_dropped) fail_check("record count mismatch");
    $display("reads %0d, write-backs %0d, per-well writes %0d, sweep words %0d",
             reads_seen, writebacks_seen, well_writes_seen, sweep_words_seen);
    $display("records produced %0d, delivered %0d, dropped %0d in %0d cycles",
             records_produced, records_delivered, records_dropped, drop_cycles);
    if (reads_seen < 9000 || writebacks_seen == 0 || well_writes_seen != 62 || records_produced == 0) begin
      fail_check("scenario did not exercise the lane");
    end
`else
    ready_mode = 1;
    run_mbist(0);
    rst_n = 1'b0;
    idle_cycles(140);
    if (mbist_fail != EXPECTED_FAIL) fail_check("fail bits lost in reset");
    if (mbist_done) fail_check("done high after reset");
    release_reset();
    idle_cycles(300);
    run_mbist(0);
`endif

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
