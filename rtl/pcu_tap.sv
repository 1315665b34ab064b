// Test access port. A 16-state IEEE 1149.1 controller on ta_tck with a 4-bit
// instruction register and one shared data shift register, whose length and
// capture value follow the instruction. It also keeps the MBIST control and
// result bits. Levels from clk pass through synchronisers, and the fail bits
// and counter snapshots are read only while they are held still.
module pcu_tap (
  input  logic         ta_tck,
  input  logic         ta_trst_n,
  input  logic         ta_tms,
  input  logic         ta_tdi,
  output logic         ta_tdo,
  input  logic         mbist_done,
  input  logic [63:0]  mbist_fail,
  input  logic         main_in_reset,
  input  logic [99:0]  status_snapshot,
  input  logic [127:0] drops_snapshot,
  output logic         mbist_request,
  output logic         snapshot_request
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b0100;
  localparam logic [3:0] MBIST_RESULT = 4'b0101;
  localparam logic [3:0] STATUS = 4'b0110;
  localparam logic [3:0] DROPS = 4'b0111;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DA7_C001;

  logic         tap_reset_n;
  logic         done_sync;
  logic         in_reset_sync;

  logic [3:0]   state;
  logic [3:0]   state_next;
  logic [3:0]   ir_shift;
  logic [3:0]   instruction;
  logic [3:0]   instruction_next;
  logic [127:0] dr_shift;
  logic [127:0] dr_capture;
  logic [6:0]   dr_last;
  logic         in_ir_column;

  logic         running;
  logic         done;
  logic         aborted;
  logic         refused;
  logic [63:0]  result_fail;
  logic         done_seen;
  logic         done_armed;
  logic         start_update;
  logic         done_rise;

  // reset and clk-side levels
  pcu_reset_sync u_reset_sync_tap (
    .clk         (ta_tck),
    .rst_n_async (ta_trst_n),
    .rst_n       (tap_reset_n)
  );

  pcu_sync u_sync_mbist_done (
    .clk (ta_tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  pcu_sync u_sync_main_in_reset (
    .clk (ta_tck),
    .d   (main_in_reset),
    .q   (in_reset_sync)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = ta_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = ta_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = ta_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = ta_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = ta_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = ta_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = ta_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = ta_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = ta_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = ta_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = ta_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = ta_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = ta_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = ta_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = ta_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = ta_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  always_ff @(posedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      instruction <= instruction_next;

      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {ta_tdi, ir_shift[3:1]};
      end
    end
  end

  // data register length and capture value
  always_comb begin
    case (instruction)
      IDCODE:       dr_last = 7'd31;
      MBIST_RESULT: dr_last = 7'd67;
      STATUS:       dr_last = 7'd99;
      DROPS:        dr_last = 7'd127;
      default:      dr_last = 7'd0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:       dr_capture = 128'(IDCODE_VALUE);
      MBIST_START:  dr_capture = 128'(refused);
      MBIST_RESULT: dr_capture = 128'({running, done, aborted, refused, result_fail});
      STATUS:       dr_capture = 128'(status_snapshot);
      DROPS:        dr_capture = drops_snapshot;
      default:      dr_capture = '0;
    endcase
  end

  // data shift register, least significant bit towards TDO
  always_ff @(posedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int index = 0; index < 128; index++) begin
        if (7'(index) == dr_last) begin
          dr_shift[index] <= ta_tdi;
        end else if (index < 127) begin
          dr_shift[index] <= dr_shift[index+1];
        end
      end
    end
  end

  always_ff @(negedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ta_tdo <= 1'b1;
    end else if (state == SHIFT_IR) begin
      ta_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      ta_tdo <= dr_shift[0];
    end else begin
      ta_tdo <= 1'b1;
    end
  end

  // Status snapshot request. The level drops while a new instruction is
  // loaded, so every Update-IR of STATUS or DROPS makes a fresh copy.
  assign in_ir_column = state_next >= SELECT_IR;

  always_ff @(posedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~in_ir_column & ((instruction_next == STATUS) | (instruction_next == DROPS));
    end
  end

  // MBIST control and result
  assign start_update = (state == UPDATE_DR) & (instruction == MBIST_START) & dr_shift[0];
  assign done_rise = done_sync & ~done_seen & done_armed;

  // The request is high for one ta_tck cycle rather than toggled, so clearing
  // it with ta_trst_n can never look like a new request on the clk side.
  always_ff @(posedge ta_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      mbist_request <= 1'b0;
      done_seen <= 1'b0;
      done_armed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      result_fail <= '0;
    end else begin
      mbist_request <= start_update & ~in_reset_sync;
      done_seen <= done_sync;

      // The clk side drops an old done only when the request arrives, so at
      // a start the old level may still be in the synchroniser. A rise counts
      // once done has been seen low twice after the request pulse.
      if (start_update & ~in_reset_sync) begin
        done_armed <= 1'b0;
      end else if (~mbist_request & ~done_sync & ~done_seen) begin
        done_armed <= 1'b1;
      end

      if (start_update) begin
        if (in_reset_sync) begin
          refused <= 1'b1;
        end else begin
          running <= 1'b1;
          done <= 1'b0;
          aborted <= 1'b0;
          refused <= 1'b0;
          result_fail <= '0;
        end
      end else if (running && done_rise) begin
        running <= 1'b0;
        done <= 1'b1;
        result_fail <= mbist_fail;
      end else if (running && in_reset_sync) begin
        running <= 1'b0;
        aborted <= 1'b1;
      end
    end
  end

endmodule
