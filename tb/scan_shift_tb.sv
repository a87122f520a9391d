// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed;

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Functional inputs idle and unknown, since shift must not depend on them
  puccoon_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('x),
    .s_axis_tuser  (1'bx),
    .s_axis_tlast  (1'bx),
    .s_axis_tvalid (1'bx),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'bx),
    .status_busy   (),
    .status_error  ()
  );

  // Sample every scan output, then drive the next bit, once a cycle
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift_tb: +cycles=N is missing");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("SHIFT START chains %0d cycles %0d scan_en 1", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      #1 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
