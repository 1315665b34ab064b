// March C- sequencer and comparators for the eight lane macros.
// A start runs the test on bank b of both groups together for b = 0 to 3,
// through the collar inputs, then asks for the clearing sweep and raises done
// when it ends. Read data is compared in the first read-data registers and
// every mismatch sets the sticky fail bit 4g + b, which only a start clears.
module pcu_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         sweep_active,
  input  logic [127:0] read_state,
  input  logic [63:0]  read_param,
  output logic         collar_select,
  output logic [7:0]   test_address,
  output logic [3:0]   test_enable,
  output logic         test_write,
  output logic         test_data,
  output logic         clear_start,
  output logic         active,
  output logic         done,
  output logic [7:0]   fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    CLEAR
  } phase_t;

  phase_t     phase;
  logic       running;
  logic [1:0] bank;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;

  logic       descending;
  logic       paired;
  logic       op_read;
  logic       op_write;
  logic       write_value;
  logic       expect_value;
  logic [7:0] address;
  logic       element_done;
  logic       last_op;

  logic       compare_issue;
  logic       compare_access;
  logic       compare_read;
  logic       compare_result;
  logic       expect_issue;
  logic       expect_access;
  logic       expect_read;
  logic [3:0] bank_access;
  logic [3:0] bank_read;
  logic [3:0] bank_result;
  logic [7:0] state_chunk_mismatch;
  logic [3:0] param_chunk_mismatch;
  logic       state_mismatch;
  logic       param_mismatch;

  // March C- elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
  // 4 r1 w0 down, 5 r0 up
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign op_read = (element != 3'd0) & ~(paired & second);
  assign op_write = (element == 3'd0) | (paired & second);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign expect_value = (element == 3'd2) | (element == 3'd4);

  // The index always counts up; descending elements walk the complemented
  // address, so every element ends at index 255.
  assign address = descending ? ~index : index;
  assign element_done = (index == 8'hFF) & (~paired | second);
  assign last_op = element_done & (element == 3'd5) & (bank == 2'd3);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      clear_start <= 1'b0;
      bank <= '0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
    end else if (start) begin
      phase <= MARCH;
      running <= 1'b1;
      done <= 1'b0;
      clear_start <= 1'b0;
      bank <= '0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
    end else begin
      clear_start <= 1'b0;

      if (phase == MARCH) begin
        if (paired && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          index <= index + 8'd1;
          if (last_op) begin
            phase <= CLEAR;
            clear_start <= 1'b1;
          end else if (element_done && element == 3'd5) begin
            element <= '0;
            bank <= bank + 2'd1;
          end else if (element_done) begin
            element <= element + 3'd1;
          end
        end
      end

      if (phase == CLEAR && !clear_start && !sweep_active) begin
        phase <= IDLE;
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Functional logic stops one cycle after the start. Whatever it issues in
  // that cycle reaches the macros before the collar switches to test.
  assign active = running;

  // collar inputs, one edge ahead of the macros like the bank input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      test_enable <= '0;
      test_write <= 1'b0;
      compare_issue <= 1'b0;
    end else begin
      collar_select <= (phase == MARCH) & ~start;
      test_enable <= ((phase == MARCH) & ~start) ? (4'b0001 << bank) : 4'b0000;
      test_write <= op_write;
      compare_issue <= (phase == MARCH) & ~start & op_read;
    end
  end

  always_ff @(posedge clk) begin
    test_address <= address;
    test_data <= write_value;
    expect_issue <= expect_value;
  end

  // compare pipeline, emptied by a start so that an earlier run sets no bit
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      compare_access <= 1'b0;
      compare_read <= 1'b0;
      compare_result <= 1'b0;
    end else begin
      compare_access <= compare_issue;
      compare_read <= compare_access;
      compare_result <= compare_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_access <= expect_issue;
    expect_read <= expect_access;
    bank_access <= test_enable;
    bank_read <= bank_access;
    bank_result <= bank_read;
  end

  // The read-data registers also feed the whole datapath, so the comparison
  // is split into 16-bit chunks and registered before the fail bits.
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      state_chunk_mismatch[chunk] <= |(read_state[16*chunk +: 16] ^ {16{expect_read}});
    end
    for (int chunk = 0; chunk < 4; chunk++) begin
      param_chunk_mismatch[chunk] <= |(read_param[16*chunk +: 16] ^ {16{expect_read}});
    end
  end

  assign state_mismatch = |state_chunk_mismatch;
  assign param_mismatch = |param_chunk_mismatch;

  // Fail bits keep their value through rst_n, so a failure found just before a
  // reset is still reported.
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= '0;
    end else if (compare_result) begin
      fail[3:0] <= fail[3:0] | (bank_result & {4{state_mismatch}});
      fail[7:4] <= fail[7:4] | (bank_result & {4{param_mismatch}});
    end
  end

endmodule
