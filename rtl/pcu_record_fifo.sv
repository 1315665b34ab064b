// Record FIFO: eight entries, up to four records in and one out per cycle.
// The input stage packs the records of a well in dye order, so the FIFO stage
// only decides how many of them fit. The first ones of a burst get the room
// that is left, and the later ones are dropped and counted.
module pcu_record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   push_valid,
  input  logic [243:0] push_data,
  input  logic         ready,
  output logic         out_valid,
  output logic [60:0]  out_data,
  output logic [2:0]   dropped
);

  logic [60:0]  packed_record [4];
  logic [2:0]   ranked;
  logic [60:0]  offer_record [4];
  logic [2:0]   offer_count;

  logic [60:0]  entry [8];
  logic [7:0]   write_select;
  logic [2:0]   read_pointer;
  logic [3:0]   free;
  logic         filled;

  logic         pop;
  logic [3:0]   room;
  logic [2:0]   taken;
  logic [3:0]   free_next;
  logic [15:0]  rotated;

  // input stage: record k of the burst in position k
  always_comb begin
    ranked = '0;
    for (int position = 0; position < 4; position++) begin
      packed_record[position] = '0;
    end
    for (int dye = 0; dye < 4; dye++) begin
      for (int position = 0; position < 4; position++) begin
        if (push_valid[dye] && ranked == 3'(position)) begin
          packed_record[position] = push_data[61*dye +: 61];
        end
      end
      ranked = ranked + {2'd0, push_valid[dye]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_count <= '0;
    end else begin
      offer_count <= ranked;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      offer_record[position] <= packed_record[position];
    end
  end

  // room left after this cycle's pop
  assign pop = ready & filled;
  assign room = free + {3'd0, pop};
  assign taken = ({1'b0, offer_count} < room) ? offer_count : room[2:0];

  // storage: entry i takes position k of the burst when it sits k places
  // after the write pointer, through its own clock gate
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_write;
    logic [60:0] entry_data;
    logic        entry_clk;

    always_comb begin
      entry_write = 1'b0;
      entry_data = '0;
      for (int position = 0; position < 4; position++) begin
        // The index is kept non-negative because the synthesis front end
        // read a cast of a negative constant as unknown.
        if (write_select[(index + 8 - position) % 8]) begin
          entry_write = entry_write | (3'(position) < taken);
          entry_data = entry_data | offer_record[position];
        end
      end
    end

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [60:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_data;
    end

    assign entry[index] = stored;
  end

  assign free_next = room - {1'b0, taken};
  assign rotated = {write_select, write_select} >> (4'd8 - {1'b0, taken});

  // pointers, free count and drop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 8'b0000_0001;
      read_pointer <= '0;
      free <= 4'd8;
      filled <= 1'b0;
      dropped <= '0;
    end else begin
      write_select <= rotated[7:0];
      read_pointer <= read_pointer + {2'd0, pop};
      free <= free_next;
      filled <= (free_next != 4'd8);
      dropped <= offer_count - taken;
    end
  end

  // output registers at the record port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= entry[read_pointer];
    end
  end

endmodule
