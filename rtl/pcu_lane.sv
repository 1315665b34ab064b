// Lane partition: 1,024 wells with their eight macros and the arithmetic pipeline.
// Every port is registered beside its pin, and all logic but the clk_en
// register runs on the clock behind the entry gate. Each slot reads one bank of
// both groups, the datapath works on the word for ten cycles, and the
// write-back reaches the same macros exactly 13 cycles after the read edge.
module pcu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  input  logic [23:0]  stream_counts,
  input  logic         stream_frame_start,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [60:0]  rec_data,
  output logic [2:0]   rec_dropped,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [7:0]   mbist_fail,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [1:0] OP_PARAM_WRITE = 2'd0;
  localparam logic [1:0] OP_REGISTER_WRITE = 2'd2;
  localparam logic [1:0] OP_LANE_INIT = 2'd3;

  logic         lane_clk;
  logic         read_clk;

  // port registers
  logic         clk_en_q;
  logic         rst_n_q;
  logic [23:0]  stream_counts_q;
  logic         stream_frame_start_q;
  logic         cfg_valid_q;
  logic [1:0]   cfg_op_q;
  logic [9:0]   cfg_addr_q;
  logic [63:0]  cfg_data_q;
  logic         rec_ready_q;
  logic         mbist_start_q;

  // frame control and configuration
  logic [10:0]  slot;
  logic         slot_read;
  logic [23:0]  slot_counts;
  logic         frame_begin;
  logic         init_begin;
  logic [23:0]  frame_number;
  logic         drained;
  logic [127:0] prof;
  logic [191:0] trans;
  logic [95:0]  thresh;
  logic [19:0]  adapt;
  logic         init_pending;
  logic [63:0]  init_data;

  // per-well writes
  logic         queue_push;
  logic         queue_flush;
  logic         head_valid;
  logic         head_param;
  logic [9:0]   head_well;
  logic [63:0]  head_data;
  logic         apply_valid;

  // bank input registers and macros
  logic              sweep_active;
  logic [3:0][7:0]   state_address;
  logic [3:0]        state_enable;
  logic [3:0]        state_write;
  logic [3:0][127:0] state_data;
  logic [3:0][7:0]   param_address;
  logic [3:0]        param_enable;
  logic [3:0]        param_write;
  logic [3:0][63:0]  param_data;
  logic [3:0][127:0] state_read_data;
  logic [3:0][63:0]  param_read_data;

  // read pipeline
  logic         issue_valid;
  logic [9:0]   issue_well;
  logic [23:0]  issue_counts;
  logic         access_valid;
  logic         access_capture;
  logic [3:0]   access_bank;
  logic [9:0]   access_well;
  logic [23:0]  access_counts;
  logic [127:0] bank_state;
  logic [63:0]  bank_param;
  logic         read_valid;
  logic [9:0]   read_well;
  logic [23:0]  read_counts;
  logic [127:0] read_state;
  logic [63:0]  read_param;

  // datapath results
  logic         out_valid;
  logic [9:0]   out_well;
  logic [127:0] out_state;
  logic [63:0]  out_param;
  logic [3:0]   out_rec_valid;
  logic [243:0] out_rec_data;

  // MBIST
  logic         collar_select;
  logic [7:0]   test_address;
  logic [3:0]   test_enable;
  logic         test_write;
  logic         test_data;
  logic         clear_start;
  logic         mbist_active;
  logic         test_done;
  logic [7:0]   test_fail;

  // entry gate
  always_ff @(posedge clk) begin
    clk_en_q <= clk_en;
  end

  pcu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // input port registers
  always_ff @(posedge lane_clk) begin
    rst_n_q <= rst_n;
    stream_counts_q <= stream_counts;
    cfg_op_q <= cfg_op;
    cfg_addr_q <= cfg_addr[9:0];
    cfg_data_q <= cfg_data;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n_q) begin
      stream_frame_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      rec_ready_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      stream_frame_start_q <= stream_frame_start;
      cfg_valid_q <= cfg_valid;
      rec_ready_q <= rec_ready;
      mbist_start_q <= mbist_start;
    end
  end

  // frame control
  pcu_lane_frame u_frame (
    .clk          (lane_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .frame_start  (stream_frame_start_q),
    .init_pending (init_pending),
    .sweep_active (sweep_active),
    .mbist_active (mbist_active),
    .slot         (slot),
    .slot_read    (slot_read),
    .frame_begin  (frame_begin),
    .init_begin   (init_begin),
    .frame_number (frame_number),
    .drained      (drained)
  );

  always_ff @(posedge lane_clk) begin
    slot_counts <= stream_counts_q;
  end

  // configuration registers
  pcu_lane_regs u_regs (
    .clk            (lane_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .register_write (cfg_valid_q & (cfg_op_q == OP_REGISTER_WRITE)),
    .init_write     (cfg_valid_q & (cfg_op_q == OP_LANE_INIT)),
    .address        (cfg_addr_q[7:0]),
    .data           (cfg_data_q),
    .frame_begin    (frame_begin),
    .init_begin     (init_begin),
    .mbist_active   (mbist_active),
    .prof           (prof),
    .trans          (trans),
    .thresh         (thresh),
    .adapt          (adapt),
    .init_pending   (init_pending),
    .init_data      (init_data)
  );

  // per-well write queue
  assign queue_push = cfg_valid_q & ~cfg_op_q[1] & ~mbist_active;
  assign queue_flush = init_begin | mbist_active;
  assign apply_valid = head_valid & drained & ~sweep_active & ~mbist_active & ~init_begin;

  pcu_write_queue u_write_queue (
    .clk        (lane_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .flush      (queue_flush),
    .push       (queue_push),
    .push_param (cfg_op_q == OP_PARAM_WRITE),
    .push_well  (cfg_addr_q[9:0]),
    .push_data  (cfg_data_q),
    .pop        (apply_valid),
    .head_valid (head_valid),
    .head_param (head_param),
    .head_well  (head_well),
    .head_data  (head_data)
  );

  // bank input registers
  pcu_bank_ctrl u_bank_ctrl (
    .clk             (lane_clk),
    .rst_n           (rst_n_q),
    .slot_read       (slot_read),
    .slot_well       (slot[9:0]),
    .writeback_valid (out_valid & ~mbist_active),
    .writeback_well  (out_well),
    .writeback_state (out_state),
    .writeback_param (out_param),
    .apply_valid     (apply_valid),
    .apply_param     (head_param),
    .apply_well      (head_well),
    .apply_data      (head_data),
    .sweep_start     (init_begin | clear_start),
    .sweep_fill_data (init_data & {64{init_begin}}),
    .sweep_abort     (mbist_start_q),
    .sweep_active    (sweep_active),
    .state_address   (state_address),
    .state_enable    (state_enable),
    .state_write     (state_write),
    .state_data      (state_data),
    .param_address   (param_address),
    .param_enable    (param_enable),
    .param_write     (param_write),
    .param_data      (param_data)
  );

  // macros with their collars
  pcu_state_bank u_state_bank0 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (state_address[0]),
    .func_enable   (state_enable[0]),
    .func_write    (state_write[0]),
    .func_data     (state_data[0]),
    .test_address  (test_address),
    .test_enable   (test_enable[0]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (state_read_data[0])
  );

  pcu_state_bank u_state_bank1 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (state_address[1]),
    .func_enable   (state_enable[1]),
    .func_write    (state_write[1]),
    .func_data     (state_data[1]),
    .test_address  (test_address),
    .test_enable   (test_enable[1]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (state_read_data[1])
  );

  pcu_state_bank u_state_bank2 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (state_address[2]),
    .func_enable   (state_enable[2]),
    .func_write    (state_write[2]),
    .func_data     (state_data[2]),
    .test_address  (test_address),
    .test_enable   (test_enable[2]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (state_read_data[2])
  );

  pcu_state_bank u_state_bank3 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (state_address[3]),
    .func_enable   (state_enable[3]),
    .func_write    (state_write[3]),
    .func_data     (state_data[3]),
    .test_address  (test_address),
    .test_enable   (test_enable[3]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (state_read_data[3])
  );

  pcu_param_bank u_param_bank0 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (param_address[0]),
    .func_enable   (param_enable[0]),
    .func_write    (param_write[0]),
    .func_data     (param_data[0]),
    .test_address  (test_address),
    .test_enable   (test_enable[0]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (param_read_data[0])
  );

  pcu_param_bank u_param_bank1 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (param_address[1]),
    .func_enable   (param_enable[1]),
    .func_write    (param_write[1]),
    .func_data     (param_data[1]),
    .test_address  (test_address),
    .test_enable   (test_enable[1]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (param_read_data[1])
  );

  pcu_param_bank u_param_bank2 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (param_address[2]),
    .func_enable   (param_enable[2]),
    .func_write    (param_write[2]),
    .func_data     (param_data[2]),
    .test_address  (test_address),
    .test_enable   (test_enable[2]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (param_read_data[2])
  );

  pcu_param_bank u_param_bank3 (
    .clk           (lane_clk),
    .collar_select (collar_select),
    .func_address  (param_address[3]),
    .func_enable   (param_enable[3]),
    .func_write    (param_write[3]),
    .func_data     (param_data[3]),
    .test_address  (test_address),
    .test_enable   (test_enable[3]),
    .test_write    (test_write),
    .test_data     (test_data),
    .read_data     (param_read_data[3])
  );

  // read pipeline control
  always_ff @(posedge lane_clk) begin
    if (!rst_n_q) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      access_capture <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid <= slot_read;
      access_valid <= issue_valid;
      access_capture <= issue_valid | collar_select;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    issue_well <= slot[9:0];
    issue_counts <= slot_counts;
    access_well <= issue_well;
    access_counts <= issue_counts;
    access_bank <= collar_select ? test_enable : (4'b0001 << issue_well[1:0]);
  end

  // bank mux
  always_comb begin
    bank_state = '0;
    bank_param = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_state = bank_state | (state_read_data[bank] & {128{access_bank[bank]}});
      bank_param = bank_param | (param_read_data[bank] & {64{access_bank[bank]}});
    end
  end

  // The first read-data registers take only the bank mux after the macros, so
  // their load enable is a clock gate rather than a mux in front of them.
  pcu_clock_gate u_read_gate (
    .clk         (lane_clk),
    .enable      (access_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_state <= bank_state;
    read_param <= bank_param;
    read_well <= access_well;
    read_counts <= access_counts;
  end

  // arithmetic pipeline
  pcu_lane_datapath u_datapath (
    .clk           (lane_clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .in_valid      (read_valid & read_param[62]),
    .in_well       (read_well),
    .in_counts     (read_counts),
    .in_state      (read_state),
    .in_param      (read_param),
    .frame         (frame_number),
    .prof          (prof),
    .trans         (trans),
    .thresh        (thresh),
    .adapt         (adapt),
    .out_valid     (out_valid),
    .out_well      (out_well),
    .out_state     (out_state),
    .out_param     (out_param),
    .out_rec_valid (out_rec_valid),
    .out_rec_data  (out_rec_data)
  );

  // records
  pcu_record_fifo u_record_fifo (
    .clk        (lane_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push_valid (out_rec_valid & {4{~mbist_active}}),
    .push_data  (out_rec_data),
    .ready      (rec_ready_q),
    .out_valid  (rec_valid),
    .out_data   (rec_data),
    .dropped    (rec_dropped)
  );

  // MBIST
  pcu_mbist u_mbist (
    .clk           (lane_clk),
    .rst_n         (rst_n_q),
    .start         (mbist_start_q),
    .sweep_active  (sweep_active),
    .read_state    (read_state),
    .read_param    (read_param),
    .collar_select (collar_select),
    .test_address  (test_address),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_data     (test_data),
    .clear_start   (clear_start),
    .active        (mbist_active),
    .done          (test_done),
    .fail          (test_fail)
  );

  // output port registers
  always_ff @(posedge lane_clk) begin
    if (!rst_n_q) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= test_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    mbist_fail <= test_fail;
  end

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
