// Behavioural model, fakeram_256x128

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Write the new word and read the old one at the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

  // Count the reads, and flag a second weight macro read in the same cycle
  // The array takes one expanded channel a cycle from the macro of its group, so only one macro may be read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (macro_watch::armed && macro_watch::last_weight_read == $realtime)
        $error("fakeram_256x128 %m: second pointwise weight macro read in one cycle, address %0d", addr_in);
      macro_watch::last_weight_read = $realtime;
      macro_watch::weight_reads++;
      if (macro_watch::log_weight_reads)
        macro_watch::weight_read_times.push_back($realtime);
    end
  end

endmodule
