// Bank input registers of the four state and four parameter macros.
// Each macro gets one operation per cycle from its own address, enable, write
// and data registers, loaded one edge before the macro samples them. The
// sources are the read of the slot stage, the write-back of the U2 stage, one
// queued per-well write and the clearing sweep; the frame rules keep them apart.
module pcu_bank_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slot_read,
  input  logic [9:0]          slot_well,
  input  logic                writeback_valid,
  input  logic [9:0]          writeback_well,
  input  logic [127:0]        writeback_state,
  input  logic [63:0]         writeback_param,
  input  logic                apply_valid,
  input  logic                apply_param,
  input  logic [9:0]          apply_well,
  input  logic [63:0]         apply_data,
  input  logic                sweep_start,
  input  logic [63:0]         sweep_fill_data,
  input  logic                sweep_abort,
  output logic                sweep_active,
  output logic [3:0][7:0]     state_address,
  output logic [3:0]          state_enable,
  output logic [3:0]          state_write,
  output logic [3:0][127:0]   state_data,
  output logic [3:0][7:0]     param_address,
  output logic [3:0]          param_enable,
  output logic [3:0]          param_write,
  output logic [3:0][63:0]    param_data
);

  logic [7:0]  sweep_address;
  logic [63:0] sweep_fill;
  logic        sweep_now;
  logic [7:0]  sweep_index;
  logic [63:0] sweep_value;

  // A starting sweep takes the banks in the same cycle, so an init sweep
  // writes address a in the slot where well 4a would have been read.
  assign sweep_now = sweep_active | sweep_start;
  assign sweep_index = sweep_start ? 8'h00 : sweep_address;
  assign sweep_value = sweep_start ? sweep_fill_data : sweep_fill;

  // clearing sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_fill <= '0;
    end else if (sweep_abort) begin
      sweep_active <= 1'b0;
    end else if (sweep_now) begin
      sweep_active <= (sweep_index != 8'hFF);
      sweep_address <= sweep_index + 8'd1;
      sweep_fill <= sweep_value;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_hit;
    logic writeback_hit;
    logic apply_hit;
    logic state_apply;
    logic param_apply;
    logic [7:0] access_address;
    logic [3:0] sources;

    assign read_hit = slot_read & (slot_well[1:0] == bank[1:0]);
    assign writeback_hit = writeback_valid & (writeback_well[1:0] == bank[1:0]);
    assign apply_hit = apply_valid & (apply_well[1:0] == bank[1:0]);
    assign state_apply = apply_hit & ~apply_param;
    assign param_apply = apply_hit & apply_param;
    assign sources = {sweep_now, read_hit, writeback_hit, apply_hit};

    always_comb begin
      if (sweep_now) begin
        access_address = sweep_index;
      end else if (read_hit) begin
        access_address = slot_well[9:2];
      end else if (writeback_hit) begin
        access_address = writeback_well[9:2];
      end else begin
        access_address = apply_well[9:2];
      end
    end

    // operation controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_enable[bank] <= 1'b0;
        state_write[bank] <= 1'b0;
        param_enable[bank] <= 1'b0;
        param_write[bank] <= 1'b0;
      end else begin
        state_enable[bank] <= sweep_now | read_hit | writeback_hit | state_apply;
        state_write[bank] <= sweep_now | writeback_hit | state_apply;
        param_enable[bank] <= sweep_now | read_hit | writeback_hit | param_apply;
        param_write[bank] <= sweep_now | writeback_hit | param_apply;
      end
    end

    // address and write data
    always_ff @(posedge clk) begin
      state_address[bank] <= access_address;
      param_address[bank] <= access_address;

      if (writeback_hit) begin
        state_data[bank] <= writeback_state;
        param_data[bank] <= writeback_param;
      end else if (sweep_now) begin
        state_data[bank] <= '0;
        param_data[bank] <= sweep_value;
      end else begin
        state_data[bank] <= '0;
        param_data[bank] <= apply_data;
      end
    end

    // one source per bank and cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((sources & (sources - 4'd1)) == 4'd0);
      end
    end
  end

endmodule
