// Behavioural model, ICGx1_ASAP7_75t_L

// Gates in the design, and those whose test enable is high
package icg_watch;
  int cells     = 0;
  int test_high = 0;
endpackage

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;
  reg function_latch;

  // Open the enable latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch   <= ENA | SE;
      function_latch <= ENA;
    end
  end

  assign GCLK = CLK & enable_latch;

  // Count this gate and its test enable
  reg test_high = 1'b0;

  initial icg_watch::cells++;

  always @(SE) begin
    if ((SE === 1'b1) != test_high) begin
      test_high = (SE === 1'b1);
      if (test_high)
        icg_watch::test_high++;
      else
        icg_watch::test_high--;
    end
  end

  // Flag an edge that passes with the functional enable low while scan_en is low
  // Every gate's test enable is scan_en, so a gate whose test enable is high while another's is low clocks an idle unit.
  always @(posedge CLK) begin
    if (enable_latch === 1'b1 && function_latch !== 1'b1 && test_high && icg_watch::test_high < icg_watch::cells)
      $error("ICGx1_ASAP7_75t_L %m: clock edge passed with ENA low, test enable high on %0d of %0d gates",
             icg_watch::test_high, icg_watch::cells);
  end

endmodule
