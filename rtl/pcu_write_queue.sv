// Per-well write queue, 16 entries in arrival order
module pcu_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic        push_param,
  input  logic [9:0]  push_well,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_param,
  output logic [9:0]  head_well,
  output logic [63:0] head_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0] entry_param;
  logic [9:0]       entry_well [DEPTH];
  logic [63:0]      entry_data [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             full;
  logic             accept;
  logic             remove;

  assign full = count[4];
  assign accept = push & ~full & ~flush;
  assign remove = pop & head_valid & ~flush;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (accept && !remove) begin
        count <= count + 5'd1;
      end else if (remove && !accept) begin
        count <= count - 5'd1;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic        stored_param;
    logic [9:0]  stored_well;
    logic [63:0] stored_data;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_param <= push_param;
      stored_well <= push_well;
      stored_data <= push_data;
    end

    assign entry_param[index] = stored_param;
    assign entry_well[index] = stored_well;
    assign entry_data[index] = stored_data;
  end

  assign head_valid = (count != 5'd0);
  assign head_param = entry_param[read_pointer];
  assign head_well = entry_well[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
