// Lane configuration registers and the pending lane init
module pcu_lane_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         register_write,
  input  logic         init_write,
  input  logic [7:0]   address,
  input  logic [63:0]  data,
  input  logic         frame_begin,
  input  logic         init_begin,
  input  logic         mbist_active,
  output logic [127:0] prof,
  output logic [191:0] trans,
  output logic [95:0]  thresh,
  output logic [19:0]  adapt,
  output logic         init_pending,
  output logic [63:0]  init_data
);

  logic [127:0] prof_shadow;
  logic [191:0] trans_shadow;
  logic [95:0]  thresh_shadow;
  logic [19:0]  adapt_shadow;
  logic [12:0]  shadow_load;
  logic [12:0]  shadow_clk;
  logic [47:0]  load_data;
  logic         active_clk;
  logic         init_clk;

  // Every register bank sits behind its own clock gate, which reset also opens
  // so that the banks clear to zero.
  assign load_data = rst_n ? data[47:0] : '0;

  always_comb begin
    for (int index = 0; index < 13; index++) begin
      shadow_load[index] = ~rst_n | (register_write & (address == 8'(index)));
    end
  end

  // shadow registers
  for (genvar index = 0; index < 13; index++) begin : g_shadow
    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load[index]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[index])
    );
  end

  for (genvar dye = 0; dye < 4; dye++) begin : g_dye
    logic [31:0] prof_word;
    logic [47:0] trans_word;
    logic [23:0] thresh_word;

    always_ff @(posedge shadow_clk[dye]) begin
      prof_word <= load_data[31:0];
    end

    always_ff @(posedge shadow_clk[4 + dye]) begin
      trans_word <= load_data[47:0];
    end

    always_ff @(posedge shadow_clk[8 + dye]) begin
      thresh_word <= load_data[23:0];
    end

    assign prof_shadow[32*dye +: 32] = prof_word;
    assign trans_shadow[48*dye +: 48] = trans_word;
    assign thresh_shadow[24*dye +: 24] = thresh_word;
  end

  always_ff @(posedge shadow_clk[12]) begin
    adapt_shadow <= load_data[19:0];
  end

  // active registers, copied at each accepted frame start
  pcu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_begin),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      prof <= '0;
      trans <= '0;
      thresh <= '0;
      adapt <= '0;
    end else begin
      prof <= prof_shadow;
      trans <= trans_shadow;
      thresh <= thresh_shadow;
      adapt <= adapt_shadow;
    end
  end

  // An MBIST run leaves the memories cleared, so it also drops a lane init
  // that was waiting for the next frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else if (mbist_active) begin
      init_pending <= 1'b0;
    end else if (init_write) begin
      init_pending <= 1'b1;
    end else if (init_begin) begin
      init_pending <= 1'b0;
    end
  end

  pcu_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_write),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_data <= data;
  end

endmodule
