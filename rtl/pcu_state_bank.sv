// State bank macro with its MBIST collar
module pcu_state_bank (
  input  logic         clk,
  input  logic         collar_select,
  input  logic [7:0]   func_address,
  input  logic         func_enable,
  input  logic         func_write,
  input  logic [127:0] func_data,
  input  logic [7:0]   test_address,
  input  logic         test_enable,
  input  logic         test_write,
  input  logic         test_data,
  output logic [127:0] read_data
);

  logic [7:0]   ram_address;
  logic         ram_enable;
  logic         ram_write;
  logic [127:0] ram_data;

  // collar
  assign ram_address = collar_select ? test_address : func_address;
  assign ram_enable = collar_select ? test_enable : func_enable;
  assign ram_write = collar_select ? test_write : func_write;
  assign ram_data = collar_select ? {128{test_data}} : func_data;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_data),
    .rd_out  (read_data)
  );

endmodule
