// Clock gate test enable check

// Set by the testbench that drives scan_en
package scan_watch;
  bit   published = 1'b0;
  logic scan_en   = 1'b0;
endpackage

module scan_enable_check (
  input CLK,
  input SE
);

  timeunit 1ns;
  timeprecision 1ps;

  // Start at the first rising edge, since nets can still be unknown at time 0
  bit clocked = 1'b0;

  always @(posedge CLK)
    clocked <= 1'b1;

  // Compare in mid-cycle
  // The testbench drives its pins at the rising edge, so a check at that edge could see either value.
  always @(negedge CLK) begin
    if (clocked && scan_watch::published && SE !== scan_watch::scan_en)
      $error("ICGx1_ASAP7_75t_L %m: test enable SE is %b while scan_en is %b, at %0.3f ns", SE, scan_watch::scan_en,
             $realtime);
  end

endmodule

// Attach to every clock gate cell, which is present in the RTL and in every netlist
bind ICGx1_ASAP7_75t_L scan_enable_check u_scan_check (.CLK(CLK), .SE(SE));
