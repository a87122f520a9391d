// Behavioural model, fakeregfile_128x64

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Flag a write while the layer has one output-channel group, whose sums stay in the accumulators
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && macro_watch::psum_unused)
      $error("fakeregfile_128x64 %m: write to address %0d while the layer has one pointwise group", waddr_in);
  end

  // Flag a read in the same case
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && macro_watch::psum_unused)
      $error("fakeregfile_128x64 %m: read of address %0d while the layer has one pointwise group", raddr_in);
  end

  // Read the word as it was before a write at the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
