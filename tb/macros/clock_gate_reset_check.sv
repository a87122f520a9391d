// Clock gate reset check

// Triggered by the testbench in mid-cycle of each cycle in which reset holds every gate closed
package reset_watch;
  event gates_closed;
endpackage

module clock_gate_reset_check (
  input enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Flag an enable that is not low in such a cycle
  // The latch passes the mid-cycle value to the next edge. An event wakes the check only in those cycles, because 86
  // cells woken at every clock edge slowed the runs by about a quarter.
  always @(reset_watch::gates_closed) begin
    if (enable !== 1'b0)
      $error("clock gate %m: ENA %b at %0.3f ns, in a cycle of reset after the third edge", enable, $realtime);
  end

endmodule

// Attach to every clock gate cell
bind ICGx1_ASAP7_75t_L clock_gate_reset_check u_reset_check (.enable(ENA));
