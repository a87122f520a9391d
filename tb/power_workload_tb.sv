// Activity record of a testbench run

module power_workload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  puccoon_dsc_tb bench ();

  // Record from time 0 until the testbench finishes
  // The simulator counts a signal's time at 0 or 1 only from the call on, so
  // a record that starts late is wrong for the whole run.
  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      $display("power_workload_tb: +saif=FILE is missing");
      $display("BENCH FAIL");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $display("power_workload_tb: activity of bench.dut into %s", path);
  end

endmodule
