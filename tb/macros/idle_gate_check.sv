// Idle clock gate check

module idle_gate_check (
  input clock,
  input enable
);

  timeunit 1ns;
  timeprecision 1ps;

  logic enable_sample = 1'b0;

  initial macro_watch::idle_gates++;

  // Sample the enable in mid-cycle, while the gate's latch is open
  // Enable registers change just after the rising edge, so a sample taken at that edge would race them.
  always @(negedge clock)
    enable_sample = enable;

  // Flag an enable that is not low in an idle cycle
  always @(posedge clock) begin
    if (macro_watch::idle && enable_sample !== 1'b0) begin
      macro_watch::idle_faults++;
      $error("clock gate enable %b in an idle cycle, edge at %0.3f ns in %m", enable_sample, $realtime);
    end
  end

endmodule

module idle_clock_check #(
  parameter string CLOCK = "clk"
) (
  input clock
);

  timeunit 1ns;
  timeprecision 1ps;

  initial macro_watch::idle_clock_pins++;

  // Flag a macro clock edge in an idle cycle
  always @(posedge clock) begin
    if (macro_watch::idle) begin
      macro_watch::idle_faults++;
      $error("%s rose in an idle cycle at %0.3f ns in %m", CLOCK, $realtime);
    end
  end

endmodule

// Attach to every clock gate cell and to every port clock of the five macros
bind ICGx1_ASAP7_75t_L  idle_gate_check                    u_idle_check       (.clock(CLK), .enable(ENA));
bind fakeram_256x64     idle_clock_check #(.CLOCK("clk"))  u_idle_check       (.clock(clk));
bind fakeram7_256x256   idle_clock_check #(.CLOCK("clk"))  u_idle_check       (.clock(clk));
bind fakeram_256x128    idle_clock_check #(.CLOCK("clk"))  u_idle_check       (.clock(clk));
bind fakeram7_128x64    idle_clock_check #(.CLOCK("clk"))  u_idle_check       (.clock(clk));
bind fakeregfile_128x64 idle_clock_check #(.CLOCK("rclk")) u_idle_read_check  (.clock(rclk));
bind fakeregfile_128x64 idle_clock_check #(.CLOCK("wclk")) u_idle_write_check (.clock(wclk));
