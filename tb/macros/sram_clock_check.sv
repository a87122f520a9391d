// SRAM clock gate check

module sram_clock_check #(
  parameter string CLOCK  = "clk",
  parameter string ENABLE = "ce_in"
) (
  input clock,
  input enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Flag an edge that the macro ignores
  // The macro samples its enable at the same edge, so an edge with the enable low only costs clock power.
  always @(posedge clock) begin
    if (macro_watch::armed && enable !== 1'b1)
      $error("%s rose with %s %b at %0.3f ns in %m", CLOCK, ENABLE, enable, $realtime);
  end

endmodule

// Attach to every port clock of the five macros
bind fakeram_256x64     sram_clock_check #(.CLOCK("clk"),  .ENABLE("ce_in"))  u_clock_check       (.clock(clk),  .enable(ce_in));
bind fakeram7_256x256   sram_clock_check #(.CLOCK("clk"),  .ENABLE("ce_in"))  u_clock_check       (.clock(clk),  .enable(ce_in));
bind fakeram_256x128    sram_clock_check #(.CLOCK("clk"),  .ENABLE("ce_in"))  u_clock_check       (.clock(clk),  .enable(ce_in));
bind fakeram7_128x64    sram_clock_check #(.CLOCK("clk"),  .ENABLE("ce_in"))  u_clock_check       (.clock(clk),  .enable(ce_in));
bind fakeregfile_128x64 sram_clock_check #(.CLOCK("rclk"), .ENABLE("ren_in")) u_read_clock_check  (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 sram_clock_check #(.CLOCK("wclk"), .ENABLE("wen_in")) u_write_clock_check (.clock(wclk), .enable(wen_in));
