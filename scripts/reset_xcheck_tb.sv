// Four-state reset check of the top netlist with its lane netlists
`timescale 1ns / 1ps

module reset_xcheck_tb #(
  parameter int LANES = 6
);

  localparam real CLK_PERIOD_NS = 0.919;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 131;
  localparam int REC_VALID_EDGE = 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [24*LANES-1:0]    sensor_data = '0;
  logic                   sensor_frame_start = 1'b0;
  wire  [63:0]            rec_data;
  wire                    rec_valid;
  logic                   rec_ready = 1'b1;
  logic                   ta_tck = 1'b0;
  logic                   ta_trst_n = 1'b0;
  logic                   ta_tms = 1'b1;
  logic                   ta_tdi = 1'b0;
  wire                    ta_tdo;
  logic                   scan_en = 1'b0;
  logic [15:0]            scan_in = '0;
  wire  [15:0]            scan_out;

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

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // ta_tck starts a third of a period late, so its edges never meet clk's.
  initial begin
    #(TCK_PERIOD_NS / 3.0);
    forever #(TCK_PERIOD_NS / 2.0) ta_tck = ~ta_tck;
  end

  // Unknown values
  int     cycle = 0;
  bit     checking = 1'b0;
  int     unknowns = 0;
  string  first_unknown = "";
  int     checked = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void probe(string name, logic value);
    if (value === 1'bx || value === 1'bz) begin
      unknowns++;
      if (unknowns == 1) first_unknown = $sformatf("%s at cycle %0d", name, cycle);
      if (unknowns <= 20) $display("unknown %s at cycle %0d", name, cycle);
    end
    checked++;
  endfunction

  // Lane control ports, written by scripts/reset_xcheck.py
  `include "lane_probes.svh"

  // Top outputs. rec_valid is low from the fourth edge of the reset.
  always @(negedge clk) begin
    if (cycle >= REC_VALID_EDGE) probe("rec_valid", rec_valid);
    if (checking) probe("ta_tdo", ta_tdo);
  end

  // Reset at its minimum length, then the check
  int check_cycles = 1000;

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    #(TCK_PERIOD_NS);
    ta_trst_n = 1'b1;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("rst_n released at cycle %0d, ta_trst_n after one ta_tck period", cycle);
    repeat (check_cycles) @(posedge clk);
    @(negedge clk);
    if (checked == 0) $display("XCHECK FAIL: nothing was checked");
    else if (unknowns > 0) $display("XCHECK FAIL: %0d unknown samples, the first %s", unknowns, first_unknown);
    else $display("XCHECK PASS: %0d samples over %0d cycles after the reset, none unknown", checked, check_cycles);
    $finish;
  end

endmodule
